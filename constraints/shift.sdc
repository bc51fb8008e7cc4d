# Scan shift mode constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clocks at 100 MHz
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name axi_aclk -period 10000 -waveform {0 5000} [get_ports axi_aclk]
set_clock_uncertainty -setup 40 [get_clocks axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks axi_aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable high for shifting
set_case_analysis 1 [get_ports scan_en]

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

# Core ports have 4 ns outside the block
set core_inputs [get_ports {rst_n fail_* sweep_* rec_ready scan_en scan_in*}]
set core_outputs [get_ports {page_count_* rec_valid rec_data* scan_out*}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI ports and reset against axi_aclk
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 4000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 4000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Bound the reset pins to one shift period and drop their hold checks, as
# in functional mode, because both resets stay asynchronous at the pins and
# each meets a two-flop synchronizer first.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
