# Via stacks from trunk pins to M6

namespace eval trunk_stack {
    variable bin 2000
    variable layers {M2 M3 M4 M5 M6}
    variable vias {VIA12 VIA23 VIA34 VIA45 VIA56}
    variable end_of_line 1
    variable stub_margin 0.25
    variable window_gap 0.1
}

# Track coordinates of a layer across its preferred direction
proc trunk_stack::tracks {block layer} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "trunk_stack: no tracks on [$layer getName]"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [lsort -integer -unique [$grid getGridY]]
    }
    return [lsort -integer -unique [$grid getGridX]]
}

proc trunk_stack::add_shape {name x1 y1 x2 y2} {
    variable bin
    variable shapes
    variable wire_width
    # Keep with each power shape the spacing that a wire of the layer needs
    set width [expr {max($wire_width($name), min($x2 - $x1, $y2 - $y1))}]
    set rect [list $x1 $y1 $x2 $y2 [spacing_for $name $width]]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            dict lappend shapes($name) "$bx,$by" $rect
        }
    }
}

proc trunk_stack::stack_setup {block} {
    variable layers
    variable vias
    variable shapes
    variable spacing
    variable via_box
    variable track
    variable dbu
    variable min_area
    variable horizontal
    variable wire_width
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    array unset shapes
    foreach name $layers {
        set layer [$tech findLayer $name]
        set spacing($name) [$layer getSpacing]
        set wire_width($name) [$layer getWidth]
        set min_area($name) [expr {round([$layer getArea] * $dbu * $dbu)}]
        set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set shapes($name) [dict create]
        set track($name) [tracks $block $layer]
        read_rules $name $layer
    }
    read_corner_spacing
    # Metal boxes of each via, by layer
    foreach name $vias {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
            error "trunk_stack: no via $name"
        }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                set via_box($name,[$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # Power wiring: straps, rails and the metal of the grid's vias
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    lassign [$box getViaXY] vx vy
                    foreach part [$via getBoxes] {
                        set name [[$part getTechLayer] getName]
                        if {$name in $layers} {
                            add_shape $name [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
                                [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
                            incr count
                        }
                    }
                } else {
                    set name [[$box getTechLayer] getName]
                    if {$name in $layers} {
                        add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                        incr count
                    }
                }
            }
        }
    }
    if {!$count} {
        error "trunk_stack: no power wiring on M2 to M6"
    }
    return $count
}

# End-of-line rules of a layer: the spacing beyond a line end and its
# keep-out
proc trunk_stack::read_rules {name layer} {
    variable eol
    variable keepout
    set eol($name) {}
    foreach rule [$layer getTechLayerSpacingEolRules] {
        set end_to_end [expr {[$rule isEndToEndValid] ? [$rule getEndToEndSpace] : [$rule getEolSpace]}]
        lappend eol($name) [list [$rule getEolWidth] [$rule getEolSpace] [$rule getEolWithin] $end_to_end]
    }
    set keepout($name) {}
    foreach rule [$layer getTechLayerEolKeepOutRules] {
        lappend keepout($name) [list [$rule getEolWidth] [$rule getBackwardExt] [$rule getSideExt] \
            [$rule getForwardExt]]
    }
}

# Convex corner spacing of each layer, from the technology LEF's
# LEF58_CORNERSPACING text, since OpenDB gives its table to C++ only
proc trunk_stack::read_corner_spacing {} {
    variable layers
    variable corner
    variable dbu
    foreach name $layers {
        set corner($name) 0
    }
    if {![info exists ::env(TECH_LEF)] || ![file readable $::env(TECH_LEF)]} {
        error "trunk_stack: set TECH_LEF to the technology LEF"
    }
    set channel [open $::env(TECH_LEF)]
    set text [read $channel]
    close $channel
    foreach name $layers {
        if {![regexp [format {\nLAYER %s\s.*?\nEND %s\s} $name $name] $text section]} {
            error "trunk_stack: no layer $name in $::env(TECH_LEF)"
        }
        if {[regexp {LEF58_CORNERSPACING\s+"([^"]*)"} $section - rule]} {
            foreach value [regexp -all -inline {SPACING\s+[0-9.]+} $rule] {
                set space [expr {round([lindex $value 1] * $dbu)}]
                set corner($name) [expr {max($corner($name), $space)}]
            }
        }
    }
}

