# Clock trunks routed alone, in passes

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
set trunks [trunk_nets $block {clk axi_aclk}]
if {![llength $trunks]} {
    stop "no trunk net"
}
set trunk_stack::dbu $dbu
set gap_limit [expr {2 * (round($trunk_stack::window_gap * $dbu) / 2)}]

# Cut windows of a net's pins
proc windows {net} {
    return [dict values [trunk_stack::net_windows [trunk_stack::net_boxes $net]]]
}

# Windows closer than the window gap conflict
proc touch {a b} {
    return [expr {[trunk_stack::gap $a $b] < $::gap_limit}]
}

proc boxes_touch {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2}]
}

proc inside {box window} {
    lassign $box x1 y1 x2 y2
    lassign $window u1 v1 u2 v2
    return [expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}]
}

# Boxes of a net's wire on M2 to M5 that lie in none of its own windows
proc outside_windows {name steps} {
    set windows [windows [[ord::get_db_block] findNet $name]]
    set found {}
    foreach box [record_boxes $steps] {
        lassign $box layer x1 y1 x2 y2
        if {$layer ni {M2 M3 M4 M5}} {
            continue
        }
        set in 0
        foreach window $windows {
            if {[inside [list $x1 $y1 $x2 $y2] $window]} {
                set in 1
                break
            }
        }
        if {!$in} {
            lappend found $box
        }
    }
    return $found
}

# Nets named by a router marker file, one list a marker
proc marker_nets {file} {
    set markers {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "*srcs:*" $line]} {
            lappend markers [lsort -unique [regexp -all -inline {net:\S+} $line]]
        }
    }
    close $channel
    return [lmap item $markers {lmap net $item {string range $net 4 end}}]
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

