# targets that sign-off does not measure, on the routed databases of both levels (Python, OpenSTA, Verilator)

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_TILE ?= build/pnr/vlsu_tile
CHECK_TOP ?= build/pnr/vlsu_top
CHECK_IR_TILE ?= build/signoff/vlsu_tile
CHECK_IR_TOP ?= build/signoff/vlsu_top
CHECK_POWER ?= build/power/final
CHECK_OUT ?= build/checks
# make signoff sets CHECK_JOBS to the processor count, since the own checks run alone there
CHECK_JOBS ?= 3
CHECK_LIBS = $(shell printf 'source flow/common.tcl\nputs [cell_libraries slow]\n' | tclsh)

.PHONY: own-checks own-figures own-utilization own-power own-ir own-strips own-spares

# clock-gated flops and SLVT share of each level, and the top's root gates
own-figures:
	python3 scripts/netlist_figures.py $(CHECK_TILE)/final.v --top vlsu_tile $(addprefix --lib ,$(CHECK_LIBS)) \
	  --min-gated 0.92 --max-slvt 0.25 --summary; tile=$$?; \
	python3 scripts/netlist_figures.py $(CHECK_TOP)/final.v --top vlsu_top --block vlsu_tile $(addprefix --lib ,$(CHECK_LIBS)) \
	  --min-gated 0.92 --max-slvt 0.25 --root-gates --summary; top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

own-utilization:
	python3 scripts/tile_utilization.py $(CHECK_TILE)/final.def

own-power:
	python3 scripts/power_final.py --tile-netlist $(CHECK_TILE)/final.v --tile-spef $(CHECK_TILE)/final.spef \
	  --top-netlist $(CHECK_TOP)/final.v --top-spef $(CHECK_TOP)/final.spef --work $(CHECK_POWER) --jobs $(CHECK_JOBS)

# the repeaters between each bank port and its tile pin stand in the strips
own-strips:
	python3 scripts/check_top_floorplan.py $(CHECK_TOP)/1_floorplan.def --tile-lef $(CHECK_TILE)/vlsu_tile.lef \
	  --routed $(CHECK_TOP)/final.def

# spare groups of both levels: count, reach, ties, open outputs, no net beyond the group
own-spares:
	python3 scripts/spare_check.py $(CHECK_TILE)/final.def --level vlsu_tile; tile=$$?; \
	python3 scripts/spare_check.py $(CHECK_TOP)/final.def --level vlsu_top --lef $(CHECK_TILE)/vlsu_tile.lef; top=$$?; \
	test $$tile -eq 0 -a $$top -eq 0

own-ir:
	python3 scripts/ir_levels.py --tile $(CHECK_IR_TILE) --top $(CHECK_IR_TOP) --top-def $(CHECK_TOP)/final.def \
	  --pictures $(CHECK_OUT)/ir

# Every check runs, so that one miss does not hide the others, and only the
# summary lines are shown; the whole output stays in the log.
OWN_CHECKS := own-figures own-utilization own-strips own-spares own-power own-ir

own-checks:
	@mkdir -p $(CHECK_OUT); rm -f $(CHECK_OUT)/times.txt; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check > $(CHECK_OUT)/$$check.log 2>&1; status=$$?; \
	  grep -h "^PASS \|^FAIL " $(CHECK_OUT)/$$check.log; \
	  if [ $$status -ne 0 ]; then \
	    failed=$$((failed + 1)); \
	    grep -q "^FAIL " $(CHECK_OUT)/$$check.log || echo "FAIL $$check: exit $$status, see $(CHECK_OUT)/$$check.log"; \
	  fi; \
	  echo "$$check: exit $$status after $$((SECONDS - start)) s" >> $(CHECK_OUT)/times.txt; \
	done; \
	test $$failed -eq 0
