# Layout of the top: floorplan, scan swap, power grid and placement.
# Needs the tools' make include for route_stage and TOOL_VERSIONS, and the
# slice's abstract and timing views.

TOP_BUILD      := build/zmc_top
TOP_NETLIST    ?= $(TOP_BUILD)/synth/synth.v
SLICE_ABSTRACT ?= build/zmc_slice/abstract
TOP_HOOKS      ?= tools/hooks/top_router.tcl
TOP_THREADS    := 4
TOP_STAMPS     := $(TOP_BUILD)/stamps
TOP_LOGS       := $(TOP_BUILD)/logs

SLICE_VIEWS := $(SLICE_ABSTRACT)/zmc_slice.lef \
               $(or $(wildcard $(SLICE_ABSTRACT)/zmc_slice_slow.lib $(SLICE_ABSTRACT)/zmc_slice_fast.lib), \
                    $(SLICE_ABSTRACT)/zmc_slice_typical.lib)
TOP_SHARED := flow/common.tcl flow/top/config.tcl constraints/zmc_top_func.sdc $(TOP_HOOKS) $(SLICE_VIEWS)

PLACED_DEF_zmc_top := $(TOP_BUILD)/4_place.def

.PHONY: top-floorplan top-scan top-pdn top-place top-picture
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-scan:      $(TOP_BUILD)/2_scan_swap.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
top-picture:   $(TOP_BUILD)/place.png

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

# OpenROAD draws the picture from the DEF, offscreen.
$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb flow/top/picture.tcl
	SLICE_ABSTRACT=$(SLICE_ABSTRACT) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=4_place PICTURE_FILE=$(abspath $@) \
	  openroad -gui -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/picture.log; exit 1; }
	test -s $@
