# Placement report: timing at the slow corner, units, columns and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Setup at the slow corner as the flow sees it, with scan_en free
puts "report_place: setup at the slow corner, scan_en free (scan flops, clock gates, derates and uncertainty in)"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Hold scan_en low as the functional mode does, since its paths to the SE
# pins are shift paths at a 10 ns period
set_case_analysis 0 [get_ports scan_en]
puts "report_place: setup at the slow corner, functional mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $::env(REPORTS_DIR)/3_report_place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_report_place_paths.rpt
report_checks -path_delay max -corner slow -digits 1

# Hold at the fast corner, before the clock tree
report_worst_slack -min -digits 1

# Cells, area and worst endpoints of each unit
proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    dict update units $unit entry {
        dict incr entry cells
        dict set entry area [expr {[value_or $entry area 0.0] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} {
            dict incr entry slvt
        }
    }
}
set slack_of [dict create]
set handle [open $::env(REPORTS_DIR)/3_report_place_endpoints.rpt]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
        set endpoint [string map {\\ ""} $endpoint]
        set unit [expr {[string first / $endpoint] > 0 ? [lindex [split $endpoint /] 0] : "(top)"}]
        if {![dict exists $slack_of $unit] || $slack < [dict get $slack_of $unit]} {
            dict set slack_of $unit $slack
        }
    }
}
close $handle
puts [format "report_place: %-22s %7s %10s %6s %12s" unit cells "area um2" SLVT "worst ps"]
set total 0
set total_slvt 0
foreach unit [lsort [dict keys $units]] {
    set entry [dict get $units $unit]
    set cells [dict get $entry cells]
    set slvt [value_or $entry slvt 0]
    incr total $cells
    incr total_slvt $slvt
    puts [format "report_place: %-22s %7d %10.1f %5.1f%% %12s" $unit $cells [dict get $entry area] \
        [expr {100.0 * $slvt / $cells}] [value_or $slack_of $unit "-"]]
}
puts [format "report_place: %-22s %7d %10s %5.1f%%" total $total "" [expr {100.0 * $total_slvt / $total}]]

# Density of each column of the floorplan
set columns [odb::dbStringProperty_find $block floorplan_columns]
if {$columns eq "NULL"} {
    error "report_place: the database has no floorplan columns"
}
foreach {column left right} [$columns getValue] {
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    set cell_area 0.0
    set row_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $left && $x < $right} {
            set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        if {$overlap > 0} {
            set row_area [expr {$row_area + double($overlap) * [$box dy]}]
        }
    }
    puts [format "report_place: %-9s %7.2f to %7.2f um, density %.1f%%" $column \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {100 * $cell_area / max($row_area, 1)}]]
}

# Congestion estimate from a global route that is not kept
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_report_place_congestion.rpt
puts "report_place: done"
