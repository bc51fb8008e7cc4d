# Timing model against the block's timing

proc fail_now {reason} {
    puts "model_compare: FAIL ($reason)"
    exit 1
}

# Check the settings and files
foreach name {CORNERS VIEWS_DIR RESULTS_DIR SCRIPTS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_now "set $name"
    }
}

# Keep the corner under another name, because the flow's Liberty script
# unsets a global named corner
set corner_name $::env(CORNERS)
if {[llength $corner_name] != 1} {
    fail_now "CORNERS must name one corner, not '$corner_name'"
}
set views $::env(VIEWS_DIR)
set odb_file $::env(RESULTS_DIR)/6_final.odb
set lib_file $views/defect_screen_$corner_name.lib
set spef_file $views/defect_screen_$corner_name.spef
set sdc_file $views/func.sdc
set table_file $views/model_compare_$corner_name.txt
foreach file [list $odb_file $lib_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        fail_now "missing $file"
    }
}
file delete $table_file
puts "model_compare: $corner_name corner, model $lib_file"

# Read the timing model

# Interpolate along the load axis as OpenSTA does, extrapolating past the
# ends from the outer two points
proc table_value {table load} {
    set values [dict get $table values]
    if {[dict get $table variable] eq "scalar"} {
        if {[llength $values] != 1} {
            error "a scalar table holds [llength $values] values"
        }
        return [lindex $values 0]
    }
    if {[dict get $table variable] ne "total_output_net_capacitance"} {
        error "table over [dict get $table variable]"
    }
    set index [dict get $table index]
    if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "table with [llength $index] points and [llength $values] values"
    }
    set low 0
    while {$low < [llength $index] - 2 && $load > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x1 [lindex $index $low]
    set x2 [lindex $index [expr {$low + 1}]]
    set y1 [lindex $values $low]
    set y2 [lindex $values [expr {$low + 1}]]
    return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

proc number_list {text} {
    set numbers {}
    foreach word [split $text ,] {
        set word [string trim $word]
        if {![string is double -strict $word]} {
            error "'$word' is not a number"
        }
        lappend numbers $word
    }
    return $numbers
}

# Collect the timing groups of the model. A line of any other form stops
# the run.
proc read_model {file} {
    set stream [open $file]
    set number 0
    set stack {}
    set templates [dict create]
    set arcs {}
    set units {}
    set pins {}
    while {[gets $stream line] >= 0} {
        incr number
        set text [string trim $line]
        set where "[file tail $file] line $number"
        if {$text eq ""} {
            continue
        }
        if {[regexp {^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$} $text -> group name]} {
            set pin [lindex [lsearch -inline -index 0 [lreverse $stack] pin] 1]
            lappend stack [list $group $name]
            switch $group {
                timing {
                    if {$pin eq ""} {
                        close $stream
                        error "$where: timing group outside a pin"
                    }
                    set arc [dict create pin $pin tables {}]
                }
                pin { lappend pins $name }
                lu_table_template { set template $name; dict set templates $name scalar }
                cell_rise - cell_fall - rise_constraint - fall_constraint -
                rise_transition - fall_transition {
                    set table [dict create template $name index {} values {}]
                }
            }
        } elseif {$text eq "\}"} {
            if {![llength $stack]} {
                close $stream
                error "$where closes a group that was never opened"
            }
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            switch $group {
                timing { lappend arcs $arc }
                cell_rise - cell_fall - rise_constraint - fall_constraint {
                    if {$name eq "scalar"} {
                        dict set table variable scalar
                    } elseif {[dict exists $templates $name]} {
                        dict set table variable [dict get $templates $name]
                    } else {
                        close $stream
                        error "$where: table template $name is not defined"
                    }
                    dict set arc tables $group $table
                }
            }
        } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> key value]} {
            set group [lindex $stack end 0]
            if {$group eq "timing" && $key in {related_pin timing_type timing_sense}} {
                dict set arc $key $value
            } elseif {$group eq "lu_table_template" && $key eq "variable_1"} {
                dict set templates $template $value
            } elseif {$group eq "lu_table_template"} {
                close $stream
                error "$where: template $template has a second axis ($key)"
            } elseif {$group eq "library" && $key eq "time_unit"} {
                lappend units time $value
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} {
            set group [lindex $stack end 0]
            if {$key eq "capacitive_load_unit"} {
                lappend units capacitance [string map {" " ""} $value]
            } elseif {$key in {index_1 values} && [info exists table]
                      && $group in {cell_rise cell_fall rise_constraint fall_constraint
                                    rise_transition fall_transition}} {
                if {![regexp {^"([^"]*)"$} [string trim $value] -> list]} {
                    close $stream
                    error "$where: $key holds more than one row"
                }
                if {[catch {dict set table [expr {$key eq "values" ? "values" : "index"}] [number_list $list]} message]} {
                    close $stream
                    error "$where: $message"
                }
            } elseif {$key ni {index_1 library_features}} {
                close $stream
                error "$where: $key is not understood"
            }
        } else {
            close $stream
            error "$where is not understood: $text"
        }
    }
    close $stream
    if {[llength $stack]} {
        error "[file tail $file] ends inside [lindex $stack end 0]"
    }
    if {![dict exists $units time] || ![dict exists $units capacitance]
        || [dict get $units time] ne "1ps" || [dict get $units capacitance] ne "1,fF"} {
        error "[file tail $file] is in $units, expected 1ps and 1,fF"
    }
    return [list $pins $arcs]
}

if {[catch {read_model $lib_file} result]} {
    fail_now $result
}
lassign $result model_pins model_arcs
puts "model_compare: model has [llength $model_pins] pins and [llength $model_arcs] timing groups"

# Read the database and the parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "model_compare: reading $odb_file"
read_db $odb_file
puts "model_compare: reading $spef_file"
read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> unannotated listed partial]} {
    fail_now "report_parasitic_annotation is not understood"
}

# Accept missing parasitics only on drivers without loads
set floating 0
foreach name [string trim $listed] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [llength [get_ports -quiet $name]]} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        fail_now "unannotated driver $name is not found"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail_now "driver $name has loads but no parasitics in $spef_file"
    }
    incr floating
}
if {$floating != $unannotated || $partial != 0} {
    fail_now "$unannotated drivers without and $partial with partial parasitics, $floating of them floating"
}
puts "model_compare: parasitics on every driver with a load ($unannotated floating drivers without)"

# Read the constraints after the parasitics, because the SDC picks the
# register that its port budgets count from on the timing at hand. Leave
# out the drivers, as the session that wrote the model did.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
puts "model_compare: reading $sdc_file without set_driving_cell"
read_sdc $sdc_file
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Port groups
set groups {
    {fail_*              input  {fail_*}}
    {sweep_*             input  {sweep_*}}
    {rec_ready           input  {rec_ready}}
    {"s_axi_* inputs"    input  {s_axi_*}}
    {"scan_en, scan_in"  input  {scan_en scan_in*}}
    {"rec_valid, rec_data" output {rec_valid rec_data*}}
    {page_count_*        output {page_count_*}}
    {"s_axi_* outputs"   output {s_axi_*}}
    {scan_out            output {scan_out*}}
}
set group_ports [dict create]
foreach group $groups {
    lassign $group label direction patterns
    set names {}
    foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
        lappend names [get_full_name $port]
    }
    if {![llength $names]} {
        fail_now "port group $label matches no $direction port"
    }
    dict set group_ports $label [lsort -dictionary -unique $names]
}

# Model figures

# Index each output table at the port's load from the constraints
set loads [dict create]
foreach group $groups {
    lassign $group label direction
    if {$direction ne "output"} {
        continue
    }
    foreach name [dict get $group_ports $label] {
        set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
        if {$load <= 0} {
            fail_now "no load on output $name in the constraints"
        }
        dict set loads $name $load
    }
}

# Collect the model's figures of the compared ports
set model [dict create]
set model_clocks [dict create]
set problems {}
set compared [concat {*}[dict values $group_ports]]
foreach arc $model_arcs {
    set pin [dict get $arc pin]
    if {![dict exists $arc timing_type]} {
        dict set arc timing_type combinational
    }
    set type [dict get $arc timing_type]
    set tables [dict get $arc tables]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
        foreach kind {cell_rise cell_fall} {
            if {![dict exists $tables $kind]} {
                fail_now "$type of $pin has no $kind"
            }
            if {[catch {table_value [dict get $tables $kind] 0} value]} {
                fail_now "$kind of the $type arc of $pin: $value"
            }
            dict set model_clocks $pin $type $kind $value
        }
        continue
    }
    if {$pin ni $compared} {
        continue
    }
    if {![dict exists $arc related_pin]} {
        lappend problems "$type arc of $pin has no related pin"
        continue
    }
    set clock [dict get $arc related_pin]
    switch $type {
        setup_rising - hold_rising {
            set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
            set kinds {rise_constraint fall_constraint}
            set load 0
        }
        rising_edge {
            set check max
            set kinds {cell_rise cell_fall}
            set load [dict get $loads $pin]
        }
        default {
            lappend problems "$pin has a $type arc, which this comparison does not read"
            continue
        }
    }
    set values {}
    foreach kind $kinds {
        if {[dict exists $tables $kind]} {
            if {[catch {table_value [dict get $tables $kind] $load} value]} {
                fail_now "$kind of the $type arc of $pin: $value"
            }
            lappend values $value
        }
    }
    if {![llength $values]} {
        fail_now "$type arc of $pin has no $kinds table"
    }

    # Read the min arrival from the same tables, since the model has none
    # of its own
    dict set model $pin $check $clock [tcl::mathfunc::max {*}$values]
    if {$check eq "max"} {
        dict set model $pin min $clock [tcl::mathfunc::min {*}$values]
    }
}
# Check that every compared port is in the model
foreach name $compared {
    if {$name ni $model_pins} {
        lappend problems "port $name has no pin in the model"
    }
}

# Find the port slews that the scalar checks stand for
set input_slew 0.0
foreach port [get_ports -filter "direction == input" *] {
    set input_slew [expr {max($input_slew, [get_property $port slew_max])}]
}
puts [format "model_compare: the model's setup and hold tables are scalar; the block's input and clock ports see slews up to %.1f ps" $input_slew]

# Block figures of the outputs
set block [dict create]

# Take the arrival after the launching edge at the clock port. A path from
# an input port would hide the register paths behind it, so it stops the
# run.
sta::worst_slack_cmd max
set outputs {}
foreach group $groups {
    lassign $group label direction
    if {$direction eq "output"} {
        lappend outputs {*}[dict get $group_ports $label]
    }
}
foreach name $outputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) } [$path tag] -> found clock mark]} {
                    $paths finish
                    fail_now "path tag at $name is not understood: [$path tag]"
                }
                if {[string match "*(clock *" [$path tag]]} {
                    continue
                }
                set start [get_full_name [[$path start_path] pin]]
                if {[[[$path start_path] pin] is_top_level_port]} {
                    $paths finish
                    fail_now "output $name is reached from input $start, which the model would give a combinational arc"
                }
                set edge [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set arrival [expr {([$path arrival] - $edge) * 1e12}]
                if {![dict exists $block $name $found $clock]
                    || ($found eq "max" && $arrival > [dict get $block $name $found $clock])
                    || ($found eq "min" && $arrival < [dict get $block $name $found $clock])} {
                    dict set block $name $found $clock $arrival
                }
            }
            $paths finish
        }
    }
}
puts "model_compare: timed [llength $outputs] outputs"

# Block figures of the clocks

