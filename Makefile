FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

BUILD := build/flow
WORK := $(CURDIR)/$(BUILD)
TILE := $(BUILD)/results/asap7/rip_tile/base
TOP := $(BUILD)/results/asap7/rip_top/base

# the platform replaces a design's own list, so this one is passed on the command line
# DFFHQx4 is barred because it has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
# the tile's flow runs with nothing beside it but the top's synthesis, so it takes 14 threads:
# its detailed route took 153 minutes on 8 (clean run of tile-11)
TILE_CORES ?= 14
TILE_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rip_tile/config.mk NUM_CORES=$(TILE_CORES)
# top on the final tile views
TOP_FLOW := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/rip_top/config.mk TILE_VIEWS=$(WORK)/results/asap7/rip_tile/final

RTL := $(wildcard rtl/*.v)
TILE_VIEWS := $(TILE)/rip_tile.lef $(TILE)/rip_tile_slow.lib $(TILE)/rip_tile_typical.lib $(TILE)/rip_tile_fast.lib

include eco.mk

.PHONY: all tile tile-synth tile-floorplan tile-place tile-views tile-timing tile-congestion tile-check tile-early tile-image
.PHONY: top top-synth top-floorplan top-place top-timing top-congestion top-check top-early top-image top-bumps top-scan-report ci clean-flow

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

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb scripts/scan_stitch.tcl flow/place_repair.tcl flow/feedthrough.tcl flow/connect.tcl
	$(TILE_FLOW) do-place

tile-views: $(TILE_VIEWS)

# placed timing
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

$(TOP)/2_floorplan.odb: $(TOP)/1_2_yosys.v $(TILE_ECO_VIEWS) flow/rip_top/config.mk flow/rip_top/floorplan.tcl flow/rip_top/pdn.tcl flow/rip_top/bumps.tcl scripts/scan_swap.tcl flow/rip_top/scan_keep.tcl
	$(TOP_FLOW) do-1_synth do-floorplan

top-place: $(TOP)/3_place.odb

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb scripts/scan_stitch.tcl flow/rip_top/fence.tcl flow/rip_top/global_place.tcl flow/rip_top/fanout_tree.tcl flow/place_repair.tcl flow/feedthrough.tcl flow/connect.tcl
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
	$(PYTHON_EXE) scripts/layout_image.py $(TOP)/3_place.def runs/rip_top_place.png 1400 $(TILE_ECO)/rip_tile.lef

top-bumps: $(TOP)/2_floorplan.odb
	cp $(TOP)/power_sources.toml flow/rip_top/power_sources.toml

top-scan-report: $(TOP)/2_floorplan.odb
	cp $(BUILD)/reports/asap7/rip_top/base/scan_off_chain.rpt runs/top_scan_off_chain.rpt

# ci flow checks
ci: tile-place top-synth
	$(MAKE) --no-print-directory tile-check
	! $(MAKE) --no-print-directory tile-check SETTINGS='MAX_ROUTING_LAYER=M7'
	$(MAKE) --no-print-directory tile-early
	$(MAKE) --no-print-directory top-early

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# clock tree, routing and sign-off
.PHONY: tile-cts tile-grt tile-route tile-finish top-cts top-grt top-route top-finish tile-final-image
.PHONY: signoff signoff-tile signoff-tile-shift signoff-top signoff-top-shift

tile-cts: $(TILE)/4_cts.odb

$(TILE)/4_cts.odb: $(TILE)/3_place.odb flow/clock_rc.tcl flow/post_cts.tcl
	$(TILE_FLOW) do-cts

tile-grt: $(TILE)/5_1_grt.odb

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb flow/route_layers.tcl
	$(TILE_FLOW) do-grt

tile-route: $(TILE)/5_route.odb

$(TILE)/5_route.odb: $(TILE)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-finish: $(TILE)/6_final.gds

$(TILE)/6_final.gds: $(TILE)/5_route.odb
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds

# tile views
# each corner runs in its own session so that the fast view keeps its own clock-to-output
$(TILE_VIEWS) &: $(TILE)/6_final.gds scripts/tile_views.tcl
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' $(TILE)/6_final.sdc > $(TILE)/6_views.sdc
	$(TILE_FLOW) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_slow run
	$(TILE_FLOW) CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_typical run
	$(TILE_FLOW) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_fast run

tile-final-image: $(TILE_ECO)/6_final.gds
	IMAGE_DB=$(TILE_ECO)/6_final.odb IMAGE_DEF=$(TILE_ECO)/6_image.def $(OPENROAD) -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(TILE_ECO)/6_image.def runs/rip_tile_route.png 480

top-cts: $(TOP)/4_cts.odb

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/clock_rc.tcl flow/post_cts.tcl flow/rip_top/clock_tree.tcl flow/rip_top/pre_cts.tcl flow/rip_top/tie_split.tcl
	$(TOP_FLOW) do-cts

top-grt: $(TOP)/5_1_grt.odb

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/rip_top/global_route_stage.tcl flow/rip_top/detours.tcl constraints/rip_top_func.sdc
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_top/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt run

top-route: $(TOP)/5_route.odb

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/5_route.odb $(TILE_ECO)/6_final.gds
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

# sign-off runs, one folder per level and workload
# the top reads the tile run of the same workload for its levels check and tile power
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
TILE_SHIFT_WORKLOAD := -D power_mode=shift -D workload_name=_shift -D power_workload="test=shift_power +scan_length=300"
TOP_SHIFT_WORKLOAD := -D power_mode=shift -D workload_name=_shift -D power_workload="test=shift_power +top_scan_length=298" \
	-D tile_report=build/signoff_tile_shift/report.json

signoff-tile: $(TILE_ECO)/6_final.gds
	$(SIGNOFF) run signoff/rip_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_tile

signoff-tile-shift: $(TILE_ECO)/6_final.gds
	$(SIGNOFF) run signoff/rip_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(TILE_SHIFT_WORKLOAD) --out build/signoff_tile_shift

signoff-top: $(TOP_ECO)/6_final.gds $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL)
	$(SIGNOFF) run signoff/rip_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_top

signoff-top-shift: $(TOP_ECO)/6_final.gds $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL)
	$(SIGNOFF) run signoff/rip_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(TOP_SHIFT_WORKLOAD) --out build/signoff_top_shift

# project checks on the final databases
FINAL_CHECKS := CHECK_STAGE=6_final \
	CHECK_TOP_SPEF_SLOW=build/signoff_top/parasitics/SS.spef CHECK_TOP_SPEF_FAST=build/signoff_top/parasitics/FF.spef \
	CHECK_TILE_ODB=$(TILE_ECO)/6_final.odb CHECK_TOP_ODB=$(TOP_ECO)/6_final.odb \
	CHECK_TILE_SPEF_SLOW=build/signoff_tile/parasitics/SS.spef CHECK_TILE_SPEF_FAST=build/signoff_tile/parasitics/FF.spef

# sign-off of both levels and both workloads, then the project checks
# a failing run does not stop the others, and the verdicts are collected at the end
TILE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 6
signoff: $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL)
	$(MAKE) --no-print-directory signoff-tile SIGNOFF_JOBS=$(TILE_SIGNOFF_JOBS) & \
	$(MAKE) --no-print-directory signoff-tile-shift SIGNOFF_JOBS=$(TILE_SIGNOFF_JOBS) & \
	$(MAKE) --no-print-directory top-final; \
	wait
	$(MAKE) --no-print-directory signoff-top SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) & \
	$(MAKE) --no-print-directory signoff-top-shift SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) & \
	wait
	mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory checks $(FINAL_CHECKS); echo $$? > $(CHECKS)/status
	@$(PYTHON_EXE) scripts/verdicts.py --checks $(CHECKS)/status build/signoff_tile build/signoff_tile_shift build/signoff_top build/signoff_top_shift

# project checks
# the spef variables stay empty until sign-off has extracted parasitics
.PHONY: checks check-netlists scan-check scan-check-negative xcheck xcheck-negative
.PHONY: flat-timing flat-timing-negative physical-check physical-check-negative clock-skew clock-skew-negative
.PHONY: shift-budgets shift-budgets-negative

CHECKS := build/checks
CHECK_STAGE ?= 3_place
CHECK_THREADS ?= 4
CHECK_TILE_ODB ?= $(TILE)/$(CHECK_STAGE).odb
CHECK_TOP_ODB ?= $(TOP)/$(CHECK_STAGE).odb
CHECK_TILE_CHAINS ?= $(BUILD)/reports/asap7/rip_tile/base/scan_chains.rpt
CHECK_TOP_CHAINS ?= $(BUILD)/reports/asap7/rip_top/base/scan_chains.rpt
CHECK_TOP_SPEF_SLOW ?=
CHECK_TOP_SPEF_FAST ?=
CHECK_TILE_SPEF_SLOW ?=
CHECK_TILE_SPEF_FAST ?=
CHECK_TILE_NETLIST := $(CHECKS)/netlist/rip_tile_$(CHECK_STAGE).v
CHECK_TOP_NETLIST := $(CHECKS)/netlist/rip_top_$(CHECK_STAGE).v
CHECK_SPEF := '$(CHECK_TOP_SPEF_SLOW)' '$(CHECK_TOP_SPEF_FAST)' '$(CHECK_TILE_SPEF_SLOW)' '$(CHECK_TILE_SPEF_FAST)'
CHECK_TILE_VIEWS ?= $(TILE_ECO)
CHECK_DESIGN ?= design.json

checks:
	@status=0; \
	for target in scan-check xcheck flat-timing physical-check clock-skew shift-budgets; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the databases are not prerequisites, so that a check does not start the flow
check-netlists:
	mkdir -p $(CHECKS)/netlist
	NETLIST_DB=$(CHECK_TILE_ODB) NETLIST_OUT=$(CHECK_TILE_NETLIST) $(OPENROAD) -exit -no_init tests/scan/write_netlist.tcl
	NETLIST_DB=$(CHECK_TOP_ODB) NETLIST_OUT=$(CHECK_TOP_NETLIST) $(OPENROAD) -exit -no_init tests/scan/write_netlist.tcl

scan-check: check-netlists
	tests/scan/scan_check.sh $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TILE_CHAINS) $(CHECK_TOP_CHAINS) $(CHECKS)/scan

# tile chain 0 stated one flop long
scan-check-negative: check-netlists
	mkdir -p $(CHECKS)/scan_negative
	awk '$$1 == "chain" && $$2 == 0 { $$3 = $$3 + 1 } { print }' $(CHECK_TILE_CHAINS) > $(CHECKS)/scan_negative/scan_chains.rpt
	! tests/scan/scan_check.sh $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECKS)/scan_negative/scan_chains.rpt \
	  $(CHECK_TOP_CHAINS) $(CHECKS)/scan_negative

xcheck:
	XCHECK_DESIGN=$(CHECK_DESIGN) tests/xcheck/xcheck.sh $(CHECKS)/xcheck

# power-up without rst_n
xcheck-negative:
	! XCHECK_DESIGN=$(CHECK_DESIGN) tests/xcheck/xcheck.sh $(CHECKS)/xcheck_negative +omit_rst_n

flat-timing: check-netlists
	THREADS=$(CHECK_THREADS) tests/flat_timing/flat_timing.sh $(CHECKS)/flat $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SPEF)

# constraints with the clock alone
flat-timing-negative: check-netlists
	mkdir -p $(CHECKS)/flat_negative
	! ASAP7_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_SPEF= FLAT_TILE_SPEF= FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_SDC=tests/cases/clock_only.sdc FLAT_REPORT=$(CHECKS)/flat_negative/func_slow.rpt \
	  sta -no_splash -exit tests/flat_timing/flat_timing.tcl > $(CHECKS)/flat_negative/func_slow.log 2>&1
	grep -q ' FAIL$$' $(CHECKS)/flat_negative/func_slow.rpt
	head -n 1 $(CHECKS)/flat_negative/func_slow.rpt

physical-check:
	PHYS_TILE_ODB=$(CHECK_TILE_ODB) PHYS_TOP_ODB=$(CHECK_TOP_ODB) $(OPENROAD) -exit -no_init tests/physical/physical.tcl

# u_tile0 moved 10 um west
physical-check-negative:
	mkdir -p $(CHECKS)/physical_negative
	CASE_DB=$(CHECK_TOP_ODB) CASE_OUT=$(CHECKS)/physical_negative/rip_top.odb $(OPENROAD) -exit -no_init tests/cases/widen_channel.tcl
	! PHYS_TILE_ODB=$(CHECK_TILE_ODB) PHYS_TOP_ODB=$(CHECKS)/physical_negative/rip_top.odb \
	  $(OPENROAD) -exit -no_init tests/physical/physical.tcl

clock-skew: check-netlists
	THREADS=$(CHECK_THREADS) tests/physical/clock_skew.sh $(CHECKS)/skew $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SPEF)

# no parasitics, so no tree
clock-skew-negative: check-netlists
	! THREADS=$(CHECK_THREADS) tests/physical/clock_skew.sh $(CHECKS)/skew_negative $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

# staggered-shift budgets
# sign-off reads the budgets of tiles 1 to 6 as counted from the mean arrival, although they count
# from the tile clock pin plus the mean arrival of the tile's registers, so this check takes that
# arrival back out
CHECK_SHIFT_TIMING ?= build/signoff_top/timing/shift

shift-budgets: check-netlists
	$(PYTHON_EXE) tests/budgets/shift_budgets.py $(CHECK_TILE_VIEWS) $(CHECK_SHIFT_TIMING) $(CHECK_TOP_NETLIST)

# u_tile1 crossbar input without budget
shift-budgets-negative: check-netlists
	rm -rf $(CHECKS)/budgets_negative
	for corner in SS TT FF; do \
	  mkdir -p $(CHECKS)/budgets_negative/$$corner; \
	  cp $(CHECK_SHIFT_TIMING)/$$corner/effective.sdc $(CHECKS)/budgets_negative/$$corner/; \
	done
	sed -i -E 's/^set_input_delay [0-9.]+ (.* -max .*xbar1_req_ready\[1\]\}\])$$/set_input_delay 0.0 \1/' $(CHECKS)/budgets_negative/SS/effective.sdc
	! $(PYTHON_EXE) tests/budgets/shift_budgets.py $(CHECK_TILE_VIEWS) $(CHECKS)/budgets_negative $(CHECK_TOP_NETLIST) \
	  > $(CHECKS)/budgets_negative/report.txt
	grep 'SS input -max xbar1_req_ready\[1\]' $(CHECKS)/budgets_negative/report.txt

# continuous integration
.PHONY: test
test:
	scripts/test.sh

include handoff.mk
