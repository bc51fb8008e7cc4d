# Corner spacing edits at trunk landings

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
source $::env(PROJECT_ROOT)/flow/trunk_hold.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "trunk_corner_edits: read $::env(ECO_INPUT)"

# The corner squares of the detailed route keep signal wires off the
# trunks' corners, but a signal pin's access via and its patch are laid by
# pin access, which does not see them. Such a patch can end diagonally
# within the convex corner spacing of a trunk shape (runs route-8 and
# route-10). Each place is mended by extending one of the two shapes until
# both run side by side, first the signal's, then the trunk's, and the
# router's own checker judges each edit in a box around the place.
set corner_spacing $trunk_hold::corner_spacing
set check_margin [expr {round(0.3 * $units)}]

# Bin the trunk shapes on M2 to M5
set trunk_records [trunk_hold::recorded]
array set trunk_bins {}
set trunk_boxes {}
dict for {name steps} $trunk_records {
    foreach box [record_boxes $steps] {
        lassign $box layer x1 y1 x2 y2
        if {![dict exists $corner_spacing $layer]} {
            continue
        }
        set index [llength $trunk_boxes]
        lappend trunk_boxes [list $name $layer $x1 $y1 $x2 $y2]
        foreach key [trunk_hold::bin_keys $x1 $y1 $x2 $y2 0 $units] {
            lappend trunk_bins($layer,$key) $index
        }
    }
}
puts "trunk_corner_edits: [llength $trunk_boxes] trunk shapes on M2 to M5"

# Find the places where a signal shape lies diagonally within the corner
# spacing of a trunk shape. Every box corner counts as convex here, so the
# checker decides which places break the rule.
proc candidate_places {} {
    global trunk_bins trunk_boxes trunk_records corner_spacing units
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_records [$net getName]]} {
            continue
        }
        foreach box [record_boxes [wire_record $net]] {
            lassign $box layer x1 y1 x2 y2
            if {![dict exists $corner_spacing $layer]} {
                continue
            }
            set spacing [expr {round([dict get $corner_spacing $layer] * $units)}]
            set near {}
            foreach key [trunk_hold::bin_keys $x1 $y1 $x2 $y2 $spacing $units] {
                if {[info exists trunk_bins($layer,$key)]} {
                    lappend near {*}$trunk_bins($layer,$key)
                }
            }
            foreach index [lsort -unique -integer $near] {
                lassign [lindex $trunk_boxes $index] - - a1 b1 a2 b2
                set dx [expr {max($x1 - $a2, $a1 - $x2)}]
                set dy [expr {max($y1 - $b2, $b1 - $y2)}]
                if {$dx >= 0 && $dy >= 0 && max($dx, $dy) < $spacing} {
                    lappend places [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
                }
            }
        }
    }
    return $places
}

# Group the places into check boxes
proc check_boxes {places} {
    global check_margin
    set boxes {}
    foreach place [lsort -integer -index 0 $places] {
        lassign $place x y
        set merged 0
        for {set index 0} {$index < [llength $boxes]} {incr index} {
            lassign [lindex $boxes $index] x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set merged 1
                break
            }
        }
        if {!$merged} {
            lappend boxes [list [expr {$x - $check_margin}] [expr {$y - $check_margin}] \
                [expr {$x + $check_margin}] [expr {$y + $check_margin}]]
        }
    }
    return $boxes
}

# Run the router's checker in each box on the database as it stands, and
# return the markers of each box as {type layer x1 y1 x2 y2 nets}. The
# checker runs in a session of its own on a written copy, because within
# this session it keeps seeing a patch as it was before wire_replay.
proc markers_in {boxes} {
    set copy $::env(RESULTS_DIR)/6_edits_check.odb
    set script $::env(RESULTS_DIR)/6_edits_check.tcl
    write_db $copy
    set file [open $script w]
    puts $file [list read_db $copy]
    puts $file {set block [ord::get_db_block]}
    set index 0
    foreach box $boxes {
        puts $file [list drt::check_drc -box $box -marker_name check_$index \
            -output_file $::env(REPORTS_DIR)/corner_edits_drc.rpt]
        puts $file [string map [list INDEX $index] {
            foreach sub [[$block findMarkerCategory check_INDEX] getMarkerCategories] {
                foreach marker [$sub getMarkers] {
                    set rect [$marker getBBox]
                    puts [list MARKER INDEX [$sub getName] [[$marker getTechLayer] getName] \
                        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$marker getName]]
                }
            }
            puts "CHECKED INDEX"
        }]
        incr index
    }
    close $file
    set output [exec openroad -exit -no_splash -threads [expr {min(8, $::env(NUM_CORES))}] $script 2>@1]
    set block [ord::get_db_block]
    set markers [lrepeat [llength $boxes] {}]
    set checked 0
    foreach line [split $output \n] {
        if {[lindex $line 0] eq "CHECKED"} {
            incr checked
            continue
        }
        if {[lindex $line 0] ne "MARKER"} {
            continue
        }
        lassign $line - index type layer x1 y1 x2 y2 name

        # The marker's name lists its layer and nets
        set nets {}
        if {[regexp {^Layer: \S+ (.*)$} $name -> sources]} {
            foreach source [split [string map {", " \x01} $sources] \x01] {
                if {[$block findNet $source] ne "NULL"} {
                    lappend nets $source
                }
            }
        }
        lset markers $index [concat [lindex $markers $index] [list [list $type $layer $x1 $y1 $x2 $y2 $nets]]]
    }
    if {$checked != [llength $boxes]} {
        error "trunk_corner_edits: the checker finished $checked of [llength $boxes] boxes:\n$output"
    }
    file delete $copy
    return $markers
}

# Step indices after which the wire stands on a layer at a point, as
# {index layer x y}
proc wire_anchors {steps} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set anchors {}
    set points [dict create]
    set layer ""
    set point ""
    for {set index 0} {$index < [llength $steps]} {incr index} {
        set step [lindex $steps $index]
        switch -- [lindex $step 0] {
            path {
                set layer [lindex $step 1]
                set point ""
            }
            junction {
                set layer [lindex $step 2]
                set point [dict get $points [lindex $step 1]]
            }
            point - point_ext {
                set point [lrange $step 1 2]
                dict set points [lindex $step end] $point
            }
            via - tech_via {
                if {[lindex $step 0] eq "via"} {
                    set via [block_via $block [lindex $step 1]]
                } else {
                    set via [$tech findVia [lindex $step 1]]
                }
                if {[[$via getBottomLayer] getName] eq $layer} {
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$via getBottomLayer] getName]
                }
                dict set points [lindex $step end] $point
            }
        }
        if {$point ne "" && [lindex [lindex $steps [expr {$index + 1}]] 0] ne "rule"} {
            lappend anchors [list $index $layer {*}$point]
        }
    }
    return $anchors
}

# The shape of a net on a layer whose corner touches the marker
proc corner_shape {name layer marker} {
    lassign $marker - - m1 n1 m2 n2
    set net [[ord::get_db_block] findNet $name]
    foreach box [record_boxes [wire_record $net]] {
        lassign $box box_layer x1 y1 x2 y2
        if {$box_layer ne $layer} {
            continue
        }
        if {(($x1 == $m1 || $x1 == $m2 || $x2 == $m1 || $x2 == $m2)
             && ($y1 == $n1 || $y1 == $n2 || $y2 == $n1 || $y2 == $n2))} {
            return [list $x1 $y1 $x2 $y2]
        }
    }
    return ""
}

# Extend the shape of a net toward the other shape until the two run side
# by side over the layer's width, across the axis whose gap already meets
# the layer's spacing. The extension is a patch anchored at the wire's
# nearest point on that layer, within one track of the shape. Returns the new steps, or "" where no
# extension fits.
proc extended_steps {name layer shape other reach} {
    set tech [ord::get_db_tech]
    set width [[$tech findLayer $layer] getWidth]
    set spacing [[$tech findLayer $layer] getSpacing]
    lassign $shape x1 y1 x2 y2
    lassign $other a1 b1 a2 b2
    set dx [expr {max($x1 - $a2, $a1 - $x2)}]
    set dy [expr {max($y1 - $b2, $b1 - $y2)}]

    # Pick the axis to run along
    set choices {}
    if {$dy >= $spacing} {
        lappend choices [list $dx x]
    }
    if {$dx >= $spacing} {
        lappend choices [list $dy y]
    }
    if {![llength $choices]} {
        return ""
    }
    set axis [lindex [lsort -integer -index 0 $choices] 0 1]
    if {$axis eq "x"} {
        set overlap [dict get [list width [expr {min($width, $a2 - $a1)}] full [expr {$a2 - $a1}] \
            beyond [expr {$a2 - $a1 + $width}]] $reach]
        if {$a1 >= $x2} {
            set x2 [expr {$a1 + $overlap}]
        } else {
            set x1 [expr {$a2 - $overlap}]
        }
    } else {
        set overlap [dict get [list width [expr {min($width, $b2 - $b1)}] full [expr {$b2 - $b1}] \
            beyond [expr {$b2 - $b1 + $width}]] $reach]
        if {$b1 >= $y2} {
            set y2 [expr {$b1 + $overlap}]
        } else {
            set y1 [expr {$b2 - $overlap}]
        }
    }

    # Grow the shape's own patch where it is one, since the checker still
    # sees the corner of a patch that another patch covers
    set steps [wire_record [[ord::get_db_block] findNet $name]]
    lassign $shape s1 t1 s2 t2
    foreach anchor [wire_anchors $steps] {
        lassign $anchor index anchor_layer px py
        set step [lindex $steps $index]
        if {[lindex $step 0] ne "rect" || $anchor_layer ne $layer} {
            continue
        }
        lassign [lrange $step 1 4] r1 q1 r2 q2
        if {[list [expr {$px + min($r1, $r2)}] [expr {$py + min($q1, $q2)}] \
                 [expr {$px + max($r1, $r2)}] [expr {$py + max($q1, $q2)}]] eq [list $s1 $t1 $s2 $t2]} {
            return [lreplace $steps $index $index \
                [list rect [expr {$x1 - $px}] [expr {$y1 - $py}] [expr {$x2 - $px}] [expr {$y2 - $py}]]]
        }
    }

    # Otherwise anchor a patch at the wire's nearest point on that layer
    set best ""
    set best_distance inf
    foreach anchor [wire_anchors $steps] {
        lassign $anchor index anchor_layer px py
        set distance [expr {max($x1 - $px, $px - $x2, 0) + max($y1 - $py, $py - $y2, 0)}]
        if {$anchor_layer eq $layer && $distance < $best_distance} {
            set best $anchor
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > [[$tech findLayer $layer] getPitch]} {
        return ""
    }
    lassign $best index - px py
    set patch [list rect [expr {$x1 - $px}] [expr {$y1 - $py}] [expr {$x2 - $px}] [expr {$y2 - $py}]]
    return [linsert $steps [expr {$index + 1}] $patch]
}

# Find the places and the markers at them
set places [candidate_places]
set boxes [check_boxes $places]
puts "trunk_corner_edits: [llength $places] signal shapes within corner spacing of a trunk shape, [llength $boxes] boxes to check"
set markers [markers_in $boxes]
set places {}
for {set index 0} {$index < [llength $boxes]} {incr index} {
    foreach marker [lindex $markers $index] {
        lassign $marker type layer - - - - nets
        set trunks [lmap net $nets {expr {[dict exists $trunk_records $net] ? $net : [continue]}}]
        set signals [lmap net $nets {expr {[dict exists $trunk_records $net] ? [continue] : $net}}]
        if {$type ne "Corner Spacing" || [llength $trunks] != 1 || [llength $signals] != 1} {
            error "trunk_corner_edits: $type on $layer between [join $nets {, }] at [lrange $marker 2 5] is not a trunk corner"
        }
        set trunk [lindex $trunks 0]
        set signal [lindex $signals 0]
        set trunk_shape [corner_shape $trunk $layer $marker]
        set signal_shape [corner_shape $signal $layer $marker]
        if {$trunk_shape eq "" || $signal_shape eq ""} {
            error "trunk_corner_edits: no shapes of $trunk and $signal at the marker [lrange $marker 2 5]"
        }
        puts [format "trunk_corner_edits: %s and %s on %s at %.3f %.3f um" $trunk $signal $layer \
            [expr {[lindex $marker 2] / double($units)}] [expr {[lindex $marker 3] / double($units)}]]

        # Try the signal's shape, then the trunk's
        set tries {}
        foreach {name shape other} [list $signal $signal_shape $trunk_shape $trunk $trunk_shape $signal_shape] {
            foreach reach {width full beyond} {
                set steps [extended_steps $name $layer $shape $other $reach]
                if {$steps ne ""} {
                    lappend tries [list $name $reach $steps]
                }
            }
        }
        lappend places [list [lindex $boxes $index] $trunk $signal $layer $tries]
    }
}

# Apply each place's next try until the checker finds no marker in its box.
# Places lie apart, so their edits are judged together.
set open_places $places
set originals [dict create]
set edits 0
for {set round 0} {[llength $open_places]} {incr round} {
    set trying {}
    foreach place $open_places {
        lassign $place box trunk signal layer tries
        if {$round >= [llength $tries]} {
            error "trunk_corner_edits: no extension mends $trunk and $signal on $layer in the box $box"
        }
        if {$round > 0} {
            lassign [lindex $tries [expr {$round - 1}]] name - steps
            wire_replay [$block findNet $name] [dict get $originals $name]
        }
        lassign [lindex $tries $round] name reach steps
        dict set originals $name [wire_record [$block findNet $name]]
        wire_replay [$block findNet $name] $steps
        lappend trying $box
    }
    set markers [markers_in $trying]
    set left {}
    for {set index 0} {$index < [llength $open_places]} {incr index} {
        set place [lindex $open_places $index]
        lassign $place box trunk signal layer tries
        lassign [lindex $tries $round] name reach
        if {[llength [lindex $markers $index]]} {
            puts "trunk_corner_edits: $name extended ($reach) leaves [llength [lindex $markers $index]] markers in the box $box"
            lappend left $place
        } else {
            puts "trunk_corner_edits: $trunk and $signal on $layer mended, $name extended ($reach)"
            incr edits
        }
    }
    set open_places $left
}

# Check that the trunks are as recorded
dict for {name steps} $trunk_records {
    set now [wire_record [$block findNet $name]]
    if {$now ne $steps} {
        puts "trunk_corner_edits: trunk $name carries an extension"
    }
}
write_db $::env(EDIT_OUTPUT)
puts "trunk_corner_edits: wrote $::env(EDIT_OUTPUT), $edits places mended"
