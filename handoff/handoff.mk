# Hand-off views of both levels for chip integration and test

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_DAMAGED_ROOT ?= $(BUILD)/handoff_damaged
HANDOFF_MODES = func bist shift capture
HANDOFF_CORNERS = SS TT FF

# The parasitics and the routed netlists are those that the sign-off runs read. The kit has
# one set of extraction rules, so the three corners' files hold the same extraction.
HANDOFF_SLICE_RUN ?= $(FLAT_SLICE_SIGNOFF)
HANDOFF_TOP_RUN   ?= $(FLAT_TOP_SIGNOFF)

# the scan patterns of the routed top and their coverage
HANDOFF_ATPG ?= $(ATPG_RUN)

# the routed levels handed off
HANDOFF_SLICE_VIEWS ?= $(SLICE_VIEWS)
HANDOFF_SLICE_FINAL ?= $(SLICE_FINAL)
HANDOFF_TOP_FINAL   ?= $(TOP_FINAL)
HANDOFF_TOP_VIEWS   ?= $(TOP_VIEWS)

# The integration notes go with the views, with the specification and the interface that
# they refer to, and the pictures that those show.
HANDOFF_DOCS   = doc/integration.rst doc/interface.rst doc/spec.rst
HANDOFF_IMAGES = $(addprefix doc/,$(shell sed -n 's/^\.\. image:: *//p' $(HANDOFF_DOCS)))

.PHONY: handoff handoff-steps handoff-files handoff-sdc handoff-manifest

# The hand-off is of the released design, whose whole runs make signoff has made.
handoff: $(SLICE_VIEWS)/qm_slice.lef $(TOP_FINAL)/qm_top.gds $(TOP_VIEWS)/qm_top.lef
	$(MAKE) handoff-steps

# Each check of the hand-off is also run once on damaged inputs that it must refuse.
handoff-steps:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_DAMAGED_ROOT)
	$(MAKE) handoff-files
	$(MAKE) -j 6 handoff-sdc
	$(MAKE) pin-map
	$(MAKE) -j 7 handoff-read
	$(MAKE) handoff-manifest
	$(MAKE) handoff-sdc-damaged pin-map-damaged handoff-read-damaged

handoff-files:
	@for run in $(HANDOFF_SLICE_RUN) $(HANDOFF_TOP_RUN); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    test -s $$run/parasitics/$$corner.spef || { echo "handoff: $$run/parasitics/$$corner.spef is missing; run make signoff first"; exit 1; }; \
	  done; \
	  grep -q '"verdict": "PASS"' $$run/report.json || { echo "handoff: $$run did not end SIGNOFF PASS"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/slice $(HANDOFF)/top
	cp $(HANDOFF_SLICE_VIEWS)/qm_slice.lef $(HANDOFF_SLICE_VIEWS)/qm_slice_*.lib $(HANDOFF_SLICE_FINAL)/qm_slice.v \
	  $(HANDOFF_SLICE_FINAL)/qm_slice.gds \
	  $(HANDOFF)/slice
	cp $(HANDOFF_TOP_FINAL)/qm_top.gds $(HANDOFF_TOP_FINAL)/qm_top.def $(HANDOFF_TOP_FINAL)/qm_top.v \
	  $(HANDOFF_TOP_VIEWS)/qm_top.lef $(HANDOFF_TOP_VIEWS)/qm_top_*.lib \
	  $(HANDOFF)/top
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SLICE_RUN)/parasitics/$$corner.spef $(HANDOFF)/slice/qm_slice_$$corner.spef; \
	  cp $(HANDOFF_TOP_RUN)/parasitics/$$corner.spef $(HANDOFF)/top/qm_top_$$corner.spef; \
	done
	mkdir -p $(HANDOFF)/test
	for file in patterns.stil coverage.rpt faults_undetected.txt; do \
	  test -s $(HANDOFF_ATPG)/$$file || { echo "handoff: $(HANDOFF_ATPG)/$$file is missing; run make patterns first"; exit 1; }; \
	done
	cp $(HANDOFF_ATPG)/patterns.stil $(HANDOFF)/test/qm_top.stil
	cp $(HANDOFF_ATPG)/coverage.rpt $(HANDOFF)/test/qm_top_coverage.rpt
	cp $(HANDOFF_ATPG)/faults_undetected.txt $(HANDOFF)/test/qm_top_faults_undetected.txt
	mkdir -p $(HANDOFF)/doc/images
	cp $(HANDOFF_DOCS) $(HANDOFF)/doc
	cp $(HANDOFF_IMAGES) $(HANDOFF)/doc/images

# ---------------------------------------------------------------- constraints by mode

# Each mode's constraints are written as one file, with the register clock pin that the port
# budgets count from measured on the routed level. The project's files are timed at SS on the
# level as signed off, and the written one on the hand-off copies of netlist, parasitics and
# slice model. Both must give the same worst setup and hold slack, over all paths and over the
# paths from the inputs and to the outputs.
handoff_libs    = $(call flat_libs,SS) $(if $(filter qm_top,$(1)),$(HANDOFF_SLICE_VIEWS)/qm_slice_SS.lib)
handoff_netlist = $(if $(filter qm_top,$(1)),$(HANDOFF_TOP_FINAL)/qm_top.v,$(HANDOFF_SLICE_FINAL)/qm_slice.v)
handoff_run     = $(if $(filter qm_top,$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_SLICE_RUN))
handoff_folder  = $(if $(filter qm_top,$(1)),top,slice)

