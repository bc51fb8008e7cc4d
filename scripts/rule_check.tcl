# Manufacturability rule check

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/clock_nets.tcl
source $project_root/scripts/padding_masters.tcl

# Stop with exit 2 when the check cannot be completed, since 1 means a violation
proc stop {message} {
    puts "rule_check: FAIL ($message)"
    exit 2
}

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    stop "set ODB_FILE to a readable database"
}
puts "rule_check: reading $::env(ODB_FILE)"
if {[catch {read_db $::env(ODB_FILE)} message]} {
    stop "cannot read $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "the database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set started [clock seconds]
set examples 5

# Collect what cannot be classified
set unclassified {}
proc unclassified {text} {
    lappend ::unclassified $text
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {layer x1 y1 x2 y2} {
    return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# Print the first few of a list
proc print_examples {title items} {
    if {[llength $items]} {
        puts "  $title:"
        foreach item [lrange $items 0 [expr {$::examples - 1}]] {
            puts "    $item"
        }
    }
}

# Write every finding to RULE_CHECK_REPORT if set
set report ""
if {[info exists ::env(RULE_CHECK_REPORT)]} {
    set report [open $::env(RULE_CHECK_REPORT) w]
}
proc report {rule text} {
    if {$::report ne ""} {
        puts $::report "$rule $text"
    }
}

# Cache the metal boxes of each via
proc via_boxes {via} {
    if {![info exists ::via_cache($via)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set ::via_cache($via) $boxes
    }
    return $::via_cache($via)
}

# Take the half width from the non-default rule if any
proc half_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [expr {[$layer_rule getWidth] / 2}]
        }
    }
    return [expr {[$layer getWidth] / 2}]
}

# Read the patch offsets from the raw opcodes of a wire, in decoder order.
# The decoder's getRect takes C++ references, which Tcl cannot pass.
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    return $patches
}

# List the segments, patches and via metal of a wire as
# {kind layer xMin yMin xMax yMax length}
set decoder [odb::dbWireDecoder]
proc wire_shapes {net wire} {
    set shapes {}
    set decoder $::decoder
    $decoder begin $wire
    set layer NULL
    set rule NULL
    set half 0
    set points 0
    set x 0
    set y 0
    set ext ""
    set patches ""
    set patch_index 0
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set rule NULL
                set half [half_width $layer $rule]
                set points 0
                set ext ""
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] next_x next_y
                    set next_ext ""
                } else {
                    lassign [$decoder getPoint_ext] next_x next_y next_ext
                }
                if {$points > 0 && ($next_x != $x || $next_y != $y)} {
                    set start [expr {$ext eq "" ? $half : $ext}]
                    set end [expr {$next_ext eq "" ? $half : $next_ext}]
                    if {$next_y == $y} {
                        if {$next_x < $x} {
                            lassign [list $start $end] end start
                        }
                        set x1 [expr {min($x, $next_x) - $start}]
                        set x2 [expr {max($x, $next_x) + $end}]
                        set y1 [expr {$y - $half}]
                        set y2 [expr {$y + $half}]
                    } elseif {$next_x == $x} {
                        if {$next_y < $y} {
                            lassign [list $start $end] end start
                        }
                        set x1 [expr {$x - $half}]
                        set x2 [expr {$x + $half}]
                        set y1 [expr {min($y, $next_y) - $start}]
                        set y2 [expr {max($y, $next_y) + $end}]
                    } else {
                        unclassified "[$net getName]: diagonal segment [box_text [$layer getName] $x $y $next_x $next_y]"
                        set x1 [expr {min($x, $next_x)}]
                        set x2 [expr {max($x, $next_x)}]
                        set y1 [expr {min($y, $next_y)}]
                        set y2 [expr {max($y, $next_y)}]
                    }
                    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
                    lappend shapes [list segment [$layer getName] $x1 $y1 $x2 $y2 $length]
                }
                set x $next_x
                set y $next_y
                set ext $next_ext
                incr points
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                foreach box [via_boxes $via] {
                    lassign $box via_layer x1 y1 x2 y2
                    lappend shapes [list via $via_layer [expr {$x + $x1}] [expr {$y + $y1}] \
                        [expr {$x + $x2}] [expr {$y + $y2}] 0]
                }
                set layer [$decoder getLayer]
                set half [half_width $layer $rule]
                set ext ""
            }
            8 {
                if {$patches eq ""} {
                    set patches [wire_patches $wire]
                }
                lassign [lindex $patches $patch_index] x1 y1 x2 y2
                incr patch_index
                if {$x1 eq ""} {
                    unclassified "[$net getName]: a patch on [$layer getName] has no offsets"
                    continue
                }
                set x1 [expr {$x + $x1}]
                set x2 [expr {$x + $x2}]
                set y1 [expr {$y + $y1}]
                set y2 [expr {$y + $y2}]
                lappend shapes [list patch [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] [expr {max(abs($x2 - $x1), abs($y2 - $y1))}]]
            }
            11 {
                set rule [[$decoder getRule] getNonDefaultRule]
                set half [half_width $layer $rule]
            }
        }
    }
    return $shapes
}

