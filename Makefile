include tools/tools.mk
include models/model.mk
.DEFAULT_GOAL := all

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
LEVELS := slice ingress xbar
# Levels of the narrowed revision, built by eco/narrow.mk.
NARROW_LEVELS := ingress_narrow xbar_narrow
MODES := func shift

# The top keeps its partitions' RTL in its list, for simulation, and synthesizes them as black boxes.
RTL_PACKAGES = $(wildcard $(RTL_DIR)/common/*_pkg.sv)
RTL_COMMON = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
RTL_slice = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
RTL_ingress = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/ingress/*.sv))
RTL_xbar = $(RTL_slice) $(sort $(wildcard $(RTL_DIR)/ingress/*.sv) $(wildcard $(RTL_DIR)/top/*.sv))
FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl))
# Procedures that one level's scripts alone source.
LEVEL_TCL_xbar := flow/xbar/clock_feeds.tcl

TOP_slice := xbar_slice
TOP_ingress := xbar_ingress
TOP_xbar := xbar
BLACKBOXES_xbar := xbar_slice xbar_ingress
VIEW_CORNERS := slow typical fast
views_of = $(BUILD)/$(1)/views/$(TOP_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(TOP_$(1))_$(corner).lib)
ABSTRACTS_xbar = $(foreach level,slice ingress,$(call views_of,$(level)))
GDS_xbar = $(BUILD)/slice/final.gds $(BUILD)/ingress/final.gds

sdc_of = $(CONSTRAINTS_DIR)/$(1).sdc

.PHONY: all synth place check-floorplan check-floorplan-bad check-floorplan-bad-xbar FORCE
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;
scan-%: $(BUILD)/%/scan.odb ;
clock-%: $(BUILD)/%/clock.odb ;
route-%: $(BUILD)/%/route.odb ;
gds-%: $(BUILD)/%/final.gds ;

# CONTENT STAMPS
# A stamp holds a hash over the content of a stage's inputs and its settings, and is rewritten
# only when that changes. Stages depend on stamps, never on the dates of checked-out files.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/%/synth.stamp: FORCE
	$(call refresh_stamp,$(RTL_$*) $(call sdc_of,$*) tools/synth.tcl tools/tools.mk flow/common/kit.tcl,$(SYNTH_VERSION) $(TOP_$*) $(BLACKBOXES_$*))

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	$(call refresh_stamp,$< $(call sdc_of,$*) $(ABSTRACTS_$*) $(FLOW_COMMON) $(LEVEL_TCL_$*) $(addprefix flow/$*/,setup.tcl floorplan.tcl pdn.tcl) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call refresh_stamp,$< $(call sdc_of,$*) $(ABSTRACTS_$*) $(FLOW_COMMON) $(LEVEL_TCL_$*) $(addprefix flow/$*/,setup.tcl place.tcl) tools/tools.mk,$(PNR_VERSION))

# Stages after placement: each reads the one before it.
stage_inputs = $(call sdc_of,$(1)) $(ABSTRACTS_$(1)) $(FLOW_COMMON) $(LEVEL_TCL_$(1)) $(addprefix flow/$(1)/,setup.tcl $(addsuffix .tcl,$(2))) tools/tools.mk $(PNR_HOOKS)

# Scripts of the routing stage, each in a session of its own. Every level repairs hold in a
# session of the fast corner alone, and then runs the routed ECO (flow/common/eco.tcl). The top
# then upsizes the small buffers on the paths that sign-off's timer reads short of setup, and last
# pads the hold ends that it reads short, each with a script of OpenROAD's that its stamp takes in
# too: the hold ECO after the others, whose routing moves the wires beside the partition clock
# feeds (runs/21).
ROUTE_STEPS := route hold
ROUTE_LAST_STEPS_xbar := setup_eco hold_eco
ROUTE_TCL_xbar := flow/xbar/setup_check.tcl flow/xbar/hold_check.tcl
route_steps = $(ROUTE_STEPS) $(ROUTE_LAST_STEPS_$(1))

$(BUILD)/%/scan.stamp: $(BUILD)/%/place.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,scan),$(PNR_VERSION))

$(BUILD)/%/clock.stamp: $(BUILD)/%/scan.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,clock),$(PNR_VERSION))

$(BUILD)/%/route.stamp: $(BUILD)/%/clock.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,$(call route_steps,$*)) $(ROUTE_TCL_$*),$(PNR_VERSION))

$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb flow/common/gds.py FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) $(ABSTRACTS_$*) $(FLOW_COMMON) $(LEVEL_TCL_$*) flow/$*/setup.tcl tools/tools.mk $(PNR_HOOKS),$(PNR_VERSION) $(KLAYOUT_VERSION))

$(BUILD)/xbar/floorplan.stamp $(BUILD)/xbar/place.stamp: $(ABSTRACTS_xbar)
$(BUILD)/xbar/scan.stamp $(BUILD)/xbar/clock.stamp $(BUILD)/xbar/route.stamp: $(ABSTRACTS_xbar)
$(BUILD)/xbar/scan.stamp: $(BUILD)/slice/scan_chains.txt $(BUILD)/ingress/scan_chains.txt
$(BUILD)/xbar/final.stamp: $(GDS_xbar)

