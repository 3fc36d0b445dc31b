# Own checks: scan shift, SLVT share and the four-state reset run.
# Needs the tools' make include for the simulator's command lines.

CHECKS_BUILD    := $(BUILD)/checks
CHECK_THREADS   := 4
CHECK_TIMEOUT   := 1800
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SLICE_FINAL_NETLIST ?= build/zmc_slice/6_final.v
TOP_FINAL_NETLIST   ?= build/zmc_top/6_final.v
SLICE_CHAIN_REPORT  ?= build/zmc_slice/reports/scan_chains.txt
TOP_CHAIN_REPORT    ?= build/zmc_top/reports/scan_chains.txt

SIGNOFF_SCRIPTS += scan-slice scan-top slvt four-state

.PHONY: scan-slice scan-top slvt four-state
scan-slice scan-top four-state: TOOL_THREADS = $(CHECK_THREADS)

# Scan shift: every chain of a final netlist at once, from unknown values,
# against the chain lengths that the flow reports, then both resets and the
# first access after scan.
# $(call scan_shift,WORK_DIR)
define scan_shift
	timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(1)/files.f,scan_shift_tb,1,+chains=$(1)/chains.hex,$(1)/run.log) \
	  || { grep -iE '^(chain|ready|first|the) |SCAN|error|fatal' $(1)/run.log | head -n 40; echo "FAIL scan shift, see $(1)/run.log"; exit 1; }
	grep -E '^(chain|ready|first|SCAN PASS)' $(1)/run.log
	grep -q 'SCAN PASS' $(1)/run.log
endef

scan-slice: $(SLICE_FINAL_NETLIST)
	python3 checks/scan_shift.py --level zmc_slice --netlist $(SLICE_FINAL_NETLIST) --chains $(SLICE_CHAIN_REPORT) \
	  --macros $(MACRO_MODELS) --cells $(KIT_CELL_MODELS) --work $(CHECKS_BUILD)/scan_slice
	$(call scan_shift,$(CHECKS_BUILD)/scan_slice)

scan-top: $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST)
	python3 checks/scan_shift.py --level zmc_top --netlist $(TOP_FINAL_NETLIST) --chains $(TOP_CHAIN_REPORT) \
	  --slice-netlist $(SLICE_FINAL_NETLIST) --slice-chains $(SLICE_CHAIN_REPORT) \
	  --macros $(MACRO_MODELS) --cells $(KIT_CELL_MODELS) --work $(CHECKS_BUILD)/scan_top
	$(call scan_shift,$(CHECKS_BUILD)/scan_top)

# SLVT share of each level's final netlist, against the specification's 35%
SLVT_LAYOUT_zmc_slice ?= $(SLICE_FINAL_NETLIST)
SLVT_LAYOUT_zmc_top   ?= $(TOP_FINAL_NETLIST)

slvt: $(SLVT_LAYOUT_zmc_slice) $(SLVT_LAYOUT_zmc_top)
	@status=0; \
	python3 checks/slvt_share.py --level zmc_slice $(SLVT_LAYOUT_zmc_slice) || status=1; \
	python3 checks/slvt_share.py --level zmc_top $(SLVT_LAYOUT_zmc_top) || status=1; \
	exit $$status

# Four-state run of the top RTL: both resets, the sweep, one request on each
# port and idle cycles, with every valid, ready and scan output known.
# FOUR_STATE_RTL names another folder of the same files, for a trial.
FOUR_STATE_RTL ?= rtl
FOUR_STATE_DIR := $(CHECKS_BUILD)/four_state

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	{ $(call design_files,design.json) | sed 's|^rtl/|$(FOUR_STATE_RTL)/|'; \
	  printf '%s\n' $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv checks/four_state.sv; } > $(FOUR_STATE_DIR)/files.f
	timeout $(CHECK_TIMEOUT) $(call simulate,$(FOUR_STATE_DIR)/files.f,four_state_tb,1,,$(FOUR_STATE_DIR)/run.log) \
	  || { grep -iE 'error|fatal|FOUR-STATE' $(FOUR_STATE_DIR)/run.log | head -n 40; echo "FAIL four-state, see $(FOUR_STATE_DIR)/run.log"; exit 1; }
	grep -E '^(host_cmd_ready|AXI|append|lookup)|FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log
	grep -q 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log

# Top-level power in the load and idle windows, and the drop at the bumps
# for comparison with the sign-off's own ir check. The bench's workload runs on the RTL with a VCD, which is cut into its load
# and idle windows, and one openroad session over the routed top gives the
# standard-cell power of each window and the static drop at the bumps, with
# each slice drawing the full-load power of its own sign-off run. The
# session's results stay for idle-power and ir-sum when a limit is missed,
# and top-power then fails.
SIGNOFF_SCRIPTS += top-power
POWER_RUNS := $(BUILD)/signoff_power
TOP_POWER_DIR := $(CHECKS_BUILD)/top_power
TOP_POWER_FINAL ?= build/zmc_top/6_final
TOP_POWER_SLICE_VIEWS ?= build/zmc_slice/abstract
# the slice's sign-off configuration whose power runs the top takes
POWER_LEVEL ?= zmc_slice
SLICE_POWER_LOAD ?= $(POWER_RUNS)/$(POWER_LEVEL)_load/report.json
TOP_BUMPS := signoff/zmc_top_bumps.toml
TOP_IR_LIMIT = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
                  signoff/zmc_top.limits.toml)

