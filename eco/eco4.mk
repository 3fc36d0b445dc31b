# Not included by the Makefile. This was release 1.3's first layout: the
# whole new fan-in cones of the changed registers (eco/cone_patch.py), which
# left the slice at 63.5% of its rows. Release 1.3's layout is now made by
# eco/eco5.mk; this fragment, with signoff/zmc_*_eco4.toml and
# designs/zmc_*_eco4.json, runs at commit b065685.
#
# Release 1.3: the mends of a full zone's record and of the flush engine's
# issue slots as a functional ECO of the slice on release 1.2's routed
# database, the top timed again with the slice's new views, and the checks
# of the project on both new layouts. Needs the fragments of the kit-update
# ECO, of releases 1.1 and 1.2, and the patched sources of eco/release_1_3.mk.

SLICE_ECO4 := build/zmc_slice_eco4
TOP_ECO4   := build/zmc_top_eco4
ECO4_LEVELS := zmc_slice_eco4 zmc_top_eco4
ECO4_CHECKS := $(BUILD)/checks_eco4

.PHONY: eco4 slice-eco4 top-eco4 slice-eco4-views top-eco4-views synth-slice-eco4 equiv-slice-eco4 signoff-1.3 \
        eco4-banned-cells eco4-flat-timing eco4-scan-slice eco4-scan-top eco4-slvt eco4-power eco4-ir-sum \
        eco4-gate-resets eco4-placed-instances eco4-floorplan eco4-four-state

# Synthesis of the patched slice under the updated kit
DESIGN_zmc_slice_eco4 := designs/zmc_slice_eco4.json
TOP_NAME_zmc_slice_eco4 := zmc_slice
SYNTH_SDC_zmc_slice_eco4 := constraints/zmc_slice_func.sdc
SLOW_LIBS_zmc_slice_eco4 := $(SLOW_LIBS_zmc_slice_eco2)
synth-slice-eco4: $(SLICE_ECO4)/synth/synth.v
$(SLICE_ECO4)/synth/sources.f: $(R13_PATCHED)
$(SLICE_ECO4)/synth/liberty.f: $(KIT_UPDATE)/banned_cells.txt

# The patched layout's netlist proved equal to the patched RTL
LAST_NETLIST_zmc_slice_eco4 := $(SLICE_ECO4)/6_final.v
CLOCKS_zmc_slice_eco4 := clk_core
EQUIV_SCAN_zmc_slice_eco4 := 1
equiv-slice-eco4: $(BUILD)/zmc_slice_eco4/equiv/status.txt

# The patch: the changed registers' cones of the new netlist against release
# 1.1's netlist, whose logic release 1.2's layout keeps. The engine's change
# alters register inputs only when no other request is raised and a
# completion waits, which 64 patterns a word missed for 82 of them, so each
# word holds 4096.
$(SLICE_ECO4)/patch.tcl: eco/cone_patch.py $(SLICE_ECO4)/synth/synth.v $(SLICE_ECO2)/synth/synth.v $(SLICE_ECO3)/6_final.v
	python3 eco/cone_patch.py --old $(SLICE_ECO2)/synth/synth.v --new $(SLICE_ECO4)/synth/synth.v \
	  --layout $(SLICE_ECO3)/6_final.v --liberty $$(cat $(SLICE_ECO4)/synth/liberty.f) --prefix eco4 --bits 4096 --out $@.new \
	  > $(SLICE_ECO4)/patch.log || { tail -n 5 $(SLICE_ECO4)/patch.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	head -n 1 $(SLICE_ECO4)/patch.log

# Slice ECO on release 1.2's routed database, whose chains are release 1.1's
slice-eco4: $(SLICE_ECO4)/6_final.odb

SLICE_ECO4_START_CHAINS := $(SLICE_ECO2)/reports/scan_chains.txt
SLICE_ECO4_INPUTS := $(SLICE_ECO3)/inputs.sha256 $(SLICE_ECO4)/patch.tcl eco/functional_eco.tcl $(ECO_PATCHED) \
                     $(SLICE_ECO4_START_CHAINS) $(FLOW_TOOL_HOOKS)
$(SLICE_ECO4)/inputs.sha256: $(SLICE_ECO4_INPUTS) FORCE
	$(call update_stamp,$(SLICE_ECO4_INPUTS),$(TOOL_VERSIONS))

$(SLICE_ECO4)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO4)/6_final.odb: $(SLICE_ECO4)/inputs.sha256 | $(SLICE_ECO3)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(SLICE_ECO4) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(FLOW_TOOL_HOOKS) \
	  ECO_START=$(SLICE_ECO3)/6_final.odb ECO_EDITS=$(SLICE_ECO4)/patch.tcl ECO_PREFIX=eco4 ECO_START_CHAINS=$(SLICE_ECO4_START_CHAINS) \
	  $(call route_stage,eco/functional_eco.tcl,$(SLICE_ECO4)/eco.log) > /dev/null || { tail -n 30 $(SLICE_ECO4)/eco.log; exit 1; }
	grep '^eco:' $(SLICE_ECO4)/eco.log
	cat $(SLICE_ECO4)/reports/route_summary.txt

$(SLICE_ECO4)/6_final.def $(SLICE_ECO4)/6_final.v $(SLICE_ECO4)/6_final.spef $(SLICE_ECO4)/reports/scan_chains.txt: $(SLICE_ECO4)/6_final.odb ;

# The slice's new views; its abstract must equal the frozen one
SLICE_ECO4_VIEWS := $(SLICE_ECO4)/views/zmc_slice.lef $(foreach corner,slow fast typical,$(SLICE_ECO4)/views/zmc_slice_$(corner).lib)
slice-eco4-views: $(SLICE_ECO4_VIEWS)

$(SLICE_ECO4_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO4_VIEWS): $(SLICE_ECO4)/6_final.odb eco/views.tcl
	$(call eco_view,zmc_slice,$(SLICE_ECO4),$(call eco_view_of,$@),)
	test -s $@
	$(if $(filter %.lef,$@),cmp $@ $(SLICE_ABSTRACT)/zmc_slice.lef && echo "slice abstract unchanged by the ECO")

$(SLICE_ECO4)/6_final.gds: $(SLICE_ECO4)/6_final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_ECO4)/6_final.def -rd gds_file=$@ -rd top=zmc_slice \
	  > $(SLICE_ECO4)/gds.log 2>&1 || { tail -n 20 $(SLICE_ECO4)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLICE_ECO4)/gds.log

# Top, timed again with the slice's new views
top-eco4: $(TOP_ECO4)/6_final.odb

TOP_ECO4_INPUTS := $(TOP_ECO3)/inputs.sha256 eco/top_retime.tcl $(ECO_PATCHED) $(TOP_HOOKS) $(SLICE_ECO4_VIEWS)
$(TOP_ECO4)/inputs.sha256: $(TOP_ECO4_INPUTS) FORCE
	$(call update_stamp,$(TOP_ECO4_INPUTS),$(TOOL_VERSIONS))

$(TOP_ECO4)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO4)/6_final.odb: $(TOP_ECO4)/inputs.sha256 | $(TOP_ECO3)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(TOP_ECO4) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(TOP_HOOKS) \
	  ECO_START=$(TOP_ECO3)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO4)/views \
	  $(call route_stage,eco/top_retime.tcl,$(TOP_ECO4)/eco.log) > /dev/null || { tail -n 30 $(TOP_ECO4)/eco.log; exit 1; }
	grep '^eco:' $(TOP_ECO4)/eco.log
	cat $(TOP_ECO4)/reports/route_summary.txt

$(TOP_ECO4)/6_final.def $(TOP_ECO4)/6_final.v $(TOP_ECO4)/6_final.spef: $(TOP_ECO4)/6_final.odb ;

$(TOP_ECO4)/6_final.gds: $(TOP_ECO4)/6_final.odb $(SLICE_ECO4)/6_final.gds $(SLICE_ECO4)/views/zmc_slice.lef flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_ECO4)/6_final.def -rd gds_file=$@ -rd top=zmc_top \
	  -rd slice_lef=$(SLICE_ECO4)/views/zmc_slice.lef -rd slice_gds=$(SLICE_ECO4)/6_final.gds -rd slice=zmc_slice \
	  > $(TOP_ECO4)/gds.log 2>&1 || { tail -n 20 $(TOP_ECO4)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(TOP_ECO4)/gds.log

TOP_ECO4_VIEWS := $(TOP_ECO4)/views/zmc_top.lef $(foreach corner,slow fast typical,$(TOP_ECO4)/views/zmc_top_$(corner).lib)
top-eco4-views: $(TOP_ECO4_VIEWS)

$(TOP_ECO4_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO4_VIEWS): $(TOP_ECO4)/6_final.odb eco/views.tcl $(SLICE_ECO4_VIEWS)
	$(call eco_view,zmc_top,$(TOP_ECO4),$(call eco_view_of,$@),$(SLICE_ECO4)/views)
	test -s $@

eco4: $(SLICE_ECO4)/6_final.gds slice-eco4-views $(TOP_ECO4)/6_final.gds

# Sign-off of release 1.3
FINAL_zmc_slice_eco4 := $(SLICE_ECO4)/6_final.def $(SLICE_ECO4)/6_final.gds $(SLICE_ECO4)/synth/synth.v \
                        $(KIT_UPDATE)/banned_cells.txt $(R13_PATCHED)
FINAL_zmc_top_eco4   := $(TOP_ECO4)/6_final.def $(TOP_ECO4)/6_final.gds $(SLICE_ECO4_VIEWS) $(R13_PATCHED)
signoff-zmc_top_eco4: signoff-zmc_slice_eco4
release-zmc_top_eco4: release-zmc_slice_eco4

# The project's own checks on the release 1.3 layouts
ECO4_SCRIPTS := eco4-banned-cells eco4-flat-timing eco4-scan-slice eco4-scan-top eco4-slvt eco4-power eco4-ir-sum \
                eco4-gate-resets eco4-placed-instances eco4-floorplan eco4-four-state

eco4-banned-cells: $(SLICE_ECO4)/6_final.v $(TOP_ECO4)/6_final.v $(KIT_UPDATE)/banned_cells.txt
	python3 checks/banned_cells.py --banned $(KIT_UPDATE)/banned_cells.txt \
	  zmc_slice=$(SLICE_ECO4)/6_final.v zmc_top=$(TOP_ECO4)/6_final.v

eco4-flat-timing: $(TOP_ECO4)/6_final.v $(TOP_ECO4)/6_final.spef $(SLICE_ECO4)/6_final.v $(SLICE_ECO4)/6_final.spef
	mkdir -p $(ECO4_CHECKS)/flat_timing
	KIT_LIB_DIR=$(KIT_UPDATE)/lib FLAT_TIMING_DIR=$(ECO4_CHECKS)/flat_timing TOP_FINAL=$(TOP_ECO4)/6_final SLICE_FINAL=$(SLICE_ECO4)/6_final \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/checks/flat_timing.tcl > $(ECO4_CHECKS)/flat_timing/flat_timing.log 2>&1 \
	  || { tail -n 30 $(ECO4_CHECKS)/flat_timing/flat_timing.log; exit 1; }
	grep -E '^(ok|FAIL) ' $(ECO4_CHECKS)/flat_timing/flat_timing.log

# Scan shift against the chains with the new cells in place
eco4-scan-slice: $(SLICE_ECO4)/6_final.v $(SLICE_ECO4)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-slice SLICE_FINAL_NETLIST=$(SLICE_ECO4)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO4)/reports/scan_chains.txt CHECKS_BUILD=$(ECO4_CHECKS)

eco4-scan-top: $(TOP_ECO4)/6_final.v $(SLICE_ECO4)/6_final.v $(SLICE_ECO4)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-top TOP_FINAL_NETLIST=$(TOP_ECO4)/6_final.v SLICE_FINAL_NETLIST=$(SLICE_ECO4)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO4)/reports/scan_chains.txt CHECKS_BUILD=$(ECO4_CHECKS)

eco4-slvt: $(SLICE_ECO4)/6_final.v $(TOP_ECO4)/6_final.v
	$(MAKE) --no-print-directory slvt SLVT_LAYOUT_zmc_slice=$(SLICE_ECO4)/6_final.v SLVT_LAYOUT_zmc_top=$(TOP_ECO4)/6_final.v

eco4-placed-instances: $(SLICE_ECO4)/6_final.def $(TOP_ECO4)/6_final.def
	python3 checks/placed_instances.py --slice $(SLICE_ECO4)/6_final.def --top $(TOP_ECO4)/6_final.def

# Power and drop of the new top, with the slices' power from the new slice's
ECO4_POWER_VARS := CHECKS_BUILD=$(ECO4_CHECKS) POWER_RUNS=$(BUILD)/signoff_power_eco4 POWER_LEVEL=zmc_slice_eco4 \
                   TOP_POWER_FINAL=$(TOP_ECO4)/6_final TOP_POWER_SLICE_VIEWS=$(SLICE_ECO4)/views

eco4-power: $(TOP_ECO4)/6_final.v $(TOP_ECO4)/6_final.spef $(SLICE_ECO4_VIEWS)
	KIT_LIB_DIR=$(KIT_UPDATE)/lib $(MAKE) --no-print-directory -k top-power idle-power $(ECO4_POWER_VARS)

