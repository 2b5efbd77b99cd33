PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rip_top
export DESIGN_NICKNAME = rip_top

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rip_top_func.sdc

# the hardened tile, as placed
export TILE_VIEWS ?= $(WORK_HOME)/results/asap7/rip_tile/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rip_tile.lef

include $(PROJECT_DIR)/flow/rip_top/synth.mk

# floorplan
export DIE_AREA = 0 0 562.14 95.58
export CORE_AREA = 0.54 0.27 561.6 95.31
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rip_top/floorplan.tcl
# the tiles are placed by the floorplan script, so the macro placer only keeps them
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(PROJECT_DIR)/flow/rip_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rip_top/bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_rc.tcl
