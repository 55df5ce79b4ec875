# metal-only changes on a routed level (laypnr), their GDS (klayout), and the dry runs of tests/eco

CHANGE_THREADS ?= 4
CHANGE_TILE_BASE ?= build/pnr/vlsu_tile
CHANGE_TOP_BASE ?= build/pnr/vlsu_top
CHANGE_OUT ?= build/eco
CHANGE_SETTINGS := flow/common.tcl flow/stages.tcl flow/change.tcl

.PHONY: tile-change top-change eco-dry-runs eco-tile-tag-gate eco-tile-tag-gate-unit eco-top-fanout-buffer \
  eco-refusals eco-dry-partial eco-dry-records

# level, result folder, change file, base folder, further settings
define change_stage
	@mkdir -p $(2)/logs
	rm -f $(2)/final.* $(2)/change.* $(2)/base.def $(2)/refused.txt $(2)/reports/change_*
	CHANGE_BASE=$(4) CHANGE_OUT=$(2) CHANGE_FILE=$(3) $(5) \
	  laypnr -threads $(CHANGE_THREADS) -exit flow/$(1)/change.tcl > $(2)/logs/change.log 2>&1 \
	  || { grep -h "^change:\|^Error" $(2)/logs/change.log; exit 1; }
	@grep -h "^change:" $(2)/logs/change.log || true
	@cat $(2)/reports/change_summary.txt
endef

TOP_CHANGE_SETTINGS = TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) THREADS=$(CHANGE_THREADS)

# result folder, further reads
define change_gds
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.gds $(2) \
	  -r scripts/def_to_gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@tail -1 $(1)/logs/gds.log
endef

# One change on either level: make tile-change CHANGE_RUN=name CHANGE_FILE=file.
# The base is named by folder and never as a prerequisite, since make would
# otherwise lay the level out again wherever the copied base is older than
# the scripts. The stage runs on every call.
tile-change:
	test -n "$(CHANGE_RUN)" && test -f "$(CHANGE_FILE)" && test -f $(CHANGE_TILE_BASE)/11_eco.odb
	$(call change_stage,tile,$(CHANGE_OUT)/$(CHANGE_RUN),$(CHANGE_FILE),$(CHANGE_TILE_BASE),)
	$(call change_gds,$(CHANGE_OUT)/$(CHANGE_RUN),)

top-change:
	test -n "$(CHANGE_RUN)" && test -f "$(CHANGE_FILE)" && test -f $(CHANGE_TOP_BASE)/9_eco.odb
	$(call change_stage,top,$(CHANGE_OUT)/$(CHANGE_RUN),$(CHANGE_FILE),$(CHANGE_TOP_BASE),$(TOP_CHANGE_SETTINGS))
	$(call change_gds,$(CHANGE_OUT)/$(CHANGE_RUN),-rd block_lefs=$(TOP_TILE_LEF) -rd block_gds=$(TOP_TILE_GDS))

# Dry runs show the stage at work and are never part of a release, so they
# stand apart from eco/ and from make signoff.
eco-dry-runs: eco-tile-tag-gate eco-top-fanout-buffer eco-refusals

# The tile's change of logic is made on a patched copy of the RTL, which
# synthesis turns into the netlist that the layout must equal.
TAG_GATE := $(CHANGE_OUT)/tile_tag_gate
TAG_GATE_TESTS := tests/eco/tile_tag_gate
TAG_GATE_RTL := $(addprefix $(TAG_GATE)/,$(TILE_RTL_FILES))

$(TAG_GATE)/rtl.patched: $(TILE_RTL) $(TAG_GATE_TESTS)/rtl.patch designs/vlsu_tile.json
	rm -rf $(TAG_GATE)/rtl
	mkdir -p $(TAG_GATE)
	cp -r rtl $(TAG_GATE)/rtl
	patch -p1 -d $(TAG_GATE) < $(TAG_GATE_TESTS)/rtl.patch
	python3 -c 'import json, sys; d = json.load(open("designs/vlsu_tile.json")); \
	  d["files"] = ["$(TAG_GATE)/" + f for f in d["files"]]; json.dump(d, open("$(TAG_GATE)/vlsu_tile.json", "w"), indent=2)'
	touch $@

$(TAG_GATE)/synth/synth.v: $(TAG_GATE)/rtl.patched constraints/vlsu_tile.func.sdc constraints/vlsu_tile.flow.sdc tools/synth.tcl
	$(call synthesize,$(TAG_GATE)/synth,vlsu_tile,$(TAG_GATE_RTL),)

