# Power grid repair

# Extend each M7 strap that ends inside its last M7 to M8 via array, so that
# the end cut keeps its enclosure. The grid generator stops an M7 strap at
# the far edge of the last M8 strap it meets, which leaves 4 nm of M7 past
# the end cut where the rule deck wants 11 (V7.M7.EN.1).
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set extension 20
set extended 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set straps {}
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[string match via7_8* [[$box getBlockVia] getName]]} {
                    lappend vias $box
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend straps $box
            }
        }
        foreach strap $straps {
            set x1 [$strap xMin]
            set x2 [$strap xMax]
            set y1 [$strap yMin]
            set y2 [$strap yMax]
            set new_y1 $y1
            set new_y2 $y2
            foreach via $vias {
                if {[$via xMax] < $x1 || [$via xMin] > $x2} {
                    continue
                }
                if {[$via yMax] + 11 > $y2 && [$via yMax] <= $y2} {
                    set new_y2 [expr {max($new_y2, [$via yMax] + $extension)}]
                }
                if {[$via yMin] - 11 < $y1 && [$via yMin] >= $y1} {
                    set new_y1 [expr {min($new_y1, [$via yMin] - $extension)}]
                }
            }
            if {$new_y2 != $y2} {
                odb::dbSBox_create $swire $m7 $x1 $y2 $x2 $new_y2 STRIPE
                incr extended
            }
            if {$new_y1 != $y1} {
                odb::dbSBox_create $swire $m7 $x1 $new_y1 $x2 $y1 STRIPE
                incr extended
            }
        }
    }
}
puts "post_pdn: $extended M7 strap ends extended past their end cuts"
