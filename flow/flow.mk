FLOW_BUILD := build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
LAYOUT_SDC := flow/flow.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SETTINGS := flow/settings.tcl flow/wire_rc.tcl flow/flow.sdc tools/tools.mk $(PNR_SETTINGS)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
SCAN_SWAP_DB := $(FLOW_BUILD)/scan_swap/scan_swap.odb
PDN_DB := $(FLOW_BUILD)/pdn/pdn.odb
PLACED_DB := $(FLOW_BUILD)/place/place.odb
PLACED_DEF := $(FLOW_BUILD)/place/place.def
PLACED_PICTURE := runs/placed.png
CTS_DB := $(FLOW_BUILD)/cts/cts.odb
CTS_DEF := $(FLOW_BUILD)/cts/cts.def
GLOBAL_DB := $(FLOW_BUILD)/route/global.odb
DETAIL_DB := $(FLOW_BUILD)/detail/route.odb
ECO_SLOW_DB := $(FLOW_BUILD)/eco_slow/route.odb
ECO_FAST_DB := $(FLOW_BUILD)/eco_fast/route.odb
ECO_SHIFT_DB := $(FLOW_BUILD)/eco_shift/route.odb
CLOSE_DB := $(FLOW_BUILD)/close/route.odb
ROUTED_DB := $(FLOW_BUILD)/skew/route.odb
FINAL_DEF := $(FLOW_BUILD)/final/$(TOP).def
FINAL_GDS := $(FLOW_BUILD)/final/$(TOP).gds
FINAL_NETLIST := $(FLOW_BUILD)/final/$(TOP).v
ROUTED_REPORTS := $(FLOW_BUILD)/report/slow/timing_clocks.txt $(FLOW_BUILD)/report/fast/timing_clocks.txt

OPENROAD := openroad

.PHONY: synth floorplan scan-swap pdn place cts route close report final flow-picture routed-picture flow-check FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan-swap: $(SCAN_SWAP_DB)
pdn: $(PDN_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)
route: $(ROUTED_DB)
close: $(ROUTED_DB)
report: $(ROUTED_REPORTS)
final: $(FINAL_DEF) $(FINAL_GDS)

# INPUT SUMS
# A stage reruns when the content of an input changes, not its date: it depends on a list of its
# inputs' sums, which is rewritten only when a sum differs.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage_env: stage folder, database in
stage_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(LAYOUT_SDC) FLOW_OUT=$(1) FLOW_IN=$(2)

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha256: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(input_sums)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call synth_run,$(RTL_FILES),$(FUNC_SDC),$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/summary.txt

