# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
puts "views: $corner corner into $views"

# Read the functional constraints without the port drivers, because a
# timing model would count the clock port's driver into every arc and the
# integrator's own drivers apply on top.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Extract parasitics
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/defect_screen_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name defect_screen_$corner $views/defect_screen_$corner.lib
puts "views: wrote defect_screen_$corner.lib and .spef"

# Write the abstract and the netlist once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/defect_screen.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/defect_screen.v
    puts "views: wrote defect_screen.lef and defect_screen.v"
}
