# Testbench of zmc_top: every run in Verilator, from the project root

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/zmc_tb
BENCH_PERIOD_NS := 0.87
BENCH_RUNS := test=workload test=completions test=refusals test=errors test=lookups test=resets \
	test=config test=backpressure test=cases test=random,seed=1 test=random,seed=2 test=random,seed=3
BENCH_SOURCES := $(filter-out +%,$(shell cat tb/zmc_bench.f)) $(wildcard tb/zmc_tb_*.svh)

$(BENCH_BIN): tb/zmc_bench.f $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module zmc_tb -Mdir $(BENCH_DIR)/obj \
		-f tb/zmc_bench.f -o zmc_tb > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when the bench's last line is BENCH PASS and nothing failed
# before it. A failing run listed in signoff/pending is reported, not hidden.
BENCH_PENDING = grep -q "^zmc_top:bench:run/$$run[[:space:]]" signoff/pending
.PHONY: bench
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_-').log; \
		$(BENCH_BIN) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		grep '^FIGURE' $$log; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			if $(BENCH_PENDING); then echo "$$run: pass (listed in signoff/pending)"; \
			else echo "$$run: pass"; fi; \
		elif $(BENCH_PENDING); then \
			echo "$$run: FAIL, listed miss ($$log)"; \
		else \
			echo "$$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed
