# Murphi models of the zone and map-page rules and of the slice pipeline, checked with Rumur

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Unpacked states take more memory (about 2.5 GB in the pipeline run) and cut
# about an eighth of the time, which keeps the pipeline run well inside the limit.
MODEL_RUMUR_FLAGS := --pack-state off
MODEL_MK := $(lastword $(MAKEFILE_LIST))

# Each run is a model with some constants changed. A run that expects "pass"
# must find no error; any other expectation is the message its error must print.
# Failing runs use one thread, because a single thread gives the shortest
# trace and the same one every time.

model_protocol_set.source := model/zmc_protocol.m
model_protocol_set.edits :=
model_protocol_set.expect := pass

model_protocol_lives.source := model/zmc_protocol.m
model_protocol_lives.edits := LIVES_RUN=true
model_protocol_lives.expect := pass

model_pipeline.source := model/zmc_pipeline.m
model_pipeline.edits :=
model_pipeline.expect := pass

# S3: the bound on a zone refused for another zone's record
model_protocol_bystander.source := model/zmc_protocol.m
model_protocol_bystander.edits := CHECK_BYSTANDER=true
model_protocol_bystander.expect := pass

# S3: three zones of a set compete, without the map cache and flush path
model_protocol_three_zones.source := model/zmc_protocol.m
model_protocol_three_zones.edits := CHECK_BYSTANDER=true ZONES=3 MAP_CACHE=false WAYS=1
model_protocol_three_zones.expect := pass

# S3: ZONE_CAP lowered and raised between commands, so that an append can
# fill a zone without a new page, without the map cache and flush path
model_protocol_capacity.source := model/zmc_protocol.m
model_protocol_capacity.edits := CHECK_BYSTANDER=true CAPACITY_WRITE=true MAP_CACHE=false WAYS=1
model_protocol_capacity.expect := pass

model_protocol_three_zones_capacity.source := model/zmc_protocol.m
model_protocol_three_zones_capacity.edits := CHECK_BYSTANDER=true CAPACITY_WRITE=true ZONES=3 MAP_CACHE=false WAYS=1
model_protocol_three_zones_capacity.expect := pass

# R11: the back end's replace rule is not needed once every extent carries the full generation
model_protocol_merge_always.source := model/zmc_protocol.m
model_protocol_merge_always.edits := LIVES_RUN=true STORE_REPLACE=false
model_protocol_merge_always.expect := pass

# R11: the generation in the page header alone, with fills kept within its two values
model_protocol_header_replace.source := model/zmc_protocol.m
model_protocol_header_replace.edits := LIVES_RUN=true FULL_GENERATION=false ZONE_LIVES=2
model_protocol_header_replace.expect := pass

# rules taken out, each must fail

# R11: the same without the replace rule
model_protocol_header_merge.source := model/zmc_protocol.m
model_protocol_header_merge.edits := LIVES_RUN=true FULL_GENERATION=false ZONE_LIVES=2 STORE_REPLACE=false
model_protocol_header_merge.expect := cached extents belong to the zone's current life
model_protocol_header_merge.threads := 1

# S1: the page header wraps while a fill waits
model_protocol_header_only.source := model/zmc_protocol.m
model_protocol_header_only.edits := LIVES_RUN=true CHECK_BASES=false FULL_GENERATION=false
model_protocol_header_only.expect := lookup answered mapped gives the current life's address
model_protocol_header_only.threads := 1

# R11 and S1: a fill waits across more advances than the full generation counts
model_protocol_generation_wrap.source := model/zmc_protocol.m
model_protocol_generation_wrap.edits := LIVES_RUN=true CHECK_BASES=false ZONE_LIVES=5
model_protocol_generation_wrap.expect := lookup answered mapped gives the current life's address
model_protocol_generation_wrap.threads := 1

# S4
model_protocol_no_flush_ack.source := model/zmc_protocol.m
model_protocol_no_flush_ack.edits := FLUSH_ACK=false
model_protocol_no_flush_ack.expect := lookup answered miss only when the back end holds the extent
model_protocol_no_flush_ack.threads := 1

# S3
model_protocol_no_refused_record.source := model/zmc_protocol.m
model_protocol_no_refused_record.edits := REFUSED_RECORD=false
model_protocol_no_refused_record.expect := recorded zone admitted within one retry once its set's earlier pages complete
model_protocol_no_refused_record.threads := 1

# S3: the record of release 1.0, which forgets a zone refused for another zone's record
model_protocol_bystander_1_0.source := model/zmc_protocol.m
model_protocol_bystander_1_0.edits := CHECK_BYSTANDER=true FAIR_HANDOVER=false
model_protocol_bystander_1_0.expect := zone refused for another zone's record is recorded within ZONES-1 handovers
model_protocol_bystander_1_0.threads := 1

