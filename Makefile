# Carpinus-NMS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
LANES ?= 6
NUM_THREADS ?= 8

include tools/tools.mk

RTL_FILES := $(shell cat rtl/files.f)

# The layout is built and closed with the 1.6 GHz grade's functional constraints. Its
# reports are made for one grade at a time, and GRADE=1375 times the same layout with
# the 1.375 GHz grade's. The views and the sign-off cover both grades. Scan shift is
# the same in both grades.
GRADES = 1600 1375
GRADE ?= 1600
LAYOUT_SDC := constraints/carpinus_nms_1600_func.sdc
SHIFT_SDC := constraints/carpinus_nms_shift.sdc
FUNC_SDC := $(if $(filter 1600,$(GRADE)),$(LAYOUT_SDC),$(if $(filter 1375,$(GRADE)),constraints/carpinus_nms_func.sdc,$(error GRADE is 1600 or 1375)))
CONSTRAINTS := constraints/carpinus_nms_func.sdc $(LAYOUT_SDC) $(SHIFT_SDC) flow/carpinus_nms.sdc
SIGNOFF_CONFIG_1600 = signoff/carpinus_nms_1600.toml
SIGNOFF_CONFIG_1375 = signoff/carpinus_nms.toml
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/carpinus_nms.v
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOW_DIR = $(abspath $(BUILD))/flow
# Another flow variant, given on the command line, names a layout of its own
# (metal_eco, the metal-only change), whose views and reports the same rules make.
FLOW_VARIANT ?= base
RESULTS = $(FLOW_DIR)/results/asap7/carpinus_nms/$(FLOW_VARIANT)
REPORTS = $(FLOW_DIR)/reports/asap7/carpinus_nms/$(FLOW_VARIANT)
LOGS = $(FLOW_DIR)/logs/asap7/carpinus_nms/$(FLOW_VARIANT)
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.def
PLACED_DEF = $(RESULTS)/3_place.def
PLACED_NETLIST = $(RESULTS)/3_place.v
CTS_DEF = $(RESULTS)/4_cts.def
ROUTED_DEF = $(RESULTS)/5_2_route.def
ROUTED_NETLIST = $(RESULTS)/5_2_route.v
FINAL_GDS = $(RESULTS)/6_final.gds
FINAL_DEF = $(RESULTS)/6_final.def
SCAN_CHAINS = $(abspath $(BUILD))/scan_chains.tsv
FLOW_REPORT = $(abspath $(BUILD))/flow_checks_$(GRADE).rpt
PICTURE = $(abspath $(BUILD))/layout.png
PLACEMENT_PICTURE = runs/placement.png

# the triage tables and the spare report, copied into runs/ by make update-tables
TABLES_DIR = $(abspath $(BUILD))/tables
RUN_TABLES = triage.rst triage_1375.rst spares.rst