proc read_retry {} {
    set file $::dir/retry.txt
    if {![file readable $file]} {
        stop "no $file: run the retry step first"
    }
    set channel [open $file]
    set retry [read $channel]
    close $channel
    return $retry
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
        # Nets whose windows come closer than the window gap conflict. Colour the conflict graph by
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
                set x1 [expr {$x1 - $gap_limit}]
                set y1 [expr {$y1 - $gap_limit}]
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
        file delete {*}[glob -nocomplain $dir/pass_* $dir/retry* $dir/trunks.*]
        set channel [open $dir/groups.txt w]
        puts $channel $groups
        close $channel
        set channel [open $dir/count.txt w]
        puts $channel [llength $groups]
        close $channel
        puts "trunk_passes: [llength $trunks] trunk nets in [llength $groups] groups of\
            [join [lmap group $groups {llength $group}] {, }] nets"

        # Keep the M6 end of each pin's landing, from the landing check, so
        # that the passes before the pin's own leave it free
        trunk_stack::stack_setup $block
        set channel [open $dir/landings.txt w]
        set blocked 0
        foreach net $trunks {
            set windows [trunk_stack::net_windows [trunk_stack::net_boxes $net]]
            foreach iterm [$net getITerms] {
                lassign [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm] 0 \
                    [dict get $windows [$iterm getName]]] answer stack
                if {$answer ne "ok"} {
                    incr blocked
                    continue
                }
                puts $channel [list [$net getName] [$iterm getName] {*}[lindex $stack end]]
            }
        }
        close $channel
        if {$blocked} {
            stop "$blocked trunk pins without a landing"
        }
        puts "trunk_passes: the landing of every trunk pin kept in $dir/landings.txt"
    }

    pass {
        if {![info exists ::env(TRUNK_PASS)]} {
            stop "set TRUNK_PASS"
        }
        # A pass is a group of the plan, or retry_K, which routes the K-th
        # net of the retry list alone
        set pass $::env(TRUNK_PASS)
        set groups [read_groups]
        set earlier {}
        if {[regexp {^retry_([0-9]+)$} $pass - index]} {
            set retry [read_retry]
            if {$index >= [llength $retry]} {
                stop "no net $index in the retry list of [llength $retry]"
            }
            set names [list [lindex $retry $index]]
            for {set other 0} {$other < [llength $groups]} {incr other} {
                lappend earlier $other
            }
            for {set other 0} {$other < $index} {incr other} {
                lappend earlier retry_$other
            }
        } elseif {[string is integer -strict $pass] && $pass >= 0 && $pass < [llength $groups]} {
            set names [lindex $groups $pass]
            for {set other 0} {$other < $pass} {incr other} {
                lappend earlier $other
            }
        } else {
            stop "no pass $pass of [llength $groups]"
        }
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
                            if {[boxes_touch [list $x1 $y1 $x2 $y2] $window]} {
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

        # Close M2 to M5 outside this group's windows: a frame of narrow
        # strips around each window, and beyond the frames the rest of the
        # die, band by band, merging equal spans of neighbouring bands. The
        # strips are narrower than the spacing table's wide width, so a wire
        # in the window keeps only the minimum spacing from them, and their
        # gaps are too narrow for any wire. A wide obstruction at the edge
        # needs 0.072 um, which the router's search does not keep.
        set windows {}
        foreach name $names {
            lappend windows {*}[windows [$block findNet $name]]
        }
        set die [$block getDieArea]
        set dx1 [$die xMin]; set dy1 [$die yMin]; set dx2 [$die xMax]; set dy2 [$die yMax]
        set frame $gap_limit
        set strip [expr {round(0.024 * $dbu)}]
        set strips [list 0 [expr {2 * $strip}]]
        set cover {}
        set grown {}
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            lappend grown [list [expr {max($dx1, $x1 - $frame)}] [expr {max($dy1, $y1 - $frame)}] \
                [expr {min($dx2, $x2 + $frame)}] [expr {min($dy2, $y2 + $frame)}]]
            foreach offset $strips {
                set near [expr {$offset + $strip}]
                set a1 [expr {$x1 - $frame}]; set b1 [expr {$y1 - $frame}]
                set a2 [expr {$x2 + $frame}]; set b2 [expr {$y2 + $frame}]
                foreach box [list [list [expr {$x1 - $near}] $b1 [expr {$x1 - $offset}] $b2] \
                                  [list [expr {$x2 + $offset}] $b1 [expr {$x2 + $near}] $b2] \
                                  [list $a1 [expr {$y1 - $near}] $a2 [expr {$y1 - $offset}]] \
                                  [list $a1 [expr {$y2 + $offset}] $a2 [expr {$y2 + $near}]]] {
                    lassign $box c1 e1 c2 e2
                    set c1 [expr {max($dx1, $c1)}]; set e1 [expr {max($dy1, $e1)}]
                    set c2 [expr {min($dx2, $c2)}]; set e2 [expr {min($dy2, $e2)}]
                    if {$c1 < $c2 && $e1 < $e2} {
                        lappend cover [list $c1 $e1 $c2 $e2]
                    }
                }
            }
        }
        set frames [llength $cover]
        set edges [list $dy1 $dy2]
        foreach box $grown {
            lappend edges [lindex $box 1] [lindex $box 3]
        }
        set edges [lsort -integer -unique $edges]
        set die_span [list [list $dx1 $dx2]]
        set open [dict create]
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            set y1 [lindex $edges $index]
            set y2 [lindex $edges [expr {$index + 1}]]
            set spans [subtract $die_span [union_spans $grown $y1 $y2]]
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
            lappend cover [list [lindex $span 0] $start [lindex $span 1] $dy2]
        }
        foreach box $cover {
            foreach name {M2 M3 M4 M5} {
                odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
            }
        }
        set cover [llength $cover]

        # The M6 ends of the landings of the pins that this pass does not
        # route, as obstructions
        set landings 0
        set file $dir/landings.txt
        if {![file readable $file]} {
            stop "no $file: run the plan step first"
        }
        set pad [lindex [lmap box [[$tech findVia VIA56] getBoxes] {
            expr {[[$box getTechLayer] getName] eq "M6" ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
        }] 0]
        lassign $pad g1 h1 g2 h2
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            lassign $line net_name pin_name vx vy
            if {[lsearch -exact $names $net_name] >= 0} {
                continue
            }
            odb::dbObstruction_create $block [$tech findLayer M6] [expr {$vx + $g1}] [expr {$vy + $h1}] \
                [expr {$vx + $g2}] [expr {$vy + $h2}]
            incr landings
        }
        close $channel

        # The wiring of the passes before this one, as obstructions
        set held 0
        set routing [dict create]
        foreach name $names {
            dict set routing $name 1
        }
        foreach index $earlier {
            set file $dir/pass_$index.records
            if {![file readable $file]} {
                stop "no $file: run pass $index first"
            }
            dict for {name steps} [read_records $file] {
                if {[dict exists $routing $name]} {
                    continue
                }
                foreach box [record_boxes $steps] {
                    lassign $box layer x1 y1 x2 y2
                    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
                    incr held
                }
            }
        }
        puts "trunk_passes: pass $pass, [llength $names] nets, $removed nets removed, M2 to M5 closed outside\
            [llength $windows] windows by $cover rectangles a layer ($frames in frames), $landings landings of\
            other pins kept on M6, $held boxes of earlier passes held"

        set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
        set started [clock seconds]
        set iterations [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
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

        # Nets to route again alone: wire on M2 to M5 outside the net's own
        # windows (in the window of another net of the group), or a router
        # marker
        set again [dict create]
        dict for {name steps} $records {
            set outside [outside_windows $name $steps]
            if {[llength $outside]} {
                dict set again $name 1
                puts "trunk_passes: $name has [llength $outside] boxes outside its windows, first\
                    [lindex $outside 0]"
            }
        }
        foreach marker [marker_nets $dir/pass_$pass.drc] {
            foreach name $marker {
                if {[dict exists $routing $name]} {
                    dict set again $name 1
                }
            }
        }
        set channel [open $dir/pass_$pass.retry w]
        puts $channel [lsort [dict keys $again]]
        close $channel
        puts "trunk_passes: pass $pass leaves [dict size $again] nets to route again"
    }

    retry {
        # Collect the nets that the plan's passes leave to route again
        set retry {}
        for {set index 0} {$index < [llength [read_groups]]} {incr index} {
            set file $dir/pass_$index.retry
            if {![file readable $file]} {
                stop "no $file: run pass $index first"
            }
            set channel [open $file]
            lappend retry {*}[read $channel]
            close $channel
        }
        set retry [lsort -unique $retry]
        set channel [open $dir/retry.txt w]
        puts $channel $retry
        close $channel
        set channel [open $dir/retry_count.txt w]
        puts $channel [llength $retry]
        close $channel
        puts "trunk_passes: [llength $retry] nets to route again alone: [join $retry { }]"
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
        set source [dict create]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set file $dir/pass_$index.records
            if {![file readable $file]} {
                stop "no $file: run pass $index first"
            }
            set records [dict merge $records [read_records $file]]
            dict for {name steps} [read_records $file] {
                dict set source $name $index
            }
        }

        # The nets routed again alone replace their wiring of the plan's
        # passes
        set passes [lsort -integer -unique [dict values $source]]
        if {![info exists ::env(TRUNK_PARTIAL)]} {
            set retry [read_retry]
            for {set index 0} {$index < [llength $retry]} {incr index} {
                set file $dir/pass_retry_$index.records
                if {![file readable $file]} {
                    stop "no $file: run pass retry_$index first"
                }
                dict for {name steps} [read_records $file] {
                    dict set records $name $steps
                    dict set source $name retry_$index
                }
                lappend passes retry_$index
            }
        }

        # Router markers left in the joined wiring: those of a pass whose
        # nets all keep that pass's wiring
        set markers_left 0
        foreach index $passes {
            foreach marker [marker_nets $dir/pass_$index.drc] {
                set left 1
                foreach name $marker {
                    if {![dict exists $source $name] || [dict get $source $name] ne $index} {
                        set left 0
                    }
                }
                incr markers_left $left
            }
        }
        set still_outside 0
        dict for {name steps} $records {
            if {[llength [outside_windows $name $steps]]} {
                incr still_outside
                puts "  outside its windows: $name (from pass [dict get $source $name])"
            }
        }
        puts "trunk_passes: [llength $passes] passes joined, $markers_left router markers left in the joined\
            wiring, $still_outside nets with wire on M2 to M5 outside their own windows"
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
        if {$markers_left || $still_outside} {
            puts "trunk_passes: FAIL ($markers_left router markers left, $still_outside nets outside their windows)"
            exit 1
        }
        if {![info exists ::env(TRUNK_PARTIAL)]} {
            write_records $dir/trunks.records $records
        }
        puts "trunk_passes: PASS (every trunk pin connected, no marker left, every net inside its windows)"
    }

    default {
        stop "TRUNK_STEP is $step, not plan, pass or join"
    }
}
