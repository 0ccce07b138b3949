GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

include $(DESIGN_CONFIG)

RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LAYOUT_RESULTS = $(RESULTS)
LOGS := $(BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
# An ECO synthesizes its patched copy of the RTL, named by its own design file, into a folder of its own.
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
DESIGN_FILE ?= $(ROOT)/designs/$(LEVEL).json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Synthesis and layout time the shift paths too, so that the flow repairs
# their hold. Sign-off and the reports below hold scan_en by case analysis.
SCAN_FREE = SCAN_MODE_FREE=1

# The netlist follows the synthesis settings alone, not every line of the
# level's settings, so they are kept in a file that changes only with them.
# The macros' and the partition's views count by their content, so that a
# top synthesized against an earlier view of the partition is made again.
SYNTH_SETTINGS := $(SYNTH_DIR)/settings.txt
SYNTH_VIEW_SUMS := $(shell md5sum $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_LEFS) 2>&1 | cut -d' ' -f1)
SYNTH_SETTING_TEXT := $(DESIGN_NAME) $(SYNTH_PARAMETERS) $(SYNTH_BLACKBOXES) $(SYNTH_DONT_USE) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_LEFS) $(RTL_FILES) $(SYNTH_VIEW_SUMS)
$(shell mkdir -p $(SYNTH_DIR) && echo '$(SYNTH_SETTING_TEXT)' | cmp -s - $(SYNTH_SETTINGS) || echo '$(SYNTH_SETTING_TEXT)' > $(SYNTH_SETTINGS))

# synthesis. A netlist equal to the one before keeps its date, so that the
# layout stages after it are not made again for an unchanged netlist.
# A stamp without its netlist counts as missing.
SYNTH_DONE := $(SYNTH_DIR)/synth.done
$(if $(wildcard $(NETLIST)),,$(shell rm -f $(SYNTH_DONE)))
$(NETLIST): $(SYNTH_DONE) ;

$(SYNTH_DONE): $(addprefix $(ROOT)/,$(RTL_FILES)) $(SDC_FILE) $(ROOT)/tools/synth.tcl $(SYNTH_SETTINGS)
	mkdir -p $(SYNTH_DIR)/reports
	rm -rf $(SYNTH_DIR)/stages
	cd $(SYNTH_DIR) && env $(SCAN_FREE) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN_NAME) \
	  SYNTH_LIBS="$(STD_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(STD_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" \
	  SYNTH_STAGES=stages SYNTH_REPORTS=reports SYNTH_NETLIST=$(NETLIST).tmp \
	  $(GATESYN) $(ROOT)/tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; false; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	if cmp -s $(NETLIST).tmp $(NETLIST); then rm $(NETLIST).tmp; else mv $(NETLIST).tmp $(NETLIST); fi
	touch $@

# Cell counts at each size of FIRST_FAIL_SLOTS, each in a folder of its own.
COUNT_SLOTS ?= 1 2 3
$(BUILD)/counts/summary.txt: $(addprefix $(ROOT)/,$(RTL_FILES)) $(SDC_FILE) $(ROOT)/tools/synth.tcl $(ROOT)/tools/count_cells.py
	rm -rf $(BUILD)/counts
	for slots in $(COUNT_SLOTS); do \
	  mkdir -p $(BUILD)/counts/slots$$slots/reports; \
	  (cd $(BUILD)/counts/slots$$slots && env $(SCAN_FREE) NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN_NAME) \
	    SYNTH_LIBS="$(STD_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)" \
	    SYNTH_LEFS="$(TECH_LEF) $(STD_LEF) $(ADDITIONAL_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PARAMETERS="FIRST_FAIL_SLOTS=$$slots" \
	    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" VERILOG_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" \
	    SYNTH_STAGES=stages SYNTH_REPORTS=reports SYNTH_NETLIST=netlist.v \
	    $(GATESYN) $(ROOT)/tools/synth.tcl > synth.log 2>&1) || exit 1; \
	done
	python3 $(ROOT)/tools/count_cells.py $(foreach slots,$(COUNT_SLOTS),$(slots)=$(BUILD)/counts/slots$(slots)/reports/cells.txt) \
	  | tee $@

