# Reserved M7 tracks in the abstract

# Stop with exit 2 when the check cannot be completed, since 1 means a miss
proc stop {message} {
    puts "lef_tracks: FAIL ($message)"
    exit 2
}

foreach name {ODB_FILE LEF_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        stop "set $name to a readable file"
    }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
puts "lef_tracks: reading $::env(LEF_FILE)"

# Collect the M7 obstructions of the macro
set file [open $::env(LEF_FILE)]
set in_obs 0
set layer ""
set obstructions {}
set number 0
while {[gets $file line] >= 0} {
    incr number
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obs 1
        continue
    }
    if {!$in_obs} {
        continue
    }
    if {$words eq "END"} {
        set in_obs 0
    } elseif {[regexp {^LAYER (\S+) ;$} $words -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x1 y1 x2 y2]} {
        if {$layer eq "M7"} {
            lappend obstructions [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        }
    } else {
        stop "line $number of the obstructions is not understood: $words"
    }
}
close $file
puts "lef_tracks: [llength $obstructions] M7 obstruction rectangles"

# Count the reserved tracks that no M7 obstruction comes near
set reserved 0
set free 0
set blocked {}
for {set index 3} {$index < $count} {incr index 4} {
    incr reserved
    set x [expr {$origin + $index * $step}]
    set low [expr {$x - $clearance}]
    set high [expr {$x + $clearance}]
    set open 1
    foreach rect $obstructions {
        lassign $rect x1 y1 x2 y2
        if {$x1 < $high && $x2 > $low && $y1 < [$die yMax] && $y2 > [$die yMin]} {
            set open 0
            break
        }
    }
    if {$open} {
        incr free
    } elseif {[llength $blocked] < 5} {
        lappend blocked "track $index at x = [format %.3f [expr {$x / double($dbu)}]] um"
    }
}
puts "lef_tracks: $free of $reserved reserved M7 tracks free of obstruction over the full die height"
foreach text $blocked {
    puts "  blocked: $text"
}
if {$reserved == 0} {
    stop "no reserved M7 track"
}
if {$free != $reserved} {
    puts "lef_tracks: FAIL"
    exit 1
}
puts "lef_tracks: PASS"
