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
