# RESET CHECK
# A run passes only on a clean exit and the bench's own verdict line, so a run
# that cannot compile or start fails.
XCHECK_DIR := build/xcheck
XCHECK_BENCH := tests/reset_xcheck_tb.sv
XCHECK_RTL = $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))
XCHECK_TILE_RTL = $(TILE_RTL)

.PHONY: xcheck xcheck-rtl xcheck-tile-netlist xcheck-top-netlist xcheck-bad

xcheck: xcheck-rtl xcheck-tile-netlist xcheck-top-netlist

# CELL MODELS
# The kit models only its regular-threshold cells. The low and super-low
# threshold cells have the same functions, so their models are renamed copies
# of those, made at run time in the build folder.
XCHECK_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
XCHECK_KIT_MODELS := $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
XCHECK_FLAVOR_MODELS := $(foreach flavor,L SL,\
  $(patsubst $(XCHECK_CELL_DIR)/%.v,$(XCHECK_DIR)/cells/%_$(flavor).v,$(XCHECK_KIT_MODELS)))

$(XCHECK_DIR)/cells/%_L.v: $(XCHECK_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(XCHECK_DIR)/cells/%_SL.v: $(XCHECK_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1) run name, $(2) bench top, $(3) design files, $(4) cell models, $(5) more options
define xcheck_run
	@test -n "$(XCHECK_KIT_MODELS)" || { echo "no cell models in $(XCHECK_CELL_DIR)"; exit 1; }
	@test -n "$(strip $(3))" || { echo "$(1): no design files"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@echo "=== $(1)"
	@status=0; \
	$(SIM_RUN) $(5) $(3) $(XCHECK_BENCH) $(foreach model,$(4),$(SIM_LIBRARY) $(model)) $(SIM_TOP) $(2) > $(XCHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/$(1).log; then \
	  grep -E '^reset_xcheck' $(XCHECK_DIR)/$(1).log; \
	else \
	  tail -n 40 $(XCHECK_DIR)/$(1).log; echo "$(1): FAIL (exit $$status), log in $(XCHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

# RTL
# The RTL instantiates kit cells for its clamps and clock gates, so it also
# reads the kit's models.
xcheck-rtl:
	$(call xcheck_run,rtl_top,reset_xcheck_tb,$(XCHECK_RTL),$(XCHECK_KIT_MODELS),)
	$(call xcheck_run,rtl_tile,reset_xcheck_tile_tb,$(XCHECK_TILE_RTL),$(XCHECK_KIT_MODELS),)

# NETLISTS
# Cell timing is off, so the netlists run with zero delay like the RTL. The
# bench reads the package for its port widths.
XCHECK_NETLIST_MODELS = $(XCHECK_KIT_MODELS) $(XCHECK_FLAVOR_MODELS)
XCHECK_TILE_NETLIST := rtl/nbic_pkg.sv build/nbic_tile/synth.v
XCHECK_TOP_NETLIST := rtl/nbic_pkg.sv build/nbic_top/synth.v build/nbic_tile/synth.v

xcheck-tile-netlist: build/nbic_tile/synth.v $(XCHECK_FLAVOR_MODELS)
	$(call xcheck_run,netlist_tile,reset_xcheck_tile_tb,$(XCHECK_TILE_NETLIST),$(XCHECK_NETLIST_MODELS),$(SIM_ZERO_DELAY))

xcheck-top-netlist: build/nbic_top/synth.v build/nbic_tile/synth.v $(XCHECK_FLAVOR_MODELS)
	$(call xcheck_run,netlist_top,reset_xcheck_tb,$(XCHECK_TOP_NETLIST),$(XCHECK_NETLIST_MODELS),$(SIM_ZERO_DELAY))

# FAILING CASE
# A copy of the tile RTL without the reset of a section's active flag. The
# check must fail on it with coef_active unknown, so this target fails.
XCHECK_BAD_CASE := tests/cases/reset_xcheck_active.patch
XCHECK_BAD_DIR := $(XCHECK_DIR)/bad

xcheck-bad:
	@rm -rf $(XCHECK_BAD_DIR)
	@mkdir -p $(XCHECK_BAD_DIR)
	@cp --parents $(XCHECK_TILE_RTL) $(XCHECK_BAD_DIR)/
	@patch -s -d $(XCHECK_BAD_DIR) -p1 < $(XCHECK_BAD_CASE)
	$(call xcheck_run,bad_tile,reset_xcheck_tile_tb,$(addprefix $(XCHECK_BAD_DIR)/,$(XCHECK_TILE_RTL)),$(XCHECK_KIT_MODELS),)

# SCAN SHIFT
# The bench shifts a pattern through every chain of the stitched netlists
# from the reset state. Each chain's length comes from the stitch record in
# the stitch stage's log.
SCAN_DIR := build/scancheck
SCAN_BENCH := tests/scan_shift_tb.sv
TILE_STITCH_RECORD := build/nbic_tile/logs/3_scan_stitch.log
TOP_STITCH_RECORD := build/nbic_top/logs/3_scan_stitch.log

.PHONY: scan-tile scan-top scan-bad flat-timing flat-timing-bad check-slvt check-slvt-bad

# Netlists, and parasitics where $(4) is set, written from a level's database.
# $(1) level, $(2) design, $(3) stage, $(4) SPEF wanted
define level_netlist
$(SCAN_DIR)/$(2)_$(3).stamp: build/$(2)/$(3).stamp FORCE
	@flow/redo.sh $$@ $(SCAN_DIR)/logs/$(2)_$(3).log build/$(2)/$(3).odb flow/level_netlist.tcl $(PNR_INPUTS_$(1)) -- \
	  env $(PNR_ENV_$(1)) STAGE=$(3) NETLIST=$(SCAN_DIR)/$(2)_$(3).v $(if $(4),SPEF=$(SCAN_DIR)/$(2)_$(3).spef) \
	  $(PNR_RUN) flow/level_netlist.tcl

$(SCAN_DIR)/$(2)_$(3).v $(if $(4),$(SCAN_DIR)/$(2)_$(3).spef): $(SCAN_DIR)/$(2)_$(3).stamp
endef
$(eval $(call level_netlist,tile,nbic_tile,4_detail_place,))
$(eval $(call level_netlist,top,nbic_top,4_detail_place,))
$(eval $(call level_netlist,tile,nbic_tile,5_clock_estimate,spef))
$(eval $(call level_netlist,top,nbic_top,5_clock_estimate,spef))

# $(1) run name, $(2) bench top, $(3) design files, $(4) stitch records as
# LOG:PREFIX, $(5) number of chain lengths
define scan_run
	@test -n "$(XCHECK_KIT_MODELS)" || { echo "no cell models in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "=== $(1)"
	@plusargs=""; \
	for record in $(4); do \
	  log=$${record%%:*}; prefix=$${record##*:}; \
	  test -f $$log || { echo "$(1): no stitch record $$log"; exit 1; }; \
	  plusargs="$$plusargs $$(sed -n "s/^scan chain \([0-9]*\): \([0-9]*\) flops on .*/+$$prefix\1=\2/p" $$log)"; \
	done; \
	if [ $$(echo $$plusargs | wc -w) -ne $(5) ]; then \
	  echo "$(1): the stitch records give$$plusargs, not $(5) chain lengths"; exit 1; \
	fi; \
	status=0; \
	$(SIM_RUN) $(SIM_ZERO_DELAY) $(3) $(SCAN_BENCH) $(foreach model,$(XCHECK_NETLIST_MODELS),$(SIM_LIBRARY) $(model)) \
	  $(SIM_TOP) $(2) $$plusargs > $(SCAN_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1).log; then \
	  grep -E 'chain [0-9]+: length|chains,' $(SCAN_DIR)/$(1).log; \
	else \
	  tail -n 40 $(SCAN_DIR)/$(1).log; echo "$(1): FAIL (exit $$status), log in $(SCAN_DIR)/$(1).log"; exit 1; \
	fi
endef

# The detail-placed tile, its 4 chains alone.
scan-tile: $(SCAN_DIR)/nbic_tile_4_detail_place.stamp $(XCHECK_FLAVOR_MODELS)
	$(call scan_run,scan_tile,scan_shift_tile_tb,rtl/nbic_pkg.sv $(SCAN_DIR)/nbic_tile_4_detail_place.v,\
	  $(TILE_STITCH_RECORD):length,4)

# The detail-placed top with the tile's netlist in all eight instances: 16
# tile chains, each through two tiles and their clamps, and 4 always-on chains.
scan-top: $(SCAN_DIR)/nbic_top_4_detail_place.stamp $(SCAN_DIR)/nbic_tile_4_detail_place.stamp $(XCHECK_FLAVOR_MODELS)
	$(call scan_run,scan_top,scan_shift_tb,\
	  rtl/nbic_pkg.sv $(SCAN_DIR)/nbic_top_4_detail_place.v $(SCAN_DIR)/nbic_tile_4_detail_place.v,\
	  $(TILE_STITCH_RECORD):tile_length $(TOP_STITCH_RECORD):aon_length,8)

# FAILING CASE
# The tile with chain 2 joined past its second flop, against the unchanged
# stitch record. The bench must measure the chain one flop short and in the
# other polarity, so this target fails.
SCAN_BAD_DIR := $(SCAN_DIR)/bad

scan-bad: build/nbic_tile/4_detail_place.stamp $(XCHECK_FLAVOR_MODELS)
	@rm -rf $(SCAN_BAD_DIR)
	@mkdir -p $(SCAN_BAD_DIR)
	@env PLACED_DB=build/nbic_tile/4_detail_place.odb BAD_DB=$(SCAN_BAD_DIR)/4_detail_place.odb \
	  $(PNR_RUN) tests/cases/scan_skip_flop.tcl > $(SCAN_BAD_DIR)/skip_flop.log 2>&1
	@env $(PNR_ENV_tile) BUILD_DIR=$(SCAN_BAD_DIR) STAGE=4_detail_place NETLIST=$(SCAN_BAD_DIR)/nbic_tile.v \
	  $(PNR_RUN) flow/level_netlist.tcl > $(SCAN_BAD_DIR)/netlist.log 2>&1
	$(call scan_run,bad/scan_tile,scan_shift_tile_tb,rtl/nbic_pkg.sv $(SCAN_BAD_DIR)/nbic_tile.v,\
	  $(TILE_STITCH_RECORD):length,4)

# FLAT TIMING
# The top and the tile's eight copies timed as one netlist, each mode and
# corner in a session of its own. The routed netlists and SPEFs are taken
# once they exist, and until then those written from the placed databases
# with their estimated trees and estimated parasitics.
FLAT_DIR := $(SCAN_DIR)/flat
FLAT_MODES := func bypass shift capture
FLAT_CORNERS := SS FF

final_stage = $(if $(filter nbic_top,$(1)),10_final,9_final)
level_final = $(and $(wildcard build/$(1)/$(call final_stage,$(1)).v),$(wildcard build/$(1)/$(call final_stage,$(1)).spef))
level_timing_files = $(if $(call level_final,$(1)),build/$(1)/$(call final_stage,$(1)).v build/$(1)/$(call final_stage,$(1)).spef,\
  $(SCAN_DIR)/$(1)_5_clock_estimate.v $(SCAN_DIR)/$(1)_5_clock_estimate.spef)
FLAT_TILE := $(call level_timing_files,nbic_tile)
FLAT_TOP := $(call level_timing_files,nbic_top)

# $(1) session name, $(2) corner, $(3) mode, $(4) top SPEF, $(5) more SDC files
flat_session = env CORNER=$(2) NBIC_MODE=$(3) SDC=$(TOP_SDC) \
  TILE_NETLIST=$(word 1,$(FLAT_TILE)) TILE_SPEF=$(word 2,$(FLAT_TILE)) \
  TOP_NETLIST=$(word 1,$(FLAT_TOP)) TOP_SPEF=$(4) $(if $(5),EXTRA_SDC='$(5)') \
  REPORT=$(FLAT_DIR)/$(1).rpt $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1

flat-timing: $(FLAT_TILE) $(FLAT_TOP)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@echo "tile: $(FLAT_TILE)" | tee $(FLAT_DIR)/sources.txt
	@echo "top: $(FLAT_TOP)" | tee -a $(FLAT_DIR)/sources.txt
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_DIR)/$${corner}_$${mode}.log; \
	    if $(call flat_session,$${corner}_$${mode},$$corner,$$mode,$(word 2,$(FLAT_TOP)),); then \
	      grep '^flat timing .*ps' $$log | tee -a $(FLAT_DIR)/summary.txt; \
	    else \
	      grep '^flat timing .*ps' $$log >> $(FLAT_DIR)/summary.txt || tail -n 20 $$log; \
	      grep -E '^(flat timing .*ps|FAIL|unannotated)' $$log; \
	      echo "FAIL $$corner $$mode, log in $$log" | tee -a $(FLAT_DIR)/summary.txt; \
	    fi; \
	  done; \
	done
	@! grep -q '^FAIL' $(FLAT_DIR)/summary.txt

# FAILING CASE
# The functional mode at SS with the clock cut to 600 ps and a top SPEF
# that holds the clock net alone. The check must fail on both the slack and
# the missing parasitics, so this target fails.
flat-timing-bad: $(FLAT_TILE) $(FLAT_TOP)
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,bad_SS_func,SS,func,tests/cases/flat_clock_net_only.spef,tests/cases/flat_cut_period.sdc); then \
	  echo "flat timing passed the bad case"; \
	fi
	@grep -E '^(flat timing|FAIL|unannotated)' $(FLAT_DIR)/bad_SS_func.log | head -20
	@exit 1

# SLVT SHARE
# Super-low threshold cells at each level, on the final database once it
# exists and on the detail-placed one until then.
level_layout = $(if $(wildcard build/$(1)/9_final.def),build/$(1)/9_final.def,build/$(1)/4_detail_place.def)

# $(1) run name, $(2) DEF, $(3) abstracts of hardened blocks
define slvt_run
	@mkdir -p $(SCAN_DIR)
	@if env DEF=$(2) $(if $(3),BLOCK_LEFS='$(3)') \
	  $(OPENROAD_RUN) flow/check_slvt.tcl > $(SCAN_DIR)/$(1).log 2>&1; then \
	  tail -n 2 $(SCAN_DIR)/$(1).log; \
	else \
	  tail -n 20 $(SCAN_DIR)/$(1).log; echo "$(1): FAIL, log in $(SCAN_DIR)/$(1).log"; exit 1; \
	fi
endef

check-slvt: $(call level_layout,nbic_tile) $(call level_layout,nbic_top) build/nbic_tile/abstract_SS.stamp
	$(call slvt_run,slvt_tile,$(call level_layout,nbic_tile),)
	$(call slvt_run,slvt_top,$(call level_layout,nbic_top),build/nbic_tile/nbic_tile.lef)

# FAILING CASE
# Four cells, two of them super-low threshold, beside a tap and a filler
# that must not count. This target fails.
check-slvt-bad:
	$(call slvt_run,slvt_bad,tests/cases/slvt_heavy.def,)
