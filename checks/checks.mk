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

# Idle against full-load standard-cell power: the sign-off's power check over
# the workload's load and idle windows, for each level
SIGNOFF_SCRIPTS += idle-power ir-sum
POWER_RUNS := $(BUILD)/signoff_power

.PHONY: idle-power ir-sum
idle-power: $(foreach level,$(LEVELS),$(foreach phase,load idle,$(POWER_RUNS)/$(level)_$(phase)/report.json))
	@status=0; \
	for level in $(LEVELS); do \
	  python3 checks/idle_power.py --level $$level --load $(POWER_RUNS)/$${level}_load --idle $(POWER_RUNS)/$${level}_idle || status=1; \
	done; exit $$status

$(POWER_RUNS)/%/report.json: FORCE
	level=$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)); phase=$(lastword $(subst _, ,$*)); \
	signoff run signoff/$$level.toml --only power -D phase=$$phase --out $(@D) -j $(SIGNOFF_CORES)

# IR drop of a slice and the top together, from the whole sign-off runs
ir-sum: $(addprefix signoff-,$(LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice/report.json --top $(BUILD)/signoff/zmc_top/report.json
