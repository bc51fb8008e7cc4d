# Trunk wire records

# Record the routed wire of a net as a list of steps that names layers,
# vias, rules and pins, so that it can be written again in another
# database of the same design. Patches are read from the raw opcodes,
# because the decoder's getRect takes C++ references, which Tcl cannot pass.
proc wire_record {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
            incr index 3
        }
    }
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set patch_index 0
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            1 {
                lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType]]
            }
            4 {
                lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            }
            5 {
                lassign [$decoder getPoint_ext] x y ext
                lappend steps [list point_ext $x $y $ext [$decoder getJunctionId]]
            }
            6 {
                set via [$decoder getVia]
                lappend steps [list via [$via getName] [$decoder getJunctionId]]
                if {![info exists ::block_via_params([$via getName])]} {
                    set ::block_via_params([$via getName]) [via_params $via]
                }
            }
            7 {
                lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            }
            8 {
                set patch [lindex $patches $patch_index]
                incr patch_index
                if {$patch eq ""} {
                    error "wire_record: [$net getName] has a patch without offsets"
                }
                lappend steps [list rect {*}$patch]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            10 {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            }
            11 {
                set rule [$decoder getRule]
                lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
            default {
                error "wire_record: [$net getName] has wire opcode $opcode, which is not recorded"
            }
        }
    }
    return $steps
}
# Parameters of a generated block via
proc via_params {via} {
    if {![$via hasParams]} {
        error "via_params: block via [$via getName] has no parameters"
    }
    set params [$via getViaParams]
    set values {}
    foreach name {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure
                  XBottomEnclosure YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin
                  XTopOffset YTopOffset XBottomOffset YBottomOffset} {
        lappend values $name [$params get$name]
    }
    foreach name {TopLayer CutLayer BottomLayer} {
        lappend values $name [[$params get$name] getName]
    }
    return $values
}
# Find a block via by name, creating it from recorded parameters if missing
proc block_via {block name} {
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    if {![info exists ::block_via_params($name)]} {
        error "block_via: no parameters recorded for $name"
    }
    set tech [ord::get_db_tech]
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    foreach {key value} $::block_via_params($name) {
        if {$key in {TopLayer CutLayer BottomLayer}} {
            set value [$tech findLayer $value]
        }
        $params set$key $value
    }
    $via setViaParams $params
    return $via
}
# Write recorded steps as the routed wire of a net
proc wire_replay {net steps} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids [dict create]
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set next [lindex $steps [expr {$index + 1}]]
        set rule ""
        if {[lindex $next 0] eq "rule"} {
            lassign $next - rule_name rule_layer
            set ndr [$block findNonDefaultRule $rule_name]
            if {$ndr eq "NULL"} {
                error "wire_replay: no rule $rule_name"
            }
            set rule [$ndr getLayerRule [$tech findLayer $rule_layer]]
        }
        switch -- [lindex $step 0] {
            path {
                lassign $step - layer type
                $encoder newPath [$tech findLayer $layer] $type {*}$rule
            }
            junction {
                lassign $step - source layer type
                if {![dict exists $ids $source]} {
                    error "wire_replay: [$net getName] joins an unknown point $source"
                }
                $encoder newPath [dict get $ids $source] $type {*}$rule
            }
            point {
                lassign $step - x y source
                dict set ids $source [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $step - x y ext source
                dict set ids $source [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $step - name source
                dict set ids $source [$encoder addVia [block_via $block $name]]
            }
            tech_via {
                lassign $step - name source
                dict set ids $source [$encoder addTechVia [$tech findVia $name]]
            }
            rect {
                $encoder addRect {*}[lrange $step 1 4]
            }
            iterm {
                lassign $step - inst mterm
                $encoder addITerm [[$block findInst $inst] findITerm $mterm]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $step 1]]
            }
            rule {
            }
        }
    }
    $encoder end
}
# Write and read wire records
proc write_records {file records} {
    set channel [open $file w]
    puts $channel [list block_vias [array get ::block_via_params]]
    dict for {name steps} $records {
        puts $channel [list net $name $steps]
    }
    close $channel
}
proc read_records {file} {
    set records [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            block_vias {
                array set ::block_via_params [lindex $line 1]
            }
            net {
                dict set records [lindex $line 1] [lindex $line 2]
            }
            default {
                error "read_records: $file has a line that is not a record: [string range $line 0 60]"
            }
        }
    }
    close $channel
    return $records
}

# Metal boxes of a recorded wire as {layer x1 y1 x2 y2 group}. The boxes of
# one via share a group number, and each segment or patch has its own. A
# point without an extension ends its segment half a width beyond it. With
# with_vias set, each via is one item {via tech_via|via NAME x y group}.
proc record_boxes {steps {with_vias 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes {}
    set group 0
    set points [dict create]
    set layer ""
    set width 0
    set last ""
    foreach step $steps {
        switch -- [lindex $step 0] {
            path {
                set layer [$tech findLayer [lindex $step 1]]
                set width [$layer getWidth]
                set last ""
            }
            junction {
                set layer [$tech findLayer [lindex $step 2]]
                set width [$layer getWidth]
                lassign [dict get $points [lindex $step 1]] x y
                set last [list $x $y [expr {$width / 2}]]
            }
            rule {
                set ndr [$block findNonDefaultRule [lindex $step 1]]
                set width [[$ndr getLayerRule $layer] getWidth]
                if {$last ne ""} {
                    lset last 2 [expr {$width / 2}]
                }
            }
            point - point_ext {
                lassign [lrange $step 1 2] x y
                set ext [expr {[lindex $step 0] eq "point_ext" ? [lindex $step 3] : $width / 2}]
                if {$last ne ""} {
                    lassign $last last_x last_y last_ext
                    set half [expr {$width / 2}]
                    if {$y == $last_y && $x != $last_x} {
                        lassign [expr {$x < $last_x ? [list $x $ext $last_x $last_ext] : [list $last_x $last_ext $x $ext]}] a ea b eb
                        lappend boxes [list [$layer getName] [expr {$a - $ea}] [expr {$y - $half}] [expr {$b + $eb}] [expr {$y + $half}] [incr group]]
                    } elseif {$x == $last_x && $y != $last_y} {
                        lassign [expr {$y < $last_y ? [list $y $ext $last_y $last_ext] : [list $last_y $last_ext $y $ext]}] a ea b eb
                        lappend boxes [list [$layer getName] [expr {$x - $half}] [expr {$a - $ea}] [expr {$x + $half}] [expr {$b + $eb}] [incr group]]
                    } elseif {$x != $last_x || $y != $last_y} {
                        error "record_boxes: diagonal segment on [$layer getName]"
                    }
                }
                set last [list $x $y $ext]
                dict set points [lindex $step end] [list $x $y]
            }
            via - tech_via {
                if {$last eq ""} {
                    error "record_boxes: a via without a point"
                }
                lassign $last x y
                if {[lindex $step 0] eq "via"} {
                    set via [block_via $block [lindex $step 1]]
                } else {
                    set via [$tech findVia [lindex $step 1]]
                }
                incr group
                if {$with_vias} {
                    lappend boxes [list via [lindex $step 0] [lindex $step 1] $x $y $group]
                } else {
                    foreach box [$via getBoxes] {
                        if {[[$box getTechLayer] getType] eq "ROUTING"} {
                            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
                        }
                    }
                }
                if {[$via getBottomLayer] eq $layer} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [$layer getWidth]
                set last [list $x $y [expr {$width / 2}]]
                dict set points [lindex $step end] [list $x $y]
            }
            rect {
                lassign $last x y
                lassign [lrange $step 1 4] x1 y1 x2 y2
                lappend boxes [list [$layer getName] [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] [incr group]]
            }
        }
    }
    return $boxes
}

# Hold a net's recorded wire as special wiring of the net, so that the
# detailed router keeps it and routes the other nets around it
proc wire_hold {net steps} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach item [record_boxes $steps 1] {
        if {[lindex $item 0] eq "via"} {
            lassign $item - kind name x y
            set via [expr {$kind eq "via" ? [block_via $block $name] : [$tech findVia $name]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $item layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        }
        incr count
    }
    $net setSpecial
    $net setWireOrdered 0
    return $count
}

# Give a held net its recorded wire back as ordinary wiring
proc wire_release {net steps} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    wire_replay $net $steps
}
