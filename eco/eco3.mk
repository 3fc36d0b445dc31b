# Release 1.2: area recovery of the release 1.1 slice on its routed
# database, the top timed again with the slice's new views, and the checks
# of the project on both new layouts. Needs the fragments of the kit-update
# ECO and of release 1.1.

SLICE_ECO3 := build/zmc_slice_eco3
TOP_ECO3   := build/zmc_top_eco3
ECO3_LEVELS := zmc_slice_eco3 zmc_top_eco3
ECO3_CHECKS := $(BUILD)/checks_eco3
AREA_SPLIT  := $(BUILD)/area_split

.PHONY: eco3 slice-eco3 top-eco3 slice-eco3-views top-eco3-views equiv-slice-eco3 area-split signoff-1.2 \
        eco3-banned-cells eco3-flat-timing eco3-scan-slice eco3-scan-top eco3-slvt eco3-power eco3-ir-sum \
        eco3-gate-resets eco3-placed-instances eco3-floorplan eco3-four-state

# Slice ECO on release 1.1's routed database. The function is unchanged, so
# the layout's netlist is proved against the same patched RTL.
slice-eco3: $(SLICE_ECO3)/6_final.odb

SLICE_ECO3_INPUTS := $(SLICE_ECO2)/inputs.sha256 eco/area_recovery.tcl $(ECO_PATCHED) $(FLOW_TOOL_HOOKS)
$(SLICE_ECO3)/inputs.sha256: $(SLICE_ECO3_INPUTS) FORCE
	$(call update_stamp,$(SLICE_ECO3_INPUTS),$(TOOL_VERSIONS))

$(SLICE_ECO3)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO3)/6_final.odb: $(SLICE_ECO3)/inputs.sha256 | $(SLICE_ECO2)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(SLICE_ECO3) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(FLOW_TOOL_HOOKS) \
	  ECO_START=$(SLICE_ECO2)/6_final.odb ECO_START_SPEF=$(SLICE_ECO2)/6_final.spef \
	  $(call route_stage,eco/area_recovery.tcl,$(SLICE_ECO3)/eco.log) > /dev/null || { tail -n 30 $(SLICE_ECO3)/eco.log; exit 1; }
	grep '^eco:' $(SLICE_ECO3)/eco.log
	cat $(SLICE_ECO3)/reports/route_summary.txt

$(SLICE_ECO3)/6_final.def $(SLICE_ECO3)/6_final.v $(SLICE_ECO3)/6_final.spef: $(SLICE_ECO3)/6_final.odb ;

LAST_NETLIST_zmc_slice_eco3 := $(SLICE_ECO3)/6_final.v
CLOCKS_zmc_slice_eco3 := clk_core
EQUIV_SCAN_zmc_slice_eco3 := 1
TOP_NAME_zmc_slice_eco3 := zmc_slice
equiv-slice-eco3: $(BUILD)/zmc_slice_eco3/equiv/status.txt
# The equivalence rule reads the synthesis lists of the level's own folder:
# those of release 1.1, whose RTL this release keeps
$(SLICE_ECO3)/synth/synth.v: $(SLICE_ECO2)/synth/synth.v
	@mkdir -p $(@D)
	cp $(SLICE_ECO2)/synth/sources.f $(SLICE_ECO2)/synth/liberty.f $(@D)/
	rm -rf $(@D)/stages && cp -r $(SLICE_ECO2)/synth/stages $(@D)/stages
	cp $< $@

# Cell area by class of the three slices, and what smaller drives and fewer
# buffers could give back, for the run record
AREA_SPARE_PS := 25
area-split: $(foreach level,zmc_slice_eco zmc_slice_eco2 zmc_slice_eco3,$(AREA_SPLIT)/$(level).tsv)
	@for level in zmc_slice_eco zmc_slice_eco2 zmc_slice_eco3; do echo "== $$level"; column -t $(AREA_SPLIT)/$$level.tsv; done

$(AREA_SPLIT)/%.tsv: TOOL_THREADS = $(ECO_THREADS)
$(AREA_SPLIT)/%.tsv: build/%/6_final.odb build/%/6_final.spef eco/area_split.tcl $(ECO_PATCHED)
	@mkdir -p $(@D)
	ECO_FLOW=$(ECO_FLOW) KIT_UPDATE=$(KIT_UPDATE) AREA_DB=build/$*/6_final.odb AREA_SPEF=build/$*/6_final.spef \
	  AREA_SPLIT=$@.new AREA_SPARE_PS=$(AREA_SPARE_PS) \
	  $(call route_stage,eco/area_split.tcl,$(@D)/$*.log) > /dev/null || { tail -n 20 $(@D)/$*.log; rm -f $@.new; exit 1; }
	mv $@.new.cells $@.cells
	mv $@.new $@

# Trials of the recovery on release 1.1's slice, timed on its extracted
# wires before any routing: the flow's own cells, fractional drives of logic
# gates, the hold cells taken out and repaired again, and buffers of repair
# taken out with and without a hold bound
AREA_TRIALS := kit_cells fractional hold_redo hold_redo_margin5 unbuffer_25 unbuffer_40_30
TRIAL_kit_cells         := FRACTIONAL=0 HOLD_CELLS_OUT=0 UNBUFFER_SETUP_PS= UNBUFFER_HOLD_PS= HOLD_MARGIN=10
TRIAL_fractional        := FRACTIONAL=1 HOLD_CELLS_OUT=0 UNBUFFER_SETUP_PS= UNBUFFER_HOLD_PS= HOLD_MARGIN=10
TRIAL_hold_redo         := FRACTIONAL=1 HOLD_CELLS_OUT=1 UNBUFFER_SETUP_PS= UNBUFFER_HOLD_PS= HOLD_MARGIN=10
TRIAL_hold_redo_margin5 := FRACTIONAL=1 HOLD_CELLS_OUT=1 UNBUFFER_SETUP_PS= UNBUFFER_HOLD_PS= HOLD_MARGIN=5
TRIAL_unbuffer_25       := FRACTIONAL=1 HOLD_CELLS_OUT=1 UNBUFFER_SETUP_PS=25 UNBUFFER_HOLD_PS=-1000000 HOLD_MARGIN=10
TRIAL_unbuffer_40_30    := FRACTIONAL=1 HOLD_CELLS_OUT=1 UNBUFFER_SETUP_PS=40 UNBUFFER_HOLD_PS=30 HOLD_MARGIN=10

.PHONY: area-trials
area-trials: $(foreach trial,$(AREA_TRIALS),$(AREA_SPLIT)/trial_$(trial).txt)
	@printf 'trial\tstep\tarea_um2\tutilization_pct\tsetup_ps\thold_ps\n'; cat $^

$(AREA_SPLIT)/trial_%.txt: TOOL_THREADS = 3
$(AREA_SPLIT)/trial_%.txt: $(SLICE_ECO2)/6_final.odb $(SLICE_ECO2)/6_final.spef eco/area_trials.tcl $(ECO_PATCHED)
	@mkdir -p $(@D)
	TRIAL=$* $(TRIAL_$*) ECO_FLOW=$(ECO_FLOW) KIT_UPDATE=$(KIT_UPDATE) \
	  ECO_START=$(SLICE_ECO2)/6_final.odb ECO_START_SPEF=$(SLICE_ECO2)/6_final.spef \
	  $(call route_stage,eco/area_trials.tcl,$(@D)/trial_$*.log) > /dev/null || { tail -n 20 $(@D)/trial_$*.log; exit 1; }
	sed -n 's/^trial: //p' $(@D)/trial_$*.log > $@

# The slice's new views; its abstract must equal the frozen one
SLICE_ECO3_VIEWS := $(SLICE_ECO3)/views/zmc_slice.lef $(foreach corner,slow fast typical,$(SLICE_ECO3)/views/zmc_slice_$(corner).lib)
slice-eco3-views: $(SLICE_ECO3_VIEWS)

$(SLICE_ECO3_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO3_VIEWS): $(SLICE_ECO3)/6_final.odb eco/views.tcl
	$(call eco_view,zmc_slice,$(SLICE_ECO3),$(call eco_view_of,$@),)
	test -s $@
	$(if $(filter %.lef,$@),cmp $@ $(SLICE_ABSTRACT)/zmc_slice.lef && echo "slice abstract unchanged by the ECO")

$(SLICE_ECO3)/6_final.gds: $(SLICE_ECO3)/6_final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_ECO3)/6_final.def -rd gds_file=$@ -rd top=zmc_slice \
	  > $(SLICE_ECO3)/gds.log 2>&1 || { tail -n 20 $(SLICE_ECO3)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLICE_ECO3)/gds.log

# Top, timed again with the slice's new views
top-eco3: $(TOP_ECO3)/6_final.odb

TOP_ECO3_INPUTS := $(TOP_ECO2)/inputs.sha256 eco/top_retime.tcl $(ECO_PATCHED) $(TOP_HOOKS) $(SLICE_ECO3_VIEWS)
$(TOP_ECO3)/inputs.sha256: $(TOP_ECO3_INPUTS) FORCE
	$(call update_stamp,$(TOP_ECO3_INPUTS),$(TOOL_VERSIONS))

$(TOP_ECO3)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO3)/6_final.odb: $(TOP_ECO3)/inputs.sha256 | $(TOP_ECO2)/6_final.odb
	ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(TOP_ECO3) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(TOP_HOOKS) \
	  ECO_START=$(TOP_ECO2)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO3)/views \
	  $(call route_stage,eco/top_retime.tcl,$(TOP_ECO3)/eco.log) > /dev/null || { tail -n 30 $(TOP_ECO3)/eco.log; exit 1; }
	grep '^eco:' $(TOP_ECO3)/eco.log
	cat $(TOP_ECO3)/reports/route_summary.txt

$(TOP_ECO3)/6_final.def $(TOP_ECO3)/6_final.v $(TOP_ECO3)/6_final.spef: $(TOP_ECO3)/6_final.odb ;

$(TOP_ECO3)/6_final.gds: $(TOP_ECO3)/6_final.odb $(SLICE_ECO3)/6_final.gds $(SLICE_ECO3)/views/zmc_slice.lef flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_ECO3)/6_final.def -rd gds_file=$@ -rd top=zmc_top \
	  -rd slice_lef=$(SLICE_ECO3)/views/zmc_slice.lef -rd slice_gds=$(SLICE_ECO3)/6_final.gds -rd slice=zmc_slice \
	  > $(TOP_ECO3)/gds.log 2>&1 || { tail -n 20 $(TOP_ECO3)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(TOP_ECO3)/gds.log

TOP_ECO3_VIEWS := $(TOP_ECO3)/views/zmc_top.lef $(foreach corner,slow fast typical,$(TOP_ECO3)/views/zmc_top_$(corner).lib)
top-eco3-views: $(TOP_ECO3_VIEWS)

$(TOP_ECO3_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO3_VIEWS): $(TOP_ECO3)/6_final.odb eco/views.tcl $(SLICE_ECO3_VIEWS)
	$(call eco_view,zmc_top,$(TOP_ECO3),$(call eco_view_of,$@),$(SLICE_ECO3)/views)
	test -s $@

eco3: $(SLICE_ECO3)/6_final.gds slice-eco3-views $(TOP_ECO3)/6_final.gds

# Sign-off of release 1.2
FINAL_zmc_slice_eco3 := $(SLICE_ECO3)/6_final.def $(SLICE_ECO3)/6_final.gds $(SLICE_ECO2)/synth/synth.v \
                        $(KIT_UPDATE)/banned_cells.txt $(R11_PATCHED)
FINAL_zmc_top_eco3   := $(TOP_ECO3)/6_final.def $(TOP_ECO3)/6_final.gds $(SLICE_ECO3_VIEWS) $(R11_PATCHED)
signoff-zmc_top_eco3: signoff-zmc_slice_eco3
release-zmc_top_eco3: release-zmc_slice_eco3

# The project's own checks on the release 1.2 layouts. The scan chains keep
# release 1.1's order: the ECO changes no scan connection.
ECO3_SCRIPTS := eco3-banned-cells eco3-flat-timing eco3-scan-slice eco3-scan-top eco3-slvt eco3-power eco3-ir-sum \
                eco3-gate-resets eco3-placed-instances eco3-floorplan eco3-four-state

eco3-banned-cells: $(SLICE_ECO3)/6_final.v $(TOP_ECO3)/6_final.v $(KIT_UPDATE)/banned_cells.txt
	python3 checks/banned_cells.py --banned $(KIT_UPDATE)/banned_cells.txt \
	  zmc_slice=$(SLICE_ECO3)/6_final.v zmc_top=$(TOP_ECO3)/6_final.v

eco3-flat-timing: $(TOP_ECO3)/6_final.v $(TOP_ECO3)/6_final.spef $(SLICE_ECO3)/6_final.v $(SLICE_ECO3)/6_final.spef
	mkdir -p $(ECO3_CHECKS)/flat_timing
	KIT_LIB_DIR=$(KIT_UPDATE)/lib FLAT_TIMING_DIR=$(ECO3_CHECKS)/flat_timing TOP_FINAL=$(TOP_ECO3)/6_final SLICE_FINAL=$(SLICE_ECO3)/6_final \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/checks/flat_timing.tcl > $(ECO3_CHECKS)/flat_timing/flat_timing.log 2>&1 \
	  || { tail -n 30 $(ECO3_CHECKS)/flat_timing/flat_timing.log; exit 1; }
	grep -E '^(ok|FAIL) ' $(ECO3_CHECKS)/flat_timing/flat_timing.log

eco3-scan-slice: $(SLICE_ECO3)/6_final.v $(SLICE_ECO2)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-slice SLICE_FINAL_NETLIST=$(SLICE_ECO3)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO2)/reports/scan_chains.txt CHECKS_BUILD=$(ECO3_CHECKS)

