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
# $(1) level, $(2) design, $(3) sign-off configuration, if not the design's
define extraction
$(HANDOFF_DIR)/extraction/$(2)/report.json: build/$(2)/$(FINAL_STAGE_$(1)).def
	mkdir -p $$(@D)
	touch $$(@D).started
	signoff run signoff/$(if $(3),$(3),$(2)).toml -j $(SIGNOFF_JOBS) --only parasitics -D layout=$(FINAL_STAGE_$(1)) --out $$(@D) \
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

# Each mode at the check corners, from the hand-off folder in a session
# without the helper, against the source SDC's session.
HANDOFF_CHECKS_$(1) := $(foreach mode,$(4),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/checks/$(1)/$(mode)/$(corner)))

$(HANDOFF_DIR)/checks/$(1)/%.passed: $(HANDOFF_DIR)/constraints/$(1)/%.stamp $(HANDOFF_DIR)/constraints/$(1)/sdc.stamp FORCE
	@for file in $(HANDOFF_DIR)/constraints/$(1)/sdc/*; do \
	  cmp -s $$$$file $(HANDOFF_DIR)/$(1)/$$$$(basename $$$$file) || \
	    { echo "$(HANDOFF_DIR)/$(1) does not hold the current constraints: make handoff first"; exit 1; }; \
	done
	@mkdir -p $$(@D)
	@$$(call handoff_session,$(1),$(2),$(HANDOFF_DIR)/$(1),$$*,$(HANDOFF_DIR)/checks/$(1)/$$*,$(5),$(6)) \
	  || { grep -A12 '^FAIL' $(HANDOFF_DIR)/checks/$(1)/$$*.log || tail -n 20 $(HANDOFF_DIR)/checks/$(1)/$$*.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/checks/$(1)/$$*.log
	@touch $$@

.PHONY: handoff-check-$(1)
handoff-check-$(1): $$(addsuffix .passed,$$(HANDOFF_CHECKS_$(1)))
	@$$(call handoff_paths,$(HANDOFF_DIR)/$(1)) || { echo "FAIL: the constraints in $(HANDOFF_DIR)/$(1) read a file outside it"; exit 1; }
	@echo "handoff: the constraints of $(1) read nothing outside their folder and time as the source SDC"
endef

# The session's log is the output folder's name with .log.
# $(1) level, $(2) final database, $(3) hand-off folder, $(4) mode/corner,
# $(5) output folder, $(6) abstracts of the blocks, $(7) their timing views
handoff_session = env DEF=$(2).def SPEF=$(HANDOFF_DIR)/extraction/$(1)/parasitics/$(notdir $(4)).spef \
  HANDOFF_FOLDER=$(3) HANDOFF_LEVEL=$(1) NBIC_MODE=$(patsubst %/,%,$(dir $(4))) CORNER=$(notdir $(4)) \
  REFERENCE_DIR=$(HANDOFF_DIR)/constraints/$(1)/$(4) CHECK_DIR=$(5) \
  $(if $(6),BLOCK_LEFS='$(6)' BLOCK_LIBS='$(7)') $(OPENROAD_RUN) flow/handoff_check.tcl > $(5).log 2>&1

# Every file that the constraints read must be named by its place beside the
# file that reads it. Fails, and prints the lines, where one is not.
# $(1) hand-off folder
handoff_paths = ls $(1)/*.sdc $(1)/*.tcl > /dev/null && \
  ! grep -nE '/opt/|\.\./|(^|[[;])[[:space:]]*(open|exec|load|glob|read_[a-z_]+)[[:space:]]' $(1)/*.sdc $(1)/*.tcl && \
  ! { grep -n 'source' $(1)/*.sdc $(1)/*.tcl | grep -v 'source \[file join \[file dirname \[info script\]\] [[:alnum:]_.]*\]$$'; }

HANDOFF_CHECK_CORNERS ?= SS
$(eval $(call handoff_constraints,nbic_tile,build/nbic_tile/$(FINAL_STAGE_tile),$(TILE_SDC),$(HANDOFF_MODES_nbic_tile)))
$(eval $(call handoff_constraints,nbic_top,build/nbic_top/$(FINAL_STAGE_top),$(TOP_SDC),$(HANDOFF_MODES_nbic_top),$(TOP_TILE_LEF),build/nbic_tile/nbic_tile_CORNER.lib))

.PHONY: handoff-check handoff-check-bad
handoff-check: $(addprefix handoff-check-,$(HANDOFF_LEVELS))

# The check must fail on the tile's folder with the shared SDC, which
# sources the helper, and on one whose table leaves out the slow corner's
# reference pin of clk in func.
HANDOFF_BAD_DIR := build/ci/handoff_bad

handoff-check-bad: $(HANDOFF_DIR)/constraints/nbic_tile/sdc.stamp $(HANDOFF_DIR)/constraints/nbic_tile/func/SS.stamp
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)/outside $(HANDOFF_BAD_DIR)/no_pin
	@cp $(HANDOFF_DIR)/constraints/nbic_tile/sdc/* $(HANDOFF_BAD_DIR)/outside/
	@cp $(TILE_SDC) $(HANDOFF_BAD_DIR)/outside/
	@cp $(HANDOFF_DIR)/constraints/nbic_tile/sdc/* $(HANDOFF_BAD_DIR)/no_pin/
	@sed -i 's/^\(  {func SS clk} *\){.*}$$/\1{-}/' $(HANDOFF_BAD_DIR)/no_pin/nbic_tile_arrival.tcl
	@grep -q '^  {func SS clk} *{-}$$' $(HANDOFF_BAD_DIR)/no_pin/nbic_tile_arrival.tcl
	@if $(call handoff_paths,$(HANDOFF_BAD_DIR)/outside); then \
	  echo "the path check passed the outside case"; exit 1; \
	fi
	@for case in "outside source /opt/signoff/sdc.tcl, outside" "no_pin lines of the constraints differ"; do \
	  set -- $$case; name=$$1; shift; \
	  if $(call handoff_session,nbic_tile,build/nbic_tile/$(FINAL_STAGE_tile),$(HANDOFF_BAD_DIR)/$$name,func/SS,$(HANDOFF_BAD_DIR)/$$name.check); then \
	    echo "the hand-off check passed the $$name case"; exit 1; \
	  fi; \
	  grep "^FAIL.*$$*" $(HANDOFF_BAD_DIR)/$$name.check.log || { echo "the $$name case failed for another reason"; tail -n 5 $(HANDOFF_BAD_DIR)/$$name.check.log; exit 1; }; \
	done
	@echo "the hand-off check failed both bad cases, as it must"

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

# CLOCK EDGES BY MODE
# Registers with and without a rising clock edge in each mode at SS, in
# OpenROAD's timer, as a chip flow that reads the hand-off constraints sees
# them. $(1) level, $(2) final database, $(3) SDC, $(4) modes, $(5) abstracts
# of the blocks, $(6) their timing views
CLOCK_EDGES_DIR := build/clock_edges

define clock_edges
$(CLOCK_EDGES_DIR)/$(1).tsv: $(2).def $(3) flow/clock_edges.tcl
	@mkdir -p $(CLOCK_EDGES_DIR)
	@rm -f $$@.rows
	@for mode in $(4); do \
	  env DEF=$(2).def SDC=$(3) NBIC_MODE=$$$$mode CORNER=SS OUT=$(CLOCK_EDGES_DIR)/$(1).$$$$mode \
	    $(if $(5),BLOCK_LEFS='$(5)' BLOCK_LIBS='$(6)') $(OPENROAD_RUN) flow/clock_edges.tcl \
	    > $(CLOCK_EDGES_DIR)/$(1).$$$$mode.log 2>&1 || { tail -n 20 $(CLOCK_EDGES_DIR)/$(1).$$$$mode.log; exit 1; }; \
	  cat $(CLOCK_EDGES_DIR)/$(1).$$$$mode >> $$@.rows; \
	done
	@printf 'mode\trising\tnone\tgates_passing_none\texamples\n' | cat - $$@.rows > $$@
	@rm -f $$@.rows
	@cat $$@
endef

$(eval $(call clock_edges,nbic_tile,build/nbic_tile/$(FINAL_STAGE_tile),$(TILE_SDC),$(HANDOFF_MODES_nbic_tile)))
$(eval $(call clock_edges,nbic_top,build/nbic_top/$(FINAL_STAGE_top),$(TOP_SDC),$(HANDOFF_MODES_nbic_top),$(TOP_TILE_LEF),build/nbic_tile/nbic_tile_CORNER.lib))

.PHONY: clock-edges
clock-edges: $(CLOCK_EDGES_DIR)/nbic_tile.tsv $(CLOCK_EDGES_DIR)/nbic_top.tsv
