# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Module of each top-level instance, from the synthesized netlist
set modules [dict create]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set in_top 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> name]} {
        set in_top [expr {$name eq $::env(DESIGN_NAME)}]
    } elseif {$in_top && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> module instance]} {
        dict set modules $instance $module
    }
}
close $netlist

# Units of a top-level instance: west, east, plane0 to plane3 or band. With
# two lanes each lane serves two planes and is shared out between them.
set lanes [llength [lsearch -all -regexp [dict values $modules] classifier_lane]]
proc units_of {instance module lanes} {
    if {[regexp {fail_ingest|popcount} $module]} {
        return west
    }
    if {[regexp {spare_solver|record_link} $module]} {
        return east
    }
    if {[regexp {log_slice} $module] && [regexp {(\d+)} $instance -> plane]} {
        return plane$plane
    }
    if {[regexp {classifier_lane} $module] && [regexp {(\d+)} $instance -> lane]} {
        if {$lanes == 2} {
            return [list plane[expr {2 * $lane}] plane[expr {2 * $lane + 1}]]
        }
        return plane$lane
    }
    return band
}

# Add up the cell area of each unit
set area [dict create west 0.0 east 0.0 band 0.0 plane0 0.0 plane1 0.0 plane2 0.0 plane3 0.0]
set count_macros {}
set flag_macros {}
set remap_macro ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set top [string map {\\ ""} [lindex [split [$inst getName] /] 0]]
    set units band
    if {[dict exists $modules $top]} {
        set units [units_of $top [dict get $modules $top] $lanes]
    }
    switch [$master getName] {
        fakeram_256x64 { lappend count_macros [list $units $inst]; continue }
        fakeram_256x128 { lappend flag_macros [list $units $inst]; continue }
        fakeregfile_128x64 { set remap_macro $inst; continue }
    }
    set share [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu / [llength $units]}]
    foreach unit $units {
        dict set area $unit [expr {[dict get $area $unit] + $share}]
    }
}
set count_macros [lsort -index 0 $count_macros]
set flag_macros [lsort -index 0 $flag_macros]
if {[llength $count_macros] != 4 || [llength $flag_macros] != 4 || $remap_macro eq ""} {
    error "macro_place: expected 4 count, 4 flag and 1 remap macros, found [llength $count_macros], [llength $flag_macros] and [expr {$remap_macro ne ""}]"
}
foreach entry [concat $count_macros $flag_macros] {
    if {![string match plane* [lindex $entry 0]]} {
        error "macro_place: [[lindex $entry 1] getName] belongs to no plane"
    }
}

# Allow 2.5 hold buffers for each macro input of a plane, as its channel holds them
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr {[$hold_buffer getWidth] * double([$hold_buffer getHeight]) / $dbu / $dbu}]
foreach entry [concat $count_macros $flag_macros] {
    lassign $entry unit inst
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
        }
    }
    dict set area $unit [expr {[dict get $area $unit] + 2.5 * $inputs * $hold_area}]
}

# Width each column needs at the channel density, never below the narrowest
# that keeps tapped rows
set density 0.60
set narrowest 14.0
set halo $::env(MACRO_ROWS_HALO_X)
set remap_master [$remap_macro getMaster]
set remap_width [expr {[$remap_master getWidth] / double($dbu)}]
set remap_height [expr {[$remap_master getHeight] / double($dbu)}]
set macro_width [expr {[[[lindex $count_macros 0 1] getMaster] getWidth] / double($dbu)}]
set count_height [expr {[[[lindex $count_macros 0 1] getMaster] getHeight] / double($dbu)}]
set flag_height [expr {[[[lindex $flag_macros 0 1] getMaster] getHeight] / double($dbu)}]
set pair_gap [expr {8 * $site_width}]
set columns {west channel0 channel12 channel3 east}
set need [dict create]
dict set need west [expr {[dict get $area west] / $density / $core_height}]
dict set need channel0 [expr {[dict get $area plane0] / $density / $core_height}]
dict set need channel12 [expr {([dict get $area plane1] + [dict get $area plane2]) / $density / $core_height}]
dict set need channel3 [expr {[dict get $area plane3] / $density / $core_height}]
dict set need east [expr {([dict get $area east] / $density + ($remap_width + $halo) * ($remap_height + $halo)) / $core_height}]
dict for {column width} $need {
    dict set need $column [expr {max($width, $narrowest)}]
}
dict set need east [expr {max([dict get $need east], $remap_width + $halo + $narrowest)}]

