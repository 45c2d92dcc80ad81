# Carpinus-NMS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
LANES ?= 5
NUM_THREADS ?= 8

include tools/tools.mk

RTL_FILES := $(shell cat rtl/files.f)
CONSTRAINTS := constraints/carpinus_nms_func.sdc constraints/carpinus_nms_shift.sdc flow/carpinus_nms.sdc
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/carpinus_nms.v
FLOORPLAN_DIR = $(BUILD)/floorplan
FLOW_DIR = $(abspath $(BUILD))/flow
RESULTS = $(FLOW_DIR)/results/asap7/carpinus_nms/base
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.def
PLACED_DEF = $(RESULTS)/3_place.def

# the stock flow with this design's settings
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_THREADS) \
	FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) $(FLOW_TOOL_VARS)
FLOW_SKIP_SYNTH = -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
TIMED = /usr/bin/time -f "%e s, %M kB peak"

.PHONY: synth floorplan place early check-floorplan clean

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)

# synthesis
$(SYNTH_NETLIST): $(RTL_FILES) rtl/files.f tools/synth.tcl constraints/carpinus_nms_func.sdc
	mkdir -p $(SYNTH_DIR)
	$(TIMED) $(SYNTHESIZE) rtl/files.f constraints/carpinus_nms_func.sdc $(SYNTH_DIR) $(LANES) \
		$(PLATFORM_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# floorplan: geometry from the netlist, then the flow's floorplan stages
$(FLOORPLAN_DIR)/geometry.tcl: $(SYNTH_NETLIST) flow/floorplan.py
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --platform $(PLATFORM_DIR) \
		--out $(FLOORPLAN_DIR)

$(FLOORPLAN_DEF): $(FLOORPLAN_DIR)/geometry.tcl $(CONSTRAINTS) flow/config.mk \
		flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/route.tcl
	$(ORFS) clean_synth clean_floorplan clean_place
	$(TIMED) $(ORFS) synth
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-floorplan
	STAGE_ODB=$(RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl

# placement: global and detailed
$(PLACED_DEF): $(FLOORPLAN_DEF)
	$(ORFS) clean_place
	$(TIMED) $(ORFS) $(FLOW_SKIP_SYNTH) do-place
	STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$@ $(WRITE_DEF) flow/write_def.tcl

# constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/carpinus_nms.toml --early $(PLACED_DEF)

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --platform $(PLATFORM_DIR) \
		--geometry $(FLOORPLAN_DIR)/geometry.txt --config flow/config.mk --route flow/route.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/flow
