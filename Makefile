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

.PHONY: all synth modules scan floorplan pdn place abstract early clean FORCE
.DELETE_ON_ERROR:
all: place abstract

synth: $(BUILD_DIR)/synth.v
modules: $(BUILD_DIR)/synth_modules.rpt
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/placed.png
abstract: $(BUILD_DIR)/$(DESIGN).lef

# Per-level settings that make exports. A run for one level clears them before it starts a run for
# the other, since the other level's defaults would take them.
FLOW_SETTINGS := RTL_FILES SYNTH_BLACKBOXES SYNTH_KEEP_MODULES SYNTH_KEEP_HIERARCHY MACRO_LIBS MACRO_LEFS \
  DIE_SIZE KEEPOUTS KEEPOUT_AREA KEEPOUT_LAYERS DONT_TOUCH_INSTANCES DONT_TOUCH_NETS FREE_CASE_PORTS \
  TAP_CELL TAP_DISTANCE TAP_HALO SDC_FILE SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CELL_PAD \
  REPAIR_TIMING_ARGS
CLEAR_SETTINGS := env $(addprefix -u ,$(FLOW_SETTINGS))

# Partition views for the top, rebuilt by the partition's own stages
ifeq ($(DESIGN),rua_top)
$(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_TT) $(PORT_LIB_FF): FORCE
	$(CLEAR_SETTINGS) $(MAKE) DESIGN=rua_port abstract
endif

# Synthesis
SYNTH_INPUTS := flow/common/synth.tcl $(RTL_FILES) $(MACRO_LIBS) "SYNTH_KEEP_HIERARCHY=$(SYNTH_KEEP_HIERARCHY)" \
  "SYNTH_VT_TAGS=$(SYNTH_VT_TAGS)" "FLOP_VT=$(FLOP_VT)" "CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)" \
  "DONT_USE_CELLS=$(DONT_USE_CELLS)" "SYNTH_BLACKBOXES=$(SYNTH_BLACKBOXES)" \
  "SYNTH_KEEP_MODULES=$(SYNTH_KEEP_MODULES)" "MACRO_LIBS=$(MACRO_LIBS)"

$(BUILD_DIR)/synth.stamp: $(MACRO_LIBS) FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(RUN) $(BUILD_DIR)/synth.log $(YOSYS) -c flow/common/synth.tcl

$(BUILD_DIR)/synth_modules.rpt: $(BUILD_DIR)/synth.stamp
	SYNTH_HIERARCHY=1 $(RUN) $(BUILD_DIR)/synth_modules.log $(YOSYS) -c flow/common/synth.tcl

# Scan flop swap
$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/synth.v FORCE
	@$(STAMP) $@ flow/common/scan.py $(BUILD_DIR)/synth.v "CELL_LEFS=$(CELL_LEFS)" "MACRO_LEFS=$(MACRO_LEFS)"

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

# Abstract views, one corner a session
ABSTRACT_CORNERS := SS TT FF

$(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/placed.odb FORCE
	@$(STAMP) $@ flow/common/abstract.tcl $(SDC_FILE) $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/$(DESIGN).lef: $(BUILD_DIR)/abstract.stamp
	for corner in $(ABSTRACT_CORNERS); do \
	  CORNER=$$corner $(RUN) $(BUILD_DIR)/abstract_$$corner.log $(OPENROAD) flow/common/abstract.tcl || exit 1; \
	done

# Early sign-off of the placed design
early: $(BUILD_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/placed.odb --out build/signoff/$(DESIGN).early

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD_DIR)/placed.odb
	$(OPENROAD_PYTHON) -exit tests/check_floorplan.py $(DESIGN) $(BUILD_DIR)/placed.odb --settings flow/$(DESIGN).mk

# Protocol models, outside CI, and the same models with planted faults
model:
	bash model/run_models.sh

model-bad:
	bash model/run_models.sh --bad

# Checks run on every landing
ci:
	$(CLEAR_SETTINGS) bash tests/ci.sh

.PHONY: check-floorplan model model-bad ci
