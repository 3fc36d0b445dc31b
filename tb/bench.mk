# Testbench of zmc_top, from the project root: RTL runs in Verilator, reset
# runs on the routed netlists in the simulator

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/zmc_tb
BENCH_PERIOD_NS := 0.87
BENCH_RUNS := test=workload test=completions test=refusals test=errors test=lookups test=resets \
	test=config test=backpressure test=cases test=random,seed=1 test=random,seed=2 test=random,seed=3
# BENCH_RTL names another folder of the same RTL files, for a trial.
BENCH_RTL ?= rtl
BENCH_LIST := $(if $(filter rtl,$(BENCH_RTL)),tb/zmc_bench.f,$(BENCH_DIR)/bench.f)
BENCH_SOURCES := $(patsubst rtl/%,$(BENCH_RTL)/%,$(filter-out +%,$(shell cat tb/zmc_bench.f))) $(wildcard tb/zmc_tb_*.svh)

$(BENCH_DIR)/bench.f: tb/zmc_bench.f FORCE
	$(call update_list,sed 's|^rtl/|$(BENCH_RTL)/|' tb/zmc_bench.f)

$(BENCH_BIN): $(BENCH_LIST) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module zmc_tb -Mdir $(BENCH_DIR)/obj \
		-f $(BENCH_LIST) -o zmc_tb > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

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

# Reset runs on the routed netlists, from a random start and from every flop
# and macro word at 1, with scan_en held low. Every flop has a QN pin only and
# keeps the register's polarity, so the ones run starts each cell at QN low.
GATE_DIR ?= $(BUILD)/bench_gate
GATE_TOP_NETLIST ?= $(BUILD)/zmc_top/6_final.v
GATE_SLICE_NETLIST ?= $(BUILD)/zmc_slice/6_final.v
GATE_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_SEED ?= 1
GATE_TIMEOUT := 1800
GATE_STARTS := random ones
GATE_TABLES_random := random:$(GATE_SEED)
GATE_TABLES_ones := 0
GATE_RUNS := resets reset_cases random_2 random_3
GATE_ARGS_resets := +test=resets
GATE_ARGS_reset_cases := +test=cases +cases=core_reset,axi_reset,both_resets
GATE_ARGS_random_2 := +test=random +seed=2
GATE_ARGS_random_3 := +test=random +seed=3
close := )

.PHONY: gate-resets
SIGNOFF_SCRIPTS += gate-resets
gate-resets: TOOL_THREADS = 4
gate-resets: $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST)
	@mkdir -p $(GATE_DIR)
	python3 tb/gate_files.py --netlist $(GATE_TOP_NETLIST) --slice-netlist $(GATE_SLICE_NETLIST) \
		--macros $(MACRO_MODELS) --cells $(GATE_CELL_MODELS) --work $(GATE_DIR)
	@failed=0; \
	for start in $(GATE_STARTS); do \
		case $$start in $(foreach start,$(GATE_STARTS),$(start)$(close) tables='$(GATE_TABLES_$(start))';;) esac; \
		for run in $(GATE_RUNS); do \
			case $$run in $(foreach run,$(GATE_RUNS),$(run)$(close) plusargs='$(GATE_ARGS_$(run))';;) esac; \
			log=$(GATE_DIR)/$$run-$$start.log; \
			/usr/bin/time -f '%e' -o $$log.time timeout $(GATE_TIMEOUT) \
				$(call simulate_gates_start,$(GATE_DIR)/files.f,zmc_tb,$(GATE_SEED),$$tables,$$plusargs \
				+period_ns=$(BENCH_PERIOD_NS) +gate_start=$$start +scan_en_low,$$log); \
			status=$$?; \
			last=$$(grep -v '^- \|^ *Time:' $$log | tail -n 1); \
			grep '^gate start' $$log; \
			if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then \
				echo "$$run from $$start: pass, $$(tail -n 1 $$log.time) s"; \
			else \
				echo "$$run from $$start: FAIL, $$(tail -n 1 $$log.time) s ($$log)"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed
