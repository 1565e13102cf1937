SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# SETTINGS
# Thread counts are pinned so that every run repeats exactly.
THREADS := 4
SIGNOFF_JOBS ?= 4
# Extra options of both levels' whole sign-off runs in make signoff, such as
# --release and --record.
SIGNOFF_ARGS ?=
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export THREADS

# Flops without a scan twin, latches and the smallest drive strengths are
# never used, and scan flops enter only by the scan scripts.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

include tools/tools.mk

# The checkout's build link points at a cache folder that a new machine may
# not have yet.
$(shell [ -L build ] && mkdir -p "$$(readlink -m build)")

# SOURCES
# The RTL file lists are those of each level's design description.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
TILE_RTL := $(call design_files,designs/nbic_tile.json)
TOP_RTL := $(call design_files,designs/nbic_top.json)
TILE_SDC := flow/sdc/nbic_tile.sdc
TOP_SDC := flow/sdc/nbic_top.sdc

.PHONY: handoff readme-picture all synth synth-tile synth-top equiv-tile check-placed-tile check-placed-bad \
  early-tile early-top bench-tile bench-top ci signoff clean FORCE
FORCE:

all: signoff

# TOOL VERSIONS
# Rewritten only when a version changes, so that each stage that reads it is
# redone after a tool update.
build/versions.txt: FORCE
	@mkdir -p build
	@echo '$(TOOL_VERSIONS)' | cmp -s - $@ || echo '$(TOOL_VERSIONS)' > $@

# SYNTHESIS
# $(1) level, $(2) RTL files, $(3) SDC, $(4) black boxes
define synthesis
build/$(1)/synth.stamp: build/versions.txt FORCE
	@test -n "$(2)" || { echo "designs/$(1).json lists no RTL files"; exit 1; }
	@flow/redo.sh $$@ build/$(1)/synth.log $(2) $(3) tools/synth.tcl build/versions.txt -- \
	  env SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_BLACKBOXES='$(4)' SYNTH_SDC=$(3) \
	  SYNTH_OUT=build/$(1) SYNTH_EFFORT=$(SYNTH_EFFORT) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIB_FILES='$(LIB_FILES)' THREADS=$(THREADS) $(SYNTH_RUN)
	@cp $(3) build/$(1)/synth.sdc
	@cat build/$(1)/summary.txt

build/$(1)/synth.v build/$(1)/synth.sdc: build/$(1)/synth.stamp
endef
$(eval $(call synthesis,nbic_tile,$(TILE_RTL),$(TILE_SDC),))
$(eval $(call synthesis,nbic_top,$(TOP_RTL),$(TOP_SDC),nbic_tile))

synth-tile: build/nbic_tile/synth.stamp
synth-top: build/nbic_top/synth.stamp
synth: synth-tile synth-top

# PHYSICAL STAGES
include flow/pnr.mk

# PROJECT CHECKS
include tests/checks.mk
include tests/acceptance.mk

# HAND-OFF AND POWER MAPS
include flow/handoff.mk

# PLACED CHECKS
# Unconstrained endpoints, constraints that match nothing and unconnected
# supplies on the tile's placed database.
TILE_PLACED := build/nbic_tile/4_detail_place.odb

build/nbic_tile/check_placed.stamp: $(TILE_PLACED) FORCE
	@flow/redo.sh $@ build/nbic_tile/check_placed.log $(TILE_PLACED) $(TILE_SDC) flow/check_placed.tcl build/versions.txt -- \
	  env PLACED_DB=$(TILE_PLACED) SDC=$(TILE_SDC) \
	  $(PNR_RUN) flow/check_placed.tcl

check-placed-tile: build/nbic_tile/check_placed.stamp

# The same checks must fail on a constraint that matches nothing, on the
# unstitched database, whose scan inputs are unconstrained, and on a cell cut
# from its supply.
BAD_DIR := build/ci/check_placed_bad

check-placed-bad: $(TILE_PLACED) build/nbic_tile/2_global_place.odb
	@mkdir -p $(BAD_DIR)
	@cat $(TILE_SDC) tests/cases/unmatched_constraint.sdc > $(BAD_DIR)/unmatched.sdc
	@env PLACED_DB=$(TILE_PLACED) CUT_DB=$(BAD_DIR)/cut_supply.odb $(PNR_RUN) tests/cases/cut_supply.tcl \
	  > $(BAD_DIR)/cut_supply.log 2>&1
	@for case in "unmatched $(TILE_PLACED) $(BAD_DIR)/unmatched.sdc warnings while reading" \
	  "unstitched build/nbic_tile/2_global_place.odb $(TILE_SDC) unconstrained points" \
	  "cut_supply $(BAD_DIR)/cut_supply.odb $(TILE_SDC) supply pins on no net"; do \
	  set -- $$case; name=$$1; db=$$2; sdc=$$3; shift 3; \
	  if env PLACED_DB=$$db SDC=$$sdc $(PNR_RUN) flow/check_placed.tcl > $(BAD_DIR)/$$name.log 2>&1; then \
	    echo "the placed checks passed the $$name case"; exit 1; \
	  fi; \
	  grep "^FAIL.*$$*" $(BAD_DIR)/$$name.log || { echo "the $$name case failed for another reason"; exit 1; }; \
	done
	@echo "the placed checks failed all three bad cases, as they must"

# EQUIVALENCE
# The placed tile against its RTL, with scan held off and the scan outputs,
# which the RTL ties low, left out of both.
build/nbic_tile/reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ build/nbic_tile/reference.log $(TILE_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_tile --remove-port scan_out \
	  --findings build/nbic_tile/reference.findings -o build/nbic_tile/reference.v $(TILE_RTL)

build/nbic_tile/proof.stamp: $(TILE_PLACED) FORCE
	@flow/redo.sh $@ build/nbic_tile/proof_netlist.log $(TILE_PLACED) flow/proof_netlist.tcl build/versions.txt -- \
	  env PLACED_DB=$(TILE_PLACED) PROOF_REMOVED_PORTS='scan_out*' PROOF_NETLIST=build/nbic_tile/proof.v \
	  $(PNR_RUN) flow/proof_netlist.tcl

build/nbic_tile/equiv.stamp: build/nbic_tile/reference.stamp build/nbic_tile/proof.stamp build/nbic_tile/synth.stamp FORCE
	@flow/redo.sh $@ build/nbic_tile/equiv.log build/nbic_tile/reference.v build/nbic_tile/proof.v \
	  build/nbic_tile/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=1800 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) build/nbic_tile/equiv nbic_tile build/nbic_tile/reference.v \
	  build/nbic_tile/proof.v build/nbic_tile/stages "'clk'" "scan_en: 0, test_mode: 0"

equiv-tile: build/nbic_tile/equiv.stamp

# The top's synthesized netlist against its RTL, with the tiles as black
# boxes and scan, which synthesis does not add, absent from both.
build/nbic_top/reference.stamp: build/versions.txt FORCE
	@flow/redo.sh $@ build/nbic_top/reference.log $(TOP_RTL) build/versions.txt -- \
	  $(SYNTH_REF) --top nbic_top --blackbox nbic_tile \
	  --findings build/nbic_top/reference.findings -o build/nbic_top/reference.v $(TOP_RTL)

build/nbic_top/equiv.stamp: build/nbic_top/reference.stamp build/nbic_top/synth.stamp FORCE
	@flow/redo.sh $@ build/nbic_top/equiv.log build/nbic_top/reference.v build/nbic_top/synth.v tools/equiv.sh -- \
	  env LIB_FILES='$(LIB_FILES)' EQUIV_WALL_S=3600 THREADS=$(THREADS) \
	  $(EQUIV_PROVE) build/nbic_top/equiv nbic_top build/nbic_top/reference.v \
	  build/nbic_top/synth.v build/nbic_top/stages "'clk', 'reg_clk'" ""

.PHONY: equiv-top
equiv-top: build/nbic_top/equiv.stamp

# SIGN-OFF CHECKS
bench-tile:
	signoff run signoff/nbic_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

bench-top:
	signoff run signoff/nbic_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