# The layout follows the macros' and the partition's views by their content
# too, so that a top is laid out again on a changed partition and its GDS
# merges the partition's latest GDS, even where its netlist stays the same.
LAYOUT_VIEWS := $(BUILD)/layout_views.txt
LAYOUT_VIEW_SUMS := $(shell md5sum $(ADDITIONAL_LEFS) $(ADDITIONAL_GDS) $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_TYP_LIBS) \
  $(ADDITIONAL_FAST_LIBS) 2>&1 | cut -d' ' -f1)
$(shell mkdir -p $(BUILD) && echo '$(LAYOUT_VIEW_SUMS)' | cmp -s - $(LAYOUT_VIEWS) || echo '$(LAYOUT_VIEW_SUMS)' > $(LAYOUT_VIEWS))

# layout stages of OpenROAD-flow-scripts, run by laypnr
ORFS = $(SCAN_FREE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
hooks = $(PRE_$(1)_TCL) $(POST_$(1)_TCL)

# A level that names WIRE_ESTIMATE_RULES has the router's estimates foretell
# extraction by those rules from the clock tree stage on, after its own wire
# values (wire_estimates.tcl): the clock tree, its balance, the repairs after
# it and after global routing, and the reports of those stages.
ifneq ($(WIRE_ESTIMATE_RULES),)
ESTIMATES = LAYER_PARASITICS_FILE=$(ROOT)/tools/wire_estimates.tcl LEVEL_LAYER_PARASITICS_FILE=$(LAYER_PARASITICS_FILE) \
  WIRE_ESTIMATE_RULES=$(WIRE_ESTIMATE_RULES)
ESTIMATE_FILES = $(ROOT)/tools/wire_estimates.tcl $(WIRE_ESTIMATE_RULES)
endif
WRITE_DEF = ODB_FILE=$@ DEF_FILE=$(@:.odb=.def) $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > /dev/null
RUN_STAGE = $(ORFS) do-$(notdir $(basename $@)) && $(WRITE_DEF)

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(SDC_FILE)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(LAYOUT_VIEWS)
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(IO_CONSTRAINTS) $(MAKE_TRACKS) $(FASTROUTE_TCL) $(call hooks,FLOORPLAN)
	$(RUN_STAGE)

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(MACRO_PLACEMENT_TCL) $(call hooks,MACRO_PLACE)
	$(RUN_STAGE)

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(TAPCELL_TCL) $(call hooks,TAPCELL)
	$(RUN_STAGE)

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(PDN_TCL) $(call hooks,PDN)
	$(RUN_STAGE)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc
	$(WRITE_DEF)

$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb $(call hooks,GLOBAL_PLACE_SKIP_IO)
	$(RUN_STAGE)

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb $(call hooks,IO_PLACEMENT)
	$(RUN_STAGE)

# timed placement and every stage after it estimate wires by the level's values
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(call hooks,GLOBAL_PLACE) $(LAYER_PARASITICS_FILE)
	$(RUN_STAGE)

# the resize stage also follows the scripts that its hooks source (RESIZE_SOURCES)
$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(call hooks,RESIZE) $(RESIZE_SOURCES)
	$(RUN_STAGE)

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_4_place_resized.odb $(call hooks,DETAIL_PLACE)
	$(RUN_STAGE)

$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS) do-3_place do-3_place.sdc
	$(WRITE_DEF)

# later stages, each from the one before
# the clock tree stage also follows the scripts that its hook sources (CTS_SOURCES)
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call hooks,CTS) $(CTS_SOURCES) $(ESTIMATE_FILES)
	$(ORFS) $(ESTIMATES) do-cts
	$(WRITE_DEF)

# A level whose clock tree reads a hardened block's clock report
# (PARTITION_CLOCK_REPORT, build/BLOCK/reports/STAGE.clock.rpt) has the
# block's own level make it first.
ifneq ($(PARTITION_CLOCK_REPORT),)
$(RESULTS)/4_cts.odb: $(PARTITION_CLOCK_REPORT)

# The block's make starts without this level's exported settings, or it would
# take this rule for its own and call itself without end. It is asked every
# time, so that a report older than the block's layout or views is made again.
.PHONY: partition-clock-report
$(PARTITION_CLOCK_REPORT): partition-clock-report
	$(SUBMAKE) -f $(ROOT)/Makefile NUM_CORES=$(NUM_CORES) \
	  LEVEL=$(notdir $(patsubst %/reports/,%,$(dir $@))) $@
endif

# the routing stage also follows the scripts that its hooks source (GLOBAL_ROUTE_SOURCES)
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(call hooks,GLOBAL_ROUTE) $(call hooks,DETAIL_ROUTE) $(ESTIMATE_FILES) $(GLOBAL_ROUTE_SOURCES)
	$(ORFS) $(ESTIMATES) do-route
	$(WRITE_DEF)

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call hooks,FINAL_REPORT) $(ROOT)/flow/common/corner_parasitics.tcl $(ESTIMATE_FILES)
	$(ORFS) $(ESTIMATES) do-finish do-gds
	$(WRITE_DEF)

# An ECO script (6) in a flow variant (3) of its own, on copies of a routed layout's database and
# constraints (1, 2), with the script's settings (4) and the flow's (5). The flow's run target does
# not pass on the script's status, so the database that the script writes is the proof that it ended.
define eco_run
rm -rf $(@D)
mkdir -p $(@D)
cp $(1)/6_final.odb $(@D)/6_eco_input.odb
cp $(1)/$(2) $(@D)/6_eco_input.sdc
cp $(1)/$(2) $(@D)/6_1_fill.sdc
cp $(1)/5_route.sdc $(@D)/5_route.sdc
$(4) $(ORFS) FLOW_VARIANT=$(3) $(5) run RUN_SCRIPT=$(6) RUN_LOG_NAME_STEM=6_eco > /dev/null
grep "^eco" $(BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(3)/6_eco.log
test -f $@
endef

# An ECO on the routed database (ECO_TCL in the level's settings) runs as a
# flow variant of its own (eco_run), whose final report and GDS are then the
# level's layout.
ifneq ($(ECO_TCL),)
ECO_RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
LAYOUT_RESULTS = $(ECO_RESULTS)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

# The ECO times the routed layout on OpenROAD's extraction by the kit's rules, as sign-off
# and the hand-off views do (rcx_extract in the Makefile). laypnr's own extraction
# (6_final.spef) read the top's registers 0.07 ns earlier at the slow corner than sign-off
# on route-5's layout.
ECO_SPEF_FILE := $(RESULTS)/6_final.rcx.spef
$(ECO_SPEF_FILE): $(RESULTS)/6_final.odb $(ROOT)/flow/common/extract.tcl
	$(call rcx_extract,$(RESULTS)/6_final.def)

# the ECO also follows the scripts that it sources (ECO_SOURCES) and the partition's clock report
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_SPEF_FILE) $(ECO_TCL) $(ROOT)/flow/common/corner_parasitics.tcl \
  $(ECO_SOURCES) $(PARTITION_CLOCK_REPORT) $(ESTIMATE_FILES)
	$(call eco_run,$(RESULTS),6_final.sdc,eco,ECO_SPEF=$(ECO_SPEF_FILE),$(ESTIMATES),$(ECO_TCL))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call hooks,FINAL_REPORT)
	$(ECO_ORFS) $(ESTIMATES) do-6_report do-gds
	$(WRITE_DEF)
endif

# timing, clock, constraint and placement checks on a stage's database
TIMING_LIBS = $(STD_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)
corner_libs = $(STD_LIB_$(1)) $(ADDITIONAL_$(1)_LIBS)
stage_parasitics = $(if $(filter 1_% 2_% 3_%,$(1)),ideal,$(if $(filter 4_%,$(1)),placement,$(if $(filter 5_1_%,$(1)),global,extracted)))

define timing_report
mkdir -p $(BUILD)/reports
ODB_FILE=$< TIMING_SDC=$(SDC_FILE) TIMING_LIBS="$(call corner_libs,$(1))" PARASITICS=$(call stage_parasitics,$*) $(ESTIMATES) \
  RC_CORNER=$(CORNER_NAME_$(1)) TIMING_REPORT=$@.tmp PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -no_init -threads $(NUM_CORES) -exit \
  $(ROOT)/flow/common/report_timing.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }
mv $@.tmp $@
endef

