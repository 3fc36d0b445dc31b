# Command lines of synthesis, the router, the simulator and the equivalence checker

SYNTH_TOOL  := gatesyn
ROUTER_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

ROUTER_EXE := $(shell command -v $(ROUTER_TOOL))

# Versions, part of every content stamp
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(ROUTER_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
                   $$tool --version 2>/dev/null | head -n 1; done | tr '\n' ';')

# Synthesis of one level. Several make runs may ask for the same netlist at
# once, so the run holds a lock, skips the work if another run has built
# these inputs meanwhile, and builds in a work folder that replaces the
# results only when it has succeeded.
# $(call synthesize,TOP,OUT_DIR,SOURCE_LIST,LIBERTY_LIST,SDC,BLACK_BOXES)
define synthesize
	@mkdir -p $(2)
	@( flock 9; \
	  if [ -f $(2)/synth.v ] && cmp -s $(2)/inputs.sha256 $(2)/built.sha256; then \
	    echo "$(1): synthesized by another run"; touch $(2)/synth.v; exit 0; fi; \
	  rm -rf $(2)/work && mkdir -p $(2)/work; \
	  echo "synthesis of $(1) on $(SYNTH_THREADS) threads"; \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o $(2)/work/time.txt \
	    $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)/work $(3) $(4) $(5) $(SYNTH_THREADS) $(6) \
	    > $(2)/work/synth.log 2>&1 || { tail -n 30 $(2)/work/synth.log; exit 1; }; \
	  grep -h '\[FLOW-04[0-4]\]' $(2)/work/synth.log | sed 's/^Note: //' >> $(2)/work/summary.txt; \
	  cp $(2)/inputs.sha256 $(2)/work/built.sha256; \
	  rm -rf $(2)/stages && mv $(2)/work/stages $(2)/stages && mv -f $(2)/work/* $(2)/ && rmdir $(2)/work; \
	  cat $(2)/time.txt $(2)/summary.txt; \
	) 9> $(2).lock
endef

# Equivalence of a netlist with the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder of
# OUT_DIR with copies of its inputs one level below. A netlist with scan
# chains (SCAN not empty) is compared with scan_en held low and without
# scan_out, which the RTL ties low.
# $(call prove_equal,TOP,OUT_DIR,SOURCE_LIST,LIBERTY_LIST,NETLIST,STAGES,CLOCKS,BLACK_BOXES,SCAN)
define prove_equal
	@mkdir -p $(dir $(2))
	@( flock 9; \
	  rm -rf $(2) && mkdir -p $(2)/in; \
	  $(if $(9),python3 -c '$(without_scan_out)' $(5) $(2)/in/netlist.v,cp $(5) $(2)/in/netlist.v) || exit 1; \
	  cp -r $(6) $(2)/in/stages; \
	  echo "reference of $(1)"; \
	  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(shell cat $(4)),--lib $(lib)) \
	    $(foreach box,$(8),--blackbox $(box)) $(if $(9),--remove-port scan_out) --threads $(TOOL_THREADS) \
	    -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(shell cat $(3)) > $(2)/ref.log 2>&1 \
	    || { tail -n 30 $(2)/ref.log; exit 1; }; \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(1)'"; \
	    echo "verilog_design2_top: '$(1)'"; \
	    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(abspath $(shell cat $(4))),'$(lib)'))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(7),'$(clock)'))]"; \
	    $(if $(word 2,$(7)),echo "control_rule: off";) \
	    $(if $(9),echo "constants: {scan_en: 0}";) \
	    echo "hints: ['in/stages']"; \
	    echo "threads: $(TOOL_THREADS)"; \
	    echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'equiv.log'"; \
	  } > $(2)/job.yaml; \
	  echo "equivalence of $(5) with the RTL of $(1)"; \
	  cd $$(realpath $(2)) && /usr/bin/time -f '%e s wall, %M kB peak' -o time.txt \
	    $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/^\[[^]]*\] //'; cat time.txt; echo "exit $$status" > status.txt; exit $$status; \
	) 9> $(2).lock
endef

EQUIV_WALL_SECONDS ?= 3600

# Copy of a netlist whose top has scan_out as a wire, not a port
without_scan_out = import re, sys; \
  text = open(sys.argv[1]).read(); \
  head, body = text.split(");", 1); \
  head = re.sub(r"\bscan_out\s*,\s*", "", head, count=1) if re.search(r"\bscan_out\s*,", head) else re.sub(r",\s*scan_out\b", "", head, count=1); \
  body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1); \
  open(sys.argv[2], "w").write(head + ");" + body)

# A flow stage in the router: $(call route_stage,SCRIPT,LOG)
route_stage = $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# The simulator, four states: $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) $(4) > $(5) 2>&1

# A netlist from unknown values, kit cells without delays: same arguments
simulate_gates = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) $(4) > $(5) 2>&1

# A netlist from a given start of every sequential cell table (0, 1 or
# random:SEED), kit cells without delays:
# $(call simulate_gates_start,FILE_LIST,TOP,SEED,START,PLUSARGS,LOG)
simulate_gates_start = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) \
                       --build-threads $(TOOL_THREADS) -initreg $(4) $(5) > $(6) 2>&1

# Two states from a random start of the design under test:
# $(call simulate_random_start,FILE_LIST,TOP,SEED,MODULE,PLUSARGS,LOG)
simulate_random_start = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS) \
                        --two-state=random:$(3) --two-state-module $(4) $(5) > $(6) 2>&1

# The bench's run with every signal of the design dumped to a VCD, for power:
# $(call simulate_bench_vcd,PLUSARGS,VCD,LOG)
simulate_bench_vcd = $(SIM_TOOL) sim -f tb/zmc_bench.f --top zmc_tb $(BENCH_SIM_FLAGS) $(1) -vcd $(2) > $(3) 2>&1

comma := ,
empty :=
space := $(empty) $(empty)

# Every bench run in the simulator. The macro models start from random
# two-state contents, as at the gate-level starts; flops stay four-state.
BENCH_SIM_FLAGS := --threads 1 --build-threads 4 --two-state=random:1 --two-state-module fakeram_256x128 \
	--two-state-module fakeregfile_128x64 --two-state-module fakeram7_64x28

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/sim/$$(echo $$run | tr '=,' '_-').log; \
		$(SIM_TOOL) sim -f tb/zmc_bench.f --top zmc_tb $(BENCH_SIM_FLAGS) $$(echo "+$$run" | sed 's/,/ +/g') \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^ *Time:\|^$(SIM_TOOL)' $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then echo "$$run: pass"; \
		elif $(BENCH_PENDING); then echo "$$run: FAIL, listed miss ($$log)"; \
		else echo "$$run: FAIL ($$log)"; failed=1; fi; \
	done; exit $$failed
