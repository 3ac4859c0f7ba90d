# Moissanite-LLR implementation

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/platform.mk

LEVEL ?= llr_member
BUILD ?= build
include flow/$(LEVEL).mk

# Run settings
export THREADS ?= 4
export DESIGN := $(LEVEL)
export OUT_DIR := $(BUILD)/$(LEVEL)
export CLOCK_PS := 960
export GLOBAL_TIMING_DRIVEN ?= 0
# Sites of padding on each side of a cell at global placement
export PLACE_PAD ?= 1
# Share of each routing layer's tracks that global routing withholds from its capacity. At 0.15 the partition's
# global route (run R11) promised tracks that detailed routing could not use: 5,342 overflows became 157,296
# violations after the first pass. 0.25 is the platform's own figure.
export GR_ADJUST ?= 0.25
# M2's share at global route alone; a level's settings may withhold more (flow/global_route.tcl)
export GR_ADJUST_M2 ?= $(GR_ADJUST)
# Clock gates: most registers under one gate, and the cell of each gate and its copies (flow/clone_gates.tcl)
export GATE_FANOUT := 16
export GATE_CELL := ICGx3_ASAP7_75t_L
# Setup repair after the clock tree: passes on the worst endpoint, then the share (%) of the other failing endpoints
# that get one each. At the top, where the worst misses are the register bus's 1 mm (review F10), 1,000 passes ran
# for over 35 minutes without a line of progress (run R09), so it makes 100 on the worst endpoint alone.
export SETUP_PASSES := $(if $(filter llr_port,$(LEVEL)),100,1000)
export SETUP_TNS_PCT := $(if $(filter llr_port,$(LEVEL)),0,5)
# Timing repair on the global routes, left out at the top (flow/global_route.tcl)
export GROUTE_REPAIR := $(if $(filter llr_port,$(LEVEL)),0,1)
# Slew repair at global route ahead of the route on placement parasitics, at the top (flow/global_route.tcl)
export GROUTE_REPAIR_AHEAD := $(if $(filter llr_port,$(LEVEL)),1,0)
# Detailed routing's last pass number (passes 0 to N), so that a level with overflow ends with its violations
export ROUTE_PASSES ?= 12
OUT := $(OUT_DIR)
LOGS := $(OUT)/logs
OPENROAD := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)

# Design sources and constraints
DESIGN_JSON := $(if $(filter llr_port,$(LEVEL)),design.json,designs/$(LEVEL).json)
export RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export BLACK_BOXES
export FUNC_SDC := constraints/$(LEVEL).func.sdc

# Views of the hardened partition, for the top
# MEMBER_VIEWS=$(BUILD)/llr_member/abstract takes the placed partition's views, so that the top can start early.
MEMBER_OUT := $(BUILD)/llr_member
MEMBER_VIEWS ?= $(MEMBER_OUT)
export BLOCK_LEFS := $(if $(BLACK_BOXES),$(MEMBER_VIEWS)/llr_member.lef)
export BLOCK_SLOW_LIBS := $(if $(BLACK_BOXES),$(MEMBER_VIEWS)/llr_member_slow.lib)
export BLOCK_FAST_LIBS := $(if $(BLACK_BOXES),$(MEMBER_VIEWS)/llr_member_fast.lib)
export BLOCK_TYPICAL_LIBS :=
export BLOCK_GDS := $(if $(BLACK_BOXES),$(MEMBER_OUT)/final.gds)

.PHONY: slack-groups clock-arrivals wire-demand
.PHONY: all synth scan floorplan pdn global trial-route place abstract cts groute route eco mend final views image member port signoff clean-level ci model
all: place

synth: $(OUT)/1_synth.v
scan: $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
pdn: $(OUT)/4_pdn.odb
global: $(OUT)/6_global.odb
place: $(OUT)/7_place.odb
abstract: $(OUT)/abstract/$(LEVEL).lef
cts: $(OUT)/8_cts.odb
groute: $(OUT)/9_groute.odb
route: $(OUT)/10_route.odb
eco: $(OUT)/10_eco.odb
mend: $(OUT)/10_mend.odb
final: $(OUT)/final.gds
views: $(OUT)/$(LEVEL).lef

# Stamp each stage's inputs by content, so that a new file date alone redoes nothing
.PHONY: FORCE
FORCE:

$(OUT)/inputs/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
INPUTS_synth := flow/synth.tcl $(RTL_FILES) $(DESIGN_JSON) flow/platform.mk flow/$(LEVEL).mk
$(OUT)/1_synth.v: $(OUT)/inputs/synth.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log >/dev/null
	@tail -n 40 $(OUT)/synth_stat.txt

# Scan flip-flops
INPUTS_scan := $(OUT)/1_synth.v flow/scan_replace.py flow/design_db.py $(BLOCK_LEFS)
$(OUT)/inputs/scan.sha: $(OUT)/1_synth.v $(BLOCK_LEFS)
$(OUT)/2_scan.odb: $(OUT)/inputs/scan.sha
	INPUT=$(OUT)/1_synth.v OUTPUT=$@ $(OPENROAD_PYTHON) flow/scan_replace.py 2>&1 | tee $(LOGS)/2_scan.log

# Floorplan, pins, tracks and taps
INPUTS_floorplan := $(OUT)/2_scan.odb $(FLOORPLAN_SCRIPT) flow/pins.py flow/design_db.py flow/$(LEVEL).mk
$(OUT)/inputs/floorplan.sha: $(OUT)/2_scan.odb
$(OUT)/3_floorplan.odb: $(OUT)/inputs/floorplan.sha
	INPUT=$(OUT)/2_scan.odb OUTPUT=$@ $(OPENROAD_PYTHON) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(LOGS)/3_floorplan.log

# Bump map and sign-off feed points
INPUTS_bumps := $(OUT)/3_floorplan.odb flow/bump_map.py
$(OUT)/inputs/bumps.sha: $(OUT)/3_floorplan.odb
$(OUT)/bumps.csv: $(OUT)/inputs/bumps.sha
	INPUT=$(OUT)/3_floorplan.odb BUMP_MAP=$@ BUMP_SOURCES=$(OUT)/$(LEVEL).bumps.toml $(OPENROAD_PYTHON) flow/bump_map.py 2>&1 | tee $(LOGS)/3_bumps.log

# Power grid
INPUTS_pdn := $(OUT)/3_floorplan.odb $(GRID_SCRIPT) flow/load.tcl $(GRID_INPUTS)
$(OUT)/inputs/pdn.sha: $(OUT)/3_floorplan.odb $(GRID_INPUTS)
$(OUT)/4_pdn.odb: $(OUT)/inputs/pdn.sha
	INPUT=$(OUT)/3_floorplan.odb OUTPUT=$@ $(OPENROAD) $(GRID_SCRIPT) 2>&1 | tee $(LOGS)/4_pdn.log

# Global placement
INPUTS_global := $(OUT)/4_pdn.odb flow/global_place.tcl flow/anchor_units.tcl flow/load.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/global.sha: $(OUT)/4_pdn.odb
$(OUT)/5_global.odb: $(OUT)/inputs/global.sha
	INPUT=$(OUT)/4_pdn.odb OUTPUT=$@ $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/5_global.log

# Scan chains by location, then the stage checks
INPUTS_stitch := $(OUT)/5_global.odb flow/scan_stitch.py flow/check_global.tcl flow/design_db.py
$(OUT)/inputs/stitch.sha: $(OUT)/5_global.odb
$(OUT)/6_global.odb: $(OUT)/inputs/stitch.sha
	INPUT=$(OUT)/5_global.odb OUTPUT=$@.tmp $(OPENROAD_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOGS)/6_stitch.log
	INPUT=$@.tmp $(OPENROAD) flow/check_global.tcl 2>&1 | tee $(LOGS)/6_check.log
	mv $@.tmp $@

# Trial global route of the global placement, to judge a floorplan
trial-route: $(OUT)/6_global.odb
	INPUT=$< $(OPENROAD) flow/trial_route.tcl 2>&1 | tee $(LOGS)/6_trial_route.log

# Repair and detailed placement
INPUTS_place := $(OUT)/6_global.odb flow/detail_place.tcl flow/partition_feeds.tcl flow/load.tcl flow/report.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/place.sha: $(OUT)/6_global.odb
$(OUT)/7_place.odb: $(OUT)/inputs/place.sha
	INPUT=$(OUT)/6_global.odb OUTPUT=$@ $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/7_place.log

