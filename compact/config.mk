COMPACT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# compact derivative: A0's netlist in the compact slot
# These come ahead of A0's settings, which assign the same names plainly, so
# they are held with override.
export SDC_FILE = $(COMPACT_DIR)/constraints/func.sdc
override FLOORPLAN_OUT = $(abspath $(COMPACT_DIR)/..)/build/compact/flow/floorplan

# outline, keep-out and bank columns
override DIE_AREA = 0 0 150.228 95.85
override CORE_AREA = 2.16 2.16 148.068 93.69
override KEEPOUT_BOX = 54.486 41.850 66.528 54.000
override BANK_COLUMN_X = 2.16 141.988
override BANK_COLUMN_Y = 11.088 29.904 48.72 67.536

# regions
# The keep-out widens the free list's slice, which takes 65% density, because
# A0's slicing leaves the hi map too little width in this core.
FLOORPLAN_ARGS = --density free=0.65 --keepout-joins-slice

include $(COMPACT_DIR)/../flow/config.mk

export DIE_AREA CORE_AREA KEEPOUT_BOX BANK_COLUMN_X BANK_COLUMN_Y

# grid: the grade's M7 pairs, M9 pairs over the bank columns
export PDN_BANK_M7_PAIRS = 3
export PDN_M9_OVER_COLUMNS = 1

# no sparse corners
export SPARSE_REGIONS =

# rows beside the keep-out, whose rail stops at the box, stay empty under its span
export KEEPOUT_RAIL_ROWS = 1
