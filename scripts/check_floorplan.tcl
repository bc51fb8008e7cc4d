# Floorplan and flow checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc judge {passed label figure} {
    global failures
    puts [format "check_floorplan: %-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $label $figure]
    if {!$passed} {
        incr failures
    }
}

puts "check_floorplan: $::env(RESULTS_DIR)/$::env(CHECK_ODB)"

# Starting utilization and outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [odb::dbDoubleProperty_find $block floorplan_start_area]
if {$start eq "NULL"} {
    judge 0 "utilization at floorplan start" "no starting area in the database"
} else {
    set utilization [expr {100 * [$start getValue] / $core_area}]
    judge [expr {abs($utilization - 52) <= 1}] "utilization at floorplan start" [format "%.2f%% (52 +- 1)" $utilization]
}
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($die_ratio - 1.2) < 0.005 && abs($core_ratio - 1.2) < 0.005}] "outline 1.2:1" \
    [format "die %.3f x %.3f um (%.4f), core %.3f x %.3f um (%.4f)" \
        [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

# Macros: count, status, grid, overlaps
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set masters [lmap inst $macros { [$inst getMaster] getName }]
set expected [dict create fakeram_256x64 4 fakeram_256x128 4 fakeregfile_128x64 1]
set found [dict create]
foreach name $masters {
    dict incr found $name
}
judge [expr {[lsort -stride 2 $found] eq [lsort -stride 2 $expected]}] "macro count" $found

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {$status ni {FIRM LOCKED COVER} || !$inside || !$on_grid} {
        lappend illegal "[$inst getName] ($status, inside $inside, on grid $on_grid)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0
            && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
judge [expr {![llength $illegal]}] "macros placed, fixed, on grid" [expr {[llength $illegal] ? [join $illegal "; "] : "[llength $macros] legal"}]

# Macro arrangement: four plane columns from west to east, count macro at
# the south edge and flag macro above it, left column of each pair R0 and
# the right one MY, remap macro in the south-east corner in R0
proc plane_of {inst} {
    if {[regexp {(\d+)} [lindex [split [$inst getName] /] 0] -> plane]} {
        return $plane
    }
    return -1
}
set rams {}
set remap ""
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set remap $inst
    } else {
        lappend rams [list [[$inst getBBox] xMin] $inst]
    }
}
set rams [lsort -integer -index 0 $rams]
set misplaced {}

# Flush means within one M4 track of the edge, since place_macro puts the pins on track
set flush [[$tech findLayer M4] getPitch]
set columns [lsort -unique -integer [lmap entry $rams { lindex $entry 0 }]]
if {[llength $columns] != 4} {
    lappend misplaced "[llength $columns] macro columns instead of 4"
}
foreach entry $rams {
    set inst [lindex $entry 1]
    set column [lsearch -exact $columns [lindex $entry 0]]
    set want [lindex {R0 MY R0 MY} $column]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $want} {
        lappend misplaced "[$inst getName] is [$inst getOrient], planned $want"
    }
    if {[plane_of $inst] != $column} {
        lappend misplaced "[$inst getName] stands in column $column"
    }
    set is_count [expr {[[$inst getMaster] getName] eq "fakeram_256x64"}]
    if {$is_count && [$box yMin] - [$core yMin] > $flush} {
        lappend misplaced "[$inst getName] is not at the south edge"
    }
    if {!$is_count && [$box yMin] <= [$core yMin]} {
        lappend misplaced "[$inst getName] is not above its count macro"
    }
}
if {$remap eq ""} {
    lappend misplaced "no remap macro"
} else {
    set box [$remap getBBox]
    if {[$remap getOrient] ne "R0" || [$box yMin] - [$core yMin] > $flush || [$core xMax] - [$box xMax] > $flush} {
        lappend misplaced "[$remap getName] is [$remap getOrient] at [um [$box xMin]] [um [$box yMin]], planned R0 in the south-east corner"
    }
}
judge [expr {![llength $misplaced]}] "macro orientation and arrangement" \
    [expr {[llength $misplaced] ? [join $misplaced "; "] : "columns R0 MY R0 MY, remap R0"}]

