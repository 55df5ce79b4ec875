SHELL := /bin/bash

.PHONY: help ci function function-top function-tile early early-tile early-top \
  floorplan-check signoff signoff-tile signoff-top pre-release locked-bench-tile locked-bench-top \
  drc-seeds drc-seeds-tile drc-seeds-top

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
	@echo "make power-breakdown power by unit of both levels in the own power check's three runs (tools/power.mk)"
	@echo "make model        the protocol models (model/model.mk)"
	@echo "make flat-timing  flat timing of both routed levels (tools/timing.mk)"
	@echo "make ins-ready-probe  setup to the tile's ins_ready[3] in the flow's timer and in OpenSTA (tools/timing.mk)"
	@echo "make unit         unit tests of the tile, the top and the stream, and the stream and the insertion unit beside their surviving mutants (tools/sim.mk)"
	@echo "make interface-figures  the figures that the interface states, each asserted at its bound (tools/sim.mk)"
	@echo "make signoff      both levels to GDS, the whole sign-off of each, and the project's own checks"
	@echo "make pre-release  the short steps of make signoff on the candidate commit, before a release run"
	@echo "make drc-seeds    DRC of both levels on four more draws of windows, and the windows covered"
	@echo "make handoff      final files, views and manifest of both levels in build/handoff (tools/handoff.mk)"
	@echo "make gds-repeat   the tile's GDS written twice must give one hash (tools/tile.mk)"
	@echo "make tile-change CHANGE_RUN=name CHANGE_FILE=file  a metal-only change of the routed tile (tools/change.mk)"
	@echo "make top-change CHANGE_RUN=name CHANGE_FILE=file   a metal-only change of the routed top (tools/change.mk)"
	@echo "make eco-dry-runs the dry runs of the metal-only change stage in tests/eco (tools/change.mk)"

include tools/synth.mk
include tools/tile.mk
include tools/top.mk
include tools/timing.mk
include tools/checks.mk
include tools/scan.mk
include tools/sim.mk
include tools/power.mk
include tools/ci.mk
include tools/handoff.mk
include tools/change.mk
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

# Every step runs, so that one failure does not hide the others. The tile is
# laid out first; its sign-off then runs beside the top's layout, and the
# top's sign-off beside the checks that need only the layouts. The project's
# own checks read the top's sign-off, so they come after it and after the
# short checks, alone on the machine: the power simulation and its timer
# sessions take every processor (SIGNOFF_CHECK_JOBS).
SIGNOFF_OUT := build/signoff-steps
SIGNOFF_STEPS := tile-routed signoff-tile top-routed signoff-top own-checks scan-shift xcheck flat-timing gds-repeat
PROCESSORS := $(shell nproc)
SIGNOFF_CHECK_JOBS ?= $(PROCESSORS)

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.result; \
	step() { \
	  for target in "$$@"; do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$target > $(SIGNOFF_OUT)/$$target.log 2>&1; then \
	      echo "signoff: $$target passed in $$((SECONDS - start)) s" | tee $(SIGNOFF_OUT)/$$target.result; \
	    else \
	      echo "signoff: $$target FAILED after $$((SECONDS - start)) s" | tee $(SIGNOFF_OUT)/$$target.result; \
	      tail -n 20 $(SIGNOFF_OUT)/$$target.log | sed "s/^/  $$target: /"; \
	    fi; \
	  done; \
	}; \
	step tile-routed; \
	step signoff-tile & step top-routed & wait; \
	step signoff-top & step scan-shift xcheck flat-timing gds-repeat & wait; \
	echo "signoff: own-checks on $(SIGNOFF_CHECK_JOBS) jobs, $(PROCESSORS) processors, no other step running" \
	  | tee $(SIGNOFF_OUT)/own-checks.jobs; \
	CHECK_JOBS=$(SIGNOFF_CHECK_JOBS) step own-checks; \
	passed=$$(cat $(SIGNOFF_OUT)/*.result | grep -c " passed in "); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed )); \
	echo "signoff: $$passed passed, $$failed failed"; \
	grep -h "SIGNOFF " $(SIGNOFF_OUT)/signoff-tile.log $(SIGNOFF_OUT)/signoff-top.log 2>/dev/null; \
	test $$failed -eq 0

# The short steps of make signoff, run on the candidate commit before its
# release run, so that none of them runs there for the first time. Every
# step runs and counts as in make signoff; the locked bench of each level
# is the sign-off's own, and scan shift reads the latest layouts in build/pnr.
PRE_RELEASE_OUT := build/pre-release
PRE_RELEASE_STEPS := xcheck unit locked-bench-tile locked-bench-top scan-shift
PRE_RELEASE_JOBS ?= $(PROCESSORS)

locked-bench-tile locked-bench-top: locked-bench-%:
	signoff run signoff/vlsu_$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(PRE_RELEASE_OUT)/vlsu_$*.bench

pre-release:
	@mkdir -p $(PRE_RELEASE_OUT); rm -f $(PRE_RELEASE_OUT)/*.result; \
	echo "pre-release: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'), $(PRE_RELEASE_JOBS) jobs a step"; \
	for target in $(PRE_RELEASE_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(PRE_RELEASE_JOBS) SIM_JOBS=$(PRE_RELEASE_JOBS) $$target \
	      > $(PRE_RELEASE_OUT)/$$target.log 2>&1; then \
	    echo "pre-release: $$target passed in $$((SECONDS - start)) s" | tee $(PRE_RELEASE_OUT)/$$target.result; \
	  else \
	    echo "pre-release: $$target FAILED after $$((SECONDS - start)) s" | tee $(PRE_RELEASE_OUT)/$$target.result; \
	    tail -n 20 $(PRE_RELEASE_OUT)/$$target.log | sed "s/^/  $$target: /"; \
	  fi; \
	done; \
	passed=$$(cat $(PRE_RELEASE_OUT)/*.result | grep -c " passed in "); \
	failed=$$(( $(words $(PRE_RELEASE_STEPS)) - passed )); \
	echo "pre-release: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off's DRC on ASAP7 checks a draw of the die's windows. Each seed is
# another draw; the table counts the windows that the release run's draw
# (build/signoff) and these draws cover between them, and what each found.
DRC_SEEDS ?= 101 102 103 104
DRC_SEEDS_OUT := build/drc-seeds
DRC_SEEDS_RELEASE ?= build/signoff

drc-seeds: drc-seeds-tile drc-seeds-top

drc-seeds-tile drc-seeds-top: drc-seeds-%:
	@mkdir -p $(DRC_SEEDS_OUT); failed=0; \
	for seed in $(DRC_SEEDS); do \
	  start=$$SECONDS; \
	  signoff run signoff/vlsu_$*.toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) --out $(DRC_SEEDS_OUT)/vlsu_$*-$$seed \
	    > $(DRC_SEEDS_OUT)/vlsu_$*-$$seed.log 2>&1 || failed=1; \
	  echo "drc-seeds: vlsu_$* seed $$seed in $$((SECONDS - start)) s: $$(grep -h "^[A-Z]* *drc " $(DRC_SEEDS_OUT)/vlsu_$*-$$seed.log \
	    || echo "no drc result")"; \
	done; \
	python3 scripts/drc_draws.py --level vlsu_$* --output $(DRC_SEEDS_OUT)/vlsu_$*.txt \
	  --draw release=$(DRC_SEEDS_RELEASE)/vlsu_$* $(foreach seed,$(DRC_SEEDS),--draw seed-$(seed)=$(DRC_SEEDS_OUT)/vlsu_$*-$(seed)) \
	  || failed=1; \
	test $$failed -eq 0
