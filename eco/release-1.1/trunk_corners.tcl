# Corner spacing between trunks and signal wires

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
puts "trunk_corners: read $::env(ECO_INPUT)"

# The detailed router holds the trunks as special wiring and does not check
# the convex corner spacing of their shapes against the signal wires it
# lays beside them (run route-6). These are the kit's values, in um.
set corner_spacing {M2 0.020 M3 0.020 M4 0.040 M5 0.040}
set units [$block getDbUnitsPerMicron]
set bin [expr {$units}]

# Bin the trunks' shapes below M6
set trunk_records [trunk_hold::recorded]
set trunk_boxes {}
dict for {name steps} $trunk_records {
    foreach box [record_boxes $steps] {
        lassign $box layer x1 y1 x2 y2
        if {![dict exists $corner_spacing $layer]} {
            continue
        }
        set index [llength $trunk_boxes]
        lappend trunk_boxes [list $name $layer $x1 $y1 $x2 $y2]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                lappend bins($layer,$bx,$by) $index
            }
        }
    }
}
puts "trunk_corners: [llength $trunk_boxes] trunk shapes on M2 to M5"

# Bin the signal pins of the cells. A square on M2 near one of them can
# take away every access point of the pin (DRT-1231).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $trunk_records [$net getName]]} {
            continue
        }
        set rect [$iterm getBBox]
        set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        for {set bx [expr {[$rect xMin] / $bin}]} {$bx <= [$rect xMax] / $bin} {incr bx} {
            for {set by [expr {[$rect yMin] / $bin}]} {$by <= [$rect yMax] / $bin} {incr by} {
                lappend pins($bx,$by) $pin
            }
        }
    }
}
set pin_margin [expr {round(0.054 * $units)}]