# the unit test must pass on the patched RTL and fail on the released one
eco-tile-tag-gate-unit: $(TAG_GATE)/rtl.patched $(TAG_GATE_TESTS)/completion_tb.sv
	@mkdir -p $(TAG_GATE)/unit; for version in patched released; do \
	  source=$$(test $$version = patched && echo $(TAG_GATE)/rtl || echo rtl); \
	  verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module completion_tb \
	    -Mdir $(TAG_GATE)/unit/$$version -o completion_tb $(CELL_MODELS) $$source/common/vlsu_clock_gate.v \
	    $$source/tile/vlsu_tile_completion.v $(TAG_GATE_TESTS)/completion_tb.sv > $(TAG_GATE)/unit/$$version.build.log 2>&1 \
	    || { tail -20 $(TAG_GATE)/unit/$$version.build.log; exit 1; }; \
	  $(TAG_GATE)/unit/$$version/completion_tb +verilator+quiet > $(TAG_GATE)/unit/$$version.log 2>&1; \
	  last=$$(grep -v '^- ' $(TAG_GATE)/unit/$$version.log | tail -n 1); echo "tag gate unit test, $$version RTL: $$last"; \
	  grep -h "^BENCH FAIL" $(TAG_GATE)/unit/$$version.log | head -3 | sed 's/^/  /'; \
	done; \
	test "$$(grep -v '^- ' $(TAG_GATE)/unit/patched.log | tail -n 1)" = "BENCH PASS" \
	  && test "$$(grep -v '^- ' $(TAG_GATE)/unit/released.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL"

eco-tile-tag-gate: eco-tile-tag-gate-unit $(TAG_GATE)/synth/synth.v
	$(MAKE) --no-print-directory tile-change CHANGE_RUN=tile_tag_gate CHANGE_FILE=$(TAG_GATE_TESTS)/change.tcl

# the top's change of timing alone, on the released RTL
FANOUT_BUFFER := $(CHANGE_OUT)/top_fanout_buffer
FANOUT_BUFFER_TESTS := tests/eco/top_fanout_buffer

eco-top-fanout-buffer:
	$(MAKE) --no-print-directory top-change CHANGE_RUN=top_fanout_buffer CHANGE_FILE=$(FANOUT_BUFFER_TESTS)/change.tcl

# Each refused change must stop the stage with its reason and leave no
# database, DEF or netlist behind.
REFUSALS := kind reach
eco-refusals:
	test -f $(CHANGE_TILE_BASE)/11_eco.odb
	@failed=0; for case in $(REFUSALS); do \
	  out=$(CHANGE_OUT)/refused_$$case; rm -rf $$out; mkdir -p $$out; \
	  expected=$$(sed -n 's/^# expect: //p' tests/eco/refusals/$$case.tcl); \
	  if CHANGE_BASE=$(CHANGE_TILE_BASE) CHANGE_OUT=$$out CHANGE_FILE=tests/eco/refusals/$$case.tcl \
	      laypnr -threads $(CHANGE_THREADS) -exit flow/tile/change.tcl > $$out/change.log 2>&1; then \
	    echo "refusal $$case: FAIL, the stage ran to the end"; failed=1; \
	  elif test -z "$$expected" || ! grep -q "^change: refused, .*$$expected" $$out/change.log; then \
	    echo "refusal $$case: FAIL, no refusal naming '$$expected'"; tail -5 $$out/change.log; failed=1; \
	  elif ls $$out | grep -q '\.\(odb\|def\|v\|spef\)$$'; then \
	    echo "refusal $$case: FAIL, the stage wrote $$(ls $$out | grep '\.\(odb\|def\|v\|spef\)$$')"; failed=1; \
	  else \
	    echo "refusal $$case: stopped as expected"; grep -h "^change: refused" $$out/change.log | sed 's/^/  /'; \
	  fi; \
	done; exit $$failed

# frozen, equivalence and timing of each dry run, while working, and the
# locked testbench and the comparison with the RTL on the tile's patched RTL
eco-dry-partial:
	signoff run $(TAG_GATE_TESTS)/vlsu_tile_tag_gate.toml --only frozen,equiv,timing -j 4 --out build/so/tile_tag_gate
	signoff run $(TAG_GATE_TESTS)/vlsu_tile_tag_gate.toml --only design,bench -j 4 --out build/so/tile_tag_gate_bench
	signoff run $(TAG_GATE_TESTS)/vlsu_tile_tag_gate.toml --only rtl -j 4 --out build/so/tile_tag_gate_rtl
	signoff run $(FANOUT_BUFFER_TESTS)/vlsu_top_fanout_buffer.toml --only frozen,equiv,timing -j 4 --out build/so/top_fanout_buffer

# CHANGE_BASE_COMMIT names the commit whose layouts the bases are
eco-dry-records:
	test -n "$(CHANGE_BASE_COMMIT)"
	python3 $(TAG_GATE_TESTS)/record.py $(TAG_GATE) build/so/tile_tag_gate $(CHANGE_BASE_COMMIT) > runs/eco_tile_tag_gate.rst.part
	python3 $(FANOUT_BUFFER_TESTS)/record.py $(FANOUT_BUFFER) build/so/top_fanout_buffer $(CHANGE_BASE_COMMIT) > runs/eco_top_fanout_buffer.rst.part
	mv runs/eco_tile_tag_gate.rst.part runs/eco_tile_tag_gate.rst
	mv runs/eco_top_fanout_buffer.rst.part runs/eco_top_fanout_buffer.rst
