# RELEASE 1.2: THE SHIPPED TOP, AN ECO OF RELEASE 1.1'S TOP
# rtl/ and tb/ hold release 1.2's sources. Release 1.1's top, the ECO's
# start, is built in build/nbic_top by the top's own flow (flow/pnr.mk)
# from release 1.1's sources, which make recovers from the repository
# itself: the reverse patches of start/ applied to a copy of rtl/, tb/ and
# model/. The shipped top is built from the start's repaired database by
# the stages below, each reading the database of the one before, in
# build/nbic_top_eco, and signed off by signoff/nbic_top.toml.
ECO_BUILD := build/nbic_top_eco
ECO_START := build/nbic_top/$(FINAL_STAGE_top)

# START SOURCES
START_SRC := build/nbic_top/src
START_PATCHES := $(sort $(wildcard start/*.patch))

$(START_SRC).stamp: build/versions.txt FORCE
	@test -n "$(START_PATCHES)" || { echo "no patch in start/"; exit 1; }
	@flow/redo.sh $@ build/nbic_top/logs/src.log $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(START_PATCHES) -- \
	  bash -c 'set -e; rm -rf $(START_SRC); mkdir -p $(START_SRC); cp -r rtl tb model $(START_SRC)/; \
	  for patch in $(START_PATCHES); do echo "$$patch"; patch -p1 --no-backup-if-mismatch -d $(START_SRC) < $$patch; done'

start-src: $(START_SRC).stamp

build/nbic_top/synth.stamp build/nbic_top/reference.stamp build/nbic_top/proof_reference.stamp: $(START_SRC).stamp
acceptance acceptance-sdf acceptance-bad: $(START_SRC).stamp

ECO_RTL = $(TOP_RTL)

# SYNTHESIS
# The stand-alone synthesis of rtl/, the source of the patch's cones, with
# the settings of release 1.1's top.
$(ECO_BUILD)/synth.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/synth.log $(ECO_RTL) $(TOP_SDC) tools/synth.tcl build/versions.txt -- \
	  env SYNTH_TOP=nbic_top SYNTH_FILES='$(ECO_RTL)' SYNTH_BLACKBOXES='nbic_tile' SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_OUT=$(ECO_BUILD) SYNTH_EFFORT=$(SYNTH_EFFORT) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIB_FILES='$(LIB_FILES)' THREADS=$(THREADS) $(SYNTH_RUN)
	@cat $(ECO_BUILD)/summary.txt

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp

# EQUIVALENCE
# The patched top's synthesized netlist against its RTL, with the tiles as
# black boxes and scan, which synthesis does not add, absent from both.
$(ECO_BUILD)/reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/reference.log $(ECO_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile \
	  --findings $(ECO_BUILD)/reference.findings -o $(ECO_BUILD)/reference.v $(ECO_RTL)

$(ECO_BUILD)/equiv.stamp: $(ECO_BUILD)/reference.stamp $(ECO_BUILD)/synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/equiv.log $(ECO_BUILD)/reference.v $(ECO_BUILD)/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv nbic_top $(ECO_BUILD)/reference.v \
	  $(ECO_BUILD)/synth.v $(ECO_BUILD)/stages "'clk', 'reg_clk'" ""

.PHONY: start-src synth-eco equiv-eco
synth-eco: $(ECO_BUILD)/synth.stamp
equiv-eco: $(ECO_BUILD)/equiv.stamp

# START
# The released top's repaired database, as the top's own flow builds it.
$(ECO_BUILD)/10_start.stamp: $(ECO_START).stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/10_start.log $(ECO_START).odb $(ECO_START).def $(ECO_START).spef -- \
	  bash -c 'for kind in odb def spef; do cp $(ECO_START).$$kind $(ECO_BUILD)/10_start.$$kind || exit 1; done'

# CONES
# The fan-in cones of the new and rewritten registers, read from the new
# synthesis into a patch description.
ECO_CONES := $(ECO_BUILD)/reports/cones.tcl
PNR_ENV_top_eco := PNR_HOOK_DIR=$(PNR_HOOK_DIR) LEVEL=top BUILD_DIR=$(ECO_BUILD) SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(TOP_TILE_LEF) BLOCK_LIBS=build/nbic_tile/nbic_tile_CORNER.lib
ECO_INPUTS := flow/eco/settings.tcl $(wildcard $(PNR_HOOK_DIR)/eco/*.tcl) $(TOP_INPUTS)

$(ECO_BUILD)/cones.stamp: $(ECO_BUILD)/synth.stamp build/nbic_top/synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/cones.log $(ECO_BUILD)/synth.v build/nbic_top/synth.v flow/eco/cones.tcl $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) ECO_NETLIST=$(ECO_BUILD)/synth.v ECO_START_NETLIST=build/nbic_top/synth.v \
	  ECO_CONES=$(ECO_CONES) $(PNR_RUN) flow/eco/cones.tcl
	@tail -n 1 $(ECO_BUILD)/logs/cones.log

# ECO SYNTHESIS
# Release 1.1's synthesized netlist with the patch's logic edits, the
# netlist that the patched layout implements (flow/eco/eco_synth.tcl). The
# stage reads the patch record to hold its edits to the layout's. The
# equivalence checker proves it equal to the new RTL, and the same proof
# against release 1.1's RTL must fail.
ECO_SYNTH := $(ECO_BUILD)/eco_synth.v

$(ECO_BUILD)/eco_synth.stamp: $(ECO_BUILD)/cones.stamp $(ECO_BUILD)/11_eco_patch.stamp build/nbic_top/synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/eco_synth.log build/nbic_top/synth.v $(ECO_CONES) \
	  $(ECO_BUILD)/reports/11_eco_patch.txt flow/eco/eco_synth.tcl $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) ECO_START_NETLIST=build/nbic_top/synth.v ECO_CONES=$(ECO_CONES) \
	  ECO_PATCH_RECORD=$(ECO_BUILD)/reports/11_eco_patch.txt ECO_SYNTH_NETLIST=$(ECO_SYNTH) \
	  $(PNR_RUN) flow/eco/eco_synth.tcl
	@grep '^eco_synth:' $(ECO_BUILD)/logs/eco_synth.log

$(ECO_SYNTH): $(ECO_BUILD)/eco_synth.stamp

$(ECO_BUILD)/equiv_synth.stamp: $(ECO_BUILD)/reference.stamp $(ECO_BUILD)/eco_synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/equiv_synth.log $(ECO_BUILD)/reference.v $(ECO_SYNTH) \
	  $(ECO_BUILD)/synth.v build/nbic_top/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv_synth nbic_top $(ECO_BUILD)/reference.v \
	  $(ECO_SYNTH) 'build/nbic_top/stages $(ECO_BUILD)/stages' "'clk', 'reg_clk'" ""

# Exit 1 (a difference) is the only outcome that this case takes.
equiv-eco-synth-bad: build/nbic_top/reference.stamp $(ECO_BUILD)/eco_synth.stamp build/nbic_top/synth.stamp
	@status=0; env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv_synth_bad nbic_top build/nbic_top/reference.v \
	  $(ECO_SYNTH) 'build/nbic_top/stages $(ECO_BUILD)/stages' "'clk', 'reg_clk'" "" \
	  > $(ECO_BUILD)/equiv_synth_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the proof of the ECO synthesis against release 1.1's RTL ended with exit $$status, not 1"; exit 1; fi; \
	  echo "the proof of the ECO synthesis against release 1.1's RTL found a difference, as it must"

.PHONY: eco-synth equiv-eco-synth equiv-eco-synth-bad
eco-synth: $(ECO_BUILD)/eco_synth.stamp
equiv-eco-synth: $(ECO_BUILD)/equiv_synth.stamp

# PATCH AND ROUTE
# Eight threads, like the top's routing stages.
$(ECO_BUILD)/11_eco_patch.stamp: private THREADS := 8
$(ECO_BUILD)/11_eco_patch.stamp: $(ECO_BUILD)/10_start.stamp $(ECO_BUILD)/cones.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/11_eco_patch.log $(ECO_BUILD)/10_start.odb $(ECO_CONES) flow/eco/patch.tcl $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) ECO_CONES=$(ECO_CONES) $(PNR_RUN) flow/eco/patch.tcl
	@head -n 3 $(ECO_BUILD)/reports/11_eco_patch.txt

$(ECO_BUILD)/12_eco_route.stamp: private THREADS := 8
$(ECO_BUILD)/12_eco_route.stamp: $(ECO_BUILD)/11_eco_patch.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/12_eco_route.log $(ECO_BUILD)/11_eco_patch.odb flow/eco/route.tcl $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) $(PNR_RUN) flow/eco/route.tcl

$(ECO_BUILD)/11_eco_patch.odb $(ECO_BUILD)/11_eco_patch.def: $(ECO_BUILD)/11_eco_patch.stamp
$(ECO_BUILD)/12_eco_route.odb $(ECO_BUILD)/12_eco_route.def: $(ECO_BUILD)/12_eco_route.stamp

# REPAIR
# The release 1.1 repair stage (flow/common/eco.tcl) with its margins, on
# the parasitics that sign-off extracts from the routed patch, over every
# endpoint.
FINAL_STAGE_top_eco := 13_eco_repair
ECO_PARASITICS := $(ECO_DIR)/nbic_top_eco

$(ECO_PARASITICS).stamp: $(ECO_BUILD)/12_eco_route.stamp $(TILE_LIBS) FORCE
	@flow/redo.sh $@ $(ECO_PARASITICS).log $(ECO_BUILD)/12_eco_route.def signoff/nbic_top.toml \
	  signoff/nbic_top.limits.toml $(TOP_TILE_LEF) $(TILE_LIBS) build/versions.txt -- \
	  signoff run signoff/nbic_top.toml --only parasitics -D layout=12_eco_route --out $(ECO_PARASITICS)

$(ECO_BUILD)/13_eco_repair.stamp: private THREADS := 8
$(ECO_BUILD)/13_eco_repair.stamp: $(ECO_BUILD)/12_eco_route.stamp $(ECO_PARASITICS).stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/13_eco_repair.log $(ECO_BUILD)/12_eco_route.odb flow/common/eco.tcl \
	  $(PNR_HOOK_DIR)/eco.tcl $(PNR_HOOK_DIR)/eco_route_end.tcl $(ECO_PARASITICS)/parasitics/SS.spef \
	  $(ECO_PARASITICS)/parasitics/FF.spef $(ECO_BUILD)/reports/12_eco_route_drc.rpt $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) $(ECO_MARGINS_top) ECO_INPUT=12_eco_route ECO_OUTPUT=13_eco_repair \
	  ECO_ROUTE_DRC=$(ECO_BUILD)/reports/12_eco_route_drc.rpt ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
	  THREADS=8 $(PNR_RUN) flow/common/eco.tcl
	@cat $(ECO_BUILD)/reports/13_eco_repair_repairs.rpt

$(ECO_BUILD)/13_eco_repair.odb $(ECO_BUILD)/13_eco_repair.def $(ECO_BUILD)/13_eco_repair.v \
  $(ECO_BUILD)/13_eco_repair.spef: $(ECO_BUILD)/13_eco_repair.stamp

ECO_FINAL := $(ECO_BUILD)/$(FINAL_STAGE_top_eco)
$(ECO_BUILD)/gds.stamp: $(ECO_FINAL).stamp build/nbic_tile/gds.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/gds.log $(ECO_FINAL).def flow/top/stream.py \
	  $(TOP_TILE_LEF) $(TILE_GDS) build/versions.txt -- \
	  $(PYTHON_EXE) flow/top/stream.py $(ECO_FINAL).def $(ECO_FINAL).gds \
	  $(TOP_TILE_LEF) $(TILE_GDS)
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

$(ECO_FINAL).gds: $(ECO_BUILD)/gds.stamp

.PHONY: patch-eco route-eco final-eco
patch-eco: $(ECO_BUILD)/11_eco_patch.stamp
route-eco: $(ECO_BUILD)/12_eco_route.stamp
final-eco: $(ECO_BUILD)/gds.stamp

# FROZEN LIST
# The except list of the ECO's [frozen] table must name exactly the flops
# that the patch adds and the start cells that it removes.
check-eco-frozen: $(ECO_BUILD)/11_eco_patch.stamp
	@python3 flow/eco/frozen_except.py --record $(ECO_BUILD)/reports/11_eco_patch.txt --cones $(ECO_CONES) \
	  --config signoff/nbic_top.toml

.PHONY: check-eco-frozen

# PROJECT CHECKS OF THE PATCHED TOP
# The checks of the released top run again on the patched top, each in a
# folder of its own, with the patch's netlist, its scan record and its
# bench.
ECO_CHECK_VARS = FINAL_NETLIST_top=$(ECO_FINAL).v
ECO_TB_FILES = $(filter-out tb/nbic_tb.sv %/tb/nbic_tb.sv,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/nbic_top.json 2>/dev/null))
$(eval $(call extraction,top_eco,nbic_top_eco,nbic_top))

.PHONY: xcheck-eco scan-top-eco flat-timing-eco check-slvt-eco check-floorplan-top-eco acceptance-eco acceptance-sdf-eco
xcheck-eco: $(ECO_BUILD)/13_eco_repair.stamp
	@$(MAKE) --no-print-directory xcheck-top-netlist $(ECO_CHECK_VARS) XCHECK_DIR=build/xcheck_eco

scan-top-eco: $(ECO_BUILD)/13_eco_repair.stamp
	@$(MAKE) --no-print-directory scan-top $(ECO_CHECK_VARS) SCAN_DIR=build/scancheck_eco \
	  TOP_STITCH_RECORD=$(ECO_BUILD)/reports/11_eco_patch.txt

flat-timing-eco: $(ECO_BUILD)/13_eco_repair.stamp $(HANDOFF_DIR)/extraction/nbic_top_eco/report.json
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=build/scancheck_eco/flat \
	  FLAT_TOP='$(ECO_FINAL).v $(HANDOFF_DIR)/extraction/nbic_top_eco/parasitics/CORNER.spef' \
	  FLAT_INPUTS='$(call level_timing_inputs,nbic_tile) $(ECO_FINAL).v $(HANDOFF_DIR)/extraction/nbic_top_eco/report.json'

check-slvt-eco: $(ECO_BUILD)/13_eco_repair.stamp
	$(call slvt_run,slvt_top_eco,$(ECO_FINAL).def,build/nbic_tile/nbic_tile.lef)

check-floorplan-top-eco: $(ECO_BUILD)/13_eco_repair.stamp
	@mkdir -p $(ECO_BUILD)/logs
	@env LEVEL=top DEF=$(ECO_FINAL).def LIMITS=signoff/nbic_top.limits.toml BLOCK_LEFS=$(TOP_TILE_LEF) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl > $(ECO_BUILD)/logs/check_floorplan.log 2>&1 || \
	  { grep '^FAIL' $(ECO_BUILD)/logs/check_floorplan.log; tail -n 5 $(ECO_BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/check_floorplan.log

acceptance-eco: $(ECO_BUILD)/13_eco_repair.stamp
	@$(MAKE) --no-print-directory acceptance $(ECO_CHECK_VARS) ACCEPTANCE_DIR=build/acceptance_eco \
	  ACCEPTANCE_TB_FILES='$(ECO_TB_FILES)'

acceptance-sdf-eco: $(ECO_BUILD)/13_eco_repair.stamp
	@$(MAKE) --no-print-directory acceptance-sdf $(ECO_CHECK_VARS) ACCEPTANCE_DIR=build/acceptance_eco \
	  ACCEPTANCE_TB_FILES='$(ECO_TB_FILES)'

# EQUIVALENCE OF THE PATCHED LAYOUT
# The equivalence checker proves the patched top's final layout equal to the patched RTL,
# with the tiles as boxes, scan held off and the scan outputs left out of
# both. The scan enable reaches the flops through a pipeline register that
# powers up free in the proof, so the SE pin of every scan flop is tied low
# in the proof's copy of the netlist (flow/proof_netlist.tcl); scan is the
# concern of the scan checks. The hints are those of both syntheses, since
# the layout keeps release 1.1's logic outside the patch. The same proof
# against release 1.1's RTL must fail.
ECO_PROOF_PORTS := scan_aon_out scan_tile_out
ECO_PROOF_CONSTANTS := test_mode: 0, scan_en_aon: 0, scan_en_tile: 0

$(ECO_BUILD)/proof_reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/proof_reference.log $(ECO_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile $(addprefix --remove-port ,$(ECO_PROOF_PORTS)) \
	  --findings $(ECO_BUILD)/proof_reference.findings -o $(ECO_BUILD)/proof_reference.v $(ECO_RTL)

build/nbic_top/reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ build/nbic_top/reference.log $(START_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile \
	  --findings build/nbic_top/reference.findings -o build/nbic_top/reference.v $(START_RTL)

build/nbic_top/proof_reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ build/nbic_top/proof_reference.log $(START_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile $(addprefix --remove-port ,$(ECO_PROOF_PORTS)) \
	  --findings build/nbic_top/proof_reference.findings -o build/nbic_top/proof_reference.v $(START_RTL)

$(ECO_BUILD)/proof.stamp: $(ECO_BUILD)/13_eco_repair.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/proof_netlist.log $(ECO_FINAL).odb flow/proof_netlist.tcl build/versions.txt -- \
	  env PLACED_DB=$(ECO_FINAL).odb PROOF_REMOVED_PORTS='$(addsuffix *,$(ECO_PROOF_PORTS))' \
	  PROOF_TIED_LOW_PINS=SE PROOF_NETLIST=$(ECO_BUILD)/proof.v $(PNR_RUN) flow/proof_netlist.tcl
	@grep '^proof_netlist:' $(ECO_BUILD)/proof_netlist.log

$(ECO_BUILD)/equiv_layout.stamp: $(ECO_BUILD)/proof_reference.stamp $(ECO_BUILD)/proof.stamp \
  $(ECO_BUILD)/synth.stamp build/nbic_top/synth.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/equiv_layout.log $(ECO_BUILD)/proof_reference.v $(ECO_BUILD)/proof.v \
	  $(ECO_BUILD)/synth.v build/nbic_top/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv_layout nbic_top $(ECO_BUILD)/proof_reference.v \
	  $(ECO_BUILD)/proof.v '$(ECO_BUILD)/stages build/nbic_top/stages' "'clk', 'reg_clk'" "$(ECO_PROOF_CONSTANTS)"

# Exit 1 (a difference, tools/equiv.sh) is the only outcome that this case
# takes; no answer fails it.
equiv-layout-eco-bad: build/nbic_top/proof_reference.stamp $(ECO_BUILD)/proof.stamp $(ECO_BUILD)/synth.stamp \
  build/nbic_top/synth.stamp
	@status=0; env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) $(ECO_BUILD)/equiv_layout_bad nbic_top build/nbic_top/proof_reference.v \
	  $(ECO_BUILD)/proof.v '$(ECO_BUILD)/stages build/nbic_top/stages' "'clk', 'reg_clk'" "$(ECO_PROOF_CONSTANTS)" \
	  > $(ECO_BUILD)/equiv_layout_bad.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the proof of the patched layout against release 1.1's RTL ended with exit $$status, not 1"; exit 1; fi; \
	  echo "the proof of the patched layout against release 1.1's RTL found a difference, as it must"

.PHONY: equiv-layout-eco equiv-layout-eco-bad
equiv-layout-eco: $(ECO_BUILD)/equiv_layout.stamp

# PATCH RECORD
# The patch stage's record of each added and removed cell, its place, the
# chains and the clock leaves, copied into runs/ for the run record.
eco-record: $(ECO_BUILD)/11_eco_patch.stamp
	@{ echo "# Written by flow/eco/patch.tcl (make patch-eco) and copied by make eco-record."; \
	  cat $(ECO_BUILD)/reports/11_eco_patch.txt; } > runs/eco-2-patch.txt
	@wc -l runs/eco-2-patch.txt

.PHONY: eco-record

# HAND-OFF OF THE RELEASED TOP
# Release 1.2 hands off the patched top in build/handoff/nbic_top_eco, with
# the module's own name, nbic_top, on its layout, netlist and views, and
# its constraints and drop maps under the ECO's name.
$(ECO_BUILD)/abstract_%.stamp: $(ECO_BUILD)/13_eco_repair.stamp FORCE
	@flow/redo.sh $@ $(ECO_BUILD)/logs/abstract_$*.log $(ECO_FINAL).odb flow/common/abstract.tcl $(ECO_INPUTS) -- \
	  env $(PNR_ENV_top_eco) ABSTRACT_INPUT=13_eco_repair CORNER=$* NBIC_NO_DRIVERS=1 $(PNR_RUN) flow/common/abstract.tcl

ECO_IR_IMAGES := doc/images/ir_nbic_top_eco_VDD_TILE.png doc/images/ir_nbic_top_eco_VDD.png doc/images/ir_nbic_top_eco_VSS.png

doc/images/ir_nbic_top_eco_%.png: flow/ir_map.py $(TOP_TILE_LEF) FORCE
	@test -f $(IR_DIR)/nbic_top/report.json || { echo "no sign-off run in $(IR_DIR)/nbic_top: make signoff first"; exit 1; }
	$(PYTHON_EXE) flow/ir_map.py $(IR_DIR)/nbic_top $* $@ --block-lef $(TOP_TILE_LEF)

$(eval $(call handoff_constraints,nbic_top_eco,$(ECO_FINAL),$(TOP_SDC),$(HANDOFF_MODES_nbic_top),$(TOP_TILE_LEF),build/nbic_tile/nbic_tile_CORNER.lib))

HANDOFF_ECO := $(HANDOFF_DIR)/nbic_top_eco

.PHONY: handoff-top-eco ir-maps-eco
ir-maps-eco: $(ECO_IR_IMAGES)

handoff-top-eco: $(ECO_FINAL).gds $(ECO_FINAL).v $(foreach corner,$(HANDOFF_CORNERS),$(ECO_BUILD)/abstract_$(corner).stamp) \
  $(HANDOFF_DIR)/extraction/nbic_top_eco/report.json $(HANDOFF_DIR)/constraints/nbic_top_eco/sdc.stamp $(ECO_IR_IMAGES)
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)
	cp $(ECO_FINAL).gds $(HANDOFF_ECO)/nbic_top.gds
	cp $(ECO_FINAL).v $(HANDOFF_ECO)/nbic_top.v
	cp $(ECO_BUILD)/nbic_top.lef $(HANDOFF_ECO)/nbic_top.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(ECO_BUILD)/nbic_top_$$corner.lib $(HANDOFF_ECO)/nbic_top_$$corner.lib && \
	  cp $(HANDOFF_DIR)/extraction/nbic_top_eco/parasitics/$$corner.spef $(HANDOFF_ECO)/nbic_top_$$corner.spef || exit 1; \
	done
	cp flow/upf/nbic_top.upf $(HANDOFF_DIR)/constraints/nbic_top_eco/sdc/* $(ECO_IR_IMAGES) $(HANDOFF_ECO)/

# CLOCK EDGES BY MODE
$(eval $(call clock_edges,nbic_top_eco,$(ECO_FINAL),$(TOP_SDC),$(HANDOFF_MODES_nbic_top),$(TOP_TILE_LEF),build/nbic_tile/nbic_tile_CORNER.lib))

.PHONY: clock-edges
clock-edges: $(CLOCK_EDGES_DIR)/nbic_tile.tsv $(CLOCK_EDGES_DIR)/nbic_top_eco.tsv
