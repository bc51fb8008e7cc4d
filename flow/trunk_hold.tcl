# Clock trunks held through a detailed route

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/trunk_wires.tcl

namespace eval trunk_hold {
    variable records {}
    variable squares {}

    # Convex corner spacing of the kit, in um
    variable corner_spacing {M2 0.020 M3 0.020 M4 0.040 M5 0.040}

    # M2 squares this close to a cell's signal pin are left open, in um
    variable pin_margin 0.054
}

# Records of the trunk nets' routed wires
proc trunk_hold::recorded {} {
    set recorded [dict create]
    foreach net [trunk_nets [ord::get_db_block] {clk axi_aclk}] {
        dict set recorded [$net getName] [wire_record $net]
    }
    return $recorded
}

# Hold every trunk net's recorded wire as special wiring of the net
proc trunk_hold::hold {recorded} {
    variable records
    set records $recorded
    set block [ord::get_db_block]
    set trunks [trunk_nets $block {clk axi_aclk}]
    set shapes 0
    set boxes {}
    foreach net $trunks {
        set name [$net getName]
        if {![dict exists $records $name] || ![llength [dict get $records $name]]} {
            error "trunk_hold: no recorded wire for trunk $name"
        }
        incr shapes [wire_hold $net [dict get $records $name]]
        lappend boxes {*}[lmap box [record_boxes [dict get $records $name]] {list $name {*}$box}]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }

    # Clear the stored pin access of every instance. The router otherwise
    # stops with a segmentation fault when it writes the access points
    # back, on the pins of the held nets.
    set used [dict create]
    foreach inst [$block getInsts] {
        dict set used [$inst getPinAccessIdx] 1
        $inst setPinAccessIdx -1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $used] {
                if {$index >= 0} {
                    $master clearPinAccess $index
                }
            }
        }
    }
    puts "trunk_hold: [llength $trunks] trunk nets held as $shapes special shapes, pin access cleared"
    block_corners $boxes
    return [llength $trunks]
}

# Block the squares beyond the four corners of every trunk shape on M2 to
# M5. The router holds the trunks as special wiring and does not check the
# convex corner spacing of their shapes against the signal wires that it
# lays beside them (run route-6), so the squares keep signal wires out. A
# square that its own trunk covers is no convex corner. Squares on M2 next
# to a cell's signal pin are left open, because M2 carries the pin access.
proc trunk_hold::block_corners {boxes} {
    variable squares
    variable corner_spacing
    variable pin_margin
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set margin [expr {round($pin_margin * $units)}]

    # Bin the trunk shapes by layer and net
    array set own {}
    foreach box $boxes {
        lassign $box name layer x1 y1 x2 y2
        if {![dict exists $corner_spacing $layer]} {
            continue
        }
        foreach key [bin_keys $x1 $y1 $x2 $y2 0 $units] {
            lappend own($name,$layer,$key) [list $x1 $y1 $x2 $y2]
        }
    }

    # Bin the cells' signal pins
    array set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set rect [$iterm getBBox]
            set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            foreach key [bin_keys {*}$pin 0 $units] {
                lappend pins($key) $pin
            }
        }
    }

    # Place the squares
    set covered 0
    set open 0
    foreach box $boxes {
        lassign $box name layer a1 b1 a2 b2
        if {![dict exists $corner_spacing $layer]} {
            continue
        }
        set spacing [expr {round([dict get $corner_spacing $layer] * $units)}]
        foreach {x1 x2} [list [expr {$a1 - $spacing}] $a1 $a2 [expr {$a2 + $spacing}]] {
            foreach {y1 y2} [list [expr {$b1 - $spacing}] $b1 $b2 [expr {$b2 + $spacing}]] {
                set hit 0
                foreach key [bin_keys $x1 $y1 $x2 $y2 0 $units] {
                    if {![info exists own($name,$layer,$key)]} {
                        continue
                    }
                    foreach shape $own($name,$layer,$key) {
                        lassign $shape p1 q1 p2 q2
                        if {$p1 <= $x1 && $q1 <= $y1 && $p2 >= $x2 && $q2 >= $y2} {
                            set hit 1
                        }
                    }
                }
                if {$hit} {
                    incr covered
                    continue
                }
                if {$layer eq "M2"} {
                    foreach key [bin_keys $x1 $y1 $x2 $y2 $margin $units] {
                        if {![info exists pins($key)]} {
                            continue
                        }
                        foreach pin $pins($key) {
                            lassign $pin p1 q1 p2 q2
                            if {$x1 < $p2 + $margin && $x2 > $p1 - $margin && $y1 < $q2 + $margin && $y2 > $q1 - $margin} {
                                set hit 1
                            }
                        }
                    }
                    if {$hit} {
                        incr open
                        continue
                    }
                }
                lappend squares [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
            }
        }
    }
    puts "trunk_hold: [llength $squares] corner squares blocked on M2 to M5, $covered covered by their own trunk, $open left open beside cell pins on M2"
}

# Keys of the 1 um bins that a rectangle grown by a margin touches
proc trunk_hold::bin_keys {x1 y1 x2 y2 margin units} {
    set keys {}
    for {set bx [expr {($x1 - $margin) / $units}]} {$bx <= ($x2 + $margin) / $units} {incr bx} {
        for {set by [expr {($y1 - $margin) / $units}]} {$by <= ($y2 + $margin) / $units} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}

# Write the held trunks back as ordinary wiring and check them
proc trunk_hold::release {} {
    variable records
    variable squares
    foreach square $squares {
        odb::dbObstruction_destroy $square
    }
    set squares {}
    set block [ord::get_db_block]
    set changed 0
    set count 0
    foreach net [trunk_nets $block {clk axi_aclk}] {
        set name [$net getName]
        if {![$net isSpecial] || ![dict exists $records $name]} {
            error "trunk_hold: trunk $name is not held"
        }
        if {[$net getWire] ne "NULL"} {
            error "trunk_hold: the router wired the held trunk $name"
        }
        wire_release $net [dict get $records $name]
        if {[wire_record $net] ne [dict get $records $name]} {
            incr changed
        }
        incr count
    }
    if {$changed} {
        error "trunk_hold: $changed trunk wires differ from their records after the release"
    }
    puts "trunk_hold: $count trunk nets written back as ordinary wiring, equal to their records"
}