# the stock flow with this design's settings
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_THREADS) \
	FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) SCAN_CHAIN_FILE=$(SCAN_CHAINS) \
	FUNC_SDC=$(abspath $(LAYOUT_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) $(FLOW_TOOL_VARS)
FLOW_SKIP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
TIMED = /usr/bin/time -f "%e s, %M kB peak"

.PHONY: synth floorplan place cts route final ci-flow check-flow picture early check-floorplan equiv equiv-place equiv-synth clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_NETLIST)
cts: $(CTS_DEF)
route: $(ROUTED_DEF)
final: $(FINAL_GDS)

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) rtl/files.f tools/synth.tcl $(LAYOUT_SDC)
	mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) rtl/files.f $(LAYOUT_SDC) $(SYNTH_DIR) $(LANES) \
		$(PLATFORM_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# floorplan: geometry from the netlist, then the flow's floorplan stages
$(FLOORPLAN_DIR)/geometry.tcl: $(SYNTH_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --platform $(PLATFORM_DIR) $(FLOORPLAN_ARGS) \
		--out $(FLOORPLAN_DIR)

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/geometry.tcl $(CONSTRAINTS) flow/config.mk \
		flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/route.tcl
	$(ORFS) clean_synth clean_floorplan clean_place
	$(TIMED) $(ORFS) synth
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl

# placement: global, scan stitching, repair and detailed
$(PLACED_DEF): $(FLOORPLAN_DEF) flow/port_registers.tcl flow/global_place_post.tcl flow/spares.tcl \
		flow/scan_stitch.tcl
	$(ORFS) clean_place
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-place
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl

# placed netlist for the equivalence check
$(PLACED_NETLIST): $(PLACED_DEF) flow/write_netlist.tcl
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_NETLIST=$@ $(RUN_LAYOUT) flow/write_netlist.tcl

# clock tree, scan chains put in tree order, then timing repair against the built tree.
# The chain file then matches the netlist of this stage onwards, not the placed one.
$(CTS_DEF): $(PLACED_DEF) flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl
	$(ORFS) clean_cts
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-cts
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl
	STAGE_ODB=$(RESULTS)/4_cts.odb STAGE_NETLIST=$(RESULTS)/4_cts.v $(RUN_LAYOUT) flow/write_netlist.tcl

# Route globally and in detail, and keep the router's database as 5_2_drt.odb.
# The timing ECO below writes 5_2_route.odb, which every later stage reads.
ROUTER_ODB = $(RESULTS)/5_2_drt.odb
ECO_REPORT = $(REPORTS)/5_2_eco.rpt

$(ROUTER_ODB): $(CTS_DEF)
	$(ORFS) clean_route
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-5_1_grt
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# timing ECO on the router's database, then its DEF and netlist
define run_eco
	rm -f $(RESULTS)/5_2_route.odb $(ROUTED_DEF) $(ROUTED_NETLIST) $(ECO_REPORT) $(REPORTS)/5_2_eco_drc.rpt
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
		ECO_START_ODB=$(ROUTER_ODB) ECO_REPORT=$(ECO_REPORT)
	STAGE_ODB=$(RESULTS)/5_2_route.odb STAGE_DEF=$(ROUTED_DEF) $(WRITE_DEF) flow/write_def.tcl
	STAGE_ODB=$(RESULTS)/5_2_route.odb STAGE_NETLIST=$(ROUTED_NETLIST) $(RUN_LAYOUT) flow/write_netlist.tcl
endef

$(ROUTED_DEF): $(ROUTER_ODB) flow/eco.tcl flow/route.tcl $(LAYOUT_SDC) $(SHIFT_SDC)
	$(run_eco)

# Run the ECO again on the router's database, which is remade only if an earlier stage changed.
.PHONY: eco

eco: $(ROUTER_ODB)
	$(run_eco)

# filler cells, metal fill, final report and the merged GDS
$(FINAL_GDS): $(ROUTED_DEF)
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-finish
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-gds

# the flow's own checks on the routed design with the grade's constraints, one session a mode
$(FLOW_REPORT): $(ROUTED_DEF) flow/flow_checks.tcl $(CONSTRAINTS)
	for mode in func shift; do \
		$(ORFS) $(FLOW_SKIP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/flow_checks.tcl FUNC_SDC=$(abspath $(FUNC_SDC)) \
			RUN_LOG_NAME_STEM=flow_checks_$(GRADE)_$$mode FLOW_MODE=$$mode FLOW_REPORT=$(basename $@)_$$mode.rpt \
			|| exit 1; \
	done
	cat $(basename $@)_func.rpt $(basename $@)_shift.rpt > $@

check-flow: $(FLOW_REPORT)
	@echo "check flow: grade $(GRADE), $(FUNC_SDC)"
	python3 scripts/check_flow.py --report $(FLOW_REPORT) \
		--logs $(LOGS)/flow_checks_$(GRADE)_func.log $(LOGS)/flow_checks_$(GRADE)_shift.log \
		--drc $(REPORTS)/5_2_eco_drc.rpt --route-log $(LOGS)/5_2_eco.log \
		--global-route $(LOGS)/5_1_grt.log --pending signoff/pending

ci-flow: check-flow

# pictures of the latest layout: the wiring with macros shown, and the placement by unit
picture:
	layout=$$(ls -t $(ROUTED_DEF) $(CTS_DEF) $(PLACED_DEF) 2>/dev/null | head -1); \
	LAYOUT_DEF=$$layout PICTURE=$(PICTURE) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl && \
	python3 flow/placement.py --def $$layout --platform $(PLATFORM_DIR) --out $(PLACEMENT_PICTURE)

# congestion map of global routing, from its route guides and the clock-tree layout
.PHONY: congestion-map

congestion-map:
	mkdir -p $(BUILD)
	python3 flow/congestion_map.py --guide $(RESULTS)/route.guide --def $(CTS_DEF) \
		--platform $(PLATFORM_DIR) --route-settings flow/route.tcl --out $(BUILD)/congestion.png

# Check the constraints and taps before routing, in both grades. The two runs go
# side by side, because each spends about five minutes in timer sessions of under
# 2 GB, and one after the other they would add those minutes to CI.
EARLY_OUT = $(BUILD)/signoff/early

early: $(PLACED_DEF)
	mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG_1375) --early $(PLACED_DEF) -D build=$(BUILD) --out $(EARLY_OUT)_1375 \
		> $(EARLY_OUT)_1375.log 2>&1 & \
	signoff run $(SIGNOFF_CONFIG_1600) --early $(PLACED_DEF) -D build=$(BUILD) --out $(EARLY_OUT)_1600; \
	status=$$?; wait $$! || status=1; \
	cat $(EARLY_OUT)_1375.log; exit $$status

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --platform $(PLATFORM_DIR) \
		--geometry $(FLOORPLAN_DIR)/geometry.txt --config flow/config.mk --route flow/route.tcl

# equivalence with the RTL, scan shift held off
EQUIV_DIR = $(abspath $(BUILD))/equiv

equiv-synth: $(SYNTH_NETLIST)
	$(TIMED) $(CHECK_EQUIVALENCE) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages \
		--work $(EQUIV_DIR)/synth 2>&1 | tee $(EQUIV_DIR)-synth.log

equiv-place: $(PLACED_NETLIST)
	$(TIMED) $(CHECK_EQUIVALENCE) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages \
		--work $(EQUIV_DIR)/place 2>&1 | tee $(EQUIV_DIR)-place.log

# the last netlist of the flow
equiv: $(ROUTED_DEF)
	$(TIMED) $(CHECK_EQUIVALENCE) --netlist $(ROUTED_NETLIST) --stages $(SYNTH_DIR)/stages \
		--work $(EQUIV_DIR)/route 2>&1 | tee $(EQUIV_DIR)-route.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/flow

# the project's own checks
SIM_MODELS = sim/asap7_cells.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv
CHECK_DIR = $(abspath $(BUILD))/checks

.PHONY: checks xcheck gated-share slvt-share spare-report

checks: xcheck gated-share slvt-share check-floorplan

# control outputs known after a reset of minimum length from X
xcheck: $(RTL_FILES) $(SIM_MODELS) tb/xcheck_tb.sv
	mkdir -p $(CHECK_DIR)
	$(SIMULATE_XCHECK) 2>&1 | tee $(CHECK_DIR)/xcheck.log
	grep -qx "XCHECK PASS" $(CHECK_DIR)/xcheck.log

gated-share: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	python3 scripts/gated_share.py $(SYNTH_NETLIST)
	python3 scripts/gated_share.py $(PLACED_NETLIST)

# The limit holds on the final netlist, which has the tree, every repair and the ECO.
slvt-share: $(SYNTH_NETLIST) $(FINAL_GDS)
	python3 scripts/slvt_share.py $(SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(RESULTS)/6_final.v

# Spare cells against their mix, ties, chain links, halos and distance limits, on the
# final layout, or on the routed one in CI, which stops before fill. The distance
# limits are the plan's aims, so their misses are listed and do not fail the report
# unless SPARE_DISTANCE_LIMITS=fail.
SPARE_REPORT_OUTPUT ?= $(TABLES_DIR)/spares.rst
SPARE_DISTANCE_LIMITS ?= report
spare_report = python3 scripts/spare_report.py --def $(1) --platform $(PLATFORM_DIR) --chains $(SCAN_CHAINS) \
	--distance-limits $(SPARE_DISTANCE_LIMITS) --rst $(2)

.PHONY: spare-report-routed port-register-report

# distance of the box_in_ and obj_out_ port registers from their pins, by port class
port-register-report: $(FINAL_GDS) flow/port_register_report.tcl flow/port_registers.tcl
	$(ORFS) $(FLOW_SKIP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/port_register_report.tcl RUN_LOG_NAME_STEM=port_register_report


spare-report: $(FINAL_GDS)
	mkdir -p $(TABLES_DIR)
	$(call spare_report,$(FINAL_DEF),$(SPARE_REPORT_OUTPUT))

spare-report-routed: $(ROUTED_DEF)
	mkdir -p $(BUILD)
	$(call spare_report,$(ROUTED_DEF),$(BUILD)/spares_routed.rst)

# reference model, its width proofs, and the committed cases against their generator
.PHONY: model bench ci

model:
	python3 model/test_model.py
	python3 model/check_widths.py
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --output $(BUILD)/cases
	diff -r -x README.rst tests/cases $(BUILD)/cases

# The testbench on the RTL in both grades, with coverage (from RTL freeze) and mutants
# in the first. Both run the same RTL, so the second runs the testbench alone.
bench:
	signoff run $(SIGNOFF_CONFIG_1600) --only lock,design,bench,coverage,mutants -j 4 \
		--out $(BUILD)/signoff/bench_1600
	signoff run $(SIGNOFF_CONFIG_1375) --only lock,design,bench -j 4 \
		--out $(BUILD)/signoff/bench_1375

# what every landing runs
ci: model unit bench ci-flow early check-floorplan equiv scan-flush gated-share slvt-share xcheck \
	spare-report-routed

# scan shift through every chain of the routed netlist
SCAN_FLUSH_DIR = $(abspath $(BUILD))/scan_flush

.PHONY: scan-flush

# Name the routed netlist rather than the newest one. The chain file describes the
# chains as cut again at the clock tree, and the placed netlist can be written later.
scan-flush: $(ROUTED_DEF)
	python3 scripts/scan_flush.py --netlist $(ROUTED_NETLIST) \
		--chains $(SCAN_CHAINS) --platform $(PLATFORM_DIR) --work $(SCAN_FLUSH_DIR) \
		--threads $(NUM_THREADS)

# unit testbenches, each on vectors from its own generator
UNIT_DIR = $(BUILD)/unit
UNIT_THREADS ?= 4

UNIT_ASSIGN_FILES = rtl/nms_prefix_adder.sv rtl/nms_clock_gate.sv rtl/nms_sram_64x256.sv \
	rtl/nms_assign.sv sim/asap7_cells.sv sim/fakeram7_64x256.sv
UNIT_FRONT_FILES = rtl/nms_prefix_adder.sv rtl/nms_clock_gate.sv rtl/nms_sram_256x64.sv \
	rtl/nms_ingest.sv rtl/nms_band_sort.sv rtl/nms_merge8.sv sim/asap7_cells.sv sim/fakeram_256x64.sv
UNIT_LOOP_FILES = rtl/nms_prefix_adder.sv rtl/nms_iou_extent.sv rtl/nms_iou_divider.sv \
	rtl/nms_iou_lane.sv rtl/nms_clock_gate.sv rtl/nms_kept_rf.sv rtl/nms_control.sv \
	sim/asap7_cells.sv
UNIT_LANE_SHARE_FILES = rtl/nms_prefix_adder.sv rtl/nms_iou_extent.sv rtl/nms_iou_divider.sv \
	rtl/nms_iou_lane.sv rtl/nms_clock_gate.sv rtl/nms_kept_rf.sv rtl/nms_control.sv \
	rtl/nms_sram_256x64.sv rtl/nms_cost_build.sv sim/asap7_cells.sv sim/fakeram_256x64.sv
# Cost build shares lane 0 with the loop. Fewer than six lanes can leave loop
# results in flight at the 32nd keep, so five and two lanes run as well.
UNIT_LANE_SHARE_LANES = $(LANES) $(filter-out $(LANES),5 2)
UNIT_TRACK_FILES = rtl/nms_prefix_adder.sv rtl/nms_clock_gate.sv rtl/nms_sram_256x64.sv \
	rtl/nms_cost_build.sv rtl/nms_track_update.sv rtl/nms_egress.sv sim/asap7_cells.sv \
	sim/fakeram_256x64.sv

# Simulate one unit testbench on its vectors and require its last PASS or FAIL line
# to be the pass line. Arguments: name, vectors, design files, options, pass line,
# and the run's folder under the unit folder when it is not the name.
define run_unit
	@echo "unit $(or $(6),$(1)): simulating"
	$(SIMULATE_UNIT) --top nms_$(1)_tb $(4) tb/unit/nms_$(1)_tb.sv $(3) +vectors=$(2) \
		2>&1 | tee $(UNIT_DIR)/$(or $(6),$(1))/run.log
	grep -E '\<(PASS|FAIL)\>' $(UNIT_DIR)/$(or $(6),$(1))/run.log | tail -1 | grep -qx '$(5)' \
		|| { echo "unit $(or $(6),$(1)): FAIL, see $(UNIT_DIR)/$(or $(6),$(1))/run.log"; exit 1; }
	@echo "unit $(or $(6),$(1)): PASS"
endef

# Generate and run the lane sharing vectors at one lane count
define run_lane_share
	python3 tb/unit/gen_lane_share_vectors.py $(UNIT_DIR)/lane_share_$(1) --lanes $(1)
	$(call run_unit,lane_share,$(UNIT_DIR)/lane_share_$(1),$(UNIT_LANE_SHARE_FILES),-G LANES=$(1),PASS,lane_share_$(1))

endef

.PHONY: unit

unit:
	rm -rf $(UNIT_DIR)/assign $(UNIT_DIR)/front $(UNIT_DIR)/loop $(UNIT_DIR)/lane_share_* $(UNIT_DIR)/track
	mkdir -p $(UNIT_DIR)/assign $(UNIT_DIR)/front $(UNIT_DIR)/loop $(UNIT_DIR)/track
	python3 tb/unit/gen_assign_vectors.py --out $(UNIT_DIR)/assign/vectors.txt
	$(call run_unit,assign,$(UNIT_DIR)/assign/vectors.txt,$(UNIT_ASSIGN_FILES),,PASS)
	python3 tb/unit/gen_front_vectors.py $(UNIT_DIR)/front
	$(call run_unit,front,$(UNIT_DIR)/front,$(UNIT_FRONT_FILES),,PASS: .*)
	python3 tb/unit/gen_loop_vectors.py $(UNIT_DIR)/loop
	$(call run_unit,loop,$(UNIT_DIR)/loop,$(UNIT_LOOP_FILES),-G LANES=$(LANES),PASS)
	$(foreach lanes,$(UNIT_LANE_SHARE_LANES),$(call run_lane_share,$(lanes)))
	python3 tb/unit/gen_track_vectors.py --out $(UNIT_DIR)/track
	$(call run_unit,track,$(UNIT_DIR)/track/track_vectors.txt,$(UNIT_TRACK_FILES),,TRACK PASS)

# Run a script of flow/ in the flow's setting on the final database, with the grade's
# functional constraints. Arguments: script, log name, further variables.
flow_session = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2) \
	VIEWS_DIR=$(VIEWS_DIR) GRADE_VIEWS_DIR=$(GRADE_VIEWS_DIR) GRADE=$(GRADE) FUNC_SDC=$(abspath $(FUNC_SDC)) $(3)

# Load one corner's Liberty alone, SS or FF.
corner_vars = CORNERS=$(if $(filter FF,$(1)),fast,slow) VIEW_CORNER=$(1)

# Hand-off views. The layout's own views are written once. Each grade has its own
# timing models and mode constraints, those of 1.375 GHz beside the layout's views
# as in release 2.0, and those of 1.6 GHz in a folder of their own.
VIEWS_DIR = $(abspath $(BUILD))/views
VIEWS_1600 = $(VIEWS_DIR)/1600
VIEWS_1375 = $(VIEWS_DIR)
GRADE_VIEWS_DIR = $(VIEWS_$(GRADE))
VIEW_CORNERS = SS FF
LAYOUT_VIEWS = $(addprefix $(VIEWS_DIR)/carpinus_nms,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))
GRADE_VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),carpinus_nms_$(corner).lib) carpinus_nms_func.sdc carpinus_nms_shift.sdc
GRADE_VIEWS = $(addprefix $(GRADE_VIEWS_DIR)/,$(GRADE_VIEW_FILES))

