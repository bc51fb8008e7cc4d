# Reserved M7 tracks

# Every fourth M7 track from the die's left edge (index 3, 7, 11 and so on)
# belongs to the chip's global routing. Cover each with a routing obstruction
# over the full die height, one track wide, so that no block wire lands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
for {set index 3} {$index < $count} {incr index 4} {
    set x [expr {$origin + $index * $step}]
    odb::dbObstruction_create $block $layer \
        [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "reserved_tracks: $reserved M7 tracks obstructed, pitch [expr {4 * $step / double($dbu)}] um"
