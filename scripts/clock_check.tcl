# Clock insertion delay and skew

set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set expected_macros {fakeram_256x64 4 fakeram_256x128 4 fakeregfile_128x64 1}

proc fail_now {reason} {
    puts "clock_check: FAIL ($reason)"
    exit 1
}

# Check the settings
foreach name {ODB_FILE CORNER MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "set $name"
    }
}
set odb_file $::env(ODB_FILE)
set corner $::env(CORNER)
set mode $::env(MODE)
if {![file readable $odb_file]} {
    fail_now "$odb_file is not readable"
}
if {$corner ni {slow fast}} {
    fail_now "CORNER must be slow or fast"
}
set libs_corner [dict get {slow SS fast FF} $corner]
set project_root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $project_root/constraints/$mode.sdc
if {![file readable $sdc_file]} {
    fail_now "no constraints for mode $mode ($sdc_file)"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set work_dir [expr {[info exists ::env(CLOCK_CHECK_DIR)] ? $::env(CLOCK_CHECK_DIR) : "$project_root/build/clock_check"}]
puts "clock_check: $corner corner ($libs_corner), $mode mode, $odb_file"

# Collect the Liberty of the corner
set lib_dir $platform_dir/lib/NLDM
set lib_files {}
foreach vt {L SL} {
    foreach file [list AO_${vt}VT_${libs_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${libs_corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${libs_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${libs_corner}_nldm_220123.lib \
                      SIMPLE_${vt}VT_${libs_corner}_nldm_211120.lib.gz] {
        lappend lib_files $lib_dir/asap7sc7p5t_$file
    }
}
foreach macro [dict keys $expected_macros] {
    lappend lib_files $lib_dir/$macro.lib
}
set driver_lib $lib_dir/asap7sc7p5t_INVBUF_RVT_${libs_corner}_nldm_220122.lib.gz
foreach file [concat $lib_files [list $driver_lib]] {
    if {![file readable $file]} {
        fail_now "missing $file"
    }
}

# Read the Liberty, the database and the constraints
suppress_message STA 1212
puts "clock_check: reading [expr {[llength $lib_files] + 1}] Liberty files"
foreach file $lib_files {
    read_liberty $file
}
read_db $odb_file

# Read the RVT buffers after the database. They only give the port driver
# and have no LEF masters, which the database would list at length.
read_liberty $driver_lib
set block [ord::get_db_block]
set ::clock_tree_built 1
puts "clock_check: reading $sdc_file"
read_sdc $sdc_file

# Free scan_en again in shift mode. With SE held at 1 OpenSTA drops the
# clock gates' unconditional rising CLK to GCLK arc and leaves every gated
# register without a rising clock, although the gate passes the clock
# through in hardware. The tree's delays are the same in both modes.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "clock_check: scan_en freed in shift mode, because OpenSTA drops the clock gates' rising arc under SE = 1"
}

# Count signal nets with and without wires
set wired 0
set bare 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr bare
    } else {
        incr wired
    }
}

# Extract a routed layout, estimate an unrouted one
if {$wired > 0 && $bare > 0} {
    fail_now "$bare of [expr {$wired + $bare}] signal nets have no wires"
} elseif {$wired > 0} {
    set rules $platform_dir/rcx_patterns.rules
    if {![file readable $rules]} {
        fail_now "missing $rules"
    }
    # The platform's rules hold a single process model with no corner name,
    # so the same wire parasitics go with the SS and the FF cells.
    puts "clock_check: extracting $wired routed nets with $rules (single process model, used at both corners)"
    file mkdir $work_dir
    set spef_file $work_dir/[file rootname [file tail $odb_file]]_${corner}_$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules

    # Pass the extraction to timing through a SPEF, because timing does not
    # see the extracted values on the database.
    write_spef $spef_file
    read_spef $spef_file
    puts "clock_check: parasitics from extraction, $spef_file"
} else {
    set ::env(PLATFORM_DIR) $platform_dir
    source $project_root/flow/layer_rc.tcl
    estimate_parasitics -placement
    puts "clock_check: no wires in the database, parasitics ESTIMATED from placement (flow/layer_rc.tcl), not extracted"
}

# Late arrival of the rising source edge at a pin, in ps, for each clock
proc rising_arrivals {pin} {
    set arrivals [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
            if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
                dict set arrivals $clock $time
            }
        }
        $paths finish
    }
    return $arrivals
}

