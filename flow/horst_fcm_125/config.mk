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
export POST_CTS_TCL = $(GRADE_DIR)/cts.tcl
export LEVEL_SDC = $(GRADE_DIR)/repair.sdc
CTS_SOURCES = $(LEVEL_DIR)/clock_balance.tcl $(LEVEL_SDC) $(GRADE_DIR)/cts.tcl

# hold ECO on the routed database: the release's, with each balanced cell sized within its own
# function, since the grade's tree may drive the partitions' pins from inverters
ECO_TCL = $(GRADE_DIR)/eco.tcl
