# Clock tree completion and timing repair

source $::env(PROJECT_ROOT)/flow/clock_report.tcl
set block [ord::get_db_block]

# Return the root buffers to their ports. The tree builder moves them to
# the middle of their loads, which leaves the port's weak driver on a long
# wire (70 ps at the slow corner).
source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
foreach port {clk axi_aclk} {
    place_below_port [$block findInst ${port}_root] $port
}

# Bring the last branch buffers to their leaves
place_branch_buffers 20 1.0

# Find the ungated leaf nets of each clock, with the place of their buffer
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[is_register_clock $iterm]} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [clock_root $net] port gated
    if {$port ne "" && !$gated} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y $port [$driver getInst]]
    }
}
puts "post_cts: [llength $leaves] ungated leaf nets"

# Give each SRAM clock pin a buffer of its own beside the pin, driven from
# the net ahead of the nearest leaf buffer of its clock. The buffer stands at
# the leaf level, so the macro is clocked with the registers, and the macro's
# pin and wire load no leaf.
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set index 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin port
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y leaf_port buffer
        if {$leaf_port ne $port} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of $port for $inst_name/$pin"
    }
    lassign $best net x y leaf_port buffer
    set branch [[$buffer findITerm A] getNet]
    set macro_buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    $iterm connect $macro_net
    [$macro_buffer findITerm A] connect $branch
    [$macro_buffer findITerm Y] connect $macro_net
    $macro_buffer setLocation [expr {$pin_x - [$master getWidth]}] [expr {$pin_y - [$master getHeight] / 2}]
    $macro_buffer setPlacementStatus PLACED
    puts [format "post_cts: %s/%s on its own buffer from %s (%.1f um away)" $inst_name $pin [$branch getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# Propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Bring each gated group to the mean arrival of the free registers
# The floors keep the routed slew at the registers under 55 ps at TT
# (route-1: ICGx1 on 16 registers gave 95 ps, ICGx2 on 17 to 24 gave 75).
balance_clock_gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
    ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L} {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L} 10 4
estimate_parasitics -placement

# Mean late latency of a clock's registers at the slow corner, in ps
proc mean_latency {clock} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [[[$pin instance] cell] name]]} {
            continue
        }
        set arrivals [clock_arrivals $pin]
        if {[dict exists $arrivals $clock slow]} {
            lappend times [dict get $arrivals $clock slow]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Put buffers in series at the clock port, ahead of the whole tree
proc delay_clock {port count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[[$block getCoreArea] yMax] - 2 * [$master getHeight]}]
    for {set step 0} {$step < $count} {incr step} {
        set net [$bterm getNet]
        set index 0
        while {[$block findInst ${port}_delay_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master ${port}_delay_$index]
        set output [odb::dbNet_create $block ${port}_delayed_$index]
        $output setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
    }
}

# Balance axi_aclk to clk, since the domains exchange data every cycle and
# its small tree would otherwise come out a clk tree's depth early. The
# delay of one buffer is taken from each step for the next.
set per_buffer 25.0
set gap [expr {[mean_latency clk] - [mean_latency axi_aclk]}]
for {set pass 0} {$pass < 4} {incr pass} {
    puts [format "post_cts: axi_aclk %.1f ps earlier than clk" $gap]
    set count [expr {int(round($gap / $per_buffer))}]
    if {$count <= 0} {
        break
    }
    delay_clock axi_aclk $count
    estimate_parasitics -placement
    set next_gap [expr {[mean_latency clk] - [mean_latency axi_aclk]}]
    if {$gap > $next_gap} {
        set per_buffer [expr {($gap - $next_gap) / $count}]
    }
    set gap $next_gap
}

# Read the constraints again so that the port budgets follow the tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
proc hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}
puts "post_cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "post_cts: after repair, [hold_buffers] hold buffers"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Move the tree cells whose trunk pins have no via landing under the power
# straps, then check timing against the figures above
source $::env(PROJECT_ROOT)/flow/trunk_clear.tcl
trunk_clear::run
estimate_parasitics -placement
puts "post_cts: after the trunk landing moves"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
report_clock_tree post_cts
