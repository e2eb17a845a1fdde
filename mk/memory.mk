# Release 1.6, the single-port memory derivative (MEMORY=sp)
# Both levels are synthesized from a copy of the sources with eco/clear/,
# eco/power/ and eco/sp/ applied, laid out anew and signed off with their own
# configurations. Every project check runs on them as on release 1.0.
# Release 1.7 (MEMORY=sp POWER=low) applies its own patches after these, each
# from a folder of its own, in this order.
SP_POWER_PATCHES := $(sort $(wildcard eco/sp_strips/*.patch))

ifeq ($(MEMORY),sp)
SP_SRC := $(BUILD)/src
SP_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/power/*.patch)) $(sort $(wildcard eco/sp/*.patch)) \
	$(if $(SP_POWER),$(SP_POWER_PATCHES))
SP_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)

# Patched copy of the sources
$(eval $(call content_stamp,$(SP_SRC).sha,$(SP_PATCHES) $(SP_SOURCES)))
$(SP_SRC)/done: $(SP_SRC).sha
	rm -rf $(SP_SRC) && mkdir -p $(SP_SRC)
	cp -r rtl model tb $(SP_SRC)/
	for patch in $(SP_PATCHES); do patch -d $(SP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(sort $(SYNTH_BAND_RTL) $(SYNTH_TOP_RTL)): $(SP_SRC)/done
	@test -f $@

.PHONY: sp-src
sp-src: $(SP_SRC)/done


SIGNOFF_STEPS_SP := so-build so-ec_band so-lucerne_ec so-scan so-fourstate so-sp-bist-netlist so-sp-clear-netlist \
	so-flat-timing so-ir-em so-block-figures so-power-mbist so-shift-power so-sp-ir-em-shift so-handoff so-sp-idle so-sp-breakdown so-power-count \
	$(if $(SP_POWER),so-sp-strips-rtl so-sp-floorplan-same)

# Release 1.7 keeps release 1.6's floorplan at both levels (mk/checks.mk)
.PHONY: so-sp-floorplan-same
so-sp-floorplan-same: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-floorplan-same)

so-build: sp-src

# BIST on the final netlists, with a stuck bit in either half of a state or
# weight word, in each quarter of a power word and a bit-mask fault
.PHONY: so-sp-bist-netlist
so-sp-bist-netlist: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-bist-netlist-sp)

# Scan shift's estimate (158.8 mW) lies above the derivative's functional
# peak, so IR drop and current density are held at it too, scaled from the
# functional run (an estimate)
.PHONY: so-sp-ir-em-shift
so-sp-ir-em-shift: so-shift-power
	$(call ci_step,$@,$(MAKE) --no-print-directory check-ir-em-shift)

# Power with the clocks running and no samples, and the breakdown in func,
# idle and mbist (mk/power.mk)
.PHONY: so-sp-idle so-sp-breakdown
so-sp-idle: so-lucerne_ec
	$(call ci_step,$@,$(MAKE) --no-print-directory power-idle)

so-sp-breakdown: so-sp-idle so-power-mbist
	$(call ci_step,$@,$(MAKE) --no-print-directory power-breakdown)

# The clear tests of release 1.2's bench on both final netlists, and in
# release 1.7 the strip tests (eco/sp_strips/tb_tests.patch) as well, on
# the netlists and on the RTL. They watch the partitions' pins, so they are
# built with their probes (tools/netsim.mk) and sign-off's bench leaves them out.
SP_NETLIST_TESTS := clear $(if $(SP_POWER),$(STRIP_TESTS))
.PHONY: so-sp-clear-netlist so-sp-strips-rtl
so-sp-clear-netlist: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_SRC=$(SP_SRC) \
		CLEAR_BENCH_TOP_NETLIST=$(TOP_BUILD)/final.v CLEAR_BENCH_BAND_NETLIST=$(BAND_BUILD)/final.v \
		CLEAR_BENCH_TESTS="$(SP_NETLIST_TESTS)" $(if $(SP_POWER),CLEAR_BENCH_DEFINES=$(STRIP_PROBES)))

so-sp-strips-rtl: so-build
	$(call ci_step,$@,$(MAKE) --no-print-directory check-strips-rtl CLEAR_BENCH_SRC=$(SP_SRC))
endif
