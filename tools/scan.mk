# scan shift through every chain of the laid-out tile and top, in poppy with the kit's cell models

SCAN_OUT ?= build/scan
SCAN_SEED ?= 1
SCAN_BREAK ?=
SCAN_TILE_STAGE ?= $(firstword $(foreach stage,final 9_droute 8_groute 7_cts 6_place,$(if $(wildcard $(TILE_PNR)/$(stage).v),$(stage))))
SCAN_TOP_STAGE ?= $(firstword $(foreach stage,9_eco 8_finish 7_droute 6_groute 5_cts 4_detail_place,$(if $(wildcard $(TOP_PNR)/$(stage).odb),$(stage))))
SCAN_TILE_OUT = $(SCAN_OUT)/vlsu_tile$(if $(SCAN_BREAK),_broken)
SCAN_TOP_OUT = $(SCAN_OUT)/vlsu_top

.PHONY: scan-shift scan-shift-tile scan-shift-top

scan-shift: scan-shift-tile scan-shift-top

# result folder; passes only on exit 0 and the bench's closing line
define scan_run
	poppy sim -f $(1)/files.f tests/scan/scan_shift_tb.sv +incdir+$(1) --top scan_shift_tb \
	  -nospecify --seed $(SCAN_SEED) +seed=$(SCAN_SEED) > $(1)/shift.log 2>&1; \
	  status=$$?; grep "^chain \|^SCAN" $(1)/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(1)/shift.log
endef

# SCAN_BREAK=c runs a copy whose chain c has one SI moved, and must fail
scan-shift-tile:
	@test -n "$(SCAN_TILE_STAGE)" || { echo "scan-shift-tile: no laid-out netlist in $(TILE_PNR)"; exit 1; }
	rm -rf $(SCAN_TILE_OUT)
	python3 scripts/scan_shift.py --def $(TILE_PNR)/$(SCAN_TILE_STAGE).def --netlist $(TILE_PNR)/$(SCAN_TILE_STAGE).v \
	  --top vlsu_tile --chains 6 --clock clk --tie-high rst_n $(if $(SCAN_BREAK),--break-chain $(SCAN_BREAK)) \
	  --out $(SCAN_TILE_OUT)
	$(call scan_run,$(SCAN_TILE_OUT))

# The top's stages write no netlist, so one is written from a copy of the
# latest database, taken with its DEF while the layout may be rerunning.
scan-shift-top:
	@test -n "$(SCAN_TOP_STAGE)" || { echo "scan-shift-top: no laid-out top in $(TOP_PNR)"; exit 1; }
	@test -n "$(SCAN_TILE_STAGE)" || { echo "scan-shift-top: no laid-out netlist in $(TILE_PNR)"; exit 1; }
	rm -rf $(SCAN_TOP_OUT) && mkdir -p $(SCAN_TOP_OUT)
	cp $(TOP_PNR)/$(SCAN_TOP_STAGE).odb $(TOP_PNR)/$(SCAN_TOP_STAGE).def $(SCAN_TOP_OUT)/
	TILE_LEF=$(TOP_TILE_LEF) LAYOUT_DB=$(SCAN_TOP_OUT)/$(SCAN_TOP_STAGE).odb NETLIST_OUT=$(SCAN_TOP_OUT)/layout.v \
	  laypnr -exit scripts/scan_netlist.tcl > $(SCAN_TOP_OUT)/layout.log 2>&1 \
	  || { tail -5 $(SCAN_TOP_OUT)/layout.log; exit 1; }
	python3 scripts/scan_shift.py --def $(SCAN_TOP_OUT)/$(SCAN_TOP_STAGE).def --netlist $(SCAN_TOP_OUT)/layout.v \
	  --top vlsu_top --chains 52 --clock clk --clock cfg_clk --tie-high rst_n --tie-high cfg_rst_n \
	  --block vlsu_tile=$(TILE_PNR)/$(SCAN_TILE_STAGE) --out $(SCAN_TOP_OUT)
	$(call scan_run,$(SCAN_TOP_OUT))
