# Late changes on the routed slice: ECO 1 alone, and the ECO revision with both
include tools/eco.mk

ECO_PATCH_DIR ?= eco
ECO_BUILD = $(BUILD)/eco
ECO_THREADS ?= 4

# Patches of each revision, in the order they apply
.SECONDEXPANSION:
ECO_PATCHES_eco1 = $(ECO_PATCH_DIR)/eco1.patch
# The stepping with spare cells takes ECO 2 alone, as a change of metal and
# via layers (eco/spare_eco.mk)
ECO_PATCHES_eco = $(if $(STEPPING),,$(ECO_PATCH_DIR)/eco1.patch) $(ECO_PATCH_DIR)/eco2.patch

.PHONY: eco-rtl-eco1 eco-rtl-eco synth-slice-eco1 synth-slice-eco eco1-slice eco2-slice \
        equiv-slice-eco1 equiv-slice-eco signoff-slice-eco1 signoff-slice-eco

# Patched copies of the project
# The frozen files stay as they are. Each revision is a copy of every tracked
# file with its patches applied, so a patch may touch the RTL, the model or
# the bench alike. The sign-off configurations stay out of the copy, whose
# signoff folder is the revision's sign-off run.
eco-rtl-eco1: $(ECO_BUILD)/eco1/designs/ssb_slice.json $(ECO_BUILD)/eco1/design.json
eco-rtl-eco: $(ECO_BUILD)/eco/designs/ssb_slice.json $(ECO_BUILD)/eco/design.json
.SECONDARY: $(foreach revision,eco1 eco,$(ECO_BUILD)/$(revision)/patched $(ECO_BUILD)/$(revision)/designs/ssb_slice.json \
                                        $(ECO_BUILD)/$(revision)/design.json)

$(ECO_BUILD)/%/patched: $$(ECO_PATCHES_$$*) $(RTL) $(SLICE_DESIGN) $(TOP_DESIGN) tb/ssb_tb.sv
	rm -rf $(@D) && mkdir -p $(@D)
	git ls-files -z | grep -z -v -E '^(build|runs|signoff)/' | xargs -0 cp --parents -t $(@D)
	$(grade_descriptions)
	for patch in $(ECO_PATCHES_$*); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	if find $(@D) -name '*.rej' | grep .; then echo "rejected hunks in $(@D)"; exit 1; fi
	touch $@

# A grade's revision starts from the grade's design descriptions: they take
# the base's places in the copy before the patches apply. They differ from the
# base's only in the clock period and the constraints file, which no hunk of a
# patch touches, so each hunk applies as on the base.
grade_descriptions = $(if $(GRADE),cp $(SLICE_DESIGN) $(@D)/designs/ssb_slice.json && cp $(TOP_DESIGN) $(@D)/design.json)

# Design description of the revision: every project path that the copy holds
# points into the copy
$(ECO_BUILD)/%/designs/ssb_slice.json: $(ECO_BUILD)/%/patched
	sed -E 's#"((rtl|tb|tests|model|doc)/[^"]*)"#"$(ECO_BUILD)/$*/\1"#g' $(ECO_BUILD)/$*/designs/ssb_slice.json > $@.new
	mv $@.new $@
	grep -q '"$(ECO_BUILD)/$*/rtl/ssb_slice.v"' $@

# The same for the top, whose bench the sign-off of the revision's function runs
$(ECO_BUILD)/%/design.json: $(ECO_BUILD)/%/patched
	sed -E 's#"((rtl|tb|tests|model|doc)/[^"]*)"#"$(ECO_BUILD)/$*/\1"#g' $(ECO_BUILD)/$*/design.json > $@.new
	mv $@.new $@
	grep -q '"$(ECO_BUILD)/$*/rtl/ssb_top.v"' $@

# The revision's bench in the simulator: the RTL and bench files and every run
# of its design description, with the macro and cell models
ECO_SIM_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v tb/cells/ICGx1_ASAP7_75t_L.v
.PHONY: eco-bench-sim-eco1 eco-bench-sim-eco eco-rounder-check eco-rounder-check-selftest

eco-bench-sim-eco1 eco-bench-sim-eco: eco-bench-sim-%: $(ECO_BUILD)/%/design.json
	mkdir -p $(ECO_BUILD)/$*/sim
	sources="$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $<)"; \
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< | \
	while read -r plusargs; do \
	    log=$(ECO_BUILD)/$*/sim/$$(echo $$plusargs | tr -d '+' | tr ' =' '_-').log; \
	    if $(call SIMULATE_BENCH,$(addprefix $(ECO_BUILD)/$*/,$(ECO_SIM_MODELS)) $$sources,ssb_tb,$$log,$$plusargs); \
	    then echo "$$plusargs: BENCH PASS"; else echo "$$plusargs: failed, see $$log"; exit 1; fi; \
	done

# The grant checks of ECO 1 must fail on the base arbiter: the revision's
# conflicts run on the unchanged RTL, with the checks bound in
.PHONY: eco-grant-checks-selftest
eco-grant-checks-selftest: $(ECO_BUILD)/eco1/patched
	mkdir -p $(ECO_BUILD)/selftest
	if $(call SIMULATE_BENCH,$(addprefix $(ECO_BUILD)/eco1/,$(ECO_SIM_MODELS)) $(RTL) \
	    $(ECO_BUILD)/eco1/tb/ssb_grant_checks.sv $(ECO_BUILD)/eco1/tb/ssb_tb.sv,ssb_tb,$(ECO_BUILD)/selftest/grant_checks.log,$(strip +test=conflicts $(GRADE_PLUSARGS))); then \
	    echo "the grant checks passed the base arbiter"; exit 1; fi
	grep -m1 'the longest-waiting head is' $(ECO_BUILD)/selftest/grant_checks.log
	grep -m1 'its head was refused' $(ECO_BUILD)/selftest/grant_checks.log
	@echo "the grant checks reject the base arbiter"

# The case generator must refuse to pace a train whose period does not repeat
.PHONY: eco-pace-selftest
eco-pace-selftest:
	mkdir -p $(ECO_BUILD)/selftest
	if python3 -c 'import model.gen_cases as cases; cases.paced_trains(cases.varying_pace_stream(), [], "arrival")' \
	    2> $(ECO_BUILD)/selftest/pace.log; then echo "the case generator paced a varying train"; exit 1; fi
	grep 'period varies' $(ECO_BUILD)/selftest/pace.log
	@echo "the case generator refuses a varying train"

# Every 23-bit product through the ECO revision's rounder, against round half
# to even. The check must reject the base's half-up formula.
ECO_ROUNDER_BENCH = $(ECO_BUILD)/eco/tb/ssb_rounder_tb.sv

eco-rounder-check: $(ECO_BUILD)/eco/patched
	$(call SIMULATE,$(ECO_BUILD)/eco/rtl/ssb_rounder.v $(ECO_ROUNDER_BENCH),ssb_rounder_tb,$(ECO_BUILD)/eco/rounder.log)
	tail -2 $(ECO_BUILD)/eco/rounder.log

eco-rounder-check-selftest: $(ECO_BUILD)/eco/patched
	mkdir -p $(ECO_BUILD)/selftest
	sed -e 's/product\[8\] & (product\[9\] | sticky)/product[8]/' $(ECO_BUILD)/eco/rtl/ssb_rounder.v \
	    > $(ECO_BUILD)/selftest/ssb_rounder_half_up.v
	! cmp -s $(ECO_BUILD)/eco/rtl/ssb_rounder.v $(ECO_BUILD)/selftest/ssb_rounder_half_up.v
	if $(call SIMULATE,$(ECO_BUILD)/selftest/ssb_rounder_half_up.v $(ECO_ROUNDER_BENCH),ssb_rounder_tb,$(ECO_BUILD)/selftest/rounder.log); then \
	    echo "the rounder check passed the half-up formula"; exit 1; fi
	grep -m1 'BENCH FAIL' $(ECO_BUILD)/selftest/rounder.log
	@echo "the rounder check rejects the half-up formula"

# The revision's lane alone: its sticky bits over every pair of low bytes, and
# every pixel at every table phase rounded half to even. A sticky bit stuck at
# one rounds every half up, which the check must reject.
ECO_LANE_SOURCES = $(addprefix $(ECO_BUILD)/eco/rtl/,ssb_quarter_sine.v ssb_rounder.v)
ECO_LANE_BENCH = $(ECO_BUILD)/eco/tb/ssb_lane_tb.sv
.PHONY: eco-lane-check eco-lane-check-selftest eco-even-cases eco-even-selftest

eco-lane-check: $(ECO_BUILD)/eco/patched
	$(call SIMULATE,$(ECO_LANE_SOURCES) $(ECO_BUILD)/eco/rtl/ssb_lane.v $(ECO_LANE_BENCH),ssb_lane_tb,$(ECO_BUILD)/eco/lane.log)
	tail -3 $(ECO_BUILD)/eco/lane.log

eco-lane-check-selftest: $(ECO_BUILD)/eco/patched
	mkdir -p $(ECO_BUILD)/selftest
	sed -e 's/product_cos_sticky <= &cos_pairs;/product_cos_sticky <= 1'"'"'b1;/' $(ECO_BUILD)/eco/rtl/ssb_lane.v \
	    > $(ECO_BUILD)/selftest/ssb_lane_sticky_one.v
	! cmp -s $(ECO_BUILD)/eco/rtl/ssb_lane.v $(ECO_BUILD)/selftest/ssb_lane_sticky_one.v
	if $(call SIMULATE,$(ECO_LANE_SOURCES) $(ECO_BUILD)/selftest/ssb_lane_sticky_one.v $(ECO_LANE_BENCH),ssb_lane_tb,$(ECO_BUILD)/selftest/lane.log); then \
	    echo "the lane check passed a sticky bit stuck at one"; exit 1; fi
	grep -m1 'BENCH FAIL' $(ECO_BUILD)/selftest/lane.log
	@echo "the lane check rejects a sticky bit stuck at one"

# Every case that the bench reads has a half-even result for each base
# result, and every run of both design descriptions of the revision takes them
eco-even-cases: $(ECO_BUILD)/eco/design.json $(ECO_BUILD)/eco/designs/ssb_slice.json
	for case in tests/cases/*/; do \
	    test "$$(grep -c -v '^//' $$case/expect.hex)" = "$$(grep -c -v '^//' $$case/expect_even.hex 2>/dev/null)" \
	        || { echo "$$case has no half-even result for every base result"; exit 1; }; \
	done
	for design in $^; do \
	    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$design \
	        | grep -v -e '+rounding=even' | sed "s#^#$$design runs without +rounding=even: #" | grep . && exit 1; \
	done; echo "every case and run of the revision takes the half-even results"

# The revision's workload run must fail against the base's half-up results
eco-even-selftest: $(ECO_BUILD)/eco/design.json
	mkdir -p $(ECO_BUILD)/selftest
	sources="$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $<)"; \
	if $(call SIMULATE_BENCH,$(addprefix $(ECO_BUILD)/eco/,$(ECO_SIM_MODELS)) $$sources,ssb_tb,$(ECO_BUILD)/selftest/workload_half_up.log,$(strip +test=workload $(GRADE_PLUSARGS))); then \
	    echo "the revision's workload run passed against the half-up results"; exit 1; fi
	grep -m1 'BENCH FAIL' $(ECO_BUILD)/selftest/workload_half_up.log
	@echo "the revision's workload run fails against the half-up results"

# Synthesis of the patched RTL, with the options and kept modules of the base,
# and the new order register kept as a module too
synth-slice-eco1: $(ECO_BUILD)/eco1/synth/ssb_slice.v
synth-slice-eco: $(ECO_BUILD)/eco/synth/ssb_slice.v

$(ECO_BUILD)/%/synth/ssb_slice.v: $(ECO_BUILD)/%/designs/ssb_slice.json $(SLICE_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIS) $(SYNTH_SCRIPT) ssb_slice $(@D) $(SLICE_FUNC_SDC) \
	    "LANES=$(LANES)" "$(ECO_MODULES) $(if $(STEPPING),,ssb_lane_order)" "" "$(SYNTH_DONT_USE)" $(ECO_THREADS) $(SLOW_LIBS) -- \
	    $$(LC_ALL=C ls -1 $(ECO_BUILD)/$*/rtl/*.v $(ECO_BUILD)/$*/rtl/*.sv 2>/dev/null) \
	    2>&1 | tee $(@D)/synth.log

# Layouts: ECO 1 on the routed base, ECO 2 on the routed ECO 1
ECO_RESULTS = $(SLICE_FLOW)/results/asap7/ssb_slice
ECO_SCRIPTS = $(addprefix flow/ssb_slice/eco/,eco.tcl scan_netlist.tcl new_flops.tcl) $(ECO_PATCH_HOOK)
ECO_FILL_CELLS = $(foreach vt,L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                 DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
# Hold margin of the base flow (ps)
ECO_HOLD_MARGIN = 10
ORFS_SLICE_ECO = $(ORFS_SLICE) $(LAYOUT_TOOL_VARS) NUM_CORES=$(ECO_THREADS)

eco1-slice: $(addprefix $(ECO_RESULTS)/eco1/,6_final.gds eco_figures.txt chains.txt)
eco2-slice: $(addprefix $(ECO_RESULTS)/eco2/,6_final.gds eco_figures.txt chains.txt $(if $(STEPPING),masks.txt))

# $(call eco_layout,VARIANT,SOURCE RESULTS,REVISION)
define eco_layout
	rm -rf $(ECO_RESULTS)/$(1) $(SLICE_FLOW)/logs/asap7/ssb_slice/$(1) $(SLICE_FLOW)/reports/asap7/ssb_slice/$(1) \
	    $(SLICE_FLOW)/objects/asap7/ssb_slice/$(1)
	mkdir -p $(ECO_RESULTS)/$(1)
	SOURCE_DB=$(2)/6_final.odb SOURCE_SDC=$(2)/6_1_fill.sdc SOURCE_SPEF=$(2)/6_final.spef \
	    ECO_NETLIST=$(ECO_BUILD)/$(3)/synth/ssb_slice.v ECO_SCAN_NETLIST=$(ECO_RESULTS)/$(1)/eco_scan_ready.v \
	    ECO_PATCH_HOOK=$(ECO_PATCH_HOOK) SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE="$(DONT_USE)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	    HOLD_MARGIN=$(ECO_HOLD_MARGIN) REPAIR_ARGS="$(ECO_REPAIR_ARGS)" SIZING_ARGS="$(ECO_SIZING_ARGS)" RESULTS=$(ECO_RESULTS)/$(1) START_STATE=$(ECO_RESULTS)/$(1)/eco_start.txt \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/eco.tcl 2>&1 | tee $(ECO_RESULTS)/$(1)/eco.log
	cp $(ECO_RESULTS)/$(1)/6_1_fill.sdc $(ECO_RESULTS)/$(1)/6_final.sdc
	$(ORFS_SLICE_ECO) FLOW_VARIANT=$(1) do-6_report do-gds 2>&1 | tee $(ECO_RESULTS)/$(1)/final.log
endef

# The base is taken as it stands: its own rules are never run from here.
$(ECO_RESULTS)/eco1/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(ECO_BUILD)/eco1/synth/ssb_slice.v $(ECO_SCRIPTS)
	$(call eco_layout,eco1,$(SLICE_RESULTS),eco1)

ifeq ($(STEPPING),)
$(ECO_RESULTS)/eco2/6_final.gds: $(ECO_RESULTS)/eco1/6_final.gds $(ECO_BUILD)/eco/synth/ssb_slice.v $(ECO_SCRIPTS)
	$(call eco_layout,eco2,$(ECO_RESULTS)/eco1,eco)
else
include eco/spare_eco.mk
endif

# Figures of each variant against its start, and its scan chains for the
# shift run
$(ECO_RESULTS)/%/eco_figures.txt: $(ECO_RESULTS)/%/6_final.gds flow/ssb_slice/eco/report.tcl
	SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" SOURCE_DB=$(ECO_RESULTS)/$*/6_final.odb \
	    SOURCE_SDC=$(ECO_RESULTS)/$*/6_final.sdc SPEF=$(ECO_RESULTS)/$*/6_final.spef \
	    START_STATE=$(ECO_RESULTS)/$*/eco_start.txt TARGET=$@ \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/report.tcl > $(ECO_RESULTS)/$*/eco_figures.log 2>&1
	grep -v -E '^(added|removed|resized|moved) ' $@

$(ECO_RESULTS)/%/chains.txt: $(ECO_RESULTS)/%/6_final.gds scripts/scan_chains.tcl
	LEFS="$(SLICE_LEFS)" DEF=$(ECO_RESULTS)/$*/6_final.def CHAINS=$@ \
	    openroad -no_init -exit -threads $(ECO_THREADS) scripts/scan_chains.tcl > $(ECO_RESULTS)/$*/chains.log 2>&1
	cat $@

# Equivalence of each routed variant with its changed RTL
ECO_VARIANT_eco1 = eco1
ECO_VARIANT_eco = eco2
equiv-slice-eco1: $(ECO_BUILD)/eco1/equiv/report.json
equiv-slice-eco: $(ECO_BUILD)/eco/equiv/report.json

$(ECO_BUILD)/%/equiv/report.json: $$(ECO_RESULTS)/$$(ECO_VARIANT_$$*)/6_final.gds $(ECO_BUILD)/%/synth/ssb_slice.v \
                                  $(ECO_EQUIVALENCE_JOB) tools/eco.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp -r $(ECO_BUILD)/$*/synth/ssb_slice.ref.v.boxes $(ECO_BUILD)/$*/synth/stages $(@D)/in/
	$(call ECO_EQUIVALENCE_INPUTS,$(ECO_BUILD)/$*/synth/ssb_slice.ref.v,$(ECO_RESULTS)/$(ECO_VARIANT_$*)/6_final.v,$(@D)/in)
	$(if $(STEPPING),python3 scripts/spare_register_names.py --registers $(ECO_RESULTS)/$(ECO_VARIANT_$*)/spare_choice.txt $(@D)/in/ssb_slice.v $(@D)/in/ssb_slice.v)
	$(call EQUIVALENCE_RUN,$(@D)) 2>&1 | tee run.log

# The check must reject the routed ECO 1 against the unchanged RTL
.PHONY: equiv-slice-eco-selftest eco-figures-selftest
equiv-slice-eco-selftest: $(ECO_RESULTS)/eco1/6_final.gds $(SLICE_SYNTH)/ssb_slice.ref.v $(ECO_EQUIVALENCE_JOB) tools/eco.mk
	rm -rf $(ECO_BUILD)/selftest/equiv && mkdir -p $(ECO_BUILD)/selftest/equiv/in
	cp -r $(SLICE_SYNTH)/ssb_slice.ref.v.boxes $(SLICE_SYNTH)/stages $(ECO_BUILD)/selftest/equiv/in/
	$(call ECO_EQUIVALENCE_INPUTS,$(SLICE_SYNTH)/ssb_slice.ref.v,$(ECO_RESULTS)/eco1/6_final.v,$(ECO_BUILD)/selftest/equiv/in)
	if $(call EQUIVALENCE_RUN,$(ECO_BUILD)/selftest/equiv) > run.log 2>&1; then \
	    echo "the equivalence check passed ECO 1 against the unchanged RTL"; exit 1; fi
	$(call ECO_EQUIVALENCE_VERDICT,$(ECO_BUILD)/selftest/equiv)
	@echo "the equivalence check rejects ECO 1 against the unchanged RTL"

# The figures must fail a layout whose grid differs from its start: here the
# start state is given one grid shape that the layout lacks
eco-figures-selftest: $(ECO_RESULTS)/eco1/eco_figures.txt
	mkdir -p $(ECO_BUILD)/selftest
	{ cat $(ECO_RESULTS)/eco1/eco_start.txt; echo 'grid {VDD M6 0 0 1 1} 1'; } > $(ECO_BUILD)/selftest/start_extra_grid.txt
	if SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" SOURCE_DB=$(ECO_RESULTS)/eco1/6_final.odb \
	    SOURCE_SDC=$(ECO_RESULTS)/eco1/6_final.sdc SPEF=$(ECO_RESULTS)/eco1/6_final.spef \
	    START_STATE=$(ECO_BUILD)/selftest/start_extra_grid.txt TARGET=$(ECO_BUILD)/selftest/figures.txt \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/report.tcl > $(ECO_BUILD)/selftest/figures.log 2>&1; then \
	    echo "the figures passed a changed grid"; exit 1; fi
	grep 'power grid' $(ECO_BUILD)/selftest/figures.log
	@echo "the figures reject a changed grid"

# Whole sign-off of each revision, as a file target on all that its
# configuration reads: the patched design, the routed variant and the base's
# routed layout that the frozen check compares it with
# ECO 1 alone is judged beside the others; the ECO revision's slice comes
# before its top, so it takes more of the cores
SIGNOFF_THREADS_eco1 ?= 3
SIGNOFF_THREADS_eco ?= 5
ECO1_SIGNOFF = $(ECO_BUILD)/eco1/signoff/report.json
ECO_SIGNOFF = $(ECO_BUILD)/eco/signoff/report.json
ECO_SIGNOFF_VARIANT_eco1 = eco1
ECO_SIGNOFF_VARIANT_eco = eco2
ECO_SIGNOFF_CONFIG_eco1 = signoff/ssb_slice$(GRADE_SUFFIX)_eco1.toml
ECO_SIGNOFF_CONFIG_eco = signoff/ssb_slice$(VARIANT_SUFFIX)_eco$(if $(STEPPING),2).toml
.PRECIOUS: $(ECO1_SIGNOFF) $(ECO_SIGNOFF)

signoff-slice-eco1: $(ECO1_SIGNOFF)
signoff-slice-eco: $(ECO_SIGNOFF)

$(ECO_BUILD)/%/signoff/report.json: $$(ECO_SIGNOFF_CONFIG_$$*) $(SLICE_LIMITS) signoff/pending \
                                    $(ECO_BUILD)/%/designs/ssb_slice.json $(ECO_BUILD)/%/synth/ssb_slice.v \
                                    $(if $(STEPPING),$(ECO_BUILD)/%/synth/ssb_slice.spares.v) \
                                    $(ECO_BUILD)/%/equiv/report.json $(SLICE_FUNC_SDC) \
                                    $(SLICE_SHIFT_SDC) $(BUILD)/ssb_slice/routed.def \
                                    $$(addprefix $(ECO_RESULTS)/$$(ECO_SIGNOFF_VARIANT_$$*)/,6_final.gds eco_figures.txt chains.txt)
	signoff run $(ECO_SIGNOFF_CONFIG_$*) -j $(SIGNOFF_THREADS_$*) --out $(@D) 2>&1 | tee $(@D).log
	test -s $@

# Timing of the bank grant cones (flow/ssb_slice/eco/grant_cone.tcl), the
# first step of a late change on a new database: before ECO 1, on the routed
# slice that it lands on (extracted wires) and on the synthesized netlists of
# that slice and of ECO 1 (ideal wires); after it, on the routed ECO 1. A
# report without a verdict: it fails only when it cannot time the cones.
ECO_CONE = $(ECO_BUILD)/grant_cone
ECO_CONE_RUN = LIBERTY="$(SLOW_LIBS)" $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/grant_cone.tcl
.PHONY: eco-grant-cone eco-grant-cone-eco1
eco-grant-cone: $(SLICE_RESULTS)/6_final.gds $(SLICE_SYNTH)/ssb_slice.v $(ECO_BUILD)/eco1/synth/ssb_slice.v \
                flow/ssb_slice/eco/grant_cone.tcl
	mkdir -p $(ECO_CONE)
	LABEL=routed SOURCE_DB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef \
	    SDC=$(SLICE_RESULTS)/6_1_fill.sdc $(ECO_CONE_RUN) > $(ECO_CONE)/routed.log 2>&1
	LABEL=synthesized NETLIST=$(SLICE_SYNTH)/ssb_slice.v SDC=$(SLICE_FUNC_SDC) $(ECO_CONE_RUN) \
	    > $(ECO_CONE)/synthesized.log 2>&1
	LABEL=synthesized-eco1 NETLIST=$(ECO_BUILD)/eco1/synth/ssb_slice.v SDC=$(SLICE_FUNC_SDC) $(ECO_CONE_RUN) \
	    > $(ECO_CONE)/synthesized_eco1.log 2>&1
	grep -h '^cone' $(ECO_CONE)/routed.log $(ECO_CONE)/synthesized.log $(ECO_CONE)/synthesized_eco1.log

eco-grant-cone-eco1: $(ECO_RESULTS)/eco1/6_final.gds flow/ssb_slice/eco/grant_cone.tcl
	mkdir -p $(ECO_CONE)
	LABEL=routed-eco1 SOURCE_DB=$(ECO_RESULTS)/eco1/6_final.odb SPEF=$(ECO_RESULTS)/eco1/6_final.spef \
	    SDC=$(ECO_RESULTS)/eco1/6_final.sdc $(ECO_CONE_RUN) > $(ECO_CONE)/routed_eco1.log 2>&1
	grep -h '^cone' $(ECO_CONE)/routed_eco1.log
