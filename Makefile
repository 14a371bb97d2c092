# nav_decoder build and checks

.DEFAULT_GOAL := ci
REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3

include $(REPOSITORY)/tools/flow.mk
include $(REPOSITORY)/tools/checks.mk
include $(REPOSITORY)/tools/equivalence.mk
include $(REPOSITORY)/tools/views.mk
include $(REPOSITORY)/tools/integration.mk
include $(REPOSITORY)/scripts/layout_checks.mk
include $(REPOSITORY)/scripts/bench.mk
include $(REPOSITORY)/scripts/pictures.mk
include $(REPOSITORY)/scripts/power_analysis.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# Clock periods of the design description against the constraints, and the same check on a changed copy
.PHONY: period_check
period_check:
	cd $(PROJECT_ROOT) && bash tests/scripts/test_check_period.sh $(LAYOUT_BUILD)/period_check

# Reference model self-tests
.PHONY: model_test
model_test:
	cd $(PROJECT_ROOT) && $(PYTHON) tests/model/test_ldpc.py
	cd $(PROJECT_ROOT) && $(PYTHON) tests/model/test_frames.py

# Proofs that the surviving mutants of the LDPC core change no output, each beside a faulty case that must fail
.PHONY: mutant_proofs
mutant_proofs:
	cd $(PROJECT_ROOT) && bash tests/mutants/prove_survivors.sh $(LAYOUT_BUILD)/mutant_proofs

# Testbench on the RTL, with the lock and design checks
.PHONY: bench
bench:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench \
	  --out $(LAYOUT_BUILD)/signoff_bench -j $(THREADS)

# Line and branch coverage of the testbench runs
.PHONY: coverage
coverage:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only coverage \
	  --out $(LAYOUT_BUILD)/signoff_coverage -j $(THREADS)

# Mutants of the RTL against the testbench
.PHONY: mutants
mutants:
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only mutants \
	  --out $(LAYOUT_BUILD)/signoff_mutants -j $(THREADS)

# Formal proof of the gated RTL against release 1.0, unit by unit
GATING_PROOF_RELEASE ?= 961e9ed
GATING_PROOF_JOBS ?= 4
GATING_PROOF_DIR := $(LAYOUT_BUILD)/gating_proof

.PHONY: gating_proof gating_proof_fault
gating_proof:
	THREADS=$(GATING_PROOF_JOBS) $(PROJECT_ROOT)/tests/gating_proof/run.sh $(GATING_PROOF_RELEASE) \
	  $(GATING_PROOF_DIR)/current

# Plant seven faults, each in a copy of the RTL, and see the proof that covers it refute it
gating_proof_fault:
	THREADS=$(GATING_PROOF_JOBS) $(PROJECT_ROOT)/tests/gating_proof/faults.sh $(GATING_PROOF_RELEASE) \
	  $(GATING_PROOF_DIR)/fault

# Early sign-off on the placed DEF
.PHONY: early
early: signoff_early

# Whole sign-off: the layout is rebuilt up to the hold ECO, its hand-off views are built from the sign-off command's
# extraction so that the run can compare them with the committed ones, the sign-off command runs on it, and the
# project's own checks follow on the same layout. SIGNOFF_FLAGS passes more options to the sign-off command, such as
# --record or --release.
.PHONY: signoff
signoff: eco
	$(MAKE) views_for_signoff
	$(MAKE) signoff_run
	$(MAKE) stage_balance_route register_fanout_route scan_shift_route four_state clock_report_route antenna_strict \
	  spare_report

# The configuration reads 6_final.def and 6_final.gds from the folder in its variable layout, which is set to the
# folder of ROUTED_DEF. The target refuses a ROUTED_DEF that is missing or named otherwise. The layout extractor of the
# LVS check crashes at start when HOME is unset, so a temporary folder stands in for it then.
ROUTED_DEF ?= $(RELEASE_LAYOUT)/6_final.def

.PHONY: signoff_run
signoff_run:
	@if [ ! -f "$(ROUTED_DEF)" ]; then \
	  echo "signoff: no routed DEF at $(ROUTED_DEF); run the routed flow first or set ROUTED_DEF"; \
	  exit 1; \
	fi
	@if [ "$(notdir $(ROUTED_DEF))" != 6_final.def ]; then \
	  echo "signoff: $(SIGNOFF_CONFIG) reads 6_final.def, not $(notdir $(ROUTED_DEF))"; \
	  exit 1; \
	fi
	cd $(PROJECT_ROOT) && HOME=$${HOME:-$$(mktemp -d)} signoff run $(SIGNOFF_CONFIG) \
	  -D layout=$(patsubst %/,%,$(dir $(ROUTED_DEF))) --out $(LAYOUT_BUILD)/signoff -j $(THREADS) $(SIGNOFF_FLAGS)

# Continuous integration
# The steps run in this order and the first failure ends the run. Mutants come last, so they run only once the
# testbench and the flow pass.
CI_STEPS := period_check model_test unit_tests mutant_proofs bench coverage bench_counters_release bench_access_release \
  gating_proof place check_floorplan spare_placed equivalence early mutants

# Spare cells of the placed layout, and the report's failing case on a broken copy of it
.PHONY: spare_placed
spare_placed:
	$(MAKE) --no-print-directory spare_report SPARE_DEF=$(LAYOUT_BUILD)/3_place.def \
	  SPARE_REPORT=$(LAYOUT_BUILD)/checks/spare_report_placed.txt
	$(MAKE) --no-print-directory spare_report_fault SPARE_DEF=$(LAYOUT_BUILD)/3_place.def

.PHONY: ci
ci:
	@ci_start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "CI: $$step started at $$(date +%H:%M:%S)"; \
	  step_start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    echo "CI: $$step FAILED after $$(($$(date +%s) - step_start)) s"; \
	    echo "CI: FAIL after $$(($$(date +%s) - ci_start)) s"; \
	    exit 1; \
	  fi; \
	  echo "CI: $$step passed in $$(($$(date +%s) - step_start)) s"; \
	done; \
	echo "CI: PASS, every step in $$(($$(date +%s) - ci_start)) s"
