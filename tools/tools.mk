# Tool names and options, included by the top-level Makefile

THREADS ?= 6

# Synthesis: gatesyn runs the script with the words that follow it
SYNTHESIS ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: the flow scripts and the layout scripts run on laypnr
PLACE_ROUTE ?= /usr/local/bin/laypnr
PLACE_ROUTE_RUN = $(PLACE_ROUTE) -threads $(THREADS) -exit
# The timer's plain reading (each arc alone, as the sign-off run times)
PLAIN_ARCS_SCRIPT = tools/timer_plain_arcs.tcl
FLOW_TOOL_VARS = OPENROAD_EXE=$(PLACE_ROUTE) NUM_CORES=$(THREADS)

# Equivalence: eqcheck refuses a path through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down
EQUIVALENCE ?= eqcheck
EQUIVALENCE_JOB = tools/eqcheck_slice.yaml
EQUIVALENCE_RUN = cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml
