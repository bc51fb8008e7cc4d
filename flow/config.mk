# Flow settings for defect_screen

export DESIGN_NAME = defect_screen
export DESIGN_NICKNAME = defect_screen
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR = $(PROJECT_ROOT)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages: LVT gives the flops, SLVT is allowed. The RVT buffer
# library is read only for the port driver of the constraints.
export ASAP7_USE_VT = LVT SLVT
DRIVER_LIB_SLOW = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(DRIVER_LIB_SLOW)

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(DRIVER_LIB_FAST)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_PDN_TCL = $(FLOW_DIR)/reserved_tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl
# Stitch the scan chains by the global placement, ahead of repair_design so
# that the chain nets get buffered with the rest
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# Later stages legalize again and need the same padding
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/padding.tcl

# Clock tree. Timing repair moves into POST_CTS_TCL, after the constraints
# are read again, because the stock step repairs against port budgets that
# count from the ideal clock edge.
# The tree is built of one buffer, BUFx16f in SLVT. SLVT is the fastest
# flavour and holds the insertion under 350 ps at SS with the trunks on M6
# and M7. A single size gives every level of the tree the same delay, so
# the branches stay balanced at both corners.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 10

# Repair setup to 25 ps of slack. The flow's parasitic estimates put the
# clk tree about 30 ps later than extraction does, which flatters the paths
# from axi_aclk into clk by as much (run route-1).
export SETUP_SLACK_MARGIN = 25

# Repair slew and capacitance to 80% of their limits, because the clock
# gate copies and the scan ports gain their wires after the placement
# repair (run route-1: 19 pins over at SS)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock trunks on M6 and M7, leaf nets on the signal layers. The global
# router gives the clock layer range only to clock nets that reach no
# register, which are the trunks.
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# The trunks are routed alone after the global route (make trunks) and
# held as special wiring through the detailed route of the other nets
export TRUNK_RECORDS ?= $(PROJECT_ROOT)/build/trunk_passes/trunks.records
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_drt.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_drt.tcl

# Sign-off parasitics for the power straps
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
