# hand-off inputs
# the final databases and their sign-off parasitics
HANDOFF_TOP_DB ?= $(TOP_ECO)
HANDOFF_TILE_DB ?= $(TILE_ECO)
HANDOFF_TOP_RC ?= build/signoff_top/parasitics
HANDOFF_TILE_RC ?= build/signoff_tile/parasitics
HANDOFF_BUMPS ?= flow/rip_top/power_sources.toml
HANDOFF_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA ?= sta

# run names follow the databases through the digests recorded for each run
HANDOFF_RUNS := runs/databases.csv
HANDOFF_RUN ?= $(shell $(PYTHON_EXE) scripts/handoff/run_name.py $(HANDOFF_TOP_DB)/6_final.odb $(HANDOFF_RUNS))
HANDOFF_TILE_RUN ?= $(shell $(PYTHON_EXE) scripts/handoff/run_name.py $(HANDOFF_TILE_DB)/6_final.odb $(HANDOFF_RUNS))

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 3

# views and parasitics per corner
# typical falls back to the slow parasitics when sign-off wrote no typical set
HANDOFF_TILE_LIB_SS = $(HANDOFF_TILE_DB)/rip_tile_slow.lib
HANDOFF_TILE_LIB_TT = $(HANDOFF_TILE_DB)/rip_tile_typical.lib
HANDOFF_TILE_LIB_FF = $(HANDOFF_TILE_DB)/rip_tile_fast.lib
HANDOFF_TOP_SPEF_SS = $(HANDOFF_TOP_RC)/SS.spef
HANDOFF_TOP_SPEF_TT = $(firstword $(wildcard $(HANDOFF_TOP_RC)/TT.spef) $(HANDOFF_TOP_RC)/SS.spef)
HANDOFF_TOP_SPEF_FF = $(HANDOFF_TOP_RC)/FF.spef

# $(call handoff_session,MODE,CORNER,SDC)
handoff_session = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) \
	HANDOFF_TILE_LIB=$(HANDOFF_TILE_LIB_$(2)) HANDOFF_TOP_ODB=$(HANDOFF_TOP_DB)/6_final.odb \
	HANDOFF_TOP_SPEF=$(HANDOFF_TOP_SPEF_$(2)) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)

# session log on failure
handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# $(call handoff_model,MODE,CORNER,SDC,NAME,LIBERTY,SKIPPED), LIBERTY without .lib
# writes the late model LIBERTY.lib and the early one LIBERTY_early.lib
handoff_model = HANDOFF_SKIP='$(6)' HANDOFF_MODEL_RAW=$(HANDOFF_WORK)/$(4)_raw.lib HANDOFF_INPUT_ARCS=$(HANDOFF_WORK)/$(4)_inputs.tsv \
	HANDOFF_LOAD_SWEEP=$(HANDOFF_WORK)/$(4)_loads.tsv $(call handoff_session,$(1),$(2),$(3)) scripts/handoff/timing_model.tcl $(call handoff_log,$(4)) && \
	$(PYTHON_EXE) scripts/handoff/port_arcs.py $(HANDOFF_WORK)/$(4)_raw.lib $(HANDOFF_WORK)/$(4)_inputs.tsv $(HANDOFF_WORK)/$(4)_loads.tsv \
	  $(5).lib $(5)_early.lib

.PHONY: handoff handoff-check handoff-check-negative pin-list

# the databases are not prerequisites, so that the hand-off does not start the flow
handoff:
	test -n "$(HANDOFF_RUN)" && test -n "$(HANDOFF_TILE_RUN)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff/manifest.py --record $(HANDOFF_WORK)/revision.txt
# layout
	cp $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF)/rip_top.gds
	$(PYTHON_EXE) scripts/handoff/gds_check.py $(HANDOFF)/rip_top.gds rip_tile 8 $(HANDOFF_WORK)/gds_check.txt
	HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LEF=$(HANDOFF)/rip_top.lef HANDOFF_TOP_ODB=$(HANDOFF_TOP_DB)/6_final.odb \
	  HANDOFF_BUMPS=$(HANDOFF_BUMPS) $(OPENROAD) -exit -no_init scripts/handoff/abstract_lef.tcl $(call handoff_log,abstract)
	tail -n 1 $(HANDOFF_WORK)/abstract.log
