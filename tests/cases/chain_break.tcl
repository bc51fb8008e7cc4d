# Floorplan check with one scan chain cut

set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

proc fail {message} {
    puts "chain_break: FAIL ($message)"
    exit 1
}

foreach name {OPENROAD_CMD CHECK_ODB RESULTS_DIR} {
    if {![info exists ::env($name)]} {
        fail "run under the flow's Makefile with CHECK_ODB set, as make chain-break does"
    }
}
if {![file exists $::env(RESULTS_DIR)/$::env(CHECK_ODB)]} {
    fail "missing $::env(RESULTS_DIR)/$::env(CHECK_ODB)"
}

# Run the check with a stitch hook that cuts chain 3 after stitching
set ::env(PRE_RESIZE_TCL) $project_root/tests/cases/chain_break_stitch.tcl
puts "chain_break: floorplan check on $::env(CHECK_ODB) with chain 3 cut, which must fail"
set command [list {*}$::env(OPENROAD_CMD) -no_splash $project_root/scripts/check_floorplan.tcl]
set pipe [open |[concat $command [list 2>@1]] r]
set failed {}
set passed {}
set cut ""
set chain_figure ""
while {[gets $pipe line] >= 0} {
    puts "  | $line"
    if {[regexp {^chain_break: SI of (\S+) left open} $line -> cut]} {
        continue
    }
    if {[regexp {^check_floorplan: (ok|FAIL) +(.*?)  +(.*)$} $line -> verdict label figure]} {
        if {$verdict eq "ok"} {
            lappend passed $label
        } else {
            lappend failed $label
        }
        if {$label eq "16 scan chains"} {
            set chain_figure $figure
        }
    }
}
set status 0
if {[catch {close $pipe}]} {
    lassign $::errorCode kind pid code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : -1}]
}

# Exactly the chain checks must fail, and for chain 3 alone
set expected [list "16 scan chains" "every scan flop on one chain" "chain parity"]
set problems {}
if {$cut eq ""} {
    lappend problems "the hook cut no chain"
}
if {$status != 1} {
    lappend problems "the check exited with $status, not 1"
}
if {[lsort $failed] ne [lsort $expected]} {
    lappend problems "failed: [join $failed {, }]; expected: [join $expected {, }]"
}
if {![regexp {15 chains from scan_in to scan_out, chain 3 meets an open SI of (\S+)$} $chain_figure -> open_flop]
    || $open_flop ne $cut} {
    lappend problems "the chain count does not name the cut on chain 3 ($chain_figure)"
}
if {[llength $problems]} {
    fail [join $problems {, }]
}
puts "chain_break: PASS (the check failed on chain 3 at $cut, [llength $passed] other checks passed)"
