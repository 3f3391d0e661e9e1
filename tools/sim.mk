# SIMULATOR
# Poppy compiles and runs in one call, in four states, and exits 1 on $error or $fatal.
SIM := poppy
SIM_THREADS := 4
SIM_TIMEOUT := 1800
SIM_FLAGS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +define+FUNCTIONAL

# KIT MODELS
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS := $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
SIM_NETLIST_MODELS := $(SIM_CELLS)/sg13g2_udp.v $(SIM_CELLS)/sg13g2_stdcell.v $(SIM_SRAM_MODELS)

# sim_run: top, output folder, seed, options and files
sim_run = timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_FLAGS) --top $(1) --seed $(3) $(4) > $(2)/sim.log 2>&1; \
	status=$$?; tail -n 5 $(2)/sim.log; exit $$status

.PHONY: scan-shift reset-x reset-x-netlist lane-capture lane-capture-bad

# SCAN SHIFT
# The chains are derived from the netlist itself, and the simulation shifts through all of them at once.
SCAN_NETLIST ?= build/flow/final/solapur_eoc.v
SCAN_OUT ?= build/scan/shift
SCAN_SEED ?= 1

scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_OUT) > $(SCAN_OUT)/chains.log 2>&1; \
	status=$$?; tail -n 20 $(SCAN_OUT)/chains.log; exit $$status
	$(call sim_run,scan_shift_tb,$(SCAN_OUT),$(SCAN_SEED),-nospecify +seed=$(SCAN_SEED) +incdir+$(SCAN_OUT) \
	  $(SIM_NETLIST_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv)
	@grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/sim.log

# RESET FROM UNKNOWN
# The RTL runs with the delay cell's own model in place of the kit's zero-delay one.
RESET_RTL ?= $(RTL_FILES)
RESET_OUT ?= build/scan/reset_x
RESET_SEED ?= 1

reset-x:
	rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)
	awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
	  $(SIM_CELLS)/sg13g2_stdcell.v > $(RESET_OUT)/sg13g2_stdcell.v
	$(call sim_run,reset_x_tb,$(RESET_OUT),$(RESET_SEED),+seed=$(RESET_SEED) $(SIM_CELLS)/sg13g2_udp.v \
	  $(RESET_OUT)/sg13g2_stdcell.v tb/models/sg13g2_dlygate4sd3_1.v $(SIM_SRAM_MODELS) $(RESET_RTL) \
	  tests/reset_x/reset_x_tb.sv)
	@grep -q '^RESET X PASS' $(RESET_OUT)/sim.log

# The netlist's scan outputs are functional flops in this mode, some of them storage without reset,
# so they are reported and not judged.
RESET_NETLIST ?= build/flow/final/solapur_eoc.v
RESET_NETLIST_OUT ?= build/scan/reset_x_netlist

reset-x-netlist:
	@test -f $(RESET_NETLIST) || { echo "reset x: no netlist $(RESET_NETLIST)"; exit 1; }
	rm -rf $(RESET_NETLIST_OUT) && mkdir -p $(RESET_NETLIST_OUT)
	$(call sim_run,reset_x_tb,$(RESET_NETLIST_OUT),$(RESET_SEED),-nospecify +seed=$(RESET_SEED) +scan_out_report \
	  $(SIM_NETLIST_MODELS) $(RESET_NETLIST) tests/reset_x/reset_x_tb.sv)
	@grep -q '^RESET X PASS' $(RESET_NETLIST_OUT)/sim.log

# LANE CAPTURE
# The routed netlist runs with the SDF of one corner at a time, written from that corner's extracted
# parasitics. The kit's scan flops check SCD even while scan_en is 0, so those checks are taken out of
# the SDF, as the functional constraints disable them.
LANE_NETLIST ?= $(FINAL_NETLIST)
LANE_PARASITICS ?= $(SIGNOFF_OUT)/full/parasitics
LANE_OUT ?= build/lane_capture
LANE_CYCLES ?= 400
LANE_SEED ?= 1
LANE_SPEF_slow := slow_1p08V_125C
LANE_SPEF_fast := fast_1p32V_m40C
STA ?= sta

