# The flow's ECO step: a functional change made in metal alone, on the spare cells of the
# base layers, from a change list and patches named on make's command line (eco/README.rst):
#
#   make eco-release ECO_CHANGES=eco/NAME/slice_changes.txt \
#                    ECO_PATCHES="eco/NAME/rtl.patch eco/NAME/bench.patch"
#
# The patches are applied to copies of rtl/ and tb/ under build/eco/src. The ECO's sign-off
# configurations and design files are written from the base's by scripts/eco_config.py, under
# build/eco/signoff. Nothing here runs in make signoff, make handoff or CI, which judge the base.

ECO_CHANGES ?=
ECO_PATCHES ?=
# input ports that the change starts to read, taken off the slice's unread-input list
ECO_READS   ?=

ECO_BUILD   = $(BUILD)/eco
ECO_SRC     = $(ECO_BUILD)/src
ECO_APPLIED = $(ECO_SRC)/applied
ECO_CONFIGS = $(ECO_BUILD)/signoff
ECO_SLICE_TOML = $(ECO_CONFIGS)/qm_slice_eco.toml
ECO_TOP_TOML   = $(ECO_CONFIGS)/qm_top_eco.toml

ECO_TARGETS = eco-src eco-configs eco-rtl-top eco-rtl-slice eco-synth-slice eco-slice views-slice-eco \
              signoff-slice-eco eco-top signoff-top-eco eco-xor picture-spares eco-release eco-handoff

# An ECO target without a change list or patches stops here, rather than judging the base.
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_CHANGES)),)
$(error the ECO needs its change list: ECO_CHANGES=eco/NAME/slice_changes.txt (eco/README.rst))
endif
ifeq ($(strip $(ECO_PATCHES)),)
$(error the ECO needs its patches: ECO_PATCHES="eco/NAME/rtl.patch eco/NAME/bench.patch" (eco/README.rst))
endif
$(foreach file,$(ECO_CHANGES) $(ECO_PATCHES),$(if $(wildcard $(file)),,$(error the ECO's file $(file) is missing)))
endif

# The names of the change list, the patches and the read ports, kept in a file whose content
# changes only when they do, so that naming other patches makes the copy again.
ECO_NAMES = $(ECO_BUILD)/names
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ECO_NAMES_NOW := $(shell mkdir -p $(ECO_BUILD) && echo '$(ECO_CHANGES) | $(ECO_PATCHES) | $(ECO_READS)' > $(ECO_NAMES).new \
                   && (cmp -s $(ECO_NAMES).new $(ECO_NAMES) || cp $(ECO_NAMES).new $(ECO_NAMES)))
endif

# the slice's RTL files, patched, in the order of the base synthesis
ECO_SLICE_RTL     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))
ECO_SLICE_SYNTH   = $(ECO_BUILD)/slice/synth
ECO_SLICE_NETLIST = $(ECO_SLICE_SYNTH)/qm_slice.v

.PHONY: $(ECO_TARGETS) eco-xor-damaged

eco-src: $(ECO_APPLIED)

# A fresh copy, patched again only when a patch, a source or the names have changed. A patch
# that does not apply exactly (no fuzz), or was applied already, stops the build.
$(ECO_APPLIED): $(ECO_PATCHES) $(ECO_NAMES) $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch_file in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	touch $@

# the ECO's sign-off configurations and design files, from the base's
eco-configs: $(ECO_SLICE_TOML)

$(ECO_SLICE_TOML): scripts/eco_config.py signoff/qm_slice.toml signoff/qm_top.toml designs/qm_slice.json design.json $(ECO_NAMES)
	python3 scripts/eco_config.py --out $(ECO_CONFIGS) $(if $(strip $(ECO_READS)),--reads $(foreach port,$(ECO_READS),'$(port)'))

$(ECO_TOP_TOML): $(ECO_SLICE_TOML)

# RTL-level sign-off of the patched RTL and bench at both levels
eco-rtl-top: $(ECO_APPLIED) $(ECO_TOP_TOML)
	signoff run $(ECO_TOP_TOML) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_rtl_top

eco-rtl-slice: $(ECO_APPLIED) $(ECO_SLICE_TOML)
	signoff run $(ECO_SLICE_TOML) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco_rtl_slice

# The patched slice synthesized with the base's settings (the recipe of tools/flow.mk), for
# the layout's ECO and the sign-off's files.synth
eco-synth-slice: $(ECO_SLICE_NETLIST)

$(ECO_SLICE_NETLIST): $(ECO_APPLIED) $(SLICE_SDC) tools/synth.tcl
	$(call slice_synthesis,$(ECO_SLICE_SYNTH),$(ECO_SLICE_RTL))

# ---------------------------------------------------------------- the slice

eco-slice: $(ECO_SLICE_FINAL)/qm_slice.def $(ECO_SLICE_FINAL)/qm_slice.gds

views-slice-eco: $(ECO_SLICE_VIEWS)/qm_slice.lef

signoff-slice-eco: $(ECO_SLICE_FINAL)/qm_slice.def $(ECO_SLICE_FINAL)/qm_slice.gds $(ECO_SLICE_NETLIST) $(ECO_SLICE_TOML)
	signoff run $(ECO_SLICE_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qm_slice_eco_full

# ---------------------------------------------------------------- the top

# The top of an ECO'd slice keeps the base top's layout, netlist and wiring, with the ECO'd
# slice's views and GDS, in a layout variant of its own whose final report and GDS are the
# flow's.
ECO_TOP_BUILD   = $(ECO_BUILD)/top
ECO_TOP_FINAL   = $(ECO_TOP_BUILD)/final
ECO_TOP_VIEWS   = $(ECO_TOP_BUILD)/views
ECO_TOP_RESULTS = $(abspath $(TOP_BUILD)/flow/results/asap7/qm_top/eco)
ECO_TOP_LOGS    = $(abspath $(TOP_BUILD)/flow/logs/asap7/qm_top/eco)
ECO_SLICE_GDS   = $(ECO_SLICE_FINAL)/qm_slice.gds
ECO_TOP_FLOW    = $(TOP_FLOW) SLICE_VIEWS=$(ECO_SLICE_VIEWS) SLICE_GDS=$(ECO_SLICE_GDS) FLOW_VARIANT=eco

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_FINAL)/qm_top.def $(ECO_SLICE_VIEWS)/qm_slice.lef flow/top/eco.tcl
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS)
	$(ECO_TOP_FLOW) RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_TOP_START=$(abspath $(TOP_FINAL)/qm_top.def) ECO_RESULTS=$(ECO_TOP_RESULTS) run > /dev/null 2>&1 \
	  || { grep -E '^Error|error' $(ECO_TOP_LOGS)/eco.log | tail -5; exit 1; }
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_FLOW) do-6_final.sdc do-6_report
	@grep -E 'Routed timing' $(ECO_TOP_LOGS)/6_report.log

