# ==============================================================================
# tdl_path.mk : flow settings of the path partition
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME       = tdl_path
export SDC_FILE          = constraints/tdl_path.func.sdc
export CLOCK_PERIOD_PS   = 8510
export CLOCK_PORTS       = clk
export MACRO_LEFS        = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export MACRO_LIBS_SLOW   = $(SRAM_LIB_SLOW)
export MACRO_LIBS_TYP    = $(SRAM_LIB_TYP)
export MACRO_LIBS_FAST   = $(SRAM_LIB_FAST)
export BLOCK_MASTER      =
export BLOCK_LEFS        =
export BLOCK_LIBS_SLOW   =
export BLOCK_LIBS_TYP    =
export BLOCK_LIBS_FAST   =
export SYNTH_BLACKBOXES  =
BLOCK_VIEWS              =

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

export FLOORPLAN_STYLE   = partition
export DIE_SIZE          = 882 1523
export CORE_MARGIN       = 9.6 7.56
export SRAM_MASTER       = RM_IHPSG13_2P_512x32_c2_bm_bist
export SRAM_ORIGIN       = 9.6 7.56
export SRAM_PIN_CHANNEL  = 70
export SRAM_BACK_GAP     = 10
export MACRO_HALO        = 5
export CHANNEL_FLOP_ROWS = 4
# The SRAM inputs whose own metal behind the pin gives a ratio above 25 on
# their gate (the LEF's ANTENNAPARTIALMETALAREA: 44 to 85 for the address
# pins, 25 or less for every other input that logic drives; the BIST inputs
# are tied) get a diode beside the pin before global routing, since the
# antenna checks leave that metal out.
export DIODE_MACRO_PINS  = A_ADDR* B_ADDR*
# A tied SRAM input whose own ratio in the LEF is over this gets a tie cell of
# its own beside the pin at placement (the BIST address pins, 49 to 84 or with
# Metal2 below their gate; every other tied input is at 23.1 or less).
export TIE_MACRO_RATIO   = 25
export DIODE_INPUT_PORTS = 0
export COLUMN_UNITS      = u_crossbar u_fir u_delay u_write
export COLUMN_CELLS      = fill_read fill_capture rotate_read rotate_capture
export CHANNEL_DRIVER    = sg13g2_buf_8
# Every signal pin's side, layer, position and size (the pins on Metal4 along
# the north edge, the sample inputs above the east column)
export PIN_TABLE         = pins/tdl_path.pins

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_STYLE         = partition
export PDN_TM1_WIDTH     = 4.0
export PDN_TM1_PITCH     = 50.0
export PDN_TM1_OFFSET    = 20.0
export PDN_M5_WIDTH      = 2.0
export PDN_M5_PITCH      = 20.0
export PDN_M5_OFFSET     = 5.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The east column is the only upright route between the pin channels and the
# band, and Metal2 carries a third of its tracks.
LAYER_ADJUSTMENTS        = Metal2 0.35 Metal3 0.35 Metal4 0.1 Metal5 0.1

# Mouths of the SRAM pin channels that the ECO keeps its new cells out of:
# 65 um east of the macros' edge and 45 um north and south of the channel,
# the area in which the channel's held trunks fan out into the east column
# (eighteen trunk nets within x = 700 to 760 um and y = 700 to 860 um at the
# bank2/bank3 channel, 749 to 820 um, in run g01).
export ECO_MOUTH         = 65 45

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.70
export COLUMN_PADDING    = 3
export GPL_ARGS          = -timing_driven
export REPAIR_TIMING_ARGS = -repair_tns 100

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

ABSTRACT_DIR             = $(OUT)/5_abstract
ABSTRACT_CORNERS         = slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C
ABSTRACT_VIEWS           = $(ABSTRACT_DIR)/tdl_path.lef $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/tdl_path_$(corner).lib)
