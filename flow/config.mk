export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = kakapo_iwu

# SOURCES
export FLOW_VARIANT ?= base
export WORK_HOME    ?= $(PROJECT_DIR)/build/kakapo_iwu/orfs
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# CORNERS
# Synthesis maps against the slow corner, where the period has to be met.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# SYNTHESIS
# The area script maps for delay here; the speed script left much slower logic on IHP.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SYNTH_HIERARCHICAL = 0

# ABC's buffers (about a quarter of the cells) are removed again by the
# project's floorplan stage, as REMOVE_ABC_BUFFERS would in the stock flow,
# so cells are counted without them.
