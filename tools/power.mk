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

# power by unit of both levels in the three runs, on the own power check's
# netlists, parasitics and activity (make own-power first); one timer session
# a run, side by side, about half an hour
BREAKDOWN_WORK ?= build/power/final
BREAKDOWN_OUT ?= build/power/breakdown
BREAKDOWN_RUNS := idle one_stream workload

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(BREAKDOWN_OUT)/logs
	@failed=0; pids=; for run in $(BREAKDOWN_RUNS); do \
	  test -f $(BREAKDOWN_WORK)/$$run.vcd || { echo "FAIL power_breakdown: no dump $(BREAKDOWN_WORK)/$$run.vcd"; exit 1; }; \
	  POWER_DIR=$(abspath $(BREAKDOWN_WORK)) POWER_REPORT_DIR=$(abspath $(BREAKDOWN_OUT)) POWER_RUN=$$run \
	  POWER_VCD=$(abspath $(BREAKDOWN_WORK))/$$run.vcd POWER_SCOPE=vlsu_tb/dut \
	  POWER_TILES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7" \
	  sta -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > $(BREAKDOWN_OUT)/logs/$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { echo "FAIL power_breakdown: a timer session failed, see $(BREAKDOWN_OUT)/logs"; exit 1; }
	python3 scripts/power_breakdown.py --work $(BREAKDOWN_WORK) --reports $(BREAKDOWN_OUT) \
	  --output $(BREAKDOWN_OUT)/breakdown.txt --csv $(BREAKDOWN_OUT)/breakdown.csv
