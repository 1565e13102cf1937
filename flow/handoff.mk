# HAND-OFF
# Views of both levels from their final databases, under build/handoff/<level>/.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES_nbic_tile := func shift capture
HANDOFF_MODES_nbic_top := func bypass shift capture

.PHONY: handoff ir-maps

# TOP VIEWS
# Liberty per corner and the abstract, one corner a session, like the tile's.
build/nbic_top/abstract_%.stamp: build/nbic_top/$(FINAL_STAGE_top).stamp FORCE
	@flow/redo.sh $@ build/nbic_top/logs/abstract_$*.log build/nbic_top/$(FINAL_STAGE_top).odb \
	  flow/common/abstract.tcl $(PNR_INPUTS_top) -- \
	  env $(PNR_ENV_top) ABSTRACT_INPUT=$(FINAL_STAGE_top) CORNER=$* NBIC_NO_DRIVERS=1 $(PNR_RUN) flow/common/abstract.tcl

# PARASITICS
# The SPEF handed off is the one that sign-off times, from its own
# extraction of the final layout. The kit has one set of extraction rules, so
# the three corner files hold the same values.
# Each report takes the time at which its run started, so that a layout
# written during the run is newer and the run is made again.
# $(1) level, $(2) design
define extraction
$(HANDOFF_DIR)/extraction/$(2)/report.json: build/$(2)/$(FINAL_STAGE_$(1)).def
	mkdir -p $$(@D)
	touch $$(@D).started
	signoff run signoff/$(2).toml -j $(SIGNOFF_JOBS) --only parasitics -D layout=$(FINAL_STAGE_$(1)) --out $$(@D) \
	  > $$(@D).log 2>&1 && touch -r $$(@D).started $$@ || { tail -n 20 $$(@D).log; exit 1; }
endef
$(eval $(call extraction,tile,nbic_tile))
$(eval $(call extraction,top,nbic_top))

# IR MAPS
# Sign-off's static drop on each supply net, at the workload's power, drawn
# into doc/images, where the plan shows them, from the whole sign-off run of
# each level (make signoff). The images are committed.
IR_DIR := build/signoff
IR_IMAGES := doc/images/ir_nbic_tile_VDD.png doc/images/ir_nbic_tile_VSS.png \
  doc/images/ir_nbic_top_VDD_TILE.png doc/images/ir_nbic_top_VDD.png doc/images/ir_nbic_top_VSS.png

doc/images/ir_nbic_tile_%.png: flow/ir_map.py FORCE
	@test -f $(IR_DIR)/nbic_tile/report.json || { echo "no sign-off run in $(IR_DIR)/nbic_tile: make signoff first"; exit 1; }
	$(PYTHON_EXE) flow/ir_map.py $(IR_DIR)/nbic_tile $* $@ $(if $(filter VDD,$*),--label "VDD (VDD_TILE at the top)")

doc/images/ir_nbic_top_%.png: flow/ir_map.py $(TOP_TILE_LEF) FORCE
	@test -f $(IR_DIR)/nbic_top/report.json || { echo "no sign-off run in $(IR_DIR)/nbic_top: make signoff first"; exit 1; }
	$(PYTHON_EXE) flow/ir_map.py $(IR_DIR)/nbic_top $* $@ --block-lef $(TOP_TILE_LEF)

ir-maps: $(IR_IMAGES)

# VIEWS
# $(1) level, $(2) final stage
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp build/$(1)/$(2).gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(1).v
	cp build/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp build/$(1)/$(1)_$$corner.lib $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib && \
	  cp $(HANDOFF_DIR)/extraction/$(1)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp flow/sdc/$(1).sdc flow/upf/$(1).upf $(HANDOFF_DIR)/$(1)/
	for mode in $(HANDOFF_MODES_$(1)); do \
	  printf '%s\n' "set ::env(NBIC_MODE) $$mode" 'set ::clock_tree_built 1' \
	    'source [file join [file dirname [info script]] $(1).sdc]' > $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; \
	done
	cp $(filter doc/images/ir_$(1)_%,$(IR_IMAGES)) $(HANDOFF_DIR)/$(1)/
endef

# $(1) level, $(2) design
define handoff_inputs
HANDOFF_INPUTS_$(1) := build/$(2)/$(FINAL_STAGE_$(1)).gds build/$(2)/$(FINAL_STAGE_$(1)).v \
  $(foreach corner,$(HANDOFF_CORNERS),build/$(2)/abstract_$(corner).stamp) \
  $(HANDOFF_DIR)/extraction/$(2)/report.json $(filter doc/images/ir_$(2)_%,$(IR_IMAGES))
endef
$(eval $(call handoff_inputs,tile,nbic_tile))
$(eval $(call handoff_inputs,top,nbic_top))

.PHONY: handoff-tile handoff-top
handoff-tile: $(HANDOFF_INPUTS_tile)
	$(call handoff_level,nbic_tile,$(FINAL_STAGE_tile))

handoff-top: $(HANDOFF_INPUTS_top)
	$(call handoff_level,nbic_top,$(FINAL_STAGE_top))

handoff: handoff-tile handoff-top
