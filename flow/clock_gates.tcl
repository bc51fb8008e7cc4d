# Clock gate and clock tree edits

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# Register and macro clock pins on a net
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ([is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock])} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Split a list of pins into groups of near-equal size by cutting across the
# longer side of their bounding box, so that each group stays compact.
proc split_pins {pins groups} {
    if {$groups <= 1} {
        return [list $pins]
    }
    set points {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set first [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $first / $groups))}]
    return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_pins [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Centre of a group of pins' instances, in database units
proc pins_centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move each tree buffer that drives only leaf buffers to the centre of its
# leaves, outside the macros and their margin, with the tree builder's dummy
# loads beside it. The builder puts these buffers at its branch points, and
# where a point falls on a macro column the buffer lands at the column's
# edge, up to 130 um from its leaves (110 ps of wire at SS in run
# route-11). Buffers within reach of that centre stay.
proc place_branch_buffers {reach margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pad [expr {round($margin * $dbu)}]

    # Merge the padded macro boxes that touch into keep-out boxes
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
                [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
        }
    }
    set merged 1
    while {$merged} {
        set merged 0
        set count [llength $boxes]
        for {set first 0} {$first < $count && !$merged} {incr first} {
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $boxes $first] ax1 ay1 ax2 ay2
                lassign [lindex $boxes $second] bx1 by1 bx2 by2
                if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                    set union [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                        [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
                    set boxes [lreplace [lreplace $boxes $second $second] $first $first $union]
                    set merged 1
                    break
                }
            }
        }
    }
    set core [$block getCoreArea]

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
            continue
        }
        set leaves {}
        set dummies {}
        set branch 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match clkbuf_leaf_* [$load getName]]} {
                lappend leaves $iterm
            } elseif {[string match clkload* [$load getName]]} {
                lappend dummies $load
            } else {
                set branch 0
            }
        }
        if {!$branch || ![llength $leaves]} {
            continue
        }

        # Take the centre out of the keep-outs by the nearest edge
        lassign [pins_centre $leaves] x y
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set exits [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
                lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
            }
        }
        set x [expr {max([$core xMin], min([$core xMax], $x))}]
        set y [expr {max([$core yMin], min([$core yMax], $y))}]

        lassign [$inst getLocation] old_x old_y
        set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
        if {$distance < $reach} {
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        foreach dummy $dummies {
            $dummy setLocation [expr {$x + [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $dummy setPlacementStatus PLACED
        }
        puts [format "clock_gates: %s moved %.1f um to %.1f %.1f, %d leaves" $name $distance \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $leaves]]
        incr moved
    }
    puts "clock_gates: $moved branch buffers moved to their leaves"
}

# Clone every clock gate with more than limit registers so that each copy
# drives one compact group of at most limit registers directly. The copies
# share the enable, test enable and clock input of the original.
proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set clones 0
    set split 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set sinks [clock_sinks $output]
        set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
        if {$groups <= 1} {
            continue
        }
        incr split
        set parts [split_pins $sinks $groups]
        set master [$inst getMaster]
        for {set part 1} {$part < $groups} {incr part} {
            set pins [lindex $parts $part]
            set name [$inst getName]_clone_$part
            set clone [odb::dbInst_create $block $master $name]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_clone_$part]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [pins_centre $pins] x y
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr clones
        }
        lassign [pins_centre [lindex $parts 0]] x y
        $inst setLocation $x $y
    }
    puts "clock_gates: $split clock gates split into $clones more copies of at most $limit registers"
}

# Size each clock gate by the number of registers it drives, so that its
# delay stays close to that of a leaf buffer of the tree
proc size_clock_gates {sizes} {
    set db [ord::get_db]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set load [llength [clock_sinks [[$inst findITerm GCLK] getNet]]]
        foreach {most name} $sizes {
            if {$load <= $most} {
                break
            }
        }
        $inst swapMaster [$db findMaster $name]
        dict incr counts $name
    }
    puts "clock_gates: sizes $counts"
}

# Place an instance just inside the core below a clock port
proc place_below_port {inst port} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set box [[$block findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {[[$block getCoreArea] yMax] - 2 * [$master getHeight]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Put a clock buffer beside a clock port so that the port's driver sees one
# short net, and return the net that the buffer drives. The net must not
# share the buffer's name, which a Verilog netlist cannot hold.
proc port_buffer {port master_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${port}_root]
    set output [odb::dbNet_create $block ${port}_buffered]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_below_port $buffer $port
    return $output
}

# Mean late arrival at the slow corner over a list of clock pins, in ps
proc mean_arrival {pins clock} {
    set times {}
    foreach pin $pins {
        set arrivals [clock_arrivals $pin]
        if {[dict exists $arrivals $clock slow]} {
            lappend times [dict get $arrivals $clock slow]
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Resize the clock gates, one step a round, until the registers behind each
# come within tolerance of the mean arrival of the ungated registers of its
# clock. A gate's own delay is the one part of a gated branch that can be
# moved without touching the tree. No gate goes below the smallest size that
# floors gives for its load, which keeps the routed clock pin slew within
# the limit.
proc balance_clock_gates {ladder floors tolerance rounds} {
    set db [ord::get_db]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max

        # Find the target of each clock
        set ungated [dict create]
        foreach pin [sta::all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set iterm [$inst findITerm [get_property [$pin port] name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [clock_root [$iterm getNet]] port gated
            if {$port ne "" && !$gated} {
                dict lappend ungated $port $pin
            }
        }
        set targets [dict create]
        dict for {port pins} $ungated {
            dict set targets $port [mean_arrival $pins $port]
        }

        # Step each gate up or down its ladder
        set up 0
        set down 0
        foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
            set inst [sta::sta_to_db_inst $cell]
            set port [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
            if {![dict exists $targets $port]} {
                continue
            }
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "name == GCLK"]] \
                -filter "direction == input"]
            set mean [mean_arrival $loads $port]
            if {$mean eq ""} {
                continue
            }
            set offset [expr {$mean - [dict get $targets $port]}]
            set step [lsearch $ladder [[$inst getMaster] getName]]
            foreach {most name} $floors {
                if {[llength $loads] <= $most} {
                    break
                }
            }
            set floor [lsearch $ladder $name]
            if {$step >= 0 && $step < $floor} {
                $inst swapMaster [$db findMaster [lindex $ladder $floor]]
                incr up
            } elseif {$offset > $tolerance && $step >= 0 && $step < [llength $ladder] - 1} {
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]]
                incr up
            } elseif {$offset < -$tolerance && $step > $floor} {
                $inst swapMaster [$db findMaster [lindex $ladder [expr {$step - 1}]]]
                incr down
            }
        }
        puts [format "clock_gates: round %d, targets %s, %d gates up and %d down" $round $targets $up $down]
        if {!$up && !$down} {
            break
        }
    }
}
