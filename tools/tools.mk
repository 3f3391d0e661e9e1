# SYNTHESIS
# gatesyn gives the same netlist at any thread count; the count is pinned all the same.
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl

# synth_run: sources, constraints, output folder
synth_run = SYNTH_TOP=$(TOP) SYNTH_FILES="$(1)" SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) --run-record $(3)/run.json $(SYNTH_SCRIPT) > $(3)/log.txt 2>&1

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl; the stage scripts in flow/ hold only OpenROAD commands.
PNR := laypnr
PNR_THREADS := 8

PNR_SETTINGS := tools/pnr_settings.tcl

# pnr_run: stage script, output folder
pnr_run = FLOW_TOOL_SETTINGS=$(PNR_SETTINGS) $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS) -log $(2)/log.txt $(1) > /dev/null 2>&1

# TOOLS ON THIS MACHINE
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff openroad klayout verilator python3 sha256sum; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -n "$$PDK_ROOT" -a -d "$$PDK_ROOT/ihp-sg13g2" || { echo "PDK_ROOT does not hold ihp-sg13g2"; exit 1; }
	@test -n "$$FLOW_HOME" -a -d "$$FLOW_HOME/platforms/ihp-sg13g2" || { echo "FLOW_HOME does not hold the ihp-sg13g2 platform"; exit 1; }
	@echo "tools: all present"