model_protocol_three_zones_1_0.source := model/zmc_protocol.m
model_protocol_three_zones_1_0.edits := CHECK_BYSTANDER=true ZONES=3 MAP_CACHE=false WAYS=1 FAIR_HANDOVER=false
model_protocol_three_zones_1_0.expect := zone refused for another zone's record is recorded within ZONES-1 handovers
model_protocol_three_zones_1_0.threads := 1

# S3: the record handed on in set order from its first place, not from the recorded zone
model_protocol_three_zones_fixed_order.source := model/zmc_protocol.m
model_protocol_three_zones_fixed_order.edits := CHECK_BYSTANDER=true ZONES=3 MAP_CACHE=false WAYS=1 CYCLIC_HANDOVER=false
model_protocol_three_zones_fixed_order.expect := zone refused for another zone's record is recorded within ZONES-1 handovers
model_protocol_three_zones_fixed_order.threads := 1

# S3 and V1: a recorded zone answered over capacity keeps the record, and the
# set's other zones are refused for a zone whose host may send nothing that
# can be admitted
model_protocol_no_overcap_release.source := model/zmc_protocol.m
model_protocol_no_overcap_release.edits := OVERCAP_RELEASE=false
model_protocol_no_overcap_release.expect := no zone refused for the record of a zone answered over capacity
model_protocol_no_overcap_release.threads := 1

# S3: the rule of release 1.1, which keeps the record and the flag of a zone
# filled by an append that needs no new page, and over its status 2
model_protocol_full_keeps_record.source := model/zmc_protocol.m
model_protocol_full_keeps_record.edits := CHECK_BYSTANDER=true CAPACITY_WRITE=true MAP_CACHE=false WAYS=1 FULL_RELEASE=false
model_protocol_full_keeps_record.expect := no zone refused for the record of a full zone
model_protocol_full_keeps_record.threads := 1

model_protocol_pin_when_idle.source := model/zmc_protocol.m
model_protocol_pin_when_idle.edits := PIN_IN_FLIGHT_ONLY=false
model_protocol_pin_when_idle.expect := completion found no unpinned way
model_protocol_pin_when_idle.threads := 1

# R4: the missed write as the stage check sees it, and as the host sees it
model_pipeline_odd_spacing.source := model/zmc_pipeline.m
model_pipeline_odd_spacing.edits := FIXED_PHASE=false
model_pipeline_odd_spacing.expect := S1 zone word differs from transaction order
model_pipeline_odd_spacing.threads := 1

model_pipeline_odd_spacing_lba.source := model/zmc_pipeline.m
model_pipeline_odd_spacing_lba.edits := FIXED_PHASE=false CHECK_STAGES=false
model_pipeline_odd_spacing_lba.expect := append address handed out twice
model_pipeline_odd_spacing_lba.threads := 1

# R3: free entries counted at issue but not reserved, and one credit for a completion
model_pipeline_credits_at_capture.source := model/zmc_pipeline.m
model_pipeline_credits_at_capture.edits := CREDITS_AT_ISSUE=false LOOKUPS=false
model_pipeline_credits_at_capture.expect := flush queue overflow, dirty page lost
model_pipeline_credits_at_capture.threads := 1

model_pipeline_one_completion_credit.source := model/zmc_pipeline.m
model_pipeline_one_completion_credit.edits := TWO_FOR_COMPLETION=false
model_pipeline_one_completion_credit.expect := operation captured more pages than its credits
model_pipeline_one_completion_credit.threads := 1

model_pipeline_page_credit_in_s1.source := model/zmc_pipeline.m
model_pipeline_page_credit_in_s1.edits := KEEP_PAGE_CREDIT=false
model_pipeline_page_credit_in_s1.expect := operation captured more pages than its credits
model_pipeline_page_credit_in_s1.threads := 1

# S3
model_pipeline_no_refused_record.source := model/zmc_pipeline.m
model_pipeline_no_refused_record.edits := REFUSED_RECORD=false
model_pipeline_no_refused_record.expect := recorded zone admitted within one retry once its set's earlier pages complete
model_pipeline_no_refused_record.threads := 1

# S3: waiting flags read only as issued, without the S1 bypass
model_pipeline_waiting_no_bypass.source := model/zmc_pipeline.m
model_pipeline_waiting_no_bypass.edits := WAITING_BYPASS=false
model_pipeline_waiting_no_bypass.expect := S1 set flags differ from transaction order
model_pipeline_waiting_no_bypass.threads := 1

