export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ren
export DESIGN_NICKNAME = ren
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ren.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries: flops and clock cells in LVT, logic in all three
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
export BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB)
export GDS_ALLOW_EMPTY = fake.*

# the platform resets DONT_USE_CELLS and bars the scan flops and clock gates
# that this flow inserts, so the list is held here against later assignments
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export DONT_USE_CELLS

# outline, frozen at the netlist freeze; doc/floorplan.rst derives it
export DIE_AREA = 0 0 164.16 104.22
export CORE_AREA = 2.16 2.16 162.0 102.06
export KEEPOUT_BOX = 60.048 45.900 72.144 58.320
export BANK_COLUMN_X = 2.16 155.92
export BANK_COLUMN_Y = 15.408 34.224 53.04 71.856

# keep-out: 12 um square at 40% of the core width and half its height
export KEEPOUT_SIZE = 12.0
export KEEPOUT_X = 0.40
export KEEPOUT_Y = 0.50

# regions from the netlist, in the frozen core
export FLOORPLAN_OUT = $(PROJECT_ROOT)/build/flow/floorplan
export FLOORPLAN_REGIONS = $(FLOORPLAN_OUT)/regions.tcl
ifneq ($(wildcard $(SYNTH_NETLIST_FILES)),)
FLOORPLAN_STATUS := $(shell python3 $(FLOW_DIR)/floorplan.py --netlist $(SYNTH_NETLIST_FILES) \
  --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --lef $(BANK_LEF) --out $(FLOORPLAN_OUT) \
  --die "$(DIE_AREA)" --core "$(CORE_AREA)" \
  --keepout-x $(KEEPOUT_X) --keepout-size $(KEEPOUT_SIZE) $(FLOORPLAN_ARGS) --print areas >/dev/null && echo ok)
ifneq ($(FLOORPLAN_STATUS),ok)
$(error flow/floorplan.py gave no regions for $(SYNTH_NETLIST_FILES))
endif
endif
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# the banks are 6.08 um wide, off the 0.054 um site grid: this halo puts the cut
# rows beside them back on it
export MACRO_ROWS_HALO_X = 1.102
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# routing: signals M2 to M7, M8 and M9 carry only the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# scan
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_HCLK = 1
export SCAN_ENABLE = scan_en
export SCAN_SYNC_PATTERN = *sync*
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# placement; the fire logic, the free list and the crack stage keep room
# for later functional changes
export PLACE_DENSITY = 0.62
export SPARSE_REGIONS = free decode
export SPARSE_DENSITY = 50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# timing repair at both corners, with the SDC read again behind the tree;
# margins are in ps, the time unit of the kit's Liberty
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# clock tree: the banks leave it and come back on an early tap, 60 ps ahead
# of the registers that launch into them
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export BANK_MASTER = fakeregfile_32x46
export BANK_CLOCK = clk
export BANK_CLOCK_LEAD = 60
export BANK_TAP_CELL = BUFx4f_ASAP7_75t_L
export BANK_DELAY_CELL = BUFx2_ASAP7_75t_L
export BANK_TRUNK_CELL = BUFx12f_ASAP7_75t_L

# final report: keep-out in the final DEF, drop analysis at the workload's power
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
