POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
# GRADE=_125 runs the simulations on the 125 MHz grade's netlists, in folders of its own
GRADE ?=
PARTITION_LEVEL := fcm_partition$(GRADE)
TOP_LEVEL := horst_fcm$(GRADE)
SIM_DIR := $(ROOT)/build/sims$(GRADE)
SIM_SEED ?= 1
RESET_SEEDS ?= 1 2 3
RESET_NETLISTS ?= rtl synth

# kit models, with the SRAMs' functional view
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Every register and memory starts unknown, because nothing sets an initial value.
POPPY_SIM = $(POPPY) sim -DFUNCTIONAL -nospecify --threads $(NUM_CORES) --build-threads $(NUM_CORES)

# a run's log, its arguments and the lines kept from it
define run_sim
start=$$(date +%s%N); $(POPPY_SIM) $(2) > $(1) 2>&1; status=$$?; \
  echo "run time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1); \
  grep -E "$(3)|PASS|FAIL|run time" $(1); [ $$status -eq 0 ]
endef

# A bad input passes only when the testbench itself reports the failure.
define expect_fail
! $(POPPY_SIM) $(2) > $(1) 2>&1 && grep -q "$(3)" $(1) && echo "$(notdir $(1)): $(3), as it must"
endef

# netlists of the layout stages, from the router's databases
PARTITION_RESULTS := $(ROOT)/build/$(PARTITION_LEVEL)/results/ihp-sg13g2/fcm_partition/base
TOP_FLOW_RESULTS := $(ROOT)/build/$(TOP_LEVEL)/results/ihp-sg13g2/horst_fcm
# the top's final layout is the hold ECO's, where there is one
TOP_RESULTS := $(TOP_FLOW_RESULTS)/$(if $(filter-out 6_final,$(SIM_STAGE) $(SIM_TOP_STAGE)),base,$(if \
  $(wildcard $(TOP_FLOW_RESULTS)/eco/6_final.odb),eco,base))
SIM_STAGES := 6_final 5_route 4_cts 3_place 3_3_place_gp
latest_stage = $(firstword $(foreach stage,$(SIM_STAGES),$(if $(wildcard $(1)/$(stage).odb),$(stage))))
SIM_PARTITION_STAGE ?= $(or $(SIM_STAGE),$(call latest_stage,$(PARTITION_RESULTS)))
SIM_TOP_STAGE ?= $(or $(SIM_STAGE),$(call latest_stage,$(TOP_RESULTS)))
PARTITION_NETLIST := $(SIM_DIR)/netlists/fcm_partition.$(SIM_PARTITION_STAGE).v
TOP_NETLIST := $(SIM_DIR)/netlists/horst_fcm.$(SIM_TOP_STAGE).v

define write_netlist
mkdir -p $(@D)
printf 'read_db %s\nwrite_verilog %s\n' $< $@.tmp > $@.tcl
$(LAYPNR) -no_init -exit $@.tcl > $@.log 2>&1 || { tail $@.log; false; }
mv $@.tmp $@
endef

$(SIM_DIR)/netlists/fcm_partition.%.v: $(PARTITION_RESULTS)/%.odb
	$(write_netlist)

$(SIM_DIR)/netlists/horst_fcm.%.v: $(TOP_RESULTS)/%.odb
	$(write_netlist)

.PHONY: sim-stages scan-sim reset-sim sim-synth-netlists sim-faults

sim-stages:
	@test -n "$(SIM_PARTITION_STAGE)" || { echo "no placed partition in $(PARTITION_RESULTS)"; false; }
	@test "$(DESIGN_NAME)" = fcm_partition -o -n "$(SIM_TOP_STAGE)" || { echo "no placed top in $(TOP_RESULTS)"; false; }

# scan shift through every chain of the level, the top with the partitions' netlists inside
SCAN_NETLISTS := $(PARTITION_NETLIST) $(if $(filter horst_fcm,$(DESIGN_NAME)),$(TOP_NETLIST))
SCAN_LOG := $(SIM_DIR)/scan/$(DESIGN_NAME).$(if $(filter horst_fcm,$(DESIGN_NAME)),$(SIM_TOP_STAGE),$(SIM_PARTITION_STAGE))

scan-sim: sim-stages $(SCAN_NETLISTS)
	mkdir -p $(SIM_DIR)/scan
	python3 $(ROOT)/tb/scan_chains.py --top $(DESIGN_NAME) $(SCAN_NETLISTS) > $(SCAN_LOG).args
	$(call run_sim,$(SCAN_LOG).log,$(if $(filter horst_fcm,$(DESIGN_NAME)),-DHORST_FCM) $(SIM_MODELS) $(SCAN_NETLISTS) \
	  $(ROOT)/tb/scan_shift_tb.sv --top scan_shift_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) $$(cat $(SCAN_LOG).args),scan: )

