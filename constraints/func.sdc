# Functional mode constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI clock, edge-aligned with clk and timed with it
create_clock -name axi_aclk -period 2000 -waveform {0 1000} [get_ports axi_aclk]
set_clock_uncertainty -setup 40 [get_clocks axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low. The flow leaves it free (scan_en_free) so that
# the shift paths get hold repair alongside the functional ones.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros to 10% because their Liberty is a typical view only.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Fail bitmap, west edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports fail_*]
set_input_delay {*}$outside -min 0 [get_ports fail_*]

# Sweep control and record ready, east edge
set_input_delay {*}$outside -max 450 [get_ports {sweep_* rec_ready}]
set_input_delay {*}$outside -min 0 [get_ports {sweep_* rec_ready}]

# Page count and defect records, east edge
set_output_delay {*}$outside -max 450 [get_ports page_count_*]
set_output_delay {*}$outside -min 0 [get_ports page_count_*]
set_output_delay {*}$outside -max 500 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rec_valid rec_data*}]

# Scan ports carry the shift mode's 40% share of the period
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite slave on axi_aclk
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets, asynchronous at the pins
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_aresetn]

# Bound the reset pins to one period of their clock and drop their hold
# checks, because both resets are asynchronous and each meets a two-flop
# synchronizer first.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2000 -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
