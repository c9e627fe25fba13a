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

# Equivalence of the placed top with its RTL, each slice compared at its pins
# (its view gives their directions). Both clocks are listed, so the check
# leaves the crossings to others. The layout drives scan_out from the chains,
# which the RTL ties low or takes from the slices' chains, so scan_out comes
# off the reference and off a copy of the netlist, and scan_en is held low.
TOP_EQUIVALENCE_JOB = tools/eqcheck_top.yaml
# $(call TOP_EQUIVALENCE_INPUTS,REFERENCE,NETLIST,FOLDER,SLICE_LIBERTY,THREADS)
define TOP_EQUIVALENCE_INPUTS
	sed -e '/^module ssb_top(/s/, scan_out);$$/);/' -e '/^  output \[5:0\] scan_out;$$/d' $(1) > $(3)/ssb_top.ref.v
	perl -0pe 's/,\n    scan_out\);\n/);\n/; s/\n output \[5:0\] scan_out;\n/\n wire [5:0] scan_out;\n/' $(2) > $(3)/ssb_top.v
	! grep -q -E 'output \[5:0\] scan_out|[( ]scan_out[,)]' $(3)/ssb_top.ref.v $(3)/ssb_top.v
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(4)))|' -e 's|@THREADS@|$(5)|' \
	    $(TOP_EQUIVALENCE_JOB) > $(3)/../job.yaml
endef
