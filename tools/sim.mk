SIM_OUT ?= build/bench
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1.25
SIM_JOBS ?= 3

design_list = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
CELL_MODELS := tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_BINARY := $(SIM_OUT)/verilator/vlsu_tb

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	--top-module vlsu_tb -j $(SIM_JOBS)

.PHONY: bench bench-all bench-poppy xcheck

$(BENCH_BINARY): $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS)
	mkdir -p $(SIM_OUT)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_OUT)/verilator -o vlsu_tb \
		$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES)

# one run in Verilator: make -f tools/sim.mk bench TEST=random SEED=3
# (Verilator's own closing lines start with a dash and are skipped)
bench: $(BENCH_BINARY)
	mkdir -p $(SIM_OUT)/logs
	$(BENCH_BINARY) +verilator+quiet +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) \
		> $(SIM_OUT)/logs/$(TEST).log; \
		status=$$?; tail -n 5 $(SIM_OUT)/logs/$(TEST).log; \
		test $$status -eq 0 && test "$$(grep -v '^- ' $(SIM_OUT)/logs/$(TEST).log | tail -n 1)" = "BENCH PASS"

# every run that design.json lists, with the processor time that sign-off adds up
bench-all: $(BENCH_BINARY)
	mkdir -p $(SIM_OUT)/logs
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	( failed=0; total=0; \
	  while read args; do \
		name=$$(echo $$args | tr -d '+' | tr ' =' ',='); \
		/usr/bin/time -f %U -o $(SIM_OUT)/logs/$$name.seconds \
			$(BENCH_BINARY) +verilator+quiet $$args +period_ns=$(PERIOD_NS) > $(SIM_OUT)/logs/$$name.log 2>&1; \
		seconds=$$(cat $(SIM_OUT)/logs/$$name.seconds); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -v '^- ' $(SIM_OUT)/logs/$$name.log | tail -n 1); \
		grep -h "^FIGURE" $(SIM_OUT)/logs/$$name.log | grep -v "FIGURE cycles" | sed "s/^/    /"; \
		printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$last"; \
		test "$$last" = "BENCH PASS" || failed=1; \
	  done; \
	  printf 'total %6.2f s of processor time\n' "$$total"; \
	  exit $$failed )

# the same bench in the four-state simulator
bench-poppy:
	mkdir -p $(SIM_OUT)/logs
	poppy sim --threads $(SIM_JOBS) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) --top vlsu_tb --seed $(SEED) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_OUT)/logs/poppy_$(TEST).log; \
		status=$$?; tail -n 5 $(SIM_OUT)/logs/poppy_$(TEST).log; \
		test $$status -eq 0 && grep -q "^BENCH PASS" $(SIM_OUT)/logs/poppy_$(TEST).log \
		&& ! grep -q "^BENCH FAIL" $(SIM_OUT)/logs/poppy_$(TEST).log

# no control output unknown once the resets have acted, from an unknown start
XCHECK_ARGS ?=
xcheck:
	mkdir -p $(SIM_OUT)/logs
	poppy sim --threads $(SIM_JOBS) $(CELL_MODELS) $(RTL_FILES) tests/vlsu_xcheck_tb.sv --top vlsu_xcheck_tb \
		$(XCHECK_ARGS) > $(SIM_OUT)/logs/xcheck.log; \
		status=$$?; tail -n 5 $(SIM_OUT)/logs/xcheck.log; \
		test $$status -eq 0 && grep -q "^XCHECK PASS" $(SIM_OUT)/logs/xcheck.log

# unit tests of the tile against its cycle model, of the top with the tile RTL,
# of one stream against its port model, and of the stream beside a copy with
# its control gate held open (the top's surviving mutant of release 1.0). The
# copy is edited at line 51, so the build stops unless exactly that term has
# changed. The side-by-side run compares the ports with assertions off; a
# second build with assertions on must stop at the link's assertion on the
# control clock. Sign-off's mutants read the RTL without assertions, so its
# draw still counts that mutant as a survivor. The insertion unit runs beside
# a copy with the top's surviving mutant of the release 1.2 candidate. At line
# 73, in the join of entries 0 and 1 with entries 2 and 3 alone, the term
# low[0] & high[0] of the second bit is cut, so one free entry in each pair
# counts as one in all. The build stops unless exactly those two lines differ,
# and the pair test must find the copy breaking the insertion rule and the RTL
# keeping it.
UNIT_OUT ?= $(SIM_OUT)/unit
TILE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vlsu_tile.json"))["files"]))')
STREAM_RTL_FILES := rtl/common/vlsu_clock_gate.v rtl/top/vlsu_command_link.v rtl/top/vlsu_address_generator.v \
	rtl/top/vlsu_pending_buffer.v rtl/top/vlsu_steering.v rtl/top/vlsu_retire.v rtl/top/vlsu_stream.v

.PHONY: unit
unit:
	mkdir -p $(UNIT_OUT)
	sed -e 's/^module vlsu_stream (/module vlsu_stream_mutant (/' \
		-e "51s/holds_command | cmd_take | ~rst_n/holds_command | cmd_take | 1'b1/" \
		rtl/top/vlsu_stream.v > $(UNIT_OUT)/vlsu_stream_mutant.v
	test "$$(diff rtl/top/vlsu_stream.v $(UNIT_OUT)/vlsu_stream_mutant.v | grep -c '^>')" -eq 2 \
		&& test "$$(grep -c "holds_command | cmd_take | 1'b1" $(UNIT_OUT)/vlsu_stream_mutant.v)" -eq 1 \
		|| { echo "vlsu_stream_mutant.v: the mutation did not apply exactly once"; exit 1; }
	sed -e 's/^module vlsu_tile_insert #(/module vlsu_tile_insert_mutant #(/' \
		-e "73s/saturating_sum(prefix\[LEFT +: 4\], prefix\[HERE +: 4\]);/saturating_sum(prefix[LEFT +: 4], prefix[HERE +: 4]) \& ~{2'b00, level == 1 \&\& entry == 3 \&\& !(prefix[LEFT + 1] | prefix[HERE + 1]), 1'b0};/" \
		rtl/tile/vlsu_tile_insert.v > $(UNIT_OUT)/vlsu_tile_insert_mutant.v
	test "$$(diff rtl/tile/vlsu_tile_insert.v $(UNIT_OUT)/vlsu_tile_insert_mutant.v | grep -c '^>')" -eq 2 \
		&& test "$$(grep -c '^module vlsu_tile_insert_mutant #($$' $(UNIT_OUT)/vlsu_tile_insert_mutant.v)" -eq 1 \
		&& test "$$(sed -n 73p $(UNIT_OUT)/vlsu_tile_insert_mutant.v | grep -c 'level == 1 && entry == 3 && !(prefix\[LEFT + 1\] | prefix\[HERE + 1\])')" -eq 1 \
		|| { echo "vlsu_tile_insert_mutant.v: the mutation did not apply exactly once"; exit 1; }
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_tile_tb -GWINDOW_DEPTH=40 \
		-Mdir $(UNIT_OUT)/tile -o vlsu_tile_tb $(CELL_MODELS) $(TILE_RTL_FILES) tests/unit/vlsu_tile_tb.sv > $(UNIT_OUT)/tile_build.log 2>&1
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_top_tb \
		-Mdir $(UNIT_OUT)/top -o vlsu_top_tb $(CELL_MODELS) $(RTL_FILES) tests/unit/vlsu_top_tb.sv > $(UNIT_OUT)/top_build.log 2>&1
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_stream_tb \
		-Mdir $(UNIT_OUT)/stream -o vlsu_stream_tb $(CELL_MODELS) $(STREAM_RTL_FILES) tests/unit/vlsu_stream_tb.sv > $(UNIT_OUT)/stream_build.log 2>&1
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_stream_pair_tb \
		-Mdir $(UNIT_OUT)/stream_pair -o vlsu_stream_pair_tb $(CELL_MODELS) $(STREAM_RTL_FILES) $(UNIT_OUT)/vlsu_stream_mutant.v \
		--no-assert tests/unit/vlsu_stream_pair_tb.sv > $(UNIT_OUT)/stream_pair_build.log 2>&1
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_stream_pair_tb \
		-Mdir $(UNIT_OUT)/stream_mutant -o vlsu_stream_mutant_tb $(CELL_MODELS) $(STREAM_RTL_FILES) $(UNIT_OUT)/vlsu_stream_mutant.v \
		tests/unit/vlsu_stream_pair_tb.sv > $(UNIT_OUT)/stream_mutant_build.log 2>&1
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_tile_insert_pair_tb \
		-Mdir $(UNIT_OUT)/insert_pair -o vlsu_insert_pair_tb rtl/tile/vlsu_tile_insert.v $(UNIT_OUT)/vlsu_tile_insert_mutant.v \
		tests/unit/vlsu_tile_insert_pair_tb.sv > $(UNIT_OUT)/insert_pair_build.log 2>&1
	@failed=0; for test in tile top stream stream_pair insert_pair; do \
		$(UNIT_OUT)/$$test/vlsu_$${test}_tb +verilator+quiet > $(UNIT_OUT)/$$test.log 2>&1; status=$$?; \
		last=$$(grep -v '^- ' $(UNIT_OUT)/$$test.log | tail -n 1); echo "unit $$test: $$last"; \
		test $$status -eq 0 && test "$$last" = "BENCH PASS" || failed=1; \
	done; \
	$(UNIT_OUT)/stream_mutant/vlsu_stream_mutant_tb +verilator+quiet > $(UNIT_OUT)/stream_mutant.log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q "mutant.u_link.control_clock_only_with_command: 'assert' failed" $(UNIT_OUT)/stream_mutant.log; then \
		echo "unit stream_mutant: KILLED by control_clock_only_with_command"; \
	else \
		echo "unit stream_mutant: the mutant was not stopped by the control clock's assertion (exit $$status)"; failed=1; \
	fi; \
	if grep -q "^MUTANT CAUGHT by the write rule" $(UNIT_OUT)/insert_pair.log; then \
		echo "unit insert_mutant: KILLED by the insertion rule"; \
	else \
		echo "unit insert_mutant: the pair test did not catch the mutant"; failed=1; \
	fi; exit $$failed

