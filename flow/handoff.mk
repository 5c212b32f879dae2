# HAND-OFF VIEWS
# A copy is rewritten only when its content differs, since dates in build/ say nothing about it.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
SLICE_FINAL ?= $(BUILD)/rde_slice_final
TOP_FINAL ?= $(BUILD)/nolina_rde_final

handoff_copy = @mkdir -p $(@D); from=$(filter-out FORCE,$^); cmp -s $$from $@ || cp $$from $@

# $(call handoff,REVISION,SLICE_DIR,TOP_DIR)
define handoff
handoff_$(1)_slice := $(addprefix $(HANDOFF)/$(1)/,rde_slice.gds rde_slice.lef rde_slice.v \
  $(HANDOFF_CORNERS:%=rde_slice_%.lib) $(HANDOFF_CORNERS:%=rde_slice_%.spef) rde_slice_func.sdc rde_slice_shift.sdc)
handoff_$(1)_top := $(addprefix $(HANDOFF)/$(1)/,nolina_rde.gds nolina_rde.lef nolina_rde.v \
  $(HANDOFF_CORNERS:%=nolina_rde_%.lib) $(HANDOFF_CORNERS:%=nolina_rde_%.spef) nolina_rde_func.sdc nolina_rde_shift.sdc)

# slice
$(HANDOFF)/$(1)/rde_slice.gds: $(2)/6_final.gds
$(HANDOFF)/$(1)/rde_slice.lef: $(2)/views/rde_slice.lef
$(HANDOFF)/$(1)/rde_slice.v: $(2)/6_final.v
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/rde_slice_%.lib): $(HANDOFF)/$(1)/rde_slice_%.lib: $(2)/views/rde_slice_%.lib
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/rde_slice_%.spef): $(HANDOFF)/$(1)/rde_slice_%.spef: $(2)/views/rde_slice_%.spef
$(HANDOFF_CORNERS:%=$(2)/views/rde_slice_%.spef): $(2)/views/rde_slice_%.spef: $(2)/views/rde_slice_%.lib

# top
$(HANDOFF)/$(1)/nolina_rde.gds: $(3)/6_final.gds
$(HANDOFF)/$(1)/nolina_rde.lef: $(3)/views/nolina_rde.lef
$(HANDOFF)/$(1)/nolina_rde.v: $(3)/6_final.v
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/nolina_rde_%.lib): $(HANDOFF)/$(1)/nolina_rde_%.lib: $(3)/views/nolina_rde_%.lib
$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/nolina_rde_%.spef): $(HANDOFF)/$(1)/nolina_rde_%.spef: $(3)/views/nolina_rde_%.spef
$(HANDOFF_CORNERS:%=$(3)/views/nolina_rde_%.spef): $(3)/views/nolina_rde_%.spef: $(3)/views/nolina_rde_%.lib
$(3)/views/nolina_rde.lef: $(3)/views/nolina_rde_SS.lib

# constraints
$$(filter %.sdc,$$(handoff_$(1)_slice) $$(handoff_$(1)_top)): $(HANDOFF)/$(1)/%.sdc: constraints/%.sdc

$$(handoff_$(1)_slice) $$(handoff_$(1)_top): FORCE
	$$(handoff_copy)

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
handoff-$(1): handoff-$(1)-slice handoff-$(1)-top
endef

$(eval $(call handoff,base,$(SLICE),$(TOP)))
$(eval $(call handoff,final,$(SLICE_FINAL),$(TOP_FINAL)))
