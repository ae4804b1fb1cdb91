# ----------------------------------------------------------------------------
# tests.mk  Scan shift, latency, four-state, clock tree and reset path checks
# ----------------------------------------------------------------------------

TESTS_BUILD      := build/tests
CLOCK_DB         ?= build/flow/cts_repaired.odb
CLOCK_IDEAL_DB   ?= build/flow/placed.odb
CLOCK_SPEF       ?=
CLOCK_CORNERS    := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LATENCY_FAULT    := tests/cases/latency_word_position/compactor.sv

.PHONY: latency latency-netlist xprop xprop-netlist count-reset clock-report reset-paths scan-shift test-netlist spare-check \
        bad-inputs bad-latency bad-xprop bad-clock-report bad-reset-paths bad-scan bad-spare-check

# ============================================================================
# Netlist under test
# ============================================================================

# NETLIST names a netlist. Otherwise one is written from CHECK_DB when that is
# given on the command line, and from the final database by default.
TEST_DB      := $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FINAL_DIR)/6_final.odb)
TEST_NETLIST := $(or $(NETLIST),$(TESTS_BUILD)/netlist/tonopah_src.v)

test-netlist:
ifeq ($(NETLIST),)
	@mkdir -p $(TESTS_BUILD)/netlist
	@[ -f $(TEST_DB) ] || { echo "missing database $(TEST_DB)"; exit 1; }
	@rm -f $(TEST_NETLIST)
	@CHECK_DB=$(TEST_DB) NETLIST_OUT=$(TEST_NETLIST) openroad -no_init -no_splash -threads 1 -exit \
	  tests/scan/write_netlist.tcl > $(TESTS_BUILD)/netlist/write_netlist.log 2>&1 && [ -s $(TEST_NETLIST) ] \
	  || { echo "no netlist written from $(TEST_DB), see $(TESTS_BUILD)/netlist/write_netlist.log"; exit 1; }
endif

# ============================================================================
# Wideband latency
# ============================================================================

latency:
	tests/latency/run_latency.sh

# Probe names are found on the netlist unless LATENCY_DEFINES gives them
latency-netlist: test-netlist
	NETLIST=$(TEST_NETLIST) LATENCY_DEFINES='$(LATENCY_DEFINES)' LATENCY_BUILD=$(TESTS_BUILD)/latency_netlist \
	  tests/latency/run_latency.sh

# ============================================================================
# Four-state reset simulation
# ============================================================================

xprop:
	tests/xprop/run_xprop.sh

xprop-netlist: test-netlist
	NETLIST=$(TEST_NETLIST) XPROP_BUILD=$(TESTS_BUILD)/xprop_netlist tests/xprop/run_xprop.sh

# ============================================================================
# Drop counts across a sample reset
# ============================================================================

count-reset:
	tests/count_reset/run_count_reset.sh

# ============================================================================
# Scan shift
# ============================================================================

scan-shift:
	NETLIST=$(NETLIST) CHECK_DB=$(if $(NETLIST),,$(TEST_DB)) SCAN_BUILD=$(TESTS_BUILD)/scan \
	  tests/scan/run_scan.sh

# ============================================================================
# Clock trees
# ============================================================================

# CLOCK_SPEF names a SPEF of each corner, with '%' for the corner name
clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_CORNERS='$(CLOCK_CORNERS)' \
	  tests/clocks/run_clock_report.sh

# ============================================================================
# Reset paths
# ============================================================================

# RESET_SPEF names a SPEF of each corner, with '%' for the corner name. The
# final database takes sign-off's extraction, and a database given as CHECK_DB
# the placement estimate unless RESET_SPEF is given as well.
RESET_SPEF  ?= $(if $(filter command line environment,$(origin CHECK_DB)),,build/signoff/tonopah_src/parasitics/%.spef)
RESET_SDC   ?= constraints/tonopah_src_func.sdc
RESET_ARCS_SDC ?= constraints/tonopah_src_reset_arcs.sdc
RESET_FAULT := tests/cases/reset_bound_cut/read_reset_seen.sdc
RESET_CHECK := RESET_DB=$(TEST_DB) RESET_SPEF='$(RESET_SPEF)' tests/resets/run_reset_paths.sh

reset-paths:
	RESET_SDC=$(RESET_SDC) RESET_ARCS_SDC=$(RESET_ARCS_SDC) RESET_CORNERS='$(CLOCK_CORNERS)' RESET_BUILD=$(TESTS_BUILD)/resets \
	  $(RESET_CHECK)

# ============================================================================
# Spare cells
# ============================================================================

SPARE_CHECK := openroad -no_init -no_splash -threads 1 -exit tests/spares/check_spares.tcl

spare-check:
	@mkdir -p $(TESTS_BUILD)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(SPARE_CHECK) 2>&1 | tee $(TESTS_BUILD)/spare_check.log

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

# The output domain's reset port is never asserted, so out_valid must be
# unknown until its first reset in mid-traffic, and nothing else may fail
bad-xprop:
	@mkdir -p $(TESTS_BUILD)
	@XPROP_PLUSARGS=+unreset_output XPROP_BUILD=$(TESTS_BUILD)/xprop_fault NETLIST=$(NETLIST) \
	  tests/xprop/run_xprop.sh > $(TESTS_BUILD)/bad_xprop.out; \
	status=$$?; grep -m 1 'out_valid unknown' $(TESTS_BUILD)/bad_xprop.out; tail -n 1 $(TESTS_BUILD)/bad_xprop.out; \
	[ $$status -ne 0 ] && grep -q '^XPROP FAIL: [0-9]* errors' $(TESTS_BUILD)/bad_xprop.out \
	  && grep -q '^xprop: error at .*: out_valid unknown' $(TESTS_BUILD)/bad_xprop.out \
	  && ! grep '^xprop: error' $(TESTS_BUILD)/bad_xprop.out | grep -v 'out_valid unknown'

# The placed database has ideal clocks. Every domain must fail for want of a
# built tree, and no other failure than a measured figure may appear.
bad-clock-report:
	@mkdir -p $(TESTS_BUILD)
	@CLOCK_DB=$(CLOCK_IDEAL_DB) CLOCK_CORNERS=ss_100C_1v60 CLOCK_BUILD=$(TESTS_BUILD)/clocks_ideal \
	  tests/clocks/run_clock_report.sh > $(TESTS_BUILD)/bad_clock_report.out; \
	status=$$?; tail -n 1 $(TESTS_BUILD)/bad_clock_report.out; \
	[ $$status -ne 0 ] || exit 1; \
	for clock in clk_sample clk_out clk_ring; do \
	  grep -q "^CLOCKS FAIL: .*$$clock has no built tree" $(TESTS_BUILD)/bad_clock_report.out || exit 1; \
	done; \
	! grep '^CLOCKS FAIL: ' $(TESTS_BUILD)/bad_clock_report.out | sed 's/^CLOCKS FAIL: //' | tr ';' '\n' | \
	  grep -v -E 'no built tree|(insertion delay|skew) [0-9.]+ ns above'

# The constraints with the bound into the read side's reset-seen synchronizer
# cut to 0.05 ns must fail on that bound, then every bound must find no path
# with the timer's set and clear arcs left off. No bound may fail for another
# reason than the one planted.
bad-reset-paths:
	@mkdir -p $(TESTS_BUILD)/resets_fault
	@cat $(RESET_ARCS_SDC) $(RESET_FAULT) > $(TESTS_BUILD)/resets_fault/tonopah_src_reset_arcs.sdc
	@RESET_SDC=$(RESET_SDC) RESET_ARCS_SDC=$(TESTS_BUILD)/resets_fault/tonopah_src_reset_arcs.sdc RESET_CORNERS=ss_100C_1v60 \
	  RESET_BUILD=$(TESTS_BUILD)/resets_fault $(RESET_CHECK) > $(TESTS_BUILD)/bad_reset_cut.out; \
	status=$$?; grep '^resets: .* read_reset_seen ' $(TESTS_BUILD)/bad_reset_cut.out; tail -n 1 $(TESTS_BUILD)/bad_reset_cut.out; \
	[ $$status -ne 0 ] && grep -q '^resets: ss_100C_1v60 read_reset_seen .* limit  0\.050  slack -.* fail, negative slack$$' \
	  $(TESTS_BUILD)/bad_reset_cut.out && ! grep ' fail, ' $(TESTS_BUILD)/bad_reset_cut.out | grep -v ' fail, negative slack$$'
	@RESET_SDC=$(RESET_SDC) RESET_ARCS_SDC=$(RESET_ARCS_SDC) RESET_ASYNC_ARCS=0 RESET_CORNERS=ss_100C_1v60 RESET_BUILD=$(TESTS_BUILD)/resets_arcs_off \
	  $(RESET_CHECK) > $(TESTS_BUILD)/bad_reset_arcs_off.out; \
	status=$$?; tail -n 1 $(TESTS_BUILD)/bad_reset_arcs_off.out; \
	[ $$status -ne 0 ] && [ $$(grep -c '^resets: ss_100C_1v60 [a-z_]* .* fail, no paths found$$' $(TESTS_BUILD)/bad_reset_arcs_off.out) -eq 7 ] \
	  && ! grep ' fail, ' $(TESTS_BUILD)/bad_reset_arcs_off.out | grep -v ' fail, no paths found$$'

# A chain that crosses into the output domain, then a flop of chain 5 whose
# scan enable is tied low, which only the shift shows
bad-scan: test-netlist
	@mkdir -p $(TESTS_BUILD)
	@SCAN_FAULT=domain NETLIST=$(TEST_NETLIST) SCAN_BUILD=$(TESTS_BUILD)/scan_fault_domain \
	  tests/scan/run_scan.sh > $(TESTS_BUILD)/bad_scan_domain.out; \
	status=$$?; grep '^SCAN FAIL' $(TESTS_BUILD)/bad_scan_domain.out; \
	[ $$status -ne 0 ] && grep -q '^SCAN FAIL: chain 3 (clk_sample) crosses into clk_out' $(TESTS_BUILD)/bad_scan_domain.out
	@SCAN_FAULT=enable NETLIST=$(TEST_NETLIST) SCAN_BUILD=$(TESTS_BUILD)/scan_fault_enable \
	  tests/scan/run_scan.sh > $(TESTS_BUILD)/bad_scan_enable.out; \
	status=$$?; grep '^SCAN FAIL' $(TESTS_BUILD)/bad_scan_enable.out; \
	[ $$status -ne 0 ] && grep -q '^SCAN FAIL: chain 5 length [0-9]* observed none' $(TESTS_BUILD)/bad_scan_enable.out \
	  && [ $$(grep -c '^SCAN PASS: chain' $(TESTS_BUILD)/bad_scan_enable.out) -eq 9 ]

# One spare NAND input moved to a logic net must fail on that pin alone, and
# the global placement, which holds no spares, must fail as well
bad-spare-check:
	@mkdir -p $(TESTS_BUILD)
	@rm -f $(TESTS_BUILD)/spares_bad.odb
	@CHECK_DB=$(CHECK_DB) SPARE_BAD_DB=$(TESTS_BUILD)/spares_bad.odb openroad -no_init -no_splash -threads 1 -exit \
	  tests/spares/retie_input.tcl > $(TESTS_BUILD)/bad_spare_retie.log 2>&1 && [ -s $(TESTS_BUILD)/spares_bad.odb ] \
	  || { echo "no bad copy written from $(CHECK_DB), see $(TESTS_BUILD)/bad_spare_retie.log"; exit 1; }
	@pin=$$(sed -n 's/^retie_input: \([^ ]*\) to .*/\1/p' $(TESTS_BUILD)/bad_spare_retie.log); \
	CHECK_DB=$(TESTS_BUILD)/spares_bad.odb $(SPARE_CHECK) > $(TESTS_BUILD)/bad_spare_check.out 2>&1; \
	status=$$?; grep '^FAIL' $(TESTS_BUILD)/bad_spare_check.out; \
	[ $$status -ne 0 ] && [ -n "$$pin" ] && grep -q "^FAIL $$pin is on " $(TESTS_BUILD)/bad_spare_check.out \
	  && [ $$(grep -c '^FAIL' $(TESTS_BUILD)/bad_spare_check.out) -eq 1 ]
	@CHECK_DB=$(FLOW_BUILD)/global.odb $(SPARE_CHECK) > $(TESTS_BUILD)/bad_spare_none.out 2>&1; \
	status=$$?; grep '^FAIL' $(TESTS_BUILD)/bad_spare_none.out; \
	[ $$status -ne 0 ] && grep -q '^FAIL no spare cells in ' $(TESTS_BUILD)/bad_spare_none.out

bad-inputs: bad-latency bad-xprop bad-clock-report bad-reset-paths bad-scan bad-spare-check

# ============================================================================
# Timing models
# ============================================================================

# Each corner's model against the block's port slacks, which a session of
# the final database computes with sign-off's parasitics
MODEL_VIEWS      ?= build/handoff
MODEL_SIGNOFF    ?= build/signoff/tonopah_src
MODEL_BUILD      := $(TESTS_BUILD)/models
MODEL_FAULT_PORT := smp_data[54]
MODEL_COMPARE    := COMPARE_DB=$(FINAL_DIR)/6_final.odb COMPARE_SIGNOFF=$(MODEL_SIGNOFF) tests/handoff/run_compare.sh