# Classify the clock nets. Any load other than a register or macro clock
# pin, or the input of a buffer, inverter or clock gate, stops the check.
set trunks {}
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lindex [clock_root $net] 0] ni {clk axi_aclk}} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_register_clock $iterm] || ([$master isBlock] && [$iterm isInputSignal])} {
            set leaf 1
        } elseif {([regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $pin eq "A")
                  || ([string match ICG* [$master getName]] && $pin eq "CLK")} {
            continue
        } else {
            unclassified "[$net getName]: clock load [[$iterm getInst] getName]/$pin ([$master getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            unclassified "[$net getName]: clock reaches the output port [$bterm getName]"
        }
    }
    if {$leaf} {
        incr leaves
    } else {
        lappend trunks $net
    }
}
puts "rule_check: [expr {[llength $trunks] + $leaves}] clock nets from clk and axi_aclk, [llength $trunks] trunks, $leaves leaves"
if {[llength $trunks] + $leaves == 0} {
    stop "no clock net found"
}

# Find the reserved M7 tracks as flow/reserved_tracks.tcl does
if {$m7 eq "NULL" || [set grid [$block findTrackGrid $m7]] eq "NULL"} {
    stop "no M7 track grid"
}
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set track_half [expr {[$m7 getWidth] / 2}]
set reserved [expr {$track_count > 3 ? ($track_count - 4) / 4 + 1 : 0}]
if {$reserved == 0} {
    stop "no reserved M7 track"
}
puts [format "rule_check: %d reserved M7 tracks from x = %s um, every %s um" $reserved \
    [um [expr {$track_origin + 3 * $track_step}]] [um [expr {4 * $track_step}]]]

# Return the reserved track overlapping x1 to x2, or -1
proc reserved_track {x1 x2} {
    set low [expr {($x1 - $::track_half - $::track_origin) / $::track_step + 1}]
    set high [expr {-((-($x2 + $::track_half - $::track_origin)) / $::track_step) - 1}]
    set index [expr {max($low, 3)}]
    set index [expr {$index + (3 - $index) % 4}]
    if {$index <= $high && $index < $::track_count} {
        return $index
    }
    return -1
}

set on_track {}
set on_track_kinds [dict create]
set m7_tested [dict create]
proc on_track {kind owner layer x1 y1 x2 y2} {
    if {$layer ne "M7"} {
        return
    }
    dict incr ::m7_tested $kind
    set index [reserved_track $x1 $x2]
    if {$index < 0} {
        return
    }
    dict incr ::on_track_kinds $kind
    set text "$kind $owner track $index [box_text $layer $x1 $y1 $x2 $y2]"
    lappend ::on_track $text
    report b $text
}

