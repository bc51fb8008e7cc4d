# Scan chain stitching

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    if {$port ni {clk axi_aclk}} {
        error "scan_stitch: [$inst getName] is clocked from no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
set total 0
dict for {port flops} $domains {
    incr total [llength $flops]
}

# Share the chains between the domains by flop count, one at least each
set shares [dict create]
set given 0
foreach port [lsort [dict keys $domains]] {
    set share [expr {max(1, round(double($chains) * [llength [dict get $domains $port]] / $total))}]
    dict set shares $port $share
    incr given $share
}
dict incr shares clk [expr {$chains - $given}]

# Order each domain's flops into chains: vertical stripes of equal count
# from west to east, and in each stripe up the west half and down the east
# half, so that every chain starts and ends near the south edge where the
# scan pins are.
set ordered {}
foreach port [lsort [dict keys $domains]] {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [dict get $shares $port]
    set size [expr {double([llength $flops]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $flops [expr {round($chain * $size)}] [expr {round(($chain + 1) * $size) - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        lappend ordered [list $port [lmap entry [concat $up $down] { lindex $entry 0 }]]
    }
}

# Keep the chain ends off the synchronizers' first stages
proc is_first_stage {inst} {
    return [string match */sync_first* [$inst getName]]
}
set fixed {}
foreach entry $ordered {
    lassign $entry port members
    if {[is_first_stage [lindex $members end]]} {
        for {set other [expr {[llength $members] - 2}]} {$other >= 0} {incr other -1} {
            if {![is_first_stage [lindex $members $other]]} {
                break
            }
        }
        if {$other < 0} {
            error "scan_stitch: a chain of $port holds only synchronizer first stages"
        }
        set last [lindex $members end]
        lset members end [lindex $members $other]
        lset members $other $last
    }
    lappend fixed [list $port $members]
}
set ordered $fixed

# Drop the ties on scan_out, since the chains drive the ports now
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {![$other isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
        return
    }
}
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from QN to SI, and end it on an inverter where it has an
# odd length, so that every chain passes its data through uninverted
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, position from scan_in, state against the bit shifted in, flop"
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach entry $ordered {
    lassign $entry port members

    # Buffer the scan input beside its pin, so that no flop meets the port
    set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$input_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    [$input_buffer findITerm Y] connect $buffered
    set pin_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    $input_buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $input_buffer setPlacementStatus PLACED
    set previous $buffered
    set position 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        incr position
        puts $report [format "%2d %4d %s %s" $index $position [expr {$position % 2 ? "true" : "inverted"}] [$inst getName]]
    }

    set output [port_net "scan_out\[$index\]"]
    drop_driver $output
    set odd [expr {[llength $members] % 2}]
    set end_cell [odb::dbInst_create $block [expr {$odd ? $inverter : $buffer}] scan_out_driver_$index]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $output
    $end_cell setLocation {*}[[lindex $members end] getLocation]
    $end_cell setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d on %-8s %4d flops, ends on %s%s" $index $port [llength $members] \
        [[lindex $members end] getName] [expr {$odd ? " and an inverter" : ""}]]
    incr index
}
close $report
puts "scan_stitch: $total flops in $index chains"

source $::env(PROJECT_ROOT)/flow/connect_supplies.tcl
