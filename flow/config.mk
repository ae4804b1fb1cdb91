# ----------------------------------------------------------------------------
# config.mk  ORFS synthesis settings for tonopah_src
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json
PLATFORM_BUILD ?= $(PROJECT_ROOT)/build/platform

# ============================================================================
# Design
# ============================================================================

export PLATFORM      = sky130hd
export DESIGN_NAME   = tonopah_src
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tonopah_src_func.sdc

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# SRAM views (run-time copies, see platform_views.py)
# ============================================================================

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(PLATFORM_BUILD)/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_BUILD)/$(SRAM).lib

# ============================================================================
# Corners
# ============================================================================

# The SRAM has a typical view only; both corners use it, with the SDC's wider derate
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Hierarchy is kept through mapping so that equal registers of different lanes are
# not merged into one flop that serves the whole die.
export SYNTH_HIERARCHICAL = 1

# ABC's speed script with adders left to ABC. Its area script met placed timing
# but gave 185,000 synthesized cells. The specification's ceiling is 76,000
# cells, and sign-off accepts at most 1.5 times that (114,000) in the
# synthesized netlist. The speed script gives about 66,000, and the long stages
# it exposes are pipelined in the RTL.
export ABC_AREA        = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# ABC maps with the typical Liberty, about 2.1 times as fast as the slow corner
# at which the block is signed off, so its target is the period scaled by that.
export ABC_CLOCK_PERIOD_IN_PS = 5770