# Keep-outs: no row within the halo of any macro
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set right [expr {[$box xMax] + $halo_x}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && $left < [$row_box xMax] && [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
            incr intruders
        }
    }
}
judge [expr {$halo_x > 0 && $halo_y > 0 && $intruders == 0}] "macro keep-outs" \
    [format "halo %.2f x %.2f um, %d rows inside" [um $halo_x] [um $halo_y] $intruders]

# Pins on their edges and layers
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        fail_* { set edge west }
        sweep_* - page_count_* - rec_* { set edge east }
        s_axi_* - clk - axi_aclk - rst_n - axi_aresetn { set edge north }
        scan_* { set edge south }
        default { set edge unplanned }
    }
    set layer [expr {$name in {clk axi_aclk} ? "M7" : ($edge in {west east} ? "M4" : "M5")}]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set distances [dict create \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            set on_layer [[$box getTechLayer] getName]
            if {$nearest ne $edge || [dict get $distances $nearest] != 0 || $on_layer ne $layer} {
                lappend wrong "$name on $nearest $on_layer, planned $edge $layer"
            }
            if {$on_layer eq "M7"} {
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
                set index [expr {($center - $m7_origin) / $m7_step}]
                if {($center - $m7_origin) % $m7_step != 0 || $index % 4 == 3} {
                    lappend wrong "$name is off the free M7 tracks"
                }
            }
        }
    }
}
judge [expr {![llength $wrong]}] "pins on their edges" \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[llength [$block getBTerms]] ports"}]

# Routing layers of the flow
set top_layer $::env(MAX_ROUTING_LAYER)
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
                lappend high [$net getName]
                break
            }
        }
    }
}
judge [expr {$top_layer eq "M7" && ![llength $high]}] "signal layers M1 to M7" \
    "MAX_ROUTING_LAYER $top_layer, [llength $high] signal nets above M7"

# Reserved M7 tracks: each covered by an obstruction over the die height,
# and no supply strap on any
set covered [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    for {set index 3} {$index < $m7_count} {incr index 4} {
        set x [expr {$m7_origin + $index * $m7_step}]
        if {[$box xMin] <= $x - [$m7 getWidth] / 2 && [$box xMax] >= $x + [$m7 getWidth] / 2 \
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            dict set covered $index 1
        }
    }
}
set reserved 0
set uncovered 0
for {set index 3} {$index < $m7_count} {incr index 4} {
    incr reserved
    if {![dict exists $covered $index]} {
        incr uncovered
    }
}
set on_reserved 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne $m7 || [$shape isVia]} {
                continue
            }
            set first [expr {int(ceil(([$shape xMin] - [$m7 getWidth] / 2 - $m7_origin) / double($m7_step)))}]
            set last [expr {int(floor(([$shape xMax] + [$m7 getWidth] / 2 - $m7_origin) / double($m7_step)))}]
            for {set index $first} {$index <= $last} {incr index} {
                if {$index % 4 == 3} {
                    set x [expr {$m7_origin + $index * $m7_step}]
                    if {[$shape xMax] > $x - [$m7 getWidth] / 2 && [$shape xMin] < $x + [$m7 getWidth] / 2 + [$m7 getSpacing]} {
                        incr on_reserved
                    }
                }
            }
        }
    }
}
judge [expr {$reserved > 0 && $uncovered == 0 && $on_reserved == 0}] "reserved M7 tracks" \
    "$reserved reserved, $uncovered not obstructed, $on_reserved strap shapes on them"

# Supplies: every supply pin on its net, and a connected grid
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr floating
            }
        }
    }
}
# Before detailed placement the cells are off their rails, so only the
# grid, taps and macros are traced then
set grid_options {}
if {[regexp {^(2_|3_[123]_)} $::env(CHECK_ODB)]} {
    set grid_options -floorplanning
}
set grid_errors {}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply {*}$grid_options} message]} {
        lappend grid_errors "$supply: $message"
    }
}
judge [expr {$floating == 0 && ![llength $grid_errors]}] "supplies connected" \
    "$floating supply pins off their net[expr {[llength $grid_errors] ? ", [join $grid_errors {; }]" : ""}]"

# Constraints: every endpoint constrained
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_report [string trim [sta::redirect_string_end]]
judge [expr {$setup_report eq ""}] "constrained endpoints" \
    [expr {$setup_report eq "" ? "check_setup clean" : [join [split $setup_report \n] "; "]}]

# Flow logs: constraints that match nothing, and errors
set findings {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[1-6\]_*.log]] {
    if {[regexp {check|report} [file tail $log]]} {
        continue
    }
    set handle [open $log]
    while {[gets $handle line] >= 0} {
        if {[regexp {\[WARNING STA-\d+\] .* not found\.|\[ERROR |unconstrained endpoint} $line]} {
            lappend findings "[file tail $log]: [string trim $line]"
        }
    }
    close $handle
}
judge [expr {![llength $findings]}] "flow logs" \
    [expr {[llength $findings] ? [join [lrange [lsort -unique $findings] 0 9] "; "] : "no unmatched constraint, error or unconstrained endpoint"}]

# Require a scan flop in every register, shifted from scan_en
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
set scan_flops {}
set plain {}
set off_enable 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {[$master isBlock] || $clock_pin eq "NULL" || ![is_register_clock $clock_pin]} {
        continue
    }
    if {[string match SDFH* [$master getName]]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [lindex [clock_root $enable] 0] ne "scan_en"} {
            incr off_enable
        }
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
judge [expr {[llength $scan_flops] && ![llength $plain] && !$off_enable}] "scan flops" \
    "[llength $scan_flops] scan flops, $off_enable SE pins off scan_en, [llength $plain] other registers[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {; }]" : ""}]"

# Stitch the chains in memory with the flow's own hook, called as the resize
# step calls it. Its chain list goes to a folder of this check, so that the
# report of the flow's stitch is never overwritten.
set hook [expr {[info exists ::env(PRE_RESIZE_TCL)] ? $::env(PRE_RESIZE_TCL) : ""}]
set flow_reports $::env(REPORTS_DIR)
set ::env(REPORTS_DIR) $flow_reports/check_floorplan
file mkdir $::env(REPORTS_DIR)
puts "check_floorplan: stitching the scan chains in memory with PRE_RESIZE_TCL [file tail $hook]"
set stitch_start [clock milliseconds]
if {$hook eq "" || ![file exists $hook]} {
    set stitched 0
    set stitch_error "PRE_RESIZE_TCL names no file"
} else {
    set stitched [expr {![catch {source_step_tcl PRE RESIZE} stitch_error]}]
}
set ::env(REPORTS_DIR) $flow_reports
judge $stitched "scan chains stitched" [expr {$stitched \
    ? [format "%s in %.1f s, the database is not written" [file tail $hook] [expr {([clock milliseconds] - $stitch_start) / 1000.0}]] \
    : "[file tail $hook]: $stitch_error"}]

# Trace each chain from scan_out to scan_in
source $::env(PROJECT_ROOT)/scripts/scan_trace.tcl
set ports [dict create scan_in 0 scan_out 0]
foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out)\[\d+\]$} [$bterm getName] -> bus]} {
        dict incr ports $bus
    }
}
set chains {}
set visits [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [trace_chain $block $chain] members inversions problem
    foreach inst $members {
        dict incr visits $inst
    }

    # Note the clock ports of the chain
    set clocks [lsort -unique [lmap inst $members { lindex [clock_root [[$inst findITerm CLK] getNet]] 0 }]]
    lappend chains [dict create members $members inversions $inversions problem $problem clocks $clocks]
    puts [format "check_floorplan: chain %2d %-8s %4d flops, %d inversions%s" $chain [join $clocks /] \
        [llength $members] $inversions [expr {$problem eq "" ? "" : ", $problem"}]]
}

# Count the whole chains
set broken {}
set index 0
foreach chain $chains {
    if {[dict get $chain problem] ne ""} {
        lappend broken "chain $index [dict get $chain problem]"
    }
    incr index
}
judge [expr {[dict get $ports scan_in] == 16 && [dict get $ports scan_out] == 16 && ![llength $broken]}] "16 scan chains" \
    "[dict get $ports scan_in] scan_in and [dict get $ports scan_out] scan_out ports, [expr {16 - [llength $broken]}] chains from scan_in to scan_out[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"

