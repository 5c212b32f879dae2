# TOP LEVEL
# The slices are placed as abstracts. SLICE_VIEWS names the folder of the slice's LEF and
# Liberty, which the slice flow writes.
TOP := $(BUILD)/nolina_rde
TOP_SETUP := flow/nolina_rde/setup.tcl
TOP_SDC := constraints/nolina_rde_func.sdc constraints/nolina_rde_shift.sdc
SLICE_VIEWS ?= $(SLICE)/views
TOP_VIEWS := $(SLICE_VIEWS)/rde_slice.lef $(addprefix $(SLICE_VIEWS)/rde_slice_,SS.lib TT.lib FF.lib)
TOP_RTL ?= rtl/rde_pkg.sv $(filter-out rtl/rde_pkg.sv rtl/macro_models/% $(SLICE_RTL),$(call design_files,design.json))
TOP_NETLIST := $(TOP)/synth/synth.v
TOP_LEVEL := $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)
TOP_PLACED := $(TOP)/3_4_detail_place

.PHONY: design-json synth-top floorplan-top place-top clock-top route-top final-top gds-top image-top ci-top early-top \
  check-floorplan-top check-floorplan-bad

# DESIGN LIST
# design.json is generated from the sources; CI fails when it is out of step with them.
design-json:
	$(PYTHON) scripts/design_json.py --check

# SYNTHESIS
synth-top: $(TOP_NETLIST)

$(TOP)/synth.key: FORCE $(TOP_VIEWS)
	@$(call update_key,$(TOP_RTL) $(TOP_LEVEL) tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(TOP_NETLIST): $(TOP)/synth.key
	@mkdir -p $(TOP)/logs
	export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) SYNTH_FILES="$(TOP_RTL)" SYNTH_OUT=$(@D) THREADS=$(THREADS); \
	  $(SYNTHESIS) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(TOP)/logs/1_synth.log || true

# LAYOUT STAGES
# As the slice's, but a stage may come from the level's own folder.
# $(call top_stage,STAGE,SCRIPT,INPUT,MORE_FILES)
define top_stage
$(TOP)/$(1).key: FORCE $(TOP_VIEWS)
	@$$(call update_key,flow/lib/common.tcl $(2) $(4) $(TOP_LEVEL) $(TOP_HOOK),)

$(TOP)/$(1).odb: $(TOP)/$(1).key $(3)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_IN=$(3) FLOW_OUT=$$@ \
	  FLOW_REPORTS=$(TOP)/reports FLOW_NETLIST=$(3) FLOW_HOOK=$(TOP_HOOK); \
	  $$(LAYOUT) $$(LAYOUT_LOG) $(TOP)/logs/$(1).log $(2) > /dev/null \
	  || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call top_stage,2_1_floorplan,flow/lib/floorplan.tcl,$(TOP_NETLIST),flow/nolina_rde/floorplan.tcl flow/nolina_rde/pins.tcl))
$(eval $(call top_stage,2_2_scan_swap,flow/lib/scan_swap.tcl,$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_taps,flow/lib/taps.tcl,$(TOP)/2_2_scan_swap.odb))
$(eval $(call top_stage,2_4_pdn,flow/nolina_rde/pdn.tcl,$(TOP)/2_3_taps.odb))
$(eval $(call top_stage,2_5_clock,flow/nolina_rde/clock.tcl,$(TOP)/2_4_pdn.odb))
$(eval $(call top_stage,2_6_trial,flow/lib/spare_trial.tcl,$(TOP)/2_5_clock.odb))
$(eval $(call top_stage,2_7_spares,flow/lib/spares.tcl,$(TOP)/2_5_clock.odb))
$(TOP)/2_7_spares.odb: $(TOP)/2_6_trial.odb
$(TOP)/2_6_trial.odb $(TOP)/2_7_spares.odb: private export FLOW_TRIAL := $(TOP)/2_6_trial.txt
$(eval $(call top_stage,3_1_global_place,flow/lib/global_place.tcl,$(TOP)/2_7_spares.odb))
$(eval $(call top_stage,3_2_scan_stitch,flow/nolina_rde/scan_stitch.tcl,$(TOP)/3_1_global_place.odb))
$(eval $(call top_stage,3_3_repair,flow/lib/repair.tcl,$(TOP)/3_2_scan_stitch.odb))
$(eval $(call top_stage,3_4_detail_place,flow/lib/detail_place.tcl,$(TOP)/3_3_repair.odb))

