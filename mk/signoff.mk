# Sign-off of every level from a clean checkout
# Both levels are built to GDS first, then each level's sign-off runs whole,
# one at a time, partition first, and then the project's own checks. Every
# step runs even when an earlier one fails; the summary counts them.

SIGNOFF_OUT = $(BUILD)/signoff-summary
SIGNOFF_STEPS = so-build so-ec_band so-lucerne_ec so-scan so-fourstate so-bist-netlist so-flat-timing so-ir-em so-block-figures \
	so-power-mbist so-shift-power so-handoff

.PHONY: signoff views $(SIGNOFF_STEPS)
signoff:
	@rm -rf $(SIGNOFF_OUT)
	@mkdir -p $(SIGNOFF_OUT)
	@-$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS) CI_OUT=$(SIGNOFF_OUT)
	@python3 scripts/ci_summary.py $(SIGNOFF_OUT) $(SIGNOFF_STEPS)

views: handoff

so-build:
	$(call ci_step,$@,$(MAKE) --no-print-directory band-gds band-views top-finish top-views)

so-ec_band: so-build
	$(call ci_step,$@,signoff run signoff/$(SO_BAND).toml --out $(SIGNOFF_DIR)/$(SO_BAND))

so-lucerne_ec: so-ec_band
	$(call ci_step,$@,signoff run signoff/$(SO_TOP).toml --out $(SIGNOFF_DIR)/$(SO_TOP))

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

# It comes after so-ir-em in the list, whose maps it collects even when that
# check fails on its limits.
so-handoff: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory handoff-collect)

# README picture, from the merged GDS of the top
.PHONY: readme-picture
readme-picture: $(BUILD)/lucerne_ec/final.gds scripts/gds_picture.py
	klayout -zz -rd gds=$(BUILD)/lucerne_ec/final.gds -rd png=doc/images/lucerne_ec.png -rd width=1600 -r scripts/gds_picture.py
