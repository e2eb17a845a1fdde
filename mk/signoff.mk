# Sign-off of every level from a clean checkout
# Both levels are built to GDS first, then each level's sign-off runs whole,
# one at a time, partition first, and then the project's own checks. Every
# step runs even when an earlier one fails; the summary counts them. On the
# 5:1 outline at 140 MHz the clear ECO's top follows; OUTLINE=tall signs off
# the derivative's two levels alone.

SIGNOFF_OUT = $(BUILD)/signoff-summary
SIGNOFF_STEPS_BASE = so-build so-ec_band so-lucerne_ec so-scan so-fourstate so-bist-netlist so-flat-timing so-ir-em \
	so-block-figures so-power-mbist so-shift-power so-handoff \
	$(if $(filter wide,$(OUTLINE)),$(SIGNOFF_STEPS_CLEAR_$(GRADE)),$(SIGNOFF_STEPS_TALL))
# The low-power block (mk/lowpower.mk) and the single-port derivative
# (mk/memory.mk) have steps of their own, and every top's BISTSTAT repair
# follows (mk/biststat.mk)
SIGNOFF_STEPS = $(if $(filter low,$(POWER)),$(SIGNOFF_STEPS_LP),$(if $(filter sp,$(MEMORY)),$(SIGNOFF_STEPS_SP),$(SIGNOFF_STEPS_BASE))) \
	$(SIGNOFF_STEPS_BISTSTAT)
# The derivative: the clear tests on its netlists, its spares and its frozen
# base, then release 1.4's metal-only ECO on it and every check again on the
# ECO'd top
SIGNOFF_STEPS_CAUSE := so-cause-build so-lucerne_ec_tall_cause so-cause-spares so-cause-netlist so-cause-scan \
	so-cause-fourstate so-cause-bist-netlist so-cause-flat-timing so-cause-ir-em so-cause-block-figures \
	so-cause-power-mbist so-cause-shift-power so-cause-handoff
SIGNOFF_STEPS_TALL := so-clear-netlist so-spares so-base $(SIGNOFF_STEPS_CAUSE)
# Release 1.2's clear ECO on release 1.0's top, then every check again on it
SIGNOFF_STEPS_CLEAR_140 := so-clear-build so-lucerne_ec_clear so-clear-scan so-clear-fourstate so-clear-bist-netlist \
	so-clear-flat-timing so-clear-ir-em so-clear-block-figures so-clear-power-mbist so-clear-shift-power so-clear-handoff \
	so-power-idle so-power-breakdown so-power-count

.PHONY: signoff views $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_CLEAR_140) so-power-idle so-power-breakdown so-power-count $(SIGNOFF_STEPS_TALL) $(SIGNOFF_STEPS_CAUSE)
signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@-$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS) CI_OUT=$(SIGNOFF_OUT)
	@python3 scripts/ci_summary.py $(SIGNOFF_OUT) $(SIGNOFF_STEPS)

views: handoff

so-build:
	$(call ci_step,$@,$(MAKE) --no-print-directory band-gds band-views top-finish top-views)

# SIGNOFF_RECORD=--record writes both levels' figures to runs/signoff.csv,
# for a build whose layout has changed on purpose
SIGNOFF_RECORD ?=
so-ec_band: so-build
	$(call ci_step,$@,signoff run signoff/$(SO_BAND).toml --out $(SIGNOFF_DIR)/$(SO_BAND) $(SIGNOFF_RECORD))

so-lucerne_ec: so-ec_band
	$(call ci_step,$@,signoff run signoff/$(SO_TOP).toml --out $(SIGNOFF_DIR)/$(SO_TOP) $(SIGNOFF_RECORD))

so-scan: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory scan-check)

so-fourstate: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-fourstate check-fourstate-netlist FOURSTATE_TOP_NETLIST=$(BUILD)/lucerne_ec/final.v FOURSTATE_BAND_NETLIST=$(BUILD)/ec_band/final.v)

so-bist-netlist: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-bist-netlist)

so-flat-timing: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory check-flat-timing)

so-ir-em: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory check-ir-em)

so-block-figures: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory check-block-figures)

