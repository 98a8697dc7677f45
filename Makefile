# Quthing-FLS implementation

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL ?= fls_part
NUM_CORES ?= 8

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE := asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_R

BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps

include flow/$(LEVEL)/settings.mk

# Design files
DESIGN_JSON := designs/$(LEVEL).json
json_list = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("$(1)") or []))'
ifneq ($(origin DESIGN_FILES),command line)
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_FILES := $(shell $(call json_list,files) $(DESIGN_JSON))
DESIGN_INCLUDES := $(shell $(call json_list,inc) $(DESIGN_JSON))
else
# Take the package and every source but the other level's top until the design file exists.
DESIGN_FILES := rtl/fls_pkg.sv \
  $(filter-out rtl/fls_pkg.sv $(RTL_EXCLUDE),$(sort $(wildcard rtl/*.sv)))
endif
endif
DESIGN_INCLUDES ?=

# Views of the chosen flavours at one corner (SS, TT or FF)
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(firstword $(VT_FLAVOURS)))
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
STDCELL_LIBS := $(call corner_libs,SS)
FAST_STDCELL_LIBS := $(call corner_libs,FF)
STDCELL_LEFS := $(foreach vt,$(VT_FLAVOURS), \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Views of hardened blocks, which a level's settings name
BLOCK_LEFS ?=
BLOCK_LIBS ?=
FAST_BLOCK_LIBS ?=
BLOCK_GDS ?=
BLOCK_CLOCK ?=
BLOCK_CHAINS ?=

# Registers that synthesis must keep although they only load their own value
SYNTH_KEEP_REGISTERS ?=

# Cells kept out of mapping and repair
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Settings that the stages read from their environment
# FLOW_EXPORTS gathers every variable that this make exports; one export line at the end of the
# settings exports them all. A make that another make's recipe starts inherits them, and a level's
# settings that are set with ?= would then take the other level's values, so the targets that run
# make for a level (ci, signoff, ci-flow) take every one of them out of the environment first.
FLOW_EXPORTS := LEVEL NUM_CORES FLOW_THREADS PLATFORM_DIR TECH_LEF SITE BUILD DESIGN_TOP DESIGN_FILES \
  DESIGN_INCLUDES PRIMARY_TAG
FLOW_EXPORTS += STDCELL_LIBS STDCELL_LEFS MACRO_LIBS MACRO_LEFS BLOCK_LEFS BLOCK_LIBS DONT_USE_CELLS
FLOW_EXPORTS += FAST_BLOCK_LIBS BLOCK_GDS BLOCK_CLOCK
SYNTH_PARAMS ?=
FLOW_EXPORTS += SYNTH_PARAMS MACROS SYNTH_BLACKBOXES SYNTH_KEEP_REGISTERS CLOCK_PERIOD_PS SDC_FILE
CHANNEL_MOUTH_UM ?= 0
FLOW_EXPORTS += DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO TAP_CELL TAP_DISTANCE PLACE_DENSITY CHANNEL_MOUTH_UM
FLOW_EXPORTS += FAST_STDCELL_LIBS MAX_ROUTING_LAYER
FLOW_EXPORTS += SCAN_EXCLUDE SCAN_FIRST_CHAIN SCAN_CHAIN_GROUPS VT_FLAVOURS

# Threads of the flow's stages
# Placement and detailed routing come out alike only at one thread count, so a level's settings
# pin FLOW_THREADS at the count of its recorded runs, and NUM_CORES does not change it. A level
# that pins none runs on NUM_CORES threads.
FLOW_THREADS ?= $(NUM_CORES)
OPENROAD := env NUM_CORES=$(FLOW_THREADS) openroad -exit -no_init -threads $(FLOW_THREADS)
# Clear the settings out of a recipe's environment before it runs make for a level
CLEAN_ENV = env $(addprefix -u ,$(sort $(FLOW_EXPORTS)))

# Bound timing repair at the top
# A full repair pass over the top's 379 failing endpoints after the tree had not ended after 25
# minutes, so the top repairs a tenth of its failing endpoints in at most 300 moves a call.
REPAIR_TIMING_ARGS ?= $(if $(filter fls,$(LEVEL)),-repair_tns 10 -max_iterations 300)
FLOW_EXPORTS += REPAIR_TIMING_ARGS

# Long clock wires get a buffer about every CLOCK_REPEATER_UM um; the clock network and the nets
# of the instances that CLOCK_REPEATER_PATTERN names count. A level that sets no distance gets none.
CLOCK_REPEATER_UM ?=
CLOCK_REPEATER_PATTERN ?=
FLOW_EXPORTS += CLOCK_REPEATER_UM CLOCK_REPEATER_PATTERN

# A level that names a box fences the clock controller's cells in it. A level that gives a tap size
# splits the registers of each clock root into tiles of that size, each on a tap fed by a line of
# repeaters every CLOCK_LINE_UM um from the root buffer.
CLOCK_CONTROL_BOX ?=
CLOCK_CONTROL_CELLS ?=
CLOCK_ROOT_CELLS ?=
CLOCK_TAP_UM ?=
CLOCK_LINE_UM ?=
CLOCK_CONTROL_RING_UM ?=
FLOW_EXPORTS += CLOCK_CONTROL_BOX CLOCK_CONTROL_CELLS CLOCK_ROOT_CELLS CLOCK_TAP_UM CLOCK_LINE_UM CLOCK_CONTROL_RING_UM

# A level may keep the nets at some block pins out of repair, with their port buffers of one master
# (place.tcl).
DIRECT_NET_PINS ?=
DIRECT_NET_DRIVER ?=
FLOW_EXPORTS += DIRECT_NET_PINS DIRECT_NET_DRIVER

# A level that names its shift constraints gets a hold repair in shift mode after the tree.
SHIFT_SDC_FILE ?=
FLOW_EXPORTS += SHIFT_SDC_FILE

# Hold margin of timing repair after the tree and at global route, in ps
HOLD_MARGIN_PS ?= 12
# The shift hold pass at the tree may ask the scan inputs for this much more hold (shift_hold.tcl).
SHIFT_INPUT_HOLD_MARGIN_PS ?= 0
FLOW_EXPORTS += HOLD_MARGIN_PS SHIFT_INPUT_HOLD_MARGIN_PS

# Timing ECO on the routed layout
# The ECO stage repairs slew and load misses, setup under ECO_SETUP_MARGIN_PS and hold under
# ECO_HOLD_MARGIN_PS on extracted wires, and reroutes only the nets that it changes. With nothing
# to repair it passes the routed layout through, and it keeps the routed layout where its result
# reads worse. A level may set ECO_REPAIR=0 to pass the routed layout through in any case.
# On run P10's routed layout a repair to 8 ps of hold added 108 hold buffers and rerouted 216
# nets in 8 minutes on four threads, and the fast corner's hold went from +0.7 to -2.6 ps once
# routed and extracted, where the repair had read +8.0 ps. The repair estimates the nets that it
# changes from placement, and a flop output that a new buffer had split read 1.0 fF extracted
# against 2.9 fF before. The stage then kept the routed layout. Both margins are therefore 0, so
# that the stage repairs real misses only.
ECO_HOLD_MARGIN_PS ?= 0
ECO_SETUP_MARGIN_PS ?= 0
ECO_REPAIR ?= 1
# A level may leave setup to the earlier stages and repair only slew, hold and router violations.
ECO_SETUP_REPAIR ?= 1
# A level may leave slew and load misses unrepaired, as a later pass's or as open items.
ECO_SLEW_REPAIR ?= 1
# A level may name nets for the stage to reroute with those of the router's violations.
ECO_REROUTE_NETS ?=
# A level may limit the setup repair's moves, such as to resizing alone.
ECO_SETUP_REPAIR_ARGS ?=
# A level may name the constraints of its other sign-off modes, in which the stage repairs hold too.
ECO_MODE_SDC_FILES ?=
# The bound on the ECO's detailed router iterations
ECO_ROUTE_END_ITER ?= 10
# A level may follow the ECO with threshold swaps in the modes that these constraints give.
VT_ECO_SDC_FILES ?=
VT_ECO_SETUP_MARGIN_PS ?= 5
VT_ECO_HOLD_MARGIN_PS ?= 5
VT_ECO_GUARD_PS ?= 10
FLOW_EXPORTS += VT_ECO_SDC_FILES VT_ECO_SETUP_MARGIN_PS VT_ECO_HOLD_MARGIN_PS VT_ECO_GUARD_PS
FLOW_EXPORTS += ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_REPAIR ECO_MODE_SDC_FILES ECO_ROUTE_END_ITER \
  ECO_SETUP_REPAIR ECO_SETUP_REPAIR_ARGS ECO_SLEW_REPAIR ECO_REROUTE_NETS

# A first pass may start detailed routing with some global overflow and some setup miss on global
# routes, and bound the detailed router's iterations. The level's settings give them; a level that
# sets none allows no overflow, a setup miss of 30 ps and no bound.
ROUTE_MAX_OVERFLOW ?= 0
ROUTE_MAX_SETUP_MISS_PS ?= 30
DETAILED_ROUTE_END_ITER ?=
GLOBAL_ROUTE_ITERATIONS ?= 50
ROUTE_REPAIR ?= 1
# A level may repair once more on global routes without overflow where setup still misses.
ROUTE_REPAIR_ROUNDS ?= 1
# Where the route after repair leaves overflow, a level may route again with this many iterations
# and repair incrementally on those routes (global_route.tcl); a level that sets none does not.
GLOBAL_ROUTE_CLEAR_ITERATIONS ?=
ROUTE_LAYER_ADJUSTMENTS ?=
# The global router's GCell on this kit is 0.57 um square from the die's corner; the floorplan puts
# block pins in their edge's GCells with it, and the global route stage fails if its grid differs.
ROUTE_GCELL_UM ?= 0.57
# A level may ask that at least this much of a block edge's GCell lie outside the block
# (flow/fls/floorplan.tcl); a level that sets none asks nothing.
ROUTE_EDGE_FREE_UM ?= 0
# A level may close layers of the global route in the side columns beside its blocks
# (flow/LEVEL/global_route.tcl).
ROUTE_SIDE_CLOSED_LAYERS ?=
FLOW_EXPORTS += ROUTE_MAX_OVERFLOW ROUTE_MAX_SETUP_MISS_PS DETAILED_ROUTE_END_ITER GLOBAL_ROUTE_ITERATIONS ROUTE_REPAIR ROUTE_REPAIR_ROUNDS \
  ROUTE_LAYER_ADJUSTMENTS ROUTE_GCELL_UM ROUTE_EDGE_FREE_UM GLOBAL_ROUTE_CLEAR_ITERATIONS ROUTE_SIDE_CLOSED_LAYERS
timed = /usr/bin/time -f "$(1) %e s" -a -o $(BUILD)/reports/runtime.txt

.PHONY: all synth floorplan pdn place scan cts groute route eco final abstract handoff checks stage-checks formal arbiter-test rate unit-cells signoff bumps ci ci-flow \
  pictures violation-picture ir-picture print-settings clean FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
scan: $(BUILD)/5_scan.odb $(BUILD)/scan_chains.txt
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_global_route.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.def
abstract: $(BUILD)/$(DESIGN_TOP).lef $(foreach corner,slow typ fast,$(BUILD)/$(DESIGN_TOP)_$(corner).lib) \
  $(BUILD)/block_clock.txt

# Run the partition through global placement with every stage's checks as errors.
ci-flow:
	$(CLEAN_ENV) $(MAKE) LEVEL=fls_part place

# Run every continuous integration step
# Each level's make must read its own settings, so nothing this make exports reaches them.
ci:
	$(CLEAN_ENV) NUM_CORES=$(NUM_CORES) bash scripts/ci.sh

# Content stamps
# A stamp holds the checksums of a stage's inputs and the values of its settings. It is rewritten
# only when that text changes, so a stage reruns on a change of content and never on a date alone.
# A stage lists the settings that it reads by name rather than the level's settings file, so that a
# change to one setting reruns only the stages that read it.
define write_stamp
	@mkdir -p $(dir $@) $(BUILD)/logs $(BUILD)/reports
	@{ md5sum $(1); printf '%s\n' $(foreach var,$(2),'$(var)=$($(var))'); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# The mode's file sources the level's shared constraints, named after the design.
SDC_INPUTS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))$(DESIGN_TOP).sdc)
KIT_LIBS = $(STDCELL_LIBS) $(MACRO_LIBS)
KIT_VIEWS = $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS) $(KIT_LIBS)
SYNTH_INPUTS = $(DESIGN_FILES) $(KIT_LIBS) flow/synth.tcl flow/abc.script
SYNTH_VARS = SYNTH_PARAMS DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES VT_FLAVOURS DONT_USE_CELLS SYNTH_BLACKBOXES \
  SYNTH_KEEP_REGISTERS CLOCK_PERIOD_PS MACROS
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(SDC_INPUTS) $(KIT_VIEWS) $(BLOCK_LEFS) $(BLOCK_LIBS) \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/setRC.tcl flow/load.tcl flow/checks.tcl \
  flow/timing.tcl flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl
FLOORPLAN_VARS = VT_FLAVOURS MACROS DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO TAP_CELL \
  TAP_DISTANCE ROUTE_GCELL_UM ROUTE_EDGE_FREE_UM CHANNEL_MOUTH_UM
PDN_INPUTS = $(BUILD)/2_floorplan.odb $(BLOCK_LIBS) flow/load.tcl flow/checks.tcl flow/pdn.tcl \
  flow/$(LEVEL)/pdn.tcl
PDN_VARS = VT_FLAVOURS MACROS MACRO_HALO
PLACE_INPUTS = $(BUILD)/3_pdn.odb $(SDC_INPUTS) $(KIT_LIBS) $(BLOCK_LIBS) $(PLATFORM_DIR)/setRC.tcl \
  flow/load.tcl flow/checks.tcl flow/timing.tcl flow/place.tcl $(if $(CLOCK_CONTROL_BOX),flow/clock_fence.tcl)
PLACE_VARS = VT_FLAVOURS MACROS PLACE_DENSITY CLOCK_CONTROL_BOX CLOCK_CONTROL_CELLS CLOCK_CONTROL_RING_UM \
  DIRECT_NET_PINS DIRECT_NET_DRIVER

SCAN_INPUTS = $(BUILD)/4_place.odb $(SDC_INPUTS) $(KIT_LIBS) $(PLATFORM_DIR)/setRC.tcl flow/load.tcl flow/clock.tcl \
  flow/checks.tcl flow/timing.tcl flow/scan.tcl
SCAN_VARS = VT_FLAVOURS MACROS DONT_USE_CELLS SCAN_EXCLUDE SCAN_FIRST_CHAIN SCAN_CHAIN_GROUPS
# The tree, routing and final stages load the fast corner too, so that repair sees its hold.
REPAIR_INPUTS = $(SDC_INPUTS) $(KIT_LIBS) $(FAST_STDCELL_LIBS) $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) \
  $(PLATFORM_DIR)/setRC.tcl flow/corners.tcl flow/checks.tcl flow/timing.tcl
CTS_INPUTS = $(BUILD)/5_scan.odb $(REPAIR_INPUTS) $(BLOCK_CLOCK) flow/clock.tcl flow/cts.tcl \
  $(if $(SHIFT_SDC_FILE),flow/shift_hold.tcl $(SHIFT_SDC_FILE))
CTS_VARS = VT_FLAVOURS MACROS DONT_USE_CELLS REPAIR_TIMING_ARGS HOLD_MARGIN_PS CLOCK_REPEATER_UM \
  CLOCK_REPEATER_PATTERN CLOCK_CONTROL_CELLS CLOCK_ROOT_CELLS CLOCK_TAP_UM CLOCK_LINE_UM SHIFT_SDC_FILE \
  SHIFT_INPUT_HOLD_MARGIN_PS
GROUTE_INPUTS = $(BUILD)/6_cts.odb $(REPAIR_INPUTS) flow/global_route.tcl $(wildcard flow/$(LEVEL)/global_route.tcl)
GROUTE_VARS = VT_FLAVOURS MACROS DONT_USE_CELLS MAX_ROUTING_LAYER REPAIR_TIMING_ARGS HOLD_MARGIN_PS \
  ROUTE_MAX_OVERFLOW ROUTE_MAX_SETUP_MISS_PS GLOBAL_ROUTE_ITERATIONS ROUTE_REPAIR ROUTE_LAYER_ADJUSTMENTS \
  GLOBAL_ROUTE_CLEAR_ITERATIONS ROUTE_REPAIR_ROUNDS DIRECT_NET_PINS ROUTE_SIDE_CLOSED_LAYERS ROUTE_GCELL_UM
ROUTE_INPUTS = $(BUILD)/7_global_route.odb $(REPAIR_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules flow/route.tcl
ROUTE_VARS = VT_FLAVOURS MACROS DONT_USE_CELLS MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITER
STDCELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
ECO_INPUTS = $(BUILD)/7_route.odb $(BUILD)/7_route.spef $(BUILD)/reports/route_drc.rpt $(REPAIR_INPUTS) \
  $(ECO_MODE_SDC_FILES) $(PLATFORM_DIR)/rcx_patterns.rules flow/eco.tcl flow/eco_notes.tcl flow/eco_mode.tcl \
  flow/port_hold.tcl $(if $(VT_ECO_SDC_FILES),flow/vt_eco.tcl $(VT_ECO_SDC_FILES))
ECO_VARS = VT_FLAVOURS MACROS DONT_USE_CELLS MAX_ROUTING_LAYER REPAIR_TIMING_ARGS ECO_HOLD_MARGIN_PS \
  ECO_SETUP_MARGIN_PS ECO_REPAIR ECO_MODE_SDC_FILES ECO_ROUTE_END_ITER ECO_SETUP_REPAIR ECO_SETUP_REPAIR_ARGS ECO_SLEW_REPAIR \
  ECO_REROUTE_NETS \
  VT_ECO_SDC_FILES VT_ECO_SETUP_MARGIN_PS VT_ECO_HOLD_MARGIN_PS VT_ECO_GUARD_PS
FINAL_INPUTS = $(BUILD)/7_eco.odb $(REPAIR_INPUTS) $(TECH_LEF) $(STDCELL_LEFS) $(MACRO_LEFS) \
  $(BLOCK_LEFS) $(BLOCK_GDS) $(STDCELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/rcx_patterns.rules \
  flow/final.tcl flow/stream.py
FINAL_VARS = VT_FLAVOURS MACROS TAP_CELL

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VARS))
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))
$(STAMPS)/pdn: $(PDN_INPUTS) FORCE
	$(call write_stamp,$(PDN_INPUTS),$(PDN_VARS))
$(STAMPS)/place: $(PLACE_INPUTS) FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_VARS))
$(STAMPS)/scan: $(SCAN_INPUTS) FORCE
	$(call write_stamp,$(SCAN_INPUTS),$(SCAN_VARS))
$(STAMPS)/cts: $(CTS_INPUTS) FORCE
	$(call write_stamp,$(CTS_INPUTS),$(CTS_VARS))
$(STAMPS)/groute: $(GROUTE_INPUTS) FORCE
	$(call write_stamp,$(GROUTE_INPUTS),$(GROUTE_VARS))
$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(ROUTE_VARS))
$(STAMPS)/eco: $(ECO_INPUTS) FORCE
	$(call write_stamp,$(ECO_INPUTS),$(ECO_VARS))
$(STAMPS)/final: $(FINAL_INPUTS) FORCE
	$(call write_stamp,$(FINAL_INPUTS),$(FINAL_VARS))

# Abstract views
# They come from the routed block. ABSTRACT_SOURCE=4_place gives early views of the placed block,
# with an ideal clock inside, so that work on the top can start before the block is routed.
# Each corner's timing view is written in a session of its own with only that corner's Liberty,
# because with several corners loaded every view takes the slow corner's clock-to-output.
ABSTRACT_SOURCE ?= final
VIEW_INPUT_SLEWS_PS ?= 10 40 80 160 320
FLOW_EXPORTS += VIEW_INPUT_SLEWS_PS
export $(FLOW_EXPORTS)
ABSTRACT_INPUTS = $(BUILD)/$(ABSTRACT_SOURCE).odb $(if $(filter final,$(ABSTRACT_SOURCE)),$(BUILD)/final.spef) \
  $(SDC_INPUTS) $(PLATFORM_DIR)/setRC.tcl flow/checks.tcl flow/abstract.tcl flow/slew_views.py
ABSTRACT_VARS = VT_FLAVOURS MACROS ABSTRACT_SOURCE VIEW_INPUT_SLEWS_PS
CORNER_SS := slow
CORNER_TT := typ
CORNER_FF := fast
$(foreach corner,SS TT FF,$(eval \
  $$(STAMPS)/abstract_$(CORNER_$(corner)): $$(ABSTRACT_INPUTS) $(call corner_libs,$(corner)) $$(MACRO_LIBS) \
    $(subst _slow.lib,_$(CORNER_$(corner)).lib,$(BLOCK_LIBS)) FORCE ; \
	$$(call write_stamp,$$(ABSTRACT_INPUTS) $(call corner_libs,$(corner)) $$(MACRO_LIBS) \
	  $(subst _slow.lib,_$(CORNER_$(corner)).lib,$(BLOCK_LIBS)),$$(ABSTRACT_VARS))))

# Stages
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@echo "synth $(LEVEL): $(words $(DESIGN_FILES)) files"
	$(call timed,synth) yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call timed,floorplan) $(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call timed,pdn) $(OPENROAD) -log $(BUILD)/logs/3_pdn.log flow/pdn.tcl

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call timed,place) $(OPENROAD) -log $(BUILD)/logs/4_place.log flow/place.tcl

$(BUILD)/5_scan.odb: $(STAMPS)/scan
	$(call timed,scan) $(OPENROAD) -log $(BUILD)/logs/5_scan.log flow/scan.tcl

# The chain list comes with the scan database.
$(BUILD)/scan_chains.txt: $(BUILD)/5_scan.odb

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(call timed,cts) $(OPENROAD) -log $(BUILD)/logs/6_cts.log flow/cts.tcl
	$(if $(SHIFT_SDC_FILE),$(call timed,shift_hold) $(OPENROAD) -log $(BUILD)/logs/6_shift_hold.log \
	  flow/shift_hold.tcl)

$(BUILD)/7_global_route.odb: $(STAMPS)/groute
	$(call timed,groute) $(OPENROAD) -log $(BUILD)/logs/7_global_route.log flow/global_route.tcl

$(BUILD)/7_route.odb: $(STAMPS)/route
	$(call timed,route) $(OPENROAD) -log $(BUILD)/logs/7_route.log flow/route.tcl

# The extracted parasitics and the router's last violations come with the routed database.
$(BUILD)/7_route.spef $(BUILD)/reports/route_drc.rpt: $(BUILD)/7_route.odb

# Hold in each of the level's other modes is repaired in a session of its own, ahead of the rest.
eco_modes = $(if $(filter 1,$(ECO_REPAIR)),$(ECO_MODE_SDC_FILES))
$(BUILD)/7_eco.odb: $(STAMPS)/eco
	$(foreach sdc,$(eco_modes),ECO_MODE_SDC=$(sdc) ECO_MODE_INDEX=$(if $(filter $(sdc),$(firstword $(eco_modes))),0,1) \
	  $(call timed,eco_$(notdir $(basename $(sdc)))) $(OPENROAD) \
	  -log $(BUILD)/logs/7_eco_$(notdir $(basename $(sdc))).log flow/eco_mode.tcl &&) true
	$(call timed,eco) $(OPENROAD) -log $(BUILD)/logs/7_eco.log flow/eco.tcl
	$(foreach sdc,$(VT_ECO_SDC_FILES),VT_ECO_SDC=$(sdc) $(call timed,vt_eco_$(notdir $(basename $(sdc)))) \
	  $(OPENROAD) -log $(BUILD)/logs/7_vt_eco_$(notdir $(basename $(sdc))).log flow/vt_eco.tcl &&) true

$(BUILD)/final.odb: $(STAMPS)/final
	$(call timed,final) $(OPENROAD) -log $(BUILD)/logs/8_final.log flow/final.tcl

# The layout, netlist and GDS come with the final database.
$(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.def: $(BUILD)/final.odb

$(foreach corner,SS TT FF,$(eval \
  $$(BUILD)/$$(DESIGN_TOP)_$(CORNER_$(corner)).lib: export CORNER_LIBS = $(call corner_libs,$(corner)) \
    $(subst _slow.lib,_$(CORNER_$(corner)).lib,$(BLOCK_LIBS))))
$(BUILD)/$(DESIGN_TOP)_%.lib: export ABSTRACT_SOURCE := $(ABSTRACT_SOURCE)
$(BUILD)/$(DESIGN_TOP)_%.lib: $(STAMPS)/abstract_%
	$(call timed,abstract_$*) env CORNER=$* $(OPENROAD) -log $(BUILD)/logs/5_abstract_$*.log \
	  flow/abstract.tcl

# Clock arrivals inside the block, counted from its clock pin, for the level above
$(BUILD)/block_clock.txt: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC_INPUTS) $(KIT_LIBS) flow/load.tcl \
  flow/checks.tcl flow/block_clock.tcl
	$(OPENROAD) -log $(BUILD)/logs/5_block_clock.log flow/block_clock.tcl

# The layout view comes with the slow timing view.
$(BUILD)/$(DESIGN_TOP).lef: $(BUILD)/$(DESIGN_TOP)_slow.lib

# Hand-off views
# The layout and netlist are copies of the final stage's, the timing and layout views those of the
# abstract, and each mode's constraints are written from the final layout. The kit's extraction
# rules hold a single process corner, and the flow times its slow and fast corners on that one
# extraction, so each corner's parasitics are a copy of the final stage's.
MODES := func capture shift
HANDOFF_CORNERS := slow typ fast
HANDOFF := $(BUILD)/handoff
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_FILES := $(HANDOFF_COPIES) $(addprefix $(HANDOFF)/$(DESIGN_TOP),$(foreach mode,$(MODES),_$(mode).sdc) \
  _scan_chains.txt)
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)
$(HANDOFF)/$(DESIGN_TOP).gds: $(BUILD)/final.gds
$(HANDOFF)/$(DESIGN_TOP).v: $(BUILD)/final.v
$(HANDOFF)/$(DESIGN_TOP).lef: $(BUILD)/$(DESIGN_TOP).lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $$(HANDOFF)/$$(DESIGN_TOP)_$(corner).lib: $$(BUILD)/$$(DESIGN_TOP)_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $$(HANDOFF)/$$(DESIGN_TOP)_$(corner).spef: $$(BUILD)/final.spef))
$(HANDOFF_COPIES):
	@mkdir -p $(HANDOFF)
	cp $< $@
$(BUILD)/final.spef: $(BUILD)/final.odb
$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef sdc/$(DESIGN_TOP)_%.sdc \
  $(wildcard sdc/$(DESIGN_TOP).sdc) $(KIT_LIBS) $(BLOCK_LIBS) flow/load.tcl flow/checks.tcl flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	env MODE=$* MODE_SDC=sdc/$(DESIGN_TOP)_$*.sdc $(OPENROAD) -log $(BUILD)/logs/9_handoff_$*.log \
	  flow/handoff_sdc.tcl
$(HANDOFF)/$(DESIGN_TOP)_scan_chains.txt: $(BUILD)/scan_chains.txt $(BLOCK_CHAINS) scripts/scan_description.py
	@mkdir -p $(HANDOFF)
	python3 scripts/scan_description.py $@ $(BUILD)/scan_chains.txt $(BLOCK_CHAINS)

# The project's own checks on the final layout of this level
checks:
	bash scripts/checks.sh $(LEVEL)

# Count the top's synthesized cells by unit
unit-cells:
	yosys -q -c scripts/unit_cells.tcl

# Prove the surviving mutants equivalent
formal:
	bash formal/prove.sh

# Check the arbiter's pairing rules in its own bench
arbiter-test:
	bash scripts/arbiter_test.sh

# Measure the header rate at full unicast load, RATE_SEEDS runs of RATE_CYCLES cycles, with the
# links' first offers arranged as RATE_PHASE says (aligned, staggered or random) and the missing
# headers also counted in blocks of RATE_BLOCK cycles where that is set
RATE_SEEDS ?= 8
RATE_CYCLES ?= 120000
RATE_PHASE ?= aligned
RATE_BLOCK ?= 0
rate:
	env RATE_PHASE=$(RATE_PHASE) RATE_BLOCK=$(RATE_BLOCK) bash scripts/rate.sh $(RATE_SEEDS) $(RATE_CYCLES) 4

# Judge a stage's clock tree before routing
# Insertion delay, skew and flat timing across both levels on the stage's estimated wires.
STAGE ?= 6_cts
stage-checks: $(BUILD)/$(STAGE).odb
	env STAGE=$(STAGE) $(OPENROAD) -log $(BUILD)/logs/view_$(STAGE).log flow/stage_view.tcl
	bash scripts/stage_checks.sh $(BUILD) $(STAGE)

# Print the settings that the stages read from their environment, one NAME=value a line
print-settings:
	@$(foreach var,$(sort $(FLOW_EXPORTS)),printf '%s\n' '$(var)=$($(var))';)

# Rebuild both levels from a clean checkout, judge them and run the own checks
# With SIGNOFF_SETTINGS_ONLY=1 it only prints the settings that each level's build would read.
signoff:
	$(CLEAN_ENV) NUM_CORES=$(NUM_CORES) $(if $(SIGNOFF_JOBS),SIGNOFF_JOBS=$(SIGNOFF_JOBS)) bash scripts/signoff.sh

# Bump sources for sign-off
# The power grid step writes them beside its database. Sign-off includes the copy in signoff/, which
# a clean checkout holds.
bumps: signoff/$(DESIGN_TOP)_bumps.toml
signoff/$(DESIGN_TOP)_bumps.toml: $(BUILD)/3_pdn.odb
	@test -f $(BUILD)/bumps.toml || { echo "no bumps written by the $(LEVEL) power grid"; exit 1; }
	cp $(BUILD)/bumps.toml $@
	@echo "bumps: $@ from $(BUILD)/bumps.toml"

# Pictures of a stage's database
# The GUI draws the units and the clock tree offscreen. Only a database from global routing on has
# the router's congestion.
PICTURE_STAGE ?= 7_global_route
PICTURE_ENV = PICTURE_DB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_OUT=$(BUILD)/pictures/$(PICTURE_STAGE)
pictures:
	@mkdir -p $(BUILD)/pictures
	$(PICTURE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/layout_picture.tcl
	$(if $(filter 7_% final,$(PICTURE_STAGE)),$(PICTURE_ENV) $(OPENROAD) -python scripts/congestion_picture.py)

# Map of the detailed router's violations
# VIOLATIONS names one of its reports, such as route_drc.rpt-1.rpt after the second iteration.
VIOLATIONS ?= $(BUILD)/reports/route_drc.rpt
violation-picture:
	@mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(BUILD)/7_global_route.odb VIOLATIONS=$(VIOLATIONS) PICTURE_OUT=$(BUILD)/pictures/route \
	  $(OPENROAD) -python scripts/violation_picture.py

# Drop map of a static IR run
# IR_DIR can also name the ir folder of a sign-off run.
IR_DIR ?= build/shift_ir/$(DESIGN_TOP)
ir-picture:
	@mkdir -p $(BUILD)/pictures
	python3 scripts/ir_picture.py --die $(DIE_WIDTH) $(DIE_HEIGHT) $(IR_DIR) $(BUILD)/pictures/ir_drop.png \
	  "$(DESIGN_TOP) static IR"

clean:
	rm -rf $(BUILD)

FORCE:
