# The BISTSTAT reset repair on every top that make signoff builds
# (doc/plan.rst, "BISTSTAT during rst_n"): each repaired top is built, signed
# off with its own configuration and given every project check again, as the
# top that it repairs was. The partitions are the tops' own, unchanged.

# The cone comparison's record: the repair adds no register, so the scan
# chains stay the start's
BISTSTAT_RECORD ?= $(BISTSTAT_BUILD)/reports/cone_record.txt
.PHONY: check-biststat-record biststat-frozen lp-biststat-frozen
check-biststat-record:
	@grep -qx 'new registers: 0' $(BISTSTAT_RECORD) || { echo "$(BISTSTAT_RECORD): the repair must add no register"; false; }

# The committed [frozen] table must be the one that this build gives
BISTSTAT_FROZEN ?= signoff/$(BISTSTAT_LEVEL).frozen.toml
biststat-frozen: $(BISTSTAT_BUILD)/edits.tsv
	diff -u $(BISTSTAT_FROZEN) $(BISTSTAT_BUILD)/reports/frozen.toml \
		|| { echo "$(BISTSTAT_FROZEN) differs from the table of this build: copy $(BISTSTAT_BUILD)/reports/frozen.toml"; false; }

# Release 1.5's repaired top is release 1.2's, so its table is that one's,
# read from the 5:1 build folder
LP_BISTSTAT_FROZEN ?= signoff/lucerne_ec_lp_biststat.frozen.toml
lp-biststat-frozen:
	sed 's|"\$$build/lucerne_ec_clear_biststat/|"build/lucerne_ec_clear_biststat/|' signoff/lucerne_ec_clear_biststat.frozen.toml \
		| diff -u - $(LP_BISTSTAT_FROZEN) || { echo "$(LP_BISTSTAT_FROZEN) differs from the table of release 1.2 with the repair"; false; }

# Their bad inputs: a record with a new register, a table whose start moved
# and release 1.5's table with release 1.2's start path unchanged
case-biststat-record:
	$(call expect_failure,$@,$(MAKE) --no-print-directory check-biststat-record \
		BISTSTAT_RECORD=tests/cases/biststat/cone_record_register.txt,the repair must add no register)

case-lp-biststat-frozen:
	$(call expect_failure,$@,$(MAKE) --no-print-directory lp-biststat-frozen \
		LP_BISTSTAT_FROZEN=signoff/lucerne_ec_clear_biststat.frozen.toml,differs from the table of release 1.2 with the repair)

# The port check of release 1.0's repaired top without --tap-reset
case-port-timing-tap-reset:
	$(call expect_failure,$@,python3 scripts/port_table.py bands --model $(BUILD)/port_timing_lucerne_ec_biststat/unbanded \
		--flat $(BUILD)/port_timing_lucerne_ec_biststat/flat --output $(CASES)/tap_reset_bands.tsv,rst_n setup is timed on tck$(comma) not clk)

case-biststat-frozen:
	@mkdir -p $(CASES)
	sed 's|/start/start.def|/start/old.def|' $(BISTSTAT_BUILD)/reports/frozen.toml > $(CASES)/biststat_frozen.toml
	$(call expect_failure,$@,$(MAKE) --no-print-directory biststat-frozen BISTSTAT_FROZEN=$(CASES)/biststat_frozen.toml,differs from the table of this build)

# biststat_steps TAG, SELECT, LEVEL, FOLDER, BUILD_TARGETS, RTL, FOURSTATE, BIST_CHECK,
#                CHAINS, AFTER, BAND_STEP, BAND_MBIST, BAND_MBIST_STEP, NETLIST_TESTS, DEFINES
define biststat_steps
BISTSTAT_CHECK_VARS_$(strip $(1)) = SO_TOP=$(strip $(3)) HANDOFF_TOP_BUILD=$(strip $(4)) CHECKS=$(BUILD)/checks_$(strip $(3)) \
	HANDOFF=$(BUILD)/handoff_$(strip $(3)) PORT_TIMING=$(BUILD)/port_timing_$(strip $(3)) NETSIM_BUILD=$(BUILD)/netsim_$(strip $(3)) \
	SCAN_BUILD=$(BUILD)/scan_$(strip $(3))/shift SCAN_TOP_NETLIST=$(strip $(4))/final.v SCAN_TOP_CHAINS=$(strip $(9)) \
	FOURSTATE_TOP_NETLIST=$(strip $(4))/synth/lucerne_ec.v BIST_TOP_NETLIST=$(strip $(4))/final.v NETSIM_RTL="$(strip $(6))" \
	FOURSTATE_ARGS=$(strip $(7)) PORT_TABLE_OPTIONS=--tap-reset
