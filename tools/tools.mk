# TOOLS
THREADS := 8
export THREADS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Versions go into every stage hash, so a new tool release redoes the stages it runs.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# SYNTHESIS
# The script takes SYNTH_TOP, SYNTH_RTL, SYNTH_BLACKBOXES, SYNTH_SDC and SYNTH_OUT_DIR from the environment.
SYNTH_RUN = $(SYNTH) --run-record $(@D)/synth.record.json tools/synth.tcl
SYNTH_SUMMARY = grep -h FLOW-040

# PLACE AND ROUTE
# A stage script gets BUILD_DIR and SDC_FILE from the environment, and the router's own steps
# from the hooks file.
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# SIMULATION
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV_RUN = $(EQUIV) --config
EQUIV_CHECK = tools/equiv.sh
