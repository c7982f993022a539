export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mbist
export DESIGN_NICKNAME = mbist

export TMPDIR = /tmp
export NUM_CORES = 8

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mbist.sdc
export SIGNOFF_MODE ?= func

# approved cell list, built by scripts/cell_list.py
export KIT_DIR ?= $(PROJECT_DIR)/build/kit
ifeq ($(wildcard $(KIT_DIR)/views.mk),)
  $(error $(KIT_DIR)/views.mk is missing: build the kit first)
endif
include $(KIT_DIR)/views.mk

# synthesis maps against the slow corner, where the block is closed; the macro
# views in ADDITIONAL_LIBS make slang take every liberty cell as a black box
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# dfrbp_1 is barred so that every flop maps to dfrbpq, whose scan twin is sdfrbpq
export DONT_USE_CELLS += sg13g2_dfrbp_1

# synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0
export REMOVE_ABC_BUFFERS = 1
