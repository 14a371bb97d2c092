# Synthesis and layout through global placement

# The flow's own make and the platform read both from the environment
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
DESIGN := nav_decoder
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)
THREADS ?= 8
LAYOUT_BUILD := $(abspath $(BUILD_DIR))
LAYPNR := /usr/local/bin/laypnr

# Sources, from the design description unless given
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
FUNC_SDC := $(PROJECT_ROOT)/constraints/nav_decoder.sdc
SDC_FILES := $(FUNC_SDC) $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc

# Released layout
# The checks, views and sign-off read the hold ECO stage's layout, which finishes the flow.
RELEASE_RESULTS := $(LAYOUT_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
RELEASE_LAYOUT := $(LAYOUT_BUILD)/eco

# Content keys of the stages' inputs
# Each stage depends on a key file instead of its sources. The key is rewritten only when the content of an input
# file or the value of a listed variable changes, so a checkout's file dates neither rerun a stage nor hide a change.
# Build outputs are still compared by date. The make logic itself is not keyed: remove a key file to rerun its stage.
STAMP_DIR := $(LAYOUT_BUILD)/stamps
stamp = $(STAMP_DIR)/$(1).inputs.sha256
stamp_variables = $(foreach name,$(1),--variable '$(name)=$(subst ','\'',$($(name)))')

# The key is computed even under make -n, so that a dry run shows only the stages that would really run
$(STAMP_DIR)/%.inputs.sha256: FORCE
	+@$(PROJECT_ROOT)/scripts/input_stamp.sh $@ $(call stamp_variables,$(STAMP_VARIABLES_$*)) $(STAMP_FILES_$*)

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_DIR := $(LAYOUT_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

STAMP_FILES_synth = $(RTL_FILES) $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
STAMP_VARIABLES_synth = FLOW_HOME PDK_ROOT

$(SYNTH_NETLIST): $(call stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	  gatesyn --run-record $(SYNTH_DIR)/run.json $(PROJECT_ROOT)/tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Cell count by unit, from a separate build that keeps the units apart
UNITS := control intake frame_control llr_banks ldpc_core check_node_lane check_message_store viterbi_core output_stream
UNIT_DIR := $(LAYOUT_BUILD)/units

STAMP_FILES_units = $(STAMP_FILES_synth)
STAMP_VARIABLES_units = FLOW_HOME PDK_ROOT UNITS

$(UNIT_DIR)/cell_usage.txt: $(call stamp,units)
	@mkdir -p $(UNIT_DIR)
	SYNTH_COUNT_UNITS="$(UNITS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	  gatesyn $(PROJECT_ROOT)/tools/synth.tcl $(UNIT_DIR) $(FUNC_SDC) $(RTL_FILES) \
	  > $(UNIT_DIR)/synth.log 2>&1 || (tail -40 $(UNIT_DIR)/synth.log; false)
	grep -E "^===|cells$$" $@

.PHONY: synth_units
synth_units: $(UNIT_DIR)/cell_usage.txt

# Layout flow
# The stock flow takes the netlist as it stands. Its synthesis results are handed over here, and -o keeps make from
# running its own synthesis again on their account.
RESULTS := $(LAYOUT_BUILD)/results/ihp-sg13g2/$(DESIGN)/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(LAYOUT_BUILD) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=/usr/local/bin/laypnr SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOORPLAN_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk floorplan.tcl scan_replace.tcl tracks.tcl \
  fastroute.tcl macros.tcl outline.tcl pins.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk spare_cells.tcl scan_stitch.tcl clone_registers.tcl)
CTS_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk cts_prepare.tcl cts_finish.tcl) \
  $(PROJECT_ROOT)/scripts/clock_report.tcl
ROUTE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk global_route_layers.tcl global_route_check.tcl)

