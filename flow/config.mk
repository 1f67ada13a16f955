# pcr_engine flow settings

PCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME     = pcr_engine
export DESIGN_NICKNAME = pcr_engine
export VERILOG_FILES   = $(sort $(wildcard $(PCR_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PCR_ROOT)/flow/constraints/pcr_engine.sdc

# Seven-layer platform, derived by make_platform.tcl
export PLATFORM     = asap7
export PLATFORM_DIR = $(PCR_ROOT)/build/platform/asap7_7m
PCR_KIT_DIR         = $(FLOW_HOME)/platforms/asap7

# Work folders
export WORK_HOME = $(PCR_ROOT)/build/flow

# Memories
export ADDITIONAL_LEFS = $(PCR_KIT_DIR)/lef/fakeram_32x46.lef \
                         $(PCR_KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PCR_KIT_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PCR_KIT_DIR)/lib/NLDM/fakeram_256x128.lib

# Threshold voltages: LVT gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis maps at the slow corner, repair sees both
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT           = $(PCR_ROOT)/flow/synth/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc -booth
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 900
export CLOCK_GATE_MIN_FLOPS   = 8

# Map logic in LVT only; timing repair may swap to SLVT where a path needs it
export SYNTH_LOGIC_DONT_USE   = *_ASAP7_75t_R *_ASAP7_75t_SL

# Floorplan: ORFS starts at 48%, and floorplan.tcl then sizes the die itself
export CORE_UTILIZATION  = 48
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN       = 2

# Hooks, in the order the flow sources them:
#   floorplan.tcl     2_1 floorplan, after ORFS's own start: die, tracks, macros, row cuts, reserved M7
#   pins.tcl          2_1 floorplan, at its end: pins beside the placed macros
#   scan_replace.tcl  2_2 macro placement, after it: scan flops, before the grid
#   pdn.tcl           2_4 grid
#   scan_stitch.tcl   3_3 global placement, after it: chains ordered by location
#   spare_cells.tcl   3_4 placement repair, before it: spare clusters (pre_resize.tcl)
#   max_fanout.tcl    3_4 placement repair, before it (and again after the tree and at global route)
#   pre_cts.tcl       4_1 clock tree, before it: memory clock gates, register gates centred
#   post_cts.tcl      4_1 clock tree, after it: splitting, balancing and repair
#   gate_trees.tcl    4_1 clock tree, in balance_tree.tcl: flat trees below the gates (off)
#   scan_restitch.tcl 4_1 clock tree, in post_cts.tcl after the balance: core_clk chains
#                     in clock-tree order (SCAN_RESTITCH)
#   layer_adjust.tcl  5_1 global route, before it (and the tree's trial route): layer capacities
#   post_grt.tcl      5_1 global route, after it: repair on routed lengths
PCR_HOOKS = $(PCR_ROOT)/flow/floorplan/floorplan.tcl \
            $(PCR_ROOT)/flow/floorplan/pins.tcl \
            $(PCR_ROOT)/flow/scan/scan_replace.tcl \
            $(PCR_ROOT)/flow/floorplan/pdn.tcl \
            $(PCR_ROOT)/flow/scan/scan_stitch.tcl \
            $(PCR_ROOT)/flow/place/pre_resize.tcl \
            $(PCR_ROOT)/flow/place/spare_cells.tcl \
            $(PCR_ROOT)/flow/place/max_fanout.tcl \
            $(PCR_ROOT)/flow/cts/pre_cts.tcl \
            $(PCR_ROOT)/flow/cts/post_cts.tcl \
            $(PCR_ROOT)/flow/cts/balance_tree.tcl \
            $(PCR_ROOT)/flow/cts/split_clock_nets.tcl \
            $(PCR_ROOT)/flow/cts/gate_trees.tcl \
            $(PCR_ROOT)/flow/cts/scan_restitch.tcl \
            $(PCR_ROOT)/flow/route/layer_adjust.tcl \
            $(PCR_ROOT)/flow/route/post_grt.tcl
export FOOTPRINT_TCL         = $(PCR_ROOT)/flow/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(PCR_ROOT)/flow/floorplan/pins.tcl
export POST_MACRO_PLACE_TCL  = $(PCR_ROOT)/flow/scan/scan_replace.tcl
export PDN_TCL               = $(PCR_ROOT)/flow/floorplan/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(PCR_ROOT)/flow/scan/scan_stitch.tcl

# Taps come from the platform's tap step, which cuts rows with the same halo as floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Placement
export PLACE_DENSITY = 0.60

# Spare cells, inserted after global placement (doc/floorplan.rst, Spare
# cells): one of each master per cluster, clusters on a triangular grid of
# SPARE_PITCH um, and one more cluster at any logic cell further than
# SPARE_RADIUS um from a cluster centre
export SPARE_CELLS_TCL = $(PCR_ROOT)/flow/place/spare_cells.tcl
export SPARE_CELLS     = INVx1 INVx3 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 \
                         AOI21x1 OAI21x1 AOI22x1 OAI22x1 AO22x1 BUFx2 BUFx4 BUFx8
export SPARE_SUFFIX    = _ASAP7_75t_L
export SPARE_PITCH     = 26
export SPARE_RADIUS    = 16
export SPARE_REACH     = 20

# Design repair keeps nets to this many loads (max_fanout.tcl gives the reason)
export MAX_FANOUT     = 32
export PRE_RESIZE_TCL = $(PCR_ROOT)/flow/place/pre_resize.tcl
export PCR_FANOUT_TCL = $(PCR_ROOT)/flow/place/max_fanout.tcl

# Clock tree: memory gates sized and placed first, early groups padded after,
# then timing repaired on the built tree (doc/floorplan.rst, Clock tree)
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(PCR_ROOT)/flow/cts/pre_cts.tcl
export POST_CTS_TCL            = $(PCR_ROOT)/flow/cts/post_cts.tcl
export PCR_SDC_FILE            = $(SDC_FILE)
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
# The tree builder's own clustering of the clock gates reached 168 um, which
# left top-tree branches of 14 to 17 gate clusters over half the die; 40 um
# clusters of four give the top tree another level. Its dummy loads balance
# only its own tree, which the padding balances again, so they are left out.
# CTS_ARGS replaces the flow's flags, so they are repeated here.
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets \
                                 -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load \
                                 -macro_clustering_max_diameter 40 -macro_clustering_size 4
# Clock nets whose sinks spread wider than this (um, half perimeter) are split
# into groups, each with its own buffer (split_clock_nets.tcl)
export CLOCK_SPLIT_CELL        = BUFx12_ASAP7_75t_L
export CLOCK_SPLIT_SPAN        = 70
# Each register gate is placed at the centre of its registers before the
# tree (pre_cts.tcl)
export CLOCK_GATE_CENTRE       = 1
# gate_trees.tcl builds the tree below each register gate again, flat, when
# CLOCK_GATE_TREE_CELL is set: leaf clusters of CLOCK_GATE_TREE_SIZE registers
# within CLOCK_GATE_TREE_SPAN (um, half perimeter), a middle level above
# CLOCK_GATE_TREE_FANOUT leaves, the gate sized to CLOCK_GATE_TREE_GATE. It is
# off, because on d8 the gates' wider nets left 560 global-route overflows on
# M5 (runs/r8_release.rst).
export CLOCK_GATE_TREE_GATE    = ICGx4_ASAP7_75t_L
export CLOCK_GATE_TREE_SIZE    = 24
export CLOCK_GATE_TREE_SPAN    = 40
export CLOCK_GATE_TREE_FANOUT  = 6
# A sink that stands this much nearer (um) to a sibling of its buffer moves to it
export CLOCK_REHOME_GAIN       = 10
export CLOCK_PAD_CELL          = BUFx4_ASAP7_75t_L
export CLOCK_PAD_DELAY         = 28
export CLOCK_BALANCE_QUANTILE  = 0.99
# Pad on the placement estimate plus each group's offset on a trial global
# route (balance_tree.tcl)
export CLOCK_BALANCE_TRIAL_ROUTE = 1
export CLOCK_BALANCE_TOLERANCE = 6
# Stitch the core_clk chains again after the balance, in the order of the
# tree, so that chain neighbours share their clock path and shift hold needs
# few buffers (scan_restitch.tcl). A scan port wire longer than
# SCAN_WIRE_REACH (um) gets repeaters.
export SCAN_RESTITCH           = 1
export SCAN_WIRE_REACH         = 80

# Global route: the stock repair is off, and post_grt.tcl repairs slew,
# setup and hold on global-route parasitics instead, stopping when the tree
# leaves more hold misses than GRT_HOLD_CAP
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(PCR_ROOT)/flow/route/layer_adjust.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PCR_ROOT)/flow/route/post_grt.tcl
# The clock tree's trial route takes the same capacities
export PCR_LAYER_ADJUST_TCL    = $(PCR_ROOT)/flow/route/layer_adjust.tcl
export GRT_SETUP_MARGIN        = 10
export GRT_HOLD_MARGIN         = 10
export GRT_HOLD_CAP            = 3000
export GRT_HOLD_ITERATIONS     = 1000
export GRT_BALANCE             = 0

# Routed clock balance (make eco, balance_routed.tcl): on the flow's
# extraction of the routed block, every group earlier than its target by
# more than CLOCK_ROUTED_TOLERANCE ps (half the 24 ps that a pad adds at SS
# on r10) gets up to CLOCK_ROUTED_MAX_PADS pads
# behind its head, and only the changed clock nets are routed, up to
# CLOCK_ROUTED_TOP_LAYER, with the guide margins tried in turn. The final
# extraction must agree with each group's prediction within
# CLOCK_ROUTED_AGREEMENT ps (repair_routed.tcl).
export PCR_METAL_ECO_DIR           = $(PCR_ROOT)/flow/metal_eco
export CLOCK_ROUTED_TOLERANCE      = 12
export CLOCK_ROUTED_MAX_PADS       = 4
export CLOCK_ROUTED_TOP_LAYER      = M5
export CLOCK_ROUTED_GUIDE_MARGINS  = 3 2 5 1
export CLOCK_ROUTED_AGREEMENT      = 8

# Routed repair (make eco): threshold swaps only, with margins on extracted
# parasitics; a cell slowed for hold keeps ECO_HOLD_SETUP_GUARD of setup slack
export PCR_ECO_DIR             = $(PCR_ROOT)/flow/eco
export ECO_SETUP_MARGIN        = 5
export ECO_HOLD_MARGIN         = 10
export ECO_HOLD_SETUP_GUARD    = 40

# Timing repair margins on the built tree (ps)
# On r2 the placement estimate read near-critical endpoints 52 ps (median)
# better than extraction, and the global-route estimate read them 22 ps worse.
# The tree's repair takes that median as its setup margin, and global route
# repairs again with a small one.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN  = 10
