# ----------------------------------------------------------------------------
# tests.mk  Latency, four-state reset and clock tree checks
# ----------------------------------------------------------------------------

TESTS_BUILD      := build/tests
CLOCK_DB         ?= build/flow/cts.odb
CLOCK_IDEAL_DB   ?= build/flow/placed.odb
CLOCK_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LATENCY_FAULT    := tests/cases/latency_word_position/compactor.sv

.PHONY: latency latency-netlist xprop xprop-netlist clock-report bad-inputs \
        bad-latency bad-xprop bad-clock-report

# ============================================================================
# Wideband latency
# ============================================================================

latency:
	tests/latency/run_latency.sh

# NETLIST and the probe names in LATENCY_DEFINES come from the caller
latency-netlist:
	NETLIST=$(NETLIST) LATENCY_DEFINES='$(LATENCY_DEFINES)' LATENCY_BUILD=$(TESTS_BUILD)/latency_netlist \
	  tests/latency/run_latency.sh

# ============================================================================
# Four-state reset simulation
# ============================================================================

xprop:
	tests/xprop/run_xprop.sh

xprop-netlist:
	NETLIST=$(NETLIST) XPROP_BUILD=$(TESTS_BUILD)/xprop_netlist tests/xprop/run_xprop.sh

# ============================================================================
# Clock trees
# ============================================================================

clock-report:
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner tests/clocks/run_clock_report.sh || status=1; \
	done; \
	exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

# Each target passes only when its check fails for the reason the case
# contains, and not because the check could not run.

bad-latency:
	@mkdir -p $(TESTS_BUILD)
	@SUBSTITUTES=$(LATENCY_FAULT) LATENCY_BUILD=$(TESTS_BUILD)/latency_fault \
	  tests/latency/run_latency.sh > $(TESTS_BUILD)/bad_latency.out; \
	status=$$?; tail -n 1 $(TESTS_BUILD)/bad_latency.out; \
	[ $$status -ne 0 ] && grep -q '^LATENCY FAIL: D=2 ' $(TESTS_BUILD)/bad_latency.out

bad-xprop:
	@mkdir -p $(TESTS_BUILD)
	@XPROP_PLUSARGS=+unknown_ready XPROP_BUILD=$(TESTS_BUILD)/xprop_fault NETLIST=$(NETLIST) \
	  tests/xprop/run_xprop.sh > $(TESTS_BUILD)/bad_xprop.out; \
	status=$$?; grep -m 1 'out_valid unknown' $(TESTS_BUILD)/bad_xprop.out; tail -n 1 $(TESTS_BUILD)/bad_xprop.out; \
	[ $$status -ne 0 ] && grep -q '^XPROP FAIL: [0-9]* errors' $(TESTS_BUILD)/bad_xprop.out

bad-clock-report:
	@mkdir -p $(TESTS_BUILD)
	@CLOCK_DB=$(CLOCK_IDEAL_DB) CLOCK_BUILD=$(TESTS_BUILD)/clocks_ideal \
	  tests/clocks/run_clock_report.sh > $(TESTS_BUILD)/bad_clock_report.out; \
	status=$$?; tail -n 1 $(TESTS_BUILD)/bad_clock_report.out; \
	[ $$status -ne 0 ] && grep -q '^CLOCKS FAIL: .*no built tree' $(TESTS_BUILD)/bad_clock_report.out

bad-inputs: bad-latency bad-xprop bad-clock-report
