# EQUIVALENCE
# eqcheck proves a netlist of the layout against the RTL, with gatesyn's reference and inner stages.
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600
EQUIV_NETLIST ?= build/flow/final/$(TOP).v
EQUIV_RUN ?= proof
EQUIV_BUILD := build/equiv
EQUIV_SCAN_OUTPUTS := scan_out

EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_STAGES_NETLIST := $(EQUIV_BUILD)/synth/$(TOP).v
EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/$(TOP).v

empty :=
comma := ,
equiv_list = $(subst $(empty) $(empty),$(comma) ,$(strip $(1)))

# equiv_run: netlist to prove, run folder below build/equiv
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# resolved build folder and reads the netlist copy from a folder below.
define equiv_run
	rm -rf $(EQUIV_BUILD)/$(2) && mkdir -p $(EQUIV_BUILD)/$(2)
	python3 tools/equiv_ports.py $(1) $(EQUIV_BUILD)/$(2)/$(TOP).v $(TOP) $(EQUIV_SCAN_OUTPUTS)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@RUN@|$(2)|g' \
	    -e "s|@LIBERTY@|$(call equiv_list,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
	    -e 's|@CLOCKS@|$(call equiv_list,$(EQUIV_CLOCKS))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    tools/equiv.yaml > $(EQUIV_BUILD)/$(2)/job.yaml
	cd $$(readlink -f $(EQUIV_BUILD)) && $(EQUIV) --config $(2)/job.yaml > $(2)/run.txt 2>&1; \
	echo $$? > $(2)/exit_code; grep -h 'Verdict' $(2)/run.txt | sed 's/^.*\] //'
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    print("wall %.0f s, peak %d MB" % (r["resources"]["wall_s"], r["resources"]["peak_rss_mb"]))' \
	    $(EQUIV_BUILD)/$(2)/report.json
endef

.PHONY: equiv equiv-bad equiv-copies-bad

# SYNTHESIS WITH STAGES
# The flow's script is run as it is, at four threads, with the inner stages written beside the netlist.
$(EQUIV_STAGES_NETLIST): $(EQUIV_RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/equiv_synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(BESIDE_FLOW) env SYNTH_STAGES=$(@D)/stages $(call synth_run,$(EQUIV_RTL),constraints/func.sdc,$(@D)) || { tail -20 $(@D)/log.txt; exit 1; }

$(EQUIV_STAGES_NETLIST): SYNTH_SCRIPT := tools/equiv_synth.tcl
$(EQUIV_STAGES_NETLIST): SYNTH_THREADS := $(EQUIV_THREADS)

# REFERENCE
# The scan outputs are left out: the RTL ties them to 0, and the chains are stitched in layout.
$(EQUIV_REFERENCE): $(EQUIV_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	$(BESIDE_FLOW) gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) --ignore-assertions \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	    --findings $(@D)/findings.txt -o $@ $(EQUIV_RTL) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep '^x ' $(@D)/findings.txt || true

# PROOF
# Only exit 0 passes: 2 (no answer) can hide a real difference.
equiv: $(EQUIV_NETLIST) $(EQUIV_STAGES_NETLIST) $(EQUIV_REFERENCE)
	@if cmp -s $(EQUIV_STAGES_NETLIST) $(SYNTH_NETLIST); then echo "stages: netlist equal to the flow's synthesis"; \
	  else echo "stages: netlist differs from the flow's synthesis, or that is not built"; fi
	$(call equiv_run,$(EQUIV_NETLIST),$(EQUIV_RUN))
	@test "$$(cat $(EQUIV_BUILD)/$(EQUIV_RUN)/exit_code)" = 0 && grep -q '"verdict": *"EQUIVALENT"' $(EQUIV_BUILD)/$(EQUIV_RUN)/report.json \
	  || { echo "equiv: FAIL, exit $$(cat $(EQUIV_BUILD)/$(EQUIV_RUN)/exit_code), see $(EQUIV_BUILD)/$(EQUIV_RUN)/run.txt"; exit 1; }
	@echo "equiv: PASS $(EQUIV_NETLIST)"

# BAD INPUT
# One two-input AND of the netlist becomes an OR, by default the carry into the frame counter of the
# registers. Instance names follow the synthesis. The target passes only if the proof then fails.
EQUIV_MUTANT ?= _085792_

equiv-bad: $(EQUIV_NETLIST) $(EQUIV_STAGES_NETLIST) $(EQUIV_REFERENCE)
	mkdir -p $(EQUIV_BUILD)/mutant
	sed 's/^\( *\)sg13g2_and2_1 $(EQUIV_MUTANT) /\1sg13g2_or2_1 $(EQUIV_MUTANT) /' $(EQUIV_NETLIST) > $(EQUIV_BUILD)/mutant/$(TOP).v
	@! cmp -s $(EQUIV_NETLIST) $(EQUIV_BUILD)/mutant/$(TOP).v || { echo "equiv-bad: no AND named $(EQUIV_MUTANT)"; exit 1; }
	$(call equiv_run,$(EQUIV_BUILD)/mutant/$(TOP).v,bad)
	@code=$$(cat $(EQUIV_BUILD)/bad/exit_code); \
	if [ "$$code" = 1 ] || [ "$$code" = 2 ]; then echo "equiv-bad: PASS, the changed netlist ends with exit $$code"; \
	else echo "equiv-bad: FAIL, the changed netlist ends with exit $$code"; exit 1; fi

# BAD GATE COPY
# The first copy of a clock gate in the netlist takes its gate's test enable as its enable. The merge
# ahead of the proof passes only if it refuses that copy.
equiv-copies-bad: $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_BUILD)/bad_copy
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    found = re.search(r"sg13g2_slgcp_1 +\S+_copy\d+ +\(\.GATE\(([^)]*)\),\s*\.SCE\(([^)]*)\)", text); \
	    found or sys.exit("no gate copy in " + sys.argv[1]); \
	    open(sys.argv[2], "w").write(text[:found.start(1)] + found.group(2) + text[found.end(1):])' \
	    $(EQUIV_NETLIST) $(EQUIV_BUILD)/bad_copy/input.v
	@if python3 tools/equiv_ports.py $(EQUIV_BUILD)/bad_copy/input.v $(EQUIV_BUILD)/bad_copy/$(TOP).v $(TOP) \
	    $(EQUIV_SCAN_OUTPUTS) > $(EQUIV_BUILD)/bad_copy/merge.txt 2>&1; then \
	  echo "equiv-copies-bad: FAIL, the copy with a changed enable was merged"; exit 1; \
	else echo "equiv-copies-bad: PASS, $$(tail -1 $(EQUIV_BUILD)/bad_copy/merge.txt)"; fi
