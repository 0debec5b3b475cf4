# Mbira-RUA build

DESIGN ?= rua_port
THREADS ?= 4
BUILD_DIR := build/$(DESIGN)
PYTHON ?= python3
PYTHON_EXE ?= python3
STAMP := $(PYTHON) flow/common/stamp.py
export TMPDIR ?= /tmp

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS ?= L R SL
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS,$(VT_TAGS))
TT_LIBS := $(call corner_libs,TT,$(VT_TAGS))
FF_LIBS := $(call corner_libs,FF,$(VT_TAGS))

# Synthesis settings
SYNTH_VT_TAGS ?= L R
FLOP_VT ?= L
CLOCK_PERIOD_PS ?= 1000
SYNTH_BLACKBOXES ?=
SYNTH_KEEP_MODULES ?=
SYNTH_KEEP_HIERARCHY ?= 0
MACRO_LIBS ?=
MACRO_LEFS ?=
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Design settings and RTL
DIE_SIZE ?=
KEEPOUTS ?=
KEEPOUT_AREA ?= 0
KEEPOUT_LAYERS ?=
DONT_TOUCH_INSTANCES ?=
DONT_TOUCH_NETS ?=
FREE_CASE_PORTS ?=
include flow/$(DESIGN).mk

# Macro views of each corner. A session at FF or TT reads the macros' views of its own corner; a level
# whose macros have one view for all corners sets none of these. Their files join the stamps only where
# they differ from MACRO_LIBS, so a level without them keeps its stamps.
MACRO_LIBS_SS ?= $(MACRO_LIBS)
MACRO_LIBS_TT ?= $(MACRO_LIBS)
MACRO_LIBS_FF ?= $(MACRO_LIBS)
MACRO_LIBS_AT = MACRO_LIBS="$(MACRO_LIBS_$(1))"
export MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF
MACRO_LIBS_EXTRA = $(sort $(filter-out $(MACRO_LIBS),$(MACRO_LIBS_SS) $(MACRO_LIBS_TT) $(MACRO_LIBS_FF)))
# The file list follows DESIGN alone: a list exported by a make run for the other level must not
# stand in for it (the CI run's top synthesis once read the partition's 15 files this way).
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(DESIGN).json"))["files"]))')
endif

export DESIGN BUILD_DIR PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS
export SS_LIBS TT_LIBS FF_LIBS THREADS RTL_FILES CLOCK_PERIOD_PS
export SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_KEEP_HIERARCHY DONT_USE_CELLS
export SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VT_TAGS))
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(FLOP_VT)VT_SS_nldm_220123.lib
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(FLOP_VT)
export ABC_LOAD_FF := 3.898
export TIEHI_CELL := TIEHIx1_ASAP7_75t_$(FLOP_VT) H
export TIELO_CELL := TIELOx1_ASAP7_75t_$(FLOP_VT) L
export BUFFER_CELL := BUFx2_ASAP7_75t_$(FLOP_VT) A Y

# Yosys runs verbose into the stage's log, so that a stop in read_slang leaves its message there.
YOSYS := yosys
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_init -no_splash -threads $(THREADS)
RUN := $(PYTHON) flow/common/run.py

.PHONY: all synth modules scan floorplan pdn place stitch cts groute route eco final picture gds abstract abstract-placed abstract-grt \
  views early clean FORCE
.DELETE_ON_ERROR:
all: views

synth: $(BUILD_DIR)/synth.v
modules: $(BUILD_DIR)/synth_modules.rpt
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png
stitch: $(BUILD_DIR)/stitch.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.png
gds: $(BUILD_DIR)/final.gds
abstract: $(BUILD_DIR)/$(DESIGN).lef
abstract-placed: $(BUILD_DIR)/placed/$(DESIGN).lef
abstract-grt: $(BUILD_DIR)/grt_views/$(DESIGN).lef

