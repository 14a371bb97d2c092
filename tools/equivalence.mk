# Equivalence of the placed netlist to the RTL

# Folders and settings
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each proof runs in the real
# path of its own folder, with its inputs in the folder below.
EQUIVALENCE_DIR := $(LAYOUT_BUILD)/equivalence
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_CLONE_RECORD := $(LAYOUT_BUILD)/reports/ihp-sg13g2/$(DESIGN)/base/register_clones.tsv
EQUIVALENCE_MACROS := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
EQUIVALENCE_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIVALENCE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIVALENCE_COMMA := ,
EQUIVALENCE_EMPTY :=
EQUIVALENCE_LIBERTY_LIST := $(subst $(EQUIVALENCE_EMPTY) $(EQUIVALENCE_EMPTY),$(EQUIVALENCE_COMMA) ,$(strip $(EQUIVALENCE_LIBERTY)))
EQUIVALENCE_REFERENCE := $(EQUIVALENCE_DIR)/reference/reference.v

# Reference from the RTL
# The RTL ties scan_out to 0, while the placed netlist drives it from the chains, so the port is left out.
STAMP_FILES_equivalence_reference = $(RTL_FILES) $(PROJECT_ROOT)/tools/equivalence.mk
STAMP_VARIABLES_equivalence_reference = EQUIVALENCE_LIBERTY

$(EQUIVALENCE_REFERENCE): $(call stamp,equivalence_reference)
	@mkdir -p $(dir $@)
	@echo "Equivalence: writing the reference from the RTL"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) --remove-port scan_out \
	  --ignore-assertions --findings $(dir $@)reference.findings -o $@ $(RTL_FILES) \
	  > $(dir $@)reference.log 2>&1 || (tail -20 $(dir $@)reference.log; rm -f $@; false)
	@echo "Equivalence: reference findings by kind:"
	@awk '{print "  " $$1}' $(dir $@)reference.findings | sort | uniq -c

EQUIVALENCE_PREREQUISITES := $(EQUIVALENCE_REFERENCE) $(PLACED_DB) $(SYNTH_NETLIST) \
  $(addprefix $(PROJECT_ROOT)/tools/,equivalence_netlist.tcl equivalence_rtl.yaml equivalence_clones.yaml)

# Fill folder $(1)/inputs with the reference, the synthesis stages and the placed netlists, with fault $(2) planted
define equivalence_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/inputs
	@cp $(EQUIVALENCE_REFERENCE) $(EQUIVALENCE_REFERENCE).boxes $(dir $(EQUIVALENCE_REFERENCE))reference.findings $(1)/inputs/
	@cp -r $(SYNTH_DIR)/stages $(1)/inputs/stages
	@echo "Equivalence: writing the placed netlists into $(1)/inputs"
	@EQUIVALENCE_PLACED_DB=$(PLACED_DB) EQUIVALENCE_CLONE_RECORD=$(EQUIVALENCE_CLONE_RECORD) \
	  EQUIVALENCE_INPUTS=$(1)/inputs EQUIVALENCE_FULL_NETLIST=$(LAYOUT_BUILD)/3_place.v EQUIVALENCE_FAULT=$(2) \
	  $(LAYPNR) -exit $(PROJECT_ROOT)/tools/equivalence_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || (tail -20 $(1)/netlist.log; false)
	@grep "^Equivalence netlist:" $(1)/netlist.log
endef

# Run job $(2) in folder $(1); the exit code goes to $(1)/$(2).status
define equivalence_run
	@sed -e 's|@TOP@|$(DESIGN)|' -e 's|@LIBERTY@|$(EQUIVALENCE_LIBERTY_LIST)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' $(PROJECT_ROOT)/tools/equivalence_$(2).yaml > $(1)/$(2).yaml
	@echo "Equivalence: job $(2) in $(1), budget $(EQUIVALENCE_BUDGET) s"
	@rm -f $(1)/$(2).status
	cd -P $(1) && { eqcheck --config $(2).yaml > $(2).out 2>&1; echo $$? > $(2).status; }
	@sed -n 's/.*Verdict:/  Verdict:/p' $(1)/$(2).out
endef

# Print the differences and diagnosis of job $(2) in folder $(1)
EQUIVALENCE_DIAGNOSIS = grep -h -E "Found difference|diagnosis:" $(1)/$(2).out | sed 's/^.*\[eqcheck\] /  /' | head -12

# Proof of the placed netlist, in two jobs
# The first proves the RTL against the placed netlist with each register clone merged into its source, and the
# second that netlist against the placed one. Only exit 0 passes: exit 2 means no answer within the budget, which
# can hide a real difference.
.PHONY: equivalence
equivalence: $(EQUIVALENCE_PREREQUISITES)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)/placed,)
	$(call equivalence_run,$(EQUIVALENCE_DIR)/placed,rtl)
	$(call equivalence_run,$(EQUIVALENCE_DIR)/placed,clones)
	@failed=0; \
	for job in rtl clones; do \
	  status=$$(cat $(EQUIVALENCE_DIR)/placed/$$job.status 2> /dev/null || echo none); \
	  if [ "$$status" != 0 ]; then \
	    failed=1; \
	    echo "Equivalence: job $$job FAILED with exit $$status"; \
	    $(call EQUIVALENCE_DIAGNOSIS,$(EQUIVALENCE_DIR)/placed,$$job); \
	  fi; \
	done; \
	if [ $$failed = 1 ]; then \
	  echo "Equivalence: FAIL (exit 0 equivalent, 1 not equivalent, 2 no answer, 3 and 4 refused, 5 not run)"; \
	  exit 1; \
	fi; \
	echo "Equivalence: PASS, the placed netlist equals the RTL"