# Whether a pin sees the falling source edge of a clock
proc sees_falling_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found 0
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            if {[regexp {^\S+ \S+ \S+ \S+ v \(clock prop\)} [[$paths next] tag]]} {
                set found 1
            }
        }
        $paths finish
    }
    return $found
}

# Collect register clock pins, leaving out clock gates and macros
set macro_names [dict keys $expected_macros]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_names [$master getName]
        }
    }
}
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    if {[string match ICG* [$cell name]] || [$cell name] in $macro_names} {
        continue
    }
    lappend sinks register $pin
}

# Collect every Liberty clock pin of the macros. Timing finds only one of
# the regfile's two clock pins as a register clock, so the pins are taken
# from the Liberty instead.
set problems {}
foreach macro [lsort -unique $macro_names] {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
    set expected [expr {[dict exists $expected_macros $macro] ? [dict get $expected_macros $macro] : 0}]
    if {[llength $instances] != $expected} {
        lappend problems "$macro: [llength $instances] instances, expected $expected"
    }
    foreach instance $instances {
        set ports [[$instance liberty_cell] liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {![get_property $port is_clock]} {
                continue
            }
            set pin [$instance find_pin [$port name]]
            if {$pin eq "NULL" || [$pin net] eq "NULL"} {
                lappend problems "[get_full_name $instance]/[$port name] is not connected"
                continue
            }
            lappend sinks macro $pin
        }
        $ports finish
    }
}
puts "clock_check: [expr {[llength $sinks] / 2}] sinks to measure"

# Gather the arrivals by clock and kind
sta::worst_slack_cmd max
array set times {}
array set counts {}
set unclocked 0
set falling 0
foreach {kind pin} $sinks {
    set arrivals [rising_arrivals $pin]
    if {![dict size $arrivals]} {
        incr unclocked
        incr falling [sees_falling_edge $pin]
        if {$kind eq "macro" || $unclocked <= 10} {
            lappend problems "$kind clock pin [get_full_name $pin] has no rising clock arrival"
        }
        continue
    }
    dict for {clock time} $arrivals {
        lappend times($clock) [list $time [get_full_name $pin]]
        incr counts($clock,$kind)
    }
}

# A case constant on a clock gate can leave only the falling edge: OpenSTA
# turns off a Liberty arc without a 'when' once a conditional arc between
# the same pins is true, and the ICG keeps its rising CLK to GCLK arc in such
# a group.
if {$unclocked > 10} {
    lappend problems "$unclocked sinks in all have no rising clock arrival"
}
if {$falling} {
    lappend problems "$falling sinks without a rising arrival see the falling clock edge only (look for a case constant on a clock gate)"
}

# Report each clock
puts [format "clock_check: %-9s %9s %6s %8s %8s %8s %8s" clock registers macros "min ps" "mean ps" "max ps" "skew ps"]
set checks {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![info exists times($clock)]} {
        lappend problems "clock $clock reaches no sink"
        continue
    }
    set sorted [lsort -real -index 0 $times($clock)]
    set values [lmap entry $sorted {lindex $entry 0}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    foreach kind {register macro} {
        if {![info exists counts($clock,$kind)]} {
            set counts($clock,$kind) 0
        }
    }
    puts [format "clock_check: %-9s %9d %6d %8.1f %8.1f %8.1f %8.1f" $clock \
        $counts($clock,register) $counts($clock,macro) $low $mean $high $skew]
    foreach entry [lrange $sorted 0 2] {
        puts [format "clock_check: %-9s earliest %6.1f ps at %s" $clock {*}$entry]
    }
    foreach entry [lrange $sorted end-2 end] {
        puts [format "clock_check: %-9s latest   %6.1f ps at %s" $clock {*}$entry]
    }
    lappend checks [list $clock insertion $high $insertion_limit_ps] [list $clock skew $skew $skew_limit_ps]
}

# Hold the figures to the limits
set failed 0
foreach check $checks {
    lassign $check clock figure value limit
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "clock_check: %s %s %s %.1f ps (limit %.0f ps)" $verdict $clock $figure $value $limit]
}
foreach problem $problems {
    puts "clock_check: FAIL $problem"
}
if {$failed || [llength $problems]} {
    puts "clock_check: FAIL $corner $mode ($failed limits missed, [llength $problems] other problems)"
    exit 1
}
puts "clock_check: PASS $corner $mode"
