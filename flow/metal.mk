# METAL REVISION
# The base top with refused CONTRIB writes, made in metal and vias on its routed database from
# the spares. Its sources are the base's with the patches of eco/metal applied, in a copy under
# build, made beside the old one as the final revision's is.
METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_TOP := $(BUILD)/nolina_rde_metal
metal_source_files := $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: metal-src design-json-metal check-design-json-metal synth-top-metal top-metal gds-top-metal \
  signoff-top-metal own-checks-metal

metal-src: $(METAL_SRC)/applied

$(METAL)/src.key: FORCE
	@$(call update_key,$(metal_source_files) $(METAL_PATCHES),$(metal_source_files) $(METAL_PATCHES))

$(METAL_SRC)/applied: $(METAL)/src.key
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new
	cp -R rtl model tb tests $(METAL_SRC).new/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC).new < $$patch \
	    || { echo "$$patch does not apply to the checkout"; exit 1; }; \
	done
	echo $(METAL_PATCHES) > $(METAL_SRC).new/applied
	rm -rf $(METAL_SRC)
	mv $(METAL_SRC).new $(METAL_SRC)

# DESIGN DESCRIPTION
design-json-metal: $(METAL_SRC)/applied
	$(PYTHON) scripts/design_json.py --revision metal

check-design-json-metal: $(METAL_SRC)/applied
	$(PYTHON) scripts/design_json.py --revision metal --check

# SYNTHESIS
# The patched RTL, synthesized as the base top is, serves the equivalence check of the metal
# layout. The layout itself is not made from it.
METAL_TOP_RTL = $(METAL_SRC)/rtl/rde_pkg.sv $(filter-out $(METAL_SRC)/rtl/rde_pkg.sv $(METAL_SRC)/rtl/macro_models/% \
  $(addprefix $(METAL_SRC)/,$(SLICE_RTL)),$(call design_files,designs/nolina_rde_metal.json))
METAL_TOP_NETLIST := $(METAL_TOP)/synth/synth.v

synth-top-metal: $(METAL_TOP_NETLIST)

$(METAL_TOP)/synth.key: FORCE $(TOP_VIEWS) check-design-json-metal
	@$(call update_key,$(METAL_TOP_RTL) $(TOP_LEVEL) tools/synth.tcl tools/tools.mk,$(METAL_TOP_RTL))

$(METAL_TOP_NETLIST): $(METAL_TOP)/synth.key
	@mkdir -p $(METAL_TOP)/logs
	export FLOW_SETUP=$(TOP_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) SYNTH_FILES="$(METAL_TOP_RTL)" SYNTH_OUT=$(@D) \
	  THREADS=$(THREADS); \
	  $(SYNTHESIS) > $(METAL_TOP)/logs/1_synth.log 2>&1 || { tail -20 $(METAL_TOP)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|SEQ-011' $(METAL_TOP)/logs/1_synth.log || true

# METAL ECO
# top_stage reads TOP when it is called, so it names the metal folder around its calls.
metal_base_top := $(TOP)
TOP := $(METAL_TOP)
$(eval $(call top_stage,5_6_metal_eco,flow/nolina_rde/metal_eco.tcl,$(metal_base_top)/6_final.odb))
$(eval $(call top_stage,6_final,flow/lib/final.tcl,$(METAL_TOP)/5_6_metal_eco.odb))
TOP := $(metal_base_top)
$(METAL_TOP)/6_final.def $(METAL_TOP)/6_final.v $(METAL_TOP)/6_final.spef: $(METAL_TOP)/6_final.odb

# GDS
$(METAL_TOP)/gds.key: FORCE $(SLICE_GDS)
	@$(call update_key,flow/lib/gds_merge.py flow/metal.mk $(TOP_SETUP) $(SLICE_GDS),)

$(METAL_TOP)/6_final.gds: $(METAL_TOP)/gds.key $(METAL_TOP)/6_final.def
	$(KLAYOUT_PYTHON) flow/lib/gds_merge.py --def $(METAL_TOP)/6_final.def \
	  --tech $(call top_setting,$$klayout_tech) \
	  --lef $(call top_setting,$$tech_lef $$cell_lefs $$macro_lefs) \
	  --blocks $(SLICE_GDS) --gds $(call top_setting,$$cell_gds) --black-box $(call top_setting,$$table_master) \
	  --out $@ > $(METAL_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(METAL_TOP)/logs/6_gds.log; exit 1; }
	@tail -1 $(METAL_TOP)/logs/6_gds.log

top-metal: $(METAL_TOP)/6_final.odb
gds-top-metal: $(METAL_TOP)/6_final.gds

# SIGN-OFF
# Judged with the top's locked limits, against the patched RTL and the base top's routed layout.
signoff-top-metal: $(METAL_TOP)/6_final.gds $(METAL_TOP)/6_final.def $(METAL_TOP_NETLIST) $(TOP_VIEWS) $(SLICE_GDS) \
  $(TOP)/6_final.def check-design-json-metal
	$(call signoff_run,signoff/nolina_rde_metal.toml,2)

METAL_SIGNOFF_TARGETS := signoff-top-metal

# OWN CHECKS
# The base's own checks on the metal revision's sign-off outputs, with the base slice. Its scan
# chains are the base top's, since the change rewires only spares and decode pins.
own-checks-metal:
	$(MAKE) --no-print-directory -k own-checks OWN=$(BUILD)/own_checks_metal \
	  OWN_TOP_SIGNOFF=$(BUILD)/signoff/nolina_rde_metal

# CI
# The metal patches apply to the checkout alone and after the final revision's, and the metal
# revision's bench passes on its RTL.
.PHONY: ci-metal
ci-metal: check-design-json-metal check-design-json-final
	signoff run signoff/nolina_rde_metal.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/ci/metal

CI_TARGETS += ci-metal