# Walk every routed wire, keeping the trunk shapes
set trunk_ids [dict create]
foreach net $trunks {
    dict set trunk_ids [$net getId] 1
}
set trunk_shapes [dict create]
set wires 0
set nets [$block getNets]
puts "rule_check: walking the wires of [llength $nets] nets"
set step [expr {max(1, [llength $nets] / 4)}]
set count 0
foreach net $nets {
    incr count
    if {$count % $step == 0} {
        puts "rule_check: $count of [llength $nets] nets walked"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wires
        set shapes [wire_shapes $net $wire]
        if {[dict exists $trunk_ids [$net getId]]} {
            dict set trunk_shapes [$net getId] $shapes
        }
        foreach shape $shapes {
            lassign $shape kind layer x1 y1 x2 y2
            if {$layer eq "M7"} {
                on_track $kind [$net getName] $layer $x1 $y1 $x2 $y2
            }
        }
    }

    # Test special wires and their vias
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] via_x via_y
                foreach box [via_boxes $via] {
                    lassign $box layer x1 y1 x2 y2
                    on_track "special via" [$net getName] $layer [expr {$via_x + $x1}] [expr {$via_y + $y1}] \
                        [expr {$via_x + $x2}] [expr {$via_y + $y2}]
                }
            } elseif {[$sbox getTechLayer] eq $m7} {
                on_track "special wire" [$net getName] M7 [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
puts "rule_check: $wires nets with routed wire"

# Test block pins and fill
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                on_track "block pin" [$bterm getName] M7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
        set rect [$fill getRect]
        on_track fill fill M7 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Test instance pins and obstructions
set master_boxes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes $master]} {
        set boxes {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend boxes [list "instance pin" "/[$mterm getName]" \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m7} {
                lappend boxes [list "instance obstruction" "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set master_boxes $master $boxes
    }
    set boxes [dict get $master_boxes $master]
    if {![llength $boxes] || ![$inst isPlaced]} {
        continue
    }
    set transform [$inst getTransform]
    foreach box $boxes {
        lassign $box kind suffix x1 y1 x2 y2
        set corners {}
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            set point [odb::new_Point $x $y]
            $transform apply $point
            lappend corners [$point getX] [$point getY]
        }
        lassign $corners xa ya xb yb
        on_track $kind [$inst getName]$suffix M7 [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] \
            [expr {max($xa, $xb)}] [expr {max($ya, $yb)}]
    }
}

# Count trunk wire off M6 and M7. Every cell pin is on M1, so the drop from
# a trunk to a pin passes the lower layers. A piece of that drop lying
# entirely within 0.25 um of a pin of its net is a pin-access stub: it is
# part of the pin's connection, not of the trunk's run, and is listed apart
# without counting.
set stub_margin [expr {round(0.25 * $dbu)}]
set off_layer {}
set stubs {}
set stub_lengths {}
set off_layer_lengths [dict create]
set unrouted {}
set nets_with [dict create stub {} off {}]
set off_layer_kinds [dict create segment 0 patch 0]
foreach net $trunks {
    set shapes [expr {[dict exists $trunk_shapes [$net getId]] ? [dict get $trunk_shapes [$net getId]] : {}}]
    if {![llength $shapes]} {
        lappend unrouted [$net getName]
        report a "unrouted [$net getName]"
        continue
    }

    # Grow the pins into stub windows
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $stub_margin}] [expr {[$box yMin] - $stub_margin}] \
            [expr {[$box xMax] + $stub_margin}] [expr {[$box yMax] + $stub_margin}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend windows [list [expr {[$box xMin] - $stub_margin}] [expr {[$box yMin] - $stub_margin}] \
            [expr {[$box xMax] + $stub_margin}] [expr {[$box yMax] + $stub_margin}]]
    }

    foreach shape $shapes {
        lassign $shape kind layer x1 y1 x2 y2 length
        if {$kind eq "via" || $layer in {M6 M7}} {
            continue
        }
        set stub 0
        foreach window $windows {
            lassign $window wx1 wy1 wx2 wy2
            if {$x1 >= $wx1 && $y1 >= $wy1 && $x2 <= $wx2 && $y2 <= $wy2} {
                set stub 1
                break
            }
        }
        set text "$kind [$net getName] [box_text $layer $x1 $y1 $x2 $y2] length [um $length]"
        dict incr off_layer_lengths $layer $length
        dict set nets_with [expr {$stub ? "stub" : "off"}] [$net getName] 1
        dict incr off_layer_kinds $kind
        if {$stub} {
            lappend stubs [list $length $text]
            lappend stub_lengths $length
            report a "stub $text"
        } else {
            lappend off_layer [list $length $text]
            report a "off $text"
        }
    }
}

# Check the padding of listed cells. Fill, decap, taps and endcaps may abut
# and are only counted.
set listed [padding_masters]
if {![llength $listed]} {
    stop "no master on the padding list"
}
foreach name $listed {
    set is_listed($name) 1
}
set site_width 0
set row_of [dict create]
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    dict set row_of [lindex [$row getOrigin] 1] 1
}
if {$site_width == 0} {
    stop "the block has no rows"
}
set rows [dict create]
set listed_placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock]} {
        continue
    }
    set type [$master getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set kind logic
    } elseif {$type eq "CORE_SPACER"} {
        set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {[string match CORE_ENDCAP* $type]} {
        set kind endcap
    } else {
        unclassified "[$inst getName]: master [$master getName] of type $type"
        continue
    }
    set box [$inst getBBox]
    if {[info exists is_listed([$master getName])]} {
        incr listed_placed
        if {![dict exists $row_of [$box yMin]]} {
            unclassified "[$inst getName]: listed cell off the rows at y = [um [$box yMin]] um"
        }
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $kind]
}
puts "rule_check: [llength $listed] masters on the padding list, $listed_placed placed instances of them"
if {$listed_placed == 0} {
    stop "no placed instance of a listed master"
}

