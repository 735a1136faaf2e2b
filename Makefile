# Apricot-TNR, RTL to layout

include flow/config.mk
include tools/tools.mk

# stand-in units for proving the flow before the RTL is complete
STAND_INS ?=

RTL := $(wildcard rtl/*.v) $(wildcard design.json)
# a read-only report builds what it reads only when it is missing
if_missing = $(if $(wildcard $(1)),,$(1))
LAYOUT_SETUP := flow/setup.tcl flow/settings.tcl tools/layout_hooks.tcl $(FUNC_SDC)

.PHONY: synth floorplan place cts route finish gds final check-antennas ci-flow check-floorplan check-clock picture picture-routed picture-clock

synth: $(BUILD_DIR)/synth/synth.v
floorplan: $(BUILD_DIR)/2_3_scan_swap.odb
place: $(BUILD_DIR)/3_5_place_detail.odb
cts: $(BUILD_DIR)/4_1_cts.odb
route: $(BUILD_DIR)/5_5_route_limits.odb
finish: $(BUILD_DIR)/6_final.odb
gds: $(FINAL_DIR)/$(DESIGN).gds
final: $(BUILD_DIR)/synth/synth.v $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds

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

$(BUILD_DIR)/3_1_spares.odb: $(BUILD_DIR)/3_1_place_first.odb flow/spares.tcl flow/spare_ties.tcl flow/spare_plan.py flow/spare_pool.py \
		flow/spare_pool.txt $(LAYOUT_SETUP)
	$(call layout,flow/spares.tcl,$(BUILD_DIR)/3_1_spares.log)

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_spares.odb flow/scan_stitch.tcl $(LAYOUT_SETUP)
	$(call layout,flow/scan_stitch.tcl,$(BUILD_DIR)/3_2_scan_stitch.log)

$(BUILD_DIR)/3_3_place_global.odb: $(BUILD_DIR)/3_2_scan_stitch.odb flow/global_place.tcl $(LAYOUT_SETUP)
	$(call layout,flow/global_place.tcl,$(BUILD_DIR)/3_3_place_global.log)

$(BUILD_DIR)/3_4_place_repair.odb: $(BUILD_DIR)/3_3_place_global.odb flow/repair.tcl $(LAYOUT_SETUP)
	$(call layout,flow/repair.tcl,$(BUILD_DIR)/3_4_place_repair.log)

$(BUILD_DIR)/3_5_place_detail.odb: $(BUILD_DIR)/3_4_place_repair.odb flow/detail_place.tcl flow/spare_moves.tcl $(LAYOUT_SETUP)
	$(call layout,flow/detail_place.tcl,$(BUILD_DIR)/3_5_place_detail.log)

# clock tree
$(BUILD_DIR)/4_1_cts.odb: $(BUILD_DIR)/3_5_place_detail.odb flow/cts.tcl flow/clock_tree.tcl $(LAYOUT_SETUP)
	$(call layout,flow/cts.tcl,$(BUILD_DIR)/4_1_cts.log)

# routing
$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/4_1_cts.odb flow/global_route.tcl $(LAYOUT_SETUP)
	$(call layout,flow/global_route.tcl,$(BUILD_DIR)/5_1_global_route.log)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_global_route.odb flow/route.tcl $(LAYOUT_SETUP)
	$(call layout,flow/route.tcl,$(BUILD_DIR)/5_2_route.log)

$(BUILD_DIR)/5_3_route_repair.odb: $(BUILD_DIR)/5_2_route.odb flow/route_repair.tcl $(LAYOUT_SETUP)
	$(call layout,flow/route_repair.tcl,$(BUILD_DIR)/5_3_route_repair.log)

# finish
$(BUILD_DIR)/5_4_shift_hold.odb: $(BUILD_DIR)/5_3_route_repair.odb flow/shift_hold.tcl $(LAYOUT_SETUP) $(SHIFT_SDC)
	SDC_FILE=$(SHIFT_SDC) $(call layout,flow/shift_hold.tcl,$(BUILD_DIR)/5_4_shift_hold.log)

$(BUILD_DIR)/5_5_route_limits.odb: $(BUILD_DIR)/5_4_shift_hold.odb flow/route_limits.tcl $(LAYOUT_SETUP)
	$(call layout,flow/route_limits.tcl,$(BUILD_DIR)/5_5_route_limits.log)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_5_route_limits.odb flow/finish.tcl $(LAYOUT_SETUP)
	$(call layout,flow/finish.tcl,$(BUILD_DIR)/6_final.log)

# layout for sign-off
$(FINAL_DIR)/$(DESIGN).def: $(BUILD_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.def $@

# The cell and SRAM LEFs are the flow's run-time copies in $(BUILD_DIR)/kit.
STREAM_LEFS := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef $(BUILD_DIR)/kit/sky130_fd_sc_hd.lef \
	$(foreach name,$(SRAM_NAMES),$(BUILD_DIR)/kit/$(name).lef)
STREAM_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(name).gds)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd design=$(DESIGN) -rd def_file=$< \
		-rd lyt=$(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt -rd tech=$(BUILD_DIR)/kit/$(DESIGN).lyt \
		-rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd out=$@.partial > $(BUILD_DIR)/stream_gds.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/stream_gds.log; exit 1; }
	mv $@.partial $@

# hand-off views: GDS, LEF, Liberty and its SDC at each corner, netlist, SPEF,
# SDC, register map
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
.PHONY: views
# $(call write_views,BUILD_DIR,STAGE,GDS,REGISTER_MAP)
define write_views
rm -rf $(1)/views
mkdir -p $(1)/views
VIEW_DIR=$(1)/views VIEW_STAGE=$(2) $(call layout_in,$(1),flow/views.tcl,$(1)/views_func.log)
VIEW_DIR=$(1)/views VIEW_STAGE=$(2) SDC_FILE=$(SHIFT_SDC) $(call layout_in,$(1),flow/views.tcl,$(1)/views_shift.log)
$(foreach corner,$(VIEW_CORNERS),VIEW_DIR=$(1)/views VIEW_STAGE=$(2) VIEW_CORNER=$(corner) \
	$(call layout_in,$(1),flow/views.tcl,$(1)/views_$(corner).log) && \
	cp $(1)/$(2).$(corner).spef $(1)/views/$(DESIGN)_$(corner).spef;)
cp $(3) $(1)/views/$(DESIGN).gds
cp $(4) $(1)/views/interface.rst
endef

views: $(BUILD_DIR)/6_final.odb $(FINAL_DIR)/$(DESIGN).gds flow/views.tcl doc/interface.rst
	$(call write_views,$(BUILD_DIR),6_final,$(FINAL_DIR)/$(DESIGN).gds,doc/interface.rst)
	@ls $(VIEW_DIR)

# The router's own antenna check reads long nets more leniently than
# OpenROAD's, which sign-off runs, so the final DEF is checked in OpenROAD.
check-antennas: $(FINAL_DIR)/$(DESIGN).def flow/check_antennas.tcl
	BUILD_DIR=$(BUILD_DIR) openroad -no_splash -exit flow/check_antennas.tcl > $(BUILD_DIR)/check_antennas.log 2>&1
	@grep 'antenna check:' $(BUILD_DIR)/check_antennas.log

# checks
ci-flow: $(BUILD_DIR)/3_3_place_global.odb flow/ci_checks.tcl
	$(call layout,flow/ci_checks.tcl,$(BUILD_DIR)/ci_checks.log)
	SDC_FILE=$(SHIFT_SDC) $(call layout,flow/ci_checks.tcl,$(BUILD_DIR)/ci_checks_shift.log)
	@grep -h 'layout checks passed' $(BUILD_DIR)/ci_checks.log $(BUILD_DIR)/ci_checks_shift.log

FLOORPLAN_STAGE ?= 3_5_place_detail
check-floorplan: $(BUILD_DIR)/$(FLOORPLAN_STAGE).odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/$(FLOORPLAN_STAGE).def --settings flow/settings.tcl

# Insertion delay and skew of the routed trees, one corner a run
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
# $(call clock_check,BUILD_DIR,STAGE)
define clock_check
mkdir -p $(1)/reports; \
status=0; \
for corner in $(CLOCK_CORNERS); do \
	report=$(1)/reports/clock_tree_$$corner.rpt; \
	( CLOCK_STAGE=$(2) CLOCK_CORNER=$$corner CLOCK_REPORT=$$report \
		$(call layout_in,$(1),scripts/clock_tree.tcl,$(1)/clock_tree_$$corner.log) ) || status=1; \
	cat $$report 2>/dev/null || { echo "clock tree: no report at $$corner"; status=1; }; \
done; \
if [ $$status -eq 0 ]; then echo "check-clock: PASS"; else echo "check-clock: FAIL"; exit 1; fi
endef

check-clock: $(BUILD_DIR)/6_final.odb scripts/clock_tree.tcl flow/settings.tcl
	@$(call clock_check,$(BUILD_DIR),6_final)

# pictures of the placed and routed design
PICTURE ?= runs/$(DESIGN)_placed.png
ROUTED_PICTURE ?= runs/$(DESIGN)_routed.png
PICTURE_LEFS := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef)

picture: $(BUILD_DIR)/3_5_place_detail.odb flow/picture.py
	mkdir -p $(dir $(PICTURE))
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_DIR)/3_5_place_detail.def -rd lefs="$(PICTURE_LEFS)" \
		-rd title="$(DESIGN) placed" -rd out=$(PICTURE) > $(BUILD_DIR)/picture.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture.log; exit 1; }

picture-routed: $(BUILD_DIR)/6_final.odb flow/picture.py
	mkdir -p $(dir $(ROUTED_PICTURE))
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD_DIR)/6_final.def -rd lefs="$(PICTURE_LEFS)" \
		-rd title="$(DESIGN) routed" -rd out=$(ROUTED_PICTURE) > $(BUILD_DIR)/picture_routed.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture_routed.log; exit 1; }

# picture of the clock trees after the clock-tree stage
picture-clock: $(call if_missing,$(BUILD_DIR)/4_1_cts.odb) scripts/clock_picture.py
	klayout -zz -r scripts/clock_picture.py -rd def_file=$(BUILD_DIR)/4_1_cts.def -rd lefs="$(PICTURE_LEFS)" \
		-rd clocks="core_clk ring_clk" -rd title="$(DESIGN) clock trees" -rd out=$(BUILD_DIR)/clock_tree.png \
		> $(BUILD_DIR)/clock_picture.log 2>&1 || { tail -20 $(BUILD_DIR)/clock_picture.log; exit 1; }

# checks of the placed design
# Stages are built here only when missing, because another run may own
# the layout in the same folder.
CHECK_DIR ?= build/checks
PLACED_DB ?= $(BUILD_DIR)/3_5_place_detail.odb
PLACED_NETLIST := $(CHECK_DIR)/place.v
SYNTH_NETLIST := $(BUILD_DIR)/synth/synth.v
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHECK_DIR ?= $(CHECK_DIR)/scan
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(addprefix $(XCHECK_RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

.PHONY: placed-netlist equiv scan-check xcheck

placed-netlist: LAYOUT_THREADS = 4
placed-netlist: $(call if_missing,$(PLACED_DB))
	@mkdir -p $(CHECK_DIR)
	@( NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(PLACED_NETLIST) \
		$(call layout,scripts/write_netlist.tcl,$(CHECK_DIR)/write_netlist.log) ) \
		|| { echo "placed netlist: FAIL (see $(CHECK_DIR)/write_netlist.log)"; exit 1; }

equiv: placed-netlist $(call if_missing,$(SYNTH_NETLIST))
	@status=0; \
	$(call equiv,$(PLACED_NETLIST),$(CHECK_DIR)/equiv_place) || status=1; \
	$(call equiv,$(SYNTH_NETLIST),$(CHECK_DIR)/equiv_synth) || status=1; \
	if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL"; exit 1; fi

# The synthesized netlist against release 1.1's RTL, with every clock gate
# read as the load enable of its flops
REFERENCE_RELEASE ?= a7723f1
REFERENCE_RTL_DIR := build/reference_rtl/$(REFERENCE_RELEASE)
.PHONY: equiv-release

equiv-release: $(call if_missing,$(SYNTH_NETLIST))
	@rm -rf $(REFERENCE_RTL_DIR) && mkdir -p $(REFERENCE_RTL_DIR) $(CHECK_DIR)
	@for file in $$(git show $(REFERENCE_RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
		git show $(REFERENCE_RELEASE):$$file > $(REFERENCE_RTL_DIR)/$$(basename $$file) || exit 1; done
	@EQUIV_REF_DIR=$(REFERENCE_RTL_DIR) EQUIV_GATES_AS_ENABLES=1 $(call equiv,$(SYNTH_NETLIST),$(CHECK_DIR)/equiv_release)

# The same claim by module. Each module that changed since the release is
# synthesized alone and proved against the release's module, and the whole
# design is proved from its reset.
EQUIV_UNITS_DIR := $(CHECK_DIR)/equiv_units
.PHONY: equiv-units

equiv-units: $(call if_missing,$(SYNTH_NETLIST))
	@rm -rf $(EQUIV_UNITS_DIR)/release_rtl && mkdir -p $(EQUIV_UNITS_DIR)/release_rtl
	@for file in $$(git show $(REFERENCE_RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do \
		git show $(REFERENCE_RELEASE):$$file > $(EQUIV_UNITS_DIR)/release_rtl/$$(basename $$file) || exit 1; done
	@tools/equiv_units.sh $(EQUIV_UNITS_DIR)/release_rtl $(SYNTH_NETLIST) $(EQUIV_UNITS_DIR)

scan-check: placed-netlist
	@mkdir -p $(SCAN_CHECK_DIR)
	@$(call scan_check,$(SCAN_NETLIST),$(BUILD_DIR)/3_2_scan_stitch.log,$(SCAN_CHECK_DIR))

xcheck: $(call if_missing,$(SYNTH_NETLIST))
	@mkdir -p $(CHECK_DIR)/xcheck_rtl $(CHECK_DIR)/xcheck_synth
	@status=0; \
	$(call xcheck,$(CHECK_DIR)/xcheck_rtl,$(XCHECK_RTL)) || status=1; \
	$(call xcheck,$(CHECK_DIR)/xcheck_synth,$(SYNTH_NETLIST)) || status=1; \
	if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; exit 1; fi

# resets against the frame handshake and STATUS, on the sequencer and register file
.PHONY: reset-unit
reset-unit:
	@mkdir -p $(CHECK_DIR)/reset_unit
	@$(call reset_unit,$(CHECK_DIR)/reset_unit)

# landing checks, the README's test command
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Whole sign-off from a clean checkout: the layout, the own checks on the
# final layout and netlist, then the sign-off command. Every check runs,
# and the target fails if any of them failed.
SIGNOFF_ARGS ?=
signoff: final
	@status=0; \
	$(MAKE) -k equiv scan-check xcheck reset-unit PLACED_DB=$(BUILD_DIR)/6_final.odb CHECK_DIR=build/checks/final || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_STAGE=6_final || status=1; \
	$(MAKE) check-clock || status=1; \
	signoff run signoff/apricot_tnr.toml $(SIGNOFF_ARGS) || status=1; \
	for name in $(ECO_NAMES); do $(MAKE) $$name-signoff || status=1; done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: FAIL"; exit 1; fi

# Functional ECOs on a routed design
# Each patch in eco/ applies to a copy of the sources. The copy is
# synthesized, eco/cones.py writes the edit of the logic that changed, and
# the edit is placed, routed and repaired on the routed database that the
# revision starts from.
ECO_NAMES := eco1 eco2 eco1_eco2
ECO_SOURCES := rtl tb tests model constraints doc scripts design.json
ECO_LEFS := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(SRAM_KIT)/lef/$(name).lef)
ECO_STAGES := flow/eco_edit.tcl flow/eco_bind.tcl flow/spare_ties.tcl flow/eco_spare_repair.tcl flow/eco_final.tcl flow/eco_route.py \
	flow/eco_route.sh \
	flow/def_routing.py flow/eco_route.tcl flow/eco_read.tcl $(LAYOUT_SETUP) $(SHIFT_SDC)
# The first ECO's AND terms and control cones shrink by half when they are
# built from the routed design's own terms and nets. The grain limit's
# cones took 181 cells that way on the gated design against 203.
CONES_OPTIONS_eco1 := --resubstitute
CONES_OPTIONS_eco2 := --resubstitute
CONES_OPTIONS_eco1_eco2 := --resubstitute

# Each revision starts from a routed base: the frozen design by default.
# ECO_BASE is its build folder, ECO_BASE_STAGE its final stage there and
# ECO_PATCHES the patches that make its RTL, applied in order.
ECO_BASE = $(BUILD_DIR)
ECO_BASE_STAGE = 6_final
ECO_START = 6_frozen
ECO_PATCHES = eco/$(1).patch
# The fourth revision carries both changes: the second on the first
# revision's routed database, its RTL both patches in order and the patch
# that joins their cases and documents.
ECO_BASE_eco1_eco2 := build/$(DESIGN)_eco1
ECO_BASE_STAGE_eco1_eco2 := 7_4_eco_final
ECO_START_eco1_eco2 := 7_0_base
ECO_PATCHES_eco1_eco2 := eco/eco1.patch eco/eco2.patch eco/eco1_eco2.patch
eco_setting = $(if $(filter undefined,$(origin $(1)_$(2))),$(call $(1),$(2)),$($(1)_$(2)))

# How a revision is made. "cells": release 1.2's ECO with new and sized
# cells, placed among the locked old ones and routed by the router on every
# layer; its masks are named in ECO_MASKS_<name>, and its sign-off
# configuration's [frozen] keeps no base layers. "spares": metal-only, the
# logic bound to the base's spares and routed add-only on met1 to met3. No
# revision closed that way on release 1.3's base (runs r25 and r26), so
# every revision takes "cells". The metal-only steps stay for a later
# revision, outside make signoff and CI; they last ran at 59360bd, on base
# b19 (run r25).
ECO_METHOD = cells
# areaid: the marker shapes of antenna diodes that an ECO's repair adds
ECO_MASKS_CELLS := nwell pwell tap diff poly licon1 li1 mcon met1 via met2 via2 met3 via3 met4 nsdm psdm npc hvtp areaid 236/0
ECO_MASKS_eco1 = $(ECO_MASKS_CELLS)
ECO_MASKS_eco2 = $(ECO_MASKS_CELLS)
ECO_MASKS_eco1_eco2 = $(ECO_MASKS_CELLS)
# 1: the old cells stay locked through the repairs of the method "cells",
# not only through its legalization, so no old cell moves (eco2)
ECO_KEEP_PLACES = 0
ECO_KEEP_PLACES_eco2 := 1
# setup margin of the repair on the routed ECO, in ns; empty: the flow's
# route_setup_margin. eco2 repairs only what misses, to stay within the
# cells that sign-off allows.
ECO_SETUP_MARGIN =
ECO_SETUP_MARGIN_eco2 := 0
ECO_STAGES_cells := flow/eco_place.tcl flow/eco_repair.tcl flow/eco_final.tcl tools/eco_hooks.tcl $(LAYOUT_SETUP) $(SHIFT_SDC)

# Add-only routing of a metal-only step: $(call eco_route,DIR,BASE_DEF,FROM,TO)
# (flow/eco_route.sh)
eco_lefs = $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef $(1)/kit/sky130_fd_sc_hd.lef $(foreach name,$(SRAM_NAMES),$(1)/kit/$(name).lef)
eco_route = ECO_LEFS="$(call eco_lefs,$(1))" LAYOUT_TOOL=$(LAYOUT_TOOL) flow/eco_route.sh $(1) $(2) $(3) $(4)
# Binding rounds of an ECO's edit: after a route that left violations, the
# spares near them are passed over and the edit is bound and routed again.
ECO_BIND_ROUNDS := 3
# um around a spare inside which a violation left by the route passes it over
ECO_CROWDED_REACH := 3
# $(call eco_repair_rounds,NAME,SDC,FROM,BIND,TO): a repair with spares and
# its add-only route, in rounds as the edit's
define eco_repair_rounds
rm -f $($(1)_DIR)/reports/$(5)_crowded_*.rpt; blocked=$($(1)_DIR)/reports/blocked.rpt; \
for round in $$(seq $(ECO_BIND_ROUNDS)); do \
	SDC_FILE=$(2) ECO_BLOCKED="$$blocked" ECO_PREFIX=$(1) ECO_FROM=$(3) ECO_TO=$(4) \
		$(call layout_in,$($(1)_DIR),flow/eco_spare_repair.tcl,$($(1)_DIR)/$(5).log); \
	if $(call eco_route,$($(1)_DIR),$($(1)_DIR)/$(3).def,$(4),$(5)); then \
		echo "$(1): $(5) bound and routed in round $$round"; exit 0; fi; \
	ECO_LEFS="$(call eco_lefs,$($(1)_DIR))" python3 flow/eco_route.py crowded --reach $(ECO_CROWDED_REACH) --def $($(1)_DIR)/$(4).def \
		--drc $($(1)_DIR)/reports/$(5)_route_drc.rpt --out $($(1)_DIR)/reports/$(5)_crowded_$$round.rpt || exit 1; \
	blocked="$$blocked $($(1)_DIR)/reports/$(5)_crowded_$$round.rpt"; \
done; echo "$(1): $(5) route failed in each of $(ECO_BIND_ROUNDS) rounds"; exit 1
endef

# $(call compare_masks,START_GDS,GDS,REPORT,MASKS,CELLS): only the masks
# named differ; CELLS is keep (no cell added, removed, moved or replaced)
# or change (the ECO method "cells")
compare_masks = klayout -zz -r scripts/compare_masks.py -rd base=$(1) -rd revision=$(2) \
	-rd allowed="$(4)" -rd cells=$(5) -rd report=$(3) > $(3:.rpt=.log) 2>&1 \
	&& tail -1 $(3) || { tail -3 $(3) 2>/dev/null || tail -5 $(3:.rpt=.log); false; }
ECO_MASKS = mcon met1 via met2 via2 met3
# Every region must keep free, after the last revision, as many spares of
# each family as that revision used there.
SPARE_RESERVE_AFTER := eco1_eco2

# $(call eco_stages_cells,NAME): the edit placed as new cells, then the
# repair on the ECO's own extraction in each mode
define eco_stages_cells
$$($(1)_DIR)/7_1_eco_edit.odb: $$($(1)_DIR)/synth/synth.v $$($(1)_BASE)/$$($(1)_BASE_STAGE).odb eco/cones.py eco/resubstitute.py $(ECO_STAGES_cells)
	mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/cones
	cp $$($(1)_BASE)/$$($(1)_BASE_STAGE).odb $$($(1)_DIR)/$$($(1)_START).odb
	python3 eco/cones.py --frozen $$($(1)_BASE)/synth/synth.v --changed $$< --work $$($(1)_DIR)/cones --prove-end-points $(CONES_OPTIONS_$(1)) \
		--layout $$($(1)_BASE)/$$($(1)_BASE_STAGE).v --def $$($(1)_BASE)/$$($(1)_BASE_STAGE).def \
		--liberty $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lef $(ECO_LEFS) \
		--prefix $(1) --tcl $$($(1)_DIR)/edit.tcl --report $$($(1)_DIR)/reports/cones.rpt
	ECO_PREFIX=$(1) ECO_EDIT=$$($(1)_DIR)/edit.tcl ECO_FROM=$$($(1)_START) ECO_TO=7_1_eco_edit \
		ECO_KEEP_PLACES=$$(call eco_setting,ECO_KEEP_PLACES,$(1)) \
		$$(call layout_in,$$($(1)_DIR),flow/eco_place.tcl,$$($(1)_DIR)/7_1_eco_edit.log)

$$($(1)_DIR)/7_2_eco_repair.odb: $$($(1)_DIR)/7_1_eco_edit.odb $(ECO_STAGES_cells)
	SDC_FILE=$(FUNC_SDC) ECO_FROM=7_1_eco_edit ECO_TO=7_2_eco_repair ECO_KEEP_PLACES=$$(call eco_setting,ECO_KEEP_PLACES,$(1)) \
		ECO_SETUP_MARGIN=$$(call eco_setting,ECO_SETUP_MARGIN,$(1)) \
		$$(call layout_in,$$($(1)_DIR),flow/eco_repair.tcl,$$($(1)_DIR)/7_2_eco_repair.log)

$$($(1)_DIR)/7_3_eco_shift.odb: $$($(1)_DIR)/7_2_eco_repair.odb
	SDC_FILE=$(SHIFT_SDC) ECO_FROM=7_2_eco_repair ECO_TO=7_3_eco_shift ECO_KEEP_PLACES=$$(call eco_setting,ECO_KEEP_PLACES,$(1)) \
		ECO_SETUP_MARGIN=$$(call eco_setting,ECO_SETUP_MARGIN,$(1)) \
		$$(call layout_in,$$($(1)_DIR),flow/eco_repair.tcl,$$($(1)_DIR)/7_3_eco_shift.log)
endef

# $(call eco_stages_spares,NAME): the edit bound to spares and routed
# add-only, then the repairs with spares in each mode
define eco_stages_spares
$$($(1)_DIR)/7_1_eco_edit.odb: $$($(1)_DIR)/synth/synth.v $$($(1)_BASE)/$$($(1)_BASE_STAGE).odb eco/cones.py eco/resubstitute.py $(ECO_STAGES)
	mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/cones
	cp $$($(1)_BASE)/$$($(1)_BASE_STAGE).odb $$($(1)_DIR)/$$($(1)_START).odb
	python3 eco/cones.py --frozen $$($(1)_BASE)/synth/synth.v --changed $$< --work $$($(1)_DIR)/cones --prove-end-points $(CONES_OPTIONS_$(1)) \
		--layout $$($(1)_BASE)/$$($(1)_BASE_STAGE).v --def $$($(1)_BASE)/$$($(1)_BASE_STAGE).def \
		--liberty $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --lef $(ECO_LEFS) \
		--prefix $(1) --tcl $$($(1)_DIR)/edit.tcl --report $$($(1)_DIR)/reports/cones.rpt
	ECO_LEFS="$$(call eco_lefs,$$($(1)_BASE))" python3 flow/eco_route.py blocked --def $$($(1)_BASE)/$$($(1)_BASE_STAGE).def \
		--out $$($(1)_DIR)/reports/blocked.rpt
	rm -f $$($(1)_DIR)/reports/crowded_*.rpt; blocked=$$($(1)_DIR)/reports/blocked.rpt; \
	for round in $$$$(seq $(ECO_BIND_ROUNDS)); do \
		ECO_BLOCKED="$$$$blocked" ECO_PREFIX=$(1) ECO_EDIT=$$($(1)_DIR)/edit.tcl ECO_FROM=$$($(1)_START) ECO_TO=7_1_eco_bind \
			$$(call layout_in,$$($(1)_DIR),flow/eco_edit.tcl,$$($(1)_DIR)/7_1_eco_edit.log); \
		if $$(call eco_route,$$($(1)_DIR),$$($(1)_BASE)/$$($(1)_BASE_STAGE).def,7_1_eco_bind,7_1_eco_edit); then \
			echo "$(1): bound and routed in round $$$$round"; exit 0; fi; \
		ECO_LEFS="$$(call eco_lefs,$$($(1)_DIR))" python3 flow/eco_route.py crowded --reach $(ECO_CROWDED_REACH) --def $$($(1)_DIR)/7_1_eco_bind.def \
			--drc $$($(1)_DIR)/reports/7_1_eco_edit_route_drc.rpt --out $$($(1)_DIR)/reports/crowded_$$$$round.rpt || exit 1; \
		blocked="$$$$blocked $$($(1)_DIR)/reports/crowded_$$$$round.rpt"; \
	done; echo "$(1): route failed in each of $(ECO_BIND_ROUNDS) binding rounds"; exit 1

$$($(1)_DIR)/7_2_eco_repair.odb: $$($(1)_DIR)/7_1_eco_edit.odb $(ECO_STAGES)
	$$(call eco_repair_rounds,$(1),$(FUNC_SDC),7_1_eco_edit,7_2_eco_bind,7_2_eco_repair)

$$($(1)_DIR)/7_3_eco_shift.odb: $$($(1)_DIR)/7_2_eco_repair.odb
	$$(call eco_repair_rounds,$(1),$(SHIFT_SDC),7_2_eco_repair,7_3_eco_bind,7_3_eco_shift)
endef

define eco_rules
$(1)_DIR := build/$(DESIGN)_$(1)
$(1)_BASE := $(call eco_setting,ECO_BASE,$(1))
$(1)_BASE_STAGE := $(call eco_setting,ECO_BASE_STAGE,$(1))
$(1)_START := $(call eco_setting,ECO_START,$(1))
$(1)_PATCHES := $(call eco_setting,ECO_PATCHES,$(1))
$(1)_START_GDS := $$($(1)_BASE)/final/$(DESIGN).gds

$$($(1)_DIR)/src/design.json: $$($(1)_PATCHES) $(RTL) $(wildcard tb/* tests/* tests/cases/* model/* doc/*) eco/design_json.py
	rm -rf $$($(1)_DIR)/src
	mkdir -p $$($(1)_DIR)/src
	cp -r $(ECO_SOURCES) $$($(1)_DIR)/src/
	for patch in $$($(1)_PATCHES); do patch -s -d $$($(1)_DIR)/src -p1 < $$$$patch || exit 1; done
	cd $$($(1)_DIR)/src && python3 model/gen_cases.py --out tests/cases > /dev/null
	python3 eco/design_json.py $$($(1)_DIR)/src/design.json $$($(1)_DIR)/src $$($(1)_DIR)/design.json

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/src/design.json tools/synth.tcl
	mkdir -p $$(@D)
	$$(call synthesize_copy,$$($(1)_DIR)/src,$$(@D))

# Clock buffers whose sinks the ECO's routing took over the slew target
# at the typical corner are sized up (flow/eco_clock_slew.tcl). With none,
# the stage passes the layout on unchanged.
$$($(1)_DIR)/7_3_eco_clock.odb: $$($(1)_DIR)/7_3_eco_shift.odb flow/eco_clock_slew.tcl
	mkdir -p $$($(1)_DIR)/reports
	CLOCK_SLEW_STEP=measure CLOCK_SLEW_LIST=$$($(1)_DIR)/reports/clock_slew.txt ECO_FROM=7_3_eco_shift \
		$$(call layout_in,$$($(1)_DIR),flow/eco_clock_slew.tcl,$$($(1)_DIR)/7_3_eco_clock_measure.log)
	@grep -h "clock sink slew" $$($(1)_DIR)/7_3_eco_clock_measure.log
	if [ -s $$($(1)_DIR)/reports/clock_slew.txt ]; then \
		CLOCK_SLEW_STEP=apply CLOCK_SLEW_LIST=$$($(1)_DIR)/reports/clock_slew.txt ECO_FROM=7_3_eco_shift ECO_TO=7_3_eco_clock \
			$$(call layout_in,$$($(1)_DIR),flow/eco_clock_slew.tcl,$$($(1)_DIR)/7_3_eco_clock.log); \
	else \
		cp $$($(1)_DIR)/7_3_eco_shift.odb $$@ && cp $$($(1)_DIR)/7_3_eco_shift.def $$($(1)_DIR)/7_3_eco_clock.def; \
	fi

$$($(1)_DIR)/7_4_eco_final.odb: $$($(1)_DIR)/7_3_eco_clock.odb
	ECO_FROM=7_3_eco_clock ECO_TO=7_4_eco_final \
		$$(call layout_in,$$($(1)_DIR),flow/eco_final.tcl,$$($(1)_DIR)/7_4_eco_final.log)

$$($(1)_DIR)/final/$(DESIGN).gds: $$($(1)_DIR)/7_4_eco_final.odb flow/stream_gds.py
	mkdir -p $$(@D)
	cp $$($(1)_DIR)/7_4_eco_final.def $$($(1)_DIR)/final/$(DESIGN).def
	klayout -zz -r flow/stream_gds.py -rd design=$(DESIGN) -rd def_file=$$($(1)_DIR)/final/$(DESIGN).def \
		-rd lyt=$(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt -rd tech=$$($(1)_DIR)/kit/$(DESIGN).lyt \
		-rd lefs="$(subst $(BUILD_DIR)/kit,$$($(1)_DIR)/kit,$(STREAM_LEFS))" -rd gds="$(STREAM_GDS)" \
		-rd out=$$@.partial > $$($(1)_DIR)/stream_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/stream_gds.log; exit 1; }
	mv $$@.partial $$@

.PHONY: $(1) $(1)-checks $(1)-views $(1)-signoff
$(1): $$($(1)_DIR)/final/$(DESIGN).gds

# own checks of the ECO's netlist and layout: equivalence with the patched
# RTL, a shift through the chains, the four-state reset run of the patched
# RTL and the routed netlist, the floorplan and the clock trees
$(1)-checks: $(1) $$($(1)_START_GDS)
	@mkdir -p $$($(1)_DIR)/checks/equiv $$($(1)_DIR)/checks/scan
	@NETLIST_DB=$$($(1)_DIR)/7_4_eco_final.odb NETLIST_OUT=$$($(1)_DIR)/checks/eco.v \
		$$(call layout_in,$$($(1)_DIR),scripts/write_netlist.tcl,$$($(1)_DIR)/checks/write_netlist.log)
	@status=0; \
	( cd $$($(1)_DIR)/src && EQUIV_GATES_AS_ENABLES=1 $(CURDIR)/tools/equiv.sh $(CURDIR)/$$($(1)_DIR)/checks/eco.v $(CURDIR)/$$($(1)_DIR)/checks/equiv ) || status=1; \
	$$(call scan_check,$$($(1)_DIR)/checks/eco.v,$$($(1)_DIR)/7_1_eco_edit.log,$$($(1)_DIR)/checks/scan) || status=1; \
	mkdir -p $$($(1)_DIR)/checks/xcheck_rtl $$($(1)_DIR)/checks/xcheck_netlist; \
	$$(call xcheck,$$($(1)_DIR)/checks/xcheck_rtl,$$(addprefix $$($(1)_DIR)/src/rtl/,$$(notdir $$(XCHECK_RTL)))) || status=1; \
	$$(call xcheck,$$($(1)_DIR)/checks/xcheck_netlist,$$($(1)_DIR)/checks/eco.v) || status=1; \
	python3 scripts/check_floorplan.py --def $$($(1)_DIR)/7_4_eco_final.def --settings flow/settings.tcl || status=1; \
	( $$(call clock_check,$$($(1)_DIR),7_4_eco_final) ) || status=1; \
	$$(call compare_masks,$$($(1)_START_GDS),$$($(1)_DIR)/final/$(DESIGN).gds,$$($(1)_DIR)/checks/compare_masks.rpt,$$(call eco_setting,ECO_MASKS,$(1)),$$(if $$(filter cells,$$(call eco_setting,ECO_METHOD,$(1))),change,keep)) || status=1; \
	python3 scripts/spare_report.py --base $(FINAL_DIR)/$(DESIGN).def --lef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef --revision $(1)=$$($(1)_DIR)/final/$(DESIGN).def \
		$$(if $$(filter $(1),$(SPARE_RESERVE_AFTER)),--reserve-after $(1)) --out $$($(1)_DIR)/checks/spares.rpt || status=1; \
	if [ $$$$status -eq 0 ]; then echo "$(1) checks: PASS"; else echo "$(1) checks: FAIL"; exit 1; fi

# hand-off views of the ECO, with its register map
$(1)-views: $(1)
	$$(call write_views,$$($(1)_DIR),7_4_eco_final,$$($(1)_DIR)/final/$(DESIGN).gds,$$($(1)_DIR)/src/doc/interface.rst)
	@ls $$($(1)_DIR)/views

# the own checks and the sign-off run; both run, and either failing fails
$(1)-signoff: $(1)
	@status=0; \
	$(MAKE) $(1)-checks || status=1; \
	signoff run signoff/$(DESIGN)_$(1).toml $(SIGNOFF_ARGS) || status=1; \
	exit $$$$status
endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name))))
$(foreach name,$(ECO_NAMES),$(eval $(call eco_stages_$(call eco_setting,ECO_METHOD,$(name)),$(name))))

# Full-width workload run (run r13), outside make ci and make signoff: the
# workload case's frames at 128 tiles a row, on the RTL at READ_LATENCY.
# Each latency runs in its own folder, so two may run side by side once the
# case is written.
WORKLOAD_FULL_TILES ?= 128x4
READ_LATENCY ?= 48
WORKLOAD_FULL_CASE := build/workload_full/$(WORKLOAD_FULL_TILES)

.PHONY: workload-full
$(WORKLOAD_FULL_CASE)/tests/cases/workload_vectors.txt: model/gen_cases.py model/tnr_model.py
	python3 model/gen_cases.py --out $(@D) --workload $(WORKLOAD_FULL_TILES)

workload-full: $(WORKLOAD_FULL_CASE)/tests/cases/workload_vectors.txt
	@$(call workload,$(WORKLOAD_FULL_CASE),$(WORKLOAD_FULL_CASE)/latency_$(READ_LATENCY),$(READ_LATENCY))

# Hand-off of every revision
# The views of the frozen design and of each ECO, each read back as the chip
# reads them, the clock trees measured again, and the list of view files.
HANDOFF_DIR := build/handoff
HANDOFF_RUN ?= r15
HANDOFF_REVISIONS := $(BUILD_DIR):6_final $(foreach name,$(ECO_NAMES),$($(name)_DIR):7_4_eco_final)
revision_dir = $(firstword $(subst :, ,$(1)))
revision_stage = $(lastword $(subst :, ,$(1)))

# $(call read_views,VIEW_DIR,OUT_DIR)
read_views = rm -rf $(2); mkdir -p $(2); \
	$(foreach step,abstract supplies,VIEW_DIR=$(1) READ_STEP=$(step) READ_OUT=$(2) \
		$(call layout_in,$(2),scripts/read_views.tcl,$(2)/read_$(step).log);) \
	$(foreach mode,func shift,VIEW_DIR=$(1) READ_STEP=netlist READ_MODE=$(mode) READ_OUT=$(2) \
		$(call layout_in,$(2),scripts/read_views.tcl,$(2)/read_netlist_$(mode).log);) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,func shift,VIEW_DIR=$(1) READ_STEP=model READ_CORNER=$(corner) \
		READ_MODE=$(mode) READ_OUT=$(2) $(call layout_in,$(2),scripts/read_views.tcl,$(2)/read_$(corner)_$(mode).log);)) \
	cat $(2)/read_views.txt

# $(call check_gds,GDS,DEF,LOG): the GDS read back in KLayout against its DEF
check_gds = klayout -zz -r scripts/check_gds.py -rd design=$(DESIGN) -rd gds=$(1) -rd def_file=$(2) \
	-rd lyt=$(FLOW_HOME)/platforms/$(PLATFORM)/$(PLATFORM).lyt \
	-rd tech_lef=$(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef > $(3) 2>&1 \
	&& grep -h '^check_gds:' $(3) || { grep -h '^check_gds:' $(3) || tail -5 $(3); false; }

# $(call check_lef_pins,LEF,LOG,REF_LEF): the abstract's signal pins against
# the pin file and, with a reference abstract, every pin against it
check_lef_pins = python3 scripts/check_lef_pins.py $(1) flow/pin_places.txt $(if $(3),--ref $(3)) --log $(2)

# LEF_REF_DIR: a build folder of an earlier release, whose revisions' views
# the abstracts are compared with, e.g. release 1.1's
LEF_REF_DIR ?=
lef_ref = $(if $(LEF_REF_DIR),$(LEF_REF_DIR)/$(notdir $(call revision_dir,$(1)))/views/$(DESIGN).lef)

# The pins of every revision's abstract as they stand in its views folder;
# a revision without views fails.
.PHONY: check-lef-pins
check-lef-pins: scripts/check_lef_pins.py flow/pin_places.txt
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),mkdir -p $(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision))); \
		$(call check_lef_pins,$(call revision_dir,$(revision))/views/$(DESIGN).lef,$(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision)))/check_lef_pins.log,$(call lef_ref,$(revision))) || status=1;) \
	exit $$status

# The frozen level's GDS alone, which is built here only when missing.
.PHONY: check-gds
check-gds: $(call if_missing,$(FINAL_DIR)/$(DESIGN).gds) scripts/check_gds.py
	@$(call check_gds,$(FINAL_DIR)/$(DESIGN).gds,$(FINAL_DIR)/$(DESIGN).def,$(BUILD_DIR)/check_gds.log)

.PHONY: handoff
handoff: views $(addsuffix -views,$(ECO_NAMES)) scripts/read_views.tcl scripts/release_files.py scripts/check_gds.py \
		scripts/check_lef_pins.py
	@$(foreach revision,$(HANDOFF_REVISIONS),echo "read-back of $(call revision_dir,$(revision))/views"; \
		$(call read_views,$(call revision_dir,$(revision))/views,$(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision))));)
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),echo "GDS read-back of $(call revision_dir,$(revision))/views"; \
		mkdir -p $(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision))); \
		( $(call check_gds,$(call revision_dir,$(revision))/views/$(DESIGN).gds,$(call revision_dir,$(revision))/final/$(DESIGN).def,$(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision)))/check_gds.log) ) || status=1;) \
	exit $$status
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),echo "LEF pins of $(call revision_dir,$(revision))/views"; \
		$(call check_lef_pins,$(call revision_dir,$(revision))/views/$(DESIGN).lef,$(HANDOFF_DIR)/$(notdir $(call revision_dir,$(revision)))/check_lef_pins.log,$(call lef_ref,$(revision))) || status=1;) \
	exit $$status
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),echo "clock trees of $(call revision_dir,$(revision))"; \
		( $(call clock_check,$(call revision_dir,$(revision)),$(call revision_stage,$(revision))) ) || status=1;) \
	python3 scripts/release_files.py --run $(HANDOFF_RUN) --readback $(HANDOFF_DIR) --out $(HANDOFF_DIR)/release_files.rst \
		$(foreach revision,$(HANDOFF_REVISIONS),$(notdir $(call revision_dir,$(revision)))=$(call revision_dir,$(revision))) || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: the views are listed, but a clock tree misses its target"; fi; \
	exit $$status

# Load-enable activity of the register groups on the workload, and power
# by part and unit from a sign-off run's power check
ACTIVITY_DIR ?= build/activity
POWER_SIGNOFF_DIR ?= build/signoff/$(DESIGN)
.PHONY: measure-activity report-power

measure-activity: scripts/enable_activity.py tools/activity.sh $(RTL)
	python3 scripts/enable_activity.py prepare --out $(ACTIVITY_DIR)
	tools/activity.sh $(ACTIVITY_DIR)
	python3 scripts/enable_activity.py report --out $(ACTIVITY_DIR)

report-power: scripts/power_report.py
	python3 scripts/power_report.py $(POWER_SIGNOFF_DIR) --label $(notdir $(POWER_SIGNOFF_DIR))

# Cells by kind and clock trees of the routed design (run r14)
# report-cells traces every cell of the final DEF to synthesis or to the
# layout step that made it, with the stage logs' own counts beside, and
# counts registers by unit. report-clocks writes the account of each clock
# tree at both corners and the layers of the clock nets. Both only read the
# layout, which is built here only when missing.
SIZE_DIR ?= build/size_report
.PHONY: report-cells report-clocks

report-cells: $(call if_missing,$(BUILD_DIR)/6_final.odb) tools/cell_kinds.py
	@mkdir -p $(SIZE_DIR)
	python3 tools/cell_kinds.py --build $(BUILD_DIR) --out $(SIZE_DIR)/cell_kinds.rpt

report-clocks: $(call if_missing,$(BUILD_DIR)/6_final.odb) scripts/clock_account.tcl scripts/clock_wires.py
	@mkdir -p $(SIZE_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		account=$(SIZE_DIR)/clock_account_$$corner.rpt; rm -f $$account; \
		( CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_ACCOUNT=$$account \
			$(call layout_in,$(BUILD_DIR),scripts/clock_account.tcl,$(SIZE_DIR)/clock_account_$$corner.log) ) || status=1; \
		cat $$account 2>/dev/null || { echo "clock account: no report at $$corner"; status=1; }; \
	done; \
	{ python3 scripts/clock_wires.py $(BUILD_DIR)/6_final.def > $(SIZE_DIR)/clock_wires.rpt && cat $(SIZE_DIR)/clock_wires.rpt; } || status=1; \
	exit $$status
