GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# constraints and floorplan outputs of the grade
# The A0 settings assign FLOORPLAN_OUT plainly, and the override holds against
# that, so the floorplan step writes into the grade's folder.
export SDC_FILE = $(GRADE_DIR)/constraints/func.sdc
override FLOORPLAN_OUT = $(abspath $(GRADE_DIR)/..)/build/g1000/flow/floorplan

include $(GRADE_DIR)/../flow/config.mk

# grid: three M7 pairs over each bank column in place of one
export PDN_BANK_M7_PAIRS = 3

# final report: bank power scaled with the clock
export BANK_EXTRA_MW = 1.77

# entry of the fire decision for a metal-only change: the hold bit of the CSR
# block, whose loads outside the block's own registers form the fire decision
export FIRE_ENTRY_REGISTER = u_csr.hold*
export FIRE_ENTRY_LOCAL = u_csr.*

# spare cells: clusters by data flow and a grid of this pitch in um, at most
# this share of the cell area in percent
export SPARE_GRID_PITCH = 27
export SPARE_AREA_PCT = 1.5
