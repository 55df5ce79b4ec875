# synthesis (gatesyn), equivalence (eqcheck) and a first timing of the netlists

THREADS ?= 4
SYNTH_VT ?= RVT,LVT

TILE_RTL := $(wildcard rtl/common/*.v rtl/tile/*.v rtl/tile/*.sv)
TOP_RTL := $(TILE_RTL) $(wildcard rtl/top/*.v rtl/top/*.sv)

SYNTH_TILE := build/synth/vlsu_tile
SYNTH_TOP := build/synth/vlsu_top

.PHONY: synth synth-tile synth-top synth-check eq-tile eq-tile-placed eq-top timing-tile timing-top

synth: synth-tile synth-top
synth-tile: $(SYNTH_TILE)/figures.txt
synth-top: $(SYNTH_TOP)/figures.txt

# level, top, sources, blackbox
define synthesize
	rm -rf $(1)/hints $(1)/stages
	mkdir -p $(1)
	gatesyn tools/synth.tcl top=$(2) out=$(1) sdc=constraints/$(2).flow.sdc \
	  threads=$(THREADS) vt=$(SYNTH_VT) blackbox=$(4) $(3) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[01]\|SEQ-011' $(1)/synth.log
	cp constraints/$(2).func.sdc constraints/$(2).flow.sdc $(1)/
endef

# cells by type, flops, gated fraction and flavours; synth-check holds the limits
build/synth/%/figures.txt: build/synth/%/synth.v scripts/netlist_figures.py
	python3 scripts/netlist_figures.py $< --top $* --block vlsu_tile \
	  $$(sed 's/^/--lib /' $(@D)/libraries.txt) --json $(@D)/figures.json > $@.part
	mv $@.part $@
	tail -8 $@

$(SYNTH_TILE)/synth.v: $(TILE_RTL) constraints/vlsu_tile.func.sdc constraints/vlsu_tile.flow.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_TILE),vlsu_tile,$(TILE_RTL),)

$(SYNTH_TOP)/synth.v: $(TOP_RTL) constraints/vlsu_top.func.sdc constraints/vlsu_top.flow.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_TOP),vlsu_top,$(TOP_RTL),vlsu_tile)

# at least 92% of each level's flops gated, at most 25% of its cells SLVT
synth-check: $(SYNTH_TILE)/synth.v $(SYNTH_TOP)/synth.v
	for level in vlsu_tile vlsu_top; do \
	  python3 scripts/netlist_figures.py build/synth/$$level/synth.v --top $$level --block vlsu_tile \
	    $$(sed 's/^/--lib /' build/synth/$$level/libraries.txt) --min-gated 0.92 --max-slvt 0.25 > /dev/null || exit 1; \
	done

# The checker refuses inputs beside its job and paths through links, and build
# is a link, so it runs in the real folder with its inputs one level down.
# level, top, sources, clocks, blackbox, netlist (default: the synthesized one)
define prove
	rm -rf $(1)/eq
	mkdir -p $(1)/eq/in
	gatesyn ref --top $(2) $$(sed 's/^/--lib /' $(1)/libraries.txt) $(if $(5),--blackbox $(5)) \
	  --remove-port scan_out -o $(1)/eq/in/ref.v --findings $(1)/eq/in/ref.found $(3)
	THREADS=$(THREADS) tclsh tools/eqcheck_job.tcl $(1)/eq $(2) $(or $(6),$(1)/synth.v) $(1) "$(4)"
	cd $$(realpath $(1)/eq) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef

eq-tile: $(SYNTH_TILE)/synth.v
	$(call prove,$(SYNTH_TILE),vlsu_tile,$(TILE_RTL),clk,)

# the last netlist of the tile's layout flow, scan flops and repair buffers in
eq-tile-placed: export LIBRARIES = $(abspath build/pnr/vlsu_tile/libraries.txt)
eq-tile-placed: $(SYNTH_TILE)/synth.v build/pnr/vlsu_tile/6_place.v
	sed 's/_[RL]VT_SS_/_RVT_SS_/' $(SYNTH_TILE)/libraries.txt | sort -u > build/pnr/vlsu_tile/libraries.rvt
	for vt in RVT LVT SLVT; do sed "s/_RVT_SS_/_$${vt}_SS_/" build/pnr/vlsu_tile/libraries.rvt; done > build/pnr/vlsu_tile/libraries.txt
	$(call prove,$(SYNTH_TILE),vlsu_tile,$(TILE_RTL),clk,,build/pnr/vlsu_tile/6_place.v)

eq-top: $(SYNTH_TOP)/synth.v
	$(call prove,$(SYNTH_TOP),vlsu_top,$(TOP_RTL),clk cfg_clk,vlsu_tile)

# slow-corner timing of the synthesized netlist, ideal clocks and no wires
# level, top, extra libraries
define time_netlist
	for mode in func shift; do \
	  TOP=$(2) NETLIST=$(1)/synth.v SDC=constraints/$(2).$$mode.sdc OUT=$(1)/timing \
	  LIBS="$$(cat $(1)/libraries.txt) $(3)" sta -threads $(THREADS) -no_init -exit scripts/quick_timing.tcl \
	    > $(1)/timing.$$mode.log 2>&1 || { tail -20 $(1)/timing.$$mode.log; exit 1; }; \
	  echo "$(2) $$mode"; cat $(1)/timing/$$mode.summary.txt; \
	done
endef

timing-tile: $(SYNTH_TILE)/synth.v
	$(call time_netlist,$(SYNTH_TILE),vlsu_tile,)

timing-top: $(SYNTH_TOP)/synth.v
	$(call time_netlist,$(SYNTH_TOP),vlsu_top,$(wildcard build/pnr/vlsu_tile/vlsu_tile_slow.lib))
