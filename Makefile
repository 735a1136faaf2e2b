# Apricot-TNR, RTL to layout

include flow/config.mk
include tools/tools.mk

# stand-in units for proving the flow before the RTL is complete
STAND_INS ?=

RTL := $(wildcard rtl/*.v) $(wildcard design.json)
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl $(FUNC_SDC)

.PHONY: synth floorplan place cts route finish ci-flow check-floorplan picture

synth: $(BUILD_DIR)/synth/synth.v
floorplan: $(BUILD_DIR)/2_3_scan_swap.odb
place: $(BUILD_DIR)/3_5_place_detail.odb
cts: $(BUILD_DIR)/4_1_cts.odb
route: $(BUILD_DIR)/5_2_route.odb
finish: $(BUILD_DIR)/6_final.odb

# synthesis
$(BUILD_DIR)/synth/synth.v: $(RTL) $(STAND_INS) tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call synthesize,$(@D),$(STAND_INS))

# floorplan
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/synth/synth.v flow/floorplan.tcl flow/pins.tcl $(LAYOUT_SETUP)
	$(call layout,flow/floorplan.tcl,$(BUILD_DIR)/2_1_floorplan.log)

$(BUILD_DIR)/2_2_pdn.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/pdn.tcl $(LAYOUT_SETUP)
	$(call layout,flow/pdn.tcl,$(BUILD_DIR)/2_2_pdn.log)

$(BUILD_DIR)/2_3_scan_swap.odb: $(BUILD_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(LAYOUT_SETUP)
	$(call layout,flow/scan_swap.tcl,$(BUILD_DIR)/2_3_scan_swap.log)

# placement
$(BUILD_DIR)/3_1_place_first.odb: $(BUILD_DIR)/2_3_scan_swap.odb flow/global_place_first.tcl flow/pins.tcl $(LAYOUT_SETUP)
	$(call layout,flow/global_place_first.tcl,$(BUILD_DIR)/3_1_place_first.log)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_place_first.odb flow/scan_stitch.tcl $(LAYOUT_SETUP)
	$(call layout,flow/scan_stitch.tcl,$(BUILD_DIR)/3_2_scan_stitch.log)

$(BUILD_DIR)/3_3_place_global.odb: $(BUILD_DIR)/3_2_scan_stitch.odb flow/global_place.tcl $(LAYOUT_SETUP)
	$(call layout,flow/global_place.tcl,$(BUILD_DIR)/3_3_place_global.log)

$(BUILD_DIR)/3_4_place_repair.odb: $(BUILD_DIR)/3_3_place_global.odb flow/repair.tcl $(LAYOUT_SETUP)
	$(call layout,flow/repair.tcl,$(BUILD_DIR)/3_4_place_repair.log)

$(BUILD_DIR)/3_5_place_detail.odb: $(BUILD_DIR)/3_4_place_repair.odb flow/detail_place.tcl $(LAYOUT_SETUP)
	$(call layout,flow/detail_place.tcl,$(BUILD_DIR)/3_5_place_detail.log)

# clock tree
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_5_place_detail.odb flow/cts.tcl $(LAYOUT_SETUP)
	$(call layout,flow/cts.tcl,$(BUILD_DIR)/4_1_cts.log)

# routing
$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/4_1_cts.odb flow/global_route.tcl $(LAYOUT_SETUP)
	$(call layout,flow/global_route.tcl,$(BUILD_DIR)/5_1_global_route.log)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_global_route.odb flow/route.tcl $(LAYOUT_SETUP)
	$(call layout,flow/route.tcl,$(BUILD_DIR)/5_2_route.log)

# finish
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_2_route.odb flow/finish.tcl $(LAYOUT_SETUP)
	$(call layout,flow/finish.tcl,$(BUILD_DIR)/6_final.log)

# checks
ci-flow: $(BUILD_DIR)/3_3_place_global.odb flow/ci_checks.tcl
	$(call layout,flow/ci_checks.tcl,$(BUILD_DIR)/ci_checks.log)
	SDC_FILE=$(SHIFT_SDC) $(call layout,flow/ci_checks.tcl,$(BUILD_DIR)/ci_checks_shift.log)
	@grep -h 'layout checks passed' $(BUILD_DIR)/ci_checks.log $(BUILD_DIR)/ci_checks_shift.log

check-floorplan: $(BUILD_DIR)/3_5_place_detail.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/3_5_place_detail.def --settings flow/settings.tcl

# picture of the placed design
PICTURE ?= runs/$(DESIGN)_placed.png
picture: $(BUILD_DIR)/3_5_place_detail.odb flow/picture.tcl
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/3_5_place_detail.def PICTURE_PNG=$(PICTURE) \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
