# Scan flop replacement

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage, so
# that placement and timing see the scan flops. Chains are stitched later.
# Each SI is tied to its own QN for now. SDFH has only QN too, so the data
# path keeps its polarity, and the loop gives the shift paths their
# flop-to-flop hold check until the chains replace it.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace: the scan_en port drives no net"
}

set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
    }

    # Note the nets of the plain flop
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    # Build the scan flop under the same name
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${inst_name}_QN]
    }
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped $name
}

set total 0
dict for {name count} $swapped {
    puts "scan_replace: $count x $name"
    incr total $count
}
puts "scan_replace: $total flops replaced"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan_replace: $plain flops without a scan twin are left"
}
