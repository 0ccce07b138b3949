GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../fcm_partition/config.mk

# the 125 MHz grade: the release's floorplan, pins, macros and grid, with clk at 8.0 ns
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/fcm_partition_125/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/fcm_partition_125_func.sdc
SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/fcm_partition_125_shift.sdc

# clock tree: timing repair after the tree and after global routing by the grade's repair constraints
export LEVEL_SDC = $(GRADE_DIR)/repair.sdc
CTS_SOURCES = $(LEVEL_SDC)
