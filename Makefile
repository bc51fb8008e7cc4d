# Build of defect_screen

FLOW_HOME ?= /opt/orfs/flow
export TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
NUM_CORES ?= 6
FLOW_VARIANT ?= base
WORK_HOME = build/flow

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and the RVT cells are read only as the port
# driver of the constraints.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# The flow's stages must run one at a time, also under make -j
ORFS_ARGS = -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS) FLOW_VARIANT=$(FLOW_VARIANT)

RESULTS = $(WORK_HOME)/results/asap7/defect_screen/$(FLOW_VARIANT)
TRUNK_DIR = build/trunk_passes

# The ECO round writes a variant of its own, which holds the final layout
ECO_VARIANT ?= eco
ORFS_ECO = $(MAKE) --no-print-directory $(ORFS_ARGS) FLOW_VARIANT=$(ECO_VARIANT)
FINAL = $(WORK_HOME)/results/asap7/defect_screen/$(ECO_VARIANT)

.PHONY: synth floorplan place ci-place floorplan-check ci-flow chain-break report-place cts grt trunks finish eco views signoff lef-tracks lef-whole-m7 trunk-alone trunk-windows trunk-landing landing-blocked trunk-passes trunk-passes-damage trunk-closeup trunk-closeup-cut scan-flush scan-break rule-check rule-damage clock-check bench bench-lanes4 early picture reset-xcheck reset-random own-checks ci ci-layout model-compare clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# Clock tree with timing repair, then global route
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

# The clock trunks routed alone on the global-route database (trunk-passes),
# gated on the join's checks and the rule check of the joined database. Their
# records go into the detailed route.
trunks: grt
	$(MAKE) --no-print-directory $(TRUNK_DIR)/trunks.records

$(TRUNK_DIR)/trunks.records: $(RESULTS)/5_1_grt.odb scripts/trunk_passes.tcl flow/trunk_stack.tcl flow/trunk_wires.tcl
	$(MAKE) --no-print-directory trunk-passes || (rm -f $@; exit 1)

# Detailed route with the trunks held, fill, final report and GDS
finish: trunks
	$(ORFS) finish

# ECO round on the routed database with extracted parasitics, then the
# corner edits and the final report of the ECO variant. A second round
# starts from that report when the first leaves a miss, because the nets it
# changed were repaired on estimates. The ECO round runs again only when the
# routed database or its script changes, and the edits when their script
# or the ECO round's database does.
eco: finish
	$(MAKE) --no-print-directory $(FINAL)/6_final.gds

$(FINAL)/6_eco.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_1 \
		ECO_INPUT=$(CURDIR)/$(RESULTS)/6_final.odb
	cp $(FINAL)/6_1_fill.odb $@

$(FINAL)/6_final.gds: $(FINAL)/6_eco.odb flow/trunk_corner_edits.tcl
	rm -f $@
	$(call corner_edits,6_edits_1,$(FINAL)/6_eco.odb)
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	$(ORFS_ECO) do-6_report
	if [ -s $(FINAL)/6_eco_left.txt ]; then \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_2 \
			ECO_INPUT=$(CURDIR)/$(FINAL)/6_final.odb && \
		$(call corner_edits,6_edits_2,$(FINAL)/6_1_fill.odb) && \
		cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc && \
		$(ORFS_ECO) do-6_report; \
	fi
	$(ORFS_ECO) do-gds

# Pin access vias and their patches beside a trunk landing, which the
# corner squares of the detailed route do not keep out, extended by rule
# until the router's checker finds no corner spacing marker there
corner_edits = $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/trunk_corner_edits.tcl RUN_LOG_NAME_STEM=$(1) \
	ECO_INPUT=$(CURDIR)/$(2) EDIT_OUTPUT=$(CURDIR)/$(FINAL)/6_1_fill.odb

# Hand-off views: abstract, timing model and parasitics of each corner,
# netlist, GDS and constraints. Each corner runs in a session of its own,
# because with both loaded the fast model gets the slow delays.
VIEWS_DIR = build/views

views: eco
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=6_views_slow \
		CORNERS=slow VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=6_views_fast \
		CORNERS=fast VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
	cp $(FINAL)/6_final.gds $(VIEWS_DIR)/defect_screen.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/

# Full build from the RTL to GDS, then the signoff command and the own
# checks of the final layout. Fails unless every one passes.
signoff: views
	RESULTS=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff.sh

# Reserved M7 tracks left open in the abstract, and the same check on a copy
# with M7 obstructed whole, which must fail
lef-tracks:
	ODB_FILE=$(FINAL)/6_final.odb LEF_FILE=$(VIEWS_DIR)/defect_screen.lef \
		openroad -exit -no_splash scripts/lef_tracks.tcl

lef-whole-m7:
	tests/cases/lef_whole_m7.sh $(FINAL)/6_final.odb $(VIEWS_DIR)/defect_screen.lef

# Global placement, then the floorplan and constraint checks on its database
ci-place:
	$(ORFS) 3_3_place_gp

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
		CHECK_ODB=3_3_place_gp.odb

