FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

BUILD := build/flow
WORK := $(CURDIR)/$(BUILD)
TILE := $(BUILD)/results/asap7/rip_tile/base
TOP := $(BUILD)/results/asap7/rip_top/base

# The platform overwrites a design's list, so this one goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
TILE_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rip_tile/config.mk
TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rip_top/config.mk

RTL := $(wildcard rtl/*.v)
TILE_VIEWS := $(TILE)/rip_tile.lef $(TILE)/rip_tile_slow.lib $(TILE)/rip_tile_typical.lib $(TILE)/rip_tile_fast.lib

.PHONY: all tile tile-synth tile-floorplan tile-place tile-views tile-timing tile-congestion tile-check tile-early tile-image
.PHONY: top top-synth top-floorplan top-place top-timing top-congestion top-check top-early top-image top-bumps ci clean-flow

all: tile top

tile: tile-place tile-views
top: top-place

# tile
tile-synth: $(TILE)/1_synth.odb

$(TILE)/1_synth.odb: $(RTL) constraints/rip_tile_func.sdc flow/rip_tile/synth.mk
	$(TILE_FLOW) clean_synth
	$(TILE_FLOW) synth

tile-floorplan: $(TILE)/2_floorplan.odb

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.odb flow/rip_tile/config.mk flow/rip_tile/floorplan.tcl flow/rip_tile/pdn.tcl scripts/scan_swap.tcl
	$(TILE_FLOW) do-floorplan

tile-place: $(TILE)/3_place.odb

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb scripts/scan_stitch.tcl flow/place_repair.tcl flow/connect.tcl
	$(TILE_FLOW) do-place

tile-views: $(TILE_VIEWS)

# one corner a session, or the fast view takes the slow clock-to-output
$(TILE_VIEWS) &: $(TILE)/3_place.odb
	$(TILE_FLOW) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	$(TILE_FLOW) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

# setup at the slow corner and hold at the fast one, ideal clocks and placement parasitics
tile-timing: $(TILE)/3_place.odb
	$(TILE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing run

tile-congestion: $(TILE)/3_place.odb
	$(TILE_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=3_place_congestion run

tile-check:
	CHECK_LEVEL=rip_tile CHECK_DB=$(TILE)/3_place.odb CHECK_CONFIG=flow/rip_tile/config.mk \
	CHECK_LIMITS=signoff/rip_tile.limits.toml $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

tile-early:
	$(SIGNOFF) run signoff/rip_tile.toml --early $(TILE)/3_place.odb

tile-image: $(TILE)/3_place.odb
	IMAGE_DB=$< IMAGE_DEF=$(TILE)/3_place.def $(OPENROAD) -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(TILE)/3_place.def runs/rip_tile_place.png 480

# top
top-synth: $(TOP)/1_2_yosys.v

$(TOP)/1_2_yosys.v: $(RTL) constraints/rip_top_func.sdc flow/rip_top/synth.mk
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) $(WORK)/results/asap7/rip_top/base/1_2_yosys.v

top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v $(TILE_VIEWS) flow/rip_top/config.mk flow/rip_top/floorplan.tcl flow/rip_top/pdn.tcl flow/rip_top/bumps.tcl
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: $(TOP)/3_place.odb

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/connect.tcl
	$(TOP_FLOW) do-place

top-timing: $(TOP)/3_place.odb
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=3_place_timing run

top-congestion: $(TOP)/3_place.odb
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=3_place_congestion run

top-check:
	CHECK_LEVEL=rip_top CHECK_DB=$(TOP)/3_place.odb CHECK_CONFIG=flow/rip_top/config.mk \
	CHECK_LIMITS=signoff/rip_top.limits.toml $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

top-early:
	$(SIGNOFF) run signoff/rip_top.toml --early $(TOP)/1_2_yosys.v

top-image: $(TOP)/3_place.odb
	IMAGE_DB=$< IMAGE_DEF=$(TOP)/3_place.def $(OPENROAD) -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/3_place.def runs/rip_top_place.png 1400 $(TILE)/rip_tile.lef

top-bumps: $(TOP)/2_floorplan.odb
	cp $(TOP)/power_sources.toml flow/rip_top/power_sources.toml

# flow part of continuous integration
ci: tile-place top-synth
	$(MAKE) --no-print-directory tile-check
	! $(MAKE) --no-print-directory tile-check SETTINGS='MAX_ROUTING_LAYER=M7'
	$(MAKE) --no-print-directory tile-early
	$(MAKE) --no-print-directory top-early

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