# FLOORPLAN
$(FLOW_BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call stage_env,$(@D),) $(call pnr_run,flow/floorplan.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/floorplan.txt

# SCAN FLOPS
$(FLOW_BUILD)/scan_swap/inputs.sha256: $(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(SCAN_SWAP_DB): $(FLOW_BUILD)/scan_swap/inputs.sha256
	$(call stage_env,$(@D),$(FLOORPLAN_DB)) $(call pnr_run,flow/scan_swap.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }

# POWER GRID
$(FLOW_BUILD)/pdn/inputs.sha256: $(SCAN_SWAP_DB) flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(PDN_DB): $(FLOW_BUILD)/pdn/inputs.sha256
	$(call stage_env,$(@D),$(SCAN_SWAP_DB)) $(call pnr_run,flow/pdn.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }

# PLACEMENT
$(FLOW_BUILD)/place/inputs.sha256: $(PDN_DB) $(FUNC_SDC) flow/place.tcl flow/crc_place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
		$(FLOW_SETTINGS) FORCE
	$(input_sums)

$(PLACED_DB): $(FLOW_BUILD)/place/inputs.sha256
	$(call stage_env,$(@D),$(PDN_DB)) $(call pnr_run,flow/place.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/timing_clocks.txt

$(PLACED_DEF): $(PLACED_DB)

# CLOCK TREES
$(FLOW_BUILD)/cts/inputs.sha256: $(PLACED_DB) $(FUNC_SDC) flow/cts.tcl flow/gate_copies.tcl flow/report_timing.tcl flow/report_clocks.tcl \
		scripts/clock_tree.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(CTS_DB): $(FLOW_BUILD)/cts/inputs.sha256
	$(call stage_env,$(@D),$(PLACED_DB)) $(call pnr_run,flow/cts.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/timing_clocks.txt $(@D)/clock_tree.txt

$(CTS_DEF): $(CTS_DB)

# GLOBAL ROUTE AND REPAIR AT THE SLOW CORNER
$(FLOW_BUILD)/route/inputs.sha256: $(CTS_DB) $(FUNC_SDC) flow/route.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(GLOBAL_DB): $(FLOW_BUILD)/route/inputs.sha256
	$(call stage_env,$(@D),$(CTS_DB)) $(call pnr_run,flow/route.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }

# HOLD AT THE FAST CORNER, FILL AND DETAILED ROUTE
$(FLOW_BUILD)/detail/inputs.sha256: $(GLOBAL_DB) $(FUNC_SDC) flow/detail.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(DETAIL_DB): $(FLOW_BUILD)/detail/inputs.sha256
	$(call stage_env,$(@D),$(GLOBAL_DB)) $(call pnr_run,flow/detail.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt

# REPAIR ON EXTRACTED WIRES, SLOW CORNER THEN FAST
$(FLOW_BUILD)/eco_slow/inputs.sha256: $(DETAIL_DB) $(FUNC_SDC) flow/eco.tcl flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(ECO_SLOW_DB): $(FLOW_BUILD)/eco_slow/inputs.sha256
	FLOW_MODE=func FLOW_CORNER=slow $(call stage_env,$(@D),$(DETAIL_DB)) $(call pnr_run,flow/eco.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt

$(FLOW_BUILD)/eco_fast/inputs.sha256: $(ECO_SLOW_DB) $(FUNC_SDC) flow/eco.tcl flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(ECO_FAST_DB): $(FLOW_BUILD)/eco_fast/inputs.sha256
	FLOW_MODE=func FLOW_CORNER=fast $(call stage_env,$(@D),$(ECO_SLOW_DB)) $(call pnr_run,flow/eco.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt

# SHIFT MODE: SCAN CLOCK BALANCE, SETUP AND HOLD AT THE SLOW CORNER
$(FLOW_BUILD)/eco_shift/inputs.sha256: $(ECO_FAST_DB) $(SHIFT_SDC) flow/eco.tcl flow/extract.tcl flow/scan_balance.tcl \
		scripts/clock_tree.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(ECO_SHIFT_DB): $(FLOW_BUILD)/eco_shift/inputs.sha256
	FLOW_MODE=shift FLOW_CORNER=slow $(call stage_env,$(@D),$(ECO_FAST_DB)) FLOW_SDC=$(SHIFT_SDC) \
		$(call pnr_run,flow/eco.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt

# CLOSING ROUNDS: FUNCTIONAL MODE AT THE SLOW CORNER UNTIL NO SLEW, CAPACITANCE OR SETUP MISS IS LEFT
$(FLOW_BUILD)/close/inputs.sha256: $(ECO_SHIFT_DB) $(FUNC_SDC) flow/close.tcl flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(CLOSE_DB): $(FLOW_BUILD)/close/inputs.sha256
	$(call stage_env,$(@D),$(ECO_SHIFT_DB)) $(call pnr_run,flow/close.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt $(@D)/close.txt

# USEFUL SKEW: LEAVES OF REGISTERS UNDER THE SETUP AIM, DELAYED WHERE THEIR OWN PATHS AND THE INSERTION LIMIT GIVE THE TIME
$(FLOW_BUILD)/skew/inputs.sha256: $(CLOSE_DB) $(FUNC_SDC) flow/skew.tcl flow/extract.tcl scripts/clock_tree.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(ROUTED_DB): $(FLOW_BUILD)/skew/inputs.sha256
	$(call stage_env,$(@D),$(CLOSE_DB)) $(call pnr_run,flow/skew.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/route_drc.txt $(@D)/close.txt

# ROUTED TIMING
# Each corner is timed in a session of its own on extracted wires.

$(FLOW_BUILD)/report/inputs.sha256: $(ROUTED_DB) $(FUNC_SDC) flow/report.tcl flow/extract.tcl flow/report_timing.tcl scripts/clock_tree.tcl \
		$(FLOW_SETTINGS) FORCE
	$(input_sums)

$(FLOW_BUILD)/report/%/timing_clocks.txt: $(FLOW_BUILD)/report/inputs.sha256
	mkdir -p $(@D)
	FLOW_CORNER=$* $(call stage_env,$(@D),$(ROUTED_DB)) $(call pnr_run,flow/report.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $@ $(@D)/clock_tree.txt

# FINAL DEF, NETLIST AND GDS
# The routed stage writes the DEF and netlist; the GDS is streamed by KLayout with the kit's layouts.
$(FINAL_DEF) $(FINAL_NETLIST) &: $(ROUTED_DB)
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/skew/route.def $(FINAL_DEF)
	cp $(FLOW_BUILD)/skew/route.v $(FINAL_NETLIST)

$(FLOW_BUILD)/final/gds_inputs.sha256: $(FINAL_DEF) flow/merge_gds.py FORCE
	$(input_sums)

$(FINAL_GDS): $(FLOW_BUILD)/final/gds_inputs.sha256
	klayout -b -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd sram=RM_IHPSG13_1P_256x48_c2_bm_bist > $(@D)/merge_gds.log 2>&1 \
		|| { tail -5 $(@D)/merge_gds.log; exit 1; }

# PICTURE
# The full picture is drawn first and then cut down to a small file of few colours.
flow-picture: $(PLACED_DEF)
	FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT= FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$(FLOW_BUILD)/place/place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1
	convert $(FLOW_BUILD)/place/place.png -resize 900x -colors 16 $(PLACED_PICTURE)

routed-picture: $(FINAL_DEF)
	FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT= FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$(FLOW_BUILD)/final/routed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1
	convert $(FLOW_BUILD)/final/routed.png -resize 900x -colors 16 runs/routed.png

# FLOORPLAN AND SCAN CHECK
flow-check: $(PLACED_DEF)
	FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT=$(FLOW_BUILD)/check FLOW_DEF=$(PLACED_DEF) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
