# hand-off folder for chip integration: copies of the final files of both levels, the top's abstract and
# timing views (laypnr), each mode's constraints resolved for each corner (OpenSTA), a read-back of every
# view (laypnr), the top's view against its own timing, the
# timing of scan_en over the shift period (laypnr), power by level and run, drop maps, a manifest

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TILE_PNR ?= $(TILE_PNR)
HANDOFF_TOP_PNR ?= $(TOP_PNR)
HANDOFF_TILE_STAGE ?= 11_eco
HANDOFF_TOP_STAGE ?= 9_eco
HANDOFF_CHECK_PORTS ?= cmd_valid[0] bank_req_sel[0] bank_cpl_tag[0] ret_valid[0]
HANDOFF_IR_TILE ?= build/signoff/vlsu_tile
HANDOFF_IR_TOP ?= build/signoff/vlsu_top
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_POWER_WORK ?= build/power/handoff
HANDOFF_POWER_JOBS ?= 3
HANDOFF_POWER_REUSE ?=

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TILE := $(HANDOFF)/vlsu_tile
HANDOFF_TOP := $(HANDOFF)/vlsu_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_WORK := $(HANDOFF)/work

HANDOFF_TILE_COPIES := $(addprefix $(HANDOFF_TILE)/,$(HANDOFF_TILE_STAGE).odb final.gds final.v final.spef vlsu_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),vlsu_tile_$(corner).lib))
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_STAGE).odb final.gds final.v final.spef)
HANDOFF_TILE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/vlsu_tile.$(mode).sdc)
HANDOFF_TOP_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/vlsu_top.$(mode).sdc)
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vlsu_top_$(corner).lib)
HANDOFF_RESOLVED := $(foreach level,vlsu_tile vlsu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/$(level)/resolved/$(level).$(mode).$(corner).sdc)))
HANDOFF_RESOLVED_CHECKS := $(patsubst $(HANDOFF)/%.sdc,$(HANDOFF_WORK)/resolved/%.ok,$(HANDOFF_RESOLVED))
HANDOFF_VIEW_CHECK := $(HANDOFF)/vlsu_top_view_check.txt
HANDOFF_SCAN_ENABLE := $(HANDOFF)/vlsu_top_scan_enable.txt
HANDOFF_POWER := $(HANDOFF)/power
HANDOFF_POWER_RUNS := workload idle one_stream
HANDOFF_POWER_FILES := $(HANDOFF_POWER)/summary.txt \
  $(foreach run,$(HANDOFF_POWER_RUNS),$(foreach level,vlsu_top vlsu_tile block,$(HANDOFF_POWER)/$(run)_$(level).txt))
HANDOFF_IR := $(HANDOFF)/ir
HANDOFF_IR_FILES := $(HANDOFF_IR)/summary.txt \
  $(foreach level,vlsu_tile vlsu_top,$(foreach rail,VDD VSS,$(HANDOFF_IR)/$(level)_$(rail).png))

# each view is read once: every corner's Liberty with the functional constraints, and the shift constraints at slow
HANDOFF_READS := $(foreach corner,$(HANDOFF_CORNERS),$(corner)_func) slow_shift
HANDOFF_READ_BACKS := $(foreach level,vlsu_tile vlsu_top,$(foreach read,$(HANDOFF_READS),$(HANDOFF_WORK)/read_back/$(level)_$(read).ok))

HANDOFF_FILES := $(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_SDC) $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_SDC) $(HANDOFF_RESOLVED) \
  $(HANDOFF_TOP)/vlsu_top.lef $(HANDOFF_TOP_LIBS) $(HANDOFF_VIEW_CHECK) $(HANDOFF_SCAN_ENABLE) $(HANDOFF_POWER_FILES) \
  $(HANDOFF_IR_FILES)

.PHONY: handoff handoff-clean handoff-ir

handoff: $(HANDOFF_FILES) $(HANDOFF_READ_BACKS) $(HANDOFF_RESOLVED_CHECKS)
	python3 scripts/handoff_manifest.py $(HANDOFF) --require $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# log name, script, settings, result; a failed run or an error in its log removes the result
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	TOP_RESULTS=$(HANDOFF_TOP) TILE_LEF=$(HANDOFF_TILE)/vlsu_tile.lef TILE_LIB=$(HANDOFF_TILE)/vlsu_tile_slow.lib \
	  TOP_SDC=constraints/vlsu_top.func.sdc STAGE=$(HANDOFF_TOP_STAGE) THREADS=$(HANDOFF_THREADS) FLOW_HOOKS=tools/top_hooks.tcl $(3) \
	  laypnr -threads $(HANDOFF_THREADS) -exit $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $(4); exit 1; }
	@if grep -inw "error" $(HANDOFF_LOGS)/$(1).log; then rm -f $(4); exit 1; fi
