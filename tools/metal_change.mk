# Metal-only change of release 2.1

# Start layout
# The change starts from release 2.1's routed and filled layout. Its base layers come from release 2.1's RTL, which
# the current RTL no longer is, so the start is rebuilt from the release's own commit: the commit's files are taken
# from git into the build folder and its flow runs there up to the hold ECO and the GDS. The DEF and GDS must then
# carry the SHA-256 sums that the release recorded (run r41), or the change stage does not start.
START_RELEASE ?= 87adc56
START_DIR := $(LAYOUT_BUILD)/start
START_SOURCE := $(START_DIR)/source
START_LAYOUT := $(START_DIR)/build/$(DESIGN)
START_SUMS := $(PROJECT_ROOT)/flow/start_layout.sha256
START_DATABASE := $(START_LAYOUT)/results/ihp-sg13g2/$(DESIGN)/eco/6_1_fill.odb

STAMP_FILES_start_source =
STAMP_VARIABLES_start_source = START_RELEASE

$(START_SOURCE)/Makefile: $(call stamp,start_source)
	@if ! git -C $(PROJECT_ROOT) cat-file -e $(START_RELEASE)^{commit} 2> /dev/null; then \
	  echo "start: commit $(START_RELEASE) is not in the repository's history; a clone with history is needed"; \
	  exit 1; \
	fi
	rm -rf $(START_SOURCE)
	mkdir -p $(START_SOURCE)
	git -C $(PROJECT_ROOT) archive --format=tar $(START_RELEASE) | tar -x -C $(START_SOURCE)
	touch $@
	@echo "start: files of commit $(START_RELEASE) in $(START_SOURCE)"

# The release's flow runs in its own make, with none of this make's settings but the thread count, which the
# release's stage keys hold, and a build folder beside the files, so that taking the files again keeps the build
$(START_LAYOUT)/eco/6_final.def: $(START_SOURCE)/Makefile
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(START_SOURCE) eco \
	  THREADS=$(THREADS) BUILD_DIR=$(START_LAYOUT)

# Sums of the start layout against the release's
.PHONY: start_layout
start_layout: $(START_LAYOUT)/eco/6_final.def
	cd $(START_LAYOUT)/eco && sha256sum 6_final.def 6_final.gds > 6_final.sha256.check
	@if ! diff -u $(START_SUMS) $(START_LAYOUT)/eco/6_final.sha256.check; then \
	  echo "start: FAIL, the rebuilt layout of commit $(START_RELEASE) differs from the release's (run r41)"; \
	  exit 1; \
	fi
	@echo "start: PASS, DEF and GDS of commit $(START_RELEASE) carry the release's SHA-256 sums"

# Change stage
# The change runs on the start's hold-ECO database after its sums are checked, and the flow's final report and GDS
# merge then finish it as a flow variant of its own.
START_RESULTS := $(START_LAYOUT)/results/ihp-sg13g2/$(DESIGN)/eco
CHANGE_LOG := $(LAYOUT_BUILD)/logs/ihp-sg13g2/$(DESIGN)/change
CHANGE_RECORD := $(RELEASE_LAYOUT)/spares_used.tsv

STAMP_FILES_change = $(PROJECT_ROOT)/flow/counter_saturation.tcl $(START_SUMS)
STAMP_VARIABLES_change = START_RELEASE THREADS LAYPNR
STAMP_FILES_change_final = $(PROJECT_ROOT)/flow/config.mk
STAMP_VARIABLES_change_final = ORFS

$(RELEASE_RESULTS)/6_1_fill.odb: $(START_LAYOUT)/eco/6_final.def $(call stamp,change)
	$(MAKE) --no-print-directory start_layout
	@mkdir -p $(RELEASE_RESULTS) $(CHANGE_LOG) $(RELEASE_LAYOUT)
	CHANGE_DATABASE=$(START_RESULTS)/6_1_fill.odb CHANGE_OUTPUT=$(RELEASE_RESULTS) CHANGE_RECORD=$(CHANGE_RECORD) \
	  $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/counter_saturation.tcl \
	  > $(CHANGE_LOG)/6_1_change.log 2>&1 || (tail -20 $(CHANGE_LOG)/6_1_change.log; false)
	grep "^Change:" $(CHANGE_LOG)/6_1_change.log
	cp $(START_RESULTS)/6_1_fill.sdc $(RELEASE_RESULTS)/6_1_fill.sdc

$(RELEASE_RESULTS)/6_final.odb: $(RELEASE_RESULTS)/6_1_fill.odb $(call stamp,change_final)
	$(ORFS) FLOW_VARIANT=change do-6_report
	$(ORFS) FLOW_VARIANT=change do-gds

$(RELEASE_LAYOUT)/6_final.def: $(RELEASE_RESULTS)/6_final.odb
	@mkdir -p $(RELEASE_LAYOUT)
	cp $(RELEASE_RESULTS)/6_final.def $(RELEASE_RESULTS)/6_final.gds $(RELEASE_LAYOUT)/
	python3 $(PROJECT_ROOT)/scripts/gds_fixed_dates.py $(RELEASE_LAYOUT)/6_final.gds
	cd $(RELEASE_LAYOUT) && sha256sum 6_final.def 6_final.gds | tee 6_final.sha256

.PHONY: change
change: $(RELEASE_LAYOUT)/6_final.def

# Timing of the change
# Both layouts are extracted as the hold ECO extracts, and timed in both modes at the slow, typical and fast
# corners, with the worst setup and hold slack into the counter registers beside the block's.
CHANGE_TIMING := $(RELEASE_LAYOUT)/timing
CHANGE_TIMING_ENV = env -u SCAN_CONTROLS_FREE PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

.PHONY: change_timing
change_timing: $(RELEASE_LAYOUT)/6_final.def
	@rm -rf $(CHANGE_TIMING)
	@mkdir -p $(CHANGE_TIMING)
	for step in start change; do \
	  def=$(START_LAYOUT)/eco/6_final.def; if [ $$step = change ]; then def=$(RELEASE_LAYOUT)/6_final.def; fi; \
	  $(CHANGE_TIMING_ENV) ECO_DEF=$$def ECO_PARASITICS=$(CHANGE_TIMING)/$$step $(OPENROAD) -no_splash -no_init \
	    -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/eco_extract.tcl > $(CHANGE_TIMING)/$${step}_extract.log 2>&1 \
	    || { tail -20 $(CHANGE_TIMING)/$${step}_extract.log; exit 1; }; \
	  database=$(START_RESULTS)/6_final.odb; if [ $$step = change ]; then database=$(RELEASE_RESULTS)/6_final.odb; fi; \
	  for mode in func shift; do \
	    sdc=$(FUNC_SDC); if [ $$mode = shift ]; then sdc=$(ECO_SHIFT_SDC); fi; \
	    $(CHANGE_TIMING_ENV) CHANGE_DATABASE=$$database CHANGE_SDC=$$sdc CHANGE_MODE=$$mode \
	      CHANGE_PARASITICS=$(CHANGE_TIMING)/$$step CHANGE_STEP=$$step CHANGE_REPORT=$(CHANGE_TIMING)/$${step}_$$mode.tsv \
	      $(LAYPNR) -threads $(THREADS) -exit $(PROJECT_ROOT)/flow/change_timing.tcl \
	      > $(CHANGE_TIMING)/$${step}_$$mode.log 2>&1 || { tail -20 $(CHANGE_TIMING)/$${step}_$$mode.log; exit 1; }; \
	    grep "^Change timing: $$step" $(CHANGE_TIMING)/$${step}_$$mode.log; \
	  done; \
	done
	head -1 $(CHANGE_TIMING)/start_func.tsv > $(RELEASE_LAYOUT)/change_timing.tsv
	for file in start_func start_shift change_func change_shift; do \
	  tail -n +2 $(CHANGE_TIMING)/$$file.tsv >> $(RELEASE_LAYOUT)/change_timing.tsv; done

# The change stage on its own result, and the start check against other sums, must each fail
CHANGE_FAULTS := $(LAYOUT_BUILD)/failures/change

.PHONY: change_faults
change_faults: $(RELEASE_LAYOUT)/6_final.def
	@rm -rf $(CHANGE_FAULTS)
	@mkdir -p $(CHANGE_FAULTS)
	if CHANGE_DATABASE=$(RELEASE_RESULTS)/6_1_fill.odb CHANGE_OUTPUT=$(CHANGE_FAULTS)/again \
	  CHANGE_RECORD=$(CHANGE_FAULTS)/again.tsv $(LAYPNR) -threads $(THREADS) \
	  -exit $(PROJECT_ROOT)/flow/counter_saturation.tcl > $(CHANGE_FAULTS)/again.log 2>&1; then \
	  echo "change: the stage ran again on the changed layout"; exit 1; fi
	grep "^Change: FAIL" $(CHANGE_FAULTS)/again.log
	sed '1s/^./0/' $(START_SUMS) > $(CHANGE_FAULTS)/other.sha256
	if $(MAKE) --no-print-directory start_layout START_SUMS=$(CHANGE_FAULTS)/other.sha256 \
	  > $(CHANGE_FAULTS)/sums.log 2>&1; then \
	  echo "change: the start check passed against other sums"; exit 1; fi
	grep "^start: FAIL" $(CHANGE_FAULTS)/sums.log
	@echo "change: both faults failed"

# Spare-cell report of the changed layout
# The report reads the change's database, since a DEF does not carry the dont_touch marks, and only the layout tool
# reads its own databases.
.PHONY: spare_report_change spare_report_change_fault
spare_report_change: $(RELEASE_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory spare_report SPARE_DEF=$(RELEASE_RESULTS)/6_final.odb SPARE_USED=$(CHANGE_RECORD) \
	  SPARE_PROGRAM=$(LAYPNR) SPARE_REPORT=$(LAYOUT_BUILD)/checks/spare_report_change.txt

# The report's failing cases on release 2.1's database, with the changed layout's record short of one spare
spare_report_change_fault: $(RELEASE_LAYOUT)/6_final.def
	$(MAKE) --no-print-directory spare_report_fault SPARE_DEF=$(START_RESULTS)/6_final.odb SPARE_PROGRAM=$(LAYPNR) \
	  SPARE_FAULT_CHANGED=$(RELEASE_RESULTS)/6_final.odb SPARE_FAULT_RECORD=$(CHANGE_RECORD) \
	  SPARE_FAULT_DIR=$(LAYOUT_BUILD)/failures/spare_report_change
