# top layout through detailed placement (laypnr), bump feed points, drop estimate and picture (openroad)

TOP_THREADS ?= 4
TOP_NETLIST ?= build/synth/vlsu_top/synth.v
TOP_SDC ?= constraints/vlsu_top.flow.sdc
TOP_TILE_LEF ?= build/pnr/vlsu_tile/vlsu_tile.lef
TOP_TILE_LIB ?= build/pnr/vlsu_tile/vlsu_tile_slow.lib
TOP_PNR ?= build/pnr/vlsu_top

TOP_STAGES := 1_floorplan 2_power 3_global_place 4_detail_place
TOP_SETTINGS := flow/common.tcl flow/top/settings.tcl flow/top/query.tcl
TOP_POWER_SOURCES := signoff/vlsu_top.power.toml
TOP_FEED_SOURCES := $(TOP_PNR)/bumps.VDD.vsrc $(TOP_PNR)/bumps.VSS.vsrc

.PHONY: top-floorplan top-power top-global-place top-place top-bumps top-power-sources top-ir top-picture \
  top-placed top-check top-placed-check top-clean

top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-power: $(TOP_PNR)/2_power.odb
top-global-place: $(TOP_PNR)/3_global_place.odb
top-place: $(TOP_PNR)/4_detail_place.odb
top-bumps: $(TOP_FEED_SOURCES)
top-ir: $(TOP_PNR)/reports/ir.txt
top-picture: $(TOP_PNR)/4_detail_place.png
top-placed: top-place top-bumps top-ir top-picture top-placed-check

# log name, script; each stage reads the database of the one before
define top_stage
	@mkdir -p $(TOP_PNR)/logs $(TOP_PNR)/reports
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) \
	  TOP_RESULTS=$(TOP_PNR) THREADS=$(TOP_THREADS) \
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

$(TOP_PNR)/3_global_place.odb: $(TOP_PNR)/2_power.odb flow/top/global_place.tcl
	$(call top_stage,3_global_place,flow/top/global_place.tcl)
	@grep -h "^scan:" $(TOP_PNR)/logs/3_global_place.log

$(TOP_PNR)/4_detail_place.odb: $(TOP_PNR)/3_global_place.odb flow/top/detail_place.tcl
	$(call top_stage,4_detail_place,flow/top/detail_place.tcl)
	@grep -h "^worst\|^tns\|^Design area\|GRT-0\|routab" $(TOP_PNR)/logs/4_detail_place.log || true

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

$(TOP_PNR)/4_detail_place.png: $(TOP_PNR)/4_detail_place.odb flow/top/picture.tcl
	TILE_LEF=$(TOP_TILE_LEF) TOP_RESULTS=$(TOP_PNR) STAGE=4_detail_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/picture.log; exit 1; }

# the floorplan, and the placement where it is newer, against the floorplan and scan targets
top-check: $(TOP_PNR)/1_floorplan.odb
	python3 scripts/check_top_floorplan.py $(TOP_PNR)/1_floorplan.def --tile-lef $(TOP_TILE_LEF) \
	  $$(test $(TOP_PNR)/4_detail_place.def -nt $(TOP_PNR)/1_floorplan.def && echo --placed $(TOP_PNR)/4_detail_place.def)

top-placed-check: $(TOP_PNR)/4_detail_place.odb
	python3 scripts/check_top_floorplan.py $(TOP_PNR)/1_floorplan.def --tile-lef $(TOP_TILE_LEF) \
	  --placed $(TOP_PNR)/4_detail_place.def

top-clean:
	rm -rf $(addprefix $(TOP_PNR)/,$(addsuffix .odb,$(TOP_STAGES)) $(addsuffix .def,$(TOP_STAGES)) \
	  feed_points.toml bumps.VDD.vsrc bumps.VSS.vsrc 4_detail_place.png reports logs)