# Failing setup endpoints of a stage grouped by start and end unit, at SS: make slack-groups STAGE_DB=7_place.odb
STAGE_DB ?= 7_place.odb
slack-groups:
	INPUT=$(OUT)/$(STAGE_DB) CORNER=slow $(OPENROAD) flow/slack_groups.tcl 2>&1 | tee $(LOGS)/slack_groups.log

# Share of routing tracks that a stage's wires need, over 10 um squares: make wire-demand STAGE_DB=5_global.odb
wire-demand:
	INPUT=$(OUT)/$(STAGE_DB) $(OPENROAD_PYTHON) flow/wire_demand.py 2>&1 | tee $(LOGS)/wire_demand.log

# Clock arrivals of the level's registers and blocks at SS: make clock-arrivals STAGE_DB=8_cts.odb
clock-arrivals:
	INPUT=$(OUT)/$(STAGE_DB) CORNER=slow $(OPENROAD) flow/clock_arrivals.tcl 2>&1 | tee $(LOGS)/clock_arrivals.log

# Abstract and timing models of the placed partition, for an early start of the top
INPUTS_abstract := $(OUT)/7_place.odb flow/abstract.tcl flow/clock_tree.tcl flow/clone_gates.tcl flow/load.tcl $(FUNC_SDC)
$(OUT)/inputs/abstract.sha: $(OUT)/7_place.odb
$(OUT)/abstract/$(LEVEL).lef: $(OUT)/inputs/abstract.sha
	@mkdir -p $(@D)
	INPUT=$(OUT)/7_place.odb CORNER=slow VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/7_abstract_slow.log
	INPUT=$(OUT)/7_place.odb CORNER=fast VIEW_DIR=$(@D) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/7_abstract_fast.log

# Clock tree, and repair at both corners
INPUTS_cts := $(OUT)/7_place.odb flow/cts.tcl flow/clock_tree.tcl flow/balance_blocks.tcl flow/clone_gates.tcl flow/scan_reorder.tcl flow/partition_feeds.tcl flow/feed_nets.tcl flow/load.tcl flow/report.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/cts.sha: $(OUT)/7_place.odb
$(OUT)/8_cts.odb: $(OUT)/inputs/cts.sha
	INPUT=$(OUT)/7_place.odb OUTPUT=$@ $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/8_cts.log

# Global route, repair on routed wires, and antennas
INPUTS_groute := $(OUT)/8_cts.odb flow/global_route.tcl flow/partition_feeds.tcl flow/load.tcl flow/report.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/groute.sha: $(OUT)/8_cts.odb
$(OUT)/9_groute.odb: $(OUT)/inputs/groute.sha
	INPUT=$(OUT)/8_cts.odb OUTPUT=$@ $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/9_groute.log

# Filler cells and detailed route
INPUTS_route := $(OUT)/9_groute.odb flow/detail_route.tcl flow/load.tcl flow/platform.mk
$(OUT)/inputs/route.sha: $(OUT)/9_groute.odb
$(OUT)/10_route.odb: $(OUT)/inputs/route.sha
	INPUT=$(OUT)/9_groute.odb OUTPUT=$@ $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/10_route.log

# Repair on the extracted wires of the routed level (slew, hold, the port registers' clock balance), where the
# level asks for it
INPUTS_eco := $(OUT)/10_route.odb flow/eco.tcl flow/extract.tcl flow/rename_nets.tcl flow/clone_gates.tcl flow/load.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/eco.sha: $(OUT)/10_route.odb
# ECO_PASSES runs the stage again on its own result: the second pass repairs hold on the routed wires of the first
# pass's clock buffers.
ECO_PASSES ?= 1
$(OUT)/10_eco.odb: $(OUT)/inputs/eco.sha
	cp $(OUT)/10_route.odb $(OUT)/10_eco_0.odb
	set -e; for pass in $$(seq 1 $(ECO_PASSES)); do \
	  INPUT=$(OUT)/10_eco_$$((pass - 1)).odb SPEF=$(OUT)/10_eco_in.spef $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(LOGS)/10_extract_$$pass.log; \
	  ECO_PASS=$$pass INPUT=$(OUT)/10_eco_$$((pass - 1)).odb SPEF=$(OUT)/10_eco_in.spef OUTPUT=$(OUT)/10_eco_$$pass.odb \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/10_eco_$$pass.log; \
	  test -f $(OUT)/10_eco_$$pass.odb; \
	done
	mv $(OUT)/10_eco_$(ECO_PASSES).odb $@

