# Tools of the flow

GATESYN ?= /usr/local/bin/gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= /usr/local/bin/poppy
EQCHECK ?= /usr/local/bin/eqcheck
OPENROAD ?= /usr/local/bin/openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# synthesis by the script beside this file
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# the stock flow places and routes with laypnr, from the netlist of synthesis
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))

# laypnr writes databases that only it reads, so DEF goes to the other tools
WRITE_DEF = $(LAYPNR) -exit -no_init

# the flow's own checks read the same databases
RUN_LAYOUT = $(LAYPNR) -exit -no_init

# Bound the clock tree's skew, in ps: without a bound the tree builder spends skew on
# timing. Build the tree of LVT buffers, which it would otherwise take from RVT.
CTS_MAX_SKEW ?= 30
CTS_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
FLOW_TOOL_VARS += CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW) -buf_list {$(CTS_BUFFERS)}'

# Equivalence of a netlist with the RTL by eqcheck, against a reference that gatesyn
# writes. Scan shift is held off and the chain outputs are left out of both designs.
EQUIV_BUDGET ?= 1200
CHECK_EQUIVALENCE = python3 tools/equiv.py --top carpinus_nms --parameter LANES=$(LANES) \
	--clock core_clk --hold scan_en=0 --drop-output scan_out --platform $(PLATFORM_DIR) \
	--synthesis $(GATESYN) --checker $(EQCHECK) --threads $(NUM_THREADS) --budget $(EQUIV_BUDGET)

# Four-state simulation of the RTL by poppy, which starts every register and memory
# at X when no initialization option is given.
XCHECK_SEED ?= 1
SIMULATE_XCHECK = $(POPPY) sim --top carpinus_nms_xcheck_tb -G LANES=$(LANES) --seed $(XCHECK_SEED) \
	--threads $(NUM_THREADS) --timescale 1ns/1ps -f rtl/files.f $(SIM_MODELS) tb/xcheck_tb.sv

# unit testbenches, in four states
SIMULATE_UNIT = $(POPPY) sim --timescale 1ns/1ps --threads $(UNIT_THREADS)
