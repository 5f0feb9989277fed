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
MODES := func shift

# The top keeps its partitions' RTL in its list, for simulation, and synthesizes them as black boxes.
RTL_PACKAGES = $(wildcard $(RTL_DIR)/common/*_pkg.sv)
RTL_COMMON = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/common/*.sv)))
RTL_slice = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/slice/*.sv))
RTL_ingress = $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/ingress/*.sv))
RTL_xbar = $(RTL_slice) $(sort $(wildcard $(RTL_DIR)/ingress/*.sv) $(wildcard $(RTL_DIR)/top/*.sv))
FLOW_COMMON = $(sort $(wildcard flow/common/*.tcl))

TOP_slice := xbar_slice
TOP_ingress := xbar_ingress
TOP_xbar := xbar
BLACKBOXES_xbar := xbar_slice xbar_ingress
ABSTRACTS_xbar := $(foreach level,slice ingress,$(BUILD)/$(level)/$(TOP_$(level)).lef $(BUILD)/$(level)/$(TOP_$(level))_SS.lib)

sdc_of = $(CONSTRAINTS_DIR)/$(1).sdc

.PHONY: all synth place check-floorplan check-floorplan-bad FORCE
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/place.odb ;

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
	$(call refresh_stamp,$< $(call sdc_of,$*) $(ABSTRACTS_$*) $(FLOW_COMMON) $(addprefix flow/$*/,setup.tcl floorplan.tcl pdn.tcl) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb FORCE
	$(call refresh_stamp,$< $(call sdc_of,$*) $(ABSTRACTS_$*) $(FLOW_COMMON) $(addprefix flow/$*/,setup.tcl place.tcl) tools/tools.mk,$(PNR_VERSION))

$(BUILD)/xbar/floorplan.stamp $(BUILD)/xbar/place.stamp: $(ABSTRACTS_xbar)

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

$(BUILD)/slice/xbar_slice.lef $(BUILD)/slice/xbar_slice_SS.lib: $(BUILD)/slice/place.odb ;
$(BUILD)/ingress/xbar_ingress.lef $(BUILD)/ingress/xbar_ingress_SS.lib: $(BUILD)/ingress/place.odb ;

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

# TOP POWER
# Static drop of the top's mesh with the partitions at their planned power.
.PHONY: ir-xbar pictures
ir-xbar: $(BUILD)/xbar/place.odb
	BUILD_DIR=$(BUILD)/xbar SDC_FILE=$(call sdc_of,xbar) $(PNR_RUN) flow/xbar/ir.tcl > $(BUILD)/xbar/ir.log 2>&1 \
	  || { tail -20 $(BUILD)/xbar/ir.log; exit 1; }
	cat $(BUILD)/xbar/ir.rpt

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

ci-equiv: $(BUILD)/slice/place.odb
	EQUIV_TOP=$(TOP_slice) EQUIV_RTL="$(RTL_slice)" EQUIV_NETLIST=$(BUILD)/slice/place.v \
	  EQUIV_STAGES=$(BUILD)/slice/stages EQUIV_DIR=$(BUILD)/slice/equiv $(EQUIV_CHECK)

# Each level's constraints against its limits on its placed layout, every mode and corner.
EARLY_DIR := $(BUILD)/signoff-early
ci-early: $(addprefix ci-early-,$(LEVELS))
ci-early-%: $(BUILD)/%/place.odb FORCE
	mkdir -p $(EARLY_DIR)
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def --out $(EARLY_DIR)/$* > $(EARLY_DIR)/$*.log 2>&1 \
	  || { tail -30 $(EARLY_DIR)/$*.log; exit 1; }
	tail -5 $(EARLY_DIR)/$*.log

# CONTINUOUS INTEGRATION
# Every step runs even after a failure; the script ends with one summary line.
.PHONY: ci
ci:
	bash scripts/ci.sh