# SYNTHESIS
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	SYNTH_TOP=$(TOP_$*) SYNTH_RTL="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_SDC=$(call sdc_of,$*) SYNTH_OUT_DIR=$(@D) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/$*/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

run_stage = BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/$*/$(1).tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }

# Setup and hold of a stage in each mode at the slow and fast corners, and clock slew at typical.
stage_timing = for mode in $(MODES); do \
	  LEVEL=$* TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNERS="slow fast" BUILD_DIR=$(@D) \
	    SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/stage_timing.tcl > $(@D)/$(1).$$mode.log 2>&1 \
	    || { tail -20 $(@D)/$(1).$$mode.log; exit 1; }; \
	done; \
	LEVEL=$* TIMING_STAGE=$(1) TIMING_MODE=func TIMING_CORNERS=typical BUILD_DIR=$(@D) \
	  SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/stage_timing.tcl > $(@D)/$(1).typical.log 2>&1 \
	  || { tail -20 $(@D)/$(1).typical.log; exit 1; }; \
	cat $(@D)/$(1).figures

# GLOBAL PLACEMENT
$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/$*/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	for mode in $(MODES); do \
	  LEVEL=$* TIMING_MODE=$$mode BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) \
	    $(PNR_RUN) flow/common/mode_timing.tcl > $(@D)/place.$$mode.log 2>&1 \
	    || { tail -20 $(@D)/place.$$mode.log; exit 1; }; \
	done
	cat $(@D)/place.figures

# SCAN CHAINS
$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call run_stage,scan)

# CLOCK TREE
$(BUILD)/%/clock.odb: $(BUILD)/%/clock.stamp
	$(call run_stage,clock)
	$(call stage_timing,clock)

# ROUTING
# The routed ECO, the same stage at every level, follows the level's own steps; the top's hold
# ECO comes after it.
$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(foreach step,$(ROUTE_STEPS),$(call run_stage,$(step));)
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(foreach step,$(ROUTE_LAST_STEPS_$*),$(call run_stage,$(step));)
	$(call stage_timing,route)

# FINAL DATABASE AND GDS
# The memories ship no layout, so their cells are left empty in the GDS.
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach name,fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.stamp
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
	klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(ABSTRACTS_$*)))" \
	  -rd gds_files="$(CELL_GDS)" -rd block_gds_files="$(abspath $(GDS_$*))" -rd allow_empty='fake.*' -rd design=$(TOP_$*) \
	  -rd def_file=$(abspath $(@D)/final.def) -rd out_file=$(abspath $@).tmp \
	  -r flow/common/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD)/%/scan_chains.txt: $(BUILD)/%/scan.odb ;

# PARTITION VIEWS
# The top's abstract, and a Liberty for each corner, each written in a session of its own.
.PHONY: views-slice views-ingress
views-slice: $(call views_of,slice)
views-ingress: $(call views_of,ingress)
define partition_views
$(call views_of,$(1)) &: $(BUILD)/$(1)/final.gds flow/common/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_of,$(1)) \
	    $(PNR_RUN) flow/common/views.tcl > $(BUILD)/$(1)/views.$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views.$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,slice ingress,$(eval $(call partition_views,$(level))))

# Views of the placed partitions, with the placement's wire estimate, for the top's early run in CI.
placed_views_of = $(BUILD)/$(1)/views-place/$(TOP_$(1)).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views-place/$(TOP_$(1))_$(corner).lib)
define placed_partition_views
$(call placed_views_of,$(1)) &: $(BUILD)/$(1)/place.odb flow/common/views.tcl
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner VIEW_STAGE=place BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(call sdc_of,$(1)) \
	    $(PNR_RUN) flow/common/views.tcl > $(BUILD)/$(1)/views-place.$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/views-place.$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,slice ingress,$(eval $(call placed_partition_views,$(level))))

# HAND-OFF VIEWS
# What the receiver of a level takes, in build/views/NAME: the GDS, the abstract and a Liberty
# for each corner, the netlist and its parasitics, the constraints of each mode as the timer
# writes them once read, and the pin table. A level joins with $(call handoff_views,NAME). A
# level of the narrowed revision names the base level whose scripts built it, its folder and
# its partitions' views.
.PHONY: views
HANDOFF_DIR := $(BUILD)/views
handoff_build = $(or $(HANDOFF_BUILD_$(1)),$(BUILD)/$(1))
handoff_level = $(or $(HANDOFF_LEVEL_$(1)),$(1))
handoff_abstracts = $(if $(HANDOFF_LEVEL_$(1)),$(HANDOFF_ABSTRACTS_$(1)),$(ABSTRACTS_$(1)))
handoff_top = $(TOP_$(call handoff_level,$(1)))
handoff_sdc = $(or $(HANDOFF_SDC_$(1)),$(call sdc_of,$(call handoff_level,$(1))))
handoff_views_of = $(call handoff_build,$(1))/views/$(call handoff_top,$(1)).lef \
	$(foreach corner,$(VIEW_CORNERS),$(call handoff_build,$(1))/views/$(call handoff_top,$(1))_$(corner).lib)
