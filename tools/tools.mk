# Tool invocations, included by the Makefile

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8

# $(call synthesize,OUT_DIR,STAND_INS)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG)
layout = BUILD_DIR=$(BUILD_DIR) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { grep -E 'ERROR|Error|FAILED' $(2) | tail -20; exit 1; }