SIGNOFF_STEPS_BISTSTAT += so-$(strip $(1))-build so-$(strip $(3)) so-$(strip $(1))-scan so-$(strip $(1))-fourstate so-$(strip $(1))-bist-netlist \
	so-$(strip $(1))-netlist-tests so-$(strip $(1))-flat-timing \
	so-$(strip $(1))-ir-em so-$(strip $(1))-block-figures so-$(strip $(1))-power-mbist so-$(strip $(1))-shift-power so-$(strip $(1))-handoff
.PHONY: so-$(strip $(1))-build so-$(strip $(3)) so-$(strip $(1))-scan so-$(strip $(1))-fourstate so-$(strip $(1))-bist-netlist \
	so-$(strip $(1))-netlist-tests so-$(strip $(1))-flat-timing \
	so-$(strip $(1))-ir-em so-$(strip $(1))-block-figures so-$(strip $(1))-power-mbist so-$(strip $(1))-shift-power so-$(strip $(1))-handoff

so-$(strip $(1))-build: $(strip $(10))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory $(strip $(5)) $(strip $(2)))

so-$(strip $(3)): $(strip $(11)) so-$(strip $(1))-build
	$$(call ci_step,$$@,signoff run signoff/$(strip $(3)).toml --out $$(SIGNOFF_DIR)/$(strip $(3)) $$(BISTSTAT_SIGNOFF_RECORD))

so-$(strip $(1))-scan: so-$(strip $(1))-build
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory scan-check $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

so-$(strip $(1))-fourstate: so-$(strip $(1))-build
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-fourstate check-fourstate-netlist $$(BISTSTAT_CHECK_VARS_$(strip $(1))) \
		FOURSTATE_TOP_NETLIST=$(strip $(4))/final.v FOURSTATE_BAND_NETLIST=$$(BAND_BUILD)/final.v)

so-$(strip $(1))-bist-netlist: so-$(strip $(1))-build
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory $(strip $(8)) $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

# The bench's reset_tap run, with the repair's cases, and the top's own
# netlist tests on the final netlists, in four states
so-$(strip $(1))-netlist-tests: so-$(strip $(1))-build
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_SRC=$(strip $(4))/src \
		CLEAR_BENCH_TOP_NETLIST=$(strip $(4))/final.v CLEAR_BENCH_BAND_NETLIST=$$(BAND_BUILD)/final.v \
		CLEAR_BENCH_TESTS="$(strip $(14))" CLEAR_BENCH_DEFINES="$(strip $(15))" NETSIM_BUILD=$(BUILD)/netsim_$(strip $(3)))

so-$(strip $(1))-flat-timing: so-$(strip $(3))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-flat-timing $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

so-$(strip $(1))-ir-em: so-$(strip $(3))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-ir-em $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

so-$(strip $(1))-block-figures: so-$(strip $(3))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-block-figures $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

so-$(strip $(1))-power-mbist: so-$(strip $(3)) $(strip $(13))
	$$(call ci_step,$$@,signoff run signoff/$(strip $(3)).toml --only power -D power_mode=mbist \
		-D "power_workload=test=bist +period_ns=$$(CLK_PERIOD)" -D band_signoff=$(strip $(12)) \
		--out $$(POWER_OUT)/$(strip $(3))_mbist)

so-$(strip $(1))-shift-power: so-$(strip $(3))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory check-shift-power $$(BISTSTAT_CHECK_VARS_$(strip $(1))))

so-$(strip $(1))-handoff: so-$(strip $(3))
	$$(call ci_step,$$@,$$(MAKE) --no-print-directory handoff-collect $$(BISTSTAT_CHECK_VARS_$(strip $(1))))
endef

# BISTSTAT_SIGNOFF_RECORD=--record writes the repaired tops' figures to
# runs/signoff.csv, as SIGNOFF_RECORD does for the others
BISTSTAT_SIGNOFF_RECORD ?=
BISTSTAT_BUILD_TARGETS := biststat-finish biststat-views biststat-frozen biststat-equivalence
BISTSTAT_RTL_OF = $(call json_files,designs/$(1).json)
SIGNOFF_STEPS_BISTSTAT :=