handoff_of = $(addprefix $(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1)),.gds .lef .v _pins.csv \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(MODES),_$(mode).sdc))
handoff_log = $(HANDOFF_DIR)/$(1)/logs/$(2).log
handoff_run = mkdir -p $(HANDOFF_DIR)/$(1)/logs; \
	LEVEL=$(call handoff_level,$(1)) BUILD_DIR=$(call handoff_build,$(1)) SDC_FILE=$(call handoff_sdc,$(1)) \
	  $(2) $(PNR_RUN) $(3) > $(call handoff_log,$(1),$(4)) 2>&1 || { tail -20 $(call handoff_log,$(1),$(4)); exit 1; }

# A top has no views in the flow. The partitions' script writes them, with the partitions'
# own views read at the same corner.
define top_views
$(call handoff_views_of,$(1)) &: $(call handoff_build,$(1))/final.gds $(call handoff_abstracts,$(1)) flow/common/views.tcl \
	  scripts/top_views.tcl scripts/open_chip_tracks.py
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(call handoff_level,$(1)) VIEW_CORNER=$$$$corner BUILD_DIR=$(call handoff_build,$(1)) \
	    SDC_FILE=$(call handoff_sdc,$(1)) $(PNR_RUN) scripts/top_views.tcl \
	    > $(call handoff_build,$(1))/views.$$$$corner.log 2>&1 \
	    || { tail -20 $(call handoff_build,$(1))/views.$$$$corner.log; exit 1; }; \
	done
endef

# The netlist is written in the session of the extraction, so that its net names match the SPEF.
# ASAP7's extraction rules hold one model, which sign-off also takes at every corner, so each
# corner's SPEF is a copy of the one extraction.
define handoff_rules
views: $(call handoff_of,$(1))

$(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1)).gds: $(call handoff_build,$(1))/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(filter %.lef %.lib,$(call handoff_of,$(1))): $(HANDOFF_DIR)/$(1)/%: $(call handoff_build,$(1))/views/%
	mkdir -p $$(@D)
	cp $$< $$@

$(filter %.v %.spef,$(call handoff_of,$(1))) &: $(call handoff_build,$(1))/final.gds $(call handoff_abstracts,$(1)) \
	  scripts/write_spef.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	CHECK_LEVEL=$(1) CHECK_DESIGN=$(call handoff_build,$(1))/final.odb NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1)).v \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1))_$(firstword $(VIEW_CORNERS)).spef \
	  $(PNR_RUN) scripts/write_spef.tcl > $(call handoff_log,$(1),netlist) 2>&1 \
	  || { tail -20 $(call handoff_log,$(1),netlist); exit 1; }
	$(foreach corner,$(wordlist 2,$(words $(VIEW_CORNERS)),$(VIEW_CORNERS)),cp \
	  $(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1))_$(firstword $(VIEW_CORNERS)).spef \
	  $(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1))_$(corner).spef;)

$(filter %.sdc,$(call handoff_of,$(1))): $(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1))_%.sdc: \
	  $(call handoff_build,$(1))/final.gds $(call handoff_sdc,$(1)) $(call handoff_abstracts,$(1)) \
	  scripts/mode_sdc.tcl
	$$(call handoff_run,$(1),VIEW_MODE=$$* SDC_OUT=$$@,scripts/mode_sdc.tcl,$$*)

$(HANDOFF_DIR)/$(1)/$(call handoff_top,$(1))_pins.csv: $(call handoff_build,$(1))/final.gds $(call handoff_abstracts,$(1)) \
	  scripts/pin_table.tcl
	$$(call handoff_run,$(1),PIN_TABLE=$$@,scripts/pin_table.tcl,pins)
endef
handoff_views = $(eval $(call handoff_rules,$(1)))$(if $(call handoff_abstracts,$(1)),$(eval $(call top_views,$(1))))

$(call handoff_views,slice)
$(call handoff_views,ingress)
$(call handoff_views,xbar)

# FLOORPLAN CHECK
check-floorplan-%: $(BUILD)/%/place.odb
	CHECK_LEVEL=$* CHECK_DESIGN=$< $(PNR_RUN) scripts/check_floorplan.tcl

# The faults of the case are planted in a copy of the placed slice, and each must be reported.
FAULT_CASE := tests/cases/slice_floorplan_faults.tcl
check-floorplan-bad: $(BUILD)/slice/place.odb
	mkdir -p $(BUILD)/flow-scratch/faults
	FAULTS_IN=$< FAULTS_OUT=$(BUILD)/flow-scratch/faults/place.odb $(PNR_RUN) $(FAULT_CASE)
	! CHECK_LEVEL=slice CHECK_DESIGN=$(BUILD)/flow-scratch/faults/place.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/flow-scratch/faults/check.log
	grep -H "^# expect:" $(FAULT_CASE) | sed 's/.*# expect: //' | while read -r expected; do \
	  grep -F -- "$$expected" $(BUILD)/flow-scratch/faults/check.log || { echo "not reported: $$expected"; exit 1; }; \
	done

# A strap on a chip track and one half a track from another are planted in a copy of the
# placed top, and each must be reported.
CHIP_TRACK_CASE := tests/cases/xbar_chip_track_faults.tcl
check-floorplan-bad-xbar: $(BUILD)/xbar/place.odb
	mkdir -p $(BUILD)/flow-scratch/faults
	FAULTS_IN=$< FAULTS_OUT=$(BUILD)/flow-scratch/faults/xbar_place.odb $(PNR_RUN) $(CHIP_TRACK_CASE)
	! CHECK_LEVEL=xbar CHECK_DESIGN=$(BUILD)/flow-scratch/faults/xbar_place.odb \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/flow-scratch/faults/xbar_check.log
	grep -H "^# expect:" $(CHIP_TRACK_CASE) | sed 's/.*# expect: //' | while read -r expected; do \
	  grep -F -- "$$expected" $(BUILD)/flow-scratch/faults/xbar_check.log || { echo "not reported: $$expected"; exit 1; }; \
	done

# TOP POWER
# Static drop of the top's mesh with the partitions at their sign-off power, in OpenROAD's
# analysis as sign-off runs it, on the placed DEF.
.PHONY: ir-xbar pictures
ir-xbar: $(BUILD)/xbar/place.odb
	BUILD_DIR=$(BUILD)/xbar SDC_FILE=$(call sdc_of,xbar) openroad -exit -no_splash -threads $(THREADS) \
	  flow/xbar/ir.tcl > $(BUILD)/xbar/ir.log 2>&1 || { tail -20 $(BUILD)/xbar/ir.log; exit 1; }
	cat $(BUILD)/xbar/ir.rpt

# HOLD CELLS BY PATH KIND
.PHONY: hold-groups
hold-groups: $(addprefix hold-groups-,$(LEVELS))
hold-groups-%: $(BUILD)/%/route.odb
	LEVEL=$* BUILD_DIR=$(BUILD)/$* SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) scripts/hold_groups.tcl > $(BUILD)/$*/hold_groups.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/hold_groups.log; exit 1; }
	cat $(BUILD)/$*/hold_groups.rpt

# PICTURES
# Standard cells vanish below a pixel, so the picture is drawn four times as wide and scaled down.
PICTURE_WIDTH := 800
pictures: $(foreach level,$(LEVELS),$(BUILD)/pictures/$(level).png)

$(BUILD)/pictures/%.png: $(BUILD)/%/place.odb flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/place.def PICTURE_LEFS="$(filter %.lef,$(ABSTRACTS_$*))" \
	  PICTURE_WIDTH=$$(( 4 * $(PICTURE_WIDTH) )) PICTURE_FILE=$(@D)/$*.large.png \
	  openroad -exit -no_splash flow/common/picture.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	convert $(@D)/$*.large.png -resize $(PICTURE_WIDTH)x -colors 64 $@
	rm $(@D)/$*.large.png
	@ls -l $@

# SIGN-OFF
# Every level of both revisions to GDS, the partitions' views first, then the sign-off of each
# level one at a time and the own checks. The narrowed ingress partition signs off before the
# narrowed top, whose levels check reads its run. Every step runs, and the target fails if any
# of them did. SIGNOFF_FLAGS passes flags to every run (--record writes the figures to
# runs/signoff.csv, --release applies the release bars).
SIGNOFF_FLAGS :=
.PHONY: signoff
signoff: gds-slice gds-ingress views-slice views-ingress gds-xbar gds-ingress_narrow views-ingress_narrow gds-xbar_narrow
	status=0; \
	for level in $(LEVELS) $(NARROW_LEVELS); do signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) -k --no-print-directory check-reset-x check-staggered-release check-staggered-release-bad check-late-ring-release check-late-ring-release-bad check-scan check-targets check-floorplan-bad-xbar check-flat check-narrow || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci-flow ci-flow-faults ci-equiv ci-early
check_placed = CHECK_LEVEL=slice CHECK_DESIGN=$(1) CHECK_SDC=$(2) CHECK_MODE=$(3) $(PNR_RUN) scripts/check_placed.tcl

ci-flow: $(BUILD)/slice/place.odb
	for mode in $(MODES); do $(call check_placed,$<,$(call sdc_of,slice),$$mode) || exit 1; done
	$(MAKE) --no-print-directory check-floorplan-slice

# A bad input passes only if the check fails on it with every message that its case expects.
FAULT_DIR := $(BUILD)/flow-scratch/ci-faults
SDC_CASES := tests/cases/slice_unconstrained.sdc tests/cases/slice_unmatched.sdc
DESIGN_CASES := tests/cases/slice_macro_faults.tcl tests/cases/slice_supply_faults.tcl
expect_failure = ! $(2) > $(FAULT_DIR)/$$(basename $(1)).log 2>&1 || { echo "no failure on $(1)"; exit 1; }; \
	grep "\# expect:" $(1) | sed 's/.*\# expect: //' | while read -r expected; do \
	  grep -F -- "$$expected" $(FAULT_DIR)/$$(basename $(1)).log || { echo "$(1): not reported: $$expected"; exit 1; }; \
	done

ci-flow-faults: $(BUILD)/slice/place.odb
	mkdir -p $(FAULT_DIR)
	for case in $(SDC_CASES); do \
	  $(call expect_failure,$$case,$(call check_placed,$<,$$case,func)) || exit 1; \
	done
	for case in $(DESIGN_CASES); do \
	  bad=$(FAULT_DIR)/$$(basename $$case).odb; \
	  FAULTS_IN=$< FAULTS_OUT=$$bad $(PNR_RUN) $$case > /dev/null || exit 1; \
	  $(call expect_failure,$$case,$(call check_placed,$$bad,$(call sdc_of,slice),func)) || exit 1; \
	done

