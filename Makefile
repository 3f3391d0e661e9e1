# Build, test and sign-off entry points for solapur_eoc.

TOP := solapur_eoc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/sim.mk
include tools/equiv.mk

.PHONY: test unit function slack routed model early signoff lane-margins clock-figures clock-gates held-gates views clean

# CI ENTRY
# The simulations, the early sign-off run and the equivalence proof's own synthesis run at a lower
# priority and, on twelve processors or more, on the last five (seven from fifteen on), so that the
# flow, which sets CI's run time, keeps its eight cores. CI gives make a job for each of them beside the flow's stage, since a flow
# stage that waits for a job slot waits for the longest simulation. The scan shift runs with the whole
# sign-off.
SIM_CPUS := $(shell n=$$(nproc); s=$$([ $$n -ge 15 ] && echo 7 || echo 5); [ $$n -ge 12 ] && echo $$((n - s))-$$((n - 1)))
BESIDE_FLOW := nice -n 10 $(if $(SIM_CPUS),taskset -c $(SIM_CPUS))
test: unit function reset-x flow-check slack routed early equiv

# UNIT SIMULATIONS
UNIT_TESTS := $(sort $(wildcard tests/*/run.sh))

unit:
	@status=0; passed=0; failed=0; \
	for script in $(UNIT_TESTS); do \
	  echo "== $$script"; \
	  if $(BESIDE_FLOW) bash $$script; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	exit $$status

# HELD-CLOSED CLOCK GATES (outside CI)
# Every core clock gate held closed once in a unit test whose hierarchy contains it, the bucket and bank
# queue gates also from a time after reset. Fails on a held gate whose test still passes, on a test that
# fails with no gate held, and on a force table that no longer matches the RTL.
HELD_JOBS ?= 4

held-gates:
	python3 tests/held_gates/generate.py --check
	python3 tests/held_gates/held_gates.py --jobs $(HELD_JOBS)

# LOCK, DESIGN, BENCH, MUTANTS AND COVERAGE
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	$(BESIDE_FLOW) signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# PLACED SLACK AGAINST THE PENDING LIST
slack: $(PLACED_DEF)
	python3 scripts/check_slack.py placed $(FLOW_BUILD)/place/timing_clocks.txt signoff/pending

# ROUTED SLACK, ROUTER VIOLATIONS AND CLOCK TREES AGAINST THE PENDING LIST
routed: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_REPORTS)
	python3 scripts/check_slack.py routed_slow $(FLOW_BUILD)/report/slow/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_slack.py routed_fast $(FLOW_BUILD)/report/fast/timing_clocks.txt signoff/pending --hold
	python3 scripts/check_routed.py $(FLOW_BUILD)/skew/route_drc.txt $(FLOW_BUILD)/skew/close.txt \
		$(FLOW_BUILD)/report/slow/clock_tree.txt \
		$(FLOW_BUILD)/report/fast/clock_tree.txt signoff/pending

# PROTOCOL MODELS (outside CI)
model:
	bash model/protocol/run.sh

# CONSTRAINTS ON THE PLACED LAYOUT
early: $(PLACED_DEF)
	$(BESIDE_FLOW) signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF (outside CI)
# The flow's layout, then the project's own checks on it and on the sign-off run's parasitics. Every own
# check runs, also after one has failed, and any failure fails the target.
signoff: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_REPORTS)
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/full; status=$$?; \
	$(MAKE) -k lane-margins clock-figures lane-capture routed scan-shift equiv || status=1; \
	exit $$status

clean:
	rm -rf build/*

# The scan shift and the equivalence check run on the routed netlist.
scan-shift: $(FINAL_NETLIST)
equiv: $(FINAL_NETLIST)

# LANE MARGIN TABLE (outside CI)
# Worst capture margins of every lane from the whole sign-off run's extracted parasitics.
LANE_MARGINS ?= build/lane_margins
MARGIN_DEF ?= $(FINAL_DEF)
MARGIN_RUN ?= full

lane-margins:
	mkdir -p $(LANE_MARGINS)
	for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  MARGIN_DEF=$(MARGIN_DEF) MARGIN_SPEF=$(SIGNOFF_OUT)/$(MARGIN_RUN)/parasitics/$$spef.spef MARGIN_CORNER=$$corner \
	    MARGIN_OUT=$(LANE_MARGINS)/$$corner.txt $(OPENROAD) -no_init -exit scripts/lane_margins.tcl \
	    > $(LANE_MARGINS)/$$corner.log 2>&1 || { tail -3 $(LANE_MARGINS)/$$corner.log; exit 1; }; \
	done
	cat $(LANE_MARGINS)/slow.txt $(LANE_MARGINS)/fast.txt

# CLOCK FIGURES (outside CI)
# Core insertion and skew, with the pins behind the core gates apart, and the lanes' capture spread from
# the whole sign-off run's parasitics.
# With CLOCK_RUN empty the wires of CLOCK_FIGURES_DEF are estimated from its placement, as for a tree trial.
CLOCK_FIGURES ?= build/clock_figures
CLOCK_RUN ?= full
CLOCK_FIGURES_DEF ?= $(FINAL_DEF)

clock-figures:
	mkdir -p $(CLOCK_FIGURES)
	for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  CLOCK_DEF=$(CLOCK_FIGURES_DEF) CLOCK_SPEF=$(if $(CLOCK_RUN),$(SIGNOFF_OUT)/$(CLOCK_RUN)/parasitics/$$spef.spef) CLOCK_CORNER=$$corner \
	    CLOCK_OUT=$(CLOCK_FIGURES)/$$corner.txt $(OPENROAD) -no_init -exit scripts/clock_figures.tcl \
	    > $(CLOCK_FIGURES)/$$corner.log 2>&1 || { tail -3 $(CLOCK_FIGURES)/$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_FIGURES)/slow.txt $(CLOCK_FIGURES)/fast.txt
	! grep -h '^MISS' $(CLOCK_FIGURES)/slow.txt $(CLOCK_FIGURES)/fast.txt

# CORE CLOCK GATES (outside CI)
# The level that drives each core gate's clock pin and the arrivals behind it; fails on a gate that a leaf
# buffer drives. By default on the tree stage's layout with estimated wires.
CLOCK_GATES_DEF ?= $(CTS_DEF)
CLOCK_GATES_SPEF ?=

clock-gates: $(CLOCK_GATES_DEF)
	mkdir -p $(CLOCK_FIGURES)
	CLOCK_DEF=$(CLOCK_GATES_DEF) CLOCK_SPEF=$(CLOCK_GATES_SPEF) CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_FIGURES)/gates_slow.txt \
	  $(OPENROAD) -no_init -exit scripts/clock_gates.tcl > $(CLOCK_FIGURES)/gates_slow.log 2>&1; status=$$?; \
	head -1 $(CLOCK_FIGURES)/gates_slow.txt; grep -h '^gated\|^MISS' $(CLOCK_FIGURES)/gates_slow.txt; exit $$status
