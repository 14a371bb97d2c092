# Power analysis of a routed layout and its sign-off run

POWER_DEF ?= $(RELEASE_LAYOUT)/6_final.def
POWER_SIGNOFF ?= $(LAYOUT_BUILD)/signoff
POWER_DIR ?= $(LAYOUT_BUILD)/power_analysis
POWER_THREADS ?= $(THREADS)
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
POWER_LEFS := $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(POWER_MACROS),$(POWER_SRAM)/lef/$(macro).lef)
POWER_LIBERTY_slow := $(POWER_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(POWER_MACROS),$(POWER_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
POWER_LIBERTY_fast := $(POWER_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(POWER_MACROS),$(POWER_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
POWER_SPEF_slow := $(POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef
POWER_SPEF_fast := $(POWER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Register changes and update conditions in the workload run
.PHONY: register_activity
register_activity:
	$(PROJECT_ROOT)/scripts/register_activity.sh $(POWER_DEF) $(POWER_DIR)/activity $(POWER_THREADS)

# Clock tree make-up, one corner a session as the sign-off times it
.PHONY: clock_tree clock_tree_slow clock_tree_fast
clock_tree: clock_tree_slow clock_tree_fast

clock_tree_slow clock_tree_fast: clock_tree_%:
	@mkdir -p $(POWER_DIR)
	CLOCK_DEF=$(POWER_DEF) CLOCK_LEF="$(POWER_LEFS)" CLOCK_LIBERTY="$(POWER_LIBERTY_$*)" CLOCK_SDC=$(FUNC_SDC) \
	  CLOCK_SPEF=$(POWER_SPEF_$*) CLOCK_CORNER=$* CLOCK_OUT=$(POWER_DIR)/clock_$* \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_tree.tcl \
	  > $(POWER_DIR)/clock_$*.log 2>&1; \
	  status=$$?; grep -E "^(Clock tree|FAIL)" $(POWER_DIR)/clock_$*.log; exit $$status

# Power by unit and kind, with the estimate of each planned measure
.PHONY: power_breakdown
power_breakdown:
	python3 $(PROJECT_ROOT)/scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --def $(POWER_DEF) --lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	  --clock-cells $(POWER_DIR)/clock_slow.cells.tsv --clock-sinks $(POWER_DIR)/clock_slow.sinks.tsv \
	  --activity $(POWER_DIR)/activity/register_activity.tsv --gates $(POWER_DIR)/activity/clock_gates.tsv \
	  --units $(POWER_DIR)/activity/units.tsv --design $(PROJECT_ROOT)/design.json \
	  > $(POWER_DIR)/power_breakdown.txt; status=$$?; cat $(POWER_DIR)/power_breakdown.txt; exit $$status

.PHONY: power_analysis
power_analysis: register_activity clock_tree
	$(MAKE) --no-print-directory power_breakdown
