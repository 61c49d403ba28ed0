# ============================================================================
# config.mk : ORFS design settings for ebp synthesis
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---------------------------------------------------------------- design

export DESIGN_NAME     = ebp
export DESIGN_NICKNAME = ebp
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/build/platform/asap7
export WORK_HOME       = $(PROJECT_DIR)/build/ebp

export VERILOG_FILES = $(PROJECT_DIR)/rtl/ebp_pkg.sv \
                       $(filter-out %/ebp_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/ebp_func.sdc

# ---------------------------------------------------------------- macros

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------- corners

# Synthesis maps at SS. The placement stages read both lists.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slow at SS, and ABC maps the
# arithmetic better on its own.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export TMPDIR = /tmp
