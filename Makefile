SHELL := /bin/bash

.PHONY: help ci function function-top function-tile early early-tile early-top \
  floorplan-check signoff signoff-tile signoff-top

help:
	@echo "make ci           the checks that run on every landing"
	@echo "make synth        synthesis of both levels (tools/synth.mk)"
	@echo "make tile-placed  tile layout through detailed placement (tools/tile.mk)"
	@echo "make top-placed   top layout through detailed placement (tools/top.mk)"
	@echo "make tile-routed  tile layout through routing, GDS and views (tools/tile.mk)"
	@echo "make top-routed   top layout through routing and GDS (tools/top.mk)"
	@echo "make scan-shift   scan shift through every chain of both levels (tools/scan.mk)"
	@echo "make bench-all    every bench run outside sign-off (tools/sim.mk)"
	@echo "make power-placed idle and one-stream power of the placed tile (tools/power.mk)"
	@echo "make model        the protocol models (model/model.mk)"
	@echo "make flat-timing  flat timing of both routed levels (tools/timing.mk)"
	@echo "make unit         unit tests of the tile and the top (tools/sim.mk)"
	@echo "make signoff      both levels to GDS, the whole sign-off of each, and the project's own checks"

include tools/synth.mk
include tools/tile.mk
include tools/top.mk
include tools/timing.mk
include tools/checks.mk
include tools/scan.mk
include tools/sim.mk
include tools/power.mk
include tools/ci.mk
include model/model.mk

# function checks of each level
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 8

function: function-tile function-top

function-top:
	signoff run signoff/vlsu_top.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/ci/vlsu_top.function

function-tile:
	signoff run signoff/vlsu_tile.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/ci/vlsu_tile.function

# the placed tile: floorplan targets, constraints, placement, supplies
floorplan-check: tile-check

# constraints and taps before routing
early: early-tile early-top

early-tile: $(TILE_PNR)/6_place.def
	signoff run signoff/vlsu_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_PNR)/6_place.def --out build/ci/vlsu_tile.early

early-top: $(SYNTH_TOP)/synth.v
	signoff run signoff/vlsu_top.toml -j $(SIGNOFF_JOBS) --early $(SYNTH_TOP)/synth.v --out build/ci/vlsu_top.early

# Three lanes run side by side, each step in turn, and every step runs so that
# one failure does not hide the others. The function checks of the two levels
# share no files; the layout lane builds what its own steps read.
CI_LANE_TOP := function-top
CI_LANE_TILE := function-tile
CI_LANE_LAYOUT := synth-check tile-check tile-ci-check eq-tile-placed top-ci-check early-tile early-top
CI_OUT := build/ci

ci: ci-tools
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.result; \
	run_lane() { \
	  lane=$$1; jobs=$$2; shift 2; \
	  for step in "$$@"; do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory SIGNOFF_JOBS=$$jobs TILE_THREADS=$$jobs TOP_THREADS=$$jobs THREADS=$$jobs $$step > $(CI_OUT)/$$step.log 2>&1; then \
	      echo "ci: $$step passed in $$((SECONDS - start)) s" | tee $(CI_OUT)/$$step.result; \
	    else \
	      echo "ci: $$step FAILED after $$((SECONDS - start)) s" | tee $(CI_OUT)/$$step.result; \
	      tail -n 30 $(CI_OUT)/$$step.log | sed "s/^/  $$step: /"; \
	    fi; \
	  done; \
	}; \
	run_lane top 7 $(CI_LANE_TOP) & \
	run_lane tile 5 $(CI_LANE_TILE) & \
	run_lane layout 4 $(CI_LANE_LAYOUT) & \
	wait; \
	passed=$$(cat $(CI_OUT)/*.result 2>/dev/null | grep -c " passed in "); \
	failed=$$(( $(words $(CI_LANE_TOP) $(CI_LANE_TILE) $(CI_LANE_LAYOUT)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# whole sign-off, tile first: the top reads its views and its report
signoff-tile: tile-routed
	signoff run signoff/vlsu_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: tile-routed top-routed
	signoff run signoff/vlsu_top.toml -j $(SIGNOFF_JOBS)

# every step runs, so that one failure does not hide the others
SIGNOFF_STEPS := signoff-tile signoff-top own-checks scan-shift xcheck flat-timing

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED after $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