# Last hold and slew misses on the routed wires of the repair stage, by buffers on the endpoints and an incremental
# route (flow/mend.tcl), where MEND is set
MEND ?= 0
export MEND_HOLD_FLOOR ?= 3
export MEND_HOLD_ROUNDS ?= 6
export MEND_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
export MEND_SLEW_MARGIN ?= 15
INPUTS_mend := $(OUT)/10_eco.odb flow/mend.tcl flow/extract.tcl flow/rename_nets.tcl flow/load.tcl $(FUNC_SDC) flow/$(LEVEL).mk
$(OUT)/inputs/mend.sha: $(OUT)/10_eco.odb
$(OUT)/10_mend.odb: $(OUT)/inputs/mend.sha
	INPUT=$(OUT)/10_eco.odb SPEF=$(OUT)/10_mend_in.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/10_extract_mend.log
	INPUT=$(OUT)/10_eco.odb SPEF=$(OUT)/10_mend_in.spef OUTPUT=$@ $(OPENROAD) flow/mend.tcl 2>&1 | tee $(LOGS)/10_mend.log
ROUTED := $(OUT)/$(if $(filter 1,$(MEND)),10_mend.odb,$(if $(ECO),10_eco.odb,10_route.odb))

# Final database, netlist, constraints and parasitics
INPUTS_final := $(ROUTED) flow/final.tcl flow/rename_nets.tcl flow/load.tcl flow/report.tcl $(FUNC_SDC)
$(OUT)/inputs/final.sha: $(ROUTED)
$(OUT)/final.odb: $(OUT)/inputs/final.sha
	INPUT=$(ROUTED) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/11_final.log

# GDS, with the partition's own where it is a macro
INPUTS_gds := $(OUT)/final.odb flow/stream_gds.py $(BLOCK_GDS)
$(OUT)/inputs/gds.sha: $(OUT)/final.odb $(BLOCK_GDS)
$(OUT)/final.gds: $(OUT)/inputs/gds.sha
	DEF=$(OUT)/final.def GDS=$@ $(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(LOGS)/11_gds.log

# Hand-off views of the routed level, one corner a session
INPUTS_views := $(OUT)/final.odb flow/views.tcl flow/load.tcl $(FUNC_SDC)
$(OUT)/inputs/views.sha: $(OUT)/final.odb
$(OUT)/$(LEVEL).lef: $(OUT)/inputs/views.sha
	INPUT=$(OUT)/final.odb CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_slow.log
	INPUT=$(OUT)/final.odb CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_fast.log
	# The typical view, which sign-off's power and structure checks of the top read, from the same extraction
	cp $(OUT)/final_slow.spef $(OUT)/final_typical.spef
	INPUT=$(OUT)/final.odb CORNER=typical $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/12_views_typical.log

# Layout picture of the placed level, committed under doc/images
image: $(OUT)/6_global.odb flow/layout_boxes.py flow/layout_image.py
	INPUT=$(OUT)/6_global.odb BOXES=$(OUT)/boxes.txt $(OPENROAD_PYTHON) flow/layout_boxes.py
	$(PYTHON_EXE) flow/layout_image.py $(OUT)/boxes.txt doc/images/$(LEVEL)_global.png $(if $(filter llr_port,$(LEVEL)),1200,300)

ifneq ($(LEVEL),llr_member)
$(MEMBER_OUT)/llr_member.lef:
	$(MAKE) LEVEL=llr_member views
$(MEMBER_OUT)/abstract/llr_member.lef:
	$(MAKE) LEVEL=llr_member abstract
$(MEMBER_OUT)/final.gds:
	$(MAKE) LEVEL=llr_member final
endif

# Both levels
member:
	$(MAKE) LEVEL=llr_member final views
port: member
	$(MAKE) LEVEL=llr_port final

# Every level to GDS, then sign-off of each and the own checks, outside CI
signoff:
	$(MAKE) LEVEL=llr_member final views
	$(MAKE) LEVEL=llr_port final
	flow/signoff.sh

clean-level:
	rm -rf $(OUT)

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi model

# Continuous integration
ci:
	flow/ci.sh

# Own checks beyond sign-off
include flow/checks.mk
