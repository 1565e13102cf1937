# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own, as
# .odb for the router and as DEF for the open tools. flow/redo.sh redoes a
# stage only when something that it reads has changed.
OPENROAD ?= openroad

# The repaired database after routing is each level's final one.
FINAL_STAGE_tile := 10_eco
FINAL_STAGE_top := 10_eco
FINAL_NETLIST_tile := build/nbic_tile/$(FINAL_STAGE_tile).v
FINAL_NETLIST_top := build/nbic_top/$(FINAL_STAGE_top).v
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

PNR_COMMON := flow/common/lef.tcl flow/common/liberty.tcl flow/common/load.tcl \
  flow/common/pins.tcl flow/common/report.tcl flow/common/scan.tcl
# The hooks of the routing stages are read by those stages alone.
ROUTE_HOOKS := $(addprefix $(PNR_HOOK_DIR)/,cts.tcl global_route.tcl detail_route.tcl eco.tcl eco_route_end.tcl)
PNR_HOOKS := $(filter-out $(ROUTE_HOOKS),$(wildcard $(PNR_HOOK_DIR)/*.tcl))
PNR_ENV_tile := PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=tile BUILD_DIR=build/nbic_tile SDC=$(TILE_SDC)
# The top reads the tile's own abstract, as it is handed off.
TOP_TILE_LEF := build/nbic_tile/nbic_tile.lef
PNR_ENV_top := PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=top BUILD_DIR=build/nbic_top SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(TOP_TILE_LEF) BLOCK_LIBS=build/nbic_tile/nbic_tile_CORNER.lib
PNR_INPUTS_tile := $(TILE_SDC) flow/tile/settings.tcl $(PNR_COMMON) $(PNR_HOOKS) build/versions.txt
PNR_INPUTS_top := $(TOP_SDC) flow/top/settings.tcl $(PNR_COMMON) $(PNR_HOOKS) build/versions.txt \
  $(TOP_TILE_LEF) build/nbic_tile/nbic_tile_SS.lib build/nbic_tile/nbic_tile_FF.lib

# $(1) level, $(2) design, $(3) stage, $(4) stage before, $(5) script
define pnr_stage
build/$(2)/$(3).stamp: build/$(2)/$(4).stamp FORCE
	@flow/redo.sh $$@ build/$(2)/logs/$(3).log build/$(2)/$(4).odb $(5) $(PNR_INPUTS_$(1)) -- \
	  env $(PNR_ENV_$(1)) $(PNR_RUN) $(5)

build/$(2)/$(3).odb build/$(2)/$(3).def: build/$(2)/$(3).stamp
endef

# $(1) level, $(2) design
define pnr_level
build/$(2)/1_floorplan.stamp: build/$(2)/synth.stamp $(if $(filter top,$(1)),build/nbic_tile/abstract_SS.stamp build/nbic_tile/abstract_FF.stamp) FORCE
	@flow/redo.sh $$@ build/$(2)/logs/1_floorplan.log build/$(2)/synth.v flow/$(1)/floorplan.tcl \
	  flow/common/scan_swap.tcl $(PNR_INPUTS_$(1)) -- \
	  env $(PNR_ENV_$(1)) NETLIST=build/$(2)/synth.v $(PNR_RUN) flow/$(1)/floorplan.tcl

build/$(2)/1_floorplan.odb build/$(2)/1_floorplan.def: build/$(2)/1_floorplan.stamp

$(call pnr_stage,$(1),$(2),2_global_place,1_floorplan,flow/$(if $(filter top,$(1)),top,common)/global_place.tcl)
$(call pnr_stage,$(1),$(2),3_scan_stitch,2_global_place,flow/common/scan_stitch.tcl)
$(call pnr_stage,$(1),$(2),4_detail_place,3_scan_stitch,flow/common/detail_place.tcl)
$(call pnr_stage,$(1),$(2),5_clock_estimate,4_detail_place,flow/common/clock_estimate.tcl)

# Timing with the estimated tree, into reports/placed_timing.rpt.
build/$(2)/placed_timing.stamp: build/$(2)/5_clock_estimate.stamp FORCE
	@flow/redo.sh $$@ build/$(2)/logs/placed_timing.log build/$(2)/5_clock_estimate.odb \
	  flow/common/placed_timing.tcl $(PNR_INPUTS_$(1)) -- \
	  env $(PNR_ENV_$(1)) $(PNR_RUN) flow/common/placed_timing.tcl
	@head -10 build/$(2)/reports/placed_timing.rpt

build/$(2)/$(2).png: build/$(2)/4_detail_place.stamp flow/common/picture.tcl
	env DEF=build/$(2)/4_detail_place.def PICTURE=$$@ $(if $(filter top,$(1)),BLOCK_LEFS=build/nbic_tile/nbic_tile.lef) \
	  $(OPENROAD_RUN) flow/common/picture.tcl > build/$(2)/logs/picture.log 2>&1

build/$(2)/check_floorplan.stamp: build/$(2)/4_detail_place.stamp FORCE
	@flow/redo.sh $$@ build/$(2)/logs/check_floorplan.log build/$(2)/4_detail_place.def \
	  flow/check_floorplan.tcl flow/common/lef.tcl flow/common/pins.tcl flow/common/scan.tcl \
	  flow/$(1)/settings.tcl signoff/$(2).limits.toml $(if $(filter top,$(1)),build/nbic_tile/nbic_tile.lef) -- \
	  env LEVEL=$(1) DEF=build/$(2)/4_detail_place.def LIMITS=signoff/$(2).limits.toml \
	  $(if $(filter top,$(1)),BLOCK_LEFS=build/nbic_tile/nbic_tile.lef) $(OPENROAD_RUN) flow/check_floorplan.tcl
	@tail -n 1 build/$(2)/logs/check_floorplan.log
endef

$(eval $(call pnr_level,tile,nbic_tile))
$(eval $(call pnr_level,top,nbic_top))

# TILE VIEWS
# Written from the tile's final database, one corner a session, from the
# SDC without drivers.
build/nbic_tile/abstract_%.stamp: build/nbic_tile/$(FINAL_STAGE_tile).stamp FORCE
	@flow/redo.sh $@ build/nbic_tile/logs/abstract_$*.log build/nbic_tile/$(FINAL_STAGE_tile).odb \
	  flow/common/abstract.tcl $(PNR_INPUTS_tile) -- \
	  env $(PNR_ENV_tile) ABSTRACT_INPUT=$(FINAL_STAGE_tile) CORNER=$* NBIC_NO_DRIVERS=1 $(PNR_RUN) flow/common/abstract.tcl

build/nbic_tile/nbic_tile.lef build/nbic_tile/nbic_tile_SS.lib: build/nbic_tile/abstract_SS.stamp
build/nbic_tile/nbic_tile_FF.lib: build/nbic_tile/abstract_FF.stamp
build/nbic_tile/nbic_tile_TT.lib: build/nbic_tile/abstract_TT.stamp

# The tile's timing views at every corner, which sign-off's runs of the top
# read, its extraction of the routed top included.
TILE_LIBS := build/nbic_tile/nbic_tile_SS.lib build/nbic_tile/nbic_tile_TT.lib build/nbic_tile/nbic_tile_FF.lib

# ROUTED TILE
# From the clock tree on, the stages time the slow and the fast corner
# together. The router's results depend on its thread count, so that count
# is fixed for these stages alone.
ROUTE_THREADS := 8
ROUTE_INPUTS_tile := $(PNR_INPUTS_tile) flow/common/load_corners.tcl flow/common/scan_reorder.tcl $(wildcard $(ROUTE_HOOKS))

# $(1) stage, $(2) stage before, $(3) script
define tile_route_stage
build/nbic_tile/$(1).stamp: private THREADS := $(ROUTE_THREADS)
build/nbic_tile/$(1).stamp: build/nbic_tile/$(2).stamp FORCE
	@flow/redo.sh $$@ build/nbic_tile/logs/$(1).log build/nbic_tile/$(2).odb $(3) $(ROUTE_INPUTS_tile) -- \
	  env $(PNR_ENV_tile) THREADS=$(ROUTE_THREADS) $$(PNR_RUN) $(3)
	@head -10 build/nbic_tile/reports/$(1).rpt

build/nbic_tile/$(1).odb build/nbic_tile/$(1).def: build/nbic_tile/$(1).stamp
endef
$(eval $(call tile_route_stage,6_cts,4_detail_place,flow/common/cts.tcl))
$(eval $(call tile_route_stage,7_global_route,6_cts,flow/common/global_route.tcl))
$(eval $(call tile_route_stage,8_detail_route,7_global_route,flow/common/detail_route.tcl))
$(eval $(call tile_route_stage,9_final,8_detail_route,flow/common/final.tcl))

build/nbic_tile/9_final.v build/nbic_tile/9_final.spef: build/nbic_tile/9_final.stamp

# ECO
# Each level's routed database is repaired once more against the parasitics
# that sign-off extracts from it (FINAL_STAGE_*). Sign-off's configuration
# names the layout by the variable layout.
ECO_DIR := build/eco_parasitics
# Hold inside a tile can read a few ps worse in flat timing than alone.
ECO_MARGINS_tile := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=4
ECO_MARGINS_top := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=-0.001

# Sign-off's configuration of each design built here.
SIGNOFF_CONFIG_nbic_tile := signoff/nbic_tile.toml
SIGNOFF_CONFIG_nbic_top := signoff/nbic_top.toml

# $(1) level, $(2) design, $(3) routed stage, $(4) inputs of the stage, $(5)
# the router's marker report of the routed stage
define eco_level
$(ECO_DIR)/$(2).stamp: build/$(2)/$(3).stamp $(if $(filter top,$(1)),$(TILE_LIBS)) FORCE
	@flow/redo.sh $$@ $(ECO_DIR)/$(2).log build/$(2)/$(3).def $(SIGNOFF_CONFIG_$(2)) signoff/$(2).limits.toml \
	  $(if $(filter top,$(1)),$(TOP_TILE_LEF) $(TILE_LIBS)) build/versions.txt -- \
	  signoff run $(SIGNOFF_CONFIG_$(2)) --only parasitics -D layout=$(3) --out $(ECO_DIR)/$(2)

build/$(2)/$(FINAL_STAGE_$(1)).stamp: private THREADS := 8
build/$(2)/$(FINAL_STAGE_$(1)).stamp: build/$(2)/$(3).stamp $(ECO_DIR)/$(2).stamp FORCE
	@flow/redo.sh $$@ build/$(2)/logs/$(FINAL_STAGE_$(1)).log build/$(2)/$(3).odb flow/common/eco.tcl $(PNR_HOOK_DIR)/eco.tcl $(PNR_HOOK_DIR)/eco_route_end.tcl \
	  $(ECO_DIR)/$(2)/parasitics/SS.spef $(ECO_DIR)/$(2)/parasitics/FF.spef $(5) $(4) -- \
	  env $(PNR_ENV_$(1)) $(ECO_MARGINS_$(1)) ECO_INPUT=$(3) ECO_OUTPUT=$(FINAL_STAGE_$(1)) ECO_ROUTE_DRC=$(5) \
	  ECO_SPEF_DIR=$(ECO_DIR)/$(2)/parasitics THREADS=8 $$(PNR_RUN) flow/common/eco.tcl
	@cat build/$(2)/reports/$(FINAL_STAGE_$(1))_repairs.rpt

build/$(2)/$(FINAL_STAGE_$(1)).odb build/$(2)/$(FINAL_STAGE_$(1)).def build/$(2)/$(FINAL_STAGE_$(1)).v \
  build/$(2)/$(FINAL_STAGE_$(1)).spef: build/$(2)/$(FINAL_STAGE_$(1)).stamp
endef
$(eval $(call eco_level,tile,nbic_tile,9_final,$(ROUTE_INPUTS_tile),build/nbic_tile/reports/route_drc.rpt))

# The GDS keeps the platform's cells as instances.
PYTHON_EXE ?= python3
TILE_FINAL := build/nbic_tile/$(FINAL_STAGE_tile)
build/nbic_tile/gds.stamp: $(TILE_FINAL).stamp FORCE
	@flow/redo.sh $@ build/nbic_tile/logs/gds.log $(TILE_FINAL).def flow/common/stream.py build/versions.txt -- \
	  $(PYTHON_EXE) flow/common/stream.py $(TILE_FINAL).def $(TILE_FINAL).gds
	@tail -n 1 build/nbic_tile/logs/gds.log

$(TILE_FINAL).gds: build/nbic_tile/gds.stamp

build/nbic_tile/nbic_tile_routed.png: $(TILE_FINAL).stamp flow/common/picture.tcl
	env DEF=$(TILE_FINAL).def PICTURE=$@ $(OPENROAD_RUN) flow/common/picture.tcl \
	  > build/nbic_tile/logs/picture_routed.log 2>&1

.PHONY: cts-tile route-tile final-tile
cts-tile: build/nbic_tile/6_cts.stamp
route-tile: build/nbic_tile/8_detail_route.stamp
final-tile: build/nbic_tile/gds.stamp build/nbic_tile/nbic_tile_routed.png \
  build/nbic_tile/abstract_SS.stamp build/nbic_tile/abstract_TT.stamp build/nbic_tile/abstract_FF.stamp

# A small tile with its pins on the wrong edges, a core far from the
# utilization target and no scan chains must fail the check.
check-floorplan-bad:
	@mkdir -p build/check_floorplan_bad
	@if env LEVEL=tile DEF=tests/cases/tile_bad_floorplan.def LIMITS=signoff/nbic_tile.limits.toml \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl > build/check_floorplan_bad/check.log 2>&1; then \
	  cat build/check_floorplan_bad/check.log; echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep '^FAIL' build/check_floorplan_bad/check.log
	@grep -q '^FAIL: pin' build/check_floorplan_bad/check.log
	@grep -q '^FAIL: utilization' build/check_floorplan_bad/check.log
	@grep -q '^FAIL: scan' build/check_floorplan_bad/check.log
	@echo "the floorplan check failed the bad floorplan, as it must"

.PHONY: place-tile place-top views-tile timing-tile timing-top pictures \
  check-floorplan-tile check-floorplan-top check-floorplan-bad
place-tile: build/nbic_tile/4_detail_place.stamp
place-top: build/nbic_top/4_detail_place.stamp
views-tile: build/nbic_tile/abstract_SS.stamp build/nbic_tile/abstract_FF.stamp
timing-tile: build/nbic_tile/placed_timing.stamp
timing-top: build/nbic_top/placed_timing.stamp
pictures: build/nbic_tile/nbic_tile.png build/nbic_top/nbic_top.png
check-floorplan-tile: build/nbic_tile/check_floorplan.stamp
check-floorplan-top: build/nbic_top/check_floorplan.stamp

PNR_CI_CHECKS := check-floorplan-tile check-floorplan-bad check-floorplan-top
PNR_SIGNOFF_TARGETS := timing-tile timing-top pictures check-floorplan-tile check-floorplan-top final-tile

# TOP BACK END
# Power grid, clock tree, routing and the final views of the top, on eight
# threads. The stages read the two-corner loader and their own hooks from
# tools/hooks/top, which the earlier stages leave alone.
TOP_HOOK_DIR := $(PNR_HOOK_DIR)/top
TOP_INPUTS := flow/top/settings.tcl flow/common/load_corners.tcl flow/common/scan_reorder.tcl flow/top/tile_clock.tcl $(wildcard $(TOP_HOOK_DIR)/*.tcl) \
  $(PNR_INPUTS_top)


# $(1) stage, $(2) stage before, $(3) script
define top_stage
build/nbic_top/$(1).stamp: private THREADS := 8
build/nbic_top/$(1).stamp: build/nbic_top/$(2).stamp FORCE
	@flow/redo.sh $$@ build/nbic_top/logs/$(1).log build/nbic_top/$(2).odb $(3) $(TOP_INPUTS) -- \
	  env $(PNR_ENV_top) $$(PNR_RUN) $(3)

build/nbic_top/$(1).odb build/nbic_top/$(1).def: build/nbic_top/$(1).stamp
endef

$(eval $(call top_stage,6_grid,4_detail_place,flow/top/grid.tcl))
$(eval $(call top_stage,7_cts,6_grid,flow/top/cts.tcl))
$(eval $(call top_stage,8_global_route,7_cts,flow/top/global_route.tcl))
$(eval $(call top_stage,9_detail_route,8_global_route,flow/top/detail_route.tcl))

# The top's routed database goes straight to the repair, which also routes
# again the nets that the router left in a violation, and writes the final
# views.
$(eval $(call eco_level,top,nbic_top,9_detail_route,$(TOP_INPUTS),build/nbic_top/reports/9_route_drc.rpt))

# The top's layout with the tiles' own, streamed by KLayout.
TILE_GDS := $(TILE_FINAL).gds
TOP_FINAL := build/nbic_top/$(FINAL_STAGE_top)

build/nbic_top/gds.stamp: $(TOP_FINAL).stamp build/nbic_tile/gds.stamp FORCE
	@flow/redo.sh $@ build/nbic_top/logs/gds.log $(TOP_FINAL).def flow/top/stream.py \
	  $(TOP_TILE_LEF) $(TILE_GDS) build/versions.txt -- \
	  $(PYTHON_EXE) flow/top/stream.py $(TOP_FINAL).def $(TOP_FINAL).gds \
	  $(TOP_TILE_LEF) $(TILE_GDS)
	@tail -n 1 build/nbic_top/logs/gds.log

$(TOP_FINAL).gds: build/nbic_top/gds.stamp

build/nbic_top/nbic_top_routed.png: $(TOP_FINAL).stamp flow/common/picture.tcl
	env DEF=$(TOP_FINAL).def PICTURE=$@ BLOCK_LEFS=$(TOP_TILE_LEF) \
	  $(OPENROAD_RUN) flow/common/picture.tcl > build/nbic_top/logs/picture_routed.log 2>&1

.PHONY: grid-top cts-top route-top final-top
grid-top: build/nbic_top/6_grid.stamp
cts-top: build/nbic_top/7_cts.stamp
route-top: build/nbic_top/9_detail_route.stamp
final-top: build/nbic_top/gds.stamp build/nbic_top/nbic_top_routed.png

PNR_SIGNOFF_TARGETS += final-top

# CELL GROWTH
# The final cells of each level by the step that placed them.
build/%/reports/cell_growth.rpt: build/%/gds.stamp flow/cell_growth.tcl
	env DATABASE=build/$*/$(FINAL_STAGE_$(if $(filter nbic_top,$*),top,tile)).odb REPORT=$@ \
	  $(if $(filter nbic_top,$*),BLOCK_LEFS=$(TOP_TILE_LEF)) $(PNR_RUN) flow/cell_growth.tcl > build/$*/logs/cell_growth.log 2>&1

.PHONY: cell-growth
cell-growth: build/nbic_tile/reports/cell_growth.rpt build/nbic_top/reports/cell_growth.rpt
	@head -n 20 $^
