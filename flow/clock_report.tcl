# Clock tree and timing figures

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# Late arrival of the rising clock edge at a pin, in ps, for each corner
proc clock_arrivals {pin} {
    set arrivals [dict create]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists $arrivals $clock $corner] || $time > [dict get $arrivals $clock $corner]} {
                dict set arrivals $clock $corner $time
            }
        }
    }
    $paths finish
    return $arrivals
}

# Insertion delay and skew of each clock over its register and macro clock
# pins, setup at the slow corner, hold at the fast one, and the cell counts
proc report_clock_tree {stage} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [[[$pin instance] cell] name]]} {
            lappend sinks register $pin
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]
                && [lindex [clock_root [$iterm getNet]] 0] in {clk axi_aclk}} {
                lappend sinks macro [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            }
        }
    }

    # Gather the arrivals by clock, corner and kind of sink
    array set times {}
    array set extremes {}
    foreach {kind pin} $sinks {
        dict for {clock corners} [clock_arrivals $pin] {
            dict for {corner time} $corners {
                lappend times($clock,$corner,all) $time
                lappend times($clock,$corner,$kind) $time
                lappend extremes($clock,$corner) [list $time [get_full_name $pin]]
            }
        }
    }
    puts [format "%s: %-8s %-5s %-9s %6s %8s %8s %8s %8s" $stage clock corner sinks count "min ps" "mean ps" "max ps" "skew ps"]
    foreach key [lsort [array names times]] {
        lassign [split $key ,] clock corner kind
        set low [tcl::mathfunc::min {*}$times($key)]
        set high [tcl::mathfunc::max {*}$times($key)]
        set mean [expr {[tcl::mathop::+ {*}$times($key)] / [llength $times($key)]}]
        puts [format "%s: %-8s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $stage $clock $corner $kind \
            [llength $times($key)] $low $mean $high [expr {$high - $low}]]
    }

    # Name the earliest and latest sinks at the slow corner
    foreach key [lsort [array names extremes *,slow]] {
        set sorted [lsort -real -index 0 $extremes($key)]
        foreach entry [concat [lrange $sorted 0 2] [lrange $sorted end-2 end]] {
            puts [format "%s: %-14s %8.1f ps at %s" $stage $key {*}$entry]
        }
    }

    # Slack with scan_en free, as the flow repairs it, then in functional mode
    foreach mode {free functional} {
        if {$mode eq "functional"} {
            set_case_analysis 0 [get_ports scan_en]
        }
        puts "$stage: worst setup at the slow corner and hold at the fast corner, scan_en $mode"
        report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1
        report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1
        report_tns -max -digits 1
        report_tns -min -digits 1
    }
    unset_case_analysis [get_ports scan_en]

    # Count the cells that the tree and the repairs added
    set counts [dict create clock 0 hold 0 cells 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        dict incr counts cells
        # Repair buffers take the hierarchy of the logic they sit in, so
        # match the last name component, not the whole name
        if {[regexp {(^|/)hold[0-9]+$} $name]} {
            dict incr counts hold
        } elseif {[regexp {(^|/)(clkbuf|clkload|delaybuf|clone)[^/]*$} $name]} {
            dict incr counts clock
        }
    }
    puts "$stage: [dict get $counts cells] cells, [dict get $counts clock] clock tree cells, [dict get $counts hold] hold buffers"
}