# Per-level settings that make exports. A run for one level clears them before it starts a run for
# the other, since the other level's defaults would take them.
FLOW_SETTINGS := RTL_FILES SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_KEEP_HIERARCHY MACRO_LIBS MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF MACRO_LEFS SYNTH_MACRO_LIBS \
  DIE_SIZE KEEPOUTS KEEPOUT_AREA KEEPOUT_LAYERS DONT_TOUCH_INSTANCES DONT_TOUCH_NETS FREE_CASE_PORTS \
  TAP_CELL TAP_DISTANCE TAP_HALO SDC_FILE SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD \
  REPAIR_TIMING_ARGS CLOCK_WIRE_LAYER CTS_ARGS CTS_BUFFERS CTS_ROOT_BUFFER CTS_DETACH_PINS CTS_HOOK \
  CTS_REPAIR_TIMING_ARGS HOLD_REPAIR_ARGS HOLD_SHIFT HOLD_CELLS LANE_INPUTS LANE_OUTPUTS LANE_OUTPUTS_PATTERN \
  CLOCK_ROUTE_LAYERS GROUTE_ADJUSTMENTS GROUTE_ARGS GROUTE_REPAIR_TIMING_ARGS GROUTE_REPAIR_DESIGN_ARGS DETAILED_ROUTE_ARGS PORT_CLOCK_REPORT HANG_DELAY_CELL TRUNK_BUFFER TRUNK_SEGMENT TRUNK_LAUNCH TRUNK_RISE TRUNK_NDR SRAM_CLOCK_LEAD TREE_MAX_WIRE_LENGTH \
  READ_SELECT_HEIGHT HOST_OUTPUT_DEPTH GROUTE_TIME_LIMIT LEAF_MARGIN LEAF_REACH \
  FINE_DELAY_CELL SHORT_DELAY_NEED DELAY_TOLERANCE TRUNK_WIRE_RC END_BRANCH_RISE LEAF_WIRE_DELAY SRAM_WINDOW LONG_DELAY_NEED LONG_DELAY_CELL HOLD_SCRIPT GRT_HOOK_INPUTS INVERTED_CLOCK_OUTPUTS SCAN_OUTPUT_GATE
CLEAR_SETTINGS := env $(addprefix -u ,$(FLOW_SETTINGS))

