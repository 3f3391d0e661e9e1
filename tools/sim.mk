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

.PHONY: scan-shift reset-x reset-x-netlist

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
