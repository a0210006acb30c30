# ==============================================================================
# route.mk : routing and stream settings of both levels
# ==============================================================================

export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export FILL_CELLS           = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES            = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Layouts of the macros and partitions sit beside their LEF views
export MACRO_GDS = $(subst /lef/,/gds/,$(MACRO_LEFS:.lef=.gds))
export BLOCK_GDS = $(BLOCK_LEFS:.lef=.gds)
