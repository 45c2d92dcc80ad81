# Carpinus-NMS flow settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = carpinus_nms
export DESIGN_NICKNAME = carpinus_nms
export PLATFORM = asap7

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/rtl/files.f))
export SDC_FILE = $(PROJECT_ROOT)/flow/carpinus_nms.sdc

# Build and close the layout with the 1.6 GHz grade's functional constraints. The
# 1.375 GHz grade's differ only in the period, so the same layout meets them.
export FUNC_SDC ?= $(PROJECT_ROOT)/constraints/carpinus_nms_1600_func.sdc
export SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/carpinus_nms_shift.sdc
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
FLOORPLAN_DIR ?= $(PROJECT_ROOT)/build/floorplan
export FLOORPLAN_GEOMETRY = $(FLOORPLAN_DIR)/geometry.tcl
-include $(FLOORPLAN_DIR)/geometry.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# placement, with the port registers fixed at their pins for global placement, and
# the spare cells placed and the scan chains stitched after it
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/port_registers.tcl
# The rows left beside the SRAM halos are filled to 64% by the synthesized cells and
# to about 69% once repair has sized them, so the target sits just above that. Cells
# swell wherever global routing asks for more than 85% of a gcell's capacity, which
# keeps the register file's read wiring under the limit. At 90% the 625 ps netlist
# left a spot of 107% where the bus crosses the register file's west side.
export PLACE_DENSITY = 0.70
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_post.tcl
export SCAN_CHAIN_FILE ?= $(PROJECT_ROOT)/build/scan_chains.tsv

# clock tree, with timing repaired against the constraints read again after it
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export CARPINUS_SDC = $(PROJECT_ROOT)/flow/carpinus_nms.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl

# final report, with the extracted wires read into each corner
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl
