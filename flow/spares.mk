# SPARE CELLS
# Every level carries groups of spare cells for metal-only fixes. The check reads a level's routed
# DEF with the kit's LEFs and holds it to the specification's figures: the number of complete
# groups, their share of the standard-cell area, the farthest logic cell from a group and, where a
# metal change has taken some, the most spares used.
ifndef spares_loaded
spares_loaded := 1
SPARES := $(BUILD)/spares
SPARES_LEVELS ?= rde_slice nolina_rde rde_slice_final nolina_rde_final nolina_rde_metal
SPARES_SETUP ?= flow/nolina_rde/setup.tcl
SPARES_LEF ?= $$(echo 'source $(SPARES_SETUP); puts [concat $$tech_lef $$cell_lefs]' | tclsh)

# ROUTED DEF OF EACH LEVEL
SPARES_DEF_rde_slice ?= $(BUILD)/rde_slice/6_final.def
SPARES_DEF_nolina_rde ?= $(BUILD)/nolina_rde/6_final.def
SPARES_DEF_rde_slice_final ?= $(BUILD)/rde_slice_final/6_final.def
SPARES_DEF_nolina_rde_final ?= $(BUILD)/nolina_rde_final/6_final.def
SPARES_DEF_nolina_rde_metal ?= $(BUILD)/nolina_rde_metal/6_final.def

# FIGURES
# The specification's figures (section Spare cells). The slice levels share the slice's figures
# and the top levels the top's. SHARE is the lowest and highest share in percent. Only the
# metal change may use spares, its 22 gates at the top.
SPARES_SLICE_GROUPS ?= 42
SPARES_SLICE_SHARE ?= 1 2
SPARES_SLICE_DISTANCE ?= 25
SPARES_TOP_GROUPS ?= 96
SPARES_TOP_SHARE ?= 1 2
SPARES_TOP_DISTANCE ?= 25
SPARES_USED_MAX_rde_slice ?= 0
SPARES_USED_MAX_nolina_rde ?= 0
SPARES_USED_MAX_rde_slice_final ?= 0
SPARES_USED_MAX_nolina_rde_final ?= 22
SPARES_USED_MAX_nolina_rde_metal ?= 22
spares_kind_rde_slice := SLICE
spares_kind_rde_slice_final := SLICE
spares_kind_nolina_rde := TOP
spares_kind_nolina_rde_final := TOP
spares_kind_nolina_rde_metal := TOP

# $(call spares_figure,LEVEL,FIGURE)
spares_figure = $(SPARES_$(spares_kind_$(1))_$(2))
spares_figures = $(and $(call spares_figure,$(1),GROUPS),$(call spares_figure,$(1),SHARE),$(call spares_figure,$(1),DISTANCE))
# $(call spares_run,LEVEL,DEF,REPORT)
spares_run = $(if $(call spares_figures,$(1)),$(PYTHON) scripts/spare_report.py --def $(2) --lef $(SPARES_LEF) \
  --level $(1) --groups $(call spares_figure,$(1),GROUPS) --share $(call spares_figure,$(1),SHARE) \
  --max-distance $(call spares_figure,$(1),DISTANCE) \
  $(if $(SPARES_USED_MAX_$(1)),--used-max $(SPARES_USED_MAX_$(1))) --out $(3),{ echo "SPARES $(1) FAIL: \
  SPARES_$(spares_kind_$(1))_GROUPS, SPARES_$(spares_kind_$(1))_SHARE and SPARES_$(spares_kind_$(1))_DISTANCE \
  must be set"; false; })

.PHONY: spares-check spares-check-bad $(addprefix spares-,$(SPARES_LEVELS))

# ONE LEVEL
# make spares-LEVEL, for example spares-nolina_rde_metal.
define spares_level
spares-$(1): $$(SPARES_DEF_$(1))
	@mkdir -p $$(SPARES)
	@$$(call spares_run,$(1),$$(SPARES_DEF_$(1)),$$(SPARES)/$(1).rpt)
endef
$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_level,$(level))))

# Every level is checked even when one fails. This target builds no DEF, so a level that has
# not been laid out fails on its missing file.
spares-check:
	@mkdir -p $(SPARES)
	@status=0; \
	  $(foreach level,$(SPARES_LEVELS),$(call spares_run,$(level),$(SPARES_DEF_$(level)),$(SPARES)/$(level).rpt) \
	    || status=1;) \
	  exit $$status

# Inside make signoff, the check waits for every level's routed DEF.
.PHONY: spares-check-layouts
spares-check-layouts: $(foreach level,$(SPARES_LEVELS),$(SPARES_DEF_$(level)))
	@$(MAKE) --no-print-directory -f Makefile spares-check

# BAD INPUT
# A copy of one level's DEF without group spare_g001: its cells leave COMPONENTS, whose count is
# lowered to match, and their pins leave NETS. The check must pass the DEF itself and fail the
# copy for one complete group too few, with no group left incomplete.
SPARES_BAD := $(SPARES)/bad
SPARES_BAD_LEVEL ?= rde_slice
spares_bad_def := $(SPARES_DEF_$(SPARES_BAD_LEVEL))
spares_bad_groups = $(call spares_figure,$(SPARES_BAD_LEVEL),GROUPS)

spares-check-bad: $(spares_bad_def)
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@$(call spares_run,$(SPARES_BAD_LEVEL),$(spares_bad_def),$(SPARES_BAD)/base.rpt) > $(SPARES_BAD)/base.log \
	  || { cat $(SPARES_BAD)/base.log; echo "the spare check fails $(spares_bad_def) itself"; exit 1; }
	@grep -E '^SPARES [^ ]+ (groups|PASS)' $(SPARES_BAD)/base.log
	@total=$$(sed -n -E 's/^COMPONENTS ([0-9]+) ;$$/\1/p' $(spares_bad_def)); \
	  removed=$$(sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(spares_bad_def) | grep -c -E '^ *- spare_g001_' || true); \
	  test "$$removed" -gt 0 || { echo "$(spares_bad_def) has no cell of spare_g001"; exit 1; }; \
	  sed -E -e "s/^COMPONENTS [0-9]+ ;$$/COMPONENTS $$((total - removed)) ;/" \
	    -e '/^COMPONENTS /,/^END COMPONENTS/{/^ *- spare_g001_/d}' \
	    -e '/^NETS /,/^END NETS/s/ \( spare_g001_[A-Za-z0-9]+ [A-Za-z0-9]+ \)//g' \
	    $(spares_bad_def) > $(SPARES_BAD)/no_group.def; \
	  echo "no_group.def: $$removed cells of spare_g001 removed"
	@if $(call spares_run,$(SPARES_BAD_LEVEL),$(SPARES_BAD)/no_group.def,$(SPARES_BAD)/no_group.rpt) \
	  > $(SPARES_BAD)/no_group.log; then \
	  cat $(SPARES_BAD)/no_group.log; echo "the spare check passed no_group.def"; exit 1; fi
	@groups=$(spares_bad_groups); \
	  grep -q "^SPARES $(SPARES_BAD_LEVEL) groups $$((groups - 1)) complete, 0 incomplete, $$groups required$$" \
	    $(SPARES_BAD)/no_group.log \
	  && grep -q "^SPARES $(SPARES_BAD_LEVEL) FAIL: .*groups $$((groups - 1)) complete, $$groups required" \
	    $(SPARES_BAD)/no_group.log \
	  && ! grep -q "^SPARES $(SPARES_BAD_LEVEL) FAIL: .*cannot" $(SPARES_BAD)/no_group.log \
	  || { cat $(SPARES_BAD)/no_group.log; echo "the spare check failed no_group.def, but not for the missing group"; \
	    exit 1; }
	@grep -E '^SPARES [^ ]+ (groups|FAIL)' $(SPARES_BAD)/no_group.log
	@echo "the spare check fails on no_group.def, as it must"
	@rm -f $(SPARES_BAD)/no_group.def

# CI
# Before routing, the slice's placed DEF already holds every group: the check passes it and fails
# its copy without spare_g001.
.PHONY: ci-spares
ci-spares: $(BUILD)/rde_slice/3_4_detail_place.odb
	$(MAKE) --no-print-directory -f Makefile spares-check-bad SPARES_DEF_rde_slice=$(<:.odb=.def)
CI_TARGETS += ci-spares
endif
