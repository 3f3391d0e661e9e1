# Build, test and sign-off entry points for solapur_eoc.

TOP := solapur_eoc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk

.PHONY: test unit function slack routed model early signoff clean

# CI ENTRY
test: unit function reset-x flow-check slack routed scan-shift equiv early

# UNIT SIMULATIONS
UNIT_TESTS := $(sort $(wildcard tests/*/run.sh))

unit:
	@status=0; passed=0; failed=0; \
	for script in $(UNIT_TESTS); do \
	  echo "== $$script"; \
	  if bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	exit $$status

# LOCK, DESIGN, BENCH AND MUTANTS
FUNCTION_CHECKS ?= lock,design,bench,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# PLACED SLACK AGAINST THE PENDING LIST
slack: $(PLACED_DEF)
	python3 scripts/check_slack.py placed $(FLOW_BUILD)/place/timing_clocks.txt signoff/pending

# ROUTED SLACK, ROUTER VIOLATIONS AND CLOCK TREES AGAINST THE PENDING LIST
routed: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_REPORTS)
	python3 scripts/check_slack.py routed_slow $(FLOW_BUILD)/report/slow/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_slack.py routed_fast $(FLOW_BUILD)/report/fast/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_routed.py $(FLOW_BUILD)/eco_fast/route_drc.txt $(FLOW_BUILD)/report/slow/clock_tree.txt \
		$(FLOW_BUILD)/report/fast/clock_tree.txt signoff/pending

# PROTOCOL MODELS (outside CI)
model:
	bash model/protocol/run.sh

# CONSTRAINTS ON THE PLACED LAYOUT
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF (outside CI)
signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*

# The scan shift and the equivalence check run on the routed netlist.
scan-shift: $(FINAL_NETLIST)
equiv: $(FINAL_NETLIST)
