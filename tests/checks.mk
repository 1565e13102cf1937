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
# The final netlists of both levels. Cell timing is off, so they run with
# zero delay like the RTL. The bench reads the package for its port widths.
XCHECK_NETLIST_MODELS = $(XCHECK_KIT_MODELS) $(XCHECK_FLAVOR_MODELS)
XCHECK_TILE_NETLIST := rtl/nbic_pkg.sv $(FINAL_NETLIST_tile)
XCHECK_TOP_NETLIST := rtl/nbic_pkg.sv $(FINAL_NETLIST_top) $(FINAL_NETLIST_tile)

xcheck-tile-netlist: $(FINAL_NETLIST_tile) $(XCHECK_FLAVOR_MODELS)
	$(call xcheck_run,netlist_tile,reset_xcheck_tile_tb,$(XCHECK_TILE_NETLIST),$(XCHECK_NETLIST_MODELS),$(SIM_ZERO_DELAY))

xcheck-top-netlist: $(FINAL_NETLIST_top) $(FINAL_NETLIST_tile) $(XCHECK_FLAVOR_MODELS)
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
# The bench shifts a pattern through every chain of the final netlists from
# the reset state, then gives one launch-off-shift capture cycle. Each
# chain's length comes from the stitch record in the stitch stage's log, and
# its first and last flop are traced from the netlist.
SCAN_DIR := build/scancheck
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_ENDS := tests/scan_chain_ends.py
TILE_STITCH_RECORD := build/nbic_tile/logs/3_scan_stitch.log
TOP_STITCH_RECORD := build/nbic_top/logs/3_scan_stitch.log

# Chain ports as IN:OUT, in the benches' order of chains.
TILE_CHAIN_PORTS := $(foreach chain,0 1 2 3,scan_in[$(chain)]:scan_out[$(chain)])
TOP_CHAIN_PORTS := $(foreach chain,$(shell seq 0 15),scan_tile_in[$(chain)]:scan_tile_out[$(chain)]) \
  $(foreach chain,0 1 2 3,scan_aon_in[$(chain)]:scan_aon_out[$(chain)])

.PHONY: scan-tile scan-top scan-bad scan-los-bad flat-timing flat-timing-bad check-slvt check-slvt-bad

# Netlists, and parasitics where $(4) is set, written from a level's database.
# $(1) level, $(2) design, $(3) stage, $(4) SPEF wanted
define level_netlist
$(SCAN_DIR)/$(2)_$(3).stamp: build/$(2)/$(3).stamp FORCE
	@flow/redo.sh $$@ $(SCAN_DIR)/logs/$(2)_$(3).log build/$(2)/$(3).odb flow/level_netlist.tcl $(PNR_INPUTS_$(1)) -- \
	  env $(PNR_ENV_$(1)) STAGE=$(3) NETLIST=$(SCAN_DIR)/$(2)_$(3).v $(if $(4),SPEF=$(SCAN_DIR)/$(2)_$(3).spef) \
	  $(PNR_RUN) flow/level_netlist.tcl

$(SCAN_DIR)/$(2)_$(3).v $(if $(4),$(SCAN_DIR)/$(2)_$(3).spef): $(SCAN_DIR)/$(2)_$(3).stamp
endef
$(eval $(call level_netlist,tile,nbic_tile,5_clock_estimate,spef))
$(eval $(call level_netlist,top,nbic_top,5_clock_estimate,spef))

# The simulator's exit status is left in $(SCAN_DIR)/$(1).status.
# $(1) run name, $(2) bench top, $(3) netlists, $(4) stitch records as
# LOG:PREFIX, $(5) number of chain lengths, $(6) module of the level, $(7)
# its chain ports, $(8) chain ports of the tile inside it, $(9) more plusargs
define scan_simulate
	@test -n "$(XCHECK_KIT_MODELS)" || { echo "no cell models in $(XCHECK_CELL_DIR)"; exit 1; }
	@mkdir -p $(dir $(SCAN_DIR)/$(1))
	@rm -f $(SCAN_DIR)/$(1).status
	@echo "=== $(1)"
	@python3 $(SCAN_ENDS) --top $(6) --instance $(2).dut --netlist $(3) --model $(XCHECK_NETLIST_MODELS) \
	  --chain $(foreach port,$(7),'$(port)') $(if $(8),--block-chain $(foreach port,$(8),'$(port)')) \
	  --out $(SCAN_DIR)/$(1)_ends.sv > $(SCAN_DIR)/$(1)_ends.log 2>&1 || \
	  { tail -n 5 $(SCAN_DIR)/$(1)_ends.log; echo "$(1): chain ends not found, log in $(SCAN_DIR)/$(1)_ends.log"; exit 1; }
	@grep '^note:' $(SCAN_DIR)/$(1)_ends.log || true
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
	$(SIM_RUN) $(SIM_ZERO_DELAY) rtl/nbic_pkg.sv $(3) $(SCAN_DIR)/$(1)_ends.sv $(SCAN_BENCH) \
	  $(foreach model,$(XCHECK_NETLIST_MODELS),$(SIM_LIBRARY) $(model)) \
	  $(SIM_TOP) $(2) $$plusargs $(9) > $(SCAN_DIR)/$(1).log 2>&1 || status=$$?; \
	echo $$status > $(SCAN_DIR)/$(1).status
endef

# $(1) to $(8) as for scan_simulate
define scan_run
$(call scan_simulate,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),)
	@if [ "$$(cat $(SCAN_DIR)/$(1).status)" = 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/$(1).log; then \
	  grep -E 'chain [0-9]+: length|^launch off shift|chains,|^SCAN PASS' $(SCAN_DIR)/$(1).log; \
	else \
	  tail -n 40 $(SCAN_DIR)/$(1).log; \
	  echo "$(1): FAIL (exit $$(cat $(SCAN_DIR)/$(1).status)), log in $(SCAN_DIR)/$(1).log"; exit 1; \
	fi
endef

# The final tile, its 4 chains alone.
scan-tile: $(FINAL_NETLIST_tile) $(XCHECK_FLAVOR_MODELS)
	$(call scan_run,scan_tile,scan_shift_tile_tb,$(FINAL_NETLIST_tile),$(TILE_STITCH_RECORD):length,4,\
	  nbic_tile,$(TILE_CHAIN_PORTS),)

# The final top with the tile's netlist in all eight instances: 16 tile
# chains, each through two tiles and their clamps, and 4 always-on chains.
scan-top: $(FINAL_NETLIST_top) $(FINAL_NETLIST_tile) $(XCHECK_FLAVOR_MODELS)
	$(call scan_run,scan_top,scan_shift_tb,$(FINAL_NETLIST_top) $(FINAL_NETLIST_tile),\
	  $(TILE_STITCH_RECORD):tile_length $(TOP_STITCH_RECORD):aon_length,8,nbic_top,$(TOP_CHAIN_PORTS),$(TILE_CHAIN_PORTS))

# FAILING CASES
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
	$(call scan_run,bad/scan_tile,scan_shift_tile_tb,$(SCAN_BAD_DIR)/nbic_tile.v,$(TILE_STITCH_RECORD):length,4,\
	  nbic_tile,$(TILE_CHAIN_PORTS),)

# The final tile with its scan enable held high through the capture edge.
# The bench must fail at the capture edge on the first and last flop of
# every chain and nowhere else. This target passes when it does.
SCAN_LOS_ENDS := $(words $(TILE_CHAIN_PORTS) $(TILE_CHAIN_PORTS))

scan-los-bad: $(FINAL_NETLIST_tile) $(XCHECK_FLAVOR_MODELS)
	$(call scan_simulate,los_bad_tile,scan_shift_tile_tb,$(FINAL_NETLIST_tile),$(TILE_STITCH_RECORD):length,4,\
	  nbic_tile,$(TILE_CHAIN_PORTS),,+hold_scan_enable)
	@log=$(SCAN_DIR)/los_bad_tile.log; \
	grep -E 'at the (launch|capture) edge|^launch off shift|chains,' $$log; \
	if [ "$$(cat $(SCAN_DIR)/los_bad_tile.status)" = 0 ] || grep -qx 'SCAN PASS' $$log; then \
	  echo "los_bad_tile: the bench passed with the scan enable held high"; exit 1; \
	fi; \
	if [ $$(grep -c 'scan enable 1 at the capture edge' $$log) -ne $(SCAN_LOS_ENDS) ] || \
	  ! grep -q 'chains, [0-9]* shifts, $(SCAN_LOS_ENDS) failed' $$log; then \
	  echo "los_bad_tile: the bench did not fail at exactly the $(SCAN_LOS_ENDS) chain ends, log in $$log"; exit 1; \
	fi; \
	echo "los_bad_tile: the bench failed at the capture edge, as it must"

# FLAT TIMING
# The top and the tile's eight copies timed as one netlist, each mode and
# corner in a session of its own. Once the final databases exist, their
# netlists are timed with the parasitics that sign-off extracts from them
# (the hand-off's extraction, CORNER.spef for each corner); the router's own
# extraction holds about 11% more capacitance (runs/eco-1.rst). Until then
# the netlists and SPEFs written from the placed databases with their
# estimated trees and estimated parasitics are taken.
FLAT_DIR := $(SCAN_DIR)/flat
FLAT_MODES := func bypass shift capture
FLAT_CORNERS := SS FF
FLAT_EXTRACTION := build/handoff/extraction

final_stage = $(if $(filter nbic_top,$(1)),$(FINAL_STAGE_top),$(FINAL_STAGE_tile))
level_final = $(wildcard build/$(1)/$(call final_stage,$(1)).v)
level_timing_files = $(if $(call level_final,$(1)),build/$(1)/$(call final_stage,$(1)).v $(FLAT_EXTRACTION)/$(1)/parasitics/CORNER.spef,\
  $(SCAN_DIR)/$(1)_5_clock_estimate.v $(SCAN_DIR)/$(1)_5_clock_estimate.spef)
level_timing_inputs = $(if $(call level_final,$(1)),build/$(1)/$(call final_stage,$(1)).v $(FLAT_EXTRACTION)/$(1)/report.json,\
  $(SCAN_DIR)/$(1)_5_clock_estimate.v $(SCAN_DIR)/$(1)_5_clock_estimate.spef)
FLAT_TILE := $(call level_timing_files,nbic_tile)
FLAT_TOP := $(call level_timing_files,nbic_top)
FLAT_INPUTS := $(call level_timing_inputs,nbic_tile) $(call level_timing_inputs,nbic_top)

# $(1) session name, $(2) corner, $(3) mode, $(4) top SPEF, $(5) more SDC files
flat_session = env CORNER=$(2) NBIC_MODE=$(3) SDC=$(TOP_SDC) \
  TILE_NETLIST=$(word 1,$(FLAT_TILE)) TILE_SPEF=$(subst CORNER,$(2),$(word 2,$(FLAT_TILE))) \
  TOP_NETLIST=$(word 1,$(FLAT_TOP)) TOP_SPEF=$(subst CORNER,$(2),$(4)) $(if $(5),EXTRA_SDC='$(5)') \
  REPORT=$(FLAT_DIR)/$(1).rpt $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1

flat-timing: $(FLAT_INPUTS)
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
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,bad_SS_func,SS,func,tests/cases/flat_clock_net_only.spef,tests/cases/flat_cut_period.sdc); then \
	  echo "flat timing passed the bad case"; \
	fi
	@grep -E '^(flat timing|FAIL|unannotated)' $(FLAT_DIR)/bad_SS_func.log | head -20
	@exit 1

# SLVT SHARE
# Super-low threshold cells at each level, on the final database once it
# exists and on the detail-placed one until then.
level_layout = $(if $(wildcard build/$(1)/$(call final_stage,$(1)).def),build/$(1)/$(call final_stage,$(1)).def,build/$(1)/4_detail_place.def)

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
