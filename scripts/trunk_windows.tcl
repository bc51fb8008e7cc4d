# Landings of the trunk pins

set project_root [file dirname [file dirname [file normalize [info script]]]]
source $project_root/flow/clock_nets.tcl
source $project_root/flow/trunk_stack.tcl

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    puts "trunk_windows: FAIL (set ODB_FILE to a readable database)"
    exit 2
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[catch {trunk_stack::stack_setup $block} count]} {
    puts "trunk_windows: FAIL ($count)"
    exit 2
}
puts "trunk_windows: $count power shapes on M2 to M6"
puts "trunk_windows: rules [trunk_stack::rules_text]"

set started [clock seconds]
set pins 0
set blocked {}
set by_layer [dict create]
set nets [trunk_nets $block {clk axi_aclk}]
if {![llength $nets]} {
    puts "trunk_windows: FAIL (no trunk net)"
    exit 2
}
set cut 0
foreach net $nets {
    set boxes [trunk_stack::net_boxes $net]
    set windows [trunk_stack::net_windows $boxes]
    foreach iterm [$net getITerms] {
        incr pins
        set window [dict get $windows [$iterm getName]]
        if {$window ne [trunk_stack::grow [dict get $boxes [$iterm getName]]]} {
            incr cut
        }
        lassign [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm] 0 $window] layer stack
        if {$layer ne "ok"} {
            dict incr by_layer $layer
            set box [$iterm getBBox]
            lappend blocked [list [$iterm getName] [[[$iterm getInst] getMaster] getName] [$net getName] $layer \
                [format "(%.3f %.3f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
        }
    }
}
puts "trunk_windows: $pins trunk pins on [llength $nets] nets, $cut windows cut apart from their net's others,\
    [llength $blocked] without a landing ([expr {[clock seconds] - $started}] s)"
foreach layer {M1 M2 M3 M4 M5 M6} {
    if {[dict exists $by_layer $layer]} {
        puts "  stopped at $layer: [dict get $by_layer $layer]"
    }
}
foreach item $blocked {
    puts "  blocked [join $item { }]"
}
if {[info exists ::env(LANDING_GATE)] && [llength $blocked]} {
    puts "trunk_windows: FAIL ([llength $blocked] trunk pins without a landing)"
    exit 1
}

# With ROUTE_DRC set, sort the router's markers of a trunk route by the
# blocked pin windows that they touch
if {![info exists ::env(ROUTE_DRC)]} {
    if {[info exists ::env(LANDING_GATE)]} {
        puts "trunk_windows: PASS (every trunk pin has a landing)"
    }
    exit 0
}
if {![file readable $::env(ROUTE_DRC)]} {
    puts "trunk_windows: FAIL (cannot read $::env(ROUTE_DRC))"
    exit 2
}
set near [expr {round(0.5 * $dbu)}]
set blocked_boxes {}
foreach item $blocked {
    set box [[$block findITerm [lindex $item 0]] getBBox]
    lappend blocked_boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}] [lindex $item 0]]
}
set markers 0
set at_blocked 0
set pins_hit [dict create]
set elsewhere {}
set layers [dict create]
set channel [open $::env(ROUTE_DRC)]
while {[gets $channel line] >= 0} {
    if {![string match *bbox* $line]} {
        continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
              - x1 y1 x2 y2 layer]} {
        puts "trunk_windows: FAIL (unparsed marker line: $line)"
        exit 2
    }
    incr markers
    dict incr layers $layer
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set hit ""
    foreach box $blocked_boxes {
        lassign $box bx1 by1 bx2 by2 name
        if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
            set hit $name
            break
        }
    }
    if {$hit ne ""} {
        incr at_blocked
        dict set pins_hit $hit 1
    } else {
        lappend elsewhere [string trim $line]
    }
}
close $channel
puts "trunk_windows: $markers router markers ([join [lmap {layer count} $layers {string cat "$layer $count"}] {, }]),\
    $at_blocked of them within 0.5 um of [dict size $pins_hit] blocked pins, [llength $elsewhere] elsewhere"
foreach line [lrange $elsewhere 0 9] {
    puts "  elsewhere $line"
}
