# tile layout (laypnr), reports, checks and pictures (openroad), GDS (klayout)

TILE_THREADS ?= 8
TILE_NETLIST ?= build/synth/vlsu_tile/synth.v
TILE_SDC ?= constraints/vlsu_tile.flow.sdc
TILE_PNR ?= build/pnr/vlsu_tile
TILE_VIEW_STAGE ?= 11_eco
TILE_PICTURE_RESOLUTION ?= 0.05

TILE_STAGES := 1_floorplan 2_pins 3_grid 4_taps 5_scan 6_place 7_cts 8_groute 9_droute 10_finish 11_eco
TILE_SETTINGS := flow/common.tcl flow/stages.tcl flow/tile/settings.tcl tools/tile_hooks.tcl
TILE_POWER_SOURCES := signoff/vlsu_tile.power.toml
TILE_CORNERS := slow typical fast
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_PNR)/vlsu_tile_$(corner).lib)
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: tile-floorplan tile-pins tile-grid tile-taps tile-scan tile-place \
  tile-place-report tile-grid-report tile-check tile-picture tile-placed tile-power-sources \
  tile-cts tile-groute tile-droute tile-finish tile-eco tile-gds tile-views tile-route-check \
  tile-route-picture tile-unit-picture tile-routed tile-clean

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
tile-cts: $(TILE_PNR)/7_cts.odb
tile-groute: $(TILE_PNR)/8_groute.odb
tile-droute: $(TILE_PNR)/9_droute.odb
tile-finish: $(TILE_PNR)/10_finish.odb
tile-eco: $(TILE_PNR)/11_eco.odb
tile-gds: $(TILE_PNR)/final.gds
tile-views: $(TILE_PNR)/vlsu_tile.lef $(TILE_LIBS)
tile-route-picture: $(TILE_PNR)/11_eco.png
tile-unit-picture: $(TILE_PNR)/final_units.png
tile-routed: tile-gds tile-views tile-route-check tile-route-picture

# log name, script, further settings; each stage reads the database of the one before
define tile_stage
	@mkdir -p $(TILE_PNR)/logs $(TILE_PNR)/reports
	NETLIST=$(TILE_NETLIST) SDC_FILE=$(TILE_SDC) RESULTS_DIR=$(TILE_PNR) FLOW_HOOKS=tools/tile_hooks.tcl $(3) \
	  laypnr -threads $(TILE_THREADS) -exit $(2) > $(TILE_PNR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TILE_PNR)/logs/$(1).log; exit 1; }
	@grep -h "^Error\|^\[ERROR" $(TILE_PNR)/logs/$(1).log || true
endef

$(TILE_PNR)/1_floorplan.odb: $(TILE_NETLIST) $(TILE_SDC) $(TILE_SETTINGS) flow/tile/1_floorplan.tcl
	$(call tile_stage,1_floorplan,flow/tile/1_floorplan.tcl)
	@grep -h "^netlist:\|^die " $(TILE_PNR)/logs/1_floorplan.log

$(TILE_PNR)/2_pins.odb: $(TILE_PNR)/1_floorplan.odb flow/tile/2_pins.tcl
	$(call tile_stage,2_pins,flow/tile/2_pins.tcl)

$(TILE_PNR)/3_grid.odb: $(TILE_PNR)/2_pins.odb flow/tile/3_grid.tcl $(wildcard $(TILE_POWER_SOURCES))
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

$(TILE_PNR)/7_cts.odb: $(TILE_PNR)/6_place.odb flow/tile/7_cts.tcl
	$(call tile_stage,7_cts,flow/tile/7_cts.tcl)
	@grep -h "CTS-0901" $(TILE_PNR)/logs/7_cts.log
	@cat $(TILE_PNR)/reports/7_cts_summary.txt

$(TILE_PNR)/8_groute.odb: $(TILE_PNR)/7_cts.odb flow/tile/8_groute.tcl
	$(call tile_stage,8_groute,flow/tile/8_groute.tcl)
	@cat $(TILE_PNR)/reports/8_groute_summary.txt

$(TILE_PNR)/9_droute.odb: $(TILE_PNR)/8_groute.odb flow/tile/9_droute.tcl
	$(call tile_stage,9_droute,flow/tile/9_droute.tcl)
	@cat $(TILE_PNR)/reports/9_droute_summary.txt

$(TILE_PNR)/10_finish.odb: $(TILE_PNR)/9_droute.odb flow/tile/10_finish.tcl
	$(call tile_stage,10_finish,flow/tile/10_finish.tcl)
	@cat $(TILE_PNR)/reports/10_finish_summary.txt

# repair on the extracted wires of the routed tile, which writes the final files
$(TILE_PNR)/11_eco.odb: $(TILE_PNR)/10_finish.odb flow/eco.tcl flow/tile/11_eco.tcl
	$(call tile_stage,11_eco,flow/tile/11_eco.tcl)
	@grep -h "^eco:" $(TILE_PNR)/logs/11_eco.log
	@cat $(TILE_PNR)/reports/11_eco_summary.txt

