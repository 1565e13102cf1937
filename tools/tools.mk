# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(PNR) --version 2>&1; $(SIM) --version 2>&1; $(EQUIV) --version 2>&1)

# LIBRARIES
# Slow-corner NLDM views of the three flavors, regular first, read where the
# platform keeps them.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*)))

# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads $(THREADS) $(addprefix --lib ,$(LIB_FILES))

# PLACE AND ROUTE
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit
# Options of the router's own for a stage, sourced by the stage scripts.
PNR_HOOK_DIR := tools/hooks

# SIMULATION
SIM_RUN = $(SIM) sim --threads $(THREADS)
SIM_LIBRARY := -v
SIM_TOP := --top
SIM_ZERO_DELAY := +nospecify

# EQUIVALENCE
# equiv.sh writes the job file and runs $(EQUIV) on it.
EQUIV_PROVE = tools/equiv.sh
