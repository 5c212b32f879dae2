# OWN CHECKS
# The project's own sign-off checks, for what the sign-off command does not measure. Each prints
# "CHECK name PASS|FAIL figure limit" and fails its target on a miss and on anything it cannot read.
ifndef own_checks_loaded
own_checks_loaded := 1
# The bad inputs run as targets of a second make, which reads this file again beside the Makefile.
own_make := $(MAKE) --no-print-directory -f Makefile -f $(lastword $(MAKEFILE_LIST))
OWN := $(BUILD)/own_checks
OWN_LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS) -log
OWN_SIM = poppy sim -nospecify --threads $(THREADS)
OWN_SIM_TOP = --top
OWN_SIM_FILES = -f
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := rtl/macro_models/fakeregfile_128x64.sv rtl/macro_models/fakeram7_64x256.sv
TOP_BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)

# LIMITS
# The specification's, section Budgets.
SKEW_LIMIT_PS := 100
SLVT_LIMIT_PCT := 28
IDLE_POWER_LIMIT_PCT := 15
IR_TOTAL_LIMIT_PCT := 2.5

# INPUTS
# By default the checks read each level's final netlist and parasitics as sign-off extracted them.
# OWN_INPUTS=estimated reads a stage before routing instead, with placement estimates.
OWN_INPUTS ?= final
OWN_SLICE_SIGNOFF ?= $(BUILD)/signoff/rde_slice
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/nolina_rde
OWN_SLICE_SCAN_REPORT ?= $(SLICE)/reports/scan_chains.rpt
OWN_TOP_SCAN_REPORT ?= $(TOP)/reports/scan_chains.rpt
own_corner_slow := SS
own_corner_typical := TT
own_corner_fast := FF

ifeq ($(OWN_INPUTS),estimated)
OWN_SLICE_DB ?= $(SLICE)/4_1_clock_tree.odb
OWN_TOP_DB ?= $(TOP)/3_4_detail_place.odb
OWN_SLICE_NETLIST := $(OWN)/estimated/rde_slice.v
OWN_TOP_NETLIST := $(OWN)/estimated/nolina_rde.v
# $(call own_spef,LEVEL,CORNER): one estimate serves every corner, as the kit has one set of wire values.
own_spef = $(OWN)/estimated/$(1).spef

# The estimates are written afresh on every run but replace the old ones only when they differ,
# so that the workload's dump is not simulated again for nothing.
# $(call own_estimate,LEVEL,SETUP,DB)
define own_estimate
	@mkdir -p $(@D) $(OWN)/logs
	@test -s $(3) || { echo "no $(3)"; exit 1; }
	export CHECK_SETUP=$(2) SLICE_VIEWS=$(SLICE_VIEWS) CHECK_DB=$(3) CHECK_NETLIST=$(@D)/$(1).v.new \
	  CHECK_SPEF=$(@D)/$(1).spef.new; \
	  $(OWN_LAYOUT) $(OWN)/logs/estimate_$(1).log scripts/flat_timing/estimate_level.tcl > /dev/null \
	  || { tail -5 $(OWN)/logs/estimate_$(1).log; exit 1; }
	@for file in $(@D)/$(1).v $(@D)/$(1).spef; do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done
endef

$(OWN)/estimated/rde_slice.v: FORCE
	$(call own_estimate,rde_slice,$(SLICE_SETUP),$(OWN_SLICE_DB))

$(OWN)/estimated/nolina_rde.v: FORCE
	$(call own_estimate,nolina_rde,$(TOP_SETUP),$(OWN_TOP_DB))

$(OWN)/estimated/rde_slice.spef: $(OWN)/estimated/rde_slice.v
$(OWN)/estimated/nolina_rde.spef: $(OWN)/estimated/nolina_rde.v
else
OWN_SLICE_NETLIST ?= $(OWN_SLICE_SIGNOFF)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_SIGNOFF)/layout/final.v
own_spef = $(OWN_$(if $(filter rde_slice,$(1)),SLICE,TOP)_SIGNOFF)/parasitics/$(own_corner_$(2)).spef
endif

.PHONY: own-checks own-checks-slice own-checks-top own-checks-bad \
  own-flat-timing own-clock-skew own-slvt-slice own-slvt-top own-idle-power own-ir-total \
  own-scan-slice own-scan-top own-xprop-slice own-xprop-top