# Power in memory BIST, from sign-off's power check on the bench's bist run at
# the grade's period. The partitions' run comes first, since the top's reads
# it; each top run counts only the top's own cells.
POWER_OUT = $(BUILD)/power
so-power-mbist: so-lucerne_ec
	$(call ci_step,$@,signoff run signoff/$(SO_BAND).toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" --out $(POWER_OUT)/$(SO_BAND)_mbist && \
		signoff run signoff/$(SO_TOP).toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" -D band_signoff=$(POWER_OUT)/$(SO_BAND)_mbist \
		--out $(POWER_OUT)/$(SO_TOP)_mbist)

# Scan shift power, an estimate (scripts/shift_power.tcl)
so-shift-power: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory check-shift-power)

# The derivative's clear tests on its final netlists
so-clear-netlist: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-clear-netlist)

so-spares: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-spares)

so-base: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-base)

# It comes after so-ir-em in the list, whose maps it collects even when that
# check fails on its limits.
so-handoff: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory handoff-collect)

# README picture, from the merged GDS of the top
README_PICTURE := doc/images/lucerne_ec$(if $(filter tall,$(OUTLINE)),_tall)$(if $(filter sp,$(MEMORY)),_sp$(if $(SP_POWER),_lp)).png
.PHONY: readme-picture
readme-picture: $(BUILD)/lucerne_ec/final.gds scripts/gds_picture.py
	klayout -zz -rd gds=$(BUILD)/lucerne_ec/final.gds -rd png=$(README_PICTURE) -rd width=1600 -r scripts/gds_picture.py

# The clear ECO's top (tools/top_clear.mk): its build, sign-off, and the
# project's checks with the ECO'd top in place of release 1.0's
CLEAR_CHECK_VARS = SO_TOP=lucerne_ec_clear HANDOFF_TOP_BUILD=$(CLEAR_BUILD) CHECKS=$(BUILD)/checks_clear \
	HANDOFF=$(BUILD)/handoff_clear PORT_TIMING=$(BUILD)/port_timing_clear NETSIM_BUILD=$(BUILD)/netsim_clear \
	SCAN_BUILD=$(BUILD)/scan_clear/shift SCAN_TOP_NETLIST=$(CLEAR_BUILD)/final.v \
	SCAN_TOP_CHAINS=$(CLEAR_BUILD)/reports/scan_chains.tsv FOURSTATE_TOP_NETLIST=$(CLEAR_BUILD)/synth/lucerne_ec.v \
	BIST_TOP_NETLIST=$(CLEAR_BUILD)/final.v NETSIM_RTL="$(CLEAR_RTL)" FOURSTATE_ARGS=+idcode=2EC01001

so-clear-build: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory clear-finish clear-views clear-frozen clear-equivalence)

so-lucerne_ec_clear: so-lucerne_ec so-clear-build
	$(call ci_step,$@,signoff run signoff/lucerne_ec_clear.toml --out $(SIGNOFF_DIR)/lucerne_ec_clear)

so-clear-scan: so-clear-build
	$(call ci_step,$@,$(MAKE) --no-print-directory scan-check $(CLEAR_CHECK_VARS))

so-clear-fourstate: so-clear-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-fourstate check-fourstate-netlist $(CLEAR_CHECK_VARS) \
		FOURSTATE_TOP_NETLIST=$(CLEAR_BUILD)/final.v FOURSTATE_BAND_NETLIST=$(BUILD)/ec_band/final.v)

so-clear-bist-netlist: so-clear-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-bist-netlist $(CLEAR_CHECK_VARS))

so-clear-flat-timing: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory check-flat-timing $(CLEAR_CHECK_VARS))

so-clear-ir-em: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory check-ir-em $(CLEAR_CHECK_VARS))

so-clear-block-figures: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory check-block-figures $(CLEAR_CHECK_VARS))

so-clear-power-mbist: so-lucerne_ec_clear so-power-mbist
	$(call ci_step,$@,signoff run signoff/lucerne_ec_clear.toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" -D band_signoff=$(POWER_OUT)/$(SO_BAND)_mbist \
		--out $(POWER_OUT)/lucerne_ec_clear_mbist)

# Power with the clocks running and no samples, and the breakdown of release
# 1.2's partition and top in func, idle and mbist (mk/power.mk)
so-power-idle: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory power-idle)

so-power-breakdown: so-power-idle so-clear-power-mbist
	$(call ci_step,$@,$(MAKE) --no-print-directory power-breakdown)

# The own power count, each SRAM charged by its enable states on every edge
# of the workload (mk/power.mk), at the partition and at the top whose
# breakdown is taken
so-power-count: $(if $(filter low,$(POWER)),so-lucerne_ec_lp,$(if $(filter sp,$(MEMORY)),so-lucerne_ec,so-lucerne_ec_clear))
	$(call ci_step,$@,$(MAKE) --no-print-directory power-count)

