PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PROJECT_DIR THREADS FLOW_BUILD FLOW_HOME PDK_ROOT PLATFORM_DIR

include flow/config.mk

PYTHON ?= python3
design = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES ?= $(call design,d["files"])

.PHONY: all test bench directed directed-mutants model-test synth counts count-units floorplan place-gp place cts grt route final layout eco-reset-fault picture placed-def \
        estimates supply-capacitance \
        equiv-placed early check-floorplan triage signoff-ci signoff ci clean-flow versions views risky-nets power-groups eco-trial \
        power-budget clock-tree-power estimate-check

all: place-gp

# tests
test: model-test bench

model-test:
	$(PYTHON) -m pytest -q model tests

BENCH_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) $(SRAM_DIR)/verilog/$(SRAM).v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
bench:
	$(PYTHON) scripts/run_bench.py --design design.json --simulator "$(SIMULATE)" --library $(BENCH_MODELS) \
	    --log-dir $(PROJECT_DIR)/build/bench

# directed tests of the resets, the memory test, overflow, the loss-of-lock flags, the address map and restarts late in
# a turn, on the RTL or on DIRECTED_NETLIST with the cell models, each with the SRAM clock check bound into the SRAM
# wrapper (RTL) or the kit's SRAM model (netlist). They run at the eq_clk period of each grade, 137.5 and 150 MHz, with a log folder for each.
DIRECTED_PERIODS ?= 7.27 6.666
DIRECTED_LOG = $(PROJECT_DIR)/build/directed$(if $(DIRECTED_NETLIST),_$(notdir $(patsubst %/,%,$(dir $(DIRECTED_NETLIST)))))
directed:
	status=0; \
	for period in $(DIRECTED_PERIODS); do \
	    $(PYTHON) tests/directed/run_directed.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) \
	        $(if $(DIRECTED_NETLIST),--netlist $(DIRECTED_NETLIST)) --eq-period $$period \
	        --log-dir $(DIRECTED_LOG)/$$period || status=1; \
	done; \
	exit $$status

# Each deliberately broken copy of the design in tests/directed/mutants, on the RTL at each period, run with the
# directed test that its patch names on a line "Test: name" (the loss test where it names none), after the unbroken
# RTL has passed each of those tests. A mutant counts as found only when one of the test's checks failed, so a run
# that did not compile finds nothing.
DIRECTED_MUTANTS = $(basename $(notdir $(wildcard tests/directed/mutants/*.patch)))
DIRECTED_MUTANT_BUILD = build/directed_mutants
DIRECTED_MUTANT_TEST = $$(sed -n 's/^Test: *//p' tests/directed/mutants/$$mutant.patch | grep . || echo loss)
DIRECTED_MUTANT_RUN = $(PYTHON) tests/directed/run_directed.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) \
    --no-clock-check
directed-mutants:
	@status=0; \
	rm -rf $(DIRECTED_MUTANT_BUILD); \
	mkdir -p $(DIRECTED_MUTANT_BUILD); \
	tests=$$(for mutant in $(DIRECTED_MUTANTS); do echo $(DIRECTED_MUTANT_TEST); done | sort -u); \
	for period in $(DIRECTED_PERIODS); do \
	    $(DIRECTED_MUTANT_RUN) --tests $$tests --eq-period $$period --log-dir $(DIRECTED_MUTANT_BUILD)/unbroken/$$period \
	        > $(DIRECTED_MUTANT_BUILD)/unbroken_$$period.txt 2>&1 \
	        || { echo "the tests $$tests fail at $$period ns without a mutant ($(DIRECTED_MUTANT_BUILD)/unbroken_$$period.txt)"; \
	             exit 1; }; \
	done; \
	for mutant in $(DIRECTED_MUTANTS); do \
	    test=$(DIRECTED_MUTANT_TEST); \
	    source=$(DIRECTED_MUTANT_BUILD)/$$mutant; \
	    mkdir -p $$source; \
	    cp --parents $(RTL_FILES) $$source; \
	    patch -s -d $$source -p1 --forward --no-backup-if-mismatch < tests/directed/mutants/$$mutant.patch || exit 1; \
	    $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; print(json.dumps(d, indent=2))' \
	        $$source > $$source/design.json; \
	    for period in $(DIRECTED_PERIODS); do \
	        $(DIRECTED_MUTANT_RUN) --tests $$test --design $$source/design.json --eq-period $$period --log-dir $$source/$$period \
	            > $$source/$$period.txt 2>&1; \
	        if grep -q "^DIRECTED FAIL \[$$test\] [0-9.]* ns: " $$source/$$period/$$test.log; then \
	            echo "found $$mutant by $$test at $$period ns: $$(grep -m1 '^DIRECTED FAIL' $$source/$$period/$$test.log | cut -d: -f2-)"; \
	        else \
	            echo "NOT FOUND $$mutant by $$test at $$period ns ($$source/$$period.txt)"; status=1; \
	        fi; \
	    done; \
	done; \
	test -n "$(DIRECTED_MUTANTS)" && exit $$status

# synthesis
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(RTL_FILES))
SYNTH_ENV = SYNTH_THREADS=$(THREADS) DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(SYNTH_RTL)" \
    SYNTH_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    SYNTH_MACRO_LIBS=$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
    SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SYNTH_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    SYNTH_MACRO_LEFS=$(SRAM_DIR)/lef/$(SRAM).lef SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="$(SYNTH_RESETS)" \
    SDC_HELPER_DIR=/opt/signoff SYNTH_SDC=$(PROJECT_DIR)/constraints/func.sdc

synth: $(SYNTH_NETLIST)

# the sources are copied, so that equivalence compares the netlist with the text it came from
$(SYNTH_NETLIST): $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/rtl
	$(SYNTH_ENV) $(SYNTH_RUN) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $@ --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(SYNTH_DIR)/cells.txt

# cell counts of the sizing parameter, for counting only
COUNT_TAPS = 12 16 20
counts: $(foreach taps,$(COUNT_TAPS),$(FLOW_BUILD)/count_ff$(taps)/cells.txt)
	@for taps in $(COUNT_TAPS); do echo "FF_TAPS $$taps"; cat $(FLOW_BUILD)/count_ff$$taps/cells.txt; done

$(FLOW_BUILD)/count_ff%/cells.txt: $(RTL_FILES) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH_ENV) RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN) $(@D) FF_TAPS=$* > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $(@D)/$(DESIGN_NAME).v --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $@

