# Flat timing of qm_top with its eight slices, and the clock insertion and
# skew report across both levels

FLOW_HOME ?= /opt/orfs/flow
FLAT_THREADS ?= 4
include tools/flat_timing.mk

FLAT_BUILD ?= build/flat
FLAT_TOP ?= qm_top
FLAT_SLICES ?= $(addprefix u_slice,0 1 2 3 4 5 6 7)
FLAT_MODES ?= func bist shift capture
FLAT_CORNERS ?= SS FF
FLAT_CLOCK_MODE ?= func
FLAT_CLOCK_CORNERS ?= SS TT FF
FLAT_PATHS ?= 10

# The drivers that may carry no parasitics, by name and each with its reason; any other
# driver without them fails the run.
FLAT_UNANNOTATED ?= flow/flat/unannotated.txt

# limits of the specification, in ps
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT ?= 100

# Each level is read from its sign-off run where there is one, else from the
# flow's routed outputs.
FLAT_SLICE_SIGNOFF ?= build/signoff/qm_slice_full
FLAT_TOP_SIGNOFF ?= build/signoff/qm_top_full
FLAT_SLICE_NETLIST ?= $(firstword $(wildcard $(FLAT_SLICE_SIGNOFF)/layout/final.v) build/slice/final/qm_slice.v)
FLAT_TOP_NETLIST ?= $(firstword $(wildcard $(FLAT_TOP_SIGNOFF)/layout/final.v) build/top/final/qm_top.v)
FLAT_SLICE_SPEF ?= build/slice/final/qm_slice.spef
FLAT_TOP_SPEF ?= build/top/final/qm_top.spef
flat_slice_spef = $(firstword $(wildcard $(FLAT_SLICE_SIGNOFF)/parasitics/$(1).spef) $(FLAT_SLICE_SPEF))
flat_top_spef = $(firstword $(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef) $(FLAT_TOP_SPEF))

FLAT_SDC_DIR ?= constraints/top

# libraries of each corner
FLAT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_LIB = $(FLAT_BUILD)/lib
FLAT_VTS = R L SL
FLAT_SRAMS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
flat_libs = $(foreach vt,$(FLAT_VTS), \
              $(foreach family,AO OA SIMPLE,$(FLAT_NLDM)/asap7sc7p5t_$(family)_$(vt)VT_$(1)_nldm_211120.lib.gz) \
              $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              $(FLAT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
            $(foreach name,$(FLAT_SRAMS),$(FLAT_NLDM)/$(name).lib)

# OpenSTA passes no clock edge through a clock gate whose ENA or SE is held
# at 1, because of the condition on the gate's clock arc, and leaves the
# registers behind it unclocked. The run-time copies drop that condition.
$(FLAT_LIB)/%.lib: $(FLAT_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# one session for each mode and corner
FLAT_SESSIONS = $(sort $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))) \
                       $(foreach corner,$(FLAT_CLOCK_CORNERS),$(FLAT_CLOCK_MODE)_$(corner)))

# A session is redone when its input files change, and also when other
# files are named, which may be older than its last result.
.PHONY: flat-force

define flat_session
$(FLAT_BUILD)/$(1)_$(2)/inputs.txt: flat-force
	@mkdir -p $$(@D)
	@echo $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) $(call flat_slice_spef,$(2)) $(call flat_top_spef,$(2)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(FLAT_BUILD)/$(1)_$(2)/result.tsv: $(FLAT_BUILD)/$(1)_$(2)/inputs.txt $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) \
    $(call flat_slice_spef,$(2)) $(call flat_top_spef,$(2)) $(call flat_libs,$(2)) $(wildcard $(FLAT_SDC_DIR)/*.sdc) \
    flow/flat/session.tcl
	@rm -f $$@
	@mkdir -p $$(@D)
	FLAT_TOP=$(FLAT_TOP) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_SPEF=$(call flat_slice_spef,$(2)) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
	FLAT_SLICES="$(FLAT_SLICES)" FLAT_SDC=$(FLAT_SDC_DIR)/$(1).sdc FLAT_OUT=$$(@D) FLAT_PATHS=$(FLAT_PATHS) \
	  $(FLAT_TIMER) flow/flat/session.tcl > $$(@D)/session.log 2>&1 \
	  || { grep -E '^Error' $$(@D)/session.log || tail -5 $$(@D)/session.log; exit 1; }
	@tail -n 1 $$(@D)/session.log
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

.PHONY: flat-timing clock-report

# Each session takes FLAT_THREADS, so they run one at a time under make -j too.
.NOTPARALLEL: flat-timing clock-report

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/result.tsv) $(FLAT_UNANNOTATED)
	tclsh flow/flat/summary.tcl $(FLAT_BUILD) "$(FLAT_MODES)" "$(FLAT_CORNERS)" "$(FLAT_SESSIONS)" \
	  $(FLAT_UNANNOTATED) "$(FLAT_SLICES)"

clock-report: $(foreach corner,$(FLAT_CLOCK_CORNERS),$(FLAT_BUILD)/$(FLAT_CLOCK_MODE)_$(corner)/result.tsv)
	tclsh flow/flat/clock_report.tcl $(FLAT_BUILD) $(FLAT_CLOCK_MODE) "$(FLAT_CLOCK_CORNERS)" \
	  $(FLAT_INSERTION_LIMIT) $(FLAT_SKEW_LIMIT)

# The specification's grade on the same layouts: every mode timed again with the top's
# constraints copied and clk_core at 1204.7 ps (830.08 MHz) where it is the functional and
# BIST clock, in clocks.sdc alone; shift keeps its own 100 MHz. The copy must hold that
# period in clocks.sdc and every other file's own period unchanged, or the target stops.
FLAT_GRADE_PERIOD ?= 1204.7
FLAT_GRADE_BUILD ?= $(FLAT_BUILD)_830
# the files whose period line is replaced
FLAT_GRADE_FILES ?= clocks.sdc
.PHONY: flat-timing-830
flat-timing-830:
	rm -rf $(FLAT_GRADE_BUILD)/sdc && mkdir -p $(FLAT_GRADE_BUILD)/sdc
	for file in constraints/top/*.sdc; do \
	  name=$$(basename $$file); period='s|^set core_period .*|set core_period $(FLAT_GRADE_PERIOD)|'; \
	  case " $(FLAT_GRADE_FILES) " in *" $$name "*) ;; *) period='';; esac; \
	  sed -e "$$period" -e 's|constraints/top/|$(FLAT_GRADE_BUILD)/sdc/|' $$file > $(FLAT_GRADE_BUILD)/sdc/$$name; \
	done
	@grep -qx 'set core_period $(FLAT_GRADE_PERIOD)' $(FLAT_GRADE_BUILD)/sdc/clocks.sdc \
	  || { echo "flat-timing-830: the copied constraints do not set clk_core to $(FLAT_GRADE_PERIOD) ps"; exit 1; }
	@for file in constraints/top/*.sdc; do \
	  name=$$(basename $$file); [ $$name = clocks.sdc ] && continue; \
	  [ "$$(grep '^set core_period' $$file)" = "$$(grep '^set core_period' $(FLAT_GRADE_BUILD)/sdc/$$name)" ] \
	    || { echo "flat-timing-830: $$name must keep its own clk_core period"; exit 1; }; \
	done
	$(MAKE) FLAT_BUILD=$(FLAT_GRADE_BUILD) FLAT_SDC_DIR=$(FLAT_GRADE_BUILD)/sdc flat-timing

# A damaged copy of the top netlist, whose first chain crosses from clk_core to clk_reg
# without its lockup latch (the latch made a buffer), timed in shift mode at each corner.
# The target fails unless each session finds a hold violation that ends at a scan input.
FLAT_DAMAGED ?= $(FLAT_BUILD)_lockup_damaged

# $(call flat_damaged_session,CORNER)
define flat_damaged_session
	@mkdir -p $(FLAT_DAMAGED)/shift_$(1)
	@FLAT_TOP=$(FLAT_TOP) FLAT_MODE=shift FLAT_CORNER=$(1) FLAT_SLICES="$(FLAT_SLICES)" FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_LIBS="$(call flat_libs,$(1))" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_NETLIST=$(FLAT_DAMAGED)/$(notdir $(FLAT_TOP_NETLIST)) \
	FLAT_SLICE_SPEF=$(call flat_slice_spef,$(1)) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	FLAT_SDC=$(FLAT_SDC_DIR)/shift.sdc FLAT_OUT=$(FLAT_DAMAGED)/shift_$(1) \
	  $(FLAT_TIMER) flow/flat/session.tcl > $(FLAT_DAMAGED)/shift_$(1)/session.log 2>&1 \
	  || { echo "flat lockup damaged: the $(1) session did not run (see $(FLAT_DAMAGED)/shift_$(1)/session.log)"; exit 1; }
	@caught=$$(awk -F'\t' '$$1 == "min" && $$3 < 0 && $$5 ~ /\/SI$$/ { print "hold", $$3, "ps from", $$4, "to", $$5 }' \
	  $(FLAT_DAMAGED)/shift_$(1)/crossings.tsv); \
	if [ -n "$$caught" ]; then echo "caught at $(1): $$caught"; \
	else echo "NOT CAUGHT at $(1): no hold violation at a scan input (see $(FLAT_DAMAGED)/shift_$(1)/hold.rpt)"; exit 1; fi

endef

.PHONY: flat-lockup-damaged
flat-lockup-damaged: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) flow/flat/session.tcl scripts/lockup_bypass.py \
    $(foreach corner,$(FLAT_CORNERS),$(call flat_libs,$(corner)) $(call flat_slice_spef,$(corner)) $(call flat_top_spef,$(corner))) \
    $(FLAT_SDC_DIR)/shift.sdc
	@rm -rf $(FLAT_DAMAGED) && mkdir -p $(FLAT_DAMAGED)
	cd scripts && $(PYTHON) lockup_bypass.py --top-netlist $(abspath $(FLAT_TOP_NETLIST)) \
	  --out $(abspath $(FLAT_DAMAGED))/$(notdir $(FLAT_TOP_NETLIST))
	$(foreach corner,$(FLAT_CORNERS),$(call flat_damaged_session,$(corner)))

# A damaged copy of the top's SPEF at FF with one more net's parasitics taken out, timed in
# func mode. The target fails unless the summary refuses it for that net's driver.
FLAT_SPEF_DAMAGED ?= $(FLAT_BUILD)_parasitics_damaged

.PHONY: flat-parasitics-damaged
flat-parasitics-damaged: $(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST) flow/flat/session.tcl flow/flat/summary.tcl \
    scripts/spef_drop_net.py $(FLAT_UNANNOTATED) $(call flat_libs,FF) $(call flat_slice_spef,FF) $(call flat_top_spef,FF)
	@rm -rf $(FLAT_SPEF_DAMAGED) && mkdir -p $(FLAT_SPEF_DAMAGED)/func_FF
	@net=$$($(PYTHON) scripts/spef_drop_net.py $(call flat_top_spef,FF) --out $(FLAT_SPEF_DAMAGED)/top_FF.spef) \
	  && echo "parasitics of net $$net taken out of $(call flat_top_spef,FF)"
	@FLAT_TOP=$(FLAT_TOP) FLAT_MODE=func FLAT_CORNER=FF FLAT_SLICES="$(FLAT_SLICES)" FLAT_PATHS=$(FLAT_PATHS) \
	FLAT_LIBS="$(call flat_libs,FF)" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_SPEF=$(call flat_slice_spef,FF) FLAT_TOP_SPEF=$(FLAT_SPEF_DAMAGED)/top_FF.spef \
	FLAT_SDC=$(FLAT_SDC_DIR)/func.sdc FLAT_OUT=$(FLAT_SPEF_DAMAGED)/func_FF \
	  $(FLAT_TIMER) flow/flat/session.tcl > $(FLAT_SPEF_DAMAGED)/func_FF/session.log 2>&1 \
	  || { echo "flat parasitics damaged: the session did not run (see $(FLAT_SPEF_DAMAGED)/func_FF/session.log)"; exit 1; }
	@if tclsh flow/flat/summary.tcl $(FLAT_SPEF_DAMAGED) func FF func_FF $(FLAT_UNANNOTATED) "$(FLAT_SLICES)" \
	    > $(FLAT_SPEF_DAMAGED)/summary.log 2>&1; then \
	  echo "NOT CAUGHT: the summary passed (see $(FLAT_SPEF_DAMAGED)/summary.log)"; exit 1; \
	elif grep -q 'lacks parasitics and is not listed' $(FLAT_SPEF_DAMAGED)/summary.log; then \
	  echo "caught: $$(grep -m 1 'lacks parasitics and is not listed' $(FLAT_SPEF_DAMAGED)/summary.log)"; \
	else \
	  echo "FAILED OTHERWISE (see $(FLAT_SPEF_DAMAGED)/summary.log)"; exit 1; \
	fi