# Share the width left beside the macro pairs in proportion to the need
set free [expr {$core_right - $core_left - 4 * $macro_width - 2 * $pair_gap}]
set total 0.0
foreach column $columns {
    set total [expr {$total + [dict get $need $column]}]
}
if {$total > $free} {
    error [format "macro_place: the columns need %.1f um, but only %.1f um is free" $total $free]
}
set width [dict create]
set used 0.0
foreach column [lrange $columns 0 end-1] {
    set snapped [expr {floor([dict get $need $column] * $free / $total / $site_width) * $site_width}]
    dict set width $column $snapped
    set used [expr {$used + $snapped}]
}
dict set width east [expr {$free - $used}]

puts "macro_place: column    cells um2  need um  width um"
foreach {column unit} {west west channel0 plane0 channel12 {plane1 plane2} channel3 plane3 east east} {
    set cells 0.0
    foreach name $unit {
        set cells [expr {$cells + [dict get $area $name]}]
    }
    puts [format "macro_place: %-9s %9.1f %8.1f %9.2f" $column $cells [dict get $need $column] [dict get $width $column]]
}
puts [format "macro_place: band      %9.1f" [dict get $area band]]

# Pair A holds planes 0 and 1, pair B planes 2 and 3. In a pair the left
# column is R0 and the right one MY, so that the pins face the channels.
set pair_a [expr {$core_left + [dict get $width west] + [dict get $width channel0]}]
set pair_b [expr {$pair_a + 2 * $macro_width + $pair_gap + [dict get $width channel12]}]
set column_x [list $pair_a [expr {$pair_a + $macro_width + $pair_gap}] \
    $pair_b [expr {$pair_b + $macro_width + $pair_gap}]]
set orientations {R0 MY R0 MY}
set flag_bottom [expr {$core_bottom + ceil($count_height / 0.27) * 0.27}]
foreach plane {0 1 2 3} {
    set x [lindex $column_x $plane]
    set orient [lindex $orientations $plane]
    set count_inst [lindex $count_macros $plane 1]
    set flag_inst [lindex $flag_macros $plane 1]
    place_macro -macro_name [$count_inst getName] -location [list $x $core_bottom] -orientation $orient
    place_macro -macro_name [$flag_inst getName] -location [list $x $flag_bottom] -orientation $orient
}

# Keep the column edges in the database for the placement report
set channel12_left [expr {$pair_a + 2 * $macro_width + $pair_gap}]
set channel3_left [expr {$pair_b + 2 * $macro_width + $pair_gap}]
set east_left [expr {$channel3_left + [dict get $width channel3]}]
set columns [list west $core_left [expr {$core_left + [dict get $width west]}] \
    channel0 [expr {$core_left + [dict get $width west]}] $pair_a \
    channel12 $channel12_left $pair_b \
    channel3 $channel3_left $east_left \
    east $east_left $core_right]
odb::dbStringProperty_create $block floorplan_columns $columns

# Remap macro in the south-east corner, pins facing west
place_macro -macro_name [$remap_macro getName] \
    -location [list [expr {$core_right - $remap_width}] $core_bottom] -orientation R0

# Fix the macros and report where they went
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        lappend macros $inst
        set box [$inst getBBox]
        puts [format "macro_place: %-50s %-18s %-2s at %8.3f %8.3f" [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

# Block placement in gaps beside macros that are too narrow for tapped rows
set edges [list [list $core_left $core_left]]
foreach inst $macros {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
lappend edges [list $core_right $core_right]
set edges [lsort -real -index 0 $edges]
set blocked 0
for {set i 1} {$i < [llength $edges]} {incr i} {
    set left [lindex $edges [expr {$i - 1}] 1]
    set right [lindex $edges $i 0]
    if {$right - $left > 0.001 && $right - $left < $narrowest} {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [$core yMin] \
            [expr {round($right * $dbu)}] [expr {round(($flag_bottom + $flag_height) * $dbu)}]]
        $blockage setSoft
        incr blocked
    }
}
puts "macro_place: $blocked soft blockages in narrow gaps"
