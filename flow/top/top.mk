# Targets of the top level: synthesis, floorplan, placement and the early
# sign-off check of qm_top

include tools/top_flow.mk

TOP_BUILD ?= build/top
SLICE_VIEWS ?= build/slice/views
TOP_THREADS ?= $(or $(THREADS),4)

# synthesis
TOP_CELL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*))
TOP_RTL ?= $(wildcard rtl/common/qm_pkg.sv) $(filter-out rtl/common/qm_pkg.sv, $(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST = $(TOP_BUILD)/synth/qm_top.v

.PHONY: synth-top floorplan-top place-top early-top

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(wildcard constraints/top/*.sdc) tools/top_synth.tcl $(SLICE_VIEWS)/qm_slice_SS.lib
	mkdir -p $(@D) $(TOP_BUILD)/reports
	TOP_LIBS="$(TOP_CELL_LIBS) $(SLICE_VIEWS)/qm_slice_SS.lib" TOP_RTL="$(TOP_RTL)" \
	TOP_SDC=constraints/top/func.sdc TOP_NETLIST=$@ TOP_REPORTS=$(TOP_BUILD)/reports \
	TOP_THREADS=$(TOP_THREADS) $(TOP_SYNTHESIZE) > $(TOP_BUILD)/reports/synth.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/reports/synth.log; exit 1; }
	@if grep -E 'SDC-00[0-9]' $(TOP_BUILD)/reports/synth.log; then echo "synthesis: constraint faults"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040' $(TOP_BUILD)/reports/synth.log; cat $(TOP_BUILD)/reports/spine_cells.txt

# floorplan and placement, by the stock flow from our own netlist
TOP_RESULTS = $(abspath $(TOP_BUILD)/flow/results/asap7/qm_top/base)
TOP_FLOW_REPORTS = $(abspath $(TOP_BUILD)/flow/reports/asap7/qm_top/base)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/flow) \
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(TOP_THREADS) $(TOP_LAYOUT_TOOL) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(SLICE_VIEWS)/qm_slice.lef

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(SLICE_VIEWS)/qm_slice.lef flow/top/config.mk $(filter-out %/picture.tcl, $(wildcard flow/top/*.tcl))
	rm -rf $(TOP_BUILD)/flow
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/top/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

place-top: $(TOP_BUILD)/place/qm_top.def

$(TOP_BUILD)/place/qm_top.def: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) place
	mkdir -p $(@D) $(TOP_BUILD)/reports
	cp $(TOP_RESULTS)/3_place.def $@
	cp $(TOP_FLOW_REPORTS)/3_place_timing.rpt $(TOP_BUILD)/reports/
	QT_QPA_PLATFORM=offscreen TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$@ TOP_IMAGE=$(TOP_BUILD)/reports/top_place.png \
	openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/picture.log 2>&1
	head -3 $(TOP_BUILD)/reports/3_place_timing.rpt

# constraints and taps, on the placed layout once there is one
TOP_EARLY_INPUT ?= $(firstword $(wildcard $(TOP_BUILD)/place/qm_top.def) $(TOP_NETLIST))

early-top:
	signoff run signoff/qm_top.toml --early $(TOP_EARLY_INPUT)