$(BUILD)/reports/%.timing.rpt: $(RESULTS)/%.odb $(SDC_FILE) $(ROOT)/flow/common/report_timing.tcl $(LAYER_PARASITICS_FILE) $(ESTIMATE_FILES)
	$(call timing_report,SLOW)

$(BUILD)/reports/%.fast.timing.rpt: $(RESULTS)/%.odb $(SDC_FILE) $(ROOT)/flow/common/report_timing.tcl $(LAYER_PARASITICS_FILE) $(ESTIMATE_FILES)
	$(call timing_report,FAST)

# clock latency, skew and slew at the slow, typical and fast corners
# The final layout's report reads the parasitics of each corner and the
# constraints without the driving cells, as the timing views do, since the
# top balances its tree against it.
clock_sdc = $(if $(filter 6_final,$(1)),$(ABSTRACT_SDC),$(SDC_FILE))
clock_parasitics = $(if $(filter 6_final,$(2)),spef,$(call stage_parasitics,$(2)))
clock_spef = $(if $(filter 6_final,$(2)),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$(CORNER_NAME_$(1)).spef)
CORNER_NAME_SLOW := slow
CORNER_NAME_TYP := typ
CORNER_NAME_FAST := fast

define clock_report
echo "corner $(1)" >> $@.tmp
ODB_FILE=$< TIMING_SDC=$(call clock_sdc,$(2)) TIMING_LIBS="$(call corner_libs,$(1))" PARASITICS=$(call clock_parasitics,$(1),$(2)) $(ESTIMATES) \
  SPEF_FILE="$(call clock_spef,$(1),$(2))" RC_CORNER=$(CORNER_NAME_$(1)) CLOCK_REPORT=$@.corner PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYPNR) -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/common/report_clock.tcl > $@.log 2>&1 \
  || { tail -20 $@.log; false; }
cat $@.corner >> $@.tmp

endef

define clock_reports
mkdir -p $(BUILD)/reports
rm -f $@.tmp
$(foreach corner,SLOW TYP FAST,$(call clock_report,$(corner),$(1)))
rm $@.corner
mv $@.tmp $@
endef

$(BUILD)/reports/%.clock.rpt: $(RESULTS)/%.odb $(SDC_FILE) $(ROOT)/flow/common/report_clock.tcl $(LAYER_PARASITICS_FILE) $(ESTIMATE_FILES)
	$(call clock_reports,$*)

# The abstract's constraints and parasitics are named further on (CORNER_SPEFS in the Makefile).
.SECONDEXPANSION:
$(BUILD)/reports/6_final.clock.rpt: $(LAYOUT_RESULTS)/6_final.odb $$(ABSTRACT_SDC) $(ROOT)/flow/common/report_clock.tcl \
  $$(CORNER_SPEFS)
	$(call clock_reports,6_final)

$(BUILD)/reports/%.checks.rpt: $(RESULTS)/%.odb $(SDC_FILE) $(ROOT)/flow/common/check_placed.tcl
	mkdir -p $(BUILD)/reports
	ODB_FILE=$< TIMING_SDC=$(SDC_FILE) TIMING_LIBS="$(TIMING_LIBS)" \
	  SETUP_REPORT=$(@:.checks.rpt=.check_setup.txt) $(LAYPNR) -no_init -threads $(NUM_CORES) -exit \
	  $(ROOT)/flow/common/check_placed.tcl > $@.log 2>&1 || { tail -30 $@.log; false; }
	mv $@.log $@

# hand-off views of the final layout, each timing view in a session of its
# own, from the constraints without the driving cells. The timing views keep
# the shift paths, which the top times in both modes.
ABSTRACT_STAGE ?= 6_final
ABSTRACT_DIR := $(BUILD)/abstract
ABSTRACT_SDC := $(ABSTRACT_DIR)/$(DESIGN_NAME)_abstract.sdc
ABSTRACT_RESULTS = $(if $(filter 6_%,$(ABSTRACT_STAGE)),$(LAYOUT_RESULTS),$(RESULTS))
ABSTRACT_ODB = $(ABSTRACT_RESULTS)/$(ABSTRACT_STAGE).odb

