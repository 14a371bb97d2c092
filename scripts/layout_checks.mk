# Layout checks outside the sign-off

# Stricter antenna deck on the final GDS
ANTENNA_GDS ?= $(RELEASE_LAYOUT)/6_final.gds
ANTENNA_DIR ?= $(LAYOUT_BUILD)/checks/antenna_strict
ANTENNA_THREADS ?= $(THREADS)

.PHONY: antenna_strict
antenna_strict:
	$(PROJECT_ROOT)/scripts/antenna_strict.sh $(ANTENNA_GDS) $(DESIGN) $(ANTENNA_DIR) $(ANTENNA_THREADS)

# The same check on small layouts built to pass and to fail it
.PHONY: antenna_strict_failures
antenna_strict_failures:
	$(PROJECT_ROOT)/tests/scripts/test_antenna_strict.sh $(LAYOUT_BUILD)/failures/antenna_strict

# Setup paths by class, and the SRAM clock advance table, on a routed DEF with the parasitics of a sign-off run
ANALYSIS_DEF ?= $(RELEASE_LAYOUT)/6_final.def
ANALYSIS_SIGNOFF ?= $(LAYOUT_BUILD)/signoff
ANALYSIS_DIR ?= $(LAYOUT_BUILD)/checks/analysis
ANALYSIS_SLACK ?= 1.5
ANALYSIS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ANALYSIS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ANALYSIS_MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
ANALYSIS_LEF := $(ANALYSIS_PLATFORM)/lef/sg13g2_tech.lef $(ANALYSIS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(ANALYSIS_MACROS),$(ANALYSIS_SRAM)/lef/$(macro).lef)
ANALYSIS_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
  fast:fast_1p32V_m40C:fast_1p32V_m55C
ANALYSIS_ENV = env -u SCAN_CONTROLS_FREE CHECK_LEF="$(ANALYSIS_LEF)" CHECK_DATABASE=$(abspath $(ANALYSIS_DEF)) \
  CHECK_SDC=$(FUNC_SDC)

