# tile closure stage
TILE_CLOSURE := $(BUILD)/results/asap7/rip_tile/eco
# the closure stages run with nothing beside them, so they take 14 threads
CLOSURE_CORES ?= 14
TILE_CLOSURE_FLOW = $(TILE_FLOW) FLOW_VARIANT=eco NUM_CORES=$(CLOSURE_CORES)
# the tile's final database: VT swaps on the routed closure database
TILE_ECO := $(BUILD)/results/asap7/rip_tile/final
TILE_ECO_FLOW = $(TILE_FLOW) FLOW_VARIANT=final NUM_CORES=$(CLOSURE_CORES)
TILE_ECO_VIEWS := $(TILE_ECO)/rip_tile.lef $(TILE_ECO)/rip_tile_slow.lib $(TILE_ECO)/rip_tile_typical.lib $(TILE_ECO)/rip_tile_fast.lib
# the mean clock arrival of the tile's registers at each corner, where the top's staggered-shift
# budgets of tiles 1 to 6 count from; the top's layout does not depend on it
TILE_ECO_ARRIVAL := $(TILE_ECO)/rip_tile_slow.arrival $(TILE_ECO)/rip_tile_typical.arrival $(TILE_ECO)/rip_tile_fast.arrival

.PHONY: tile-final tile-final-views

tile-final: $(TILE_ECO)/6_final.gds $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL)

tile-final-views: $(TILE_ECO_VIEWS) $(TILE_ECO_ARRIVAL)

# the variant folder starts empty, so the ECO works on copies of the base results
$(TILE_CLOSURE)/6_1_fill.odb: $(TILE)/6_final.gds flow/rip_tile/eco.tcl flow/rip_tile/eco_route.tcl flow/rip_tile/eco_margins.py
	mkdir -p $(TILE_CLOSURE)
	cp $(TILE)/6_final.odb $(TILE_CLOSURE)/base_6_final.odb
	cp $(TILE)/6_final.sdc $(TILE_CLOSURE)/base_6_final.sdc
	cp $(TILE)/6_final.spef $(TILE_CLOSURE)/base_6_final.spef
	$(PYTHON_EXE) flow/rip_tile/eco_margins.py $(TILE_CLOSURE)/base_6_final.sdc $(TILE_CLOSURE)/base_6_eco.sdc
	$(TILE_CLOSURE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco run

# the final report writes no constraints, so the variant's 6_final.sdc is the ECO's copy
$(TILE_CLOSURE)/6_final.gds: $(TILE_CLOSURE)/6_1_fill.odb
	$(TILE_CLOSURE_FLOW) do-6_report do-gds
	cp $(TILE_CLOSURE)/6_1_fill.sdc $(TILE_CLOSURE)/6_final.sdc

# VT swaps on the routed closure database, with its extracted parasitics
$(TILE_ECO)/6_1_fill.odb: $(TILE_CLOSURE)/6_final.gds flow/rip_tile/vt_swap.tcl
	mkdir -p $(TILE_ECO)
	cp $(TILE_CLOSURE)/6_final.odb $(TILE_ECO)/base_6_final.odb
	cp $(TILE_CLOSURE)/6_final.sdc $(TILE_ECO)/base_6_final.sdc
	cp $(TILE_CLOSURE)/6_final.spef $(TILE_ECO)/base_6_final.spef
	$(TILE_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_tile/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap run

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_1_fill.odb
	$(TILE_ECO_FLOW) do-6_report do-gds
	cp $(TILE_ECO)/6_1_fill.sdc $(TILE_ECO)/6_final.sdc

$(TILE_ECO_VIEWS) &: $(TILE_ECO)/6_final.gds scripts/tile_views.tcl
	grep -v -e '^set_driving_cell' -e '^set_input_delay' -e '^set_output_delay' $(TILE_ECO)/6_final.sdc > $(TILE_ECO)/6_views.sdc
	$(TILE_ECO_FLOW) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_slow run
	$(TILE_ECO_FLOW) CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_typical run
	$(TILE_ECO_FLOW) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl RUN_LOG_NAME_STEM=6_views_fast run

$(TILE_ECO_ARRIVAL) &: $(TILE_ECO_VIEWS) scripts/tile_arrival.tcl
	$(TILE_ECO_FLOW) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_slow run
	$(TILE_ECO_FLOW) CORNERS=typical RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_typical run
	$(TILE_ECO_FLOW) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/tile_arrival.tcl RUN_LOG_NAME_STEM=6_arrival_fast run

# top closure stage
TOP_CLOSURE := $(BUILD)/results/asap7/rip_top/final
TOP_CLOSURE_FLOW = $(TOP_FLOW) FLOW_VARIANT=final NUM_CORES=$(CLOSURE_CORES)
# the top's final database: VT swaps on the routed closure database
TOP_ECO := $(BUILD)/results/asap7/rip_top/vt
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=vt NUM_CORES=$(CLOSURE_CORES)

.PHONY: top-final top-final-image

top-final: $(TOP_ECO)/6_final.gds

$(TOP_CLOSURE)/6_1_fill.odb: $(TOP)/6_final.gds flow/rip_top/eco.tcl flow/rip_top/tie_split.tcl flow/rip_top/detours.tcl flow/rip_top/eco_route.tcl
	mkdir -p $(TOP_CLOSURE)
	cp $(TOP)/6_final.odb $(TOP_CLOSURE)/base_6_final.odb
	cp $(TOP)/6_final.sdc $(TOP_CLOSURE)/base_6_final.sdc
	cp $(TOP)/6_final.spef $(TOP_CLOSURE)/base_6_final.spef
	$(TOP_CLOSURE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_top/eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(TOP_CLOSURE)/6_final.gds: $(TOP_CLOSURE)/6_1_fill.odb $(TILE_ECO)/6_final.gds
	$(TOP_CLOSURE_FLOW) do-6_report do-gds
	cp $(TOP_CLOSURE)/6_1_fill.sdc $(TOP_CLOSURE)/6_final.sdc

# VT swaps on the routed closure database, with the func sign-off constraints
$(TOP_ECO)/6_1_fill.odb: $(TOP_CLOSURE)/6_final.gds flow/rip_top/vt_swap.tcl constraints/rip_top_func.sdc
	mkdir -p $(TOP_ECO)
	cp $(TOP_CLOSURE)/6_final.odb $(TOP_ECO)/base_6_final.odb
	cp $(TOP_CLOSURE)/6_final.sdc $(TOP_ECO)/base_6_final.sdc
	cp $(TOP_CLOSURE)/6_final.spef $(TOP_ECO)/base_6_final.spef
	$(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/rip_top/vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap run

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_1_fill.odb $(TILE_ECO)/6_final.gds
	$(TOP_ECO_FLOW) do-6_report do-gds
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc

top-final-image: $(TOP_ECO)/6_final.gds
	IMAGE_DB=$(TOP_ECO)/6_final.odb IMAGE_DEF=$(TOP_ECO)/6_image.def $(OPENROAD) -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(TOP_ECO)/6_image.def runs/rip_top_route.png 1400 $(TILE_ECO)/rip_tile.lef