# The views follow the stage they come from, so that a placed abstract for
# the landing check is replaced by the routed one on the next request.
ABSTRACT_STAMP := $(ABSTRACT_DIR)/stage.txt
$(shell mkdir -p $(ABSTRACT_DIR) && echo '$(ABSTRACT_STAGE)' | cmp -s - $(ABSTRACT_STAMP) || echo '$(ABSTRACT_STAGE)' > $(ABSTRACT_STAMP))

$(ABSTRACT_SDC): $(SDC_FILE)
	mkdir -p $(ABSTRACT_DIR)
	grep -v set_driving_cell $< > $@

$(ABSTRACT_DIR)/$(DESIGN_NAME).lef: $(ABSTRACT_ODB) $(ABSTRACT_STAMP) $(ROOT)/flow/common/abstract.tcl
	mkdir -p $(ABSTRACT_DIR)
	ODB_FILE=$< ABSTRACT_LEF=$@ $(LAYPNR) -no_init -exit $(ROOT)/flow/common/abstract.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; false; }

# The final layout's views read the parasitics of their own corner (Makefile, CORNER_SPEFS).
ABSTRACT_FINAL = $(filter 6_%,$(ABSTRACT_STAGE))

$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.lib: $(ABSTRACT_ODB) $(ABSTRACT_STAMP) $(ABSTRACT_SDC) $(ROOT)/flow/common/abstract.tcl \
  $(if $(ABSTRACT_FINAL),$(ABSTRACT_DIR)/$(DESIGN_NAME)_%.spef)
	$(SCAN_FREE) ODB_FILE=$< ABSTRACT_SDC=$(ABSTRACT_SDC) ABSTRACT_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  PARASITICS=$(call stage_parasitics,$(ABSTRACT_STAGE)) \
	  SPEF_FILE="$(if $(ABSTRACT_FINAL),$(ABSTRACT_DIR)/$(DESIGN_NAME)_$*.spef)" RC_CORNER=$* \
	  TIMING_LIBS="$(call corner_libs,$(call upper,$*))" \
	  $(LAYPNR) -no_init -threads $(NUM_CORES) -exit $(ROOT)/flow/common/abstract.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; false; }

$(ABSTRACT_DIR)/$(DESIGN_NAME).v: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(ABSTRACT_DIR)
	cp $(LAYOUT_RESULTS)/6_final.v $@

# the mode constraints under the module's name, from the level's own files
SHIFT_SDC_FILE ?= $(ROOT)/constraints/$(DESIGN_NAME)_shift.sdc
$(ABSTRACT_DIR)/$(DESIGN_NAME)_func.sdc: $(SDC_FILE)
	mkdir -p $(ABSTRACT_DIR)
	cp $< $@

$(ABSTRACT_DIR)/$(DESIGN_NAME)_shift.sdc: $(SHIFT_SDC_FILE)
	mkdir -p $(ABSTRACT_DIR)
	cp $< $@

upper = $(shell echo $(1) | tr a-z A-Z)

# equivalence of the last placed netlist with the RTL, in the real build folder
EQ_DIR = $(realpath $(ROOT)/build)/$(LEVEL)/eqcheck
EQ_STAGE ?= 3_3_place_gp
EQ_BUDGET ?= 600

.PHONY: equivalence
equivalence: $(RESULTS)/$(EQ_STAGE).odb $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(STD_LIB_SLOW) $(addprefix --lib ,$(ADDITIONAL_SLOW_LIBS)) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out --findings $(EQ_DIR)/in/ref.found \
	  -o $(EQ_DIR)/in/ref.v $(addprefix $(ROOT)/,$(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; false; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	ODB_FILE=$< NETLIST=$(EQ_DIR)/in/net.v $(LAYPNR) -no_init -exit $(ROOT)/tools/eq_netlist.tcl > $(EQ_DIR)/net.log 2>&1 \
	  || { tail $(EQ_DIR)/net.log; false; }
	python3 $(ROOT)/tools/eq_job.py --top $(DESIGN_NAME) --libs "$(STD_LIB_SLOW) $(ADDITIONAL_SLOW_LIBS)" \
	  --design $(DESIGN_FILE) --budget $(EQ_BUDGET) --threads $(NUM_CORES) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
