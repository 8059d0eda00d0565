# Reading every hand-off view once, as a chip integrator would

HANDOFF ?= build/handoff
HANDOFF_READ ?= $(HANDOFF)/read
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_READ_CORNERS = SS TT FF

# clocks of each macro, periods in ps
HANDOFF_READ_TOP_CLOCKS = clk_core 1137.7 clk_reg 5000
HANDOFF_READ_SLICE_CLOCKS = clk_core 1137.7

# The top's functional views hold the test inputs by case analysis, so they have no checks.
HANDOFF_READ_TOP_UNTIMED = bist_mode scan_mode scan_en
# The slice's registers store reg_wdata[20:0] only, so the upper bits reach no flop.
HANDOFF_READ_SLICE_UNTIMED = $(foreach bit,21 22 23 24 25 26 27 28 29 30 31,reg_wdata[$(bit)])

# kit Liberty files of a corner, as the platform lists them for the three threshold voltages
handoff_read_kit_corner = $(word 2,$(subst :, ,$(filter $(1):%,SS:WC TT:TC FF:BC)))
handoff_read_kit_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/platforms/asap7/config.mk \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ASAP7_USE_VT="RVT LVT SLVT" \
	--eval 'kit-libs: ; @echo $$($(call handoff_read_kit_corner,$(1))_NLDM_LIB_FILES)' kit-libs)

# one macro at one corner in a timer session of its own:
# macro, corner, LEF, Liberty, wrapper, clocks, untimed inputs, output stem
handoff_read_timer = kit_libs="$(call handoff_read_kit_libs,$(2))"; \
	test -n "$$kit_libs" || { echo "handoff-read: no kit Liberty files for $(2) in $(FLOW_HOME)/platforms/asap7"; exit 1; }; \
	MACRO=$(1) CORNER=$(2) MACRO_LEF=$(3) MACRO_LIB=$(4) WRAPPER=$(5) CLOCKS="$(6)" UNTIMED_INPUTS="$(7)" \
	KIT_LIBS="$$kit_libs" FLOW_HOME=$(FLOW_HOME) REPORT=$(8).rpt SUMMARY=$(8).summary \
	/usr/bin/time -f %e -o $(8).seconds openroad -exit -no_splash handoff/read_views.tcl > $(8).log 2>&1

HANDOFF_READ_SCRIPTS = handoff/read_views.tcl handoff/read_views.mk

.PHONY: handoff-read handoff-read-damaged

