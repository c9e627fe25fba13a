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

# The script connects the spares and leaves the changed nets unrouted. They
# are routed in a session of their own on SPARE_ECO_LAYERS alone, with every
# other wire held (flow/ssb_slice/eco/held_route.tcl): a net that only gained
# pins keeps its wire and gains a branch to its new pins, any other changed
# net is routed anew. scripts/def_splice.py puts that wiring into the patched
# layout, and flow/ssb_slice/eco/held_finish.tcl times it and writes the
# variant's 6_1_fill.odb.
SPARE_ECO_LAYERS ?= M2-M3
SPARE_ECO_HELD = $(ECO_RESULTS)/eco2/held
$(ECO_RESULTS)/eco2/6_final.gds: $(SLICE_RESULTS)/6_final.gds $(SPARE_MAP_DIR)/cells.txt flow/ssb_slice/eco/spare_eco.tcl \
                                 flow/ssb_slice/eco/held_route.tcl flow/ssb_slice/eco/held_finish.tcl scripts/def_splice.py
	rm -rf $(ECO_RESULTS)/eco2 $(SLICE_FLOW)/logs/asap7/ssb_slice/eco2 $(SLICE_FLOW)/reports/asap7/ssb_slice/eco2 \
	    $(SLICE_FLOW)/objects/asap7/ssb_slice/eco2
	mkdir -p $(SPARE_ECO_HELD)
	SOURCE_DB=$(SLICE_RESULTS)/6_final.odb SOURCE_SDC=$(SLICE_RESULTS)/6_1_fill.sdc SOURCE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    MAPPED_CELLS=$(SPARE_MAP_DIR)/cells.txt LANES=$(LANES) SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" \
	    RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl RESULTS=$(ECO_RESULTS)/eco2 UNROUTED_DEF=$(SPARE_ECO_HELD)/unrouted.def \
	    START_STATE=$(ECO_RESULTS)/eco2/eco_start.txt CHOICE_REPORT=$(ECO_RESULTS)/eco2/spare_choice.txt \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/spare_eco.tcl 2>&1 | tee $(ECO_RESULTS)/eco2/eco.log
	python3 scripts/def_splice.py --gained $(SLICE_RESULTS)/6_final.def $(SPARE_ECO_HELD)/unrouted.def \
	    $(SPARE_ECO_HELD)/unrouted.def.nets $(SPARE_ECO_HELD)/nets | tee -a $(ECO_RESULTS)/eco2/eco.log
	python3 scripts/def_splice.py $(SPARE_ECO_HELD)/unrouted.def $(SLICE_RESULTS)/6_final.def $(SPARE_ECO_HELD)/scratch.def \
	    --add $(SPARE_ECO_HELD)/nets.keep
	LEFS="$(SLICE_LEFS)" DEF=$(SPARE_ECO_HELD)/scratch.def NETS=$(SPARE_ECO_HELD)/unrouted.def.nets \
	    KEEP_PINS=$(SPARE_ECO_HELD)/nets.pins ROUTE_LAYERS=$(SPARE_ECO_LAYERS) ROUTED_DEF=$(SPARE_ECO_HELD)/routed.def \
	    RESULTS=$(SPARE_ECO_HELD) $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/held_route.tcl > $(SPARE_ECO_HELD)/route.log 2>&1 \
	    || { tail -5 $(SPARE_ECO_HELD)/route.log; exit 1; }
	grep '^held: ' $(SPARE_ECO_HELD)/route.log | tee -a $(ECO_RESULTS)/eco2/eco.log
	python3 scripts/def_splice.py $(SPARE_ECO_HELD)/scratch.def $(SPARE_ECO_HELD)/routed.def $(SPARE_ECO_HELD)/spliced.def \
	    --add $(SPARE_ECO_HELD)/nets.keep --replace $(SPARE_ECO_HELD)/nets.replace | tee -a $(ECO_RESULTS)/eco2/eco.log
	LEFS="$(SLICE_LEFS)" DEF=$(SPARE_ECO_HELD)/spliced.def SDC=$(SLICE_RESULTS)/6_1_fill.sdc \
	    SLOW_LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RESULTS=$(ECO_RESULTS)/eco2 \
	    CHOICE_REPORT=$(ECO_RESULTS)/eco2/spare_choice.txt NETS=$(SPARE_ECO_HELD)/unrouted.def.nets \
	    $(ECO_PLACE_ROUTE_RUN) flow/ssb_slice/eco/held_finish.tcl 2>&1 | tee -a $(ECO_RESULTS)/eco2/eco.log
	cp $(ECO_RESULTS)/eco2/6_1_fill.sdc $(ECO_RESULTS)/eco2/6_final.sdc
	$(ORFS_SLICE_ECO) FLOW_VARIANT=eco2 do-6_report do-gds 2>&1 | tee $(ECO_RESULTS)/eco2/final.log

# The splice must refuse to put a kept net's branch in place of its whole
# wire, since the branch connects only the new pins and the anchor
.PHONY: spare-splice-selftest
spare-splice-selftest: $(ECO_RESULTS)/eco2/6_final.gds scripts/def_splice.py
	mkdir -p $(ECO_BUILD)/selftest
	if python3 scripts/def_splice.py $(SPARE_ECO_HELD)/scratch.def $(SPARE_ECO_HELD)/routed.def $(ECO_BUILD)/selftest/splice.def \
	    --replace $(SPARE_ECO_HELD)/nets.keep > $(ECO_BUILD)/selftest/splice.log 2>&1; then \
	    echo "the splice put a kept net's branch in place of its wire"; exit 1; fi
	grep 'connect it differently' $(ECO_BUILD)/selftest/splice.log
	@echo "the splice rejects a kept net's branch in place of its wire"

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
# the masks that the change would remake; a base layer among them fails it,
# as does any layer outside SPARE_ECO_MASKS. The self-test adds one box on the
# active layer, and then one on M4, to a copy of the revision.
LAYER_PROPERTIES = $(PLATFORM_DIR)/KLayout/asap7.lyp
# The routing layers and the cuts that reach them from the cells' M1 pins
SPARE_ECO_MASKS = M2,M3,V1,V2
$(ECO_RESULTS)/eco2/masks.txt: $(ECO_RESULTS)/eco2/6_final.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(SLICE_RESULTS)/6_final.gds $< $(LAYER_PROPERTIES) $@.new $(SPARE_ECO_MASKS) | tee $@.log
	mv $@.new $@

.PHONY: spare-masks-selftest
spare-masks-selftest: $(ECO_RESULTS)/eco2/6_final.gds scripts/gds_layers.py scripts/gds_add_shape.py
	mkdir -p $(ECO_BUILD)/selftest
	$(PYTHON_EXE) scripts/gds_add_shape.py $< $(ECO_BUILD)/selftest/active_box.gds 11 0
	if $(PYTHON_EXE) scripts/gds_layers.py $(SLICE_RESULTS)/6_final.gds $(ECO_BUILD)/selftest/active_box.gds \
	    $(LAYER_PROPERTIES) $(ECO_BUILD)/selftest/masks.txt > $(ECO_BUILD)/selftest/masks.log 2>&1; then \
	    echo "the layer comparison passed a changed active layer"; exit 1; fi
	grep 'base layers differ' $(ECO_BUILD)/selftest/masks.log
	$(PYTHON_EXE) scripts/gds_add_shape.py $< $(ECO_BUILD)/selftest/m4_box.gds 40 0
	if $(PYTHON_EXE) scripts/gds_layers.py $(SLICE_RESULTS)/6_final.gds $(ECO_BUILD)/selftest/m4_box.gds \
	    $(LAYER_PROPERTIES) $(ECO_BUILD)/selftest/masks_m4.txt $(SPARE_ECO_MASKS) > $(ECO_BUILD)/selftest/masks_m4.log 2>&1; then \
	    echo "the layer comparison passed a changed M4"; exit 1; fi
	grep 'layers outside $(SPARE_ECO_MASKS) differ' $(ECO_BUILD)/selftest/masks_m4.log
	@echo "the layer comparison rejects a changed active layer and a changed M4"

# The resynthesized netlist for the sign-off run's comparison, with the
# sticky registers named after the spare flip-flops that hold them in the
# layout, since that comparison pairs registers by name
$(ECO_BUILD)/eco/synth/ssb_slice.spares.v: $(ECO_BUILD)/eco/synth/ssb_slice.v $(ECO_RESULTS)/eco2/6_final.gds \
                                           scripts/spare_register_names.py
	python3 scripts/spare_register_names.py --spares $(ECO_RESULTS)/eco2/spare_choice.txt $< $@

# Picture of ECO 2's change: the four lanes' window of the revision, with the
# metal that the change added and took away on M2, M3, V1 and V2
# (scripts/change_image.py)
SPARE_CHANGE_WINDOW = 205,0,300,45
runs/ssb_slice_spare_eco2_change.png: $(ECO_RESULTS)/eco2/6_final.gds scripts/change_image.py
	$(PYTHON_EXE) scripts/change_image.py $(SLICE_RESULTS)/6_final.gds $< $@ $(SPARE_CHANGE_WINDOW) 2400
.PHONY: spare-change-image
spare-change-image: runs/ssb_slice_spare_eco2_change.png
