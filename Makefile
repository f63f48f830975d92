include flow/config.mk
include tools/tools.mk

# build may be a link into a cache folder that a new machine does not have yet
$(shell mkdir -p "$$(readlink -f build)")

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
PLAN := $(FLOW_BUILD)/floorplan/plan.tcl
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
PLACED_DEF := $(FLOW_BUILD)/place/placed.def
ROUTED_DB := $(FLOW_BUILD)/route/routed.odb
SIGNOFF_CONFIG ?= signoff/daetra_slb.toml

.PHONY: synth floorplan place route equivalence early check-floorplan check-floorplan-bad ci-flow

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/config.mk tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "synthesis of $(TOP), log in $(@D)/synth.log"
	@$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/synth.log
	python3 flow/unit_cells.py $@ | tee $(@D)/unit_cells.txt

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) tools/layout_hook.tcl flow/floorplan.py flow/floorplan.tcl flow/macros.tcl flow/taps.tcl \
    flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl flow/checks.tcl flow/read_design.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	@python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(LEFS) --tcl $(PLAN) --json $(@D)/plan.json
	@echo "floorplan, log in $(@D)/floorplan.log"
	@FLOW_STAGE=floorplan FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_PLAN=$(PLAN) FLOW_OUT=$(@D) $(LAYOUT) flow/floorplan.tcl \
	  > $(@D)/floorplan.log 2>&1 || { tail -n 30 $(@D)/floorplan.log; exit 1; }

place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOORPLAN_DB) flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/config.mk tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "global placement and scan stitching, log in $(@D)/place.log"
	@FLOW_STAGE=place FLOW_FLOORPLAN=$(FLOORPLAN_DB) FLOW_OUT=$(@D) $(LAYOUT) flow/place.tcl \
	  > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	grep -E '^(worst slack|tns)' $(@D)/place.log
	python3 flow/unit_cells.py $(@D)/placed.v > $(@D)/unit_cells.txt
	python3 flow/path_groups.py $(@D)/setup_ends.rpt 40 > $(@D)/path_groups.txt
	head -n 12 $(@D)/path_groups.txt

route: $(ROUTED_DB)

$(ROUTED_DB): $(PLACED_DEF) flow/route.tcl flow/congestion.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "global route, log in $(@D)/route.log"
	@FLOW_STAGE=route FLOW_PLACED=$(FLOW_BUILD)/place/placed.odb FLOW_PLAN=$(PLAN) FLOW_OUT=$(@D) $(LAYOUT) flow/route.tcl \
	  > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	cat $(@D)/congestion.rpt
	grep -E '^(worst slack|tns)' $(@D)/route.log
	python3 flow/path_groups.py $(@D)/setup_ends.rpt 40 > $(@D)/path_groups.txt
	head -n 12 $(@D)/path_groups.txt

equivalence: $(PLACED_DEF)
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/reference $(EQUIVALENCE_DIR)/netlist
	@echo "equivalence reference, log in $(EQUIVALENCE_DIR)/reference.log"
	@$(EQUIVALENCE_REFERENCE) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	python3 tools/drop_ports.py $(FLOW_BUILD)/place/placed.v $(EQUIVALENCE_DIR)/netlist/placed_functional.v scan_out
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIVALENCE_DIR)/stages
	@$(EQUIVALENCE_JOB)
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/reference/findings.txt || true
	@grep golden_x $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence of the placed netlist, log in $(EQUIVALENCE_DIR)/run.log"
	@($(EQUIVALENCE)) > $(EQUIVALENCE_DIR)/run.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/run.log; exit 1; }
	tail -n 3 $(EQUIVALENCE_DIR)/run.log

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	@python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(FLOW_BUILD)/floorplan/floorplan.def \
	  --plan $(FLOW_BUILD)/floorplan/plan.json --lef $(LEFS)

# the check must reject a layout with a bank turned R180 and a decision port on the north edge
check-floorplan-bad:
	mkdir -p $(FLOW_BUILD)
	@! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --floorplan tests/cases/floorplan_bad/placed.def --plan tests/cases/floorplan_bad/plan.json --pending /dev/null \
	  --lef $(LEFS) > $(FLOW_BUILD)/check_floorplan_bad.log
	@grep 'g_bank\[3\].* orientation R180' $(FLOW_BUILD)/check_floorplan_bad.log
	@grep 'dec_tvalid .* not on the south edge' $(FLOW_BUILD)/check_floorplan_bad.log

ci-flow: synth floorplan place equivalence early check-floorplan check-floorplan-bad

# reference model, test cases and protocol models
PYTHON ?= python3

.PHONY: cases cases-check model-test model bench-signoff ci

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# the committed cases must be what the generator writes
cases-check:
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases > /dev/null
	for file in build/model/cases/*.hex; do cmp $$file tests/cases/$${file##*/} || exit 1; done

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# protocol models, run outside CI; they need the Debian package rumur
MODEL_SOURCES := model/murphi/messages.m model/murphi/pipeline.m
MODEL_BUILD := build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16

model: $(patsubst model/murphi/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection off --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out, a crash, a failed property or a missing summary fails the target
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; status=$$?; \
	  grep -v 'states explored' $@.part | tail -n 6; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	    echo "model $* failed (exit $$status), see $@.part"; exit 1; fi
	mv $@.part $@

# sign-off of the sources: locked limits, design description and testbench
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# the README's test command
ci: bench-signoff model-test cases-check ci-flow
