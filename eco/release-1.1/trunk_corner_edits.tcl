# Corner spacing edits after the corner repair

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT)
source $::env(PROJECT_ROOT)/flow/trunk_wires.tcl
set block [ord::get_db_block]
puts "trunk_corner_edits: read $::env(ECO_INPUT)"

# The corner repair leaves two places where a signal pin's access via
# stands beside a trunk's landing, and the via's enclosure or a patch on
# it breaks the convex corner spacing of M2 or M3 (0.020 um) against the
# trunk (run route-8). A via on a pin of 0.018 um cannot move, so each
# place is mended by moving or removing a patch, in um:
# - M2: the trunk of clknet_3_7_0_clk_buffered_regs carries an area patch
#   from its clock pin's via at (155.925, 127.053) to the left, to x
#   155.902, and lane_dropped_count[7] a patch from its access via at
#   (155.871, 127.089) to the right, to x 155.894. The corners lie 0.008
#   apart along and 0.018 across. The trunk's patch goes to the right of
#   its via instead, which keeps the shape's area at the minimum of
#   0.000666 um2 with nothing on that track within 0.06, and the signal's
#   patch is dropped, since its wire already runs on to the left. The
#   corners then lie 0.026 apart along.
# - M3: net7222 leaves its pin by a via stack at (101.853, 95.535), whose
#   M3 enclosure with a patch on top ends at y 95.563, 0.018 beside the
#   trunk of clknet_leaf_13_clk_buffered, whose M3 starts at that height
#   and runs up to 95.747. The patch is extended up to 95.600, so that the
#   two run side by side at 0.018, the layer's minimum spacing, with no
#   corner facing the other. Nothing else lies on that track up to 95.700.
# Each edit names the patch as the wire record holds it: layer, point and
# offsets in database units. An edit that does not find its patch exactly
# once stops the stage, since the routed database is then not the one that
# the edit was made for.
set edits {
    {clknet_3_7_0_clk_buffered_regs M2 155925 127053 {rect -23 -9 0 9} {rect 0 -9 23 9}}
    {{lane_dropped_count\[7\]} M2 155871 127089 {rect 14 -9 23 9} {}}
    {{g_lane\[0\].u_lane/net7222} M3 101853 95535 {rect -9 14 9 28} {rect -9 14 9 65}}
}

foreach edit $edits {
    lassign $edit name layer x y old new
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trunk_corner_edits: no net $name"
    }
    set steps [wire_record $net]
    set found {}
    for {set index 0} {$index + 2 < [llength $steps]} {incr index} {
        set path [lindex $steps $index]
        set point [lindex $steps [expr {$index + 1}]]
        set rect [lindex $steps [expr {$index + 2}]]
        if {[lrange $path 0 1] eq [list path $layer] && [lindex $point 0] eq "point" \
                && [lindex $point 1] == $x && [lindex $point 2] == $y && $rect eq $old} {
            lappend found $index
        }
    }
    if {[llength $found] != 1} {
        error "trunk_corner_edits: $name has [llength $found] patches $old on $layer at $x $y, not one"
    }
    set index [lindex $found 0]
    if {$new eq ""} {
        set id [lindex [lindex $steps [expr {$index + 1}]] end]
        foreach step $steps {
            if {[lindex $step 0] eq "junction" && [lindex $step 1] == $id} {
                error "trunk_corner_edits: $name has a junction on the patch to be removed"
            }
        }
        set steps [lreplace $steps $index [expr {$index + 2}]]
    } else {
        lset steps [expr {$index + 2}] $new
    }
    wire_replay $net $steps
    if {[record_boxes [wire_record $net] 1] ne [record_boxes $steps 1]} {
        error "trunk_corner_edits: the wire of $name differs from its edited record"
    }
    puts [format "trunk_corner_edits: %s on %s at %.3f %.3f um, patch {%s} %s" $name $layer \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $old [expr {$new eq "" ? "removed" : "now {$new}"}]]
}
write_db $::env(EDIT_OUTPUT)
puts "trunk_corner_edits: wrote $::env(EDIT_OUTPUT), [llength $edits] edits"
