# Clock tree preparation

source $::env(PROJECT_ROOT)/flow/padding.tcl
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/clock_gates.tcl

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

# Split the large clock gates and size every gate by its load. Each gate
# then drives its registers directly and stands at the leaf level of the
# tree, so gated and free registers see the same depth.
clone_clock_gates 24
size_clock_gates {4 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L}

# Drive each clock from a buffer beside its port, and build a tree only
# below those buffers. The clock gates' outputs get no tree of their own.
set roots {}
foreach port {clk axi_aclk} {
    lappend roots [[port_buffer $port $::env(CTS_BUF_LIST)] getName]
}
set ::env(CTS_ARGS) [list -clk_nets $roots -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
puts "pre_cts: clock_tree_synthesis $::env(CTS_ARGS)"