# Release 1.3: a completion waiting in its boundary register holds the flush
# engine off. Lookups are left out, as in the capture run, to keep the time.
model_pipeline_completion_waits.source := model/zmc_pipeline.m
model_pipeline_completion_waits.edits := COMPLETION_REGISTER=true LOOKUPS=false
model_pipeline_completion_waits.expect := pass

# Release 1.3: the engine of release 1.2, which takes the one credit free
model_pipeline_engine_takes_credit.source := model/zmc_pipeline.m
model_pipeline_engine_takes_credit.edits := COMPLETION_REGISTER=true LOOKUPS=false ENGINE_YIELDS=false
model_pipeline_engine_takes_credit.expect := flush engine took a credit that a waiting completion needs
model_pipeline_engine_takes_credit.threads := 1

model_runs := protocol_set protocol_lives pipeline protocol_bystander protocol_three_zones \
  protocol_capacity protocol_three_zones_capacity protocol_merge_always protocol_header_replace protocol_header_merge protocol_header_only \
  protocol_generation_wrap protocol_no_flush_ack protocol_no_refused_record \
  protocol_bystander_1_0 protocol_three_zones_1_0 protocol_three_zones_fixed_order \
  protocol_no_overcap_release protocol_full_keeps_record protocol_pin_when_idle pipeline_odd_spacing pipeline_odd_spacing_lba \
  pipeline_credits_at_capture pipeline_one_completion_credit \
  pipeline_page_credit_in_s1 pipeline_no_refused_record pipeline_waiting_no_bypass \
  pipeline_completion_waits pipeline_engine_takes_credit

model_logs := $(foreach r,$(model_runs),$(MODEL_DIR)/zmc_$(r).log)

# sed edit for NAME=VALUE
model_edit = -e 's/^  $(word 1,$(subst =, ,$(1))): .*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'
model_edit_check = grep -q '^  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));' $(2)

# generate, compile and run one configuration; the log is kept only when the outcome is the expected one
define model_run_rule
$(MODEL_DIR)/zmc_$(1).log: $$(model_$(1).source) $(MODEL_MK)
	@mkdir -p $(MODEL_DIR)
	sed -e '' $$(foreach e,$$(model_$(1).edits),$$(call model_edit,$$(e))) $$(model_$(1).source) > $(MODEL_DIR)/zmc_$(1).m
	$$(foreach e,$$(model_$(1).edits),$$(call model_edit_check,$$(e),$(MODEL_DIR)/zmc_$(1).m) &&) true
	$(RUMUR) --threads $$(or $$(model_$(1).threads),$(MODEL_THREADS)) --deadlock-detection off $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/zmc_$(1).c $(MODEL_DIR)/zmc_$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/zmc_$(1) $(MODEL_DIR)/zmc_$(1).c -lpthread
	status=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/zmc_$(1) > $(MODEL_DIR)/zmc_$(1).out 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "zmc_$(1): no result within $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$$(model_$(1).expect)" = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/zmc_$(1).out \
	    || { echo "zmc_$(1): expected no error, see $(MODEL_DIR)/zmc_$(1).out"; exit 1; }; \
	else \
	  [ $$$$status -eq 1 ] && grep -qF "$$(model_$(1).expect)" $(MODEL_DIR)/zmc_$(1).out \
	    || { echo "zmc_$(1): expected the error '$$(model_$(1).expect)', see $(MODEL_DIR)/zmc_$(1).out"; exit 1; }; \
	fi
	mv $(MODEL_DIR)/zmc_$(1).out $$@
endef

$(foreach r,$(model_runs),$(eval $(call model_run_rule,$(r))))

.PHONY: model model-clean

model: $(model_logs)
	@printf '%-34s %-8s %s\n' run outcome 'states, rules fired, time'
	@for r in $(model_runs); do \
	  log=$(MODEL_DIR)/zmc_$$r.log; \
	  if grep -q 'No error found' $$log; then outcome=pass; else outcome=fails; fi; \
	  printf '%-34s %-8s %s\n' $$r $$outcome "$$(grep -E 'states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	done
	@echo "Every run ended as expected. Failing runs hold their traces in $(MODEL_DIR)/zmc_*.log."

model-clean:
	rm -f $(foreach r,$(model_runs),$(MODEL_DIR)/zmc_$(r) $(MODEL_DIR)/zmc_$(r).m $(MODEL_DIR)/zmc_$(r).c $(MODEL_DIR)/zmc_$(r).out $(MODEL_DIR)/zmc_$(r).log)
