# Masters that get placement padding

# Return the standard cell masters of the loaded libraries that are flops,
# full adders or have five or more signal pins. A flop is a master with a
# clock pin and a Q or QN output, so clock gates are left out.
proc padding_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} {
                continue
            }
            set signal_pins 0
            set clock_pin 0
            set flop_output 0
            foreach mterm [$master getMTerms] {
                set type [$mterm getSigType]
                if {$type in {POWER GROUND}} {
                    continue
                }
                incr signal_pins
                if {$type eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    set clock_pin 1
                }
                if {[$mterm getIoType] eq "OUTPUT" && [$mterm getName] in {Q QN}} {
                    set flop_output 1
                }
            }
            set name [$master getName]
            if {($clock_pin && $flop_output) || [string match FA* $name] || $signal_pins >= 5} {
                lappend masters $name
            }
        }
    }
    return [lsort -unique $masters]
}
