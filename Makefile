LEVEL ?= fcm_partition
NUM_CORES ?= 4
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/$(LEVEL)
DESIGN_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include $(ROOT)/tools/flow.mk

.PHONY: help synth counts floorplan gpl place cts route finish timing checks lef abstract equivalence \
  ci ci-flow ci-layout ci-early clean

help:
	@echo "make TARGET [LEVEL=fcm_partition|horst_fcm] [NUM_CORES=4]"
	@echo "  synth      netlist in build/LEVEL/synth"
	@echo "  counts     partition cell counts at each FIRST_FAIL_SLOTS"
	@echo "  floorplan  outline, pins, macros and power grid"
	@echo "  gpl        global placement with the scan chains stitched, and its timing"
	@echo "  place      resized and legal placement"
	@echo "  cts route finish"
	@echo "  timing     placed timing at the slow corner in func mode"
	@echo "  checks     constraints, macros and supply pins of the placed design"
	@echo "  lef        abstract LEF of the latest floorplan or placement"
	@echo "  abstract   LEF and slow, typical and fast Liberty of the placed design"
	@echo "  equivalence  placed netlist against the RTL"
	@echo "  ci-flow    synth, gpl, checks and equivalence"
	@echo "  ci         ci-flow, the floorplan and scan check and the early sign-off of the placed level"

synth: $(NETLIST)

counts: $(BUILD)/counts/summary.txt

floorplan: $(RESULTS)/2_floorplan.odb

gpl: $(RESULTS)/3_3_place_gp.odb $(BUILD)/reports/3_3_place_gp.timing.rpt
	@head -3 $(BUILD)/reports/3_3_place_gp.timing.rpt

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

finish: $(RESULTS)/6_final.odb

timing: $(BUILD)/reports/3_3_place_gp.timing.rpt

checks: $(BUILD)/reports/3_3_place_gp.checks.rpt

# A first LEF comes from the floorplan, so that the top can start before placement.
lef:
	$(MAKE) --no-print-directory ABSTRACT_STAGE=$(if $(wildcard $(RESULTS)/3_place.odb),3_place,2_floorplan) \
	  $(ABSTRACT_DIR)/$(DESIGN_NAME).lef

abstract: $(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(ABSTRACT_DIR)/$(DESIGN_NAME)_slow.lib \
  $(ABSTRACT_DIR)/$(DESIGN_NAME)_typ.lib $(ABSTRACT_DIR)/$(DESIGN_NAME)_fast.lib

ci-flow: gpl checks
	$(MAKE) --no-print-directory equivalence

ci-layout: $(RESULTS)/3_3_place_gp.odb
	python3 $(ROOT)/scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.def

ci-early: $(RESULTS)/3_3_place_gp.odb
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_3_place_gp.def

ci: ci-flow ci-layout ci-early

clean:
	rm -rf $(BUILD)
