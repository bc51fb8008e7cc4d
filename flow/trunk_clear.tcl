# Clock tree cells clear of the power straps

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/trunk_stack.tcl
source $::env(PROJECT_ROOT)/scripts/padding_masters.tcl

namespace eval trunk_clear {}

# Trunk pins of each instance, and the pins without a landing in their cut
# windows. Keeps the pin boxes of every trunk net for the site search.
proc trunk_clear::survey {block} {
    variable boxes
    variable net_of
    set boxes [dict create]
    set pins [dict create]
    set blocked {}
    foreach net [trunk_nets $block {clk axi_aclk}] {
        set net_boxes [trunk_stack::net_boxes $net]
        dict set boxes [$net getName] $net_boxes
        set windows [trunk_stack::net_windows $net_boxes]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict lappend pins [$inst getName] $iterm
            set net_of([$iterm getName]) [$net getName]
            set window [dict get $windows [$iterm getName]]
            if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm] 0 $window] 0] ne "ok"} {
                lappend blocked $iterm
            }
        }
    }
    return [list $pins $blocked]
}

# Boxes of a net's pins other than one
proc trunk_clear::other_boxes {net pin} {
    variable boxes
    set others {}
    dict for {name box} [dict get $boxes $net] {
        if {$name ne $pin} {
            lappend others $box
        }
    }
    return $others
}

# Whether every trunk pin of an instance lands with the instance at a
# site, and every landed pin of the same nets whose window the move cuts
# still lands
proc trunk_clear::lands_at {iterms x y orient blocked} {
    variable boxes
    variable net_of
    variable gap_limit
    set block [ord::get_db_block]
    foreach iterm $iterms {
        set pin [$iterm getName]
        set net $net_of($pin)
        set box [trunk_stack::pin_box $iterm $x $y $orient]
        set window [trunk_stack::cut_window $box [other_boxes $net $pin]]
        if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm $x $y $orient] 1 $window] 0] ne "ok"} {
            return 0
        }
        set grown [trunk_stack::grow $box]
        dict for {other other_box} [dict get $boxes $net] {
            if {$other eq $pin || [dict exists $blocked $other]
                    || [trunk_stack::gap $grown [trunk_stack::grow $other_box]] >= $gap_limit} {
                continue
            }
            set neighbour [$block findITerm $other]
            if {$neighbour eq "NULL"} {
                continue
            }
            set others {}
            dict for {name item} [dict get $boxes $net] {
                if {$name ne $other} {
                    lappend others [expr {$name eq $pin ? $box : $item}]
                }
            }
            set window [trunk_stack::cut_window $other_box $others]
            if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $neighbour] 1 $window] 0] ne "ok"} {
                return 0
            }
        }
    }
    return 1
}

# Occupied spans of each row, with one site of padding beside the padded
# masters, as the placer keeps it
proc trunk_clear::occupancy {block padded site_width} {
    variable spans
    variable row_height
    array unset spans
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
        set x1 [expr {[$box xMin] - $pad}]
        set x2 [expr {[$box xMax] + $pad}]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            lappend spans($y) [list $x1 $x2 [$inst getName]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        set y0 [expr {[$box yMin] - ([$box yMin] % $row_height)}]
        for {set y $y0} {$y < [$box yMax]} {incr y $row_height} {
            lappend spans($y) [list [$box xMin] [$box xMax] blockage]
        }
    }
}

