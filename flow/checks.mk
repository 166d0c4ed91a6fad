checks_dir := $(BUILD)/checks

# limits
GATED_MIN_PCT := 95
SLVT_MAX_PCT  := 25
IDLE_MAX_PCT  := 15
HALF_MAX_PCT  := 58
# The drop limit is 3% at 1.25 x full load, shared between the levels as
# 0.4% and 2.0% of the 2.4% at full load, so 0.5% and 2.5% at 1.25 x.
IR_SCALE      := 1.25
IR_PART_PCT   := 0.5
IR_TOP_PCT    := 2.5

# SRAM power in mW, accessed on every cycle and disabled
SRAM_MW     := fakeram_256x64=2.0 fakeram7_128x64=1.2
SRAM_OFF_MW := 0.05

# typical corner, at which the power and the drop are taken
SUPPLY_V := 0.7

# Inputs. The top's default to its final stage, and a run before that
# names another database, netlist or SPEF on the command line.
CHECK_PART_DB      ?= $(call final_product,part)
CHECK_PART_NETLIST ?= $(call stage_dir,part,final)/final.v
CHECK_PART_SPEF    ?= $(call stage_dir,part,final)/final.spef
CHECK_TOP_DB       ?= $(top_final_product)
CHECK_TOP_NETLIST  ?= $(top_dir)/final/final.v
CHECK_TOP_SPEF     ?= $(top_dir)/final/final.spef
CHECK_BUMPS        ?= $(top_dir)/floorplan/bumps.tcl

# gate-level activity, LOAD.saif or LOAD.vcd, with its window in LOAD.window
ACTIVITY_DIR      ?= $(BUILD)/gls/activity
ACTIVITY_SCOPE    ?= levanzo_mvm_tb/dut
MIN_ANNOTATED_PCT ?= 90
POWER_LOADS       := workload half idle

part_check_env = DESIGN=$(part_design) THREADS=$(THREADS) SDC=$(call level_sdc,part) INPUT_DB=$(CHECK_PART_DB)
top_check_env  = DESIGN=$(top_design) THREADS=$(THREADS) SDC=$(call level_sdc,top) $(top_env) \
                 INPUT_DB=$(CHECK_TOP_DB)

# Run a check with its inputs in place, show its report, and pass only on
# the report's last line. A session that stops early leaves no report, and
# the tail of its log is shown instead.
define run_check
	@mkdir -p $(dir $(2)); rm -f $(2)
	@for input in $(3); do [ -f $$input ] || { echo "FAIL: no $$input"; exit 1; }; done; \
	$(1) > $(2:.rpt=.log) 2>&1; status=$$?; \
	if [ -f $(2) ]; then cat $(2); else tail -20 $(2:.rpt=.log); fi; \
	[ $$status -eq 0 ] && tail -1 $(2) 2>/dev/null | grep -q '^PASS'
endef

# gated flops and SLVT cells
.PHONY: check-shares-part check-shares
check-shares-part:
	$(call run_check,$(part_check_env) STAGE_DIR=$(checks_dir)/shares LEVEL=part \
	  COUNTS=$(checks_dir)/shares/part.counts REPORT=$(checks_dir)/shares/part.rpt \
	  GATED_MIN_PCT=$(GATED_MIN_PCT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(PNR_RUN) flow/cell_shares.tcl,\
	  $(checks_dir)/shares/part.rpt,$(CHECK_PART_DB))

check-shares: check-shares-part
	$(call run_check,$(top_check_env) STAGE_DIR=$(checks_dir)/shares LEVEL=top \
	  COUNTS=$(checks_dir)/shares/top.counts PART_COUNTS=$(checks_dir)/shares/part.counts \
	  REPORT=$(checks_dir)/shares/top.rpt GATED_MIN_PCT=$(GATED_MIN_PCT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	  $(PNR_RUN) flow/cell_shares.tcl,$(checks_dir)/shares/top.rpt,$(CHECK_TOP_DB))

# Power of each load in one session over both levels' netlists. A session
# that fails leaves its folder empty, which the ratios then report.
power_runs := $(addprefix check-power-,$(POWER_LOADS))

.PHONY: $(power_runs) check-power
$(power_runs): check-power-%:
	@rm -rf $(checks_dir)/power/$*; mkdir -p $(checks_dir)/power/$*
	@LOAD=$* OUT_DIR=$(checks_dir)/power/$* THREADS=$(THREADS) ACTIVITY_DIR=$(ACTIVITY_DIR) \
	  ACTIVITY_SCOPE='$(ACTIVITY_SCOPE)' TOP_DESIGN=$(top_design) PART_DESIGN=$(part_design) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) PART_NETLIST=$(CHECK_PART_NETLIST) \
	  PART_SPEF=$(CHECK_PART_SPEF) TOP_SDC=constraints/$(top_design)_func.sdc SRAM_CELLS="$(MACRO_NAMES)" \
	  $(PNR_RUN) flow/power.tcl > $(checks_dir)/power/$*.log 2>&1; \
	  grep -E '^(FAIL )?power $*' $(checks_dir)/power/$*.log || tail -5 $(checks_dir)/power/$*.log

check-power: $(power_runs)
	@scripts/power_ratios.py --power-dir $(checks_dir)/power --activity-dir $(ACTIVITY_DIR) \
	  --full workload --half half --idle idle --idle-max-pct $(IDLE_MAX_PCT) --half-max-pct $(HALF_MAX_PCT) \
	  --min-annotated-pct $(MIN_ANNOTATED_PCT) --sram-mw $(SRAM_MW) --sram-off-mw $(SRAM_OFF_MW) \
	  --report $(checks_dir)/power/ratios.rpt

# static drop of each level at full load, from the workload's power
IR_LOAD ?= workload
ir_env   = POWER_DIR=$(checks_dir)/power/$(IR_LOAD) IR_SCALE=$(IR_SCALE) SUPPLY_V=$(SUPPLY_V) SRAM_MW="$(SRAM_MW)"

.PHONY: check-ir-part check-ir-top check-ir
check-ir-part: check-power-$(IR_LOAD)
	$(call run_check,$(part_check_env) STAGE_DIR=$(checks_dir)/ir_part LEVEL=part $(ir_env) \
	  IR_LIMIT_PCT=$(IR_PART_PCT) REPORT=$(checks_dir)/ir_part/ir.rpt $(PNR_RUN) flow/ir_table.tcl,\
	  $(checks_dir)/ir_part/ir.rpt,$(CHECK_PART_DB))

check-ir-top: check-power-$(IR_LOAD)
	$(call run_check,$(top_check_env) STAGE_DIR=$(checks_dir)/ir_top LEVEL=top $(ir_env) \
	  IR_LIMIT_PCT=$(IR_TOP_PCT) BUMPS=$(CHECK_BUMPS) REPORT=$(checks_dir)/ir_top/ir.rpt \
	  $(PNR_RUN) flow/ir_table.tcl,$(checks_dir)/ir_top/ir.rpt,$(CHECK_TOP_DB) $(CHECK_BUMPS))

check-ir: check-ir-part check-ir-top

.PHONY: checks
checks: check-shares check-power check-ir
