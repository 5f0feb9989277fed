# NARROWED REVISION
# The narrowed plane builds under build/narrow, one folder per level as in the base, so that
# the base's stage scripts find the partitions' views beside the top. The slices are the base's
# own files, reached through a link.
NARROW := $(BUILD)/narrow

# The narrowed ingress partition has constraints of its own (eco/ingress_narrow.sdc says why);
# every other narrowed level takes its base level's.
NARROW_SDC_ingress := eco/ingress_narrow.sdc
narrow_sdc_of = $(or $(NARROW_SDC_$(1)),$(call sdc_of,$(1)))
narrow_run_stage = BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,$*) $(PNR_RUN) flow/$*/$(1).tcl > $(@D)/$(1).log 2>&1 \
	  || { tail -20 $(@D)/$(1).log; exit 1; }
narrow_stage_timing = for mode in $(MODES); do \
	  LEVEL=$* TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNERS="slow fast" BUILD_DIR=$(@D) \
	    SDC_FILE=$(call narrow_sdc_of,$*) $(PNR_RUN) flow/common/stage_timing.tcl > $(@D)/$(1).$$mode.log 2>&1 \
	    || { tail -20 $(@D)/$(1).$$mode.log; exit 1; }; \
	done; \
	LEVEL=$* TIMING_STAGE=$(1) TIMING_MODE=func TIMING_CORNERS=typical BUILD_DIR=$(@D) \
	  SDC_FILE=$(call narrow_sdc_of,$*) $(PNR_RUN) flow/common/stage_timing.tcl > $(@D)/$(1).typical.log 2>&1 \
	  || { tail -20 $(@D)/$(1).typical.log; exit 1; }; \
	cat $(@D)/$(1).figures

NARROW_INGRESS_VIEWS := $(NARROW)/ingress/views/xbar_ingress.lef \
	$(foreach corner,$(VIEW_CORNERS),$(NARROW)/ingress/views/xbar_ingress_$(corner).lib)

.PHONY: gds-ingress_narrow views-ingress_narrow gds-xbar_narrow narrow
narrow: gds-xbar_narrow
gds-ingress_narrow: $(NARROW)/ingress/final.gds ;
views-ingress_narrow: $(NARROW_INGRESS_VIEWS) ;
gds-xbar_narrow: $(NARROW)/xbar/final.gds ;

$(NARROW)/slice/views/xbar_slice.lef: | $(call views_of,slice)
	mkdir -p $(NARROW)
	ln -sfn ../slice $(NARROW)/slice

# INGRESS FLOORPLAN
# The base floorplan, narrowed: the same netlist and scan flops, new rows, taps and grid.
$(NARROW)/ingress/floorplan.stamp: $(BUILD)/ingress/floorplan.odb FORCE
	$(call refresh_stamp,$< $(call narrow_sdc_of,ingress) $(call sdc_of,ingress) $(FLOW_COMMON) $(addprefix flow/ingress/,setup.tcl pdn.tcl) \
	  eco/plane.tcl eco/ingress_floorplan.tcl tools/tools.mk,$(PNR_VERSION))

$(NARROW)/ingress/floorplan.odb: $(NARROW)/ingress/floorplan.stamp
	BASE_DIR=$(BUILD)/ingress BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,ingress) $(PNR_RUN) eco/ingress_floorplan.tcl \
	  > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

# INGRESS STAGES
# The base's own stage scripts, with the stem naming the level and the folder.
$(NARROW)/%/place.stamp: $(NARROW)/%/floorplan.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,place) $(NARROW_SDC_$*),$(PNR_VERSION))

$(NARROW)/%/clock.stamp: $(NARROW)/%/scan.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,clock) $(NARROW_SDC_$*),$(PNR_VERSION))

$(NARROW)/%/route.stamp: $(NARROW)/%/clock.odb FORCE
	$(call refresh_stamp,$< $(call stage_inputs,$*,$(call route_steps,$*)) $(NARROW_SDC_$*),$(PNR_VERSION))

$(NARROW)/%/final.stamp: $(NARROW)/%/route.odb flow/common/gds.py FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) $(FLOW_COMMON) flow/$*/setup.tcl tools/tools.mk $(PNR_HOOKS) $(NARROW_SDC_$*),$(PNR_VERSION) $(KLAYOUT_VERSION))

$(NARROW)/%/place.odb: $(NARROW)/%/place.stamp
	$(call narrow_run_stage,place)
	for mode in $(MODES); do \
	  LEVEL=$* TIMING_MODE=$$mode BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,$*) \
	    $(PNR_RUN) flow/common/mode_timing.tcl > $(@D)/place.$$mode.log 2>&1 \
	    || { tail -20 $(@D)/place.$$mode.log; exit 1; }; \
	done
	cat $(@D)/place.figures

# The ingress chains keep the base's order.
$(NARROW)/ingress/scan.stamp: $(NARROW)/ingress/place.odb $(BUILD)/ingress/scan_chains.txt FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) $(call stage_inputs,ingress,) $(NARROW_SDC_ingress) eco/ingress_scan.tcl,$(PNR_VERSION))

$(NARROW)/ingress/scan.odb: $(NARROW)/ingress/scan.stamp
	BASE_DIR=$(BUILD)/ingress BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,ingress) $(PNR_RUN) eco/ingress_scan.tcl \
	  > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; exit 1; }

$(NARROW)/%/scan_chains.txt: $(NARROW)/%/scan.odb ;

$(NARROW)/%/clock.odb: $(NARROW)/%/clock.stamp
	$(call narrow_run_stage,clock)
	$(call narrow_stage_timing,clock)

$(NARROW)/%/route.odb: $(NARROW)/%/route.stamp
	$(foreach step,$(call route_steps,$*),$(call narrow_run_stage,$(step));)
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,$*) $(PNR_RUN) flow/common/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(call narrow_stage_timing,route)

$(NARROW)/%/final.gds: $(NARROW)/%/final.stamp
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call narrow_sdc_of,$*) $(PNR_RUN) flow/common/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
	klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  -rd gds_files="$(CELL_GDS)" -rd block_gds_files="" -rd allow_empty='fake.*' -rd design=$(TOP_$*) \
	  -rd def_file=$(abspath $(@D)/final.def) -rd out_file=$(abspath $@).tmp \
	  -r flow/common/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# INGRESS VIEWS
$(NARROW_INGRESS_VIEWS) &: $(NARROW)/ingress/final.gds flow/common/views.tcl $(NARROW_SDC_ingress)
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=ingress VIEW_CORNER=$$corner BUILD_DIR=$(NARROW)/ingress SDC_FILE=$(call narrow_sdc_of,ingress) \
	    $(PNR_RUN) flow/common/views.tcl > $(NARROW)/ingress/views.$$corner.log 2>&1 \
	    || { tail -20 $(NARROW)/ingress/views.$$corner.log; exit 1; }; \
	done

# TOP
# The ECO starts from the base top's final DEF, on the narrowed ingress partition's views and the
# slices' own. The top's routed hold repair, the routed ECO of every level, the top's setup and hold
# ECOs and the final stage follow, as in the base.
NARROW_ABSTRACTS_xbar = $(call views_of,slice) $(NARROW_INGRESS_VIEWS)
NARROW_GDS_xbar = $(BUILD)/slice/final.gds $(NARROW)/ingress/final.gds

$(NARROW)/xbar/route.stamp: $(BUILD)/xbar/final.gds $(NARROW_ABSTRACTS_xbar) $(NARROW)/slice/views/xbar_slice.lef FORCE
	$(call refresh_stamp,$(BUILD)/xbar/final.def $(call sdc_of,xbar) $(NARROW_ABSTRACTS_xbar) $(FLOW_COMMON) $(LEVEL_TCL_xbar) \
	  flow/xbar/setup.tcl flow/xbar/hold.tcl flow/xbar/setup_eco.tcl flow/xbar/setup_check.tcl flow/xbar/hold_eco.tcl \
	  flow/xbar/hold_check.tcl eco/plane.tcl eco/xbar_narrow.tcl \
	  eco/xbar_timing.tcl tools/tools.mk $(PNR_HOOKS),$(PNR_VERSION))

$(NARROW)/xbar/route.odb: $(NARROW)/%/route.odb: $(NARROW)/%/route.stamp
	BASE_DIR=$(BUILD)/xbar BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) eco/xbar_narrow.tcl \
	  > $(@D)/route_eco.log 2>&1 || { tail -20 $(@D)/route_eco.log; exit 1; }
	BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) eco/xbar_timing.tcl > $(@D)/route_timing.log 2>&1 \
	  || { tail -20 $(@D)/route_timing.log; exit 1; }
	$(call run_stage,hold)
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	$(call run_stage,setup_eco)
	$(call run_stage,hold_eco)
	$(call stage_timing,route)

$(NARROW)/xbar/final.stamp: $(NARROW)/xbar/route.odb flow/common/gds.py $(NARROW_GDS_xbar) FORCE
	$(call refresh_stamp,$(filter-out FORCE,$^) $(NARROW_ABSTRACTS_xbar) $(FLOW_COMMON) $(LEVEL_TCL_xbar) flow/xbar/setup.tcl \
	  tools/tools.mk $(PNR_HOOKS),$(PNR_VERSION) $(KLAYOUT_VERSION))

$(NARROW)/xbar/final.gds: $(NARROW)/%/final.gds: $(NARROW)/%/final.stamp
	LEVEL=$* BUILD_DIR=$(@D) SDC_FILE=$(call sdc_of,$*) $(PNR_RUN) flow/common/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
	klayout -zz -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(NARROW_ABSTRACTS_xbar)))" \
	  -rd gds_files="$(CELL_GDS)" -rd block_gds_files="$(abspath $(NARROW_GDS_xbar))" -rd allow_empty='fake.*' -rd design=$(TOP_$*) \
	  -rd def_file=$(abspath $(@D)/final.def) -rd out_file=$(abspath $@).tmp \
	  -r flow/common/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# OWN CHECKS OF THE NARROWED REVISION
# Each -bad target plants its case's faults in a copy of the narrowed layout, and the check must
# fail with every line that the case expects.
.PHONY: check-targets-ingress_narrow check-targets-xbar_narrow check-narrow check-narrow-bad
.PHONY: check-slice-reuse check-slice-reuse-bad check-kept-pins check-kept-pins-bad check-east-pins check-east-pins-bad
NARROW_CHECK_DIR = $(CHECK_DIR)/narrow
check-narrow: check-slice-reuse check-kept-pins check-east-pins check-targets-ingress_narrow check-targets-xbar_narrow
check-narrow-bad: check-slice-reuse-bad check-kept-pins-bad check-east-pins-bad

check-targets-ingress_narrow check-targets-xbar_narrow: check-targets-%_narrow: $(NARROW)/%/final.gds
	mkdir -p $(TARGETS_DIR)
	CHECK_LEVEL=$*_narrow CHECK_DESIGN=$(NARROW)/$*/final.odb $(PNR_RUN) scripts/check_targets.tcl > $(TARGETS_DIR)/$*_narrow.log 2>&1 \
	  || { grep -E "^(FAIL|utilization|SLVT|pin|port|core_clk|ring_clk|target)" $(TARGETS_DIR)/$*_narrow.log; exit 1; }
	grep -E "^(utilization|SLVT|pin|port|core_clk|ring_clk|target)" $(TARGETS_DIR)/$*_narrow.log

expect_lines = grep "\# expect:" $(1) | sed 's/.*\# expect: //' | while read -r expected; do \
	  grep -F -- "$$expected" $(2) > /dev/null || { echo "$(1): not reported: $$expected"; exit 1; }; \
	done

# SLICES REUSED
# The slice cell of both tops' GDS against the slice's signed-off GDS, the views that both
# configurations name, and the slices' places.
SLICE_REUSE_CASE := tests/cases/narrow_slice_faults.py
check-slice-reuse: $(BUILD)/xbar/final.gds $(NARROW)/xbar/final.gds
	mkdir -p $(NARROW_CHECK_DIR)
	python3 scripts/check_slice_reuse.py signoff/xbar.toml signoff/xbar_narrow.toml > $(NARROW_CHECK_DIR)/slice_reuse.log 2>&1 \
	  || { cat $(NARROW_CHECK_DIR)/slice_reuse.log; exit 1; }
	cat $(NARROW_CHECK_DIR)/slice_reuse.log

check-slice-reuse-bad: $(BUILD)/xbar/final.gds $(NARROW)/xbar/final.gds
	mkdir -p $(NARROW_CHECK_DIR)/slice-bad
	FAULTS_IN=signoff/xbar_narrow.toml FAULTS_DIR=$(NARROW_CHECK_DIR)/slice-bad python3 $(SLICE_REUSE_CASE)
	! python3 scripts/check_slice_reuse.py signoff/xbar.toml $(NARROW_CHECK_DIR)/slice-bad/xbar_narrow.toml \
	  > $(NARROW_CHECK_DIR)/slice-bad/check.log 2>&1
	$(call expect_lines,$(SLICE_REUSE_CASE),$(NARROW_CHECK_DIR)/slice-bad/check.log)
	grep -E "^(FAIL|slice reuse)" $(NARROW_CHECK_DIR)/slice-bad/check.log

# PINS
# North, south and west pins unchanged, and east pins in order at their heights, at the top and
# at the ingress partition.
NARROW_PIN_PAIRS := xbar ingress
pin_check = python3 scripts/check_narrow_pins.py $(1) $(BUILD)/$(2)/final.def $(NARROW)/$(2)/final.def

check-kept-pins check-east-pins: check-%-pins: $(NARROW)/xbar/final.gds $(NARROW)/ingress/final.gds
	mkdir -p $(NARROW_CHECK_DIR)
	failed=0; \
	for level in $(NARROW_PIN_PAIRS); do \
	  $(call pin_check,$*,$$level) > $(NARROW_CHECK_DIR)/$*_pins_$$level.log 2>&1 || failed=1; \
	  cat $(NARROW_CHECK_DIR)/$*_pins_$$level.log; \
	done; \
	exit $$failed

check-kept-pins-bad check-east-pins-bad: check-%-pins-bad: $(NARROW)/xbar/final.gds
	mkdir -p $(NARROW_CHECK_DIR)/pins-bad
	FAULTS_IN=$(NARROW)/xbar/final.def FAULTS_OUT=$(NARROW_CHECK_DIR)/pins-bad/$*.def python3 tests/cases/narrow_$*_pins.py
	! python3 scripts/check_narrow_pins.py $* $(BUILD)/xbar/final.def $(NARROW_CHECK_DIR)/pins-bad/$*.def \
	  > $(NARROW_CHECK_DIR)/pins-bad/$*.log 2>&1
	$(call expect_lines,tests/cases/narrow_$*_pins.py,$(NARROW_CHECK_DIR)/pins-bad/$*.log)
	grep -E "^(FAIL|$* pin)" $(NARROW_CHECK_DIR)/pins-bad/$*.log | cut -c1-160

# SCAN SHIFT
# The narrowed levels' final netlists, with the chain lists of their stitching. The top keeps the
# base's chains, since the ingress partition keeps its own chains' order.
narrow_chains_ingress = $(NARROW)/ingress/scan_chains.txt
narrow_chains_xbar = $(BUILD)/xbar/scan_chains.txt
narrow_netlists_ingress = $(NARROW)/ingress/final.v
narrow_netlists_xbar = $(NARROW)/xbar/final.v $(BUILD)/slice/final.v $(NARROW)/ingress/final.v
.PHONY: check-scan-ingress_narrow check-scan-xbar_narrow
check-scan: check-scan-ingress_narrow check-scan-xbar_narrow

define narrow_scan_check
check-scan-$(1)_narrow: $(CELL_MODELS) $(NARROW)/$(1)/final.gds $(narrow_chains_$(1))
	mkdir -p $(CHECK_DIR)/scan-$(1)_narrow
	flops=$$$$(awk -v top=$(TOP_$(1)) -f scripts/count_scan_flops.awk $(narrow_netlists_$(1))); \
	chained=$$$$(awk 'NF == 3 {sum += $$$$2} END {print sum + 0}' $(narrow_chains_$(1))); \
	echo "$(1)_narrow: $$$$flops scan flops, $$$$chained on chains"; \
	test "$$$$flops" -eq "$$$$chained"
	$$(call scan_sim,$(TOP_$(1)),$(narrow_netlists_$(1)),$$(call chain_plusargs,$(narrow_chains_$(1)))) \
	  > $(CHECK_DIR)/scan-$(1)_narrow/run.log 2>&1 || { tail -30 $(CHECK_DIR)/scan-$(1)_narrow/run.log; exit 1; }
	grep -E "^chain|SCAN SHIFT CHECK PASS" $(CHECK_DIR)/scan-$(1)_narrow/run.log
endef
$(foreach level,ingress xbar,$(eval $(call narrow_scan_check,$(level))))

# FLAT TIMING
# The narrowed top and ingress partition with the base slices, timed flat as in the base.
.PHONY: check-flat-narrow
NARROW_FLAT_DIR := $(FLAT_DIR)/narrow
NARROW_FLAT_NETLISTS = $(FLAT_DIR)/slice.v $(NARROW_FLAT_DIR)/ingress.v $(NARROW_FLAT_DIR)/xbar.v
NARROW_FLAT_SPEFS = top $(NARROW_FLAT_DIR)/xbar.spef u_ingress $(NARROW_FLAT_DIR)/ingress.spef \
	$(foreach slice,0 1 2 3,u_slice$(slice) $(FLAT_DIR)/slice.spef)
check-flat: check-flat-narrow

$(NARROW_FLAT_DIR)/%.spef $(NARROW_FLAT_DIR)/%.v: $(NARROW)/%/final.gds scripts/write_spef.tcl
	mkdir -p $(NARROW_FLAT_DIR)
	CHECK_LEVEL=$*_narrow CHECK_DESIGN=$(NARROW)/$*/final.odb SPEF_FILE=$(NARROW_FLAT_DIR)/$*.spef \
	  NETLIST_FILE=$(NARROW_FLAT_DIR)/$*.v $(PNR_RUN) scripts/write_spef.tcl > $(NARROW_FLAT_DIR)/$*.spef.log 2>&1 \
	  || { tail -20 $(NARROW_FLAT_DIR)/$*.spef.log; exit 1; }

check-flat-narrow: $(FLAT_DIR)/slice.spef $(NARROW_FLAT_DIR)/ingress.spef $(NARROW_FLAT_DIR)/xbar.spef
	failed=0; \
	for mode in $(MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$(NARROW_FLAT_DIR)/$$mode-$$corner.rpt \
	      CHECK_NETLISTS="$(NARROW_FLAT_NETLISTS)" CHECK_SPEFS="$(NARROW_FLAT_SPEFS)" CHECK_EXTRA_SDC= \
	      $(STA_RUN) scripts/check_flat.tcl > $(NARROW_FLAT_DIR)/$$mode-$$corner.log 2>&1 || failed=1; \
	    grep -E "^(func|shift|partition|flat|Error)" $(NARROW_FLAT_DIR)/$$mode-$$corner.log; \
	  done; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# The narrowed levels' views, built by the base levels' view scripts in the narrowed folders.
HANDOFF_LEVEL_ingress_narrow := ingress
HANDOFF_SDC_ingress_narrow := $(NARROW_SDC_ingress)
HANDOFF_BUILD_ingress_narrow := $(NARROW)/ingress
HANDOFF_LEVEL_xbar_narrow := xbar
HANDOFF_BUILD_xbar_narrow := $(NARROW)/xbar
HANDOFF_ABSTRACTS_xbar_narrow = $(NARROW_ABSTRACTS_xbar)
$(call handoff_views,ingress_narrow)
$(call handoff_views,xbar_narrow)
