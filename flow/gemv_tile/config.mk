# ============================================================================
# config.mk
# ORFS synthesis settings for gemv_tile
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM      = asap7
export DESIGN_NAME   = gemv_tile
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/gemv_tile.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/gemv_tile.sdc

# The partition's SRAM is listed only so that its wrapper, which stands in
# the file list, elaborates
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The partition is hardened on its own and placed from its abstract
export SYNTH_BLACKBOXES = gemv_partition

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# State machines and equal registers are left as written, and register bits
# that no module reads are removed, so that every flip-flop matches the RTL
# by name
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/gemv_tile/synth_names.tcl
