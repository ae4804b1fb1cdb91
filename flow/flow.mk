# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, placement and clock tree targets
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   := build/flow
PLATFORM_BUILD := build/platform
FLOW_CORES   := 6
ROUTE_CORES  := 12
OPENROAD_RUN := openroad -no_init -no_splash -threads $(FLOW_CORES) -exit
ORFS_RUN     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
                NUM_CORES=$(FLOW_CORES)
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/sky130hd/tonopah_src/base
SRAM_VIEWS   := $(PLATFORM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                $(PLATFORM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC     := constraints/tonopah_src_func.sdc
STAGE_TCL    := flow/settings.tcl flow/load.tcl
CHECK_DB     ?= $(FLOW_BUILD)/placed.odb
FINAL_DIR    := $(FLOW_BUILD)/final
FINAL_SOURCE ?= repair_opens
KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SRAM_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
PYTHON_EXE   ?= python3

.PHONY: synth floorplan place cts route eco repair-opens final gds picture handoff power-sources ci-place floorplan-check platform-views FORCE

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns when an input's content changes, never on its date.
# A missing input fails the stamp, and with it the stage.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/platform.inputs: flow/platform_views.py FORCE
	$(content_stamp)

$(FLOW_BUILD)/synth.inputs: design.json $(RTL_FILES) flow/config.mk $(SRAM_VIEWS) FORCE
	$(content_stamp)

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pin_order.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(STAGE_TCL) FORCE
	$(content_stamp)

$(FLOW_BUILD)/global.inputs: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl flow/scan.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/spares.inputs: $(FLOW_BUILD)/global.odb flow/spares.tcl $(STAGE_TCL) FORCE
	$(content_stamp)

$(FLOW_BUILD)/placed.inputs: $(FLOW_BUILD)/spares.odb flow/detail_place.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/placed.odb flow/cts.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/grt.inputs: $(FLOW_BUILD)/cts_repaired.odb flow/global_route.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/routed.inputs: $(FLOW_BUILD)/grt.odb flow/detail_route.tcl $(STAGE_TCL) FORCE
	$(content_stamp)

$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb flow/eco.tcl flow/skew.tcl flow/reroute.tcl flow/net_names.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/routed.odb flow/antenna.tcl flow/reroute.tcl $(STAGE_TCL) FORCE
	$(content_stamp)

$(FLOW_BUILD)/repair_opens.inputs: $(FLOW_BUILD)/eco.odb flow/repair_opens.tcl flow/reroute.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/$(FINAL_SOURCE).odb flow/finish.tcl flow/net_names.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/gds.inputs: $(FINAL_DIR)/6_final.def $(SRAM_VIEWS) FORCE
	$(content_stamp)

# ============================================================================
# SRAM views
# ============================================================================

$(SRAM_VIEWS) &: $(FLOW_BUILD)/platform.inputs
	python3 flow/platform_views.py $(PLATFORM_BUILD)

platform-views: $(SRAM_VIEWS)

# ============================================================================
# Synthesis
# ============================================================================

# ORFS judges its own steps by date, so its synthesis results are cleared first
$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth.odb &: $(FLOW_BUILD)/synth.inputs
	rm -rf $(FLOW_BUILD)/orfs
	set -o pipefail; $(ORFS_RUN) synth 2>&1 | tee $(FLOW_BUILD)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/synth.odb

synth: $(FLOW_BUILD)/synth.v

# ============================================================================
# Floorplan, power grid and placement
# ============================================================================

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	set -o pipefail; $(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.inputs
	set -o pipefail; $(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/global.inputs
	set -o pipefail; $(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_place.log

$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/spares.inputs
	set -o pipefail; $(OPENROAD_RUN) flow/spares.tcl 2>&1 | tee $(FLOW_BUILD)/logs/spares.log

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.inputs
	set -o pipefail; QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/detail_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/detail_place.log

floorplan: $(FLOW_BUILD)/pdn.odb

place: $(FLOW_BUILD)/placed.odb

# ============================================================================
# Clock trees and repair
# ============================================================================

# cts.odb holds the trees, cts_repaired.odb the trees after timing repair
$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts_repaired.odb &: $(FLOW_BUILD)/cts.inputs
	set -o pipefail; $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log

cts: $(FLOW_BUILD)/cts_repaired.odb

# ============================================================================
# Routing
# ============================================================================

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.inputs
	set -o pipefail; $(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_route.log

# The routed database is kept ahead of the ECO and antenna repair, so that a
# failed repair does not cost the detailed route
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/routed.inputs
	set -o pipefail; openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/detail_route.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/detail_route.log

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	set -o pipefail; STAGE_LOG=$(FLOW_BUILD)/logs/antenna.log openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/antenna.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/antenna.log

route: $(FLOW_BUILD)/route.odb

# Repair on extracted parasitics; only the changed nets are routed again
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	set -o pipefail; ECO_PHASE=extract openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/eco.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/eco_extract.log
	set -o pipefail; ECO_PHASE=repair STAGE_LOG=$(FLOW_BUILD)/logs/eco.log openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/eco.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/logs/eco.log

eco: $(FLOW_BUILD)/eco.odb

# Nets that the antenna and ECO routes left in pieces are routed again
$(FLOW_BUILD)/repair_opens.odb: $(FLOW_BUILD)/repair_opens.inputs
	set -o pipefail; STAGE_LOG=$(FLOW_BUILD)/logs/repair_opens.log openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit \
	    flow/repair_opens.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_opens.log

repair-opens: $(FLOW_BUILD)/repair_opens.odb

# ============================================================================
# Fill, final views and GDS
# ============================================================================

$(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.v &: $(FLOW_BUILD)/final.inputs
	set -o pipefail; FINAL_SOURCE=$(FINAL_SOURCE) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log

final: $(FINAL_DIR)/6_final.odb

# KLayout finds the LEFs named in its technology file from the DEF's folder,
# so the file is written there
$(FINAL_DIR)/6_final.gds: $(FLOW_BUILD)/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT_PLATFORM)/sky130hd.lyt --output $(FINAL_DIR)/klayout.lyt \
	    --lef-files $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(KIT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	        $(PLATFORM_BUILD)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	    --reference-dir $(FINAL_DIR)
	set -o pipefail; klayout -zz -rd design_name=tonopah_src -rd in_def=$(FINAL_DIR)/6_final.def \
	    -rd in_files="$(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd seal_file= \
	    -rd out_file=$(FINAL_DIR)/6_final.gds -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/gds.log
	! grep -E "^\[ERROR\]|WARN.*via" $(FLOW_BUILD)/logs/gds.log

gds: $(FINAL_DIR)/6_final.gds

# ============================================================================
# Layout picture
# ============================================================================

# The final layout with each spare cluster marked; PICTURE_DB picks another
# database
PICTURE_DB ?= $(FINAL_DIR)/6_final.odb

picture:
	mkdir -p $(FLOW_BUILD)/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(FLOW_BUILD)/picture/layout.png PICTURE_SPARES=$(FLOW_BUILD)/picture/spares.txt \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl
	$(PYTHON_EXE) flow/mark_spares.py --picture $(FLOW_BUILD)/picture/layout.png --spares $(FLOW_BUILD)/picture/spares.txt \
	    --out $(FLOW_BUILD)/picture/layout_spares.png

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, abstract LEF, a Liberty model and SPEF for each corner, netlist, the
# constraints of both modes and the integration documents. Each corner's model
# is written in its own session.
HANDOFF_DIR := build/handoff

handoff: $(FINAL_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	set -o pipefail; HANDOFF_CORNER=ss $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_ss.log
	set -o pipefail; HANDOFF_CORNER=tt $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_tt.log
	set -o pipefail; HANDOFF_CORNER=ff $(OPENROAD_RUN) flow/handoff.tcl 2>&1 | tee $(FLOW_BUILD)/logs/handoff_ff.log
	cp $(FINAL_DIR)/6_final.gds $(HANDOFF_DIR)/tonopah_src.gds
	cp $(FINAL_DIR)/6_final.v $(HANDOFF_DIR)/tonopah_src.v
	cp constraints/tonopah_src_func.sdc constraints/tonopah_src_shift.sdc $(HANDOFF_DIR)
	cp doc/interface.rst doc/integration.rst doc/stop_restart.rst doc/release.rst $(HANDOFF_DIR)

# ============================================================================
# CI path
# ============================================================================

# Global placement without the timing-driven and routability-driven modes,
# then the constraint, macro and supply checks
$(FLOW_BUILD)/ci_global.inputs: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl flow/scan.tcl $(STAGE_TCL) $(FLOW_SDC) FORCE
	$(content_stamp)

$(FLOW_BUILD)/ci_global.odb: $(FLOW_BUILD)/ci_global.inputs
	set -o pipefail; PLACE_MODE=ci $(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_global.log

ci-place: $(FLOW_BUILD)/ci_global.odb
	set -o pipefail; CHECK_DB=$(FLOW_BUILD)/ci_global.odb $(OPENROAD_RUN) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log

# ============================================================================
# Floorplan and scan check
# ============================================================================

# The check must pass on the database and fail on a copy with one bank flipped
floorplan-check: $(CHECK_DB)
	set -o pipefail; CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) tests/floorplan/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan_check.log
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) tests/floorplan/flip_bank.tcl
	if CHECK_DB=$(FLOW_BUILD)/floorplan_bad.odb $(OPENROAD_RUN) tests/floorplan/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/floorplan_check_bad.log 2>&1; then \
	    echo "floorplan check: passed a bank facing away from the channel"; exit 1; \
	else \
	    grep "^FAIL" $(FLOW_BUILD)/logs/floorplan_check_bad.log; \
	fi


# ============================================================================
# IR feed points
# ============================================================================

# Rewrites the committed feed points from the power grid
power-sources: $(FLOW_BUILD)/pdn.odb
	CHECK_DB=$(FLOW_BUILD)/pdn.odb $(OPENROAD_RUN) flow/power_sources.tcl

FORCE:
