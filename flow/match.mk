# FINAL REVISION AGAINST THE BASE
# The final revision is built as an ECO of the base and must keep its outline, pins and macro
# placement at both levels. Each level's final DEF is compared with the base's.
ifndef match_loaded
match_loaded := 1
MATCH := $(BUILD)/match
MATCH_SLICE_BASE ?= $(SLICE)/6_final.def
MATCH_SLICE_FINAL ?= $(BUILD)/rde_slice_final/6_final.def
MATCH_TOP_BASE ?= $(TOP)/6_final.def
MATCH_TOP_FINAL ?= $(BUILD)/nolina_rde_final/6_final.def
MATCH_TOP_METAL ?= $(BUILD)/nolina_rde_metal/6_final.def
MATCH_SLICE_MACROS := fakeregfile_* fakeram7_*
MATCH_TOP_MACROS := rde_slice fakeram7_* fakeregfile_*

# $(call match_run,BASE,FINAL,MACROS)
match_run = $(PYTHON) scripts/match_check.py --base $(1) --final $(2) $(foreach pattern,$(3),--macro '$(pattern)')

.PHONY: match-check match-check-bad

# Every level is compared even when one fails: the final slice and top, and the metal top, each
# against the base.
match-check: $(MATCH_SLICE_BASE) $(MATCH_SLICE_FINAL) $(MATCH_TOP_BASE) $(MATCH_TOP_FINAL) $(MATCH_TOP_METAL)
	@mkdir -p $(MATCH)
	@status=0; \
	  echo "rde_slice"; \
	  $(call match_run,$(MATCH_SLICE_BASE),$(MATCH_SLICE_FINAL),$(MATCH_SLICE_MACROS)) | tee $(MATCH)/rde_slice.log \
	    || status=1; \
	  echo "nolina_rde"; \
	  $(call match_run,$(MATCH_TOP_BASE),$(MATCH_TOP_FINAL),$(MATCH_TOP_MACROS)) | tee $(MATCH)/nolina_rde.log \
	    || status=1; \
	  echo "nolina_rde_metal"; \
	  $(call match_run,$(MATCH_TOP_BASE),$(MATCH_TOP_METAL),$(MATCH_TOP_MACROS)) | tee $(MATCH)/nolina_rde_metal.log \
	    || status=1; \
	  exit $$status

# BAD INPUTS
# Two copies of the base slice, one with a signal pin moved by a track and one with a register
# file mirrored. The check must pass the base against itself and fail each copy on its category.
MATCH_BAD := $(MATCH)/bad
# $(call match_expect_failure,NAME,CATEGORY)
define match_expect_failure
	@if $(call match_run,$(MATCH_SLICE_BASE),$(MATCH_BAD)/$(1).def,$(MATCH_SLICE_MACROS)) > $(MATCH_BAD)/$(1).log; then \
	  cat $(MATCH_BAD)/$(1).log; echo "the match check passed $(1).def"; exit 1; fi
	@grep -E -q '^$(2): [0-9]+ compared .*, 1 mismatch: ' $(MATCH_BAD)/$(1).log \
	  && [ "$$(grep -E -c '^(outline|pins|macros): .*, 0 mismatches$$' $(MATCH_BAD)/$(1).log)" = 2 ] \
	  && grep -q '^MATCH FAIL$$' $(MATCH_BAD)/$(1).log \
	  || { cat $(MATCH_BAD)/$(1).log; echo "the match check failed $(1).def, but not on its $(2) alone"; exit 1; }
	@grep -E '^(outline|pins|macros|MATCH)' $(MATCH_BAD)/$(1).log
	@echo "the match check fails on $(1).def, as it must"
endef

match-check-bad: $(MATCH_SLICE_BASE)
	@rm -rf $(MATCH_BAD) && mkdir -p $(MATCH_BAD)
	$(PYTHON) scripts/match_bad_inputs.py --def $(MATCH_SLICE_BASE) --out $(MATCH_BAD)
	@$(call match_run,$(MATCH_SLICE_BASE),$(MATCH_SLICE_BASE),$(MATCH_SLICE_MACROS)) > $(MATCH_BAD)/base.log \
	  || { cat $(MATCH_BAD)/base.log; echo "the match check fails the base against itself"; exit 1; }
	@grep -E '^(outline|pins|macros|MATCH)' $(MATCH_BAD)/base.log
	$(call match_expect_failure,pin_moved,pins)
	$(call match_expect_failure,macro_turned,macros)
	@rm -f $(MATCH_BAD)/*.def

# AGAINST AN EARLIER RELEASE
# make match-release MATCH_REFERENCE=DIR compares each level of every revision with the same
# level in DIR, the build folder of an earlier release (each LEVEL/6_final.def), by the same
# check. A level that the earlier release lacks (the metal top) is compared with the base top
# there. Every level is compared even when one fails; a missing reference fails.
MATCH_LEVELS := rde_slice rde_slice_final nolina_rde nolina_rde_final nolina_rde_metal
match_macros_rde_slice := $(MATCH_SLICE_MACROS)
match_macros_rde_slice_final := $(MATCH_SLICE_MACROS)
match_macros_nolina_rde := $(MATCH_TOP_MACROS)
match_macros_nolina_rde_final := $(MATCH_TOP_MACROS)
match_macros_nolina_rde_metal := $(MATCH_TOP_MACROS)
match_reference_nolina_rde_metal := nolina_rde

.PHONY: match-release
match-release: $(MATCH_SLICE_BASE) $(MATCH_SLICE_FINAL) $(MATCH_TOP_BASE) $(MATCH_TOP_FINAL) $(MATCH_TOP_METAL)
	@test -n "$(MATCH_REFERENCE)" || { echo "match-release needs MATCH_REFERENCE=DIR"; exit 1; }
	@mkdir -p $(MATCH)/release
	@status=0; \
	  $(foreach level,$(MATCH_LEVELS),echo "$(level)"; \
	    $(call match_run,$(MATCH_REFERENCE)/$(or $(match_reference_$(level)),$(level))/6_final.def,$(BUILD)/$(level)/6_final.def,$(match_macros_$(level))) \
	      > $(MATCH)/release/$(level).log 2>&1 || status=1; \
	    grep -E '^(outline|pins|macros|cannot|MATCH)' $(MATCH)/release/$(level).log || tail -3 $(MATCH)/release/$(level).log;) \
	  exit $$status
endif
