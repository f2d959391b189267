# Commands of the synthesis, layout, simulation and equivalence tools. The Makefile names only these variables.

THREADS ?= 4

# synthesis: tools/synth.tcl reads the SYNTH_* variables that the Makefile puts in its environment
SYNTH_EFFORT ?= medium
SYNTH_RUN = gatesyn --run-record $(@D)/synth/run.json tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# settings by level: the top's placement raised its SLVT share from 23% at synthesis to 27% with a price of 0.1
# (the default left 30 to 33%), so 0.15 starts it near 11% for 3 ps of estimated slack
SYNTH_SETTINGS_pdcr_top = SYNTH_LEAK_PRICE=0.15

# layout: the router runs a Tcl script with OpenROAD's commands and exits
ROUTER = laypnr -exit -no_init -no_splash -threads $(THREADS)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
# the layout tool's own steps, which the stages call through flow/hooks.tcl
LAYOUT_HOOKS = tools/layout_hooks.tcl

# simulation
SIMULATOR = poppy sim

# equivalence: tools/equiv.sh reads the EQUIV_* variables
EQUIV_RUN = tools/equiv.sh
# a level that holds black boxes of its own RTL and several clocks, such as the top over its partitions
EQUIV_BOXES_RUN = tools/equiv_boxes.sh
# one stepping's RTL against an older one's from a reset, through middle designs, or a netlist against its RTL
EQUIV_STEPPINGS_RUN = tools/equiv_steppings.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# a netlist written from a layout database
NETLIST_RUN = $(ROUTER) tools/write_netlist.tcl

# the synthesis log's line on cells, area and slack by its estimate of the layout
SYNTH_ESTIMATE = grep -h 'FLOW-040' $(@D)/synth/log.txt

# four-state simulation of a check's bench: $(FOUR_STATE_SIM) TOP LOG [--netlist] FILES
FOUR_STATE_SIM = tools/four_state_sim.sh
