# Design settings of the layout flow, read by the root Makefile

DESIGN := apricot_tnr
PLATFORM := sky130hd
BUILD_DIR ?= build/$(DESIGN)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
