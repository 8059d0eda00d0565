# Layout settings of qm_top for the stock flow, run from the project's root

export DESIGN_NAME = qm_top
export DESIGN_NICKNAME = qm_top
export PLATFORM = asap7

# inputs
TOP_BUILD ?= build/top
SLICE_VIEWS ?= build/slice/views
SLICE_GDS ?= build/slice/final/qm_slice.gds
export SYNTH_NETLIST_FILES = $(abspath $(TOP_BUILD)/synth/qm_top.v)
# The stages read constraints/top/flow.sdc, which leaves the scan enable free. The stages
# after placement no longer see SDC_FILE, so the path also goes under a name of its own.
export SDC_FILE = $(abspath constraints/top/flow.sdc)
export TOP_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(abspath $(SLICE_VIEWS)/qm_slice.lef)
export ADDITIONAL_LIBS = $(abspath $(SLICE_VIEWS)/qm_slice_SS.lib)
export ADDITIONAL_GDS = $(abspath $(SLICE_GDS))

# corners: slow (SS, 0.63 V, 100 C) for setup, fast for hold
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(abspath $(SLICE_VIEWS)/qm_slice_SS.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(abspath $(SLICE_VIEWS)/qm_slice_FF.lib)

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
export POST_FLOORPLAN_TCL = $(abspath flow/top/netlist_edits.tcl)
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
# Timing-driven placement keeps the buffers of its own repair passes, made on ideal clocks
# (2,225 in release 1.0); with 0 it leaves the netlist to the repairs after the tree.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(abspath flow/top/scan_stitch.tcl)
export POST_DETAIL_PLACE_TCL = $(abspath flow/top/place_repair.tcl)
export SKIP_REPORT_METRICS = 1

# clock tree
# Our own trunk feeds the slices, and the tree builder works only below the spine leaves and
# on clk_reg (clock_trunk.tcl sets its arguments).
export PRE_CTS_TCL = $(abspath flow/top/clock_trunk.tcl)
export POST_CTS_TCL = $(abspath flow/top/clock_repair.tcl)

# timing repair after the tree
# The port budgets count from the mean clock arrival, so repair waits until the tree is
# built and the constraints are read again (clock_repair.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# routing: signals up to M7 over the slices, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/top/route_check.tcl)
export POST_DETAIL_ROUTE_TCL = $(abspath flow/top/hold_trim.tcl)

# final report and GDS
# The slices' memories have no layout, so the merge accepts every fake macro.
export POST_FINAL_REPORT_TCL = $(abspath flow/top/final_check.tcl)
export GDS_ALLOW_EMPTY = fake.*
