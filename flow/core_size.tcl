# Core size from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Add up cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Keep the starting area in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_start_area [expr {$cell_area + $macro_area}]

# Size the core at 52% and 1.2:1 in whole sites and rows
set utilization 0.52
set aspect 1.2
set sites_per_row [expr {round($aspect * $row_height / $site_width)}]
set target [expr {($cell_area + $macro_area) / $utilization}]
set computed_rows [expr {round(sqrt($target / ($sites_per_row * $site_width * $row_height)))}]

# Keep the outline of the RTL freeze, 620 rows, whatever the netlist gives.
# The count the netlist asks for is printed so that any drift shows.
set rows 620
set core_width [expr {$rows * $sites_per_row * $site_width}]
set core_height [expr {$rows * $row_height}]

# Keep the same ratio in the margins, so the die is 1.2:1 too
set margin_y [expr {4 * $row_height}]
set margin_x [expr {4 * $sites_per_row * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "core_size: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core_size: core %.3f x %.3f um (%d rows, %d from the netlist), utilization %.2f%%" \
    $core_width $core_height $rows $computed_rows [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "core_size: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
