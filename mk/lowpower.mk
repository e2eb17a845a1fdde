# Release 1.5, the low-power block (POWER=low)
# The partition is built from a copy of the sources with eco/clear/ and then
# eco/power/ applied; the top is release 1.2's ECO'd top with that partition
# (tools/top_lowpower.mk). Both levels are signed off with their own
# configurations, and every project check runs again on them.

# Release 1.0's partition: the mean clock arrival at its port registers in
# func at the slow and fast corners, from run 55's sign-off, in ns
INSERTION_REFERENCE := --reference slow=0.9886 --reference fast=0.4108

ifeq ($(POWER),low)
POWER_SRC := $(BUILD)/src
POWER_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/power/*.patch))
POWER_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)

# Patched copy of the sources
$(eval $(call content_stamp,$(POWER_SRC).sha,$(POWER_PATCHES) $(POWER_SOURCES)))
$(POWER_SRC)/done: $(POWER_SRC).sha
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	cp -r rtl model tb $(POWER_SRC)/
	for patch in $(POWER_PATCHES); do patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(sort $(SYNTH_BAND_RTL) $(SYNTH_TOP_RTL)): $(POWER_SRC)/done
	@test -f $@

.PHONY: power-src
power-src: $(POWER_SRC)/done

# Release 1.0's routed partition, on which the ECO starts
$(BAND_ECO_START): FORCE
	$(MAKE) --no-print-directory POWER=normal BUILD=build GRADE=140 OUTLINE=wide band-route

# The project's checks on the low-power levels
LP_CHECK_VARS = SO_TOP=lucerne_ec_lp HANDOFF_TOP_BUILD=$(LP_TOP) SCAN_TOP_NETLIST=$(LP_TOP)/final.v \
	SCAN_TOP_CHAINS=$(LP_TOP)/reports/scan_chains.tsv FOURSTATE_TOP_NETLIST=$(LP_TOP)/synth/lucerne_ec.v \
	BIST_TOP_NETLIST=$(LP_TOP)/final.v

SIGNOFF_STEPS_LP := so-lp-build so-ec_band_lp so-lp-insertion so-lucerne_ec_lp so-lp-scan so-lp-fourstate so-lp-bist-netlist \
	so-lp-clear-netlist so-lp-flat-timing so-lp-ir-em so-lp-block-figures so-lp-power-mbist so-lp-shift-power \
	so-lp-handoff so-lp-idle so-lp-breakdown so-power-count
.PHONY: $(SIGNOFF_STEPS_LP)

# The patched copy and its synthesis serve sign-off's checks of the RTL and
# the netlists; the layout is the ECO on release 1.0's
so-lp-build:
	$(call ci_step,$@,$(MAKE) --no-print-directory power-src synth-ec_band band-gds band-views lp-top)

so-ec_band_lp: so-lp-build
	$(call ci_step,$@,signoff run signoff/ec_band_lp.toml --out $(SIGNOFF_DIR)/ec_band_lp)

so-lucerne_ec_lp: so-ec_band_lp
	$(call ci_step,$@,signoff run signoff/lucerne_ec_lp.toml --out $(SIGNOFF_DIR)/lucerne_ec_lp)

# The partition's clock arrival at its port registers, against release 1.0's
# (run 55), to which the top's tree is balanced
so-lp-insertion: so-ec_band_lp
	$(call ci_step,$@,python3 scripts/check_insertion.py --signoff $(SIGNOFF_DIR)/ec_band_lp $(INSERTION_REFERENCE))

so-lp-scan: so-lp-build
	$(call ci_step,$@,$(MAKE) --no-print-directory scan-check $(LP_CHECK_VARS))

so-lp-fourstate: so-lp-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-fourstate check-fourstate-netlist $(LP_CHECK_VARS) \
		FOURSTATE_TOP_NETLIST=$(LP_TOP)/final.v FOURSTATE_BAND_NETLIST=$(BAND_BUILD)/final.v)

so-lp-bist-netlist: so-lp-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-bist-netlist $(LP_CHECK_VARS))

# The clear tests of release 1.2's bench on both final netlists
so-lp-clear-netlist: so-lp-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_SRC=$(POWER_SRC) \
		CLEAR_BENCH_TOP_NETLIST=$(LP_TOP)/final.v CLEAR_BENCH_BAND_NETLIST=$(BAND_BUILD)/final.v)

so-lp-flat-timing: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory check-flat-timing $(LP_CHECK_VARS))

so-lp-ir-em: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory check-ir-em $(LP_CHECK_VARS))

so-lp-block-figures: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory check-block-figures $(LP_CHECK_VARS))

so-lp-power-mbist: so-lucerne_ec_lp
	$(call ci_step,$@,signoff run signoff/ec_band_lp.toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" --out $(POWER_OUT)/ec_band_lp_mbist && \
		signoff run signoff/lucerne_ec_lp.toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$(CLK_PERIOD)" -D band_signoff=$(POWER_OUT)/ec_band_lp_mbist \
		--out $(POWER_OUT)/lucerne_ec_lp_mbist)

so-lp-shift-power: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory check-shift-power $(LP_CHECK_VARS))

so-lp-idle: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory power-idle)

so-lp-breakdown: so-lp-idle so-lp-power-mbist
	$(call ci_step,$@,$(MAKE) --no-print-directory power-breakdown)

so-lp-handoff: so-lucerne_ec_lp
	$(call ci_step,$@,$(MAKE) --no-print-directory handoff-collect $(LP_CHECK_VARS))
endif
