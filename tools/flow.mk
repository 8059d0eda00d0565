# Tool commands for the make targets: gatesyn (synthesis), laypnr (layout, through
# OpenROAD-flow-scripts) and eqcheck (equivalence)

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_NAMES = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
SLOW_CELL_LIBS = $(foreach vt,L R SL,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(ASAP7_LIBS)/$(name).lib)

# ---------------------------------------------------------------- slice synthesis

SLICE_SYNTH   = $(SLICE_BUILD)/synth
SLICE_NETLIST = $(SLICE_SYNTH)/qm_slice.v

# The slice's synthesis into the folder $(1) from the RTL files $(2), as a recipe that
# the slice's rule and an ECO's (eco/eco.mk) share, so both get the same settings.
# gatesyn warns (SDC-002) and goes on where a constraint fails or matches nothing; the
# flow stops there instead.
define slice_synthesis
@mkdir -p $(1)
FLOW_HOME=$(FLOW_HOME) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl \
  qm_slice constraints/slice/flow.sdc $(1) $(THREADS) $(2) \
  > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
@if grep -E 'SDC-00[0-9]' $(1)/synth.log; then echo "synthesis: constraint faults"; rm -f $@; exit 1; fi
@grep -E 'FLOW-040' $(1)/synth.log; cat $(1)/summary.txt
endef

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call slice_synthesis,$(SLICE_SYNTH),$(SLICE_RTL))

# ---------------------------------------------------------------- slice layout

SLICE_WORK    = $(abspath $(SLICE_BUILD))
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/qm_slice/base
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/qm_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/qm_slice/base
SLICE_ORFS    = $(MAKE) --no-print-directory -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(SLICE_WORK) \
                OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
SLICE_CONFIG  = flow/slice/config.mk

# One DEF beside each saved database.
slice_def = ODB=$(SLICE_RESULTS)/$(1).odb DEF=$(SLICE_RESULTS)/$(1).def \
            $(LAYPNR) -exit -no_splash flow/slice/write_def.tcl > $(SLICE_LOGS)/$(1).def.log 2>&1

# Any message of the timer while the constraints are read (a name that matches nothing, a
# command that fails) stops the flow. The stages read the committed SDC through a one-line
# wrapper, because the copy that write_sdc makes loses every set_timing_derate.
SLICE_FLOW_SDC = $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG)
	@mkdir -p $(SLICE_RESULTS) $(SLICE_LOGS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/slice/flow.sdc)" > $(SLICE_FLOW_SDC)
	$(SLICE_ORFS) do-1_synth
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_synth.sdc
	@if sed -n '/^read_sdc/,/^source .*setRC/p' $(SLICE_LOGS)/1_synth.log | grep -E 'WARNING|ERROR'; then \
	  echo "layout: constraint faults"; rm -f $@; exit 1; fi

$(SLICE_RESULTS)/2_1_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/slice/pins.tcl flow/slice/scan_swap.tcl
	$(SLICE_ORFS) do-2_1_floorplan
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/2_1_floorplan.sdc
	$(call slice_def,2_1_floorplan)

$(SLICE_RESULTS)/2_2_floorplan_macro.odb: $(SLICE_RESULTS)/2_1_floorplan.odb flow/slice/macros.tcl flow/slice/macro_check.tcl
	$(SLICE_ORFS) do-2_2_floorplan_macro
	$(call slice_def,2_2_floorplan_macro)

$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb: $(SLICE_RESULTS)/2_2_floorplan_macro.odb
	$(SLICE_ORFS) do-2_3_floorplan_tapcell
	$(call slice_def,2_3_floorplan_tapcell)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb flow/slice/pdn.tcl flow/slice/grid_check.tcl
	$(SLICE_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call slice_def,2_4_floorplan_pdn)
	cp $(SLICE_RESULTS)/2_4_floorplan_pdn.def $(SLICE_RESULTS)/2_floorplan.def

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/slice/scan_stitch.tcl flow/slice/port_buffers.tcl \
  flow/slice/spares.tcl flow/spare_cells.tcl
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call slice_def,3_3_place_gp)

$(SLICE_RESULTS)/3_4_place_resized.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized
	$(call slice_def,3_4_place_resized)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_4_place_resized.odb flow/slice/place_check.tcl flow/slice/grid_check.tcl flow/slice/constraint_check.tcl
	$(SLICE_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call slice_def,3_place)
	@grep -E 'Placed timing|Threshold mix' $(SLICE_LOGS)/3_5_place_dp.log

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/3_place.def $@

# ---------------------------------------------------------------- slice clock tree and routing

