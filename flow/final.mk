# PATCHED SOURCES
# The final revision is the base's sources with the patches of eco/ applied, and then the metal
# revision's, in a copy under build. The copy is made beside the old one and takes its place once every patch has applied.
FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_PATCHES := $(sort $(wildcard eco/*.patch)) $(METAL_PATCHES)
final_source_files := $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: final-src design-json-final check-design-json-final final-slice gds-slice-final views-final \
  check-floorplan-slice-final top-final gds-top-final signoff-slice-final signoff-top-final

final-src: $(FINAL_SRC)/applied

$(FINAL)/src.key: FORCE
	@$(call update_key,$(final_source_files) $(FINAL_PATCHES),$(final_source_files) $(FINAL_PATCHES))

$(FINAL_SRC)/applied: $(FINAL)/src.key
	rm -rf $(FINAL_SRC).new
	mkdir -p $(FINAL_SRC).new
	cp -R rtl model tb tests $(FINAL_SRC).new/
	for patch in $(FINAL_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_SRC).new < $$patch \
	    || { echo "$$patch does not apply to the checkout"; exit 1; }; \
	done
	echo $(FINAL_PATCHES) > $(FINAL_SRC).new/applied
	rm -rf $(FINAL_SRC)
	mv $(FINAL_SRC).new $(FINAL_SRC)

# DESIGN DESCRIPTIONS
# Generated from the patched copy and committed, as the base's are.
design-json-final: $(FINAL_SRC)/applied
	$(PYTHON) scripts/design_json.py --revision final
	$(PYTHON) designs/rde_slice.py --revision final

check-design-json-final: $(FINAL_SRC)/applied
	$(PYTHON) scripts/design_json.py --revision final --check
	$(PYTHON) designs/rde_slice.py --revision final --check

# FINAL SLICE
# Synthesised from the patched copy, with the base slice's settings and constraints. The
# descriptions must list the copy's files before synthesis reads them.
FINAL_SLICE := $(BUILD)/rde_slice_final
FINAL_SLICE_RTL = $(call design_files,designs/rde_slice_final.json)
FINAL_SLICE_NETLIST := $(FINAL_SLICE)/synth/synth.v

$(FINAL_SLICE)/synth.key: FORCE check-design-json-final
	@$(call update_key,$(FINAL_SLICE_RTL) $(SLICE_SETUP) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(FINAL_SLICE_RTL))

$(FINAL_SLICE_NETLIST): $(FINAL_SLICE)/synth.key
	@mkdir -p $(FINAL_SLICE)/logs
	export FLOW_SETUP=$(SLICE_SETUP) SYNTH_FILES="$(FINAL_SLICE_RTL)" SYNTH_OUT=$(@D) THREADS=$(THREADS); \
	  $(SYNTHESIS) > $(FINAL_SLICE)/logs/1_synth.log 2>&1 || { tail -20 $(FINAL_SLICE)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(FINAL_SLICE)/logs/1_synth.log || true

# BASE FLOORPLAN
# Die, rows, tracks, macro places and pins of the base slice, as a DEF that the final floorplan
# starts from.
FINAL_SLICE_FLOORPLAN := $(FINAL_SLICE)/base_floorplan.def

$(FINAL_SLICE)/base_floorplan.key: FORCE
	@$(call update_key,flow/lib/floorplan_def.tcl,)

$(FINAL_SLICE_FLOORPLAN): $(FINAL_SLICE)/base_floorplan.key $(SLICE)/2_1_floorplan.odb
	@mkdir -p $(FINAL_SLICE)/logs
	export FLOW_IN=$(SLICE)/2_1_floorplan.odb FLOW_OUT=$@; \
	  $(LAYOUT) $(LAYOUT_LOG) $(FINAL_SLICE)/logs/base_floorplan.log flow/lib/floorplan_def.tcl > /dev/null \
	  || { tail -20 $(FINAL_SLICE)/logs/base_floorplan.log; exit 1; }
	@test -s $@

# LAYOUT STAGES
# The base's stages from the floorplan on, in the final slice's folder.
$(eval $(call layout_stage,$(FINAL_SLICE),2_1_floorplan,floorplan_from_def,$(FINAL_SLICE_NETLIST),$(SLICE_LEVEL)))
$(FINAL_SLICE)/2_1_floorplan.odb: $(FINAL_SLICE_FLOORPLAN)
$(FINAL_SLICE)/2_1_floorplan.odb: private export FLOW_FLOORPLAN := $(FINAL_SLICE_FLOORPLAN)
$(eval $(call layout_stage,$(FINAL_SLICE),2_2_scan_swap,scan_swap,$(FINAL_SLICE)/2_1_floorplan.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),2_3_taps,taps,$(FINAL_SLICE)/2_2_scan_swap.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),2_4_pdn,pdn,$(FINAL_SLICE)/2_3_taps.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),2_5_trial,spare_trial,$(FINAL_SLICE)/2_4_pdn.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),2_6_spares,spares,$(FINAL_SLICE)/2_4_pdn.odb,$(SLICE_LEVEL)))
$(FINAL_SLICE)/2_6_spares.odb: $(FINAL_SLICE)/2_5_trial.odb
$(FINAL_SLICE)/2_5_trial.odb $(FINAL_SLICE)/2_6_spares.odb: private export FLOW_TRIAL := $(FINAL_SLICE)/2_5_trial.txt
$(eval $(call layout_stage,$(FINAL_SLICE),3_1_global_place,global_place,$(FINAL_SLICE)/2_6_spares.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),3_2_scan_stitch,scan_stitch,$(FINAL_SLICE)/3_1_global_place.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),3_3_repair,repair,$(FINAL_SLICE)/3_2_scan_stitch.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),3_4_detail_place,detail_place,$(FINAL_SLICE)/3_3_repair.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),4_1_clock_tree,clock_tree,$(FINAL_SLICE)/3_4_detail_place.odb,$(SLICE_LEVEL) flow/rde_slice/clock.tcl))
$(eval $(call layout_stage,$(FINAL_SLICE),5_1_global_route,global_route,$(FINAL_SLICE)/4_1_clock_tree.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),5_2_antenna,antenna,$(FINAL_SLICE)/5_1_global_route.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),5_3_detail_route,detail_route,$(FINAL_SLICE)/5_2_antenna.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),5_4_fill,fill,$(FINAL_SLICE)/5_3_detail_route.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),5_5_eco,eco,$(FINAL_SLICE)/5_4_fill.odb,$(SLICE_LEVEL)))
$(eval $(call layout_stage,$(FINAL_SLICE),6_final,final,$(FINAL_SLICE)/5_5_eco.odb,$(SLICE_LEVEL)))
$(FINAL_SLICE)/6_final.def $(FINAL_SLICE)/6_final.v $(FINAL_SLICE)/6_final.spef: $(FINAL_SLICE)/6_final.odb

# GDS AND VIEWS
$(eval $(call slice_gds,$(FINAL_SLICE)))
$(eval $(call slice_views,$(FINAL_SLICE)))
FINAL_SLICE_VIEWS := $(FINAL_SLICE)/views
FINAL_SLICE_GDS := $(FINAL_SLICE)/6_final.gds

gds-slice-final: $(FINAL_SLICE_GDS)
views-final: $(addprefix $(FINAL_SLICE_VIEWS)/rde_slice,.lef _SS.lib _TT.lib _FF.lib)
final-slice: gds-slice-final views-final

# Utilization after clock tree and repair, against the final revision's budget.
check-floorplan-slice-final: $(FINAL_SLICE)/4_1_clock_tree.odb
	export CHECK_SETUP=flow/rde_slice/setup_final.tcl CHECK_DESIGN=$<; \
	  $(LAYOUT) $(LAYOUT_LOG) $(FINAL_SLICE)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep '^FLOORPLAN' $(FINAL_SLICE)/logs/check_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(FINAL_SLICE)/logs/check_floorplan.log

# FINAL TOP
# The top's RTL is the metal revision's, so the final top is the metal top's routed database
# timed with the final slice's views. The ECO stages repair only what then fails: the first the slew and
# capacitance of nets that a slice drives (its ports may have weaker drivers than the base's),
# the second timing. The final stage writes the outputs.
FINAL_TOP := $(BUILD)/nolina_rde_final
FINAL_TOP_START := $(METAL_TOP)/6_final.odb
FINAL_TOP_VIEWS := $(FINAL_SLICE_VIEWS)/rde_slice.lef $(addprefix $(FINAL_SLICE_VIEWS)/rde_slice_,SS.lib TT.lib FF.lib)

# The base database holds the base slice's abstract, which the ECO keeps, so the final slice's
# LEF must equal it.
$(FINAL_TOP)/slice_lef.same: $(SLICE_VIEWS)/rde_slice.lef $(FINAL_SLICE_VIEWS)/rde_slice.lef
	@mkdir -p $(@D)
	@cmp -s $^ || { diff $^ | head -20 || true; echo "the final slice's LEF differs from the base's"; exit 1; }
	@echo "the final slice's LEF equals the base's" > $@

# top_stage reads these when it is called, so they name the final folders around its calls and
# the base's again after them.
base_top := $(TOP)
base_slice_views := $(SLICE_VIEWS)
base_top_views := $(TOP_VIEWS)
base_top_level := $(TOP_LEVEL)
TOP := $(FINAL_TOP)
override SLICE_VIEWS := $(FINAL_SLICE_VIEWS)
TOP_VIEWS := $(FINAL_TOP_VIEWS)
TOP_LEVEL := $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)
$(eval $(call top_stage,5_4_design,flow/lib/eco_design.tcl,$(FINAL_TOP_START)))
$(eval $(call top_stage,5_5_eco,flow/lib/eco.tcl,$(FINAL_TOP)/5_4_design.odb))
$(eval $(call top_stage,6_final,flow/lib/final.tcl,$(FINAL_TOP)/5_5_eco.odb))
TOP := $(base_top)
override SLICE_VIEWS := $(base_slice_views)
TOP_VIEWS := $(base_top_views)
TOP_LEVEL := $(base_top_level)

$(FINAL_TOP)/5_4_design.odb: $(FINAL_TOP)/slice_lef.same
$(FINAL_TOP)/6_final.def $(FINAL_TOP)/6_final.v $(FINAL_TOP)/6_final.spef: $(FINAL_TOP)/6_final.odb

# The top's GDS rule with the final slice's views and GDS. The key hashes the slice's GDS, so
# that comes first.
$(FINAL_TOP)/gds.key: FORCE $(FINAL_SLICE_GDS)
	@$(call update_key,flow/lib/gds_merge.py flow/final.mk $(TOP_SETUP) $(FINAL_SLICE_GDS),)

$(FINAL_TOP)/6_final.gds: private override SLICE_VIEWS := $(FINAL_SLICE_VIEWS)
$(FINAL_TOP)/6_final.gds: $(FINAL_TOP)/gds.key $(FINAL_TOP)/6_final.def
	$(KLAYOUT_PYTHON) flow/lib/gds_merge.py --def $(FINAL_TOP)/6_final.def \
	  --tech $(call top_setting,$$klayout_tech) \
	  --lef $(call top_setting,$$tech_lef $$cell_lefs $$macro_lefs) \
	  --blocks $(FINAL_SLICE_GDS) --gds $(call top_setting,$$cell_gds) --black-box $(call top_setting,$$table_master) \
	  --out $@ > $(FINAL_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(FINAL_TOP)/logs/6_gds.log; exit 1; }
	@tail -1 $(FINAL_TOP)/logs/6_gds.log

top-final: $(FINAL_TOP)/6_final.odb
gds-top-final: $(FINAL_TOP)/6_final.gds

# SIGN-OFF
# Each final level is judged with its base's locked limits. The slice is judged against the base
# slice's database, the top against the metal top's, whose netlist it shares.
signoff-slice-final: $(FINAL_SLICE_GDS) $(FINAL_SLICE)/6_final.def $(FINAL_SLICE_NETLIST) $(SLICE)/6_final.def \
  check-design-json-final
	$(call signoff_run,signoff/rde_slice_final.toml)

signoff-top-final: $(FINAL_TOP)/6_final.gds $(FINAL_TOP)/6_final.def $(METAL_TOP_NETLIST) $(FINAL_TOP_VIEWS) \
  $(FINAL_SLICE_GDS) $(METAL_TOP)/6_final.def check-design-json-final
	$(call signoff_run,signoff/nolina_rde_final.toml,2)

FINAL_SIGNOFF_TARGETS := signoff-slice-final signoff-top-final

# OWN CHECKS
# The base's own checks on the final revision's sign-off outputs. The top's scan chains are the
# base's, since its ECO adds only buffers on data paths.
.PHONY: own-checks-final
own-checks-final:
	$(MAKE) --no-print-directory -k own-checks OWN=$(BUILD)/own_checks_final \
	  OWN_SLICE_SIGNOFF=$(BUILD)/signoff/rde_slice_final OWN_TOP_SIGNOFF=$(BUILD)/signoff/nolina_rde_final \
	  OWN_SLICE_SCAN_REPORT=$(FINAL_SLICE)/reports/scan_chains.rpt SLICE_VIEWS=$(FINAL_SLICE_VIEWS)