# Cells and blockages that a span of a row overlaps
proc trunk_clear::overlaps {y x1 x2 self} {
    variable spans
    set found {}
    if {[info exists spans($y)]} {
        foreach span $spans($y) {
            lassign $span a b name
            if {$name ne $self && $x1 < $b && $a < $x2} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

proc trunk_clear::take {y x1 x2 name} {
    variable spans
    foreach row [array names spans] {
        set kept {}
        foreach span $spans($row) {
            if {[lindex $span 2] ne $name} {
                lappend kept $span
            }
        }
        set spans($row) $kept
    }
    lappend spans($y) [list $x1 $x2 $name]
}

# Nearest site where every trunk pin of the instance lands. A site may
# overlap ordinary cells, which legalization then moves aside, but no tree
# cell, no cell that is not PLACED and no blockage. Each overlapped cell
# counts as 10 sites of distance. Returns {x y orient distance cells} or "".
proc trunk_clear::new_site {inst iterms rows site_width max_rows max_sites tree blocked} {
    variable row_height
    variable padded
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set width [$master getWidth]
    set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
    lassign [$inst getLocation] x0 y0
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    set candidates {}
    foreach row $rows {
        lassign $row ry rx1 rx2 orient
        set dy [expr {abs($ry - $y0)}]
        if {$dy > $max_rows * $row_height} {
            continue
        }
        set first [expr {max($rx1, $x0 - $max_sites * $site_width)}]
        set first [expr {$rx1 + (($first - $rx1 + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {min($rx2 - $width, $x0 + $max_sites * $site_width)}]
        for {set x $first} {$x <= $last} {incr x $site_width} {
            if {$x == $x0 && $ry == $y0} {
                continue
            }
            lappend candidates [list [expr {abs($x - $x0) + $dy}] $dy $x $ry $orient]
        }
    }
    set best ""
    set best_cost inf
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
            [lsort -integer -index 3 $candidates]]]] {
        lassign $candidate distance dy x y orient
        if {$distance >= $best_cost} {
            break
        }
        set cells [overlaps $y [expr {$x - $pad}] [expr {$x + $width + $pad}] [$inst getName]]
        set cost [expr {$distance + 10 * $site_width * [llength $cells]}]
        if {$cost >= $best_cost} {
            continue
        }
        set usable 1
        foreach name $cells {
            if {$name eq "blockage" || [dict exists $tree $name]
                    || [[$block findInst $name] getPlacementStatus] ne "PLACED"} {
                set usable 0
                break
            }
        }
        if {!$usable} {
            continue
        }
        set placed_orient [expr {$flipped ? [dict get {R0 MY MX R180} $orient] : $orient}]
        if {[lands_at $iterms $x $y $placed_orient $blocked]} {
            set best [list $x $y $placed_orient $distance $cells]
            set best_cost $cost
        }
    }
    return $best
}

proc trunk_clear::run {} {
    variable row_height
    variable padded
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set started [clock seconds]
    trunk_stack::stack_setup $block
    lassign [survey $block] pins blocked
    set total [tcl::mathop::+ {*}[lmap {name list} $pins {llength $list}]]
    puts "trunk_clear: $total trunk pins on [dict size $pins] cells, [llength $blocked] without a landing"

    # Rows: y, x span and orientation
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
    }
    set padded [dict create]
    foreach name [padding_masters] {
        dict set padded $name 1
    }
    occupancy $block $padded $site_width

    # Move the cells with blocked pins, in name order. A move changes the
    # cut windows of its neighbours on the same nets, so survey again and
    # move what is still blocked, for a few rounds.
    variable gap_limit [expr {2 * (round($trunk_stack::window_gap * $dbu) / 2)}]
    set moved {}
    set pushed [dict create]
    for {set round 1} {$round <= 4 && [llength $blocked]} {incr round} {
        set blocked_pins [dict create]
        foreach iterm $blocked {
            dict set blocked_pins [$iterm getName] 1
        }
        set movers [lsort -unique [lmap iterm $blocked {[$iterm getInst] getName}]]
        puts "trunk_clear: round $round, [llength $blocked] pins without a landing on [llength $movers] cells"
        set done 0
        foreach name $movers {
            # Report progress, since a search around a wide cell takes
            # minutes
            if {[incr done] % 25 == 0} {
                puts "trunk_clear: $done of [llength $movers] cells placed ([expr {[clock seconds] - $started}] s)"
            }
            set inst [$block findInst $name]
            if {[$inst getPlacementStatus] ne "PLACED"} {
                error "trunk_clear: $name is [$inst getPlacementStatus], not PLACED"
            }
            set site [new_site $inst [dict get $pins $name] $rows $site_width 10 150 $pins $blocked_pins]
            if {$site eq ""} {
                error "trunk_clear: no site with landings near $name"
            }
            lassign $site x y orient distance cells
            lassign [$inst getLocation] x0 y0
            $inst setOrient $orient
            $inst setLocation $x $y
            set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_width : 0}]
            take $y [expr {$x - $pad}] [expr {$x + [[$inst getMaster] getWidth] + $pad}] $name
            lappend moved [list $name [[$inst getMaster] getName] $x0 $y0 $x $y $distance [llength $cells]]
            foreach cell $cells {
                if {![dict exists $pushed $cell]} {
                    dict set pushed $cell [[$block findInst $cell] getLocation]
                }
            }
            # Keep the boxes of the moved pins for the next searches
            variable boxes
            variable net_of
            foreach iterm [dict get $pins $name] {
                dict set boxes $net_of([$iterm getName]) [$iterm getName] [trunk_stack::pin_box $iterm]
            }
        }
        lassign [survey $block] pins blocked
    }

    # Legalize: the moved tree cells and every other cell stay LOCKED, and
    # only the cells under the new sites move aside, keeping the padding
    set_placement_padding -masters [dict keys $padded] -left 1 -right 1
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $pushed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Report the moves
    puts "trunk_clear: [llength $moved] tree cells moved, [dict size $pushed] cells moved aside"
    set final [dict create]
    foreach item $moved {
        dict set final [lindex $item 0] [lrange $item 4 5]
    }
    dict for {name site} $final {
        if {[[$block findInst $name] getLocation] ne $site} {
            error "trunk_clear: legalization moved $name"
        }
    }
    puts "trunk_clear: [dict size $final] distinct tree cells moved"
    set total 0
    foreach item $moved {
        lassign $item name master x0 y0 x y distance count
        set total [expr {$total + $distance}]
        puts [format "  moved %s %s (%.3f %.3f) to (%.3f %.3f), %.3f um, %d cells aside" $name $master \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] $count]
    }
    set aside 0
    set aside_max 0
    dict for {name location} $pushed {
        lassign $location x0 y0
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set aside [expr {$aside + $distance}]
        set aside_max [expr {max($aside_max, $distance)}]
        puts [format "  aside %s %s (%.3f %.3f) to (%.3f %.3f), %.3f um" $name [[[$block findInst $name] getMaster] getName] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
    }
    puts [format "trunk_clear: tree cells moved %.3f um in all, cells aside %.3f um in all, %.3f um at most" \
        [expr {$total / double($dbu)}] [expr {$aside / double($dbu)}] [expr {$aside_max / double($dbu)}]]

    # Gate: every trunk pin lands
    lassign [survey $block] pins blocked
    puts "trunk_clear: [llength $blocked] trunk pins without a landing after the moves\
        ([expr {[clock seconds] - $started}] s)"
    if {[llength $blocked]} {
        foreach iterm $blocked {
            puts "  blocked [$iterm getName]"
        }
        error "trunk_clear: [llength $blocked] trunk pins without a landing"
    }

    # Hold every cell with a trunk pin FIRM, so that the legalization after
    # later repairs cannot move it back under a strap pair
    set firm 0
    foreach name [dict keys $pins] {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr firm
        }
    }
    puts "trunk_clear: $firm cells with trunk pins set FIRM"
    return $moved
}

# The landing gate alone, for later stages
proc trunk_clear::gate {stage} {
    set block [ord::get_db_block]
    trunk_stack::stack_setup $block
    lassign [survey $block] pins blocked
    set total [tcl::mathop::+ {*}[lmap {name list} $pins {llength $list}]]
    puts "$stage: $total trunk pins, [llength $blocked] without a landing"
    if {[llength $blocked]} {
        foreach iterm $blocked {
            puts "  blocked [$iterm getName]"
        }
        error "$stage: [llength $blocked] trunk pins without a landing"
    }
}
