# Flat timing of both levels, run by laypnr
# Sign-off folders, build folder and kit views are set in mk/checks.mk.

LAYPNR ?= laypnr

# Modes and their constraints as the top's sign-off configuration declares them,
# each as NAME=SDC[,SDC]
FLAT_MODES = $(shell python3 -c 'import sys, tomllib; print(*(m["name"] + "=" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/lucerne_ec.checks.toml)

# Corners: the kit names the SRAMs' fast corner after -55 C
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_SRAM_CORNER_slow_1p08V_125C := slow_1p08V_125C
FLAT_SRAM_CORNER_fast_1p32V_m40C := fast_1p32V_m55C
flat_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach name,$(CHECK_SRAMS),$(SRAM_KIT)/lib/$(name)_$(FLAT_SRAM_CORNER_$(1)).lib)

# One laypnr session for each mode at each corner
define flat_run
	env MODE=$$mode CORNER=$(1) SDC="$$sdc" LIBS="$(call flat_libs,$(1))" \
		TOP_NETLIST=$(CHECK_TOP)/layout/final.v BAND_NETLIST=$(CHECK_BAND)/layout/final.v \
		TOP_SPEF=$(CHECK_TOP)/parasitics/$(1).spef BAND_SPEF=$(CHECK_BAND)/parasitics/$(1).spef \
		REPORT=$(CHECKS)/flat_timing/$$mode.$(1).rpt PATHS=$(CHECKS)/flat_timing/$$mode.$(1).paths \
		$(LAYPNR) -threads $(THREADS) -exit -no_init scripts/flat_timing.tcl \
		> $(CHECKS)/flat_timing/$$mode.$(1).log 2>&1 || status=1; \
	cat $(CHECKS)/flat_timing/$$mode.$(1).rpt >> $(CHECKS)/flat_timing.rpt 2>/dev/null \
		|| { printf '%-6s %-16s  cannot run: ' $$mode $(1); grep -m1 'flat_timing:\|Error' $(CHECKS)/flat_timing/$$mode.$(1).log \
		|| echo see the log; } >> $(CHECKS)/flat_timing.rpt;
endef

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing.rpt $(CHECKS)/flat_timing/*
	@test -n "$(FLAT_MODES)" || { echo "check-flat-timing: no mode read from signoff/lucerne_ec.checks.toml"; exit 1; }
	@printf '%-6s %-16s  %-5s %8s %10s  %-5s %8s %10s\n' mode corner check wns tns check wns tns > $(CHECKS)/flat_timing.rpt
	@status=0; \
	for entry in $(FLAT_MODES); do \
		mode=$${entry%%=*}; \
		sdc=$$(echo $${entry#*=} | tr , ' '); \
		$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(corner))) \
	done; \
	{ echo; echo "Worst paths of each run: $(CHECKS)/flat_timing/MODE.CORNER.paths"; \
		if [ $$status = 0 ]; then echo PASS; else echo FAIL; fi; } >> $(CHECKS)/flat_timing.rpt; \
	cat $(CHECKS)/flat_timing.rpt; \
	exit $$status

# Scan shift power, an estimate at the typical corner (scripts/shift_power.tcl)
SHIFT_POWER_SDC ?= constraints/lucerne_ec_shift.sdc
.PHONY: check-shift-power
check-shift-power:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/shift_power.rpt
	env SDC=$(SHIFT_POWER_SDC) \
		LIBS="$(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach name,$(CHECK_SRAMS),$(SRAM_KIT)/lib/$(name)_typ_1p20V_25C.lib)" \
		TOP_NETLIST=$(CHECK_TOP)/layout/final.v BAND_NETLIST=$(CHECK_BAND)/layout/final.v \
		TOP_SPEF=$(CHECK_TOP)/parasitics/typ_1p20V_25C.spef BAND_SPEF=$(CHECK_BAND)/parasitics/typ_1p20V_25C.spef \
		REPORT=$(CHECKS)/shift_power.rpt $(LAYPNR) -threads $(THREADS) -exit -no_init scripts/shift_power.tcl \
		> $(CHECKS)/shift_power.log 2>&1; status=$$?; tail -3 $(CHECKS)/shift_power.log; exit $$status

# The SRAM clock tap test on the partition's routed database (tests/cases/sram_clock)
.PHONY: sram-clock-gated-tap
sram-clock-gated-tap:
	env ODB=$(BUILD)/ec_band/final.odb $(LAYPNR) -threads 1 -exit -no_init tests/cases/sram_clock/gated_tap.tcl