# cell counts by unit, from a synthesis that groups the cells into their modules after
# optimizing across them, for counting only
UNIT_COUNT_DIR = $(FLOW_BUILD)/count_units
count-units: $(UNIT_COUNT_DIR)/units.txt
	@cat $<

$(UNIT_COUNT_DIR)/units.txt: $(RTL_FILES) constraints/func.sdc tools/synth.tcl scripts/unit_count.py scripts/cell_count.py
	mkdir -p $(@D)
	$(SYNTH_ENV) RTL_FILES="$(RTL_FILES)" SYNTH_BY_UNIT=1 $(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(PYTHON) scripts/unit_count.py $(@D)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $@.new
	mv $@.new $@

# floorplan plan from the first synthesis
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
$(FLOORPLAN_DIR)/floorplan.json: $(SYNTH_NETLIST) flow/floorplan.py flow/config.mk flow/pin_places.txt
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(DESIGN_NAME) --pin-places flow/pin_places.txt \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --macro-lef $(SRAM_DIR)/lef/$(SRAM).lef --macro $(SRAM) \
	    --utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) \
	    --channel $(FLOORPLAN_CHANNEL) --margin $(FLOORPLAN_MARGIN) $(if $(FLOORPLAN_CORE),--core $(FLOORPLAN_CORE)) \
	    --out $(FLOORPLAN_DIR)

# layout stages; the flow takes the netlist as it is, so a new one clears every stage
ORFS_WORK = $(FLOW_BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
    WORK_HOME=$(ORFS_WORK) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	rm -rf $(ORFS_WORK)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: constraints/flow.sdc constraints/func.sdc $(FUNC_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

FLOW_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_DIR)/floorplan.json

floorplan: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/2_floorplan.odb

place-gp: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/3_place.odb

cts: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/4_cts.odb

grt: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: $(FLOW_INPUTS)
	$(ORFS) $(RESULTS)/5_route.odb

final: $(RESULTS)/6_final.odb

clean-flow:
	rm -rf $(ORFS_WORK)

# routed layout for sign-off: DEF, netlist and GDS
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_FILES = $(addprefix $(FINAL_DIR)/$(DESIGN_NAME),.def .v .gds)
# set here, above every rule that names them, since make expands a rule's prerequisites as it reads it
PLACED_DEF = $(FLOW_BUILD)/placed/$(DESIGN_NAME).def
PLACED_NETLIST = $(FLOW_BUILD)/placed/$(DESIGN_NAME).v
GRADE150_DESIGN = build/grade150/design.json
GRADE150_PERIOD = 6.666
layout: $(FINAL_FILES)

# The routed and filled database gets a metal-only repair of the equalizer reset tree's wiring
# (flow/eco_reset_tree.tcl with flow/eco_reset_tree.map) before the final stages, which read it as
# the routed database.
ECO_RESET_DIR = $(FLOW_BUILD)/eco_reset
ECO_RESET_MAP = flow/eco_reset_tree.map
ECO_RESET_ENV = LAYOUT_DB=$(RESULTS)/5_3_fillcell.odb ECO_MAP=$(ECO_RESET_MAP) FASTROUTE_TCL=$(PROJECT_DIR)/flow/fastroute.tcl \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
$(RESULTS)/5_4_reset_eco.odb: $(FLOW_INPUTS) flow/eco_reset_tree.tcl $(ECO_RESET_MAP) flow/fastroute.tcl
	$(ORFS) $(RESULTS)/5_3_fillcell.odb
	mkdir -p $(ECO_RESET_DIR)
	$(ECO_RESET_ENV) ECO_DB=$@.new ECO_REPORT=$(ECO_RESET_DIR)/report.txt ECO_DRC=$(ECO_RESET_DIR)/route_drc.rpt \
	    $(PLACE_ROUTE_RUN) flow/eco_reset_tree.tcl > $(ECO_RESET_DIR)/eco.log 2>&1 || (tail -20 $(ECO_RESET_DIR)/eco.log; exit 1)
	mv $@.new $@
	cat $(ECO_RESET_DIR)/report.txt

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb &: $(RESULTS)/5_4_reset_eco.odb
	cp $< $(RESULTS)/5_route.odb
	$(ORFS) finish

# the stage's guard on a bad move: a pin put on a net that does not carry the reset must stop it
eco-reset-fault: $(RESULTS)/5_4_reset_eco.odb
	$(ECO_RESET_ENV) ECO_FAULT=foreign_net ECO_DB=$(ECO_RESET_DIR)/fault.odb ECO_REPORT=$(ECO_RESET_DIR)/fault.txt \
	    ECO_DRC=$(ECO_RESET_DIR)/fault_drc.rpt $(PLACE_ROUTE_RUN) flow/eco_reset_tree.tcl > $(ECO_RESET_DIR)/fault.log 2>&1; \
	status=$$?; grep -h "reset tree eco:" $(ECO_RESET_DIR)/fault.log; \
	if [ $$status -eq 0 ] || [ -e $(ECO_RESET_DIR)/fault.odb ]; then echo "eco-reset-fault: the stage took a pin onto a net without the reset"; exit 1; fi

$(FINAL_DIR)/$(DESIGN_NAME).%: $(RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# hand-off views of the routed block
VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEW_LIBERTY_slow = $(SLOW_LIB_FILES)
VIEW_LIBERTY_fast = $(FAST_LIB_FILES)
VIEW_CELL_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
VIEW_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
# pins and antenna figures held to the committed abstract, and models compared with the committed ones
LEF_PIN_REFERENCE ?= views/$(DESIGN_NAME).lef
MODEL_REFERENCE ?= views
VIEW_STAMP = generated by make views from the routed layout with
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .gds .v .cdl) $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner),.lib .spef))
VIEW_CORNER_ENV = VIEW_CORNERS="$(VIEW_CORNERS)" $(foreach corner,$(VIEW_CORNERS),VIEW_LIBERTY_$(corner)="$(VIEW_LIBERTY_$(corner))" \
    VIEW_SPEF_$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

# sign-off's timing of the same layout, from 'signoff run ... --only parasitics,slack --out DIR'
SIGNOFF_REPORTS ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)
VIEW_SIGNOFF_CORNER_slow = slow_1p08V_125C
VIEW_SIGNOFF_CORNER_fast = fast_1p32V_m40C
MODEL_CHECK_WAIVED =

