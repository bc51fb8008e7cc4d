# Scan chain tracing

# Return the input port or the one driving pin of a net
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

# Trace one chain back from its scan_out through QN to SI, and through
# buffers and inverters, to its scan_in. Returns the scan flops from scan_in
# on, the number of inversions and the first problem met, if any.
proc trace_chain {block chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set input "scan_out\[$chain\]"
    set members {}
    set inversions 0
    set problem ""
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} {
            set problem "meets an open $input"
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
        if {[dict exists $visited $source]} {
            set problem "loops at [$source getName]"
            break
        }
        dict set visited $source 1
        set master [[$source getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "QN"} {
            lappend members $source
            incr inversions
            set input_pin SI
        } elseif {[regexp {^(BUF|HB[0-9])} $master] && $pin eq "Y"} {
            set input_pin A
        } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "Y"} {
            incr inversions
            set input_pin A
        } else {
            set problem "passes $master [$source getName] pin $pin"
            break
        }
        set input "$input_pin of [$source getName]"
        set iterm [$source findITerm $input_pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    return [list [lreverse $members] $inversions $problem]
}