.PHONY: path_classes
path_classes:
	@mkdir -p $(ANALYSIS_DIR)
	@for corner in $(ANALYSIS_CORNERS); do \
	  name=$${corner%%:*}; rest=$${corner#*:}; cells=$${rest%%:*}; memories=$${rest#*:}; \
	  echo "Analysis: $$name corner"; \
	  $(ANALYSIS_ENV) CLASS_SLACK=$(ANALYSIS_SLACK) CHECK_SPEF=$(abspath $(ANALYSIS_SIGNOFF))/parasitics/$$cells.spef \
	    CHECK_LIBERTY="$(ANALYSIS_PLATFORM)/lib/sg13g2_stdcell_$$cells.lib $(foreach macro,$(ANALYSIS_MACROS),$(ANALYSIS_SRAM)/lib/$(macro)_$$memories.lib)" \
	    CHECK_REPORT=$(ANALYSIS_DIR)/classes_$$name.txt \
	    openroad -no_splash -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/path_classes.tcl \
	    > $(ANALYSIS_DIR)/classes_$$name.log 2>&1 || { tail -5 $(ANALYSIS_DIR)/classes_$$name.log; exit 1; }; \
	  if [ $$name != typ ]; then \
	    $(ANALYSIS_ENV) CHECK_SPEF=$(abspath $(ANALYSIS_SIGNOFF))/parasitics/$$cells.spef \
	      CHECK_LIBERTY="$(ANALYSIS_PLATFORM)/lib/sg13g2_stdcell_$$cells.lib $(foreach macro,$(ANALYSIS_MACROS),$(ANALYSIS_SRAM)/lib/$(macro)_$$memories.lib)" \
	      CHECK_REPORT=$(ANALYSIS_DIR)/sram_$$name.txt \
	      openroad -no_splash -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/sram_floor.tcl \
	      > $(ANALYSIS_DIR)/sram_$$name.log 2>&1 || { tail -5 $(ANALYSIS_DIR)/sram_$$name.log; exit 1; }; \
	  fi; \
	  head -2 $(ANALYSIS_DIR)/classes_$$name.txt; \
	done
	python3 $(PROJECT_ROOT)/scripts/sram_floor.py $(ANALYSIS_DIR)/sram_slow.txt $(ANALYSIS_DIR)/sram_fast.txt \
	  | tee $(ANALYSIS_DIR)/sram_floor.txt

# Register positions by unit on a placed or routed DEF
UNIT_MAP_DEF ?= $(RELEASE_LAYOUT)/6_final.def
UNIT_MAP_REPORT ?= $(LAYOUT_BUILD)/checks/unit_map.txt

.PHONY: unit_map
unit_map:
	@mkdir -p $(dir $(UNIT_MAP_REPORT))
	env CHECK_LEF="$(ANALYSIS_LEF)" CHECK_DATABASE=$(abspath $(UNIT_MAP_DEF)) CHECK_REPORT=$(abspath $(UNIT_MAP_REPORT)) \
	  openroad -no_splash -no_init -exit $(PROJECT_ROOT)/scripts/unit_map.tcl

# Spare cells against the plan in the layout settings
# SPARE_DEF may also name a layout database (.odb), which SPARE_PROGRAM must be able to read. A changed layout needs the
# change's record of used spares in SPARE_USED, and its database, because a DEF does not carry dont_touch.
spare_setting = $(shell sed -n -e ':join' -e '/\\$$/{N;b join' -e '}' -e 's/\\\n */ /g' \
  -e 's/^export $(1) = //p' $(PROJECT_ROOT)/flow/config.mk)
SPARE_DEF ?= $(RELEASE_LAYOUT)/6_final.def
SPARE_USED ?=
SPARE_PROGRAM ?= openroad
SPARE_REPORT ?= $(LAYOUT_BUILD)/checks/spare_report.txt
SPARE_FAULT_DIR ?= $(LAYOUT_BUILD)/failures/spare_report
SPARE_FAULT_CHANGED ?=
SPARE_FAULT_RECORD ?=
SPARE_ENV = CHECK_LEF="$(ANALYSIS_LEF)" SPARE_MIX="$(call spare_setting,SPARE_MIX)" \
  SPARE_GROUPS="$(call spare_setting,SPARE_GROUPS)" SPARE_TIE_FANOUT="$(call spare_setting,SPARE_TIE_FANOUT)" \
  SPARE_BOUND_UM="$(call spare_setting,SPARE_BOUND_UM)" SPARE_PROGRAM="$(SPARE_PROGRAM)"

.PHONY: spare_report spare_report_fault
spare_report:
	@mkdir -p $(dir $(SPARE_REPORT))
	@$(SPARE_ENV) CHECK_DATABASE=$(abspath $(SPARE_DEF)) CHECK_REPORT=$(abspath $(SPARE_REPORT)) \
	  SPARE_USED="$(if $(SPARE_USED),$(abspath $(SPARE_USED)))" \
	  $(SPARE_PROGRAM) -no_splash -no_init -exit $(PROJECT_ROOT)/scripts/spare_report.tcl

# Break copies of the layout (a group taken out, an input left open, a small change through three spares with faulty
# records) and see the report fail on each. SPARE_FAULT_CHANGED and SPARE_FAULT_RECORD add a changed layout whose
# record leaves out a used spare.
spare_report_fault:
	@mkdir -p $(SPARE_FAULT_DIR)
	@$(SPARE_ENV) $(PROJECT_ROOT)/tests/scripts/test_spare_report.sh $(abspath $(SPARE_DEF)) $(SPARE_FAULT_DIR) \
	  $(if $(SPARE_FAULT_CHANGED)$(SPARE_FAULT_RECORD),"$(abspath $(SPARE_FAULT_CHANGED))" "$(abspath $(SPARE_FAULT_RECORD))")

# Trial metal-only change on the routed layout, and the sign-off's frozen, routing and antenna checks of it
METAL_CHANGE_DIR ?= $(LAYOUT_BUILD)/metal_change

.PHONY: metal_change_trial
metal_change_trial:
	@mkdir -p $(METAL_CHANGE_DIR)
	TRIAL_DATABASE=$(ECO_RESULTS)/6_1_fill.odb TRIAL_OUTPUT=$(METAL_CHANGE_DIR)/layout \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/tests/metal_change/trial_change.tcl \
	  > $(METAL_CHANGE_DIR)/change.log 2>&1 || (tail -20 $(METAL_CHANGE_DIR)/change.log; false)
	grep "^Trial:" $(METAL_CHANGE_DIR)/change.log
	$(PROJECT_ROOT)/tests/metal_change/stream.sh $(METAL_CHANGE_DIR)/layout
	cd $(PROJECT_ROOT) && signoff run tests/metal_change/frozen_trial.toml --only frozen,routing,antenna \
	  -D layout=$(METAL_CHANGE_DIR)/layout --out $(METAL_CHANGE_DIR)/signoff -j $(THREADS)
