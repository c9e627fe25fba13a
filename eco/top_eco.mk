# ECO revision of the top: the routed base top, unchanged, with the views and
# GDS of the ECO slice (both late changes)

ECO_SLICE_RESULTS = $(ECO_RESULTS)/eco2
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_SESSION = SOURCE_DB=$(ECO_SLICE_RESULTS)/6_final.odb SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
                   SDC=$(FINAL_VIEW_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
                   $(PLACE_ROUTE_RUN) flow/ssb_slice/write_views.tcl
TOP_ECO_RESULTS = $(TOP_BACKEND)/results/asap7/ssb_top/eco

.PHONY: views-slice-eco gds-top-eco signoff-top-eco handoff-eco

# Views of the ECO slice, one corner a session
views-slice-eco: $(ECO_VIEWS)/ssb_slice.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/ssb_slice.$(corner).lib)

$(ECO_VIEWS)/ssb_slice.slow.lib $(ECO_VIEWS)/ssb_slice.lef &: $(ECO_SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) \
                                                           flow/ssb_slice/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	LIBERTY="$(SLOW_LIBS)" VIEW_NAME=ssb_slice_eco_slow TARGET_LIB=$(ECO_VIEWS)/ssb_slice.slow.lib \
	    TARGET_LEF=$(ECO_VIEWS)/ssb_slice.lef $(ECO_VIEW_SESSION) > $(ECO_VIEWS)/slow.log 2>&1
	grep '^view ' $(ECO_VIEWS)/slow.log

$(ECO_VIEWS)/ssb_slice.typical.lib: $(ECO_SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) flow/ssb_slice/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	LIBERTY="$(TYPICAL_LIBS)" VIEW_NAME=ssb_slice_eco_typical TARGET_LIB=$@ $(ECO_VIEW_SESSION) > $(ECO_VIEWS)/typical.log 2>&1
	grep '^view ' $(ECO_VIEWS)/typical.log

$(ECO_VIEWS)/ssb_slice.fast.lib: $(ECO_SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) flow/ssb_slice/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	LIBERTY="$(FAST_LIBS)" VIEW_NAME=ssb_slice_eco_fast TARGET_LIB=$@ $(ECO_VIEW_SESSION) > $(ECO_VIEWS)/fast.log 2>&1
	grep '^view ' $(ECO_VIEWS)/fast.log

# The ECO leaves the slice's outline and pins as they are, so the routed top
# stands as it is and only its GDS is merged again with the ECO slice's
gds-top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_BACKEND_RESULTS)/6_final.gds $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_VIEWS)/ssb_slice.lef
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_BACKEND)/logs/asap7/ssb_top/eco $(TOP_BACKEND)/reports/asap7/ssb_top/eco
	cp $(addprefix $(TOP_BACKEND_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_1_fill.sdc) $(TOP_ECO_RESULTS)/
	cp $(TOP_BACKEND_RESULTS)/bumps.txt $(TOP_ECO_RESULTS)/
	$(ORFS_TOP_BACKEND) FLOW_VARIANT=eco SLICE_LEF=$(abspath $(ECO_VIEWS)/ssb_slice.lef) \
	    SLICE_GDS=$(abspath $(ECO_SLICE_RESULTS)/6_final.gds) do-gds 2>&1 | tee $(TOP_ECO_RESULTS)/gds.log
	test -s $@

# Sign-off of the ECO revision's top, as for the base: its design description
# points into the patched copy, and the slice's report is the ECO slice's
SIGNOFF_THREADS_TOP_ECO ?= 7
TOP_ECO_SIGNOFF = $(BUILD)/ssb_top/signoff_eco/report.json
.PRECIOUS: $(TOP_ECO_SIGNOFF)

signoff-top-eco: $(TOP_ECO_SIGNOFF)
TOP_ECO_SIGNOFF_CONFIG = signoff/ssb_top$(VARIANT_SUFFIX)_eco$(if $(STEPPING),2).toml
$(TOP_ECO_SIGNOFF): $(TOP_ECO_SIGNOFF_CONFIG) $(TOP_LIMITS) signoff/pending $(ECO_BUILD)/eco/design.json \
                    $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_SYNTH)/ssb_top.v \
                    $(BUILD)/ssb_top/routed.def $(TOP_ECO_RESULTS)/6_final.gds $(ECO_SLICE_RESULTS)/6_final.gds \
                    $(ECO_VIEWS)/ssb_slice.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/ssb_slice.$(corner).lib) \
                    $(ECO_SIGNOFF)
	signoff run $(TOP_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS_TOP_ECO) --out $(@D) 2>&1 | tee $(@D).log
	test -s $@