so-clear-shift-power: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory check-shift-power $(CLEAR_CHECK_VARS))

so-clear-handoff: so-lucerne_ec_clear
	$(call ci_step,$@,$(MAKE) --no-print-directory views-clear)

# Hand-off of release 1.2: the ECO'd top with the released partition
.PHONY: views-clear
views-clear: clear-finish clear-views
	$(MAKE) --no-print-directory handoff-collect $(CLEAR_CHECK_VARS)

# Release 1.4's cause ECO on the 3:1 base (tools/top_cause.mk,
# tools/top_cause_route.mk): its build, sign-off, and the project's checks
# with the ECO'd top in place of the base's. The chains are the base's.
CAUSE_CHECK_VARS = SO_TOP=lucerne_ec_tall_cause HANDOFF_TOP_BUILD=$(CAUSE_BUILD) CHECKS=$(BUILD)/checks_cause \
	HANDOFF=$(BUILD)/handoff_cause PORT_TIMING=$(BUILD)/port_timing_cause NETSIM_BUILD=$(BUILD)/netsim_cause \
	SCAN_BUILD=$(BUILD)/scan_cause/shift SCAN_TOP_NETLIST=$(CAUSE_BUILD)/final.v \
	SCAN_TOP_CHAINS=$(TOP_BUILD)/reports/scan_chains.tsv FOURSTATE_TOP_NETLIST=$(CAUSE_BUILD)/synth/lucerne_ec.v \
	BIST_TOP_NETLIST=$(CAUSE_BUILD)/final.v NETSIM_RTL="$(CAUSE_RTL)" FOURSTATE_ARGS=+idcode=3EC01001

so-cause-build: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory cause-finish cause-views cause-equivalence)

so-lucerne_ec_tall_cause: so-lucerne_ec so-cause-build
	$(call ci_step,$@,signoff run signoff/lucerne_ec_tall_cause.toml --out $(SIGNOFF_DIR)/lucerne_ec_tall_cause)

# The spares on the ECO'd top: those taken are counted, the rest still reach
so-cause-spares: so-cause-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-cause-spares)

# The patched bench's cause tests on the ECO'd top's final netlist
so-cause-netlist: so-cause-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-cause-netlist)

so-cause-scan: so-cause-build
	$(call ci_step,$@,$(MAKE) --no-print-directory scan-check $(CAUSE_CHECK_VARS))

so-cause-fourstate: so-cause-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-fourstate check-fourstate-netlist $(CAUSE_CHECK_VARS) \
		FOURSTATE_TOP_NETLIST=$(CAUSE_BUILD)/final.v FOURSTATE_BAND_NETLIST=$(BUILD)/ec_band/final.v)

so-cause-bist-netlist: so-cause-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-bist-netlist $(CAUSE_CHECK_VARS))

so-cause-flat-timing: so-lucerne_ec_tall_cause
	$(call ci_step,$@,$(MAKE) --no-print-directory check-flat-timing $(CAUSE_CHECK_VARS))

so-cause-ir-em: so-lucerne_ec_tall_cause
	$(call ci_step,$@,$(MAKE) --no-print-directory check-ir-em $(CAUSE_CHECK_VARS))

so-cause-block-figures: so-lucerne_ec_tall_cause
	$(call ci_step,$@,$(MAKE) --no-print-directory check-block-figures $(CAUSE_CHECK_VARS))

so-cause-power-mbist: so-lucerne_ec_tall_cause so-power-mbist
	$(call ci_step,$@,signoff run signoff/lucerne_ec_tall_cause.toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" -D band_signoff=$(POWER_OUT)/$(SO_BAND)_mbist \
		--out $(POWER_OUT)/lucerne_ec_tall_cause_mbist)

so-cause-shift-power: so-lucerne_ec_tall_cause
	$(call ci_step,$@,$(MAKE) --no-print-directory check-shift-power $(CAUSE_CHECK_VARS))

so-cause-handoff: so-lucerne_ec_tall_cause
	$(call ci_step,$@,$(MAKE) --no-print-directory views-cause)

# Hand-off of release 1.4's ECO'd top with the base's partition
.PHONY: views-cause
views-cause: cause-finish cause-views
	$(MAKE) --no-print-directory handoff-collect $(CAUSE_CHECK_VARS)
