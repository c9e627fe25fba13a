# Tool calls of the late changes

# The layout steps run on laypnr, at a thread count of their own
ECO_PLACE_ROUTE_RUN = $(PLACE_ROUTE) -threads $(ECO_THREADS) -exit
ECO_PATCH_HOOK = tools/eco_patch.tcl

# laypnr's repair moves cells for shorter wires unless told not to, and the
# ECO must leave every cell of the base where it stands.
ECO_REPAIR_ARGS = -skip_cell_moves
# Right after the patch its gates are only sized, to the wires they drive
ECO_SIZING_ARGS = -sequence {size vt_swap swap} -skip_cell_moves

# Equivalence of a routed variant with its changed RTL
# The layout drives scan_out from the chains, which the RTL ties low, so the
# two scan outputs come off the reference and off a copy of the netlist, and
# scan_en is held low. Only exit code 0 counts as a pass.
ECO_EQUIVALENCE_JOB = tools/eqcheck_slice_eco.yaml

# $(call ECO_EQUIVALENCE_INPUTS,REFERENCE,NETLIST,FOLDER[,THREADS])
define ECO_EQUIVALENCE_INPUTS
	sed -e '/^module ssb_slice(/s/ scan_out,//' -e '/^  output \[1:0\] scan_out;$$/d' $(1) > $(3)/ssb_slice.ref.v
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' $(2) > $(3)/ssb_slice.v
	! grep -q -E 'output \[1:0\] scan_out|[( ]scan_out,' $(3)/ssb_slice.ref.v $(3)/ssb_slice.v
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' -e 's|@THREADS@|$(or $(4),$(ECO_THREADS))|' \
	    $(ECO_EQUIVALENCE_JOB) > $(3)/../job.yaml
endef

# $(call ECO_EQUIVALENCE_VERDICT,FOLDER): the verdict line of a run
ECO_EQUIVALENCE_VERDICT = grep -h -o 'Verdict: [A-Z ]*' $(1)/eqcheck.log
# $(call EQUIVALENCE_REJECTED,FOLDER): succeeds only where the run ended in a
# verdict of non-equivalence (not a crash, a time-out or no answer)
EQUIVALENCE_REJECTED = grep -h -o 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.log

# Mapping of a late change onto the spare cells' masters
SPARE_MAP_SCRIPT = tools/spare_map.tcl
SPARE_MAP = $(SYNTHESIS) $(SPARE_MAP_SCRIPT)
