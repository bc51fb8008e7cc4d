# ECO round on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
puts "eco: read $::env(ECO_INPUT)"

# Record the trunks, which are held through the detailed route
source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
set trunk_records [trunk_hold::recorded]

# Give the parasitics of a SPEF to each corner
proc read_parasitics {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# Print the worst slack of each corner and the electrical violations, and
# return the misses
proc report_state {stage} {
    set misses {}
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack -corner $corner -max]
        set hold [sta::worst_slack -corner $corner -min]
        puts [format "eco: %s, %s: worst setup %.2f ps, worst hold %.2f ps" $stage $corner $setup $hold]
        if {$setup < 0} {
            lappend misses [format "setup %s %.2f ps" $corner $setup]
        }
        if {$hold < 0} {
            lappend misses [format "hold %s %.2f ps" $corner $hold]
        }
    }
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: %s: setup TNS %.2f ps, %d slew and %d capacitance violations" $stage \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $slews $caps]
    if {$slews + $caps > 0} {
        lappend misses "$slews slew and $caps capacitance violations"
    }
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -digits 2
    return $misses
}

# Master, location and orientation of each cell, and the pins of each
# signal net
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {$iterm getName}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Remove the routed wires of the named nets
proc clear_wires {names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Nets of the pins that the router's errors name
proc named_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text \n] {
        if {![string match {\[ERROR DRT-*} $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s()'"]+} $line] {
            set word [string trimright $word .,:;]
            set iterm [$block findITerm $word]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            } elseif {[$block findNet $word] ne "NULL"} {
                lappend nets $word
            }
        }
    }
    return [lsort -unique $nets]
}

# Slew violators as a list of {pin limit slew}, read from the timer's own
# report. A line of the report that is not understood stops the round.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set text [sta::redirect_string_end]
    set violators {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match {Pin *Limit*Slew*Slack} $line]
            || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
            error "eco: slew report line not understood: $line"
        }
        lappend violators [list $pin $limit $slew]
    }
    if {[llength $violators] < [sta::max_slew_violation_count]} {
        error "eco: the slew report lists [llength $violators] pins, the timer counts [sta::max_slew_violation_count]"
    }
    return $violators
}

# Usable masters of the same family as a master (the same name up to its
# drive strength, and the same threshold suffix), by width
proc family_masters {master} {
    set form {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$}
    if {![regexp $form $master -> stem suffix]} {
        return {}
    }
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp $form $name -> other_stem other_suffix]
                || $other_stem ne $stem || $other_suffix ne $suffix} {
                continue
            }
            set usable 1
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend masters [list $name [$candidate getWidth]]
            }
        }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -unique -index 0 $masters]] {lindex $entry 0}]
}

# Size up the driver of each slew violation that repair_design leaves, to
# the smallest master of its family that brings every violating pin of the
# net under its limit less the margin. repair_design judges the size of a
# driver on estimates, so an unchanged long net to a port can stay over its
# limit on the extracted parasitics. A driver that no size mends keeps its
# largest master, and the violation is reported after the round.
proc size_up_slew_drivers {margin} {
    set nets [dict create]
    foreach violator [slew_violators] {
        lassign $violator name limit
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {[llength $net] != 1} {
            puts "eco: slew at $name: no single net found, not sized"
            continue
        }
        dict lappend nets [get_full_name $net] [list $pin $limit]
    }
    set sized 0
    dict for {net_name pins} $nets {
        set drivers [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts "eco: net $net_name has [llength $drivers] instance drivers, not sized"
            continue
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set inst_name [get_full_name $inst]
        set original [get_property $inst ref_name]
        set family [family_masters $original]
        set index [lsearch -exact $family $original]
        set larger [expr {$index < 0 ? {} : [lrange $family [expr {$index + 1}] end]}]
        if {![llength $larger]} {
            puts "eco: $inst_name ($original) has no larger master"
            continue
        }
        foreach master $larger {
            replace_cell $inst $master
            set worst -1e9
            foreach entry $pins {
                lassign $entry pin limit
                set over [expr {[get_property $pin slew_max] - $limit * (1.0 - $margin / 100.0)}]
                set worst [expr {max($worst, $over)}]
            }
            if {$worst <= 0} {
                break
            }
        }
        puts [format "eco: sized %s from %s to %s for the slew at %s (%.1f ps from the limit less %s%%)" \
            $inst_name $original $master [join [lmap entry $pins {get_full_name [lindex $entry 0]}] {, }] \
            [expr {-$worst}] $margin]
        incr sized
    }
    return $sized
}

# Constraints and parasitics
# Take the parasitics that the final report extracted from this database
# with the same rules. Extraction in this session would rewrite the routed
# wires in the database (a rule check of a 40 um window found 60 markers
# before and 49,867 after), and the router would then start from 890,000
# violations.
set spef [file rootname $::env(ECO_INPUT)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_INPUT)]} {
    error "eco: $spef is missing or older than the database"
}
read_parasitics $spef

# Read the SDC after the parasitics, since its port budgets count from the
# mean clock arrival, and the parasitics again after it, since the timer
# ignores its set_load until then
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/flow.sdc
read_parasitics $spef
sta::set_recovery_removal_checks_enabled 1
report_state before

# Repair on the extracted parasitics
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

# Let repair_design build the trees of the nets it buffers from the
# placement. On a routed database it takes them from global routes that it
# derives from the wires, and those miss pins (RSZ-0074). Only the nets that
# it changes get estimates, the others keep their extracted parasitics.
est::set_parasitics_src placement

# Keep slew and capacitance 5% under their limits. The margin covers the
# estimates of the nets that the repair changes. A wider one makes it buffer
# nets that pass on their extracted parasitics, and such a buffer sped up a
# hold path from a scan input by 8 ps in run eco-1.
repair_design -slew_margin 5 -cap_margin 5 -verbose
size_up_slew_drivers 5

# Repair setup to 10 ps and hold to 5 ps of slack. The unchanged nets carry
# their extracted parasitics, so the margins only cover the nets that are
# routed again and the port budgets, whose reference register is the one
# nearest the mean at both corners together (about 1 ps off at each).
# Buffers are kept, so that the port buffers stay in place.
repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -skip_buffer_removal -verbose

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(PROJECT_ROOT)/flow/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells and the nets whose pins changed or moved
lassign [snapshot] cells_after nets_after
set added 0
set resized 0
set moved 0
set dirty [dict create]
dict for {name place} $cells_after {
    if {[dict exists $cells_before $name]} {
        set old [dict get $cells_before $name]
        if {$old eq $place} {
            continue
        }
        if {[lindex $old 0] ne [lindex $place 0]} {
            incr resized
        } else {
            incr moved
        }
    } else {
        incr added
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set dirty [$net getName] 1
        }
    }
}
set removed [llength [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
puts "eco: [dict size $dirty] nets changed, [clear_wires [dict keys $dirty]] of them lose their wires"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Clear the nets of pins without an access point and route again. The
# router can stop on pins of untouched nets next to a changed cell (DRT-1231).
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
set attempts [expr {[dict size $dirty] ? 3 : 0}]
foreach name [dict keys $dirty] {
    if {[dict exists $trunk_records $name]} {
        error "eco: the round changed the pins of the trunk $name"
    }
}
if {$attempts} {
    trunk_hold::hold $trunk_records
}
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    puts "eco: detailed route, attempt $attempt"
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set nets [named_nets $log]
    if {$attempt == $attempts || ![llength $nets]} {
        error "eco: detailed route stopped ($message)"
    }
    puts "eco: clearing [clear_wires $nets] nets named by $message: [join $nets { }]"
}
set violations [expr {$attempts ? [drt::detailed_route_num_drvs] : 0}]
puts "eco: detailed route ended with $violations violations"
if {$attempts} {
    trunk_hold::release
}
if {$violations > 0 || ![design_is_routed -verbose]} {
    write_db $::env(RESULTS_DIR)/6_eco-failed.odb
    error "eco: the routed database is not clean, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}

# Fill, connect and write
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc"

# Extract the result, now that it is written, and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_parasitics $::env(OBJECTS_DIR)/6_eco.spef
set misses [report_state after]
puts "eco: $added cells added, $resized resized, [dict size $dirty] nets routed again, $violations router violations"

# List what is left for another round
set file [open $::env(RESULTS_DIR)/6_eco_left.txt w]
foreach miss $misses {
    puts $file $miss
    puts "eco: left after this round: $miss"
}
close $file