views: $(VIEW_FILES)
	@test -d $(SIGNOFF_REPORTS)/timing/func || (echo "views: no sign-off timing in $(SIGNOFF_REPORTS); run" \
	    "'signoff run signoff/$(DESIGN_NAME).toml --only parasitics,slack --out DIR' on this layout and give SIGNOFF_REPORTS=DIR"; exit 1)
	LAYOUT_DEF=$(RESULTS)/6_final.def VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) DESIGN_NAME=$(DESIGN_NAME) \
	    VIEW_CORNERS="$(VIEW_CORNERS)" $(PLACE_ROUTE_RUN) flow/check_views.tcl > $(VIEWS_WORK)/check.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/check.log; exit 1)
	grep -E "^(lef|spef|lib|views)" $(VIEWS_WORK)/check.log
	$(PYTHON) scripts/check_view_names.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	    --cdl $(VIEWS_DIR)/$(DESIGN_NAME).cdl --def $(RESULTS)/6_final.def --lef $(VIEW_CELL_LEFS) \
	    --spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	$(foreach mode,$(VIEW_MODES),$(call check_constraints,$(mode)))
	$(foreach corner,$(VIEW_CORNERS),$(call check_model,$(corner)))
	$(PYTHON) scripts/compare_lef_pins.py --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --reference $(LEF_PIN_REFERENCE)

# the arcs of the built models against the committed ones, at the first entry of each table
.PHONY: compare-models
compare-models: scripts/compare_models.py
	for corner in $(VIEW_CORNERS); do echo "$$corner:"; \
	    $(PYTHON) scripts/compare_models.py --model $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib \
	        --reference $(MODEL_REFERENCE)/$(DESIGN_NAME)_$$corner.lib || exit 1; done

# the name check seen to fail on two faulty copies of the slow SPEF: one loaded net deleted, and one
# net that the DEF does not have; each run must fail with its own message
VIEW_FAULTS_DIR = $(VIEWS_WORK)/faults
.PHONY: views-check-faults
views-check-faults: scripts/spef_fault.py scripts/check_view_names.py
	mkdir -p $(VIEW_FAULTS_DIR)
	for fault in "drop:loaded nets of the DEF are not in" "add views_fault_net:are not in the DEF"; do \
	    option=$${fault%%:*}; name=$$(echo $$option | cut -d' ' -f1); \
	    $(PYTHON) scripts/spef_fault.py --spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef --out $(VIEW_FAULTS_DIR)/$$name.spef \
	        --$$option || exit 1; \
	    if $(PYTHON) scripts/check_view_names.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	        --def $(RESULTS)/6_final.def --lef $(VIEW_CELL_LEFS) --spef $(VIEW_FAULTS_DIR)/$$name.spef \
	        > $(VIEW_FAULTS_DIR)/$$name.log 2>&1; then echo "views-check-faults: the check passed on $$name.spef"; exit 1; fi; \
	    grep "$${fault#*:}" $(VIEW_FAULTS_DIR)/$$name.log || { echo "views-check-faults: $$name failed for another cause"; \
	        tail -3 $(VIEW_FAULTS_DIR)/$$name.log; exit 1; }; \
	    rm -f $(VIEW_FAULTS_DIR)/$$name.spef; \
	done

# each mode read as the project writes it, then as handed off, in sessions of their own
define check_constraints
	VIEW_MODE=$(1) LAYOUT_DB=$(RESULTS)/6_final.odb $(VIEW_CORNER_ENV) CHECK_SDC=constraints/$(1).sdc CHECK_ORIGINAL=1 \
	    CHECK_TABLE=$(VIEWS_WORK)/paths_$(1).txt $(PLACE_ROUTE_RUN) flow/check_constraints.tcl > $(VIEWS_WORK)/sdc_$(1)_project.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/sdc_$(1)_project.log; exit 1)
	VIEW_MODE=$(1) LAYOUT_DB=$(RESULTS)/6_final.odb $(VIEW_CORNER_ENV) CHECK_SDC=$(VIEWS_DIR)/$(1).sdc CHECK_ORIGINAL=0 \
	    CHECK_TABLE=$(VIEWS_WORK)/paths_$(1)_handoff.txt CHECK_REFERENCE=$(VIEWS_WORK)/paths_$(1).txt \
	    $(PLACE_ROUTE_RUN) flow/check_constraints.tcl > $(VIEWS_WORK)/sdc_$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/sdc_$(1).log; exit 1)
	grep -E "^sdc" $(VIEWS_WORK)/sdc_$(1).log

endef

