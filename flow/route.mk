# Global and detailed routing, fill and the final database

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Filler cells only, since the kit's decap cells break the Metal1 rules. The
# wide ones come first: their poly counts towards the GatPoly density, which
# fill cannot add over cells, and with the narrow ones alone the die sat 0.03
# points above the 15% minimum.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