$(ECO_TOP_FINAL)/qm_top.def: $(ECO_TOP_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_TOP_RESULTS)/6_final.def $@
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/qm_top.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_FINAL)/qm_top.spef

$(ECO_TOP_FINAL)/qm_top.gds: $(ECO_TOP_FINAL)/qm_top.def $(ECO_SLICE_GDS)
	$(ECO_TOP_FLOW) do-gds > $(ECO_TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(ECO_TOP_LOGS)/6_gds.log; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

$(ECO_TOP_VIEWS)/qm_top.lef: $(ECO_TOP_RESULTS)/6_final.odb flow/top/views.tcl $(wildcard constraints/top/*.sdc)
	rm -rf $(ECO_TOP_VIEWS) && mkdir -p $(ECO_TOP_VIEWS)/sdc
	for file in constraints/top/*.sdc; do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/top/|$(abspath $(ECO_TOP_VIEWS))/sdc/|' $$file \
	    > $(ECO_TOP_VIEWS)/sdc/$$(basename $$file); \
	done
	for corner in SS TT FF; do \
	  $(ECO_TOP_FLOW) RUN_SCRIPT=$(abspath flow/top/views.tcl) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_SDC=$(abspath $(ECO_TOP_VIEWS))/sdc/func.sdc VIEW_DIR=$(abspath $(ECO_TOP_VIEWS)) run > /dev/null 2>&1 \
	    || { tail -20 $(ECO_TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done

eco-top: $(ECO_TOP_FINAL)/qm_top.def $(ECO_TOP_FINAL)/qm_top.gds

signoff-top-eco: $(ECO_TOP_FINAL)/qm_top.def $(ECO_TOP_FINAL)/qm_top.gds $(ECO_TOP_TOML)
	signoff run $(ECO_TOP_TOML) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qm_top_eco_full

# ---------------------------------------------------------------- masks

# The ECO's masks: each level's base and ECO GDS compared layer by layer. No base layer may
# change at either level, nor M5 and M6 in the slice, nor any of the top's own shapes. The
# comparison must refuse a copy of the base slice with one cell moved (eco-xor-damaged).
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_LYP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
ECO_REPORTS = $(ECO_BUILD)/reports

eco-xor: $(SLICE_FINAL)/qm_slice.gds $(ECO_SLICE_FINAL)/qm_slice.gds $(TOP_FINAL)/qm_top.gds $(ECO_TOP_FINAL)/qm_top.gds
	@mkdir -p $(ECO_REPORTS)
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(SLICE_FINAL)/qm_slice.gds $(ECO_SLICE_FINAL)/qm_slice.gds --top qm_slice \
	  --lyp $(ECO_LYP) --frozen M5,M6 > $(ECO_REPORTS)/xor_slice.txt; status=$$?; cat $(ECO_REPORTS)/xor_slice.txt; exit $$status
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(TOP_FINAL)/qm_top.gds $(ECO_TOP_FINAL)/qm_top.gds --top qm_top \
	  --lyp $(ECO_LYP) --frozen ALL --own > $(ECO_REPORTS)/xor_top.txt; status=$$?; cat $(ECO_REPORTS)/xor_top.txt; exit $$status

eco-xor-damaged: $(SLICE_FINAL)/qm_slice.gds
	@mkdir -p $(ECO_REPORTS)
	$(KLAYOUT_PYTHON) scripts/gds_xor.py $(SLICE_FINAL)/qm_slice.gds --moved-copy $(ECO_REPORTS)/moved.gds --top qm_slice
	@if $(KLAYOUT_PYTHON) scripts/gds_xor.py $(SLICE_FINAL)/qm_slice.gds $(ECO_REPORTS)/moved.gds --top qm_slice \
	    --lyp $(ECO_LYP) --frozen M5,M6 > $(ECO_REPORTS)/xor_moved.txt; then \
	  cat $(ECO_REPORTS)/xor_moved.txt; echo "NOT CAUGHT: the comparison passed a slice with a cell moved"; exit 1; \
	fi; tail -1 $(ECO_REPORTS)/xor_moved.txt; echo "caught: a slice with a cell moved"

# the spare islands of the ECO'd slice, wired ones in red
picture-spares: $(ECO_SLICE_FINAL)/qm_slice.def
	@mkdir -p $(ECO_REPORTS)
	SLICE_DEF=$< LEFS="$(filter-out %/qm_slice.lef,$(TOP_OVERVIEW_LEFS))" IMAGE=$(ECO_REPORTS)/slice_spares.png \
	  $(KLAYOUT_PYTHON) flow/slice/spare_picture.py

# ---------------------------------------------------------------- an ECO'd release

# The project's netlist checks, flat timing, clock report and hand-off on the ECO'd levels
ECO_RELEASE_LEVELS = NETLIST_BUILD=$(ECO_BUILD)/netlist NETLIST_DEF=$(ECO_SLICE_FINAL)/qm_slice.def \
  NETLIST_TOP_BUILD=$(ECO_BUILD)/netlist_top NETLIST_TOP_DEF=$(ECO_TOP_FINAL)/qm_top.def \
  NETLIST_SLICE_DEF=$(ECO_SLICE_FINAL)/qm_slice.def NETLIST_SLICE_LEF=$(ECO_SLICE_VIEWS)/qm_slice.lef \
  FLAT_BUILD=$(ECO_BUILD)/flat FLAT_SLICE_SIGNOFF=$(BUILD)/signoff/qm_slice_eco_full \
  FLAT_TOP_SIGNOFF=$(BUILD)/signoff/qm_top_eco_full FLAT_SLICE_SPEF=$(ECO_SLICE_FINAL)/qm_slice.spef \
  FLAT_TOP_SPEF=$(ECO_TOP_FINAL)/qm_top.spef HANDOFF_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
  HANDOFF_SLICE_FINAL=$(ECO_SLICE_FINAL) HANDOFF_TOP_FINAL=$(ECO_TOP_FINAL) HANDOFF_TOP_VIEWS=$(ECO_TOP_VIEWS)

ECO_NAMED = ECO_CHANGES="$(ECO_CHANGES)" ECO_PATCHES="$(ECO_PATCHES)" ECO_READS="$(ECO_READS)"

# After make signoff of the base: the RTL-level runs of the patched sources, the ECO of both
# levels and their whole runs, the masks, and the project's checks on the ECO'd design.
eco-release:
	$(MAKE) $(ECO_NAMED) eco-rtl-top eco-rtl-slice
	$(MAKE) $(ECO_NAMED) signoff-slice-eco
	$(MAKE) $(ECO_NAMED) views-slice-eco
	$(MAKE) $(ECO_NAMED) signoff-top-eco
	$(MAKE) $(ECO_NAMED) eco-xor eco-xor-damaged
	$(MAKE) $(ECO_RELEASE_LEVELS) netlist-checks netlist-top netlist-top-damaged
	$(MAKE) $(ECO_RELEASE_LEVELS) flat-timing clock-report
	$(MAKE) $(ECO_RELEASE_LEVELS) flat-lockup-damaged flat-parasitics-damaged

# the hand-off of the ECO'd design
eco-handoff: $(ECO_SLICE_VIEWS)/qm_slice.lef $(ECO_TOP_FINAL)/qm_top.gds $(ECO_TOP_VIEWS)/qm_top.lef
	$(MAKE) $(ECO_RELEASE_LEVELS) handoff-steps