.PHONY: views grade-views clock-report rf-report

# Build the grades one after the other, each in a make of its own with its constraints.
views: $(LAYOUT_VIEWS)
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory grade-views GRADE=$$grade || exit 1; \
	done
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(RESULTS)/6_final.def \
		$(foreach grade,$(GRADES),--grade $(grade) $(VIEWS_$(grade)))

grade-views: $(GRADE_VIEWS)

$(VIEWS_DIR)/carpinus_nms.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/carpinus_nms.v: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.v $@

$(VIEWS_DIR)/carpinus_nms.lef: $(FINAL_GDS) flow/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	$(call flow_session,abstract,abstract)
	$(RESTAMP_VIEW) $@

# wires of one corner, for both grades
$(VIEWS_DIR)/carpinus_nms_%.spef: $(FINAL_GDS) flow/extract.tcl
	mkdir -p $(VIEWS_DIR)
	$(call flow_session,extract,extract_$*,$(call corner_vars,$*))

# timing model of the grade at one corner, in a session of its own
$(GRADE_VIEWS_DIR)/carpinus_nms_%.lib: $(VIEWS_DIR)/carpinus_nms_%.spef flow/views.tcl \
		flow/carpinus_nms_model.sdc $(FUNC_SDC)
	mkdir -p $(GRADE_VIEWS_DIR)
	$(call flow_session,views,views_$(GRADE)_$*,$(call corner_vars,$*))
	$(RESTAMP_VIEW) $@

