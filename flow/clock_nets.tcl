# Clock net tracing

# Follow a net back through buffers, inverters and clock gates to its
# source port. Return the port name ("" where a logic cell drives the net)
# and whether a clock gate lies on the way.
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input CLK
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input A
        } else {
            return [list "" $gated]
        }
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return [list "" $gated]
        }
        set net [$iterm getNet]
    }
    return [list "" $gated]
}

# Register clock pins: CLK of every cell but buffers, inverters and clock gates
proc is_register_clock {iterm} {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
        return 0
    }
    return [expr {![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]}]
}

# Trunk nets: clock nets from the clock ports that reach no register or
# macro clock pin
proc trunk_nets {block ports} {
    set trunks {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [lindex [clock_root $net] 0] ni $ports} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]
                && ([is_register_clock $iterm] || [[[$iterm getInst] getMaster] isBlock])} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}
