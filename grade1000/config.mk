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
