PATCHED_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PATCHED_DIR)/../horst_fcm/config.mk

# placement: the reset's own inverters kept ahead of the release's reset tree and port buffers, as in
# the 125 MHz grade, since placement of the patched RTL leaves one behind the rst_n port
export RELEASE_LEVEL_DIR = $(LEVEL_DIR)
export PRE_RESIZE_TCL = $(COMMON_DIR)/top_pre_resize.tcl
