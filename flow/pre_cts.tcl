# Clock tree preparation

source $::env(PROJECT_ROOT)/flow/padding.tcl
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# Take the SRAM clock pins off the clock before the tree is built, because
# the tree builder would give them a macro tree of their own with an
# insertion delay apart from the registers'. post_cts.tcl hangs them on the
# register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set port [lindex [clock_root $net] 0]
        if {$port in {clk axi_aclk}} {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
            $iterm disconnect
        }
    }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock"
if {![llength $::macro_clock_pins]} {
    error "pre_cts: no macro clock pin found"
}
