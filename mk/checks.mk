# Checks of the targets that sign-off does not measure
# Each reads the sign-off runs of both levels and fails when an input is missing.

CHECKS := $(BUILD)/checks
CHECK_TOP ?= $(BUILD)/signoff/lucerne_ec
CHECK_BAND ?= $(BUILD)/signoff/ec_band
CHECK_BAND_LEF ?= $(BUILD)/ec_band/views/ec_band.lef

KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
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

# Flat utilization, channels and clock figures
check-block-figures:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/block_figures.rpt
	python3 scripts/block_figures.py --top $(CHECK_TOP) --partition $(CHECK_BAND) \
		--lef $(CHECK_LEFS) --report $(CHECKS)/block_figures.rpt

# All of them, each run even when another fails
checks:
	@status=0; \
	for target in check-flat-timing check-ir-em check-block-figures; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