ci-flow: ci-place
	$(MAKE) --no-print-directory floorplan-check

# The same check with one scan flop's SI cut after stitching, which must fail
chain-break:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/chain_break.tcl RUN_LOG_NAME_STEM=3_check_chain_break \
		CHECK_ODB=3_3_place_gp.odb

# Testbench, coverage and mutants on the RTL
SIGNOFF_CONFIG = signoff/defect_screen.toml
SIGNOFF_CORES ?= 4

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/bench

# The bench on a copy of the RTL with four lanes, one plane to a lane, which
# the design as built (two lanes) never elaborates
LANES4_DIR = build/lanes4

bench-lanes4:
	python3 scripts/lanes_variant.py --lanes 4 --out $(LANES4_DIR)
	signoff run $(SIGNOFF_CONFIG) -D design_json=$(LANES4_DIR)/design.json --only design,bench,coverage \
		-j $(SIGNOFF_CORES) --out build/signoff/bench-lanes4

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Small picture of the final layout
picture:
	PICTURE_ODB=$(FINAL)/6_final.odb PICTURE_BOXES=build/routed_boxes.txt \
		openroad -exit -no_splash scripts/layout_boxes.tcl
	mkdir -p doc/images
	python3 scripts/layout_picture.py build/routed_boxes.txt doc/images/routed.png 600

# Scan shift simulation through every chain of the final netlist, and the
# same on a copy with one chain broken, which must fail
scan-flush:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh $(FINAL)/6_final.v $(FINAL)/6_final.odb

scan-break:
	FLOW_HOME=$(FLOW_HOME) tests/cases/scan_break.sh $(FINAL)/6_final.v

# Manufacturability rule check of the final database, and the same on a
# damaged copy, which must fail
rule-check:
	ODB_FILE=$(FINAL)/6_final.odb openroad -exit -no_splash scripts/rule_check.tcl

rule-damage:
	ODB_FILE=$(FINAL)/6_final.odb DAMAGED_ODB=build/damaged.odb \
		openroad -exit -no_splash tests/cases/damage_rules.tcl

# The clock trunks routed alone on the global-route database, with every
# other signal net removed, and the rule check of that route
trunk-alone:
	GRT_ODB=$(RESULTS)/5_1_grt.odb TRUNK_ODB=build/trunk_alone.odb NUM_CORES=$(NUM_CORES) \
		openroad -exit -no_splash scripts/trunk_alone.tcl
	ODB_FILE=build/trunk_alone.odb openroad -exit -no_splash scripts/rule_check.tcl

# The same with M2 to M5 closed outside a 0.25 um window around each trunk
# pin, then the M6 landings that each window offers, the router's markers
# at the windows without one, and the rule check
trunk-windows:
	GRT_ODB=$(RESULTS)/5_1_grt.odb TRUNK_ODB=build/trunk_windows.odb TRUNK_WINDOWS=0.25 ROUTE_END_ITER=16 \
		NUM_CORES=$(NUM_CORES) openroad -exit -no_splash scripts/trunk_alone.tcl
	ODB_FILE=$(RESULTS)/5_1_grt.odb ROUTE_DRC=build/trunk_windows_drc.rpt \
		openroad -exit -no_splash scripts/trunk_windows.tcl
	ODB_FILE=build/trunk_windows.odb openroad -exit -no_splash scripts/rule_check.tcl

# Via landing of every trunk pin on the clock-tree database, by the whole
# stack from M1 to M6 (flow/trunk_stack.tcl); fails on a pin without one
trunk-landing:
	ODB_FILE=$(RESULTS)/4_cts.odb LANDING_GATE=1 openroad -exit -no_splash scripts/trunk_windows.tcl

# The landing check with a power shape laid over one pin's window on each
# layer in turn, and with the pin's cell moved under an M6 strap pair: each
# case must come out blocked at its layer
landing-blocked:
	ODB_FILE=$(RESULTS)/4_cts.odb openroad -exit -no_splash tests/cases/landing_blocked.tcl

# The trunks routed alone in passes over nets whose pin windows don't
# overlap, joined into one database, with its connection and design-rule
# checks, then the rule check
TRUNK_ENV = GRT_ODB=$(RESULTS)/5_1_grt.odb TRUNK_DIR=$(TRUNK_DIR) NUM_CORES=$(NUM_CORES)

trunk-passes:
	$(TRUNK_ENV) TRUNK_STEP=plan openroad -exit -no_splash scripts/trunk_passes.tcl
	for pass in $$(seq 0 $$(($$(cat $(TRUNK_DIR)/count.txt) - 1))); do \
		$(TRUNK_ENV) TRUNK_STEP=pass TRUNK_PASS=$$pass openroad -exit -no_splash scripts/trunk_passes.tcl \
			> $(TRUNK_DIR)/pass_$$pass.log 2>&1 || exit 1; \
		grep '^trunk_passes:' $(TRUNK_DIR)/pass_$$pass.log; \
	done
	$(TRUNK_ENV) TRUNK_STEP=retry openroad -exit -no_splash scripts/trunk_passes.tcl
	for index in $$(seq 0 $$(($$(cat $(TRUNK_DIR)/retry_count.txt) - 1))); do \
		$(TRUNK_ENV) TRUNK_STEP=pass TRUNK_PASS=retry_$$index openroad -exit -no_splash scripts/trunk_passes.tcl \
			> $(TRUNK_DIR)/pass_retry_$$index.log 2>&1 || exit 1; \
		grep '^trunk_passes:' $(TRUNK_DIR)/pass_retry_$$index.log; \
	done
	$(TRUNK_ENV) TRUNK_STEP=join TRUNK_ODB=$(TRUNK_DIR)/trunks.odb openroad -exit -no_splash scripts/trunk_passes.tcl; \
		join=$$?; ODB_FILE=$(TRUNK_DIR)/trunks.odb openroad -exit -no_splash scripts/rule_check.tcl; \
		rule=$$?; test $$join -eq 0 && test $$rule -eq 0

# Close-up picture of two trunk pins that had no landing in release 1.0,
# with their stacks, from the joined trunk route
CLOSEUP_PINS = clkbuf_4_9_0_clk_buffered/A clkbuf_4_5_0_clk_buffered/A

trunk-closeup:
	ODB_FILE=$(TRUNK_DIR)/trunks.odb CLOSEUP_PINS="$(CLOSEUP_PINS)" CLOSEUP_BOXES=$(TRUNK_DIR)/closeup.txt \
		openroad -exit -no_splash scripts/closeup.tcl
	mkdir -p doc/images
	python3 scripts/closeup.py $(TRUNK_DIR)/closeup.txt doc/images/trunk_closeup.png 300

# Close-up of a load and its buffer on one leaf net, whose windows overlap
# and are cut apart
CUT_PINS = clkload72/A clkbuf_leaf_105_clk_buffered/Y

trunk-closeup-cut:
	ODB_FILE=$(TRUNK_DIR)/trunks.odb CLOSEUP_PINS="$(CUT_PINS)" CLOSEUP_BOXES=$(TRUNK_DIR)/closeup_cut.txt \
		openroad -exit -no_splash scripts/closeup.tcl
	mkdir -p doc/images
	python3 scripts/closeup.py $(TRUNK_DIR)/closeup_cut.txt doc/images/trunk_cut_windows.png 300

# The join with one via dropped, whose connection check must fail
trunk-passes-damage:
	$(TRUNK_ENV) TRUNK_STEP=join TRUNK_DAMAGE=1 openroad -exit -no_splash scripts/trunk_passes.tcl \
		> $(TRUNK_DIR)/damage.log 2>&1; test $$? -eq 1
	grep '^trunk_passes:\|^  open' $(TRUNK_DIR)/damage.log
	grep -q '^trunk_passes: FAIL (1 trunk nets not connected)' $(TRUNK_DIR)/damage.log

# Insertion delay and skew of both clocks at each corner and mode
clock-check:
	scripts/clock_check.sh $(FINAL)/6_final.odb

# Four-state simulation of both resets on the RTL
reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

# The same stimulus from random register and memory values with several
# seeds, failing on any control output that depends on the seed
reset-random:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_random.sh

# Own checks on the placed database: SLVT share and utilization
PLACED_ODB = $(RESULTS)/3_place.odb

own-checks: reset-xcheck
	@test -f $(PLACED_ODB) || { echo "own-checks: $(PLACED_ODB) is not built"; exit 1; }
	ODB_FILE=$(PLACED_ODB) openroad -exit -no_splash scripts/slvt_share.tcl
	ODB_FILE=$(PLACED_ODB) openroad -exit -no_splash scripts/utilization.tcl

# Continuous integration: the reset check, the RTL checks and the four-lane
# bench run beside the flow through global placement, and the floorplan
# check and the early sign-off run then read its database side by side
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target reset-xcheck bench bench-lanes4 ci-layout

ci-layout: ci-place
	$(MAKE) --no-print-directory -j 2 --output-sync=target floorplan-check early

# Timing model of each corner against the block's own timing on the final
# database, with the parasitics and constraints of the views, one session
# per corner as for the views
model-compare:
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/model_compare.tcl RUN_LOG_NAME_STEM=6_model_compare_slow \
		CORNERS=slow VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/model_compare.tcl RUN_LOG_NAME_STEM=6_model_compare_fast \
		CORNERS=fast VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)

clean:
	rm -rf $(foreach variant,$(FLOW_VARIANT) $(ECO_VARIANT), \
		$(WORK_HOME)/results/asap7/defect_screen/$(variant) \
		$(WORK_HOME)/logs/asap7/defect_screen/$(variant) \
		$(WORK_HOME)/reports/asap7/defect_screen/$(variant) \
		$(WORK_HOME)/objects/asap7/defect_screen/$(variant))
