# Synthesis and layout through global placement

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
DESIGN := nav_decoder
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)
THREADS ?= 8
LAYOUT_BUILD := $(abspath $(BUILD_DIR))

# Sources, from the design description unless given
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
FUNC_SDC := $(PROJECT_ROOT)/constraints/nav_decoder.sdc
SDC_FILES := $(FUNC_SDC) $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc

# Synthesis
SYNTH_DIR := $(LAYOUT_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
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

$(UNIT_DIR)/cell_usage.txt: $(RTL_FILES) $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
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
  fastroute.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix $(PROJECT_ROOT)/flow/,config.mk scan_stitch.tcl)

# Hand the netlist and a constraint file that sources the project's own to the flow
$(RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	echo "source $(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(SDC_FILES)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

# Placed layout as DEF, for the sign-off command and the floorplan check
$(LAYOUT_BUILD)/3_place.def: $(RESULTS)/3_place.odb
	echo "read_db $<; write_def $@" > $(LAYOUT_BUILD)/write_def.tcl
	/usr/local/bin/laypnr -exit $(LAYOUT_BUILD)/write_def.tcl

.PHONY: floorplan place
floorplan: $(RESULTS)/2_floorplan.odb
place: $(LAYOUT_BUILD)/3_place.def

# Checks on the placed layout
LAYPNR := /usr/local/bin/laypnr
PLACED_DB := $(RESULTS)/3_place.odb
CHECK_DIR := $(LAYOUT_BUILD)/checks

# Floorplan and scan targets
.PHONY: check_floorplan
check_floorplan: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_PLACED=$(PLACED_DB) CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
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
	if CHECK_PLACED=$(CHECK_DIR)/faulty_place.odb CHECK_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(CHECK_DIR)/faulty_floorplan.log 2>&1; then \
	  echo "The floorplan check passed a layout with planted faults"; exit 1; fi
	grep -E "^FAIL|passed, .* failed" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: [1-9][0-9]* cells in the notch" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: check .* wanted MX" $(CHECK_DIR)/faulty_floorplan.log
	grep -q "^FAIL: pins off their edge: clk" $(CHECK_DIR)/faulty_floorplan.log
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
