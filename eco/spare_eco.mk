# ECO 2 on the stepping with spare cells, in metal and via layers only
# The revision's logic of one lane is mapped onto the spare gates' masters
# alone and connected, lane by lane, to free spares of the routed stepping
# (flow/ssb_slice/eco/spare_eco.tcl). No cell is added, removed, moved or
# resized, so the base layers stay as they are.
include flow/spare_mix.mk
SPARE_MASTERS = $(foreach word,$(SSB_SPARE_MIX),$(if $(findstring _ASAP7_,$(word)),$(word)))
SPARE_MAP_DIR = $(ECO_BUILD)/spare_map
SPARE_ECO_LANE = eco/eco2_spares.v

$(SPARE_MAP_DIR)/cells.txt: $(SPARE_ECO_LANE) eco/eco2_spares.sdc flow/spare_mix.mk scripts/mapped_cells.py \
                            $(SPARE_MAP_SCRIPT)
	rm -rf $(@D) && mkdir -p $(@D)
	$(SPARE_MAP) ssb_eco2_lane $(@D) eco/eco2_spares.sdc "$(SPARE_MASTERS)" $(SLOW_LIBS) -- $(SPARE_ECO_LANE) \
	    > $(@D)/map.log 2>&1 || { tail -5 $(@D)/map.log; exit 1; }
	python3 scripts/mapped_cells.py $(@D)/ssb_eco2_lane.v $@

$(ECO_RESULTS)/eco2/6_final.gds: $(SLICE_RESULTS)/6_final.gds $(SPARE_MAP_DIR)/cells.txt flow/ssb_slice/eco/spare_eco.tcl
	rm -rf $(ECO_RESULTS)/eco2 $(SLICE_FLOW)/logs/asap7/ssb_slice/eco2 $(SLICE_FLOW)/reports/asap7/ssb_slice/eco2 \
	    $(SLICE_FLOW)/objects/asap7/ssb_slice/eco2
	mkdir -p $(ECO_RESULTS)/eco2
	SOURCE_DB=$(SLICE_RESULTS)/6_final.odb SOURCE_SDC=$(SLICE_RESULTS)/6_1_fill.sdc SOURCE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    MAPPED_CELLS=$(SPARE_MAP_DIR)/cells.txt LANES=$(LANES) SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RESULTS=$(ECO_RESULTS)/eco2 \
	    START_STATE=$(ECO_RESULTS)/eco2/eco_start.txt CHOICE_REPORT=$(ECO_RESULTS)/eco2/spare_choice.txt \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/spare_eco.tcl 2>&1 | tee $(ECO_RESULTS)/eco2/eco.log
	cp $(ECO_RESULTS)/eco2/6_1_fill.sdc $(ECO_RESULTS)/eco2/6_final.sdc
	$(ORFS_SLICE_ECO) FLOW_VARIANT=eco2 do-6_report do-gds 2>&1 | tee $(ECO_RESULTS)/eco2/final.log

# The equivalence check must reject the routed revision against the unchanged
# RTL, and the figures a layout whose grid differs from its start
.PHONY: spare-equiv-selftest spare-figures-selftest
spare-equiv-selftest: $(ECO_RESULTS)/eco2/6_final.gds $(SLICE_SYNTH)/ssb_slice.ref.v $(ECO_EQUIVALENCE_JOB) tools/eco.mk
	rm -rf $(ECO_BUILD)/selftest/equiv && mkdir -p $(ECO_BUILD)/selftest/equiv/in
	cp -r $(SLICE_SYNTH)/ssb_slice.ref.v.boxes $(SLICE_SYNTH)/stages $(ECO_BUILD)/selftest/equiv/in/
	$(call ECO_EQUIVALENCE_INPUTS,$(SLICE_SYNTH)/ssb_slice.ref.v,$(ECO_RESULTS)/eco2/6_final.v,$(ECO_BUILD)/selftest/equiv/in)
	if $(call EQUIVALENCE_RUN,$(ECO_BUILD)/selftest/equiv) > run.log 2>&1; then \
	    echo "the equivalence check passed the metal-only ECO 2 against the unchanged RTL"; exit 1; fi
	$(call ECO_EQUIVALENCE_VERDICT,$(ECO_BUILD)/selftest/equiv)
	@echo "the equivalence check rejects the metal-only ECO 2 against the unchanged RTL"

