# Design settings of the layout flow, read by the root Makefile

DESIGN := apricot_tnr
PLATFORM := sky130hd
BUILD_DIR ?= build/$(DESIGN)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FINAL_DIR := $(BUILD_DIR)/final

# kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
