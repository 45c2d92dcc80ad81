# Track expiry ECO on the routed 1.0 layout

# The patched copy names its own files relative to the project root, so keep
# ECO_BUILD relative.
ECO_BUILD = $(BUILD)/eco1
ECO_DIR = $(abspath $(ECO_BUILD))
ECO_RESULTS = $(FLOW_DIR)/results/asap7/carpinus_nms/eco1
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/carpinus_nms/eco1
ECO_LOGS = $(FLOW_DIR)/logs/asap7/carpinus_nms/eco1
ECO_COPY = $(ECO_DIR)/design.json
ECO_SOURCES = rtl sim tb model tests design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/carpinus_nms.v
ECO_CHAINS = $(ECO_DIR)/scan_chains.tsv
ECO_ROUTED_DEF = $(ECO_RESULTS)/5_2_route.def
ECO_ROUTED_NETLIST = $(ECO_RESULTS)/5_2_route.v
ECO_FINAL_GDS = $(ECO_RESULTS)/6_final.gds
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_FLOW_REPORT = $(ECO_DIR)/flow_checks.rpt
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco1 SCAN_CHAIN_FILE=$(ECO_CHAINS)
ECO_SKIP_SYNTH = -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_SOURCE_FILES := $(RTL_FILES) rtl/files.f design.json $(shell find sim tb model tests -type f -not -name '*.pyc')

.PHONY: eco1-copy eco1-synth eco1-route eco1-final eco1-model eco1-unit eco1-bench eco1-bench-runs eco1-check-flow \
	eco1-equiv eco1-scan-flush eco1-xcheck eco1-gated-share eco1-slvt-share eco1-check-floorplan \
	eco1-views eco1-clock-report eco1-rf-report eco1-triage eco1-picture eco1-ci eco1-update-views

eco1-copy: $(ECO_COPY)
eco1-synth: $(ECO_SYNTH_NETLIST)
eco1-route: $(ECO_ROUTED_DEF)
eco1-final: $(ECO_FINAL_GDS)

# Copy the released sources, apply the patch, and point the copy's file lists,
# bench and case folder at the copy.
$(ECO_COPY): eco/eco1.patch eco/eco1.mk $(ECO_SOURCE_FILES)
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_SOURCES))
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_SOURCES) $(ECO_DIR)/
	find $(ECO_DIR) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR) < eco/eco1.patch
	sed -i 's#^rtl/#$(ECO_BUILD)/rtl/#' $(ECO_DIR)/rtl/files.f
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(ECO_BUILD)/\1/#' $(ECO_DIR)/design.json
	sed -i 's#"tests/cases/"#"$(ECO_BUILD)/tests/cases/"#' $(ECO_DIR)/tb/carpinus_nms_tb.sv
	@echo "eco1: patched copy in $(ECO_BUILD)"

# synthesis of the patched RTL, the reference of the ECO's equivalence
$(ECO_SYNTH_NETLIST): $(ECO_COPY) tools/synth.tcl constraints/carpinus_nms_func.sdc
	mkdir -p $(ECO_SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) $(ECO_BUILD)/rtl/files.f constraints/carpinus_nms_func.sdc $(ECO_SYNTH_DIR) \
		$(LANES) $(PLATFORM_DIR) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# the gate-level change on the routed 1.0 database, with the chain file updated
$(ECO_ROUTED_DEF): $(ROUTED_DEF) eco/eco1.tcl flow/route.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	$(TIMED) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_2_route \
		ECO_START_ODB=$(RESULTS)/5_2_route.odb ECO_START_SDC=$(RESULTS)/5_1_grt.sdc \
		ECO_CHAINS_IN=$(SCAN_CHAINS) ECO_CHAINS_OUT=$(ECO_CHAINS) ECO_REPORT=$(ECO_DIR)/layout.rpt
	STAGE_ODB=$(ECO_RESULTS)/5_2_route.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl
	STAGE_ODB=$(ECO_RESULTS)/5_2_route.odb STAGE_NETLIST=$(ECO_ROUTED_NETLIST) $(RUN_LAYOUT) flow/write_netlist.tcl

# filler cells, final report and the merged GDS of the ECO layout
$(ECO_FINAL_GDS): $(ECO_ROUTED_DEF)
	$(TIMED) $(ECO_ORFS) $(ECO_SKIP_SYNTH) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TIMED) $(ECO_ORFS) $(ECO_SKIP_SYNTH) do-finish
	$(TIMED) $(ECO_ORFS) $(ECO_SKIP_SYNTH) do-gds

# model self-test and the patched cases against their generator
eco1-model: $(ECO_COPY)
	cd $(ECO_DIR) && python3 model/test_model.py
	cd $(ECO_DIR) && python3 model/check_widths.py
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_DIR) && python3 model/gen_cases.py --output cases
	diff -r -x README.rst $(ECO_DIR)/tests/cases $(ECO_DIR)/cases

# the unit testbenches on the patched RTL
eco1-unit: $(ECO_COPY)
	$(MAKE) --no-print-directory -C $(ECO_DIR) -f $(CURDIR)/Makefile -I $(CURDIR) unit \
		UNIT_DIR=$(ECO_DIR)/unit BUILD=$(ECO_DIR)/unit-build

# the patched testbench on the patched RTL, with coverage and mutants
eco1-bench: $(ECO_COPY)
	signoff run signoff/carpinus_nms_eco1.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out $(BUILD)/signoff/eco1-bench -D build=$(BUILD)

# The runs alone, for CI. Coverage and mutants of the patched RTL take about
# 12 minutes, so they run in the ECO's whole sign-off and in eco1-bench.
eco1-bench-runs: $(ECO_COPY)
	signoff run signoff/carpinus_nms_eco1.toml --only lock,design,bench -j 4 \
		--out $(BUILD)/signoff/eco1-bench-runs -D build=$(BUILD)

# the router's and the flow's checks on the ECO's routed database
$(ECO_FLOW_REPORT): $(ECO_ROUTED_DEF) flow/flow_checks.tcl $(CONSTRAINTS)
	for mode in func shift; do \
		$(ECO_ORFS) $(ECO_SKIP_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/flow_checks.tcl \
			RUN_LOG_NAME_STEM=flow_checks_$$mode FLOW_MODE=$$mode FLOW_REPORT=$(basename $@)_$$mode.rpt \
			|| exit 1; \
	done
	cat $(basename $@)_func.rpt $(basename $@)_shift.rpt > $@

# The ECO's incremental global route prints its congestion report in the ECO's log.
eco1-check-flow: $(ECO_FLOW_REPORT)
	python3 scripts/check_flow.py --report $(ECO_FLOW_REPORT) \
		--logs $(ECO_LOGS)/flow_checks_func.log $(ECO_LOGS)/flow_checks_shift.log \
		--drc $(ECO_REPORTS)/5_route_drc.rpt --route-log $(ECO_LOGS)/5_2_route.log \
		--global-route $(ECO_LOGS)/5_2_route.log --pending signoff/pending

# the ECO netlist against the patched RTL
eco1-equiv: $(ECO_ROUTED_DEF) $(ECO_SYNTH_NETLIST)
	$(TIMED) $(CHECK_EQUIVALENCE) --netlist $(ECO_ROUTED_NETLIST) --stages $(ECO_SYNTH_DIR)/stages \
		--work $(ECO_DIR)/equiv/route 2>&1 | tee $(ECO_DIR)/equiv-route.log

eco1-equiv: EQUIV_FILE_LIST = $(ECO_BUILD)/rtl/files.f

eco1-scan-flush: $(ECO_ROUTED_DEF)
	python3 scripts/scan_flush.py --netlist $(ECO_ROUTED_NETLIST) \
		--chains $(ECO_CHAINS) --platform $(PLATFORM_DIR) --work $(ECO_DIR)/scan_flush \
		--threads $(NUM_THREADS)

eco1-xcheck: $(ECO_COPY) $(SIM_MODELS)
	mkdir -p $(ECO_DIR)/checks
	$(SIMULATE_XCHECK) 2>&1 | tee $(ECO_DIR)/checks/xcheck.log
	grep -qx "XCHECK PASS" $(ECO_DIR)/checks/xcheck.log

eco1-xcheck: XCHECK_FILE_LIST = $(ECO_BUILD)/rtl/files.f
eco1-xcheck: XCHECK_BENCH = $(ECO_BUILD)/tb/xcheck_tb.sv

eco1-gated-share: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_GDS)
	python3 scripts/gated_share.py $(ECO_SYNTH_NETLIST)
	python3 scripts/gated_share.py $(ECO_RESULTS)/6_final.v

eco1-slvt-share: $(ECO_SYNTH_NETLIST) $(ECO_FINAL_GDS)
	python3 scripts/slvt_share.py $(ECO_SYNTH_NETLIST)
	python3 scripts/slvt_share.py $(ECO_RESULTS)/6_final.v

eco1-check-floorplan: $(ECO_ROUTED_DEF)
	python3 scripts/check_floorplan.py --def $(ECO_ROUTED_DEF) --platform $(PLATFORM_DIR) \
		--geometry $(FLOORPLAN_DIR)/geometry.txt --config flow/config.mk --route flow/route.tcl

# hand-off views of the ECO layout
ECO_VIEWS = $(addprefix $(ECO_VIEWS_DIR)/carpinus_nms,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))
eco_session = $(call flow_session,$(1),$(2),$(3) FLOW_VARIANT=eco1 VIEWS_DIR=$(ECO_VIEWS_DIR))

eco1-views: $(ECO_VIEWS)
	python3 scripts/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_RESULTS)/6_final.def

$(ECO_VIEWS_DIR)/carpinus_nms.gds: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_FINAL_GDS) $@

$(ECO_VIEWS_DIR)/carpinus_nms.v: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_VIEWS_DIR)/carpinus_nms.lef: $(ECO_FINAL_GDS) flow/abstract.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	$(call eco_session,abstract,abstract)
	$(RESTAMP_VIEW) $@

$(ECO_VIEWS_DIR)/carpinus_nms_%.spef $(ECO_VIEWS_DIR)/carpinus_nms_%.lib: $(ECO_FINAL_GDS) flow/views.tcl \
		flow/carpinus_nms_model.sdc constraints/carpinus_nms_func.sdc
	mkdir -p $(ECO_VIEWS_DIR)
	$(call eco_session,views,views_$*,$(call corner_vars,$*))
	$(RESTAMP_VIEW) $(ECO_VIEWS_DIR)/carpinus_nms_$*.lib

$(ECO_VIEWS_DIR)/carpinus_nms_%.sdc: constraints/carpinus_nms_%.sdc $(ECO_VIEWS_DIR)/carpinus_nms_SS.spef \
		flow/mode_sdc.tcl
	$(call eco_session,mode_sdc,mode_sdc_$*,$(call corner_vars,SS) FLOW_MODE=$*)
	$(RESTAMP_VIEW) $@

# Release 1.1 hands over the views of the ECO layout.
eco1-update-views: eco1-views
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

eco1-clock-report: $(ECO_VIEWS_DIR)/carpinus_nms_SS.spef $(ECO_VIEWS_DIR)/carpinus_nms_FF.spef flow/clock_report.tcl
	$(call eco_session,clock_report,clock_report_SS,$(call corner_vars,SS))
	$(call eco_session,clock_report,clock_report_FF,$(call corner_vars,FF))

eco1-rf-report: $(ECO_VIEWS_DIR)/carpinus_nms_SS.spef flow/rf_report.tcl
	$(call eco_session,rf_report,rf_report_SS,$(call corner_vars,SS))

ECO_TRIAGE_DIR = $(ECO_DIR)/triage
eco_triage_session = $(call eco_session,triage_paths,triage_$(1)_$(2),$(call corner_vars,$(2)) \
	FLOW_MODE=$(1) TRIAGE_REPORT=$(ECO_TRIAGE_DIR)/paths_$(1)_$(2).rpt)

eco1-triage: $(ECO_VIEWS_DIR)/carpinus_nms_SS.spef $(ECO_VIEWS_DIR)/carpinus_nms_FF.spef flow/triage_paths.tcl \
		scripts/timing_triage.py constraints/carpinus_nms_func.sdc constraints/carpinus_nms_shift.sdc
	rm -rf $(ECO_TRIAGE_DIR)
	mkdir -p $(ECO_TRIAGE_DIR)
	$(call eco_triage_session,func,SS)
	$(call eco_triage_session,func,FF)
	$(call eco_triage_session,shift,SS)
	$(call eco_triage_session,shift,FF)
	python3 scripts/timing_triage.py --reports $(ECO_TRIAGE_DIR) --build $(BUILD) --output runs/triage_eco1.rst

eco1-picture: $(ECO_FINAL_GDS)
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def PICTURE=$(ECO_DIR)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	python3 flow/placement.py --def $(ECO_RESULTS)/6_final.def --platform $(PLATFORM_DIR) \
		--out runs/placement_eco1.png

# what every landing runs for the ECO: the layout stage with the router's
# checks, equivalence with the patched RTL, and the patched testbench's runs
eco1-ci: eco1-model eco1-unit eco1-bench-runs eco1-check-flow eco1-equiv eco1-scan-flush eco1-check-floorplan
