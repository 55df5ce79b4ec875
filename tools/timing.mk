# flat timing of the routed top with the routed tile in every instance (laypnr)

FLAT_OUT ?= build/timing/flat
FLAT_THREADS ?= 4
FLAT_TOP_NETLIST ?= $(TOP_PNR)/final.v
FLAT_TOP_SPEF ?= $(TOP_PNR)/final.spef
FLAT_TILE_NETLIST ?= $(TILE_PNR)/final.v
FLAT_TILE_SPEF ?= $(TILE_PNR)/final.spef

.PHONY: flat-timing

# level, mode, corner, session; the tool's own failures show as the log's tail
define flat_session
	start=$$(date +%s); \
	LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT=$(FLAT_OUT) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	  laypnr -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(4).log 2>&1; \
	status=$$?; \
	grep -h "^flat_timing:" $(FLAT_OUT)/$(4).log || tail -5 $(FLAT_OUT)/$(4).log; \
	echo "flat_timing: $(4) took $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ]; then failed="$$failed $(4)"; fi
endef

# The tile alone is timed first at the fast corner, so that the flat run can
# set hold inside each instance beside it.
flat-timing:
	rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	@failed=""; \
	for mode in func shift; do \
	  $(call flat_session,vlsu_tile,$$mode,fast,tile_$${mode}_fast); \
	  for corner in slow fast; do \
	    $(call flat_session,vlsu_top,$$mode,$$corner,$${mode}_$${corner}); \
	  done; \
	done; \
	cat $(FLAT_OUT)/*.summary > $(FLAT_OUT)/summary.txt 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "flat timing FAILED:$$failed"; exit 1; fi; \
	echo "flat timing passed"

# setup to one ins_ready output of the routed tile, in the flow's timer (laypnr) and in OpenSTA

PROBE_OUT ?= build/probe
PROBE_PNR ?= $(TILE_PNR)
PROBE_ENDPOINT ?= ins_ready[3]
PROBE_CORNER ?= slow
PROBE_THREADS ?= 4

.PHONY: ins-ready-probe

# name, timer and its options; a session that stops shows its FAIL line or the log's tail
define probe_session
	PROBE_FIGURES=$(PROBE_OUT)/$(1).txt PROBE_REPORT=$(PROBE_OUT)/$(1).rpt RESULTS_DIR=$(PROBE_PNR) \
	  ENDPOINT='$(PROBE_ENDPOINT)' CORNER=$(PROBE_CORNER) \
	  $(2) -threads $(PROBE_THREADS) -exit scripts/ins_ready_probe.tcl > $(PROBE_OUT)/$(1).log 2>&1 \
	  || { grep -h "^ins_ready_probe: FAIL" $(PROBE_OUT)/$(1).log || tail -20 $(PROBE_OUT)/$(1).log; exit 1; }
endef

ins-ready-probe:
	@mkdir -p $(PROBE_OUT)
	rm -f $(addprefix $(PROBE_OUT)/,flow.txt flow.rpt flow.log opensta.txt opensta.rpt opensta.log comparison.txt)
	$(call probe_session,flow,laypnr -no_init)
	$(call probe_session,opensta,sta -no_init -no_splash)
	python3 scripts/ins_ready_probe.py $(PROBE_OUT)/flow.txt $(PROBE_OUT)/opensta.txt | tee $(PROBE_OUT)/comparison.txt; \
	  exit $${PIPESTATUS[0]}