ci-equiv: $(BUILD)/slice/scan.odb
	EQUIV_TOP=$(TOP_slice) EQUIV_RTL="$(RTL_slice)" EQUIV_NETLIST=$(BUILD)/slice/scan.v \
	  EQUIV_STAGES=$(BUILD)/slice/stages EQUIV_DIR=$(BUILD)/slice/equiv $(EQUIV_CHECK)

# Each level's constraints against its limits on its placed layout, every mode and corner.
EARLY_DIR := $(BUILD)/signoff-early
EARLY_JOBS ?= 6
ci-early: $(addprefix ci-early-,$(LEVELS))
ci-early-slice ci-early-ingress: ci-early-%: $(BUILD)/%/place.odb FORCE
	mkdir -p $(EARLY_DIR)
	signoff run signoff/$*.toml -j $(EARLY_JOBS) --early $(BUILD)/$*/place.def --out $(EARLY_DIR)/$* > $(EARLY_DIR)/$*.log 2>&1 \
	  || { tail -30 $(EARLY_DIR)/$*.log; exit 1; }
	tail -5 $(EARLY_DIR)/$*.log

# CI does not route the partitions, so the top is judged on its synthesized netlist, with the
# placed partitions' views.
ci-early-xbar: $(BUILD)/xbar/synth.v $(call placed_views_of,slice) $(call placed_views_of,ingress) FORCE
	mkdir -p $(EARLY_DIR)
	signoff run signoff/xbar.toml -j $(EARLY_JOBS) -D partition_views=views-place --early $< --out $(EARLY_DIR)/xbar \
	  > $(EARLY_DIR)/xbar.log 2>&1 || { tail -30 $(EARLY_DIR)/xbar.log; exit 1; }
	tail -5 $(EARLY_DIR)/xbar.log

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the script ends with one summary line.
.PHONY: ci
ci:
	bash scripts/ci.sh

