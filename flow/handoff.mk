# Hand-off of both levels, before and after the kit-update ECO: one folder a
# set and level, with the sums in MANIFEST.txt

HANDOFF := build/handoff
HANDOFF_SETS := pre_update/zmc_slice pre_update/zmc_top eco/zmc_slice eco/zmc_top

HANDOFF_FILES_pre_update/zmc_slice = \
  $(addprefix $(SLICE_BUILD)/6_final.,odb def gds v spef) $(SLICE_VIEW_FILES) \
  constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_pre_update/zmc_top = \
  $(addprefix $(TOP_BUILD)/6_final.,odb def gds v spef) $(TOP_VIEW_FILES) \
  constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc
HANDOFF_FILES_eco/zmc_slice = \
  $(addprefix $(SLICE_ECO)/6_final.,odb def gds v spef) $(SLICE_ECO_VIEWS) \
  constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_eco/zmc_top = \
  $(addprefix $(TOP_ECO)/6_final.,odb def gds v spef) $(TOP_ECO_VIEWS) \
  constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc

.PHONY: handoff
handoff: $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/$(set)/MANIFEST.txt)

$(HANDOFF)/stamps/%.sha256: $$(HANDOFF_FILES_$$*) FORCE
	$(call update_stamp,$(HANDOFF_FILES_$*),$*)

# A folder is filled beside the old one and swapped in whole, so a failed
# copy leaves no mix of old and new files.
$(HANDOFF)/%/MANIFEST.txt: $(HANDOFF)/stamps/%.sha256
	rm -rf $(@D).new && mkdir -p $(@D).new
	cp $(HANDOFF_FILES_$*) $(@D).new/
	cd $(@D).new && sha256sum $(notdir $(HANDOFF_FILES_$*)) > MANIFEST.txt
	rm -rf $(@D) && mv $(@D).new $(@D)
	cat $@
