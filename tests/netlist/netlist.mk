# Netlist checks of the slice and the top

include tools/netlist_sim.mk

FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4
PYTHON        ?= python3
NETLIST_BUILD ?= build/netlist
NETLIST_DEF   ?= build/slice/placed.def
NETLIST_TOP   ?= qm_slice
NETLIST_NAME  ?= $(NETLIST_TOP)_$(basename $(notdir $(NETLIST_DEF)))
# For the top, set NETLIST_TOP = qm_top and NETLIST_DEF, add the slice abstract to NETLIST_LEFS,
# and name the slice's own netlist (made first by netlist-verilog from the slice's DEF) in
# NETLIST_MORE.
NETLIST_MORE  ?=
NETLIST_V      = $(NETLIST_BUILD)/$(NETLIST_NAME).v
NETLIST_FILES  = $(NETLIST_V) $(NETLIST_MORE)
NETLIST_INPUTS = $(NETLIST_V) $(abspath $(NETLIST_MORE))

NETLIST_SRAMS ?= fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
NETLIST_LEFS  ?= $(foreach name,$(NETLIST_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
NETLIST_LIBS  ?= $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
                 $(foreach name,$(NETLIST_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
NETLIST_SRAM_MODELS ?= $(foreach name,$(NETLIST_SRAMS),model/$(name).sv)

.PHONY: netlist-verilog collar-check scan-flush reset-4state bist-netlist netlist-checks

netlist-checks: collar-check scan-flush reset-4state bist-netlist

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

SCAN_DIR = $(NETLIST_BUILD)/scan

scan-flush: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/netlist_scan_chains.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --liberty $(NETLIST_LIBS) --chains $(SCAN_DIR)/scan_chains.svh \
	  --report $(SCAN_DIR)/chains.rpt
	$(PYTHON) scripts/netlist_harness.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --kind scan --harness $(SCAN_DIR)/harness.sv
	$(call netlist_sim,scan_flush_tb,$(SCAN_DIR),tests/netlist/scan_flush_tb.sv $(SCAN_DIR)/harness.sv \
	  $(NETLIST_SIM_FILES)) > $(SCAN_DIR)/sim.log 2>&1 || (tail -20 $(SCAN_DIR)/sim.log; exit 1)
	@grep -q 'scan_flush_tb: PASS' $(SCAN_DIR)/sim.log || (tail -20 $(SCAN_DIR)/sim.log; exit 1)
	@grep 'scan_flush_tb:' $(SCAN_DIR)/sim.log

# ---------------------------------------------------------------- four-state reset

RESET_DIR = $(NETLIST_BUILD)/reset

reset-4state: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	$(PYTHON) scripts/netlist_harness.py $(foreach file,$(NETLIST_FILES),--netlist $(file)) \
	  --top $(NETLIST_TOP) --kind reset --harness $(RESET_DIR)/harness.sv \
	  --include $(RESET_DIR)/reset_controls.svh
	$(call netlist_sim,reset_tb,$(RESET_DIR),tests/netlist/reset_tb.sv $(RESET_DIR)/harness.sv \
	  $(NETLIST_SIM_FILES)) > $(RESET_DIR)/sim.log 2>&1 || (tail -20 $(RESET_DIR)/sim.log; exit 1)
	@grep -q 'reset_tb: PASS' $(RESET_DIR)/sim.log || (tail -20 $(RESET_DIR)/sim.log; exit 1)
	@grep 'reset_tb:' $(RESET_DIR)/sim.log

# ---------------------------------------------------------------- memory BIST

# One clean run and one stored-bit fault in each kind of memory, plus a stuck mask bit. The
# bench names its slice u_slice0, the name the models look for.
BIST_DIR    = $(NETLIST_BUILD)/bist
BIST_FAULTS ?= clean +mem_fault=0,u_pool1,200,63 +mem_fault=0,u_link2,17,5 +mem_fault=0,u_qstate1,127,0 \
               +mem_fault=0,u_remain,63,40 +mem_fault=0,u_counts,9,33 +mem_mask_fault=0,u_qstate0,6

bist-netlist: $(NETLIST_INPUTS) $(NETLIST_CELLS)/models.f
	rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@failed=0; \
	for fault in $(BIST_FAULTS); do \
	  log=$(BIST_DIR)/$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  plusarg=$$fault; [ $$fault = clean ] && plusarg=; \
	  if $(call netlist_sim,bist_tb,$(BIST_DIR),tests/netlist/bist_tb.sv $(NETLIST_SIM_FILES) $$plusarg) \
	       > $$log 2>&1 && grep -q 'bist_tb: PASS' $$log; then \
	    echo "PASS $$fault: $$(grep -h 'failed, first' $$log | sed 's/bist_tb: //' | tr '\n' ' ' | grep . || echo no memory failed)"; \
	  else \
	    echo "FAIL $$fault (see $$log)"; grep 'bist_tb:' $$log || tail -5 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
