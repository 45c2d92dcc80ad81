# Metal-only change on a copy of the final layout

# The change starts from the final layout in METAL_ECO_FROM, which it only reads.
# It is routed in a layout of its own, the flow variant metal_eco, whose final
# stages, GDS and views are those of the main flow. Every other net keeps its
# wiring, and the stage fails where the comparison finds one that did not.
METAL_ECO_FROM ?= $(RESULTS)
ECO_CHANGE ?= eco/metal_trial.tcl
METAL_ECO_DIR = $(abspath $(BUILD))/metal_eco
METAL_ECO_RESULTS = $(FLOW_DIR)/results/asap7/carpinus_nms/metal_eco
METAL_ECO_LOGS = $(FLOW_DIR)/logs/asap7/carpinus_nms/metal_eco
METAL_ECO_REPORTS = $(FLOW_DIR)/reports/asap7/carpinus_nms/metal_eco
METAL_ECO_VIEWS = $(METAL_ECO_DIR)/views
METAL_ECO_REPORT = $(METAL_ECO_DIR)/metal_eco.rpt
METAL_ECO_ORFS = $(ORFS) FLOW_VARIANT=metal_eco
METAL_ECO_SKIP_SYNTH = -o $(METAL_ECO_RESULTS)/1_2_yosys.v -o $(METAL_ECO_RESULTS)/1_2_yosys.sdc
METAL_ECO_SPLICE = python3 flow/metal_eco_splice.py
METAL_ECO_SIGNOFF_1600 = signoff/carpinus_nms_metal_eco.toml
METAL_ECO_SIGNOFF_1375 = signoff/carpinus_nms_metal_eco_1375.toml
METAL_ECO_SIGNOFF_OUT = $(abspath $(BUILD))/signoff/metal_eco