endef

# copies
$(HANDOFF_TILE_COPIES): $(HANDOFF_TILE)/%: $(HANDOFF_TILE_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_COPIES): $(HANDOFF_TOP)/%: $(HANDOFF_TOP_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TILE)/vlsu_tile.%.sdc: constraints/vlsu_tile.%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/vlsu_top.%.sdc: constraints/vlsu_top.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# each mode's constraints with the port delays' reference resolved on the final netlist and SPEF by OpenSTA,
# one corner a session, so that they read without the sign-off command's SDC helper; each is read back in a
# fresh session and must give the same slack at the same worst endpoints as the delivered constraints
define handoff_sta
	@mkdir -p $(HANDOFF_LOGS)
	$(2) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/resolved_sdc.tcl \
	  > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $(3); exit 1; }
	@if grep -inw "error" $(HANDOFF_LOGS)/$(1).log; then rm -f $(3); exit 1; fi
endef
handoff_resolved_settings = DESIGN=$(1) CORNER=$(3) SDC_FILE=constraints/$(1).$(2).sdc \
  NETLIST=$(HANDOFF)/$(1)/final.v SPEF_FILE=$(HANDOFF)/$(1)/final.spef \
  RESOLVED_FILE=$(HANDOFF)/$(1)/resolved/$(1).$(2).$(3).sdc SLACK_FILE=$(HANDOFF_WORK)/resolved/$(1).$(2).$(3).slack \
  BLOCK_VIEWS=$(if $(filter vlsu_top,$(1)),$(HANDOFF_TILE)/vlsu_tile_$(3).lib)
define handoff_resolved
$(HANDOFF)/$(1)/resolved/$(1).$(2).$(3).sdc: $(HANDOFF)/$(1)/final.v $(HANDOFF)/$(1)/final.spef constraints/$(1).$(2).sdc \
  $(if $(filter vlsu_top,$(1)),$(HANDOFF_TILE)/vlsu_tile_$(3).lib) flow/handoff/resolved_sdc.tcl
	@mkdir -p $$(@D)
	$$(call handoff_sta,resolved_$(1)_$(2)_$(3),$$(call handoff_resolved_settings,$(1),$(2),$(3)) PHASE=write,$$@)
	@test -s $$@ || { echo "no $$@"; exit 1; }
	@grep -h "^resolved:" $(HANDOFF_LOGS)/resolved_$(1)_$(2)_$(3).log

$(HANDOFF_WORK)/resolved/$(1)/resolved/$(1).$(2).$(3).ok: $(HANDOFF)/$(1)/resolved/$(1).$(2).$(3).sdc
	@mkdir -p $$(@D)
	$$(call handoff_sta,resolved_check_$(1)_$(2)_$(3),$$(call handoff_resolved_settings,$(1),$(2),$(3)) PHASE=check,$$@)
	@grep -h "^resolved read back:" $(HANDOFF_LOGS)/resolved_check_$(1)_$(2)_$(3).log > $$@
endef
$(foreach level,vlsu_tile vlsu_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_resolved,$(level),$(mode),$(corner))))))

# the top's abstract, with the tiles as blocks
$(HANDOFF_TOP)/vlsu_top.lef: $(HANDOFF_TOP)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TILE)/vlsu_tile.lef flow/handoff/top_abstract.tcl
	$(call handoff_run,abstract,flow/handoff/top_abstract.tcl,ABSTRACT=$@,$@)
	@test -s $@ || { echo "no $@"; exit 1; }
	@grep -h "^abstract:" $(HANDOFF_LOGS)/abstract.log

# the top's timing views, each corner in a session of its own with the tile's view of that corner
$(HANDOFF_TOP)/vlsu_top_%.lib: $(HANDOFF_TOP)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP)/final.spef $(HANDOFF_TILE)/vlsu_tile_%.lib \
  constraints/vlsu_top.func.sdc flow/handoff/top_views.tcl
	$(call handoff_run,views_$*,flow/handoff/top_views.tcl,CORNER=$* VIEW_FILE=$@ WORK_DIR=$(HANDOFF_WORK)/views/$* \
	  SPEF_FILE=$(HANDOFF_TOP)/final.spef CHECK_PORTS='$(HANDOFF_CHECK_PORTS)',$@)
	@test -s $@ || { echo "no $@"; exit 1; }

$(HANDOFF_VIEW_CHECK): $(HANDOFF_TOP_LIBS) scripts/handoff_view_check.py
	python3 scripts/handoff_view_check.py $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF_TOP)/vlsu_top_$(corner).lib \
	  --ports $(HANDOFF_WORK)/views/$(corner)/ports.tsv) -o $@

