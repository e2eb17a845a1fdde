# Kit models of the two-port SRAMs, port B write and port A read on the next edge, on Poppy

POPPY ?= poppy
BUILD ?= build
SRAM_KIT_BUILD = $(BUILD)/sram_kit

SRAM_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SRAM_KIT_SOURCES := rtl/ec_sram_2p_256x32.sv rtl/ec_sram_2p_256x16.sv \
	tests/sram_kit/sram_kit_case.sv tests/sram_kit/sram_kit_tb.sv

# The functional view is the one that the netlist simulations take. The
# timed view keeps the model's specify block: 1 ns clock to output and 1 ns
# setup and hold checks, which Poppy only warns about, so a run with such a
# warning fails here.
SRAM_KIT_DEFINES_functional := +define+FUNCTIONAL
SRAM_KIT_DEFINES_timed :=

# sram_kit_run VIEW NAME PLUSARGS
define sram_kit_run
	@mkdir -p $(SRAM_KIT_BUILD)
	@echo "sram kit $(2)"
	@missing=0; \
		for model in $(SRAM_KIT_MODELS); do \
			test -f $$model || { echo "SRAMKIT FAIL no model $$model"; missing=1; }; \
		done; \
		test $$missing -eq 0
	@timeout 120 $(POPPY) sim --timescale 1ns/1ps --seed 1 --top sram_kit_tb $(SRAM_KIT_DEFINES_$(1)) \
		$(addprefix -v ,$(SRAM_KIT_MODELS)) $(SRAM_KIT_SOURCES) $(3) > $(SRAM_KIT_BUILD)/$(2).log 2>&1; \
		status=$$?; \
		if grep -qE '^SRAMKIT |timing check' $(SRAM_KIT_BUILD)/$(2).log; then \
			grep -E '^SRAMKIT ERROR' $(SRAM_KIT_BUILD)/$(2).log | head -4; \
			grep -E '^SRAMKIT [^E]|timing check' $(SRAM_KIT_BUILD)/$(2).log | head -20; \
		else tail -5 $(SRAM_KIT_BUILD)/$(2).log; fi; \
		test $$status -eq 0 && grep -qx 'SRAMKIT PASS' $(SRAM_KIT_BUILD)/$(2).log && \
			! grep -q 'timing check' $(SRAM_KIT_BUILD)/$(2).log
endef

.PHONY: check-sram-kit check-sram-kit-bad sram-kit-same-edge

check-sram-kit: $(SRAM_KIT_SOURCES)
	$(call sram_kit_run,functional,functional)
	$(call sram_kit_run,timed,timed)

# Each functional write lands on the edge of its read, where the model
# returns the word from before the write (the preload of word 0).
SRAM_KIT_BAD_MESSAGE := RM_IHPSG13_2P_256x32_c2_bm_bist word 0 (read on the edge of its write): port A gave 3c3c3c3c

sram-kit-same-edge: $(SRAM_KIT_SOURCES)
	$(call sram_kit_run,functional,same_edge,+same_edge)

check-sram-kit-bad: CASES = $(SRAM_KIT_BUILD)
check-sram-kit-bad:
	$(call expect_failure,$@,$(MAKE) --no-print-directory sram-kit-same-edge,$(SRAM_KIT_BAD_MESSAGE))