spare-figures-selftest: $(ECO_RESULTS)/eco2/eco_figures.txt
	mkdir -p $(ECO_BUILD)/selftest
	{ cat $(ECO_RESULTS)/eco2/eco_start.txt; echo 'grid {VDD M6 0 0 1 1} 1'; } > $(ECO_BUILD)/selftest/start_extra_grid.txt
	if SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" SOURCE_DB=$(ECO_RESULTS)/eco2/6_final.odb \
	    SOURCE_SDC=$(ECO_RESULTS)/eco2/6_final.sdc SPEF=$(ECO_RESULTS)/eco2/6_final.spef \
	    START_STATE=$(ECO_BUILD)/selftest/start_extra_grid.txt TARGET=$(ECO_BUILD)/selftest/figures.txt \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/report.tcl > $(ECO_BUILD)/selftest/figures.log 2>&1; then \
	    echo "the figures passed a changed grid"; exit 1; fi
	grep 'power grid' $(ECO_BUILD)/selftest/figures.log
	@echo "the figures reject a changed grid"

# Spare cells of the stepping and of its revision: the hand-off's list
# (instance, master, place, state) and the distance from each rounder,
# arbiter and parser register to the nearest free spare of each kind
SPARES = $(BUILD)/spares
SLICE_SPARE_UNITS = $(foreach lane,0 1 2 3,$(foreach product,cos sin,\
                    {lane$(lane)_$(product)_rounder cells g_lane[$(lane)].u_lane.u_$(product)_rounder.})) \
                    $(foreach bank,0 1 2 3,{arbiter$(bank) cells u_crossbar.g_bank[$(bank)].u_arbiter.})
TOP_SPARE_UNITS = {parser registers u_parser.}
# $(call spare_report,LEFS,DEF,LIST,DISTANCES,UNITS)
spare_report = LEFS="$(1)" DEF=$(2) LIST=$(3) DISTANCES=$(4) UNITS='$(5)' \
    openroad -no_init -exit scripts/spare_report.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }; \
    grep '^spare' $(4).log

.PHONY: spare-list
spare-list: handoff-base handoff-eco scripts/spare_report.tcl
	mkdir -p $(SPARES)
	$(call spare_report,$(SLICE_LEFS),$(BUILD)/ssb_slice/routed.def,$(HANDOFF)/ssb_slice/spare_cells.txt,$(SPARES)/slice.txt,$(SLICE_SPARE_UNITS))
	$(call spare_report,$(TOP_FINAL_LEFS),$(BUILD)/ssb_top/routed.def,$(HANDOFF)/ssb_top/spare_cells.txt,$(SPARES)/top.txt,$(TOP_SPARE_UNITS))
	$(call spare_report,$(SLICE_LEFS),$(ECO_SLICE_RESULTS)/6_final.def,$(HANDOFF_ECO)/ssb_slice/spare_cells.txt,$(SPARES)/eco_slice.txt,$(SLICE_SPARE_UNITS))
	cp $(HANDOFF)/ssb_top/spare_cells.txt $(HANDOFF_ECO)/ssb_top/spare_cells.txt

# Layers on which the revision's GDS differs from the stepping's, which are
# the masks that the change would remake; a base layer among them fails it.
# The self-test adds one box on the active layer to a copy of the revision.
LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
$(ECO_RESULTS)/eco2/masks.txt: $(ECO_RESULTS)/eco2/6_final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(SLICE_RESULTS)/6_final.gds $< $(LAYER_PROPERTIES) $@.new | tee $@.log
	mv $@.new $@

.PHONY: spare-masks-selftest
spare-masks-selftest: $(ECO_RESULTS)/eco2/6_final.gds scripts/gds_layers.py scripts/gds_add_shape.py
	mkdir -p $(ECO_BUILD)/selftest
	$(PYTHON_EXE) scripts/gds_add_shape.py $< $(ECO_BUILD)/selftest/active_box.gds 11 0
	if $(PYTHON_EXE) scripts/gds_layers.py $(SLICE_RESULTS)/6_final.gds $(ECO_BUILD)/selftest/active_box.gds \
	    $(LAYER_PROPERTIES) $(ECO_BUILD)/selftest/masks.txt > $(ECO_BUILD)/selftest/masks.log 2>&1; then \
	    echo "the layer comparison passed a changed active layer"; exit 1; fi
	grep 'base layers differ' $(ECO_BUILD)/selftest/masks.log
	@echo "the layer comparison rejects a changed active layer"

# The resynthesized netlist for the sign-off run's comparison, with the
# sticky registers named after the spare flip-flops that hold them in the
# layout, since that comparison pairs registers by name
$(ECO_BUILD)/eco/synth/ssb_slice.spares.v: $(ECO_BUILD)/eco/synth/ssb_slice.v $(ECO_RESULTS)/eco2/6_final.gds \
                                           scripts/spare_register_names.py
	python3 scripts/spare_register_names.py --spares $(ECO_RESULTS)/eco2/spare_choice.txt $< $@
