# Release 1.3: the mends of a full zone's record and of the flush engine's
# issue slots as a functional ECO of the slice on release 1.2's routed
# database that changes the logic only where the mends enter it, with useful
# skew and smaller drives after it, the top timed again with the slice's new
# views, and the checks of the project on both new layouts. Needs the fragments of the kit-update
# ECO, of releases 1.1 and 1.2, and the patched sources of eco/release_1_3.mk.

SLICE_ECO5 := build/zmc_slice_eco5
TOP_ECO5   := build/zmc_top_eco5
ECO5_LEVELS := zmc_slice_eco5 zmc_top_eco5
ECO5_CHECKS := $(BUILD)/checks_eco5

.PHONY: eco5 slice-eco5 top-eco5 slice-eco5-views top-eco5-views synth-slice-eco5 equiv-slice-eco5 signoff-1.3 \
        eco5-banned-cells eco5-flat-timing eco5-scan-slice eco5-scan-top eco5-slvt eco5-power eco5-ir-sum \
        eco5-gate-resets eco5-placed-instances eco5-floorplan eco5-four-state

# Synthesis of the patched slice under the updated kit
DESIGN_zmc_slice_eco5 := designs/zmc_slice_eco5.json
TOP_NAME_zmc_slice_eco5 := zmc_slice
SYNTH_SDC_zmc_slice_eco5 := constraints/zmc_slice_func.sdc
SLOW_LIBS_zmc_slice_eco5 := $(SLOW_LIBS_zmc_slice_eco2)
synth-slice-eco5: $(SLICE_ECO5)/synth/synth.v
$(SLICE_ECO5)/synth/sources.f: $(R13_PATCHED)
$(SLICE_ECO5)/synth/liberty.f: $(KIT_UPDATE)/banned_cells.txt

# The patched layout's netlist proved equal to the patched RTL
LAST_NETLIST_zmc_slice_eco5 := $(SLICE_ECO5)/6_final.v
CLOCKS_zmc_slice_eco5 := clk_core
EQUIV_SCAN_zmc_slice_eco5 := 1
equiv-slice-eco5: $(BUILD)/zmc_slice_eco5/equiv/status.txt

# The patch: the nets of release 1.2's layout at which the new netlist's
# function enters, found by simulation of both netlists, and the fewest gates
# that give each of them its new function, each register input that the
# patch reaches proved equal by the solver. The two registers of the zone
# state's hand-over take their whole new cones: a gate added at the end of
# their old logic lengthened a path that had only a few ps to spare.
SLICE_ECO5_WHOLE_CONES := u_zone_state\.z2_(leaves|release)\$$_DFFE_PP_/D
$(SLICE_ECO5)/patch.tcl: eco/rectify_patch.py eco/cone_patch.py $(SLICE_ECO5)/synth/synth.v $(SLICE_ECO3)/6_final.v
	python3 eco/rectify_patch.py --new $(SLICE_ECO5)/synth/synth.v --layout $(SLICE_ECO3)/6_final.v \
	  --liberty $$(cat $(SLICE_ECO5)/synth/liberty.f) --prefix eco5 --whole-cones '$(SLICE_ECO5_WHOLE_CONES)' --out $@.new \
	  > $(SLICE_ECO5)/patch.log 2>&1 || { tail -n 5 $(SLICE_ECO5)/patch.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -E '^(point|rectify_patch)' $(SLICE_ECO5)/patch.log

# Slice ECO on release 1.2's routed database, whose chains are release 1.1's:
# the patch, placed, routed and repaired, in a folder of its own
slice-eco5: $(SLICE_ECO5)/6_final.odb

SLICE_ECO5_PATCHED := $(SLICE_ECO5)/functional
SLICE_ECO5_START_CHAINS := $(SLICE_ECO2)/reports/scan_chains.txt
SLICE_ECO5_INPUTS := $(SLICE_ECO3)/inputs.sha256 $(SLICE_ECO5)/patch.tcl eco/functional_eco.tcl $(ECO_PATCHED) \
                     $(SLICE_ECO5_START_CHAINS) $(FLOW_TOOL_HOOKS)
$(SLICE_ECO5_PATCHED)/inputs.sha256: $(SLICE_ECO5_INPUTS) FORCE
	$(call update_stamp,$(SLICE_ECO5_INPUTS),$(TOOL_VERSIONS) place=median rounds=1)

$(SLICE_ECO5_PATCHED)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO5_PATCHED)/6_final.odb: $(SLICE_ECO5_PATCHED)/inputs.sha256 | $(SLICE_ECO3)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(SLICE_ECO5_PATCHED) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(FLOW_TOOL_HOOKS) \
	  ECO_START=$(SLICE_ECO3)/6_final.odb ECO_EDITS=$(SLICE_ECO5)/patch.tcl ECO_PREFIX=eco5 ECO_PLACE=median ECO_REPAIR_ROUNDS=1 ECO_START_CHAINS=$(SLICE_ECO5_START_CHAINS) \
	  $(call route_stage,eco/functional_eco.tcl,$(SLICE_ECO5_PATCHED)/eco.log) > /dev/null || { tail -n 30 $(SLICE_ECO5_PATCHED)/eco.log; exit 1; }
	grep '^eco:' $(SLICE_ECO5_PATCHED)/eco.log
	cat $(SLICE_ECO5_PATCHED)/reports/route_summary.txt

$(SLICE_ECO5_PATCHED)/6_final.spef $(SLICE_ECO5_PATCHED)/reports/scan_chains.txt: $(SLICE_ECO5_PATCHED)/6_final.odb ;

# Timing and area of the patched slice. The patch stage repairs one round
# only: a second one met setup by buffering 401 nets (35 um2). Instead,
# registers short of the aim whose outputs have slack to give, and that lie
# on no port path, are clocked up to 70 ps later, repair takes the rest to
# an aim of 8 ps, and cells with slack to spare take smaller drives; the
# changed cells' nets are routed again. The chains stay as they are.
SLICE_ECO5_SKEW_PS := 70
SLICE_ECO5_SETUP_AIM_PS := 8
SLICE_ECO5_DOWNSIZE_INPUTS := $(SLICE_ECO5_PATCHED)/inputs.sha256 eco/area_downsize.tcl
$(SLICE_ECO5)/inputs.sha256: $(SLICE_ECO5_DOWNSIZE_INPUTS) FORCE
	$(call update_stamp,$(SLICE_ECO5_DOWNSIZE_INPUTS),$(TOOL_VERSIONS) skew=$(SLICE_ECO5_SKEW_PS) aim=$(SLICE_ECO5_SETUP_AIM_PS))

$(SLICE_ECO5)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO5)/6_final.odb: $(SLICE_ECO5)/inputs.sha256 | $(SLICE_ECO5_PATCHED)/6_final.odb
	USEFUL_SKEW_PS=$(SLICE_ECO5_SKEW_PS) SETUP_AIM_PS=$(SLICE_ECO5_SETUP_AIM_PS) ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(SLICE_ECO5) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(FLOW_TOOL_HOOKS) \
	  ECO_START=$(SLICE_ECO5_PATCHED)/6_final.odb ECO_START_SPEF=$(SLICE_ECO5_PATCHED)/6_final.spef \
	  $(call route_stage,eco/area_downsize.tcl,$(SLICE_ECO5)/eco.log) > /dev/null || { tail -n 30 $(SLICE_ECO5)/eco.log; exit 1; }
	mkdir -p $(SLICE_ECO5)/reports
	cp $(SLICE_ECO5_PATCHED)/reports/scan_chains.txt $(SLICE_ECO5)/reports/scan_chains.txt
	grep '^eco:' $(SLICE_ECO5)/eco.log
	cat $(SLICE_ECO5)/reports/route_summary.txt

$(SLICE_ECO5)/6_final.def $(SLICE_ECO5)/6_final.v $(SLICE_ECO5)/6_final.spef $(SLICE_ECO5)/reports/scan_chains.txt: $(SLICE_ECO5)/6_final.odb ;

# The slice's new views; its abstract must equal the frozen one
SLICE_ECO5_VIEWS := $(SLICE_ECO5)/views/zmc_slice.lef $(foreach corner,slow fast typical,$(SLICE_ECO5)/views/zmc_slice_$(corner).lib)
slice-eco5-views: $(SLICE_ECO5_VIEWS)