# Keys of the layout stages
# Each holds the stage's own scripts and the flow's command line. The thread count on that line stays in the key,
# although 2 and 4 threads gave the same routed layout, because higher counts were not compared.
STAMP_FILES_1_synth = $(PROJECT_ROOT)/flow/config.mk $(SDC_FILES)
STAMP_FILES_floorplan = $(FLOORPLAN_SCRIPTS) $(SDC_FILES)
STAMP_FILES_place = $(PLACE_SCRIPTS)
STAMP_FILES_cts = $(CTS_SCRIPTS) $(SDC_FILES)
STAMP_FILES_grt = $(ROUTE_SCRIPTS)
STAMP_FILES_route = $(PROJECT_ROOT)/flow/config.mk
STAMP_FILES_final = $(PROJECT_ROOT)/flow/config.mk
STAMP_VARIABLES_1_synth = ORFS
STAMP_VARIABLES_floorplan = ORFS
STAMP_VARIABLES_place = ORFS
STAMP_VARIABLES_cts = ORFS
STAMP_VARIABLES_grt = ORFS
STAMP_VARIABLES_route = ORFS
STAMP_VARIABLES_final = ORFS

# Hand the netlist and a constraint file that sources the project's own to the flow
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	echo "source $(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(call stamp,1_synth)
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,floorplan)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place)
	$(ORFS) do-place

# Clock tree, global and detailed route, fill and the final database with its GDS
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts)
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,grt)
	$(ORFS) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call stamp,route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call stamp,final)
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call stamp,final)
	$(ORFS) do-gds

# Final layout for sign-off
# The platform's layer map writes each pin shape on its layer's drawing and pin datatypes, so the merged GDS
# serves as it is.
$(LAYOUT_BUILD)/6_final.def: $(RESULTS)/6_final.odb
	cp $(RESULTS)/6_final.def $@

$(LAYOUT_BUILD)/6_final.gds: $(RESULTS)/6_final.gds
	cp $< $@

# Clock figures of the routed layout with its extracted wires
CLOCK_LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CLOCK_LIBERTY_FAST := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: clock_report_route
clock_report_route: $(RELEASE_RESULTS)/6_final.odb
	@mkdir -p $(LAYOUT_BUILD)/checks
	env -u SCAN_CONTROLS_FREE CLOCK_DATABASE=$< CLOCK_SDC=$(FUNC_SDC) \
	  CLOCK_LIBERTY_SLOW="$(CLOCK_LIBERTY_SLOW)" CLOCK_LIBERTY_FAST="$(CLOCK_LIBERTY_FAST)" \
	  CLOCK_SPEF_SLOW=$(RELEASE_RESULTS)/6_final.spef CLOCK_SPEF_FAST=$(RELEASE_RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(LAYOUT_BUILD)/checks/clock_report_route.txt \
	  /usr/local/bin/laypnr -exit $(PROJECT_ROOT)/scripts/clock_report.tcl > $(LAYOUT_BUILD)/checks/clock_report_route.log 2>&1; \
	  status=$$?; grep -E "^(Clock report|FAIL)" $(LAYOUT_BUILD)/checks/clock_report_route.log; exit $$status

# Hold ECO on the routed layout, a flow variant of its own that the final step and the GDS merge then finish
# Each pass times the layout on the parasitics that sign-off reads: OpenROAD's extractor with the kit's rules, at
# 1.12 and 0.88 times the nominal capacitance for the slow and fast corners. laypnr's own extraction read hold up to
# 0.058 ns more optimistic than sign-off's on the same layout and rules, so OpenROAD extracts from a DEF of each step.
# The margin covers what still differs: up to 0.022 ns where a slow data edge reaches a register or SRAM pin, and the
# rerouted wires, which moved slack by 0.001 ns. Sign-off then sees at least 0.028 ns of hold.
ECO_HOLD_MARGIN ?= 0.05
ECO_RESULTS := $(LAYOUT_BUILD)/results/ihp-sg13g2/$(DESIGN)/eco

ECO_LOG := $(LAYOUT_BUILD)/logs/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS := $(LAYOUT_BUILD)/reports/ihp-sg13g2/$(DESIGN)/eco
ECO_SHIFT_SDC := $(PROJECT_ROOT)/constraints/nav_decoder_shift.sdc
ECO_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,eco_hold.tcl eco_timing.tcl eco_extract.tcl)
OPENROAD := /usr/local/bin/openroad
ECO_ENV = env -u SCAN_CONTROLS_FREE PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The ECO fills with the flow's own fill cells
ECO_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' $(PROJECT_ROOT)/flow/config.mk)
ECO_RUN = $(ECO_ENV) ECO_OUTPUT=$(ECO_RESULTS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  FILL_CELLS="$(ECO_FILL_CELLS)"

# Extraction of one step: the DEF, then the prefix of its parasitics files
define eco_extract
	$(ECO_ENV) ECO_DEF=$(1) ECO_PARASITICS=$(2) $(OPENROAD) -no_splash -no_init -threads $(THREADS) \
	  -exit $(PROJECT_ROOT)/flow/eco_extract.tcl > $(ECO_LOG)/$(notdir $(2))_extract.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/$(notdir $(2))_extract.log; false)
	grep "^ECO:" $(ECO_LOG)/$(notdir $(2))_extract.log