$(LANE_OUT)/%.sdf: $(LANE_NETLIST)
	mkdir -p $(LANE_OUT)
	SDF_NETLIST=$(LANE_NETLIST) SDF_SPEF=$(LANE_PARASITICS)/$(LANE_SPEF_$*).spef SDF_CORNER=$* \
	  SDF_OUT=$(LANE_OUT)/$*_full.sdf $(STA) -no_init -exit scripts/write_sdf.tcl > $(LANE_OUT)/$*_sdf.log 2>&1 \
	  || { tail -n 5 $(LANE_OUT)/$*_sdf.log; exit 1; }
	grep -v -e '(posedge SCD)' -e '(negedge SCD)' $(LANE_OUT)/$*_full.sdf > $@

$(LANE_OUT)/lane_probes.svh: $(LANE_NETLIST)
	mkdir -p $(LANE_OUT)
	python3 tests/lane_capture/probes.py $(LANE_NETLIST) $@

# The netlist settles from x after time 0, and the checks take that for edges, so violations before
# every lane's first edge are not counted. The bench draws each lane's phase from one to two lane
# periods, so the last first edge comes before two periods (in ps).
LANE_SETTLE := 25806

# lane_capture_run: corner, window start and end in ps, run name. The run passes only with its pass
# line, every SDF cell and wire found and no timing check violated.
lane_capture_run = folder=$(LANE_OUT)/$(4)_$(1); mkdir -p $$folder; \
	timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_FLAGS) --top lane_capture_tb --seed $(LANE_SEED) +incdir+$(LANE_OUT) \
	  -sdf lane_capture_tb.dut=$(LANE_OUT)/$(1).sdf -neg_tchk -tchk_xgen -tchk_report $$folder/violations.txt \
	  +cycles=$(LANE_CYCLES) +window_start=$(2) +window_end=$(3) \
	  $(SIM_NETLIST_MODELS) $(LANE_NETLIST) tests/lane_capture/lane_capture_tb.sv > $$folder/sim.log 2>&1; \
	echo $$? > $$folder/exit_code; \
	grep -E '^(LANE CAPTURE|lane +[0-9]+:|\[tchk\])' $$folder/sim.log | tail -n 20; \
	grep -q '^LANE CAPTURE PASS' $$folder/sim.log \
	  && grep -qE '^\[sdf\] .*\(0 not found, 0 CELLTYPE mismatch\).*0 unresolved.*parse errors 0.* 0 infeasible' $$folder/sim.log \
	  && head -n 1 $$folder/violations.txt | grep -q '^t' \
	  && [ "$$(awk -F'\t' 'NR > 1 && $$1 >= $(LANE_SETTLE)' $$folder/violations.txt | wc -l)" = 0 ] \
	  && [ "$$(cat $$folder/exit_code)" = 0 ]

lane-capture: $(LANE_OUT)/slow.sdf $(LANE_OUT)/fast.sdf $(LANE_OUT)/lane_probes.svh
	@status=0; \
	for corner in slow fast; do \
	  if $(call lane_capture_run,$$corner,-1200,1200,eye); then echo "lane capture: $$corner PASS"; \
	  else echo "lane capture: $$corner FAIL"; status=1; fi; \
	done; \
	exit $$status

# The same runs with the words unknown within 2.5 ns of each edge pass only if the bench reports
# mismatches and exits 1.
lane-capture-bad: $(LANE_OUT)/slow.sdf $(LANE_OUT)/fast.sdf $(LANE_OUT)/lane_probes.svh
	@status=0; \
	for corner in slow fast; do \
	  $(call lane_capture_run,$$corner,-2500,2500,wide); \
	  folder=$(LANE_OUT)/wide_$$corner; \
	  if [ "$$(cat $$folder/exit_code)" = 1 ] && grep -qE '^LANE CAPTURE FAIL: [1-9][0-9]* mismatches' $$folder/sim.log; then \
	    echo "lane capture bad: $$corner PASS, the wide window fails"; \
	  else echo "lane capture bad: $$corner FAIL, the wide window was not caught"; status=1; fi; \
	done; \
	exit $$status
