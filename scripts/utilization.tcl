# Utilization of the core

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    puts "utilization: FAIL (set ODB_FILE to a readable database)"
    exit 1
}

puts "utilization: reading $::env(ODB_FILE)"
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "utilization: FAIL (the database has no core area)"
    exit 1
}

# Add up cell, tap and macro area, leaving out fill and decap
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![string match CORE_ENDCAP* $type]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} {
    puts "utilization: FAIL (no standard cells in the database)"
    exit 1
}

set utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: core %.1f um2, %d standard cells %.1f um2, %d macros %.1f um2, taps %.1f um2" \
    $core_area $cells $cell_area $macros $macro_area $tap_area]
puts [format "utilization: standard cells and macros %.2f%% of the core (%.2f%% with taps)" \
    $utilization_pct [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# Compare with the synthesized area the core was sized from
set start [odb::dbDoubleProperty_find $block floorplan_start_area]
if {$start ne "NULL"} {
    puts [format "utilization: %.2f%% at floorplan start" [expr {100 * [$start getValue] / $core_area}]]
}

# Judge only against a limit given in UTILIZATION_MAX_PCT
if {![info exists ::env(UTILIZATION_MAX_PCT)]} {
    puts "utilization: PASS (printed only, no limit set)"
} elseif {$utilization_pct > $::env(UTILIZATION_MAX_PCT)} {
    puts "utilization: FAIL (above $::env(UTILIZATION_MAX_PCT)%)"
    exit 1
} else {
    puts "utilization: PASS (limit $::env(UTILIZATION_MAX_PCT)%)"
}
