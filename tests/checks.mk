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
