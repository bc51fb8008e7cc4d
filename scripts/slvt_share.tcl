# SLVT share of the standard cells

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    puts "slvt_share: FAIL (set ODB_FILE to a readable database)"
    exit 1
}
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 28.0}]

puts "slvt_share: reading $::env(ODB_FILE)"
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Count logic cells by threshold voltage, leaving out macros, taps, fill and decap
set cells 0
set slvt 0
set skipped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}
        || [string match CORE_ENDCAP* $type]} {
        dict incr skipped $type
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts "slvt_share: left out $skipped"

if {$cells == 0} {
    puts "slvt_share: FAIL (no standard cells in the database)"
    exit 1
}
set share_pct [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d of %d standard cells are SLVT, %.2f%% (limit %.1f%%)" $slvt $cells $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
    puts "slvt_share: FAIL"
    exit 1
}
puts "slvt_share: PASS"