# The figures that the interface states, each asserted at its bound: rates
# against command length and L, the first element on a crowded tile, the
# retire link's delay, and control transfers through resets and stopped
# clocks. FIGURES_ARGS=+tighten=1 moves every bound by one unit, and the run
# must then fail.
FIGURES_OUT ?= $(SIM_OUT)/figures
FIGURES_ARGS ?=
FIGURES_LOG ?= $(FIGURES_OUT)/figures.log

.PHONY: interface-figures
interface-figures:
	mkdir -p $(FIGURES_OUT)
	verilator $(filter-out --top-module vlsu_tb,$(VERILATOR_FLAGS)) --top-module vlsu_top_figures_tb \
		-Mdir $(FIGURES_OUT)/top -o vlsu_top_figures_tb $(CELL_MODELS) $(RTL_FILES) tests/unit/vlsu_top_figures_tb.sv > $(FIGURES_OUT)/build.log 2>&1
	/usr/bin/time -f %U -o $(FIGURES_LOG).seconds \
		$(FIGURES_OUT)/top/vlsu_top_figures_tb +verilator+quiet $(FIGURES_ARGS) > $(FIGURES_LOG) 2>&1; status=$$?; \
	grep -h "^FIGURE\|^ERROR" $(FIGURES_LOG) | head -n 300; \
	last=$$(grep -v '^- ' $(FIGURES_LOG) | tail -n 1); \
	echo "interface-figures: $$last in $$(cat $(FIGURES_LOG).seconds) s of processor time"; \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"