# $(call handoff_timing,LEVEL,SDC,OUT), on the routed level as the sign-off run read it
handoff_timing = LEVEL_TOP=$(1) LEVEL_LIBS="$(call handoff_libs,$(1))" LEVEL_NETLIST=$(call handoff_netlist,$(1)) \
                 LEVEL_SPEF=$(call handoff_run,$(1))/parasitics/SS.spef LEVEL_SDC=$(2) LEVEL_OUT=$(3) \
                 sta -no_splash -exit handoff/mode_timing.tcl > $(basename $(3)).log 2>&1 \
                 || { tail -5 $(basename $(3)).log; exit 1; }

# the same on the hand-off copies of netlist, parasitics and slice model
handoff_copies = $(call flat_libs,SS) $(if $(filter qm_top,$(1)),$(HANDOFF)/slice/qm_slice_SS.lib)
handoff_timing_copies = LEVEL_TOP=$(1) LEVEL_LIBS="$(call handoff_copies,$(1))" \
                 LEVEL_NETLIST=$(HANDOFF)/$(call handoff_folder,$(1))/$(1).v \
                 LEVEL_SPEF=$(HANDOFF)/$(call handoff_folder,$(1))/$(1)_SS.spef LEVEL_SDC=$(2) LEVEL_OUT=$(3) \
                 sta -no_splash -exit handoff/mode_timing.tcl > $(basename $(3)).log 2>&1 \
                 || { tail -5 $(basename $(3)).log; exit 1; }

define handoff_mode
$(HANDOFF)/$(call handoff_folder,$(1))/$(1)_$(2).sdc: $(filter $(FLAT_LIB)/%,$(call flat_libs,SS)) handoff/mode_sdc.py handoff/mode_timing.tcl
	@mkdir -p $(HANDOFF_WORK) $$(@D)
	$(call handoff_timing,$(1),constraints/$(call handoff_folder,$(1))/$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2)_project.txt)
	$(PYTHON) handoff/mode_sdc.py --sdc constraints/$(call handoff_folder,$(1))/$(2).sdc \
	  --references $(HANDOFF_WORK)/$(1)_$(2)_project.txt --title "$(1), mode $(2)" --out $(HANDOFF_WORK)/$(1)_$(2).sdc
	$(call handoff_timing_copies,$(1),$(HANDOFF_WORK)/$(1)_$(2).sdc,$(HANDOFF_WORK)/$(1)_$(2)_handoff.txt)
	@grep -v '^reference' $(HANDOFF_WORK)/$(1)_$(2)_project.txt > $(HANDOFF_WORK)/$(1)_$(2)_project_slack.txt
	@diff $(HANDOFF_WORK)/$(1)_$(2)_project_slack.txt $(HANDOFF_WORK)/$(1)_$(2)_handoff.txt \
	  || { echo "handoff: the written constraints of $(1) $(2) give other slack than the project's"; exit 1; }
	@test $$$$(wc -l < $(HANDOFF_WORK)/$(1)_$(2)_handoff.txt) -eq 6 || { echo "handoff: no slack for $(1) $(2)"; exit 1; }
	@echo "$(1) $(2) at SS, the same from both: $$$$(paste -sd, $(HANDOFF_WORK)/$(1)_$(2)_handoff.txt | sed 's/,/, /g') ps"
	cp $(HANDOFF_WORK)/$(1)_$(2).sdc $$@
endef
$(foreach level,qm_slice qm_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

handoff-sdc: $(foreach level,qm_slice qm_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(call handoff_folder,$(level))/$(level)_$(mode).sdc))

# The comparison must refuse a file whose port budgets count from another register: here the
# slice's func constraints are written with the enqueue ready flop's clock pin.
HANDOFF_DAMAGED = $(HANDOFF_DAMAGED_ROOT)/sdc
.PHONY: handoff-sdc-damaged
handoff-sdc-damaged: $(HANDOFF)/slice/qm_slice_func.sdc
	@rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED)
	sed 's|^reference clk_core .*|reference clk_core u_enqueue.enq_ready$$_SDFF_PP0_/CLK|' \
	  $(HANDOFF_WORK)/qm_slice_func_project.txt > $(HANDOFF_DAMAGED)/references.txt
	$(PYTHON) handoff/mode_sdc.py --sdc constraints/slice/func.sdc --references $(HANDOFF_DAMAGED)/references.txt \
	  --title "qm_slice, mode func, damaged" --out $(HANDOFF_DAMAGED)/qm_slice_func.sdc
	$(call handoff_timing,qm_slice,$(HANDOFF_DAMAGED)/qm_slice_func.sdc,$(HANDOFF_DAMAGED)/timing.txt)
	@if diff $(HANDOFF_WORK)/qm_slice_func_handoff.txt $(HANDOFF_DAMAGED)/timing.txt > $(HANDOFF_DAMAGED)/diff.txt; then \
	  echo "NOT CAUGHT: the damaged constraints give the same slack"; exit 1; \
	else \
	  echo "caught: $$(grep '^>' $(HANDOFF_DAMAGED)/diff.txt | paste -sd, | sed 's/,/, /g') against $$(grep '^<' $(HANDOFF_DAMAGED)/diff.txt | paste -sd, | sed 's/,/, /g')"; \
	fi

# ---------------------------------------------------------------- manifest

handoff-manifest:
	$(PYTHON) handoff/manifest.py --handoff $(HANDOFF) --slice-run $(HANDOFF_SLICE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	  --out $(HANDOFF)/MANIFEST.rst
	cat $(HANDOFF)/MANIFEST.rst

include handoff/pin_map.mk
include handoff/read_views.mk
