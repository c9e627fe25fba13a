# Simulator runs of the project's own checks: scan shift on netlists and the
# RTL bench with its assertions

SCAN_SIMULATOR ?= poppy
CHECK_SIM_THREADS ?= 3

# $(call SCAN_SIMULATE,TOP,SOURCES AND PLUSARGS): compiles, runs, exits 1 on $fatal
SCAN_SIMULATE = $(SCAN_SIMULATOR) sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) \
                --build-threads $(CHECK_SIM_THREADS) --top $(1) $(2)

# The simulator evaluates concurrent assertions in every run, and exits 1 on a
# failed one.
ASSERTION_SIMULATE = $(SCAN_SIMULATOR) sim --threads $(CHECK_SIM_THREADS) \
                     --build-threads $(CHECK_SIM_THREADS) --top $(1) $(2)
