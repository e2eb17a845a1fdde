# Four-state reset check and memory BIST on netlists, both on Poppy

POPPY ?= poppy
BUILD ?= build
NETSIM_BUILD ?= $(BUILD)/netsim
NETSIM_THREADS ?= 4

# Synthesized netlists for the reset check, final ones for BIST
FOURSTATE_TOP_NETLIST ?= $(BUILD)/lucerne_ec/synth/lucerne_ec.v
FOURSTATE_BAND_NETLIST ?= $(BUILD)/ec_band/synth/ec_band.v
BIST_TOP_NETLIST ?= $(BUILD)/lucerne_ec/final.v
BIST_BAND_NETLIST ?= $(BUILD)/ec_band/final.v

# The failing BIST runs hold bit 17 of word 200 in the DFT state SRAM of
# band 2 (pass bit 10) at 0, and lose bit 6 of every port B write to word 91
# of the weight SRAM of band 1 (pass bit 8). Each must clear only its own
# pass bit.
BIST_FAULT ?= +fault_sram=10 +fault_address=200 +fault_bit=17 +fault_value=0 +expected_pass=fbff
BIST_FAULT_PORT_B ?= +fault_sram=8 +fault_kind=bit +fault_address=91 +fault_bit=6 +expected_pass=feff

# Cell and SRAM models
# The testbench's SRAM models can hold a fault and check the MEN rule
# around BIST_EN, so BIST needs them. The reset check takes the kit's
# behavioral models where those are missing.
NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_CELLS := $(addprefix -v $(NETSIM_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
NETSIM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist $(SYNTH_MACROS)
NETSIM_TB_SRAMS := tb/ec_tb_fault_pkg.sv $(addprefix tb/models/,$(addsuffix .v,$(NETSIM_MACROS)))
NETSIM_KIT_SRAMS := +define+FUNCTIONAL $(addprefix -v $(NETSIM_KIT)/sg13g2_sram/verilog/,$(addsuffix .v,$(NETSIM_MACROS)) \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
FOURSTATE_SRAMS ?= $(if $(wildcard $(NETSIM_TB_SRAMS)),$(NETSIM_TB_SRAMS),$(NETSIM_KIT_SRAMS))

NETSIM_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
NETSIM_COMMON := tests/netlist/tap_driver.sv tests/netlist/lucerne_ec_arrays.sv

# netsim_run NAME BENCH SOURCES PLUSARGS
# Cells run as plain functions (-nospecify) and every register and SRAM
# starts unknown. A run passes only on exit 0 with its bench's PASS line.
define netsim_run
	@mkdir -p $(NETSIM_BUILD)
	@echo "netsim $(1)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(NETSIM_BUILD)/$(1).time \
		timeout 300 $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 \
		--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --top $(2) \
		$(NETSIM_CELLS) $(3) $(NETSIM_COMMON) tests/netlist/$(2).sv $(4) \
		> $(NETSIM_BUILD)/$(1).log 2>&1; \
		status=$$?; \
		if grep -qE '^(FOURSTATE|BIST) ' $(NETSIM_BUILD)/$(1).log; \
		then grep -E '^(FOURSTATE|BIST) |ERROR' $(NETSIM_BUILD)/$(1).log | head -20; \
		else tail -5 $(NETSIM_BUILD)/$(1).log; fi; \
		tail -1 $(NETSIM_BUILD)/$(1).time; \
		test $$status -eq 0 && grep -q '^[A-Z]* PASS' $(NETSIM_BUILD)/$(1).log
endef

.PHONY: check-fourstate check-fourstate-netlist check-bist-netlist

# The part's IDCODE, version 2 on the clear ECO's top and the 3:1 derivative
FOURSTATE_ARGS ?=

check-fourstate: $(TOP_DESIGN) $(NETSIM_RTL) $(NETSIM_COMMON) tests/netlist/fourstate_tb.sv
	$(call netsim_run,fourstate_rtl,fourstate_tb,$(FOURSTATE_SRAMS) $(NETSIM_RTL),$(FOURSTATE_ARGS))

# Top netlist with the partition's netlist bound to its four instances
check-fourstate-netlist: $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_BAND_NETLIST) $(NETSIM_COMMON) \
		tests/netlist/fourstate_tb.sv
	$(call netsim_run,fourstate_netlist,fourstate_tb,$(FOURSTATE_SRAMS) \
		$(FOURSTATE_BAND_NETLIST) $(FOURSTATE_TOP_NETLIST),$(FOURSTATE_ARGS))

# A clean run, then the two failing runs
check-bist-netlist: $(BIST_TOP_NETLIST) $(BIST_BAND_NETLIST) $(NETSIM_TB_SRAMS) $(NETSIM_COMMON) \
		tests/netlist/bist_tb.sv
	$(call netsim_run,bist_netlist,bist_tb,$(NETSIM_TB_SRAMS) $(BIST_BAND_NETLIST) $(BIST_TOP_NETLIST))
	$(call netsim_run,bist_netlist_fault,bist_tb,$(NETSIM_TB_SRAMS) $(BIST_BAND_NETLIST) $(BIST_TOP_NETLIST), \
		$(BIST_FAULT))
	$(call netsim_run,bist_netlist_port_b,bist_tb,$(NETSIM_TB_SRAMS) $(BIST_BAND_NETLIST) $(BIST_TOP_NETLIST), \
		$(BIST_FAULT_PORT_B))

# The single-port derivative: a clean run, then a stuck bit in the low half
# of a state word and in the high half of a weight word, one in each quarter
# of a power word (a band each), and a write that leaves one bit of a state
# word as it was, as a bit-mask pin that never asserts would. Each clears only
# its own pass bit (4 + 3b + 0 state, 1 weights, 2 powers).
BIST_SP_FAULTS := \
	state_low:+fault_sram=4+fault_address=5+fault_bit=3+fault_value=1+expected_pass=ffef \
	weight_high:+fault_sram=8+fault_address=40+fault_bit=50+fault_value=0+expected_pass=feff \
	power_q0:+fault_sram=12+fault_address=10+fault_bit=7+fault_value=1+expected_pass=efff \
	power_q1:+fault_sram=15+fault_address=63+fault_bit=20+fault_value=0+expected_pass=7fff \
	power_q2:+fault_sram=6+fault_address=0+fault_bit=40+fault_value=1+expected_pass=ffbf \
	power_q3:+fault_sram=9+fault_address=33+fault_bit=61+fault_value=0+expected_pass=fdff \
	bit_mask:+fault_sram=10+fault_kind=bit+fault_address=17+fault_bit=44+expected_pass=fbff

.PHONY: check-bist-netlist-sp
check-bist-netlist-sp: $(BIST_TOP_NETLIST) $(BIST_BAND_NETLIST) $(NETSIM_TB_SRAMS) $(NETSIM_COMMON) \
		tests/netlist/bist_tb.sv
	$(call netsim_run,bist_netlist_sp,bist_tb,$(NETSIM_TB_SRAMS) $(BIST_BAND_NETLIST) $(BIST_TOP_NETLIST),+band_srams=1p64)
	$(foreach fault,$(BIST_SP_FAULTS),$(call netsim_run,bist_netlist_sp_$(firstword $(subst :, ,$(fault))),bist_tb, \
		$(NETSIM_TB_SRAMS) $(BIST_BAND_NETLIST) $(BIST_TOP_NETLIST),+band_srams=1p64 $(subst +, +,$(lastword $(subst :, ,$(fault)))))$(netsim_newline))

define netsim_newline


endef

# The patched testbench's clear tests on the final netlists of a top with the
# clear (review row 47: the derivative's clear timing on its final netlist).
# The bench reaches the design through its ports alone, and the fault
# package's SRAM models stand in for the kit's.
CLEAR_BENCH_SRC ?= $(BUILD)/lucerne_ec_clear/src
CLEAR_BENCH_TOP_NETLIST ?= $(BUILD)/lucerne_ec/final.v
CLEAR_BENCH_BAND_NETLIST ?= $(BUILD)/ec_band/final.v
CLEAR_BENCH_TESTS ?= clear
CLEAR_BENCH_DEFINES ?=
CLEAR_BENCH_FILES = $(CLEAR_BENCH_SRC)/model/ec_model_pkg.sv $(CLEAR_BENCH_SRC)/tb/ec_tb_fault_pkg.sv \
	$(CLEAR_BENCH_SRC)/tb/ec_tb_pkg.sv $(CLEAR_BENCH_SRC)/tb/ec_tb_tap.sv

.PHONY: check-clear-netlist
check-clear-netlist: $(CLEAR_BENCH_SRC)/done $(CLEAR_BENCH_TOP_NETLIST) $(CLEAR_BENCH_BAND_NETLIST)
	@mkdir -p $(NETSIM_BUILD)
	@for test in $(CLEAR_BENCH_TESTS); do \
		echo "netsim clear bench +test=$$test"; \
		timeout 600 $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(NETSIM_THREADS) \
			--build-threads $(NETSIM_THREADS) --top lucerne_ec_tb $(NETSIM_CELLS) \
			$(addprefix tb/models/,$(addsuffix .v,$(NETSIM_MACROS))) $(CLEAR_BENCH_FILES) \
			$(CLEAR_BENCH_BAND_NETLIST) $(CLEAR_BENCH_TOP_NETLIST) $(CLEAR_BENCH_SRC)/tb/lucerne_ec_tb.sv \
			+incdir+$(CLEAR_BENCH_SRC)/tb $(CLEAR_BENCH_DEFINES) +test=$$test > $(NETSIM_BUILD)/clear_bench_$$test.log 2>&1; \
		status=$$?; \
		grep -E '^(FIGURE|BENCH (PASS|FAIL))|ERROR|Error' $(NETSIM_BUILD)/clear_bench_$$test.log | head -20; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(NETSIM_BUILD)/clear_bench_$$test.log || exit 1; \
	done

# Release 1.7's strip tests on the patched RTL. They watch the partitions'
# pins, which sign-off's bench may not reach, so they are built with
# EC_TB_STRIP_PROBES and run here and on the final netlists
# (check-clear-netlist with CLEAR_BENCH_DEFINES).
STRIP_TESTS := strip_config strip_clear strip_bist strip_reset_bist
STRIP_PROBES := +define+EC_TB_STRIP_PROBES
.PHONY: check-strips-rtl
check-strips-rtl: $(CLEAR_BENCH_SRC)/done
	@mkdir -p $(NETSIM_BUILD)
	@for test in $(STRIP_TESTS); do \
		echo "strip tests on the RTL +test=$$test"; \
		timeout 600 $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads $(NETSIM_THREADS) \
			--build-threads $(NETSIM_THREADS) --top lucerne_ec_tb $(NETSIM_CELLS) \
			$(addprefix tb/models/,$(addsuffix .v,$(NETSIM_MACROS))) $(NETSIM_RTL) $(CLEAR_BENCH_FILES) \
			$(CLEAR_BENCH_SRC)/tb/lucerne_ec_tb.sv +incdir+$(CLEAR_BENCH_SRC)/tb $(STRIP_PROBES) +test=$$test \
			> $(NETSIM_BUILD)/strips_rtl_$$test.log 2>&1; \
		status=$$?; \
		grep -E '^(BENCH (PASS|FAIL))|ERROR|Error' $(NETSIM_BUILD)/strips_rtl_$$test.log | head -20; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(NETSIM_BUILD)/strips_rtl_$$test.log || exit 1; \
	done