$(TILE_PNR)/final.def $(TILE_PNR)/final.v $(TILE_PNR)/final.spef: $(TILE_PNR)/11_eco.odb ;

# every stage writes its netlist beside its database
$(TILE_PNR)/%.v: $(TILE_PNR)/%.odb ;

# the grid stage stops while the committed feed points differ from its own
tile-power-sources:
	rm -f $(TILE_PNR)/feed_points.toml
	-$(MAKE) -f tools/tile.mk $(TILE_PNR)/3_grid.odb
	cp $(TILE_PNR)/feed_points.toml $(TILE_POWER_SOURCES)

$(TILE_PNR)/final.gds: $(TILE_PNR)/11_eco.odb scripts/def_to_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(TILE_PNR)/final.def -rd gds_file=$@ \
	  -r scripts/def_to_gds.py > $(TILE_PNR)/logs/gds.log 2>&1 || { tail -20 $(TILE_PNR)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_PNR)/logs/gds.log

# The same layout must give the same GDS, or the top's levels check loses the
# tile's passing run: the tile is written again and both hashes compared.
GDS_REPEAT_SCRIPT ?= scripts/def_to_gds.py
.PHONY: gds-repeat
gds-repeat: $(TILE_PNR)/final.gds
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(TILE_PNR)/final.def -rd gds_file=$(TILE_PNR)/final_again.gds \
	  -r $(GDS_REPEAT_SCRIPT) > $(TILE_PNR)/logs/gds_again.log 2>&1 || { tail -20 $(TILE_PNR)/logs/gds_again.log; exit 1; }
	@first=$$(sha256sum < $(TILE_PNR)/final.gds); again=$$(sha256sum < $(TILE_PNR)/final_again.gds); rm -f $(TILE_PNR)/final_again.gds; \
	if [ "$$first" = "$$again" ]; then echo "PASS gds-repeat: the tile's GDS written twice has one hash, $${first%% *}"; \
	else echo "FAIL gds-repeat: the tile's GDS written twice has two hashes, $${first%% *} and $${again%% *}"; exit 1; fi

# views of the tile for the top, each corner in a session of its own
$(TILE_PNR)/vlsu_tile.lef: $(TILE_PNR)/$(TILE_VIEW_STAGE).odb flow/tile/abstract.tcl
	$(call tile_stage,abstract,flow/tile/abstract.tcl,STAGE=$(TILE_VIEW_STAGE))

$(TILE_PNR)/vlsu_tile_%.lib: $(TILE_PNR)/$(TILE_VIEW_STAGE).odb flow/tile/views.tcl $(TILE_SDC) constraints/vlsu_tile.func.sdc
	$(call tile_stage,views_$*,flow/tile/views.tcl,STAGE=$(TILE_VIEW_STAGE) CORNER=$*)

tile-route-check: $(TILE_PNR)/11_eco.odb
	python3 scripts/check_floorplan.py $(TILE_PNR)/final.def --stage route

$(TILE_PNR)/reports/place_summary.txt: $(TILE_PNR)/6_place.odb flow/tile/report_place.tcl
	$(call tile_stage,report_place,flow/tile/report_place.tcl)
	@cat $@

$(TILE_PNR)/reports/place_power.txt: $(TILE_PNR)/6_place.odb flow/tile/report_grid.tcl
	$(call tile_stage,report_grid,flow/tile/report_grid.tcl)
	@grep -h "^Net\|Worstcase IR\|Percentage" $(TILE_PNR)/logs/report_grid.log

tile-check: $(TILE_PNR)/6_place.odb
	python3 scripts/check_floorplan.py $(TILE_PNR)/6_place.def --stage place

$(TILE_PNR)/11_eco.png: TILE_PICTURE_RESOLUTION = 0.2
$(TILE_PNR)/%.png: $(TILE_PNR)/%.odb flow/tile/picture.tcl
	RESULTS_DIR=$(TILE_PNR) STAGE=$* RESOLUTION=$(TILE_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TILE_THREADS) -exit flow/tile/picture.tcl > $(TILE_PNR)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(TILE_PNR)/logs/picture_$*.log; exit 1; }

# cells coloured by unit, spare groups framed (KLayout's Python module)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(TILE_PNR)/final_units.png: $(TILE_PNR)/11_eco.odb scripts/unit_picture.py
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --level vlsu_tile --def $(TILE_PNR)/final.def --lef $(CELL_LEFS) \
	  --width 1200 --output $@ --summary $(TILE_PNR)/reports/units.txt > $(TILE_PNR)/logs/picture_units.log 2>&1 \
	  || { tail -20 $(TILE_PNR)/logs/picture_units.log; exit 1; }
	@cat $(TILE_PNR)/reports/units.txt

tile-clean:
	rm -rf $(addprefix $(TILE_PNR)/,$(foreach suffix,odb def v spef,$(addsuffix .$(suffix),$(TILE_STAGES))) \
	  reports logs views final.def final.gds final.v final.sdc final.spef vlsu_tile.lef $(notdir $(TILE_LIBS)))
