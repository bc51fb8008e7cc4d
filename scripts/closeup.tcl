# Close-up boxes around trunk pins

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/trunk_wires.tcl
source $project_root/flow/trunk_stack.tcl

foreach name {ODB_FILE CLOSEUP_PINS CLOSEUP_BOXES} {
    if {![info exists ::env($name)]} {
        puts "closeup: FAIL (set $name)"
        exit 2
    }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.25 * $dbu)}]
set reach [expr {round(1.2 * $dbu)}]
set out [open $::env(CLOSEUP_BOXES) w]

proc overlaps {box region} {
    lassign $box x1 y1 x2 y2
    lassign $region u1 v1 u2 v2
    return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

foreach pin_name $::env(CLOSEUP_PINS) {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        puts "closeup: FAIL (no pin $pin_name)"
        exit 2
    }
    set box [$iterm getBBox]
    set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set region [list [expr {[lindex $window 0] - $reach}] [expr {[lindex $window 1] - $reach}] \
        [expr {[lindex $window 2] + $reach}] [expr {[lindex $window 3] + $reach}]]
    puts $out "region $pin_name $region"
    puts $out "box $pin_name window M1 $window"

    # Cut windows of the net's pins in the region
    set trunk_stack::dbu $dbu
    set net_boxes [trunk_stack::net_boxes [$iterm getNet]]
    dict for {name cut} [trunk_stack::net_windows $net_boxes] {
        if {[overlaps $cut $region]} {
            puts $out "box $pin_name cut M1 $cut"
            if {$name ne $pin_name} {
                puts $out "box $pin_name window M1 [trunk_stack::grow [dict get $net_boxes $name]]"
            }
        }
    }
    foreach rect [trunk_stack::pin_rects $iterm] {
        puts $out "box $pin_name pin M1 $rect"
    }
    # Power wiring
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    lassign [$sbox getViaXY] vx vy
                    foreach part [$via getBoxes] {
                        set layer [[$part getTechLayer] getName]
                        set rect [list [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                            [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]]
                        if {[string match M* $layer] && [overlaps $rect $region]} {
                            puts $out "box $pin_name power $layer $rect"
                        }
                    }
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    if {[overlaps $rect $region]} {
                        puts $out "box $pin_name power $layer $rect"
                    }
                }
            }
        }
    }
    # Signal wiring in the region
    set own [$iterm getNet]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set kind [expr {$net eq $own ? "own" : "other"}]
        foreach item [record_boxes [wire_record $net]] {
            lassign $item layer x1 y1 x2 y2
            if {[overlaps [list $x1 $y1 $x2 $y2] $region]} {
                puts $out "box $pin_name $kind $layer $x1 $y1 $x2 $y2"
            }
        }
    }
}
close $out
puts "closeup: [llength $::env(CLOSEUP_PINS)] pins written to $::env(CLOSEUP_BOXES)"
