# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Place the M7 straps on the middle free track between two reserved ones
# (index 1, 5, 9 and so on), at the minimum width. A VDD and VSS pair
# repeats every ten reserved-track periods.
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set period [expr {4 * $step / double($dbu)}]
set index 1
while {($origin + $index * $step) / double($dbu) - $m7_width / 2 < $core_left + $period} {
    incr index 4
}
set m7_offset [expr {($origin + $index * $step) / double($dbu) - $m7_width / 2 - $core_left}]
set m7_spacing [expr {$period - $m7_width}]
set m7_pitch [expr {10 * $period}]

# Standard cell grid, with the block pins on the M9 straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Repeat the M5 pair every 2.7 um. At 5.4 um a clock buffer at a row end
# beside a macro was 4.4 um of rail from its nearest VSS strap and dropped
# 2.0% (run route-2).
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Space the V6 and V8 cuts as the rule deck wants, wider than the defaults
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid: M5 straps over the macros' M4 rails
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -default
# Keep every strap inside the rails of the narrowest macro (8.36 um), so each gets its vias
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

puts [format "pdn: M7 straps %.3f um wide, first at %.3f um from the core edge, pitch %.2f um" \
    $m7_width $m7_offset $m7_pitch]
