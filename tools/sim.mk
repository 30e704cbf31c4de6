# ============================================================================
# sim.mk : testbench runs in Poppy
# ============================================================================
# Needs tb/bench.mk for the file list, the runs and the clk period, for
# example make -f tb/bench.mk -f tools/sim.mk sim from the repository root.

SIM_DIR        := build/tb/sim
SIM_THREADS    := 4
SIM            := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(BENCH_TOP)
SIM_SEED       := 1
SIM_STARTS     := 1 2 3
SIM_RESET_RUNS := +test=reset_clk|+test=reset_hclk|+test=reset_both +seed=2

.PHONY: sim sim-bench sim-random sim-xcheck

sim: sim-bench sim-random sim-xcheck

$(SIM_DIR)/files.f: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(SIM_DIR)/logs
	@printf '%s\n' $(addprefix -I,$(BENCH_INC)) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_MODELS) > $@

# Runs each entry of a |-separated list once for every start value, with
# options that may use $$start. A run passes when Poppy exits 0 and the last
# line it prints is BENCH PASS.
#   $(1) runs, $(2) start values, $(3) options, $(4) log name suffix
define sim_runs
	@passed=0; failed=0; \
	IFS='|' read -ra runs <<< '$(1)'; \
	for start in $(2); do \
	    for run in "$${runs[@]}"; do \
	        name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g')$(4); \
	        log=$(SIM_DIR)/logs/$$name.log; \
	        begin=$$(date +%s); \
	        $(SIM) -f $(SIM_DIR)/files.f $(3) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	        code=$$?; \
	        seconds=$$(( $$(date +%s) - begin )); \
	        verdict=$$(grep -v '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -1); \
	        if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            passed=$$((passed + 1)); printf 'PASS  %-36s %4s s\n' "$$name" "$$seconds"; \
	        else \
	            failed=$$((failed + 1)); printf 'FAIL  %-36s %4s s  exit %s  %s\n' "$$name" "$$seconds" "$$code" "$$log"; \
	            grep -m 3 -E '^ERROR' $$log | sed 's/^/      /'; \
	        fi; \
	    done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Every run in four states
sim-bench: $(SIM_DIR)/files.f
	$(call sim_runs,$(BENCH_RUNS),$(SIM_SEED),--seed $(SIM_SEED),)

# Reset runs with the design starting from random register values. The
# design's own assertions describe states reached from reset, so they are
# dropped here; the bench's checks still judge every output.
sim-random: $(SIM_DIR)/files.f
	$(call sim_runs,$(SIM_RESET_RUNS),$(SIM_STARTS),--seed $(SIM_SEED) --two-state=random:$$start --two-state-module epn_top --two-state-no-assert,.random$$start)

# No control output unknown after reset, in four states
sim-xcheck: $(SIM_DIR)/files.f
	$(call sim_runs,+test=xcheck,$(SIM_SEED),--seed $(SIM_SEED),)
