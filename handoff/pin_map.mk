# Test pin map of qm_top for the test team

HANDOFF          ?= build/handoff
PYTHON           ?= python3
PIN_MAP_DAMAGED  ?= $(HANDOFF_DAMAGED_ROOT)/pin_map
PIN_MAP_DEF      ?= $(HANDOFF)/top/qm_top.def
PIN_MAP_TOP_V    ?= $(HANDOFF)/top/qm_top.v
PIN_MAP_SLICE_V  ?= $(HANDOFF)/slice/qm_slice.v
PIN_MAP_REPORT   ?= $(NETLIST_TOP_BUILD)/scan/chains.rpt
PIN_MAP_BIST_LOG ?= $(NETLIST_TOP_BUILD)/bist/clean.log
PIN_MAP_SHIFT    ?= constraints/top/shift.sdc

# The map reads the hand-off copies of the routed views and has no prerequisites, so that it
# never starts a layout; the script names any input that is missing.
# $(call pin_map_run,DEF,TOP NETLIST,BIST LOG,SHIFT CONSTRAINTS,OUTPUT FOLDER)
pin_map_run = $(PYTHON) handoff/pin_map.py --def $(1) --netlist $(2) --netlist $(PIN_MAP_SLICE_V) \
                --liberty $(NETLIST_LIBS) --chains-report $(PIN_MAP_REPORT) --bist-log $(3) \
                --shift-sdc $(4) --capture-sdc constraints/top/capture.sdc --bist-sdc constraints/top/bist.sdc --spine-registers rtl/top/qm_spine_regs.sv \
                --rst $(5)/qm_top_pin_map.rst --csv $(5)/qm_top_pin_map.csv

.PHONY: pin-map pin-map-damaged

pin-map:
	$(call pin_map_run,$(PIN_MAP_DEF),$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_SHIFT),$(HANDOFF)/top)

# ---------------------------------------------------------------- damaged inputs

# Each case runs the map on copies with one fault, and passes only if the map fails with
# every text expected in its output. The texts hold no commas, which would split the call.
# $(call pin_map_expect,CASE,DEF,TOP NETLIST,BIST LOG,SHIFT CONSTRAINTS,TEXTS EXPECTED)
pin_map_expect = log=$(PIN_MAP_DAMAGED)/$(1).log; \
                 test -n "$(strip $(6))" || { echo "pin-map-damaged: case $(1) expects no text"; exit 1; }; \
                 if $(call pin_map_run,$(2),$(3),$(4),$(5),$(PIN_MAP_DAMAGED)/$(1)) > $$log 2>&1; then \
                   echo "NOT CAUGHT $(1)"; exit 1; \
                 fi; \
                 for text in $(6); do \
                   grep -q -- "$$text" $$log || { echo "FAILED OTHERWISE $(1): no '$$text' (see $$log)"; exit 1; }; \
                 done; \
                 echo "caught $(1): $$(head -1 $$log | cut -c 1-200)"

pin-map-damaged:
	rm -rf $(PIN_MAP_DAMAGED) && mkdir -p $(PIN_MAP_DAMAGED)
	$(PYTHON) handoff/pin_map.py --make-damaged $(PIN_MAP_DAMAGED) --def $(PIN_MAP_DEF) --netlist $(PIN_MAP_TOP_V) \
	  --netlist $(PIN_MAP_SLICE_V) --liberty $(NETLIST_LIBS) --chains-report $(PIN_MAP_REPORT) \
	  --bist-log $(PIN_MAP_BIST_LOG) --shift-sdc $(PIN_MAP_SHIFT) --capture-sdc constraints/top/capture.sdc --bist-sdc constraints/top/bist.sdc \
	  --spine-registers rtl/top/qm_spine_regs.sv
	@$(call pin_map_expect,pin_removed,$(PIN_MAP_DAMAGED)/pin_removed.def,$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_SHIFT),\
	  'scan_out\[66\] is missing from the DEF')
	@$(call pin_map_expect,pin_inward,$(PIN_MAP_DAMAGED)/pin_inward.def,$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_SHIFT),\
	  'scan_in\[3\]: shape .* is not on the die boundary')
	@$(call pin_map_expect,pin_south,$(PIN_MAP_DAMAGED)/pin_south.def,$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_SHIFT),\
	  'clk_reg is on the S edge')
	@$(call pin_map_expect,pin_direction,$(PIN_MAP_DAMAGED)/pin_direction.def,$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_SHIFT),\
	  'scan_en: DEF direction OUTPUT' 'the netlist port is an input')
	@$(call pin_map_expect,chain_short,$(PIN_MAP_DEF),$(PIN_MAP_DAMAGED)/chain_short_$(notdir $(PIN_MAP_TOP_V)),$(PIN_MAP_BIST_LOG),\
	  $(PIN_MAP_SHIFT),'chain 66: flops [0-9]* traced' 'flops on the traced chains')
	@$(call pin_map_expect,bist_failed,$(PIN_MAP_DEF),$(PIN_MAP_TOP_V),$(PIN_MAP_DAMAGED)/bist_failed.log,$(PIN_MAP_SHIFT),\
	  'has no PASS line')
	@$(call pin_map_expect,bist_log_missing,$(PIN_MAP_DEF),$(PIN_MAP_TOP_V),$(PIN_MAP_DAMAGED)/missing/clean.log,$(PIN_MAP_SHIFT),\
	  'BIST netlist run log .* is missing')
	@$(call pin_map_expect,shift_unparsed,$(PIN_MAP_DEF),$(PIN_MAP_TOP_V),$(PIN_MAP_BIST_LOG),$(PIN_MAP_DAMAGED)/shift_unparsed.sdc,\
	  'shift_unparsed.sdc:[0-9]*: cannot read create_generated_clock')
