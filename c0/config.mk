C0_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# revision C0 in A0's outline, regions and grid
override FLOORPLAN_OUT = $(abspath $(C0_DIR)/..)/build/c0/flow/floorplan

include $(C0_DIR)/../flow/config.mk

# fire entry on the hold bit, beside rule 8's term
export FIRE_ENTRY_REGISTER = u_csr.hold*
export FIRE_ENTRY_LOCAL = u_csr.*

# spares: the grade's clusters and grid, and clusters beside the crack logic
# of each op slot and the forcing of each map half
export SPARE_GRID_PITCH = 27
export SPARE_AREA_PCT = 1.5
export SPARE_ZERO_CLUSTERS = 1

# rows beside the keep-out, whose rail stops at the box, stay empty under its span
export KEEPOUT_RAIL_ROWS = 1
