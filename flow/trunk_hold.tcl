# Clock trunks held through a detailed route

source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/trunk_wires.tcl

namespace eval trunk_hold {
    variable records {}
}

# Records of the trunk nets' routed wires
proc trunk_hold::recorded {} {
    set recorded [dict create]
    foreach net [trunk_nets [ord::get_db_block] {clk axi_aclk}] {
        dict set recorded [$net getName] [wire_record $net]
    }
    return $recorded
}

# Hold every trunk net's recorded wire as special wiring of the net
proc trunk_hold::hold {recorded} {
    variable records
    set records $recorded
    set block [ord::get_db_block]
    set trunks [trunk_nets $block {clk axi_aclk}]
    set shapes 0
    foreach net $trunks {
        set name [$net getName]
        if {![dict exists $records $name] || ![llength [dict get $records $name]]} {
            error "trunk_hold: no recorded wire for trunk $name"
        }
        incr shapes [wire_hold $net [dict get $records $name]]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
    }

    # Clear the stored pin access of every instance. The router otherwise
    # stops with a segmentation fault when it writes the access points
    # back, on the pins of the held nets.
    set used [dict create]
    foreach inst [$block getInsts] {
        dict set used [$inst getPinAccessIdx] 1
        $inst setPinAccessIdx -1
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $used] {
                if {$index >= 0} {
                    $master clearPinAccess $index
                }
            }
        }
    }
    puts "trunk_hold: [llength $trunks] trunk nets held as $shapes special shapes, pin access cleared"
    return [llength $trunks]
}

# Write the held trunks back as ordinary wiring and check them
proc trunk_hold::release {} {
    variable records
    set block [ord::get_db_block]
    set changed 0
    set count 0
    foreach net [trunk_nets $block {clk axi_aclk}] {
        set name [$net getName]
        if {![$net isSpecial] || ![dict exists $records $name]} {
            error "trunk_hold: trunk $name is not held"
        }
        if {[$net getWire] ne "NULL"} {
            error "trunk_hold: the router wired the held trunk $name"
        }
        wire_release $net [dict get $records $name]
        if {[wire_record $net] ne [dict get $records $name]} {
            incr changed
        }
        incr count
    }
    if {$changed} {
        error "trunk_hold: $changed trunk wires differ from their records after the release"
    }
    puts "trunk_hold: $count trunk nets written back as ordinary wiring, equal to their records"
}