own-checks-slice: own-slvt-slice own-scan-slice own-xprop-slice
own-checks-top: own-flat-timing own-clock-skew own-slvt-top own-idle-power own-ir-total own-scan-top own-xprop-top
own-checks: own-checks-slice own-checks-top

# FLAT TIMING AND SKEW
# One session for each mode and corner, with the top's netlist and a copy of the slice's for
# each instance. Both checks judge the same sessions.
own_flat_sessions := func_slow func_fast shift_slow shift_fast
own_flat_logs := $(addprefix $(OWN)/flat/,$(addsuffix .log,$(own_flat_sessions)))
# $(call own_flat_session,LOG,SDC)
define own_flat_session
	@mkdir -p $(dir $(1))
	export FLAT_TOP_SETUP=$(TOP_SETUP) FLAT_SLICE_SETUP=$(SLICE_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) \
	  FLAT_MODE=$(word 1,$(subst _, ,$(notdir $(basename $(1))))) FLAT_CORNER=$(word 2,$(subst _, ,$(notdir $(basename $(1))))) \
	  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(call own_spef,nolina_rde,$(word 2,$(subst _, ,$(notdir $(basename $(1)))))) \
	  FLAT_SLICE_SPEF=$(call own_spef,rde_slice,$(word 2,$(subst _, ,$(notdir $(basename $(1)))))) \
	  FLAT_REPORTS=$(basename $(1)) FLAT_SKEW_LIMIT=$(SKEW_LIMIT_PS) FLAT_SDC=$(2); \
	  $(OWN_LAYOUT) $(1).tmp scripts/flat_timing/flat_timing.tcl > /dev/null \
	  || { grep -E 'Error|ERROR' $(1).tmp | tail -5; exit 1; }
	@mv $(1).tmp $(1)
endef

$(own_flat_logs): FORCE $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v $(OWN)/estimated/nolina_rde.v)
	$(call own_flat_session,$@,)

own-flat-timing: $(own_flat_logs)
	$(PYTHON) scripts/flat_timing/summary.py --check timing --skew-limit $(SKEW_LIMIT_PS) $^

own-clock-skew: $(own_flat_logs)
	$(PYTHON) scripts/flat_timing/summary.py --check skew --skew-limit $(SKEW_LIMIT_PS) $^

# SLVT SHARE
own-slvt-slice: $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v)
	$(PYTHON) scripts/slvt_share.py --netlist $(OWN_SLICE_NETLIST) --top rde_slice --limit $(SLVT_LIMIT_PCT) \
	  --name slvt_share_slice

own-slvt-top: $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/nolina_rde.v)
	$(PYTHON) scripts/slvt_share.py --netlist $(OWN_TOP_NETLIST) --top nolina_rde --limit $(SLVT_LIMIT_PCT) \
	  --name slvt_share_top

# IR DROP OF BOTH LEVELS
own-ir-total:
	$(PYTHON) scripts/ir_total.py --slice $(OWN_SLICE_SIGNOFF)/report.json --top $(OWN_TOP_SIGNOFF)/report.json \
	  --limit $(IR_TOTAL_LIMIT_PCT)

# CELL MODELS
# Run-time copies of the kit's models for the three threshold flavours, kept under build.
$(OWN)/kit_models/cells.f: scripts/sim/kit_models.py
	$(PYTHON) $< --kit $(KIT_VERILOG) --out $(@D)

# SCAN SHIFT
# $(call own_scan,NAME,TRACE_OPTIONS,NETLISTS)
define own_scan
	@mkdir -p $(OWN)/$(1)
	$(PYTHON) scripts/scan_shift/chains.py $(2) --out $(OWN)/$(1) > $(OWN)/$(1)/chains.log \
	  || { cat $(OWN)/$(1)/chains.log; echo "CHECK $(1) FAIL - -"; exit 1; }
	$(OWN_SIM) $(OWN_SIM_FILES) $(OWN)/kit_models/cells.f $(MACRO_MODELS) $(3) $(OWN)/$(1)/scan_shift_tb.sv \
	  $(OWN_SIM_TOP) scan_shift_tb > $(OWN)/$(1)/sim.log 2>&1 || echo "the simulator ended with status $$?" >> $(OWN)/$(1)/sim.log
	$(PYTHON) scripts/sim/result_line.py --log $(OWN)/$(1)/sim.log --name $(1) --kind scan
endef

