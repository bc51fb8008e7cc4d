# Pin placement by edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Tracks of a layer in one direction, as {offset pitch} in um
proc layer_tracks {layer_name axis} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        set pattern [$grid getGridPatternX 0]
    } else {
        set pattern [$grid getGridPatternY 0]
    }
    lassign $pattern origin count step
    return [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}

# Spread pins evenly over a stretch of one edge, each on a track
proc spread_pins {names edge layer low high} {
    if {![llength $names]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    lassign [layer_tracks $layer $axis] offset pitch
    set step [expr {($high - $low) / [llength $names]}]
    if {$step < 2 * $pitch} {
        error "pins: [llength $names] pins do not fit on the $edge edge between $low and $high um"
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set length 0.192
    set position [expr {$low + $step / 2}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
            east  { set location [list [expr {$die_right - $length / 2}] $track]; set size [list $length $width] }
            north { set location [list $track [expr {$die_top - $length / 2}]]; set size [list $width $length] }
            south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
    }
    puts "pins: [llength $names] on the $edge edge, $layer, [format %.2f $low] to [format %.2f $high] um"
}

# Fail bitmap on the west edge, over the ingest strip
spread_pins [port_names fail_*] west M4 [expr {$core_bottom + 2}] [expr {$core_top - 2}]

# Sequencer links on the east edge, above the remap macro in the south-east corner
set remap_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set remap_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
}
spread_pins [port_names {rec_* page_count_* sweep_*}] east M4 \
    [expr {$core_bottom + $remap_height + 4}] [expr {$core_top - 2}]

# AXI on the north edge, either side of the clock entry
set middle [expr {($core_left + $core_right) / 2}]
set axi_names [port_names s_axi_*]
set half [expr {[llength $axi_names] / 2}]
set quarter [expr {($core_right - $core_left) / 4}]
spread_pins [lrange $axi_names 0 [expr {$half - 1}]] north M5 [expr {$middle - $quarter}] [expr {$middle - 6}]
spread_pins [lrange $axi_names $half end] north M5 [expr {$middle + 6}] [expr {$middle + $quarter}]
spread_pins {rst_n axi_aresetn} north M5 [expr {$middle - 5}] [expr {$middle - 3}]

# Put the clocks on M7 at the middle of the north edge. Each sits on a free
# track, because every fourth M7 track (index 3, 7, 11 and so on from the
# die's left edge) is reserved for the chip's routing.
lassign [layer_tracks M7 x] offset pitch
set index [expr {round(($middle - $offset) / $pitch)}]
foreach clock {clk axi_aclk} {
    while {$index % 4 == 3} {
        incr index
    }
    set x [expr {$offset + $index * $pitch}]
    place_pin -pin_name $clock -layer M7 -location [list $x [expr {$die_top - 0.1}]] -pin_size {0.032 0.2}
    puts "pins: $clock on M7 track $index at x [format %.3f $x] um"
    incr index 8
}

# Scan on the south edge, under the ingest strip where no macro stands
spread_pins [port_names scan_*] south M5 [expr {$core_left + 1}] [expr {$core_left + 13}]