# From the tree on, each stage reads the constraints with the tree marked as built, so that
# the port budgets count from the mean clock arrival.
slice_tree_sdc = printf 'set ::clock_tree_built 1\nsource %s\n' $(abspath constraints/slice/flow.sdc) \
                 > $(SLICE_RESULTS)/$(1).sdc

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/slice/route.mk flow/slice/clock_prepare.tcl flow/slice/clock_repair.tcl flow/slice/hold_repair.tcl
	$(SLICE_ORFS) do-4_1_cts do-4_cts
	$(call slice_tree_sdc,4_cts)
	$(call slice_def,4_cts)
	@grep -E 'SRAM clock pins|Register tree|Tree timing' $(SLICE_LOGS)/4_1_cts.log

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb flow/slice/route_check.tcl flow/slice/hold_repair.tcl
	$(SLICE_ORFS) do-5_1_grt
	$(call slice_tree_sdc,5_1_grt)
	$(call slice_def,5_1_grt)
	@grep -E 'Global route timing' $(SLICE_LOGS)/5_1_grt.log

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb flow/slice/route_repair.tcl
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call slice_def,5_2_route)
	$(call slice_def,5_route)
	@grep -E 'Route repair|Number of violations' $(SLICE_LOGS)/5_2_route.log | tail -2

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb flow/slice/final_check.tcl
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call slice_def,6_1_fill)
	@grep -E 'Routed timing' $(SLICE_LOGS)/6_report.log

# The final report writes 6_final.def beside its database.
SLICE_FINAL = $(SLICE_BUILD)/final

$(SLICE_FINAL)/qm_slice.def: $(SLICE_RESULTS)/6_final.odb
	@mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $@
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/qm_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/qm_slice.spef

$(SLICE_FINAL)/qm_slice.gds: $(SLICE_FINAL)/qm_slice.def
	$(SLICE_ORFS) do-gds > $(SLICE_LOGS)/6_gds.log 2>&1 || (tail -20 $(SLICE_LOGS)/6_gds.log; exit 1)
	cp $(SLICE_RESULTS)/6_final.gds $@

# ---------------------------------------------------------------- slice equivalence

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it
# runs in the real folder with its inputs one level below. Scan is held off (scan_en = 0)
# and the scan outputs are taken off both sides.
SLICE_EQ = $(SLICE_BUILD)/equiv

