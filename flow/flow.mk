# Layout of the slice from floorplan to GDS, and its views for the top.
# Needs the tools' make include for route_stage and TOOL_VERSIONS.

SLICE_BUILD     := build/zmc_slice
SLICE_NETLIST   ?= $(SLICE_BUILD)/synth/synth.v
SLICE_STAMPS    := $(SLICE_BUILD)/stamps
SLICE_LOGS      := $(SLICE_BUILD)/logs
FLOW_THREADS    := 4
FLOW_TOOL_HOOKS ?= tools/hooks/router.tcl

export FLOW_HOME

# what the rest of the build takes from the slice's layout
PLACED_DEF_zmc_slice  := $(SLICE_BUILD)/4_place.def
LAST_NETLIST_zmc_slice := $(SLICE_BUILD)/6_final.v
FINAL_zmc_slice       := $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.gds
EQUIV_SCAN_zmc_slice  := 1
FLOW_CI_STEPS += slice-place slice-check slice-route slice-route-check
SIGNOFF_SCRIPTS += slice-check slice-route-check

SLICE_SHARED := flow/common.tcl flow/slice/config.tcl constraints/zmc_slice_func.sdc $(FLOW_TOOL_HOOKS)

.PHONY: slice-floorplan slice-scan slice-pdn slice-place slice-cts slice-route slice-check slice-picture
slice-floorplan: $(SLICE_BUILD)/1_floorplan.odb
slice-scan:      $(SLICE_BUILD)/2_scan_swap.odb
slice-pdn:       $(SLICE_BUILD)/3_pdn.odb
slice-place:     $(SLICE_BUILD)/4_place.odb
slice-cts:       $(SLICE_BUILD)/5_cts.odb
slice-route:     $(SLICE_BUILD)/6_final.odb
slice-picture:   $(SLICE_BUILD)/place.png $(SLICE_BUILD)/final.png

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
$(eval $(call slice_key,cts,$(SLICE_STAMPS)/place.key $(SLICE_SHARED) flow/slice/cts.tcl))
$(eval $(call slice_key,route,$(SLICE_STAMPS)/cts.key $(SLICE_SHARED) flow/slice/route.tcl))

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
$(eval $(call slice_stage,5_cts,cts,$(SLICE_BUILD)/4_place.odb))
$(eval $(call slice_stage,6_final,route,$(SLICE_BUILD)/5_cts.odb))

# Abstract and timing views for the top, one session each, from the stage
# named here
SLICE_ABSTRACT     := $(SLICE_BUILD)/abstract
SLICE_VIEW_STAGE   ?= 6_final
STAGE_KEY_4_place  := place
STAGE_KEY_5_cts    := cts
STAGE_KEY_6_final  := route
SLICE_VIEW_KEY     := $(SLICE_STAMPS)/$(STAGE_KEY_$(SLICE_VIEW_STAGE)).key
SLICE_VIEW_FILES   := $(SLICE_ABSTRACT)/zmc_slice.lef \
                      $(foreach corner,slow fast typical,$(SLICE_ABSTRACT)/zmc_slice_$(corner).lib)

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEW_FILES)

$(eval $(call slice_key,abstract,$(SLICE_VIEW_KEY) $(SLICE_SHARED) flow/slice/abstract.tcl))

view_of = $(if $(filter %.lef,$(1)),lef,$(patsubst zmc_slice_%.lib,%,$(notdir $(1))))
$(SLICE_VIEW_FILES): TOOL_THREADS = $(FLOW_THREADS)
$(SLICE_VIEW_FILES): $(SLICE_STAMPS)/abstract.key | $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb $(SLICE_LOGS)
	SLICE_VIEW=$(call view_of,$@) SLICE_VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	  $(call route_stage,flow/slice/abstract.tcl,$(SLICE_LOGS)/abstract_$(call view_of,$@).log) > /dev/null \
	  || { tail -n 30 $(SLICE_LOGS)/abstract_$(call view_of,$@).log; exit 1; }
	test -s $@

# The route stage writes these beside its database.
$(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef: $(SLICE_BUILD)/6_final.odb ;

# The routed slice has every net routed, no router violation and no negative
# slack, unless the sign-off's list of misses names the slack. It is held to
# the floorplan targets again, utilization among them, without its fill.
.PHONY: slice-route-check
slice-route-check: TOOL_THREADS = $(FLOW_THREADS)
slice-route-check: $(SLICE_BUILD)/6_final.odb | $(SLICE_LOGS)
	CHECK_DB=$(SLICE_BUILD)/6_final.odb \
	  $(call route_stage,flow/checks/floorplan_check.tcl,$(SLICE_LOGS)/floorplan_check_final.log) > /dev/null \
	  || { grep -E '^(ok|FAIL) ' $(SLICE_LOGS)/floorplan_check_final.log | grep FAIL; exit 1; }
	@cat $(SLICE_BUILD)/reports/route_summary.txt
	@awk '$$1 ~ /^(unrouted|drc|antenna)$$/ && $$2 != 0 { bad = 1 } \
	      $$1 ~ /^(setup|hold)_/ && $$2 < 0 && !pending { bad = 1 } \
	      END { exit bad }' pending=$$(grep -c '^zmc_slice:slack' signoff/pending) \
	      $(SLICE_BUILD)/reports/route_summary.txt

# GDS: the routed DEF with the kit's cell layouts, streamed by KLayout
.PHONY: slice-gds
slice-gds: $(SLICE_BUILD)/6_final.gds

$(SLICE_BUILD)/6_final.gds: $(SLICE_BUILD)/6_final.odb flow/slice/gds.py | $(SLICE_LOGS)
	klayout -zz -r flow/slice/gds.py -rd def_file=$(SLICE_BUILD)/6_final.def -rd gds_file=$@ -rd top=zmc_slice \
	  > $(SLICE_LOGS)/gds.log 2>&1 || { tail -n 20 $(SLICE_LOGS)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(SLICE_LOGS)/gds.log

# The floorplan and scan targets, held against the placed database
slice-check: TOOL_THREADS = $(FLOW_THREADS)
slice-check: $(SLICE_BUILD)/4_place.odb | $(SLICE_LOGS)
	$(call route_stage,flow/checks/floorplan_check.tcl,$(SLICE_LOGS)/floorplan_check.log) > /dev/null \
	  || { grep -E '^(ok|FAIL) ' $(SLICE_LOGS)/floorplan_check.log | grep FAIL; exit 1; }
	grep -c '^ok ' $(SLICE_LOGS)/floorplan_check.log

# OpenROAD draws the picture from the DEF, offscreen.
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/4_place.odb flow/slice/picture.tcl
$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/6_final.odb flow/slice/picture.tcl
$(SLICE_BUILD)/place.png $(SLICE_BUILD)/final.png:
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(basename $(notdir $<)) PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit flow/slice/picture.tcl > $(SLICE_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/picture.log; exit 1; }
	test -s $@

.PHONY: FORCE
FORCE:

# The top level
include flow/top.mk

# Hand-off of both levels
include flow/handoff.mk