# The proof on planted faults
# A gate before a memory address pin with its function changed must make the RTL job find a difference. A clone
# that holds its own output must keep the clone job from passing; that job may end without an answer, since a
# register without a partner can block the search.
.PHONY: equivalence_fault
equivalence_fault: $(EQUIVALENCE_PREREQUISITES)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)/gate_fault,gate)
	$(call equivalence_run,$(EQUIVALENCE_DIR)/gate_fault,rtl)
	$(call equivalence_inputs,$(EQUIVALENCE_DIR)/clone_fault,clone)
	$(call equivalence_run,$(EQUIVALENCE_DIR)/clone_fault,clones)
	@$(call EQUIVALENCE_DIAGNOSIS,$(EQUIVALENCE_DIR)/gate_fault,rtl)
	@gate=$$(cat $(EQUIVALENCE_DIR)/gate_fault/rtl.status 2> /dev/null || echo none); \
	clone=$$(cat $(EQUIVALENCE_DIR)/clone_fault/clones.status 2> /dev/null || echo none); \
	echo "Equivalence fault: gate fault exit $$gate (1 wanted), clone fault exit $$clone (1 or 2 wanted)"; \
	if [ "$$gate" != 1 ] || { [ "$$clone" != 1 ] && [ "$$clone" != 2 ]; }; then \
	  echo "Equivalence fault: FAIL, a planted fault was not caught"; \
	  exit 1; \
	fi; \
	echo "Equivalence fault: PASS, both planted faults were caught"

# Register comparison with the release's RTL
# The release's RTL is synthesized only for its register record, which names every register that the comparison
# checks in every run of the top-level testbench. The fault target plants a wrong enable in a copy of the RTL, the
# output unit's gate without output_done, which leaves the frame event flags set after a frame; the comparison must
# fail on it.
RELEASE_COMMIT ?= 961e9ed
RELEASE_COMPARE_DIR := $(LAYOUT_BUILD)/release_compare
RELEASE_RECORD := $(RELEASE_COMPARE_DIR)/synth/registers.tsv

$(RELEASE_RECORD): $(PROJECT_ROOT)/tools/synth.tcl $(SDC_FILES)
	@rm -rf $(RELEASE_COMPARE_DIR)/synth
	@mkdir -p $(RELEASE_COMPARE_DIR)/synth/rtl
	@echo "Release compare: synthesizing the RTL of $(RELEASE_COMMIT) for its register record"
	@files=""; \
	for file in $$(git -C $(PROJECT_ROOT) show $(RELEASE_COMMIT):design.json \
	  | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
	  git -C $(PROJECT_ROOT) show $(RELEASE_COMMIT):$$file > $(RELEASE_COMPARE_DIR)/synth/rtl/$$(basename $$file) || exit 1; \
	  files="$$files $(RELEASE_COMPARE_DIR)/synth/rtl/$$(basename $$file)"; \
	done; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
	  gatesyn $(PROJECT_ROOT)/tools/synth.tcl $(RELEASE_COMPARE_DIR)/synth $(FUNC_SDC) $$files \
	  > $(RELEASE_COMPARE_DIR)/synth/synth.log 2>&1 || (tail -20 $(RELEASE_COMPARE_DIR)/synth/synth.log; false)
	@grep -E "^registers" $(RELEASE_COMPARE_DIR)/synth/synth.log

.PHONY: release_compare release_compare_fault
release_compare: $(RELEASE_RECORD)
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/release/run.sh $(RELEASE_COMMIT) $(RELEASE_RECORD) \
	  $(RELEASE_COMPARE_DIR)/current

release_compare_fault: $(RELEASE_RECORD)
	@rm -rf $(RELEASE_COMPARE_DIR)/fault_rtl $(RELEASE_COMPARE_DIR)/fault
	@mkdir -p $(RELEASE_COMPARE_DIR)/fault_rtl
	@cp $(PROJECT_ROOT)/rtl/*.sv $(RELEASE_COMPARE_DIR)/fault_rtl/
	@sed -i 's/^\(    assign output_enable = .*\) | output_done;$$/\1;/' $(RELEASE_COMPARE_DIR)/fault_rtl/output_stream.sv
	@if cmp -s $(PROJECT_ROOT)/rtl/output_stream.sv $(RELEASE_COMPARE_DIR)/fault_rtl/output_stream.sv; then \
	  echo "Release compare fault: the fault could not be planted"; exit 1; \
	fi
	@grep "assign output_enable" $(RELEASE_COMPARE_DIR)/fault_rtl/output_stream.sv
	@if THREADS=$(THREADS) $(PROJECT_ROOT)/tests/release/run.sh $(RELEASE_COMMIT) $(RELEASE_RECORD) \
	  $(RELEASE_COMPARE_DIR)/fault $(RELEASE_COMPARE_DIR)/fault_rtl; then \
	  echo "Release compare fault: FAIL, the wrong enable was not caught"; exit 1; \
	fi; \
	caught=$$(grep -l "^RELEASE COMPARE FAIL" $(RELEASE_COMPARE_DIR)/fault/*.log 2> /dev/null | wc -l); \
	if [ "$$caught" -eq 0 ]; then \
	  echo "Release compare fault: FAIL, the comparison stopped before any run reported a mismatch"; exit 1; \
	fi; \
	echo "Release compare fault: PASS, the wrong enable was caught in $$caught runs"
