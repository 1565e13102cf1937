# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own, as
# .odb for the router and as DEF for the open tools. flow/redo.sh redoes a
# stage only when something that it reads has changed.
OPENROAD ?= openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

PNR_COMMON := flow/common/lef.tcl flow/common/liberty.tcl flow/common/load.tcl \
  flow/common/pins.tcl flow/common/report.tcl flow/common/scan.tcl
PNR_HOOKS := $(wildcard $(PNR_HOOK_DIR)/*.tcl)
PNR_ENV_tile := PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=tile BUILD_DIR=build/nbic_tile SDC=$(TILE_SDC)
PNR_ENV_top := PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=top BUILD_DIR=build/nbic_top SDC=$(TOP_SDC) \
  BLOCK_LEFS=build/nbic_tile/nbic_tile.lef BLOCK_LIBS=build/nbic_tile/nbic_tile_CORNER.lib
PNR_INPUTS_tile := $(TILE_SDC) flow/tile/settings.tcl $(PNR_COMMON) $(PNR_HOOKS) build/versions.txt
PNR_INPUTS_top := $(TOP_SDC) flow/top/settings.tcl $(PNR_COMMON) $(PNR_HOOKS) build/versions.txt \
  build/nbic_tile/nbic_tile.lef build/nbic_tile/nbic_tile_SS.lib build/nbic_tile/nbic_tile_FF.lib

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

$(call pnr_stage,$(1),$(2),2_global_place,1_floorplan,flow/common/global_place.tcl)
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
# Written from the placed tile with its estimated tree, one corner a
# session, from the SDC without drivers.
build/nbic_tile/abstract_%.stamp: build/nbic_tile/5_clock_estimate.stamp FORCE
	@flow/redo.sh $@ build/nbic_tile/logs/abstract_$*.log build/nbic_tile/5_clock_estimate.odb \
	  flow/common/abstract.tcl $(PNR_INPUTS_tile) -- \
	  env $(PNR_ENV_tile) CORNER=$* NBIC_NO_DRIVERS=1 $(PNR_RUN) flow/common/abstract.tcl

build/nbic_tile/nbic_tile.lef build/nbic_tile/nbic_tile_SS.lib: build/nbic_tile/abstract_SS.stamp
build/nbic_tile/nbic_tile_FF.lib: build/nbic_tile/abstract_FF.stamp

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
PNR_SIGNOFF_TARGETS := timing-tile timing-top pictures check-floorplan-tile check-floorplan-top