own-scan-slice: $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v)
	$(call own_scan,scan_shift_slice,--netlist $(OWN_SLICE_NETLIST) --top rde_slice --report $(OWN_SLICE_SCAN_REPORT) \
	  --clocks core_clk --inactive-high rst_n,$(OWN_SLICE_NETLIST))

own-scan-top: $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v $(OWN)/estimated/nolina_rde.v)
	$(call own_scan,scan_shift_top,--netlist $(OWN_TOP_NETLIST) --top nolina_rde --block-netlist $(OWN_SLICE_NETLIST) \
	  --block rde_slice --report $(OWN_TOP_SCAN_REPORT) --clocks core_clk ring_clk --inactive-high core_rst_n ring_rst_n, \
	  $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))

# RESET FROM UNKNOWN STATE
# $(call own_xprop,NAME,BENCH,NETLISTS)
define own_xprop
	@mkdir -p $(OWN)/$(1)
	$(OWN_SIM) $(OWN_SIM_FILES) $(OWN)/kit_models/cells.f $(MACRO_MODELS) $(3) $(2) \
	  $(OWN_SIM_TOP) $(basename $(notdir $(2))) > $(OWN)/$(1)/sim.log 2>&1 \
	  || echo "the simulator ended with status $$?" >> $(OWN)/$(1)/sim.log
	$(PYTHON) scripts/sim/result_line.py --log $(OWN)/$(1)/sim.log --name $(1) --kind xprop
endef

own-xprop-slice: $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v)
	$(call own_xprop,xprop_reset_slice,scripts/xprop/reset_slice_tb.sv,$(OWN_SLICE_NETLIST))

own-xprop-top: $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v $(OWN)/estimated/nolina_rde.v)
	$(call own_xprop,xprop_reset_top,scripts/xprop/reset_top_tb.sv,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))

# IDLE POWER
# The workload runs on the netlists twice: once for its windows, then with a dump of the top's
# and the slices' nets from the start of the busy window. Power is taken at the typical corner.
OWN_POWER := $(OWN)/power
own_gate_bench = $(OWN_SIM) $(OWN_SIM_FILES) $(OWN)/kit_models/cells.f rtl/rde_pkg.sv $(MACRO_MODELS) \
  $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) $(TOP_BENCH_FILES)

$(OWN_POWER)/windows.mk: FORCE $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v $(OWN)/estimated/nolina_rde.v)
	@mkdir -p $(@D)
	$(own_gate_bench) $(OWN_SIM_TOP) nolina_rde_tb +test=workload > $(OWN_POWER)/workload.log 2>&1 \
	  || echo "the simulator ended with status $$?" >> $(OWN_POWER)/workload.log
	$(PYTHON) scripts/idle_power/windows.py $(OWN_POWER)/workload.log > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(OWN_POWER)/workload.vcd: $(OWN_POWER)/windows.mk $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST)
	$(own_gate_bench) scripts/idle_power/dump_window.sv $(OWN_SIM_TOP) nolina_rde_tb $(OWN_SIM_TOP) dump_window \
	  +test=workload +dump_from_ns=$$(sed -n 's/^busy_start_ns = //p' $<) +dump_file=$@ \
	  > $(OWN_POWER)/dump.log 2>&1 || echo "the simulator ended with status $$?" >> $(OWN_POWER)/dump.log
	@test -s $@ || { tail -5 $(OWN_POWER)/dump.log; exit 1; }

# $(call own_power_window,WINDOWS,WINDOW,REPORT)
define own_power_window
	@mkdir -p $(dir $(3))
	export POWER_TOP_SETUP=$(TOP_SETUP) POWER_SLICE_SETUP=$(SLICE_SETUP) SLICE_VIEWS=$(SLICE_VIEWS) \
	  POWER_TOP_NETLIST=$(OWN_TOP_NETLIST) POWER_SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
	  POWER_TOP_SPEF=$(call own_spef,nolina_rde,typical) POWER_SLICE_SPEF=$(call own_spef,rde_slice,typical) \
	  POWER_VCD=$(OWN_POWER)/workload.vcd POWER_SCOPE=nolina_rde_tb/dut POWER_REPORT=$(3) \
	  POWER_FROM_NS=$$(sed -n 's/^$(2)_start_ns = //p' $(1)) POWER_TO_NS=$$(sed -n 's/^$(2)_end_ns = //p' $(1)); \
	  $(OWN_LAYOUT) $(3).log scripts/idle_power/window_power.tcl > /dev/null \
	  || { grep -E 'Error|ERROR' $(3).log | tail -5; rm -f $(3); exit 1; }