define check_model
	MODEL_CHECK_SIDE=flat VIEW_CORNER=$(1) VIEW_LIBERTY="$(VIEW_LIBERTY_$(1))" CELL_LEFS="$(VIEW_TECH_LEF) $(VIEW_CELL_LEFS)" \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef VIEW_SDC=$(VIEWS_DIR)/func.sdc \
	    VIEWS_WORK=$(VIEWS_WORK) DESIGN_NAME=$(DESIGN_NAME) \
	    $(PLACE_ROUTE_RUN) flow/check_models.tcl > $(VIEWS_WORK)/model_$(1)_flat.log 2>&1 || (tail -20 $(VIEWS_WORK)/model_$(1)_flat.log; exit 1)
	grep -E "^flat" $(VIEWS_WORK)/model_$(1)_flat.log
	MODEL_CHECK_SIDE=model VIEW_CORNER=$(1) VIEW_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib CELL_LIBERTY=$(firstword $(VIEW_LIBERTY_$(1))) \
	    VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEW_SDC=$(VIEWS_DIR)/func.sdc MODEL_CHECK_WAIVED="$(MODEL_CHECK_WAIVED)" \
	    SIGNOFF_TIMING=$(SIGNOFF_REPORTS)/timing/func/$(VIEW_SIGNOFF_CORNER_$(1)) VIEWS_WORK=$(VIEWS_WORK) DESIGN_NAME=$(DESIGN_NAME) \
	    $(PLACE_ROUTE_RUN) flow/check_models.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/model_$(1).log; exit 1)
	grep -E "^(model|sdc)" $(VIEWS_WORK)/model_$(1).log

endef

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS)/6_final.odb flow/write_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	LAYOUT_DB=$< ABSTRACT_LEF=$@ CELL_LEFS="$(VIEW_CELL_LEFS)" VIEW_STAMP="$(VIEW_STAMP) flow/write_abstract.tcl" \
	    $(PLACE_ROUTE_RUN) flow/write_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1)

# The GDS is copied by name beside the database of the same run, because its own rule
# leads back to synthesis and would rerun the whole flow.
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

# netlists with every instance of the layout; the flow's own drops the physical-only cells
VIEW_CELL_CDLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(SRAM_DIR)/cdl/$(SRAM).cdl
$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).cdl &: $(RESULTS)/6_final.odb flow/write_netlist.tcl
	mkdir -p $(VIEWS_WORK)
	LAYOUT_DB=$< VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v VIEW_CDL=$(VIEWS_DIR)/$(DESIGN_NAME).cdl CELL_CDLS="$(VIEW_CELL_CDLS)" \
	    VIEW_STAMP="$(VIEW_STAMP) flow/write_netlist.tcl" $(PLACE_ROUTE_RUN) flow/write_netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/netlist.log; rm -f $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).cdl; exit 1)

# constraints with every budget resolved to its reference register, in plain SDC
$(VIEWS_DIR)/%.sdc: constraints/%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
        flow/write_constraints.tcl
	LAYOUT_DB=$(RESULTS)/6_final.odb $(VIEW_CORNER_ENV) MODE_SDC=$< VIEW_SDC=$@ \
	    VIEW_STAMP="$(VIEW_STAMP) flow/write_constraints.tcl from constraints/$*.sdc" \
	    $(PLACE_ROUTE_RUN) flow/write_constraints.tcl > $(VIEWS_WORK)/sdc_$*_written.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/sdc_$*_written.log; rm -f $@; exit 1)

# write_timing_model adds the clock port's driving cell to every arc, so the models are
# written from the functional constraints without set_driving_cell
$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Sign-off extracts once with the kit's rules and scales the capacitance for each corner.
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_fast = 0.88
$(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib: $(VIEW_LIBERTY_slow)
$(VIEWS_DIR)/$(DESIGN_NAME)_fast.lib: $(VIEW_LIBERTY_fast)
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(RESULTS)/6_final.odb $(VIEWS_WORK)/func_model.sdc \
        flow/write_timing_views.tcl
	mkdir -p $(VIEWS_WORK)
	LAYOUT_DB=$< VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_SDC=$(VIEWS_WORK)/func_model.sdc \
	    TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef RCX_RULES=$(VIEW_RCX_RULES) VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef VIEW_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib \
	    DESIGN_NAME=$(DESIGN_NAME) VIEW_STAMP="$(VIEW_STAMP) flow/write_timing_views.tcl" \
	    $(PLACE_ROUTE_RUN) flow/write_timing_views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/timing_$*.log; rm -f $(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef; exit 1)

# checked abstract and models into views/, for the sign-off command's rebuilt check
.PHONY: views-commit
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef _slow.lib _fast.lib) views/

# pictures of the routed block: signal wire density with the SRAMs, rows and pins and an enlarged corner,
# then the cells coloured by unit with their places in units.txt
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture: $(FINAL_DIR)/$(DESIGN_NAME).def scripts/layout_picture.py scripts/placement_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) --png $(PROJECT_DIR)/doc/layout.png \
	    --width 2000 > $(FINAL_DIR)/picture.log 2>&1 || (tail -20 $(FINAL_DIR)/picture.log; exit 1)
	cat $(FINAL_DIR)/picture.log
	$(LAYOUT_PYTHON) scripts/placement_picture.py --def $< --lef $(PICTURE_LEFS) --png $(PROJECT_DIR)/doc/placement.png \
	    --width 1000 --table $(FINAL_DIR)/units.txt > $(FINAL_DIR)/placement.log 2>&1 || (tail -20 $(FINAL_DIR)/placement.log; exit 1)
	tail -1 $(FINAL_DIR)/placement.log

# wire, extent, buffers and worst setup path of the nets that the architecture calls risky, on the
# routed database extracted with the kit's rules at the slow corner's capacitance
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RISKY_DIR = $(FLOW_BUILD)/risky
DECISION_PIN_REACH_UM = 300
risky-nets: $(RISKY_DIR)/risky_nets.txt
	cat $<

$(RISKY_DIR)/risky_nets.txt $(RISKY_DIR)/group_nets.tsv &: $(RESULTS)/6_final.odb flow/report_risky_nets.tcl constraints/func.sdc
	mkdir -p $(RISKY_DIR)
	LAYOUT_DB=$< LIBERTY="$(SLOW_LIB_FILES)" SDC=$(PROJECT_DIR)/constraints/func.sdc RCX_RULES=$(KIT_RCX_RULES) RC_SCALE=1.12 \
	    RISKY_SPEF=$(RISKY_DIR)/slow.spef RISKY_REPORT=$(RISKY_DIR)/risky_nets.txt RISKY_PATHS=$(RISKY_DIR)/paths.txt \
	    RISKY_NETS=$(RISKY_DIR)/group_nets.tsv PIN_REACH_UM=$(DECISION_PIN_REACH_UM) \
	    $(PLACE_ROUTE_RUN) flow/report_risky_nets.tcl > $(RISKY_DIR)/report.log 2>&1 \
	    || (tail -20 $(RISKY_DIR)/report.log; rm -f $(RISKY_DIR)/risky_nets.txt $(RISKY_DIR)/group_nets.tsv; exit 1)

# capacitance, switched capacitance and switching power of the risky groups on the workload, and the
# block's power by unit and kind, from the activity, parasitics, layout and power of a sign-off run
SIGNOFF_RUN ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)
POWER_GROUPS_DIR = $(FLOW_BUILD)/power_groups
POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SIGNOFF_RUN)/power/macro0.lib
power-groups: $(RISKY_DIR)/group_nets.tsv $(RESULTS)/6_final.def flow/report_group_capacitance.tcl scripts/power_groups.py
	mkdir -p $(POWER_GROUPS_DIR)
	LIBERTY="$(POWER_LIBERTY)" CELL_LEFS="$(PICTURE_LEFS)" LAYOUT_DEF=$(SIGNOFF_RUN)/layout/final.def \
	    SPEF=$(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef PORT_LOADS=$(SIGNOFF_RUN)/power/ports.sdc GROUP_NETS=$< \
	    GROUP_CAPACITANCE=$(POWER_GROUPS_DIR)/capacitance.tsv $(PLACE_ROUTE_RUN) flow/report_group_capacitance.tcl \
	    > $(POWER_GROUPS_DIR)/capacitance.log 2>&1 || (tail -20 $(POWER_GROUPS_DIR)/capacitance.log; exit 1)
	$(PYTHON) scripts/power_groups.py --signoff $(SIGNOFF_RUN) --layout $(RESULTS)/6_final.def --nets $< \
	    --capacitance $(POWER_GROUPS_DIR)/capacitance.tsv \
	    --liberty $(firstword $(POWER_LIBERTY)) --report $(POWER_GROUPS_DIR)/power_groups.txt

# registers by clock gate, SRAM ports, clock tree and cells added in layout, from a sign-off run and its build
POWER_BUDGET_DIR ?= $(PROJECT_DIR)/build/power_budget
# The layout and synthesis files are read, not made: they are no prerequisites, so that a SYNTH_NETLIST or
# FINAL_DIR of another build (a change's synthesis) is taken as it stands and never rebuilds the release.
POWER_BUDGET_INPUTS = $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).def $(SYNTH_NETLIST) $(dir $(SYNTH_NETLIST))cells.txt
power-budget: scripts/power_budget.py
	@for file in $(POWER_BUDGET_INPUTS); do test -e $$file || { echo "power-budget: no $$file; build it first"; exit 1; }; done
	mkdir -p $(POWER_BUDGET_DIR)
	$(PYTHON) scripts/power_budget.py --signoff $(SIGNOFF_RUN) --netlist $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --def $(FINAL_DIR)/$(DESIGN_NAME).def --synthesis $(SYNTH_NETLIST) --synthesis-cells $(dir $(SYNTH_NETLIST))cells.txt \
	    --liberty $(firstword $(POWER_LIBERTY)) --out $(POWER_BUDGET_DIR)

# routed cells, cell area and the cells added in layout by cause, with the hold cells by what they
# hold, from the layout and synthesis alone, for a layout that has no whole sign-off run
.PHONY: layout-cells
layout-cells: scripts/layout_cells.py
	@for file in $(POWER_BUDGET_INPUTS); do test -e $$file || { echo "layout-cells: no $$file; build it first"; exit 1; }; done
	$(PYTHON) scripts/layout_cells.py --def $(FINAL_DIR)/$(DESIGN_NAME).def --netlist $(FINAL_DIR)/$(DESIGN_NAME).v \
	    --synthesis $(SYNTH_NETLIST) --synthesis-cells $(dir $(SYNTH_NETLIST))cells.txt \
	    --liberty $(TYPICAL_LIB_FILES) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# clock tree by level, from each clock port through buffers and gates to the sinks: buffers, wire and
# power, above and below the gates, the leaves' fanout and the gates' distance from their sinks. On a
# sign-off run's layout and extraction the power is that run's; on a stage of the flow given as
# CLOCK_TREE_DB it is estimated from the flow's wire values and the run's activity at the typical corner.
CLOCK_TREE_DIR = $(FLOW_BUILD)/clock_tree
CLOCK_TREE_DB ?=
CLOCK_TREE_NAME = $(if $(CLOCK_TREE_DB),$(basename $(notdir $(CLOCK_TREE_DB))),signoff)
clock-tree-power: flow/report_clock_tree.tcl scripts/clock_tree_power.py
	mkdir -p $(CLOCK_TREE_DIR)
	LIBERTY="$(POWER_LIBERTY)" CLOCK_PORTS="eq_clk hclk" ACTIVITY=$(SIGNOFF_RUN)/activity/activity.tcl \
	    $(if $(CLOCK_TREE_DB),LAYOUT_DB=$(CLOCK_TREE_DB) RCX_RULES=$(KIT_RCX_RULES) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef,\
	    LAYOUT_DEF=$(SIGNOFF_RUN)/layout/final.def CELL_LEFS="$(PICTURE_LEFS)" SPEF=$(SIGNOFF_RUN)/parasitics/typ_1p20V_25C.spef) \
	    TREE_TABLE=$(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME)_tree.tsv GATE_TABLE=$(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME)_gates.tsv \
	    $(PLACE_ROUTE_RUN) flow/report_clock_tree.tcl > $(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME).log 2>&1 \
	    || (tail -20 $(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME).log; exit 1)
	$(PYTHON) scripts/clock_tree_power.py --tree $(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME)_tree.tsv \
	    --gates $(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME)_gates.tsv $(if $(CLOCK_TREE_DB),,--power $(SIGNOFF_RUN)/power/instances.tsv) \
	    --report $(CLOCK_TREE_DIR)/$(CLOCK_TREE_NAME).txt

