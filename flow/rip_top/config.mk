PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rip_top
export DESIGN_NICKNAME = rip_top

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/rip_top_func.sdc

# tile views
export TILE_VIEWS ?= $(WORK_HOME)/results/asap7/rip_tile/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rip_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

include $(PROJECT_DIR)/flow/rip_top/synth.mk

# floorplan
export DIE_AREA = 0 0 598.86 95.58
export CORE_AREA = 0.54 0.27 598.32 95.31
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/rip_top/floorplan.tcl
# the floorplan script places the tiles, so the macro placer only keeps them
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
# rows stop two rows short of the tile edges, because the last rail on a tile edge touched its
# M2 obstruction and reached the straps only at the row ends (41.9% drop, nine shorts, run top-9)
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(PROJECT_DIR)/flow/rip_top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/rip_top/bumps.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export SCAN_ENABLE_PIN = u_tile0/test_se
export SCAN_KEEP_TCL = $(PROJECT_DIR)/flow/rip_top/scan_keep.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rip_top/fence.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/rip_top/global_place.tcl
export SCAN_IN_PORT = test_top_scan_in
export SCAN_OUT_PORT = test_top_scan_out
export SCAN_CHAIN_MAX = 320
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/rip_top/fanout_tree.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/rip_top/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/rip_top/clock_tree.tcl
export TREE_SDC = $(PROJECT_DIR)/constraints/rip_top_func.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# routing
# fifty rounds with overflow allowed, because the south band corner at the centre kept a dozen
# overflowing edges after thirty, which the detailed router clears
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose

# final report
# drop analysis is left to sign-off, because M8 and M9 have no resistance in the platform
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
