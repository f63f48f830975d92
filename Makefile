include flow/config.mk
include tools/tools.mk
include tools/simulation.mk

# build may be a link into a cache folder that a new machine does not have yet
$(shell mkdir -p "$$(readlink -f build)")

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
PLAN := $(FLOW_BUILD)/floorplan/plan.tcl
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
PLACED_DEF := $(FLOW_BUILD)/place/placed.def
CTS_DB := $(FLOW_BUILD)/cts/cts.odb
ROUTED_DB := $(FLOW_BUILD)/route/routed.odb
HOLD_REMOVAL_DB := $(FLOW_BUILD)/hold_removal/removed.odb
ROUTE_ECO_DB := $(FLOW_BUILD)/route_eco/eco.odb
RECOVERY_DB := $(FLOW_BUILD)/vt_recovery/recovered.odb
FINAL_GDS := $(FLOW_BUILD)/final/$(TOP).gds
SIGNOFF_CONFIG ?= signoff/daetra_slb.toml

.PHONY: synth floorplan place cts route hold-removal route-eco vt-recovery final equivalence early check-floorplan check-floorplan-bad ci-flow

# content stamps: a stage's stamp holds a hash of its scripts, its settings and the stamp of the
# stage before, and is written again only when that hash changes, so that a stage runs again when
# the content of its inputs changes, not their dates
STAMPS = $(FLOW_BUILD)/stamps
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(SYNTHESIS))

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$< tools/layout_hook.tcl flow/floorplan.py flow/floorplan.tcl flow/macros.tcl flow/taps.tcl \
	  flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl flow/checks.tcl flow/read_design.tcl,$(LAYOUT))

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$< flow/place.tcl flow/passthrough.tcl flow/scan_stitch.tcl,$(LAYOUT))

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stamp,$< flow/cts.tcl flow/scan_reorder.tcl,$(FAST_LIBS) $(CLOCK_SLEW) $(CLOCK_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stamp,$< flow/route.tcl flow/congestion.tcl,$(SETUP_MARGIN) $(HOLD_MARGIN))

$(STAMPS)/hold_removal: $(STAMPS)/route FORCE
	$(call stamp,$< flow/hold_removal.tcl flow/hold_scene.tcl flow/eco_counts.tcl scripts/hold_removal.py $(SHIFT_SDC), \
	  $(LAYOUT) $(FAST_LIBS) $(SKEW_LIBS_typical) $(SKEW_LIBS_fast) $(HOLD_MARGIN) $(HOLD_REMOVAL_GUARD) \
	  $(HOLD_REMOVAL_SHARE) $(HOLD_REMOVAL_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_TOUCH_PERCENT))

