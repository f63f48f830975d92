# synthesis
SYNTHESIS = SYNTH_OUT=$(FLOW_BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
  SYNTH_SDC=$(FUNC_SDC) gatesyn --run-record $(FLOW_BUILD)/synth/run.json tools/synth.tcl

# one layout session per flow script
LAYOUT = FLOW_HOOK=tools/layout_hook.tcl FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEFS="$(LEFS)" FLOW_LIBS="$(LIBS)" \
  FLOW_TOP=$(TOP) FLOW_SDC=$(FUNC_SDC) FLOW_THREADS=$(THREADS) FLOW_DENSITY=$(PLACE_DENSITY) \
  laypnr --no-guess -exit

# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down
EQUIVALENCE_DIR = $(FLOW_BUILD)/eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(LIBS),--lib $(lib)) \
  $(foreach dir,$(RTL_INCLUDES),-I $(dir)) --remove-port scan_out --threads $(THREADS) \
  --findings $(EQUIVALENCE_DIR)/reference/findings.txt -o $(EQUIVALENCE_DIR)/reference/reference.v $(RTL_FILES)
# where the reference holds an x (an index past the end of a vector, say), any value of the
# netlist is taken there, since golden_x free would ask for every value at once
EQUIVALENCE_GOLDEN_X = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/reference/findings.txt \
  && echo dont_care || echo free)
EQUIVALENCE_JOB = sed -e 's|@LIBS@|$(foreach lib,$(LIBS),$(lib),)|; s|,\]|]|' -e 's|@TOP@|$(TOP)|g' \
  -e 's|@THREADS@|$(THREADS)|' -e "s|@GOLDEN_X@|$(EQUIVALENCE_GOLDEN_X)|" tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
EQUIVALENCE = cd "$$(realpath $(EQUIVALENCE_DIR))" && eqcheck --config job.yaml

# the timing model leaves out the exceptions that end on a clock (the crossings between core_clk
# and apb_clk), which bound register-to-register paths only and no port arc
LAYOUT_VIEWS = $(LAYOUT) --allow LPN-0006

# the ECO rounds check antennas after routing, and the kit has no antenna rules (ANT-9700). The A-step
# runs the same rounds on its routed layout under its own constraints.
ECO_FINAL_LAYOUT = $(subst FLOW_SDC=$(FUNC_SDC),FLOW_SDC=$(ECO_SDC),$(LAYOUT))
ECO_LAYOUT = FLOW_ECO_HOOK=tools/eco_hook.tcl $(ECO_FINAL_LAYOUT) --allow ANT-9700
ROUTE_ECO_LAYOUT = FLOW_ECO_HOOK=tools/eco_hook.tcl $(LAYOUT) --allow ANT-9700
