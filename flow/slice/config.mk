# qm_slice layout settings, by stage

export DESIGN_NAME     = qm_slice
export DESIGN_NICKNAME = qm_slice
export PLATFORM        = asap7

# synthesis netlist and constraints
# Synthesis runs ahead of this flow (tools/), which starts from the netlist. SDC_FILE holds all
# modes at once with the mode pins free, so shift paths get hold repair. Sign-off reads the
# per-mode files beside it.
export SDC_FILE        = $(DESIGN_DIR)/../../constraints/slice/flow.sdc
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC

# SRAM macros (typical views only, derated in the SDC)
SRAM_NAMES             = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
SRAM_LIBS              = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# corners: slow for setup, fast for hold, typical for the top's views only
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
# The height fits the tallest macro column (137.2 um) with its halos and keeps the shorter
# columns (126 um) within 12 um of the north and south edges. The width gives 53 % of the
# core to cells and macros: about 3,800 um2 of placed cells (scan flops, taps and port
# buffers included) and 4,307 um2 of macros.
export DIE_AREA        = 0 0 108.0 148.5
export CORE_AREA       = 1.08 1.08 106.92 147.42
export FOOTPRINT_TCL   = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# routing layers: M1 to M6 in the slice, M7 and up belong to the top
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# macros
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/macro_check.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# power grid
export PDN_TCL         = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL    = $(DESIGN_DIR)/grid_check.tcl

# placement
export PLACE_DENSITY   = 0.62
# Timing-driven placement times on ideal clocks and keeps the buffers of its own repair passes
# (1,365 in release 1.0, all still in the routed slice). With 0 it leaves the netlist alone, and
# timing repair after the tree adds what the built tree and its port budgets need.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_check.tcl

# clock tree, routing and finishing
include $(dir $(DESIGN_CONFIG))route.mk
