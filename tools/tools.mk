# Tool invocations, included by the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8
export LAYOUT_THREADS

# $(call synthesize,OUT_DIR,STAND_INS)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# the layout tool's own steps, sourced by flow/setup.tcl
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
export ECO_HOOKS := $(CURDIR)/tools/eco_hooks.tcl

# $(call layout,SCRIPT,LOG)
layout = BUILD_DIR=$(BUILD_DIR) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { grep -E 'ERROR|Error|FAILED' $(2) | tail -20; exit 1; }

# $(call equiv,NETLIST,WORK_DIR)
equiv = tools/equiv.sh $(1) $(2)

# $(call scan_check,NETLIST,STITCH_LOG,WORK_DIR)
scan_check = tools/scan_check.sh $(1) $(2) $(3)

# $(call xcheck,WORK_DIR,SOURCES)
xcheck = tools/xcheck.sh $(1) $(2)

# $(call reset_unit,WORK_DIR)
reset_unit = tools/reset_unit.sh $(1)

# $(call synthesize_copy,SOURCE_DIR,OUT_DIR): synthesis of a patched copy, from inside it
synthesize_copy = cd $(1) && $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl $(abspath $(2)) > $(abspath $(2))/synth.log 2>&1 \
	|| { tail -20 $(abspath $(2))/synth.log; exit 1; }

# $(call layout_in,BUILD_DIR,SCRIPT,LOG): a layout step in another build folder
layout_in = BUILD_DIR=$(1) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(2) > $(3) 2>&1 \
	|| { grep -E 'ERROR|Error|FAILED' $(3) | tail -20; exit 1; }

# $(call workload,CASE_DIR,WORK_DIR,LATENCY): the bench's workload run on the RTL, from a generated case
workload = tools/workload.sh $(1) $(2) $(3)
