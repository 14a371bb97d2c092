# Project checks beside the sign-off command

# Kit views and layout databases, by the names that flow.mk gives the build
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CHECK_LIBERTY := $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LEF := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM)/lef/$(macro).lef)
ROUTED_DB ?= $(RELEASE_RESULTS)/6_final.odb
ROUTED_SPEF ?= $(RELEASE_RESULTS)/6_final.spef
SCAN_REPORT ?= $(LAYOUT_BUILD)/reports/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt

# The layout checks run in laypnr on its own databases, with the functional constraints and the scan controls held
CHECK_LAYOUT = env -u SCAN_CONTROLS_FREE CHECK_LIBERTY="$(CHECK_LIBERTY)" CHECK_SDC=$(FUNC_SDC)
CHECK_RUN = > $(CHECK_DIR)/$@.log 2>&1; status=$$?; grep -v "^\[\|^read \|^generated-by" $(CHECK_DIR)/$@.log; exit $$status

# Stage balance, placed with estimated wires and ideal clocks, routed with extracted wires and the built tree
.PHONY: stage_balance_place stage_balance_route
stage_balance_place: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LAYOUT) CHECK_DATABASE=$(PLACED_DB) CHECK_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  CHECK_REPORT=$(CHECK_DIR)/$@.txt $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/stage_balance.tcl $(CHECK_RUN)

stage_balance_route: $(ROUTED_DB) $(ROUTED_SPEF)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LAYOUT) CHECK_DATABASE=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) CHECK_PROPAGATED=1 \
	  CHECK_REPORT=$(CHECK_DIR)/$@.txt $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/stage_balance.tcl $(CHECK_RUN)

# Register fanout in the check-node and ACS datapaths
.PHONY: register_fanout_place register_fanout_route
register_fanout_place: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LAYOUT) CHECK_DATABASE=$(PLACED_DB) CHECK_REPORT=$(CHECK_DIR)/$@.tsv \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/register_fanout.tcl $(CHECK_RUN)

register_fanout_route: $(ROUTED_DB)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_LAYOUT) CHECK_DATABASE=$(ROUTED_DB) CHECK_REPORT=$(CHECK_DIR)/$@.tsv \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/scripts/register_fanout.tcl $(CHECK_RUN)

# Scan shift through every chain of the placed netlist, and of the routed one
$(CHECK_DIR)/scan_place.v: $(PLACED_DB)
	@mkdir -p $(CHECK_DIR)
	echo "read_db $<; write_verilog $@" > $(CHECK_DIR)/write_scan_place.tcl
	$(LAYPNR) -exit $(CHECK_DIR)/write_scan_place.tcl

$(CHECK_DIR)/scan_route.v: $(ROUTED_DB)
	@mkdir -p $(CHECK_DIR)
	echo "read_db $<; write_verilog $@" > $(CHECK_DIR)/write_scan_route.tcl
	$(LAYPNR) -exit $(CHECK_DIR)/write_scan_route.tcl

.PHONY: scan_shift_place scan_shift_route
scan_shift_place: $(CHECK_DIR)/scan_place.v $(SCAN_REPORT)
	THREADS=$(THREADS) $(PROJECT_ROOT)/tools/scan_shift.sh $< $(SCAN_REPORT) $(CHECK_DIR)/scan_shift_place

scan_shift_route: $(CHECK_DIR)/scan_route.v $(SCAN_REPORT)
	THREADS=$(THREADS) $(PROJECT_ROOT)/tools/scan_shift.sh $< $(SCAN_REPORT) $(CHECK_DIR)/scan_shift_route

# Four-state reset simulation of the RTL
.PHONY: four_state
four_state:
	THREADS=$(THREADS) FOUR_STATE_SIMULATE=$(PROJECT_ROOT)/tools/simulate.sh \
	  $(PROJECT_ROOT)/scripts/four_state.sh $(LAYOUT_BUILD)/four_state

# Unit testbenches of the datapath and the Viterbi core
.PHONY: unit_tests
unit_tests:
	THREADS=$(THREADS) UNIT_SIMULATE=$(PROJECT_ROOT)/tools/simulate.sh \
	  $(PROJECT_ROOT)/tests/unit/datapath/run.sh $(LAYOUT_BUILD)/unit/datapath
	THREADS=$(THREADS) UNIT_SIMULATE=$(PROJECT_ROOT)/tools/simulate.sh \
	  $(PROJECT_ROOT)/tests/unit/viterbi/run.sh $(LAYOUT_BUILD)/unit/viterbi

# Each check on inputs built to fail it, beside one built to pass
.PHONY: check_failures
check_failures:
	OPENROAD_EXE=$(LAYPNR) $(PROJECT_ROOT)/tests/scripts/test_stage_balance.sh $(LAYOUT_BUILD)/failures/stage_balance
	OPENROAD_EXE=$(LAYPNR) $(PROJECT_ROOT)/tests/scripts/test_register_fanout.sh $(LAYOUT_BUILD)/failures/register_fanout
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/scripts/test_scan_shift.sh $(LAYOUT_BUILD)/failures/scan_shift
	THREADS=$(THREADS) FOUR_STATE_SIMULATE=$(PROJECT_ROOT)/tools/simulate.sh \
	  $(PROJECT_ROOT)/tests/scripts/test_four_state.sh $(LAYOUT_BUILD)/failures/four_state

# Router markers of the final layout, with the L outline and with its bounding box
# The router counts the notch as an obstruction, so pins on the notch edge touch it. The second check shows whether
# any marker remains once the outline has no notch.
# It reads the layout as it stands and builds nothing, so that a thread count of its own leaves the flow's stages alone.
.PHONY: router_markers
router_markers:
	@test -f $(ROUTED_DEF) || { echo "Router markers: no routed DEF at $(ROUTED_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/router_markers
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2600640 1625400 ) ;/' $(ROUTED_DEF) > $(CHECK_DIR)/router_markers/box.def
	grep -q "^DIEAREA ( 0 0 ) ( 2600640 1625400 ) ;" $(CHECK_DIR)/router_markers/box.def
	for outline in l box; do \
	  def=$(ROUTED_DEF); if [ $$outline = box ]; then def=$(CHECK_DIR)/router_markers/box.def; fi; \
	  CHECK_LEF="$(CHECK_LEF)" CHECK_DEF=$$def CHECK_REPORT=$(CHECK_DIR)/router_markers/$$outline.rpt \
	    $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/tools/router_markers.tcl \
	    > $(CHECK_DIR)/router_markers/$$outline.log 2>&1 || { tail -20 $(CHECK_DIR)/router_markers/$$outline.log; exit 1; }; \
	  test -f $(CHECK_DIR)/router_markers/$$outline.rpt || { echo "Router markers: no report for the $$outline outline"; exit 1; }; \
	  echo "Router markers, $$outline outline: $$(grep -c 'violation type' $(CHECK_DIR)/router_markers/$$outline.rpt)"; \
	done
	grep "DRT-9950" $(CHECK_DIR)/router_markers/l.log || true
	awk '/violation type/ {type = $$3} /srcs:/ {against = ($$0 ~ /obstruction/) ? "obstruction" : "net"} \
	  /bbox/ {print type, "against", against, "on", $$NF, "from x", $$3, "to", $$6}' \
	  $(CHECK_DIR)/router_markers/l.rpt | tr -d '(,' | sort | uniq -c
