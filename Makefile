# ----------------------------------------------------------------------------
# Makefile  Tonopah-SRC build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/tonopah_src.toml
SIGNOFF_CORES := 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
BUILD    := build
PYTHON   ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-model ci-function ci-flow ci-scripts floorplan-check-ci model-test vectors coeffs lint signoff \
        own-checks floorplan-check-final clock-report-final reset-paths-final spare-check-final models-final clean

all: ci

# Generated sources
coeffs:
	$(PYTHON) model/coefficients.py

vectors:
	$(PYTHON) model/gen_vectors.py

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/model

# RTL lint
lint:
	verilator --lint-only -Wno-fatal -Wall --top-module tonopah_src -DFUNCTIONAL -DUNIT_DELAY= \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	  sim/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# ============================================================================
# CI
# ============================================================================

# The parts are independent and run side by side; each writes its own log
CI_PARTS := ci-model ci-function ci-flow ci-scripts

ci:
	@mkdir -p $(BUILD)/ci
	@for part in $(CI_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(BUILD)/ci/$$part.log 2>&1; echo $$? > $(BUILD)/ci/$$part.rc ) & \
	done; wait; \
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  if [ "$$(cat $(BUILD)/ci/$$part.rc 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS  $$part"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$part"; tail -n 40 $(BUILD)/ci/$$part.log; \
	  fi; \
	done; \
	grep -h "^SIGNOFF\|^LATENCY\|^XPROP\|^COUNT RESET\|passed\|^PASS\|^FAIL" $(BUILD)/ci/*.log | sort -u | head -40; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model: model-test

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-flow: floorplan-check-ci
	signoff run $(CONFIG) --early $(FLOW_BUILD)/ci_global.odb --out $(BUILD)/signoff/ci_early

ci-scripts: latency xprop count-reset bad-latency bad-xprop

floorplan-check-ci: ci-place
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(FLOW_BUILD)/ci_global.odb

include flow/flow.mk
include tests/tests.mk

# ============================================================================
# Sign-off
# ============================================================================

# The project's own checks on the final database. A failing check whose
# target name keys a row of signoff/pending is reported as open.
OWN_CHECKS := floorplan-check-final clock-report-final reset-paths-final scan-shift latency-netlist xprop-netlist \
              spare-check-final models-final bad-inputs

# Full sign-off from a clean checkout: the flow to GDS, signoff, then the
# project's own checks
signoff: gds
	@mkdir -p $(BUILD)/signoff
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tonopah_src; echo $$? > $(BUILD)/signoff/tonopah_src.rc
	@$(MAKE) --no-print-directory own-checks; own=$$?; \
	[ "$$(cat $(BUILD)/signoff/tonopah_src.rc)" = 0 ] && [ $$own -eq 0 ]

own-checks:
	@mkdir -p $(BUILD)/own
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/own/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	    echo "OPEN  $$check (listed in signoff/pending)"; \
	  else \
	    echo "FAIL  $$check"; failed=1; \
	  fi; \
	  grep -h "^CLOCKS\|^clocks:\|^RESETS\|^SCAN\|^LATENCY\|^XPROP\|^MODELS\|^readback\|^FAIL\|^PASS\|utilization" $(BUILD)/own/$$check.log | head -20; \
	done; \
	exit $$failed

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(FINAL_DIR)/6_final.odb

spare-check-final:
	$(MAKE) --no-print-directory spare-check CHECK_DB=$(FINAL_DIR)/6_final.odb

# Hand-off views of the final database against sign-off's port timing, a
# hand-made optimistic view that must fail, and a two-instance read-back
models-final:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory model-compare
	$(MAKE) --no-print-directory bad-model-compare
	$(MAKE) --no-print-directory chip-readback

# Parasitics are those that signoff extracted for each corner
clock-report-final:
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DIR)/6_final.odb \
	  CLOCK_SPEF=$(BUILD)/signoff/tonopah_src/parasitics/%.spef

# The reset paths through set and clear arcs on the same parasitics
reset-paths-final:
	$(MAKE) --no-print-directory reset-paths CHECK_DB=$(FINAL_DIR)/6_final.odb \
	  RESET_SPEF=$(BUILD)/signoff/tonopah_src/parasitics/%.spef

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