# Compare the chain lengths within each clock domain
set lengths [lmap chain $chains { llength [dict get $chain members] }]
set by_domain [dict create]
foreach chain $chains {
    if {[dict get $chain problem] eq "" && [llength [dict get $chain clocks]] == 1} {
        dict lappend by_domain [dict get $chain clocks] [llength [dict get $chain members]]
    }
}
set balanced [expr {[lindex [lsort -integer $lengths] 0] > 0}]
set spread {}
dict for {port counts} $by_domain {
    set counts [lsort -integer $counts]
    if {[lindex $counts end] - [lindex $counts 0] > 1} {
        set balanced 0
    }
    lappend spread "$port [lindex $counts 0] to [lindex $counts end] in [llength $counts]"
}
judge $balanced "scan chain lengths" \
    "min [lindex [lsort -integer $lengths] 0], max [lindex [lsort -integer $lengths] end] flops; [join $spread {, }]"

# Hold each chain to one clock domain
set mixed {}
set index 0
foreach chain $chains {
    set clocks [dict get $chain clocks]
    if {[llength $clocks] != 1 || $clocks ni {clk axi_aclk}} {
        lappend mixed "chain $index on [expr {[llength $clocks] ? [join $clocks /] : "no clock"}]"
    }
    incr index
}
judge [expr {![llength $mixed]}] "one clock domain per chain" \
    [expr {[llength $mixed] ? [join $mixed "; "] : "[llength $chains] chains, each on clk or axi_aclk alone"}]

# Count the chains through each scan flop
set missing 0
set repeated 0
foreach inst $scan_flops {
    set count [expr {[dict exists $visits $inst] ? [dict get $visits $inst] : 0}]
    if {$count == 0} {
        incr missing
    } elseif {$count > 1} {
        incr repeated
    }
}
set on_chains [expr {[llength $scan_flops] - $missing - $repeated}]
judge [expr {[llength $scan_flops] && !$missing && !$repeated && [dict size $visits] == [llength $scan_flops]}] \
    "every scan flop on one chain" \
    "$on_chains of [llength $scan_flops] on one chain, $missing on none, $repeated on several, [dict size $visits] traced"

# Keep the chain ends off the synchronizers' first stages, by the stitcher's
# own rule. A rule that matches no flop fails, because it would pass unseen.
set first_stages {}
if {[llength [info procs is_first_stage]]} {
    set recognized 0
    foreach inst $scan_flops {
        incr recognized [is_first_stage $inst]
    }
    set index 0
    foreach chain $chains {
        set last [lindex [dict get $chain members] end]
        if {$last ne "" && [is_first_stage $last]} {
            lappend first_stages "chain $index ends on [$last getName]"
        }
        incr index
    }
    if {!$recognized} {
        lappend first_stages "is_first_stage matches no scan flop"
    }
    set ends_figure [expr {[llength $first_stages] ? [join $first_stages "; "] \
        : "none of the $recognized first stages ends a chain"}]
} else {
    lappend first_stages "no is_first_stage"
    set ends_figure "the stitcher defined no is_first_stage"
}
judge [expr {![llength $first_stages]}] "chain ends off synchronizers" $ends_figure

# Count the inversions from scan_in to scan_out, which must be even
set odd {}
set inverters 0
set index 0
foreach chain $chains {
    if {[dict get $chain problem] eq ""} {
        if {[dict get $chain inversions] % 2} {
            lappend odd "chain $index"
        }
        incr inverters [expr {[dict get $chain inversions] - [llength [dict get $chain members]]}]
    }
    incr index
}
judge [expr {![llength $odd] && ![llength $broken]}] "chain parity" \
    [expr {[llength $odd] ? "[join $odd {, }] inverted" \
        : "[expr {16 - [llength $broken]}] traced chains pass data uninverted, $inverters inverters[expr {[llength $broken] ? ", [llength $broken] not traced" : ""}]"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
