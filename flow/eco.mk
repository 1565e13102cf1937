# RELEASE 1.2 ECO OF THE TOP
# The released top (build/nbic_top, from rtl/ as frozen) is the start. The
# change stands as patches in eco/, applied to a copy of the sources, and
# the patched top is built from the start's repaired database by the stages
# below, each reading the database of the one before.
ECO_BUILD := build/nbic_top_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_START := build/nbic_top/$(FINAL_STAGE_top)

# SOURCES
$(ECO_SRC).stamp: build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/src.log $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_PATCHES) -- \
	  bash -c 'set -e; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC); cp -r rtl tb model $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do echo "$$patch"; patch -p1 -d $(ECO_SRC) < $$patch; done'

eco-src: $(ECO_SRC).stamp

ECO_RTL = $(call design_files,designs/nbic_top_eco.json)

# SYNTHESIS
# The settings are those of the released top.
$(ECO_BUILD)/synth.stamp: $(ECO_SRC).stamp build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/synth.log $(ECO_RTL) $(TOP_SDC) tools/synth.tcl build/versions.txt -- \
	  env SYNTH_TOP=nbic_top SYNTH_FILES='$(ECO_RTL)' SYNTH_BLACKBOXES='nbic_tile' SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(ECO_BUILD) SYNTH_EFFORT=$(SYNTH_EFFORT) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIB_FILES='$(LIB_FILES)' THREADS=$(THREADS) $(SYNTH_RUN)
	@cat $(ECO_BUILD)/summary.txt

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp

# EQUIVALENCE
# The patched top's synthesized netlist against its RTL, with the tiles as
# black boxes and scan, which synthesis does not add, absent from both.
$(ECO_BUILD)/reference.stamp: $(ECO_SRC).stamp build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/reference.log $(ECO_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile \
	  --findings $(ECO_BUILD)/reference.findings -o $(ECO_BUILD)/reference.v $(ECO_RTL)

$(ECO_BUILD)/equiv.stamp: $(ECO_BUILD)/reference.stamp $(ECO_BUILD)/synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/equiv.log $(ECO_BUILD)/reference.v $(ECO_BUILD)/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv nbic_top $(ECO_BUILD)/reference.v \
	  $(ECO_BUILD)/synth.v $(ECO_BUILD)/stages "'clk', 'reg_clk'" ""

.PHONY: eco-src synth-eco equiv-eco
synth-eco: $(ECO_BUILD)/synth.stamp
equiv-eco: $(ECO_BUILD)/equiv.stamp
