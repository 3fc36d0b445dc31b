# Hand-off of both levels, one folder a level with the sums in MANIFEST.txt

HANDOFF := build/handoff

HANDOFF_FILES_zmc_slice := $(SLICE_BUILD)/6_final.gds $(SLICE_VIEW_FILES) \
                           $(SLICE_BUILD)/6_final.v $(SLICE_BUILD)/6_final.spef \
                           constraints/zmc_slice_func.sdc constraints/zmc_slice_shift.sdc
HANDOFF_FILES_zmc_top   := $(TOP_BUILD)/6_final.gds $(TOP_VIEW_FILES) \
                           $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
                           constraints/zmc_top_func.sdc constraints/zmc_top_shift.sdc

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST.txt)

$(HANDOFF)/stamps/%.sha256: $$(HANDOFF_FILES_$$*) FORCE
	$(call update_stamp,$(HANDOFF_FILES_$*),$*)

# A level's folder is filled beside the old one and swapped in whole, so a
# failed copy leaves no mix of old and new files.
$(HANDOFF)/%/MANIFEST.txt: $(HANDOFF)/stamps/%.sha256
	rm -rf $(@D).new && mkdir -p $(@D).new
	cp $(HANDOFF_FILES_$*) $(@D).new/
	cd $(@D).new && sha256sum $(notdir $(HANDOFF_FILES_$*)) > MANIFEST.txt
	rm -rf $(@D) && mv $(@D).new $(@D)
	cat $@