# Take the earliest and latest register clock arrival from
# report_clock_latency, which finds them as the model does
set clock_rows {}
foreach clock {clk axi_aclk} {
    with_output_to_variable report [list report_clock_latency -clocks $clock -digits 3]
    if {![regexp {rise -> rise\n\s+min\s+max\n\s*(\S+)\s+(\S+) source latency\n\s*(\S+)\s+network latency (\S+)\n\s*(\S+) network latency (\S+)\n} \
              $report -> source_min source_max early early_pin late late_pin]} {
        fail_now "report_clock_latency of $clock is not understood:\n$report"
    }
    if {$source_min != 0 || $source_max != 0} {
        fail_now "$clock has a source latency, which the model leaves out"
    }
    if {[string match "*internal clock latency*" $report]} {
        fail_now "$clock reaches a macro with its own clock tree, which this comparison does not add"
    }
    foreach {type kind} {min_clock_tree_path cell_rise max_clock_tree_path cell_rise} {
        if {![dict exists $model_clocks $clock $type $kind]} {
            fail_now "model has no $type arc at $clock"
        }
    }
    lappend clock_rows [list $clock "tree min" $clock [dict get $model_clocks $clock min_clock_tree_path cell_rise] $early $early_pin]
    lappend clock_rows [list $clock "tree max" $clock [dict get $model_clocks $clock max_clock_tree_path cell_rise] $late $late_pin]
    foreach side {min max} {
        dict for {kind value} [dict get $model_clocks $clock ${side}_clock_tree_path] {
            puts [format "model_compare: model %s %s_clock_tree_path %s %.1f ps" $clock $side $kind $value]
        }
    }
}

# Block figures of the inputs

# Derive how long before the capturing edge at the clock port the data
# must be at the input (setup) and how long after it must stay (hold),
# from the port's arrival and slack
proc input_figures {name} {
    set figures [dict create]
    foreach side {max min} {
        foreach path_end [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1] {
            if {[$path_end is_output_delay] || [$path_end is_path_delay] || [$path_end is_data_check]} {
                error "path from $name ends in a [$path_end check_role] check, which the model has no arc for"
            }
            set path [$path_end path]
            set start [$path start_path]
            if {[get_full_name [$start pin]] ne $name} {
                error "path from $name starts at [get_full_name [$start pin]]"
            }
            set clock [$path_end target_clk]
            set period [expr {[$clock period] * 1e12}]
            set edge [expr {[[$path_end target_clk_edge] time] * 1e12}]
            set slack [expr {[$path_end slack] * 1e12}]
            set required [expr {[$path_end data_required_time] * 1e12}]
            set margin [expr {[$path_end margin] * 1e12}]
            set latency [expr {[$path_end target_clk_delay] * 1e12}]
            set offset [expr {([$path_end data_arrival_time] - [$path arrival]) * 1e12}]
            set port_arrival [expr {[$start arrival] * 1e12 + $offset}]

            # Find the capturing edge from the required time, which holds it
            # with the latency, the check margin, the uncertainty and the
            # pessimism removal, the last two well under half a period
            if {$side eq "max"} {
                set capture [expr {$required - $latency + $margin}]
            } else {
                set capture [expr {$required - $latency - $margin}]
            }
            set capture [expr {$edge + $period * round(($capture - $edge) / $period)}]
            if {$side eq "max"} {
                set figure [expr {$capture - $port_arrival - $slack}]
                set check setup
            } else {
                set figure [expr {$port_arrival - $slack - $capture}]
                set check hold
            }
            set clock_name [get_name $clock]
            if {![dict exists $figures $check $clock_name] || $figure > [dict get $figures $check $clock_name]} {
                dict set figures $check $clock_name $figure
            }
        }
    }
    return $figures
}

set inputs {}
foreach group $groups {
    lassign $group label direction
    if {$direction eq "input"} {
        lappend inputs {*}[dict get $group_ports $label]
    }
}
set done 0
foreach name $inputs {
    if {[catch {input_figures $name} figures]} {
        fail_now $figures
    }
    dict set block $name $figures
    incr done
    if {$done % 100 == 0 || $done == [llength $inputs]} {
        puts "model_compare: timed $done of [llength $inputs] inputs"
    }
}

# Compare each group

# Rank the figures, the smallest min arrival being the worst
proc worse {check a b} {
    expr {$check eq "min" ? $a < $b : $a > $b}
}

