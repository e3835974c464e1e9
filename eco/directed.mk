# Directed tests of release 1.3 on the changed RTL, or with DIRECTED_NETLIST on that netlist with the cell
# models. They run from a copy of tests/directed with eco/directed.patch applied, which adds the loss test.
ECO1_DIRECTED = $(ECO1_SRC)/tests/directed
ECO1_DIRECTED_TESTS ?= loss eq_reset h_reset memory stall_overflow
ECO1_DIRECTED_JOBS ?= 1
ECO1_DIRECTED_LOG = $(PROJECT_DIR)/$(ECO1_BUILD)/directed_$(if $(DIRECTED_NETLIST),$(notdir $(patsubst %/,%,$(dir $(DIRECTED_NETLIST)))),rtl)
.PHONY: eco1-directed eco1-directed-copy eco1-directed-mutants

eco1-directed-copy: eco1-rtl
	rm -rf $(ECO1_DIRECTED)
	mkdir -p $(dir $(ECO1_DIRECTED))
	cp -r tests/directed $(ECO1_DIRECTED)
	patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < eco/directed.patch

eco1-directed: eco1-directed-copy
	$(PYTHON) $(ECO1_DIRECTED)/run_directed.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) \
	    $(if $(DIRECTED_NETLIST),--netlist $(DIRECTED_NETLIST),--design $(ECO1_DESIGN)) \
	    --tests $(ECO1_DIRECTED_TESTS) --jobs $(ECO1_DIRECTED_JOBS) --log-dir $(ECO1_DIRECTED_LOG)

# The loss test on each deliberately broken copy of the change in eco/tests/mutants, on the RTL. A mutant
# counts as found only when one of the test's checks failed, so a run that did not compile finds nothing.
ECO1_MUTANTS = $(basename $(notdir $(wildcard eco/tests/mutants/*.patch)))
ECO1_MUTANT_BUILD = $(ECO1_BUILD)/mutants
eco1-directed-mutants: eco1-directed-copy
	@status=0; \
	for mutant in $(ECO1_MUTANTS); do \
	    source=$(ECO1_MUTANT_BUILD)/$$mutant; \
	    rm -rf $$source; mkdir -p $$source; \
	    cp --parents $(RTL_FILES) $$source; \
	    patch -s -d $$source -p1 --forward --no-backup-if-mismatch < eco/tests/mutants/$$mutant.patch || exit 1; \
	    $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; print(json.dumps(d, indent=2))' \
	        $$source > $$source/design.json; \
	    $(PYTHON) $(ECO1_DIRECTED)/run_directed.py --simulator "$(SIMULATE)" --models $(BENCH_MODELS) --design $$source/design.json \
	        --tests loss --no-clock-check --log-dir $$source/log > $$source/run.txt; \
	    if grep -q '^DIRECTED FAIL \[loss\] [0-9.]* ns: ' $$source/log/loss.log; then \
	        echo "found $$mutant: $$(grep -m1 '^DIRECTED FAIL' $$source/log/loss.log | cut -d: -f2-)"; \
	    else \
	        echo "NOT FOUND $$mutant ($$source/run.txt)"; status=1; \
	    fi; \
	done; \
	test -n "$(ECO1_MUTANTS)" && exit $$status