# the pins by interface as placed, and against an earlier layout's DEF given as PINS_BEFORE
pin-table: $(FINAL_DIR)/$(DESIGN_NAME).def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py --def $< $(if $(PINS_BEFORE),--before $(PINS_BEFORE))

# the flow's own estimate of a stage at each corner in a session of its own, under the layout's
# functional constraints unless ESTIMATE_SDC names others, with every end's slack in a list beside the
# log, and the whole path of each start and end given in ESTIMATE_PAIRS (a tab between them); a stage
# before the clock tree needs ESTIMATE_CLOCKS=ideal
ESTIMATE_DB ?= $(RESULTS)/5_1_grt.odb
ESTIMATE ?= global_routing
ESTIMATE_SDC ?= $(FUNC_SDC)
ESTIMATE_CLOCKS ?= propagated
ESTIMATE_PAIRS ?=
estimates: $(ESTIMATE_DB) flow/report_estimates.tcl flow/layer_rc.tcl
	mkdir -p $(FLOW_BUILD)/estimates
	for corner in slow fast; do \
	    LAYOUT_DB=$< SDC=$(ESTIMATE_SDC) CORNER=$$corner ESTIMATE=$(ESTIMATE) ESTIMATE_CLOCKS=$(ESTIMATE_CLOCKS) \
	        TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	        RCX_RULES=$(KIT_RCX_RULES) ENDS=$(FLOW_BUILD)/estimates/$(ESTIMATE)_$$corner.tsv \
	        PATH_PAIRS=$(ESTIMATE_PAIRS) PATH_REPORT=$(FLOW_BUILD)/estimates/$(ESTIMATE)_$${corner}_paths.txt \
	        $(PLACE_ROUTE_RUN) flow/report_estimates.tcl > $(FLOW_BUILD)/estimates/$(ESTIMATE)_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/estimates/$(ESTIMATE)_$$corner.log; exit 1; }; \
	    grep "^estimate" $(FLOW_BUILD)/estimates/$(ESTIMATE)_$$corner.log; \
	done

# the path classes that the 150 MHz grade is expected to lose, and every other group below
# CLASS_BELOW ns, from the slow corner's list of the estimate; their worst paths are read by
# make estimates ESTIMATE_PAIRS=$(FLOW_BUILD)/estimates/<stage>_pairs.tsv
CLASS_BELOW = 0.604
.PHONY: slack-classes
slack-classes: scripts/slack_classes.py
	$(PYTHON) scripts/slack_classes.py $(FLOW_BUILD)/estimates/$(ESTIMATE)_slow.tsv --below $(CLASS_BELOW) \
	    --pairs $(FLOW_BUILD)/estimates/$(ESTIMATE)_pairs.tsv

# the flow's fast hold estimate of the shift mode against sign-off's slack list of the same layout, at
# the clock crossings and the worst ends; a crossing end more than 0.1 ns off fails
estimate-check: $(ESTIMATE_DB) scripts/estimate_against_signoff.py
	$(MAKE) estimates ESTIMATE_SDC=$(PROJECT_DIR)/constraints/shift.sdc
	$(PYTHON) scripts/estimate_against_signoff.py --estimate $(FLOW_BUILD)/estimates/$(ESTIMATE)_fast.tsv \
	    --signoff $(SIGNOFF_REPORTS)/timing/shift/$(VIEW_SIGNOFF_CORNER_fast)/sta.tsv

# the flow's slow setup estimate of a stage against sign-off's functional slack list of the routed layout,
# end by end on sign-off's 200 worst setup ends; an end that the estimate reads more than
# ESTIMATE_OPTIMISM ns better than sign-off fails
ESTIMATE_OPTIMISM = 0.10
ESTIMATE_STAGE = $(basename $(notdir $(ESTIMATE_DB)))
.PHONY: estimate-check-setup
estimate-check-setup: $(ESTIMATE_DB) scripts/estimate_against_signoff.py scripts/slack_classes.py
	$(MAKE) estimates
	$(PYTHON) scripts/estimate_against_signoff.py --side max --no-crossings --optimism-limit $(ESTIMATE_OPTIMISM) \
	    --estimate $(FLOW_BUILD)/estimates/$(ESTIMATE)_slow.tsv \
	    --signoff $(SIGNOFF_REPORTS)/timing/func/$(VIEW_SIGNOFF_CORNER_slow)/sta.tsv \
	    --table $(FLOW_BUILD)/estimates/$(ESTIMATE_STAGE)_setup_against_signoff.tsv

# decap and net capacitance between the supplies of the routed block, the decap cells' own from an
# AC simulation of their transistor netlists
SUPPLY_DIR = $(FLOW_BUILD)/supply
TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
supply-capacitance: $(RESULTS)/6_final.odb flow/report_supply_capacitance.tcl scripts/decap_capacitance.py
	mkdir -p $(SUPPLY_DIR)
	$(PYTHON) scripts/decap_capacitance.py --cells $(DECAP_CELLS) > $(SUPPLY_DIR)/decap.txt
	LAYOUT_DB=$< LIBERTY="$(TYPICAL_LIB_FILES)" RCX_RULES=$(KIT_RCX_RULES) SPEF=$(SUPPLY_DIR)/typical.spef \
	    DECAP_FF="$$(sed 's/: / /; s/ fF.*//' $(SUPPLY_DIR)/decap.txt)" \
	    $(PLACE_ROUTE_RUN) flow/report_supply_capacitance.tcl > $(SUPPLY_DIR)/report.log 2>&1 \
	    || (tail -20 $(SUPPLY_DIR)/report.log; exit 1)
	cat $(SUPPLY_DIR)/decap.txt
	grep "^supply" $(SUPPLY_DIR)/report.log

