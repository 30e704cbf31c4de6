# ============================================================================
# bench.mk : top-level testbench runs in Verilator
# ============================================================================
# Include from the root Makefile, or run as make -f tb/bench.mk from the
# repository root.

SHELL := /bin/bash

BENCH_DIR     := build/tb
BENCH_TOP     := epn_tb
BENCH_FILES   := tb/epn_tb.sv
BENCH_MODELS  := $(sort $(wildcard tb/models/*.v))
BENCH_JOBS    := 4

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------
# Files, include folders, runs and the clk period come from design.json
# where it names them, and from the defaults below until then.
design_query = $(shell python3 -c 'import json; d=json.load(open("design.json")); $(1)' 2>/dev/null)

BENCH_RTL_DEFAULT  := $(sort $(wildcard rtl/common/*.v rtl/part/*.v rtl/top/*.v))
BENCH_RUNS_DEFAULT := +test=workload|+test=widths|+test=pause|+test=onedeep|+test=extremes|+test=backpressure +seed=1|+test=latstall|+test=host|+test=reset_clk|+test=reset_hclk|+test=reset_both +seed=2|+test=narrow +seed=7

BENCH_RTL    ?= $(or $(call design_query,print(" ".join(d["files"]))),$(BENCH_RTL_DEFAULT))
BENCH_INC    ?= $(call design_query,print(" ".join(d.get("inc") or [])))
BENCH_RUNS   ?= $(or $(call design_query,print("|".join(d["bench"]["plusargs"]))),$(BENCH_RUNS_DEFAULT))

# Runs beyond the twelve that the design description gives the sign-off
# command. +test=offsets starts images right after host writes to the
# offset table (Coppermine-EPN Specification, section 4.3).
BENCH_EXTRA_RUNS ?= +test=offsets
BENCH_PERIOD ?= $(or $(call design_query,print(d["clocks"][0]["period_ns"])),0.943)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
BENCH_BIN   := $(BENCH_DIR)/obj/bench
BENCH_FLAGS := --binary --timing -j $(BENCH_JOBS) -Wno-fatal --top-module $(BENCH_TOP) \
               --x-initial unique --x-assign unique $(addprefix -I,$(BENCH_INC))

.PHONY: bench bench-build bench-run bench-clean

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 -E '%Error' $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last line before the simulator's own closing lines
# is BENCH PASS and nothing reported an error.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; total=0; \
	IFS='|' read -ra runs <<< '$(BENCH_RUNS)$(if $(BENCH_EXTRA_RUNS),|$(BENCH_EXTRA_RUNS))'; \
	for run in "$${runs[@]}"; do \
	    name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(BENCH_DIR)/logs/$$name.log; \
	    $(BENCH_BIN) +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$(grep -v -E '^(- |FIGURE )' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	    seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	    total=$$(awk -v a=$$total -v b=$${seconds:-0} 'BEGIN { print a + b }'); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $$log; then \
	        passed=$$((passed + 1)); printf 'PASS  %-28s %6s s\n' "$$name" "$$seconds"; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL  %-28s %6s s  %s\n' "$$name" "$$seconds" "$$log"; \
	        grep -m 3 -E '^ERROR|%Error' $$log | sed 's/^/      /'; \
	    fi; \
	    grep '^FIGURE ' $$log | sed 's/^/      /'; \
	done; \
	echo "total cpu $$total s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One run, for example make -f tb/bench.mk bench-run RUN="+test=host"
RUN ?= +test=workload
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) +verilator+seed+1 $(RUN) +period_ns=$(BENCH_PERIOD)

bench-clean:
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/logs $(BENCH_DIR)/build.log
