# HAND-OFF VIEWS
# A copy is rewritten only when its content differs, since dates in build/ say nothing about it.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
SLICE_FINAL ?= $(BUILD)/rde_slice_final
TOP_FINAL ?= $(BUILD)/nolina_rde_final

handoff_copy = @mkdir -p $(@D); from=$(filter-out FORCE,$^); cmp -s $$from $@ || cp $$from $@

# CONSTRAINTS
# The project's SDC takes its port budgets from the sign-off command's procedure. The hand-off
# SDC of each mode is written instead from the level's routed database and parasitics, with the
# clock tree built, so that it reads in any timer. The writer also records the flow's worst
# slacks under the project's SDC, which the check compares with a fresh session's.
HANDOFF_MODES := func shift

# $(call handoff_sdc_write,SETUP,LEVEL_DIR,SLICE_VIEWS), for the mode in $*
define handoff_sdc_write
	@mkdir -p $(@D) $(2)/logs $(2)/reports
	export FLOW_SETUP=$(1) SLICE_VIEWS=$(3) FLOW_IN=$(2)/6_final.odb FLOW_SPEF=$(2)/6_final.spef \
	  FLOW_REPORTS=$(2)/reports FLOW_MODE=$* FLOW_OUT=$@; \
	  $(LAYOUT) $(LAYOUT_LOG) $(2)/logs/handoff_sdc_$*.log flow/lib/handoff_sdc.tcl > /dev/null \
	  || { tail -20 $(2)/logs/handoff_sdc_$*.log; exit 1; }
	@test -s $@ && test -s $(2)/reports/handoff_sdc_$*.rpt
endef

# The check reads the level's netlist, Liberty at each corner, parasitics and the hand-off SDC
# in a session that loads nothing of the sign-off command. The old log goes first, so that a
# timer that does not start leaves no figures behind.
# $(call handoff_sdc_check,DESIGN,SETUP,LEVEL_DIR,SLICE_VIEWS,MODE,SDC[,LOG])
handoff_sdc_check = log=$(or $(7),$(3)/logs/handoff_sdc_check_$(5).log); mkdir -p $$(dirname $$log); rm -f $$log; \
  export FLOW_SETUP=$(2) SLICE_VIEWS=$(4) FLOW_REPORTS=$(3)/reports FLOW_NETLIST=$(3)/6_final.v \
    FLOW_SPEF=$(3)/6_final.spef FLOW_SDC=$(6); \
  $(LAYOUT) $(LAYOUT_LOG) $$log scripts/handoff_sdc/check.tcl > /dev/null || echo "TIMER STATUS $$?" >> $$log; \
  $(PYTHON) scripts/handoff_sdc/compare.py --name $(1)_$(5) --mode $(5) --sdc $(6) \
    --flow $(3)/reports/handoff_sdc_$(5).rpt --log $$log

# $(call handoff,REVISION,SLICE_DIR,TOP_DIR[,top]): with top, the revision hands off its top alone
# and times it with the slice of SLICE_DIR, whose own views another revision hands off.
define handoff
ifneq ($(4),top)
handoff_$(1)_slice := $(addprefix $(HANDOFF)/$(1)/,rde_slice.gds rde_slice.lef rde_slice.v \
  $(HANDOFF_CORNERS:%=rde_slice_%.lib) $(HANDOFF_CORNERS:%=rde_slice_%.spef) rde_slice_func.sdc rde_slice_shift.sdc)
endif
handoff_$(1)_top := $(addprefix $(HANDOFF)/$(1)/,nolina_rde.gds nolina_rde.lef nolina_rde.v \
  $(HANDOFF_CORNERS:%=nolina_rde_%.lib) $(HANDOFF_CORNERS:%=nolina_rde_%.spef) nolina_rde_func.sdc nolina_rde_shift.sdc)

# slice
ifneq ($(4),top)
$(HANDOFF)/$(1)/rde_slice.gds: $(2)/6_final.gds
$(HANDOFF)/$(1)/rde_slice.lef: $(2)/views/rde_slice.lef
$(HANDOFF)/$(1)/rde_slice.v: $(2)/6_final.v
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/rde_slice_%.lib): $(HANDOFF)/$(1)/rde_slice_%.lib: $(2)/views/rde_slice_%.lib
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/rde_slice_%.spef): $(HANDOFF)/$(1)/rde_slice_%.spef: $(2)/views/rde_slice_%.spef
$(HANDOFF_CORNERS:%=$(2)/views/rde_slice_%.spef): $(2)/views/rde_slice_%.spef: $(2)/views/rde_slice_%.lib
endif

# top
$(HANDOFF)/$(1)/nolina_rde.gds: $(3)/6_final.gds
$(HANDOFF)/$(1)/nolina_rde.lef: $(3)/views/nolina_rde.lef
$(HANDOFF)/$(1)/nolina_rde.v: $(3)/6_final.v
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/nolina_rde_%.lib): $(HANDOFF)/$(1)/nolina_rde_%.lib: $(3)/views/nolina_rde_%.lib
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/nolina_rde_%.spef): $(HANDOFF)/$(1)/nolina_rde_%.spef: $(3)/views/nolina_rde_%.spef
$(HANDOFF_CORNERS:%=$(3)/views/nolina_rde_%.spef): $(3)/views/nolina_rde_%.spef: $(3)/views/nolina_rde_%.lib
$(3)/views/nolina_rde.lef: $(3)/views/nolina_rde_SS.lib

$$(filter-out %.sdc,$$(handoff_$(1)_slice) $$(handoff_$(1)_top)): FORCE
	$$(handoff_copy)

# constraints
ifneq ($(4),top)
$(2)/handoff_sdc.key: FORCE
	@$$(call update_key,flow/lib/common.tcl flow/lib/handoff_sdc.tcl $$(SLICE_LEVEL),)

$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/rde_slice_%.sdc): $(HANDOFF)/$(1)/rde_slice_%.sdc: \
  $(2)/handoff_sdc.key $(2)/6_final.odb $(2)/6_final.spef
	$$(call handoff_sdc_write,$$(SLICE_SETUP),$(2),)
$(HANDOFF_MODES:%=$(2)/reports/handoff_sdc_%.rpt): $(2)/reports/handoff_sdc_%.rpt: $(HANDOFF)/$(1)/rde_slice_%.sdc
endif

# The top is timed with the slice's models of the same revision, so the key hashes them.
$(3)/handoff_sdc.key: FORCE $(2)/views/rde_slice_SS.lib $(2)/views/rde_slice_FF.lib
	@$$(call update_key,flow/lib/common.tcl flow/lib/handoff_sdc.tcl $(TOP_SETUP) $(TOP_SDC) $$(filter %.lib,$$^),)

$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/nolina_rde_%.sdc): $(HANDOFF)/$(1)/nolina_rde_%.sdc: \
  $(3)/handoff_sdc.key $(3)/6_final.odb $(3)/6_final.spef
	$$(call handoff_sdc_write,$(TOP_SETUP),$(3),$(2)/views)
$(HANDOFF_MODES:%=$(3)/reports/handoff_sdc_%.rpt): $(3)/reports/handoff_sdc_%.rpt: $(HANDOFF)/$(1)/nolina_rde_%.sdc

# Every mode of every level is checked, also after one fails.
.PHONY: handoff-sdc-check-$(1)
handoff-sdc-check-$(1): $$(filter %.sdc,$$(handoff_$(1)_slice) $$(handoff_$(1)_top)) \
  $(if $(4),,$(HANDOFF_MODES:%=$(2)/reports/handoff_sdc_%.rpt) $(2)/6_final.v $(2)/6_final.spef) \
  $(HANDOFF_MODES:%=$(3)/reports/handoff_sdc_%.rpt) $(3)/6_final.v $(3)/6_final.spef
	@status=0; for mode in $(HANDOFF_MODES); do \
	  $(if $(4),,( $$(call handoff_sdc_check,rde_slice,$$(SLICE_SETUP),$(2),,$$$$mode,$(HANDOFF)/$(1)/rde_slice_$$$$mode.sdc) ) \
	    || status=1;) \
	  ( $$(call handoff_sdc_check,nolina_rde,$(TOP_SETUP),$(3),$(2)/views,$$$$mode,$(HANDOFF)/$(1)/nolina_rde_$$$$mode.sdc) ) \
	    || status=1; \
	done; exit $$$$status

