# Integration trial

# The block's views in a stand-in chip
# INTEGRATION_VIEWS is the folder of the hand-off views under trial and INTEGRATION_SIGNOFF the sign-off run whose
# timing facts the chip's port slacks are compared with. The layout, the checks and each corner's timing run in
# sessions of their own, and the checks and timing run even where one of them fails. Each corner is timed with the
# block's timing model and then with its netlist and SPEF, and the model may differ from the netlist by 0.15 ns at a
# pin, as in the views' own check.
INTEGRATION_VIEWS ?= $(LAYOUT_BUILD)/views
INTEGRATION_SIGNOFF ?= $(LAYOUT_BUILD)/signoff
INTEGRATION_DIR := $(LAYOUT_BUILD)/integration
INTEGRATION_SCRIPTS := $(PROJECT_ROOT)/tests/integration
INTEGRATION_CORNERS := slow_1p08V_125C fast_1p32V_m40C
INTEGRATION_LIBERTY_slow_1p08V_125C := $(CLOCK_LIBERTY_SLOW)
INTEGRATION_LIBERTY_fast_1p32V_m40C := $(CLOCK_LIBERTY_FAST)
INTEGRATION_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 INTEGRATION_VIEWS=$(abspath $(INTEGRATION_VIEWS)) \
  INTEGRATION_OUTPUT=$(INTEGRATION_DIR)

# Layout, checks and the timing of both corners
.PHONY: integration_trial
integration_trial:
	@mkdir -p $(INTEGRATION_DIR)
	@echo "Trial: views from $(abspath $(INTEGRATION_VIEWS)), sign-off facts from $(abspath $(INTEGRATION_SIGNOFF))"
	@start=$$(date +%s); failed=0; \
	$(INTEGRATION_ENV) INTEGRATION_TRACKS=$(PROJECT_ROOT)/flow/tracks.tcl \
	  $(LAYPNR) -threads $(THREADS) -exit $(INTEGRATION_SCRIPTS)/chip_layout.tcl \
	  > $(INTEGRATION_DIR)/layout.log 2>&1 || { tail -20 $(INTEGRATION_DIR)/layout.log; exit 1; }; \
	grep -E "^Trial:|DRT-0199|GRT-0015|ANT-000[12]|max displacement" $(INTEGRATION_DIR)/layout.log; \
	$(INTEGRATION_ENV) INTEGRATION_FEEDS=$(PROJECT_ROOT)/signoff/$(DESIGN).toml \
	  $(LAYPNR) -exit $(INTEGRATION_SCRIPTS)/check_chip.tcl > $(INTEGRATION_DIR)/checks.log 2>&1 || failed=1; \
	grep -E "^(Check|PASS|FAIL)" $(INTEGRATION_DIR)/checks.log; \
	for corner in $(INTEGRATION_CORNERS); do \
	  $(INTEGRATION_ENV) INTEGRATION_CORNER=$$corner INTEGRATION_SIGNOFF=$(abspath $(INTEGRATION_SIGNOFF)) \
	    $(LAYPNR) -exit $(INTEGRATION_SCRIPTS)/chip_timing.tcl > $(INTEGRATION_DIR)/timing_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(Timing: [a-z]|PASS|FAIL|Error)" $(INTEGRATION_DIR)/timing_$$corner.log | grep -v "worst .* path"; \
	done; \
	$(foreach corner,$(INTEGRATION_CORNERS),\
	  $(INTEGRATION_ENV) INTEGRATION_CORNER=$(corner) INTEGRATION_LIBERTY="$(INTEGRATION_LIBERTY_$(corner))" \
	    INTEGRATION_TOLERANCE=0.15 sta -no_init -exit $(INTEGRATION_SCRIPTS)/chip_flat_timing.tcl \
	    > $(INTEGRATION_DIR)/flat_$(corner).log 2>&1 || failed=1; \
	  grep -E "^(Flat: [a-z]|PASS|FAIL|Error)" $(INTEGRATION_DIR)/flat_$(corner).log;) \
	echo "Trial: finished in $$(($$(date +%s) - start)) s"; \
	if [ $$failed -ne 0 ]; then echo "Trial: FAIL, see $(INTEGRATION_DIR)"; exit 1; fi; \
	echo "Trial: PASS"

# Stand-in chip netlist, written from the abstract's pins into the repository
.PHONY: integration_netlist
integration_netlist:
	tclsh $(INTEGRATION_SCRIPTS)/make_netlist.tcl $(INTEGRATION_VIEWS)/nav_decoder.lef \
	  $(INTEGRATION_SCRIPTS)/integration_top.v