handoff-read: $(HANDOFF_READ)/summary.txt
	@cat $<
	@echo "runtimes, s:"
	@for step in $(HANDOFF_READ)/*.seconds; do \
	  printf '  %-24s %s\n' "$$(basename $$step .seconds)" "$$(tail -1 $$step)"; \
	done | tee $(HANDOFF_READ)/runtimes.txt

# wrappers
$(HANDOFF_READ)/%_wrapper.v: $(HANDOFF)/top/%.lef handoff/wrapper.py
	mkdir -p $(@D)
	/usr/bin/time -f %e -o $(HANDOFF_READ)/$*_wrapper.seconds python3 handoff/wrapper.py $< $* $@

$(HANDOFF_READ)/%_wrapper.v: $(HANDOFF)/slice/%.lef handoff/wrapper.py
	mkdir -p $(@D)
	/usr/bin/time -f %e -o $(HANDOFF_READ)/$*_wrapper.seconds python3 handoff/wrapper.py $< $* $@

# timing models and abstracts, each corner in a session of its own
$(HANDOFF_READ)/qm_top_%.summary: $(HANDOFF)/top/qm_top_%.lib $(HANDOFF)/top/qm_top.lef \
	$(HANDOFF_READ)/qm_top_wrapper.v $(HANDOFF_READ_SCRIPTS)
	rm -f $@
	$(call handoff_read_timer,qm_top,$*,$(HANDOFF)/top/qm_top.lef,$<,$(HANDOFF_READ)/qm_top_wrapper.v,$(HANDOFF_READ_TOP_CLOCKS),$(HANDOFF_READ_TOP_UNTIMED),$(HANDOFF_READ)/qm_top_$*) \
	|| { grep -E '^(FAIL|Error)' $(HANDOFF_READ)/qm_top_$*.log; echo "handoff-read: qm_top at $* failed, see $(HANDOFF_READ)/qm_top_$*.log"; exit 1; }

$(HANDOFF_READ)/qm_slice_%.summary: $(HANDOFF)/slice/qm_slice_%.lib $(HANDOFF)/slice/qm_slice.lef \
	$(HANDOFF_READ)/qm_slice_wrapper.v $(HANDOFF_READ_SCRIPTS)
	rm -f $@
	$(call handoff_read_timer,qm_slice,$*,$(HANDOFF)/slice/qm_slice.lef,$<,$(HANDOFF_READ)/qm_slice_wrapper.v,$(HANDOFF_READ_SLICE_CLOCKS),$(HANDOFF_READ_SLICE_UNTIMED),$(HANDOFF_READ)/qm_slice_$*) \
	|| { grep -E '^(FAIL|Error)' $(HANDOFF_READ)/qm_slice_$*.log; echo "handoff-read: qm_slice at $* failed, see $(HANDOFF_READ)/qm_slice_$*.log"; exit 1; }

# GDS cell trees
$(HANDOFF_READ)/gds.summary: $(HANDOFF)/top/qm_top.gds $(HANDOFF)/slice/qm_slice.gds \
	$(HANDOFF)/top/qm_top.lef $(HANDOFF)/slice/qm_slice.lef handoff/gds_tree.py
	mkdir -p $(@D)
	rm -f $@
	/usr/bin/time -f %e -o $(HANDOFF_READ)/gds.seconds $(or $(PYTHON_EXE),python3) handoff/gds_tree.py \
	  $(HANDOFF)/top/qm_top.gds $(HANDOFF)/slice/qm_slice.gds $(HANDOFF)/top/qm_top.lef $(HANDOFF)/slice/qm_slice.lef \
	  $(HANDOFF_READ)/gds.rpt $@ > $(HANDOFF_READ)/gds.log 2>&1 \
	|| { grep -E '^(FAIL|Traceback)|Error' $(HANDOFF_READ)/gds.log; echo "handoff-read: GDS failed, see $(HANDOFF_READ)/gds.log"; exit 1; }

# summary, with the views that other steps of the hand-off read
HANDOFF_READ_ELSEWHERE = \
  "top/qm_top.def" "read by the pin map (make pin-map)" \
  "top/qm_top.v" "read by the pin map, and timed with each top SDC at SS (make handoff-sdc)" \
  "top/qm_top_SS.spef" "read with each top SDC at SS (make handoff-sdc)" \
  "top/qm_top_*.sdc" "each timed on the hand-off netlist at SS, same slack as the project's (make handoff-sdc)" \
  "slice/qm_slice.v" "read by the pin map, and timed with each slice SDC at SS (make handoff-sdc)" \
  "slice/qm_slice_SS.spef" "read with each slice SDC at SS (make handoff-sdc)" \
  "slice/qm_slice_*.sdc" "each timed on the hand-off netlist at SS, same slack as the project's (make handoff-sdc)"

$(HANDOFF_READ)/summary.txt: $(foreach corner,$(HANDOFF_READ_CORNERS),$(HANDOFF_READ)/qm_top_$(corner).summary) \
	$(foreach corner,$(HANDOFF_READ_CORNERS),$(HANDOFF_READ)/qm_slice_$(corner).summary) $(HANDOFF_READ)/gds.summary
	{ cat $^; \
	  printf '%-22s %s\n' $(HANDOFF_READ_ELSEWHERE); \
	  for level in top/qm_top slice/qm_slice; do \
	    for corner in TT FF; do \
	      if cmp -s $(HANDOFF)/$${level}_SS.spef $(HANDOFF)/$${level}_$$corner.spef; then \
	        printf '%-22s %s\n' $${level}_$$corner.spef "not read; the same bytes as the SS file"; \
	      else \
	        printf '%-22s %s\n' $${level}_$$corner.spef "not read"; \
	      fi; \
	    done; \
	  done; \
	} > $@

# damaged copies: the top's SS model without one output's arcs, its abstract without one pin, and
# its GDS without one slice
HANDOFF_READ_DAMAGED = $(HANDOFF_DAMAGED_ROOT)/read

handoff-read-damaged:
	mkdir -p $(HANDOFF_READ_DAMAGED)
	@for case in liberty-arc lef-pin; do \
	  lib=$(HANDOFF)/top/qm_top_SS.lib; lef=$(HANDOFF)/top/qm_top.lef; \
	  if [ $$case = liberty-arc ]; then lib=$(HANDOFF_READ_DAMAGED)/qm_top_SS.lib; pin=$$(python3 handoff/damage.py $$case $(HANDOFF)/top/qm_top_SS.lib $$lib); \
	  else lef=$(HANDOFF_READ_DAMAGED)/qm_top.lef; pin=$$(python3 handoff/damage.py $$case $(HANDOFF)/top/qm_top.lef $$lef); fi \
	  || { echo "handoff-read-damaged: no damaged copy for $$case"; exit 1; }; \
	  python3 handoff/wrapper.py $$lef qm_top $(HANDOFF_READ_DAMAGED)/qm_top_wrapper_$$case.v > /dev/null || exit 1; \
	  $(call handoff_read_timer,qm_top,SS,$$lef,$$lib,$(HANDOFF_READ_DAMAGED)/qm_top_wrapper_$$case.v,$(HANDOFF_READ_TOP_CLOCKS),$(HANDOFF_READ_TOP_UNTIMED),$(HANDOFF_READ_DAMAGED)/$$case); \
	  status=$$?; message=$$(grep '^FAIL' $(HANDOFF_READ_DAMAGED)/$$case.log | grep -F -m1 -- "$$pin"); \
	  if [ $$status -ne 0 ] && [ -n "$$message" ]; then echo "caught $$case: $$message"; \
	  else echo "not caught $$case: pin $$pin, exit $$status, see $(HANDOFF_READ_DAMAGED)/$$case.log"; exit 1; fi; \
	done
	@slice=$$($(or $(PYTHON_EXE),python3) handoff/damage.py gds-slice $(HANDOFF)/top/qm_top.gds $(HANDOFF_READ_DAMAGED)/qm_top.gds) \
	  || { echo "handoff-read-damaged: no damaged copy for gds-slice"; exit 1; }; \
	$(or $(PYTHON_EXE),python3) handoff/gds_tree.py $(HANDOFF_READ_DAMAGED)/qm_top.gds $(HANDOFF)/slice/qm_slice.gds \
	  $(HANDOFF)/top/qm_top.lef $(HANDOFF)/slice/qm_slice.lef $(HANDOFF_READ_DAMAGED)/gds.rpt $(HANDOFF_READ_DAMAGED)/gds.summary \
	  > $(HANDOFF_READ_DAMAGED)/gds-slice.log 2>&1; status=$$?; \
	message=$$(grep -m1 '^FAIL  qm_top holds 7 qm_slice' $(HANDOFF_READ_DAMAGED)/gds-slice.log); \
	if [ $$status -ne 0 ] && [ -n "$$message" ]; then echo "caught gds-slice ($$slice removed): $$message"; \
	else echo "not caught gds-slice: $$slice removed, exit $$status, see $(HANDOFF_READ_DAMAGED)/gds-slice.log"; exit 1; fi