# The engine's views are written from its routed database as the slice's are, one corner a
# session, with the slice's timing model of that corner: its parasitics stop at the slices'
# pins, its timing model covers the paths from its ports to its first registers and from its
# last ones, and its abstract is written at SS. The key hashes the slice's models, so they come
# first.
$(3)/engine_views.key: FORCE $(2)/views/rde_slice_SS.lib $(2)/views/rde_slice_TT.lib $(2)/views/rde_slice_FF.lib
	@$$(call update_key,flow/lib/common.tcl flow/lib/views_routed.tcl $(TOP_SETUP) $(TOP_SDC) $$(filter %.lib,$$^),)

$(3)/views/nolina_rde_%.lib: $(3)/engine_views.key $(3)/6_final.odb
	@mkdir -p $$(@D) $(3)/logs $(3)/reports
	export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(2)/views FLOW_IN=$(3)/6_final.odb \
	  FLOW_REPORTS=$(3)/reports FLOW_VIEWS=$$(@D) FLOW_CORNER=$$(corner_$$*); \
	  $$(LAYOUT) $$(LAYOUT_LOG) $(3)/logs/views_$$*.log flow/lib/views_routed.tcl > /dev/null \
	  || { tail -20 $(3)/logs/views_$$*.log; exit 1; }
	@test -s $$@ && test -s $(3)/views/nolina_rde_$$*.spef

.PHONY: handoff-$(1) handoff-$(1)-slice handoff-$(1)-top
handoff-$(1)-slice: $$(handoff_$(1)_slice)
handoff-$(1)-top: $$(handoff_$(1)_top)
handoff-$(1): $(if $(4),,handoff-$(1)-slice) handoff-$(1)-top
endef

$(eval $(call handoff,base,$(SLICE),$(TOP)))
$(eval $(call handoff,final,$(SLICE_FINAL),$(TOP_FINAL)))
$(eval $(call handoff,metal,$(SLICE),$(BUILD)/nolina_rde_metal,top))

# BAD HAND-OFF SDC
# Copies of the base slice's functional SDC with one hand edit each: a budget, a port that
# matches nothing, the sign-off procedure sourced again, and units that are not the numbers'.
# The target passes only when the check fails on each copy, and for its reason.
HANDOFF_SDC_BAD := $(BUILD)/handoff_sdc_bad
# $(call handoff_sdc_expect_failure,CASE,REASON)
define handoff_sdc_expect_failure
	@if ( $(call handoff_sdc_check,rde_slice,$(SLICE_SETUP),$(SLICE),,func,$(HANDOFF_SDC_BAD)/$(1).sdc,$(HANDOFF_SDC_BAD)/$(1).timer.log) ) \
	  > $(HANDOFF_SDC_BAD)/$(1).log; then cat $(HANDOFF_SDC_BAD)/$(1).log; echo "the check passed $(1).sdc"; exit 1; fi
	@grep -E -q '$(2)' $(HANDOFF_SDC_BAD)/$(1).log && grep -q '^CHECK handoff_sdc_rde_slice_func FAIL' $(HANDOFF_SDC_BAD)/$(1).log \
	  || { cat $(HANDOFF_SDC_BAD)/$(1).log; echo "the check failed $(1).sdc, but not for its reason"; exit 1; }
	@grep -E '$(2)|^CHECK' $(HANDOFF_SDC_BAD)/$(1).log
	@echo "the check fails on $(1).sdc, as it must"
endef

.PHONY: handoff-sdc-check-bad
handoff-sdc-check-bad: $(HANDOFF)/base/rde_slice_func.sdc $(SLICE)/reports/handoff_sdc_func.rpt $(SLICE)/6_final.v \
  $(SLICE)/6_final.spef
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	$(PYTHON) scripts/handoff_sdc/bad_inputs.py --sdc $< --out $(HANDOFF_SDC_BAD)
	$(call handoff_sdc_expect_failure,budget,^setup at slow: flow)
	$(call handoff_sdc_expect_failure,unmatched,while reading the SDC: )
	$(call handoff_sdc_expect_failure,procedure,command source is not plain SDC)
	$(call handoff_sdc_expect_failure,units,while reading the SDC: )