# each mode's constraints of the grade, resolved against the tree at SS
$(GRADE_VIEWS_DIR)/carpinus_nms_func.sdc: $(FUNC_SDC)
$(GRADE_VIEWS_DIR)/carpinus_nms_shift.sdc: $(SHIFT_SDC)
$(GRADE_VIEWS_DIR)/carpinus_nms_%.sdc: $(VIEWS_DIR)/carpinus_nms_SS.spef flow/mode_sdc.tcl
	mkdir -p $(GRADE_VIEWS_DIR)
	$(call flow_session,mode_sdc,mode_sdc_$(GRADE)_$*,$(call corner_vars,SS) FLOW_MODE=$*)
	$(RESTAMP_VIEW) $@

# clock tree and port-register skew in the grade, one session a corner
clock-report: $(VIEWS_DIR)/carpinus_nms_SS.spef $(VIEWS_DIR)/carpinus_nms_FF.spef flow/clock_report.tcl
	$(call flow_session,clock_report,clock_report_$(GRADE)_SS,$(call corner_vars,SS))
	$(call flow_session,clock_report,clock_report_$(GRADE)_FF,$(call corner_vars,FF))

# register file placement and read paths in the grade at SS
rf-report: $(VIEWS_DIR)/carpinus_nms_SS.spef flow/rf_report.tcl
	$(call flow_session,rf_report,rf_report_$(GRADE)_SS,$(call corner_vars,SS))

# Report every endpoint's worst path, one session a mode and corner, and group
# them into the triage table by unit and path class. TRIAGE_STAGE=3_place or 4_cts
# triages an earlier stage of the layout, with wires estimated from its placement.
TRIAGE_STAGE ?= 6_final
TRIAGE_OUTPUT ?= $(TABLES_DIR)/triage$(if $(filter 1375,$(GRADE)),_1375).rst
TRIAGE_DIR = $(abspath $(BUILD))/triage/$(GRADE)/$(TRIAGE_STAGE)
TRIAGE_LAYOUT = $(if $(filter 6_final,$(TRIAGE_STAGE)),$(VIEWS_DIR)/carpinus_nms_SS.spef \
	$(VIEWS_DIR)/carpinus_nms_FF.spef,$(if $(filter 4_cts,$(TRIAGE_STAGE)),$(CTS_DEF),$(PLACED_DEF)))
triage_session = $(call flow_session,triage_paths,triage_$(GRADE)_$(1)_$(2),$(call corner_vars,$(2)) \
	FLOW_MODE=$(1) TRIAGE_STAGE=$(TRIAGE_STAGE) TRIAGE_REPORT=$(TRIAGE_DIR)/paths_$(1)_$(2).rpt)

.PHONY: triage

triage: $(TRIAGE_LAYOUT) flow/triage_paths.tcl scripts/timing_triage.py $(CONSTRAINTS)
	rm -rf $(TRIAGE_DIR)
	mkdir -p $(TRIAGE_DIR) $(TABLES_DIR)
	$(call triage_session,func,SS)
	$(call triage_session,func,FF)
	$(call triage_session,shift,SS)
	$(call triage_session,shift,FF)
	python3 scripts/timing_triage.py --reports $(TRIAGE_DIR) --build $(BUILD) --stage $(TRIAGE_STAGE) \
		--output $(TRIAGE_OUTPUT)

