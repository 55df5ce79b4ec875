# checks of the placed tile that the landing runs

.PHONY: tile-ci-check

# The timer warns about constraints that match nothing while it reads them, so
# any of its warnings in this stage's log fails the check. STA-3592 only says
# that write_verilog renamed the nets of the scan outputs.
tile-ci-check: $(TILE_PNR)/6_place.odb flow/tile/check_placed.tcl
	$(call tile_stage,check_placed,flow/tile/check_placed.tcl)
	@grep -h "^check:" $(TILE_PNR)/logs/check_placed.log
	@! grep -h "WARNING STA-\|ERROR STA-" $(TILE_PNR)/logs/check_placed.log | grep -v "STA-3592"

$(TILE_PNR)/6_place.v: tile-ci-check
