# Scan shift check of the final netlists, run on Poppy

POPPY ?= poppy
BUILD ?= build
SCAN_BUILD ?= $(BUILD)/scan/shift

# Final netlists, and the chain tables that the stitch wrote beside each level's reports
SCAN_BAND_NETLIST ?= $(BUILD)/ec_band/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/lucerne_ec/final.v
SCAN_BAND_CHAINS ?= $(BUILD)/ec_band/reports/scan_chains.tsv
SCAN_TOP_CHAINS ?= $(BUILD)/lucerne_ec/reports/scan_chains.tsv

SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(addprefix $(SCAN_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	$(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_, \
		1P_256x32_c2_bm_bist.v 2P_256x32_c2_bm_bist.v 2P_256x16_c2_bm_bist.v \
		1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v) \
	$(addprefix $(SCAN_KIT)/sg13g2_sram/verilog/,$(addsuffix .v,$(SYNTH_MACROS)))

# scan_shift LEVEL TOP NETLISTS TABLES
# The kit's cells and SRAMs run without their timing (-nospecify), from an unknown start.
define scan_shift
	@mkdir -p $(SCAN_BUILD)
	tclsh scripts/scan_shift_check.tcl $(SCAN_BUILD)/$(1).args $(4)
	$(POPPY) sim -nospecify --timescale 1ns/1ps --top scan_shift_check \
		-G TOP=$(2) -G CHAINS=$$(wc -l < $(SCAN_BUILD)/$(1).args) \
		$(addprefix -v ,$(SCAN_MODELS)) $(3) scripts/scan_shift_check.sv -f $(SCAN_BUILD)/$(1).args \
		> $(SCAN_BUILD)/$(1).log 2>&1; \
		status=$$?; grep -v 'warning' $(SCAN_BUILD)/$(1).log | tail -12; exit $$status
endef

.PHONY: scan-check scan-check-ec_band

# Top and partitions together, which every chain of the block passes through
scan-check: $(SCAN_TOP_NETLIST) $(SCAN_BAND_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BAND_CHAINS) \
		scripts/scan_shift_check.sv scripts/scan_shift_check.tcl
	$(call scan_shift,lucerne_ec,1,$(SCAN_BAND_NETLIST) $(SCAN_TOP_NETLIST), \
		$(SCAN_TOP_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_BAND_CHAINS) $(SCAN_BAND_NETLIST))

# The partition alone, before the top exists
scan-check-ec_band: $(SCAN_BAND_NETLIST) $(SCAN_BAND_CHAINS) \
		scripts/scan_shift_check.sv scripts/scan_shift_check.tcl
	$(call scan_shift,ec_band,0,$(SCAN_BAND_NETLIST),$(SCAN_BAND_CHAINS) $(SCAN_BAND_NETLIST))
