VIEWS := build/views

# RELEASED LAYOUT
# The views are those of the flow's layout and the parasitics of its whole sign-off run.
RELEASE_DEF ?= $(FINAL_DEF)
RELEASE_GDS ?= $(FINAL_GDS)
RELEASE_CONFIG ?= $(SIGNOFF_CONFIG)
RELEASE_RUN ?= full
VIEWS_RUN := build/views_run
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift

VIEW_GDS := $(VIEWS)/$(TOP).gds
VIEW_LAYOUT := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pg.v
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_SCRIPTS := flow/views_timing.tcl flow/views_corners.tcl flow/settings.tcl

views_env = FLOW_TOP=$(TOP) VIEWS_DEF=$(RELEASE_DEF) VIEWS_OUT=$(VIEWS) VIEWS_RUN=$(VIEWS_RUN)

.PHONY: views views-check

views: $(VIEW_GDS) $(VIEW_LAYOUT) $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_SDC)

# GDS
$(VIEW_GDS): $(RELEASE_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEW_LAYOUT) &: $(RELEASE_DEF) flow/views_abstract.tcl flow/settings.tcl
	mkdir -p $(VIEWS) $(VIEWS_RUN)
	$(views_env) $(OPENROAD) -no_init -exit flow/views_abstract.tcl > $(VIEWS_RUN)/abstract.log 2>&1 \
		|| { tail -20 $(VIEWS_RUN)/abstract.log; exit 1; }

# SIGN-OFF PARASITICS
# The whole sign-off run's parasitics are taken when its report names this DEF's sum. Otherwise the
# slack check alone is run, which extracts every corner in about seven minutes. Its verdict is not
# needed here, only its report and parasitics.
$(VIEW_SPEF) &: $(RELEASE_DEF)
	mkdir -p $(VIEWS) $(VIEWS_RUN)
	judged="\"$(RELEASE_DEF)\": \"$$(sha256sum $(RELEASE_DEF) | cut -d' ' -f1)\""; \
	run=$(SIGNOFF_OUT)/$(RELEASE_RUN); \
	if ! grep -qsF "$$judged" $$run/report.json; then \
	  run=$(SIGNOFF_OUT)/views; \
	  grep -qsF "$$judged" $$run/report.json \
	    || signoff run $(RELEASE_CONFIG) --only slack --out $$run > $(VIEWS_RUN)/signoff.log 2>&1; \
	  grep -qsF "$$judged" $$run/report.json || { tail -20 $(VIEWS_RUN)/signoff.log; exit 1; }; \
	fi; \
	for corner in $(VIEW_CORNERS); do cp $$run/parasitics/$$corner.spef $(VIEWS)/$(TOP)_$$corner.spef || exit 1; done; \
	echo $$run/report.json > $(VIEWS_RUN)/signoff_report.txt

# TIMING MODELS
# Each corner is written in a session of its own, from constraints without the input drivers, because
# the model would count the clock port's driver into every arc.
$(VIEWS_RUN)/func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS_RUN)/func_model.sdc $(RELEASE_DEF) $(VIEW_SCRIPTS)
	$(views_env) VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_RUN)/func_model.sdc VIEWS_LIBERTY=$@ \
		$(OPENROAD) -no_init -exit flow/views_timing.tcl > $(VIEWS_RUN)/liberty_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_RUN)/liberty_$*.log; exit 1; }

# CONSTRAINTS
# Each mode is read on the routed layout at each corner and written back with every port budget resolved
# against its reference pin. The budgets count from the mean clock arrival, which differs by corner, so
# each corner has a file of its own.
define view_sdc
$(VIEWS)/$(TOP)_$(1)_$(2).sdc: constraints/$(1).sdc $(VIEWS)/$(TOP)_$(2).spef $(RELEASE_DEF) $(VIEW_SCRIPTS)
	$$(views_env) VIEWS_CORNER=$(2) VIEWS_SPEF=$(VIEWS)/$(TOP)_$(2).spef VIEWS_SDC=$$< \
		VIEWS_SDC_OUT=$$@ $$(OPENROAD) -no_init -exit flow/views_timing.tcl > $(VIEWS_RUN)/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(VIEWS_RUN)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# READ-BACK
# The abstract and GDS are read in KLayout, and each mode and corner in the timer from the netlist, SPEF,
# SDC and Liberty views alone. Every check runs afresh.
VIEW_CHECKS := $(VIEWS_RUN)/check/layout.txt \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_RUN)/check/$(mode)-$(corner).txt))

views-check: $(VIEW_CHECKS)
	cat $^ > $(VIEWS_RUN)/readback.txt
	@echo "views: read back, $$(grep -c '^pass' $(VIEWS_RUN)/readback.txt) checks pass"

$(VIEWS_RUN)/check/layout.txt: $(VIEW_GDS) $(VIEW_LAYOUT) flow/views_check.py FORCE
	rm -f $@ $(VIEWS_RUN)/readback.txt
	mkdir -p $(@D)
	klayout -b -r flow/views_check.py -rd top=$(TOP) -rd def_file=$(RELEASE_DEF) -rd lef_file=$(VIEWS)/$(TOP).lef \
		-rd gds_file=$(VIEW_GDS) -rd out_file=$@ > $(@D)/layout.log 2>&1 || { cat $(@D)/layout.log; exit 1; }

$(VIEWS_RUN)/check/%.txt: views flow/views_check.tcl FORCE
	rm -f $@ $(VIEWS_RUN)/readback.txt
	mkdir -p $(@D)
	FLOW_TOP=$(TOP) VIEWS_DIR=$(VIEWS) VIEWS_MODE=$(firstword $(subst -, ,$*)) VIEWS_CORNER=$(lastword $(subst -, ,$*)) \
		VIEWS_SIGNOFF=$$(cat $(VIEWS_RUN)/signoff_report.txt) VIEWS_CHECK_OUT=$@ \
		sta -no_init -exit flow/views_check.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