eco4-ir-sum: $(addprefix signoff-,$(ECO4_LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice_eco4/report.json --top $(BUILD)/signoff/zmc_top_eco4/report.json

# Floorplan, pin and scan targets of both levels. The slice is held to the
# utilization target of a fresh floorplan, as release 1.2 was; a miss that
# signoff/pending lists under slice_utilization_1_3 is printed as a listed
# miss, and any other failure fails the rule.
eco4-floorplan: TOOL_THREADS = $(ECO_THREADS)
eco4-floorplan: $(SLICE_ECO4)/6_final.odb $(TOP_ECO4)/6_final.odb
	@mkdir -p $(ECO4_CHECKS)
	CHECK_DB=$(SLICE_ECO4)/6_final.odb \
	  $(call route_stage,flow/checks/floorplan_check.tcl,$(ECO4_CHECKS)/floorplan_slice.log) > /dev/null; \
	  grep -q '^floorplan check: ' $(ECO4_CHECKS)/floorplan_slice.log || { tail -n 5 $(ECO4_CHECKS)/floorplan_slice.log; exit 1; }; \
	  grep -E '^(ok|FAIL) +utilization ' $(ECO4_CHECKS)/floorplan_slice.log; \
	  failed=$$(grep -E '^FAIL ' $(ECO4_CHECKS)/floorplan_slice.log | grep -vE '^FAIL +utilization ' | wc -l); \
	  [ $$failed -eq 0 ] || { grep -E '^FAIL ' $(ECO4_CHECKS)/floorplan_slice.log; exit 1; }; \
	  if grep -qE '^FAIL +utilization ' $(ECO4_CHECKS)/floorplan_slice.log; then \
	    grep -qE '^slice_utilization_1_3[[:space:]]' signoff/pending || exit 1; \
	    echo "utilization: FAIL, listed miss (signoff/pending slice_utilization_1_3)"; \
	  fi
	grep -c '^ok ' $(ECO4_CHECKS)/floorplan_slice.log
	CHECK_DB=$(TOP_ECO4)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO4)/views \
	  $(call route_stage,flow/checks/top_floorplan_check.tcl,$(ECO4_CHECKS)/floorplan_top.log) > /dev/null \
	  || { grep -E '^FAIL ' $(ECO4_CHECKS)/floorplan_top.log; tail -n 5 $(ECO4_CHECKS)/floorplan_top.log; exit 1; }
	grep -c '^ok ' $(ECO4_CHECKS)/floorplan_top.log

# Four-state reset run of the patched RTL
eco4-four-state: $(R13_PATCHED)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(R13_SRC)/rtl CHECKS_BUILD=$(ECO4_CHECKS)

# Gate-level resets and the bystander phase on both new netlists
eco4-gate-resets: $(SLICE_ECO4)/6_final.v $(TOP_ECO4)/6_final.v
	$(MAKE) --no-print-directory gate-resets-1.3 GATE_TOP_NETLIST=$(TOP_ECO4)/6_final.v GATE_SLICE_NETLIST=$(SLICE_ECO4)/6_final.v \
	  GATE_DIR=$(ECO4_CHECKS)/bench_gate

# Everything release 1.3 rests on, from a fresh clone: both levels, the
# kit-update ECO, releases 1.1 and 1.2 and this ECO, the sign-off of the two
# 1.3 configurations and the project's checks on their layouts
signoff-1.3: $(addprefix signoff-,$(ECO4_LEVELS)) $(ECO4_SCRIPTS) equiv-slice-eco4 bench-1.3 bench-new-on-1.1 model-1.3

# Hand-off views of release 1.3
HANDOFF_FILES_release_1_3/zmc_slice = \
  $(addprefix $(SLICE_ECO4)/6_final.,odb def gds v spef) $(SLICE_ECO4_VIEWS) $(SLICE_ECO4)/reports/scan_chains.txt \
  constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_release_1_3/zmc_top = \
  $(addprefix $(TOP_ECO4)/6_final.,odb def gds v spef) $(TOP_ECO4_VIEWS) \
  constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc
handoff: $(HANDOFF)/release_1_3/zmc_slice/MANIFEST.txt $(HANDOFF)/release_1_3/zmc_top/MANIFEST.txt

# Picture of the release 1.3 slice: the ECO's new gates and flops over the
# unchanged layout
.PHONY: figures-eco4
figures-eco4: doc/figures/zmc_slice_eco4.png
doc/figures/zmc_slice_eco4.png: $(SLICE_ECO4)/6_final.def $(SLICE_ECO4)/patch.tcl eco/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(SLICE_ECO4) ECO_PREFIX=eco4 PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit eco/picture.tcl > $(SLICE_ECO4)/picture.log 2>&1
	grep '^picture: ' $(SLICE_ECO4)/picture.log
	! grep -q '^picture: not every' $(SLICE_ECO4)/picture.log
	test -s $@
