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

# CONSTRAINTS
# The shared SDC takes the reference pins of its port budgets from the
# sign-off helper's at_mean_arrival, which the hand-off must not read. A
# session on the final layout with sign-off's parasitics and the kit's
# timing views, one for each mode and corner, reads the SDC and records the
# pins. The hand-off SDC holds them in a table of its own, so that it reads
# nothing outside its folder. The sessions run in OpenROAD, where sign-off
# times, because the helper picks other registers in the router
# (tools/README.rst).
# $(1) level, $(2) final database without its extension, $(3) SDC, $(4)
# modes, $(5) abstracts of the blocks inside, $(6) their timing views, with
# CORNER for the corner
define handoff_constraints
HANDOFF_LEVELS += $(1)

$(HANDOFF_DIR)/constraints/$(1)/%.stamp: $(2).def $(HANDOFF_DIR)/extraction/$(1)/report.json FORCE
	@flow/redo.sh $$@ $(HANDOFF_DIR)/constraints/$(1)/$$*.log $(2).def $(3) \
	  $(HANDOFF_DIR)/extraction/$(1)/parasitics/$$(*F).spef $(5) $$(subst CORNER,$$(*F),$(6)) \
	  flow/handoff_reference.tcl flow/handoff_figures.tcl flow/common/lef.tcl flow/common/liberty.tcl -- \
	  env DEF=$(2).def SPEF=$(HANDOFF_DIR)/extraction/$(1)/parasitics/$$(*F).spef SDC=$(3) \
	  NBIC_MODE=$$(*D) CORNER=$$(*F) REFERENCE_DIR=$(HANDOFF_DIR)/constraints/$(1)/$$* \
	  $(if $(5),BLOCK_LEFS='$(5)' BLOCK_LIBS='$(6)') $(OPENROAD_RUN) flow/handoff_reference.tcl

HANDOFF_TABLES_$(1) := $(foreach mode,$(4),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/constraints/$(1)/$(mode)/$(corner)))

$(HANDOFF_DIR)/constraints/$(1)/sdc.stamp: $$(addsuffix .stamp,$$(HANDOFF_TABLES_$(1))) $(3) flow/handoff_sdc.py
	rm -rf $(HANDOFF_DIR)/constraints/$(1)/sdc
	$(PYTHON_EXE) flow/handoff_sdc.py $(1) $(3) $(HANDOFF_DIR)/constraints/$(1)/sdc --modes '$(4)' \
	  --corners '$(HANDOFF_CORNERS)' $$(addsuffix /reference.tsv,$$(HANDOFF_TABLES_$(1)))
	touch $$@
endef

$(eval $(call handoff_constraints,nbic_tile,build/nbic_tile/$(FINAL_STAGE_tile),$(TILE_SDC),$(HANDOFF_MODES_nbic_tile)))
$(eval $(call handoff_constraints,nbic_top,build/nbic_top/$(FINAL_STAGE_top),$(TOP_SDC),$(HANDOFF_MODES_nbic_top),$(TOP_TILE_LEF),build/nbic_tile/nbic_tile_CORNER.lib))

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
	cp flow/upf/$(1).upf $(HANDOFF_DIR)/constraints/$(1)/sdc/* $(HANDOFF_DIR)/$(1)/
	cp $(filter doc/images/ir_$(1)_%,$(IR_IMAGES)) $(HANDOFF_DIR)/$(1)/
endef

# $(1) level, $(2) design
define handoff_inputs
HANDOFF_INPUTS_$(1) := build/$(2)/$(FINAL_STAGE_$(1)).gds build/$(2)/$(FINAL_STAGE_$(1)).v \
  $(foreach corner,$(HANDOFF_CORNERS),build/$(2)/abstract_$(corner).stamp) \
  $(HANDOFF_DIR)/extraction/$(2)/report.json $(filter doc/images/ir_$(2)_%,$(IR_IMAGES)) \
  $(HANDOFF_DIR)/constraints/$(2)/sdc.stamp
endef
$(eval $(call handoff_inputs,tile,nbic_tile))
$(eval $(call handoff_inputs,top,nbic_top))

.PHONY: handoff-tile handoff-top
handoff-tile: $(HANDOFF_INPUTS_tile)
	$(call handoff_level,nbic_tile,$(FINAL_STAGE_tile))

handoff-top: $(HANDOFF_INPUTS_top)
	$(call handoff_level,nbic_top,$(FINAL_STAGE_top))

handoff: handoff-tile handoff-top