# netlists and parasitics
# the kit has one extraction set, so the slow and fast files must be the same
	cp $(HANDOFF_TOP_DB)/6_final.v $(HANDOFF)/rip_top.v
	cp $(HANDOFF_TILE_DB)/6_final.v $(HANDOFF)/rip_tile.v
	cmp $(HANDOFF_TOP_RC)/SS.spef $(HANDOFF_TOP_RC)/FF.spef
	cmp $(HANDOFF_TILE_RC)/SS.spef $(HANDOFF_TILE_RC)/FF.spef
	cp $(HANDOFF_TOP_RC)/SS.spef $(HANDOFF)/rip_top_SS.spef
	cp $(HANDOFF_TOP_RC)/FF.spef $(HANDOFF)/rip_top_FF.spef
	cp $(HANDOFF_TILE_RC)/SS.spef $(HANDOFF)/rip_tile_SS.spef
	cp $(HANDOFF_TILE_RC)/FF.spef $(HANDOFF)/rip_tile_FF.spef
# constraints, port references resolved at SS
	HANDOFF_SDC_OUT=$(HANDOFF)/rip_top_func.sdc $(call handoff_session,func,SS,constraints/rip_top_func.sdc) scripts/handoff/write_sdc.tcl $(call handoff_log,sdc_func)
	HANDOFF_SDC_OUT=$(HANDOFF)/rip_top_capture.sdc $(call handoff_session,capture,SS,constraints/rip_top_capture.sdc) scripts/handoff/write_sdc.tcl $(call handoff_log,sdc_capture)
	HANDOFF_SDC_OUT=$(HANDOFF)/rip_top_shift.sdc $(call handoff_session,shift,SS,constraints/rip_top_shift.sdc) scripts/handoff/write_sdc.tcl $(call handoff_log,sdc_shift)
	HANDOFF_SDC_OUT=$(HANDOFF)/rip_top_shift_aligned.sdc $(call handoff_session,shift_aligned,SS,constraints/rip_top_shift_aligned.sdc) scripts/handoff/write_sdc.tcl $(call handoff_log,sdc_shift_aligned)
# timing models
# set_driving_cell and set_load are skipped, because write_timing_model would build them into every arc
	$(call handoff_model,func,SS,constraints/rip_top_func.sdc,model_func_SS,$(HANDOFF)/rip_top_func_SS,set_driving_cell set_load) & first=$$!; \
	$(call handoff_model,func,TT,constraints/rip_top_func.sdc,model_func_TT,$(HANDOFF)/rip_top_func_TT,set_driving_cell set_load) & second=$$!; \
	wait $$first && wait $$second
	$(call handoff_model,func,FF,constraints/rip_top_func.sdc,model_func_FF,$(HANDOFF)/rip_top_func_FF,set_driving_cell set_load) & first=$$!; \
	$(call handoff_model,shift,SS,constraints/rip_top_shift.sdc,model_shift_SS,$(HANDOFF)/rip_top_shift_SS,set_driving_cell set_load) & second=$$!; \
	wait $$first && wait $$second
	$(call handoff_model,shift,TT,constraints/rip_top_shift.sdc,model_shift_TT,$(HANDOFF)/rip_top_shift_TT,set_driving_cell set_load) & first=$$!; \
	$(call handoff_model,shift,FF,constraints/rip_top_shift.sdc,model_shift_FF,$(HANDOFF)/rip_top_shift_FF,set_driving_cell set_load) & second=$$!; \
	wait $$first && wait $$second
