# top layout through detailed placement (laypnr), bump feed points, drop estimate and picture (openroad)

TOP_THREADS ?= 4
TOP_NETLIST ?= build/synth/vlsu_top/synth.v
TOP_SDC ?= constraints/vlsu_top.flow.sdc
TOP_TILE_LEF ?= build/pnr/vlsu_tile/vlsu_tile.lef
TOP_TILE_LIB ?= build/pnr/vlsu_tile/vlsu_tile_slow.lib
TOP_PNR ?= build/pnr/vlsu_top

TOP_STAGES := 1_floorplan 2_power 3_global_place 4_detail_place
TOP_SETTINGS := flow/common.tcl flow/top/settings.tcl flow/top/query.tcl

.PHONY: top-floorplan top-power top-global-place top-place top-bumps top-ir top-picture top-placed top-clean

top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-power: $(TOP_PNR)/2_power.odb
top-global-place: $(TOP_PNR)/3_global_place.odb
top-place: $(TOP_PNR)/4_detail_place.odb
top-bumps: $(TOP_PNR)/bumps.toml
top-ir: $(TOP_PNR)/reports/ir.txt
top-picture: $(TOP_PNR)/4_detail_place.png
top-placed: top-place top-bumps top-ir top-picture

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
	@grep -h "^die \|^scan:" $(TOP_PNR)/logs/1_floorplan.log

$(TOP_PNR)/2_power.odb: $(TOP_PNR)/1_floorplan.odb flow/top/power.tcl
	$(call top_stage,2_power,flow/top/power.tcl)
	@grep -h "PSM-00" $(TOP_PNR)/logs/2_power.log

$(TOP_PNR)/3_global_place.odb: $(TOP_PNR)/2_power.odb flow/top/global_place.tcl
	$(call top_stage,3_global_place,flow/top/global_place.tcl)
	@grep -h "^slice \|^scan:" $(TOP_PNR)/logs/3_global_place.log

$(TOP_PNR)/4_detail_place.odb: $(TOP_PNR)/3_global_place.odb flow/top/detail_place.tcl
	$(call top_stage,4_detail_place,flow/top/detail_place.tcl)
	@grep -h "^worst\|^tns\|^Design area\|GRT-0\|routab" $(TOP_PNR)/logs/4_detail_place.log || true

# feed points for sign-off's drop check: include build/pnr/vlsu_top/bumps.toml in the top's configuration
$(TOP_PNR)/bumps.toml: $(TOP_PNR)/2_power.odb flow/top/bumps.tcl
	$(call top_stage,bumps,flow/top/bumps.tcl)
	@grep -h "^bumps:" $(TOP_PNR)/logs/bumps.log

$(TOP_PNR)/reports/ir.txt: $(TOP_PNR)/4_detail_place.odb $(TOP_PNR)/bumps.toml flow/top/ir.tcl
	$(call top_stage,ir,flow/top/ir.tcl)
	@cat $@

$(TOP_PNR)/4_detail_place.png: $(TOP_PNR)/4_detail_place.odb flow/top/picture.tcl
	TILE_LEF=$(TOP_TILE_LEF) TOP_RESULTS=$(TOP_PNR) STAGE=4_detail_place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/top/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/picture.log; exit 1; }

top-clean:
	rm -rf $(addprefix $(TOP_PNR)/,$(addsuffix .odb,$(TOP_STAGES)) $(addsuffix .def,$(TOP_STAGES)) \
	  bumps.toml bumps.VDD.vsrc bumps.VSS.vsrc 4_detail_place.png reports logs)