# Hand-off views of the ECO revision, as those of the base
HANDOFF_ECO = $(BUILD)/handoff/eco
TOP_ECO_VIEW_SESSION = SOURCE_DB=$(TOP_ECO_RESULTS)/6_final.odb SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
                       SDC=$(HANDOFF_ECO)/ssb_top/ssb_top.views.sdc RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl CELL_NAME=ssb_top \
                       $(PLACE_ROUTE_RUN) flow/ssb_slice/write_views.tcl

handoff-eco: gds-top gds-top-eco views-slice-eco
	rm -rf $(HANDOFF_ECO) && mkdir -p $(HANDOFF_ECO)/ssb_slice $(HANDOFF_ECO)/ssb_top
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(HANDOFF_ECO)/ssb_slice/ssb_slice.gds
	cp $(ECO_SLICE_RESULTS)/6_final.v $(HANDOFF_ECO)/ssb_slice/ssb_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(HANDOFF_ECO)/ssb_slice/ssb_slice.spef
	cp $(ECO_VIEWS)/ssb_slice.lef $(ECO_VIEWS)/ssb_slice.slow.lib $(ECO_VIEWS)/ssb_slice.typical.lib \
	    $(ECO_VIEWS)/ssb_slice.fast.lib $(HANDOFF_ECO)/ssb_slice/
	$(call standalone_sdc,,$(ECO_SLICE_RESULTS)/6_final.odb,$(ECO_SLICE_RESULTS)/6_final.spef,$(SLICE_FUNC_SDC),$(HANDOFF_ECO)/ssb_slice/ssb_slice.func.sdc)
	$(call standalone_sdc,,$(ECO_SLICE_RESULTS)/6_final.odb,$(ECO_SLICE_RESULTS)/6_final.spef,$(SLICE_SHIFT_SDC),$(HANDOFF_ECO)/ssb_slice/ssb_slice.shift.sdc)
	SOURCE_DB=$(ECO_SLICE_RESULTS)/6_final.odb TARGET_DEF=$(HANDOFF_ECO)/ssb_slice/ssb_slice.def \
	    $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl
	LEFS="$(SLICE_LEFS)" DEF=$(HANDOFF_ECO)/ssb_slice/ssb_slice.def TARGET=$(HANDOFF_ECO)/ssb_slice/pin_order.txt $(PIN_ORDER)
	rm $(HANDOFF_ECO)/ssb_slice/ssb_slice.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF_ECO)/ssb_top/ssb_top.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(HANDOFF_ECO)/ssb_top/ssb_top.v
	cp $(TOP_ECO_RESULTS)/6_final.spef $(HANDOFF_ECO)/ssb_top/ssb_top.spef
	$(call standalone_sdc,$(ECO_VIEWS)/ssb_slice,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_FUNC_SDC),$(HANDOFF_ECO)/ssb_top/ssb_top.func.sdc)
	$(call standalone_sdc,$(ECO_VIEWS)/ssb_slice,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_SHIFT_SDC),$(HANDOFF_ECO)/ssb_top/ssb_top.shift.sdc)
	sed -e '/set_driving_cell/d' $(TOP_FUNC_SDC) > $(HANDOFF_ECO)/ssb_top/ssb_top.views.sdc
	LIBERTY="$(SLOW_LIBS) $(ECO_VIEWS)/ssb_slice.slow.lib" VIEW_NAME=ssb_top_eco_slow \
	    TARGET_LIB=$(HANDOFF_ECO)/ssb_top/ssb_top.slow.lib TARGET_LEF=$(HANDOFF_ECO)/ssb_top/ssb_top.lef \
	    $(TOP_ECO_VIEW_SESSION) > $(HANDOFF_ECO)/ssb_top/slow.log 2>&1
	LIBERTY="$(TYPICAL_LIBS) $(ECO_VIEWS)/ssb_slice.typical.lib" VIEW_NAME=ssb_top_eco_typical \
	    TARGET_LIB=$(HANDOFF_ECO)/ssb_top/ssb_top.typical.lib $(TOP_ECO_VIEW_SESSION) > $(HANDOFF_ECO)/ssb_top/typical.log 2>&1
	LIBERTY="$(FAST_LIBS) $(ECO_VIEWS)/ssb_slice.fast.lib" VIEW_NAME=ssb_top_eco_fast \
	    TARGET_LIB=$(HANDOFF_ECO)/ssb_top/ssb_top.fast.lib $(TOP_ECO_VIEW_SESSION) > $(HANDOFF_ECO)/ssb_top/fast.log 2>&1
	rm $(HANDOFF_ECO)/ssb_top/ssb_top.views.sdc
	LEFS="$(TOP_FINAL_LEFS)" DEF=$(BUILD)/ssb_top/routed.def TARGET=$(HANDOFF_ECO)/ssb_top/pin_order.txt $(PIN_ORDER)
	ls -l $(HANDOFF_ECO)/*

# The ECO revision's hand-off constraints against its sign-off runs, as for the
# base, and the check's self-test on them
.PHONY: handoff-check-eco handoff-check-selftest-eco
handoff-check-selftest-eco: handoff-eco $(ECO_SIGNOFF) scripts/handoff_check.sh
	$(call handoff_check_selftest,$(HANDOFF_ECO),$(dir $(ECO_SIGNOFF)),$(BUILD)/handoff/selftest_eco)

handoff-check-eco: handoff-eco $(ECO_SIGNOFF) $(TOP_ECO_SIGNOFF) scripts/handoff_check.sh scripts/handoff_timing.tcl \
                   scripts/compare_slack.py
	mkdir -p $(HANDOFF_ECO)/check
	$(call handoff_check,$(HANDOFF_ECO)/ssb_slice,ssb_slice,,$(dir $(ECO_SIGNOFF)),$(HANDOFF_ECO)/check/ssb_slice) \
	    | tee $(HANDOFF_ECO)/check/ssb_slice.txt
	$(call handoff_check,$(HANDOFF_ECO)/ssb_top,ssb_top,$(HANDOFF_ECO)/ssb_slice/ssb_slice,$(dir $(TOP_ECO_SIGNOFF)),$(HANDOFF_ECO)/check/ssb_top) \
	    | tee $(HANDOFF_ECO)/check/ssb_top.txt

# The project's own checks on the ECO revision: flat timing, the targets, the
# scan shift of both levels, the four-state and random-start runs and the bank
# probes, on the routed ECO slice in the unchanged top, with the revision's
# RTL and bench.
# The floorplan check reads the ECO slice's routed layout, which alone holds
# the new flip-flops on their chains.
ECO_DESIGN = $(ECO_BUILD)/eco/design.json
# The revision's rounding, and a grade's clock period
ECO_SIM_PLUSARGS = $(if $(GRADE_PLUSARGS),"+rounding=even $(GRADE_PLUSARGS)",+rounding=even)
eco_sources = $$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' $(ECO_DESIGN) \
    $(addprefix $(ECO_BUILD)/eco/,$(ECO_SIM_MODELS)))
ECO_CHECK_VARS = CHECKS=$(ECO_BUILD)/checks FLAT_TIMING=$(ECO_BUILD)/flat_timing \
    CHECK_SLICE_STAGE=routed CHECK_TOP_STAGE=routed \
    CHECK_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def CHECK_SLICE_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
    CHECK_TOP_LEFS="$(filter-out $(SLICE_LEF),$(TOP_LEFS)) $(ECO_VIEWS)/ssb_slice.lef" \
    CHECK_TOP_SLICE_LIB=$(ECO_VIEWS)/ssb_slice.slow.lib \
    FLOORPLAN_SLICE='STAGE=placed DEF=$(ECO_SLICE_RESULTS)/6_final.def $(CHECK_FLOORPLAN)' \
    BENCH_WITH_ASSERTIONS="$(strip +test=workload +seed=1 +rounding=even $(GRADE_PLUSARGS))" \
    SIM_SOURCES="$(eco_sources)"

.PHONY: eco-checks
eco-checks: views-slice-eco $(ECO_DESIGN) $(ECO_SLICE_RESULTS)/6_final.gds gds-top place-slice place-top
	$(MAKE) -j1 flat-timing check-targets scan-shift-slice scan-shift-top $(ECO_CHECK_VARS)
	$(MAKE) -j1 four-state random-start BUILD=$(ECO_BUILD)/eco SIM_SOURCES="$(eco_sources)" SIM_PLUSARGS=$(ECO_SIM_PLUSARGS)
	$(MAKE) -j1 bank-probes BUILD=$(ECO_BUILD)/eco SIM_SOURCES="$(eco_sources)" BENCH_DESIGN=$(ECO_DESIGN)

# Setup slack by endpoint class, flat, on the ECO revision (ENDPOINT_READING
# as for endpoint-classes-flat)
.PHONY: eco-endpoint-classes-flat
eco-endpoint-classes-flat: views-slice-eco $(ECO_SLICE_RESULTS)/6_final.gds gds-top
	$(MAKE) -j1 endpoint-classes-flat $(ECO_CHECK_VARS)

# Hold slack by endpoint class, flat, on the ECO revision
.PHONY: eco-endpoint-hold-classes-flat
eco-endpoint-hold-classes-flat: views-slice-eco $(ECO_SLICE_RESULTS)/6_final.gds gds-top
	$(MAKE) -j1 endpoint-hold-classes-flat $(ECO_CHECK_VARS)

# The self-tests of the own checks on the ECO revision's layouts, and of the
# checks that belong to the revision. check-targets-selftest and
# bank-probes-selftest make their bad RTL from the revision's patched copy.
ECO_SELFTESTS = $(if $(STEPPING),spare-equiv-selftest spare-figures-selftest spare-masks-selftest spare-splice-selftest, \
                equiv-slice-eco-selftest eco-figures-selftest eco-grant-checks-selftest eco-pace-selftest) \
                eco-rounder-check-selftest eco-lane-check-selftest eco-even-selftest
.PHONY: eco-selftests
eco-selftests: views-slice-eco $(ECO_DESIGN) $(ECO_SLICE_RESULTS)/6_final.gds gds-top place-slice place-top
	$(MAKE) -j1 scan-shift-slice-selftest scan-shift-top-selftest flat-timing-selftest check-targets-selftest \
	    $(ECO_CHECK_VARS) SLICE_RTL=$(ECO_BUILD)/eco/rtl/ssb_slice.v
	$(MAKE) -j1 bank-probes-selftest BUILD=$(ECO_BUILD)/eco SIM_SOURCES="$(eco_sources)" BANK_RTL=$(ECO_BUILD)/eco/rtl \
	    SIM_PLUSARGS=$(ECO_SIM_PLUSARGS)
	$(MAKE) -j1 $(ECO_SELFTESTS)

# The ECO revision's own checks of its function: every product through its
# rounder, its lanes' sticky bits and rounding, and its cases' half-even
# results (their self-tests are among ECO_SELFTESTS)
.PHONY: eco-function-checks
eco-function-checks:
	$(MAKE) -j1 eco-rounder-check eco-lane-check eco-even-cases

# Hold buffers and the drop with each slice's current spread, on the ECO
# revision: its routed slice in the unchanged top, each slice drawing what the
# revision's top configuration gives it, with the ECO slice's own drop from
# its sign-off run; and the self-tests of both on the same inputs
ECO_HOLD_DROP_VARS = HOLD=$(ECO_BUILD)/hold HOLD_SLICE_DEF=$(ECO_SLICE_RESULTS)/6_final.def \
    IR_SPREAD=$(ECO_BUILD)/ir_spread IR_SLICE_LEF=$(ECO_VIEWS)/ssb_slice.lef IR_SPREAD_CONFIG=$(TOP_ECO_SIGNOFF_CONFIG) \
    IR_SLICE_REPORT=$(ECO_SIGNOFF)
.PHONY: eco-hold-drop
eco-hold-drop: $(ECO_SIGNOFF) views-slice-eco $(ECO_SLICE_RESULTS)/6_final.gds gds-top
	$(MAKE) -j1 hold-report ir-spread hold-report-selftest ir-spread-selftest $(ECO_HOLD_DROP_VARS)

# Sign-off runs of the ECO revision with the release bars, where nothing may
# be open: the slice and the top side by side, each in its own folder. Both
# logs are kept and the target fails when either run fails.
ECO_RELEASE_RUNS = $(ECO_BUILD)/release
.PHONY: eco-release-runs
eco-release-runs: $(ECO_SIGNOFF) $(TOP_ECO_SIGNOFF)
	mkdir -p $(ECO_RELEASE_RUNS)
	signoff run $(ECO_SIGNOFF_CONFIG_eco) --release -j $(SIGNOFF_THREADS_eco) --out $(ECO_RELEASE_RUNS)/ssb_slice \
	    > $(ECO_RELEASE_RUNS)/ssb_slice.log 2>&1 & slice=$$!; \
	signoff run $(TOP_ECO_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS_TOP_ECO) --out $(ECO_RELEASE_RUNS)/ssb_top \
	    > $(ECO_RELEASE_RUNS)/ssb_top.log 2>&1; top=$$?; wait $$slice; slice=$$?; \
	tail -n 3 $(ECO_RELEASE_RUNS)/ssb_slice.log $(ECO_RELEASE_RUNS)/ssb_top.log; \
	test $$slice -eq 0 && test $$top -eq 0