$(SLICE_EQ)/passed: $(SLICE_RESULTS)/3_place.odb $(SLICE_RTL) tools/eqcheck_slice.yaml
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	ODB=$(SLICE_RESULTS)/3_place.odb NETLIST=$(SLICE_EQ)/in/placed.v \
	  $(LAYPNR) -exit -no_splash flow/slice/check_netlist.tcl > $(SLICE_EQ)/netlist.log 2>&1 \
	  || (tail -20 $(SLICE_EQ)/netlist.log; exit 1)
	$(GATESYN) ref --top qm_slice $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(SLICE_EQ)/in/reference.v --findings $(SLICE_EQ)/in/findings.txt \
	  $(SLICE_RTL) > $(SLICE_EQ)/reference.log 2>&1 || (tail -20 $(SLICE_EQ)/reference.log; exit 1)
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),"$(lib)",)|; s|,\]|]|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_slice.yaml > $(SLICE_EQ)/job.yaml
	cd $$(realpath $(SLICE_EQ)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	@tail -1 $(SLICE_EQ)/eqcheck.log
	touch $@

# ---------------------------------------------------------------- slice hold loss

# Hold slack of every scan and data input on the repair's estimate and on the sign-off
# extraction; fails where the scan inputs' repair target is under their loss and flat timing's.
HOLD_LOSS_SPEF ?= $(BUILD)/signoff/qm_slice_full/parasitics/FF.spef

.PHONY: hold-loss-slice
hold-loss-slice: $(SLICE_RESULTS)/6_final.odb flow/slice/hold_loss.tcl
	@mkdir -p $(SLICE_BUILD)/reports
	$(SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/hold_loss.tcl) RUN_LOG_NAME_STEM=hold_loss \
	  LOSS_SPEF=$(abspath $(HOLD_LOSS_SPEF)) LOSS_REPORT=$(abspath $(SLICE_BUILD))/reports/hold_loss.txt \
	  run > /dev/null 2>&1 || { grep -E '^Error|error' $(SLICE_LOGS)/hold_loss.log | tail -5; exit 1; }
	@cat $(SLICE_BUILD)/reports/hold_loss.txt

# ---------------------------------------------------------------- slice views for the top

# One session a corner, since with several corners loaded the fast view takes the slow
# clock-to-output. The views are timed without the port drivers of the constraints, which
# write_timing_model would count into every arc.
SLICE_VIEWS = $(SLICE_BUILD)/views

$(SLICE_VIEWS)/qm_slice.lef: $(SLICE_FINAL)/qm_slice.def $(SLICE_FINAL)/qm_slice.gds flow/slice/views.tcl $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS)/sdc
	cp constraints/slice/*.sdc $(SLICE_VIEWS)/sdc
	sed -i '/set_driving_cell/d' $(SLICE_VIEWS)/sdc/clock.sdc
	for corner in slow:SS typ:TT fast:FF; do \
	  $(SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/views.tcl) RUN_LOG_NAME_STEM=views_$${corner%%:*} \
	    VIEW_CORNER=$${corner%%:*} VIEW_NAME=$${corner##*:} VIEW_SDC=$(abspath $(SLICE_VIEWS))/sdc/flow.sdc \
	    VIEW_DIR=$(abspath $(SLICE_VIEWS)) run > /dev/null 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/views_$${corner%%:*}.log; exit 1; }; \
	done
	cp $(SLICE_FINAL)/qm_slice.gds $(SLICE_FINAL)/qm_slice.v $(SLICE_FINAL)/qm_slice.spef $(SLICE_VIEWS)

# ---------------------------------------------------------------- slice ECO

# The ECO edits a copy of the base's routed database in a variant of its own (eco), whose
# final report and GDS are the flow's, as for the base. The change list is named by
# ECO_CHANGES (eco/eco.mk).
ECO_SLICE_BUILD   = $(BUILD)/eco/slice
ECO_SLICE_RESULTS = $(SLICE_WORK)/results/asap7/qm_slice/eco
ECO_SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/qm_slice/eco
ECO_SLICE_ORFS    = $(SLICE_ORFS) FLOW_VARIANT=eco
ECO_SLICE_FINAL   = $(ECO_SLICE_BUILD)/final
ECO_SLICE_VIEWS   = $(ECO_SLICE_BUILD)/views

$(ECO_SLICE_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/6_final.odb $(ECO_CHANGES) $(ECO_NAMES) flow/slice/eco.tcl flow/slice/eco_merge.tcl
	rm -rf $(ECO_SLICE_RESULTS) $(ECO_SLICE_LOGS)
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_LOGS) $(ECO_SLICE_BUILD)/reports
	$(ECO_SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/eco.tcl) RUN_LOG_NAME_STEM=eco \
	  ECO_START=$(SLICE_RESULTS)/6_final.odb ECO_CHANGES=$(abspath $(ECO_CHANGES)) \
	  ECO_RESULTS=$(ECO_SLICE_RESULTS) ECO_REPORT=$(abspath $(ECO_SLICE_BUILD))/reports/eco.txt ECO_FROZEN_LAYERS="M5 M6" \
	  run > /dev/null 2>&1 || { grep -E '^Error|error' $(ECO_SLICE_LOGS)/eco.log | tail -5; exit 1; }
	$(ECO_SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/eco_merge.tcl) RUN_LOG_NAME_STEM=eco_merge \
	  ECO_RESULTS=$(ECO_SLICE_RESULTS) run > /dev/null 2>&1 \
	  || { grep -E '^Error|error' $(ECO_SLICE_LOGS)/eco_merge.log | tail -5; exit 1; }
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)
	@cat $(ECO_SLICE_BUILD)/reports/eco.txt

$(ECO_SLICE_RESULTS)/6_final.odb: $(ECO_SLICE_RESULTS)/6_1_fill.odb
	$(ECO_SLICE_ORFS) do-6_final.sdc do-6_report
	@grep -E 'Routed timing' $(ECO_SLICE_LOGS)/6_report.log

$(ECO_SLICE_FINAL)/qm_slice.def: $(ECO_SLICE_RESULTS)/6_final.odb
	@mkdir -p $(ECO_SLICE_FINAL)
	cp $(ECO_SLICE_RESULTS)/6_final.def $@
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE_FINAL)/qm_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE_FINAL)/qm_slice.spef

$(ECO_SLICE_FINAL)/qm_slice.gds: $(ECO_SLICE_FINAL)/qm_slice.def
	$(ECO_SLICE_ORFS) do-gds > $(ECO_SLICE_LOGS)/6_gds.log 2>&1 || (tail -20 $(ECO_SLICE_LOGS)/6_gds.log; exit 1)
	cp $(ECO_SLICE_RESULTS)/6_final.gds $@

$(ECO_SLICE_VIEWS)/qm_slice.lef: $(ECO_SLICE_FINAL)/qm_slice.def $(ECO_SLICE_FINAL)/qm_slice.gds flow/slice/views.tcl $(SLICE_SDC)
	mkdir -p $(ECO_SLICE_VIEWS)/sdc
	cp constraints/slice/*.sdc $(ECO_SLICE_VIEWS)/sdc
	sed -i '/set_driving_cell/d' $(ECO_SLICE_VIEWS)/sdc/clock.sdc
	for corner in slow:SS typ:TT fast:FF; do \
	  $(ECO_SLICE_ORFS) RUN_SCRIPT=$(abspath flow/slice/views.tcl) RUN_LOG_NAME_STEM=views_$${corner%%:*} \
	    VIEW_CORNER=$${corner%%:*} VIEW_NAME=$${corner##*:} VIEW_SDC=$(abspath $(ECO_SLICE_VIEWS))/sdc/flow.sdc \
	    VIEW_DIR=$(abspath $(ECO_SLICE_VIEWS)) run > /dev/null 2>&1 \
	    || { tail -20 $(ECO_SLICE_LOGS)/views_$${corner%%:*}.log; exit 1; }; \
	done
	cp $(ECO_SLICE_FINAL)/qm_slice.gds $(ECO_SLICE_FINAL)/qm_slice.v $(ECO_SLICE_FINAL)/qm_slice.spef $(ECO_SLICE_VIEWS)
