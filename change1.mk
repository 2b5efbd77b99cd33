# change 1: minimal-only routing per tile, made as an ECO on the release 1.0 databases
# release 1.0's sources stay as they are; the change's RTL, model and testbench are
# patches in eco/ that are applied to a copy
CHANGE1 := build/change1
CHANGE1_SRC := $(CHANGE1)/src
CHANGE1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
CHANGE1_STAMP := $(CHANGE1_SRC)/.patched

.PHONY: change1-src

change1-src: $(CHANGE1_STAMP)

$(CHANGE1_STAMP): $(CHANGE1_PATCHES) $(RTL) $(wildcard model/*.sv tb/*.sv)
	rm -rf $(CHANGE1_SRC)
	mkdir -p $(CHANGE1_SRC)
	cp -r rtl model tb $(CHANGE1_SRC)/
	for patch in $(CHANGE1_PATCHES); do patch -s -p1 -d $(CHANGE1_SRC) < $$patch || exit 1; done
	touch $@

# tile
CHANGE1_TILE := $(BUILD)/results/asap7/rip_tile/change1
CHANGE1_TILE_FLOW = $(TILE_FLOW) FLOW_VARIANT=change1 NUM_CORES=$(CLOSURE_CORES)
CHANGE1_RTL = $(sort $(wildcard $(CURDIR)/$(CHANGE1_SRC)/rtl/*.v))
CHANGE1_TILE_VIEWS := $(CHANGE1_TILE)/rip_tile.lef $(CHANGE1_TILE)/rip_tile_slow.lib $(CHANGE1_TILE)/rip_tile_typical.lib $(CHANGE1_TILE)/rip_tile_fast.lib
CHANGE1_TILE_ARRIVAL := $(CHANGE1_TILE)/rip_tile_slow.arrival $(CHANGE1_TILE)/rip_tile_typical.arrival $(CHANGE1_TILE)/rip_tile_fast.arrival

.PHONY: change1-tile-synth

change1-tile-synth: $(CHANGE1_TILE)/1_2_yosys.v

# the patched RTL synthesised alone, for the equivalence check of the changed tile
$(CHANGE1_TILE)/1_2_yosys.v: $(CHANGE1_STAMP) constraints/rip_tile_func.sdc flow/rip_tile/synth.mk
	$(CHANGE1_TILE_FLOW) VERILOG_FILES="$(CHANGE1_RTL)" clean_synth
	$(CHANGE1_TILE_FLOW) VERILOG_FILES="$(CHANGE1_RTL)" synth

.PHONY: change1-tile change1-tile-views

change1-tile: $(CHANGE1_TILE)/6_final.gds $(CHANGE1_TILE_VIEWS) $(CHANGE1_TILE_ARRIVAL)

change1-tile-views: $(CHANGE1_TILE_VIEWS) $(CHANGE1_TILE_ARRIVAL)

# the ECO stage works on copies of release 1.0's final tile
$(CHANGE1_TILE)/6_1_fill.odb: $(TILE_ECO)/6_final.gds flow/rip_tile/change1.tcl flow/rip_tile/change1_route.tcl
	mkdir -p $(CHANGE1_TILE)
	cp $(TILE_ECO)/6_final.odb $(CHANGE1_TILE)/base_6_final.odb
	cp $(TILE_ECO)/6_final.sdc $(CHANGE1_TILE)/base_6_final.sdc
	cp $(TILE_ECO)/6_final.spef $(CHANGE1_TILE)/base_6_final.spef
	$(CHANGE1_TILE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_tile/change1.tcl RUN_LOG_NAME_STEM=6_change1 run

$(CHANGE1_TILE)/6_final.gds: $(CHANGE1_TILE)/6_1_fill.odb
	$(CHANGE1_TILE_FLOW) do-6_report do-gds
	cp $(CHANGE1_TILE)/6_1_fill.sdc $(CHANGE1_TILE)/6_final.sdc

$(CHANGE1_TILE_VIEWS) &: $(CHANGE1_TILE)/6_final.gds scripts/tile_views.tcl
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' $(CHANGE1_TILE)/6_final.sdc > $(CHANGE1_TILE)/6_views.sdc
	$(CHANGE1_TILE_FLOW) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_slow run
	$(CHANGE1_TILE_FLOW) CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_typical run
	$(CHANGE1_TILE_FLOW) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_fast run

$(CHANGE1_TILE_ARRIVAL) &: $(CHANGE1_TILE_VIEWS) scripts/tile_arrival.tcl
	$(CHANGE1_TILE_FLOW) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_slow run
	$(CHANGE1_TILE_FLOW) CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_typical run
	$(CHANGE1_TILE_FLOW) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_fast run

# top
CHANGE1_TOP := $(BUILD)/results/asap7/rip_top/change1
CHANGE1_TOP_FLOW = $(TOP_FLOW) FLOW_VARIANT=change1 NUM_CORES=$(CLOSURE_CORES) TILE_VIEWS=$(WORK)/results/asap7/rip_tile/change1

.PHONY: change1-top-synth change1-top

change1-top-synth: $(CHANGE1_TOP)/1_2_yosys.v

change1-top: $(CHANGE1_TOP)/6_final.gds

# the patched RTL synthesised alone, for the equivalence check of the changed top
# the tile is a black box here and keeps its ports, so release 1.0's tile views serve
$(CHANGE1_TOP)/1_2_yosys.v: $(CHANGE1_STAMP) constraints/rip_top_func.sdc flow/rip_top/synth.mk
	$(TOP_FLOW) FLOW_VARIANT=change1 VERILOG_FILES="$(CHANGE1_RTL)" clean_synth
	$(TOP_FLOW) FLOW_VARIANT=change1 VERILOG_FILES="$(CHANGE1_RTL)" synth

# the ECO stage works on copies of release 1.0's final top
$(CHANGE1_TOP)/6_1_fill.odb: $(TOP_ECO)/6_final.gds $(CHANGE1_TILE_VIEWS) flow/rip_top/change1.tcl flow/rip_top/change1_route.tcl
	mkdir -p $(CHANGE1_TOP)
	cp $(TOP_ECO)/6_final.odb $(CHANGE1_TOP)/base_6_final.odb
	cp $(TOP_ECO)/6_final.sdc $(CHANGE1_TOP)/base_6_final.sdc
	cp $(TOP_ECO)/6_final.spef $(CHANGE1_TOP)/base_6_final.spef
	$(CHANGE1_TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_top/change1.tcl RUN_LOG_NAME_STEM=6_change1 run

# the final report writes no constraints, so the variant's 6_final.sdc is the ECO stage's copy
$(CHANGE1_TOP)/6_final.gds: $(CHANGE1_TOP)/6_1_fill.odb $(CHANGE1_TILE)/6_final.gds
	$(CHANGE1_TOP_FLOW) do-6_report do-gds
	cp $(CHANGE1_TOP)/6_1_fill.sdc $(CHANGE1_TOP)/6_final.sdc

# sign-off of the changed levels, one folder per level and workload
CHANGE1_TOP_SHIFT_WORKLOAD := -D power_mode=shift -D workload_name=_shift -D power_workload="test=shift_power +top_scan_length=298" \
	-D tile_report=build/signoff_tile_change1_shift/report.json

.PHONY: signoff signoff-change1-tile signoff-change1-tile-shift signoff-change1-top signoff-change1-top-shift checks-change1

signoff-change1-tile: $(CHANGE1_TILE)/6_final.gds $(CHANGE1_TILE)/1_2_yosys.v
	$(SIGNOFF) run signoff/rip_tile_change1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_tile_change1

signoff-change1-tile-shift: $(CHANGE1_TILE)/6_final.gds $(CHANGE1_TILE)/1_2_yosys.v
	$(SIGNOFF) run signoff/rip_tile_change1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(TILE_SHIFT_WORKLOAD) --out build/signoff_tile_change1_shift

signoff-change1-top: $(CHANGE1_TOP)/6_final.gds $(CHANGE1_TOP)/1_2_yosys.v $(CHANGE1_TILE_VIEWS) $(CHANGE1_TILE_ARRIVAL)
	$(SIGNOFF) run signoff/rip_top_change1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff_top_change1

signoff-change1-top-shift: $(CHANGE1_TOP)/6_final.gds $(CHANGE1_TOP)/1_2_yosys.v $(CHANGE1_TILE_VIEWS) $(CHANGE1_TILE_ARRIVAL)
	$(SIGNOFF) run signoff/rip_top_change1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(CHANGE1_TOP_SHIFT_WORKLOAD) --out build/signoff_top_change1_shift

# project checks on the changed databases
CHANGE1_CHECKS := build/checks_change1
CHANGE1_CHECK_SETTINGS := CHECKS=$(CHANGE1_CHECKS) CHECK_STAGE=6_final CHECK_DESIGN=designs/rip_top_change1.json \
	CHECK_TILE_ODB=$(CHANGE1_TILE)/6_final.odb CHECK_TOP_ODB=$(CHANGE1_TOP)/6_final.odb \
	CHECK_TILE_CHAINS=$(BUILD)/reports/asap7/rip_tile/change1/scan_chains.rpt CHECK_TILE_VIEWS=$(CHANGE1_TILE) \
	CHECK_TOP_SPEF_SLOW=build/signoff_top_change1/parasitics/SS.spef CHECK_TOP_SPEF_FAST=build/signoff_top_change1/parasitics/FF.spef \
	CHECK_TILE_SPEF_SLOW=build/signoff_tile_change1/parasitics/SS.spef CHECK_TILE_SPEF_FAST=build/signoff_tile_change1/parasitics/FF.spef \
	CHECK_SHIFT_TIMING=build/signoff_top_change1/timing/shift

checks-change1: $(CHANGE1_STAMP)
	mkdir -p $(CHANGE1_CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory checks $(CHANGE1_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory equiv-syndrome-change1 || status=1; \
	echo $$status > $(CHANGE1_CHECKS)/status

# next state of the tile's CRC syndrome registers, proved with global BDDs
# sign-off's equiv check leaves these 32 undecided after the resynthesis
# 6_final.v is written in the same session as 6_final.odb, which sign-off reads
.PHONY: equiv-syndrome-change1 equiv-syndrome-negative

EQUIV_SYNDROME_GOLD := $(CHANGE1_TILE)/1_2_yosys.v
EQUIV_SYNDROME_GATE := $(CHANGE1_TILE)/6_final.v

equiv-syndrome-change1:
	tests/equiv/syndrome_check.sh $(EQUIV_SYNDROME_GOLD) $(EQUIV_SYNDROME_GATE) $(CHANGE1_CHECKS)/equiv_syndrome

# an XOR2 behind u_buffer.syndrome[7] swapped for an XNOR2, or the other way round
equiv-syndrome-negative:
	mkdir -p $(CHANGE1_CHECKS)/equiv_syndrome_negative
	tclsh tests/equiv/swap_gate.tcl $(EQUIV_SYNDROME_GATE) 'u_buffer.syndrome[7]' $(CHANGE1_CHECKS)/equiv_syndrome_negative/6_final.v
	! tests/equiv/syndrome_check.sh $(EQUIV_SYNDROME_GOLD) $(CHANGE1_CHECKS)/equiv_syndrome_negative/6_final.v \
	  $(CHANGE1_CHECKS)/equiv_syndrome_negative/check
	grep -F 'u_buffer.syndrome[7] ' $(CHANGE1_CHECKS)/equiv_syndrome_negative/check/report.txt | grep 'FAIL: counterexample'
	grep -x '31 of 32 syndrome registers proved' $(CHANGE1_CHECKS)/equiv_syndrome_negative/check/report.txt

# full sign-off: release 1.0's databases, the change on them, sign-off of both changed levels in
# both workloads and the project checks on the changed databases
# the tile's ECO, its resynthesis and its sign-off run beside release 1.0's top flow, and the
# top's ECO starts once both are done
CHANGE1_TILE_CORES ?= 6
CHANGE1_TOP_CORES ?= 8
signoff: $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL) $(CHANGE1_STAMP)
	{ $(MAKE) --no-print-directory change1-tile CLOSURE_CORES=$(CHANGE1_TILE_CORES) && \
	  $(MAKE) --no-print-directory change1-tile-synth change1-top-synth CLOSURE_CORES=$(CHANGE1_TILE_CORES) && \
	  { $(MAKE) --no-print-directory signoff-change1-tile SIGNOFF_JOBS=$(TILE_SIGNOFF_JOBS) & \
	    $(MAKE) --no-print-directory signoff-change1-tile-shift SIGNOFF_JOBS=$(TILE_SIGNOFF_JOBS) & \
	    wait; }; } & \
	$(MAKE) --no-print-directory top-final; \
	wait
	$(MAKE) --no-print-directory change1-top CLOSURE_CORES=$(CHANGE1_TOP_CORES)
	$(MAKE) --no-print-directory signoff-change1-top SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) & \
	$(MAKE) --no-print-directory signoff-change1-top-shift SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) & \
	wait
	$(MAKE) --no-print-directory checks-change1
	@$(PYTHON_EXE) scripts/verdicts.py --checks $(CHANGE1_CHECKS)/status build/signoff_tile_change1 build/signoff_tile_change1_shift \
	  build/signoff_top_change1 build/signoff_top_change1_shift
