export DESIGN_NAME = pme
export PLATFORM = asap7
export DESIGN_NICKNAME = pme

# SOURCES
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/pme_func.sdc
export SCAN_PORTS_FREE = 1

# MACROS
SRAMS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
# The slot frames and masks are flop arrays by design (7,168 and 4,096 bits), not memories for a macro.
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export CORE_UTILIZATION_TARGET = 0.52
export CORE_ASPECT_TARGET = 1.6
export CORE_MARGIN_UM = 2.16
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
# Strap pitches are shared with the pin slots of the floorplan, which keep clear of the straps.
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export GRID_M5_PITCH = 10.8
export GRID_M6_PITCH = 20.0
export GRID_M7_PITCH = 20.0

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
# The detailed placement optimizer ignores regions and moved 125 pass-through registers out of their band
# (DPL-0008), so it is off.
export ENABLE_DPO = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
