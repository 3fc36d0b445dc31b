# Kit update after sign-off: the derived kit views, the ECO of each level on
# its frozen routed database, the ECO views and GDS, and the checks that run
# again on the ECO layouts. Needs the flow's fragment for the frozen stages.

KIT_UPDATE  := build/kit_update
ECO_COPY    := build/eco
ECO_FLOW    := $(ECO_COPY)/flow
SLICE_ECO   := build/zmc_slice_eco
TOP_ECO     := build/zmc_top_eco
ECO_THREADS := 4
ECO_LEVELS  := zmc_slice_eco zmc_top_eco
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: kit-update kit-update-check eco slice-eco top-eco slice-eco-gds top-eco-gds slice-eco-views top-eco-views \
        banned-cells eco-flat-timing eco-scan-slice eco-scan-top eco-slvt eco-power eco-ir-sum eco-gate-resets eco-placed-instances

# Derived kit
kit-update: $(KIT_UPDATE)/banned_cells.txt

$(KIT_UPDATE)/inputs.sha256: eco/kit_update.py FORCE
	$(call update_stamp,eco/kit_update.py $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules,kit update)

$(KIT_UPDATE)/banned_cells.txt: $(KIT_UPDATE)/inputs.sha256
	rm -rf $(KIT_UPDATE)/lib
	python3 eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_UPDATE) > $(KIT_UPDATE)/derive.log
	tail -n 1 $(KIT_UPDATE)/derive.log

