# Clock trunks routed alone, in passes over nets whose pin windows don't
# overlap
#
# Every trunk net may use M2 to M5 only inside the stub windows of its own
# pins (the pin's box grown by 0.25 um, as in the rule check). The nets are
# split into groups in which no two nets' windows overlap. Each pass routes
# one group in a session of its own, on the global-route database with every
# other signal net removed and the cells more than 2 um from every trunk pin
# window taken out: M2 to M5 are closed over the die outside the group's
# own windows, and the wiring of the groups before it stands as
# obstructions of its exact shapes. The join step writes every group's wiring into one database and
# checks it: design rules by the detailed router's check, and the
# connection of every trunk pin through its net's metal.
#
# TRUNK_STEP = plan | pass | join, with GRT_ODB and TRUNK_DIR; TRUNK_PASS
# names the pass; TRUNK_ODB is the joined database. TRUNK_DAMAGE = 1 drops
# one via from the joined wiring, so that the connection check must fail.
# TRUNK_PARTIAL = 1 joins only the passes that have run so far.

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/clock_nets.tcl
source $project_root/flow/trunk_wires.tcl
source $project_root/flow/trunk_stack.tcl

proc stop {message} {
    puts "trunk_passes: FAIL ($message)"
    exit 2
}

foreach name {TRUNK_STEP GRT_ODB TRUNK_DIR} {
    if {![info exists ::env($name)]} {
        stop "set $name"
    }
}
set step $::env(TRUNK_STEP)
set dir $::env(TRUNK_DIR)
read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.25 * $dbu)}]
set trunks [trunk_nets $block {clk axi_aclk}]
if {![llength $trunks]} {
    stop "no trunk net"
}

# Stub windows of a net's pins
proc windows {net} {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
    return [lmap box $boxes {list [expr {[$box xMin] - $::margin}] [expr {[$box yMin] - $::margin}] \
        [expr {[$box xMax] + $::margin}] [expr {[$box yMax] + $::margin}]}]
}

proc touch {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

# Remove every signal net but the given ones. Their pins stay in the cells,
# so the router meets the same obstructions as in the full route.
proc keep_only {names} {
    set keep [dict create]
    foreach name $names {
        dict set keep $name 1
    }
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
            continue
        }
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Merged x spans of the boxes that cross a band from y1 to y2
proc union_spans {boxes y1 y2} {
    set spans {}
    foreach box [lsort -integer -index 0 $boxes] {
        lassign $box x1 b1 x2 b2
        if {$b1 > $y1 || $b2 < $y2} {
            continue
        }
        if {[llength $spans] && $x1 <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max([lindex $spans end 1], $x2)}]
        } else {
            lappend spans [list $x1 $x2]
        }
    }
    return $spans
}

# Spans of a less the spans of b, both merged and sorted
proc subtract {a b} {
    set result {}
    foreach span $a {
        lassign $span x1 x2
        foreach cut $b {
            lassign $cut c1 c2
            if {$c2 <= $x1 || $c1 >= $x2} {
                continue
            }
            if {$c1 > $x1} {
                lappend result [list $x1 $c1]
            }
            set x1 [expr {max($x1, $c2)}]
            if {$x1 >= $x2} {
                break
            }
        }
        if {$x1 < $x2} {
            lappend result [list $x1 $x2]
        }
    }
    return $result
}

proc read_groups {} {
    set file $::dir/groups.txt
    if {![file readable $file]} {
        stop "no $file: run the plan step first"
    }
    set channel [open $file]
    set groups [read $channel]
    close $channel
    return $groups
}

