# SPARE CELLS AND A METAL-ONLY ECO ON THE RELEASE 1.2 LAYOUT
# The base is the release 1.2 layout, built by the flow from rtl/, constraints/ and flow/ as they were
# released; its DEF and netlist must carry the sums in eco/base.sha256. Release 1.3 adds spare cells in
# its filler space, release 1.3.1 mends the missed aims with those spares and new wires only.
# These stages are not part of the build: the flow here no longer gives the release 1.2 layout. They run
# at commit 0faf8d5, where the Makefile includes this file (make spares, make metal, make signoff).

ECO_BUILD := build/eco
ECO_BASE := $(ECO_BUILD)/base/checked

SPARES_PLACED := $(ECO_BUILD)/spares/placed.def
SPARES_TIES := $(ECO_BUILD)/spares_route/routed.def
SPARES_FINAL := $(ECO_BUILD)/spares_final
SPARES_DEF := $(SPARES_FINAL)/$(TOP).def
SPARES_DB := $(SPARES_FINAL)/route.odb
SPARES_NETLIST := $(SPARES_FINAL)/$(TOP).v
SPARES_GDS := $(SPARES_FINAL)/$(TOP).gds

METAL_SWAPS := $(ECO_BUILD)/metal/patched.def
METAL_ROUTE := $(ECO_BUILD)/metal_route/routed.def
METAL_FINAL := $(ECO_BUILD)/metal_final
METAL_DEF := $(METAL_FINAL)/$(TOP).def
METAL_DB := $(METAL_FINAL)/route.odb
METAL_NETLIST := $(METAL_FINAL)/$(TOP).v
METAL_GDS := $(METAL_FINAL)/$(TOP).gds

SPARES_CONFIG := eco/$(TOP)_spares.toml
METAL_CONFIG := eco/$(TOP)_metal.toml
ECO_SCRIPTS := eco/route_held.tcl eco/splice.py eco/finish.tcl $(FLOW_SETTINGS)

.PHONY: eco-base spares metal eco-singles signoff-spares signoff-metal eco-reports-spares eco-reports-metal

eco-base: $(ECO_BASE)
spares: $(SPARES_DEF) $(SPARES_GDS) $(SPARES_DB)
metal: $(METAL_DEF) $(METAL_GDS) $(METAL_DB)

# BASE
$(ECO_BASE): $(FINAL_DEF) $(FINAL_NETLIST) eco/base.sha256
	mkdir -p $(@D)
	sha256sum -c eco/base.sha256 > $(@D)/sums.txt 2>&1 || { cat $(@D)/sums.txt; \
	  echo "eco: the base layout is not the release 1.2 layout"; exit 1; }
	cp $(@D)/sums.txt $@