# the whole level from synthesis to GDS and the views that sign-off compares with views/, then
# the sign-off command at both grades, the project's own checks and the views' checks against
# sign-off's timing
signoff: $(FINAL_FILES) $(PLACED_DEF) $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef _slow.lib _fast.lib) $(GRADE150_DESIGN)
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) || status=1; \
	signoff run signoff/$(DESIGN_NAME)_150.toml -j $(THREADS) || status=1; \
	$(MAKE) -k check-xprop check-rules check-reset-crossing check-scan views views-check-faults eco-reset-fault SCAN_STAGE=routed \
	    || status=1; \
	$(MAKE) directed DIRECTED_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v || status=1; \
	exit $$status

# placed layout as DEF and netlist (PLACED_DEF and PLACED_NETLIST are set beside FINAL_FILES)
placed-def: $(PLACED_DEF)

$(PLACED_DEF): $(RESULTS)/3_place.odb flow/write_layout.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_DEF=$@ LAYOUT_NETLIST=$(PLACED_NETLIST) $(PLACE_ROUTE_RUN) flow/write_layout.tcl > $(@D)/write.log 2>&1 \
	    || (tail -20 $(@D)/write.log; exit 1)

$(RESULTS)/3_place.odb:
	$(MAKE) place

# equivalence of the placed netlist with the rtl
equiv-placed: $(PLACED_DEF)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(SYNTH_RTL)" \
	    EQUIV_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    EQUIV_MACROS=$(SRAM) EQUIV_MACRO_MODELS=$(SRAM_DIR)/verilog/$(SRAM).v \
	    EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_CLOCKS="eq_clk hclk" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_OUTPUTS=scan_out \
	    EQUIV_BUDGET_S=1800 $(EQUIVALENCE_RUN) $(PLACED_NETLIST) $(FLOW_BUILD)/equiv

# constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --early $(PLACED_DEF)

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --plan $(FLOORPLAN_DIR)/floorplan.json \
	    --utilization $(FLOORPLAN_UTILIZATION) --aspect $(FLOORPLAN_ASPECT) --channel $(FLOORPLAN_CHANNEL) \
	    --macro-lef $(SRAM_DIR)/lef/$(SRAM).lef --macro $(SRAM) \
	    --min-layer $(MIN_ROUTING_LAYER) --max-layer $(MAX_ROUTING_LAYER) \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
	$(PYTHON) scripts/check_chains.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS)

# spare cells against the grid, the chain definition and their reach over the rows, on the routed
# layout unless SPARES_DEF names another; the table of cluster places for the integration notes
SPARES_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
SPARES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
SPARE_REACH_UM = 250
.PHONY: check-spares spare-table
check-spares: $(SPARES_DEF) scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --chains $(RESULTS)/scan_chains.txt --lef $(SPARES_LEFS) \
	    --grid $(SPARE_GRID) --reach $(SPARE_REACH_UM)

spare-table: $(SPARES_DEF) scripts/check_spares.py
	@$(PYTHON) scripts/check_spares.py --def $(SPARES_DEF) --chains $(RESULTS)/scan_chains.txt --lef $(SPARES_LEFS) \
	    --grid $(SPARE_GRID) --table

# A trial of a metal-only change with a spare cell (runs/eco_trial.rst). A copy of the layout stages
# gets the change on the routed and filled database and its final stage and GDS are made again; the
# sign-off command then checks the changed layout with its own configuration and output folder, its
# frozen check against the routed DEF included. The change puts a spare buffer into one net, so the
# function and the equivalence stay; the spare check fails on the changed DEF by design.
ECO_DIR = $(FLOW_BUILD)/eco
ECO_WORK = $(ECO_DIR)/orfs
ECO_RESULTS = $(subst $(ORFS_WORK),$(ECO_WORK),$(RESULTS))
ECO_SPARE ?= spare_0_1_buf
ECO_SINK ?= u_ahb_regs.cfg_dd_thr\[0\]$$_DFFE_PN0P_
ECO_SINK_PIN ?= D
ECO_CHECKS ?= frozen,equiv,drc,lvs,antenna,routing,parasitics,electrical,corners,slack,clocks
.PHONY: eco-trial eco-trial-signoff
eco-trial: $(FINAL_FILES) flow/eco_spare_trial.tcl
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/final
	cp -a $(ORFS_WORK) $(ECO_WORK)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	LAYOUT_DB=$(RESULTS)/6_1_fill.odb ECO_SPARE=$(ECO_SPARE) ECO_SINK='$(ECO_SINK)' ECO_SINK_PIN=$(ECO_SINK_PIN) \
	    ECO_DB=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORT=$(ECO_DIR)/change.txt ECO_DRC=$(ECO_DIR)/route_drc.rpt \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FASTROUTE_TCL=$(PROJECT_DIR)/flow/fastroute.tcl \
	    $(PLACE_ROUTE_RUN) flow/eco_spare_trial.tcl > $(ECO_DIR)/change.log 2>&1 || (tail -20 $(ECO_DIR)/change.log; exit 1)
	cat $(ECO_DIR)/change.txt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
	    do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || (tail -20 $(ECO_DIR)/final.log; exit 1)
	for kind in def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/final/$(DESIGN_NAME).$$kind; done

# the release configuration with the changed layout's DEF and GDS in place of the routed ones, and the
# routed DEF as the frozen start: the same cells in the same places, pins, outline, contacts and the
# supply layers above Metal5 unchanged
eco-trial-signoff:
	sed -e 's|^def = "build/flow/final/|def = "build/flow/eco/final/|' -e 's|^gds = "build/flow/final/|gds = "build/flow/eco/final/|' \
	    signoff/$(DESIGN_NAME).toml > $(ECO_DIR)/eco_trial.toml
	test $$(grep -c '"build/flow/eco/final/' $(ECO_DIR)/eco_trial.toml) -eq 2
	printf '%s\n' '' '[frozen]' 'start = "build/flow/final/$(DESIGN_NAME).def"' 'keep = ["base_layers", "pins", "outline"]' \
	    'layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]' \
	    'reason = "a trial of a metal-only change: one spare buffer wired into one net of the routed layout"' \
	    >> $(ECO_DIR)/eco_trial.toml
	signoff run $(ECO_DIR)/eco_trial.toml --only $(ECO_CHECKS) --out $(ECO_DIR)/signoff -j $(THREADS)

