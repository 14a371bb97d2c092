# Hand-off views

# Views from the released layout
# VIEWS_LAYOUT is the folder of the final database, DEF and GDS, and VIEWS_PARASITICS the sign-off run's folder of
# extracted SPEF, one file a corner. The flow's own extraction has one set of rules, so the sign-off's maximum and
# minimum RC extractions are copied instead.
VIEWS_LAYOUT ?= $(RELEASE_RESULTS)
VIEWS_PARASITICS ?= $(LAYOUT_BUILD)/signoff/parasitics
VIEWS_DIR := $(LAYOUT_BUILD)/views
VIEWS_WORK := $(LAYOUT_BUILD)/views_work
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_LIBERTY_slow_1p08V_125C := $(CLOCK_LIBERTY_SLOW)
VIEWS_LIBERTY_fast_1p32V_m40C := $(CLOCK_LIBERTY_FAST)
VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  VIEWS_DATABASE=$(VIEWS_LAYOUT)/6_final.odb VIEWS_OUTPUT=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_CORNERS="$(VIEWS_CORNERS)" \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner)="$(VIEWS_LIBERTY_$(corner))" \
  VIEWS_SPEF_$(corner)=$(VIEWS_PARASITICS)/$(corner).spef)

# Views that are committed in views/ and the ones that are built only
VIEWS_COMMITTED := $(addprefix nav_decoder,.lef _pins.csv _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).sdc))
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(addprefix $(VIEWS_DIR)/nav_decoder,.v .gds \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef))

# Keys of the views' scripts and settings
STAMP_FILES_views_abstract = $(PROJECT_ROOT)/flow/write_abstract.tcl
STAMP_VARIABLES_views_abstract = VIEWS_ENV THREADS
STAMP_FILES_views_func = $(FUNC_SDC) $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc \
  $(PROJECT_ROOT)/flow/write_constraints.tcl
STAMP_VARIABLES_views_func = VIEWS_ENV THREADS
STAMP_FILES_views_shift = $(PROJECT_ROOT)/constraints/nav_decoder_shift.sdc \
  $(PROJECT_ROOT)/constraints/nav_decoder_environment.sdc $(PROJECT_ROOT)/flow/write_constraints.tcl
STAMP_VARIABLES_views_shift = VIEWS_ENV THREADS
STAMP_FILES_views_model = $(PROJECT_ROOT)/flow/write_timing_model.tcl
STAMP_VARIABLES_views_model = VIEWS_ENV THREADS $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBERTY_$(corner))
STAMP_FILES_views_pins = $(PROJECT_ROOT)/scripts/pin_table.tcl

# Abstract and netlist
$(VIEWS_DIR)/nav_decoder.lef $(VIEWS_DIR)/nav_decoder.v &: $(VIEWS_LAYOUT)/6_final.odb $(call stamp,views_abstract)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; false)
	grep "^Views:" $(VIEWS_WORK)/abstract.log

# Constraints of each mode, and for the functional mode the chip's and the timing models' constraints of each corner
VIEWS_FUNC_OUTPUTS := $(VIEWS_DIR)/nav_decoder_func.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nav_decoder_$(corner).sdc $(VIEWS_WORK)/timing_model_$(corner).sdc)
VIEWS_CONSTRAINT_INPUTS := $(VIEWS_LAYOUT)/6_final.odb $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARASITICS)/$(corner).spef)

$(VIEWS_FUNC_OUTPUTS) &: $(VIEWS_CONSTRAINT_INPUTS) $(call stamp,views_func)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	env -u SCAN_CONTROLS_FREE $(VIEWS_ENV) VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) VIEWS_MODEL_OUTPUT=$(VIEWS_WORK) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_constraints.tcl \
	  > $(VIEWS_WORK)/constraints_func.log 2>&1 || (tail -20 $(VIEWS_WORK)/constraints_func.log; false)
	grep "^Views:" $(VIEWS_WORK)/constraints_func.log

$(VIEWS_DIR)/nav_decoder_shift.sdc: $(VIEWS_CONSTRAINT_INPUTS) $(call stamp,views_shift)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_MODE=shift VIEWS_SDC=$(PROJECT_ROOT)/constraints/nav_decoder_shift.sdc \
	  VIEWS_MODEL_OUTPUT=$(VIEWS_WORK) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_constraints.tcl \
	  > $(VIEWS_WORK)/constraints_shift.log 2>&1 || (tail -20 $(VIEWS_WORK)/constraints_shift.log; false)
	grep "^Views:" $(VIEWS_WORK)/constraints_shift.log

# Timing model of each corner, each in a session with that corner alone
$(VIEWS_DIR)/nav_decoder_%.lib: $(VIEWS_WORK)/timing_model_%.sdc $(call stamp,views_model)
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBERTY="$(VIEWS_LIBERTY_$*)" VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef \
	  VIEWS_MODEL_SDC=$< $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/write_timing_model.tcl \
	  > $(VIEWS_WORK)/timing_model_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing_model_$*.log; false)
	grep -E "^Views:|^(worst|Worst)|LPN-0006" $(VIEWS_WORK)/timing_model_$*.log

# Pin list from the abstract and the functional constraints, which checks each pin's edge on the way
$(VIEWS_DIR)/nav_decoder_pins.csv: $(VIEWS_DIR)/nav_decoder.lef $(VIEWS_DIR)/nav_decoder_func.sdc \
  $(call stamp,views_pins)
	tclsh $(PROJECT_ROOT)/scripts/pin_table.tcl $(VIEWS_DIR)/nav_decoder.lef $(VIEWS_DIR)/nav_decoder_func.sdc $@ \
	  || (rm -f $@; false)

# Parasitics and GDS as the layout and the sign-off left them
$(VIEWS_DIR)/nav_decoder_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/nav_decoder.gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Check each view
# The abstract against the final DEF and in a placement and routing trial, the netlist against the final DEF with its
# scan chains traced, the ports' clocks in the netlist, and the timing models against the flat block. A model's port
# slack may differ from the block's by 0.15 ns, against 0.097 ns seen on the release layout, and the chip
# constraints from the block's own by 0.02 ns, the gap between the mean clock arrival and the reference register's.
VIEWS_CHECK_ENV = $(VIEWS_ENV) VIEWS_NETLIST=$(VIEWS_DIR)/nav_decoder.v VIEWS_DEF=$(VIEWS_LAYOUT)/6_final.def \
  VIEWS_LEF=$(VIEWS_DIR)/nav_decoder.lef VIEWS_TRACKS=$(PROJECT_ROOT)/flow/tracks.tcl \
  VIEWS_BLOCK_SDC=$(VIEWS_DIR)/nav_decoder_func.sdc VIEWS_MODEL_TOLERANCE=0.15 VIEWS_CONSTRAINT_TOLERANCE=0.02 \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_MODEL_$(corner)=$(VIEWS_DIR)/nav_decoder_$(corner).lib \
  VIEWS_SDC_$(corner)=$(VIEWS_DIR)/nav_decoder_$(corner).sdc VIEWS_SPEF_$(corner)=$(VIEWS_DIR)/nav_decoder_$(corner).spef)

.PHONY: views check_views
views: $(VIEWS_FILES)
	$(MAKE) --no-print-directory check_views

check_views: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_CHECK_ENV) openroad -no_init -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/check_abstract.tcl \
	  > $(VIEWS_WORK)/check_abstract.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_abstract.log; exit $$status
	$(VIEWS_CHECK_ENV) openroad -no_init -exit $(PROJECT_ROOT)/flow/check_netlist.tcl > $(VIEWS_WORK)/check_netlist.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_netlist.log; exit $$status
	$(VIEWS_CHECK_ENV) VIEWS_LIBERTY="$(VIEWS_LIBERTY_slow_1p08V_125C)" VIEWS_SDC=$(VIEWS_DIR)/nav_decoder_func.sdc \
	  sta -no_init -exit $(PROJECT_ROOT)/flow/check_port_clocks.tcl > $(VIEWS_WORK)/check_port_clocks.log 2>&1; \
	  status=$$?; grep -E "^(Ports|FAIL|PASS)" $(VIEWS_WORK)/check_port_clocks.log; exit $$status
	$(VIEWS_CHECK_ENV) sta -no_init -exit $(PROJECT_ROOT)/flow/check_timing_models.tcl \
	  > $(VIEWS_WORK)/check_timing_models.log 2>&1; \
	  status=$$?; grep -E "^(Views|FAIL|PASS)" $(VIEWS_WORK)/check_timing_models.log; exit $$status

