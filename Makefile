LEVEL ?= fcm_partition
NUM_CORES ?= 4
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/$(LEVEL)
# release 1.3's top takes the patched RTL through settings of its own (flow/horst_fcm_patched)
DESIGN_CONFIG := $(ROOT)/flow/$(if $(filter horst_fcm,$(LEVEL)),horst_fcm_patched,$(LEVEL))/config.mk

# the kit's folder, which the project's own checks read too
export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# The top's RTL and bench are the frozen ones with eco/'s patches applied, in copies under
# build/eco/src: release 1.3's functional ECO and the alive view's register.
ECO_DIR := $(ROOT)/build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(ROOT)/eco/apb_test_mode_rtl.patch $(ROOT)/eco/apb_test_mode_bench.patch \
  $(ROOT)/eco/apb_alive_view_rtl.patch $(ROOT)/eco/apb_alive_view_bench.patch
ECO_DESIGN := $(ROOT)/eco/horst_fcm_eco.json
# release 1.3's top is synthesized from them, so its netlist is the patched RTL's
ECO_NETLIST := $(ROOT)/build/horst_fcm/synth/horst_fcm.v
# The 125 MHz grade (levels fcm_partition_125 and horst_fcm_125) is synthesized from the same
# patched copies, so that it carries the ECO in its netlist.
GRADE ?= $(if $(filter %_125,$(LEVEL)),_125)

# Release 1.3's top is laid out from the patched copies. The metal-only ECO that release 1.3 ran
# on its routed top (eco/apb_test_mode.tcl) stays in the tree, outside the build, and runs at
# commit f4bacfd.
ifeq ($(LEVEL),horst_fcm)
DESIGN_FILE ?= $(ECO_DESIGN)
endif

include $(ROOT)/tools/flow.mk

