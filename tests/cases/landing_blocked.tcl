# The landing check on pins known to be blocked

set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_root/flow/clock_nets.tcl
source $project_root/flow/trunk_stack.tcl

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    puts "landing_blocked: FAIL (set ODB_FILE to a readable database)"
    exit 2
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
trunk_stack::stack_setup $block

set pin ""
foreach net [trunk_nets $block {clk axi_aclk}] {
    foreach iterm [$net getITerms] {
        if {[lindex [trunk_stack::pin_stack [trunk_stack::pin_rects $iterm]] 0] eq "ok"} {
            set pin $iterm
            break
        }
    }
    if {$pin ne ""} {
        break
    }
}
if {$pin eq ""} {
    puts "landing_blocked: FAIL (no trunk pin with a landing to start from)"
    exit 2
}
set rects [trunk_stack::pin_rects $pin]
set landing [trunk_stack::pin_stack $rects]
puts "landing_blocked: [$pin getName] lands: $landing"

set failed 0
set margin [expr {round(0.25 * $dbu)}]
set box [$pin getBBox]
foreach layer {M2 M3 M4 M5 M6} {
    # A copy of the layer's shapes, with one more over the whole window
    set saved $trunk_stack::shapes($layer)
    trunk_stack::add_shape $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    set answer [lindex [trunk_stack::pin_stack $rects] 0]
    set trunk_stack::shapes($layer) $saved
    set expected [expr {$layer eq "M6" ? "M6" : $layer}]
    if {$answer eq $expected} {
        puts "landing_blocked: shape on $layer: blocked at $answer, as expected"
    } else {
        puts "landing_blocked: shape on $layer: answer $answer, expected $expected"
        set failed 1
    }
}

# Only the end-of-line rules block: M6 power over the window but for a
# hole around the M6 end of the stack's VIA56, at the wide-shape spacing,
# and a short M6 shape 0.036 um beyond the pad's right end, outside the
# minimum spacing but inside the end-to-end spacing and the keep-out. With
# the end-of-line rules switched off the pin must land through that pad.
set saved $trunk_stack::shapes(M6)
lassign [lindex $landing 1 end] vx vy
lassign $trunk_stack::via_box(VIA56,M6) g1 h1 g2 h2
set px1 [expr {$vx + $g1}]; set py1 [expr {$vy + $h1}]
set px2 [expr {$vx + $g2}]; set py2 [expr {$vy + $h2}]
set wide [trunk_stack::spacing_for M6 1000]
set far [expr {round(1.0 * $dbu)}]
set hx1 [expr {$px1 - $wide}]; set hy1 [expr {$py1 - $wide}]
set hx2 [expr {$px2 + $wide}]; set hy2 [expr {$py2 + $wide}]
set wx1 [expr {[$box xMin] - $far}]; set wy1 [expr {[$box yMin] - $far}]
set wx2 [expr {[$box xMax] + $far}]; set wy2 [expr {[$box yMax] + $far}]
trunk_stack::add_shape M6 $wx1 $wy1 $hx1 $wy2
trunk_stack::add_shape M6 $hx2 $wy1 $wx2 $wy2
trunk_stack::add_shape M6 $hx1 $wy1 $hx2 $hy1
trunk_stack::add_shape M6 $hx1 $hy2 $hx2 $wy2
set beyond [expr {round(0.036 * $dbu)}]
trunk_stack::add_shape M6 [expr {$px2 + $beyond}] $py1 [expr {$px2 + $beyond + round(0.02 * $dbu)}] $py2
set trunk_stack::end_of_line 0
set without [lindex [trunk_stack::pin_stack $rects] 0]
set trunk_stack::end_of_line 1
set with [lindex [trunk_stack::pin_stack $rects] 0]
set trunk_stack::shapes(M6) $saved
if {$without eq "ok" && $with eq "M6"} {
    puts "landing_blocked: line end beyond the VIA56 pad: lands without the end-of-line rules,\
        blocked at M6 with them, as expected"
} else {
    puts "landing_blocked: line end beyond the VIA56 pad: answer '$without' without the end-of-line rules\
        and '$with' with them, expected ok and M6"
    set failed 1
}

# Under the middle of an M6 strap pair: find the pair nearest the pin and
# move the cell by whole rows until the pin's middle is nearest the gap
set inst [$pin getInst]
lassign [$inst getLocation] x0 y0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
                lappend straps [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set straps [lsort -integer -index 0 -unique $straps]
set best ""
for {set index 0} {$index < [llength $straps] - 1} {incr index} {
    lassign [lindex $straps $index] a1 a2
    lassign [lindex $straps [expr {$index + 1}]] b1 b2
    if {$b1 - $a2 < 200} {
        set gap [expr {($a2 + $b1) / 2}]
        if {$best eq "" || abs($gap - $pin_y) < abs($best - $pin_y)} {
            set best $gap
        }
    }
}
if {$best eq ""} {
    puts "landing_blocked: FAIL (no M6 strap pair)"
    exit 2
}
set answer ""
foreach rows {0 -1 1} {
    set shift [expr {round(double($best - $pin_y) / $row_height) + $rows}]
    set y [expr {$y0 + $shift * $row_height}]
    set orient [expr {$shift % 2 == 0 ? [$inst getOrient] : [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]}]
    set moved [trunk_stack::pin_rects $pin $x0 $y $orient]
    set middle [expr {([lindex [lsort -integer -index 1 $moved] 0 1] + [lindex [lsort -integer -index 3 $moved] end 3]) / 2}]
    if {abs($middle - $best) <= 60} {
        set answer [lindex [trunk_stack::pin_stack $moved] 0]
        break
    }
}
if {$answer eq "M6"} {
    puts "landing_blocked: [$inst getName] moved under the strap pair at y [format %.3f [expr {$best / double($dbu)}]]:\
        blocked at M6, as expected"
} else {
    puts "landing_blocked: [$inst getName] under the strap pair at y [format %.3f [expr {$best / double($dbu)}]]:\
        answer '$answer', expected M6"
    set failed 1
}
if {$failed} {
    puts "landing_blocked: FAIL"
    exit 1
}
puts "landing_blocked: PASS (every known-blocked case reported)"
