# Checks of the targets that sign-off does not measure
# Each reads the sign-off runs of both levels and fails when an input is missing.

CHECKS := $(BUILD)/checks
CHECK_TOP ?= $(SIGNOFF_DIR)/$(SO_TOP)
CHECK_BAND ?= $(SIGNOFF_DIR)/$(SO_BAND)
CHECK_BAND_LEF ?= $(BUILD)/ec_band/views/ec_band.lef

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist $(SYNTH_MACROS)
CHECK_TECH_LEF ?= $(KIT_PLATFORM)/lef/sg13g2_tech.lef
CHECK_LEFS = $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach name,$(CHECK_SRAMS),$(SRAM_KIT)/lef/$(name).lef) \
	$(CHECK_BAND_LEF)

.PHONY: check-ir-em check-block-figures checks

# Static drop of both levels together and supply current density
check-ir-em:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/ir_em.rpt $(CHECKS)/ir_map.png $(CHECKS)/em_map.png
	python3 scripts/ir_em.py --top $(CHECK_TOP) --partition $(CHECK_BAND) \
		--lef $(CHECK_TECH_LEF) $(CHECK_LEFS) --report $(CHECKS)/ir_em.rpt --pictures $(CHECKS)

# The same at scan shift's peak where it lies above the functional one: the
# functional run's drops and currents scaled to the shift estimate
# (scripts/shift_power.tcl), itself an estimate
.PHONY: check-ir-em-shift
check-ir-em-shift:
	@mkdir -p $(CHECKS)/ir_em_shift
	@rm -f $(CHECKS)/ir_em_shift.rpt
	load=$$(awk '$$1 == "Total" && NF == 6 {printf "%.3f", $$5 * 1e3}' $(CHECKS)/shift_power.rpt) && \
		test -n "$$load" || { echo "check-ir-em-shift: no total in $(CHECKS)/shift_power.rpt"; exit 1; }; \
	python3 scripts/ir_em.py --top $(CHECK_TOP) --partition $(CHECK_BAND) --load-mw $$load --load-name "scan shift" \
		--lef $(CHECK_TECH_LEF) $(CHECK_LEFS) --report $(CHECKS)/ir_em_shift.rpt --pictures $(CHECKS)/ir_em_shift

# Flat utilization, channels and clock figures
check-block-figures:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/block_figures.rpt
	python3 scripts/block_figures.py --top $(CHECK_TOP) --partition $(CHECK_BAND) \
		--lef $(CHECK_LEFS) --report $(CHECKS)/block_figures.rpt --floorplan $(OUTLINE) \
		$(if $(filter sp,$(MEMORY)),--limits signoff/lucerne_ec_sp.limits.toml)

# All of them, each run even when another fails
checks:
	@status=0; \
	for target in check-flat-timing check-ir-em check-block-figures; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Floorplan check on the placed partition, with the block outline
# The single-port derivative's outline is read through flow/common/outline.tcl,
# which sources the file that OUTLINE_DERIVATIVE names.
.PHONY: check-floorplan
check-floorplan: $(BAND_BUILD)/place.odb
	$(if $(filter sp,$(MEMORY)),env OUTLINE_DERIVATIVE=$(lastword $(OUTLINE_FILES))) python3 scripts/check_floorplan.py \
		--def $(BAND_BUILD)/place.def --settings $(BAND_FLOW)/settings.tcl \
		--outline $(lastword $(OUTLINE_FILES)) --floorplan $(if $(filter sp,$(MEMORY)),sp,$(OUTLINE))
ifneq ($(BAND_SPARES),)
	$(call spare_check,$(BAND_BUILD)/place.def,$(BAND_BUILD),ec_band_placed)
endif

# Spare cells
# Counts and reach of each kind, the spares' wiring, and on the final
# layouts that no spare was moved, resized or removed after placement.
SPARE_REPORTS = $(BUILD)/spares
SPARE_LEFS := --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARE_TOP_LEFS := $(SPARE_LEFS) --lef $(BAND_BUILD)/views/ec_band.lef
#   $(call spare_check,DEF,LEVEL_BUILD,REPORT_NAME,[MORE])
define spare_check
	@mkdir -p $(SPARE_REPORTS)
	python3 scripts/check_spares.py --def $(1) --plan $(2)/reports/spares.tsv \
		$(if $(filter $(BAND_BUILD),$(2)),$(SPARE_LEFS),$(SPARE_TOP_LEFS)) --report $(SPARE_REPORTS)/$(3).rpt $(4)
