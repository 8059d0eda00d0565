# Tools of the top-level flow: gatesyn synthesizes, laypnr runs the stock
# flow's layout steps

TOP_SYNTHESIZE = gatesyn tools/top_synth.tcl
TOP_LAYOUT_TOOL = OPENROAD_EXE=/usr/local/bin/laypnr
