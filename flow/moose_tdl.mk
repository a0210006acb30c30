# ==============================================================================
# moose_tdl.mk : flow settings of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME       = moose_tdl
export SDC_FILE          = constraints/moose_tdl.func.sdc
export CLOCK_PERIOD_PS   = 8510
export CLOCK_PORTS       = clk pclk
export MACRO_LEFS        =
export MACRO_LIBS_SLOW   =
export MACRO_LIBS_TYP    =
export MACRO_LIBS_FAST   =

# PARTITION_STAGE picks the partition's views: those of its routed layout
# (views) or of its placement (abstract), which need no routing.
BLOCK_LEVEL              = tdl_path
PARTITION_STAGE         ?= abstract
PARTITION_VIEWS          = build/flow/$(BLOCK_LEVEL)/$(if $(filter abstract,$(PARTITION_STAGE)),5_abstract,9_views)
export BLOCK_MASTER      = tdl_path
export DIODE_MACRO_PINS  =
export TIE_MACRO_RATIO   =
export DIODE_INPUT_PORTS = 1
export BLOCK_LEFS        = $(PARTITION_VIEWS)/tdl_path.lef
export BLOCK_LIBS_SLOW   = $(PARTITION_VIEWS)/tdl_path_slow_1p08V_125C_aged.lib
export BLOCK_LIBS_TYP    = $(PARTITION_VIEWS)/tdl_path_typ_1p20V_25C.lib
export BLOCK_LIBS_FAST   = $(PARTITION_VIEWS)/tdl_path_fast_1p32V_m40C.lib
export SYNTH_BLACKBOXES  = tdl_path
BLOCK_VIEWS              = $(BLOCK_LEFS) $(BLOCK_LIBS_SLOW)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Booth products with a parallel-prefix carry. With the stock carry the
# one-cycle gain products missed the clock by 9 ns at placement.
export SYNTH_ARGS        = -booth -extra-map +/choices/kogge-stone.v
export DONT_USE_CELLS    = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*
export ABC_DRIVER_CELL   = sg13g2_buf_4
export ABC_LOAD_FF       = 6

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export FLOORPLAN_STYLE   = top
export DIE_SIZE          = 3686 1843
export CORE_MARGIN       = 9.6 7.56
# Every partition pin lies on the partition's own Metal4 track (pitch 0.48 um
# from its origin). The partitions' west edges are therefore multiples of
# 0.48 um (19.2 um, then a pitch of 882 + 39.6 = 1,920 x 0.48 um), so the
# pins lie on the top's Metal4 tracks too. At 19 um and 40 um they lay 0.04
# to 0.28 um off, and each clock trunk reached its partition's clock pin
# with a jog. The top's last routing marker in run r07 was a spacing marker
# of such a trunk with itself at u_path2's clock pin, and in run r08 one
# Metal4 spacing marker stood through 41 iterations while the regions that
# the router rechecked round it came and went.
export BLOCK_ORIGIN      = 19.2 20
export BLOCK_SPACING     = 39.6
export MACRO_HALO        = 5
export KEEPOUT_SIZE      = 150
export KEEPOUT_LAYERS    = Metal1 Metal2 Metal3 Metal4 TopMetal1 TopMetal2
# Every signal pin's side, layer, position and size (clock and reset at the
# north centre, APB and scan beside them on Metal4, samples in on the west
# and out on the east edge on Metal3)
export PIN_TABLE         = pins/moose_tdl.pins

# Guides for the top's own logic: centre x and y, height (um), then members.
# None is applied. The register file's registers piled up at a region's
# corners and put more than eight core-reset pins at one point, so the
# resizer stopped (RSZ-2008). The combiner levels alone placed, but the
# global router needed 46 extra passes round their regions, and the detours
# left setup at -1.63 ns after repair (run n03). The output stage region
# overflowed the band (run n02).
export GUIDES             =

# The placer counts the keep-out's 38 blocked rows (20,200 um2) as fixed area
# inside every region, so a region sized at the plan's 50% does not hold its
# members (GPL-0301). The guides are sized at 30%.
export GUIDE_DENSITY      = 0.3
export GUIDE_combiner_west = 921 1610 120 register:u_combiner.west_pair
export GUIDE_combiner_east = 2765 1610 120 register:u_combiner.east_pair
export GUIDE_output_stage  = 3290 1690 270 register:u_combiner.total register:u_output_scale.out_
export GUIDE_register_file = 1700 1730 190 unit:u_apb_regs unit:u_commit
FLOORPLAN_EXTRA            = flow/guides.py

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_STYLE         = top
export PDN_TM1_WIDTH     = 4.0
export PDN_TM1_PITCH     = 50.0
export PDN_TM1_OFFSET    = 20.0
export PDN_TM2_WIDTH     = 6.0
export PDN_TM2_PITCH     = 60.0
export PDN_TM2_OFFSET    = 20.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5


# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export GPL_ARGS          = -timing_driven
# The top's sessions take the reference pin of the port budgets among the
# top's own registers, and the flat check among all of them, so the flat
# check's budgets start later. The setup margin covers that shift
# (specification, section 11.1).
export REPAIR_TIMING_ARGS = -repair_tns 100 -setup_margin 0.2
# The ECO's hold margin at the top: 0.05 ns as at the partition plus the
# 55 ps by which the flat check reads a partition-to-top hold path tighter
# than the top's own session (run g18: flat -0.008 ns, top +0.047 ns).
export ECO_HOLD_MARGIN    = 0.11

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

ABSTRACT_CORNERS         =
ABSTRACT_VIEWS           =

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_SCRIPT               = flow/cts_top.tcl

# Clock latency inside tdl_path from its clk pin to its registers and SRAM
# clock pins (min, mean, max in ns for each corner), from the partition's
# clock-tree sink report (6_cts_repaired_sinks.rpt). Placement views of the
# partition are written without its tree, so the stage folds this latency
# into their clocked arcs and gives their clk pin the load of the partition's
# tree (pin and wire, in pF) in place of the unbuffered net. Routed views
# already hold both.
export CTS_PARTITION_LATENCY     = slow_1p08V_125C_aged 1.878 2.050 2.348 \
                                   fast_1p32V_m40C      0.736 0.800 0.971
export CTS_PARTITION_CLOCK_LOAD  = 0.143
export CTS_PARTITION_VIEWS_IDEAL = $(if $(filter abstract,$(PARTITION_STAGE)),1,0)
