# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "views: $corner corner into $views"

# Read the functional constraints without the port drivers and output
# loads. A timing model would count the clock port's driver into every arc,
# and the output load into the port nets' parasitics, while the integrator's
# own drivers and loads apply on top.
foreach command {set_driving_cell set_load} {
    rename $command ${command}_ignored
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
foreach command {set_driving_cell set_load} {
    rename $command {}
    rename ${command}_ignored $command
}

# Extract parasitics, and read them back for timing, since the extractor
# alone leaves the timer without wire parasitics
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/defect_screen_$corner.spef
read_spef $views/defect_screen_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name defect_screen_$corner $views/defect_screen_$corner.lib
puts "views: wrote defect_screen_$corner.lib and .spef"

# Write the abstract, the netlist and the pin order once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/defect_screen_bloated.lef

    # Open the reserved M7 tracks in the abstract. The bloated abstract
    # obstructs M7 over the whole block, which would keep the chip's global
    # routing off the tracks that the block leaves free for it. Each reserved
    # track gets an opening of one wire width and the M7 spacing on each side.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set m7 [[ord::get_db_tech] findLayer M7]
    lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
    set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set rects {}
    set left [$die xMin]
    for {set index 3} {$index < $count} {incr index 4} {
        set x [expr {$origin + $index * $step}]
        lappend rects [list $left [expr {$x - $clearance}]]
        set left [expr {$x + $clearance}]
    }
    lappend rects [list $left [$die xMax]]
    set in [open $views/defect_screen_bloated.lef]
    set out [open $views/defect_screen.lef w]
    set in_obs 0
    set skip 0
    set replaced 0
    while {[gets $in line] >= 0} {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [string match "LAYER *" $words]} {
            set skip [expr {$words eq "LAYER M7 ;"}]
            if {$skip} {
                puts $out $line
                foreach rect $rects {
                    lassign $rect x1 x2
                    puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] \
                        [expr {[$die yMin] / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
                }
                incr replaced
                continue
            }
        }
        if {!$skip} {
            puts $out $line
        }
    }
    close $in
    close $out
    file delete $views/defect_screen_bloated.lef
    if {$replaced != 1} {
        error "views: expected one M7 obstruction in the abstract, found $replaced"
    }
    puts "views: M7 obstruction of the abstract split into [llength $rects] pieces around the reserved tracks"
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/defect_screen.v

    # List the pins of each edge, west and east from south to north, north
    # and south from west to east
    set pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set sides [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend pins [list $edge $along [$bterm getName] $layer $x $y]
    }
    set file [open $views/defect_screen_pins.txt w]
    puts $file "# edge, order along the edge, port, layer, x and y of the pin centre in um"
    foreach edge {north east south west} {
        set order 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name layer x y
            puts $file [format "%-5s %4d %-24s %s %9.3f %9.3f" $edge $order $name $layer \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr order
        }
    }
    close $file
    puts "views: wrote defect_screen.lef, defect_screen.v and defect_screen_pins.txt"
}
