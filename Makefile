# Moguer-QM build: synthesis, layout and checks of the slice and the top

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 4
BUILD     := build

.PHONY: all
all: place-slice

# ---------------------------------------------------------------- slice

SLICE_BUILD = $(BUILD)/slice
SLICE_RTL   = rtl/common/qm_pkg.sv \
              $(filter-out rtl/common/qm_pkg.sv,$(wildcard rtl/common/*.sv)) \
              $(wildcard rtl/mem/*.sv) \
              $(wildcard rtl/slice/*.sv)
SLICE_SDC   = $(wildcard constraints/slice/*.sdc)

include tools/flow.mk

.PHONY: synth-slice floorplan-slice place-slice equiv-slice check-floorplan early-slice picture-slice views-slice

synth-slice: $(SLICE_NETLIST)

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

place-slice: $(SLICE_BUILD)/placed.def

equiv-slice: $(SLICE_EQ)/passed

check-floorplan: $(SLICE_BUILD)/placed.def
	DEF=$(SLICE_BUILD)/placed.def CONFIG=flow/slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

early-slice: $(SLICE_BUILD)/placed.def
	signoff run signoff/qm_slice.toml --early $(SLICE_BUILD)/placed.def

views-slice: $(SLICE_VIEWS)/qm_slice.lef

picture-slice: $(SLICE_BUILD)/placed.def
	DEF=$(SLICE_BUILD)/placed.def IMAGE=$(SLICE_BUILD)/reports/place.png FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/slice/picture.tcl

# ---------------------------------------------------------------- top

include flow/top/top.mk
