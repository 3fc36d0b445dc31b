# Release 1.1: the fair page-reservation rule. The frozen RTL, bench,
# reference model and directed cases are copied and patched, and the bench
# runs on the copy. Needs tb/bench.mk for the bench runs and the gate-level
# machinery.

R11         := $(BUILD)/release_1_1
R11_SRC     := $(R11)/src
R11_PATCH   := eco/fair_reservation.patch
R11_PATCHED := $(R11)/src.patched
R11_LEVEL   := zmc_top_eco2

.PHONY: release-1.1-sources bench-1.1 bench-bystander-1.0 model-1.1 gate-resets-1.1

# Patched copy
R11_INPUTS := $(R11_PATCH) $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort)

release-1.1-sources: $(R11_PATCHED)

$(R11)/src.sha256: FORCE
	$(call update_stamp,$(R11_INPUTS),release 1.1 sources)

# One target and one recipe, so make -j copies and patches once. The copy is
# made beside the old one and moved into place when the patch has applied.
$(R11_PATCHED): $(R11)/src.sha256
	rm -rf $(R11_SRC) $(R11_SRC).new
	mkdir -p $(R11_SRC).new
	cp -r rtl tb model tests $(R11_SRC).new/
	cd $(R11_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(R11_PATCH)
	mv $(R11_SRC).new $(R11_SRC)
	touch $@

# Reference model of the copy: its unit tests, and its directed cases
# written again and compared with the patched ones
model-1.1: $(R11_PATCHED)
	cd $(R11_SRC)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
	rm -rf $(R11)/model/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(R11_SRC)/model/make_cases.py $(R11)/model/cases
	diff -r --exclude=README.rst $(R11_SRC)/tests/cases $(R11)/model/cases

# Bench of the copy, from the project root. Every run reads the copy's
# directed cases.
R11_BENCH    := $(R11)/bench
R11_BENCH_10 := $(R11)/bench_1_0_rtl
R11_RUNS     := $(BENCH_RUNS) test=bystander
R11_PLUSARGS := +case_dir=$(R11_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS)

# The patched bench on the RTL of a folder: $(call r11_bench_build,BUILD_DIR,RTL_DIR)
define r11_bench_build
	@mkdir -p $(1)
	sed -e 's|^+incdir+tb|+incdir+$(R11_SRC)/tb|' -e 's|^tb/|$(R11_SRC)/tb/|' -e 's|^rtl/|$(2)/|' \
	  $(R11_SRC)/tb/zmc_bench.f > $(1)/bench.f
	verilator --binary --timing -j 4 -Wno-fatal --top-module zmc_tb -Mdir $(1)/obj \
	  -f $(1)/bench.f -o zmc_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(R11_BENCH)/obj/zmc_tb: $(R11_PATCHED) $(MACRO_MODELS)
	$(call r11_bench_build,$(R11_BENCH),$(R11_SRC)/rtl)

# As the bench target of tb/bench.mk, with the pending rows of the release's top
bench-1.1: $(R11_BENCH)/obj/zmc_tb
	@failed=0; \
	for run in $(R11_RUNS); do \
		log=$(R11_BENCH)/$$(echo $$run | tr '=,' '_-').log; \
		$< $$(echo "+$$run" | sed 's/,/ +/g') $(R11_PLUSARGS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		grep '^FIGURE' $$log; \
		pending=0; grep -q "^$(R11_LEVEL):bench:run/$$run[[:space:]]" signoff/pending && pending=1; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			if [ $$pending = 1 ]; then echo "$$run: pass (listed in signoff/pending)"; else echo "$$run: pass"; fi; \
		elif [ $$pending = 1 ]; then \
			echo "$$run: FAIL, listed miss ($$log)"; \
		else \
			echo "$$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# The new phase must fail on the 1.0 RTL, through its own bound. The bench
# stops at its first error, so the limit is raised to let the phase reach
# its verdict.
$(R11_BENCH_10)/obj/zmc_tb: $(R11_PATCHED) $(MACRO_MODELS) $(wildcard rtl/*.v)
	$(call r11_bench_build,$(R11_BENCH_10),rtl)

bench-bystander-1.0: $(R11_BENCH_10)/obj/zmc_tb
	@log=$(R11_BENCH_10)/bystander.log; \
	$< +test=bystander $(R11_PLUSARGS) +verilator+error+limit+100000 > $$log 2>&1; \
	grep -E '^FIGURE|^bystander: slice' $$log; \
	if grep -q '^BENCH PASS' $$log; then \
		echo "test=bystander on the 1.0 RTL: passed, so the phase misses the 1.0 rule ($$log)"; exit 1; \
	fi; \
	if ! grep -q 'beyond the bound of 3' $$log || ! grep -q '^BENCH FAIL' $$log; then \
		echo "test=bystander on the 1.0 RTL: did not fail on the bound ($$log)"; exit 1; \
	fi; \
	grep -m 2 'beyond the bound of 3' $$log | sed 's/^.*cycle [0-9]*: /  /'; \
	echo "test=bystander on the 1.0 RTL: fails on the bound, $$(grep -c '%Error' $$log) errors, as expected"

# Reset runs of tb/bench.mk on the release's netlists with the patched bench,
# and the new phase as one more run. GATE_TOP_NETLIST, GATE_SLICE_NETLIST and
# GATE_DIR are taken when given on the command line.
r11_given = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))
R11_GATE_TOP   = $(call r11_given,GATE_TOP_NETLIST,build/zmc_top_eco2/6_final.v)
R11_GATE_SLICE = $(call r11_given,GATE_SLICE_NETLIST,build/zmc_slice_eco2/6_final.v)
R11_GATE_DIR   = $(call r11_given,GATE_DIR,$(R11)/bench_gate)
R11_GATE_RUNS := $(GATE_RUNS) bystander
GATE_ARGS_bystander := +test=bystander

gate-resets-1.1: TOOL_THREADS = 4
gate-resets-1.1: $(R11_PATCHED) $(R11_GATE_TOP) $(R11_GATE_SLICE)
	@mkdir -p $(R11_GATE_DIR)
	python3 tb/gate_files.py --netlist $(R11_GATE_TOP) --slice-netlist $(R11_GATE_SLICE) --bench $(R11_SRC)/tb/zmc_tb.sv \
		--macros $(MACRO_MODELS) --cells $(GATE_CELL_MODELS) --work $(R11_GATE_DIR)
	@failed=0; \
	for start in $(GATE_STARTS); do \
		case $$start in $(foreach start,$(GATE_STARTS),$(start)$(close) tables='$(GATE_TABLES_$(start))';;) esac; \
		for run in $(R11_GATE_RUNS); do \
			case $$run in $(foreach run,$(R11_GATE_RUNS),$(run)$(close) plusargs='$(GATE_ARGS_$(run))';;) esac; \
			log=$(R11_GATE_DIR)/$$run-$$start.log; \
			/usr/bin/time -f '%e' -o $$log.time timeout $(GATE_TIMEOUT) \
				$(call simulate_gates_start,$(R11_GATE_DIR)/files.f,zmc_tb,$(GATE_SEED),$$tables,$$plusargs \
				$(R11_PLUSARGS) +gate_start=$$start +scan_en_low,$$log); \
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