endef

own-idle-power: $(OWN_POWER)/workload.vcd
	$(call own_power_window,$(OWN_POWER)/windows.mk,busy,$(OWN_POWER)/busy.rpt)
	$(call own_power_window,$(OWN_POWER)/windows.mk,idle,$(OWN_POWER)/idle.rpt)
	@head -1 $(OWN_POWER)/windows.mk
	$(PYTHON) scripts/idle_power/power_ratio.py --busy $(OWN_POWER)/busy.rpt --idle $(OWN_POWER)/idle.rpt \
	  --limit $(IDLE_POWER_LIMIT_PCT)

# BAD INPUTS
# Each check is run on its bad input from tests/cases, and this passes only when every one fails.
OWN_BAD := $(OWN)/bad
# $(call own_expect_failure,NAME,COMMAND,PATTERN)
define own_expect_failure
	@mkdir -p $(OWN_BAD)
	@if $(2) > $(OWN_BAD)/$(1).log 2>&1; then cat $(OWN_BAD)/$(1).log; echo "$(1) passed its bad input"; exit 1; fi
	@grep -E -q '$(3)' $(OWN_BAD)/$(1).log || { cat $(OWN_BAD)/$(1).log; echo "$(1) failed, but not as expected"; exit 1; }
	@grep '^CHECK' $(OWN_BAD)/$(1).log
	@echo "$(1) fails on its bad input, as it must"
endef

own-checks-bad: $(OWN)/kit_models/cells.f $(if $(filter estimated,$(OWN_INPUTS)),$(OWN)/estimated/rde_slice.v $(OWN)/estimated/nolina_rde.v)
	$(call own_flat_session,$(OWN_BAD)/flat/func_slow.log,tests/cases/flat_timing_bad.sdc)
	$(call own_expect_failure,flat_timing,$(PYTHON) scripts/flat_timing/summary.py --check timing --sessions func_slow \
	  --skew-limit $(SKEW_LIMIT_PS) $(OWN_BAD)/flat/func_slow.log,CHECK flat_timing FAIL -)
	$(call own_expect_failure,clock_skew,$(PYTHON) scripts/flat_timing/summary.py --check skew --sessions func_slow \
	  --skew-limit $(SKEW_LIMIT_PS) $(OWN_BAD)/flat/func_slow.log,CHECK clock_skew FAIL)
	$(call own_expect_failure,slvt_share,$(PYTHON) scripts/slvt_share.py --netlist tests/cases/slvt_heavy.v \
	  --top slvt_heavy --limit $(SLVT_LIMIT_PCT),CHECK slvt_share FAIL 75.0%)
	$(call own_expect_failure,ir_drop_total,$(PYTHON) scripts/ir_total.py --slice tests/cases/ir_slice_report.json \
	  --top tests/cases/ir_top_report.json --limit $(IR_TOTAL_LIMIT_PCT),CHECK ir_drop_total FAIL 2.60%)
	$(call own_expect_failure,scan_shift,$(own_make) own-scan-bad,SCAN chain 1 FAIL)
	$(call own_expect_failure,xprop_reset,$(own_make) own-xprop-bad,XPROP unknown at .* busy)
	$(call own_expect_failure,idle_power,$(own_make) own-idle-power-bad,CHECK idle_power FAIL 100)

.PHONY: own-scan-bad own-xprop-bad own-idle-power-bad
own-scan-bad:
	$(call own_scan,scan_shift_bad,--netlist tests/cases/scan_shift_bad.v --top scan_pair --clocks core_clk \
	  --inactive-high rst_n,tests/cases/scan_shift_bad.v)

own-xprop-bad:
	$(call own_xprop,xprop_reset_bad,scripts/xprop/reset_slice_tb.sv,tests/cases/xprop_bad_slice.v)

own-idle-power-bad: $(OWN_POWER)/workload.vcd
	$(call own_power_window,tests/cases/idle_power_busy_as_idle.windows,busy,$(OWN_BAD)/power/busy.rpt)
	$(call own_power_window,tests/cases/idle_power_busy_as_idle.windows,idle,$(OWN_BAD)/power/idle.rpt)
	$(PYTHON) scripts/idle_power/power_ratio.py --busy $(OWN_BAD)/power/busy.rpt --idle $(OWN_BAD)/power/idle.rpt \
	  --limit $(IDLE_POWER_LIMIT_PCT)
endif
