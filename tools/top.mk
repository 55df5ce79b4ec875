# top layout (laypnr), bump feed points, drop estimate, pictures (openroad), GDS (klayout)

TOP_THREADS ?= 4
TOP_NETLIST ?= build/synth/vlsu_top/synth.v
TOP_SDC ?= constraints/vlsu_top.flow.sdc
TOP_TILE_LEF ?= build/pnr/vlsu_tile/vlsu_tile.lef
TOP_TILE_LIB ?= build/pnr/vlsu_tile/vlsu_tile_slow.lib
TOP_PNR ?= build/pnr/vlsu_top
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

TOP_STAGES := 1_floorplan 2_power 3_global_place 4_detail_place 5_cts 6_groute 7_droute 8_finish 9_eco
TOP_SETTINGS := flow/common.tcl flow/stages.tcl flow/top/settings.tcl flow/top/query.tcl
TOP_POWER_SOURCES := signoff/vlsu_top.power.toml
TOP_FEED_SOURCES := $(TOP_PNR)/bumps.VDD.vsrc $(TOP_PNR)/bumps.VSS.vsrc

.PHONY: top-floorplan top-power top-global-place top-place top-bumps top-power-sources top-ir top-picture \
  top-placed top-check top-placed-check top-cts top-groute top-droute top-finish top-eco top-gds top-route-picture \
  top-unit-picture top-routed top-clean

top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-power: $(TOP_PNR)/2_power.odb
top-global-place: $(TOP_PNR)/3_global_place.odb
top-place: $(TOP_PNR)/4_detail_place.odb
top-bumps: $(TOP_FEED_SOURCES)
top-ir: $(TOP_PNR)/reports/ir.txt
top-picture: $(TOP_PNR)/4_detail_place.png
top-placed: top-place top-bumps top-ir top-picture top-placed-check
top-cts: $(TOP_PNR)/5_cts.odb
top-groute: $(TOP_PNR)/6_groute.odb
top-droute: $(TOP_PNR)/7_droute.odb
top-finish: $(TOP_PNR)/8_finish.odb
top-eco: $(TOP_PNR)/9_eco.odb
top-gds: $(TOP_PNR)/final.gds
top-route-picture: $(TOP_PNR)/9_eco.png
top-unit-picture: $(TOP_PNR)/final_units.png
top-routed: top-gds top-route-picture

# log name, script; each stage reads the database of the one before
define top_stage
	@mkdir -p $(TOP_PNR)/logs $(TOP_PNR)/reports
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
	  TOP_RESULTS=$(TOP_PNR) THREADS=$(TOP_THREADS) FLOW_HOOKS=tools/top_hooks.tcl \
	  laypnr -threads $(TOP_THREADS) -exit $(2) > $(TOP_PNR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/$(1).log; exit 1; }
	@grep -h "^Error\|^\[ERROR" $(TOP_PNR)/logs/$(1).log || true
endef

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_SETTINGS) flow/scan.tcl flow/top/floorplan.tcl
	$(call top_stage,1_floorplan,flow/top/floorplan.tcl)
	@grep -h "^die \|^slice \|^scan:" $(TOP_PNR)/logs/1_floorplan.log

$(TOP_PNR)/2_power.odb: $(TOP_PNR)/1_floorplan.odb flow/top/power.tcl
	$(call top_stage,2_power,flow/top/power.tcl)
	@grep -h "PSM-00" $(TOP_PNR)/logs/2_power.log

$(TOP_PNR)/3_global_place.odb: $(TOP_PNR)/2_power.odb flow/top/global_place.tcl flow/scan.tcl
	$(call top_stage,3_global_place,flow/top/global_place.tcl)
	@grep -h "^scan:" $(TOP_PNR)/logs/3_global_place.log

$(TOP_PNR)/4_detail_place.odb: $(TOP_PNR)/3_global_place.odb flow/top/detail_place.tcl
	$(call top_stage,4_detail_place,flow/top/detail_place.tcl)
	@grep -h "^worst\|^tns\|^Design area\|GRT-0\|routab" $(TOP_PNR)/logs/4_detail_place.log || true

$(TOP_PNR)/5_cts.odb: $(TOP_PNR)/4_detail_place.odb flow/top/cts.tcl tools/top_hooks.tcl
	$(call top_stage,5_cts,flow/top/cts.tcl)
	@grep -h "CTS-0901" $(TOP_PNR)/logs/5_cts.log || true
	@cat $(TOP_PNR)/reports/5_cts_summary.txt $(TOP_PNR)/reports/5_cts_tiles.txt

$(TOP_PNR)/6_groute.odb: $(TOP_PNR)/5_cts.odb flow/top/global_route.tcl
	$(call top_stage,6_groute,flow/top/global_route.tcl)
	@grep -h "GRT-0\(096\|101\|115\)\|overflow" $(TOP_PNR)/logs/6_groute.log | tail -3 || true
	@cat $(TOP_PNR)/reports/6_groute_summary.txt

$(TOP_PNR)/7_droute.odb: $(TOP_PNR)/6_groute.odb flow/top/detail_route.tcl
	$(call top_stage,7_droute,flow/top/detail_route.tcl)
	@cat $(TOP_PNR)/reports/7_droute_summary.txt

$(TOP_PNR)/8_finish.odb: $(TOP_PNR)/7_droute.odb flow/top/finish.tcl
	$(call top_stage,8_finish,flow/top/finish.tcl)
	@cat $(TOP_PNR)/reports/8_finish_summary.txt $(TOP_PNR)/reports/8_finish_tiles.txt

# repair on the extracted wires of the routed top, which writes the final files
$(TOP_PNR)/9_eco.odb: $(TOP_PNR)/8_finish.odb flow/eco.tcl flow/top/eco.tcl
	$(call top_stage,9_eco,flow/top/eco.tcl)
	@grep -h "^eco:" $(TOP_PNR)/logs/9_eco.log
	@cat $(TOP_PNR)/reports/9_eco_summary.txt $(TOP_PNR)/reports/9_eco_tiles.txt

# every stage from the tree on writes its netlist, and the repair on extracted wires the final files
$(TOP_PNR)/%.v: $(TOP_PNR)/%.odb ;
$(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef: $(TOP_PNR)/9_eco.odb ;

# the bump stage stops while the committed feed points differ from its own
$(TOP_FEED_SOURCES) &: $(TOP_PNR)/2_power.odb flow/top/bumps.tcl $(wildcard $(TOP_POWER_SOURCES))
	$(call top_stage,bumps,flow/top/bumps.tcl)
	@grep -h "^bumps:" $(TOP_PNR)/logs/bumps.log

top-power-sources:
	rm -f $(TOP_PNR)/feed_points.toml
	-$(MAKE) -f tools/top.mk $(TOP_FEED_SOURCES)
	cp $(TOP_PNR)/feed_points.toml $(TOP_POWER_SOURCES)

$(TOP_PNR)/reports/ir.txt: $(TOP_PNR)/4_detail_place.odb $(TOP_FEED_SOURCES) flow/top/ir.tcl
	$(call top_stage,ir,flow/top/ir.tcl)
	@cat $@

$(TOP_PNR)/%.png: $(TOP_PNR)/%.odb flow/top/picture.tcl
	TILE_LEF=$(TOP_TILE_LEF) TOP_RESULTS=$(TOP_PNR) STAGE=$* QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top/picture.tcl > $(TOP_PNR)/logs/picture_$*.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/picture_$*.log; exit 1; }

$(TOP_PNR)/final_units.png: $(TOP_PNR)/9_eco.odb $(TOP_TILE_LEF) scripts/unit_picture.py
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --level vlsu_top --def $(TOP_PNR)/final.def --lef $(CELL_LEFS) $(TOP_TILE_LEF) \
	  --width 1600 --output $@ --summary $(TOP_PNR)/reports/units.txt > $(TOP_PNR)/logs/picture_units.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/picture_units.log; exit 1; }
	@cat $(TOP_PNR)/reports/units.txt

# the tile's own layout stands in for its abstract
TOP_TILE_GDS ?= $(dir $(TOP_TILE_LEF))final.gds
$(TOP_PNR)/final.gds: $(TOP_PNR)/9_eco.odb $(TOP_TILE_GDS) scripts/def_to_gds.py
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(TOP_PNR)/final.def -rd gds_file=$@ \
	  -rd block_lefs=$(TOP_TILE_LEF) -rd block_gds=$(TOP_TILE_GDS) \
	  -r scripts/def_to_gds.py > $(TOP_PNR)/logs/gds.log 2>&1 || { tail -20 $(TOP_PNR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_PNR)/logs/gds.log

# the floorplan, and the placement where it is newer, against the floorplan and scan targets
top-check: $(TOP_PNR)/1_floorplan.odb
	python3 scripts/check_top_floorplan.py $(TOP_PNR)/1_floorplan.def --tile-lef $(TOP_TILE_LEF) \
	  $$(test $(TOP_PNR)/4_detail_place.def -nt $(TOP_PNR)/1_floorplan.def && echo --placed $(TOP_PNR)/4_detail_place.def)

top-placed-check: $(TOP_PNR)/4_detail_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_PNR)/1_floorplan.def --tile-lef $(TOP_TILE_LEF) \
	  --placed $(TOP_PNR)/4_detail_place.def

top-clean:
	rm -rf $(addprefix $(TOP_PNR)/,$(addsuffix .odb,$(TOP_STAGES)) $(addsuffix .def,$(TOP_STAGES)) \
	  $(foreach suffix,v spef png,$(addsuffix .$(suffix),$(TOP_STAGES))) \
	  feed_points.toml bumps.VDD.vsrc bumps.VSS.vsrc reports logs final.def final.gds final.v final.sdc final.spef)