# The derived views against the installed ones, and the same check on an
# unmodified copy, which must fail
kit-update-check: $(KIT_UPDATE)/banned_cells.txt
	python3 eco/check_kit_update.py --platform $(KIT_PLATFORM) --derived $(KIT_UPDATE)
	rm -rf $(KIT_UPDATE)/unmodified && mkdir -p $(KIT_UPDATE)/unmodified/lib
	for file in $(KIT_UPDATE)/lib/*; do ln -s $(KIT_PLATFORM)/lib/NLDM/$$(basename $$file) $(KIT_UPDATE)/unmodified/lib/; done
	ln -s $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_UPDATE)/unmodified/
	! python3 eco/check_kit_update.py --platform $(KIT_PLATFORM) --derived $(KIT_UPDATE)/unmodified \
	  > $(KIT_UPDATE)/unmodified.log 2>&1
	grep 'KIT UPDATE CHECK FAIL' $(KIT_UPDATE)/unmodified.log

# The frozen flow scripts, copied and patched to read the derived kit. One
# recipe makes all three files, so they are a grouped target: as three plain
# targets, make -j ran two copies at once and the second patch failed.
ECO_PATCHED := $(ECO_FLOW)/common.tcl $(ECO_FLOW)/slice/config.tcl $(ECO_FLOW)/top/config.tcl
$(ECO_PATCHED) &: flow/common.tcl flow/slice/config.tcl flow/top/config.tcl eco/kit_update.patch
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_COPY) && cp -r flow $(ECO_COPY)/
	cd $(ECO_COPY) && patch -p1 --quiet < $(CURDIR)/eco/kit_update.patch

ECO_SHARED := eco/eco.tcl $(KIT_UPDATE)/inputs.sha256 $(ECO_PATCHED)

# $(call eco_stage,LEVEL,ECO_DIR,HOOKS,SLICE_VIEWS)
define eco_stage
	ECO_LEVEL=$(1) ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(2) KIT_UPDATE=$(KIT_UPDATE) FLOW_TOOL_HOOKS=$(3) SLICE_ABSTRACT=$(4) \
	  $(call route_stage,eco/eco.tcl,$(2)/eco.log) > /dev/null || { tail -n 30 $(2)/eco.log; exit 1; }
	grep '^eco:' $(2)/eco.log
	cat $(2)/reports/route_summary.txt
endef

# $(call eco_view,LEVEL,ECO_DIR,VIEW,SLICE_VIEWS)
define eco_view
	@mkdir -p $(2)/views/logs
	ECO_LEVEL=$(1) ECO_VIEW=$(3) ECO_FLOW=$(ECO_FLOW) ECO_DIR=$(2) KIT_UPDATE=$(KIT_UPDATE) SLICE_ABSTRACT=$(4) \
	  $(call route_stage,eco/views.tcl,$(2)/views/logs/$(3).log) > /dev/null \
	  || { tail -n 30 $(2)/views/logs/$(3).log; exit 1; }
endef

eco_view_of = $(if $(filter %.lef,$(1)),lef,$(lastword $(subst _, ,$(basename $(notdir $(1))))))

# Slice ECO
slice-eco: $(SLICE_ECO)/6_final.odb

SLICE_ECO_INPUTS := $(SLICE_STAMPS)/route.key $(ECO_SHARED) $(FLOW_TOOL_HOOKS)
$(SLICE_ECO)/inputs.sha256: $(SLICE_ECO_INPUTS) FORCE
	$(call update_stamp,$(SLICE_ECO_INPUTS),$(TOOL_VERSIONS))

$(SLICE_ECO)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO)/6_final.odb: $(SLICE_ECO)/inputs.sha256 | $(SLICE_BUILD)/6_final.odb $(KIT_UPDATE)/banned_cells.txt
	$(call eco_stage,zmc_slice,$(SLICE_ECO),$(FLOW_TOOL_HOOKS),)

$(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.v $(SLICE_ECO)/6_final.spef: $(SLICE_ECO)/6_final.odb ;

# The slice's views after the ECO. Its abstract must equal the frozen one,
# since outline and pins stay where they are.
SLICE_ECO_VIEWS := $(SLICE_ECO)/views/zmc_slice.lef $(foreach corner,slow fast typical,$(SLICE_ECO)/views/zmc_slice_$(corner).lib)
slice-eco-views: $(SLICE_ECO_VIEWS)

$(SLICE_ECO_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(SLICE_ECO_VIEWS): $(SLICE_ECO)/6_final.odb eco/views.tcl
	$(call eco_view,zmc_slice,$(SLICE_ECO),$(call eco_view_of,$@),)
	test -s $@
	$(if $(filter %.lef,$@),cmp $@ $(SLICE_ABSTRACT)/zmc_slice.lef && echo "slice abstract unchanged by the ECO")

slice-eco-gds: $(SLICE_ECO)/6_final.gds
$(SLICE_ECO)/6_final.gds: $(SLICE_ECO)/6_final.odb flow/slice/gds.py
	klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_ECO)/6_final.def -rd gds_file=$@ -rd top=zmc_slice \
	  > $(SLICE_ECO)/gds.log 2>&1 || { tail -n 20 $(SLICE_ECO)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLICE_ECO)/gds.log

# Top ECO, with the slice's ECO views
top-eco: $(TOP_ECO)/6_final.odb

TOP_ECO_INPUTS := $(TOP_STAMPS)/route.key $(ECO_SHARED) $(TOP_HOOKS) $(SLICE_ECO_VIEWS)
$(TOP_ECO)/inputs.sha256: $(TOP_ECO_INPUTS) FORCE
	$(call update_stamp,$(TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(TOP_ECO)/6_final.odb: TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO)/6_final.odb: $(TOP_ECO)/inputs.sha256 | $(TOP_BUILD)/6_final.odb $(KIT_UPDATE)/banned_cells.txt
	$(call eco_stage,zmc_top,$(TOP_ECO),$(TOP_HOOKS),$(SLICE_ECO)/views)

$(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef: $(TOP_ECO)/6_final.odb ;

top-eco-gds: $(TOP_ECO)/6_final.gds
$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(SLICE_ECO)/6_final.gds $(SLICE_ECO)/views/zmc_slice.lef flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_ECO)/6_final.def -rd gds_file=$@ -rd top=zmc_top \
	  -rd slice_lef=$(SLICE_ECO)/views/zmc_slice.lef -rd slice_gds=$(SLICE_ECO)/6_final.gds -rd slice=zmc_slice \
	  > $(TOP_ECO)/gds.log 2>&1 || { tail -n 20 $(TOP_ECO)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(TOP_ECO)/gds.log

TOP_ECO_VIEWS := $(TOP_ECO)/views/zmc_top.lef $(foreach corner,slow fast typical,$(TOP_ECO)/views/zmc_top_$(corner).lib)
top-eco-views: $(TOP_ECO_VIEWS)

$(TOP_ECO_VIEWS): TOOL_THREADS = $(ECO_THREADS)
$(TOP_ECO_VIEWS): $(TOP_ECO)/6_final.odb eco/views.tcl $(SLICE_ECO_VIEWS)
	$(call eco_view,zmc_top,$(TOP_ECO),$(call eco_view_of,$@),$(SLICE_ECO)/views)
	test -s $@

eco: slice-eco-gds slice-eco-views top-eco-gds

# Sign-off of the ECO layouts under the updated kit
FINAL_zmc_slice_eco := $(SLICE_ECO)/6_final.def $(SLICE_ECO)/6_final.gds $(KIT_UPDATE)/banned_cells.txt
FINAL_zmc_top_eco   := $(TOP_ECO)/6_final.def $(TOP_ECO)/6_final.gds $(SLICE_ECO_VIEWS)
signoff-zmc_top_eco: signoff-zmc_slice_eco

# The project's own checks on the ECO layouts
ECO_CHECKS := $(BUILD)/checks_eco
ECO_SCRIPTS := kit-update-check banned-cells eco-flat-timing eco-scan-slice eco-scan-top eco-slvt \
               eco-power eco-ir-sum eco-gate-resets eco-placed-instances

# No banned instance in any level's final netlist after the ECO, and the same
# count on the frozen netlists, which must find them
banned-cells: $(SLICE_ECO)/6_final.v $(TOP_ECO)/6_final.v $(KIT_UPDATE)/banned_cells.txt
	python3 checks/banned_cells.py --banned $(KIT_UPDATE)/banned_cells.txt \
	  zmc_slice=$(SLICE_ECO)/6_final.v zmc_top=$(TOP_ECO)/6_final.v
	! python3 checks/banned_cells.py --banned $(KIT_UPDATE)/banned_cells.txt \
	  zmc_slice=$(SLICE_BUILD)/6_final.v zmc_top=$(TOP_BUILD)/6_final.v > $(KIT_UPDATE)/banned_frozen.log
	grep -E '^(FIGURE|FAIL)' $(KIT_UPDATE)/banned_frozen.log | cut -c1-60

eco-flat-timing: $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(SLICE_ECO)/6_final.v $(SLICE_ECO)/6_final.spef
	mkdir -p $(ECO_CHECKS)/flat_timing
	KIT_LIB_DIR=$(KIT_UPDATE)/lib FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing TOP_FINAL=$(TOP_ECO)/6_final SLICE_FINAL=$(SLICE_ECO)/6_final \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/checks/flat_timing.tcl > $(ECO_CHECKS)/flat_timing/flat_timing.log 2>&1 \
	  || { tail -n 30 $(ECO_CHECKS)/flat_timing/flat_timing.log; exit 1; }
	grep -E '^(ok|FAIL) ' $(ECO_CHECKS)/flat_timing/flat_timing.log

eco-scan-slice: $(SLICE_ECO)/6_final.v
	$(MAKE) --no-print-directory scan-slice SLICE_FINAL_NETLIST=$(SLICE_ECO)/6_final.v CHECKS_BUILD=$(ECO_CHECKS)

eco-scan-top: $(TOP_ECO)/6_final.v $(SLICE_ECO)/6_final.v
	$(MAKE) --no-print-directory scan-top TOP_FINAL_NETLIST=$(TOP_ECO)/6_final.v SLICE_FINAL_NETLIST=$(SLICE_ECO)/6_final.v \
	  CHECKS_BUILD=$(ECO_CHECKS)

eco-gate-resets: $(SLICE_ECO)/6_final.v $(TOP_ECO)/6_final.v
	$(MAKE) --no-print-directory gate-resets GATE_TOP_NETLIST=$(TOP_ECO)/6_final.v GATE_SLICE_NETLIST=$(SLICE_ECO)/6_final.v \
	  GATE_DIR=$(ECO_CHECKS)/bench_gate

eco-placed-instances: $(SLICE_ECO)/6_final.def $(TOP_ECO)/6_final.def
	python3 checks/placed_instances.py --slice $(SLICE_ECO)/6_final.def --top $(TOP_ECO)/6_final.def

eco-slvt: $(SLICE_ECO)/6_final.v $(TOP_ECO)/6_final.v
	$(MAKE) --no-print-directory slvt SLVT_LAYOUT_zmc_slice=$(SLICE_ECO)/6_final.v SLVT_LAYOUT_zmc_top=$(TOP_ECO)/6_final.v

# Power and drop of the ECO top, with the slices' power from the ECO slice's
ECO_POWER_VARS := CHECKS_BUILD=$(ECO_CHECKS) POWER_RUNS=$(BUILD)/signoff_power_eco POWER_LEVEL=zmc_slice_eco \
                  TOP_POWER_FINAL=$(TOP_ECO)/6_final TOP_POWER_SLICE_VIEWS=$(SLICE_ECO)/views

# own sign-off runs. One make run takes both, so the top's session runs once.
eco-power: $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.spef $(SLICE_ECO_VIEWS)
	KIT_LIB_DIR=$(KIT_UPDATE)/lib $(MAKE) --no-print-directory -k top-power idle-power $(ECO_POWER_VARS)

eco-ir-sum: $(addprefix signoff-,$(ECO_LEVELS))
	python3 checks/ir_sum.py --slice $(BUILD)/signoff/zmc_slice_eco/report.json --top $(BUILD)/signoff/zmc_top_eco/report.json