# Time the layout through the changed pins in the 1.6 GHz grade at one corner.
# Arguments: layout DEF, tag, corner.
metal_eco_timing = $(METAL_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco_timing.tcl \
	RUN_LOG_NAME_STEM=metal_eco_timing_$(2)_$(3) $(call corner_vars,$(3)) FUNC_SDC=$(abspath $(LAYOUT_SDC)) \
	ECO_TIMING_DEF=$(1) ECO_TIMING_TAG=$(2) ECO_DIR=$(METAL_ECO_DIR)

# Tabulate the slack through the changed pins before and after. Argument: corner.
metal_eco_table = $(METAL_ECO_SPLICE) timing --before $(METAL_ECO_DIR)/timing_before_$(1).tsv \
	--after $(METAL_ECO_DIR)/timing_after_$(1).tsv --title "$(1), 625 ps, extracted wires" \
	--report $(METAL_ECO_DIR)/timing_$(1).rpt

.PHONY: metal-eco metal-eco-views metal-eco-clock-report metal-eco-signoff

metal-eco:
	@test -f $(METAL_ECO_FROM)/6_final.def || { echo "metal eco: no final layout in $(METAL_ECO_FROM)"; exit 1; }
	@test -f $(ECO_CHANGE) || { echo "metal eco: no change script $(ECO_CHANGE)"; exit 1; }
	rm -rf $(METAL_ECO_DIR) $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	mkdir -p $(METAL_ECO_DIR) $(METAL_ECO_RESULTS)
	cp $(METAL_ECO_FROM)/6_final.def $(METAL_ECO_DIR)/start.def
	cp $(METAL_ECO_FROM)/6_final.sdc $(METAL_ECO_RESULTS)/5_route.sdc
	cp $(ECO_CHANGE) $(METAL_ECO_DIR)/change.tcl
	@echo "metal eco: $(ECO_CHANGE) on $(METAL_ECO_FROM)/6_final.def"
	$(TIMED) $(METAL_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
		$(call corner_vars,SS) ECO_START_DEF=$(METAL_ECO_DIR)/start.def ECO_CHANGE=$(METAL_ECO_DIR)/change.tcl ECO_DIR=$(METAL_ECO_DIR)
	$(METAL_ECO_SPLICE) splice --start $(METAL_ECO_DIR)/start.def --routed $(METAL_ECO_DIR)/routed.def \
		--nets $(METAL_ECO_DIR)/changed_nets.tsv --out $(METAL_ECO_DIR)/spliced.def
	$(TIMED) $(METAL_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco_final.tcl RUN_LOG_NAME_STEM=metal_eco_final \
		ECO_SPLICED_DEF=$(METAL_ECO_DIR)/spliced.def ECO_DIR=$(METAL_ECO_DIR)
	$(TIMED) $(METAL_ECO_ORFS) $(METAL_ECO_SKIP_SYNTH) do-finish
	$(TIMED) $(METAL_ECO_ORFS) $(METAL_ECO_SKIP_SYNTH) do-gds
	$(METAL_ECO_SPLICE) compare --start $(METAL_ECO_DIR)/start.def --final $(METAL_ECO_RESULTS)/6_final.def \
		--nets $(METAL_ECO_DIR)/changed_nets.tsv --report $(METAL_ECO_DIR)/held_nets.rpt \
		--clocks $(METAL_ECO_DIR)/clock_nets.tsv
	$(call metal_eco_timing,$(METAL_ECO_DIR)/start.def,before,SS)
	$(call metal_eco_timing,$(METAL_ECO_RESULTS)/6_final.def,after,SS)
	$(call metal_eco_timing,$(METAL_ECO_DIR)/start.def,before,FF)
	$(call metal_eco_timing,$(METAL_ECO_RESULTS)/6_final.def,after,FF)
	$(call metal_eco_table,SS)
	$(call metal_eco_table,FF)
	cat $(METAL_ECO_DIR)/held_nets.rpt $(METAL_ECO_DIR)/timing_SS.rpt $(METAL_ECO_DIR)/timing_FF.rpt > $(METAL_ECO_REPORT)
	grep -h "final report:" $(METAL_ECO_LOGS)/6_report.log >> $(METAL_ECO_REPORT)
	@echo "metal eco: PASS, layout in $(METAL_ECO_RESULTS), report in $(METAL_ECO_REPORT)"

# Hand-off views of the changed layout, both grades, built by the main flow's
# rules on the variant for the record's comparison of port arcs. Marking its GDS as old keeps make from building the
# variant's earlier stages, which it never had.
METAL_ECO_VIEW_VARS = FLOW_VARIANT=metal_eco VIEWS_DIR=$(METAL_ECO_VIEWS) -o $(METAL_ECO_RESULTS)/6_final.gds

metal-eco-views:
	@test -f $(METAL_ECO_RESULTS)/6_final.gds || { echo "metal eco: run make metal-eco first"; exit 1; }
	$(MAKE) --no-print-directory $(METAL_ECO_VIEW_VARS) \
		$(addprefix $(METAL_ECO_VIEWS)/carpinus_nms,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory $(METAL_ECO_VIEW_VARS) grade-views GRADE=$$grade || exit 1; \
	done
	python3 scripts/check_views.py --views $(METAL_ECO_VIEWS) --def $(METAL_ECO_RESULTS)/6_final.def \
		--grade 1600 $(METAL_ECO_VIEWS)/1600 --grade 1375 $(METAL_ECO_VIEWS)

# Clock and port-register skew of the changed layout in both grades, from its
# views' wires, into the variant's logs. Every grade runs, and the target fails
# if either report does.
metal-eco-clock-report:
	@test -f $(METAL_ECO_VIEWS)/carpinus_nms_SS.spef || { echo "metal eco: run make metal-eco-views first"; exit 1; }
	status=0; \
	for grade in $(GRADES); do \
		$(MAKE) --no-print-directory $(METAL_ECO_VIEW_VARS) clock-report GRADE=$$grade || status=1; \
	done; \
	grep -h "port-register skew" $(METAL_ECO_LOGS)/clock_report_*.log; \
	exit $$status

# The whole sign-off of the changed layout at 625 ps, then its timing checks at
# 727 ps, one after the other, each into its own folder and log.
metal-eco-signoff:
	@test -f $(METAL_ECO_RESULTS)/6_final.gds || { echo "metal eco: run make metal-eco first"; exit 1; }
	mkdir -p $(dir $(METAL_ECO_SIGNOFF_OUT))
	$(TIMED) signoff run $(METAL_ECO_SIGNOFF_1600) -j 8 --out $(METAL_ECO_SIGNOFF_OUT)_1600 -D build=$(BUILD) \
		2>&1 | tee $(METAL_ECO_SIGNOFF_OUT)_1600.log; \
	status=$$?; \
	$(TIMED) signoff run $(METAL_ECO_SIGNOFF_1375) --only timing -j 8 --out $(METAL_ECO_SIGNOFF_OUT)_1375 \
		-D build=$(BUILD) 2>&1 | tee $(METAL_ECO_SIGNOFF_OUT)_1375.log || status=1; \
	grep -E '^SIGNOFF [A-Z]+' $(METAL_ECO_SIGNOFF_OUT)_1600.log | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	grep -E '^SIGNOFF [A-Z]+' $(METAL_ECO_SIGNOFF_OUT)_1375.log | tail -1 | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || status=1; \
	exit $$status