proc near_pin {x1 y1 x2 y2} {
    global pins pin_margin bin
    for {set bx [expr {($x1 - $pin_margin) / $bin}]} {$bx <= ($x2 + $pin_margin) / $bin} {incr bx} {
        for {set by [expr {($y1 - $pin_margin) / $bin}]} {$by <= ($y2 + $pin_margin) / $bin} {incr by} {
            if {![info exists pins($bx,$by)]} {
                continue
            }
            foreach pin $pins($bx,$by) {
                lassign $pin p1 q1 p2 q2
                if {$x1 < $p2 + $pin_margin && $x2 > $p1 - $pin_margin && $y1 < $q2 + $pin_margin && $y2 > $q1 - $pin_margin} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Find signal shapes whose corner lies diagonally within the corner spacing
# of a trunk shape, with no parallel run between them
proc corner_pairs {} {
    global bins trunk_boxes trunk_records corner_spacing units bin
    set pairs {}
    set walked 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_records [$net getName]]} {
            continue
        }
        if {[incr walked] % 20000 == 0} {
            puts "trunk_corners: $walked signal nets walked"
        }
        foreach box [record_boxes [wire_record $net]] {
            lassign $box layer x1 y1 x2 y2
            if {![dict exists $corner_spacing $layer]} {
                continue
            }
            set spacing [expr {round([dict get $corner_spacing $layer] * $units)}]
            set near {}
            for {set bx [expr {($x1 - $spacing) / $bin}]} {$bx <= ($x2 + $spacing) / $bin} {incr bx} {
                for {set by [expr {($y1 - $spacing) / $bin}]} {$by <= ($y2 + $spacing) / $bin} {incr by} {
                    if {[info exists bins($layer,$bx,$by)]} {
                        lappend near {*}$bins($layer,$bx,$by)
                    }
                }
            }
            foreach index [lsort -unique -integer $near] {
                lassign [lindex $trunk_boxes $index] trunk - a1 b1 a2 b2
                set dx [expr {max($x1 - $a2, $a1 - $x2)}]
                set dy [expr {max($y1 - $b2, $b1 - $y2)}]
                if {$dx >= 0 && $dy >= 0 && max($dx, $dy) < $spacing} {
                    lappend pairs [list [$net getName] $trunk $layer $index $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    puts "trunk_corners: [llength $pairs] signal shapes within corner spacing of a trunk shape"
    return $pairs
}

# Signal nets whose wire has a point without extension on one of the net's
# own pins, on a gcell line. A router worker whose edge runs along that line
# takes the pin from the point and finds none of the pin's access points
# inside its box, and the route stops with DRT-1231 (route-7: net12639
# ended on its flop's M2 SI pin at x = 192.660 um, where the ECO round's
# third iteration had split the wire). Their wires are routed again.
set grid [$block getGCellGrid]
set grid_x [dict create]
set grid_y [dict create]
foreach x [$grid getGridX] {
    dict set grid_x $x 1
}
foreach y [$grid getGridY] {
    dict set grid_y $y 1
}
proc split_on_pins {} {
    global grid_x grid_y trunk_records
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_records [$net getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set rect [$iterm getBBox]
            lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        foreach step [wire_record $net] {
            if {[lindex $step 0] ne "point_ext" || [lindex $step 3] != 0} {
                continue
            }
            lassign $step - x y
            if {![dict exists $grid_x $x] && ![dict exists $grid_y $y]} {
                continue
            }
            foreach pin $pins {
                lassign $pin x1 y1 x2 y2 pin_name
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    puts [format "trunk_corners: %s ends without extension on its pin %s at %.3f %.3f um, on a gcell line" \
                        [$net getName] $pin_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                    lappend names [$net getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# Block the squares beyond all four corners of each flagged trunk shape on
# its layer, and route the signal nets again with the trunks held. A square
# beyond the corner that was hit alone lets the wire move one track and end
# beside the opposite corner (route-6 repair trial). Squares beyond the
# nearby trunk shapes as well blocked the pin access of a flop (DRT-1231).
# The squares stay for later rounds.
set obstructions {}
set blocked [dict create]
set pin_skipped 0
set pairs [corner_pairs]
for {set round 1} {[llength $pairs] && $round <= 4} {incr round} {
    set new_shapes 0
    foreach pair $pairs {
        lassign $pair signal trunk layer index x1 y1 x2 y2
        puts [format "trunk_corners: %s and %s on %s at %.3f %.3f um" $trunk $signal $layer \
            [expr {double($x1 + $x2) / 2 / $units}] [expr {double($y1 + $y2) / 2 / $units}]]
        if {[dict exists $blocked $index]} {
            continue
        }
        dict set blocked $index 1
        incr new_shapes
        lassign [lindex $trunk_boxes $index] - - a1 b1 a2 b2
        set spacing [expr {round([dict get $corner_spacing $layer] * $units)}]
        foreach {ox1 ox2} [list [expr {$a1 - $spacing}] $a1 $a2 [expr {$a2 + $spacing}]] {
            foreach {oy1 oy2} [list [expr {$b1 - $spacing}] $b1 $b2 [expr {$b2 + $spacing}]] {
                if {$layer eq "M2" && [near_pin $ox1 $oy1 $ox2 $oy2]} {
                    incr pin_skipped
                    continue
                }
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $ox1 $oy1 $ox2 $oy2]
            }
        }
    }

    # A round that blocks no new trunk shape would route the same nets
    # against the same squares again. The pairs left then are beside M2
    # squares left open at pins, where the count is also stricter than the
    # rule (route-7: one M2 pair that route-6's signoff routing check did
    # not flag), and the signoff command's routing check judges them.
    if {!$new_shapes} {
        puts "trunk_corners: round $round would block no new trunk shape, so the repair ends"
        break
    }
    set signals [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
    set split [split_on_pins]
    set signals [lsort -unique [concat $signals $split]]
    global_route -start_incremental
    foreach name $signals {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "trunk_corners: round $round, [llength $signals] signal nets lose their wires ([llength $split] of them split on a pin at a gcell line), [llength $obstructions] corner squares blocked, $pin_skipped left open beside cell pins on M2"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_corners.rpt
    trunk_hold::hold $trunk_records
    detailed_route -output_drc $::env(REPORTS_DIR)/6_corners_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [drt::detailed_route_num_drvs]
    trunk_hold::release
    puts "trunk_corners: round $round, detailed route ended with $violations violations"
    if {$violations > 0 || ![design_is_routed -verbose]} {
        error "trunk_corners: the routed database is not clean"
    }

    # The count is stricter than the rule, because it takes every box
    # corner as convex
    set pairs [corner_pairs]
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(CORNER_OUTPUT)
puts "trunk_corners: wrote $::env(CORNER_OUTPUT), [llength $pairs] signal shapes still within corner spacing of a trunk shape"