# Power shapes of a layer near a box
proc trunk_stack::near {name x1 y1 x2 y2} {
    variable bin
    variable shapes
    set found {}
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {[dict exists $shapes($name) "$bx,$by"]} {
                lappend found {*}[dict get $shapes($name) "$bx,$by"]
            }
        }
    }
    return [lsort -unique $found]
}

# Spacing on a layer between shapes whose wider one is width wide: the
# layer's spacing table where it has one (on M4 to M6 a shape wider than
# the wire, such as a strap or a wide via pad, needs 0.072 um), else its
# minimum spacing
proc trunk_stack::spacing_for {name width} {
    variable spacing
    variable table
    if {![info exists table($name,$width)]} {
        set layer [[ord::get_db_tech] findLayer $name]
        set value $spacing($name)
        if {[$layer hasV55SpacingRules]} {
            set value [expr {max($value, [$layer findV55Spacing $width 0])}]
        }
        set table($name,$width) $value
    }
    return $table($name,$width)
}

# Spacing of a wire from the edge of its window. The trunk route closes the
# layers outside the windows with wide routing obstructions, which take the
# spacing of a wide shape (0.072 um on M4 and M5), or the reach of the
# end-of-line and corner rules where that is farther.
proc trunk_stack::edge_spacing {name} {
    return [expr {max([spacing_for $name 1000], [reach $name])}]
}

# A rectangle of a layer keeps from each listed power shape the spacing
# kept with that shape (the stack's own shapes are as narrow as the wire)
proc trunk_stack::clear {rect obstacles name} {
    lassign $rect x1 y1 x2 y2
    set far [reach $name]
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2 space
        if {$x1 < $ox2 + $space && $ox1 < $x2 + $space && $y1 < $oy2 + $space && $oy1 < $y2 + $space} {
            return 0
        }
        if {$x1 < $ox2 + $far && $ox1 < $x2 + $far && $y1 < $oy2 + $far && $oy1 < $y2 + $far
                && [rule_conflict $name $rect $obstacle]} {
            return 0
        }
    }
    return 1
}

# Farthest reach of a layer's end-of-line and corner rules
proc trunk_stack::reach {name} {
    variable reach_of
    if {![info exists reach_of($name)]} {
        variable eol
        variable keepout
        variable corner
        set far $corner($name)
        foreach rule $eol($name) {
            lassign $rule width space within end_to_end
            set far [expr {max($far, $space, $within, $end_to_end)}]
        }
        foreach rule $keepout($name) {
            lassign $rule width back side forward
            set far [expr {max($far, $back, $side, $forward)}]
        }
        set reach_of($name) $far
    }
    return $reach_of($name)
}

# Corner and end-of-line rules between two rectangles of a layer. The
# corner rule is taken as a square of the corner spacing, and the keep-out
# of a line end as its whole region, not only its corners: both are
# stricter than the rules.
proc trunk_stack::rule_conflict {name a b} {
    variable corner
    variable end_of_line
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    set dx [expr {max($u1 - $x2, $x1 - $u2)}]
    set dy [expr {max($v1 - $y2, $y1 - $v2)}]
    if {$dx >= 0 && $dy >= 0 && max($dx, $dy) < $corner($name)} {
        return 1
    }
    if {!$end_of_line} {
        return 0
    }
    return [expr {[line_end_hit $name $a $b] || [line_end_hit $name $b $a]}]
}

# Whether b lies in the end-of-line spacing or keep-out region of a line
# end of a. An edge shorter than the rule's width is a line end, and the
# end-to-end spacing applies where b's facing edge is one too.
proc trunk_stack::line_end_hit {name a b} {
    variable eol
    variable keepout
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    foreach rule $eol($name) {
        lassign $rule short space within end_to_end
        if {$width < $short} {
            set gap [expr {$u2 - $u1 < $short ? $end_to_end : $space}]
            if {$u1 < $x2 + $within && $u2 > $x1 - $within
                    && (($v1 < $y2 + $gap && $v2 > $y2) || ($v2 > $y1 - $gap && $v1 < $y1))} {
                return 1
            }
        }
        if {$height < $short} {
            set gap [expr {$v2 - $v1 < $short ? $end_to_end : $space}]
            if {$v1 < $y2 + $within && $v2 > $y1 - $within
                    && (($u1 < $x2 + $gap && $u2 > $x2) || ($u2 > $x1 - $gap && $u1 < $x1))} {
                return 1
            }
        }
    }
    foreach rule $keepout($name) {
        lassign $rule short back side forward
        if {$width < $short} {
            if {$u1 < $x2 + $side && $u2 > $x1 - $side
                    && (($v1 < $y2 + $forward && $v2 > $y2 - $back) || ($v2 > $y1 - $forward && $v1 < $y1 + $back))
                    && !($u1 >= $x1 && $u2 <= $x2 && $v1 >= $y1 && $v2 <= $y2)} {
                return 1
            }
        }
        if {$height < $short} {
            if {$v1 < $y2 + $side && $v2 > $y1 - $side
                    && (($u1 < $x2 + $forward && $u2 > $x2 - $back) || ($u2 > $x1 - $forward && $u1 < $x1 + $back))
                    && !($u1 >= $x1 && $u2 <= $x2 && $v1 >= $y1 && $v2 <= $y2)} {
                return 1
            }
        }
    }
    return 0
}

# A layer's shape grown along the layer's direction, evenly at both ends,
# to the layer's minimum area, as the router extends it
proc trunk_stack::min_area_rect {name rect} {
    variable min_area
    variable horizontal
    lassign $rect x1 y1 x2 y2
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$area >= $min_area($name)} {
        return $rect
    }
    if {$horizontal($name)} {
        set need [expr {($min_area($name) + ($y2 - $y1) - 1) / ($y2 - $y1) - ($x2 - $x1)}]
        set low [expr {$need / 2}]
        return [list [expr {$x1 - $low}] $y1 [expr {$x2 + $need - $low}] $y2]
    }
    set need [expr {($min_area($name) + ($x2 - $x1) - 1) / ($x2 - $x1) - ($y2 - $y1)}]
    set low [expr {$need / 2}]
    return [list $x1 [expr {$y1 - $low}] $x2 [expr {$y2 + $need - $low}]]
}

proc trunk_stack::inside {rect window} {
    lassign $rect x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    return [expr {$x1 >= $wx1 && $y1 >= $wy1 && $x2 <= $wx2 && $y2 <= $wy2}]
}

# Bounding box of two via boxes on one layer, at two centres
proc trunk_stack::joined {lower upper layer p q} {
    variable via_box
    lassign $via_box($lower,$layer) a1 b1 a2 b2
    lassign $via_box($upper,$layer) c1 d1 c2 d2
    lassign $p px py
    lassign $q qx qy
    return [list [expr {min($px + $a1, $qx + $c1)}] [expr {min($py + $b1, $qy + $d1)}] \
                 [expr {max($px + $a2, $qx + $c2)}] [expr {max($py + $b2, $qy + $d2)}]]
}

proc trunk_stack::in_range {values low high} {
    set found {}
    foreach value $values {
        if {$value >= $low && $value <= $high} {
            lappend found $value
        }
    }
    return $found
}

# Landing of a pin given by its M1 rectangles, inside its window (by
# default the rectangles' bounding box grown by the stub margin)
proc trunk_stack::pin_stack {rects {fast 0} {window ""}} {
    variable via_box
    variable track
    variable spacing
    variable dbu
    if {$window eq ""} {
        set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
        foreach rect $rects {
            lassign $rect a b c d
            set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]
            set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
        }
        set window [grow [list $x1 $y1 $x2 $y2]]
    }
    lassign $window wx1 wy1 wx2 wy2
    if {$wx1 >= $wx2 || $wy1 >= $wy2} {
        return [list M1 {}]
    }
    set obstacles [dict create]
    foreach name {M2 M3 M4 M5 M6} {
        set grow [expr {$spacing($name) + 300}]
        dict set obstacles $name [near $name [expr {max(0, $wx1 - $grow)}] [expr {max(0, $wy1 - $grow)}] \
            [expr {$wx2 + $grow}] [expr {$wy2 + $grow}]]
    }
    # With fast set, give up at once when no M6 track in the window keeps
    # the M6 end of a VIA56 clear of the M6 straps (the deepest layer is
    # then not searched)
    if {$fast} {
        lassign $via_box(VIA56,M6) g1 h1 g2 h2
        set m6_free 0
        set m5_in [in_range $track(M5) $wx1 $wx2]
        foreach y [in_range $track(M6) $wy1 $wy2] {
            foreach x $m5_in {
                if {[clear [list [expr {$x + $g1}] [expr {$y + $h1}] [expr {$x + $g2}] [expr {$y + $h2}]] \
                        [dict get $obstacles M6] M6]} {
                    set m6_free 1
                    break
                }
            }
            if {$m6_free} {
                break
            }
        }
        if {!$m6_free} {
            return [list M6 {}]
        }
        # Likewise when every M5 track inside the window meets a strap that
        # spans the window's height
        variable wire_width
        set edge [edge_spacing M5]
        set half [expr {$wire_width(M5) / 2}]
        set m5_free 0
        foreach x [in_range $track(M5) [expr {$wx1 + $edge + $half}] [expr {$wx2 - $edge - $half}]] {
            set free 1
            foreach obstacle [dict get $obstacles M5] {
                lassign $obstacle ox1 oy1 ox2 oy2 space
                if {$oy1 <= $wy1 && $oy2 >= $wy2 && $x - $half < $ox2 + $space && $ox1 < $x + $half + $space} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set m5_free 1
                break
            }
        }
        if {!$m5_free} {
            return [list M5 {}]
        }
    }
    set m2_tracks [in_range $track(M2) $wy1 $wy2]
    set m3_tracks [in_range $track(M3) $wx1 $wx2]
    set m4_tracks [in_range $track(M4) $wy1 $wy2]
    set m5_tracks [in_range $track(M5) $wx1 $wx2]
    set m6_tracks [in_range $track(M6) $wy1 $wy2]

    # VIA12 inside an M1 rectangle, on an M2 track
    lassign $via_box(VIA12,M1) e1 f1 e2 f2
    set level {}
    set m3_extra {}
    foreach rect $rects {
        lassign $rect a b c d
        if {$c - $a < $e2 - $e1 || $d - $b < $f2 - $f1} {
            continue
        }
        set xs [in_range $m3_tracks [expr {$a - $e1}] [expr {$c - $e2}]]
        lappend xs [expr {($a + $c) / 2}]
        foreach y [in_range $m2_tracks [expr {$b - $f1}] [expr {$d - $f2}]] {
            foreach x $xs {
                lappend level [list $x $y]
            }
        }
        lappend m3_extra [expr {($a + $c) / 2}]
    }
    if {![llength $level]} {
        return [list M1 {}]
    }
    set cx [expr {($wx1 + $wx2) / 2}]
    set cy [expr {($wy1 + $wy2) / 2}]
    set m3_tracks [by_distance [concat $m3_tracks $m3_extra] $cx]

    # Each step: the layer, the via below and above, and the candidate
    # coordinates of the next via along the layer's preferred direction,
    # nearest the middle of the window first
    variable steps [list \
        [list M2 VIA12 VIA23 x $m3_tracks] \
        [list M3 VIA23 VIA34 y [by_distance $m4_tracks $cy]] \
        [list M4 VIA34 VIA45 x [by_distance $m5_tracks $cx]] \
        [list M5 VIA45 VIA56 y [by_distance $m6_tracks $cy]]]
    variable context [list $window $obstacles]
    variable visited
    array unset visited
    variable deepest 0
    variable m5_clear 0
    foreach p [lsort -unique $level] {
        set path [descend 0 $p]
        if {$path ne ""} {
            return [list ok $path]
        }
    }
    variable deepest
    variable m5_clear
    set name [lindex $steps $deepest 0]
    return [list [expr {$name eq "M5" && $m5_clear ? "M6" : $name}] {}]
}

proc trunk_stack::by_distance {values middle} {
    return [lmap item [lsort -integer -index 0 [lmap value [lsort -integer -unique $values] \
        {list [expr {abs($value - $middle)}] $value}]] {lindex $item 1}]
}

# Depth-first search for the rest of a stack from the via at p on step k
proc trunk_stack::descend {k p} {
    variable steps
    variable context
    variable visited
    variable deepest
    variable m5_clear
    variable spacing
    variable via_box
    if {$k == [llength $steps]} {
        return [list $p]
    }
    if {[info exists visited($k,$p)]} {
        return ""
    }
    set visited($k,$p) 1
    set deepest [expr {max($deepest, $k)}]
    lassign $context window obstacles
    lassign [lindex $steps $k] name lower upper axis candidates
    set obstacle_list [dict get $obstacles $name]
    lassign $p px py
    foreach c $candidates {
        set q [expr {$axis eq "x" ? [list $c $py] : [list $px $c]}]
        set rect [min_area_rect $name [joined $lower $upper $name $p $q]]
        lassign $window wx1 wy1 wx2 wy2
        set space [edge_spacing $name]
        if {![inside $rect [list [expr {$wx1 + $space}] [expr {$wy1 + $space}] [expr {$wx2 - $space}] \
                [expr {$wy2 - $space}]]] || ![clear $rect $obstacle_list $name]} {
            continue
        }
        # VIA56 also needs its M6 end clear of the M6 straps
        if {$upper eq "VIA56"} {
            set m5_clear 1
            lassign $via_box(VIA56,M6) g1 h1 g2 h2
            lassign $q qx qy
            set top [list [expr {$qx + $g1}] [expr {$qy + $h1}] [expr {$qx + $g2}] [expr {$qy + $h2}]]
            if {![clear $top [dict get $obstacles M6] M6]} {
                continue
            }
        }
        set rest [descend [expr {$k + 1}] $q]
        if {$rest ne ""} {
            return [concat [list $p] $rest]
        }
    }
    return ""
}

# Shapes {layer x1 y1 x2 y2} of an instance pin on the routing layers, for
# the instance at a given place and orientation (some clock gates' CLK pins
# have an M2 shape besides their M1 shapes)
proc trunk_stack::pin_shapes {iterm {x ""} {y ""} {orient ""}} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$x eq ""} {
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
    }
    set w [$master getWidth]
    set h [$master getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            set a [$box xMin]; set b [$box yMin]; set c [$box xMax]; set d [$box yMax]
            switch $orient {
                R0 { set r [list $a $b $c $d] }
                MX { set r [list $a [expr {$h - $d}] $c [expr {$h - $b}]] }
                MY { set r [list [expr {$w - $c}] $b [expr {$w - $a}] $d] }
                R180 { set r [list [expr {$w - $c}] [expr {$h - $d}] [expr {$w - $a}] [expr {$h - $b}]] }
                default { error "trunk_stack: orientation $orient of [$inst getName]" }
            }
            lassign $r a b c d
            lappend shapes [list [$layer getName] [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        }
    }
    return $shapes
}