# Rebuild to GDS and build the views, which the sign-off compares with the committed
# ones, then run the whole sign-off of each grade and the project's own checks, those
# that read the functional constraints once for each grade. Every step runs, and the
# target fails if any of them failed. A sign-off passes with SIGNOFF PASS, or with
# SIGNOFF OPEN where every miss is pending, and records its figures in
# runs/signoff.csv. RELEASE=1 runs them with the release bars instead, where nothing
# may be open, and leaves the record as it is.
SIGNOFF_OUT = $(abspath $(BUILD))/signoff/whole
SIGNOFF_FAILED = $(SIGNOFF_OUT).failed
LAYOUT_CHECKS = scan-flush xcheck gated-share slvt-share check-floorplan spare-report port-register-report
GRADE_CHECKS = check-flow clock-report rf-report triage
RELEASE ?= 0
SIGNOFF_MODE = $(if $(filter 1,$(RELEASE)),--release,--record)
SIGNOFF_VERDICTS = $(if $(filter 1,$(RELEASE)),PASS,PASS|OPEN)

# Run the whole sign-off of one grade into its own folder and log, and note a
# failed run or verdict. The two sign-offs never run at once, because each needs
# most of the machine's memory at its peak. Argument: grade.
define whole_signoff
@echo "signoff: whole sign-off of $(SIGNOFF_CONFIG_$(1)) ($(SIGNOFF_MODE)) into $(SIGNOFF_OUT)_$(1)"
$(TIMED) signoff run $(SIGNOFF_CONFIG_$(1)) -j 8 $(SIGNOFF_MODE) --out $(SIGNOFF_OUT)_$(1) \
	-D build=$(BUILD) 2>&1 | tee $(SIGNOFF_OUT)_$(1).log || echo "sign-off:$(1)" >> $(SIGNOFF_FAILED)
grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)_$(1).log | tail -1 | grep -Eq '^SIGNOFF ($(SIGNOFF_VERDICTS))' \
	|| echo "verdict:$(1)" >> $(SIGNOFF_FAILED)
endef

.PHONY: signoff update-views update-tables

signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@rm -f $(SIGNOFF_FAILED)
	@echo "signoff: make views"
	$(MAKE) --no-print-directory views || echo views >> $(SIGNOFF_FAILED)
	$(call whole_signoff,1600)
	$(call whole_signoff,1375)
	@for check in $(LAYOUT_CHECKS); do \
		echo "signoff: make $$check"; \
		$(MAKE) --no-print-directory $$check || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@for grade in $(GRADES); do \
		for check in $(GRADE_CHECKS); do \
			echo "signoff: make $$check GRADE=$$grade"; \
			$(MAKE) --no-print-directory $$check GRADE=$$grade || echo $$check:$$grade >> $(SIGNOFF_FAILED); \
		done; \
	done
	@for grade in $(GRADES); do \
		verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_OUT)_$$grade.log | tail -1); \
		echo "signoff: grade $$grade, $${verdict:-no verdict}"; \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: PASS, both sign-offs, every view and every own check"

# Copy the tables of a finished sign-off run into runs/. They are written into the
# build while the run goes on, so that each names the checkout as the run found it.
update-tables:
	for table in $(RUN_TABLES); do test -s $(TABLES_DIR)/$$table || { echo "missing table $$table"; exit 1; }; done
	cp $(addprefix $(TABLES_DIR)/,$(RUN_TABLES)) runs/

# Copy the small views into views/ after a change that moves them, the 1.6 GHz grade's
# into views/1600. They are committed as built, so that the sign-off can compare them
# with the views of the next build.
update-views: views
	mkdir -p views/1600
	cp $(VIEWS_DIR)/carpinus_nms.lef views/
	cp $(addprefix $(VIEWS_1600)/,$(GRADE_VIEW_FILES)) views/1600/
	cp $(addprefix $(VIEWS_1375)/,$(GRADE_VIEW_FILES)) views/

# Write the port arc tables of the committed models into the integration notes.
# VIEWS_RUN names the run that wrote the committed views.
VIEWS_RUN ?= A3

.PHONY: arc-table

arc-table:
	python3 scripts/arc_table.py --grade "1.375 GHz" views --grade "1.6 GHz" views/1600 \
		--run $(VIEWS_RUN) --output doc/port_arcs.rst

# metal-only change on a copy of the final layout, outside CI
include eco/metal_eco.mk
