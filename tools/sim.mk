# Simulator runs of the bench outside the sign-off command: four-state from
# power-up, and two-state from random start states of the design
SIMULATOR ?= poppy
SIM_SOURCES = $(RTL) tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v \
              tb/cells/ICGx1_ASAP7_75t_L.v tb/ssb_tb.sv
FOUR_STATE_RUNS = core_reset link_reset both_resets
RANDOM_START_SEEDS = 1 2 3
# Plus-arguments of every run, such as the rounding of a revision or the
# clock period of a speed grade
SIM_PLUSARGS ?= $(GRADE_PLUSARGS)

.PHONY: four-state random-start
four-state:
	mkdir -p $(BUILD)/sim
	for run in $(FOUR_STATE_RUNS); do \
	    $(SIMULATOR) sim $(SIM_SOURCES) --top ssb_tb --threads 2 +test=$$run +seed=1 $(SIM_PLUSARGS) \
	        > $(BUILD)/sim/four_state_$$run.log 2>&1 || { echo "four-state $$run failed"; exit 1; }; \
	    tail -1 $(BUILD)/sim/four_state_$$run.log | grep -qx 'BENCH PASS' || { echo "four-state $$run: no BENCH PASS"; exit 1; }; \
	    echo "four-state $$run: BENCH PASS"; \
	done

random-start:
	mkdir -p $(BUILD)/sim
	for seed in $(RANDOM_START_SEEDS); do \
	    $(SIMULATOR) sim $(SIM_SOURCES) --top ssb_tb --threads 2 --two-state=random:$$seed --two-state-module ssb_top \
	        +test=both_resets +seed=$$seed $(SIM_PLUSARGS) > $(BUILD)/sim/random_start_$$seed.log 2>&1 || { echo "random start $$seed failed"; exit 1; }; \
	    tail -1 $(BUILD)/sim/random_start_$$seed.log | grep -qx 'BENCH PASS' || { echo "random start $$seed: no BENCH PASS"; exit 1; }; \
	    echo "random start $$seed: BENCH PASS"; \
	done

# $(call SIMULATE,SOURCES,TOP,LOG,PLUSARGS): one run of a bench, passed only
# when its last line is BENCH PASS
SIMULATE = $(SIMULATOR) sim $(1) --top $(2) --threads 2 $(4) > $(3) 2>&1 && tail -1 $(3) | grep -qx 'BENCH PASS'

# $(call SIMULATE_BENCH,SOURCES,TOP,LOG,PLUSARGS): one run of the top-level
# bench with the kernel macros starting from random contents, as the memories
# do on silicon. In four states the never-loaded slice of +test=empty_slice
# walks unknown entries into its queues, and every check on its grants fails.
SIMULATE_BENCH = $(call SIMULATE,$(1),$(2),$(3),--two-state=random:1 --two-state-module fakeram_256x64 $(4))