# Planted faults: the pin table must fail on an abstract with one symbol-stream pin moved to the south edge, and the
# port clock check on a netlist in which an AHB-Lite register takes its data from a symbol-stream input
VIEWS_FAULTS := $(VIEWS_WORK)/faults

.PHONY: check_views_faults
check_views_faults: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_FAULTS)
	awk '/^  PIN s_axis_tdata\[0\]$$/ {pin = 1} pin && /^ +LAYER / {$$0 = "      LAYER Metal2 ;"} \
	  pin && /^ +RECT / {$$0 = "        RECT  2000.00 0 2000.20 0.72 ;"; pin = 0} {print}' \
	  $(VIEWS_DIR)/nav_decoder.lef > $(VIEWS_FAULTS)/moved_pin.lef
	if tclsh $(PROJECT_ROOT)/scripts/pin_table.tcl $(VIEWS_FAULTS)/moved_pin.lef $(VIEWS_DIR)/nav_decoder_func.sdc \
	  $(VIEWS_FAULTS)/moved_pin.csv > $(VIEWS_FAULTS)/moved_pin.log 2>&1; then \
	  echo "The pin table passed an abstract with a moved pin"; exit 1; fi
	grep "^FAIL" $(VIEWS_FAULTS)/moved_pin.log
	awk '/^ sg13g2_sdfrbpq_[0-9] \\u_control\.u_ahb_slave\./ && !done {register = 1} \
	  register && /^    \.D\(/ {sub(/\.D\([^)]*\)/, ".D(s_axis_tdata[0])"); register = 0; done = 1} {print}' \
	  $(VIEWS_DIR)/nav_decoder.v > $(VIEWS_FAULTS)/crossing.v
	if $(VIEWS_CHECK_ENV) VIEWS_NETLIST=$(VIEWS_FAULTS)/crossing.v VIEWS_LIBERTY="$(VIEWS_LIBERTY_slow_1p08V_125C)" \
	  VIEWS_SDC=$(VIEWS_DIR)/nav_decoder_func.sdc sta -no_init -exit $(PROJECT_ROOT)/flow/check_port_clocks.tcl \
	  > $(VIEWS_FAULTS)/crossing.log 2>&1; then \
	  echo "The port clock check passed a netlist with a crossing"; exit 1; fi
	grep "^FAIL" $(VIEWS_FAULTS)/crossing.log

# Views for a sign-off run
# The sign-off command extracts the layout's wires in a run of its own first, since the views need them and its
# rebuilt check needs the views.
VIEWS_EXTRACTION := $(LAYOUT_BUILD)/signoff_extraction

.PHONY: views_for_signoff
views_for_signoff:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only parasitics \
	  -D layout=$(patsubst %/,%,$(dir $(ROUTED_DEF))) --out $(VIEWS_EXTRACTION) -j $(THREADS)
	$(MAKE) --no-print-directory views VIEWS_PARASITICS=$(VIEWS_EXTRACTION)/parasitics

# Copy the built views that are committed into views/, and the pin table into the integration notes
.PHONY: update_views
update_views: views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(PROJECT_ROOT)/views/
	tclsh $(PROJECT_ROOT)/scripts/pin_table.tcl $(VIEWS_DIR)/nav_decoder.lef $(VIEWS_DIR)/nav_decoder_func.sdc \
	  $(PROJECT_ROOT)/views/nav_decoder_pins.csv $(PROJECT_ROOT)/doc/integration.rst
