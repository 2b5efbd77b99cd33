PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rip_tile
export DESIGN_NICKNAME = rip_tile

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rip_tile_func.sdc

include $(PROJECT_DIR)/flow/rip_tile/synth.mk

# floorplan
export DIE_AREA = 0 0 64.80 83.16
export CORE_AREA = 0.54 0.54 64.26 82.62
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rip_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/rip_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAIN_MAX = 320
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export TREE_SDC = $(PROJECT_DIR)/constraints/rip_tile_func.sdc
# flat timing reads hold inside a placed tile 4 to 6 ps worse than the tile alone
export HOLD_SLACK_MARGIN = 6
# setup fell by 5 ps from global to detailed route on the count feedthroughs (run tile-7)
export SETUP_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
