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
BREAKDOWN_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist $(SYNTH_MACROS)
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

# Own power count
# Sign-off weighs each SRAM enable by its own duty, as if the enables were
# independent, which misreads a port whose MEN, WEN and REN take turns (the
# top's delay lines). Here every edge of each SRAM clock pin is charged the
# Liberty energy of the state that its enables hold in the workload run, in
# place of sign-off's figure for those pins; every other pin, net and cell
# keeps sign-off's figure (scripts/power_count.py). The run is sign-off's
# workload on the level's RTL (tools/power_count.mk): the SRAM enables are
# functions of registers that sign-off's equivalence check proves equal at
# every macro input, so the RTL gives the netlist's value on every edge.
# Tables and counts go to POWER_COUNT_OUT (tools/power_count.mk).
POWER_COUNT_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_COUNT_BAND ?= $(SO_BAND)
POWER_COUNT_TOP ?= $(POWER_TOP)
POWER_COUNT_TEST ?= workload
# OLD=NEW pairs: the design files' paths below OLD are read from NEW, such as
# build=/path/to/another/build for a run that another checkout made
POWER_COUNT_ROOTS ?=
# +power_count_from_ns=T and +power_count_to_ns=T, where sign-off's [power]
# sets a window
POWER_COUNT_WINDOW ?=
POWER_COUNT_ARGS = +test=$(POWER_COUNT_TEST) +period_ns=$(CLK_PERIOD) $(POWER_COUNT_WINDOW)
POWER_COUNT_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist $(BAND_SRAMS)
POWER_COUNT_LIBERTY = $(foreach name,$(POWER_COUNT_SRAMS),$(BREAKDOWN_KIT)/sg13g2_sram/lib/$(name)_$(BREAKDOWN_CORNER).lib)
POWER_COUNT_MODELS = $(foreach name,$(POWER_COUNT_SRAMS),tb/models/$(name).v)
POWER_COUNT_DESIGN_lucerne_ec := design.json
power_count_design = $(or $(POWER_COUNT_DESIGN_$(1)),designs/$(1).json)

$(POWER_COUNT_OUT)/monitor.sv: FORCE
	@mkdir -p $(@D)
	python3 scripts/power_count.py monitor $(addprefix --liberty ,$(POWER_COUNT_LIBERTY)) --output $@

.PRECIOUS: $(POWER_COUNT_OUT)/%.f
$(POWER_COUNT_OUT)/%.f: FORCE
	@mkdir -p $(@D)
	python3 scripts/power_count.py sources --design $(call power_count_design,$*) \
		$(addprefix --root ,$(POWER_COUNT_ROOTS)) $(addprefix --model ,$(POWER_COUNT_MODELS)) \
		--list $@ --map $(POWER_COUNT_OUT)/$*.sources

#   $(call power_count_level,LEVEL,[MORE])
# The derivative's levels have their own figures held to their power goals
# as well. Release 1.5's goals stand in signoff/pending on sign-off's figure.
POWER_COUNT_GOAL_ec_band_sp := signoff/ec_band_sp.limits.toml
POWER_COUNT_GOAL_lucerne_ec_sp := signoff/lucerne_ec_sp.limits.toml
POWER_COUNT_GOAL_ec_band_sp_lp := signoff/ec_band_sp.limits.toml
POWER_COUNT_GOAL_lucerne_ec_sp_lp := signoff/lucerne_ec_sp.limits.toml
power_count_level = python3 scripts/power_count.py count --signoff $(POWER_COUNT_SIGNOFF)/$(1) \
	--counts $(POWER_COUNT_OUT)/$(1).counts --sources $(POWER_COUNT_OUT)/$(1).sources \
	$(addprefix --liberty ,$(POWER_COUNT_LIBERTY)) --output $(POWER_COUNT_OUT)/power_count_$(1).txt \
	$(addprefix --limits ,$(POWER_COUNT_GOAL_$(1))) $(2)

# The partition first, then the top with each partition copy at the
# partition's own figure
.PHONY: power-count
power-count: $(POWER_COUNT_OUT)/$(POWER_COUNT_BAND).counts $(POWER_COUNT_OUT)/$(POWER_COUNT_TOP).counts
	@status=0; \
	$(call power_count_level,$(POWER_COUNT_BAND)) || status=1; \
	$(call power_count_level,$(POWER_COUNT_TOP),--partition $(POWER_COUNT_SIGNOFF)/$(POWER_COUNT_BAND) \
		--partition-counts $(POWER_COUNT_OUT)/$(POWER_COUNT_BAND).counts \
		--partition-sources $(POWER_COUNT_OUT)/$(POWER_COUNT_BAND).sources) || status=1; \
	exit $$status

# The count's cases, each on a hand-made level of one single-port SRAM whose
# reads and writes take turns on every edge (tests/cases/power_count)
COUNT_CASES := tests/cases/power_count
COUNT_CASE_LIBERTY := $(foreach name,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
	--liberty $(BREAKDOWN_KIT)/sg13g2_sram/lib/$(name)_$(BREAKDOWN_CORNER).lib)
#   $(call count_case,LEVEL,COUNTS,[SOURCES],[LIBERTY])
count_case = python3 scripts/power_count.py count --signoff $(COUNT_CASES)/$(1) --counts $(COUNT_CASES)/$(2) \
	--sources $(COUNT_CASES)/$(or $(3),$(1).sources) $(or $(4),$(COUNT_CASE_LIBERTY))
count_top_case = $(call count_case,top,top.counts) --partition $(COUNT_CASES)/$(1) \
	--partition-counts $(COUNT_CASES)/band.counts --partition-sources $(COUNT_CASES)/band.sources

COUNT_CASE_STEPS := case-power-count-good case-power-count-line case-power-count-missing case-power-count-condition \
	case-power-count-liberty case-power-count-instance case-power-count-window case-power-count-test \
	case-power-count-zero case-power-count-duty case-power-count-source case-power-count-partition \
	case-power-count-blocks case-power-count-goal
.PHONY: $(COUNT_CASE_STEPS)

# Sign-off weighs the alternating port at (56.80 + 50.50 + 39.05 + 0) / 4 =
# 36.59 pJ a cycle, 5.1229 mW at 7.142 ns; the count gives (50.50 + 39.05) / 2
# = 44.77 pJ, 6.2692 mW. The top holds two partition copies and a delay line
# that reads on 5% and writes on 5% of its edges.
COUNT_GOOD_FIGURES := 'A_CLK: 1000 edges, sign-off 5.1229 mW, own 6.2692 mW' \
	'power_count ec_band: own 8.338 mW, sign-off 7.191 mW (+1.146)' \
	'power_count lucerne_ec: own 18.103 mW, sign-off 15.441 mW (+2.663)'
case-power-count-good:
	@mkdir -p $(CASES)
	@$(call count_case,band,band.counts) > $(CASES)/$@.log 2>&1 && \
		$(call count_top_case,band) >> $(CASES)/$@.log 2>&1 || { echo "FAIL $@: the check failed"; tail -5 $(CASES)/$@.log; exit 1; }
	@for figure in $(COUNT_GOOD_FIGURES); do \
		grep -qF -- "$$figure" $(CASES)/$@.log || { echo "FAIL $@: no '$$figure'"; exit 1; }; \
	done
	@echo "PASS $@: sign-off 5.1229 mW and the count 6.2692 mW on the alternating port"

case-power-count-line:
	$(call expect_failure,$@,$(call count_case,band,garbled.counts),garbled.counts:7: unparsed line)

case-power-count-missing:
	$(call expect_failure,$@,$(call count_case,band,absent.counts),absent.counts is missing)

case-power-count-condition:
	$(call expect_failure,$@,$(call count_case,band,band.counts,,--liberty $(COUNT_CASES)/no_condition.lib),no Liberty condition holds for A_MEN=1 A_REN=0 A_WEN=1)

case-power-count-liberty:
	$(call expect_failure,$@,$(call count_case,band,band.counts,,$(wordlist 3,4,$(COUNT_CASE_LIBERTY))),is a RM_IHPSG13_1P_64x64_c2_bm_bist$(comma) for which no Liberty was given)

case-power-count-instance:
	$(call expect_failure,$@,$(call count_case,band,stranger.counts),case_tb.dut.u_other.u_macro of the count is no instance)

case-power-count-window:
	$(call expect_failure,$@,$(call count_case,band,window.counts),window 0.000 to 7134.858 ns does not match)

case-power-count-test:
	$(call expect_failure,$@,$(call count_case,band,test.counts),test=bist$(comma) but sign-off ran test=workload)

case-power-count-zero:
	$(call expect_failure,$@,$(call count_case,band,zero.counts),u_sram.u_macro A_BIST_CLK: zero cycles counted)

case-power-count-duty:
	$(call expect_failure,$@,$(call count_case,band,reads.counts),high on 0.60000 of the counted edges)

case-power-count-source:
	$(call expect_failure,$@,$(call count_case,band,band.counts,changed.sources),band.sources differs from the $(COUNT_CASES)/design.json that sign-off ran)

# A partition run whose own cells draw 0.5 mW more than the one the top counted
case-power-count-partition:
	$(call expect_failure,$@,$(call count_top_case,band_other),is not its partition run)

case-power-count-blocks:
	$(call expect_failure,$@,$(call count_case,top,top.counts),the level holds hardened blocks)

case-power-count-goal:
	$(call expect_failure,$@,$(call count_case,band,band.counts) --limits $(COUNT_CASES)/goal_low.toml,own 8.338 mW$(comma) sign-off 7.191 mW (+1.146); goal 8.0 mW ($(COUNT_CASES)/goal_low.toml) MISSED on the own count)
