# Zone map cache: RTL checks, synthesis, equivalence and sign-off runs

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.SECONDEXPANSION:

BUILD := build
LEVELS := zmc_slice zmc_top
SYNTH_THREADS ?= 8
TOOL_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow

# Kit views: slow corner in every Vt, then the macros (typical only)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_MODELS := $(foreach macro,$(MACROS),macros/$(macro).v)

# Levels
DESIGN_zmc_slice := designs/zmc_slice.json
DESIGN_zmc_top := design.json
CLOCKS_zmc_slice := clk_core
CLOCKS_zmc_top := clk_core clk_axil
BOXES_zmc_top := zmc_slice

include tools/tools.mk
-include model/model.mk
-include model/cases.mk
-include tb/bench.mk
-include flow/flow.mk
-include checks/checks.mk
-include eco/eco.mk
-include eco/release_1_1.mk
-include eco/eco2.mk
-include eco/eco3.mk
-include eco/release_1_3.mk
-include eco/eco5.mk

# Defaults that the flow's fragment may override
SYNTH_SDC_zmc_slice ?= constraints/zmc_slice_func.sdc
SYNTH_SDC_zmc_top ?= constraints/zmc_top_func.sdc
BLOCK_LIBS_zmc_top ?= $(wildcard $(BUILD)/zmc_slice/abstract/zmc_slice_slow.lib)
LAST_NETLIST_zmc_slice ?= $(BUILD)/zmc_slice/synth/synth.v
LAST_NETLIST_zmc_top ?= $(BUILD)/zmc_top/synth/synth.v
EQUIV_SCAN_zmc_slice ?=
EQUIV_SCAN_zmc_top ?=
PLACED_DEF_zmc_slice ?= $(BUILD)/zmc_slice/4_place.def
PLACED_DEF_zmc_top ?= $(BUILD)/zmc_top/4_place.def
FLOW_CI_STEPS ?=
CI_EXTRA_STEPS ?=
SIGNOFF_CORES ?= $(TOOL_THREADS)
SIGNOFF_CI_CORES ?= 4
# --record renews runs/signoff.csv (make signoff SIGNOFF_RECORD=--record)
SIGNOFF_RECORD ?=

.PHONY: all lint synth-slice synth-top equiv-slice equiv-top signoff-ci early ci signoff FORCE
all: lint synth-slice synth-top

# A stamp holds the sha256 of every input and is rewritten only when that
# changes, so a fresh checkout with new file dates redoes nothing. Each run
# writes its own temporary file, since the flow's make runs may overlap.
# $(call update_stamp,INPUT_FILES,TEXT)
define update_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) && echo '$(2)'; } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "inputs changed: $@"; fi
endef

# A list file, rewritten only when its lines change: $(call update_list,COMMAND)
define update_list
	@mkdir -p $(@D)
	@new=$@.$$$$.new; $(1) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

design_files = python3 -c 'import json; import sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1)

# Lint
LINT_FLAGS := --lint-only -Wall -Wno-UNUSEDSIGNAL --timing

lint: $(addprefix lint-,$(LEVELS))

lint-%: FORCE
	verilator $(LINT_FLAGS) --top-module $* rtl/*.v $(MACRO_MODELS) tb/cells/*.sv

# Synthesis
synth-slice: $(BUILD)/zmc_slice/synth/synth.v
synth-top: $(BUILD)/zmc_top/synth/synth.v

$(BUILD)/%/synth/sources.f: FORCE
	$(call update_list,$(call design_files,$(DESIGN_$*)))

$(BUILD)/%/synth/liberty.f: FORCE
	$(call update_list,printf '%s\n' $(or $(SLOW_LIBS_$*),$(KIT_SLOW_LIBS)) $(MACRO_LIBS) $(BLOCK_LIBS_$*))

$(BUILD)/%/synth/inputs.sha256: $(BUILD)/%/synth/sources.f $(BUILD)/%/synth/liberty.f FORCE
	$(call update_stamp,$$(cat $(@D)/sources.f $(@D)/liberty.f) $(SYNTH_SDC_$*) tools/synth.tcl tools/tools.mk,$(or $(TOP_NAME_$*),$*) $(BOXES_$*) $(TOOL_VERSIONS))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	$(call synthesize,$(or $(TOP_NAME_$*),$*),$(@D),$(@D)/sources.f,$(@D)/liberty.f,$(SYNTH_SDC_$*),$(BOXES_$*))

# Equivalence of the last netlist of the flow with the RTL
equiv-slice: $(BUILD)/zmc_slice/equiv/status.txt
equiv-top: $(BUILD)/zmc_top/equiv/status.txt

$(BUILD)/%/equiv.sha256: $$(LAST_NETLIST_$$*) $(BUILD)/%/synth/synth.v FORCE
	$(call update_stamp,$(LAST_NETLIST_$*) $$(cat $(BUILD)/$*/synth/sources.f $(BUILD)/$*/synth/liberty.f) $(BUILD)/$*/synth/synth.v tools/tools.mk,$(or $(TOP_NAME_$*),$*) $(CLOCKS_$*) $(BOXES_$*) scan=$(EQUIV_SCAN_$*) $(TOOL_VERSIONS))

$(BUILD)/%/equiv/status.txt: $(BUILD)/%/equiv.sha256
	$(call prove_equal,$(or $(TOP_NAME_$*),$*),$(@D),$(BUILD)/$*/synth/sources.f,$(BUILD)/$*/synth/liberty.f,$(LAST_NETLIST_$*),$(BUILD)/$*/synth/stages,$(CLOCKS_$*),$(BOXES_$*),$(EQUIV_SCAN_$*))

# Sign-off checks that need only the sources, on every configuration whose
# RTL CI builds, side by side: mutants take most of the time.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CI_LEVELS += $(LEVELS)
signoff-ci:
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_CI_LEVELS)) $(addprefix signoff-ci-,$(SIGNOFF_CI_LEVELS))

signoff-ci-%: FORCE
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci/$* -j $(SIGNOFF_CI_CORES)

# Constraints and taps before routing: the placed DEF where the flow has made one
early_input = $(or $(wildcard $(PLACED_DEF_$(1))),$(BUILD)/$(1)/synth/synth.v)

early: $(addprefix early-,$(LEVELS))

early-%: $$(call early_input,$$*) $$(EARLY_NEEDS_$$*) FORCE
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(BUILD)/signoff_early/$* -j $(TOOL_THREADS)

# Continuous integration: every step runs, and the count of misses decides
CI_STEPS := lint model-test cases four-state bench signoff-ci synth-slice synth-top $(CI_EXTRA_STEPS) $(FLOW_CI_STEPS) \
  equiv-slice equiv-top early scan-slice scan-top slvt

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "=== $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off of every level, block first, before and after the kit-update
# ECO, and releases 1.1 to 1.3. The flow's fragment gives each level's final
# views as FINAL_<level>, and own checks as SIGNOFF_SCRIPTS; the ECO fragments add
# their levels and checks. The level runs come first, so that with make -j 3
# the three runs of one level go side by side. At most two top runs share the
# machine, since three together need more memory than it has.
signoff: $(addprefix signoff-,$(LEVELS) $(ECO_LEVELS) $(ECO2_LEVELS) $(ECO3_LEVELS) $(ECO5_LEVELS)) \
  $(SIGNOFF_SCRIPTS) $(ECO_SCRIPTS) $(ECO2_SCRIPTS) $(ECO3_SCRIPTS) $(ECO5_SCRIPTS)

signoff-zmc_top: signoff-zmc_slice
signoff-zmc_top_eco2: | signoff-zmc_top
# Only in the whole sign-off: an order-only prerequisite is still built, and
# would add the 1.0 runs to a run of release 1.2 alone.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-zmc_top_eco3: | signoff-zmc_top_eco
signoff-zmc_top_eco5: | signoff-zmc_top_eco2
endif

signoff-%: $$(FINAL_$$*) FORCE
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# Release: every level again under the release bars, which leave nothing
# open and compare the main figures with runs/signoff.csv, so the record is
# written by an earlier run (make signoff SIGNOFF_RECORD=--record).
.PHONY: release
release: $(addprefix release-,$(LEVELS) $(ECO_LEVELS) $(ECO2_LEVELS) $(ECO3_LEVELS) $(ECO5_LEVELS))

release-zmc_top: release-zmc_slice
release-zmc_top_eco: release-zmc_slice_eco

release-%: release-reports-% $$(FINAL_$$*) FORCE
	signoff run signoff/$*.toml --release --out $(BUILD)/signoff_release/$* -j $(SIGNOFF_CORES)

# A top's configuration takes its slice's power, drop and levels from the
# slice's sign-off report (a `report =` line), which only `make signoff`
# writes; without it the top's release run fails those checks after an hour.
# This stops first, before anything is built.
release-reports-%: FORCE
	@for f in $$(sed -n 's/^report *= *"\(.*\)"$$/\1/p' signoff/$*.toml); do \
	  test -s $$f || { echo "release-$*: no $$f, which signoff/$*.toml reads; run make signoff first"; exit 1; }; \
	done

FORCE:

# Layout pictures for the documents, made from the routed databases
.PHONY: figures
figures: doc/figures/zmc_top_final.png doc/figures/zmc_slice_final.png
doc/figures/zmc_top_final.png: $(BUILD)/zmc_top/final.png
	convert $< -resize 900x $@
doc/figures/zmc_slice_final.png: $(BUILD)/zmc_slice/final.png
	convert $< -resize 600x $@
