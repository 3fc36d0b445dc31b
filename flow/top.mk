# Layout of the top from floorplan to GDS, its floorplan check and flat timing
# across both levels. Needs the tools' make include for route_stage and
# TOOL_VERSIONS, and the slice's views and GDS.

TOP_BUILD      := build/zmc_top
TOP_NETLIST    ?= $(TOP_BUILD)/synth/synth.v
SLICE_ABSTRACT ?= build/zmc_slice/abstract
TOP_HOOKS      ?= tools/hooks/top_router.tcl
TOP_THREADS    := 4
TOP_STAMPS     := $(TOP_BUILD)/stamps
TOP_LOGS       := $(TOP_BUILD)/logs

# Every view is a prerequisite, so a clean checkout builds the slow and fast
# views before the top's floorplan, and the top never starts on the typical
# view alone.
SLICE_VIEWS := $(SLICE_ABSTRACT)/zmc_slice.lef \
               $(foreach corner,slow fast typical,$(SLICE_ABSTRACT)/zmc_slice_$(corner).lib)
TOP_SHARED := flow/common.tcl flow/top/config.tcl constraints/zmc_top_func.sdc $(TOP_HOOKS) $(SLICE_VIEWS)

# Top synthesis times the slices' boundary by their slow view, so it waits
# for that view. Without it, a clean build synthesized the top once with the
# slices as bare boxes and again once the view was there.
BLOCK_LIBS_zmc_top := $(SLICE_ABSTRACT)/zmc_slice_slow.lib
$(BUILD)/zmc_top/synth/inputs.sha256: $(SLICE_ABSTRACT)/zmc_slice_slow.lib

# what the rest of the build takes from the top's layout
PLACED_DEF_zmc_top := $(TOP_BUILD)/4_place.def
FINAL_zmc_top      := $(TOP_BUILD)/flow/final.def $(TOP_BUILD)/flow/final.gds
LAST_NETLIST_zmc_top := $(TOP_BUILD)/6_final.v
EQUIV_SCAN_zmc_top   := 1
FLOW_CI_STEPS      += top-check top-route top-route-check
SIGNOFF_SCRIPTS    += flat-timing top-check top-route-check
# the early run reads the slice's views as the top's sign-off configuration names them
EARLY_NEEDS_zmc_top := $(SLICE_VIEWS)

.PHONY: top-floorplan top-scan top-pdn top-place top-cts top-route top-gds top-check top-picture flat-timing
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-scan:      $(TOP_BUILD)/2_scan_swap.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-cts:       $(TOP_BUILD)/5_cts.odb
top-route:     $(TOP_BUILD)/6_final.odb
top-gds:       $(TOP_BUILD)/flow/final.gds
top-picture:   $(TOP_BUILD)/place.png $(TOP_BUILD)/final.png

$(TOP_STAMPS) $(TOP_LOGS):
	mkdir -p $@

# Content stamps, as for the slice: a stage's key lists the sums of its own
# inputs and the key of the stage before it.
define top_key
$(TOP_STAMPS)/$(1).key: $(2) FORCE | $(TOP_STAMPS)
	@{ echo '$(TOOL_VERSIONS)'; echo 'netlist $(TOP_NETLIST) views $(SLICE_ABSTRACT) hooks $(TOP_HOOKS)'; \
	   md5sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

$(eval $(call top_key,floorplan,$(TOP_NETLIST) $(TOP_SHARED) flow/top/floorplan.tcl))
$(eval $(call top_key,scan_swap,$(TOP_STAMPS)/floorplan.key $(TOP_SHARED) flow/top/scan_swap.tcl))
$(eval $(call top_key,pdn,$(TOP_STAMPS)/scan_swap.key $(TOP_SHARED) flow/top/pdn.tcl))
$(eval $(call top_key,place,$(TOP_STAMPS)/pdn.key $(TOP_SHARED) flow/top/place.tcl))
$(eval $(call top_key,cts,$(TOP_STAMPS)/place.key $(TOP_SHARED) flow/top/cts.tcl))
$(eval $(call top_key,route,$(TOP_STAMPS)/cts.key $(TOP_SHARED) flow/top/route.tcl))

define top_stage
$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(2).key | $(3) $(TOP_LOGS)
	$$(call route_stage,flow/top/$(2).tcl,$(TOP_LOGS)/$(1).log) > /dev/null \
	  || { tail -n 30 $(TOP_LOGS)/$(1).log; exit 1; }
endef

$(TOP_BUILD)/%.odb: TOOL_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/%.odb: export TOP_NETLIST := $(TOP_NETLIST)
$(TOP_BUILD)/%.odb: export SLICE_ABSTRACT := $(SLICE_ABSTRACT)
$(TOP_BUILD)/%.odb: export FLOW_TOOL_HOOKS := $(TOP_HOOKS)
$(eval $(call top_stage,1_floorplan,floorplan))
$(eval $(call top_stage,2_scan_swap,scan_swap,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_pdn,pdn,$(TOP_BUILD)/2_scan_swap.odb))
$(eval $(call top_stage,4_place,place,$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stage,5_cts,cts,$(TOP_BUILD)/4_place.odb))
$(eval $(call top_stage,6_final,route,$(TOP_BUILD)/5_cts.odb))

# The route stage writes these beside its database.
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb ;

# GDS: the routed DEF with the kit's cell layouts and the slice's own GDS,
# merged by KLayout. It waits for the slice's GDS.
SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(SLICE_GDS) $(SLICE_ABSTRACT)/zmc_slice.lef flow/top/gds.py | $(TOP_LOGS)
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ -rd top=zmc_top \
	  -rd slice_lef=$(SLICE_ABSTRACT)/zmc_slice.lef -rd slice_gds=$(SLICE_GDS) -rd slice=zmc_slice \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }
	tail -n 1 $(TOP_LOGS)/gds.log

# Sign-off reads the final views under these names.
$(TOP_BUILD)/flow/final.def: $(TOP_BUILD)/6_final.def
$(TOP_BUILD)/flow/final.gds: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/flow/final.def
$(TOP_BUILD)/flow/final.def $(TOP_BUILD)/flow/final.gds:
	mkdir -p $(@D)
	ln -sfn ../$(notdir $<) $@

# Abstract and timing views of the top for the chip, one session each, from
# the routed database. Their stamp sums the database and its parasitics
# themselves, so the views are redone whenever the layout's content changes.
TOP_VIEWS       := $(TOP_BUILD)/views
TOP_VIEW_FILES  := $(TOP_VIEWS)/zmc_top.lef $(foreach corner,slow fast typical,$(TOP_VIEWS)/zmc_top_$(corner).lib)
TOP_VIEW_INPUTS := $(sort $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_SHARED) flow/top/views.tcl \
                     $(SLICE_ABSTRACT)/zmc_slice.lef \
                     $(foreach corner,slow fast typical,$(SLICE_ABSTRACT)/zmc_slice_$(corner).lib))

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/inputs.sha256: $(TOP_VIEW_INPUTS) FORCE
	$(call update_stamp,$(TOP_VIEW_INPUTS),$(TOOL_VERSIONS) hooks $(TOP_HOOKS))

top_view_of = $(if $(filter %.lef,$(1)),lef,$(patsubst zmc_top_%.lib,%,$(notdir $(1))))
$(TOP_VIEW_FILES): TOOL_THREADS = $(TOP_THREADS)
$(TOP_VIEW_FILES): export SLICE_ABSTRACT := $(SLICE_ABSTRACT)
$(TOP_VIEW_FILES): export FLOW_TOOL_HOOKS := $(TOP_HOOKS)
$(TOP_VIEW_FILES): $(TOP_VIEWS)/inputs.sha256
	@mkdir -p $(TOP_VIEWS)/logs
	TOP_VIEW=$(call top_view_of,$@) \
	  $(call route_stage,flow/top/views.tcl,$(TOP_VIEWS)/logs/$(call top_view_of,$@).log) > /dev/null \
	  || { tail -n 30 $(TOP_VIEWS)/logs/$(call top_view_of,$@).log; exit 1; }
	test -s $@

# The routed top has every net routed, no router violation and no negative
# slack, unless the sign-off's list of misses names the slack.
.PHONY: top-route-check
top-route-check: $(TOP_BUILD)/6_final.odb
	@cat $(TOP_BUILD)/reports/route_summary.txt
	@awk '$$1 ~ /^(unrouted|drc|antenna)$$/ && $$2 != 0 { bad = 1 } \
	      $$1 ~ /^(setup|hold)_/ && ($$2 !~ /^-?[0-9.]+$$/ || $$2 < 0 && !pending) { bad = 1 } \
	      END { exit bad || NR != 7 }' pending=$$(grep -c '^zmc_top:slack' signoff/pending) \
	      $(TOP_BUILD)/reports/route_summary.txt

# The floorplan and scan targets, held against the placed database
top-check: TOOL_THREADS = $(TOP_THREADS)
top-check: export SLICE_ABSTRACT := $(SLICE_ABSTRACT)
top-check: $(TOP_BUILD)/4_place.odb | $(TOP_LOGS)
	$(call route_stage,flow/checks/top_floorplan_check.tcl,$(TOP_LOGS)/floorplan_check.log) > /dev/null \
	  || { grep -E '^FAIL ' $(TOP_LOGS)/floorplan_check.log; tail -n 5 $(TOP_LOGS)/floorplan_check.log; exit 1; }
	grep -c '^ok ' $(TOP_LOGS)/floorplan_check.log

# Setup and hold across both levels, from the routed netlists and their
# parasitics, in each mode at the slow and fast corners
FLAT_TIMING_DIR := build/flat_timing

flat-timing: $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef
	mkdir -p $(FLAT_TIMING_DIR)
	FLAT_TIMING_DIR=$(FLAT_TIMING_DIR) TOP_FINAL=$(TOP_BUILD)/6_final SLICE_FINAL=$(SLICE_BUILD)/6_final \
	  sta -no_splash -threads $(TOP_THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT_TIMING_DIR)/flat_timing.log 2>&1 \
	  || { tail -n 30 $(FLAT_TIMING_DIR)/flat_timing.log; exit 1; }
	grep -E '^(ok|FAIL) ' $(FLAT_TIMING_DIR)/flat_timing.log

# OpenROAD draws the pictures from the DEF, offscreen.
$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb flow/top/picture.tcl
$(TOP_BUILD)/final.png: $(TOP_BUILD)/6_final.odb flow/top/picture.tcl
$(TOP_BUILD)/place.png $(TOP_BUILD)/final.png:
	SLICE_ABSTRACT=$(SLICE_ABSTRACT) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(basename $(notdir $<)) \
	  PICTURE_FILE=$(abspath $@) openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }
	test -s $@

# Bump sites of the top's grid, for the sign-off's drop analysis. Generated
# from the power-grid stage's report and committed, since the sign-off file
# includes it.
signoff/zmc_top_bumps.toml: $(TOP_BUILD)/3_pdn.odb
	{ echo "# Generated by make signoff/zmc_top_bumps.toml from the bump sites that"; \
	  echo "# flow/top/pdn.tcl writes: one bump a rail every 50 um, fed at its pad."; \
	  echo "[power]"; cat $(TOP_BUILD)/reports/power_sources.toml; } > $@
