# Targets of the top level: synthesis, layout from floorplan to GDS, and the sign-off
# runs of qm_top

include tools/top_flow.mk

TOP_BUILD ?= build/top
SLICE_VIEWS ?= build/slice/views
SLICE_GDS ?= build/slice/final/qm_slice.gds
# the top's recorded layout (runs/20) was made with 4 threads, whatever THREADS says
TOP_THREADS ?= 4

# synthesis
TOP_CELL_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))
TOP_RTL ?= $(wildcard rtl/common/qm_pkg.sv) $(filter-out rtl/common/qm_pkg.sv, $(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv))
TOP_NETLIST = $(TOP_BUILD)/synth/qm_top.v
# synthesis reads the functional constraints and the files they source, and no other mode's
TOP_SYNTH_SDC = $(addprefix constraints/top/,func.sdc clocks.sdc environment.sdc ports.sdc crossings.sdc)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top gds-top picture-top early-top signoff-top

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SYNTH_SDC) tools/top_synth.tcl $(SLICE_VIEWS)/qm_slice_SS.lib
	mkdir -p $(@D) $(TOP_BUILD)/reports
	TOP_LIBS="$(TOP_CELL_LIBS) $(SLICE_VIEWS)/qm_slice_SS.lib" TOP_RTL="$(TOP_RTL)" \
	TOP_SDC=constraints/top/func.sdc TOP_NETLIST=$@ TOP_REPORTS=$(TOP_BUILD)/reports \
	TOP_THREADS=$(TOP_THREADS) $(TOP_SYNTHESIZE) > $(TOP_BUILD)/reports/synth.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/reports/synth.log; exit 1; }
	@if grep -E 'SDC-00[0-9]' $(TOP_BUILD)/reports/synth.log; then echo "synthesis: constraint faults"; rm -f $@; exit 1; fi
	@grep -E 'FLOW-040' $(TOP_BUILD)/reports/synth.log; cat $(TOP_BUILD)/reports/spine_cells.txt

# layout, by the stock flow's steps from our own netlist
# Each stage saves its database with a DEF beside it, and the stages after it start again
# from there. Every stage reads the committed constraints through a one-line SDC, because
# the copy that the flow writes loses the port budgets' reference to the clock tree.
TOP_RESULTS = $(abspath $(TOP_BUILD)/flow/results/asap7/qm_top/base)
TOP_LOGS = $(abspath $(TOP_BUILD)/flow/logs/asap7/qm_top/base)
TOP_FLOW_REPORTS = $(abspath $(TOP_BUILD)/flow/reports/asap7/qm_top/base)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/flow) \
	TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_GDS=$(SLICE_GDS) NUM_CORES=$(TOP_THREADS) \
	$(TOP_LAYOUT_TOOL)
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(SLICE_VIEWS)/qm_slice.lef
TOP_SCRIPTS = $(wildcard flow/top/*.tcl) flow/top/config.mk constraints/top/flow.sdc

top_sdc = printf '$(if $(2),set ::clock_tree_built 1\n)source %s\n' $(abspath constraints/top/flow.sdc) > $(TOP_RESULTS)/$(1).sdc
top_def = ODB=$(TOP_RESULTS)/$(1).odb DEF=$(TOP_RESULTS)/$(1).def \
	$(TOP_LAYOUT) -exit -no_splash flow/top/write_def.tcl > $(TOP_LOGS)/$(1).def.log 2>&1

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(SLICE_VIEWS)/qm_slice.lef $(SLICE_VIEWS)/qm_slice_FF.lib flow/top/config.mk constraints/top/flow.sdc \
	$(TOP_LAYOUT_HOOKS)
	rm -rf $(TOP_BUILD)/flow
	mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	$(call top_sdc,1_2_yosys)
	$(TOP_FLOW) do-1_synth
	$(call top_sdc,1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/top/outline.tcl flow/top/geometry.tcl flow/top/slices.tcl \
	flow/top/spine.tcl flow/top/pins.tcl flow/top/grid.tcl flow/top/netlist_edits.tcl
	$(TOP_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	$(call top_sdc,2_floorplan)
	$(call top_def,2_floorplan)
	@grep -E 'Scan swap|Reset bypass' $(TOP_LOGS)/2_1_floorplan.log

place-top: $(TOP_BUILD)/place/qm_top.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/scan_stitch.tcl flow/top/port_buffers.tcl \
	flow/top/pipe_buffers.tcl flow/top/place_repair.tcl flow/top/spares.tcl flow/spare_cells.tcl
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place
	$(call top_sdc,3_place)
	@grep -E 'Scan chain|Port buffers|pipe port buffers' $(TOP_LOGS)/3_3_place_gp.log

$(TOP_BUILD)/place/qm_top.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D) $(TOP_BUILD)/reports
	cp $(TOP_RESULTS)/3_place.def $@
	cp $(TOP_FLOW_REPORTS)/3_place_timing.rpt $(TOP_BUILD)/reports/
	QT_QPA_PLATFORM=offscreen TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$@ TOP_IMAGE=$(TOP_BUILD)/reports/top_place.png \
	openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/picture.log 2>&1
	head -3 $(TOP_BUILD)/reports/3_place_timing.rpt

# clock tree and routing
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/clock_trunk.tcl flow/top/clock_repair.tcl
	$(TOP_FLOW) do-4_1_cts do-4_cts
	$(call top_sdc,4_cts,built)
	$(call top_def,4_cts)
	@grep -E 'Clock trunk|Spine leaf|Leaf tuning|Slice clock pins|Spine flops|Tree timing' $(TOP_LOGS)/4_1_cts.log

grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/top/route_check.tcl
	$(TOP_FLOW) do-5_1_grt
	$(call top_sdc,5_1_grt,built)
	$(call top_def,5_1_grt)
	@grep -E 'Total overflow|Global route timing' $(TOP_LOGS)/5_1_grt.log | tail -3

route-top: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/top/hold_trim.tcl
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call top_def,5_route)
	@grep -E "Hold trim|Number of violations" $(TOP_LOGS)/5_2_route.log | tail -2

# final report, DEF and netlist
TOP_FINAL = $(TOP_BUILD)/final

final-top: $(TOP_FINAL)/qm_top.def

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/top/final_check.tcl
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@grep -E 'Routed timing' $(TOP_LOGS)/6_report.log

$(TOP_FINAL)/qm_top.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(@D) $(TOP_BUILD)/reports
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/qm_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/qm_top.spef
	QT_QPA_PLATFORM=offscreen TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$@ TOP_IMAGE=$(TOP_BUILD)/reports/top_final.png TOP_ROUTED=1 \
	openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/reports/final_picture.log 2>&1

# GDS, merged with the slice's own
gds-top: $(TOP_FINAL)/qm_top.gds

$(TOP_FINAL)/qm_top.gds: $(TOP_FINAL)/qm_top.def $(SLICE_GDS)
	$(TOP_FLOW) do-gds > $(TOP_LOGS)/6_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/6_gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

picture-top: $(TOP_FINAL)/qm_top.def

# The overview picture of the README: slices, their SRAMs, the logic cells of both levels and
# the top's signal pins, drawn from the routed DEFs (doc/images/top_overview.png is a copy)
TOP_OVERVIEW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef \
	fakeregfile_128x64.lef fakeregfile_64x64.lef) $(SLICE_VIEWS)/qm_slice.lef

.PHONY: overview-top
overview-top: $(TOP_BUILD)/reports/overview.png

$(TOP_BUILD)/reports/overview.png: $(TOP_FINAL)/qm_top.def build/slice/final/qm_slice.def flow/top/overview.py
	mkdir -p $(@D)
	TOP_DEF=$(TOP_FINAL)/qm_top.def SLICE_DEF=build/slice/final/qm_slice.def LEFS="$(TOP_OVERVIEW_LEFS)" \
	  IMAGE=$@ WIDTH=420 $(or $(PYTHON_EXE),python3) flow/top/overview.py

# views for chip integration: abstract and one timing model a corner, each corner in a
# session of its own, in functional mode and without the constraints' input drivers
TOP_VIEWS = $(TOP_BUILD)/views

.PHONY: views-top
views-top: $(TOP_VIEWS)/qm_top.lef

$(TOP_VIEWS)/qm_top.lef: $(TOP_RESULTS)/6_final.odb flow/top/views.tcl $(wildcard constraints/top/*.sdc)
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)/sdc
	for file in constraints/top/*.sdc; do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/top/|$(abspath $(TOP_VIEWS))/sdc/|' $$file \
	    > $(TOP_VIEWS)/sdc/$$(basename $$file); \
	done
	for corner in SS TT FF; do \
	  $(TOP_FLOW) RUN_SCRIPT=$(abspath flow/top/views.tcl) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_SDC=$(abspath $(TOP_VIEWS))/sdc/func.sdc VIEW_DIR=$(abspath $(TOP_VIEWS)) run > /dev/null 2>&1 \
	    || { tail -20 $(TOP_LOGS)/views_$$corner.log; exit 1; }; \
	done

# sign-off: constraints and taps on the placed layout, or the whole run on the final one
TOP_EARLY_INPUT ?= $(firstword $(wildcard $(TOP_BUILD)/place/qm_top.def) $(TOP_NETLIST))

early-top:
	signoff run signoff/qm_top.toml --early $(TOP_EARLY_INPUT) -D views=$(SLICE_VIEWS)

signoff-top: $(TOP_FINAL)/qm_top.def $(TOP_FINAL)/qm_top.gds
	signoff run signoff/qm_top.toml -j $(or $(SIGNOFF_JOBS),8) $(SIGNOFF_FLAGS) --out build/signoff/qm_top_full
