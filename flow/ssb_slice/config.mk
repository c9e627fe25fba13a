# ssb_slice layout settings for OpenROAD-flow-scripts

FLOW_SLICE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SLICE_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = ssb_slice
export DESIGN_NICKNAME = ssb_slice

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ssb_slice/synth/ssb_slice.v
# The speed grade (empty for the base) names the constraints
GRADE ?=
export SDC_FILE = $(PROJECT_DIR)/constraints/ssb_slice$(if $(GRADE),_$(GRADE)).func.sdc

# Libraries: LVT first, SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The memories have abstracts only. The GDS merge takes one pattern, so both
# kinds are matched by their common prefix.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The slice is 315 rows (85.05 um) tall, the height that the top strip gives
# each row of slices. The width sets 46% utilization at the floorplan (cells,
# taps and macros over the core) for the first full synthesis at four lanes:
# 5,520 um2 of cells and taps after the scan swap and 7,959 um2 of macros over
# 0.46 give 29,300 um2, or 342.4 um of core width.
export DIE_AREA  = 0 0 344.52 87.21
export CORE_AREA = 1.08 1.08 343.44 86.13
export FOOTPRINT_TCL = $(FLOW_SLICE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SLICE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SLICE_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_SLICE_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_SLICE_DIR)/pdn.tcl

# Routing layers: M8 and M9 carry power only, M7 belongs to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SLICE_DIR)/density.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SLICE_DIR)/scan_stitch.tcl

# Stepping with spare cells (STEPPING=spare): spare clusters go in after the
# first global placement, ahead of the chain stitching (flow/spares.tcl).
# A cluster holds the general gates below, a scan flip-flop and tie cells;
# the mix and counts follow from the late changes (see the specification,
# section on spare cells).
STEPPING ?=
ifeq ($(STEPPING),spare)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_stage.tcl
export SSB_SPARES_SCRIPT = $(PROJECT_DIR)/flow/spares.tcl
export SSB_SCAN_STITCH_SCRIPT = $(FLOW_SLICE_DIR)/scan_stitch.tcl
export SSB_SPARE_GROUPS = $(FLOW_SLICE_DIR)/spare_groups.tcl
include $(PROJECT_DIR)/flow/spare_mix.mk
export SSB_SPARE_MIX SSB_SPARE_FLOP SSB_SPARE_TIE
export SSB_SPARE_TIE_LOADS = 16
export SSB_SPARE_PITCH = 40 20
export SSB_SPARE_SPACING = 10
export SSB_SPARE_CLEARANCE = 3
export SSB_SPARE_GRID_FLOPS = 1
endif
export PRE_DETAIL_PLACE_TCL = $(FLOW_SLICE_DIR)/density.tcl

# Instances that the ECOs rewrite (lane arbiter and rounders) get spare room
export SSB_SPARE_ROOM_CELLS = *.u_arbiter.* *_rounder.*
export SSB_SPARE_ROOM_SITES = 4

# Resizing after placement
export PRE_RESIZE_TCL = $(FLOW_SLICE_DIR)/scan_ports.tcl

# Clock tree
# The tree is built by the flow's step with these arguments, between our own
# hooks: cts.tcl takes the memories off the clock net and sets the clock wire
# estimate, post_cts.tcl hangs them on the register tree, reads the
# constraints again against the built tree and repairs. The flow's SDC_FILE
# is gone by then, so the hooks get the path under a name of their own.
export SSB_SDC_FILE := $(SDC_FILE)
export SSB_SCAN_BY_LEAF = $(PROJECT_DIR)/flow/scan_by_leaf.tcl
export SSB_SCAN_CHAINS = 0 1
export SSB_MEMORY_CLOCK_LEAD = 2
export SSB_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SLICE_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_SLICE_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  $(CTS_TOOL_ARGS)

# Repair, at the slow corner for setup and the fast one for hold (ps). The
# hold margin covers the few picoseconds that flat timing at the top reads
# worse than the slice alone.
export HOLD_SLACK_MARGIN = 10

# The stock per-stage reports time paths from every input, and scan_en gates
# the clock ahead of the registers that the port delays refer to. Such a
# report can run without end, so they are left out and post_cts.tcl prints
# its own slack.
export SKIP_REPORT_METRICS = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SLICE_DIR)/global_route.tcl

# Detailed routing and fill
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SLICE_DIR)/fill.tcl
