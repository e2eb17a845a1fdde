# Power breakdown of both levels, and power with the clocks running and no samples

# The top whose breakdown is taken: on the 5:1 outline the released top is the
# clear ECO's
POWER_TOP ?= $(if $(filter lucerne_ec,$(SO_TOP)),lucerne_ec_clear,$(SO_TOP))
POWER_LAYOUT_lucerne_ec_clear = $(CLEAR_BUILD)
POWER_LAYOUT_lucerne_ec_lp = $(LP_TOP)
POWER_TOP_LAYOUT ?= $(or $(POWER_LAYOUT_$(POWER_TOP)),$(TOP_BUILD))
POWER_BLOCK ?= ec_band

# Idle window
# The bench's bist_fault run resets the clk domain during a failing BIST run,
# clears the SRAMs and then waits 2600 cycles with no frame, command or BIST
# run before its next start request. The window starts after the clear's last
# write (1495974 ns) and ends before tready falls for that BIST run
# (1517871 ns). The times hold for clk at 7.142 ns alone.
IDLE_TEST ?= bist_fault
IDLE_FROM_NS ?= 1496000
IDLE_TO_NS ?= 1517800
IDLE_BAND = $(POWER_OUT)/$(SO_BAND)_idle
IDLE_TOP = $(POWER_OUT)/$(POWER_TOP)_idle
IDLE_CONFIG = $(POWER_OUT)/idle_config

# Outside the workload, as in mbist, sign-off counts the partitions by their
# Liberty alone, so the top's idle configuration adds each copy at the
# partition's idle figure through power.macro_mw.
.PHONY: power-idle
power-idle:
	@mkdir -p $(IDLE_CONFIG)
	printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' \
		$(SO_BAND) $(SO_BAND) $(IDLE_FROM_NS) $(IDLE_TO_NS) > $(IDLE_CONFIG)/$(SO_BAND).toml
	signoff run $(IDLE_CONFIG)/$(SO_BAND).toml --only power -D build=$(BUILD) \
		-D "power_workload=test=$(IDLE_TEST) +period_ns=$(CLK_PERIOD)" -j 4 --out $(IDLE_BAND)
	figure=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(IDLE_BAND)/report.json) && \
	printf 'include = "signoff/%s.toml"\nname = "%s"\n\n[power]\nfrom_ns = %s\nto_ns = %s\nmacro_mw.%s = %s\n' \
		$(POWER_TOP) $(POWER_TOP) $(IDLE_FROM_NS) $(IDLE_TO_NS) $(POWER_BLOCK) $$figure > $(IDLE_CONFIG)/$(POWER_TOP).toml
	signoff run $(IDLE_CONFIG)/$(POWER_TOP).toml --only power -D build=$(BUILD) \
		-D "power_workload=test=$(IDLE_TEST) +period_ns=$(CLK_PERIOD)" -D band_signoff=$(IDLE_BAND) -j 4 --out $(IDLE_TOP)

# Breakdown tables
BREAKDOWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BREAKDOWN_CORNER := typ_1p20V_25C
BREAKDOWN_STDCELL := $(BREAKDOWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(BREAKDOWN_CORNER).lib
BREAKDOWN_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
BREAKDOWN_LIBERTY = $(BREAKDOWN_STDCELL) \
	$(foreach name,$(BREAKDOWN_SRAMS),$(BREAKDOWN_KIT)/sg13g2_sram/lib/$(name)_$(BREAKDOWN_CORNER).lib) \
	$(BAND_BUILD)/views/$(POWER_BLOCK)_typ.lib
BREAKDOWN_RUNS = func:$(SIGNOFF_DIR)/$(SO_BAND):$(SIGNOFF_DIR)/$(POWER_TOP) \
	idle:$(IDLE_BAND):$(IDLE_TOP) \
	mbist:$(POWER_OUT)/$(SO_BAND)_mbist:$(POWER_OUT)/$(POWER_TOP)_mbist

#   $(call power_breakdown,SIGNOFF_FOLDER,NETLIST,TABLE,[MORE])
power_breakdown = python3 scripts/power_breakdown.py --signoff $(1) --netlist $(2) \
	$(addprefix --liberty ,$(BREAKDOWN_LIBERTY)) --spef $(1)/parasitics/$(BREAKDOWN_CORNER).spef --output $(3) $(4)

# Every table is written even when another fails
BREAKDOWN_OUT ?= $(POWER_OUT)
BAND_TABLE = $(BREAKDOWN_OUT)/breakdown_$(SO_BAND)
TOP_TABLE = $(BREAKDOWN_OUT)/breakdown_$(POWER_TOP)
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BREAKDOWN_OUT)
	@status=0; \
	for run in $(BREAKDOWN_RUNS); do \
		name=$${run%%:*}; folders=$${run#*:}; band=$${folders%%:*}; top=$${folders#*:}; \
		$(call power_breakdown,$$band,$(BAND_BUILD)/final.v,$(BAND_TABLE)_$$name.txt) || status=1; \
		$(call power_breakdown,$$top,$(POWER_TOP_LAYOUT)/final.v,$(TOP_TABLE)_$$name.txt,--partition $$band) \
			|| status=1; \
	done; \
	exit $$status

# The check on a partition run whose instance table misses 0.040 mW of its figure
BREAKDOWN_CASES := tests/cases/power_breakdown
breakdown_case = python3 scripts/power_breakdown.py --signoff $(BREAKDOWN_CASES)/$(1) \
	--netlist $(BREAKDOWN_CASES)/$(1)/final.v --liberty $(BREAKDOWN_STDCELL)

.PHONY: case-power-breakdown
case-power-breakdown:
	$(call expect_failure,$@,$(call breakdown_case,unbalanced),power_mw in report.json is 0.040 mW above the sum of the instance table)
