# FUNCTIONAL ECO ON THE RELEASE 1.1 LAYOUT
# The base is the release 1.1 layout, built by the flow from rtl/, constraints/ and flow/ as they were
# released. The RTL and test changes are patches, applied to a copy; the ECO's stages start from the
# base's routed database and nothing else.

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_COPIED := rtl tests tb model design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_BASE := $(ECO_BUILD)/base/checked
ECO_CONES := $(ECO_BUILD)/cones/patch.tcl
ECO_PATCH_DB := $(ECO_BUILD)/patch/route.odb
ECO_CLOSE_STEPS := slow_func fast_func fast_shift slow_shift
ECO_CLOSE_DBS := $(foreach step,$(ECO_CLOSE_STEPS),$(ECO_BUILD)/close_$(step)/route.odb)
ECO_ROUTED_DB := $(lastword $(ECO_CLOSE_DBS))
ECO_TYPICAL := $(ECO_BUILD)/close_typ_func/close.txt
ECO_CLOSE_LAST := $(ECO_BUILD)/close_slow_shift
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(TOP).gds
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(TOP).v
ECO_REPORTS := $(ECO_BUILD)/report/slow/timing_clocks.txt $(ECO_BUILD)/report/fast/timing_clocks.txt
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# The ECO's stages take the flow's tool settings and one of their own, bound for their own commands
# only, so that a base stage made on the way keeps the flow's.
ECO_TOOL_SETTINGS := tools/eco_settings.tcl
eco_pnr_run = $(let PNR_SETTINGS,$(ECO_TOOL_SETTINGS),$(call pnr_run,$(1),$(2)))

.PHONY: eco-source eco-synth eco-base eco-patch eco-close eco-final eco-reports

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-base: $(ECO_BASE)
eco-patch: $(ECO_PATCH_DB)
eco-close: $(ECO_ROUTED_DB) $(ECO_TYPICAL)
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
eco-reports: $(ECO_REPORTS)

# PATCHED SOURCES
# A copy of the design, bench and tests with the patches applied; the sign-off reads it by its own
# design file, whose paths lead into the copy.
$(ECO_BUILD)/source.sha256: $(shell find $(ECO_COPIED) -type f) $(ECO_PATCHES) FORCE
	$(input_sums)

$(ECO_DESIGN): $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do test ! -s $$patch || patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SOURCE) > $@

$(ECO_RTL_FILES): $(ECO_DESIGN)

# SYNTHESIS OF THE CHANGED RTL
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_DESIGN) $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(input_sums)

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call synth_run,$(ECO_RTL_FILES),$(FUNC_SDC),$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/summary.txt

# BASE
# The ECO starts only from the signed-off layout: its routed DEF and netlist must carry the release's sums.
$(ECO_BASE): $(FINAL_DEF) $(FINAL_NETLIST) eco/base.sha256
	mkdir -p $(@D)
	sha256sum -c eco/base.sha256 > $(@D)/sums.txt 2>&1 || { cat $(@D)/sums.txt; \
	  echo "eco: the base layout is not the release 1.1 layout"; exit 1; }
	cp $(@D)/sums.txt $@

# NETLIST PATCH
$(ECO_BUILD)/cones/inputs.sha256: $(ECO_BASE) $(FINAL_NETLIST) $(ECO_SYNTH_NETLIST) eco/cones.py eco/changes FORCE
	$(input_sums)

$(ECO_CONES): $(ECO_BUILD)/cones/inputs.sha256
	python3 eco/cones.py --base $(FINAL_NETLIST) --new $(ECO_SYNTH_NETLIST) $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--changes eco/changes --out $@

# PATCH, PLACEMENT, CLOCK, SCAN AND ROUTING OF THE CHANGED NETS
eco_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_OUT=$(1) FLOW_IN=$(2)

$(ECO_BUILD)/patch/inputs.sha256: $(ROUTED_DB) $(ECO_CONES) eco/patch.tcl $(FLOW_SETTINGS) $(ECO_TOOL_SETTINGS) FORCE
	$(input_sums)

$(ECO_PATCH_DB): $(ECO_BUILD)/patch/inputs.sha256
	ECO_CONES=$(ECO_CONES) FLOW_SDC=$(FUNC_SDC) $(call eco_env,$(@D),$(ROUTED_DB)) \
		$(call eco_pnr_run,eco/patch.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $(@D)/patch.txt $(@D)/route_drc.txt

# CLOSING, ONE CORNER AND MODE A SESSION
# Each step reads the one before it; only the patch's cells may be repaired. The last step is at the slow
# corner, so that its slew and capacitance figures are the slow corner's. The typical corner is judged.
eco_sdc = $(if $(findstring shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))
eco_before_slow_func := patch
eco_before_fast_func := close_slow_func
eco_before_fast_shift := close_fast_func
eco_before_slow_shift := close_fast_shift
eco_before_typ_func := close_slow_shift
eco_close_input = $(ECO_BUILD)/$(eco_before_$(1))/route.odb

define eco_close_rule
$(ECO_BUILD)/close_$(1)/inputs.sha256: $(call eco_close_input,$(1)) $(call eco_sdc,$(1)) $(ECO_CONES) eco/close.tcl \
		flow/extract.tcl $(FLOW_SETTINGS) $(ECO_TOOL_SETTINGS) FORCE
	$$(input_sums)

$(ECO_BUILD)/close_$(1)/close.txt: $(ECO_BUILD)/close_$(1)/inputs.sha256
	ECO_STEP=$(1) ECO_CONES=$(ECO_CONES) FLOW_SDC=$(call eco_sdc,$(1)) \
		$(call eco_env,$$(@D),$(call eco_close_input,$(1))) \
		$$(call eco_pnr_run,eco/close.tcl,$$(@D)) || { tail -20 $$(@D)/log.txt; exit 1; }
	cat $$(@D)/figures.txt
endef

$(foreach step,$(ECO_CLOSE_STEPS) typ_func,$(eval $(call eco_close_rule,$(step))))

$(ECO_BUILD)/close_%/route.odb: $(ECO_BUILD)/close_%/close.txt ;

# ROUTED TIMING OF THE ECO
$(ECO_BUILD)/report/inputs.sha256: $(ECO_ROUTED_DB) $(FUNC_SDC) flow/report.tcl flow/extract.tcl flow/report_timing.tcl \
		scripts/clock_tree.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(ECO_BUILD)/report/%/timing_clocks.txt: $(ECO_BUILD)/report/inputs.sha256
	mkdir -p $(@D)
	FLOW_CORNER=$* FLOW_SDC=$(FUNC_SDC) $(call eco_env,$(@D),$(ECO_ROUTED_DB)) \
		$(call pnr_run,flow/report.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	cat $@ $(@D)/clock_tree.txt

# FINAL DEF, NETLIST AND GDS OF THE ECO
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_ROUTED_DB)
	mkdir -p $(@D)
	cp $(<D)/route.def $(ECO_FINAL_DEF)
	cp $(<D)/route.v $(ECO_FINAL_NETLIST)

$(ECO_BUILD)/final/gds_inputs.sha256: $(ECO_FINAL_DEF) flow/merge_gds.py FORCE
	$(input_sums)

$(ECO_FINAL_GDS): $(ECO_BUILD)/final/gds_inputs.sha256
	klayout -b -r flow/merge_gds.py -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd sram=RM_IHPSG13_1P_256x48_c2_bm_bist > $(@D)/merge_gds.log 2>&1 \
		|| { tail -5 $(@D)/merge_gds.log; exit 1; }

# CHECKS OF THE PATCHED SOURCES
# The unit tests run in the patched copy, on its RTL; the sign-off's function checks read the copy
# through the ECO's configuration.
.PHONY: eco-unit eco-function eco-stage-check

eco-unit: $(ECO_DESIGN)
	@status=0; passed=0; failed=0; \
	for script in $$(ls $(ECO_SOURCE)/tests/*/run.sh | sort); do \
	  echo "== $$script"; \
	  if bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "eco unit: $$passed passed, $$failed failed"; \
	exit $$status

eco-function: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/eco_function

# PLACEMENT OF THE PATCH
# Both sides of the new stage keep their margin before routing, and the base cells stay in place.
eco-stage-check: $(ECO_PATCH_DB)
	python3 scripts/check_eco_stage.py $(ECO_BUILD)/patch/patch.txt
