# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "views: $corner corner into $views"

# Read the functional constraints without the port drivers, because a
# timing model would count the clock port's driver into every arc and the
# integrator's own drivers apply on top.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Extract parasitics
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/defect_screen_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name defect_screen_$corner $views/defect_screen_$corner.lib
puts "views: wrote defect_screen_$corner.lib and .spef"

# Write the abstract, the netlist and the pin order once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/defect_screen.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/defect_screen.v

    # List the pins of each edge, west and east from south to north, north
    # and south from west to east
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set sides [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend pins [list $edge $along [$bterm getName] $layer $x $y]
    }
    set file [open $views/defect_screen_pins.txt w]
    puts $file "# edge, order along the edge, port, layer, x and y of the pin centre in um"
    foreach edge {north east south west} {
        set order 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name layer x y
            puts $file [format "%-5s %4d %-24s %s %9.3f %9.3f" $edge $order $name $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr order
        }
    }
    close $file
    puts "views: wrote defect_screen.lef, defect_screen.v and defect_screen_pins.txt"
}
