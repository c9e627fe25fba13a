# Top layout from the netlist to GDS and its sign-off, on the routed slice
# The flow runs in a folder of its own, so place-top keeps its figures. It
# takes the routed slice's views and GDS, and every step runs again when a
# hook, a setting, the constraints or the slice change.

TOP_BACKEND = $(BUILD)/ssb_top/flow
TOP_BACKEND_RESULTS = $(TOP_BACKEND)/results/asap7/ssb_top/base
TOP_SLICE_GDS = $(SLICE_RESULTS)/6_final.gds
TOP_SLICE_VIEWS = $(FINAL_VIEWS)/ssb_slice.lef $(FINAL_VIEWS)/ssb_slice.slow.lib $(FINAL_VIEWS)/ssb_slice.fast.lib
TOP_BACKEND_HOOKS = $(wildcard flow/ssb_top/*.tcl) flow/scan_by_leaf.tcl flow/ssb_top/config.mk flow/ssb_top/backend.mk \
                    flow/ssb_slice/scan_swap.tcl tools/layout.mk $(TOP_FUNC_SDC) \
                    $(if $(STEPPING),flow/spares.tcl flow/spare_stage.tcl)
TOP_FINAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(FINAL_VIEWS)/ssb_slice.lef
TOP_BACKEND_SYNTH = $(abspath $(TOP_BACKEND_RESULTS)/1_2_yosys.v) $(abspath $(TOP_BACKEND_RESULTS)/1_2_yosys.sdc)

# The stock per-stage reports time paths from scan_en, which gates the clock
# ahead of the registers that the port delays refer to, and never end.
ORFS_TOP_BACKEND = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ssb_top/config.mk \
                   WORK_HOME=$(CURDIR)/$(TOP_BACKEND) $(FLOW_TOOL_VARS) $(LAYOUT_TOOL_VARS) \
                   DONT_USE_CELLS="$(DONT_USE)" SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
                   SLICE_LEF=$(abspath $(FINAL_VIEWS)/ssb_slice.lef) \
                   SLICE_LIB_SLOW=$(abspath $(FINAL_VIEWS)/ssb_slice.slow.lib) \
                   SLICE_LIB_FAST=$(abspath $(FINAL_VIEWS)/ssb_slice.fast.lib) \
                   SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) SKIP_REPORT_METRICS=1 $(if $(GRADE),GRADE=$(GRADE))$(if $(STEPPING), STEPPING=$(STEPPING))

.PHONY: route-top gds-top signoff-top signoff-top-sources

route-top: $(TOP_BACKEND_RESULTS)/5_route.odb
gds-top: $(BUILD)/ssb_top/routed.def $(TOP_BACKEND_RESULTS)/6_final.gds runs/ssb_top$(VARIANT_SUFFIX)_route.png runs/ssb_top$(VARIANT_SUFFIX)_merged.png

$(TOP_BACKEND_RESULTS)/5_route.odb: $(TOP_NETLIST) $(TOP_BACKEND_HOOKS) $(TOP_SLICE_VIEWS)
	rm -rf $(TOP_BACKEND) && mkdir -p $(TOP_BACKEND)
	$(ORFS_TOP_BACKEND) $(abspath $@) 2>&1 | tee $(TOP_BACKEND)/route.log

$(TOP_BACKEND_RESULTS)/6_final.gds: $(TOP_BACKEND_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	cd $(TOP_BACKEND_RESULTS) && rm -f 6_*
	$(ORFS_TOP_BACKEND) $(addprefix -o ,$(TOP_BACKEND_SYNTH)) $(abspath $@) 2>&1 | tee $(TOP_BACKEND)/gds.log

$(BUILD)/ssb_top/routed.def: $(TOP_BACKEND_RESULTS)/6_final.gds flow/ssb_slice/write_def.tcl
	SOURCE_DB=$(TOP_BACKEND_RESULTS)/6_final.odb TARGET_DEF=$@ $(PLACE_ROUTE_RUN) flow/ssb_slice/write_def.tcl
	cp $(TOP_BACKEND_RESULTS)/bumps.txt $(BUILD)/ssb_top/routed_bumps.txt

runs/ssb_top$(VARIANT_SUFFIX)_route.png: $(BUILD)/ssb_top/routed.def flow/ssb_slice/layout_image.tcl
	LEFS="$(TOP_FINAL_LEFS)" SOURCE_DEF=$< TARGET_IMAGE=$(BUILD)/ssb_top/routed.png RESOLUTION=1.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/ssb_slice/layout_image.tcl
	mkdir -p runs && cp $(BUILD)/ssb_top/routed.png $@

# The merged GDS as built: the slices' cells and routing, the M8 and M9 mesh
# and the bumps, the whole strip and its west end
PYTHON_EXE ?= python3
runs/ssb_top$(VARIANT_SUFFIX)_merged.png: $(TOP_BACKEND_RESULTS)/6_final.gds $(BUILD)/ssb_top/routed.def scripts/merged_image.py
	$(PYTHON_EXE) scripts/merged_image.py $< $(BUILD)/ssb_top/routed_bumps.txt $(BUILD)/ssb_top/merged.png 2400
	mkdir -p runs && cp $(BUILD)/ssb_top/merged.png $@ && cp $(BUILD)/ssb_top/merged_west.png runs/ssb_top$(VARIANT_SUFFIX)_merged_west.png

# Drop analysis feeds: the bump list of the routed top, written into the
# sign-off configurations of both revisions, of the base or of the grade
TOP_SOURCE_CONFIGS = $(if $(GRADE)$(STEPPING),$(TOP_SIGNOFF_CONFIG) signoff/ssb_top$(VARIANT_SUFFIX)_eco$(if $(STEPPING),2).toml,signoff/ssb_top.toml signoff/ssb_top_eco.toml)
signoff-top-sources: $(BUILD)/ssb_top/routed.def
	$(foreach config,$(TOP_SOURCE_CONFIGS),python3 flow/ssb_top/power_sources.py $(BUILD)/ssb_top/routed_bumps.txt $(config) &&) true

# Sign-off of the routed top, on the routed slice's views of every corner,
# its GDS and its sign-off report
SIGNOFF_THREADS_TOP ?= 7
TOP_SIGNOFF = $(BUILD)/ssb_top/signoff/report.json
.PRECIOUS: $(TOP_SIGNOFF)

signoff-top: $(TOP_SIGNOFF)
$(TOP_SIGNOFF): $(TOP_SIGNOFF_CONFIG) $(TOP_LIMITS) $(TOP_DESIGN) $(SIGNOFF_DESIGN_INPUTS) \
                $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_SYNTH)/ssb_top.v \
                $(BUILD)/ssb_top/routed.def $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP_SLICE_GDS) \
                $(FINAL_VIEWS)/ssb_slice.lef $(foreach corner,slow typical fast,$(FINAL_VIEWS)/ssb_slice.$(corner).lib) \
                $(SLICE_SIGNOFF)
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS_TOP) --out $(@D) 2>&1 | tee $(@D).log
	test -s $@

# Figures of each stage at both corners, for the run records
TOP_STAGE_REPORTS = $(BUILD)/ssb_top/stages
TOP_STAGES = 3_5_place_dp:ideal:placement 4_1_cts:built:placement 5_1_grt:built:global_routing \
             6_final:built:$(TOP_BACKEND_RESULTS)/6_final.spef
TOP_CORNER_LIBS.slow = $(SLOW_LIBS) $(FINAL_VIEWS)/ssb_slice.slow.lib
TOP_CORNER_LIBS.fast = $(FAST_LIBS) $(FINAL_VIEWS)/ssb_slice.fast.lib

.PHONY: report-top
report-top: $(TOP_BACKEND_RESULTS)/6_final.gds flow/ssb_top/report_stage.tcl
	mkdir -p $(TOP_STAGE_REPORTS)
	$(foreach stage,$(TOP_STAGES),$(foreach corner,slow fast,\
	    CORNER_NAME=$(corner) LIBERTY="$(TOP_CORNER_LIBS.$(corner))" \
	    SOURCE_DB=$(TOP_BACKEND_RESULTS)/$(word 1,$(subst :, ,$(stage))).odb TREE=$(word 2,$(subst :, ,$(stage))) \
	    PARASITICS=$(word 3,$(subst :, ,$(stage))) SDC=$(TOP_FUNC_SDC) RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	    $(PLACE_ROUTE_RUN) flow/ssb_top/report_stage.tcl \
	    > $(TOP_STAGE_REPORTS)/$(word 1,$(subst :, ,$(stage))).$(corner).log 2>&1 &&)) true
	grep -H -E '^(wns|tns) max|^worst slack' $(TOP_STAGE_REPORTS)/*.log
