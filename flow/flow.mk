FLOW_BUILD := build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SETTINGS := flow/settings.tcl flow/flow.mk tools/tools.mk

SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/floorplan.odb
SCAN_SWAP_DB := $(FLOW_BUILD)/scan_swap/scan_swap.odb
PDN_DB := $(FLOW_BUILD)/pdn/pdn.odb
PLACED_DB := $(FLOW_BUILD)/place/place.odb
PLACED_DEF := $(FLOW_BUILD)/place/place.def
PLACED_PICTURE := runs/placed.png

OPENROAD := openroad

.PHONY: synth floorplan scan-swap pdn place flow-picture flow-check FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
scan-swap: $(SCAN_SWAP_DB)
pdn: $(PDN_DB)
place: $(PLACED_DB)

# INPUT SUMS
# A stage reruns when the content of an input changes, not its date: it depends on a list of its
# inputs' sums, which is rewritten only when a sum differs.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# stage_env: stage folder, database in
stage_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_OUT=$(1) FLOW_IN=$(2)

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
$(FLOW_BUILD)/place/inputs.sha256: $(PDN_DB) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
		$(FLOW_SETTINGS) FORCE
	$(input_sums)

$(PLACED_DB): $(FLOW_BUILD)/place/inputs.sha256
	$(call stage_env,$(@D),$(PDN_DB)) $(call pnr_run,flow/place.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/timing_clocks.txt

$(PLACED_DEF): $(PLACED_DB)

# PICTURE
# The full picture is drawn first and then cut down to a small file of few colours.
flow-picture: $(PLACED_DEF)
	FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT= FLOW_DEF=$(PLACED_DEF) FLOW_IMAGE=$(FLOW_BUILD)/place/place.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1
	convert $(FLOW_BUILD)/place/place.png -resize 900x -colors 16 $(PLACED_PICTURE)

# FLOORPLAN AND SCAN CHECK
flow-check: $(PLACED_DEF)
	FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT=$(FLOW_BUILD)/check FLOW_DEF=$(PLACED_DEF) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