endef

# The functional mode first, then scan shift, whose crossings into the capture flops' data inputs the flow's repair
# does not see. Each pass reads the parasitics of the layout that it repairs, and both modes are timed once more on
# the result.
STAMP_FILES_eco = $(ECO_SCRIPTS) $(FUNC_SDC) $(ECO_SHIFT_SDC) $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc
STAMP_VARIABLES_eco = ECO_RUN THREADS LAYPNR OPENROAD
STAMP_FILES_eco_final = $(PROJECT_ROOT)/flow/config.mk
STAMP_VARIABLES_eco_final = ORFS

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(call stamp,eco)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOG) $(ECO_REPORTS)
	$(call eco_extract,$(RESULTS)/6_final.def,$(ECO_RESULTS)/6_0_base)
	$(ECO_RUN) ECO_DATABASE=$< ECO_SDC=$(FUNC_SDC) ECO_MODE=func ECO_NAME=6_0_eco_func \
	  ECO_SPEF_SLOW=$(ECO_RESULTS)/6_0_base_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_0_base_fast.spef \
	  ECO_STEP=before ECO_REPORT=$(ECO_REPORTS)/hold_before_func.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/eco_hold.tcl > $(ECO_LOG)/6_0_eco_func.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/6_0_eco_func.log; false)
	grep "^ECO:" $(ECO_LOG)/6_0_eco_func.log
	$(call eco_extract,$(ECO_RESULTS)/6_0_eco_func.def,$(ECO_RESULTS)/6_0_eco_func)
	$(ECO_RUN) ECO_DATABASE=$(ECO_RESULTS)/6_0_eco_func.odb ECO_SDC=$(ECO_SHIFT_SDC) ECO_MODE=shift ECO_NAME=6_1_fill \
	  ECO_SPEF_SLOW=$(ECO_RESULTS)/6_0_eco_func_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_0_eco_func_fast.spef \
	  ECO_STEP=before ECO_REPORT=$(ECO_REPORTS)/hold_before_shift.rpt \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/eco_hold.tcl > $(ECO_LOG)/6_0_eco_shift.log 2>&1 \
	  || (tail -20 $(ECO_LOG)/6_0_eco_shift.log; false)
	grep "^ECO:" $(ECO_LOG)/6_0_eco_shift.log
	$(call eco_extract,$(ECO_RESULTS)/6_1_fill.def,$(ECO_RESULTS)/6_1_fill)
	for mode in func shift; do \
	  sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(ECO_SHIFT_SDC); fi; \
	  $(ECO_ENV) ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC=$$sdc ECO_MODE=$$mode \
	    ECO_SPEF_SLOW=$(ECO_RESULTS)/6_1_fill_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/6_1_fill_fast.spef \
	    ECO_STEP=after ECO_REPORT=$(ECO_REPORTS)/hold_after_$$mode.rpt \
	    $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/eco_timing.tcl > $(ECO_LOG)/6_1_timing_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_LOG)/6_1_timing_$$mode.log; exit 1; }; \
	  grep "^ECO: after" $(ECO_LOG)/6_1_timing_$$mode.log; \
	done

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call stamp,eco_final)
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# The GDS writer stamps the time into the file, so the copy gets fixed dates and the same layout gives the same bytes
$(LAYOUT_BUILD)/eco/6_final.def: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(LAYOUT_BUILD)/eco
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(LAYOUT_BUILD)/eco/
	python3 $(PROJECT_ROOT)/scripts/gds_fixed_dates.py $(LAYOUT_BUILD)/eco/6_final.gds
	cd $(LAYOUT_BUILD)/eco && sha256sum 6_final.def 6_final.gds | tee 6_final.sha256

.PHONY: eco
eco: $(LAYOUT_BUILD)/eco/6_final.def

.PHONY: cts grt route final
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(LAYOUT_BUILD)/6_final.def $(LAYOUT_BUILD)/6_final.gds

# Placed layout as DEF, for the sign-off command and the floorplan check
$(LAYOUT_BUILD)/3_place.def: $(RESULTS)/3_place.odb
	echo "read_db $<; write_def $@" > $(LAYOUT_BUILD)/write_def.tcl
	/usr/local/bin/laypnr -exit $(LAYOUT_BUILD)/write_def.tcl

.PHONY: floorplan place
floorplan: $(RESULTS)/2_floorplan.odb
place: $(LAYOUT_BUILD)/3_place.def

# Checks on the placed layout
PLACED_DB := $(RESULTS)/3_place.odb
CHECK_DIR := $(LAYOUT_BUILD)/checks

# Floorplan and scan targets
# The pins' fixed positions, which the chip's slot expects
PIN_TABLE := $(PROJECT_ROOT)/tests/floorplan/pin_positions.tsv

.PHONY: check_floorplan
check_floorplan: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_PLACED=$(PLACED_DB) CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk CHECK_PIN_TABLE=$(PIN_TABLE) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Check)|passed, .* failed|Error" $(CHECK_DIR)/floorplan.log; exit $$status

# The same check on a copy of the layout with planted faults must fail on each of them
.PHONY: check_floorplan_faults
check_floorplan_faults: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	GOOD_DATABASE=$(PLACED_DB) BAD_DATABASE=$(CHECK_DIR)/faulty_place.odb \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/tests/floorplan/break_floorplan.tcl > $(CHECK_DIR)/faults.log 2>&1 \
	  || (tail -20 $(CHECK_DIR)/faults.log; false)
	grep "^Faults:" $(CHECK_DIR)/faults.log
	if CHECK_PLACED=$(CHECK_DIR)/faulty_place.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk CHECK_PIN_TABLE=$(PIN_TABLE) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/faulty_floorplan.log 2>&1; then \
	  echo "The floorplan check passed a layout with planted faults"; exit 1; fi
	grep -E "^FAIL|passed, .* failed" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: [1-9][0-9]* cells in the notch" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: check .* wanted MX" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: pins off their edge: clk" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: pins away from their fixed position: 2, .*s_axis_tdata\\[31\\] at" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: chain [0-7]: .*0 successors" $(CHECK_DIR)/faulty_floorplan.log
	@echo "The floorplan check failed on every planted fault"

# Placed timing of each mode at the slow corner, with estimated wires and ideal clocks
.PHONY: place_timing
place_timing: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	for mode in func shift; do \
	  sdc=$(PROJECT_ROOT)/constraints/nav_decoder.sdc; \
	  if [ $$mode = shift ]; then sdc=$(PROJECT_ROOT)/constraints/nav_decoder_shift.sdc; fi; \
	  TIMING_DATABASE=$(PLACED_DB) TIMING_SDC=$$sdc TIMING_REPORT=$(CHECK_DIR)/timing_$$mode.txt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	    $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/report_timing.tcl > $(CHECK_DIR)/timing_$$mode.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/timing_$$mode.log; exit 1; }; \
	  echo "Mode $$mode:"; cat $(CHECK_DIR)/timing_$$mode.txt; \
	done

# Early sign-off on the placed layout
.PHONY: signoff_early
signoff_early: $(LAYOUT_BUILD)/3_place.def
	cd $(PROJECT_ROOT) && signoff run signoff/$(DESIGN).toml --early $(LAYOUT_BUILD)/3_place.def \
	  --out $(LAYOUT_BUILD)/signoff_early -j $(THREADS)
