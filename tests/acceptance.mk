# POWER-CYCLE ACCEPTANCE
# The final netlists of the top and of the tile in all eight instances, taken
# through a power-down and back up under the bench's workload. A run passes
# only on a clean exit and the bench's verdict line, so a run that cannot
# compile or start fails.

ACCEPTANCE_DIR := build/acceptance
ACCEPTANCE_BENCH := tests/acceptance_tb.sv
ACCEPTANCE_STATE := $(ACCEPTANCE_DIR)/state.sv

# The bench's packages and interfaces, without its top module.
ACCEPTANCE_TB_FILES = $(filter-out tb/nbic_tb.sv,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/nbic_top.json 2>/dev/null))
ACCEPTANCE_FILES = rtl/nbic_pkg.sv $(FINAL_NETLIST_top) $(FINAL_NETLIST_tile) $(ACCEPTANCE_STATE) \
  $(ACCEPTANCE_TB_FILES) $(ACCEPTANCE_BENCH)

.PHONY: acceptance acceptance-sdf acceptance-bad

# CELL MODELS
# The kit's regular-threshold models, and renamed copies of them for the low
# and super-low threshold cells.
ACCEPTANCE_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
ACCEPTANCE_KIT_MODELS := $(wildcard $(ACCEPTANCE_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
ACCEPTANCE_FLAVOR_MODELS := $(foreach flavor,L SL,\
  $(patsubst $(ACCEPTANCE_CELL_DIR)/%.v,$(ACCEPTANCE_DIR)/cells/%_$(flavor).v,$(ACCEPTANCE_KIT_MODELS)))
ACCEPTANCE_MODELS = $(ACCEPTANCE_KIT_MODELS) $(ACCEPTANCE_FLAVOR_MODELS)

$(ACCEPTANCE_DIR)/cells/%_L.v: $(ACCEPTANCE_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(ACCEPTANCE_DIR)/cells/%_SL.v: $(ACCEPTANCE_CELL_DIR)/%.v
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# STATE LISTS
# The flops of both netlists, and the tile's port buffers and clock root
# that the bench drives while the rail is off.
$(ACCEPTANCE_STATE): $(FINAL_NETLIST_tile) $(FINAL_NETLIST_top) tests/acceptance_state.py
	@mkdir -p $(@D)
	python3 tests/acceptance_state.py --tile $(FINAL_NETLIST_tile) --top $(FINAL_NETLIST_top) --out $@

# $(1) run name, $(2) simulator options and plusargs
define acceptance_run
	@test -n "$(ACCEPTANCE_KIT_MODELS)" || { echo "no cell models in $(ACCEPTANCE_CELL_DIR)"; exit 1; }
	@test -n "$(ACCEPTANCE_TB_FILES)" || { echo "the design description lists no bench files"; exit 1; }
	@echo "=== acceptance $(1)"
	@status=0; start=$$(date +%s); \
	$(SIM_RUN) $(2) $(ACCEPTANCE_FILES) $(foreach model,$(ACCEPTANCE_MODELS),$(SIM_LIBRARY) $(model)) \
	  $(SIM_TOP) acceptance_tb > $(ACCEPTANCE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "FIGURE acceptance_wall_s $$(( $$(date +%s) - start ))" >> $(ACCEPTANCE_DIR)/$(1).log; \
	grep -E '^(pair [0-7]|ERROR|errors:|FIGURE acceptance|outputs checked|tile pins checked|ACCEPTANCE)' $(ACCEPTANCE_DIR)/$(1).log \
	  | grep -v 'seeded by\|sections loaded'; \
	if [ $$status -ne 0 ] || ! grep -qx 'ACCEPTANCE PASS' $(ACCEPTANCE_DIR)/$(1).log; then \
	  tail -n 20 $(ACCEPTANCE_DIR)/$(1).log; echo "acceptance $(1): FAIL (exit $$status), log in $(ACCEPTANCE_DIR)/$(1).log"; exit 1; \
	fi
endef

# ZERO DELAY
acceptance: $(ACCEPTANCE_STATE) $(ACCEPTANCE_FLAVOR_MODELS)
	$(call acceptance_run,zero,$(SIM_ZERO_DELAY))

# ROUTED DELAYS AT SS
# Cell and wire delays of both levels from their own parasitics, written for
# the flat hierarchy. The port budgets count from the mean clock arrival at
# SS, 0.59 ns behind the clk pin on top-route-18 (sign-off's clocks check;
# 0.7 ns on the layouts before its balanced tree), so a pair output can
# settle as late as about 1.22 ns after its launching edge at the pin, while
# the slowest pair input must reach its pin by about 1.32 ns with the capture
# clock at its slow delay. The bench samples and drives in between, 0.64 ns
# behind the falling edge at the pin; at 0.75 ns the inputs of pair 7 missed
# setup at u_pair7.sample_q[0] by 21 ps. The delays slow the simulator about
# fiftyfold, so this run stands apart from acceptance and follows it.
ACCEPTANCE_SDF := $(ACCEPTANCE_DIR)/final_SS.sdf
ACCEPTANCE_LAG_NS := 0.64

$(ACCEPTANCE_SDF): $(FINAL_NETLIST_tile) $(FINAL_NETLIST_top) $(FINAL_NETLIST_tile:.v=.spef) \
  $(FINAL_NETLIST_top:.v=.spef) tests/acceptance_sdf.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	env CORNER=SS NBIC_MODE=func SDC=$(TOP_SDC) TILE_NETLIST=$(FINAL_NETLIST_tile) TOP_NETLIST=$(FINAL_NETLIST_top) \
	  TILE_SPEF=$(FINAL_NETLIST_tile:.v=.spef) TOP_SPEF=$(FINAL_NETLIST_top:.v=.spef) SDF=$@ \
	  $(PNR_RUN) tests/acceptance_sdf.tcl > $(ACCEPTANCE_DIR)/sdf.log 2>&1 || { tail -n 20 $(ACCEPTANCE_DIR)/sdf.log; exit 1; }
	@tail -n 1 $(ACCEPTANCE_DIR)/sdf.log

acceptance-sdf: $(ACCEPTANCE_STATE) $(ACCEPTANCE_FLAVOR_MODELS) $(ACCEPTANCE_SDF) | acceptance
	$(call acceptance_run,sdf_SS,+sdf=$(ACCEPTANCE_SDF) +lag_ns=$(ACCEPTANCE_LAG_NS))

# FAILING CASE
# Tile 5 keeps one coefficient flop at X after the rail returns. The bench
# must see X reach the top's output registers and fail, so this target passes
# only on that verdict.
ACCEPTANCE_BAD_CASE := tests/cases/acceptance_stuck_flop.sv

acceptance-bad: $(ACCEPTANCE_STATE) $(ACCEPTANCE_FLAVOR_MODELS)
	@echo "=== acceptance bad"
	@status=0; \
	$(SIM_RUN) $(SIM_ZERO_DELAY) $(ACCEPTANCE_FILES) $(ACCEPTANCE_BAD_CASE) \
	  $(foreach model,$(ACCEPTANCE_MODELS),$(SIM_LIBRARY) $(model)) \
	  $(SIM_TOP) acceptance_tb > $(ACCEPTANCE_DIR)/bad.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|errors:|[0-9]+ errors|ACCEPTANCE)' $(ACCEPTANCE_DIR)/bad.log; \
	if ! grep -qx 'ACCEPTANCE FAIL' $(ACCEPTANCE_DIR)/bad.log || \
	  ! grep -q '^ERROR .* always-on flops unknown: u_pair5\.' $(ACCEPTANCE_DIR)/bad.log; then \
	  tail -n 20 $(ACCEPTANCE_DIR)/bad.log; \
	  echo "acceptance bad: the bench did not report X in pair 5's always-on flops (exit $$status)"; exit 1; \
	fi
	@echo "acceptance bad: the bench failed on the stuck flop, as it must"