# The typical corner's supply, at which the sign-off also takes power and drop
TOP_SUPPLY_V := 0.7

# A bump is a square of the straps' width around its site.
TOP_BUMP_SIZE := 1.6

.PHONY: top-power
top-power: $(TOP_POWER_DIR)/top_power.json
	@exit $$(cat $(TOP_POWER_DIR)/status.txt)

$(TOP_POWER_DIR)/top_power.json: $(SLICE_POWER_LOAD) $(TOP_POWER_FINAL).v $(TOP_POWER_FINAL).def FORCE
	@mkdir -p $(TOP_POWER_DIR) && rm -f $@ $(TOP_POWER_DIR)/status.txt
	timeout $(CHECK_TIMEOUT) $(call simulate_bench_vcd,+test=workload +period_ns=$(BENCH_PERIOD_NS),$(TOP_POWER_DIR)/workload.vcd,$(TOP_POWER_DIR)/workload.log) \
	  || { tail -n 20 $(TOP_POWER_DIR)/workload.log; echo "FAIL workload run, see $(TOP_POWER_DIR)/workload.log"; exit 1; }
	grep -q '^BENCH PASS' $(TOP_POWER_DIR)/workload.log || { echo "FAIL workload run, see $(TOP_POWER_DIR)/workload.log"; exit 1; }
	python3 checks/vcd_window.py --vcd $(TOP_POWER_DIR)/workload.vcd --log $(TOP_POWER_DIR)/workload.log \
	  --netlist $(TOP_POWER_FINAL).v --scope zmc_tb.dut \
	  --window load $(TOP_POWER_DIR)/load.vcd --window idle $(TOP_POWER_DIR)/idle.vcd
	rm -f $(TOP_POWER_DIR)/workload.vcd
	python3 checks/bump_sources.py --bumps $(TOP_BUMPS) --net VDD=$(TOP_SUPPLY_V) --net VSS=0 \
	  --size $(TOP_BUMP_SIZE) --out $(TOP_POWER_DIR)
	TOP_POWER_DIR=$(TOP_POWER_DIR) TOP_FINAL=$(TOP_POWER_FINAL) SLICE_POWER_REPORT=$(SLICE_POWER_LOAD) \
	  SLICE_VIEWS=$(TOP_POWER_SLICE_VIEWS) \
	  TOP_SUPPLY_V=$(TOP_SUPPLY_V) TOP_IR_LIMIT=$(TOP_IR_LIMIT) \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -no_init -threads $(CHECK_THREADS) -exit checks/top_power.tcl \
	  > $(TOP_POWER_DIR)/top_power.log 2>&1; echo $$? > $(TOP_POWER_DIR)/status.txt
	@grep -E '^(ok|FAIL|FIGURE|worst) ' $(TOP_POWER_DIR)/top_power.log; \
	  test -s $@ || { tail -n 20 $(TOP_POWER_DIR)/top_power.log; echo "FAIL top power session, see $(TOP_POWER_DIR)/top_power.log"; exit 1; }

# Idle against full-load standard-cell power: for the slice, the sign-off's
# power check over the workload's load and idle windows, and for the top the
# session above
SIGNOFF_SCRIPTS += idle-power ir-sum

.PHONY: idle-power ir-sum
# Each level's share is printed for the record; the specification's target is
# the block's, the top and its eight slices together.
idle-power: $(foreach phase,load idle,$(POWER_RUNS)/$(POWER_LEVEL)_$(phase)/report.json) $(TOP_POWER_DIR)/top_power.json
	python3 checks/idle_power.py --figures --level zmc_slice --load $(POWER_RUNS)/$(POWER_LEVEL)_load --idle $(POWER_RUNS)/$(POWER_LEVEL)_idle
	python3 checks/idle_power.py --figures --level zmc_top --check $(TOP_POWER_DIR)/top_power.json
	python3 checks/idle_power.py --level block --block --check $(TOP_POWER_DIR)/top_power.json \
	  --load $(POWER_RUNS)/$(POWER_LEVEL)_load --idle $(POWER_RUNS)/$(POWER_LEVEL)_idle

# A power run reads its level's final layout, so it waits for that layout
# (under make -j it would otherwise start on an empty build folder).
power_level = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
$(POWER_RUNS)/%/report.json: $$(FINAL_$$(call power_level,$$*)) FORCE
	phase=$(lastword $(subst _, ,$*)); level=$(call power_level,$*); \
	signoff run signoff/$$level.toml --only power -D phase=$$phase --out $(@D) -j $(SIGNOFF_CORES)

# IR drop of a slice and the top together, from the whole sign-off runs
ir-sum: $(addprefix signoff-,$(LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice/report.json --top $(BUILD)/signoff/zmc_top/report.json

# Placed instances of the routed layouts, for the record
SIGNOFF_SCRIPTS += placed-instances
.PHONY: placed-instances
placed-instances: build/zmc_slice/6_final.def build/zmc_top/6_final.def
	python3 checks/placed_instances.py --slice build/zmc_slice/6_final.def --top build/zmc_top/6_final.def
