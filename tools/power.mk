# power of the placed tile and the synthesized top from the bench's activity (Verilator, OpenROAD)

POWER_LAYOUT ?= build/pnr/vlsu_tile/6_place.def
POWER_TOP_NETLIST ?= build/synth/vlsu_top/synth.v
POWER_OUT ?= build/power/placed_tile
POWER_JOBS ?= 3

.PHONY: power-placed

# idle and one-stream power against full load; on the routed tile:
# make power-placed POWER_LAYOUT=build/pnr/vlsu_tile/final.def POWER_TOP_NETLIST=
power-placed:
	python3 scripts/power_ratios.py --placed $(POWER_LAYOUT) --work $(POWER_OUT) --jobs $(POWER_JOBS) \
	  $(if $(POWER_TOP_NETLIST),--top-netlist $(POWER_TOP_NETLIST))
