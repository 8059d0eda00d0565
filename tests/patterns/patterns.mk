# Scan pattern simulation of the routed top, included after tests/netlist/netlist.mk

PATTERN_STIL    ?= build/atpg/run/patterns.stil
PATTERN_FAULTS  ?= build/atpg/run/faults_full.txt
PATTERN_CHAINS  ?= build/atpg/chains.json
PATTERN_TOP_V   ?= build/top/final/qm_top.v
PATTERN_SLICE_V ?= build/slice/final/qm_slice.v
PATTERN_BUILD   ?= build/patterns

# PATTERN_SELECT is all, sample:N (N from the start, the middle and the end) or a list such
# as 0-63,500,1000-. The selection is split into PATTERN_JOBS simulations that run side by
# side with PATTERN_THREADS threads each.
PATTERN_SELECT  ?= all
PATTERN_JOBS    ?= 6
PATTERN_THREADS ?= 2

PATTERN_MEMORIES = $(foreach name,$(NETLIST_SRAMS),model/x/$(name).sv)
PATTERN_NETLISTS = --netlist $(PATTERN_TOP_V) --netlist $(PATTERN_SLICE_V)
PATTERN_INPUTS   = $(PATTERN_STIL) $(PATTERN_CHAINS) $(PATTERN_TOP_V) $(PATTERN_SLICE_V) $(NETLIST_CELLS)/models.f

# $(call pattern_run,FOLDER WITH THE HARNESS,NETLISTS,PLUSARGS)
pattern_run = $(call netlist_timed,pattern_tb,$(1),tests/patterns/pattern_tb.sv $(1)/pattern_harness.sv $(2) \
                -f $(NETLIST_CELLS)/models.f $(PATTERN_MEMORIES) $(3))

.PHONY: pattern-sim pattern-sim-damaged pattern-agree pattern-runs agree-runs

pattern-sim pattern-sim-damaged pattern-agree pattern-runs agree-runs: NETLIST_SIM_THREADS = $(PATTERN_THREADS)

# ---------------------------------------------------------------- all patterns or a sample

PATTERN_SIM = $(PATTERN_BUILD)/sim

pattern-sim: $(PATTERN_INPUTS)
	rm -rf $(PATTERN_SIM) && mkdir -p $(PATTERN_SIM)
	$(PYTHON) tests/patterns/stil_vectors.py --stil $(PATTERN_STIL) --chains $(PATTERN_CHAINS) $(PATTERN_NETLISTS) \
	  --harness $(PATTERN_SIM)/pattern_harness.sv --patterns '$(PATTERN_SELECT)' --jobs $(PATTERN_JOBS) \
	  --out $(PATTERN_SIM)/vectors
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(PATTERN_JOBS) pattern-runs \
	  PATTERN_RUNS="$$(cd $(PATTERN_SIM) && ls vectors.* | sed 's/vectors\.//')" > $(PATTERN_SIM)/runs.log 2>&1; \
	$(PYTHON) tests/patterns/pattern_summary.py --seconds $$(( $$(date +%s) - start )) \
	  --select '$(PATTERN_SELECT)' $(PATTERN_SIM)/run_*.log

pattern-runs: $(foreach run,$(PATTERN_RUNS),$(PATTERN_SIM)/run_$(run).log)

$(PATTERN_SIM)/run_%.log: $(PATTERN_SIM)/vectors.%
	-$(call pattern_run,$(PATTERN_SIM),$(PATTERN_TOP_V) $(PATTERN_SLICE_V),+vectors=$<) > $@ 2>&1

# ---------------------------------------------------------------- damaged pattern files

# Two copies of the patterns, each simulated on its damaged pattern alone: an X strobe of a
# flop fed by memory read data made H, which must fail against X, and one known strobe
# inverted, which must fail as a mismatch. Each must fail there and nowhere else.
PATTERN_DAMAGED = $(PATTERN_BUILD)/damaged

# $(call pattern_refused,CASE,TEXT OF THE FAIL LINE)
pattern_refused = $(PYTHON) tests/patterns/stil_vectors.py --stil $(PATTERN_DAMAGED)/$(1).stil \
                    --patterns $$(cut -d ' ' -f 1 $(PATTERN_DAMAGED)/$(1).args) --out $(PATTERN_DAMAGED)/$(1).vectors \
                    > $(PATTERN_DAMAGED)/$(1).log 2>&1 || { echo "FAILED OTHERWISE $(1): not read"; exit 1; }; \
                  $(call pattern_run,$(PATTERN_DAMAGED),$(PATTERN_TOP_V) $(PATTERN_SLICE_V), \
                    +vectors=$(PATTERN_DAMAGED)/$(1).vectors $$(cut -d ' ' -f 2- $(PATTERN_DAMAGED)/$(1).args)) \
                    >> $(PATTERN_DAMAGED)/$(1).log 2>&1; \
                  if grep -q 'pattern_tb: PASS' $(PATTERN_DAMAGED)/$(1).log; then \
                    echo "NOT CAUGHT $(1): passed"; exit 1; \
                  elif grep -q 'pattern_tb: FAIL, $(2), 0 load errors, 0 capture rule errors' $(PATTERN_DAMAGED)/$(1).log \
                       && grep -q 'pattern_tb: WATCHED.*miscompares' $(PATTERN_DAMAGED)/$(1).log; then \
                    echo "caught $(1): $$(grep -m 1 'pattern_tb: WATCHED' $(PATTERN_DAMAGED)/$(1).log | cut -c 13-)"; \
                  else \
                    echo "FAILED OTHERWISE $(1) (see $(PATTERN_DAMAGED)/$(1).log)"; \
                    grep -m 3 'pattern_tb: \(FAIL\|MISCOMPARE\|RULE\|LOAD\)' $(PATTERN_DAMAGED)/$(1).log; exit 1; \
                  fi

# A capture that pulses both clocks must fail the capture rule, whatever else it breaks.
pattern_rule_refused = $(PYTHON) tests/patterns/stil_vectors.py --stil $(PATTERN_DAMAGED)/$(1).stil \
                         --patterns $$(cut -d ' ' -f 1 $(PATTERN_DAMAGED)/$(1).args) --out $(PATTERN_DAMAGED)/$(1).vectors \
                         > $(PATTERN_DAMAGED)/$(1).log 2>&1 || { echo "FAILED OTHERWISE $(1): not read"; exit 1; }; \
                       $(call pattern_run,$(PATTERN_DAMAGED),$(PATTERN_TOP_V) $(PATTERN_SLICE_V), \
                         +vectors=$(PATTERN_DAMAGED)/$(1).vectors) >> $(PATTERN_DAMAGED)/$(1).log 2>&1; \
                       if grep -q 'pattern_tb: PASS' $(PATTERN_DAMAGED)/$(1).log; then \
                         echo "NOT CAUGHT $(1): passed"; exit 1; \
                       elif grep -q 'pattern_tb: RULE' $(PATTERN_DAMAGED)/$(1).log \
                            && grep -q 'pattern_tb: FAIL, .*, [1-9][0-9]* capture rule errors' $(PATTERN_DAMAGED)/$(1).log; then \
                         echo "caught $(1): $$(grep -m 1 'pattern_tb: RULE' $(PATTERN_DAMAGED)/$(1).log | cut -c 13-)"; \
                       else \
                         echo "FAILED OTHERWISE $(1) (see $(PATTERN_DAMAGED)/$(1).log)"; exit 1; \
                       fi

pattern-sim-damaged: $(PATTERN_INPUTS)
	rm -rf $(PATTERN_DAMAGED) && mkdir -p $(PATTERN_DAMAGED)
	$(PYTHON) tests/patterns/damage_stil.py --stil $(PATTERN_STIL) $(PATTERN_NETLISTS) --out $(PATTERN_DAMAGED)
	$(PYTHON) tests/patterns/stil_vectors.py --stil $(PATTERN_STIL) --chains $(PATTERN_CHAINS) $(PATTERN_NETLISTS) \
	  --harness $(PATTERN_DAMAGED)/pattern_harness.sv --patterns 0
	@$(call pattern_refused,memory_unmasked,1 miscompares (1 against x) in 1 of 1 patterns)
	@$(call pattern_refused,inverted,1 miscompares (0 against x) in 1 of 1 patterns)
	@$(call pattern_rule_refused,both_clocks)

# ---------------------------------------------------------------- agreement with the fault list

# Faults drawn from the generator's list with a fixed seed, each planted in its own copy of the
# netlists. A detected fault must fail the pattern that the list names, at the strobe it names;
# a possibly detected one must give X or a mismatch there; an undetected one must pass
# AGREE_SELECT.
PATTERN_AGREE  = $(PATTERN_BUILD)/agree
AGREE_SEED    ?= 1
AGREE_DT      ?= 24
AGREE_UD      ?= 12
AGREE_PT      ?= 4
AGREE_SELECT  ?= sample:128

pattern-agree: $(PATTERN_INPUTS) $(PATTERN_FAULTS)
	rm -rf $(PATTERN_AGREE) && mkdir -p $(PATTERN_AGREE)
	$(PYTHON) tests/patterns/fault_agree.py plant --faults $(PATTERN_FAULTS) --seed $(AGREE_SEED) \
	  --detected $(AGREE_DT) --undetected $(AGREE_UD) --possible $(AGREE_PT) --select '$(AGREE_SELECT)' \
	  $(PATTERN_NETLISTS) --liberty $(NETLIST_LIBS) --out $(PATTERN_AGREE)
	$(PYTHON) tests/patterns/stil_vectors.py --stil $(PATTERN_STIL) --chains $(PATTERN_CHAINS) $(PATTERN_NETLISTS) \
	  --harness $(PATTERN_AGREE)/pattern_harness.sv $$(cat $(PATTERN_AGREE)/vectors.args)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(PATTERN_JOBS) agree-runs \
	  AGREE_RUNS="$$(cut -f 1 $(PATTERN_AGREE)/faults.tsv | tail -n +2)" > $(PATTERN_AGREE)/runs.log 2>&1; \
	$(PYTHON) tests/patterns/fault_agree.py report --out $(PATTERN_AGREE) --seconds $$(( $$(date +%s) - start ))

agree-runs: $(foreach run,$(AGREE_RUNS),$(PATTERN_AGREE)/$(run)/sim.log)

$(PATTERN_AGREE)/%/sim.log: $(PATTERN_AGREE)/%/sim.f
	-$(call pattern_run,$(PATTERN_AGREE),-f $<,) > $@ 2>&1
