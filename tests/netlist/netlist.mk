# Netlist checks of the slice and the top

include tools/netlist_sim.mk

FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4
PYTHON        ?= python3
NETLIST_BUILD ?= build/netlist
NETLIST_DEF   ?= build/slice/placed.def
NETLIST_TOP   ?= qm_slice
NETLIST_NAME  ?= $(NETLIST_TOP)_$(basename $(notdir $(NETLIST_DEF)))
# The checks read the slice by default. netlist-top (at the end) runs them on the top, with
# NETLIST_TOP = qm_top, the slice abstract in NETLIST_LEFS and the slice's own netlist in
# NETLIST_MORE.
NETLIST_MORE  ?=
NETLIST_V      = $(NETLIST_BUILD)/$(NETLIST_NAME).v
NETLIST_FILES  = $(NETLIST_V) $(NETLIST_MORE)
NETLIST_INPUTS = $(NETLIST_V) $(abspath $(NETLIST_MORE))

NETLIST_SRAMS     ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
NETLIST_SRAM_LEFS  = $(foreach name,$(NETLIST_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
NETLIST_LEFS      ?= $(NETLIST_SRAM_LEFS)
NETLIST_LIBS  ?= $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
                 $(foreach name,$(NETLIST_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
NETLIST_SRAM_MODELS ?= $(foreach name,$(NETLIST_SRAMS),model/$(name).sv)

.PHONY: netlist-verilog collar-check collar-check-damaged scan-flush reset-4state bist-netlist netlist-checks
.PHONY: netlist-top netlist-top-damaged

netlist-checks: collar-check collar-check-damaged scan-flush reset-4state bist-netlist

# ---------------------------------------------------------------- netlist and cell models

netlist-verilog: $(NETLIST_V)

# Files of the flows are named by their absolute paths, so that make compares their dates but
# never rebuilds a layout or a synthesis for these checks.
$(NETLIST_V): $(abspath $(NETLIST_DEF)) scripts/netlist_write.tcl
	@mkdir -p $(dir $@)
	DEF=$(NETLIST_DEF) NETLIST=$@ MACRO_LEFS="$(NETLIST_LEFS)" FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(THREADS) scripts/netlist_write.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; rm -f $@; exit 1)

# The kit's models are RVT only. The LVT and SLVT cells have the same function, so run-time
# copies of the models are renamed for them.
NETLIST_CELLS      = $(NETLIST_BUILD)/cells
NETLIST_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(NETLIST_CELLS)/models.f: $(NETLIST_KIT_MODELS)
	@test -n "$(NETLIST_KIT_MODELS)" || (echo "netlist: no cell models under $(FLOW_HOME)"; exit 1)
	rm -rf $(NETLIST_CELLS) && mkdir -p $(NETLIST_CELLS)
	for model in $(NETLIST_KIT_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(NETLIST_CELLS)/$$name.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(NETLIST_CELLS)/$${name}_$$vt.v; \
	  done; \
	done
	ls $(abspath $(NETLIST_CELLS))/*.v > $@

NETLIST_SIM_FILES = $(NETLIST_FILES) -f $(NETLIST_CELLS)/models.f $(NETLIST_SRAM_MODELS)

# Every simulation is stopped after NETLIST_SIM_LIMIT seconds and then counts as failed.
NETLIST_SIM_LIMIT ?= 3600
netlist_timed      = timeout -v $(NETLIST_SIM_LIMIT) $(call netlist_sim,$(1),$(2),$(3))

# ---------------------------------------------------------------- collar depth

# The collars sit in the slice, so the check reads a slice netlist whatever the top.
COLLAR_NETLIST ?= $(NETLIST_V)
COLLAR_TOP     ?= qm_slice
COLLAR_REPORT   = $(NETLIST_BUILD)/collar/$(basename $(notdir $(COLLAR_NETLIST))).rpt

collar-check: $(if $(filter $(NETLIST_V),$(COLLAR_NETLIST)),$(NETLIST_V),$(abspath $(COLLAR_NETLIST)))
	@mkdir -p $(dir $(COLLAR_REPORT))
	$(PYTHON) scripts/collar_check.py --netlist $(COLLAR_NETLIST) --top $(COLLAR_TOP) \
	  --liberty $(NETLIST_LIBS) --report $(COLLAR_REPORT)

# ---------------------------------------------------------------- scan flush

# The flush runs once for each skew (ps) of the register clock against the core clock.
# SCAN_CROSSINGS = allow lets a chain change clock domain without a lockup latch, so that the
# skewed flush can be shown to fail on such a chain.
SCAN_DIR       = $(NETLIST_BUILD)/scan
SCAN_SKEWS     ?= 0
SCAN_CROSSINGS ?= fail

scan-flush: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	@test -n "$(strip $(SCAN_SKEWS))" || (echo "scan-flush: no skew to run"; exit 1)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/netlist_scan_chains.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --liberty $(NETLIST_LIBS) --chains $(SCAN_DIR)/scan_chains.svh \
	  --unlatched-crossings $(SCAN_CROSSINGS) --report $(SCAN_DIR)/chains.rpt
	$(PYTHON) scripts/netlist_harness.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --kind scan --harness $(SCAN_DIR)/harness.sv
	@failed=0; \
	for skew in $(SCAN_SKEWS); do \
	  log=$(SCAN_DIR)/sim_skew_$$skew.log; \
	  start=$$(date +%s); \
	  if $(call netlist_timed,scan_flush_tb,$(SCAN_DIR),tests/netlist/scan_flush_tb.sv $(SCAN_DIR)/harness.sv \
	       $(NETLIST_SIM_FILES) +register_clock_skew=$$skew) > $$log 2>&1 && grep -q 'scan_flush_tb: PASS' $$log; then \
	    echo "$$(grep 'scan_flush_tb:' $$log), $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "FAIL scan flush with the register clock skewed by $$skew ps (see $$log)"; tail -12 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- four-state reset

# RESET_CONTROLS names the watched outputs, if not the slice's.
RESET_DIR       = $(NETLIST_BUILD)/reset
RESET_CONTROLS ?=

reset-4state: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(PYTHON) scripts/netlist_harness.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --kind reset --harness $(RESET_DIR)/harness.sv \
	  $(if $(RESET_CONTROLS),--controls '$(RESET_CONTROLS)') --include $(RESET_DIR)/reset_controls.svh
	$(call netlist_timed,reset_tb,$(RESET_DIR),tests/netlist/reset_tb.sv $(RESET_DIR)/harness.sv \
	  $(NETLIST_SIM_FILES)) > $(RESET_DIR)/sim.log 2>&1 || (tail -20 $(RESET_DIR)/sim.log; exit 1)
	@grep -q 'reset_tb: PASS' $(RESET_DIR)/sim.log || (tail -20 $(RESET_DIR)/sim.log; exit 1)
	@grep 'reset_tb:' $(RESET_DIR)/sim.log

# ---------------------------------------------------------------- memory BIST

# One clean run and one stored-bit fault in each kind of memory, plus a stuck mask bit. The
# slice bench names its slice u_slice0, the name the models look for.
BIST_DIR    = $(NETLIST_BUILD)/bist
BIST_BENCH  ?= bist_tb
BIST_FAULTS ?= clean +mem_fault=0,u_pool1,200,63 +mem_fault=0,u_link2,17,5 +mem_fault=0,u_qstate1,127,0 \
               +mem_fault=0,u_remain,63,40 +mem_fault=0,u_counts,9,33 +mem_mask_fault=0,u_qstate0,6

bist-netlist: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	@test -n "$(strip $(BIST_FAULTS))" || (echo "bist-netlist: no fault to run"; exit 1)
	rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@failed=0; \
	for fault in $(BIST_FAULTS); do \
	  log=$(BIST_DIR)/$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  plusarg=$$fault; [ $$fault = clean ] && plusarg=; \
	  start=$$(date +%s); \
	  if $(call netlist_timed,$(BIST_BENCH),$(BIST_DIR),tests/netlist/$(BIST_BENCH).sv $(NETLIST_SIM_FILES) $$plusarg) \
	       > $$log 2>&1 && grep -q '$(BIST_BENCH): PASS' $$log; then \
	    echo "PASS $$fault: $$(grep -h 'failed, first' $$log | sed 's/$(BIST_BENCH): //' | tr '\n' ' ' | grep . || echo no memory failed)"; \
	    echo "  $$(grep -h '$(BIST_BENCH): PASS' $$log | sed 's/$(BIST_BENCH): PASS, //'), $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "FAIL $$fault (see $$log)"; grep '$(BIST_BENCH):' $$log || tail -5 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- routed top

# The top's netlist holds the slice as a module, whose own netlist is written first from the
# slice's DEF. Chain 64 changes clock domain twice, so the flush also runs with the register
# clock 2 ns late and 2 ns early, which only the lockup latches can absorb.
NETLIST_TOP_DEF   ?= build/top/final/qm_top.def
NETLIST_SLICE_DEF ?= build/slice/final/qm_slice.def
NETLIST_SLICE_LEF ?= build/slice/views/qm_slice.lef
NETLIST_TOP_BUILD ?= build/netlist_top
NETLIST_SLICE_V    = $(NETLIST_TOP_BUILD)/qm_slice_$(basename $(notdir $(NETLIST_SLICE_DEF))).v
NETLIST_TOP_V      = $(NETLIST_TOP_BUILD)/qm_top_$(basename $(notdir $(NETLIST_TOP_DEF))).v

TOP_CONTROLS     = s*_enq_ready,s*_rel_valid,gnt_credit,deq*_valid,reg_ack,bist_done,bist_fail
TOP_SCAN_SKEWS  ?= 0 2000 -2000
TOP_BIST_FAULTS ?= clean +mem_fault=1,u_pool1,200,63 +mem_fault=3,u_link2,17,5 +mem_fault=5,u_qstate1,127,0 \
                   +mem_fault=6,u_remain,63,40 +mem_fault=7,u_counts,9,33 +mem_fault=0,u_link0,0,0 \
                   +mem_fault=4,u_pool0,255,31 +mem_mask_fault=2,u_qstate0,6

netlist_top_make = $(MAKE) --no-print-directory NETLIST_BUILD=$(NETLIST_TOP_BUILD) NETLIST_TOP=qm_top \
                   NETLIST_DEF=$(NETLIST_TOP_DEF) NETLIST_LEFS=$(NETLIST_SLICE_LEF) NETLIST_MORE=$(NETLIST_SLICE_V) \
                   RESET_CONTROLS='$(TOP_CONTROLS)' SCAN_SKEWS='$(TOP_SCAN_SKEWS)' \
                   BIST_BENCH=bist_top_tb BIST_FAULTS='$(TOP_BIST_FAULTS)'

# Each check runs even when another fails, and the target fails if any did.
netlist-top:
	$(MAKE) --no-print-directory NETLIST_BUILD=$(NETLIST_TOP_BUILD) NETLIST_TOP=qm_slice \
	  NETLIST_DEF=$(NETLIST_SLICE_DEF) NETLIST_LEFS='$(NETLIST_SRAM_LEFS)' NETLIST_MORE= netlist-verilog
	$(netlist_top_make) -k scan-flush reset-4state bist-netlist

# ---------------------------------------------------------------- damaged top netlists

# Each check is run once on a copy of the netlists that it must refuse, and the target fails
# if a check passes there or fails for another reason than the one expected.
DAMAGED       = $(NETLIST_TOP_BUILD)/damaged
DAMAGED_FAULT = +mem_fault=3,u_link2,17,5

# $(call expect_failure,CASE,TARGET AND VARIABLES,TEXT EXPECTED IN THE LOG)
expect_failure = if $(netlist_top_make) NETLIST_BUILD=$(DAMAGED)/$(1) NETLIST_MORE=$(DAMAGED)/$(1)/$(notdir $(NETLIST_SLICE_V)) \
                   $(2) > $(DAMAGED)/$(1).log 2>&1; then \
                   echo "NOT CAUGHT $(1): passed"; exit 1; \
                 elif grep -q '$(3)' $(DAMAGED)/$(1).log; then \
                   echo "caught $(1): $$(grep -m 1 '$(3)' $(DAMAGED)/$(1).log | cut -c 1-160)"; \
                 else \
                   echo "FAILED OTHERWISE $(1) (see $(DAMAGED)/$(1).log)"; exit 1; \
                 fi

netlist-top-damaged: netlist-top
	$(PYTHON) scripts/netlist_damage.py --top-netlist $(NETLIST_TOP_V) --slice-netlist $(NETLIST_SLICE_V) \
	  --liberty $(NETLIST_LIBS) --out $(DAMAGED)
	@$(call expect_failure,scan_cut,scan-flush,reaches no scan stage)
	@$(call expect_failure,scan_enable,scan-flush,scan_flush_tb: FAIL)
	@$(call expect_failure,scan_unbalanced,scan-flush,are not balanced)
	@$(call expect_failure,lockup_missing,scan-flush,no lockup latch)
	@$(call expect_failure,lockup_skew,scan-flush SCAN_CROSSINGS=allow SCAN_SKEWS=2000,scan_flush_tb: FAIL)
	@$(call expect_failure,reset_hold,reset-4state,reset_tb: FAIL)
	@$(call expect_failure,bist_hidden,bist-netlist BIST_FAULTS=$(DAMAGED_FAULT),bist_top_tb: FAIL)
	@$(call expect_failure,unparsed,scan-flush,cannot read the netlist)
	@$(call expect_failure,timeout,bist-netlist BIST_FAULTS=clean NETLIST_SIM_LIMIT=1,sending signal)
	@mkdir -p $(DAMAGED)/missing
	@$(call expect_failure,missing,reset-4state NETLIST_MORE=$(abspath $(DAMAGED))/missing/qm_slice.v,No rule to make target)

# ---------------------------------------------------------------- damaged collars

# Two copies of the slice netlist: u_link2's write enable wired past its collar, and its
# collar cell fed the functional write enable on its BIST input. The collar check must refuse
# each for the reason given. The BIST fault runs catch the second only where the functional
# write enable is low on the March write cycles, which depends on the slice's slot phase.
COLLAR_DAMAGED = $(NETLIST_BUILD)/collar_damaged

# $(call collar_refused,CASE,TEXT EXPECTED IN THE LOG)
collar_refused = if $(MAKE) --no-print-directory collar-check NETLIST_BUILD=$(COLLAR_DAMAGED)/$(1) \
                   > $(COLLAR_DAMAGED)/$(1).log 2>&1; then \
                   echo "NOT CAUGHT $(1): passed"; exit 1; \
                 elif grep -q '$(2)' $(COLLAR_DAMAGED)/$(1).log; then \
                   echo "caught $(1): $$(grep -m 1 '$(2)' $(COLLAR_DAMAGED)/$(1).log | cut -c 1-160)"; \
                 else \
                   echo "FAILED OTHERWISE $(1) (see $(COLLAR_DAMAGED)/$(1).log)"; exit 1; \
                 fi

collar-check-damaged: collar-check
	$(PYTHON) scripts/netlist_damage.py --collar --slice-netlist $(NETLIST_V) --liberty $(NETLIST_LIBS) \
	  --out $(COLLAR_DAMAGED)
	@$(call collar_refused,collar_missing,the collar is missing)
	@$(call collar_refused,collar_bist_input,not the BIST engine alone)