$(SLICE_ECO5_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO5_VIEWS): $(SLICE_ECO5)/6_final.odb eco/views.tcl
	$(call eco_view,zmc_slice,$(SLICE_ECO5),$(call eco_view_of,$@),)
	test -s $@
	$(if $(filter %.lef,$@),cmp $@ $(SLICE_ABSTRACT)/zmc_slice.lef && echo "slice abstract unchanged by the ECO")

$(SLICE_ECO5)/6_final.gds: $(SLICE_ECO5)/6_final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_ECO5)/6_final.def -rd gds_file=$@ -rd top=zmc_slice \
	  > $(SLICE_ECO5)/gds.log 2>&1 || { tail -n 20 $(SLICE_ECO5)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLICE_ECO5)/gds.log

# Top, timed again with the slice's new views
top-eco5: $(TOP_ECO5)/6_final.odb

TOP_ECO5_INPUTS := $(TOP_ECO3)/inputs.sha256 eco/top_retime.tcl $(ECO_PATCHED) $(TOP_HOOKS) $(SLICE_ECO5_VIEWS)
$(TOP_ECO5)/inputs.sha256: $(TOP_ECO5_INPUTS) FORCE
	$(call update_stamp,$(TOP_ECO5_INPUTS),$(TOOL_VERSIONS))

$(TOP_ECO5)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO5)/6_final.odb: $(TOP_ECO5)/inputs.sha256 | $(TOP_ECO3)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(TOP_ECO5) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(TOP_HOOKS) \
	  ECO_START=$(TOP_ECO3)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO5)/views \
	  $(call route_stage,eco/top_retime.tcl,$(TOP_ECO5)/eco.log) > /dev/null || { tail -n 30 $(TOP_ECO5)/eco.log; exit 1; }
	grep '^eco:' $(TOP_ECO5)/eco.log
	cat $(TOP_ECO5)/reports/route_summary.txt

$(TOP_ECO5)/6_final.def $(TOP_ECO5)/6_final.v $(TOP_ECO5)/6_final.spef: $(TOP_ECO5)/6_final.odb ;

$(TOP_ECO5)/6_final.gds: $(TOP_ECO5)/6_final.odb $(SLICE_ECO5)/6_final.gds $(SLICE_ECO5)/views/zmc_slice.lef flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_ECO5)/6_final.def -rd gds_file=$@ -rd top=zmc_top \
	  -rd slice_lef=$(SLICE_ECO5)/views/zmc_slice.lef -rd slice_gds=$(SLICE_ECO5)/6_final.gds -rd slice=zmc_slice \
	  > $(TOP_ECO5)/gds.log 2>&1 || { tail -n 20 $(TOP_ECO5)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(TOP_ECO5)/gds.log

TOP_ECO5_VIEWS := $(TOP_ECO5)/views/zmc_top.lef $(foreach corner,slow fast typical,$(TOP_ECO5)/views/zmc_top_$(corner).lib)
top-eco5-views: $(TOP_ECO5_VIEWS)

$(TOP_ECO5_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO5_VIEWS): $(TOP_ECO5)/6_final.odb eco/views.tcl $(SLICE_ECO5_VIEWS)
	$(call eco_view,zmc_top,$(TOP_ECO5),$(call eco_view_of,$@),$(SLICE_ECO5)/views)
	test -s $@

eco5: $(SLICE_ECO5)/6_final.gds slice-eco5-views $(TOP_ECO5)/6_final.gds

# Sign-off of release 1.3
FINAL_zmc_slice_eco5 := $(SLICE_ECO5)/6_final.def $(SLICE_ECO5)/6_final.gds $(SLICE_ECO5)/synth/synth.v \
                        $(KIT_UPDATE)/banned_cells.txt $(R13_PATCHED)
FINAL_zmc_top_eco5   := $(TOP_ECO5)/6_final.def $(TOP_ECO5)/6_final.gds $(SLICE_ECO5_VIEWS) $(R13_PATCHED)
signoff-zmc_top_eco5: signoff-zmc_slice_eco5
release-zmc_top_eco5: release-zmc_slice_eco5

# The project's own checks on the release 1.3 layouts
ECO5_SCRIPTS := eco5-banned-cells eco5-flat-timing eco5-scan-slice eco5-scan-top eco5-slvt eco5-power eco5-ir-sum \
                eco5-gate-resets eco5-placed-instances eco5-floorplan eco5-four-state

eco5-banned-cells: $(SLICE_ECO5)/6_final.v $(TOP_ECO5)/6_final.v $(KIT_UPDATE)/banned_cells.txt
	python3 checks/banned_cells.py --banned $(KIT_UPDATE)/banned_cells.txt \
	  zmc_slice=$(SLICE_ECO5)/6_final.v zmc_top=$(TOP_ECO5)/6_final.v

eco5-flat-timing: $(TOP_ECO5)/6_final.v $(TOP_ECO5)/6_final.spef $(SLICE_ECO5)/6_final.v $(SLICE_ECO5)/6_final.spef
	mkdir -p $(ECO5_CHECKS)/flat_timing
	KIT_LIB_DIR=$(KIT_UPDATE)/lib FLAT_TIMING_DIR=$(ECO5_CHECKS)/flat_timing TOP_FINAL=$(TOP_ECO5)/6_final SLICE_FINAL=$(SLICE_ECO5)/6_final \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/checks/flat_timing.tcl > $(ECO5_CHECKS)/flat_timing/flat_timing.log 2>&1 \
	  || { tail -n 30 $(ECO5_CHECKS)/flat_timing/flat_timing.log; exit 1; }
	grep -E '^(ok|FAIL) ' $(ECO5_CHECKS)/flat_timing/flat_timing.log

# Scan shift against the chains with the new cells in place
eco5-scan-slice: $(SLICE_ECO5)/6_final.v $(SLICE_ECO5)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-slice SLICE_FINAL_NETLIST=$(SLICE_ECO5)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO5)/reports/scan_chains.txt CHECKS_BUILD=$(ECO5_CHECKS)

eco5-scan-top: $(TOP_ECO5)/6_final.v $(SLICE_ECO5)/6_final.v $(SLICE_ECO5)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-top TOP_FINAL_NETLIST=$(TOP_ECO5)/6_final.v SLICE_FINAL_NETLIST=$(SLICE_ECO5)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO5)/reports/scan_chains.txt CHECKS_BUILD=$(ECO5_CHECKS)

eco5-slvt: $(SLICE_ECO5)/6_final.v $(TOP_ECO5)/6_final.v
	$(MAKE) --no-print-directory slvt SLVT_LAYOUT_zmc_slice=$(SLICE_ECO5)/6_final.v SLVT_LAYOUT_zmc_top=$(TOP_ECO5)/6_final.v

eco5-placed-instances: $(SLICE_ECO5)/6_final.def $(TOP_ECO5)/6_final.def
	python3 checks/placed_instances.py --slice $(SLICE_ECO5)/6_final.def --top $(TOP_ECO5)/6_final.def

# Power and drop of the new top, with the slices' power from the new slice's
ECO5_POWER_VARS := CHECKS_BUILD=$(ECO5_CHECKS) POWER_RUNS=$(BUILD)/signoff_power_eco5 POWER_LEVEL=zmc_slice_eco5 \
                   TOP_POWER_FINAL=$(TOP_ECO5)/6_final TOP_POWER_SLICE_VIEWS=$(SLICE_ECO5)/views

eco5-power: $(TOP_ECO5)/6_final.v $(TOP_ECO5)/6_final.spef $(SLICE_ECO5_VIEWS)
	KIT_LIB_DIR=$(KIT_UPDATE)/lib $(MAKE) --no-print-directory -k top-power idle-power $(ECO5_POWER_VARS)