# Partition views for the top, rebuilt by the partition's own stages. The top's synthesis reads the
# placed partition's view, so that CI can synthesize the top without routing the partition, and the
# top's later stages read the routed partition's views.
ifeq ($(DESIGN),rua_top)
$(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_TT) $(PORT_LIB_FF): FORCE
	$(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_port abstract

$(PORT_PLACED_LIB): FORCE
	$(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_port abstract-placed

$(PORT_DIR)/final.gds: FORCE
	$(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_port gds
endif

# Synthesis
SYNTH_MACRO_LIBS ?= $(MACRO_LIBS)
export SYNTH_MACRO_LIBS
SYNTH_INPUTS := flow/common/synth.tcl $(RTL_FILES) $(SYNTH_MACRO_LIBS) "SYNTH_KEEP_HIERARCHY=$(SYNTH_KEEP_HIERARCHY)" \
  "SYNTH_VT_TAGS=$(SYNTH_VT_TAGS)" "FLOP_VT=$(FLOP_VT)" "CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)" \
  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "SYNTH_BLACKBOXES=$(SYNTH_BLACKBOXES)" \
  "SYNTH_KEEP_MODULES=$(SYNTH_KEEP_MODULES)" "SYNTH_MACRO_LIBS=$(SYNTH_MACRO_LIBS)"

$(BUILD_DIR)/synth.stamp: $(SYNTH_MACRO_LIBS) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(RUN) $(BUILD_DIR)/synth.log $(YOSYS) -c flow/common/synth.tcl

$(BUILD_DIR)/synth_modules.rpt: $(BUILD_DIR)/synth.stamp
	SYNTH_HIERARCHY=1 $(RUN) $(BUILD_DIR)/synth_modules.log $(YOSYS) -c flow/common/synth.tcl

# Scan flop swap
# The macros' masters enter the database here and stay, so their LEFs count by content.
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/synth.v FORCE
	@$(STAMP) $@ flow/common/scan.py $(BUILD_DIR)/synth.v "CELL_LEFS=$(CELL_LEFS)" "MACRO_LEFS=$(MACRO_LEFS)" $(MACRO_LEFS)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(RUN) $(BUILD_DIR)/scan.log $(OPENROAD_PYTHON) flow/common/scan.py

# Floorplan
TAP_CELL ?= TAPCELL_ASAP7_75t_$(FLOP_VT)
TAP_DISTANCE ?= 25
TAP_HALO ?= 2 2
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_SIZE KEEPOUTS KEEPOUT_AREA KEEPOUT_LAYERS
export TAP_CELL TAP_DISTANCE TAP_HALO
FLOORPLAN_SCRIPT := $(firstword $(wildcard flow/$(DESIGN)/floorplan.py) flow/common/floorplan.py)
FLOORPLAN_INPUTS := $(FLOORPLAN_SCRIPT) flow/$(DESIGN)/pins.py $(BUILD_DIR)/scan.odb \
  "CORE_UTILIZATION=$(CORE_UTILIZATION)" "CORE_ASPECT=$(CORE_ASPECT)" "CORE_MARGIN=$(CORE_MARGIN)" \
  "DIE_SIZE=$(DIE_SIZE)" "KEEPOUTS=$(KEEPOUTS)" "KEEPOUT_AREA=$(KEEPOUT_AREA)" \
  "KEEPOUT_LAYERS=$(KEEPOUT_LAYERS)" "TAP_CELL=$(TAP_CELL)" "TAP_DISTANCE=$(TAP_DISTANCE)" \
  "TAP_HALO=$(TAP_HALO)" $(MACRO_LEFS) $(FLOORPLAN_SETTINGS)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/scan.odb FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(RUN) $(BUILD_DIR)/floorplan.log $(OPENROAD_PYTHON) $(FLOORPLAN_SCRIPT)
	$(RUN) $(BUILD_DIR)/pins.log $(OPENROAD_PYTHON) flow/$(DESIGN)/pins.py

# Power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ flow/common/pdn.tcl flow/$(DESIGN)/pdn.tcl $(BUILD_DIR)/floorplan.odb

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(RUN) $(BUILD_DIR)/pdn.log $(OPENROAD) flow/common/pdn.tcl

# Placement
export SDC_FILE SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD DONT_TOUCH_INSTANCES DONT_TOUCH_NETS
export FREE_CASE_PORTS REPAIR_TIMING_ARGS
REPAIR_TIMING_ARGS ?=
REGIONS_SCRIPT := $(wildcard flow/$(DESIGN)/regions.py)
PLACE_INPUTS := flow/common/place.tcl $(REGIONS_SCRIPT) $(SDC_FILE) $(BUILD_DIR)/pdn.odb \
  "SS_LIBS=$(SS_LIBS)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" "DONT_TOUCH_INSTANCES=$(DONT_TOUCH_INSTANCES)" \
  "DONT_TOUCH_NETS=$(DONT_TOUCH_NETS)" "FREE_CASE_PORTS=$(FREE_CASE_PORTS)" \
  "SIGNAL_LAYERS=$(SIGNAL_LAYERS)" "CLOCK_LAYERS=$(CLOCK_LAYERS)" "PLACE_DENSITY=$(PLACE_DENSITY)" \
  "CELL_PAD=$(CELL_PAD)" "REPAIR_TIMING_ARGS=$(REPAIR_TIMING_ARGS)" $(PLACE_SETTINGS)

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.stamp
ifneq ($(REGIONS_SCRIPT),)
	$(RUN) $(BUILD_DIR)/regions.log $(OPENROAD_PYTHON) $(REGIONS_SCRIPT)
else
	cp $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/regions.odb
endif
	$(RUN) $(BUILD_DIR)/place.log $(OPENROAD) flow/common/place.tcl

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/common/report.py flow/common/image.py
	$(RUN) $(BUILD_DIR)/placed_report.log $(OPENROAD_PYTHON) flow/common/report.py placed
	$(RUN) $(BUILD_DIR)/placed_image.log $(PYTHON_EXE) flow/common/image.py \
	  $(BUILD_DIR)/placed_boxes.txt $(BUILD_DIR)/placed.png

# Scan chains, stitched by location
export SCAN_CHAINS SCAN_STRIP_WIDTH SCAN_OUTPUT_GATE
$(BUILD_DIR)/stitch.stamp: $(BUILD_DIR)/placed.odb FORCE
	@$(STAMP) $@ flow/common/stitch.py $(BUILD_DIR)/placed.odb "SCAN_CHAINS=$(SCAN_CHAINS)" \
	  "SCAN_STRIP_WIDTH=$(SCAN_STRIP_WIDTH)" "SCAN_OUTPUT_GATE=$(SCAN_OUTPUT_GATE)"

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.stamp
	$(RUN) $(BUILD_DIR)/stitch.log $(OPENROAD_PYTHON) flow/common/stitch.py

# Clock tree, setup repair at SS, then hold repair at SS and at FF, each corner alone
export CLOCK_WIRE_LAYER CTS_ARGS CTS_BUFFERS CTS_ROOT_BUFFER CTS_DETACH_PINS CTS_HOOK CTS_REPAIR_TIMING_ARGS
export HOLD_REPAIR_ARGS HOLD_CELLS LANE_INPUTS LANE_OUTPUTS LANE_OUTPUTS_PATTERN
CTS_HOOK ?=
CTS_HOOK_INPUTS ?=
# Files that a level's hook reads in the global route stage alone
GRT_HOOK_INPUTS ?=
CTS_DETACH_PINS ?=
HOLD_CELLS ?=
HOLD_SHIFT ?=
# The hold session's script; a level whose own script wraps flow/common/hold.tcl names it in CTS_HOOK_INPUTS
HOLD_SCRIPT ?= flow/common/hold.tcl
# 0 leaves hold repair out of the tree stage, for a level whose hold is repaired at global route alone
CTS_HOLD_REPAIR ?= 1
CTS_HOLD_STAMP := $(if $(filter 0,$(CTS_HOLD_REPAIR)),"CTS_HOLD_REPAIR=0")
TIMING_CORNERS := SS FF
CTS_INPUTS := flow/common/cts.tcl flow/common/cts_repair.tcl flow/common/hold.tcl flow/common/clocks.tcl flow/common/timing.tcl \
  flow/common/groups.tcl \
  $(CTS_HOOK) $(SDC_FILE) $(BUILD_DIR)/stitch.odb "SS_LIBS=$(SS_LIBS)" "FF_LIBS=$(FF_LIBS)" \
  "CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER)" "CTS_ARGS=$(CTS_ARGS)" "CTS_BUFFERS=$(CTS_BUFFERS)" \
  "CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER)" "CTS_DETACH_PINS=$(CTS_DETACH_PINS)" \
  "CTS_REPAIR_TIMING_ARGS=$(CTS_REPAIR_TIMING_ARGS)" "HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)" "HOLD_CELLS=$(HOLD_CELLS)" \
  "HOLD_SHIFT=$(HOLD_SHIFT)" $(CTS_HOOK_INPUTS) $(MACRO_LIBS) $(MACRO_LIBS_EXTRA) $(CTS_HOLD_STAMP)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/stitch.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(RUN) $(BUILD_DIR)/cts.log $(OPENROAD) flow/common/cts.tcl
	$(RUN) $(BUILD_DIR)/cts_repair.log $(OPENROAD) flow/common/cts_repair.tcl
ifeq ($(CTS_HOLD_REPAIR),0)
	cp $(BUILD_DIR)/cts_setup.odb $(BUILD_DIR)/cts.odb
else
	CORNER=SS HOLD_INPUT=cts_setup HOLD_OUTPUT=cts_hold_SS $(RUN) $(BUILD_DIR)/hold_SS.log $(OPENROAD) $(HOLD_SCRIPT)
ifeq ($(HOLD_SHIFT),1)
	CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_INPUT=cts_hold_SS HOLD_OUTPUT=cts_hold_FF $(RUN) $(BUILD_DIR)/hold_FF.log $(OPENROAD) $(HOLD_SCRIPT)
	CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_MODE=shift HOLD_INPUT=cts_hold_FF HOLD_OUTPUT=cts \
	  $(RUN) $(BUILD_DIR)/hold_shift_FF.log $(OPENROAD) $(HOLD_SCRIPT)
else
	CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_INPUT=cts_hold_SS HOLD_OUTPUT=cts $(RUN) $(BUILD_DIR)/hold_FF.log $(OPENROAD) $(HOLD_SCRIPT)
endif
endif
	$(foreach corner,$(TIMING_CORNERS),STAGE=cts CORNER=$(corner) $(call MACRO_LIBS_AT,$(corner)) PARASITICS=placement \
	  $(RUN) $(BUILD_DIR)/cts_timing_$(corner).log $(OPENROAD) flow/common/timing.tcl || exit 1;)

# Global route with setup repair at SS and hold repair at SS and at FF, judged before detailed routing
GROUTE_REPAIR_DESIGN_ARGS ?=
# Layers of the clock nets that drive no register, from global route on (CLOCK_LAYERS when unset).
# Placement and the tree stage keep CLOCK_LAYERS, so a level that sets this keeps their results.
CLOCK_ROUTE_LAYERS ?=
ROUTE_CLOCK_ENV := $(if $(CLOCK_ROUTE_LAYERS),CLOCK_LAYERS="$(CLOCK_ROUTE_LAYERS)")
ROUTE_CLOCK_STAMP := $(if $(CLOCK_ROUTE_LAYERS),"CLOCK_ROUTE_LAYERS=$(CLOCK_ROUTE_LAYERS)")
export GROUTE_ADJUSTMENTS GROUTE_ARGS GROUTE_REPAIR_TIMING_ARGS GROUTE_REPAIR_DESIGN_ARGS
GRT_INPUTS := flow/common/global_route.tcl flow/common/hold.tcl flow/common/timing.tcl flow/common/groups.tcl $(CTS_HOOK) $(SDC_FILE) $(BUILD_DIR)/cts.odb "SIGNAL_LAYERS=$(SIGNAL_LAYERS)" \
  "CLOCK_LAYERS=$(CLOCK_LAYERS)" "GROUTE_ADJUSTMENTS=$(GROUTE_ADJUSTMENTS)" "GROUTE_ARGS=$(GROUTE_ARGS)" \
  "GROUTE_REPAIR_TIMING_ARGS=$(GROUTE_REPAIR_TIMING_ARGS)" "GROUTE_REPAIR_DESIGN_ARGS=$(GROUTE_REPAIR_DESIGN_ARGS)" "HOLD_CELLS=$(HOLD_CELLS)" flow/common/clocks.tcl \
  "HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)" "HOLD_SHIFT=$(HOLD_SHIFT)" $(CTS_HOOK_INPUTS) $(GRT_HOOK_INPUTS) $(MACRO_LIBS) $(MACRO_LIBS_EXTRA) $(ROUTE_CLOCK_STAMP)

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(GRT_INPUTS)

GROUTE_TIME_LIMIT ?= 0
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.stamp
	$(ROUTE_CLOCK_ENV) TIME_LIMIT=$(GROUTE_TIME_LIMIT) $(RUN) $(BUILD_DIR)/grt.log $(OPENROAD) flow/common/global_route.tcl
	$(ROUTE_CLOCK_ENV) CORNER=SS HOLD_INPUT=grt_setup HOLD_OUTPUT=grt_hold_SS HOLD_PARASITICS=global_routing \
	  $(RUN) $(BUILD_DIR)/grt_hold_SS.log $(OPENROAD) $(HOLD_SCRIPT)
ifeq ($(HOLD_SHIFT),1)
	$(ROUTE_CLOCK_ENV) CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_INPUT=grt_hold_SS HOLD_OUTPUT=grt_hold_FF HOLD_PARASITICS=global_routing \
	  $(RUN) $(BUILD_DIR)/grt_hold_FF.log $(OPENROAD) $(HOLD_SCRIPT)
	$(ROUTE_CLOCK_ENV) CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_MODE=shift HOLD_INPUT=grt_hold_FF HOLD_OUTPUT=grt HOLD_PARASITICS=global_routing \
	  $(RUN) $(BUILD_DIR)/grt_hold_shift_FF.log $(OPENROAD) $(HOLD_SCRIPT)
else
	$(ROUTE_CLOCK_ENV) CORNER=FF $(call MACRO_LIBS_AT,FF) HOLD_INPUT=grt_hold_SS HOLD_OUTPUT=grt HOLD_PARASITICS=global_routing \
	  $(RUN) $(BUILD_DIR)/grt_hold_FF.log $(OPENROAD) $(HOLD_SCRIPT)
endif
	$(foreach corner,$(TIMING_CORNERS),$(ROUTE_CLOCK_ENV) STAGE=grt CORNER=$(corner) $(call MACRO_LIBS_AT,$(corner)) \
	  PARASITICS=global_routing $(RUN) $(BUILD_DIR)/grt_timing_$(corner).log $(OPENROAD) flow/common/timing.tcl || exit 1;)

# Detailed route and antenna check
export DETAILED_ROUTE_ARGS
ROUTE_INPUTS := flow/common/route.tcl $(BUILD_DIR)/grt.odb "DETAILED_ROUTE_ARGS=$(DETAILED_ROUTE_ARGS)" \
  "SIGNAL_LAYERS=$(SIGNAL_LAYERS)" "CLOCK_LAYERS=$(CLOCK_LAYERS)" $(ROUTE_CLOCK_STAMP)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/grt.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(ROUTE_CLOCK_ENV) $(RUN) $(BUILD_DIR)/route.log $(OPENROAD) flow/common/route.tcl

# ECO on the routed database: threshold-voltage swaps for the last setup and hold misses
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 3
ECO_ROUNDS ?= 4
# Setup slack at SS that a cell needs before the hold session may slow it
ECO_HOLD_ROOM ?= 25
# The database that the swaps start from
ECO_SOURCE := route
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS ECO_HOLD_ROOM ECO_SOURCE
ECO_INPUTS := flow/common/eco.tcl $(SDC_FILE) $(BUILD_DIR)/$(ECO_SOURCE).odb "SS_LIBS=$(SS_LIBS)" "FF_LIBS=$(FF_LIBS)" \
  "ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)" "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" "ECO_ROUNDS=$(ECO_ROUNDS)" \
  "ECO_HOLD_ROOM=$(ECO_HOLD_ROOM)" $(RCX_RULES) $(MACRO_LIBS_EXTRA)

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/$(ECO_SOURCE).odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	ECO_CORNER=SS $(RUN) $(BUILD_DIR)/eco_SS.log $(OPENROAD) flow/common/eco.tcl
	ECO_CORNER=FF $(call MACRO_LIBS_AT,FF) $(RUN) $(BUILD_DIR)/eco_FF.log $(OPENROAD) flow/common/eco.tcl
	ECO_CORNER=apply $(RUN) $(BUILD_DIR)/eco_apply.log $(OPENROAD) flow/common/eco.tcl

# Fill, supply connections, hand-off netlist, DEF and parasitics per corner
# Filler cells only: decap cells placed after routing can break spacing to the wires.
FILL_CELLS ?= $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# Exported after the default, since an earlier export leaves the variable defined and empty
export FILL_CELLS RCX_RULES
FINAL_INPUTS := flow/common/final.tcl flow/common/timing.tcl flow/common/clocks.tcl $(BUILD_DIR)/eco.odb \
  "FILL_CELLS=$(FILL_CELLS)" $(RCX_RULES) $(MACRO_LIBS_EXTRA)

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(RUN) $(BUILD_DIR)/final.log $(OPENROAD) flow/common/final.tcl
	$(foreach corner,$(TIMING_CORNERS) TT,STAGE=final CORNER=$(corner) $(call MACRO_LIBS_AT,$(corner)) \
	  PARASITICS=$(BUILD_DIR)/final_CORNER.spef $(RUN) $(BUILD_DIR)/final_timing_$(corner).log $(OPENROAD) \
	  flow/common/timing.tcl || exit 1;)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb flow/common/report.py flow/common/image.py
	$(RUN) $(BUILD_DIR)/final_report.log $(OPENROAD_PYTHON) flow/common/report.py final
	$(RUN) $(BUILD_DIR)/final_image.log $(PYTHON_EXE) flow/common/image.py \
	  $(BUILD_DIR)/final_boxes.txt $(BUILD_DIR)/final.png

# Clock picture of one stage: cells by unit, the core_clk trunk and tree, the worst setup path at SS and,
# after global route, the congestion map. It builds no stage and draws whatever $(STAGE).odb the build
# folder holds, so that a database copied from another run can be drawn without rebuilding it.
STAGE ?= grt
PICTURE_TITLE ?= $(DESIGN), $(STAGE).odb
picture:
	$(ROUTE_CLOCK_ENV) STAGE=$(STAGE) $(RUN) $(BUILD_DIR)/$(STAGE)_picture.log $(OPENROAD_PYTHON) -exit flow/common/picture.py
	$(RUN) $(BUILD_DIR)/$(STAGE)_picture_image.log $(PYTHON_EXE) flow/common/picture_image.py \
	  $(BUILD_DIR)/$(STAGE)_picture.txt $(BUILD_DIR)/$(STAGE)_clock.png "$(PICTURE_TITLE)"

# Setup misses of one stage at SS by unit, with the tree's clocks and with ideal clocks, and the hold cells
# on the failing paths (the top's units; STAGE as for the picture)
setup-classes:
	$(ROUTE_CLOCK_ENV) STAGE=$(STAGE) $(RUN) $(BUILD_DIR)/$(STAGE)_setup_classes.log $(OPENROAD) flow/rua_top/setup_classes.tcl
	$(PYTHON) flow/rua_top/setup_classes.py $(BUILD_DIR)/$(STAGE)_setup_classes.txt $(BUILD_DIR)/$(STAGE)_setup_paths.rpt \
	  > $(BUILD_DIR)/$(STAGE)_setup_classes.rpt
	cat $(BUILD_DIR)/$(STAGE)_setup_classes.rpt

.PHONY: setup-classes

# GDS from the DEF and the kit's cell layouts
GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(MACRO_GDS)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY ?=
export GDS_FILES KLAYOUT_TECH GDS_ALLOW_EMPTY

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb $(MACRO_GDS) FORCE
	@$(STAMP) $@ flow/common/gds.py $(BUILD_DIR)/final.def $(GDS_FILES) $(KLAYOUT_TECH) "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(RUN) $(BUILD_DIR)/gds.log klayout -b -r flow/common/gds.py

# Abstract views of the routed block with extracted parasitics, two sessions a corner: one resolves
# the constraints, the other writes the views from them
ABSTRACT_CORNERS := SS TT FF
INVERTED_CLOCK_OUTPUTS ?=
ABSTRACT_INPUTS := flow/common/abstract.tcl flow/common/clocks.tcl flow/common/liberty_edges.py flow/common/liberty_order.py \
  $(SDC_FILE) "INVERTED_CLOCK_OUTPUTS=$(INVERTED_CLOCK_OUTPUTS)"
export INVERTED_CLOCK_OUTPUTS PYTHON

$(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/final.odb FORCE
	@$(STAMP) $@ $(ABSTRACT_INPUTS) $(BUILD_DIR)/final.odb

$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/abstract.stamp
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner STAGE=final STEP=constraints VIEW_DIR=$(BUILD_DIR) \
	    $(RUN) $(BUILD_DIR)/abstract_sdc_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	  CORNER=$$corner STAGE=final STEP=model VIEW_DIR=$(BUILD_DIR) \
	    $(RUN) $(BUILD_DIR)/abstract_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	done

# Placed views, for a top that is synthesized and placed before the block is routed
$(BUILD_DIR)/abstract_placed.stamp: $(BUILD_DIR)/placed.odb FORCE
	@$(STAMP) $@ $(ABSTRACT_INPUTS) $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/placed/$(DESIGN).lef: $(BUILD_DIR)/abstract_placed.stamp
	mkdir -p $(BUILD_DIR)/placed
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner STAGE=placed VIEW_DIR=$(BUILD_DIR)/placed \
	    $(RUN) $(BUILD_DIR)/abstract_placed_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	done

# Globally routed views, for a top whose tree is built before the block is routed
$(BUILD_DIR)/abstract_grt.stamp: $(BUILD_DIR)/grt.odb FORCE
	@$(STAMP) $@ $(ABSTRACT_INPUTS) $(BUILD_DIR)/grt.odb

$(BUILD_DIR)/grt_views/$(DESIGN).lef: $(BUILD_DIR)/abstract_grt.stamp
	mkdir -p $(BUILD_DIR)/grt_views
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner STAGE=grt STEP=constraints VIEW_DIR=$(BUILD_DIR)/grt_views \
	    $(RUN) $(BUILD_DIR)/abstract_grt_sdc_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	  CORNER=$$corner STAGE=grt STEP=model VIEW_DIR=$(BUILD_DIR)/grt_views \
	    $(RUN) $(BUILD_DIR)/abstract_grt_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	done

# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist and SDC
views: $(BUILD_DIR)/final.gds $(BUILD_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.odb
	@for file in final.gds $(DESIGN).lef $(foreach corner,$(ABSTRACT_CORNERS),$(DESIGN)_$(corner).lib final_$(corner).spef) \
	  final.v final.sdc; do \
	  test -s $(BUILD_DIR)/$$file || { echo "views: missing $(BUILD_DIR)/$$file"; exit 1; }; \
	  echo "views: $(BUILD_DIR)/$$file"; \
	done

# Hand-off of a finished run: GDS, LEF, Liberty per corner and mode, netlists, SPEF, DEF, SDC per
# mode, scan chains, pin order and reports, from what make views and a sign-off run left. It builds
# none of its inputs, so that every file it writes names the run that made them (HANDOFF_RUN).
HANDOFF_RUN ?=
HANDOFF_BLOCKS ?=

handoff:
	HANDOFF_DIR=build/handoff/$(DESIGN) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_BLOCKS="$(HANDOFF_BLOCKS)" \
	  MACRO_LIBS_SS="$(MACRO_LIBS_SS)" MACRO_LIBS_TT="$(MACRO_LIBS_TT)" MACRO_LIBS_FF="$(MACRO_LIBS_FF)" \
	  UTILIZATION_TARGET=$(UTILIZATION_TARGET) CLOCK_CHECK_ARGS="$(CLOCK_CHECK_ARGS)" \
	  $(PYTHON) flow/common/handoff.py

.PHONY: handoff

# Early sign-off of the placed design
early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Floorplan and scan targets of the placed design with its chains
check-floorplan: $(BUILD_DIR)/stitch.odb
	$(OPENROAD_PYTHON) -exit tests/check_floorplan.py $(DESIGN) $(BUILD_DIR)/stitch.odb --settings flow/$(DESIGN).mk

# Protocol models, outside CI, and the same models with planted faults
model:
	bash model/run_models.sh

model-bad:
	bash model/run_models.sh --bad

# Checks run on every landing
ci:
	$(CLEAR_SETTINGS) bash tests/ci.sh

.PHONY: check-floorplan model model-bad ci

# Project checks of what sign-off does not measure, on the routed design
CHECK_DB ?= $(BUILD_DIR)/final.odb
CHECK_SPEF ?= $(BUILD_DIR)/final_SS.spef
PORT_FINAL := build/rua_port
# The kit SRAM by name: checks/kit_models.py writes its model
SRAM_MODEL := fakeram_256x128

check-clocks:
	$(OPENROAD_PYTHON) -exit checks/clock_tree.py $(CHECK_DB) --liberty $(SS_LIBS) $(MACRO_LIBS) \
	  --sdc $(SDC_FILE) --spef $(CHECK_SPEF) $(CLOCK_CHECK_ARGS)

check-lanes:
	$(OPENROAD_PYTHON) -exit checks/lane_skew.py $(CHECK_DB) --liberty $(SS_LIBS) --sdc $(SDC_FILE) \
	  --spef $(CHECK_SPEF)

check-cells:
	$(OPENROAD_PYTHON) -exit checks/cell_figures.py $(CHECK_DB) --utilization $(UTILIZATION_TARGET)

check-ir:
	$(PYTHON) checks/ir_sum.py --partition build/signoff/rua_port/report.json --top build/signoff/rua_top/report.json

check-four-state:
	$(PYTHON) checks/four_state.py --rtl designs/rua_top.json --work build/checks/four_state_rtl
	$(PYTHON) checks/four_state.py --netlist build/rua_top/final.v $(PORT_FINAL)/final.v --sram $(SRAM_MODEL) \
	  --work build/checks/four_state_final

# Credit loops of the testbench's workload and tx_loop runs on the RTL
check-loops:
	$(PYTHON) checks/credit_loops.py --design designs/rua_top.json --work build/checks/credit_loops \
	  --refill-limit 4 --tx-loop-limit 12 --threads $(THREADS)

# The top's RTL against its synthesized netlist, one module at a time. A write window takes longer
# than the script's default of 900 s since it compares its entries with every window's write.
RTL_EQUIV_TIMEOUT ?= 3600

check-rtl-equiv:
	$(PYTHON) checks/rtl_equiv.py --design designs/rua_top.json --partition designs/rua_port.json \
	  --netlist build/rua_top/synth.v --liberty $(SYNTH_LIBS) --macro-liberty $(LIB_DIR)/$(SRAM_MODEL).lib \
	  --work build/checks/rtl_equiv --jobs $(THREADS) --timeout $(RTL_EQUIV_TIMEOUT)

check-scan:
	$(PYTHON) checks/scan_flush.py --netlist $(BUILD_DIR)/final.v $(SCAN_CHECK_BLOCKS) --top $(DESIGN) \
	  --chains $(SCAN_CHECK_CHAINS) --sram $(SRAM_MODEL) --work build/checks/scan_$(DESIGN)

FLAT_ARGS = --netlist build/rua_top/final.v --block-netlist $(PORT_FINAL)/final.v \
  --sdc flow/rua_top.sdc checks/flat_crossings.sdc

# Both corners run even when the first fails
check-flat:
	@status=0; \
	$(PYTHON) checks/flat_timing.py --corner SS $(FLAT_ARGS) --liberty $(SS_LIBS) $(SRAM_LIB) \
	  --top-spef build/rua_top/final_SS.spef --block-spef $(PORT_FINAL)/final_SS.spef --clock core_clk:600:100 \
	  --work build/checks/flat_SS || status=1; \
	$(PYTHON) checks/flat_timing.py --corner FF $(FLAT_ARGS) --liberty $(FF_LIBS) $(SRAM_LIB) \
	  --top-spef build/rua_top/final_FF.spef --block-spef $(PORT_FINAL)/final_FF.spef --work build/checks/flat_FF \
	  || status=1; \
	exit $$status

# Each lane of each port from the top's pins, flat over both levels; both corners run even when the first fails
check-flat-lanes:
	@status=0; \
	$(PYTHON) checks/flat_lanes.py --corner SS $(FLAT_ARGS) --liberty $(SS_LIBS) $(SRAM_LIB) \
	  --top-spef build/rua_top/final_SS.spef --block-spef $(PORT_FINAL)/final_SS.spef --max-spread 40 \
	  --work build/checks/flat_lanes_SS || status=1; \
	$(PYTHON) checks/flat_lanes.py --corner FF $(FLAT_ARGS) --liberty $(FF_LIBS) $(SRAM_LIB) \
	  --top-spef build/rua_top/final_FF.spef --block-spef $(PORT_FINAL)/final_FF.spef --max-spread 40 \
	  --work build/checks/flat_lanes_FF || status=1; \
	exit $$status

# Every level from a clean checkout to GDS, then sign-off and the project checks. Each step runs
# even when an earlier one failed, and the target fails if any did.
signoff:
	@status=0; \
	for step in "DESIGN=rua_port views" "DESIGN=rua_top views"; do \
	  $(CLEAR_SETTINGS) $(MAKE) THREADS=$(THREADS) $$step || status=1; \
	done; \
	for level in rua_port rua_top; do \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	for check in check-clocks check-lanes check-cells check-scan; do \
	  $(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_port $$check || status=1; \
	done; \
	for check in check-clocks check-cells check-scan check-ir check-four-state check-flat check-flat-lanes \
	  check-rtl-equiv check-loops; do \
	  $(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_top $$check || status=1; \
	done; \
	exit $$status

.PHONY: check-clocks check-lanes check-cells check-ir check-four-state check-loops check-rtl-equiv check-scan check-flat \
  check-flat-lanes signoff
