# synthesis
# the netlist is flat because the constraints name registers by their flattened names
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = rip_tile

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rip_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rip_tile_fast.lib

# typical corner, views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
