GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../fcm_partition/config.mk

# the 125 MHz grade: the release's floorplan, pins, macros and grid, with clk at 8.0 ns
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fcm_partition_125/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/fcm_partition_125_func.sdc
IMAGE_TCL = $(LEVEL_DIR)/image.tcl
SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/fcm_partition_125_shift.sdc

# clock tree: timing repair after the tree and after global routing by the grade's repair constraints
export LEVEL_SDC = $(GRADE_DIR)/repair.sdc

# The clock root is a smaller inverter than the tree builder's, so that the tree's latency rises
# by 0.41 ns at the slow corner and 0.11 ns at the fast one. With the tree builder's root the
# partition's registers came 0.05 to 0.09 ns early against the top's at the slow corner and
# 0.04 to 0.07 ns late at the fast one, which no delay at the top's pins can even out.
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
export RELEASE_COMMON_DIR = $(COMMON_DIR)
export PARTITION_CLOCK_ROOT = sg13g2_inv_4
CTS_SOURCES = $(LEVEL_SDC) $(GRADE_DIR)/post_cts.tcl