$(STAMPS)/route_eco: $(STAMPS)/hold_removal FORCE
	$(call stamp,$< eco/eco.tcl flow/eco_counts.tcl tools/eco_hook.tcl,$(ROUTE_ECO_LAYOUT) $(ECO_ROUNDS) \
	  $(ECO_TOUCH_PERCENT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(STAMPS)/vt_recovery: $(STAMPS)/route_eco FORCE
	$(call stamp,$< flow/vt_recovery.tcl $(ECO_SDC),$(RECOVERY_SETUP_MARGIN) $(RECOVERY_HOLD_MARGIN) \
	  $(RECOVERY_PORT_MARGIN) $(RECOVERY_SLEW_LIMIT) $(RECOVERY_BATCHES) $(RECOVERY_TYPICAL_LIBS))

$(STAMPS)/final: $(STAMPS)/vt_recovery FORCE
	$(call stamp,$< flow/final.tcl flow/gds.py,$(CELL_GDS))

$(STAMPS)/eco: $(STAMPS)/final FORCE
	$(call stamp,$< eco/eco.tcl flow/eco_counts.tcl tools/eco_hook.tcl $(ECO_SDC),$(ECO_LAYOUT) $(ECO_ROUNDS) $(ECO_TOUCH_PERCENT) \
	  $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

$(STAMPS)/eco_final: $(STAMPS)/eco FORCE
	$(call stamp,$< flow/final.tcl flow/gds.py,$(CELL_GDS))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "synthesis of $(TOP), log in $(@D)/synth.log"
	@$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(@D)/synth.log
	python3 flow/unit_cells.py $@ | tee $(@D)/unit_cells.txt

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan | $(SYNTH_NETLIST)
	rm -rf $(@D) && mkdir -p $(@D)
	@python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(LEFS) --tcl $(PLAN) --json $(@D)/plan.json
	@echo "floorplan, log in $(@D)/floorplan.log"
	@FLOW_STAGE=floorplan FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_PLAN=$(PLAN) FLOW_OUT=$(@D) $(LAYOUT) flow/floorplan.tcl \
	  > $(@D)/floorplan.log 2>&1 || { tail -n 30 $(@D)/floorplan.log; exit 1; }

place: $(PLACED_DEF)

$(PLACED_DEF): $(STAMPS)/place | $(FLOORPLAN_DB)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "global placement and scan stitching, log in $(@D)/place.log"
	@FLOW_STAGE=place FLOW_FLOORPLAN=$(FLOORPLAN_DB) FLOW_OUT=$(@D) $(LAYOUT) flow/place.tcl \
	  > $(@D)/place.log 2>&1 || { tail -n 30 $(@D)/place.log; exit 1; }
	grep -E '^(worst slack|tns)' $(@D)/place.log
	python3 flow/unit_cells.py $(@D)/placed.v > $(@D)/unit_cells.txt
	python3 flow/path_groups.py $(@D)/setup_ends.rpt 40 > $(@D)/path_groups.txt
	head -n 12 $(@D)/path_groups.txt

cts: $(CTS_DB)

$(FLOW_BUILD)/libs/%_fast.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed -e 's/^library *( *$* *)/library ($*_fast)/' $< > $@

$(CTS_DB): $(STAMPS)/cts | $(PLACED_DEF) $(FAST_MEMORY_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "clock tree and timing repair, log in $(@D)/cts.log"
	@FLOW_STAGE=cts FLOW_PLACED=$(FLOW_BUILD)/place/placed.odb FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  FLOW_CLOCK_SLEW=$(CLOCK_SLEW) FLOW_CLOCK_SKEW=$(CLOCK_SKEW) FLOW_SETUP_MARGIN=$(SETUP_MARGIN) \
	  FLOW_HOLD_MARGIN=$(HOLD_MARGIN) $(LAYOUT) flow/cts.tcl \
	  > $(@D)/cts.log 2>&1 || { tail -n 30 $(@D)/cts.log; exit 1; }
	grep -E '^(corner|worst slack|tns)' $(@D)/cts.log
	python3 flow/path_groups.py $(@D)/setup_ends.rpt 40 > $(@D)/path_groups.txt
	head -n 12 $(@D)/path_groups.txt

route: $(ROUTED_DB)

$(ROUTED_DB): $(STAMPS)/route | $(CTS_DB)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "global route, repair, detailed route and fill, log in $(@D)/route.log"
	@FLOW_STAGE=route FLOW_CTS=$(CTS_DB) FLOW_PLAN=$(PLAN) FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  FLOW_SETUP_MARGIN=$(SETUP_MARGIN) FLOW_HOLD_MARGIN=$(HOLD_MARGIN) $(LAYOUT) flow/route.tcl \
	  > $(@D)/route.log 2>&1 || { tail -n 30 $(@D)/route.log; exit 1; }
	cat $(@D)/congestion.rpt
	grep -E '^(global route|worst slack|tns)' $(@D)/route.log

# hold buffers that the routed layout does not need are taken out, judged in both modes at SS, TT
# and FF on extracted wires; the first stage of the A-step ECO, within its instance budget
HOLD_REMOVAL = python3 scripts/hold_removal.py --layout '$(LAYOUT)' --start $(ROUTED_DB) \
  --libs "$(SKEW_LIBS_slow)" "$(SKEW_LIBS_typical)" "$(SKEW_LIBS_fast)" --fast-libs "$(FAST_LIBS)" \
  --sdc $(FUNC_SDC) $(SHIFT_SDC) --margin $(HOLD_MARGIN) --guard $(HOLD_REMOVAL_GUARD) \
  --setup-margin $(ECO_SETUP_MARGIN) --touch-percent $(ECO_TOUCH_PERCENT) --share $(HOLD_REMOVAL_SHARE) \
  --rounds $(HOLD_REMOVAL_ROUNDS)
.PHONY: hold-removal-bad
hold-removal: $(HOLD_REMOVAL_DB)

$(HOLD_REMOVAL_DB): $(STAMPS)/hold_removal | $(ROUTED_DB) $(FAST_MEMORY_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "hold buffer removal on the routed layout, log in $(@D)/removal.log"
	@$(HOLD_REMOVAL) --out $(@D) > $(@D)/removal.log 2>&1 || { tail -n 30 $(@D)/removal.log; exit 1; }
	grep -E '^(before|round_[0-9]+) |^round [0-9]+: |^hold removal: |^selected ' $(@D)/removal.log
	cat $(@D)/rounds.csv

# the same stage with 20 buffers taken out that the selection keeps: the six scenes must trace
# each of them and put it back
hold-removal-bad: $(FAST_MEMORY_LIBS)
	rm -rf $(FLOW_BUILD)/hold_removal_bad && mkdir -p $(FLOW_BUILD)/hold_removal_bad
	@echo "hold buffer removal with needed buffers taken out, log in $(FLOW_BUILD)/hold_removal_bad/removal.log"
	@$(HOLD_REMOVAL) --out $(FLOW_BUILD)/hold_removal_bad --force-out 20 > $(FLOW_BUILD)/hold_removal_bad/removal.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/hold_removal_bad/removal.log; exit 1; }
	@grep -E '^round 1: [1-9][0-9]* ends newly under' $(FLOW_BUILD)/hold_removal_bad/removal.log
	@grep 'forced out and put back: 20 of 20' $(FLOW_BUILD)/hold_removal_bad/removal.log

# the A-step's last hold and slew misses are repaired on the routed database, on extracted wires,
# by the same rounds as the B-step ECO under the A-step constraints. The hold removal counts
# against the same instance budget.
route-eco: $(ROUTE_ECO_DB)

$(ROUTE_ECO_DB): $(STAMPS)/route_eco | $(HOLD_REMOVAL_DB)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "timing ECO at 925.9 ps on the routed layout, log in $(@D)/eco.log"
	@FLOW_STAGE=eco ECO_START=$(HOLD_REMOVAL_DB) ECO_EARLIER_RECORD=$(FLOW_BUILD)/hold_removal/rounds.csv \
	  FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_TOUCH_PERCENT=$(ECO_TOUCH_PERCENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ROUTE_ECO_LAYOUT) eco/eco.tcl \
	  > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	cat $(@D)/rounds.csv

# cells with slack move to a higher threshold on the routed layout, judged under the B-step
# constraints, which are tighter than the A-step's on every path; leakage at TT before and after
vt-recovery: $(RECOVERY_DB)

$(RECOVERY_DB): $(STAMPS)/vt_recovery | $(ROUTE_ECO_DB) $(FAST_MEMORY_LIBS)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "threshold recovery on the routed layout, log in $(@D)/recovery.log"
	@FLOW_STAGE=vt_recovery FLOW_ROUTED=$(ROUTE_ECO_DB) FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  RECOVERY_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) RECOVERY_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) \
	  RECOVERY_PORT_MARGIN=$(RECOVERY_PORT_MARGIN) \
	  RECOVERY_SLEW_LIMIT=$(RECOVERY_SLEW_LIMIT) RECOVERY_BATCHES="$(RECOVERY_BATCHES)" $(ECO_FINAL_LAYOUT) \
	  flow/vt_recovery.tcl > $(@D)/recovery.log 2>&1 || { tail -n 30 $(@D)/recovery.log; exit 1; }
	@$(foreach step,before after,echo "leakage $(step) recovery, log in $(@D)/leakage_$(step).log"; \
	  FLOW_STAGE=leakage RECOVERY_DB=$(if $(filter before,$(step)),$(ROUTE_ECO_DB),$@) RECOVERY_SPEF=$(@D)/recovery.spef \
	  RECOVERY_TYPICAL_LIBS="$(RECOVERY_TYPICAL_LIBS)" $(LAYOUT) flow/vt_recovery.tcl > $(@D)/leakage_$(step).log 2>&1 \
	  || { tail -n 30 $(@D)/leakage_$(step).log; exit 1; };)
	cat $(@D)/recovery.csv
	grep -hE '^(before|after) recovery|^recovery: ' $(@D)/recovery.log
	grep -h '^leakage: ' $(@D)/leakage_before.log $(@D)/leakage_after.log

final: $(FINAL_GDS) doc/layout.png

$(FINAL_GDS): $(STAMPS)/final | $(RECOVERY_DB)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "final database, netlist, parasitics and timing, log in $(@D)/final.log"
	@FLOW_STAGE=final FLOW_ROUTED=$(RECOVERY_DB) FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" $(LAYOUT) flow/final.tcl \
	  > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	grep -E '^(corner|worst slack|tns)|\((MET|VIOLATED)\)' $(@D)/final.log
	@echo "GDS merge, log in $(@D)/gds.log"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(@D)/$(TOP).def -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@.part > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }
	mv $@.part $@
	tail -n 1 $(@D)/gds.log

# a small picture for the documents and a large one in the build folder
doc/layout.png: $(FINAL_GDS) flow/picture.py
	@echo "layout pictures, log in $(FLOW_BUILD)/final/picture.log"
	@FLOW_LEFS="$(LEFS)" FLOW_DEF=$(FLOW_BUILD)/final/$(TOP).def \
	  FLOW_PICTURES="$(FLOW_BUILD)/final/layout.png 1000 $(FLOW_BUILD)/final/layout_large.png 4000" \
	  FLOW_DENSITY_PICTURES="$(FLOW_BUILD)/final/routing.png 1000" \
	  $(KLAYOUT) -zz -r flow/picture.py > $(FLOW_BUILD)/final/picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/final/picture.log; exit 1; }
	@size=$$(stat -c %s $(FLOW_BUILD)/final/layout.png); echo "small picture $$size bytes"; test $$size -lt 300000
	cp $(FLOW_BUILD)/final/layout.png $@

