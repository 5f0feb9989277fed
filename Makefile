include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
LEVELS := slice ingress xbar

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
