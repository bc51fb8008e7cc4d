# Instance boxes of a placed database
# Run as: openroad -exit scripts/layout_boxes.tcl with PICTURE_ODB and PICTURE_BOXES set.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, then one line per instance: unit and box in um
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {[llength [split [$inst getName] /]] == 1} {
        set unit top
    }
    puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
puts "layout_boxes: wrote [llength [$block getInsts]] instances"
