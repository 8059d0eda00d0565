# Tools of the top-level flow: gatesyn synthesizes, laypnr runs the stock flow's layout
# steps and writes each saved database as DEF

TOP_SYNTHESIZE = gatesyn tools/top_synth.tcl
TOP_LAYOUT = /usr/local/bin/laypnr
TOP_LAYOUT_HOOKS = tools/top_parts.tcl
TOP_LAYOUT_TOOL = OPENROAD_EXE=$(TOP_LAYOUT) PRE_FLOORPLAN_TCL=$(abspath tools/top_parts.tcl)
