# Hand-off views

# Views from the ECO layout
# VIEWS_LAYOUT is the folder of the final database, DEF and GDS, and VIEWS_PARASITICS the sign-off run's folder of
# extracted SPEF, one file a corner. The flow's own extraction has one set of rules, so the sign-off's maximum and
# minimum RC extractions are copied instead.
VIEWS_LAYOUT ?= $(ECO_RESULTS)
VIEWS_PARASITICS ?= $(LAYOUT_BUILD)/signoff/parasitics
VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEWS_WORK := $(LAYOUT_BUILD)/views_work
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_LIBERTY_slow_1p08V_125C := $(CLOCK_LIBERTY_SLOW)
VIEWS_LIBERTY_fast_1p32V_m40C := $(CLOCK_LIBERTY_FAST)
VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  VIEWS_DATABASE=$(VIEWS_LAYOUT)/6_final.odb VIEWS_OUTPUT=$(VIEWS_DIR)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/nav_decoder,.lef .v .gds \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).sdc _$(corner).spef))

# Keep the timing models' constraints between runs
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_model_$(corner).sdc)

# Abstract and netlist
$(VIEWS_DIR)/nav_decoder.lef $(VIEWS_DIR)/nav_decoder.v &: $(VIEWS_LAYOUT)/6_final.odb \
  $(PROJECT_ROOT)/flow/write_abstract.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; false)
	grep "^Views:" $(VIEWS_WORK)/abstract.log

# Stand-alone constraints of each corner, with the timing model's copy that leaves out the drivers
$(VIEWS_DIR)/nav_decoder_%.sdc $(VIEWS_WORK)/timing_model_%.sdc: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_PARASITICS)/%.spef \
  $(FUNC_SDC) $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc $(PROJECT_ROOT)/flow/write_constraints.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef \
	  VIEWS_SDC=$(FUNC_SDC) VIEWS_ENVIRONMENT=$(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc \
	  VIEWS_MODEL_OUTPUT=$(VIEWS_WORK) $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_constraints.tcl \
	  > $(VIEWS_WORK)/constraints_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/constraints_$*.log; false)
	grep "^Views:" $(VIEWS_WORK)/constraints_$*.log

# Timing model of each corner, each in a session with that corner alone
$(VIEWS_DIR)/nav_decoder_%.lib: $(VIEWS_WORK)/timing_model_%.sdc $(PROJECT_ROOT)/flow/write_timing_model.tcl
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef \
	  VIEWS_MODEL_SDC=$< $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_timing_model.tcl \
	  > $(VIEWS_WORK)/timing_model_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing_model_$*.log; false)
	grep -E "^Views:|^(worst|Worst)|LPN-0006" $(VIEWS_WORK)/timing_model_$*.log

# Parasitics and GDS as the layout and the sign-off left them
$(VIEWS_DIR)/nav_decoder_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/nav_decoder.gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Check each view: the abstract and the netlist against the final DEF, the timing models in OpenSTA
.PHONY: views check_views
views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory check_views

check_views: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_LEF=$(VIEWS_DIR)/nav_decoder.lef VIEWS_DEF=$(VIEWS_LAYOUT)/6_final.def $(VIEWS_ENV) \
	  openroad -no_init -exit $(PROJECT_ROOT)/flow/check_abstract.tcl > $(VIEWS_WORK)/check_abstract.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_abstract.log; exit $$status
	VIEWS_NETLIST=$(VIEWS_DIR)/nav_decoder.v VIEWS_DEF=$(VIEWS_LAYOUT)/6_final.def $(VIEWS_ENV) \
	  openroad -no_init -exit $(PROJECT_ROOT)/flow/check_netlist.tcl > $(VIEWS_WORK)/check_netlist.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_netlist.log; exit $$status
	VIEWS_NETLIST=$(VIEWS_DIR)/nav_decoder.v VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_LIBERTY_SLOW=$(VIEWS_DIR)/nav_decoder_slow_1p08V_125C.lib \
	  VIEWS_LIBERTY_FAST=$(VIEWS_DIR)/nav_decoder_fast_1p32V_m40C.lib \
	  sta -no_init -exit $(PROJECT_ROOT)/flow/check_timing_models.tcl > $(VIEWS_WORK)/check_timing_models.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_timing_models.log; exit $$status