# M1 rectangles of an instance pin, for the instance at a given place and
# orientation
proc trunk_stack::pin_rects {iterm {x ""} {y ""} {orient ""}} {
    set rects {}
    foreach shape [pin_shapes $iterm $x $y $orient] {
        if {[lindex $shape 0] eq "M1"} {
            lappend rects [lrange $shape 1 4]
        }
    }
    if {![llength $rects]} {
        error "trunk_stack: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no M1 shape"
    }
    return $rects
}

# A pin's box grown by the stub margin
proc trunk_stack::grow {box} {
    variable stub_margin
    variable dbu
    set margin [expr {round($stub_margin * $dbu)}]
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Gap between two boxes: the larger of the gaps along x and y, negative
# where they overlap
proc trunk_stack::gap {a b} {
    lassign $a x1 y1 x2 y2
    lassign $b u1 v1 u2 v2
    return [expr {max($u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
}

# Window of a pin: its box grown by the stub margin, cut apart from the
# windows of the net's other pins where the two come closer than the
# window gap. The cut runs across the wider gap between the two pins, at
# its middle, and leaves the window gap between the two windows. Both pins
# of a pair compute the same cut.
proc trunk_stack::cut_window {box others} {
    variable window_gap
    variable dbu
    set window [grow $box]
    set half [expr {round($window_gap * $dbu) / 2}]
    set limit [expr {2 * $half}]
    lassign $box x1 y1 x2 y2
    foreach other $others {
        if {[gap $window [grow $other]] >= $limit} {
            continue
        }
        lassign $other u1 v1 u2 v2
        set across_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set across_y [expr {max($v1 - $y2, $y1 - $v2)}]
        if {$across_x >= $across_y} {
            if {$u1 + $u2 > $x1 + $x2} {
                lset window 2 [expr {min([lindex $window 2], ($x2 + $u1) / 2 - $half)}]
            } else {
                lset window 0 [expr {max([lindex $window 0], ($u2 + $x1) / 2 + $half)}]
            }
        } else {
            if {$v1 + $v2 > $y1 + $y2} {
                lset window 3 [expr {min([lindex $window 3], ($y2 + $v1) / 2 - $half)}]
            } else {
                lset window 1 [expr {max([lindex $window 1], ($v2 + $y1) / 2 + $half)}]
            }
        }
    }
    return $window
}

# Boxes of a net's pins, by pin name
proc trunk_stack::net_boxes {net} {
    set boxes [dict create]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        dict set boxes [$iterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict set boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Cut windows of a net's pins, by pin name, from net_boxes
proc trunk_stack::net_windows {boxes} {
    set windows [dict create]
    dict for {name box} $boxes {
        set others {}
        dict for {other other_box} $boxes {
            if {$other ne $name} {
                lappend others $other_box
            }
        }
        dict set windows $name [cut_window $box $others]
    }
    return $windows
}

# Box of an instance pin over all its routing shapes
proc trunk_stack::pin_box {iterm {x ""} {y ""} {orient ""}} {
    set x1 inf; set y1 inf; set x2 -inf; set y2 -inf
    foreach shape [pin_shapes $iterm $x $y $orient] {
        lassign $shape layer a b c d
        set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]
        set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# The rules read for each layer, for the logs
proc trunk_stack::rules_text {} {
    variable layers
    variable eol
    variable keepout
    variable corner
    variable dbu
    set parts {}
    foreach name $layers {
        set um [lmap value [list [edge_spacing $name] $corner($name)] {format %.3f [expr {$value / double($dbu)}]}]
        lappend parts "$name edge [lindex $um 0] corner [lindex $um 1] eol {[join $eol($name) { }]} keepout {[join $keepout($name) { }]}"
    }
    return [join $parts "; "]
}
