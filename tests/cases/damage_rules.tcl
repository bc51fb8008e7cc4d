# Damaged database for the rule check

set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/clock_nets.tcl
source $project_root/scripts/padding_masters.tcl

proc fail {message} {
    puts "damage_rules: FAIL ($message)"
    exit 1
}

foreach name {ODB_FILE DAMAGED_ODB} {
    if {![info exists ::env($name)]} {
        fail "set ODB_FILE to the database and DAMAGED_ODB to the copy to write"
    }
}
set original [file normalize $::env(ODB_FILE)]
set damaged [file normalize $::env(DAMAGED_ODB)]
if {$original eq $damaged} {
    fail "DAMAGED_ODB must not be the database itself"
}
puts "damage_rules: reading $original"
if {[catch {read_db $original} message]} {
    fail "cannot read $original: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Append a straight segment to a net's wire
proc add_segment {net layer x1 y1 x2 y2} {
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
    } else {
        $encoder append $wire
    }
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

# Add an M3 segment mid-way along the longest M6 or M7 trunk segment
set best_length -1
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [lindex [clock_root $net] 0] ni {clk axi_aclk}} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm] || ([[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal])} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        continue
    }
    if {![info exists trunk]} {
        set trunk $net
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M6 M7}} {
                continue
            }
            set length [expr {max([$shape getDX], [$shape getDY])}]
            if {$length > $best_length} {
                set best_length $length
                set trunk $net
                set trunk_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set trunk_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
}
if {![info exists trunk]} {
    fail "no clock trunk in the database"
}
if {$best_length < 0} {
    lassign [[[lindex [$trunk getITerms] 0] getInst] getLocation] trunk_x trunk_y
}
set length [expr {round(1.0 * $dbu)}]
add_segment $trunk M3 $trunk_x $trunk_y $trunk_x [expr {$trunk_y + $length}]
puts "damage_rules: M3 segment on trunk [$trunk getName] at ([um $trunk_x] [um $trunk_y]), [um $length] um"

# Add an M7 segment to a signal net on the reserved track nearest the centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [[$block findTrackGrid [$tech findLayer M7]] getGridPatternX 0] origin count step
set index [expr {(($centre_x - $origin) / $step) / 4 * 4 + 3}]
set track_x [expr {$origin + $index * $step}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [lindex [clock_root $net] 0] in {clk axi_aclk}} {
        continue
    }
    if {![info exists signal]} {
        set signal $net
    }
    if {[$net getWire] ne "NULL"} {
        set signal $net
        break
    }
}
if {![info exists signal]} {
    fail "no signal net in the database"
}
add_segment $signal M7 $track_x $centre_y $track_x [expr {$centre_y + $length}]
puts "damage_rules: M7 segment on net [$signal getName], reserved track $index at x = [um $track_x] um"

# Move a flop right against an unpadded logic cell. The fill and decap
# between them shift left by the flop's width to keep the row legal.
foreach name [padding_masters] {
    set listed($name) 1
}
proc is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL"
                  && ([$master findMTerm Q] ne "NULL" || [$master findMTerm QN] ne "NULL")}]
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {row_y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
        lassign [lindex $cells $index] x1 x2 flop
        set master [$flop getMaster]
        if {![info exists listed([$master getName])] || ![is_flop $master] || [$flop getPlacementStatus] ne "PLACED"} {
            continue
        }
        set spacers {}
        set next [expr {$index + 1}]
        while {$next < [llength $cells]
               && [[[lindex $cells $next 2] getMaster] getType] eq "CORE_SPACER"
               && [[lindex $cells $next 2] getPlacementStatus] eq "PLACED"} {
            lappend spacers [lindex $cells $next 2]
            incr next
        }
        if {$next == [llength $cells]} {
            continue
        }
        lassign [lindex $cells $next] neighbour_x1 neighbour_x2 neighbour
        set gap [expr {$neighbour_x1 - $x2}]
        if {$gap < $site_width || [[$neighbour getMaster] getType] ne "CORE"
            || [info exists listed([[$neighbour getMaster] getName])]} {
            continue
        }
        set width [expr {$x2 - $x1}]
        foreach spacer $spacers {
            lassign [$spacer getLocation] spacer_x spacer_y
            $spacer setLocation [expr {$spacer_x - $width}] $spacer_y
        }
        $flop setLocation [expr {$neighbour_x1 - $width}] $row_y
        set moved $flop
        break
    }
    if {[info exists moved]} {
        break
    }
}
if {![info exists moved]} {
    fail "no flop with room to move against a logic cell"
}
puts "damage_rules: flop [$moved getName] moved [um $gap] um right against [$neighbour getName],\
    [llength $spacers] spacer cells moved left"

puts "damage_rules: writing $damaged"
write_db $damaged

# Run the check on both databases
proc run_check {odb} {
    set ::env(ODB_FILE) $odb
    set counts [dict create]
    set pipe [open "|openroad -exit -no_splash $::project_root/scripts/rule_check.tcl 2>@1" r]
    while {[gets $pipe line] >= 0} {
        puts "  | $line"
        if {[regexp {^rule_check: trunk segments off M6 and M7: (\d+)} $line -> number]} {
            dict set counts a $number
        } elseif {[regexp {^rule_check: trunk nets without routed wire: (\d+)} $line -> number]} {
            dict set counts unrouted $number
        } elseif {[regexp {^rule_check: block shapes on reserved M7 tracks: (\d+)} $line -> number]} {
            dict set counts b $number
        } elseif {[regexp {^rule_check: listed cells without padding: (\d+)} $line -> number]} {
            dict set counts c $number
        }
    }
    set status 0
    if {[catch {close $pipe}]} {
        lassign $::errorCode kind pid code
        set status [expr {$kind eq "CHILDSTATUS" ? $code : -1}]
    }
    dict set counts status $status
    return $counts
}
puts "damage_rules: rule check on the database"
set before [run_check $original]
puts "damage_rules: rule check on the damaged copy"
set after [run_check $damaged]

# Compare the counts
set problems {}
puts [format "damage_rules: %-32s %8s %8s" count before after]
foreach {key title} {a "trunk segments off M6 and M7" b "shapes on reserved M7 tracks" c "cells without padding"
                     unrouted "unrouted trunk nets" status "exit status"} {
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : "--"}]
    set new [expr {[dict exists $after $key] ? [dict get $after $key] : "--"}]
    puts [format "damage_rules: %-32s %8s %8s" $title $old $new]
    if {$key in {a b c} && (![string is integer -strict $old] || ![string is integer -strict $new] || $new < $old + 1)} {
        lappend problems "$title did not grow"
    }
}
if {[dict get $after status] != 1} {
    lappend problems "the check on the damaged copy exited with [dict get $after status], not 1"
}
if {[llength $problems]} {
    fail [join $problems {, }]
}
puts "damage_rules: PASS (the check fails on the damaged copy and each count grew)"