eco3-scan-top: $(TOP_ECO3)/6_final.v $(SLICE_ECO3)/6_final.v $(SLICE_ECO2)/reports/scan_chains.txt
	$(MAKE) --no-print-directory scan-top TOP_FINAL_NETLIST=$(TOP_ECO3)/6_final.v SLICE_FINAL_NETLIST=$(SLICE_ECO3)/6_final.v \
	  SLICE_CHAIN_REPORT=$(SLICE_ECO2)/reports/scan_chains.txt CHECKS_BUILD=$(ECO3_CHECKS)

eco3-slvt: $(SLICE_ECO3)/6_final.v $(TOP_ECO3)/6_final.v
	$(MAKE) --no-print-directory slvt SLVT_LAYOUT_zmc_slice=$(SLICE_ECO3)/6_final.v SLVT_LAYOUT_zmc_top=$(TOP_ECO3)/6_final.v

eco3-placed-instances: $(SLICE_ECO3)/6_final.def $(TOP_ECO3)/6_final.def
	python3 checks/placed_instances.py --slice $(SLICE_ECO3)/6_final.def --top $(TOP_ECO3)/6_final.def

# Power and drop of the new top, with the slices' power from the new slice's
ECO3_POWER_VARS := CHECKS_BUILD=$(ECO3_CHECKS) POWER_RUNS=$(BUILD)/signoff_power_eco3 POWER_LEVEL=zmc_slice_eco3 \
                   TOP_POWER_FINAL=$(TOP_ECO3)/6_final TOP_POWER_SLICE_VIEWS=$(SLICE_ECO3)/views

eco3-power: $(TOP_ECO3)/6_final.v $(TOP_ECO3)/6_final.spef $(SLICE_ECO3_VIEWS)
	KIT_LIB_DIR=$(KIT_UPDATE)/lib $(MAKE) --no-print-directory -k top-power idle-power $(ECO3_POWER_VARS)

