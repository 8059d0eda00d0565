# Layout settings of qm_top for the stock flow, run from the project's root

export DESIGN_NAME = qm_top
export DESIGN_NICKNAME = qm_top
export PLATFORM = asap7

# inputs
TOP_BUILD ?= build/top
SLICE_VIEWS ?= build/slice/views
export SYNTH_NETLIST_FILES = $(abspath $(TOP_BUILD)/synth/qm_top.v)
export SDC_FILE = $(abspath constraints/top/func.sdc)
export ADDITIONAL_LEFS = $(abspath $(SLICE_VIEWS)/qm_slice.lef)
export ADDITIONAL_LIBS = $(abspath $(SLICE_VIEWS)/qm_slice_SS.lib)

# setup corner, SS at 0.63 V and 100 C
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# floorplan, derived from the slice abstract
# A strip of cell rows between the die edge and each slice's outer edge holds
# the pipe port buffers, one beside each pin.
export TOP_PIN_STRIP = 2.7
TOP_OUTLINE := $(shell tclsh flow/top/outline.tcl $(ADDITIONAL_LEFS) $(TOP_PIN_STRIP))
export DIE_AREA = $(wordlist 1, 4, $(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5, 8, $(TOP_OUTLINE))
export MACRO_PLACEMENT_TCL = $(abspath flow/top/slices.tcl)
export POST_MACRO_PLACE_TCL = $(abspath flow/top/spine.tcl)
export IO_CONSTRAINTS = $(abspath flow/top/pins.tcl)
export MACRO_PLACE_HALO = 0.54 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export LAYER_PARASITICS_FILE = $(abspath flow/top/layer_rc.tcl)

# power grid
export PDN_TCL = $(abspath flow/top/grid.tcl)

# placement
export PLACE_DENSITY = 0.50
# The pipe ports pass straight through to the slices, and the top's share
# of their budget is about 40 ps, so the port buffers are strong ones.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(abspath flow/top/pipe_buffers.tcl)
export POST_DETAIL_PLACE_TCL = $(abspath flow/top/place_repair.tcl)
export SKIP_REPORT_METRICS = 1
