# Layout of the slice: floorplan, scan swap, power grid and placement.
# Needs the tools' make include for route_stage and TOOL_VERSIONS.

SLICE_BUILD     := build/zmc_slice
SLICE_NETLIST   ?= $(SLICE_BUILD)/synth/synth.v
SLICE_STAMPS    := $(SLICE_BUILD)/stamps
SLICE_LOGS      := $(SLICE_BUILD)/logs
FLOW_THREADS    := 4
FLOW_TOOL_HOOKS ?= tools/hooks/router.tcl

export FLOW_HOME

# what the rest of the build takes from the slice's layout
PLACED_DEF_zmc_slice := $(SLICE_BUILD)/4_place.def
FLOW_CI_STEPS += slice-place slice-check

SLICE_SHARED := flow/common.tcl flow/slice/config.tcl constraints/zmc_slice_func.sdc $(FLOW_TOOL_HOOKS)

.PHONY: slice-floorplan slice-scan slice-pdn slice-place slice-check slice-picture
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-scan:      $(SLICE_BUILD)/2_scan_swap.odb
slice-pdn:       $(SLICE_BUILD)/3_pdn.odb
slice-place:     $(SLICE_BUILD)/4_place.odb
slice-picture:   $(SLICE_BUILD)/place.png

$(SLICE_STAMPS) $(SLICE_LOGS):
	mkdir -p $@

# Content stamps. A stage's key lists the sums of its own inputs and the key of
# the stage before it, and is rewritten only when that list changes, so a
# stage is redone when the content of anything upstream changes, never for a
# date alone.
define slice_key
$(SLICE_STAMPS)/$(1).key: $(2) FORCE | $(SLICE_STAMPS)
	@{ echo '$(TOOL_VERSIONS)'; echo 'netlist $(SLICE_NETLIST) hooks $(FLOW_TOOL_HOOKS)'; \
	   md5sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call slice_key,floorplan,$(SLICE_NETLIST) $(SLICE_SHARED) flow/slice/floorplan.tcl))
$(eval $(call slice_key,scan_swap,$(SLICE_STAMPS)/floorplan.key $(SLICE_SHARED) flow/slice/scan_swap.tcl))
$(eval $(call slice_key,pdn,$(SLICE_STAMPS)/scan_swap.key $(SLICE_SHARED) flow/slice/pdn.tcl))
$(eval $(call slice_key,place,$(SLICE_STAMPS)/pdn.key $(SLICE_SHARED) flow/slice/place.tcl))

# Each stage reads the database of the one before and writes its own .odb and
# a DEF for sign-off. The database before is order-only: its content already
# counts through the keys.
define slice_stage
$(SLICE_BUILD)/$(1).odb: $(SLICE_STAMPS)/$(2).key | $(3) $(SLICE_LOGS)
	$$(call route_stage,flow/slice/$(2).tcl,$(SLICE_LOGS)/$(1).log) > /dev/null \
	  || { tail -n 30 $(SLICE_LOGS)/$(1).log; exit 1; }
endef

$(SLICE_BUILD)/%.odb: TOOL_THREADS = $(FLOW_THREADS)
$(SLICE_BUILD)/%.odb: export SLICE_NETLIST := $(SLICE_NETLIST)
$(SLICE_BUILD)/%.odb: export FLOW_TOOL_HOOKS := $(FLOW_TOOL_HOOKS)
$(eval $(call slice_stage,1_floorplan,floorplan))
$(eval $(call slice_stage,2_scan_swap,scan_swap,$(SLICE_BUILD)/1_floorplan.odb))
$(eval $(call slice_stage,3_pdn,pdn,$(SLICE_BUILD)/2_scan_swap.odb))
$(eval $(call slice_stage,4_place,place,$(SLICE_BUILD)/3_pdn.odb))

# The floorplan and scan targets, held against the placed database
slice-check: TOOL_THREADS = $(FLOW_THREADS)
slice-check: $(SLICE_BUILD)/4_place.odb | $(SLICE_LOGS)
	$(call route_stage,flow/checks/floorplan_check.tcl,$(SLICE_LOGS)/floorplan_check.log) > /dev/null \
	  || { grep -E '^(ok|FAIL) ' $(SLICE_LOGS)/floorplan_check.log | grep FAIL; exit 1; }
	grep -c '^ok ' $(SLICE_LOGS)/floorplan_check.log

# OpenROAD draws the picture from the DEF, offscreen.
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/4_place.odb flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit flow/slice/picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/picture.log; exit 1; }
	test -s $@

.PHONY: FORCE
FORCE:
