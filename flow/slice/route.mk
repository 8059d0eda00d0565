# qm_slice settings after placement, by stage

# clock tree
# The tree is built of the strongest buffers in LVT, to keep the insertion delay within the
# slice's 230 ps share. The SRAM clock pins come off the clock before the tree and go onto the
# register tree after it.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# The leaves aim at the 37.5 ps register pin slew of release 1.0's tree. Left to itself the
# builder aims sharper where the rows have room (33.1 ps once placement kept no buffers), with
# half as many leaves again and 0.25 mW more clock power.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -max_slew 37.5
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/clock_repair.tcl

# timing repair after the tree
# The port budgets count from the mean clock arrival, so repair waits until the tree is built
# and the constraints are read again (clock_repair.tcl). The stages after placement no longer
# see SDC_FILE, so the path goes under a name of its own. Hold is repaired to 25 ps on every
# endpoint but the scan inputs, which keeps the functional paths' margin for flat timing (the
# top reads hold inside a block a few ps worse than the block does). The scan inputs get the
# lower target that the specification derives from their own measured loss between the
# estimate and extraction (hold_repair.tcl). Global routing repairs with the same two targets.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE         = $(DESIGN_DIR)/../../constraints/slice/flow.sdc
export HOLD_SLACK_MARGIN      = 25
export SCAN_HOLD_SLACK_MARGIN = 16
export FLAT_HOLD_COST         = 6
export LOSS_BAND              = 30
export SETUP_SLACK_MARGIN     = 0

# routing
export PRE_GLOBAL_ROUTE_TCL   = $(DESIGN_DIR)/hold_repair.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/route_check.tcl
export POST_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/route_repair.tcl

# final report and GDS
# The fakeregfile macros have no layout either, so the GDS merge accepts every fake macro.
export POST_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_check.tcl
export GDS_ALLOW_EMPTY        = fake.*
