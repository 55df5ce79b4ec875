# tile layout through detailed placement (laypnr), reports, check and picture (openroad)

TILE_THREADS ?= 8
TILE_NETLIST ?= build/synth/vlsu_tile/synth.v
TILE_SDC ?= constraints/vlsu_tile.flow.sdc
TILE_PNR ?= build/pnr/vlsu_tile

TILE_STAGES := 1_floorplan 2_pins 3_grid 4_taps 5_scan 6_place
TILE_SETTINGS := flow/common.tcl flow/tile/settings.tcl

.PHONY: tile-floorplan tile-pins tile-grid tile-taps tile-scan tile-place \
  tile-place-report tile-grid-report tile-check tile-picture tile-placed tile-clean

tile-floorplan: $(TILE_PNR)/1_floorplan.odb
tile-pins: $(TILE_PNR)/2_pins.odb
tile-grid: $(TILE_PNR)/3_grid.odb
tile-taps: $(TILE_PNR)/4_taps.odb
tile-scan: $(TILE_PNR)/5_scan.odb
tile-place: $(TILE_PNR)/6_place.odb
tile-place-report: $(TILE_PNR)/reports/place_summary.txt
tile-grid-report: $(TILE_PNR)/reports/place_power.txt
tile-picture: $(TILE_PNR)/6_place.png
tile-placed: tile-place-report tile-grid-report tile-check tile-picture

# stage, script; each stage reads the database of the one before
define tile_stage
	@mkdir -p $(TILE_PNR)/logs
	NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_PNR) \
	  laypnr -threads $(TILE_THREADS) -exit $(2) > $(TILE_PNR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TILE_PNR)/logs/$(1).log; exit 1; }
	@grep -h "^Error\|^\[ERROR" $(TILE_PNR)/logs/$(1).log || true
endef

$(TILE_PNR)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_SETTINGS) flow/tile/1_floorplan.tcl
	$(call tile_stage,1_floorplan,flow/tile/1_floorplan.tcl)
	@grep -h "^netlist:\|^die " $(TILE_PNR)/logs/1_floorplan.log

$(TILE_PNR)/2_pins.odb: $(TILE_PNR)/1_floorplan.odb flow/tile/2_pins.tcl
	$(call tile_stage,2_pins,flow/tile/2_pins.tcl)

$(TILE_PNR)/3_grid.odb: $(TILE_PNR)/2_pins.odb flow/tile/3_grid.tcl
	$(call tile_stage,3_grid,flow/tile/3_grid.tcl)
	@grep -h "feed points" $(TILE_PNR)/logs/3_grid.log

$(TILE_PNR)/4_taps.odb: $(TILE_PNR)/3_grid.odb flow/tile/4_taps.tcl
	$(call tile_stage,4_taps,flow/tile/4_taps.tcl)

$(TILE_PNR)/5_scan.odb: $(TILE_PNR)/4_taps.odb flow/tile/5_scan.tcl flow/scan.tcl
	$(call tile_stage,5_scan,flow/tile/5_scan.tcl)
	@grep -h "^scan:" $(TILE_PNR)/logs/5_scan.log

$(TILE_PNR)/6_place.odb: $(TILE_PNR)/5_scan.odb flow/tile/6_place.tcl flow/scan.tcl
	$(call tile_stage,6_place,flow/tile/6_place.tcl)
	@grep -h "^scan:" $(TILE_PNR)/logs/6_place.log

$(TILE_PNR)/reports/place_summary.txt: $(TILE_PNR)/6_place.odb flow/tile/report_place.tcl
	$(call tile_stage,report_place,flow/tile/report_place.tcl)
	@cat $@

$(TILE_PNR)/reports/place_power.txt: $(TILE_PNR)/6_place.odb flow/tile/report_grid.tcl
	$(call tile_stage,report_grid,flow/tile/report_grid.tcl)
	@grep -h "^Net\|Worstcase IR\|Percentage" $(TILE_PNR)/logs/report_grid.log

tile-check: $(TILE_PNR)/6_place.odb
	python3 scripts/check_floorplan.py $(TILE_PNR)/6_place.def --stage place

$(TILE_PNR)/6_place.png: $(TILE_PNR)/6_place.odb flow/tile/picture.tcl
	RESULTS_DIR=$(TILE_PNR) STAGE=6_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TILE_THREADS) -exit flow/tile/picture.tcl > $(TILE_PNR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TILE_PNR)/logs/picture.log; exit 1; }

tile-clean:
	rm -rf $(addprefix $(TILE_PNR)/,$(addsuffix .odb,$(TILE_STAGES)) $(addsuffix .def,$(TILE_STAGES)) reports logs)