# B-step: timing ECO rounds on the routed A-step layout, then the same final stage under the
# B-step constraints
ECO_DB := $(FLOW_BUILD)/eco/eco.odb
ECO_GDS := $(FLOW_BUILD)/eco_final/$(TOP).gds

.PHONY: eco eco-final
eco: $(ECO_DB)

$(ECO_DB): $(STAMPS)/eco | $(FINAL_GDS)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "timing ECO at 888.8 ps, log in $(@D)/eco.log"
	@FLOW_STAGE=eco ECO_START=$(FLOW_BUILD)/final/$(TOP).odb FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" \
	  ECO_ROUNDS=$(ECO_ROUNDS) ECO_TOUCH_PERCENT=$(ECO_TOUCH_PERCENT) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(ECO_LAYOUT) eco/eco.tcl \
	  > $(@D)/eco.log 2>&1 || { tail -n 30 $(@D)/eco.log; exit 1; }
	cat $(@D)/rounds.csv

eco-final: $(ECO_GDS)

$(ECO_GDS): $(STAMPS)/eco_final | $(ECO_DB)
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "B-step final database, netlist, parasitics and timing, log in $(@D)/final.log"
	@FLOW_STAGE=final FLOW_ROUTED=$(ECO_DB) FLOW_OUT=$(@D) FLOW_FAST_LIBS="$(FAST_LIBS)" $(ECO_FINAL_LAYOUT) \
	  flow/final.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }
	grep -E '^(corner|worst slack|tns)|\((MET|VIOLATED)\)' $(@D)/final.log
	@echo "GDS merge, log in $(@D)/gds.log"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$(@D)/$(TOP).def -rd lefs="$(LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@.part > $(@D)/gds.log 2>&1 || { tail -n 30 $(@D)/gds.log; exit 1; }
	mv $@.part $@
	tail -n 1 $(@D)/gds.log

