# acc_engine in ASAP7, OpenROAD-flow-scripts settings by stage

ACC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ACC_FLOW := $(ACC_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = acc_engine
export DESIGN_NICKNAME = acc_engine

# Sources
ACC_RTL ?= $(addprefix $(ACC_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ACC_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(ACC_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ACC_ROOT)/constraints/func.sdc

# The flow times scan_en free (see func.sdc), and hooks after the clock tree
# source the SDC again under this name, because SDC_FILE is unset by then.
export ACC_SCAN_FREE = 1
export ACC_SDC_FILE = $(SDC_FILE)

# Hold on core_clk inputs is repaired 25 ps beyond the budget (func.sdc), the most
# that sign-off read those paths below the flow's view in run 016.
export ACC_PORT_HOLD_MARGIN = 25

# SRAM macros, typical-only views in both corners
ACC_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(ACC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(ACC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners: synthesis at SS, repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(ACC_FLOW)/layer_rc.tcl

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. Adders are left to ABC,
# because the stock map's FAx1 and HAxp5 are slow at the slow corner. Modules are
# kept, so cells carry their module's name and each module's size is reported.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1142
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan: the outline fixed at RTL freeze, 1.3:1 at 52% of the core with the
# frozen netlist's cells and macros together (135,213 cells, run 007)
export DIE_AREA = 0 0 288.735 223.018
export CORE_AREA = 2.052 2.160 286.686 220.860
export FOOTPRINT_TCL = $(ACC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ACC_FLOW)/macros.tcl
export PRE_FLOORPLAN_TCL = $(ACC_FLOW)/before_floorplan.tcl
export POST_FLOORPLAN_TCL = $(ACC_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(ACC_FLOW)/tapcell.tcl
export PDN_TCL = $(ACC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ACC_FLOW)/after_pdn.tcl

# Placement
export PLACE_DENSITY = 0.56

# Repair aims 25% under the slew limit. Extracted slews in run 016 came out up to
# 34% over the limit on nets that the global-routing repair had passed.
export SLEW_MARGIN = 25
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ACC_FLOW)/after_global_place.tcl
export PRE_RESIZE_TCL = $(ACC_FLOW)/before_resize.tcl
export POST_DETAIL_PLACE_TCL = $(ACC_FLOW)/place_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# core_clk runs from its pin up a trunk to the middle of its sinks and down a
# five-level H-tree to the clock gates and the ungated registers' clusters
# (clock_tree.tcl). The tree builder makes only the leaf trees below them, and the
# leaves are balanced against each other afterwards. The macros' clock pins come
# off the tree for the build and are tapped back once the leaves are balanced.
# Repair after the tree runs in our own hook, with the port budgets taken from
# the built tree.
#
# The builder uses its root buffer at both levels of a leaf tree. BUFx24 took 24
# to 30 ps a stage there, at 10 to 30 fF, so the leaves take BUFx12f, which
# brought the balance target at SS from 344.8 to 333.3 ps.
export PRE_CTS_TCL = $(ACC_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(ACC_FLOW)/after_clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-apply_ndr root_only -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1

# Margins of the repair after the tree and after global routing, from sign-off's
# slack against the flow's global-routing view on run 016's endpoints (doc/plan.rst)
export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 10

# Final database and GDS
# The fakeram macros have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(ACC_FLOW)/before_global_route.tcl

# The balance pads are chosen again on global-route arrivals, which followed run
# 016's extracted arrivals far better than the tree stage's estimate did
# (correlation 0.93 against 0.39), and the stage's repair runs again after them.
export POST_GLOBAL_ROUTE_TCL = $(ACC_FLOW)/clock_rebalance.tcl

# Detailed routing runs on fourteen threads with nothing heavy beside it, so that
# the stage (3 h 38 min on eleven threads in run 022) fits a working session. Its
# memory follows the routed area, not the thread count (runs 007 and 008).
export DETAILED_ROUTE_THREADS = 14

# The router runs its stock count of passes. The post-route antenna loop is
# skipped, because it runs the router again on the whole block, and antennas are
# repaired after global routing and judged by sign-off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Sizing after the ECO's flavour swaps (mk/flow.mk, eco stage), for the slew
# that the swaps leave on drivers already SL: off until the nets that it routes
# again have passed sign-off's routing check (run 017 left corner-spacing
# violations against their neighbours)
export ECO_SIZING = 0