endef

.PHONY: check-spares
check-spares: $(BAND_BUILD)/final.def $(TOP_BUILD)/final.def
	$(call spare_check,$(BAND_BUILD)/final.def,$(BAND_BUILD),ec_band,--start $(BAND_BUILD)/place.def)
	$(call spare_check,$(TOP_BUILD)/final.def,$(TOP_BUILD),lucerne_ec,--start $(TOP_BUILD)/place.def)

# The ECO'd top's spares, against the base's placement: the taken ones are
# counted, and the reach that the free ones leave is reported, not held,
# since every change uses up spares
.PHONY: check-cause-spares check-cause-netlist
check-cause-spares: $(CAUSE_BUILD)/final.def
	$(call spare_check,$(CAUSE_BUILD)/final.def,$(TOP_BUILD),lucerne_ec_tall_cause,--start $(TOP_BUILD)/place.def --reach-reported \
		$(if $(CAUSE_RENAME),--taken-flops $(CAUSE_BUILD)/reports/registers.tsv))

# The cause tests of the patched bench on the ECO'd top's final netlist
check-cause-netlist: $(CAUSE_BUILD)/final.v
	$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_TESTS=cause CLEAR_BENCH_SRC=$(CAUSE_BUILD)/src \
		CLEAR_BENCH_TOP_NETLIST=$(CAUSE_BUILD)/final.v NETSIM_BUILD=$(BUILD)/netsim_cause

# The frozen base of the 3:1 derivative (release 1.4): a rebuilt base must
# have the final DEFs whose hashes were recorded at the release
BASE_HASHES := signoff/tall_base.sha256
.PHONY: check-base
check-base: $(BAND_BUILD)/final.def $(TOP_BUILD)/final.def
	python3 scripts/check_base.py --hashes $(BASE_HASHES) --root $(BUILD)

# Failure cases
# Each of the project's checks runs on a bad input from tests/cases and must
# fail with the message that names the fault. A check that passes there, or
# fails only for another reason, is a miss. check-cases needs nothing built;
# check-cases-layout derives its inputs from the final partition netlist and
# from both sign-off runs.
CASES ?= $(BUILD)/cases
FLOORPLAN_CASES := tests/cases/floorplan
FIGURE_CASES := tests/cases/block_figures
FIGURE_LEFS := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(FIGURE_CASES)/ec_band.lef
HANDOFF_CASES := tests/cases/handoff
SPARE_CASES := tests/cases/spares
comma := ,

# expect_failure NAME,COMMAND,MESSAGE
define expect_failure
	@mkdir -p $(CASES)
	@if $(2) > $(CASES)/$(1).log 2>&1; then \
		echo "FAIL $(1): the check passed"; exit 1; \
	elif grep -qF -- '$(3)' $(CASES)/$(1).log; then \
		echo "PASS $(1): $(3)"; \
	else \
		echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(CASES)/$(1).log; exit 1; \
	fi
endef

floorplan_case = python3 scripts/check_floorplan.py --outline $(FLOORPLAN_CASES)/$(1)
sp_floorplan_case = env OUTLINE_DERIVATIVE=flow/common/outline_sp.tcl python3 scripts/check_floorplan.py \
	--outline flow/common/outline_sp.tcl --floorplan sp --def $(FLOORPLAN_CASES)/$(1)
handoff_case = python3 scripts/handoff.py --level lucerne_ec --out $(CASES)/handoff --final-def $(HANDOFF_CASES)/final.def \
	--taps 5 --signoff $(HANDOFF_CASES)/$(1) --file lucerne_ec.lef=$(HANDOFF_CASES)/$(2)
taken_case = python3 scripts/check_spares.py --def $(SPARE_CASES)/taken.def --plan $(SPARE_CASES)/plan.tsv $(SPARE_LEFS) \
	--reach-reported --report $(CASES)/$(1).rpt
avoid_case = python3 scripts/spare_avoid.py --base $(SPARE_CASES)/$(1) --covered $(SPARE_CASES)/$(2) --output $(CASES)/$(3).tsv
figures_case = python3 scripts/block_figures.py --top $(FIGURE_CASES)/$(1) --partition $(FIGURE_CASES)/partition \
	--lef $(FIGURE_LEFS) --report $(CASES)/$(1).rpt

CASE_STEPS := case-outline-long case-outline-turned case-outline-channel case-outline-sum case-pin-order \
	case-pin-sides case-figures-aspect case-figures-area case-figures-channel case-handoff-pads case-handoff-free \
	case-handoff-stale case-outline-tall case-figures-tall case-spares-flop-unlisted case-spares-flop-no-list \
	case-spares-flop-tied case-spares-flop-other case-avoid-empty-box case-avoid-box case-avoid-base-line \
	case-avoid-covered-line case-power-breakdown case-insertion-moved case-power-count-good case-power-count-line \
	case-power-count-missing case-power-count-condition case-power-count-liberty case-power-count-instance \
	case-power-count-window case-power-count-test case-power-count-zero case-power-count-duty case-power-count-source \
	case-power-count-partition case-power-count-blocks case-power-count-goal
CASE_STEPS += case-biststat-record case-lp-biststat-frozen
CASE_STEPS += case-sp-outline-area case-sp-outline-long case-sp-outline-alone case-sp-outline-figures case-sp-srams \
	case-sp-rotated case-sp-power-facing case-sp-pin-band case-sp-channels case-sp-corridor case-sp-window case-sp-halo \
	case-sp-utilization
CASE_LAYOUT_STEPS := case-scan-cut case-ir-em-current case-ir-em-load case-tap-currents case-port-timing-parasitics \
	case-shift-power-period case-sram-clock-gated case-floorplan-tall case-clear-netlist-released \
	$(if $(BAND_SPARES),case-spares-reach case-base-changed case-cause-netlist-base) \
	$(if $(filter widenormaldp,$(OUTLINE)$(POWER)$(MEMORY)),case-biststat-frozen case-port-timing-tap-reset)

.PHONY: check-cases check-cases-layout $(CASE_STEPS) $(CASE_LAYOUT_STEPS)

case-outline-long:
	$(call expect_failure,$@,$(call floorplan_case,outline_long.tcl),FAIL block aspect: 5381.28 x 801.36 um$(comma) 6.72:1)

case-outline-turned:
	$(call expect_failure,$@,$(call floorplan_case,outline_turned.tcl),0.20:1 with the long axis north-south)

case-outline-channel:
	$(call expect_failure,$@,$(call floorplan_case,outline_channel.tcl),FAIL block width: west region 100.32 + 4 x 1100.00 + 3 channels of 45.00)

case-outline-sum:
	$(call expect_failure,$@,$(call floorplan_case,outline_sum.tcl),= 4680.80 um against 4638.24)

case-pin-order:
	$(call expect_failure,$@,$(call floorplan_case,outline_small.tcl) --top-def $(FLOORPLAN_CASES)/pins_swapped.def \
		--pin-order $(FLOORPLAN_CASES)/pins_swapped.csv,misplaced: rx0_tdata[1] before rx0_tdata[0] on the north edge)

case-pin-sides:
	$(call expect_failure,$@,python3 scripts/check_floorplan.py --def $(FLOORPLAN_CASES)/result_north.def \
		--settings $(BAND_FLOW)/settings.tcl,misplaced: result_data[0] at (900.00$(comma) 747.94))

# The 5:1 outline held to the 3:1 derivative's rules
case-outline-tall:
	$(call expect_failure,$@,python3 scripts/check_floorplan.py --outline flow/common/outline.tcl --floorplan tall,4.99:1 with the long axis east-west$(comma) wanted east-west from 2.9:1 to 3.1:1)

# The single-port derivative's outline rules
case-sp-outline-area:
	$(call expect_failure,$@,$(call floorplan_case,sp_outline_small.tcl) --floorplan sp,FAIL block die area: 4120.32 x 824.04 um is 3.395 mm2$(comma) wanted 3.55 to 3.90 mm2)

case-sp-outline-long:
	$(call expect_failure,$@,$(call floorplan_case,outline_long.tcl) --floorplan sp,6.72:1 with the long axis east-west$(comma) wanted east-west from 4.5:1 to 5.5:1)

# The derivative's outline read alone, without the base that it extends
case-sp-outline-alone:
	$(call expect_failure,$@,env -u OUTLINE_DERIVATIVE python3 scripts/check_floorplan.py --outline flow/common/outline_sp.tcl \
		--floorplan sp,cannot read flow/common/outline_sp.tcl)

# The derivative's partition against release 1.0's outline figures
case-sp-outline-figures:
	$(call expect_failure,$@,env -u OUTLINE_DERIVATIVE python3 scripts/check_floorplan.py --outline flow/common/outline.tcl \
		--floorplan sp --def $(FLOORPLAN_CASES)/sp_partition.def,FAIL sram area: 151467 um2 of SRAMs in the layout$(comma) 250054 um2)

# The single-port derivative's SRAM, corridor and utilization rules, on cut-down partitions
case-sp-srams:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_two_port.def),not a RM_IHPSG13_1P_64x64 of one role: u_power_sram.u_macro (RM_IHPSG13_2P_256x16_c2_bm_bist))

case-sp-rotated:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_rotated.def),FAIL sram orientation: state u_state_sram.u_macro R0$(comma) power u_power_sram.u_macro R90)

case-sp-power-facing:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_power_r0.def),FAIL pin edge power: u_power_sram.u_macro R0 with its pins facing south)

case-sp-pin-band:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_power_high.def),FAIL pin edge power: u_power_sram.u_macro MX with its pins facing north$(comma) 18.90 um to u_state_sram.u_macro with 0 cells between)

case-sp-channels:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_weight_raised.def),; too wide: south edge to weight)

case-sp-corridor:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_corridor_narrow.def),FAIL corridor: 171.48 um wide from x 850.44)

case-sp-window:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_window_west.def),north pin window 400.32 to 500.16 um (99.84 um of at most 180)$(comma) not above the corridor)

case-sp-halo:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_halo_missing.def),FAIL halo power: pin side 15 um blocked: False)

case-sp-utilization:
	$(call expect_failure,$@,$(call sp_floorplan_case,sp_partition.def),FAIL utilization: 23.0% of the 1020.96 x 646.38 um core (15 um2 of cells$(comma) 151467 um2 of SRAMs))

case-figures-tall:
	$(call expect_failure,$@,$(call figures_case,long) --floorplan tall,aspect 6.72:1 east-west is not 2.9:1 to 3.1:1)

case-figures-aspect:
	$(call expect_failure,$@,$(call figures_case,long),aspect 6.72:1 east-west is not 4.5:1 to 5.5:1)

case-figures-area:
	$(call expect_failure,$@,$(call figures_case,small),die area 4085083 um2 is outside 4290000 to 4335000 um2)

case-figures-channel:
	$(call expect_failure,$@,$(call figures_case,channel),channel u_band0 to u_band1 is 50.00 um)

case-handoff-pads:
	$(call expect_failure,$@,$(call handoff_case,signoff,pads.lef),pads.lef: VDD has 4 pads$(comma) 5 wanted)

case-handoff-free:
	$(call expect_failure,$@,$(call handoff_case,signoff,topmetal2.lef),uses TopMetal2$(comma) which must stay free)

case-handoff-stale:
	$(call expect_failure,$@,$(call handoff_case,stale,pads.lef),final.def differs from the layout that sign-off ran on)

# Spare flops that hold a change's registers, on a hand-made cluster whose
# flops 1 and 2 are wired and flop 0 is free
case-spares-flop-unlisted:
	$(call expect_failure,$@,$(call taken_case,$@) --taken-flops $(SPARE_CASES)/taken_short.tsv,flop spare_c00_flop_2 D is not tied low)

case-spares-flop-no-list:
	$(call expect_failure,$@,$(call taken_case,$@),flop spare_c00_flop_1 D is not tied low)

case-spares-flop-tied:
	$(call expect_failure,$@,$(call taken_case,$@) --taken-flops $(SPARE_CASES)/taken_tied.tsv,flop spare_c00_flop_0 holds a register of the change$(comma) but its D is still tied low)

case-spares-flop-other:
	$(call expect_failure,$@,$(call taken_case,$@) --taken-flops $(SPARE_CASES)/taken_other.tsv,is no spare flop)

# Spares that a patch must leave alone, on the same cluster's dump
case-avoid-empty-box:
	$(call expect_failure,$@,$(call avoid_case,base.tsv,covered.tsv,$@) --box 0$(comma)0$(comma)30$(comma)4 \
		--box 100$(comma)0$(comma)120$(comma)8,box 100$(comma)0$(comma)120$(comma)8 holds no spare)

case-avoid-box:
	$(call expect_failure,$@,$(call avoid_case,base.tsv,covered.tsv,$@) --box 300$(comma)0$(comma)1000,unparsed box)

case-avoid-base-line:
	$(call expect_failure,$@,$(call avoid_case,base_short.tsv,covered.tsv,$@) --box 0$(comma)0$(comma)30$(comma)4,base_short.tsv:4: unparsed inst line)

case-avoid-covered-line:
	$(call expect_failure,$@,$(call avoid_case,base.tsv,covered_spaces.tsv,$@) --box 0$(comma)0$(comma)30$(comma)4,covered_spaces.tsv:3: unparsed line)

# The placed partition without one of its spare clusters
case-spares-reach:
	@mkdir -p $(CASES)/spares/reports
	python3 tests/cases/spares/drop_cluster.py --def $(BAND_BUILD)/place.def --plan $(BAND_BUILD)/reports/spares.tsv \
		--cluster c04 --output-def $(CASES)/spares/place.def --output-plan $(CASES)/spares/reports/spares.tsv
	$(call expect_failure,$@,python3 scripts/check_spares.py --def $(CASES)/spares/place.def \
		--plan $(CASES)/spares/reports/spares.tsv $(SPARE_LEFS) --report $(CASES)/spares/check.rpt,um from the nearest free)

# The cause tests on the base's final netlist, which has no cause
case-cause-netlist-base:
	$(call expect_failure,$@,$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_TESTS=cause \
		CLEAR_BENCH_SRC=$(CAUSE_BUILD)/src CLEAR_BENCH_TOP_NETLIST=$(TOP_BUILD)/final.v \
		NETSIM_BUILD=$(CASES)/cause_netlist,expected 0x3EC01001)

# The base with one byte of its top's DEF changed
case-base-changed:
	@mkdir -p $(CASES)/base/ec_band $(CASES)/base/lucerne_ec
	cp $(BAND_BUILD)/final.def $(CASES)/base/ec_band/final.def
	sed '1s/^/# changed\n/' $(TOP_BUILD)/final.def > $(CASES)/base/lucerne_ec/final.def
	$(call expect_failure,$@,python3 scripts/check_base.py --hashes $(BASE_HASHES) --root $(CASES)/base,lucerne_ec/final.def differs)

# Chain 1 of the partition loses its scan input.
case-scan-cut:
	@mkdir -p $(CASES)
	python3 tests/cases/scan/cut_chain.py --netlist $(BAND_BUILD)/final.v --chains $(BAND_BUILD)/reports/scan_chains.tsv \
		--chain 1 --output $(CASES)/cut_chain.v
	$(call expect_failure,$@,$(MAKE) --no-print-directory scan-check-ec_band SCAN_BAND_NETLIST=$(CASES)/cut_chain.v \
		SCAN_BUILD=$(CASES)/scan,scan shift check: 1 of 4 chains failed)

# One TopMetal1 segment of the partition carries a thousand times its current.
case-ir-em-current:
	@mkdir -p $(CASES)
	python3 tests/cases/ir_em/over_limit.py --top $(CHECK_TOP) --partition $(CHECK_BAND) --output $(CASES)/over_limit
	$(call expect_failure,$@,$(MAKE) --no-print-directory check-ir-em CHECK_TOP=$(CASES)/over_limit/top \
		CHECK_BAND=$(CASES)/over_limit/partition CHECKS=$(CASES)/ir_em,partition TopMetal1 at)

# A load forty times the functional one breaks the current limit
case-ir-em-load:
	@mkdir -p $(CASES)/ir_em_load
	$(call expect_failure,$@,python3 scripts/ir_em.py --top $(CHECK_TOP) --partition $(CHECK_BAND) \
		--load-mw $$(python3 -c 'import json,sys; print(40 * json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(CHECK_TOP)/report.json) --load-name test --lef $(CHECK_TECH_LEF) $(CHECK_LEFS) \
		--report $(CASES)/ir_em_load/ir_em.rpt --pictures $(CASES)/ir_em_load,FAIL)

# Pads of an abstract that the grid analysis did not feed
case-tap-currents:
	$(call expect_failure,$@,python3 scripts/tap_currents.py --lef $(HANDOFF_CASES)/pads.lef --signoff $(CHECK_TOP) \
		--report $(CASES)/tap_currents.txt,VDD pads carry)

# The partition's parasitics cut down to ten nets, at the slow corner
case-port-timing-parasitics:
	@mkdir -p $(CASES)
	python3 tests/cases/port_timing/partial_spef.py --input $(CHECK_BAND)/parasitics/$(CORNER_slow).spef \
		--output $(CASES)/partial.spef
	$(call expect_failure,$@,env VIEW=flat CORNER=slow LIBS="$(call port_libs,slow)" \
		TOP_NETLIST=$(CHECK_TOP)/layout/final.v BAND_NETLIST=$(CHECK_BAND)/layout/final.v \
		TOP_SPEF=$(CHECK_TOP)/parasitics/$(CORNER_slow).spef BAND_SPEF=$(CASES)/partial.spef \
		REPORT=$(CASES)/partial.tsv sta -threads $(THREADS) -no_splash -no_init -exit \
		scripts/port_timing.tcl,loaded drivers have no parasitics)

# Shift power estimated from the functional constraints, whose clk is not 40 ns
case-shift-power-period:
	$(call expect_failure,$@,$(MAKE) --no-print-directory check-shift-power SHIFT_POWER_SDC=constraints/lucerne_ec_func.sdc \
		CHECKS=$(CASES)/shift_power,in the shift constraints$(comma) not 40 ns)

# A tree buffer behind a clock gate offered as an SRAM's clock tap
case-sram-clock-gated:
	$(call expect_failure,$@,$(MAKE) --no-print-directory sram-clock-gated-tap,behind a clock gate$(comma) is not on the ungated clk tree)

# The 5:1 partition's placement held to the 3:1 derivative's SRAM and pin rules
case-floorplan-tall:
	$(call expect_failure,$@,python3 scripts/check_floorplan.py --def build/ec_band/place.def --outline flow/common/outline_tall.tcl \
		--floorplan tall,FAIL sram state: u_state_sram.u_macro R0 at (0.960$(comma) 592.570) FIXED$(comma) wanted R0 flush east$(comma) below the north zone)

# The clear tests on release 1.0's final netlist, which has no CLEAR register
case-clear-netlist-released:
	$(call expect_failure,$@,$(MAKE) --no-print-directory check-clear-netlist CLEAR_BENCH_TESTS=clear_timing \
		CLEAR_BENCH_SRC=build/lucerne_ec_clear/src CLEAR_BENCH_TOP_NETLIST=build/lucerne_ec/final.v \
		CLEAR_BENCH_BAND_NETLIST=build/ec_band/final.v NETSIM_BUILD=$(CASES)/clear_netlist,expected 0x1003000 with bits 3:0 set 1000)

# Every case runs even when another fails, and the last line counts them.
run_cases = passed=0; failed=0; \
	for step in $(1); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

check-cases:
	@$(call run_cases,$(CASE_STEPS))

check-cases-layout:
	@$(call run_cases,$(CASE_LAYOUT_STEPS))

# A partition whose port registers are clocked 0.064 ns later than release 1.0's
case-insertion-moved:
	$(call expect_failure,$@,python3 scripts/check_insertion.py --signoff tests/cases/insertion/moved $(INSERTION_REFERENCE),FAIL slow: mean port-register arrival 1.0530 ns against 0.9886 ns)

# Release 1.6's floorplan
# Release 1.7 keeps release 1.6's outline, pins, macros, rows, taps and grid
# at both levels, so that a chip takes it without a floorplan change. Each
# level's DEF is held to a fingerprint of release 1.6's final DEF;
# FLOORPLAN_STAGE=place holds the placed DEFs instead. The DEFs are read as
# they are, so the layout must have run first.
FLOORPLAN_STAGE ?= final
FLOORPLAN_BAND_PRINT := signoff/sp_floorplan_ec_band.json
FLOORPLAN_TOP_PRINT := signoff/sp_floorplan_lucerne_ec.json
.PHONY: check-floorplan-same floorplan-fingerprint
check-floorplan-same:
	@status=0; \
	python3 scripts/floorplan_fingerprint.py compare --def $(BAND_BUILD)/$(FLOORPLAN_STAGE).def \
		--fingerprint $(FLOORPLAN_BAND_PRINT) || status=1; \
	python3 scripts/floorplan_fingerprint.py compare --def $(TOP_BUILD)/$(FLOORPLAN_STAGE).def \
		--fingerprint $(FLOORPLAN_TOP_PRINT) || status=1; \
	exit $$status

# The fingerprints were written by make floorplan-fingerprint MEMORY=sp from
# release 1.6's final DEFs, whose sha256 each file's first line gives.
# FINGERPRINT_BUILD names another folder that holds that build.
FINGERPRINT_BUILD ?= $(BUILD)
floorplan-fingerprint:
	python3 scripts/floorplan_fingerprint.py write --def $(FINGERPRINT_BUILD)/ec_band/final.def \
		--output $(FLOORPLAN_BAND_PRINT) --command 'make floorplan-fingerprint MEMORY=$(MEMORY)'
	python3 scripts/floorplan_fingerprint.py write --def $(FINGERPRINT_BUILD)/lucerne_ec/final.def \
		--output $(FLOORPLAN_TOP_PRINT) --command 'make floorplan-fingerprint MEMORY=$(MEMORY)'

# The fingerprint's cases, on a cut-down partition and its own fingerprint
# (tests/cases/floorplan_same), each bad input one change from it
SAME_CASES := tests/cases/floorplan_same
same_case = python3 scripts/floorplan_fingerprint.py compare --fingerprint $(SAME_CASES)/partition.json \
	--def $(SAME_CASES)/$(1)
SAME_CASE_STEPS := case-floorplan-same-good case-floorplan-same-sram case-floorplan-same-pin \
	case-floorplan-same-stripe case-floorplan-same-section case-floorplan-same-macros case-floorplan-same-unparsed \
	case-floorplan-same-missing
CASE_STEPS += $(SAME_CASE_STEPS)
.PHONY: $(SAME_CASE_STEPS)

case-floorplan-same-good:
	@mkdir -p $(CASES)
	@$(call same_case,partition.def) > $(CASES)/$@.log 2>&1 || { echo "FAIL $@: the check failed"; tail -5 $(CASES)/$@.log; exit 1; }
	@echo "PASS $@: partition.def matches its own fingerprint"

case-floorplan-same-sram:
	$(call expect_failure,$@,$(call same_case,sram_moved.def),macro u_power_sram.u_macro (RM_IHPSG13_1P_64x64_c2_bm_bist) at (1.440$(comma) 309.960) FS$(comma) fingerprint (0.960$(comma) 309.960) FS)

case-floorplan-same-pin:
	$(call expect_failure,$@,$(call same_case,pin_moved.def),pin frame_rx[0] at (862.560$(comma) 683.820) N$(comma) fingerprint (862.080$(comma) 683.820) N)

case-floorplan-same-stripe:
	$(call expect_failure,$@,$(call same_case,stripe_changed.def),grid VSS Metal5 STRIPE wires: 1 in x 10.840 to 791.600$(comma) y 58.780 to 58.780 as in the fingerprint$(comma) but placed or sized otherwise)

case-floorplan-same-section:
	$(call expect_failure,$@,$(call same_case,no_grid.def),no_grid.def has no SPECIALNETS section)

case-floorplan-same-macros:
	$(call expect_failure,$@,$(call same_case,no_macros.def),no_macros.def has no macros)

case-floorplan-same-unparsed:
	$(call expect_failure,$@,$(call same_case,pin_garbled.def),pin_garbled.def:46: unparsed PINS statement)

case-floorplan-same-missing:
	$(call expect_failure,$@,$(call same_case,absent.def),absent.def is missing)