early-tile: build/nbic_tile/4_detail_place.def
	signoff run signoff/nbic_tile.toml -j $(SIGNOFF_JOBS) --early build/nbic_tile/4_detail_place.def

# The top reads the tile through its views at all three corners.
TILE_VIEWS := build/nbic_tile/abstract_SS.stamp build/nbic_tile/abstract_TT.stamp \
  build/nbic_tile/abstract_FF.stamp

early-top: build/nbic_top/synth.stamp $(TILE_VIEWS)
	signoff run signoff/nbic_top.toml -j $(SIGNOFF_JOBS) --early build/nbic_top/synth.v

# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one failed; the results are counted in
# build/ci/results.txt.
CI_CHECKS := bench-tile bench-top equiv-top check-placed-tile check-placed-bad equiv-tile early-tile \
  early-top scan-tile scan-los-bad $(PNR_CI_CHECKS)

ci:
	@mkdir -p build/ci
	@rm -f build/ci/results.txt
	@for check in $(CI_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check > build/ci/$$check.log 2>&1; then \
	    echo "PASS $$check" | tee -a build/ci/results.txt; \
	  else \
	    tail -n 40 build/ci/$$check.log; \
	    echo "FAIL $$check" | tee -a build/ci/results.txt; \
	  fi; \
	done
	@echo "$$(grep -c '^PASS' build/ci/results.txt) passed, $$(grep -c '^FAIL' build/ci/results.txt) failed"
	@! grep -q '^FAIL' build/ci/results.txt

# FULL SIGN-OFF
# The sign-off runs of the tile and of the top, and every project check on
# their final databases and netlists. Each runs even when an earlier one
# failed, and the results are counted in build/signoff_summary.txt.
SIGNOFF_CHECKS := signoff-tile signoff-top xcheck scan-tile scan-top flat-timing check-slvt \
  check-floorplan-tile check-floorplan-top acceptance
SIGNOFF_LOG_DIR := build/signoff_checks

.PHONY: signoff-tile signoff-top
# Only SIGNOFF PASS passes.
signoff-tile: final-tile $(TILE_VIEWS)
	set -o pipefail; signoff run signoff/nbic_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff_tile.log; \
	  status=$$?; git describe --always --dirty > build/signoff/nbic_tile/commit.txt; exit $$status
	@grep -q '^SIGNOFF PASS' build/signoff_tile.log

signoff-top: final-top $(TILE_VIEWS)
	set -o pipefail; signoff run signoff/nbic_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff_top.log; \
	  status=$$?; git describe --always --dirty > build/signoff/nbic_top/commit.txt; exit $$status
	@grep -q '^SIGNOFF PASS' build/signoff_top.log

signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@rm -f build/signoff_summary.txt
	@for check in $(SIGNOFF_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOG_DIR)/$$check.log 2>&1; then \
	    echo "PASS $$check" | tee -a build/signoff_summary.txt; \
	  else \
	    tail -n 30 $(SIGNOFF_LOG_DIR)/$$check.log; \
	    echo "FAIL $$check, log in $(SIGNOFF_LOG_DIR)/$$check.log" | tee -a build/signoff_summary.txt; \
	  fi; \
	done
	@grep -h '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/signoff-tile.log $(SIGNOFF_LOG_DIR)/signoff-top.log || true
	@echo "$$(grep -c '^PASS' build/signoff_summary.txt) passed, $$(grep -c '^FAIL' build/signoff_summary.txt) failed"
	@! grep -q '^FAIL' build/signoff_summary.txt

clean:
	rm -rf build/nbic_tile build/nbic_top build/ci build/signoff build/versions.txt

# README PICTURE
# doc/images/nbic_top.png is drawn by this target from the top's latest layout
# and committed, so that the README shows it without a build.
README_DEF ?= build/nbic_top/4_detail_place.def

readme-picture:
	@mkdir -p doc/images
	env DEF=$(README_DEF) PICTURE=doc/images/nbic_top.png PICTURE_WIDTH=800 \
	  BLOCK_LEFS=build/nbic_tile/nbic_tile.lef $(OPENROAD_RUN) flow/common/picture.tcl > build/readme_picture.log 2>&1