.PHONY: model-compare bad-model-compare chip-readback

model-compare:
	COMPARE_BUILD=$(MODEL_BUILD) COMPARE_MODELS=$(MODEL_VIEWS) $(MODEL_COMPARE)

# A copy of the views whose ss setup arc of one west input is 0.2 ns short.
# The check must fail on that port alone. The block's sessions are reused.
bad-model-compare:
	@mkdir -p $(TESTS_BUILD)/models_fault
	@cp $(MODEL_BUILD)/block_*.tsv $(MODEL_BUILD)/block_*.sdc $(TESTS_BUILD)/models_fault/
	@python3 tests/handoff/optimistic_model.py --models $(MODEL_VIEWS) --out $(TESTS_BUILD)/models_fault/views \
	  --view tonopah_src_ss_100C_1v60.lib --pin '$(MODEL_FAULT_PORT)' --cut 0.2
	@COMPARE_BUILD=$(TESTS_BUILD)/models_fault COMPARE_MODELS=$(TESTS_BUILD)/models_fault/views COMPARE_KEEP_BLOCK=1 \
	  $(MODEL_COMPARE) > $(TESTS_BUILD)/bad_model_compare.out; \
	status=$$?; grep -E '^(FAIL|MODELS)' $(TESTS_BUILD)/bad_model_compare.out; \
	[ $$status -ne 0 ] && grep -F 'FAIL: ss_100C_1v60: $(MODEL_FAULT_PORT) setup model' $(TESTS_BUILD)/bad_model_compare.out \
	  | grep -q 'optimistic by 0\.[12]' && [ $$(grep -c '^FAIL' $(TESTS_BUILD)/bad_model_compare.out) -eq 1 ]

# Two instances of the views in a chip-level run, port slacks against the
# block's. The block's sessions of model-compare give the constraints.
chip-readback:
	@for corner in $(CLOCK_CORNERS); do \
	  rm -f $(MODEL_BUILD)/chip_$$corner.tsv; \
	  READBACK_CORNER=$$corner READBACK_VIEWS=$(MODEL_VIEWS) READBACK_BLOCK=$(MODEL_BUILD)/block_$$corner.tsv \
	    READBACK_OUT=$(MODEL_BUILD)/chip_$$corner.tsv \
	    openroad -no_init -no_splash -threads 4 -exit tests/handoff/chip_readback.tcl \
	    > $(MODEL_BUILD)/chip_$$corner.log 2>&1; \
	  grep -q "^readback: $$corner pass" $(MODEL_BUILD)/chip_$$corner.log || rm -f $(MODEL_BUILD)/chip_$$corner.tsv; \
	  grep -E '^readback: ' $(MODEL_BUILD)/chip_$$corner.log | tail -n 1; \
	done
	set -o pipefail; python3 tests/handoff/readback_table.py --work $(MODEL_BUILD) | tee $(MODEL_BUILD)/readback.txt

# ============================================================================
# Bench over seeds and clock periods
# ============================================================================

# Sign-off runs the bench at one seed and the nominal clock periods. The
# sweep takes the same runs to other seeds and sample clock periods on RTL.
SWEEP_FAULT := tests/cases/held_command/domain_ctrl.sv

.PHONY: bench-sweep bad-bench-sweep

bench-sweep:
	tests/bench_sweep/run_sweep.sh

# The controller of 9593e0a commits a cancelled command's kind after a west
# hold. The ring_hold run must fail on it for that reason alone.
bad-bench-sweep:
	@mkdir -p $(TESTS_BUILD)
	@SUBSTITUTES=$(SWEEP_FAULT) SWEEP_BUILD=$(TESTS_BUILD)/bench_sweep_fault SWEEP_GROUPS=ring_hold:12.121:1-1 \
	  tests/bench_sweep/run_sweep.sh > $(TESTS_BUILD)/bad_bench_sweep.out; \
	status=$$?; tail -n 2 $(TESTS_BUILD)/bad_bench_sweep.out; \
	[ $$status -ne 0 ] && grep -q '^SWEEP FAIL: 0 of 1 runs passed' $(TESTS_BUILD)/bad_bench_sweep.out \
	  && grep -q '^FAIL ring_hold 12.121 1 BENCH FAIL at .*waiting for the new restart' $(TESTS_BUILD)/bad_bench_sweep.out
