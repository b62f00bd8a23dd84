COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The compact derivative ren_compact: revision A0's netlist in the core's compact
# slot (architecture, section Compact derivative; floorplan and budgets, section
# Compact derivative). Everything not set here is A0's flow.

# constraints and floorplan outputs of the derivative; these assignments come
# ahead of A0's settings, which assign the same names plainly, so they are held
# with override
export SDC_FILE = $(COMPACT_DIR)/constraints/func.sdc
override FLOORPLAN_OUT = $(abspath $(COMPACT_DIR)/..)/build/compact/flow/floorplan

# outline from the areas of synthesis run synth-ckpt3 at 55% starting
# utilization and 1.6:1: core 2,702 sites by 339 rows with the 2.16 um margin,
# die 150.228 x 95.85 um (14,399.4 um2); the keep-out is 12 um square around
# (60.523, 47.925) um, moved outward to the site and row grid
override DIE_AREA = 0 0 150.228 95.85
override CORE_AREA = 2.16 2.16 148.068 93.69
override KEEPOUT_BOX = 54.486 41.850 66.528 54.000
# bank columns on the west and east core edges, four banks each, centred in
# the core height and standing on whole M4 tracks (flow/macros.tcl)
override BANK_COLUMN_X = 2.16 141.988
override BANK_COLUMN_Y = 11.088 29.904 48.72 67.536

# regions by A0's data flow, sliced again in the compact core (floorplan and
# budgets, section Compact derivative). With A0's rule the lo map's slice
# stretches over the keep-out at 40% of the width, which leaves the free list,
# the hi map and the hi commit half 70 um of the 99 um they need: the hi map at
# 92% density failed global placement (run compact-cts-1). Without the bands'
# least heights the regions left no rows for the cells of no region (run
# compact-cts-2). Here the slices share the width beside the keep-out and the
# slice that holds its centre, the free list's, is widened by it; the free list
# takes the other regions' 65% in place of A0's 50%, which kept room for later
# functional changes that the derivative does not carry.
FLOORPLAN_ARGS = --density free=0.65 --keepout-joins-slice

include $(COMPACT_DIR)/../flow/config.mk

export DIE_AREA CORE_AREA KEEPOUT_BOX BANK_COLUMN_X BANK_COLUMN_Y

# grid (design review C1): the grade's three M7 pairs over each bank column, and
# the M9 pairs placed by query over the bank columns; no further M5 or M6 strap
export PDN_BANK_M7_PAIRS = 3
export PDN_M9_OVER_COLUMNS = 1

# no sparse corners: the derivative carries no later functional change
export SPARSE_REGIONS =


# the rows beside the keep-out, whose rail stops at the box, hold no cell under
# its span (flow/floorplan.tcl; run compact-drop-1)
export KEEPOUT_RAIL_ROWS = 1
