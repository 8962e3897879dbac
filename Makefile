# ===========================================================================
# Makefile  Cases, bench, tile and top flows, checks and CI
# ===========================================================================

SHELL        := /bin/bash
ROOT         := $(abspath .)
BUILD        := $(ROOT)/build
FLOW_HOME    ?= /opt/orfs/flow
THREADS      ?= 8

export FLOW_HOME

# ---------------------------------------------------------------------------
# Tile flow
# ---------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the tile's list goes on the
# command line. DFFHQx4 and DFFLQx4 have Q and no scan twin.
TILE_WORK     := $(BUILD)/flow/tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/voc_tile/base
TILE_REPORTS  := $(TILE_WORK)/reports/asap7/voc_tile/base
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
TILE_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
                 WORK_HOME=$(TILE_WORK) NUM_CORES=$(THREADS) \
                 DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_GP_ODB   := $(TILE_RESULTS)/3_3_place_gp.odb
TILE_ODB      := $(TILE_RESULTS)/3_place.odb
TILE_PLACED    = $(shell ls -t $(TILE_ODB) $(TILE_GP_ODB) 2> /dev/null | head -1)
OPENROAD      := openroad -no_init -threads $(THREADS) -exit

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile tile-report tile-image clean-tile

tile-synth:
	@mkdir -p $(TILE_WORK)
	$(TILE_ORFS) synth
	@grep -A5 "=== design hierarchy ===" $(TILE_REPORTS)/synth_stat.txt | tail -1
	@grep "Chip area" $(TILE_REPORTS)/synth_stat.txt | tail -1

tile-floorplan:
	$(TILE_ORFS) floorplan

# Global placement ends in flow/tile/guards.tcl, which stops the run on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
tile-gp:
	$(TILE_ORFS) 3_3_place_gp

tile-place:
	$(TILE_ORFS) place

tile:
	$(TILE_ORFS) finish

# Slack, paths, Vt mix and congestion of one stage (STAGE=3_place by default)
STAGE ?= 3_place
tile-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/timing_report.tcl \
	  TIMING_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)
	$(TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/tile/congestion.tcl \
	  TIMING_STAGE=$(STAGE) RUN_LOG_NAME_STEM=congestion_$(STAGE)

# Placement picture for the README
tile-image:
	TILE_IMAGE_ODB=$(TILE_ODB) TILE_IMAGE_BOXES=$(TILE_WORK)/image_boxes.txt \
	  $(OPENROAD) flow/tile/layout_image.tcl
	klayout -zz -r flow/tile/layout_image.py -rd boxes=$(TILE_WORK)/image_boxes.txt \
	  -rd png=$(TILE_WORK)/voc_tile_placed.png

clean-tile:
	rm -rf $(TILE_WORK)

# ---------------------------------------------------------------------------
# Top flow
# ---------------------------------------------------------------------------

# flow/top/top.mk gives top-synth, top-place, top, top-eco, top-early,
# top-signoff and top-eco-signoff, and reads TILE_ODB for the tile's views.
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
else
.PHONY: top-synth top-place top top-eco top-early top-signoff top-eco-signoff
top-synth top-place top top-eco top-early top-signoff top-eco-signoff:
	@echo "$@: flow/top/top.mk is missing" >&2
	@exit 1
endif

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

.PHONY: cases bench model-tests function

cases:
	python3 -m model.gen_cases

bench:
	tb/run_bench.sh

# Unit tests of the reference model
model-tests:
	python3 -m pytest -q -p no:cacheprovider model/tests

# Mutants joined with the first landing whose bench passed.
FUNCTION_CHECKS ?= lock,design,bench,mutants

function:
	signoff run signoff/inanga_voc.toml --only $(FUNCTION_CHECKS)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-tile check-floorplan-selftest

check-floorplan: check-floorplan-tile
	@if [ -n "$(TOP_PLACED_ODB)" ] && [ -f "$(TOP_PLACED_ODB)" ]; then \
	  LEVEL=top PLACED_ODB=$(TOP_PLACED_ODB) $(OPENROAD) scripts/check_floorplan.tcl; \
	else \
	  echo "check-floorplan: top not checked, it has no placed database yet"; \
	fi

check-floorplan-tile:
	LEVEL=tile PLACED_ODB=$(TILE_PLACED) \
	  TILE_CONFIG=$(ROOT)/flow/tile/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Each fault is planted in a copy of the placed tile or of its settings, and
# the check must fail on it with the expected message.
check-floorplan-selftest:
	scripts/check_floorplan_selftest.sh $(TILE_PLACED) $(TOP_PLACED_ODB)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: early early-tile signoff

early: early-tile top-early

early-tile:
	signoff run signoff/voc_tile.toml --early $(TILE_PLACED)

# The project's own checks beside the sign-off command
OWN_CHECKS ?= check-floorplan check-floorplan-selftest

# Rebuilds both levels and the ECO from a clean build folder, then runs the
# sign-off command at every level and the project's own checks.
signoff:
	rm -rf $(BUILD)/flow
	$(MAKE) tile
	$(MAKE) top top-eco TILE_ODB=$(TILE_RESULTS)/6_final.odb
	signoff run signoff/voc_tile.toml
	$(MAKE) top-signoff top-eco-signoff TILE_ODB=$(TILE_RESULTS)/6_final.odb
	$(MAKE) $(OWN_CHECKS)

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/run_ci.sh model-tests function tile-gp early-tile top-early check-floorplan-tile \
	  check-floorplan-selftest
