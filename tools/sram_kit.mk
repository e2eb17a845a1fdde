# Kit models of the partition SRAMs on Poppy: the two-port ones, port B write and port A read on the next edge,
# and the derivative's 64x64 single-port one against the testbench's model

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

# The 64x64 single-port macro of the derivative: the kit's model in both
# views and the testbench's model each take the same random stimulus, and
# their DOUT traces must match cycle for cycle.
SRAM_KIT_1P_KIT := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SRAM_KIT_1P_MODEL := tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SRAM_KIT_1P_SOURCES := tb/ec_tb_fault_pkg.sv tests/sram_kit/sram_kit_1p64_tb.sv

# sram_kit_trace NAME DEFINES MODEL_OPTIONS
define sram_kit_trace
	@mkdir -p $(SRAM_KIT_BUILD)
	@echo "sram kit $(1)"
	@missing=0; \
		for model in $(SRAM_KIT_1P_KIT) $(SRAM_KIT_1P_MODEL); do \
			test -f $$model || { echo "SRAMKIT FAIL no model $$model"; missing=1; }; \
		done; \
		test $$missing -eq 0
	@rm -f $(SRAM_KIT_BUILD)/$(1).trace
	@timeout 120 $(POPPY) sim --timescale 1ns/1ps --seed 1 --top sram_kit_1p64_tb $(2) $(3) $(SRAM_KIT_1P_SOURCES) \
		+trace=$(SRAM_KIT_BUILD)/$(1).trace > $(SRAM_KIT_BUILD)/$(1).log 2>&1; \
		status=$$?; \
		grep -iE '^SRAMKIT |timing check|error' $(SRAM_KIT_BUILD)/$(1).log | head -8; \
		test $$status -eq 0 && grep -qx 'SRAMKIT TRACED' $(SRAM_KIT_BUILD)/$(1).log && \
			! grep -q 'timing check' $(SRAM_KIT_BUILD)/$(1).log && test -s $(SRAM_KIT_BUILD)/$(1).trace
endef

# sram_kit_compare KIT_TRACE MODEL_TRACE
define sram_kit_compare
	@if cmp -s $(SRAM_KIT_BUILD)/$(1).trace $(SRAM_KIT_BUILD)/$(2).trace; then \
		echo "SRAMKIT PASS RM_IHPSG13_1P_64x64_c2_bm_bist: $(2) matches $(1) on $$(wc -l < $(SRAM_KIT_BUILD)/$(1).trace) cycles"; \
	else \
		echo "SRAMKIT FAIL RM_IHPSG13_1P_64x64_c2_bm_bist: $(2) differs from $(1), first lines (cycle, operation, DOUT):"; \
		diff $(SRAM_KIT_BUILD)/$(1).trace $(SRAM_KIT_BUILD)/$(2).trace | head -6; \
		exit 1; \
	fi
endef

.PHONY: check-sram-kit check-sram-kit-bad sram-kit-same-edge sram-kit-1p64-no-mask

check-sram-kit: $(SRAM_KIT_SOURCES) $(SRAM_KIT_1P_SOURCES) $(SRAM_KIT_1P_MODEL)
	$(call sram_kit_run,functional,functional)
	$(call sram_kit_run,timed,timed)
	$(call sram_kit_trace,kit_1p64_functional,$(SRAM_KIT_DEFINES_functional),$(addprefix -v ,$(SRAM_KIT_1P_KIT)))
	$(call sram_kit_trace,kit_1p64_timed,$(SRAM_KIT_DEFINES_timed),$(addprefix -v ,$(SRAM_KIT_1P_KIT)))
	$(call sram_kit_trace,model_1p64,,$(SRAM_KIT_1P_MODEL))
	$(call sram_kit_compare,kit_1p64_functional,model_1p64)
	$(call sram_kit_compare,kit_1p64_timed,model_1p64)

# Each functional write lands on the edge of its read, where the model
# returns the word from before the write (the preload of word 0).
SRAM_KIT_BAD_MESSAGE := RM_IHPSG13_2P_256x32_c2_bm_bist word 0 (read on the edge of its write): port A gave 3c3c3c3c

sram-kit-same-edge: $(SRAM_KIT_SOURCES)
	$(call sram_kit_run,functional,same_edge,+same_edge)

# A copy of the model that ignores the bit mask must not match the kit's
SRAM_KIT_1P_BROKEN := $(SRAM_KIT_BUILD)/no_mask/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SRAM_KIT_1P_BAD_MESSAGE := SRAMKIT FAIL RM_IHPSG13_1P_64x64_c2_bm_bist: model_1p64_no_mask differs from kit_1p64_functional

sram-kit-1p64-no-mask: $(SRAM_KIT_1P_SOURCES) $(SRAM_KIT_1P_MODEL)
	@mkdir -p $(dir $(SRAM_KIT_1P_BROKEN))
	sed 's/reached = mask & reach(address);/reached = reach(address);/' $(SRAM_KIT_1P_MODEL) > $(SRAM_KIT_1P_BROKEN)
	$(call sram_kit_trace,kit_1p64_functional,$(SRAM_KIT_DEFINES_functional),$(addprefix -v ,$(SRAM_KIT_1P_KIT)))
	$(call sram_kit_trace,model_1p64_no_mask,,$(SRAM_KIT_1P_BROKEN))
	$(call sram_kit_compare,kit_1p64_functional,model_1p64_no_mask)

check-sram-kit-bad: CASES = $(SRAM_KIT_BUILD)
check-sram-kit-bad:
	$(call expect_failure,$@,$(MAKE) --no-print-directory sram-kit-same-edge,$(SRAM_KIT_BAD_MESSAGE))
	$(call expect_failure,$@-1p64,$(MAKE) --no-print-directory sram-kit-1p64-no-mask,$(SRAM_KIT_1P_BAD_MESSAGE))