# Release 1.0 and release 1.2's ECO'd top; the 160 MHz grade
ifeq ($(OUTLINE)$(POWER)$(MEMORY),widenormaldp)
$(eval $(call biststat_steps,biststat,BISTSTAT_OF=top,lucerne_ec$(LEVEL_SUFFIX)_biststat,$(BUILD)/lucerne_ec_biststat, \
	$(BISTSTAT_BUILD_TARGETS),$(call BISTSTAT_RTL_OF,lucerne_ec$(LEVEL_SUFFIX)_biststat),,check-bist-netlist, \
	$(TOP_BUILD)/reports/scan_chains.tsv,so-build,so-ec_band,$$(POWER_OUT)/$(SO_BAND)_mbist,so-power-mbist,reset_tap))
ifeq ($(GRADE),140)
$(eval $(call biststat_steps,biststat-clear,BISTSTAT_OF=clear,lucerne_ec_clear_biststat,$(BUILD)/lucerne_ec_clear_biststat, \
	$(BISTSTAT_BUILD_TARGETS),$(call BISTSTAT_RTL_OF,lucerne_ec_clear_biststat),+idcode=2EC01001,check-bist-netlist, \
	$(BUILD)/lucerne_ec_clear/reports/scan_chains.tsv,so-clear-build,so-ec_band,$$(POWER_OUT)/$(SO_BAND)_mbist,so-power-mbist, \
	reset_tap clear))
endif
endif

# The 3:1 base and release 1.4.1's ECO'd top, on their spares
ifeq ($(OUTLINE),tall)
$(eval $(call biststat_steps,biststat,CAUSE_VARIANT=biststat,lucerne_ec_tall_biststat,$(BUILD)/lucerne_ec_tall_biststat, \
	cause-finish cause-views cause-equivalence,$(call BISTSTAT_RTL_OF,lucerne_ec_tall_biststat),+idcode=2EC01001, \
	check-bist-netlist,$(TOP_BUILD)/reports/scan_chains.tsv,so-build,so-ec_band,$$(POWER_OUT)/$(SO_BAND)_mbist,so-power-mbist, \
	reset_tap clear))
$(eval $(call biststat_steps,biststat-cause,CAUSE_VARIANT=cause_biststat,lucerne_ec_tall_cause_biststat, \
	$(BUILD)/lucerne_ec_tall_cause_biststat,cause-edits cause-finish cause-views cause-equivalence, \
	$(call BISTSTAT_RTL_OF,lucerne_ec_tall_cause_biststat),+idcode=3EC01001,check-bist-netlist, \
	$(TOP_BUILD)/reports/scan_chains.tsv,so-cause-build,so-ec_band,$$(POWER_OUT)/$(SO_BAND)_mbist,so-power-mbist, \
	reset_tap clear cause))
endif

# Release 1.5: release 1.2's repaired top with the low-power partition
ifeq ($(POWER),low)
$(eval $(call biststat_steps,biststat,LP_OF=biststat,lucerne_ec_lp_biststat,$(BUILD)/lucerne_ec_lp_biststat, \
	lp-top lp-biststat-frozen,$(call BISTSTAT_RTL_OF,lucerne_ec_lp_biststat),+idcode=2EC01001,check-bist-netlist, \
	build/lucerne_ec_clear/reports/scan_chains.tsv,so-lp-build,so-ec_band_lp,$$(POWER_OUT)/ec_band_lp_mbist,so-lp-power-mbist, \
	reset_tap clear))
endif

# Releases 1.6 and 1.7
ifeq ($(MEMORY),sp)
$(eval $(call biststat_steps,biststat,BISTSTAT_OF=top,lucerne_ec$(LEVEL_SUFFIX)_biststat,$(BUILD)/lucerne_ec_biststat, \
	$(BISTSTAT_BUILD_TARGETS),$(call BISTSTAT_RTL_OF,lucerne_ec$(LEVEL_SUFFIX)_biststat),+idcode=2EC01001, \
	check-bist-netlist-sp,$(TOP_BUILD)/reports/scan_chains.tsv,so-build,so-ec_band,$$(POWER_OUT)/$(SO_BAND)_mbist,so-power-mbist, \
	reset_tap clear $(if $(SP_POWER),$(STRIP_TESTS)),$(if $(SP_POWER),$(STRIP_PROBES))))
endif