# timing triage after placement
TRIAGE_DIR = $(FLOW_BUILD)/triage
TRIAGE_DB ?= $(RESULTS)/3_place.odb
triage: $(TRIAGE_DB)
	mkdir -p $(TRIAGE_DIR)
	LAYOUT_DB=$< SDC=$(FUNC_SDC) REPORT=$(TRIAGE_DIR)/paths.txt PATH_COUNT=2000 \
	    LIBERTY="$(SLOW_LIB_FILES)" $(PLACE_ROUTE_RUN) flow/report_paths.tcl > $(TRIAGE_DIR)/report.log 2>&1 \
	    || (tail -20 $(TRIAGE_DIR)/report.log; exit 1)
	grep -E "^(worst slack|tns)" $(TRIAGE_DIR)/report.log
	$(PYTHON) scripts/triage_paths.py $(TRIAGE_DIR)/paths.txt | tee $(TRIAGE_DIR)/triage.txt

signoff-ci:
	signoff run signoff/$(DESIGN_NAME).toml -j $(THREADS) --only lock,design,bench,coverage,mutants

# The 150 MHz grade judges the same layout with its own limits. Its design description is design.json
# with eq_clk at the grade's period, so that the locked bench runs and measures throughput there, and
# with the grade's functional constraints.
.PHONY: design-150 signoff-ci-150 early-150
design-150: $(GRADE150_DESIGN)

$(GRADE150_DESIGN): design.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; d = json.load(open("$<")); \
	    [clock.update(period_ns=$(GRADE150_PERIOD), target_ns=$(GRADE150_PERIOD)) for clock in d["clocks"] if clock["port"] == "eq_clk"]; \
	    d["flow"]["sdc"] = ["constraints/func_150.sdc"]; print(json.dumps(d, indent=2))' > $@.new
	grep -q '"period_ns": $(GRADE150_PERIOD)' $@.new || { echo "design-150: no eq_clk in $<"; exit 1; }
	mv $@.new $@

signoff-ci-150: $(GRADE150_DESIGN)
	signoff run signoff/$(DESIGN_NAME)_150.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$(DESIGN_NAME)_150_ci

early-150: $(PLACED_DEF) $(GRADE150_DESIGN)
	signoff run signoff/$(DESIGN_NAME)_150.toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff/$(DESIGN_NAME)_150.early

ci: SCAN_STAGE = placed
ci: test directed signoff-ci signoff-ci-150 place equiv-placed early early-150 check-floorplan check-scan check-xprop check-rules \
    check-reset-crossing
	$(MAKE) check-spares SPARES_DEF=$(PLACED_DEF)
	$(MAKE) directed DIRECTED_NETLIST=$(PLACED_NETLIST)

versions:
	@$(TOOL_VERSIONS)

# own checks beside sign-off, at two simulator threads, on the release unless a change's target
# names its RTL copy, synthesis, stitched netlist and unscanned flops
CHECK_THREADS ?= 2
CHECK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
CHECK_RTL_ROOT ?= .
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
CHECKS_DIR ?= $(PROJECT_DIR)/build/checks
# the stitched netlist of the stage asked for: placed (make ci) or routed (make signoff, the default)
SCAN_STAGE ?= routed
SCAN_NETLIST_placed = $(PLACED_NETLIST)
SCAN_NETLIST_routed = $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(SCAN_NETLIST_$(SCAN_STAGE))
SCAN_UNSCANNED ?=
CAPTURE_UNSCANNED ?=
.PHONY: check-xprop check-rules check-scan check-reset-crossing
check-xprop check-rules check-scan: private THREADS = $(CHECK_THREADS)

check-xprop: $(CHECK_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) --netlist $(CHECK_SYNTH_NETLIST) \
	    --rtl-root $(CHECK_RTL_ROOT) --log-dir $(CHECKS_DIR)/xprop

# every hclk register that the assertion of eq_rst_n reaches is the first of two hclk flops, or the one
# flop that it clears ahead of them
check-reset-crossing: $(CHECK_SYNTH_NETLIST) scripts/check_reset_crossing.py
	$(PYTHON) scripts/check_reset_crossing.py --netlist $(CHECK_SYNTH_NETLIST) --liberty $(CHECK_LIBERTY)

check-rules: $(CHECK_SYNTH_NETLIST)
	$(PYTHON) scripts/check_rules.py --netlist $(CHECK_SYNTH_NETLIST) --liberty $(CHECK_LIBERTY)
	$(PYTHON) scripts/check_error_loop.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) \
	    --rtl-root $(CHECK_RTL_ROOT) --log $(CHECKS_DIR)/error_loop.log

# the stitched netlist of SCAN_STAGE; the capture's expected unload comes from the chain
# definition of the stitching and the synthesis netlist, not from the netlist under test
check-scan:
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan: SCAN_STAGE is $(SCAN_STAGE), not placed or routed"; exit 1; }
	$(PYTHON) scripts/check_scan.py --netlist $(SCAN_NETLIST) --liberty $(CHECK_LIBERTY) \
	    $(if $(SCAN_UNSCANNED),--unscanned $(SCAN_UNSCANNED)) \
	    --simulator "$(SIMULATE)" --models $(BENCH_MODELS) --log $(CHECKS_DIR)/scan.log
	$(PYTHON) scripts/check_capture.py --netlist $(SCAN_NETLIST) --definition $(RESULTS)/scan_chains.txt \
	    --reference $(CHECK_SYNTH_NETLIST) $(if $(CAPTURE_UNSCANNED),--unscanned $(CAPTURE_UNSCANNED)) \
	    --liberty $(CHECK_LIBERTY) --simulator "$(SIMULATE)" --models $(BENCH_MODELS) --work $(CHECKS_DIR)/capture