# The patched copies are made again when a source or a patch changes. A copy keeps its date where
# its content stays the same (eco-src).
ECO_STAMP := $(ECO_SRC)/copies.done
ECO_COPIES := $(patsubst $(ROOT)/%,$(ECO_SRC)/%,$(wildcard $(ROOT)/rtl/* $(ROOT)/tb/*))
$(ECO_STAMP): $(wildcard $(ROOT)/rtl/* $(ROOT)/tb/*) $(ECO_PATCHES)
	$(SUBMAKE) eco-src
	touch $@

$(ECO_COPIES): $(ECO_STAMP) ;

# A level's settings, with those of a level that it includes, are exported to the flow, so a make
# of another level starts without them.
LEVEL_EXPORTS := $(shell sed -n 's/^export \([A-Za-z_0-9]*\).*/\1/p' $(filter $(ROOT)/flow/%/config.mk,$(abspath $(MAKEFILE_LIST))))
SUBMAKE = env $(addprefix -u ,$(LEVEL_EXPORTS)) $(MAKE) --no-print-directory
include $(ROOT)/tools/sim.mk

.PHONY: all signoff-125 views help synth counts floorplan gpl place cts route finish final image timing checks lef abstract equivalence \
  ci ci-flow ci-layout ci-early ci-bench ci-check-faults check-views port-paths port-wires flat flat-flow signoff clean

# every hand-off view of both levels of both grades, the partition's first, since the top is built on it
all:
	$(SUBMAKE) LEVEL=fcm_partition views
	$(SUBMAKE) LEVEL=horst_fcm views
	$(SUBMAKE) LEVEL=fcm_partition_125 views
	$(SUBMAKE) LEVEL=horst_fcm_125 views

help:
	@echo "make [TARGET] [LEVEL=fcm_partition|horst_fcm|fcm_partition_125|horst_fcm_125] [NUM_CORES=4]"
	@echo "  all        (the default) views of the partition and then of the top, of release 1.3 in"
	@echo "             build/LEVEL and of the 125 MHz grade in build/LEVEL_125"
	@echo "  synth      netlist in build/LEVEL/synth"
	@echo "  counts     partition cell counts at each FIRST_FAIL_SLOTS"
	@echo "  floorplan  outline, pins, macros and power grid"
	@echo "  gpl        global placement with the scan chains stitched, and its timing"
	@echo "  place      resized and legal placement"
	@echo "  cts route finish"
	@echo "  final      DEF and GDS for sign-off in build/LEVEL/final"
	@echo "  image      picture of the final layout in build/images/LEVEL_routed.png (IMAGE_PNG=)"
	@echo "  timing     placed timing at the slow corner in func mode"
	@echo "  checks     constraints, macros and supply pins of the placed design"
	@echo "  lef        abstract LEF of the final layout, or else of the placement or floorplan"
	@echo "  abstract   hand-off views of the final layout: LEF, slow, typical and fast Liberty,"
	@echo "             netlist, SPEF at three corners and the constraints of each mode"
	@echo "  views      GDS and every view of abstract, gathered in build/LEVEL/views"
	@echo "  equivalence  placed netlist against the RTL"
	@echo "  ci-flow    synth, gpl, checks and equivalence"
	@echo "  scan-sim   flush patterns through every scan chain of the level's latest netlist (SIM_STAGE=)"
	@echo "  reset-sim  four-state reset simulation of the top's RTL and synthesized netlist"
	@echo "  sim-faults the two simulations on their bad inputs, each of which must fail"
	@echo "  mutant-shadow  the top's mutant survivors beside the design in every bench run, every port"
	@echo "             compared, and the bench checks' bad inputs (MUTANT_CASES=)"
	@echo "  signoff-125  the 125 MHz grade alone: both levels to GDS and views, their sign-off and own checks"
	@echo "  signoff    both grades side by side, each as signoff-125 does; release 1.3: every level to GDS and hand-off views, the top's functional ECO, the sign-off command on"
	@echo "             the partition and on the top before and after the ECO, and the own checks on the ECO's layout"
	@echo "  eco-src    the RTL and bench with eco/'s patches, in build/eco/src"
	@echo "  grade-src  the 125 MHz grade's bench, the ECO's with the grade's own patch, in build/grade_125/src"
	@echo "  eco-synth  the patched RTL's netlist, release 1.3's top's, in build/horst_fcm/synth"
	@echo "  eco-bench-sim  the ECO's test-mode run: BENCH FAIL on the released RTL, BENCH PASS on the patched"
	@echo "             RTL, its netlist and its layout's netlists"
	@echo "  check-views  views against their GDS and sign-off's timing (VIEWS_SIGNOFF=build/signoff/LEVEL)"
	@echo "  port-paths the top's port paths at their budgets, on its sign-off's netlist and parasitics"
	@echo "  port-wires the buffer at each switching port's pin on the top's final layout"
	@echo "  flat       flat timing and clock skew of both levels on sign-off's netlists and parasitics"
	@echo "  flat-flow  the same on the flow's latest stages, with the flow's parasitics"
	@echo "  ci-layout  the floorplan and scan check of the placed level"
	@echo "  ci-early   the early sign-off of the placed level"
	@echo "  ci         the landing check: bench and mutants, the partition through ci-flow and its abstract,"
	@echo "             the top through global placement, the layout checks and the early sign-off of both"

synth: $(NETLIST)

counts: $(BUILD)/counts/summary.txt

floorplan: $(RESULTS)/2_floorplan.odb

gpl: $(RESULTS)/3_3_place_gp.odb $(BUILD)/reports/3_3_place_gp.timing.rpt
	@head -3 $(BUILD)/reports/3_3_place_gp.timing.rpt

place: $(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb

route: $(RESULTS)/5_route.odb

finish: $(RESULTS)/6_final.odb

# the layout that sign-off reads
FINAL_DIR := $(BUILD)/final
final: $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).gds

$(FINAL_DIR)/$(DESIGN_NAME).%: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.$* $@

# a picture of the final layout, drawn by OpenROAD without a display
IMAGE_PNG ?= $(ROOT)/build/images/$(LEVEL)_routed.png
IMAGE_TCL ?= $(ROOT)/flow/$(LEVEL)/image.tcl
image:
	mkdir -p $(dir $(IMAGE_PNG))
	TECH_LEF=$(TECH_LEF) SC_LEF=$(STD_LEF) IMAGE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def IMAGE_PNG=$(IMAGE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit $(IMAGE_TCL) > $(IMAGE_PNG).log 2>&1 \
	  || { tail -5 $(IMAGE_PNG).log; false; }
	test -s $(IMAGE_PNG)

timing: $(BUILD)/reports/3_3_place_gp.timing.rpt

checks: $(BUILD)/reports/3_3_place_gp.checks.rpt

# A first LEF comes from the floorplan, so that the top can start before placement.
lef:
	$(MAKE) --no-print-directory ABSTRACT_STAGE=$(if $(wildcard $(LAYOUT_RESULTS)/6_final.odb),6_final,$(if \
	  $(wildcard $(RESULTS)/3_place.odb),3_place,2_floorplan)) $(ABSTRACT_DIR)/$(DESIGN_NAME).lef

abstract: $(ABSTRACT_DIR)/$(DESIGN_NAME).lef $(ABSTRACT_DIR)/$(DESIGN_NAME)_slow.lib \
  $(ABSTRACT_DIR)/$(DESIGN_NAME)_typ.lib $(ABSTRACT_DIR)/$(DESIGN_NAME)_fast.lib \
  $(ABSTRACT_DIR)/$(DESIGN_NAME).v $(CORNER_SPEFS) \
  $(ABSTRACT_DIR)/$(DESIGN_NAME)_func.sdc $(ABSTRACT_DIR)/$(DESIGN_NAME)_shift.sdc

# Parasitics of the final layout at each corner. Sign-off extracts once with the kit's nominal
# rules and takes 1.12 times the capacitance at the slow corner and 0.88 times at the fast one.
# The same is done here, in OpenROAD as sign-off does, so that the views time as sign-off does.
RCX_RULES_FILE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
NOMINAL_SPEF := $(ABSTRACT_DIR)/$(DESIGN_NAME)_nominal.spef
CAPACITANCE_SCALE_slow := 1.12
CAPACITANCE_SCALE_typ := 1
CAPACITANCE_SCALE_fast := 0.88
export CAPACITANCE_SCALES := slow $(CAPACITANCE_SCALE_slow) typ $(CAPACITANCE_SCALE_typ) fast $(CAPACITANCE_SCALE_fast)
CORNER_SPEFS := $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).spef)

# OpenROAD's extraction of a DEF ($(1)) by the kit's nominal rules into the target, as sign-off
# extracts; the ECO reads the routed layout's extraction made the same way.
define rcx_extract
EXTRACT_LEFS="$(TECH_LEF) $(STD_LEF) $(ADDITIONAL_LEFS)" DEF_FILE=$(1) \
  RCX_RULES=$(RCX_RULES_FILE) SPEF_FILE=$@.tmp openroad -no_init -threads $(NUM_CORES) -exit \
  $(ROOT)/flow/common/extract.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }
mv $@.tmp $@
endef

$(NOMINAL_SPEF): $(LAYOUT_RESULTS)/6_final.odb $(ROOT)/flow/common/extract.tcl
	mkdir -p $(ABSTRACT_DIR)
	$(call rcx_extract,$(LAYOUT_RESULTS)/6_final.def)

$(CORNER_SPEFS): $(ABSTRACT_DIR)/$(DESIGN_NAME)_%.spef: $(NOMINAL_SPEF)
	grep -q '^\*C_UNIT 1 PF$$' $<
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAPACITANCE_SCALE_$*) PF/' $< > $@

# the hand-off views of the level, gathered in one folder
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := $(FINAL_DIR)/$(DESIGN_NAME).gds $(ABSTRACT_DIR)/$(DESIGN_NAME).lef \
  $(foreach corner,slow typ fast,$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(corner).lib) \
  $(ABSTRACT_DIR)/$(DESIGN_NAME).v $(CORNER_SPEFS) \
  $(ABSTRACT_DIR)/$(DESIGN_NAME)_func.sdc $(ABSTRACT_DIR)/$(DESIGN_NAME)_shift.sdc

views: final $(VIEW_FILES)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp -p $(VIEW_FILES) $(VIEWS_DIR)
	@ls -l $(VIEWS_DIR)

