# Clock tree cells clear of the power straps
#
# Runs after the clock tree and its timing repair. Every trunk pin needs a
# landing: a via stack to an M6 track inside its stub window, clear of the
# power wiring (flow/trunk_stack.tcl). Under the middle of an M6 VDD/VSS
# strap pair a window holds no such track. Each tree cell with a pin
# without a landing moves to the nearest site where all of its trunk pins
# have one, counting each ordinary cell that it covers as 10 sites more.
# The covered cells are moved aside by legalization while every other cell,
# the moved tree cells included, stays LOCKED. The stage fails unless every
# trunk pin then lands, and it leaves every cell with a trunk pin FIRM, so
# that later legalization keeps it in place.

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/trunk_stack.tcl
source $::env(PROJECT_ROOT)/scripts/padding_masters.tcl

namespace eval trunk_clear {}

# Trunk pins of each instance, and the pins without a landing
proc trunk_clear::survey {block} {
    set pins [dict create]
    set blocked {}
    foreach net [trunk_nets $block {clk axi_aclk}] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict lappend pins [$inst getName] $iterm
            if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm]] 0] ne "ok"} {
                lappend blocked $iterm
            }
        }
    }
    return [list $pins $blocked]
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
proc trunk_clear::new_site {inst iterms rows site_width max_rows max_sites tree} {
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
        set lands 1
        foreach iterm $iterms {
            if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm $x $y $placed_orient] 1] 0] ne "ok"} {
                set lands 0
                break
            }
        }
        if {$lands} {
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

    # The cells to move, once each, in name order
    set movers [lsort -unique [lmap iterm $blocked {[$iterm getInst] getName}]]
    set moved {}
    set pushed [dict create]
    foreach name $movers {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            error "trunk_clear: $name is [$inst getPlacementStatus], not PLACED"
        }
        set site [new_site $inst [dict get $pins $name] $rows $site_width 10 150 $pins]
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
    set total 0
    foreach item $moved {
        lassign $item name master x0 y0 x y distance count
        lassign [[$block findInst $name] getLocation] fx fy
        if {$fx != $x || $fy != $y} {
            error "trunk_clear: legalization moved $name"
        }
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
