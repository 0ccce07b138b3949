PATCHED_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PATCHED_DIR)/../horst_fcm/config.mk

# placement: the reset's own inverters kept ahead of the release's reset tree and port buffers, as in
# the 125 MHz grade, since placement of the patched RTL leaves one behind the rst_n port
export RELEASE_LEVEL_DIR = $(LEVEL_DIR)
export PRE_RESIZE_TCL = $(COMMON_DIR)/top_pre_resize.tcl

# hold before routing: the scan shift ends, each a flop's Q into its neighbour's SCD pin, are
# repaired at a margin of their own after the repair of every other end, both after the tree and
# after global routing (flow/common/shift_hold.tcl), as in the 125 MHz grade. The release's tree
# hook runs inside the one that does this.
export SHIFT_HOLD_MARGIN = -0.001
export TOP_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/top_cts_shift_hold.tcl
CTS_SOURCES = $(LEVEL_DIR)/clock_balance.tcl $(TOP_CTS_TCL) $(COMMON_DIR)/post_cts.tcl $(COMMON_DIR)/shift_hold.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/top_pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/top_post_global_route.tcl
GLOBAL_ROUTE_SOURCES = $(COMMON_DIR)/shift_hold.tcl $(LEVEL_DIR)/partition_diodes.tcl