ci-flow: gpl checks
	$(MAKE) --no-print-directory equivalence

ci-layout: $(RESULTS)/3_3_place_gp.odb
	python3 $(ROOT)/scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.def

# the top is signed off on the patched RTL
EARLY_CONFIG = signoff/$(if $(filter horst_fcm,$(LEVEL)),horst_fcm_eco,$(LEVEL)).toml
ci-early: $(RESULTS)/3_3_place_gp.odb
	cd $(ROOT) && signoff run $(EARLY_CONFIG) --early $(RESULTS)/3_3_place_gp.def --out build/signoff/$(LEVEL).early

# sources, bench, coverage and mutants of each level; the partition is tested by the top's bench
ci-bench:
	cd $(ROOT) && signoff run signoff/horst_fcm.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/horst_fcm.bench
	cd $(ROOT) && signoff run signoff/fcm_partition.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/fcm_partition.bench
	$(MAKE) --no-print-directory eco-src
	cd $(ROOT) && signoff run signoff/horst_fcm_eco.toml --only design,bench -j $(NUM_CORES) --out build/signoff/horst_fcm_eco.bench
	$(MAKE) --no-print-directory grade-src
	$(MAKE) --no-print-directory alive-bench-sim
	cd $(ROOT) && signoff run signoff/fcm_partition_125.toml --only lock,design --out build/signoff/fcm_partition_125.design
	cd $(ROOT) && signoff run signoff/horst_fcm_125.toml --only lock,design --out build/signoff/horst_fcm_125.design

# flat timing and clock skew through the hierarchy, on sign-off's outputs or the flow's latest stages
flat:
	python3 $(ROOT)/scripts/flat_timing.py --threads $(NUM_CORES)

flat-flow:
	python3 $(ROOT)/scripts/flat_timing.py --flow --threads $(NUM_CORES)

# Every level from a clean checkout to GDS and hand-off views, the sign-off command on the
# partition and on the top (its configuration for the patched RTL writes to the top's own folder,
# which the own checks read), and the project's own checks. Every step runs, and the target fails
# at the end if any of them failed.
SIGNOFF_STEPS = \
  "$(SUBMAKE) LEVEL=fcm_partition views" \
  "signoff run signoff/fcm_partition.toml -j $(NUM_CORES)" \
  "$(SUBMAKE) LEVEL=horst_fcm views" \
  "signoff run signoff/horst_fcm_eco.toml -j $(NUM_CORES) --out build/signoff/horst_fcm" \
  "python3 scripts/check_floorplan.py build/fcm_partition/final/fcm_partition.def" \
  "python3 scripts/check_floorplan.py --partition-lef build/fcm_partition/abstract/fcm_partition.lef build/horst_fcm/final/horst_fcm.def" \
  "python3 scripts/check_tm2_spacing.py build/horst_fcm/final/horst_fcm.def" \
  "python3 scripts/port_wires.py build/horst_fcm/final/horst_fcm.def" \
  "python3 scripts/port_paths.py --threads $(NUM_CORES)" \
  "python3 scripts/ir_map.py fcm_partition" \
  "python3 scripts/ir_map.py horst_fcm" \
  "$(SUBMAKE) LEVEL=fcm_partition check-views" \
  "$(SUBMAKE) LEVEL=horst_fcm check-views" \
  "$(SUBMAKE) flat" \
  "$(SUBMAKE) LEVEL=fcm_partition scan-sim" \
  "$(SUBMAKE) LEVEL=horst_fcm scan-sim" \
  "$(SUBMAKE) reset-sim RESET_NETLISTS='rtl synth layout' SIM_TOP_DESIGN=$(ECO_DESIGN) SIM_TOP_SYNTH=$(ECO_NETLIST) \
    SIM_TOP_GOAL=eco-synth" \
  "$(SUBMAKE) eco-bench-sim" \
  "$(SUBMAKE) alive-bench-sim" \
  "$(SUBMAKE) sim-faults" \
  "$(SUBMAKE) mutant-shadow" \
  "$(SUBMAKE) mutant-shadow MUTANT_DESIGN=$(ECO_DESIGN)" \
  "$(SUBMAKE) ci-check-faults"

# The 125 MHz grade from its patched RTL to GDS and hand-off views at both levels, its sign-off and
# the own checks on its layout, including the drop-in check against release 1.3's views.
GRADE_SIGNOFF_STEPS = \
  "$(SUBMAKE) grade-src" \
  "$(SUBMAKE) LEVEL=fcm_partition_125 views" \
  "signoff run signoff/fcm_partition_125.toml -j $(NUM_CORES) --out build/signoff/fcm_partition_125" \
  "$(SUBMAKE) LEVEL=horst_fcm_125 views" \
  "signoff run signoff/horst_fcm_125.toml -j $(NUM_CORES) --out build/signoff/horst_fcm_125" \
  "python3 scripts/drop_in.py" \
  "python3 scripts/check_floorplan.py build/fcm_partition_125/final/fcm_partition.def" \
  "python3 scripts/check_floorplan.py --partition-lef build/fcm_partition_125/abstract/fcm_partition.lef build/horst_fcm_125/final/horst_fcm.def" \
  "python3 scripts/check_tm2_spacing.py build/horst_fcm_125/final/horst_fcm.def" \
  "python3 scripts/port_wires.py build/horst_fcm_125/final/horst_fcm.def" \
  "python3 scripts/port_paths.py --grade 125 --threads $(NUM_CORES)" \
  "python3 scripts/ir_map.py fcm_partition --grade 125" \
  "python3 scripts/ir_map.py horst_fcm --grade 125" \
  "python3 scripts/check_views.py fcm_partition --grade 125 --threads $(NUM_CORES)" \
  "python3 scripts/check_views.py horst_fcm --grade 125 --threads $(NUM_CORES)" \
  "python3 scripts/flat_timing.py --grade 125 --threads $(NUM_CORES)" \
  "$(SUBMAKE) LEVEL=fcm_partition_125 scan-sim" \
  "$(SUBMAKE) LEVEL=horst_fcm_125 scan-sim" \
  "$(SUBMAKE) GRADE=_125 reset-sim RESET_NETLISTS='rtl synth layout'" \
  "$(SUBMAKE) GRADE=_125 mutant-shadow MUTANT_DESIGN=$(ROOT)/designs/horst_fcm_125.json"

# each list of steps runs to its end, and fails at the end if any step failed
define run_steps
failed=0; \
for step in $(1); do \
  echo "== $$step"; \
  sh -c "$$step" || { echo "== failed: $$step"; failed=$$((failed + 1)); }; \
done; \
echo "== $$failed steps failed"; \
test $$failed -eq 0
endef

signoff-125:
	@cd $(ROOT) && $(call run_steps,$(GRADE_SIGNOFF_STEPS))

# Both grades side by side, each with its own log in build/signoff, shown once both have ended.
# The patched copies are made first, since both grades read them.
signoff:
	@cd $(ROOT) && $(SUBMAKE) grade-src && mkdir -p build/signoff && \
	{ ( $(call run_steps,$(SIGNOFF_STEPS)) ) > build/signoff/release.log 2>&1 & release=$$!; \
	  ( $(call run_steps,$(GRADE_SIGNOFF_STEPS)) ) > build/signoff/grade_125.log 2>&1 & grade=$$!; \
	  wait $$release; release_status=$$?; wait $$grade; grade_status=$$?; \
	  echo "==== release 1.3"; cat build/signoff/release.log; \
	  echo "==== 125 MHz grade"; cat build/signoff/grade_125.log; \
	  echo "==== release 1.3 status $$release_status, 125 MHz grade status $$grade_status"; \
	  test $$release_status -eq 0 -a $$grade_status -eq 0; }

# a level's hand-off views against their layout and sign-off's timing
VIEWS_SIGNOFF ?= build/signoff/$(LEVEL)
check-views:
	cd $(ROOT) && python3 scripts/check_views.py $(LEVEL) --signoff $(VIEWS_SIGNOFF) --threads $(NUM_CORES)

# the top's port paths at their budgets, on its sign-off's netlist and parasitics
port-paths:
	cd $(ROOT) && python3 scripts/port_paths.py --threads $(NUM_CORES)

# the buffer at each switching port's pin, on the top's final layout
port-wires:
	cd $(ROOT) && python3 scripts/port_wires.py build/horst_fcm/final/horst_fcm.def

# the layout checks' own bad inputs
ci-check-faults:
	python3 $(ROOT)/tests/run_check_faults.py

# the whole landing check: the partition placed, an abstract of the placed partition, then the top
# placed on it
ci: ci-bench ci-check-faults
	$(SUBMAKE) LEVEL=fcm_partition ci-flow ci-layout ci-early
	$(SUBMAKE) LEVEL=fcm_partition ABSTRACT_STAGE=3_place \
	  $(addprefix $(ROOT)/build/fcm_partition/abstract/fcm_partition,.lef _slow.lib _typ.lib _fast.lib)
	$(SUBMAKE) LEVEL=horst_fcm gpl checks ci-layout ci-early
	python3 $(ROOT)/scripts/check_tm2_spacing.py $(ROOT)/build/horst_fcm/results/ihp-sg13g2/horst_fcm/base/3_3_place_gp.def

clean:
	rm -rf $(BUILD)

# The ECO's patched copies of the RTL and the bench. A patch that does not apply exactly fails, and
# a copy is replaced only when its content changes, so that an unchanged copy keeps its date.
.PHONY: eco-src eco-synth
# copies of folders (1) with patches (2) applied, into (3)
define patched_copy
scratch=$(3).new.$$$$; rm -rf $$scratch; \
mkdir -p $$scratch $(3) && cp -rp $(1) $$scratch/ || exit 1; \
for patch in $(2); do \
  patch -d $$scratch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
done; \
cd $$scratch && for file in $$(find . -type f); do \
  mkdir -p $(3)/$$(dirname $$file); \
  cmp -s $$file $(3)/$$file || { cp -p $$file $(3)/$$file.tmp && mv $(3)/$$file.tmp $(3)/$$file; } || exit 1; \
done; \
rm -rf $$scratch
endef

eco-src:
	$(call patched_copy,$(ROOT)/rtl $(ROOT)/tb,$(ECO_PATCHES),$(ECO_SRC))

# The 125 MHz grade's bench: the ECO's bench with the grade's own patch, which sets the pclk phase
# of each reset race instead of waiting for it, since at 8.0 ns five clk periods equal two of pclk.
GRADE_SRC := $(ROOT)/build/grade_125/src
GRADE_BENCH_PATCH := $(ROOT)/flow/horst_fcm_125/bench_phase.patch
.PHONY: grade-src
grade-src: eco-src
	$(call patched_copy,$(ECO_SRC)/tb,$(GRADE_BENCH_PATCH),$(GRADE_SRC))

# the patched RTL's netlist, which is release 1.3's top's
eco-synth: eco-src
	$(SUBMAKE) LEVEL=horst_fcm synth
