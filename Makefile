# ----------------------------------------------------------------------------
# Makefile  Tonopah-SRC build, test and sign-off targets
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
CONFIG   := signoff/tonopah_src.toml
BUILD    := build
PYTHON   ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-model ci-function ci-flow ci-scripts floorplan-check-ci model-test vectors coeffs lint signoff clean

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
	grep -h "^SIGNOFF\|^LATENCY\|^XPROP\|passed\|^PASS\|^FAIL" $(BUILD)/ci/*.log | sort -u | head -40; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model: model-test

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function

ci-flow: floorplan-check-ci
	signoff run $(CONFIG) --early $(FLOW_BUILD)/ci_global.odb --out $(BUILD)/signoff/ci_early

ci-scripts: latency xprop bad-latency bad-xprop

floorplan-check-ci: ci-place
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(FLOW_BUILD)/ci_global.odb

include flow/flow.mk
include tests/tests.mk

# Full sign-off from a clean checkout; the flow ends at placement so far, and
# the layout checks fail until routing and GDS exist
signoff: place
	signoff run $(CONFIG) --out $(BUILD)/signoff/tonopah_src

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow
