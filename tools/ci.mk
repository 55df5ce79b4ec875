# checks of the placed tile that the landing runs

.PHONY: tile-ci-check top-ci-check

# The timer warns about constraints that match nothing while it reads them, so
# any of its warnings in this stage's log fails the check. STA-3592 only says
# that write_verilog renamed the nets of the scan outputs.
tile-ci-check: $(TILE_PNR)/6_place.odb flow/tile/check_placed.tcl
	$(call tile_stage,check_placed,flow/tile/check_placed.tcl)
	@grep -h "^check:" $(TILE_PNR)/logs/check_placed.log
	@! grep -h "WARNING STA-\|ERROR STA-" $(TILE_PNR)/logs/check_placed.log | grep -v "STA-3592"

$(TILE_PNR)/6_place.v: tile-ci-check

# The landing floorplans the top on an abstract of the placed tile, which has
# the routed tile's outline and pins, so that the tile need not be routed.
TOP_CI_PNR := build/ci/vlsu_top
TILE_PLACED_VIEWS := build/ci/vlsu_tile_placed

$(TILE_PLACED_VIEWS)/vlsu_tile.lef: $(TILE_PNR)/6_place.odb flow/tile/abstract.tcl
	@mkdir -p $(@D)/logs
	cp $(TILE_PNR)/6_place.odb $(@D)/
	RESULTS_DIR=$(@D) STAGE=6_place FLOW_HOOKS=tools/tile_hooks.tcl laypnr -threads $(TILE_THREADS) -exit flow/tile/abstract.tcl \
	  > $(@D)/logs/abstract.log 2>&1 || { tail -20 $(@D)/logs/abstract.log; exit 1; }

top-ci-check: $(TILE_PLACED_VIEWS)/vlsu_tile.lef
	$(MAKE) --no-print-directory top-check TOP_PNR=$(TOP_CI_PNR) TOP_TILE_LEF=$< TOP_TILE_LIB=

# every tool that the landing's checks call
CI_COMMANDS := signoff gatesyn laypnr eqcheck verilator openroad klayout

.PHONY: ci-tools
ci-tools:
	@for command in $(CI_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "ci: $$command is not installed"; exit 1; }; \
	done