# hand-off views of the final layout: netlist, parasitics, GDS, the abstract, and for each corner
# a timing model and the constraints of both modes. The constraints are written from the project's
# with the register that the port budgets count from named, since that is looked up in the layout
# by a helper which the views must not need. The models are written from the functional
# constraints without their driving cells, which would otherwise be counted into every arc of the
# model. make views-b writes the B-step's from its layout and constraints.
VIEWS ?= $(FLOW_BUILD)/views
VIEW_FINAL ?= $(FLOW_BUILD)/final/$(TOP)
VIEW_FUNC_SDC ?= $(FUNC_SDC)
VIEW_CORNERS := slow typical fast
VIEW_SDCS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_model_$(corner).sdc) \
  $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_logic.v $(VIEW_SDCS)

.PHONY: views views-b
views: $(VIEW_FILES)
	cp $(VIEW_FINAL).v $(VIEW_FINAL).spef $(VIEW_FINAL).gds $(VIEWS)/
	ls -l $(VIEWS)

views-b: $(ECO_GDS)
	@$(MAKE) --no-print-directory views VIEWS=$(FLOW_BUILD)/views_b VIEW_FINAL=$(FLOW_BUILD)/eco_final/$(TOP) \
	  VIEW_FUNC_SDC=$(ECO_SDC)

VIEW_SDC_SESSION = FLOW_FINAL=$(VIEW_FINAL).odb VIEW_LIBS="$(SKEW_LIBS_$*)" VIEW_SPEF=$(VIEW_FINAL).spef VIEW_CORNER=$* \
  FLOW_STAGE=views $(LAYOUT_VIEWS) flow/views_sdc.tcl

$(VIEWS)/$(TOP)_func_%.sdc: $(VIEW_FINAL).gds $(VIEW_FUNC_SDC) flow/views_sdc.tcl
	mkdir -p $(@D)
	@echo "functional constraints at the $* corner, log in $(VIEWS)/func_$*.log"
	@VIEW_SOURCE_SDC=$(VIEW_FUNC_SDC) VIEW_OUT_SDC=$@ $(VIEW_SDC_SESSION) > $(VIEWS)/func_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/func_$*.log; exit 1; }

$(VIEWS)/$(TOP)_shift_%.sdc: $(VIEW_FINAL).gds $(SHIFT_SDC) flow/views_sdc.tcl
	mkdir -p $(@D)
	@echo "shift constraints at the $* corner, log in $(VIEWS)/shift_$*.log"
	@VIEW_SOURCE_SDC=$(SHIFT_SDC) VIEW_OUT_SDC=$@ $(VIEW_SDC_SESSION) > $(VIEWS)/shift_$*.log 2>&1 \
	  || { tail -n 30 $(VIEWS)/shift_$*.log; exit 1; }

$(VIEWS)/$(TOP)_model_%.sdc: $(VIEWS)/$(TOP)_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_logic.v: $(VIEWS)/$(TOP)_slow.lib

$(VIEWS)/$(TOP)_%.lib: $(VIEW_FINAL).gds $(VIEWS)/$(TOP)_model_%.sdc flow/views.tcl
	@echo "timing model at the $* corner, log in $(VIEWS)/$*.log"
	@FLOW_FINAL=$(VIEW_FINAL).odb FLOW_OUT=$(VIEWS) VIEW_CORNER=$* VIEW_LIBS="$(SKEW_LIBS_$*)" \
	  VIEW_SDC=$(VIEWS)/$(TOP)_model_$*.sdc VIEW_SPEF=$(VIEW_FINAL).spef FLOW_STAGE=views $(LAYOUT_VIEWS) flow/views.tcl \
	  > $(VIEWS)/$*.log 2>&1 || { tail -n 30 $(VIEWS)/$*.log; exit 1; }
	@grep -c 'timing() *{' $@

# views read back: the abstract with each timing model linked into an empty top, the netlist with
# its parasitics timed at SS, and the SS model's port arcs against the budgets of the constraints
READBACK_VIEWS ?= $(FLOW_BUILD)/views
READBACK_OUT ?= $(READBACK_VIEWS)/readback
READBACK = READBACK_VIEWS=$(READBACK_VIEWS) READBACK_OUT=$(READBACK_OUT) READBACK_TOP=$(TOP)

.PHONY: views-readback views-readback-b
views-readback:
	rm -rf $(READBACK_OUT) && mkdir -p $(READBACK_OUT)
	@$(foreach corner,$(VIEW_CORNERS),echo "link of the $(corner) view, log in $(READBACK_OUT)/link_$(corner).log"; \
	  $(READBACK) READBACK_STEP=link READBACK_CORNER=$(corner) READBACK_TECH_LEF=$(firstword $(LEFS)) \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/views_readback.tcl > $(READBACK_OUT)/link_$(corner).log 2>&1 \
	  || { tail -n 20 $(READBACK_OUT)/link_$(corner).log; exit 1; };)
	@echo "netlist with parasitics at the slow corner, log in $(READBACK_OUT)/block_slow.log"
	@$(READBACK) READBACK_STEP=block READBACK_LIBS="$(LIBS)" sta -no_splash -threads $(THREADS) -exit scripts/views_readback.tcl \
	  > $(READBACK_OUT)/block_slow.log 2>&1 || { tail -n 20 $(READBACK_OUT)/block_slow.log; exit 1; }
	@echo "slow view against the budgets, log in $(READBACK_OUT)/view_slow.log"
	@$(READBACK) READBACK_STEP=view READBACK_LIBS="$(LIBS)" sta -no_splash -threads $(THREADS) -exit scripts/views_readback.tcl \
	  > $(READBACK_OUT)/view_slow.log 2>&1 || { tail -n 20 $(READBACK_OUT)/view_slow.log; exit 1; }
	@$(READBACK) READBACK_STEP=table sta -no_splash -exit scripts/views_readback.tcl > $(READBACK_OUT)/table.rst; \
	  status=$$?; cat $(READBACK_OUT)/table.rst; exit $$status

views-readback-b:
	@$(MAKE) --no-print-directory views-readback READBACK_VIEWS=$(FLOW_BUILD)/views_b

# a views folder whose functional constraints still source the sign-off helper, as the project's do
.PHONY: views-readback-bad
views-readback-bad:
	rm -rf $(FLOW_BUILD)/views_bad && mkdir -p $(FLOW_BUILD)/views_bad
	cp $(FUNC_SDC) $(FLOW_BUILD)/views_bad/$(TOP)_func_slow.sdc
	@! READBACK_VIEWS=$(FLOW_BUILD)/views_bad READBACK_OUT=$(FLOW_BUILD)/views_bad/readback READBACK_TOP=$(TOP) \
	  READBACK_STEP=block READBACK_LIBS="$(LIBS)" sta -no_splash -exit scripts/views_readback.tcl \
	  > $(FLOW_BUILD)/views_bad/block_slow.log 2>&1
	@grep 'FAIL: views_readback: .*_func_slow.sdc line [0-9]*: .*/opt/signoff' $(FLOW_BUILD)/views_bad/block_slow.log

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

# proofs that the surviving mutants are equivalent to the design, run outside CI; the runs of
# tb/formal, with each clock gate modelled as the enable of its registers
.PHONY: formal-survivors
formal-survivors:
	$(PYTHON) scripts/prove_survivors.py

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

# sign-off of the sources: locked limits, design description, testbench, coverage and mutants
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/sources

# the README's test command
ci: bench-signoff model-test cases-check ci-flow own-checks own-checks-bad

# own checks of the layout and the RTL, for what the sign-off command does not measure
OWN_BUILD := build/own_checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := $(wildcard tb/models/*.v)
OWN_BAD := tests/cases/own_checks

# the last netlist and database of the flow that exist; either can be named on the command line
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final/$(TOP).v) $(FLOW_BUILD)/place/placed.v)
SLVT_LAYOUT ?= $(firstword $(wildcard $(FLOW_BUILD)/final/$(TOP).def $(FLOW_BUILD)/route/routed.def) $(PLACED_DEF))
PORT_SKEW_DB ?= $(firstword $(wildcard $(FLOW_BUILD)/final/$(TOP).odb $(ROUTED_DB) $(CTS_DB)) $(CTS_DB))
PORT_SKEW_SPEF ?= $(if $(findstring /final/,$(PORT_SKEW_DB)),$(FLOW_BUILD)/final/$(TOP).spef)
CONGESTION_REPORT ?= $(FLOW_BUILD)/route/congestion.rpt
ECO_RECORD ?= $(FLOW_BUILD)/eco/rounds.csv

# port-register skew: one session for each corner and mode, the SRAMs with their one view in all
SKEW_CORNERS := slow typical fast
SKEW_MODES := func shift
SKEW_LIBS_slow = $(LIBS)
SKEW_LIBS_typical = $(subst _SS_,_TT_,$(CELL_LIBS)) $(MEMORY_LIBS)
SKEW_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(MEMORY_LIBS)
SKEW_SDC_func = $(FUNC_SDC)
SKEW_SDC_shift = $(SHIFT_SDC)

# the checks that the stage reached allows
OWN_CHECKS := reset-x scan-shift slvt-share $(if $(wildcard $(PORT_SKEW_DB)),port-skew) \
  $(if $(wildcard $(CONGESTION_REPORT)),congestion) $(if $(wildcard $(ECO_RECORD)),eco-record)
OWN_STAGED := port-skew congestion eco-record
OWN_CHECKS_BAD := reset-x-bad scan-shift-bad slvt-share-bad $(if $(wildcard $(CTS_DB)),port-skew-bad) congestion-bad \
  eco-record-bad

.PHONY: own-checks own-checks-bad reset-x reset-x-bad scan-shift scan-shift-bad slvt-share slvt-share-bad \
  port-skew port-skew-bad congestion congestion-bad eco-record eco-record-bad

# every check runs, and the target fails if any of them does
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  echo "own checks run: $(OWN_CHECKS)"; \
	  echo "not run, the flow has not reached their stage: $(or $(filter-out $(OWN_CHECKS),$(OWN_STAGED)),none)"; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own-checks-bad:
	@failed=""; for check in $(OWN_CHECKS_BAD); do echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	  echo "not run, the flow has not reached their stage: $(or $(filter-out $(OWN_CHECKS_BAD),port-skew-bad),none)"; \
	  if [ -n "$$failed" ]; then echo "bad inputs not caught:$$failed"; exit 1; fi

reset-x:
	rm -rf $(OWN_BUILD)/reset && mkdir -p $(OWN_BUILD)/reset
	@python3 scripts/reset_x.py prepare --design $(DESIGN_JSON) --models $(SRAM_MODELS) scripts/models/icg.v \
	  --out $(OWN_BUILD)/reset
	@$(call RESET_SIMULATION,$(OWN_BUILD)/reset/files.f) > $(OWN_BUILD)/reset/sim.log 2>&1; \
	  python3 scripts/reset_x.py check --status $$? --log $(OWN_BUILD)/reset/sim.log

# the RTL with the reset of the decision output's valid register removed, in a copy
reset-x-bad:
	rm -rf $(OWN_BUILD)/reset_bad && mkdir -p $(OWN_BUILD)/reset_bad
	cp -r rtl $(OWN_BUILD)/reset_bad/
	sed -i -f $(OWN_BAD)/reset_bad.sed $(OWN_BUILD)/reset_bad/rtl/slb_decision.sv
	! cmp -s rtl/slb_decision.sv $(OWN_BUILD)/reset_bad/rtl/slb_decision.sv
	@python3 scripts/reset_x.py prepare --design $(DESIGN_JSON) --rtl-root $(OWN_BUILD)/reset_bad \
	  --models $(SRAM_MODELS) scripts/models/icg.v --out $(OWN_BUILD)/reset_bad
	@$(call RESET_SIMULATION,$(OWN_BUILD)/reset_bad/files.f) > $(OWN_BUILD)/reset_bad/sim.log 2>&1; \
	  ! python3 scripts/reset_x.py check --status $$? --log $(OWN_BUILD)/reset_bad/sim.log --pending /dev/null \
	  > $(OWN_BUILD)/reset_bad/check.log
	@grep 'FAIL: reset_x_dec_tvalid: control output unknown' $(OWN_BUILD)/reset_bad/check.log

scan-shift:
	rm -rf $(OWN_BUILD)/scan && mkdir -p $(OWN_BUILD)/scan
	@python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --cell-models $(CELL_MODELS) \
	  --models $(SRAM_MODELS) --out $(OWN_BUILD)/scan
	@$(call SCAN_SIMULATION,$(OWN_BUILD)/scan/files.f) > $(OWN_BUILD)/scan/sim.log 2>&1; \
	  python3 scripts/scan_shift.py check --status $$? --log $(OWN_BUILD)/scan/sim.log --out $(OWN_BUILD)/scan

# two copies of the netlist: chains 3 and 5 crossed at their 10th flop, which the trace must
# find, and the scan enable of one flop of chain 7 tied low, which only the simulation shows
scan-shift-bad:
	rm -rf $(OWN_BUILD)/scan_bad && mkdir -p $(OWN_BUILD)/scan_bad/good $(OWN_BUILD)/scan_bad/cross $(OWN_BUILD)/scan_bad/cut
	@python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --cell-models $(CELL_MODELS) \
	  --models $(SRAM_MODELS) --out $(OWN_BUILD)/scan_bad/good > $(OWN_BUILD)/scan_bad/good/prepare.log
	python3 $(OWN_BAD)/break_chain.py cross --netlist $(SCAN_NETLIST) --chains $(OWN_BUILD)/scan_bad/good/chains.json \
	  --out $(OWN_BUILD)/scan_bad/cross/netlist.v
	@! python3 scripts/scan_shift.py prepare --netlist $(OWN_BUILD)/scan_bad/cross/netlist.v --cell-models $(CELL_MODELS) \
	  --models $(SRAM_MODELS) --out $(OWN_BUILD)/scan_bad/cross > $(OWN_BUILD)/scan_bad/cross/check.log
	@grep 'FAIL: scan_shift: chain 3: ends on scan_out\[5\]' $(OWN_BUILD)/scan_bad/cross/check.log
	python3 $(OWN_BAD)/break_chain.py cut --netlist $(SCAN_NETLIST) --chains $(OWN_BUILD)/scan_bad/good/chains.json \
	  --out $(OWN_BUILD)/scan_bad/cut/netlist.v
	@python3 scripts/scan_shift.py prepare --netlist $(OWN_BUILD)/scan_bad/cut/netlist.v --cell-models $(CELL_MODELS) \
	  --models $(SRAM_MODELS) --out $(OWN_BUILD)/scan_bad/cut > $(OWN_BUILD)/scan_bad/cut/prepare.log
	@$(call SCAN_SIMULATION,$(OWN_BUILD)/scan_bad/cut/files.f) > $(OWN_BUILD)/scan_bad/cut/sim.log 2>&1; \
	  ! python3 scripts/scan_shift.py check --status $$? --log $(OWN_BUILD)/scan_bad/cut/sim.log \
	  --out $(OWN_BUILD)/scan_bad/cut --pending /dev/null > $(OWN_BUILD)/scan_bad/cut/check.log
	@grep 'FAIL: scan_shift_chain7: ' $(OWN_BUILD)/scan_bad/cut/check.log

slvt-share:
	@python3 scripts/slvt_share.py $(SLVT_LAYOUT)

# nine cells, four of them SLVT, beside taps, fill, decap and a macro that must not be counted
slvt-share-bad:
	mkdir -p $(OWN_BUILD)
	@! python3 scripts/slvt_share.py $(OWN_BAD)/slvt_bad.v --pending /dev/null > $(OWN_BUILD)/slvt_bad.log
	@grep 'FAIL: slvt_share: 44.4% of cells are SLVT' $(OWN_BUILD)/slvt_bad.log

port-skew:
	rm -rf $(OWN_BUILD)/skew && mkdir -p $(OWN_BUILD)/skew
	@echo "port-register skew on $(PORT_SKEW_DB), logs in $(OWN_BUILD)/skew"
	@$(foreach corner,$(SKEW_CORNERS),$(foreach mode,$(SKEW_MODES), \
	  SKEW_DB=$(PORT_SKEW_DB) SKEW_SPEF=$(PORT_SKEW_SPEF) SKEW_LIBS="$(SKEW_LIBS_$(corner))" SKEW_SDC=$(SKEW_SDC_$(mode)) \
	  SKEW_CORNER=$(corner) SKEW_MODE=$(mode) SKEW_OUT=$(OWN_BUILD)/skew/$(corner)_$(mode).txt $(LAYOUT) scripts/port_skew.tcl \
	  > $(OWN_BUILD)/skew/$(corner)_$(mode).log 2>&1 || { tail -n 20 $(OWN_BUILD)/skew/$(corner)_$(mode).log; exit 1; };))
	@python3 scripts/port_skew.py $(foreach corner,$(SKEW_CORNERS),$(foreach mode,$(SKEW_MODES),$(OWN_BUILD)/skew/$(corner)_$(mode).txt))

# the database after the clock tree with four delay cells ahead of one pass-through register's
# clock pin; a routed one would leave their nets open, which extraction refuses
port-skew-bad:
	rm -rf $(OWN_BUILD)/skew_bad && mkdir -p $(OWN_BUILD)/skew_bad
	@SKEW_DB=$(CTS_DB) SKEW_BAD_DB=$(OWN_BUILD)/skew_bad/skewed.odb $(LAYOUT) $(OWN_BAD)/skew_bad.tcl \
	  > $(OWN_BUILD)/skew_bad/skewed.log 2>&1 || { tail -n 20 $(OWN_BUILD)/skew_bad/skewed.log; exit 1; }
	@SKEW_DB=$(OWN_BUILD)/skew_bad/skewed.odb SKEW_LIBS="$(SKEW_LIBS_slow)" SKEW_SDC=$(FUNC_SDC) SKEW_CORNER=slow \
	  SKEW_MODE=func SKEW_OUT=$(OWN_BUILD)/skew_bad/slow_func.txt $(LAYOUT) scripts/port_skew.tcl \
	  > $(OWN_BUILD)/skew_bad/slow_func.log 2>&1 || { tail -n 20 $(OWN_BUILD)/skew_bad/slow_func.log; exit 1; }
	@! python3 scripts/port_skew.py $(OWN_BUILD)/skew_bad/slow_func.txt --pending /dev/null > $(OWN_BUILD)/skew_bad/check.log
	@grep 'FAIL: port_skew_slow: 1 core_clk registers in func lie over 30 ps' $(OWN_BUILD)/skew_bad/check.log

# hold chains of a routed layout traced to their endpoints and clock skew, one session a mode and
# corner; a report for the run records, not a check
HOLD_TRACE_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
HOLD_TRACE_SPEF ?= $(FLOW_BUILD)/final/$(TOP).spef
HOLD_TRACE_OUT ?= $(FLOW_BUILD)/hold_trace
.PHONY: hold-trace
hold-trace:
	rm -rf $(HOLD_TRACE_OUT) && mkdir -p $(HOLD_TRACE_OUT)
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	  FLOW_STAGE=hold_trace HOLD_DB=$(HOLD_TRACE_DB) HOLD_SPEF=$(HOLD_TRACE_SPEF) HOLD_LIBS="$(SKEW_LIBS_$(corner))" \
	  HOLD_SDC=$(SKEW_SDC_$(mode)) HOLD_OUT=$(HOLD_TRACE_OUT)/$(mode)_$(corner).tsv $(LAYOUT) scripts/hold_trace.tcl \
	  > $(HOLD_TRACE_OUT)/$(mode)_$(corner).log 2>&1 || { tail -n 20 $(HOLD_TRACE_OUT)/$(mode)_$(corner).log; exit 1; };))
	python3 scripts/hold_trace.py $(foreach mode,func shift,$(foreach corner,slow fast,$(HOLD_TRACE_OUT)/$(mode)_$(corner).tsv)) \
	  | tee $(HOLD_TRACE_OUT)/summary.txt

congestion:
	@python3 scripts/check_congestion.py $(CONGESTION_REPORT)

# the router's report with channel_2 at 75% on M3 and 12 tracks of overflow in the macro row
congestion-bad:
	mkdir -p $(OWN_BUILD)
	@! python3 scripts/check_congestion.py $(OWN_BAD)/congestion_bad.rpt --pending /dev/null > $(OWN_BUILD)/congestion_bad.log
	@grep 'FAIL: congestion_channel_2: 75.0% of M3' $(OWN_BUILD)/congestion_bad.log
	@grep 'FAIL: congestion_macro_row: 12 tracks of overflow' $(OWN_BUILD)/congestion_bad.log

eco-record:
	@python3 scripts/eco_record.py $(ECO_RECORD)

# a record whose last round takes the instances touched to 4.50%
eco-record-bad:
	mkdir -p $(OWN_BUILD)
	@! python3 scripts/eco_record.py $(OWN_BAD)/eco_record_bad.csv --pending /dev/null > $(OWN_BUILD)/eco_record_bad.log
	@grep 'FAIL: eco_record_touched: round 2: 4.50% of instances touched' $(OWN_BUILD)/eco_record_bad.log

# the whole sign-off of a clean build: every stage to GDS, the views, the B-step ECO, the sign-off
# command on both steps and the own checks; all run, and the target fails if any fails
ECO_FINAL := $(FLOW_BUILD)/eco_final/$(TOP)
.PHONY: signoff own-checks-b
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7

# both configurations run side by side, each on its own cores and log
signoff: final views eco-final views-b
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS) > build/signoff_a.log 2>&1 & a=$$!; \
	  signoff run signoff/daetra_slb_b.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_BUILD) $(SIGNOFF_FLAGS) > build/signoff_b.log 2>&1 & b=$$!; \
	  wait $$a || status=1; wait $$b || status=1; cat build/signoff_a.log build/signoff_b.log; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-b || status=1; exit $$status

# the own checks that read the layout, on the B-step's
own-checks-b:
	@$(MAKE) --no-print-directory own-checks OWN_BUILD=build/own_checks_b OWN_CHECKS="scan-shift slvt-share port-skew eco-record" \
	  OWN_STAGED="port-skew eco-record" \
	  SCAN_NETLIST=$(ECO_FINAL).v SLVT_LAYOUT=$(ECO_FINAL).def PORT_SKEW_DB=$(ECO_FINAL).odb PORT_SKEW_SPEF=$(ECO_FINAL).spef \
	  SKEW_SDC_func=$(ECO_SDC)