# OWN CHECKS
# Each bad case must make its check fail with the check's own failure line, so a case that no
# longer applies, or a run that breaks for another reason, fails the -bad target.
include tools/checks.mk
.PHONY: check-reset-x check-reset-x-bad check-staggered-release check-staggered-release-bad check-late-ring-release check-late-ring-release-bad check-scan check-scan-bad
CHECK_DIR := $(BUILD)/checks
RTL_MODELS = $(sort $(wildcard $(RTL_DIR)/models/*.sv))

# The kit ships cell models for the regular threshold flavor only, so each is copied once for
# every flavor with its cell names renamed.
KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODELS := $(foreach vt,R L SL,$(patsubst %.v,$(CHECK_DIR)/cells/%.$(vt).v,$(notdir $(KIT_MODELS))))
$(CELL_MODELS) &: $(KIT_MODELS)
	mkdir -p $(CHECK_DIR)/cells
	for model in $(KIT_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECK_DIR)/cells/$$(basename $$model .v).$$vt.v; \
	  done; \
	done
CLOCK_GATE_MODEL = $(filter %SEQ_RVT_TT_220101.R.v,$(CELL_MODELS))

# RESET FROM UNKNOWN STATE
RESET_X_DIR := $(CHECK_DIR)/reset-x
RESET_X_BENCH := tests/reset_x_tb.sv
check-reset-x: $(CELL_MODELS)
	mkdir -p $(RESET_X_DIR)
	$(call check_sim,reset_x_tb,$(CLOCK_GATE_MODEL),$(RTL_xbar) $(RTL_MODELS) $(RESET_X_BENCH)) \
	  > $(RESET_X_DIR)/run.log 2>&1 || { tail -30 $(RESET_X_DIR)/run.log; exit 1; }
	grep -E "^(known|core reset|xbar)" $(RESET_X_DIR)/run.log
	grep "RESET X CHECK PASS" $(RESET_X_DIR)/run.log

# The case takes the core reset away from the slice's synchronizer in a copy of the RTL.
RESET_X_CASE := tests/cases/reset_x_slice_core_reset.sed
RESET_X_BAD_DIR := $(CHECK_DIR)/reset-x-bad
check-reset-x-bad: $(CELL_MODELS)
	rm -rf $(RESET_X_BAD_DIR)
	mkdir -p $(RESET_X_BAD_DIR)
	cp -r $(RTL_DIR) $(RESET_X_BAD_DIR)/rtl
	sed -i -f $(RESET_X_CASE) $(RESET_X_BAD_DIR)/rtl/slice/xbar_slice.sv
	! cmp -s $(RTL_DIR)/slice/xbar_slice.sv $(RESET_X_BAD_DIR)/rtl/slice/xbar_slice.sv
	! $(call check_sim,reset_x_tb,$(CLOCK_GATE_MODEL), \
	  $(patsubst $(RTL_DIR)/%,$(RESET_X_BAD_DIR)/rtl/%,$(RTL_xbar) $(RTL_MODELS)) $(RESET_X_BENCH)) \
	  > $(RESET_X_BAD_DIR)/run.log 2>&1
	grep -E "unknown in|RESET X CHECK FAIL" $(RESET_X_BAD_DIR)/run.log

# STAGGERED CORE RELEASE
# Slice 1 leaves core reset one cycle after the other partitions, and an egress credit sent in
# the cycle before the pin egr_ready rises must not count. Sign-off's bench cannot reach into the
# design, so the late release comes from a second top that holds the slice's synchronizer clear.
STAGGERED_DIR := $(CHECK_DIR)/staggered-release
STAGGERED_BENCH := tb/xbar_ref_model.sv tb/xbar_tb.sv tests/staggered_release_hold.sv
STAGGERED_TOPS := xbar_tb staggered_release_hold
check-staggered-release: $(CELL_MODELS)
	mkdir -p $(STAGGERED_DIR)
	$(call check_sim,$(STAGGERED_TOPS),$(CLOCK_GATE_MODEL),$(RTL_xbar) $(RTL_MODELS) $(STAGGERED_BENCH),,+test=staggered_release) \
	  > $(STAGGERED_DIR)/run.log 2>&1 || { tail -30 $(STAGGERED_DIR)/run.log; exit 1; }
	grep "egr_ready rose" $(STAGGERED_DIR)/run.log
	grep -x "BENCH PASS" $(STAGGERED_DIR)/run.log

# The case takes the egr_ready gate off the slices' egress credits in a copy of the RTL. On RTL
# without the gate the sed changes nothing, so the copy is checked for the ungated line rather
# than compared with the original.
STAGGERED_CASE := tests/cases/staggered_release_ungated.sed
STAGGERED_BAD_DIR := $(CHECK_DIR)/staggered-release-bad
check-staggered-release-bad: $(CELL_MODELS)
	rm -rf $(STAGGERED_BAD_DIR)
	mkdir -p $(STAGGERED_BAD_DIR)
	cp -r $(RTL_DIR) $(STAGGERED_BAD_DIR)/rtl
	sed -i -f $(STAGGERED_CASE) $(STAGGERED_BAD_DIR)/rtl/top/xbar.sv
	grep -F "= egr_credit[SLICES*o + s];" $(STAGGERED_BAD_DIR)/rtl/top/xbar.sv
	! $(call check_sim,$(STAGGERED_TOPS),$(CLOCK_GATE_MODEL), \
	  $(patsubst $(RTL_DIR)/%,$(STAGGERED_BAD_DIR)/rtl/%,$(RTL_xbar) $(RTL_MODELS)) $(STAGGERED_BENCH),,+test=staggered_release) \
	  > $(STAGGERED_BAD_DIR)/run.log 2>&1
	! grep "did not hold egr_ready" $(STAGGERED_BAD_DIR)/run.log
	grep "started cell 1 after egr_ready rose with only 0 credits returned" $(STAGGERED_BAD_DIR)/run.log
	grep "overran its downstream of 0 slots" $(STAGGERED_BAD_DIR)/run.log
	grep "left for output 0 within" $(STAGGERED_BAD_DIR)/run.log
	grep "BENCH FAIL" $(STAGGERED_BAD_DIR)/run.log

# LATE RING RELEASE
# Slice 1 leaves a ring reset one ring edge after the other partitions, over a core reset whose
# reload waits for the ring release, so its reload ends one ring cycle later and ing_ready must
# rise at least that much later than after a plain release. The second top of the staggered
# release holds the slice's ring synchronizer clear.
LATE_RING_DIR := $(CHECK_DIR)/late-ring-release
check-late-ring-release: $(CELL_MODELS)
	mkdir -p $(LATE_RING_DIR)
	$(call check_sim,$(STAGGERED_TOPS),$(CLOCK_GATE_MODEL),$(RTL_xbar) $(RTL_MODELS) $(STAGGERED_BENCH),,+test=late_ring_release) \
	  > $(LATE_RING_DIR)/run.log 2>&1 || { tail -30 $(LATE_RING_DIR)/run.log; exit 1; }
	grep "after a plain ring release" $(LATE_RING_DIR)/run.log
	grep -x "BENCH PASS" $(LATE_RING_DIR)/run.log

# The case lets the ingress partition raise ing_ready on its own load alone, an OR for the AND
# with the slices' ready flags, in a copy of the RTL.
LATE_RING_CASE := tests/cases/ingress_ready_or.sed
LATE_RING_BAD_DIR := $(CHECK_DIR)/late-ring-release-bad
check-late-ring-release-bad: $(CELL_MODELS)
	rm -rf $(LATE_RING_BAD_DIR)
	mkdir -p $(LATE_RING_BAD_DIR)
	cp -r $(RTL_DIR) $(LATE_RING_BAD_DIR)/rtl
	sed -i -f $(LATE_RING_CASE) $(LATE_RING_BAD_DIR)/rtl/ingress/ingress_credit.sv
	! cmp -s $(RTL_DIR)/ingress/ingress_credit.sv $(LATE_RING_BAD_DIR)/rtl/ingress/ingress_credit.sv
	! $(call check_sim,$(STAGGERED_TOPS),$(CLOCK_GATE_MODEL), \
	  $(patsubst $(RTL_DIR)/%,$(LATE_RING_BAD_DIR)/rtl/%,$(RTL_xbar) $(RTL_MODELS)) $(STAGGERED_BENCH),,+test=late_ring_release) \
	  > $(LATE_RING_BAD_DIR)/run.log 2>&1
	grep "did not wait the .* core cycles of slice 1's later reload" $(LATE_RING_BAD_DIR)/run.log
	grep "BENCH FAIL" $(LATE_RING_BAD_DIR)/run.log

# SCAN SHIFT
# Each level's netlist shifts a pattern through every chain of its chain list. The top runs
# with its partitions' netlists of the same stage.
SCAN_STAGE ?= final
SCAN_BENCH := tests/scan_shift_tb.sv
scan_stage_output = $(BUILD)/$(1)/$(if $(filter final,$(SCAN_STAGE)),final.gds,scan.odb)
scan_netlists_slice = $(BUILD)/slice/$(SCAN_STAGE).v
scan_netlists_ingress = $(BUILD)/ingress/$(SCAN_STAGE).v
scan_netlists_xbar = $(BUILD)/xbar/$(SCAN_STAGE).v $(scan_netlists_slice) $(scan_netlists_ingress)
chain_plusargs = $$(awk 'NF == 3 {printf " +length%s=%s +inversions%s=%s", $$1, $$2, $$1, $$3}' $(1))
scan_sim = $(call check_sim_netlist,scan_shift_tb,$(CELL_MODELS),$(RTL_MODELS) $(2) $(SCAN_BENCH),SCAN_DUT=$(1),$(3))

check-scan: $(addprefix check-scan-,$(LEVELS))

# Every scan flop of the netlist must be on a chain of the list.
define scan_check
.PHONY: check-scan-$(1)
check-scan-$(1): $(CELL_MODELS) $(BUILD)/$(1)/scan_chains.txt $(call scan_stage_output,$(1))
	mkdir -p $(CHECK_DIR)/scan-$(1)
	flops=$$$$(awk -v top=$(TOP_$(1)) -f scripts/count_scan_flops.awk $$(scan_netlists_$(1))); \
	chained=$$$$(awk 'NF == 3 {sum += $$$$2} END {print sum + 0}' $(BUILD)/$(1)/scan_chains.txt); \
	echo "$(1): $$$$flops scan flops, $$$$chained on chains"; \
	test "$$$$flops" -eq "$$$$chained"
	$$(call scan_sim,$(TOP_$(1)),$$(scan_netlists_$(1)),$$(call chain_plusargs,$(BUILD)/$(1)/scan_chains.txt)) \
	  > $(CHECK_DIR)/scan-$(1)/run.log 2>&1 || { tail -30 $(CHECK_DIR)/scan-$(1)/run.log; exit 1; }
	grep -E "^chain|SCAN SHIFT CHECK PASS" $(CHECK_DIR)/scan-$(1)/run.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_check,$(level))))

# The case cuts the scan input of the flop halfway along chain 1 of the slice.
SCAN_CASE := tests/cases/scan_cut_link.awk
SCAN_BAD_DIR := $(CHECK_DIR)/scan-bad
check-scan-bad: $(CELL_MODELS) $(BUILD)/slice/scan_chains.txt $(call scan_stage_output,slice)
	mkdir -p $(SCAN_BAD_DIR)
	flop=$$(awk 'NF == 3 && $$1 == 1 {start = NR; half = int($$2 / 2)} start && NR == start + half {print; exit}' \
	  $(BUILD)/slice/scan_chains.txt); \
	awk -v flop="$$flop" -f $(SCAN_CASE) $(scan_netlists_slice) > $(SCAN_BAD_DIR)/xbar_slice.v
	! $(call scan_sim,xbar_slice,$(SCAN_BAD_DIR)/xbar_slice.v,$(call chain_plusargs,$(BUILD)/slice/scan_chains.txt)) \
	  > $(SCAN_BAD_DIR)/run.log 2>&1
	grep -E "^chain|SCAN SHIFT CHECK FAIL" $(SCAN_BAD_DIR)/run.log

# TARGETS ON THE FINAL LAYOUT
# Pin order and the top's channels are held by the floorplan check, which runs with this one.
.PHONY: check-targets check-targets-bad
TARGETS_DIR := $(CHECK_DIR)/targets
check-targets: $(addprefix check-targets-,$(LEVELS) $(NARROW_LEVELS)) check-floorplan

check-targets-%: $(BUILD)/%/final.gds
	mkdir -p $(TARGETS_DIR)
	CHECK_LEVEL=$* CHECK_DESIGN=$(BUILD)/$*/final.odb $(PNR_RUN) scripts/check_targets.tcl > $(TARGETS_DIR)/$*.log 2>&1 \
	  || { grep -E "^(FAIL|utilization|SLVT|pin|port|core_clk|ring_clk|target)" $(TARGETS_DIR)/$*.log; exit 1; }
	grep -E "^(utilization|SLVT|pin|port|core_clk|ring_clk|target)" $(TARGETS_DIR)/$*.log

TARGETS_CASE := tests/cases/slice_target_faults.tcl
check-targets-bad: $(BUILD)/slice/final.gds
	mkdir -p $(TARGETS_DIR)
	FAULTS_IN=$(BUILD)/slice/final.odb FAULTS_OUT=$(TARGETS_DIR)/slice_faults.odb $(PNR_RUN) $(TARGETS_CASE) \
	  > $(TARGETS_DIR)/slice_faults.log 2>&1 || { tail -20 $(TARGETS_DIR)/slice_faults.log; exit 1; }
	! CHECK_LEVEL=slice CHECK_DESIGN=$(TARGETS_DIR)/slice_faults.odb $(PNR_RUN) scripts/check_targets.tcl \
	  > $(TARGETS_DIR)/bad.log 2>&1
	grep "# expect:" $(TARGETS_CASE) | sed 's/.*# expect: //' | while read -r expected; do \
	  grep -F -- "$$expected" $(TARGETS_DIR)/bad.log || { echo "not reported: $$expected"; exit 1; }; \
	done

# FLAT TIMING
# Every level's final database is written out again as a netlist and its parasitics in one
# session, so that their net names agree, and the top is then timed flat in each mode.
.PHONY: check-flat check-flat-base check-flat-bad
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_NETLISTS = $(FLAT_DIR)/slice.v $(FLAT_DIR)/ingress.v $(FLAT_DIR)/xbar.v
FLAT_SPEFS = top $(FLAT_DIR)/xbar.spef u_ingress $(FLAT_DIR)/ingress.spef \
	$(foreach slice,0 1 2 3,u_slice$(slice) $(FLAT_DIR)/slice.spef)
# The timing is OpenSTA's, the timer that sign-off runs, one corner a session (scripts/check_flat.tcl
# says why the router's own timer is not used here).
STA_RUN = sta -no_splash -exit
FLAT_CORNERS := slow fast
flat_run = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_REPORT=$(FLAT_DIR)/$(3).rpt CHECK_NETLISTS="$(FLAT_NETLISTS)" \
	CHECK_SPEFS="$(FLAT_SPEFS)" CHECK_EXTRA_SDC="$(4)" $(STA_RUN) scripts/check_flat.tcl > $(FLAT_DIR)/$(3).log 2>&1

$(FLAT_DIR)/%.spef $(FLAT_DIR)/%.v: $(BUILD)/%/final.gds scripts/write_spef.tcl
	mkdir -p $(FLAT_DIR)
	CHECK_LEVEL=$* CHECK_DESIGN=$(BUILD)/$*/final.odb SPEF_FILE=$(FLAT_DIR)/$*.spef NETLIST_FILE=$(FLAT_DIR)/$*.v \
	  $(PNR_RUN) scripts/write_spef.tcl > $(FLAT_DIR)/$*.spef.log 2>&1 || { tail -20 $(FLAT_DIR)/$*.spef.log; exit 1; }

# Each revision's flat timing is a target of its own, so that with -k a miss in one does not
# keep the other from running.
check-flat: check-flat-base

check-flat-base: $(foreach level,$(LEVELS),$(FLAT_DIR)/$(level).spef)
	failed=0; \
	for mode in $(MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_run,$$mode,$$corner,$$mode-$$corner,) || failed=1; \
	    grep -E "^(func|shift|partition|flat|Error)" $(FLAT_DIR)/$$mode-$$corner.log; \
	  done; \
	done; \
	exit $$failed

# The case adds more setup uncertainty to the core clock than any path has slack, so setup
# must fail at the fast corner too.
FLAT_CASE := tests/cases/flat_uncertainty.sdc
check-flat-bad: $(foreach level,$(LEVELS),$(FLAT_DIR)/$(level).spef)
	! $(call flat_run,func,fast,bad,$(FLAT_CASE))
	grep -E "^func fast: setup WNS -" $(FLAT_DIR)/bad.log
	grep "flat timing in func: negative slack" $(FLAT_DIR)/bad.log

# NARROWED REVISION
include eco/narrow.mk

# ROUTED PICTURES
# The two tops as routed, one picture a revision: the cells and macros of the final database,
# without wires, supplies and fill.
ROUTED_PICTURE_LEVELS := xbar xbar_narrow
ROUTED_PICTURE_HIDE := {Nets/Signal} {Nets/Clock} {Instances/Physical/Fill cell}
.PHONY: pictures-routed
pictures-routed: $(foreach level,$(ROUTED_PICTURE_LEVELS),$(BUILD)/pictures/$(level)-routed.png)

define routed_picture
$(BUILD)/pictures/$(1)-routed.png: $(call handoff_build,$(1))/final.def flow/common/picture.tcl
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_LEFS="$(filter %.lef,$(call handoff_abstracts,$(1)))" \
	  PICTURE_HIDE="$(ROUTED_PICTURE_HIDE)" PICTURE_WIDTH=$$$$(( 4 * $(PICTURE_WIDTH) )) PICTURE_FILE=$$(@D)/$(1)-routed.large.png \
	  openroad -exit -no_splash flow/common/picture.tcl > $$(@D)/$(1)-routed.log 2>&1 || { tail -20 $$(@D)/$(1)-routed.log; exit 1; }
	convert $$(@D)/$(1)-routed.large.png -resize $(PICTURE_WIDTH)x -colors 64 $$@
	rm $$(@D)/$(1)-routed.large.png
	@ls -l $$@
endef
$(foreach level,$(ROUTED_PICTURE_LEVELS),$(eval $(call routed_picture,$(level))))
