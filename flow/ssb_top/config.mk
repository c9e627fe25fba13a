# ssb_top layout settings for OpenROAD-flow-scripts

FLOW_TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_TOP_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = ssb_top
export DESIGN_NICKNAME = ssb_top

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/ssb_top/synth/ssb_top.v
# The speed grade (empty for the base) names the constraints
GRADE ?=
export SDC_FILE = $(PROJECT_DIR)/constraints/ssb_top$(if $(GRADE),_$(GRADE)).func.sdc

# Slice views. The top is built on the trial views of the placed slice until
# the routed slice gives its own.
SLICE_VIEWS ?= $(PROJECT_DIR)/build/ssb_top/views
export SLICE_LEF = $(SLICE_VIEWS)/ssb_slice.place.lef
export SLICE_LIB_SLOW = $(SLICE_VIEWS)/ssb_slice.place.slow.lib
export SLICE_LIB_FAST = $(SLICE_VIEWS)/ssb_slice.place.fast.lib
export SLICE_GDS ?=

# Libraries. The memory views are read, though no memory sits at this level,
# because the constraints name their cells for the derate.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_LIB_FAST)
# The slice's memories have abstracts only, and stand empty in its GDS
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Two rows of four slices (344.52 x 87.21 um) between a west and an east
# column of the top's own logic. In x: 1.08 core margin, 10.8 west column,
# 2.16 to the first slice (snapped to 14.256), four slices with channels of
# about 4.1 um, 2.16 gap, 12.96 east column and 1.08 margin give 1420.848 um.
# In y: the rows and a 10.78 um central channel need 185.22 um of core (686
# rows). The core keeps 7.56 um (28 rows) from the north and south edges, so
# the die is 200.34 um tall and the outline 7.09:1.
export DIE_AREA  = 0 0 1420.848 200.34
export CORE_AREA = 1.08 7.56 1419.768 192.78
export SSB_WEST_COLUMN = 10.8
export SSB_EAST_COLUMN = 12.96
export SSB_COLUMN_GAP = 2.16
export SSB_SLICE_CHANNEL = 4.0
export SSB_MAX_CHANNEL = 12.0
export FOOTPRINT_TCL = $(FLOW_TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/ssb_slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_TOP_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TOP_DIR)/bumps.tcl

# Supply bumps on a 50 um pitch, one array for each rail, VSS shifted by half
# a pitch in x and y against VDD. The rows start 12.5 um up, so that both
# rails get four rows of 28 bumps in the 185 um of core height.
export SSB_BUMP_PITCH = 50
export SSB_BUMP_OFFSET_X = 25
export SSB_BUMP_OFFSET_Y = 12.5

# Routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP_DIR)/scan_stitch.tcl

# Stepping with spare cells (STEPPING=spare): spare clusters go in after the
# first global placement, ahead of the chain stitching (flow/spares.tcl), in
# the columns and the channel between the slices' rows. The mix is the
# slice's (see the specification, section on spare cells).
STEPPING ?=
ifeq ($(STEPPING),spare)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_stage.tcl
export SSB_SPARES_SCRIPT = $(PROJECT_DIR)/flow/spares.tcl
export SSB_SCAN_STITCH_SCRIPT = $(FLOW_TOP_DIR)/scan_stitch.tcl
export SSB_SPARE_GROUPS = $(FLOW_TOP_DIR)/spare_groups.tcl
include $(PROJECT_DIR)/flow/spare_mix.mk
export SSB_SPARE_MIX SSB_SPARE_FLOP SSB_SPARE_TIE
export SSB_SPARE_TIE_LOADS = 16
export SSB_SPARE_PITCH = 5 10
export SSB_SPARE_SPACING = 150
export SSB_SPARE_CLEARANCE = 0.5
# The channel's clusters hold no flip-flop: on the tree of a column, one there
# deepened the whole tree, and the top took 2,271 hold buffers against 798.
export SSB_SPARE_GRID_FLOPS = 0
endif

# Repair after placement: the top's chain ports get buffers and scan_en its
# tree first
export PRE_RESIZE_TCL = $(FLOW_TOP_DIR)/scan_enable.tcl

# Clock tree
# cts.tcl builds the core_clk trunk and hands the tree builder the nets below
# it. post_cts.tcl reads the constraints again against the built tree and
# repairs. The flow's SDC_FILE is gone by then, so the hooks get the path
# under a name of their own.
export SSB_SDC_FILE := $(SDC_FILE)
export SSB_SCAN_BY_LEAF = $(PROJECT_DIR)/flow/scan_by_leaf.tcl
export SSB_SCAN_CHAINS = 4 5
export PRE_CTS_TCL = $(FLOW_TOP_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SSB_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export SSB_TRUNK_SPACING = 175
export SSB_COLUMN_CLOCK_STAGES = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  $(CTS_TOOL_ARGS)

# Repair, at the slow corner for setup and the fast one for hold (ps)
export HOLD_SLACK_MARGIN = 10

# Detailed routing, fill and the final report
export PRE_DETAIL_ROUTE_TCL = $(FLOW_TOP_DIR)/fill.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
