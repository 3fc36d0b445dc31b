# Release 1.3: a full zone lets go of its set's record, and the flush engine
# leaves the issue slot to a waiting completion. The copy of release 1.1 is
# patched again, and the bench runs on the new copy. Needs the fragment of
# release 1.1.

R13         := $(BUILD)/release_1_3
R13_SRC     := $(R13)/src
R13_PATCH   := eco/full_zone_flush_slots.patch
R13_PATCHED := $(R13)/src.patched
R13_LEVEL   := zmc_top_eco5

.PHONY: release-1.3-sources bench-1.3 bench-new-on-1.1 model-1.3 gate-resets-1.3

# Patched copy: release 1.1's patch, then this release's
R13_INPUTS := $(R11_PATCH) $(R13_PATCH) $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort)

release-1.3-sources: $(R13_PATCHED)

$(R13)/src.sha256: FORCE
	$(call update_stamp,$(R13_INPUTS),release 1.3 sources)

$(R13_PATCHED): $(R13)/src.sha256
	rm -rf $(R13_SRC) $(R13_SRC).new
	mkdir -p $(R13_SRC).new
	cp -r rtl tb model tests $(R13_SRC).new/
	cd $(R13_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(R11_PATCH)
	cd $(R13_SRC).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(R13_PATCH)
	mv $(R13_SRC).new $(R13_SRC)
	touch $@

# Reference model of the copy: its unit tests, and its directed cases
# written again and compared with the patched ones
model-1.3: $(R13_PATCHED)
	cd $(R13_SRC)/model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m unittest
	rm -rf $(R13)/model/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(R13_SRC)/model/make_cases.py $(R13)/model/cases
	diff -r --exclude=README.rst $(R13_SRC)/tests/cases $(R13)/model/cases

# Bench of the copy, from the project root
R13_BENCH      := $(R13)/bench
R13_BENCH_11   := $(R13)/bench_1_1_rtl
R13_NEW_RUNS   := test=full_zone test=flush_credits
R13_RUNS       := $(R11_RUNS) $(R13_NEW_RUNS)
R13_PLUSARGS   := +case_dir=$(R13_SRC)/tests/cases +period_ns=$(BENCH_PERIOD_NS)

# The patched bench on the RTL of a folder: $(call r13_bench_build,BUILD_DIR,RTL_DIR)
define r13_bench_build
	@mkdir -p $(1)
	sed -e 's|^+incdir+tb|+incdir+$(R13_SRC)/tb|' -e 's|^tb/|$(R13_SRC)/tb/|' -e 's|^rtl/|$(2)/|' \
	  $(R13_SRC)/tb/zmc_bench.f > $(1)/bench.f
	verilator --binary --timing -j 4 -Wno-fatal --top-module zmc_tb -Mdir $(1)/obj \
	  -f $(1)/bench.f -o zmc_tb > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(R13_BENCH)/obj/zmc_tb: $(R13_PATCHED) $(MACRO_MODELS)
	$(call r13_bench_build,$(R13_BENCH),$(R13_SRC)/rtl)

# As the bench target of tb/bench.mk, with the pending rows of the release's top
bench-1.3: $(R13_BENCH)/obj/zmc_tb
	@failed=0; \
	for run in $(R13_RUNS); do \
		log=$(R13_BENCH)/$$(echo $$run | tr '=,' '_-').log; \
		$< $$(echo "+$$run" | sed 's/,/ +/g') $(R13_PLUSARGS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		grep '^FIGURE' $$log; \
		pending=0; grep -q "^$(R13_LEVEL):bench:run/$$run[[:space:]]" signoff/pending && pending=1; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			if [ $$pending = 1 ]; then echo "$$run: pass (listed in signoff/pending)"; else echo "$$run: pass"; fi; \
		elif [ $$pending = 1 ]; then \
			echo "$$run: FAIL, listed miss ($$log)"; \
		else \
			echo "$$run: FAIL ($$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# The new runs must fail on release 1.1's RTL, each on its own check. The
# bench stops at its first error, so the limit is raised to let a run reach
# its verdict.
R13_FAILS_full_zone     := refused for the record of full zone
R13_FAILS_flush_credits := commands and completions in the 1000 cycles from cycle

$(R13_BENCH_11)/obj/zmc_tb: $(R13_PATCHED) $(MACRO_MODELS) $(R11_PATCHED)
	$(call r13_bench_build,$(R13_BENCH_11),$(R11_SRC)/rtl)

bench-new-on-1.1: $(R13_BENCH_11)/obj/zmc_tb
	@failed=0; \
	for run in $(R13_NEW_RUNS); do \
		name=$${run#test=}; \
		log=$(R13_BENCH_11)/$$name.log; \
		$< +$$run $(R13_PLUSARGS) +verilator+error+limit+100000 > $$log 2>&1; \
		case $$name in $(foreach run,$(R13_NEW_RUNS),$(patsubst test=%,%,$(run))$(close) expect='$(R13_FAILS_$(patsubst test=%,%,$(run)))';;) esac; \
		grep -E '^FIGURE' $$log; \
		if grep -q '^BENCH PASS' $$log; then \
			echo "$$run on the 1.1 RTL: passed, so the run misses the 1.1 fault ($$log)"; failed=1; \
		elif ! grep -q "$$expect" $$log || ! grep -q '^BENCH FAIL' $$log; then \
			echo "$$run on the 1.1 RTL: did not fail on its check ($$log)"; failed=1; \
		else \
			grep -m 2 "$$expect" $$log | sed 's/^/  /'; \
			echo "$$run on the 1.1 RTL: fails on its check, $$(grep -c '%Error' $$log) errors, as expected"; \
		fi; \
	done; \
	exit $$failed

# Reset runs of tb/bench.mk on the release's netlists with the patched bench,
# and the bystander phase as one more run
R13_GATE_TOP   = $(call r11_given,GATE_TOP_NETLIST,build/zmc_top_eco5/6_final.v)
R13_GATE_SLICE = $(call r11_given,GATE_SLICE_NETLIST,build/zmc_slice_eco5/6_final.v)
R13_GATE_DIR   = $(call r11_given,GATE_DIR,$(R13)/bench_gate)

gate-resets-1.3: TOOL_THREADS = 4
gate-resets-1.3: $(R13_PATCHED) $(R13_GATE_TOP) $(R13_GATE_SLICE)
	@mkdir -p $(R13_GATE_DIR)
	python3 tb/gate_files.py --netlist $(R13_GATE_TOP) --slice-netlist $(R13_GATE_SLICE) --bench $(R13_SRC)/tb/zmc_tb.sv \
		--macros $(MACRO_MODELS) --cells $(GATE_CELL_MODELS) --work $(R13_GATE_DIR)
	@failed=0; \
	for start in $(GATE_STARTS); do \
		case $$start in $(foreach start,$(GATE_STARTS),$(start)$(close) tables='$(GATE_TABLES_$(start))';;) esac; \
		for run in $(R11_GATE_RUNS); do \
			case $$run in $(foreach run,$(R11_GATE_RUNS),$(run)$(close) plusargs='$(GATE_ARGS_$(run))';;) esac; \
			log=$(R13_GATE_DIR)/$$run-$$start.log; \
			/usr/bin/time -f '%e' -o $$log.time timeout $(GATE_TIMEOUT) \
				$(call simulate_gates_start,$(R13_GATE_DIR)/files.f,zmc_tb,$(GATE_SEED),$$tables,$$plusargs \
				$(R13_PLUSARGS) +gate_start=$$start +scan_en_low,$$log); \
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

# The delivered RTL in CI: its model, its bench with the new runs failing on
# release 1.1's RTL, and the sign-off command's source checks on both of its
# configurations, which run beside release 1.0's in make signoff-ci
.PHONY: signoff-ci-1.3
signoff-ci-1.3:
	$(MAKE) --no-print-directory -j 2 signoff-ci-zmc_slice_eco5 signoff-ci-zmc_top_eco5
# Their corners read the derived kit of the update
signoff-ci-zmc_slice_eco5 signoff-ci-zmc_top_eco5: $(R13_PATCHED) $(KIT_UPDATE)/banned_cells.txt
SIGNOFF_CI_LEVELS += zmc_slice_eco5 zmc_top_eco5
CI_EXTRA_STEPS += model-1.3 bench-1.3 bench-new-on-1.1
