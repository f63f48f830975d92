# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MEMORIES := fakeram7_256x256 fakeram_256x128 fakeram7_64x28
MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(KIT_LIB_DIR)/$(memory).lib)
LIBS := $(CELL_LIBS) $(MEMORY_LIBS)
# the SRAMs have one typical view; the fast corner reads a run-time copy under another library name
FAST_MEMORY_LIBS = $(foreach memory,$(MEMORIES),$(FLOW_BUILD)/libs/$(memory)_fast.lib)
FAST_LIBS = $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) $(FAST_MEMORY_LIBS)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(KIT_LEF_DIR)/$(memory).lef)

# design
DESIGN_JSON ?= design.json
TOP := daetra_slb
RTL_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# open tools
KLAYOUT := klayout
OPENROAD := openroad

# runs
THREADS := 8
PLACE_DENSITY := 0.40

# clock tree, in ps: sink slew aimed at the slow corner, skew bound over the whole tree
CLOCK_SLEW := 50
CLOCK_SKEW := 25
SETUP_MARGIN := 10
HOLD_MARGIN := 15
FLOW_BUILD := build/flow

# threshold recovery on the routed A-step layout, judged under the B-step constraints; in ps. A
# swapped cell keeps 5 ps over the B-step ECO's setup margin, and its output slew stays under 90%
# of the kit's 320 ps limit. Cells are taken in order of slack, in batches of the sizes given.
RECOVERY_SETUP_MARGIN := 20
RECOVERY_HOLD_MARGIN := 15
# cells on port paths keep 10 ps more, the most that sign-off has read a port path slower than
# the layout tool on the B-step of 64125bb (10.2 ps, pt_in_data[81], over 1,066 port endpoints at
# SS). It was 40 ps while scan_in[13] drove 360 um from the corner (36 ps on the B-step of 451e9e5).
RECOVERY_PORT_MARGIN := 30
RECOVERY_SLEW_LIMIT := 288
RECOVERY_BATCHES := 2000 200
RECOVERY_TYPICAL_LIBS = $(subst _SS_,_TT_,$(CELL_LIBS)) $(MEMORY_LIBS)

# hold buffer removal on the routed A-step layout, the first stage of its ECO; in ps. The selection
# can keep a guard over the hold margin for the load and wire that change when a buffer goes. None
# is kept, because the rounds after routing put back whatever falls under the margin: a guard of
# 2 ps kept 300 more buffers on the layout of release 1.1 and saved five put back. The selection
# takes at most the given share (percent) of the ECO's instance budget, so that its rounds keep room:
# after 60% on the layout of release 1.2 the rounds needed 1,235 more for the pass-through inputs'
# hold, which took the two over the budget.
HOLD_REMOVAL_GUARD := 0
HOLD_REMOVAL_SHARE := 50
HOLD_REMOVAL_ROUNDS := 3

# B-step timing ECO on the routed A-step layout, at 888.8 ps; margins in ps. The setup margin covers
# differences between the layout tool's extraction and the sign-off run's.
ECO_SDC := constraints/func_b.sdc
ECO_ROUNDS := 6
ECO_TOUCH_PERCENT := 4
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 10