# manifest
	$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF)/manifest.csv --run "$(HANDOFF_RUN)" --revision $(HANDOFF_WORK)/revision.txt \
	  --view $(HANDOFF)/rip_top.gds layout $(HANDOFF_TOP_DB)/6_final.gds @$(HANDOFF_WORK)/gds_check.txt \
	  --view $(HANDOFF)/rip_top.lef abstract $(HANDOFF_TOP_DB)/6_final.odb "signal pins as placed; supply pins on M9 and M8 at each bump of $(HANDOFF_BUMPS); M1 to M7 covered, M8 and M9 obstructed by the grid" \
	  --view $(HANDOFF)/rip_top.v netlist $(HANDOFF_TOP_DB)/6_final.v "rip_tile instances as black boxes" \
	  --view $(HANDOFF)/rip_tile.v netlist $(HANDOFF_TILE_DB)/6_final.v "the tile of every rip_tile instance, run $(HANDOFF_TILE_RUN)" \
	  --view $(HANDOFF)/rip_top_SS.spef parasitics $(HANDOFF_TOP_RC)/SS.spef "the one ASAP7 extraction set, used at both the slow and the fast corner (the same file as rip_top_FF.spef)" \
	  --view $(HANDOFF)/rip_top_FF.spef parasitics $(HANDOFF_TOP_RC)/FF.spef "the one ASAP7 extraction set, used at both the slow and the fast corner (the same file as rip_top_SS.spef)" \
	  --view $(HANDOFF)/rip_tile_SS.spef parasitics $(HANDOFF_TILE_RC)/SS.spef "the one ASAP7 extraction set, used at both the slow and the fast corner (the same file as rip_tile_FF.spef); read once per rip_tile instance; run $(HANDOFF_TILE_RUN)" \
	  --view $(HANDOFF)/rip_tile_FF.spef parasitics $(HANDOFF_TILE_RC)/FF.spef "the one ASAP7 extraction set, used at both the slow and the fast corner (the same file as rip_tile_SS.spef); read once per rip_tile instance; run $(HANDOFF_TILE_RUN)" \
	  --view $(HANDOFF)/rip_top_func.sdc constraints constraints/rip_top_func.sdc "written at SS with $(HANDOFF_TOP_SPEF_SS); port references resolved; times in ps, loads in fF" \
	  --view $(HANDOFF)/rip_top_capture.sdc constraints constraints/rip_top_capture.sdc "written at SS with $(HANDOFF_TOP_SPEF_SS); port references resolved; times in ps, loads in fF" \
	  --view $(HANDOFF)/rip_top_shift.sdc constraints constraints/rip_top_shift.sdc "written at SS with $(HANDOFF_TOP_SPEF_SS); port references resolved; times in ps, loads in fF" \
	  --view $(HANDOFF)/rip_top_shift_aligned.sdc constraints constraints/rip_top_shift_aligned.sdc "written at SS with $(HANDOFF_TOP_SPEF_SS); port references resolved; times in ps, loads in fF" \
	  --view $(HANDOFF)/rip_top_func_SS.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_SS), $(HANDOFF_TILE_LIB_SS)" \
	  --view $(HANDOFF)/rip_top_func_SS_early.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_SS), $(HANDOFF_TILE_LIB_SS)" \
	  --view $(HANDOFF)/rip_top_func_TT.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_TT), $(HANDOFF_TILE_LIB_TT)" \
	  --view $(HANDOFF)/rip_top_func_TT_early.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_TT), $(HANDOFF_TILE_LIB_TT)" \
	  --view $(HANDOFF)/rip_top_func_FF.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_FF), $(HANDOFF_TILE_LIB_FF)" \
	  --view $(HANDOFF)/rip_top_func_FF_early.lib timing constraints/rip_top_func.sdc "func and capture, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_FF), $(HANDOFF_TILE_LIB_FF)" \
	  --view $(HANDOFF)/rip_top_shift_SS.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_SS), $(HANDOFF_TILE_LIB_SS)" \
	  --view $(HANDOFF)/rip_top_shift_SS_early.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_SS), $(HANDOFF_TILE_LIB_SS)" \
	  --view $(HANDOFF)/rip_top_shift_TT.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_TT), $(HANDOFF_TILE_LIB_TT)" \
	  --view $(HANDOFF)/rip_top_shift_TT_early.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_TT), $(HANDOFF_TILE_LIB_TT)" \
	  --view $(HANDOFF)/rip_top_shift_FF.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; late, for setup; $(HANDOFF_TOP_SPEF_FF), $(HANDOFF_TILE_LIB_FF)" \
	  --view $(HANDOFF)/rip_top_shift_FF_early.lib timing constraints/rip_top_shift.sdc "staggered shift, phases referred to clk, port arcs with the derates, output arcs from a load sweep; early, for hold; $(HANDOFF_TOP_SPEF_FF), $(HANDOFF_TILE_LIB_FF)"

# timing model check
HANDOFF_CHECK := $(HANDOFF_WORK)/model_check
HANDOFF_TOLERANCE ?= 2.0

handoff-check:
	HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR) HANDOFF_TOP_ODB=$(HANDOFF_TOP_DB)/6_final.odb HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_TILE_LIB_SS=$(HANDOFF_TILE_LIB_SS) HANDOFF_TILE_LIB_TT=$(HANDOFF_TILE_LIB_TT) HANDOFF_TILE_LIB_FF=$(HANDOFF_TILE_LIB_FF) \
	  HANDOFF_TOP_SPEF_SS=$(HANDOFF_TOP_SPEF_SS) HANDOFF_TOP_SPEF_TT=$(HANDOFF_TOP_SPEF_TT) HANDOFF_TOP_SPEF_FF=$(HANDOFF_TOP_SPEF_FF) \
	  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) \
	  tests/handoff/model_check.sh $(HANDOFF_CHECK) $(HANDOFF)

# func model with set_driving_cell kept
handoff-check-negative:
	test -s $(HANDOFF_CHECK)/func_SS.tsv && test -s $(HANDOFF_CHECK)/func_FF.tsv || { echo "run make handoff-check first"; exit 1; }
	mkdir -p $(HANDOFF_WORK)/negative
	$(call handoff_model,func,SS,constraints/rip_top_func.sdc,negative/model_func_SS,$(HANDOFF_WORK)/negative/rip_top_func_SS,set_load)
	! $(PYTHON_EXE) tests/handoff/model_check.py $(HANDOFF_WORK)/negative/rip_top_func_SS.lib $(HANDOFF_CHECK)/func_SS.tsv \
	  $(HANDOFF_WORK)/negative/func_SS.rpt --tolerance $(HANDOFF_TOLERANCE) --side late --label "func SS, driving cell kept,"
# late model given as the hold view
	! $(PYTHON_EXE) tests/handoff/model_check.py $(HANDOFF)/rip_top_func_FF.lib $(HANDOFF_CHECK)/func_FF.tsv \
	  $(HANDOFF_WORK)/negative/func_FF_late_for_hold.rpt --tolerance $(HANDOFF_TOLERANCE) --side early --label "func FF, late model for hold,"
# late model read by OpenSTA for min as well
	HANDOFF_LATE_MODEL=$(HANDOFF)/rip_top_func_FF.lib HANDOFF_EARLY_MODEL=$(HANDOFF)/rip_top_func_FF.lib \
	  HANDOFF_HARNESS=$(HANDOFF_CHECK)/func_FF_harness.v HANDOFF_PORT_TIMING=$(HANDOFF_CHECK)/func_FF.tsv \
	  HANDOFF_READBACK=$(HANDOFF_WORK)/negative/func_FF_readback.tsv $(STA) -no_splash -exit tests/handoff/model_readback.tcl \
	  > $(HANDOFF_WORK)/negative/func_FF_readback.log 2>&1
	! $(PYTHON_EXE) tests/handoff/model_check.py $(HANDOFF)/rip_top_func_FF_early.lib $(HANDOFF_CHECK)/func_FF.tsv \
	  $(HANDOFF_WORK)/negative/func_FF_read_late.rpt --tolerance $(HANDOFF_TOLERANCE) --side early \
	  --readback $(HANDOFF_WORK)/negative/func_FF_readback.tsv --label "func FF, late model read for min,"
# layout with an empty tile cell
	$(PYTHON_EXE) tests/handoff/empty_tile.py $(HANDOFF)/rip_top.gds rip_tile $(HANDOFF_WORK)/negative/rip_top_empty_tile.gds
	! $(PYTHON_EXE) scripts/handoff/gds_check.py $(HANDOFF_WORK)/negative/rip_top_empty_tile.gds rip_tile 8 $(HANDOFF_WORK)/negative/gds_check.txt

# pin list
pin-list:
	test -n "$(HANDOFF_RUN)"
	PIN_LIST_DB=$(HANDOFF_TOP_DB)/6_final.odb PIN_LIST_OUT=doc/pin_list.csv PIN_LIST_RUN="$(HANDOFF_RUN)" \
	  $(OPENROAD) -exit -no_init scripts/pin_list.tcl
