# Avellaneda-SSB build
include tools/tools.mk
include tools/layout.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

# Speed grade. Empty for the base at 1.06 GHz; GRADE=fast builds the 1.15 GHz
# grade of the same RTL in a build folder of its own, with its own
# constraints, design descriptions and sign-off configurations. The base's
# names, commands and results are those of an empty GRADE.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
# Stepping. Empty for the base; STEPPING=spare builds the stepping of the base
# with spare cells (see the specification, section on spare cells) in
# build/spare, with the base's RTL, constraints, design descriptions and
# limits, and sign-off configurations of its own.
STEPPING ?=
STEPPING_SUFFIX = $(if $(STEPPING),_$(STEPPING))
VARIANT_SUFFIX = $(GRADE_SUFFIX)$(STEPPING_SUFFIX)
BUILD = build$(if $(GRADE),/$(GRADE))$(if $(STEPPING),/$(STEPPING))
SLICE_FUNC_SDC = constraints/ssb_slice$(GRADE_SUFFIX).func.sdc
SLICE_SHIFT_SDC = constraints/ssb_slice$(GRADE_SUFFIX).shift.sdc
TOP_FUNC_SDC = constraints/ssb_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC = constraints/ssb_top$(GRADE_SUFFIX).shift.sdc
SLICE_DESIGN = designs/ssb_slice$(GRADE_SUFFIX).json
TOP_DESIGN = $(if $(GRADE),designs/ssb_top$(GRADE_SUFFIX).json,design.json)
SLICE_SIGNOFF_CONFIG = signoff/ssb_slice$(VARIANT_SUFFIX).toml
TOP_SIGNOFF_CONFIG = signoff/ssb_top$(VARIANT_SUFFIX).toml
SLICE_LIMITS = signoff/ssb_slice$(GRADE_SUFFIX).limits.toml
TOP_LIMITS = signoff/ssb_top$(GRADE_SUFFIX).limits.toml
# The bench runs at the grade's clock (it takes the base's 943 ps unless told)
GRADE_PLUSARGS = $(if $(GRADE),+period_ns=0.869)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LANES ?= 4

# Slow-corner libraries: LVT first, SLVT where needed, macros last
CELL_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
             OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_KINDS)))) \
            $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))

# Cells kept out of synthesis and layout. Flops are limited to those with a
# scan twin (DFFHQN to SDFH); fractional-drive cells stay out as the platform
# has them. The flow's platform file overwrites DONT_USE_CELLS, so the list
# is given on its command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
SYNTH_DONT_USE = $(DONT_USE) SDF*

RTL = $(sort $(wildcard rtl/*.v rtl/*.sv))

# The lane arbiter and rounders keep their module borders for the ECOs
ECO_MODULES = ssb_bank_arbiter ssb_rounder

# Trial views of the slice, written from its placed database for the top's
# early work. Their timing carries placement parasitics and an ideal clock.
# The slice flow may run again while the top is built, so the views come
# from a copy of the database.
SLICE_VIEWS = $(BUILD)/ssb_top/views
SLICE_VIEW_DB = $(SLICE_VIEWS)/ssb_slice.place.odb
SLICE_VIEW_SDC = $(SLICE_VIEWS)/ssb_slice.views.sdc
SLICE_LEF = $(SLICE_VIEWS)/ssb_slice.place.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/ssb_slice.place.slow.lib
SLICE_LIB_FAST = $(SLICE_VIEWS)/ssb_slice.place.fast.lib
SLICE_LIB_TYPICAL = $(SLICE_VIEWS)/ssb_slice.place.typical.lib

.PHONY: all synth-slice synth-top equiv-slice place-slice check-floorplan check-floorplan-selftest clean-slice \
        views-slice place-top check-floorplan-top check-floorplan-top-selftest clean-top \
        check-placed-slice check-placed-selftest ci route-slice gds-slice views-slice-final signoff-slice
all: place-slice check-floorplan

# Synthesis
SLICE_SYNTH = $(BUILD)/ssb_slice/synth
TOP_SYNTH = $(BUILD)/ssb_top/synth

synth-slice: $(SLICE_SYNTH)/ssb_slice.v
$(SLICE_SYNTH)/ssb_slice.v: $(RTL) $(SLICE_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $(SLICE_SYNTH) && mkdir -p $(SLICE_SYNTH)
	$(SYNTHESIS) $(SYNTH_SCRIPT) ssb_slice $(SLICE_SYNTH) $(SLICE_FUNC_SDC) \
	    "LANES=$(LANES)" "$(ECO_MODULES)" "" "$(SYNTH_DONT_USE)" $(THREADS) $(SLOW_LIBS) -- $(RTL) \
	    2>&1 | tee $(SLICE_SYNTH)/synth.log

# The top keeps each slice as a black box, timed by the slice's slow view
synth-top: $(TOP_SYNTH)/ssb_top.v
$(TOP_SYNTH)/ssb_top.v: $(RTL) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_LIB_SLOW)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	$(SYNTHESIS) $(SYNTH_SCRIPT) ssb_top $(TOP_SYNTH) $(TOP_FUNC_SDC) \
	    "" "" ssb_slice "$(SYNTH_DONT_USE)" $(THREADS) $(SLOW_LIBS) $(SLICE_LIB_SLOW) -- $(RTL) \
	    2>&1 | tee $(TOP_SYNTH)/synth.log

# Equivalence of the synthesized slice with its RTL
SLICE_EQ = $(BUILD)/ssb_slice/equiv
equiv-slice: $(SLICE_EQ)/report.json
$(SLICE_EQ)/report.json: $(SLICE_SYNTH)/ssb_slice.v $(EQUIVALENCE_JOB)
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	cp -r $(SLICE_SYNTH)/ssb_slice.v $(SLICE_SYNTH)/ssb_slice.ref.v $(SLICE_SYNTH)/ssb_slice.ref.v.boxes \
	    $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIVALENCE_JOB) > $(SLICE_EQ)/job.yaml
	$(call EQUIVALENCE_RUN,$(SLICE_EQ)) 2>&1 | tee run.log

empty =
space = $(empty) $(empty)
comma = ,

# Equivalence of the slice after global placement with its RTL: the netlist of
# the placed layout, with the flops swapped for scan flops, the chains stitched
# and scan_out driven by them, against the same reference, with scan_en held
# low and scan_out taken off both sides
SLICE_PLACED_EQ = $(BUILD)/ssb_slice/equiv_placed
.PHONY: equiv-placed-slice equiv-placed-selftest
equiv-placed-slice: $(SLICE_PLACED_EQ)/report.json
$(SLICE_PLACED_EQ)/report.json: $(BUILD)/ssb_slice/placed.def $(SLICE_SYNTH)/ssb_slice.v scripts/write_netlist.tcl \
                                $(ECO_EQUIVALENCE_JOB) tools/eco.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	LEFS="$(SLICE_LEFS)" DEF=$< NETLIST=$(@D)/placed.v $(PLACE_ROUTE_RUN) scripts/write_netlist.tcl \
	    > $(@D)/netlist.log 2>&1
	cp -r $(SLICE_SYNTH)/ssb_slice.ref.v.boxes $(SLICE_SYNTH)/stages $(@D)/in/
	$(call ECO_EQUIVALENCE_INPUTS,$(SLICE_SYNTH)/ssb_slice.ref.v,$(@D)/placed.v,$(@D)/in,$(THREADS))
	$(call EQUIVALENCE_RUN,$(@D)) 2>&1 | tee run.log

# The check must reject the placed netlist with the data and scan inputs of
# one scan flop swapped (with scan_en low, the flop then captures its scan
# input): only a verdict of non-equivalence counts, no crash, time-out or
# undecided run. The flop is the register of bc_out_data[0], which an output
# shows; a swap deep inside the logic left the top's proof undecided.
equiv-placed-selftest: $(SLICE_PLACED_EQ)/report.json scripts/netlist_swap_pins.py
	rm -rf $(BUILD)/selftest/equiv_placed && mkdir -p $(BUILD)/selftest/equiv_placed/in
	python3 scripts/netlist_swap_pins.py $(SLICE_PLACED_EQ)/placed.v $(BUILD)/selftest/equiv_placed/swapped.v \
	    --instance 'bc_out_data[0]$$_DFF_P_'
	cp -r $(SLICE_SYNTH)/ssb_slice.ref.v.boxes $(SLICE_SYNTH)/stages $(BUILD)/selftest/equiv_placed/in/
	$(call ECO_EQUIVALENCE_INPUTS,$(SLICE_SYNTH)/ssb_slice.ref.v,$(BUILD)/selftest/equiv_placed/swapped.v,$(BUILD)/selftest/equiv_placed/in,$(THREADS))
	if $(call EQUIVALENCE_RUN,$(BUILD)/selftest/equiv_placed) > run.log 2>&1; then \
	    echo "the equivalence check passed a placed netlist with two pins of one flop swapped"; exit 1; fi
	$(call EQUIVALENCE_REJECTED,$(BUILD)/selftest/equiv_placed)
	@echo "the equivalence check rejects the placed netlist with two pins of one flop swapped"

# Equivalence of the top after global placement with its RTL: its own flops
# swapped for scan flops and stitched into chains 4 and 5, each slice compared
# at its pins, scan_en held low and scan_out taken off both sides
TOP_PLACED_EQ = $(BUILD)/ssb_top/equiv_placed
.PHONY: equiv-placed-top equiv-placed-top-selftest
equiv-placed-top: $(TOP_PLACED_EQ)/report.json
$(TOP_PLACED_EQ)/report.json: $(BUILD)/ssb_top/placed.def $(TOP_SYNTH)/ssb_top.v scripts/write_netlist.tcl \
                              $(TOP_EQUIVALENCE_JOB) tools/tools.mk
	rm -rf $(@D) && mkdir -p $(@D)/in
	LEFS="$(TOP_LEFS)" DEF=$< NETLIST=$(@D)/placed.v $(PLACE_ROUTE_RUN) scripts/write_netlist.tcl \
	    > $(@D)/netlist.log 2>&1
	cp -r $(TOP_SYNTH)/ssb_top.ref.v.boxes $(TOP_SYNTH)/stages $(@D)/in/
	$(call TOP_EQUIVALENCE_INPUTS,$(TOP_SYNTH)/ssb_top.ref.v,$(@D)/placed.v,$(@D)/in,$(realpath $(SLICE_LIB_SLOW)),$(THREADS))
	$(call EQUIVALENCE_RUN,$(@D)) 2>&1 | tee run.log

# The check must reject the placed top with the data and scan inputs of the
# output stage's register of out_data[0] swapped
equiv-placed-top-selftest: $(TOP_PLACED_EQ)/report.json scripts/netlist_swap_pins.py
	rm -rf $(BUILD)/selftest/equiv_placed_top && mkdir -p $(BUILD)/selftest/equiv_placed_top/in
	python3 scripts/netlist_swap_pins.py $(TOP_PLACED_EQ)/placed.v $(BUILD)/selftest/equiv_placed_top/swapped.v \
	    --instance 'u_output_stage.head_data[0]$$_DFF_P_'
	cp -r $(TOP_SYNTH)/ssb_top.ref.v.boxes $(TOP_SYNTH)/stages $(BUILD)/selftest/equiv_placed_top/in/
	$(call TOP_EQUIVALENCE_INPUTS,$(TOP_SYNTH)/ssb_top.ref.v,$(BUILD)/selftest/equiv_placed_top/swapped.v,$(BUILD)/selftest/equiv_placed_top/in,$(realpath $(SLICE_LIB_SLOW)),$(THREADS))
	if $(call EQUIVALENCE_RUN,$(BUILD)/selftest/equiv_placed_top) > run.log 2>&1; then \
	    echo "the equivalence check passed a placed top with two pins of one flop swapped"; exit 1; fi
	$(call EQUIVALENCE_REJECTED,$(BUILD)/selftest/equiv_placed_top)
	@echo "the equivalence check rejects the placed top with two pins of one flop swapped"

# Slice layout through global placement
SLICE_NETLIST ?= $(SLICE_SYNTH)/ssb_slice.v
SLICE_FLOW = $(BUILD)/ssb_slice/flow
SLICE_RESULTS = $(SLICE_FLOW)/results/asap7/ssb_slice/base
SLICE_HOOKS = $(addprefix flow/ssb_slice/,config.mk pins.tcl floorplan.tcl tapcell.tcl pdn.tcl \
              scan_swap.tcl density.tcl scan_stitch.tcl) \
              $(if $(STEPPING),flow/spares.tcl flow/spare_stage.tcl flow/ssb_slice/spare_groups.tcl)
ORFS_SLICE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ssb_slice/config.mk \
             WORK_HOME=$(CURDIR)/$(SLICE_FLOW) $(FLOW_TOOL_VARS) DONT_USE_CELLS="$(DONT_USE)" \
             SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) $(if $(GRADE),GRADE=$(GRADE))$(if $(STEPPING), STEPPING=$(STEPPING))

place-slice: $(BUILD)/ssb_slice/placed.def $(BUILD)/ssb_slice/place_report.txt runs/ssb_slice$(VARIANT_SUFFIX)_place.png

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_NETLIST) $(SLICE_FUNC_SDC) $(SLICE_HOOKS)
	rm -rf $(SLICE_FLOW) && mkdir -p $(SLICE_FLOW)
	$(ORFS_SLICE) $(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb 2>&1 | tee $(SLICE_FLOW)/flow.log

$(BUILD)/ssb_slice/placed.def: $(SLICE_RESULTS)/3_3_place_gp.odb flow/ssb_slice/write_def.tcl
	SOURCE_DB=$(SLICE_RESULTS)/2_floorplan.odb TARGET_DEF=$(BUILD)/ssb_slice/floorplan.def \
	    $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl
	SOURCE_DB=$< TARGET_DEF=$@ $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl

$(BUILD)/ssb_slice/place_report.txt: $(SLICE_RESULTS)/3_3_place_gp.odb flow/ssb_slice/report_place.tcl
	SOURCE_DB=$< LIBERTY="$(SLOW_LIBS)" SDC=$(SLICE_FUNC_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	    $(PLACE_ROUTE_RUN) flow/ssb_slice/report_place.tcl > $@.log 2>&1
	grep -v -E '^(read |.*generated-by)' $@.log > $@

runs/ssb_slice$(VARIANT_SUFFIX)_place.png: $(BUILD)/ssb_slice/placed.def flow/ssb_slice/layout_image.tcl
	LEFS="$(SLICE_LEFS)" SOURCE_DEF=$< TARGET_IMAGE=$(BUILD)/ssb_slice/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ssb_slice/layout_image.tcl
	mkdir -p runs && cp $(BUILD)/ssb_slice/placed.png $@

# Slice layout from placement to GDS
# Every step after global placement runs again when a hook or setting
# changes, because the flow itself does not follow its hooks.
SLICE_ROUTE_HOOKS = $(addprefix flow/ssb_slice/,scan_ports.tcl cts.tcl post_cts.tcl global_route.tcl fill.tcl) \
                    flow/scan_by_leaf.tcl tools/layout.mk
SLICE_SYNTH_RESULTS = $(abspath $(SLICE_RESULTS)/1_2_yosys.v) $(abspath $(SLICE_RESULTS)/1_2_yosys.sdc)
ORFS_SLICE_LATE = $(ORFS_SLICE) $(LAYOUT_TOOL_VARS) $(addprefix -o ,$(SLICE_SYNTH_RESULTS))

route-slice: $(SLICE_RESULTS)/5_route.odb
gds-slice: $(BUILD)/ssb_slice/routed.def $(SLICE_RESULTS)/6_final.gds runs/ssb_slice$(VARIANT_SUFFIX)_route.png

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_ROUTE_HOOKS)
	cd $(SLICE_RESULTS) && rm -f 3_4_* 3_5_* 3_place.* 4_* 5_* 6_* route.guide
	$(ORFS_SLICE_LATE) $(abspath $@) 2>&1 | tee $(SLICE_FLOW)/route.log

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	cd $(SLICE_RESULTS) && rm -f 6_*
	$(ORFS_SLICE_LATE) $(abspath $@) 2>&1 | tee $(SLICE_FLOW)/gds.log

# The database, netlist and parasitics come with the GDS
$(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.v 6_final.spef): $(SLICE_RESULTS)/6_final.gds ;

$(BUILD)/ssb_slice/routed.def: $(SLICE_RESULTS)/6_final.gds flow/ssb_slice/write_def.tcl
	SOURCE_DB=$(SLICE_RESULTS)/6_final.odb TARGET_DEF=$@ $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl

runs/ssb_slice$(VARIANT_SUFFIX)_route.png: $(BUILD)/ssb_slice/routed.def flow/ssb_slice/layout_image.tcl
	LEFS="$(SLICE_LEFS)" SOURCE_DEF=$< TARGET_IMAGE=$(BUILD)/ssb_slice/routed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ssb_slice/layout_image.tcl
	mkdir -p runs && cp $(BUILD)/ssb_slice/routed.png $@

# Slice views for the top
VIEW_SESSION = SOURCE_DB=$(SLICE_VIEW_DB) SDC=$(SLICE_VIEW_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
               $(PLACE_ROUTE_RUN) flow/ssb_slice/write_views.tcl

views-slice: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_LIB_TYPICAL)

$(SLICE_VIEW_DB): $(SLICE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(SLICE_VIEWS) && cp $< $@

# The driving cell of the clock port would count into every arc of the model
$(SLICE_VIEW_SDC): $(SLICE_FUNC_SDC)
	mkdir -p $(SLICE_VIEWS) && sed -e '/set_driving_cell/d' $< > $@

$(SLICE_LIB_SLOW) $(SLICE_LEF) &: $(SLICE_VIEW_DB) $(SLICE_VIEW_SDC) flow/ssb_slice/write_views.tcl
	LIBERTY="$(SLOW_LIBS)" VIEW_NAME=ssb_slice_place_slow TARGET_LIB=$(SLICE_LIB_SLOW) TARGET_LEF=$(SLICE_LEF) \
	    $(VIEW_SESSION) > $(SLICE_VIEWS)/slow.log 2>&1
	grep '^view ' $(SLICE_VIEWS)/slow.log

$(SLICE_LIB_FAST): $(SLICE_VIEW_DB) $(SLICE_VIEW_SDC) flow/ssb_slice/write_views.tcl
	LIBERTY="$(FAST_LIBS)" VIEW_NAME=ssb_slice_place_fast TARGET_LIB=$@ \
	    $(VIEW_SESSION) > $(SLICE_VIEWS)/fast.log 2>&1
	grep '^view ' $(SLICE_VIEWS)/fast.log

# Sign-off takes the typical view for power
$(SLICE_LIB_TYPICAL): $(SLICE_VIEW_DB) $(SLICE_VIEW_SDC) flow/ssb_slice/write_views.tcl
	LIBERTY="$(TYPICAL_LIBS)" VIEW_NAME=ssb_slice_place_typical TARGET_LIB=$@ \
	    $(VIEW_SESSION) > $(SLICE_VIEWS)/typical.log 2>&1
	grep '^view ' $(SLICE_VIEWS)/typical.log

# Views of the routed slice, one corner a session, on the extracted wires of
# the final database
FINAL_VIEWS = $(BUILD)/ssb_slice/views
FINAL_VIEW_SDC = $(FINAL_VIEWS)/ssb_slice.views.sdc
FINAL_VIEW_SESSION = SOURCE_DB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef \
                     SDC=$(FINAL_VIEW_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
                     $(PLACE_ROUTE_RUN) flow/ssb_slice/write_views.tcl

views-slice-final: $(FINAL_VIEWS)/ssb_slice.lef $(foreach corner,slow typical fast,$(FINAL_VIEWS)/ssb_slice.$(corner).lib)

$(FINAL_VIEW_SDC): $(SLICE_FUNC_SDC)
	mkdir -p $(FINAL_VIEWS) && sed -e '/set_driving_cell/d' $< > $@

$(FINAL_VIEWS)/ssb_slice.slow.lib $(FINAL_VIEWS)/ssb_slice.lef &: $(SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) \
                                                               flow/ssb_slice/write_views.tcl
	LIBERTY="$(SLOW_LIBS)" VIEW_NAME=ssb_slice_slow TARGET_LIB=$(FINAL_VIEWS)/ssb_slice.slow.lib \
	    TARGET_LEF=$(FINAL_VIEWS)/ssb_slice.lef $(FINAL_VIEW_SESSION) > $(FINAL_VIEWS)/slow.log 2>&1
	grep '^view ' $(FINAL_VIEWS)/slow.log

$(FINAL_VIEWS)/ssb_slice.typical.lib: $(SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) flow/ssb_slice/write_views.tcl
	LIBERTY="$(TYPICAL_LIBS)" VIEW_NAME=ssb_slice_typical TARGET_LIB=$@ $(FINAL_VIEW_SESSION) > $(FINAL_VIEWS)/typical.log 2>&1
	grep '^view ' $(FINAL_VIEWS)/typical.log

$(FINAL_VIEWS)/ssb_slice.fast.lib: $(SLICE_RESULTS)/6_final.gds $(FINAL_VIEW_SDC) flow/ssb_slice/write_views.tcl
	LIBERTY="$(FAST_LIBS)" VIEW_NAME=ssb_slice_fast TARGET_LIB=$@ $(FINAL_VIEW_SESSION) > $(FINAL_VIEWS)/fast.log 2>&1
	grep '^view ' $(FINAL_VIEWS)/fast.log

# Whole sign-off of the routed slice. Each sign-off run is a file target on
# everything that its configuration reads, so that it runs from a clean
# checkout and again when an input changes. A run's report stays when its
# verdict fails, for the reader and for the level above, which judges it.
SIGNOFF_THREADS_SLICE ?= 6
SLICE_SIGNOFF = $(BUILD)/ssb_slice/signoff/report.json
SIGNOFF_DESIGN_INPUTS = $(RTL) $(wildcard tb/*.sv tb/*/*.v tests/cases/*/*) signoff/pending
.PRECIOUS: $(SLICE_SIGNOFF)

signoff-slice: $(SLICE_SIGNOFF)
$(SLICE_SIGNOFF): $(SLICE_SIGNOFF_CONFIG) $(SLICE_LIMITS) $(SLICE_DESIGN) $(SIGNOFF_DESIGN_INPUTS) \
                  $(SLICE_FUNC_SDC) $(SLICE_SHIFT_SDC) $(SLICE_SYNTH)/ssb_slice.v \
                  $(BUILD)/ssb_slice/routed.def $(SLICE_RESULTS)/6_final.gds
	signoff run $(SLICE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS_SLICE) --out $(@D) 2>&1 | tee $(@D).log
	test -s $@

# Top layout through global placement, on the slice's views
TOP_NETLIST ?= $(TOP_SYNTH)/ssb_top.v
TOP_FLOW = $(BUILD)/flow_top
TOP_RESULTS = $(TOP_FLOW)/results/asap7/ssb_top/base
TOP_HOOKS = $(addprefix flow/ssb_top/,config.mk pins.tcl floorplan.tcl tapcell.tcl pdn.tcl bumps.tcl \
            scan_stitch.tcl) flow/ssb_slice/scan_swap.tcl \
            $(if $(STEPPING),flow/spares.tcl flow/spare_stage.tcl flow/ssb_top/spare_groups.tcl)
ORFS_TOP = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ssb_top/config.mk \
           WORK_HOME=$(CURDIR)/$(TOP_FLOW) $(FLOW_TOOL_VARS) DONT_USE_CELLS="$(DONT_USE)" \
           SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
           $(if $(GRADE),GRADE=$(GRADE))$(if $(STEPPING), STEPPING=$(STEPPING))
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_LEF)

place-top: $(BUILD)/ssb_top/placed.def $(BUILD)/ssb_top/place_report.txt runs/ssb_top$(VARIANT_SUFFIX)_place.png

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_HOOKS) \
                                 $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)
	rm -rf $(TOP_FLOW) && mkdir -p $(TOP_FLOW)
	$(ORFS_TOP) $(CURDIR)/$(TOP_RESULTS)/3_3_place_gp.odb 2>&1 | tee $(TOP_FLOW)/flow.log

$(BUILD)/ssb_top/placed.def: $(TOP_RESULTS)/3_3_place_gp.odb flow/ssb_slice/write_def.tcl
	SOURCE_DB=$(TOP_RESULTS)/2_floorplan.odb TARGET_DEF=$(BUILD)/ssb_top/floorplan.def \
	    $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl
	SOURCE_DB=$< TARGET_DEF=$@ $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl
	cp $(TOP_RESULTS)/bumps.txt $(BUILD)/ssb_top/bumps.txt

$(BUILD)/ssb_top/place_report.txt: $(TOP_RESULTS)/3_3_place_gp.odb flow/ssb_top/report_place.tcl
	SOURCE_DB=$< LIBERTY="$(SLOW_LIBS) $(SLICE_LIB_SLOW)" SDC=$(TOP_FUNC_SDC) \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl $(PLACE_ROUTE_RUN) flow/ssb_top/report_place.tcl > $@.log 2>&1
	grep -v -E '^(read |.*generated-by)' $@.log > $@

runs/ssb_top$(VARIANT_SUFFIX)_place.png: $(BUILD)/ssb_top/placed.def flow/ssb_slice/layout_image.tcl
	LEFS="$(TOP_LEFS)" SOURCE_DEF=$< TARGET_IMAGE=$(BUILD)/ssb_top/placed.png RESOLUTION=1.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ssb_slice/layout_image.tcl
	mkdir -p runs && cp $(BUILD)/ssb_top/placed.png $@

# Floorplan and scan targets, on the placed slice
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CHECK_FLOORPLAN = LEFS="$(SLICE_LEFS)" CONFIG=flow/ssb_slice/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/ssb_slice/placed.def
	STAGE=floorplan DEF=$(BUILD)/ssb_slice/floorplan.def $(CHECK_FLOORPLAN)
	STAGE=placed DEF=$< $(CHECK_FLOORPLAN)

# The check must reject a slice with a turned macro
check-floorplan-selftest: $(BUILD)/ssb_slice/placed.def
	tests/floorplan/turn_macro.sh $< $(BUILD)/ssb_slice/turned_macro.def
	if STAGE=placed DEF=$(BUILD)/ssb_slice/turned_macro.def $(CHECK_FLOORPLAN); then \
	    echo "check-floorplan passed a turned macro"; exit 1; fi

# Floorplan and scan targets, on the placed top
CHECK_FLOORPLAN_TOP = LEVEL=top LEFS="$(TOP_LEFS)" CONFIG=flow/ssb_top/config.mk \
                      openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: $(BUILD)/ssb_top/placed.def
	STAGE=floorplan DEF=$(BUILD)/ssb_top/floorplan.def $(CHECK_FLOORPLAN_TOP)
	STAGE=placed DEF=$< $(CHECK_FLOORPLAN_TOP)

# The check must reject a top whose south row stands upright (DEF N for FS)
check-floorplan-top-selftest: $(BUILD)/ssb_top/placed.def
	sed -e '/^ *- u_slice5 ssb_slice /s/) FS /) N /' $< > $(BUILD)/ssb_top/upright_row.def
	grep -q '^ *- u_slice5 ssb_slice .*) N ' $(BUILD)/ssb_top/upright_row.def
	if STAGE=placed DEF=$(BUILD)/ssb_top/upright_row.def $(CHECK_FLOORPLAN_TOP); then \
	    echo "check-floorplan-top passed an upright south row"; exit 1; fi

clean-slice:
	rm -rf $(BUILD)/ssb_slice

clean-top:
	rm -rf $(BUILD)/ssb_top/synth $(BUILD)/flow_top $(BUILD)/ssb_top/*.def

# Placed slice: every endpoint constrained, every constraint matched, macros
# legal and supplies connected. A constraint that matches nothing is only a
# warning in the timer, so the log is searched for it.
print-%:
	@echo '$($*)'

check-placed-slice: $(BUILD)/ssb_slice/placed.def
	LEFS="$(SLICE_LEFS)" LIBS="$(SLOW_LIBS)" DEF=$< SDC=$(SLICE_FUNC_SDC) \
	    openroad -no_init -exit scripts/check_placed.tcl 2>&1 | tee $(BUILD)/ssb_slice/check_placed.log
	! grep -E 'STA-0[0-9]+.*not found|no valid objects' $(BUILD)/ssb_slice/check_placed.log

# The check must reject a turned macro and a constraint that matches nothing
check-placed-selftest: $(BUILD)/ssb_slice/placed.def
	mkdir -p $(BUILD)/selftest
	tests/floorplan/turn_macro.sh $< $(BUILD)/selftest/turned_macro.def
	{ cat $(SLICE_FUNC_SDC); echo 'set_input_delay 0 -clock core_clk [get_ports no_such_port]'; } \
	    > $(BUILD)/selftest/unmatched.sdc
	if LEFS="$(SLICE_LEFS)" LIBS="$(SLOW_LIBS)" DEF=$(BUILD)/selftest/turned_macro.def SDC=$(SLICE_FUNC_SDC) \
	    openroad -no_init -exit scripts/check_placed.tcl > $(BUILD)/selftest/turned.log 2>&1; then \
	    echo "check-placed passed a turned macro"; exit 1; fi
	LEFS="$(SLICE_LEFS)" LIBS="$(SLOW_LIBS)" DEF=$< SDC=$(BUILD)/selftest/unmatched.sdc \
	    openroad -no_init -exit scripts/check_placed.tcl > $(BUILD)/selftest/unmatched.log 2>&1 || true
	if ! grep -q -E 'STA-0[0-9]+.*not found' $(BUILD)/selftest/unmatched.log; then \
	    echo "check-placed missed an unmatched constraint"; exit 1; fi
	@echo "check-placed rejects both bad inputs"

# Landing checks, as CI runs them
ci:
	scripts/ci_checks.sh

include tools/sim.mk
include scripts/checks.mk
include flow/ssb_top/backend.mk

# Every level of both revisions from a clean checkout to GDS, the sign-off
# command on each, and the project's own checks on the routed levels of both.
# The layouts are built first, one flow after another. The sign-off runs and
# the own checks then run side by side, each with its own thread count: the
# three slices at once, each top once its slice's run has ended (the top
# judges the slice by it), and the own checks of both revisions beside them.
SIGNOFF_JOBS ?= 7
# make grade builds the speed grade's base levels alone; make grade-eco adds
# its ECO revision.
ECO_LAYOUTS = $(if $(STEPPING),eco2-slice views-slice-eco gds-top-eco equiv-slice-eco eco-rtl-eco,eco1-slice eco2-slice \
              views-slice-eco gds-top-eco equiv-slice-eco1 equiv-slice-eco eco-rtl-eco)
SIGNOFF_LAYOUTS = gds-slice views-slice-final place-slice place-top gds-top \
                  $(if $(GRADE),,$(ECO_LAYOUTS))
.PHONY: signoff signoff-layouts own-checks
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) -j $(SIGNOFF_JOBS) --output-sync=target signoff-slice signoff-slice-eco1 signoff-slice-eco \
	    signoff-top signoff-top-eco signoff-checks-base signoff-checks-eco handoff-check handoff-check-selftests

signoff-layouts: $(SIGNOFF_LAYOUTS)

# The 1.15 GHz grade from a clean checkout, in build/fast: both levels to GDS
# with the slice's views, then side by side the sign-off runs of the slice
# and of the top (which judges the slice by the slice's run), the grade's own
# checks on its routed levels and their self-tests, and its hand-off with the
# hand-off check and its self-test. make signoff keeps the scope of release
# 1.0 and does not build the grade.
.PHONY: grade grade-layouts
grade:
	$(MAKE) GRADE=fast signoff-layouts
	$(MAKE) GRADE=fast -j $(SIGNOFF_JOBS) --output-sync=target signoff-slice signoff-top signoff-checks-base \
	    handoff-check-base handoff-check-selftest

# The ECO revision of the 1.15 GHz grade from a clean checkout, in build/fast:
# the grade's layouts, then both late changes on its routed slice with their
# equivalence, the ECO slice's views and the top's GDS merged with it; then
# side by side the sign-off runs of ECO 1 alone, of the revision's slice and
# of its top (which judges the slice by the slice's run), the revision's own
# checks and their self-tests, its hold report and drop stand-in, and its
# hand-off with the hand-off check and its self-test.
.PHONY: grade-eco
grade-eco:
	$(MAKE) GRADE=fast signoff-layouts
	$(MAKE) GRADE=fast $(ECO_LAYOUTS)
	$(MAKE) GRADE=fast -j $(SIGNOFF_JOBS) --output-sync=target signoff-slice-eco1 signoff-slice-eco signoff-top-eco \
	    signoff-checks-eco eco-function-checks eco-hold-drop handoff-check-eco handoff-check-selftest-eco

# The release bars on the grade's ECO revision: the sign-off runs of the
# revision's slice and top again with --release, side by side, each in a
# folder of its own, on what make grade-eco leaves. The top judges the slice
# by the slice's run of make grade-eco.
# The stepping with spare cells and its revision, ECO 2 in metal and via
# layers alone, from a clean checkout, in build/spare: both levels of the
# stepping to GDS, ECO 2 on its routed slice with its equivalence, the
# revision's slice views and the top's GDS merged with it; then side by side
# the sign-off runs of both slices and both tops (each top judges its slice
# by the slice's run), the own checks of both with their self-tests, the
# revision's function checks, the hold reports and drop stand-ins of both,
# and the hand-off of both with the hand-off check, its self-test and the
# list of spare cells.
.PHONY: spare spare-release
spare:
	$(MAKE) STEPPING=spare signoff-layouts
	$(MAKE) STEPPING=spare -j $(SIGNOFF_JOBS) --output-sync=target signoff-slice signoff-slice-eco signoff-top \
	    signoff-top-eco signoff-checks-base signoff-checks-eco eco-function-checks eco-hold-drop handoff-check \
	    handoff-check-selftests spare-list

# The release bars on the stepping and its revision: the sign-off runs of
# both slices and both tops again with --release, all four side by side, each
# in a folder of its own, on what make spare leaves. Each top judges its slice
# by the slice's run of make spare. Every log is kept, and the target fails
# when any run fails.
# The tops' drc takes most of their time, so they get the larger share of
# the cores.
SPARE_RELEASE_RUNS = build/spare/release
SPARE_RELEASE_SLICE_THREADS ?= 3
SPARE_RELEASE_TOP_THREADS ?= 6
spare_release_run = signoff run signoff/$(1).toml --release -j $(2) --out $(SPARE_RELEASE_RUNS)/$(1) \
    > $(SPARE_RELEASE_RUNS)/$(1).log 2>&1
spare-release:
	$(MAKE) STEPPING=spare -q $(addprefix build/spare/,ssb_slice/signoff/report.json eco/eco/signoff/report.json \
	    ssb_top/signoff/report.json ssb_top/signoff_eco/report.json) \
	    || { echo "make spare has not left all four sign-off runs"; exit 1; }
	rm -rf $(SPARE_RELEASE_RUNS) && mkdir -p $(SPARE_RELEASE_RUNS)
	$(call spare_release_run,ssb_slice_spare,$(SPARE_RELEASE_SLICE_THREADS)) & slice=$$!; \
	$(call spare_release_run,ssb_slice_spare_eco2,$(SPARE_RELEASE_SLICE_THREADS)) & slice_eco=$$!; \
	$(call spare_release_run,ssb_top_spare,$(SPARE_RELEASE_TOP_THREADS)) & top=$$!; \
	$(call spare_release_run,ssb_top_spare_eco2,$(SPARE_RELEASE_TOP_THREADS)) & top_eco=$$!; \
	status=0; for run in $$slice $$slice_eco $$top $$top_eco; do wait $$run || status=1; done; \
	tail -n 1 $(SPARE_RELEASE_RUNS)/*.log; exit $$status

.PHONY: grade-eco-release
grade-eco-release:
	$(MAKE) GRADE=fast eco-release-runs

# The release bars on the grade: each level's sign-off run again with
# --release, where nothing may be open, on the layouts and runs that make
# grade leaves, one level after the other, each in a folder of its own. The
# top still judges the slice by the slice's run of make grade.
.PHONY: grade-release release-runs
grade-release:
	$(MAKE) GRADE=fast release-runs

RELEASE_RUNS = $(BUILD)/release
release-runs: $(SLICE_SIGNOFF) $(TOP_SIGNOFF)
	mkdir -p $(RELEASE_RUNS)
	signoff run $(SLICE_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS_SLICE) --out $(RELEASE_RUNS)/ssb_slice 2>&1 \
	    | tee $(RELEASE_RUNS)/ssb_slice.log
	signoff run $(TOP_SIGNOFF_CONFIG) --release -j $(SIGNOFF_THREADS_TOP) --out $(RELEASE_RUNS)/ssb_top 2>&1 \
	    | tee $(RELEASE_RUNS)/ssb_top.log

# The base's own checks on its routed levels; the drop stand-in takes the
# slice's own drop from its sign-off run
own-checks: $(SIGNOFF_LAYOUTS) $(SLICE_SIGNOFF)
	$(MAKE) -j1 flat-timing check-targets scan-shift-slice scan-shift-top four-state random-start bank-probes \
	    ir-spread hold-report

# Each own check must reject its bad input on the final layouts
SELFTESTS = check-placed-selftest check-floorplan-selftest check-floorplan-top-selftest scan-shift-slice-selftest \
            scan-shift-top-selftest flat-timing-selftest check-targets-selftest hold-report-selftest \
            ir-spread-selftest bank-probes-selftest
.PHONY: selftests
selftests: $(SIGNOFF_LAYOUTS) $(SLICE_SIGNOFF)
	$(MAKE) -j1 $(SELFTESTS)

# In make signoff each revision's own checks and then their self-tests run
# as one job, beside the sign-off runs
.PHONY: signoff-checks-base signoff-checks-eco
signoff-checks-base: own-checks
	$(MAKE) -j1 selftests

signoff-checks-eco: eco-checks
	$(MAKE) -j1 eco-selftests

# Hand-off views of the revision: GDS, abstract LEF, Liberty of each corner,
# netlist, parasitics, stand-alone constraints of both modes and pin order,
# for each level. The kit has one set of extraction rules, which serves every
# corner, so each level has one parasitics file.
HANDOFF = $(BUILD)/handoff/base
PIN_ORDER = openroad -no_init -exit scripts/pin_order.tcl
TOP_VIEW_SDC = $(HANDOFF)/ssb_top/ssb_top.views.sdc
TOP_VIEW_SESSION = SOURCE_DB=$(TOP_BACKEND_RESULTS)/6_final.odb SPEF=$(TOP_BACKEND_RESULTS)/6_final.spef \
                   SDC=$(TOP_VIEW_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl CELL_NAME=ssb_top \
                   $(PLACE_ROUTE_RUN) flow/ssb_slice/write_views.tcl

# Every hand-off (each revision and grade) names, for each clock, the register
# nearest the mean arrival at every corner, with each corner's arrivals from
# a session of its own (scripts/clock_arrivals.tcl, scripts/reference_pins.py).
# With the three corners loaded together the latencies mix: on the grade's
# slice the register so chosen sat 13.5 ps from the slow corner's mean, and
# the hand-off check failed by 13.4 ps.
# $(call reference_by_corner,SLICE VIEWS or empty,DATABASE,PARASITICS,PROJECT SDC,TARGET)
define reference_by_corner
	for pair in SS:SLOW:slow TT:TYPICAL:typical FF:FAST:fast; do \
	    corner=$${pair%%:*}; rest=$${pair#*:}; kind=$${rest%%:*}; view=$${rest#*:}; \
	    case $$kind in SLOW) libs="$(SLOW_LIBS)";; TYPICAL) libs="$(TYPICAL_LIBS)";; FAST) libs="$(FAST_LIBS)";; esac; \
	    if [ -n "$(1)" ]; then libs="$$libs $(1).$$view.lib"; fi; \
	    LIBERTY="$$libs" SOURCE_DB=$(2) SPEF=$(3) SDC=$(4) $(PLACE_ROUTE_RUN) scripts/clock_arrivals.tcl \
	        > $(5).arrivals.$$corner 2>&1 || { tail -5 $(5).arrivals.$$corner; exit 1; }; \
	done
	python3 scripts/reference_pins.py $(5).raw $(5).arrivals.SS $(5).arrivals.TT $(5).arrivals.FF | tee -a $(5).log
endef

# The shift-mode files explain their scan-enable constants in the header
shift_header = echo "\#"; \
    echo "\# Shift mode. Scan shifting holds scan_en at 1. With that constant on the port,"; \
    echo "\# OpenSTA passes no rising clock edge through the kit's clock gates (their"; \
    echo "\# conditional arcs), and every gated register would go untimed. The constant is"; \
    echo "\# therefore set on the scan flip-flops' SE pins, where it selects the scan path,"; \
    echo "\# and the clock gates' CLK-to-SE checks are disabled: with SE at 1 a gate passes"; \
    echo "\# the clock whatever its enable, as the last lines of this file state. Both"; \
    echo "\# stand for scan_en = 1 and time what sign-off's shift mode times.";

# Stand-alone constraints of one mode, written from the project's on the
# routed database, with a header that says what they are
# $(call standalone_sdc,SLICE VIEWS or empty,DATABASE,PARASITICS,PROJECT SDC,TARGET)
define standalone_sdc
	SLOW_LIBERTY="$(SLOW_LIBS) $(if $(1),$(1).slow.lib)" TYPICAL_LIBERTY="$(TYPICAL_LIBS) $(if $(1),$(1).typical.lib)" \
	    FAST_LIBERTY="$(FAST_LIBS) $(if $(1),$(1).fast.lib)" SOURCE_DB=$(2) SPEF=$(3) SDC=$(4) TARGET=$(5).raw WORK=$(5) \
	    $(PLACE_ROUTE_RUN) scripts/standalone_sdc.tcl > $(5).log 2>&1 || { tail -5 $(5).log; exit 1; }
	$(call reference_by_corner,$(1),$(2),$(3),$(4),$(5))
	rm -f $(5).project.sdc $(5).written.sdc
	{ echo "# $(notdir $(5)): stand-alone constraints of the routed level, written by make handoff"; \
	  echo "# (scripts/standalone_sdc.tcl) from $(4) on the routed database and its"; \
	  echo "# extracted parasitics. Times in ps, capacitances in fF."; \
	  echo "# Each port delay refers to the clock's arrival at the register clock pin that"; \
	  echo "# it names (-reference_pin): the register nearest the mean clock arrival of the"; \
	  echo "# level's registers at every corner, each corner timed in a session of its own;"; \
	  echo "# the specification counts the port budgets from that mean."; \
	  echo "# They read in OpenSTA with nothing else installed."; \
	  $(if $(findstring .shift.sdc,$(5)),$(shift_header)) \
	  awk '/^#/ { held = held $$0 "\n"; next } \
	       /^set_(max_delay|min_delay|false_path|multicycle_path)/ { if (held != "") printf "# Reason of the exceptions below, as the project states it:\n%s", held; held = ""; next } \
	       { held = "" }' $(4); \
	  grep -v '^#' $(5).raw; } > $(5)
	rm $(5).raw
	grep '^standalone_sdc' $(5).log
endef

.PHONY: handoff handoff-base handoff-check handoff-check-base handoff-check-selftest handoff-check-selftests
# make handoff also builds the hand-off of the 1.15 GHz grade and of its ECO
# revision, in build/fast
.PHONY: handoff-grade handoff-grade-eco
handoff: handoff-base $(if $(GRADE)$(STEPPING),,handoff-eco handoff-grade handoff-grade-eco handoff-spare)

# The stepping's and its revision's hand-off, with the list of spare cells
.PHONY: handoff-spare
handoff-spare:
	$(MAKE) STEPPING=spare handoff-base handoff-eco spare-list

handoff-grade:
	$(MAKE) GRADE=fast handoff-base

handoff-grade-eco:
	$(MAKE) GRADE=fast handoff-eco

handoff-base: gds-slice views-slice-final gds-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/ssb_slice $(HANDOFF)/ssb_top
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/ssb_slice/ssb_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/ssb_slice/ssb_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/ssb_slice/ssb_slice.spef
	cp $(FINAL_VIEWS)/ssb_slice.lef $(FINAL_VIEWS)/ssb_slice.slow.lib $(FINAL_VIEWS)/ssb_slice.typical.lib \
	    $(FINAL_VIEWS)/ssb_slice.fast.lib $(HANDOFF)/ssb_slice/
	$(call standalone_sdc,,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,$(SLICE_FUNC_SDC),$(HANDOFF)/ssb_slice/ssb_slice.func.sdc)
	$(call standalone_sdc,,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,$(SLICE_SHIFT_SDC),$(HANDOFF)/ssb_slice/ssb_slice.shift.sdc)
	LEFS="$(SLICE_LEFS)" DEF=$(BUILD)/ssb_slice/routed.def TARGET=$(HANDOFF)/ssb_slice/pin_order.txt $(PIN_ORDER)
	cp $(TOP_BACKEND_RESULTS)/6_final.gds $(HANDOFF)/ssb_top/ssb_top.gds
	cp $(TOP_BACKEND_RESULTS)/6_final.v $(HANDOFF)/ssb_top/ssb_top.v
	cp $(TOP_BACKEND_RESULTS)/6_final.spef $(HANDOFF)/ssb_top/ssb_top.spef
	$(call standalone_sdc,$(FINAL_VIEWS)/ssb_slice,$(TOP_BACKEND_RESULTS)/6_final.odb,$(TOP_BACKEND_RESULTS)/6_final.spef,$(TOP_FUNC_SDC),$(HANDOFF)/ssb_top/ssb_top.func.sdc)
	$(call standalone_sdc,$(FINAL_VIEWS)/ssb_slice,$(TOP_BACKEND_RESULTS)/6_final.odb,$(TOP_BACKEND_RESULTS)/6_final.spef,$(TOP_SHIFT_SDC),$(HANDOFF)/ssb_top/ssb_top.shift.sdc)
	sed -e '/set_driving_cell/d' $(TOP_FUNC_SDC) > $(TOP_VIEW_SDC)
	LIBERTY="$(SLOW_LIBS) $(FINAL_VIEWS)/ssb_slice.slow.lib" VIEW_NAME=ssb_top_slow \
	    TARGET_LIB=$(HANDOFF)/ssb_top/ssb_top.slow.lib TARGET_LEF=$(HANDOFF)/ssb_top/ssb_top.lef \
	    $(TOP_VIEW_SESSION) > $(HANDOFF)/ssb_top/slow.log 2>&1
	LIBERTY="$(TYPICAL_LIBS) $(FINAL_VIEWS)/ssb_slice.typical.lib" VIEW_NAME=ssb_top_typical \
	    TARGET_LIB=$(HANDOFF)/ssb_top/ssb_top.typical.lib $(TOP_VIEW_SESSION) > $(HANDOFF)/ssb_top/typical.log 2>&1
	LIBERTY="$(FAST_LIBS) $(FINAL_VIEWS)/ssb_slice.fast.lib" VIEW_NAME=ssb_top_fast \
	    TARGET_LIB=$(HANDOFF)/ssb_top/ssb_top.fast.lib $(TOP_VIEW_SESSION) > $(HANDOFF)/ssb_top/fast.log 2>&1
	rm $(TOP_VIEW_SDC)
	LEFS="$(TOP_FINAL_LEFS)" DEF=$(BUILD)/ssb_top/routed.def TARGET=$(HANDOFF)/ssb_top/pin_order.txt $(PIN_ORDER)
	ls -l $(HANDOFF)/*

# The hand-off's constraints in plain OpenSTA: each mode of each routed level
# at each corner, on the parasitics of that level's sign-off run, must give
# the run's worst setup and hold slack. The sign-off command picks the
# register that the port budgets count from anew at each corner, with its own
# timer; the hand-off names, for each clock, the register nearest the mean
# arrival at every corner, each corner timed alone (at most 0.12 ps from
# it). Paths between registers then agree to 0.01 ps, and paths through
# ports within 2.04 ps (the grade slice's port hold at SS in release 1.1;
# 1.56 ps on the base and ECO slices, 0.93 ps on their tops, runs/handoff.rst).
# The bound is 3 ps. The same sessions on the hand-off's own parasitics are
# logged for the record.
OPEN_TIMER = sta
HANDOFF_CHECK_TOLERANCE_NS = 0.003
# $(call handoff_check,LEVEL FOLDER,NAME,SLICE VIEWS,SIGNOFF FOLDER,OUT)
handoff_check = DIR=$(1) NAME=$(2) SLICE_VIEWS=$(3) SIGNOFF_DIR=$(4) OUT=$(5) \
    SLOW_LIBERTY="$(SLOW_LIBS)" TYPICAL_LIBERTY="$(TYPICAL_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" \
    TIMER=$(OPEN_TIMER) TOLERANCE_NS=$(HANDOFF_CHECK_TOLERANCE_NS) scripts/handoff_check.sh

handoff-check: handoff-check-base handoff-check-eco
handoff-check-selftests: handoff-check-selftest handoff-check-selftest-eco

handoff-check-base: handoff-base $(SLICE_SIGNOFF) $(TOP_SIGNOFF) scripts/handoff_check.sh scripts/handoff_timing.tcl \
                    scripts/compare_slack.py
	mkdir -p $(HANDOFF)/check
	$(call handoff_check,$(HANDOFF)/ssb_slice,ssb_slice,,$(dir $(SLICE_SIGNOFF)),$(HANDOFF)/check/ssb_slice) \
	    | tee $(HANDOFF)/check/ssb_slice.txt
	$(call handoff_check,$(HANDOFF)/ssb_top,ssb_top,$(HANDOFF)/ssb_slice/ssb_slice,$(dir $(TOP_SIGNOFF)),$(HANDOFF)/check/ssb_top) \
	    | tee $(HANDOFF)/check/ssb_top.txt

# The check must fail on the slice's functional constraints with the clock
# period cut by about 5% (943 to 900 ps, or the grade's 869 to 830 ps), on the
# hand-off of every revision and grade
CORE_PERIOD_PS = $(if $(GRADE),869,943)
SELFTEST_PERIOD_PS = $(if $(GRADE),830,900)
# $(call handoff_check_selftest,HAND-OFF FOLDER,SIGNOFF FOLDER,WORK FOLDER)
define handoff_check_selftest
	rm -rf $(3) && mkdir -p $(3)
	cp $(1)/ssb_slice/ssb_slice.v $(1)/ssb_slice/ssb_slice.spef $(1)/ssb_slice/ssb_slice.shift.sdc $(3)/
	sed -e 's/-period $(CORE_PERIOD_PS).000000 /-period $(SELFTEST_PERIOD_PS).000000 /' $(1)/ssb_slice/ssb_slice.func.sdc \
	    > $(3)/ssb_slice.func.sdc
	grep -q -e '-period $(SELFTEST_PERIOD_PS).000000 ' $(3)/ssb_slice.func.sdc
	if $(call handoff_check,$(3),ssb_slice,,$(2),$(3)/check) > $(3)/check.txt 2>&1; then \
	    echo "the hand-off check passed a clock period of $(SELFTEST_PERIOD_PS) ps"; exit 1; fi
	grep '^FAIL setup/func/SS' $(3)/check.txt
	@echo "the hand-off check rejects a clock period of $(SELFTEST_PERIOD_PS) ps"
endef

handoff-check-selftest: handoff-base $(SLICE_SIGNOFF) scripts/handoff_check.sh
	$(call handoff_check_selftest,$(HANDOFF),$(dir $(SLICE_SIGNOFF)),$(BUILD)/handoff/selftest)

include eco/eco.mk
include eco/top_eco.mk