set unpadded {}
set abutting [dict create fill 0 decap 0 tap 0 endcap 0]
dict for {row_y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $cells $index] x1 x2 inst
        if {![info exists is_listed([[$inst getMaster] getName])]} {
            continue
        }

        # Sort the cells within one site on either side
        set sides {}
        set kinds {}
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            lassign [lindex $cells $other] other_x1 other_x2 other_inst other_kind
            if {$other_x2 <= $x1 - $site_width} {
                break
            }
            if {$other_kind eq "logic"} {
                lappend sides "left [$other_inst getName] gap [um [expr {$x1 - $other_x2}]]"
            } else {
                lappend kinds $other_kind
            }
        }
        for {set other [expr {$index + 1}]} {$other <= $last} {incr other} {
            lassign [lindex $cells $other] other_x1 other_x2 other_inst other_kind
            if {$other_x1 >= $x2 + $site_width} {
                break
            }
            if {$other_kind eq "logic"} {
                lappend sides "right [$other_inst getName] gap [um [expr {$other_x1 - $x2}]]"
            } else {
                lappend kinds $other_kind
            }
        }
        foreach kind [lsort -unique $kinds] {
            dict incr abutting $kind
        }
        if {[llength $sides]} {
            set text "[$inst getName] ([[$inst getMaster] getName]) at ([um $x1] [um $row_y]): [join $sides {, }]"
            lappend unpadded $text
            report c $text
        }
    }
}

# Print the results
puts ""
puts "rule_check: trunk segments off M6 and M7: [llength $off_layer] (pin-access stubs, not counted: [llength $stubs])"
puts "  [llength $off_layer] away from the pins on [dict size [dict get $nets_with off]] nets,\
    [llength $stubs] pin-access stubs on [dict size [dict get $nets_with stub]] nets"
puts "  [dict get $off_layer_kinds segment] segments and [dict get $off_layer_kinds patch] patches"
set layer_summary {}
dict for {layer length} $off_layer_lengths {
    lappend layer_summary "$layer [um $length] um"
}
if {[llength $layer_summary]} {
    puts "  length by layer: [join [lsort $layer_summary] {, }]"
}
if {[llength $stubs]} {
    set bins {0.05 0.1 0.2 0.5}
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    foreach length $stub_lengths {
        set bin 0
        while {$bin < [llength $bins] && $length > [lindex $bins $bin] * $dbu} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set sorted [lsort -integer $stub_lengths]
    puts [format "  stub lengths: median %s um, longest %s um, total %s um" \
        [um [lindex $sorted [expr {[llength $sorted] / 2}]]] [um [lindex $sorted end]] \
        [um [tcl::mathop::+ {*}$stub_lengths]]]
    puts "  stubs up to 0.05 / 0.1 / 0.2 / 0.5 um and longer: [join $counts { / }]"
}
print_examples "longest away from the pins" [lmap item [lsort -integer -decreasing -index 0 $off_layer] {lindex $item 1}]
print_examples "longest stubs" [lmap item [lsort -integer -decreasing -index 0 $stubs] {lindex $item 1}]
puts "rule_check: trunk nets without routed wire: [llength $unrouted]"
print_examples "unrouted" $unrouted

puts "rule_check: block shapes on reserved M7 tracks: [llength $on_track]"
puts "  M7 shapes tested: [join [lmap {kind number} $m7_tested {string cat "$kind $number"}] {, }]"
if {[dict size $on_track_kinds]} {
    puts "  by kind: [join [lmap {kind number} $on_track_kinds {string cat "$kind $number"}] {, }]"
}
print_examples "shapes" $on_track

puts "rule_check: listed cells without padding: [llength $unpadded]"
puts "  within one site of fill [dict get $abutting fill], decap [dict get $abutting decap],\
    tap [dict get $abutting tap], endcap [dict get $abutting endcap] (allowed)"
print_examples "cells" $unpadded

puts "rule_check: unclassified: [llength $unclassified]"
print_examples "unclassified" $unclassified
if {$report ne ""} {
    close $report
    puts "rule_check: every finding written to $::env(RULE_CHECK_REPORT)"
}
puts "rule_check: [expr {[clock seconds] - $started}] s after reading"

if {[llength $unclassified]} {
    stop "[llength $unclassified] items cannot be classified"
}
set failed {}
if {[llength $off_layer]} {
    lappend failed "trunk segments off M6 and M7"
}
if {[llength $unrouted]} {
    lappend failed "unrouted trunk nets"
}
if {[llength $on_track]} {
    lappend failed "shapes on reserved M7 tracks"
}
if {[llength $unpadded]} {
    lappend failed "cells without padding"
}
if {[llength $failed]} {
    puts "rule_check: FAIL ([join $failed {, }])"
    exit 1
}
puts "rule_check: PASS"
