GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../horst_fcm/config.mk

# the 125 MHz grade: the release's floorplan, pins, macros and grid, with clk at 8.0 ns, on the
# grade's partition
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/horst_fcm_125/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/horst_fcm_125_func.sdc
IMAGE_TCL = $(LEVEL_DIR)/image.tcl
SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/horst_fcm_125_shift.sdc
PARTITION_DIR = $(PROJECT_ROOT)/build/fcm_partition_125

# placement: the reset's own inverters kept ahead of the release's reset tree and port buffers
export RELEASE_LEVEL_DIR = $(LEVEL_DIR)
export PRE_RESIZE_TCL = $(COMMON_DIR)/top_pre_resize.tcl

# placement: the sequencer in a region at the die's centre, under the gap between the vector SRAMs
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(GRADE_DIR)/sequencer_region.tcl
export SEQUENCER_REGION_HALF_WIDTH = 220
export SEQUENCER_REGION_Y1 = 745
export SEQUENCER_REGION_Y2 = 868

# clock tree: a delay buffer stays at every partition pin, and timing repair after the tree and after
# global routing reads the grade's repair constraints
export TOP_CTS_TCL = $(GRADE_DIR)/cts.tcl
export LEVEL_SDC = $(GRADE_DIR)/repair.sdc

# hold before routing: the scan shift ends, each a flop's Q into its neighbour's SCD pin, are
# repaired at a margin of their own after the repair of every other end, both after the tree and
# after global routing (flow/common/shift_hold.tcl). The margin is just under zero, as in the routed
# ECO, since at zero or above the repair also pads ends that meet hold narrowly.
export SHIFT_HOLD_MARGIN = -0.001
export POST_CTS_TCL = $(COMMON_DIR)/top_cts_shift_hold.tcl
CTS_SOURCES = $(LEVEL_DIR)/clock_balance.tcl $(LEVEL_SDC) $(TOP_CTS_TCL) $(COMMON_DIR)/post_cts.tcl \
  $(COMMON_DIR)/shift_hold.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/top_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/top_post_global_route.tcl
GLOBAL_ROUTE_SOURCES = $(COMMON_DIR)/shift_hold.tcl $(LEVEL_DIR)/partition_diodes.tcl

# hold ECO on the routed database: the release's, with each balanced cell sized within its own
# function, since the grade's tree may drive the partitions' pins from inverters
ECO_TCL = $(GRADE_DIR)/eco.tcl
# the top's gated branches: the earliest branch at the fast corner is slowed while the top's
# registers at the slow corner stay within 0.28 ns, under the grade's own 0.30 ns
export ECO_SLOW_SPREAD = 0.28