switch -- $step {
    plan {
        # Nets whose windows touch conflict. Colour the conflict graph by
        # DSATUR: the net with the most distinct groups among its
        # conflicting nets first (then the most conflicts, then the name)
        # joins the lowest group that none of them is in.
        set names [lsort [lmap net $trunks {$net getName}]]
        set own [dict create]
        foreach name $names {
            dict set own $name [windows [$block findNet $name]]
        }
        set conflicts [dict create]
        foreach name $names {
            dict set conflicts $name {}
        }
        set bin [expr {round(5.0 * $dbu)}]
        set bins [dict create]
        foreach name $names {
            foreach window [dict get $own $name] {
                lassign $window x1 y1 x2 y2
                for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
                    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                        dict lappend bins "$bx,$by" [list $name $window]
                    }
                }
            }
        }
        dict for {key items} $bins {
            set count [llength $items]
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $items $i] a wa
                for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                    lassign [lindex $items $j] b wb
                    if {$a ne $b && [touch $wa $wb]} {
                        dict set conflicts $a [lsort -unique [concat [dict get $conflicts $a] [list $b]]]
                        dict set conflicts $b [lsort -unique [concat [dict get $conflicts $b] [list $a]]]
                    }
                }
            }
        }
        set colour [dict create]
        while {[dict size $colour] < [llength $names]} {
            set best ""
            set best_key {}
            foreach name $names {
                if {[dict exists $colour $name]} {
                    continue
                }
                set used [lsort -unique [lmap other [dict get $conflicts $name] {
                    expr {[dict exists $colour $other] ? [dict get $colour $other] : [continue]}}]]
                set key [list [llength $used] [llength [dict get $conflicts $name]]]
                if {$best eq "" || [lindex $key 0] > [lindex $best_key 0]
                        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
                    set best $name
                    set best_key $key
                    set best_used $used
                }
            }
            set group 0
            while {$group in $best_used} {
                incr group
            }
            dict set colour $best $group
        }
        set groups {}
        dict for {name group} $colour {
            while {[llength $groups] <= $group} {
                lappend groups {}
            }
            lset groups $group [concat [lindex $groups $group] [list $name]]
        }
        set groups [lmap group $groups {lsort $group}]
        set degree [tcl::mathfunc::max {*}[lmap name $names {llength [dict get $conflicts $name]}]]
        puts "trunk_passes: [llength $names] trunk nets, [expr {[tcl::mathop::+ {*}[lmap name $names {
            llength [dict get $conflicts $name]}]] / 2}] conflicting pairs, at most $degree conflicts a net"
        file mkdir $dir
        set channel [open $dir/groups.txt w]
        puts $channel $groups
        close $channel
        set channel [open $dir/count.txt w]
        puts $channel [llength $groups]
        close $channel
        puts "trunk_passes: [llength $trunks] trunk nets in [llength $groups] groups of\
            [join [lmap group $groups {llength $group}] {, }] nets"
    }

    pass {
        if {![info exists ::env(TRUNK_PASS)]} {
            stop "set TRUNK_PASS"
        }
        set pass $::env(TRUNK_PASS)
        set groups [read_groups]
        if {$pass < 0 || $pass >= [llength $groups]} {
            stop "no pass $pass of [llength $groups]"
        }
        set names [lindex $groups $pass]
        set removed [keep_only $names]

        # Remove the standard cells more than 2 um from every trunk pin
        # window: the trunks run on M6 and M7 away from their pins, and the
        # cells' own metal is on M1
        set bin [expr {round(5.0 * $dbu)}]
        set reach [expr {round(2.0 * $dbu)}]
        set near [dict create]
        foreach net $trunks {
            foreach window [windows $net] {
                lassign $window x1 y1 x2 y2
                for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
                    for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
                        dict lappend near "$bx,$by" $window
                    }
                }
            }
        }
        set cells_removed 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x1 [expr {[$box xMin] - $reach}]
            set y1 [expr {[$box yMin] - $reach}]
            set x2 [expr {[$box xMax] + $reach}]
            set y2 [expr {[$box yMax] + $reach}]
            set keep 0
            for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$keep} {incr bx} {
                for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$keep} {incr by} {
                    if {[dict exists $near "$bx,$by"]} {
                        foreach window [dict get $near "$bx,$by"] {
                            if {[touch [list $x1 $y1 $x2 $y2] $window]} {
                                set keep 1
                                break
                            }
                        }
                    }
                }
            }
            if {!$keep} {
                odb::dbInst_destroy $inst
                incr cells_removed
            }
        }
        puts "trunk_passes: $cells_removed cells more than 2 um from every trunk pin window removed"

        # Close M2 to M5 over the die outside this group's windows, band by
        # band, merging equal spans of neighbouring bands
        set windows {}
        foreach name $names {
            lappend windows {*}[windows [$block findNet $name]]
        }
        set die [$block getDieArea]
        set edges [list [$die yMin] [$die yMax]]
        foreach window $windows {
            lappend edges [lindex $window 1] [lindex $window 3]
        }
        set edges [lsort -integer -unique $edges]
        set die_span [list [list [$die xMin] [$die xMax]]]
        set cover {}
        set open [dict create]
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            set y1 [lindex $edges $index]
            set y2 [lindex $edges [expr {$index + 1}]]
            set spans [subtract $die_span [union_spans $windows $y1 $y2]]
            set still_open [dict create]
            foreach span $spans {
                dict set still_open $span [expr {[dict exists $open $span] ? [dict get $open $span] : $y1}]
            }
            dict for {span start} $open {
                if {![dict exists $still_open $span]} {
                    lappend cover [list [lindex $span 0] $start [lindex $span 1] $y1]
                }
            }
            set open $still_open
        }
        dict for {span start} $open {
            lappend cover [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
        }
        foreach box $cover {
            foreach name {M2 M3 M4 M5} {
                odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
            }
        }
        set cover [llength $cover]

        # The wiring of the groups before this one, as obstructions
        set held 0
        for {set index 0} {$index < $pass} {incr index} {
            set file $dir/pass_$index.records
            if {![file readable $file]} {
                stop "no $file: run pass $index first"
            }
            dict for {name steps} [read_records $file] {
                foreach box [record_boxes $steps] {
                    lassign $box layer x1 y1 x2 y2
                    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
                    incr held
                }
            }
        }
        puts "trunk_passes: pass $pass, [llength $names] nets, $removed nets removed, M2 to M5 closed outside\
            [llength $windows] windows by $cover rectangles a layer, $held boxes of earlier passes held"

        set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
        set started [clock seconds]
        set iterations [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 16}]
        detailed_route -output_drc $dir/pass_$pass.drc -droute_end_iter $iterations -verbose 1
        set violations [drt::detailed_route_num_drvs]
        set records [dict create]
        set unrouted 0
        foreach name $names {
            set steps [wire_record [$block findNet $name]]
            if {![llength $steps]} {
                incr unrouted
            }
            dict set records $name $steps
        }
        write_records $dir/pass_$pass.records $records
        puts "trunk_passes: pass $pass routed in [expr {[clock seconds] - $started}] s, $violations violations,\
            $unrouted nets without wire"
    }

    join {
        set groups [read_groups]
        # With TRUNK_PARTIAL set, join the passes that have run so far
        if {[info exists ::env(TRUNK_PARTIAL)]} {
            set done 0
            while {$done < [llength $groups] && [file readable $dir/pass_$done.records]} {
                incr done
            }
            set groups [lrange $groups 0 [expr {$done - 1}]]
            set names [concat {*}$groups]
            set keep [dict create]
            foreach name $names {
                dict set keep $name 1
            }
            set trunks [lmap net $trunks {expr {[dict exists $keep [$net getName]] ? $net : [continue]}}]
            puts "trunk_passes: partial join of $done passes, [llength $trunks] nets"
        }
        set names [concat {*}$groups]
        if {[llength $names] != [llength $trunks]} {
            stop "the groups hold [llength $names] nets, the database [llength $trunks] trunks"
        }
        keep_only $names
        set records [dict create]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set file $dir/pass_$index.records
            if {![file readable $file]} {
                stop "no $file: run pass $index first"
            }
            set records [dict merge $records [read_records $file]]
        }
        if {[info exists ::env(TRUNK_DAMAGE)]} {
            # Drop the first via of the first net that has one
            foreach name [lsort [dict keys $records]] {
                set steps [dict get $records $name]
                set index [lsearch -index 0 $steps tech_via]
                if {$index >= 0} {
                    dict set records $name [lreplace $steps $index $index]
                    puts "trunk_passes: damage: one via dropped from $name"
                    break
                }
            }
        }
        dict for {name steps} $records {
            set net [$block findNet $name]
            if {[llength $steps]} {
                wire_replay $net $steps
            }
        }
        foreach net $trunks {
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
        }
        if {[info exists ::env(TRUNK_ODB)]} {
            write_db $::env(TRUNK_ODB)
        }

        # Connection of every pin through the net's metal: boxes that
        # overlap on one layer, and the boxes of one via, are joined
        set open {}
        set pins 0
        foreach net $trunks {
            set items {}
            foreach box [record_boxes [dict get $records [$net getName]]] {
                lappend items $box
            }
            set first_pin [llength $items]
            set group 1000000
            foreach iterm [$net getITerms] {
                incr pins
                incr group
                foreach shape [trunk_stack::pin_shapes $iterm] {
                    lappend items [list {*}$shape $group [$iterm getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                incr pins
                incr group
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                            [$box xMax] [$box yMax] $group [$bterm getName]]
                    }
                }
            }
            # Union-find over the items
            set count [llength $items]
            for {set i 0} {$i < $count} {incr i} {
                set parent($i) $i
            }
            proc find {i} {
                upvar parent parent
                while {$parent($i) != $i} {
                    set parent($i) $parent($parent($i))
                    set i $parent($i)
                }
                return $i
            }
            set by_group [dict create]
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $items $i] layer x1 y1 x2 y2 g
                if {[dict exists $by_group $g]} {
                    set parent([find [dict get $by_group $g]]) [find $i]
                } else {
                    dict set by_group $g $i
                }
                for {set j 0} {$j < $i} {incr j} {
                    lassign [lindex $items $j] l u1 v1 u2 v2
                    if {$l eq $layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
                        set parent([find $j]) [find $i]
                    }
                }
            }
            set roots [dict create]
            for {set i $first_pin} {$i < $count} {incr i} {
                dict lappend roots [find $i] [lindex $items $i 6]
            }
            if {[dict size $roots] > 1} {
                lappend open [list [$net getName] [dict size $roots]]
            }
            array unset parent
        }
        puts "trunk_passes: $pins trunk pins on [llength $trunks] nets, [llength $open] nets not connected\
            through their metal"
        foreach item [lrange $open 0 9] {
            puts "  open [lindex $item 0]: [lindex $item 1] parts"
        }

        # Design rules of the joined wiring, with TRUNK_DRC set (the
        # router's check of the whole die takes about 35 GB)
        if {[info exists ::env(TRUNK_ODB)] && [info exists ::env(TRUNK_DRC)]} {
            drt::check_drc -output_file [file rootname $::env(TRUNK_ODB)]_drc.rpt
        }
        if {[llength $open]} {
            puts "trunk_passes: FAIL ([llength $open] trunk nets not connected)"
            exit 1
        }
    }

    default {
        stop "TRUNK_STEP is $step, not plan, pass or join"
    }
}