set rows {}
foreach group $groups {
    lassign $group label direction
    set checks [expr {$direction eq "input" ? {setup hold} : {max min}}]

    # List the ports timed on neither side
    set untimed {}
    foreach name [dict get $group_ports $label] {
        if {![dict exists $model $name] && (![dict exists $block $name] || ![dict size [dict get $block $name]])} {
            lappend untimed $name
        }
    }
    if {[llength $untimed] == [llength [dict get $group_ports $label]]} {
        fail_now "no port of group $label is timed in the model or the block"
    }
    if {[llength $untimed]} {
        puts "model_compare: $label: timed in neither the model nor the block: [join $untimed {, }]"
    }

    # Compare each check for each clock that either side times
    foreach check $checks {
        set clocks {}
        foreach name [dict get $group_ports $label] {
            foreach side {model block} {
                if {[dict exists [set $side] $name $check]} {
                    lappend clocks {*}[dict keys [dict get [set $side] $name $check]]
                }
            }
        }
        foreach clock [lsort -unique $clocks] {
            set worst_model {}
            set worst_block {}
            set widest {}
            foreach name [dict get $group_ports $label] {
                set in_model [dict exists $model $name $check $clock]
                set in_block [dict exists $block $name $check $clock]
                if {$in_model != $in_block} {
                    lappend problems "$name: $check to $clock only in the [expr {$in_model ? "model" : "block"}]"
                    continue
                }
                if {!$in_model} {
                    continue
                }
                set model_value [dict get $model $name $check $clock]
                set block_value [dict get $block $name $check $clock]
                if {![llength $worst_model] || [worse $check $model_value [lindex $worst_model 0]]} {
                    set worst_model [list $model_value $name]
                }
                if {![llength $worst_block] || [worse $check $block_value [lindex $worst_block 0]]} {
                    set worst_block [list $block_value $name]
                }
                set difference [expr {$block_value - $model_value}]
                if {![llength $widest] || abs($difference) > abs([lindex $widest 0])} {
                    set widest [list $difference $name]
                }
            }
            if {[llength $worst_model]} {
                lappend rows [list $label $check $clock {*}$worst_model {*}$worst_block $widest]
            }
        }
    }
}

# Add the clock rows
foreach row $clock_rows {
    lassign $row label check clock model_value block_value sink
    lappend rows [list $label $check $clock $model_value $clock $block_value $sink \
        [list [expr {$block_value - $model_value}] $sink]]
}

# Write the table
set lines {}
lappend lines "Timing model against the block's timing, $corner_name corner"
lappend lines "database    $odb_file"
lappend lines "model       $lib_file"
lappend lines "parasitics  $spef_file (read_spef)"
lappend lines "constraints $sdc_file, without set_driving_cell"
lappend lines [format "index       setup and hold: scalar in the model, block port slews up to %.1f ps; outputs: model tables at the constraint load (%s fF)" \
    $input_slew [join [lsort -unique -real [lmap value [dict values $loads] {format %.1f $value}]] ", "]]
lappend lines "figures     ps; setup and hold before and after the capturing edge at the clock port, output arrivals and clock"
lappend lines "            tree paths after the launching edge there; difference = block - model"
lappend lines ""
set format "%-20s %-8s %-8s %8s %8s %10s %8s  %-24s %-24s %s"
lappend lines [format $format group check clock model block difference widest "worst in model" "worst in block" "widest at"]
lappend lines [string repeat - 150]
foreach row $rows {
    lassign $row label check clock model_value model_port block_value block_port widest
    lappend lines [format $format $label $check $clock [format %.1f $model_value] [format %.1f $block_value] \
        [format %+.1f [expr {$block_value - $model_value}]] [format %+.1f [lindex $widest 0]] \
        $model_port $block_port [lindex $widest 1]]
}
lappend lines ""

# Count the rows with a port more than 5 ps apart
set apart 0
foreach row $rows {
    if {abs([lindex $row 7 0]) > 5.0} {
        incr apart
    }
}
foreach problem $problems {
    lappend lines "FAIL $problem"
}
if {[llength $problems]} {
    lappend lines "FAIL $corner_name ([llength $problems] [expr {[llength $problems] == 1 ? "problem" : "problems"}])"
} else {
    lappend lines "$corner_name corner compared in [llength $rows] rows, $apart with a port more than 5 ps apart"
}

# Print the table and write it beside the views
set stream [open $table_file w]
puts $stream [join $lines \n]
close $stream
foreach line $lines {
    puts "model_compare: $line"
}
puts "model_compare: wrote $table_file"
if {[llength $problems]} {
    exit 1
}