# TIMING SINGLES (outside make signoff)
# The drivers on the paths that release 1.2's sign-off leaves closest to its limits, from the whole
# sign-off run's parasitics. The list is committed; this rebuilds it.
SINGLES_RUN ?= $(SIGNOFF_OUT)/full/parasitics
eco-singles: $(ECO_BASE)
	mkdir -p $(ECO_BUILD)/singles
	for check in slow:func fast:func fast:shift; do \
	  corner=$${check%%:*}; mode=$${check#*:}; \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  SELECT_CORNER=$$corner SELECT_MODE=$$mode SELECT_SDC=constraints/$$mode.sdc SELECT_DB=$(ROUTED_DB) \
	    SELECT_SPEF=$(SINGLES_RUN)/$$spef.spef SELECT_OUT=$(ECO_BUILD)/singles/$${corner}_$$mode.tsv \
	    $(call pnr_run,eco/select_singles.tcl,$(ECO_BUILD)/singles) || exit 1; \
	  grep -h 'endpoints under' $(ECO_BUILD)/singles/log.txt; \
	done
	python3 eco/pick_singles.py --setup $(ECO_BUILD)/singles/slow_func.tsv \
	  --hold $(ECO_BUILD)/singles/fast_func.tsv $(ECO_BUILD)/singles/fast_shift.tsv --out eco/singles.tsv

# RELEASE 1.3: SPARES IN THE FILLER SPACE
$(ECO_BUILD)/spares/inputs.sha256: $(ECO_BASE) $(ROUTED_DB) eco/singles.tsv eco/spares.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(SPARES_PLACED): $(ECO_BUILD)/spares/inputs.sha256
	SPARE_SINGLES=eco/singles.tsv $(call stage_env,$(@D),$(ROUTED_DB)) \
		$(call pnr_run,eco/spares.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep -h '^spares:' $(@D)/log.txt

# Only the tie nets are routed, below Metal4, with every other wire held.
$(ECO_BUILD)/spares_route/inputs.sha256: $(SPARES_PLACED) eco/route_held.tcl eco/eco.mk $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(SPARES_TIES): $(ECO_BUILD)/spares_route/inputs.sha256
	ROUTE_NETS=$(ECO_BUILD)/spares/route_nets.txt ROUTE_LAYERS=Metal2-Metal3 $(call stage_env,$(@D),$(SPARES_PLACED)) \
		$(call pnr_run,eco/route_held.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep -h '^route:' $(@D)/log.txt; cat $(@D)/route_drc.txt

$(SPARES_DEF): $(SPARES_TIES) eco/splice.py
	mkdir -p $(@D)
	python3 eco/splice.py --patched $(SPARES_PLACED) --routed $(SPARES_TIES) \
		--nets $(ECO_BUILD)/spares/route_nets.txt --out $@ | tee $(@D)/splice.txt

$(SPARES_DB) $(SPARES_NETLIST) &: $(SPARES_DEF) eco/finish.tcl
	FINISH_DEF=$(SPARES_DEF) $(call stage_env,$(SPARES_FINAL),) $(call pnr_run,eco/finish.tcl,$(SPARES_FINAL)) \
		|| { tail -20 $(SPARES_FINAL)/log.txt; exit 1; }

# RELEASE 1.3.1: METAL-ONLY ECO ON THE SPARES
$(ECO_BUILD)/metal/inputs.sha256: $(SPARES_DB) $(SPARES_DEF) eco/metal.tcl eco/metal_swaps.tsv $(FUNC_SDC) \
		flow/extract.tcl $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(METAL_SWAPS): $(ECO_BUILD)/metal/inputs.sha256
	METAL_SWAPS=eco/metal_swaps.tsv $(call stage_env,$(@D),$(SPARES_DB)) FLOW_SDC=$(FUNC_SDC) \
		$(call pnr_run,eco/metal.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep -h '^metal:' $(@D)/log.txt

# The changed nets are routed below Metal4, with every other wire held.
$(ECO_BUILD)/metal_route/inputs.sha256: $(METAL_SWAPS) eco/route_held.tcl eco/eco.mk $(FLOW_SETTINGS) FORCE
	$(input_sums)

$(METAL_ROUTE): $(ECO_BUILD)/metal_route/inputs.sha256
	ROUTE_NETS=$(ECO_BUILD)/metal/route_nets.txt ROUTE_LAYERS=Metal2-Metal3 $(call stage_env,$(@D),$(METAL_SWAPS)) \
		$(call pnr_run,eco/route_held.tcl,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }
	grep -h '^route:' $(@D)/log.txt; cat $(@D)/route_drc.txt

$(METAL_DEF): $(METAL_ROUTE) eco/splice.py
	mkdir -p $(@D)
	python3 eco/splice.py --patched $(METAL_SWAPS) --routed $(METAL_ROUTE) \
		--nets $(ECO_BUILD)/metal/route_nets.txt --out $@ | tee $(@D)/splice.txt

$(METAL_DB) $(METAL_NETLIST) &: $(METAL_DEF) eco/finish.tcl
	FINISH_DEF=$(METAL_DEF) $(call stage_env,$(METAL_FINAL),) $(call pnr_run,eco/finish.tcl,$(METAL_FINAL)) \
		|| { tail -20 $(METAL_FINAL)/log.txt; exit 1; }

# GDS
# Streamed by KLayout with the kit's layouts, as the flow's.
$(ECO_BUILD)/%_final/$(TOP).gds: $(ECO_BUILD)/%_final/$(TOP).def flow/merge_gds.py
	klayout -b -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
		-rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 -rd sram=RM_IHPSG13_1P_256x48_c2_bm_bist > $(@D)/merge_gds.log 2>&1 \
		|| { tail -5 $(@D)/merge_gds.log; exit 1; }

# ROUTED TIMING OF AN ECO LAYOUT
# The flow's report stage on the ECO database, one corner a session, and its slew and capacitance
# misses counted in the closing stage's form.
$(ECO_BUILD)/spares_report/%/timing_clocks.txt: $(SPARES_DB) flow/report.tcl flow/extract.tcl flow/report_timing.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	FLOW_CORNER=$* $(call stage_env,$(@D),$(SPARES_DB)) FLOW_SDC=$(FUNC_SDC) $(call pnr_run,flow/report.tcl,$(@D)) \
		|| { tail -20 $(@D)/log.txt; exit 1; }

$(ECO_BUILD)/metal_report/%/timing_clocks.txt: $(METAL_DB) flow/report.tcl flow/extract.tcl flow/report_timing.tcl $(FLOW_SETTINGS)
	mkdir -p $(@D)
	FLOW_CORNER=$* $(call stage_env,$(@D),$(METAL_DB)) FLOW_SDC=$(FUNC_SDC) $(call pnr_run,flow/report.tcl,$(@D)) \
		|| { tail -20 $(@D)/log.txt; exit 1; }

.PRECIOUS: $(ECO_BUILD)/spares_report/%/timing_clocks.txt $(ECO_BUILD)/metal_report/%/timing_clocks.txt \
	$(ECO_BUILD)/%_report/electrical.txt

$(ECO_BUILD)/%_report/electrical.txt: $(ECO_BUILD)/%_report/slow/timing_clocks.txt
	awk '/^max slew/ {section = "slew"} /^max capacitance/ {section = "capacitance"} /^max fanout/ {section = "fanout"} \
	  /VIOLATED/ {count[section]++} \
	  END {print "rounds 0"; print "slew_violations " count["slew"] + 0; print "capacitance_violations " count["capacitance"] + 0}' \
	  $(ECO_BUILD)/$*_report/slow/electrical.txt > $@

# SIGN-OFF OF THE ECO LAYOUTS, WITH THE PROJECT'S OWN CHECKS
# eco_checks: stage name, DEF, netlist, sign-off run folder
define eco_checks
	$(MAKE) lane-margins LANE_MARGINS=build/lane_margins_$(1) MARGIN_DEF=$(2) MARGIN_RUN=$(4) || status=1; \
	$(MAKE) clock-figures CLOCK_FIGURES=build/clock_figures_$(1) CLOCK_FIGURES_DEF=$(2) CLOCK_RUN=$(4) || status=1; \
	$(MAKE) lane-capture LANE_NETLIST=$(3) LANE_PARASITICS=$(SIGNOFF_OUT)/$(4)/parasitics LANE_OUT=build/lane_capture_$(1) || status=1; \
	$(MAKE) eco-routed-$(1) || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(3) SCAN_OUT=build/scan/shift_$(1) || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(3) EQUIV_RUN=$(1) || status=1; \
	$(MAKE) floorplan-check-$(1) || status=1
endef

signoff-spares: $(SPARES_DEF) $(SPARES_GDS) $(SPARES_NETLIST)
	status=0; signoff run $(SPARES_CONFIG) --record --out $(SIGNOFF_OUT)/spares || status=1; \
	$(call eco_checks,spares,$(SPARES_DEF),$(SPARES_NETLIST),spares); \
	exit $$status

signoff-metal: $(METAL_DEF) $(METAL_GDS) $(METAL_NETLIST)
	status=0; signoff run $(METAL_CONFIG) --record --out $(SIGNOFF_OUT)/metal || status=1; \
	$(call eco_checks,metal,$(METAL_DEF),$(METAL_NETLIST),metal); \
	exit $$status

# ROUTED SLACK AND CLOCK TREES OF AN ECO LAYOUT AGAINST THE PENDING LIST
eco-routed-%: $(ECO_BUILD)/%_report/slow/timing_clocks.txt $(ECO_BUILD)/%_report/fast/timing_clocks.txt \
		$(ECO_BUILD)/%_report/electrical.txt
	python3 scripts/check_slack.py routed_slow $(ECO_BUILD)/$*_report/slow/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_slack.py routed_fast $(ECO_BUILD)/$*_report/fast/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_routed.py $(ECO_BUILD)/$*_route/route_drc.txt $(ECO_BUILD)/$*_report/electrical.txt \
		$(ECO_BUILD)/$*_report/slow/clock_tree.txt $(ECO_BUILD)/$*_report/fast/clock_tree.txt signoff/pending

# FLOORPLAN AND SCAN CHECK OF AN ECO LAYOUT, WITH ITS SPARES COUNTED APART
floorplan-check-%: $(ECO_BUILD)/%_final/$(TOP).def
	FLOW_CHECK_ROUTED=1 FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT=$(ECO_BUILD)/$*_check FLOW_DEF=$(ECO_BUILD)/$*_final/$(TOP).def \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# BAD INPUT FOR THE SPARE CHECK
# An unused spare's output joined to its own tie net must fail the spare verdict.
floorplan-check-bad: $(SPARES_DEF)
	mkdir -p $(ECO_BUILD)/bad_check
	sed 's/^\(    - spare_group_000_0_low ( spare_group_000_0_tie L_LO )\)/\1 ( spare_group_000_inv_2_0 Y )/' \
	  $(SPARES_DEF) > $(ECO_BUILD)/bad_check/$(TOP).def
	! cmp -s $(SPARES_DEF) $(ECO_BUILD)/bad_check/$(TOP).def || { echo "spare check bad: the DEF was not changed"; exit 1; }
	FLOW_CHECK_ROUTED=1 FLOW_TOP=$(TOP) FLOW_NETLIST= FLOW_SDC= FLOW_OUT=$(ECO_BUILD)/bad_check FLOW_DEF=$(ECO_BUILD)/bad_check/$(TOP).def \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(ECO_BUILD)/bad_check/check.log 2>&1; \
	grep '^FAIL   spares' $(ECO_BUILD)/bad_check/check.log \
	  && echo "spare check bad: PASS, the joined output fails the check" \
	  || { echo "spare check bad: FAIL, the joined output was not caught"; exit 1; }

# ECO PLANNING AND JUDGING (outside make signoff)
# metal-plan: the swap trials of eco/metal_plan.tcl on the spare layout's sign-off parasitics.
# eco-judge-STAGE: endpoint slacks of a stage's layout on extracted wires, setup at the slow corner and
# hold of both modes at the fast corner, for comparing an ECO attempt with its start.
.PHONY: metal-plan
metal-plan: $(SPARES_DB)
	mkdir -p $(ECO_BUILD)/plan
	PLAN_DB=$(SPARES_DB) PLAN_SPEF=$(SIGNOFF_OUT)/spares/parasitics/slow_1p08V_125C.spef PLAN_SDC=$(FUNC_SDC) \
	  PLAN_OUT=$(ECO_BUILD)/plan/swaps.tsv $(call pnr_run,eco/metal_plan.tcl,$(ECO_BUILD)/plan) || { tail -20 $(ECO_BUILD)/plan/log.txt; exit 1; }
	grep -h '^plan:' $(ECO_BUILD)/plan/log.txt

eco-judge-%: $(ECO_BUILD)/%_final/route.odb
	for check in slow:func fast:func fast:shift; do \
	  corner=$${check%%:*}; mode=$${check#*:}; folder=$(ECO_BUILD)/judge_$*_$${corner}_$$mode; mkdir -p $$folder; \
	  JUDGE_CORNER=$$corner $(call stage_env,$$folder,$<) FLOW_SDC=constraints/$$mode.sdc \
	    $(call pnr_run,eco/judge.tcl,$$folder) || { tail -20 $$folder/log.txt; exit 1; }; \
	  grep -h '^judge:' $$folder/log.txt; \
	done
