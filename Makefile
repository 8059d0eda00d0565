# Moguer-QM build: synthesis, layout and checks of the slice and the top

FLOW_HOME ?= /opt/orfs/flow
# Thread counts are pinned, since a layout repeats exactly only at the same count: the
# slice's recorded layout (runs/19) was made with 8, the top's (runs/20) with 4.
THREADS   ?= 8
BUILD     := build

# Committed files whose content is unchanged since the last make get back the date that make
# saw then (scripts/source_dates.py), so that a stage is redone when an input's content
# changes, and not when a fresh checkout gives every file a new date.
ifeq ($(MAKELEVEL),0)
SOURCE_DATES := $(shell python3 scripts/source_dates.py $(BUILD)/.source_dates)
endif

.PHONY: all
all: place-slice

# ---------------------------------------------------------------- slice

SLICE_BUILD = $(BUILD)/slice
SLICE_RTL   = rtl/common/qm_pkg.sv rtl/common/qm_clock_gate.sv \
              $(wildcard rtl/mem/*.sv) \
              $(wildcard rtl/slice/*.sv)
SLICE_SDC   = $(wildcard constraints/slice/*.sdc)

include tools/flow.mk

.PHONY: synth-slice floorplan-slice place-slice equiv-slice check-floorplan early-slice picture-slice views-slice
.PHONY: check-floorplan-routed check-floorplan-damaged
.PHONY: cts-slice grt-slice route-slice final-slice gds-slice signoff-slice

synth-slice: $(SLICE_NETLIST)

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

place-slice: $(SLICE_BUILD)/placed.def

equiv-slice: $(SLICE_EQ)/passed

check-floorplan: $(SLICE_BUILD)/placed.def
	DEF=$(SLICE_BUILD)/placed.def CONFIG=flow/slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# The routed slice that is handed off is held to the same utilization ceiling.
check-floorplan-routed: $(SLICE_FINAL)/qm_slice.def
	DEF=$(SLICE_FINAL)/qm_slice.def STAGE=routed CONFIG=flow/slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# A copy of the placed slice with every scan flop at the largest drive, 2.7 points more
# utilization, must fail.
check-floorplan-damaged: $(SLICE_BUILD)/placed.def
	mkdir -p $(BUILD)/checks
	sed 's/SDFHx1_ASAP7_75t_R/SDFHx4_ASAP7_75t_R/' $(SLICE_BUILD)/placed.def > $(BUILD)/checks/placed_damaged.def
	! DEF=$(BUILD)/checks/placed_damaged.def CONFIG=flow/slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/checks/placed_damaged.log 2>&1
	grep '^FAIL  utilization' $(BUILD)/checks/placed_damaged.log

early-slice: $(SLICE_BUILD)/placed.def
	signoff run signoff/qm_slice.toml --early $(SLICE_BUILD)/placed.def

cts-slice: $(SLICE_RESULTS)/4_cts.odb

grt-slice: $(SLICE_RESULTS)/5_1_grt.odb

route-slice: $(SLICE_RESULTS)/5_route.odb

final-slice: $(SLICE_FINAL)/qm_slice.def
	DEF=$(SLICE_FINAL)/qm_slice.def IMAGE=$(SLICE_BUILD)/reports/final.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/slice/picture.tcl > $(SLICE_LOGS)/final_picture.log 2>&1

gds-slice: $(SLICE_FINAL)/qm_slice.gds

views-slice: $(SLICE_VIEWS)/qm_slice.lef

signoff-slice: $(SLICE_FINAL)/qm_slice.def $(SLICE_FINAL)/qm_slice.gds
	signoff run signoff/qm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/qm_slice_full

picture-slice: $(SLICE_BUILD)/placed.def
	DEF=$(SLICE_BUILD)/placed.def IMAGE=$(SLICE_BUILD)/reports/place.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/slice/picture.tcl

# ---------------------------------------------------------------- top

include flow/top/top.mk

# ---------------------------------------------------------------- checks

SIGNOFF_JOBS ?= 8
# A release runs the whole runs with the sign-off command's release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

.PHONY: ci rtl-top rtl-slice bist-unit

# what every landing must pass
CI_TARGETS = rtl-top rtl-slice bist-unit atpg-tests place-slice equiv-slice check-floorplan check-floorplan-damaged early-slice early-top

# CI does not route the slice, so the top is synthesized and checked against views of the
# placed slice.
ci:
	scripts/run_checks.sh THREADS=8 SLICE_VIEWS=$(SLICE_PLACED_VIEWS) $(CI_TARGETS)

SLICE_PLACED_VIEWS = $(SLICE_BUILD)/views_placed

$(SLICE_PLACED_VIEWS)/qm_slice_SS.lib: $(SLICE_RESULTS)/3_place.odb flow/slice/views.tcl $(SLICE_SDC)
	mkdir -p $(@D)/sdc
	cp constraints/slice/*.sdc $(@D)/sdc
	sed -i '/set_driving_cell/d' $(@D)/sdc/clock.sdc
	for corner in slow:SS typ:TT fast:FF; do \
	  $(SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/views.tcl) RUN_LOG_NAME_STEM=views_placed_$${corner%%:*} \
	    VIEW_CORNER=$${corner%%:*} VIEW_NAME=$${corner##*:} VIEW_SDC=$(abspath $(@D))/sdc/flow.sdc \
	    VIEW_DIR=$(abspath $(@D)) VIEW_DB=$(SLICE_RESULTS)/3_place.odb run > /dev/null 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_placed_$${corner%%:*}.log; exit 1; }; \
	done

$(SLICE_PLACED_VIEWS)/qm_slice.lef: $(SLICE_PLACED_VIEWS)/qm_slice_SS.lib

early-top: synth-top

rtl-top:
	signoff run signoff/qm_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rtl_top

rtl-slice:
	signoff run signoff/qm_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rtl_slice

bist-unit:
	BUILD_DIR=$(BUILD)/bist tests/bist/run.sh
include tests/netlist/netlist.mk
include tests/patterns/patterns.mk
include flow/flat/flat.mk
include atpg/atpg.mk
include atpg/tests/tests.mk
include handoff/handoff.mk

# ---------------------------------------------------------------- scan patterns

.PHONY: patterns

# The generator reads the routed netlists that the hand-off carries, with the chain tracer's
# inversion table. Its run repeats exactly at the same seed and thread count.
ATPG_BUILD     = $(BUILD)/atpg
ATPG_RUN      ?= $(ATPG_BUILD)/run
ATPG_SEED     ?= 1
ATPG_THREADS  ?= 8
ATPG_NETLISTS  = $(TOP_FINAL)/qm_top.v $(SLICE_FINAL)/qm_slice.v
ATPG_CHAINS    = $(ATPG_BUILD)/chains.json

$(ATPG_CHAINS): $(ATPG_NETLISTS) scripts/netlist_scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_scan_chains.py $(foreach file,$(ATPG_NETLISTS),--netlist $(file)) --top qm_top \
	  --liberty $(NETLIST_LIBS) --chains $(ATPG_BUILD)/chains.svh --report $(ATPG_BUILD)/chains.rpt --cells $@

patterns: $(ATPG_BIN) $(ATPG_CHAINS) atpg/procedure.json
	rm -rf $(ATPG_RUN)
	$(ATPG_BIN) run --liberty $(NETLIST_LIBS) $(foreach file,$(ATPG_NETLISTS),--netlist $(file)) --top qm_top \
	  --chains $(ATPG_CHAINS) --procedure atpg/procedure.json --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --out $(ATPG_RUN) > $(ATPG_BUILD)/run.log 2>&1 || { tail -20 $(ATPG_BUILD)/run.log; exit 1; }
	awk -F'\t' '$$4 != "DT"' $(ATPG_RUN)/faults_full.txt > $(ATPG_RUN)/faults_undetected.txt
	$(ATPG_BIN) faultsim --liberty $(NETLIST_LIBS) $(foreach file,$(ATPG_NETLISTS),--netlist $(file)) --top qm_top \
	  --chains $(ATPG_CHAINS) --procedure atpg/procedure.json --threads $(ATPG_THREADS) \
	  --stil $(ATPG_RUN)/patterns.stil --hold-functional --classes $(ATPG_RUN)/faults_full.txt --out $(ATPG_RUN)/test_pins > $(ATPG_BUILD)/test_pins.log 2>&1 \
	  || { tail -20 $(ATPG_BUILD)/test_pins.log; exit 1; }
	sed -n '/^Totals/,/^Fault coverage (collapsed)/p' $(ATPG_RUN)/coverage.rpt
	sed -n '/^Totals/,/^Fault coverage (collapsed)/p' $(ATPG_RUN)/test_pins/coverage.rpt

# The patterns simulated on the routed netlist, the damaged copies that the simulation must
# refuse, and the planted faults that must agree with the fault list. Each runs even when
# another fails.
.PHONY: pattern-checks
pattern-checks:
	scripts/run_checks.sh pattern-sim pattern-sim-damaged pattern-agree
include eco/eco.mk

# ---------------------------------------------------------------- sign-off of every level

.PHONY: signoff

# The slice before the top, which reads its views and its whole run, then the area report, and
# the project's own netlist, flat timing and clock checks on the routed design; flat timing at
# the faster grade (the constraints' 1.1377 ns) and at the specification's 1.2047 ns. The top's
# netlist checks and flat timing are also run on damaged copies that they must refuse.
signoff:
	$(MAKE) signoff-slice
	$(MAKE) check-floorplan-routed
	$(MAKE) views-slice
	$(MAKE) signoff-top
	$(MAKE) area-report
	$(MAKE) NETLIST_DEF=$(SLICE_FINAL)/qm_slice.def netlist-checks netlist-top netlist-top-damaged
	$(MAKE) flat-timing clock-report
	$(MAKE) flat-timing-830
	$(MAKE) flat-lockup-damaged flat-parasitics-damaged

# ---------------------------------------------------------------- areas

.PHONY: area-report

# cell and macro area of both routed levels, for the run records
area-report: $(SLICE_FINAL)/qm_slice.def $(TOP_FINAL)/qm_top.def $(SLICE_VIEWS)/qm_slice.lef $(SLICE_NETLIST) $(TOP_NETLIST)
	mkdir -p $(BUILD)/reports
	DEF=$(SLICE_FINAL)/qm_slice.def SYNTH=$(SLICE_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/area_report.tcl > $(BUILD)/reports/area_slice.txt 2>&1 \
	  || { tail $(BUILD)/reports/area_slice.txt; exit 1; }
	DEF=$(TOP_FINAL)/qm_top.def SYNTH=$(TOP_NETLIST) SLICE_LEF=$(SLICE_VIEWS)/qm_slice.lef FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/area_report.tcl > $(BUILD)/reports/area_top.txt 2>&1 \
	  || { tail $(BUILD)/reports/area_top.txt; exit 1; }
	grep -A40 '^design' $(BUILD)/reports/area_slice.txt $(BUILD)/reports/area_top.txt
	tclsh scripts/block_report.tcl $(BUILD)/reports/area_slice.txt $(BUILD)/reports/area_top.txt 8 \
	  > $(BUILD)/reports/block.txt; status=$$?; cat $(BUILD)/reports/block.txt; exit $$status
