# Global route checks

source $::env(PROJECT_ROOT)/flow/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Split the clock nets into trunks and leaves. A leaf drives a register or
# macro clock pin, and every other clock net is a trunk.
set trunks {}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lindex [clock_root $net] 0] ni {clk axi_aclk}} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm] || ([[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal])} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        lappend leaves $net
    } else {
        lappend trunks $net
    }
}

# Add up the routed length of each group by layer. Vias down to the pins
# are left out, since they are no wire segments.
proc layer_lengths {nets} {
    set tech [ord::get_db_tech]
    set lengths [dict create]
    set nets_off 0
    foreach net $nets {
        set off 0
        set level 0
        foreach length [grt::route_layer_lengths $net] {
            set layer [$tech findRoutingLayer $level]
            if {$length > 0 && $layer ne "NULL"} {
                set layer [$layer getName]
                dict incr lengths $layer $length
                if {$layer ni {M6 M7}} {
                    set off 1
                }
            }
            incr level
        }
        incr nets_off $off
    }
    return [list $lengths $nets_off]
}
foreach {group nets} [list trunk $trunks leaf $leaves] {
    lassign [layer_lengths $nets] lengths nets_off
    set summary {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend summary [format "%s %.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
    }
    puts "post_grt: [llength $nets] $group nets, [join $summary {, }]"
    if {![dict size $lengths]} {
        error "post_grt: the global route gives no lengths for the $group nets"
    }
    if {$group eq "trunk"} {
        puts "post_grt: $nets_off trunk nets with wire off M6 and M7"
    }
}

report_clock_tree post_grt