# read-back of each level's views under a wrapper with the abstract's pins
$(HANDOFF_WORK)/vlsu_tile_wrapper.v: $(HANDOFF_TILE)/vlsu_tile.lef scripts/handoff_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py $< --macro vlsu_tile -o $@

$(HANDOFF_WORK)/vlsu_top_wrapper.v: $(HANDOFF_TOP)/vlsu_top.lef scripts/handoff_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py $< --macro vlsu_top -o $@

# level, corner, mode
define handoff_read_back
$(HANDOFF_WORK)/read_back/$(1)_$(2)_$(3).ok: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).$(3).sdc \
  $(HANDOFF_WORK)/$(1)_wrapper.v flow/handoff/read_back.tcl
	@mkdir -p $$(@D)
	$$(call handoff_run,read_back_$(1)_$(2)_$(3),flow/handoff/read_back.tcl,DESIGN=$(1) CORNER=$(2) \
	  ABSTRACT=$(HANDOFF)/$(1)/$(1).lef VIEW=$(HANDOFF)/$(1)/$(1)_$(2).lib SDC_FILE=$(HANDOFF)/$(1)/$(1).$(3).sdc \
	  WRAPPER=$(HANDOFF_WORK)/$(1)_wrapper.v,$$@)
	@grep -h "^read back:" $(HANDOFF_LOGS)/read_back_$(1)_$(2)_$(3).log > $$@
endef
$(foreach level,vlsu_tile vlsu_top,$(foreach read,$(HANDOFF_READS),\
  $(eval $(call handoff_read_back,$(level),$(word 1,$(subst _, ,$(read))),$(word 2,$(subst _, ,$(read)))))))

# scan_en over the shift period, both levels flat, one corner a session
$(HANDOFF_WORK)/scan_enable/%.txt: $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_TILE)/final.v \
  $(HANDOFF_TILE)/final.spef constraints/vlsu_top.func.sdc flow/handoff/scan_enable.tcl
	@mkdir -p $(@D)
	$(call handoff_run,scan_enable_$*,flow/handoff/scan_enable.tcl,CORNER=$* REPORT_FILE=$@ \
	  TOP_NETLIST=$(HANDOFF_TOP)/final.v TOP_SPEF=$(HANDOFF_TOP)/final.spef \
	  TILE_NETLIST=$(HANDOFF_TILE)/final.v TILE_SPEF=$(HANDOFF_TILE)/final.spef,$@)
	@test -s $@ || { echo "no $@"; exit 1; }
	@grep -h "^scan_en: \(insertion\|setup\|hold\)" $(HANDOFF_LOGS)/scan_enable_$*.log

$(HANDOFF_SCAN_ENABLE): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/scan_enable/$(corner).txt)
	cat $^ > $@

# power of each level in the bench's idle, one-stream and workload runs
# The simulation takes about 40 minutes and the three timer sessions, side by
# side, another 30. HANDOFF_POWER_REUSE=1 reports on an earlier call's work
# and fails when the netlists or parasitics have changed since.
$(HANDOFF_POWER_FILES) &: $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_TILE)/final.v \
  $(HANDOFF_TILE)/final.spef scripts/power_reports.py flow/handoff/power_levels.tcl
	python3 scripts/power_reports.py --tile-netlist $(HANDOFF_TILE)/final.v --tile-spef $(HANDOFF_TILE)/final.spef \
	  --top-netlist $(HANDOFF_TOP)/final.v --top-spef $(HANDOFF_TOP)/final.spef --work $(HANDOFF_POWER_WORK) \
	  --out $(HANDOFF_POWER) --commit $(HANDOFF_COMMIT) --jobs $(HANDOFF_POWER_JOBS) $(if $(HANDOFF_POWER_REUSE),--reuse)

# drop maps of both levels from their sign-off ir runs, read again on every call
$(HANDOFF_IR_FILES): handoff-ir

handoff-ir:
	@mkdir -p $(HANDOFF_IR)
	@rm -f $(HANDOFF_IR_FILES)
	python3 scripts/ir_levels.py --tile $(HANDOFF_IR_TILE) --top $(HANDOFF_IR_TOP) --top-def $(HANDOFF_TOP_PNR)/final.def \
	  --pictures $(HANDOFF_IR) > $(HANDOFF_IR)/levels.log; status=$$?; cat $(HANDOFF_IR)/levels.log; \
	  { echo "sign-off ir runs $(HANDOFF_IR_TILE) and $(HANDOFF_IR_TOP), layouts of commit $(HANDOFF_COMMIT)"; \
	    cat $(HANDOFF_IR)/levels.log; } > $(HANDOFF_IR)/summary.txt; rm -f $(HANDOFF_IR)/levels.log; \
	  if [ $$status -ne 0 ]; then rm -f $(HANDOFF_IR_FILES); exit 1; fi

handoff-clean:
	rm -rf $(HANDOFF)