$(eval $(call top_stage,4_1_clock_tree,flow/nolina_rde/clock_tree.tcl,$(TOP_PLACED).odb))
$(eval $(call top_stage,5_1_global_route,flow/lib/global_route.tcl,$(TOP)/4_1_clock_tree.odb))
$(eval $(call top_stage,5_2_antenna,flow/lib/antenna.tcl,$(TOP)/5_1_global_route.odb))
$(eval $(call top_stage,5_3_detail_route,flow/lib/detail_route.tcl,$(TOP)/5_2_antenna.odb))
$(eval $(call top_stage,5_4_fill,flow/lib/fill.tcl,$(TOP)/5_3_detail_route.odb))
$(eval $(call top_stage,5_5_eco,flow/lib/eco.tcl,$(TOP)/5_4_fill.odb))
$(eval $(call top_stage,6_final,flow/lib/final.tcl,$(TOP)/5_5_eco.odb))
$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

floorplan-top: $(TOP)/2_7_spares.odb

# RELEASED PINS
# flow/nolina_rde/pins.tcl is generated from a released layout and committed:
# make pins-top PINS_FROM=DEF PINS_RELEASE="release 1.2 (run release-r6)" writes it again.
.PHONY: pins-top
pins-top:
	@test -s "$(PINS_FROM)" && test -n "$(PINS_RELEASE)" || { echo "pins-top needs PINS_FROM=DEF and PINS_RELEASE=NAME"; exit 1; }
	$(PYTHON) scripts/pins_from_def.py --def $(PINS_FROM) --release "$(PINS_RELEASE)" --out flow/nolina_rde/pins.tcl
place-top: $(TOP_PLACED).odb
clock-top: $(TOP)/4_1_clock_tree.odb
route-top: $(TOP)/5_4_fill.odb
final-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
image-top: $(TOP)/reports/final.png

# GDS AND PICTURE
# The slice's routed GDS fills its abstract ahead of the cell libraries, which then fill only
# the cells that are still empty. The exponent tables have no layout and stay black boxes.
# The slice's LEF is named by its full path: the DEF reader looks for a relative one beside the
# DEF, and without the LEF's size it mirrored the east slices onto the west ones.
SLICE_GDS ?= $(SLICE)/6_final.gds
top_setting = $$(echo 'source $(TOP_SETUP); puts [concat $(1)]' | SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) tclsh)

$(TOP)/gds.key: FORCE $(SLICE_GDS)
	@$(call update_key,flow/lib/gds_merge.py flow/nolina_rde/rules.mk $(TOP_SETUP) $(SLICE_GDS),)

$(TOP)/6_final.gds: $(TOP)/gds.key $(TOP)/6_final.def
	$(KLAYOUT_PYTHON) flow/lib/gds_merge.py --def $(TOP)/6_final.def \
	  --tech $(call top_setting,$$klayout_tech) \
	  --lef $(call top_setting,$$tech_lef $$cell_lefs $$macro_lefs) \
	  --blocks $(SLICE_GDS) --gds $(call top_setting,$$cell_gds) --black-box $(call top_setting,$$table_master) \
	  --out $@ > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_gds.log

$(TOP)/reports/final.png: $(TOP)/6_final.gds flow/lib/layout_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/lib/layout_image.py --gds $< --out $@ --width 700 \
	  --layer 40/0 '#3060d0' --layer 50/0 '#d04040' --layer 60/0 '#30a050' --layer 70/0 '#b0b000'

# The placement with the cells coloured by unit; the slices are drawn as blocks.
image-placement-top: $(TOP)/images/placement.png
$(TOP)/images/placement.png: $(TOP)/6_final.def $(SLICE_VIEWS)/rde_slice.lef flow/lib/placement_image.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/lib/placement_image.py --def $< --out $@ --size 1200 \
	  --lef $(call top_setting,$$tech_lef $$cell_lefs $$macro_lefs) \
	  --unit 'slices and their repeaters' '#17becf' 'u_slice*' \
	  --unit 'ingress links' '#1f77b4' 'u_ingress*' \
	  --unit 'crossbar' '#ff7f0e' 'u_crossbar.*' \
	  --unit 'slot manager' '#2ca02c' 'u_slots.*' \
	  --unit 'exponent unit and tables' '#d62728' 'u_exp.* u_exp_table*' \
	  --unit 'register ring node' '#9467bd' 'u_ring_node.*' \
	  --unit 'registers' '#8c564b' 'u_regs.*' \
	  --unit 'clock and reset' '#e377c2' 'u_sync_* u_gate_* clock_* clkbuf*' \
	  --unit 'spare cells' '#000000' 'spare_*'

# The clock's insertion branch by branch at SS and FF (scripts/clock_branches.tcl).
.PHONY: clock-branches-top
clock-branches-top: $(TOP)/reports/clock_branches.txt
$(TOP)/reports/clock_branches.txt: $(TOP)/6_final.odb $(TOP)/6_final.spef scripts/clock_branches.tcl
	export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_IN=$< FLOW_REPORTS=$(TOP)/reports \
	  SPEF=$(TOP)/6_final.spef; \
	  $(LAYOUT) $(LAYOUT_LOG) $(TOP)/logs/clock_branches.log scripts/clock_branches.tcl > /dev/null \
	  || { tail -5 $(TOP)/logs/clock_branches.log; exit 1; }
	grep '^CLOCK' $(TOP)/logs/clock_branches.log > $@
	@cat $@

# CHECKS
# The constraints and supplies in both modes on the stitched design, then the floorplan and
# scan targets on the placed one.
ci-top: $(TOP)/3_2_scan_stitch.odb check-floorplan-top check-floorplan-bad design-json
	for mode in func shift; do \
	  export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_IN=$< FLOW_REPORTS=$(TOP)/reports FLOW_MODE=$$mode; \
	  $(LAYOUT) $(LAYOUT_LOG) $(TOP)/logs/checks_$$mode.log flow/lib/checks.tcl > /dev/null \
	  || { grep -E 'CHECK|Error|ERROR' $(TOP)/logs/checks_$$mode.log; exit 1; }; \
	  grep '^CHECK' $(TOP)/logs/checks_$$mode.log; \
	done

check-floorplan-top: $(TOP_PLACED).odb
	export CHECK_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) CHECK_DESIGN=$<; \
	  $(LAYOUT) $(LAYOUT_LOG) $(TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep '^FLOORPLAN' $(TOP)/logs/check_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(TOP)/logs/check_floorplan.log

# The bad floorplan has a slice in the wrong orientation and egress pins on the south edge. This
# target passes only when the check fails on it, and for those two reasons.
check-floorplan-bad:
	@mkdir -p $(TOP)/logs
	export CHECK_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) CHECK_DESIGN=tests/cases/nolina_rde_bad_floorplan.def; \
	  if $(LAYOUT) $(LAYOUT_LOG) $(TOP)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep -q 'FLOORPLAN MISS orientation: u_slice1 .* is R0, not MY' $(TOP)/logs/check_floorplan_bad.log
	grep -q 'FLOORPLAN MISS pins: .*egr2_valid is on the south edge, not north' $(TOP)/logs/check_floorplan_bad.log
	@echo "the floorplan check fails on the bad floorplan, as it must"

early-top: $(TOP_PLACED).odb
	signoff run signoff/nolina_rde.toml -j $(THREADS) --early $(TOP_PLACED).def --out $(BUILD)/signoff/nolina_rde.early

signoff-top: $(TOP)/6_final.gds $(TOP)/6_final.def $(TOP_NETLIST) $(TOP_VIEWS) $(SLICE_GDS)
	$(call signoff_run,signoff/nolina_rde.toml,2)

CI_TARGETS += ci-top early-top
SIGNOFF_TARGETS += signoff-top