eco5-ir-sum: $(addprefix signoff-,$(ECO5_LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice_eco5/report.json --top $(BUILD)/signoff/zmc_top_eco5/report.json

# Floorplan, pin and scan targets of both levels. The slice is held to the
# utilization target of a fresh floorplan, as release 1.2 was. Above it, the
# slice passes only within the figure that signoff/pending gives under
# slice_utilization_1_3; any other failure fails the rule.
eco5-floorplan: TOOL_THREADS = $(ECO_THREADS)
eco5-floorplan: $(SLICE_ECO5)/6_final.odb $(TOP_ECO5)/6_final.odb checks/listed_utilization.py signoff/pending
	@mkdir -p $(ECO5_CHECKS)
	CHECK_DB=$(SLICE_ECO5)/6_final.odb \
	  $(call route_stage,flow/checks/floorplan_check.tcl,$(ECO5_CHECKS)/floorplan_slice.log) > /dev/null; \
	  grep -q '^floorplan check: ' $(ECO5_CHECKS)/floorplan_slice.log || { tail -n 5 $(ECO5_CHECKS)/floorplan_slice.log; exit 1; }; \
	  grep -E '^(ok|FAIL) +utilization ' $(ECO5_CHECKS)/floorplan_slice.log; \
	  failed=$$(grep -E '^FAIL ' $(ECO5_CHECKS)/floorplan_slice.log | grep -vE '^FAIL +utilization ' | wc -l); \
	  [ $$failed -eq 0 ] || { grep -E '^FAIL ' $(ECO5_CHECKS)/floorplan_slice.log; exit 1; }; \
	  python3 checks/listed_utilization.py --log $(ECO5_CHECKS)/floorplan_slice.log --pending signoff/pending \
	    --row slice_utilization_1_3
	grep -c '^ok ' $(ECO5_CHECKS)/floorplan_slice.log
	CHECK_DB=$(TOP_ECO5)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO5)/views \
	  $(call route_stage,flow/checks/top_floorplan_check.tcl,$(ECO5_CHECKS)/floorplan_top.log) > /dev/null \
	  || { grep -E '^FAIL ' $(ECO5_CHECKS)/floorplan_top.log; tail -n 5 $(ECO5_CHECKS)/floorplan_top.log; exit 1; }
	grep -c '^ok ' $(ECO5_CHECKS)/floorplan_top.log

# Four-state reset run of the patched RTL
eco5-four-state: $(R13_PATCHED)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(R13_SRC)/rtl CHECKS_BUILD=$(ECO5_CHECKS)

# Gate-level resets and the bystander phase on both new netlists
eco5-gate-resets: $(SLICE_ECO5)/6_final.v $(TOP_ECO5)/6_final.v
	$(MAKE) --no-print-directory gate-resets-1.3 GATE_TOP_NETLIST=$(TOP_ECO5)/6_final.v GATE_SLICE_NETLIST=$(SLICE_ECO5)/6_final.v \
	  GATE_DIR=$(ECO5_CHECKS)/bench_gate

# Everything release 1.3 rests on, from a fresh clone: both levels, the
# kit-update ECO, releases 1.1 and 1.2 and this ECO, the sign-off of the two
# 1.3 configurations and the project's checks on their layouts
signoff-1.3: $(addprefix signoff-,$(ECO5_LEVELS)) $(ECO5_SCRIPTS) equiv-slice-eco5 bench-1.3 bench-new-on-1.1 model-1.3

# Hand-off views of release 1.3
HANDOFF_FILES_release_1_3/zmc_slice = \
  $(addprefix $(SLICE_ECO5)/6_final.,odb def gds v spef) $(SLICE_ECO5_VIEWS) $(SLICE_ECO5)/reports/scan_chains.txt \
  constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_release_1_3/zmc_top = \
  $(addprefix $(TOP_ECO5)/6_final.,odb def gds v spef) $(TOP_ECO5_VIEWS) \
  constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc
handoff: $(HANDOFF)/release_1_3/zmc_slice/MANIFEST.txt $(HANDOFF)/release_1_3/zmc_top/MANIFEST.txt

# Picture of the release 1.3 slice: cells that took another master in one
# highlight colour, and the patch's gates, the clock buffers of useful skew
# and repair's new cells in the other, over release 1.2's layout
.PHONY: figures-eco5
figures-eco5: doc/figures/zmc_slice_eco5.png
doc/figures/zmc_slice_eco5.png: $(SLICE_ECO5)/6_final.def $(SLICE_ECO3)/6_final.def eco/picture_resized.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen START_DEF=$(SLICE_ECO3)/6_final.def FINAL_DEF=$(SLICE_ECO5)/6_final.def PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit eco/picture_resized.tcl > $(SLICE_ECO5)/picture.log 2>&1
	grep '^picture: ' $(SLICE_ECO5)/picture.log
	test -s $@

# Cases of the utilization rule, among them the first 1.3 slice's 63.50%
.PHONY: listed-utilization-test
listed-utilization-test:
	python3 checks/test_listed_utilization.py
CI_EXTRA_STEPS += listed-utilization-test
