# ==============================================================================
# route.mk : routing and stream settings of both levels
# ==============================================================================

export CLOCK_ROUTING_LAYERS = Metal4-Metal5

# Share of each layer's tracks that global routing keeps free. Metal2 keeps
# a larger share for pin access, which also shortens detailed routing.
LAYER_ADJUSTMENTS          ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export LAYER_ADJUSTMENTS
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Buffers that the ECO's repairs may not use. In the partition's first ECO a
# buf_1 placed to isolate loads drove 800 um of rerouted wire.
export ECO_DONT_USE         = sg13g2_buf_1 sg13g2_buf_2
# The buffer that the ECO puts beside the driver of a net that still breaks
# the antenna rule after its diode rounds (flow/eco_route.tcl)
export ANTENNA_BUFFER_CELL  = sg13g2_buf_4
# Rounds of diodes after the antenna count on the GDS (Makefile, 9_final)
ANTENNA_ROUNDS              = 3
export RCX_RULES            = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Layouts of the macros and partitions sit beside their LEF views
export MACRO_GDS = $(subst /lef/,/gds/,$(MACRO_LEFS:.lef=.gds))
export BLOCK_GDS = $(BLOCK_LEFS:.lef=.gds)

# ------------------------------------------------------------------------------
# Clock balance on globally routed estimates (flow/routed_balance.tcl)
# ------------------------------------------------------------------------------

# Partition sinks more than the window ahead of the latest get a buffer stage
# a pass. An SRAM clock pin counts 0.15 ns late, so it stays ahead of its
# capture registers (the plan allows it up to 0.3 ns ahead).
ifeq ($(LEVEL),tdl_path)
export ROUTED_BALANCE_WINDOW    = 0.2
export ROUTED_BALANCE_PASSES    = 8
export ROUTED_BALANCE_SRAM_LEAD = 0.15
export ROUTED_BALANCE_CELL      = sg13g2_buf_4
endif