# the top from unknown registers and memories through both resets, on each kind of netlist; the
# ECO's RTL and netlist with SIM_TOP_DESIGN=$(ECO_DESIGN) SIM_TOP_SYNTH=$(ECO_NETLIST) SIM_TOP_GOAL=eco-synth
design_files = $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"))
SIM_TOP_DESIGN ?= $(ROOT)/designs/$(TOP_LEVEL).json
SIM_TOP_SYNTH ?= $(ROOT)/build/$(TOP_LEVEL)/synth/horst_fcm.v
SIM_TOP_GOAL ?= LEVEL=$(TOP_LEVEL) synth
TOP_RTL := $(call design_files,$(SIM_TOP_DESIGN))
SYNTH_NETLISTS := $(ROOT)/build/$(PARTITION_LEVEL)/synth/fcm_partition.v $(SIM_TOP_SYNTH)
reset_files.rtl = $(TOP_RTL)
reset_files.synth = $(SYNTH_NETLISTS)
reset_files.layout = $(PARTITION_NETLIST) $(TOP_NETLIST)

reset-sim: $(addprefix reset-sim-,$(RESET_NETLISTS))

reset-sim-synth: sim-synth-netlists

sim-synth-netlists:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile LEVEL=$(PARTITION_LEVEL) synth
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(SIM_TOP_GOAL)

reset-sim-layout: sim-stages $(PARTITION_NETLIST) $(TOP_NETLIST)

reset-sim-%:
	mkdir -p $(SIM_DIR)/reset
	for seed in $(RESET_SEEDS); do \
	  $(call run_sim,$(SIM_DIR)/reset/$*.seed$$seed.log,$(SIM_MODELS) $(reset_files.$*) \
	    $(ROOT)/tb/reset_x_tb.sv --top reset_x_tb --seed $$seed +seed=$$seed,unknown) || exit 1; \
	done

# the bad inputs of both testbenches, each of which must fail
FAULT_DIR := $(SIM_DIR)/faults

sim-faults: sim-stages $(PARTITION_NETLIST)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 $(ROOT)/tb/scan_chains.py --top fcm_partition $(PARTITION_NETLIST) > $(FAULT_DIR)/scan.args
	for kind in tie skip; do \
	  python3 $(ROOT)/tests/faults/scan_chain_fault.py $$kind $(PARTITION_NETLIST) $(FAULT_DIR)/scan_$$kind.v || exit 1; \
	  $(call expect_fail,$(FAULT_DIR)/scan_$$kind.log,$(SIM_MODELS) $(FAULT_DIR)/scan_$$kind.v \
	    $(ROOT)/tb/scan_shift_tb.sv --top scan_shift_tb --seed $(SIM_SEED) +seed=$(SIM_SEED) $$(cat $(FAULT_DIR)/scan.args),SCAN FAIL) || exit 1; \
	done
	mkdir -p $(FAULT_DIR)/rtl
	cp -r $(ROOT)/rtl $(FAULT_DIR)/rtl/
	patch -s -d $(FAULT_DIR)/rtl -p1 < $(ROOT)/tests/faults/trigger_out_reset.patch
	$(call expect_fail,$(FAULT_DIR)/reset_rtl.log,$(SIM_MODELS) $(subst $(ROOT)/rtl/,$(FAULT_DIR)/rtl/rtl/,$(TOP_RTL)) \
	  $(ROOT)/tb/reset_x_tb.sv --top reset_x_tb --seed 1 +seed=1,RESET FAIL)

# the top's mutant survivors beside the design in every bench run, and the bench checks' bad inputs; an
# ECO's RTL and bench with MUTANT_DESIGN=$(ECO_DESIGN)
MUTANT_SIM = $(POPPY) sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 1 --cache $(SIM_DIR)/mutants/cache \
  $(SIM_MODELS) -f {files} --top {top} {args}

.PHONY: mutant-shadow

mutant-shadow:
	mkdir -p $(SIM_DIR)/mutants
	python3 $(ROOT)/scripts/mutant_shadow.py --jobs $(NUM_CORES) --simulator '$(MUTANT_SIM)' \
	  $(if $(MUTANT_DESIGN),--design $(MUTANT_DESIGN)) $(MUTANT_CASES) \
	  > $(SIM_DIR)/mutants/summary.txt; status=$$?; cat $(SIM_DIR)/mutants/summary.txt; exit $$status

# The ECO's test-mode run, with the patched bench: it must end in BENCH FAIL through the bench's
# wait limit on the released RTL, and pass on the patched RTL, its netlist and its layout's netlists.
ECO_RUN ?= +test=reset_test_mode +seed=13
ECO_BENCH := $(ECO_SRC)/tb/horst_fcm_tb.sv
eco_files.released = $(call design_files,$(ROOT)/designs/horst_fcm.json)
eco_files.rtl = $(call design_files,$(ECO_DESIGN))
eco_files.synth = $(ROOT)/build/fcm_partition/synth/fcm_partition.v $(ECO_NETLIST)
eco_files.layout = $(PARTITION_NETLIST) $(TOP_NETLIST)
ECO_SIM_DIR := $(SIM_DIR)/eco
comma := ,

.PHONY: eco-bench-sim eco-bench-sources
eco-bench-sim: eco-bench-released eco-bench-rtl eco-bench-synth eco-bench-layout

eco-bench-sources:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile eco-synth
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile LEVEL=fcm_partition synth

eco-bench-released eco-bench-rtl eco-bench-synth: eco-bench-sources
eco-bench-layout: eco-bench-sources sim-stages $(PARTITION_NETLIST) $(TOP_NETLIST)

eco-bench-released eco-bench-rtl eco-bench-synth eco-bench-layout: eco-bench-%:
	mkdir -p $(ECO_SIM_DIR)
	cd $(ROOT) && $(call run_sim,$(ECO_SIM_DIR)/$*.log,$(SIM_MODELS) $(eco_files.$*) $(ECO_BENCH) --top horst_fcm_tb $(ECO_RUN),BENCH)
	grep "BENCH" $(ECO_SIM_DIR)/$*.log | tail -1 | grep -q "^BENCH $(if $(filter released,$*),FAIL,PASS)"
	$(if $(filter released,$*),grep -q "never completes" $(ECO_SIM_DIR)/$*.log \
	  && echo "released RTL: BENCH FAIL through the wait limit$(comma) as it must",! grep -q "BENCH FAIL" $(ECO_SIM_DIR)/$*.log)

# The alive view's split-capture case in reset_clk (SPLIT_CAPTURE), with the patched bench at both
# periods: it must end in BENCH FAIL through the wait limit on the RTL without the view's register,
# and pass on the patched RTL.
ALIVE_RUN ?= +test=reset_clk +seed=10
ALIVE_SIM_DIR := $(SIM_DIR)/alive
ALIVE_UNMENDED := $(ALIVE_SIM_DIR)/unmended
alive_files.mended = $(eco_files.rtl)
alive_files.unmended = $(subst $(ECO_SRC)/,$(ALIVE_UNMENDED)/,$(eco_files.rtl))
alive_bench.release = $(ECO_BENCH)
alive_bench.grade = $(GRADE_SRC)/tb/horst_fcm_tb.sv
alive_period.grade = +period_ns=8.0
# alive-bench-RTL-BENCH: the RTL (unmended or mended) and the bench (release or grade) of a case
alive_rtl = $(word 3,$(subst -, ,$(1)))
alive_bench = $(word 4,$(subst -, ,$(1)))
alive_log = $(ALIVE_SIM_DIR)/$(call alive_rtl,$(1))_$(call alive_bench,$(1)).log
ALIVE_CASES := $(foreach rtl,unmended mended,$(foreach bench,release grade,alive-bench-$(rtl)-$(bench)))

.PHONY: alive-bench-sim alive-bench-sources $(ALIVE_CASES)
alive-bench-sim: $(ALIVE_CASES)

alive-bench-sources:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile grade-src
	$(call patched_copy,$(ROOT)/rtl,$(filter-out %/apb_alive_view_rtl.patch %_bench.patch,$(ECO_PATCHES)),$(ALIVE_UNMENDED))

$(ALIVE_CASES): alive-bench-sources
	mkdir -p $(ALIVE_SIM_DIR)
	cd $(ROOT) && $(call run_sim,$(call alive_log,$@),$(SIM_MODELS) $(alive_files.$(call alive_rtl,$@)) \
	  $(alive_bench.$(call alive_bench,$@)) -DSPLIT_CAPTURE --top horst_fcm_tb $(ALIVE_RUN) $(alive_period.$(call alive_bench,$@)),BENCH)
	grep "BENCH" $(call alive_log,$@) | tail -1 | grep -q "^BENCH $(if $(filter unmended,$(call alive_rtl,$@)),FAIL,PASS)"
	$(if $(filter unmended,$(call alive_rtl,$@)),grep -q "never completes" $(call alive_log,$@) \
	  && echo "unmended RTL$(comma) $(call alive_bench,$@) bench: BENCH FAIL through the wait limit$(comma) as it must",! grep -q "BENCH FAIL" $(call alive_log,$@))
