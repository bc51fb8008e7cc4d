# Clock trunks routed alone

source [file dirname [file dirname [file normalize [info script]]]]/flow/clock_nets.tcl

foreach name {GRT_ODB TRUNK_ODB} {
    if {![info exists ::env($name)]} {
        puts "trunk_alone: FAIL (set $name)"
        exit 2
    }
}
read_db $::env(GRT_ODB)
set block [ord::get_db_block]

# Remove every signal net but the trunks. Their pins stay in the cells, so
# the router meets the same obstructions as in the full route.
set trunks [trunk_nets $block {clk axi_aclk}]
set keep [dict create]
foreach net $trunks {
    dict set keep [$net getId] 1
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getId]]} {
        continue
    }
    odb::dbNet_destroy $net
    incr removed
}
puts "trunk_alone: [llength $trunks] trunk nets kept, $removed nets removed"

# Route the trunks through their lifted guides
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set started [clock seconds]
detailed_route -droute_end_iter 64 -verbose 1
puts "trunk_alone: detailed route took [expr {[clock seconds] - $started}] s"
write_db $::env(TRUNK_ODB)
