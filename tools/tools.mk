# synthesis
SYNTH_EXE := gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl

# place and route, also as the flow's binary
PLACE_ROUTE_EXE := /usr/local/bin/laypnr
PLACE_ROUTE_RUN = $(PLACE_ROUTE_EXE) -exit -no_splash -threads $(THREADS)
export PNR_SEED := 1
# estimates that forecast extraction from the kit's rules, for flow/layer_rc.tcl
export ESTIMATE_RULES_TCL := $(PROJECT_DIR)/tools/estimate_rules.tcl

# simulation
SIMULATOR_EXE := poppy
SIMULATE = $(SIMULATOR_EXE) sim --threads $(THREADS)

# equivalence of a layout netlist with the rtl
EQUIVALENCE_RUN = $(PROJECT_DIR)/tools/equivalence.sh

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(PLACE_ROUTE_EXE) --version; $(SIMULATOR_EXE) --version; eqcheck --version