eco3-ir-sum: $(addprefix signoff-,$(ECO3_LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice_eco3/report.json --top $(BUILD)/signoff/zmc_top_eco3/report.json

# Floorplan, pin and scan targets of both levels. The slice is held to the
# utilization target of a fresh floorplan, as release 1.0 was. Above it, the
# slice passes only within the figure that signoff/pending gives under
# slice_utilization_1_2; any other failure fails the rule.
eco3-floorplan: TOOL_THREADS = $(ECO_THREADS)
eco3-floorplan: $(SLICE_ECO3)/6_final.odb $(TOP_ECO3)/6_final.odb checks/listed_utilization.py signoff/pending
	@mkdir -p $(ECO3_CHECKS)
	CHECK_DB=$(SLICE_ECO3)/6_final.odb \
	  $(call route_stage,flow/checks/floorplan_check.tcl,$(ECO3_CHECKS)/floorplan_slice.log) > /dev/null; \
	  grep -q '^floorplan check: ' $(ECO3_CHECKS)/floorplan_slice.log || { tail -n 5 $(ECO3_CHECKS)/floorplan_slice.log; exit 1; }; \
	  grep -E '^(ok|FAIL) +utilization ' $(ECO3_CHECKS)/floorplan_slice.log; \
	  failed=$$(grep -E '^FAIL ' $(ECO3_CHECKS)/floorplan_slice.log | grep -vE '^FAIL +utilization ' | wc -l); \
	  [ $$failed -eq 0 ] || { grep -E '^FAIL ' $(ECO3_CHECKS)/floorplan_slice.log; exit 1; }; \
	  python3 checks/listed_utilization.py --log $(ECO3_CHECKS)/floorplan_slice.log --pending signoff/pending \
	    --row slice_utilization_1_2
	grep -c '^ok ' $(ECO3_CHECKS)/floorplan_slice.log
	CHECK_DB=$(TOP_ECO3)/6_final.odb SLICE_ABSTRACT=$(SLICE_ECO3)/views \
	  $(call route_stage,flow/checks/top_floorplan_check.tcl,$(ECO3_CHECKS)/floorplan_top.log) > /dev/null \
	  || { grep -E '^FAIL ' $(ECO3_CHECKS)/floorplan_top.log; tail -n 5 $(ECO3_CHECKS)/floorplan_top.log; exit 1; }
	grep -c '^ok ' $(ECO3_CHECKS)/floorplan_top.log

# The RTL is release 1.1's, so this is its four-state run again
eco3-four-state: $(R11_PATCHED)
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL=$(R11_SRC)/rtl CHECKS_BUILD=$(ECO3_CHECKS)

eco3-gate-resets: $(SLICE_ECO3)/6_final.v $(TOP_ECO3)/6_final.v
	$(MAKE) --no-print-directory gate-resets-1.1 GATE_TOP_NETLIST=$(TOP_ECO3)/6_final.v GATE_SLICE_NETLIST=$(SLICE_ECO3)/6_final.v \
	  GATE_DIR=$(ECO3_CHECKS)/bench_gate

# Everything release 1.2 rests on, from a fresh clone: both levels, the
# kit-update ECO, release 1.1 and this ECO, the sign-off of the two 1.2
# configurations and the project's checks on their layouts
signoff-1.2: $(addprefix signoff-,$(ECO3_LEVELS)) $(ECO3_SCRIPTS) equiv-slice-eco3

# Hand-off views of release 1.2
HANDOFF_FILES_release_1_2/zmc_slice = \
  $(addprefix $(SLICE_ECO3)/6_final.,odb def gds v spef) $(SLICE_ECO3_VIEWS) $(SLICE_ECO2)/reports/scan_chains.txt \
  constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_release_1_2/zmc_top = \
  $(addprefix $(TOP_ECO3)/6_final.,odb def gds v spef) $(TOP_ECO3_VIEWS) \
  constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc
handoff: $(HANDOFF)/release_1_2/zmc_slice/MANIFEST.txt $(HANDOFF)/release_1_2/zmc_top/MANIFEST.txt

# Picture of the release 1.2 slice
.PHONY: figures-eco3
figures-eco3: doc/figures/zmc_slice_eco3.png
doc/figures/zmc_slice_eco3.png: $(SLICE_ECO3)/6_final.def eco/picture_resized.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen START_DEF=$(SLICE_ECO2)/6_final.def FINAL_DEF=$(SLICE_ECO3)/6_final.def PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit eco/picture_resized.tcl > $(SLICE_ECO3)/picture.log 2>&1
	grep '^picture: ' $(SLICE_ECO3)/picture.log
	test -s $@
