# ----------------------------------------------------------------------
# bench.mk   Testbench cases and runs
# ----------------------------------------------------------------------

PYTHON        ?= python3
VERILATOR     ?= verilator
BENCH_DIR     ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.941

BENCH_FILES = $(wildcard rtl/*.v) $(wildcard tb/models/*.v) tb/meltwater_tb.sv
BENCH_DATA  = $(wildcard tests/cases/*.stim tests/cases/*.expect)

# One run for each entry, with commas between its plusargs. The reset run
# starts from random register contents.
BENCH_RUNS = test=workload \
             test=idle,seed=1,idle_pct=5 \
             test=idle,seed=2,idle_pct=5 \
             test=edges \
             test=config \
             test=reset,verilator+rand+reset+2 \
             test=malformed \
             test=short \
             test=row_end \
             test=read_stall

.PHONY: cases bench

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Build as the sign-off command does, with unknown registers starting at zero.
$(BENCH_DIR)/obj/meltwater_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_THREADS) \
	    --x-initial unique --x-assign unique --top-module meltwater_tb \
	    -Mdir $(BENCH_DIR)/obj -o meltwater_tb $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's own report is
# BENCH PASS and no line says BENCH FAIL.
bench: $(BENCH_DIR)/obj/meltwater_tb $(BENCH_DATA)
	@passed=0; failed=0; cpu=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/run.$$(echo $$run | tr '=,' '-_').log; \
	    $(BENCH_DIR)/obj/meltwater_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    cpu=$$(awk "BEGIN { print $$cpu + $${seconds:-0} }"); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); echo "pass  $$run  ($${seconds:-?} s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$run  ($$log)"; \
	        grep -m 3 'BENCH FAIL' $$log | sed 's/^/      /'; \
	    fi; \
	done; \
	echo "bench runs took $$cpu s of CPU"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
