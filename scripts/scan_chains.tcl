# Scan chains of a database

foreach name {SCAN_ODB SCAN_CHAINS} {
    if {![info exists ::env($name)]} {
        puts "scan_chains: FAIL (set $name)"
        exit 1
    }
}
puts "scan_chains: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set report [open $::env(SCAN_CHAINS) w]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        return [list drivers [llength $found]]
    }
    set iterm [lindex $found 0]
    return [list [$iterm getInst] [[$iterm getMTerm] getName]]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [$iterm getNet]
}

# Count the scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts $report "flops $flops"

# Walk every chain back from scan_out
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "" : [$bterm getNet]}]
    set members {}
    set visited [dict create]
    set problem ""
    while {$problem eq ""} {
        if {$net eq "" || $net eq "NULL"} {
            set problem "meets an unconnected pin"
            break
        }
        lassign [driver_of $net] source pin
        if {$source eq "port"} {
            if {$pin ne "scan_in\[$chain\]"} {
                set problem "reaches port $pin"
            }
            break
        }
        if {$source eq "drivers"} {
            set problem "net [$net getName] has $pin drivers"
            break
        }
        if {[dict exists $visited [$source getName]]} {
            set problem "loops at [$source getName]"
            break
        }
        dict set visited [$source getName] 1
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            set members [linsert $members 0 [$source getName]]
            set net [input_net $source SI]
        } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] && $pin eq "Y"} {
            set net [input_net $source A]
        } else {
            set problem "passes $master [$source getName] pin $pin"
        }
    }
    if {$problem ne ""} {
        puts $report "error chain $chain $problem"
    }
    set position 0
    foreach member $members {
        puts $report "$chain [incr position] $member"
    }
    puts [format "scan_chains: chain %2d %4d flops%s" $chain [llength $members] \
        [expr {$problem eq "" ? "" : ", $problem"}]]
}
close $report
puts "scan_chains: $flops scan flops in the database"
