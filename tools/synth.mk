# Synthesis (gatesyn), equivalence (eqcheck) and early sign-off of both levels

BUILD ?= build
BINS ?= 64

SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_SLOW_LIBS := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist $(SYNTH_MACROS), \
		$(SYNTH_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

SYNTH_BAND := $(BUILD)/ec_band/synth/ec_band.v
SYNTH_TOP := $(BUILD)/lucerne_ec/synth/lucerne_ec.v

# Sources, as the design files list them
json_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
SYNTH_BAND_RTL = $(call json_files,$(BAND_DESIGN))
SYNTH_TOP_RTL = $(call json_files,$(TOP_DESIGN))

# Synthesis
.PHONY: synth synth-ec_band synth-lucerne_ec
synth: synth-ec_band synth-lucerne_ec
synth-ec_band: $(SYNTH_BAND)
synth-lucerne_ec: $(SYNTH_TOP)

# Each netlist is redone when the content of its inputs changes.
$(eval $(call content_stamp,$(BUILD)/ec_band/synth.sha, \
	tools/synth.tcl constraints/ec_band.sdc constraints/ec_band_layout.sdc constraints/clk_period.tcl $(BAND_DESIGN) $(SYNTH_BAND_RTL),BINS=$(BINS) $(GRADE_SYNTH)))
$(eval $(call content_stamp,$(BUILD)/lucerne_ec/synth.sha, \
	tools/synth.tcl constraints/lucerne_ec.sdc constraints/lucerne_ec_layout.sdc constraints/clk_period.tcl $(TOP_DESIGN) $(TOP_SOURCES) $(SYNTH_TOP_RTL),BINS=$(BINS) $(GRADE_SYNTH)))

$(SYNTH_BAND): $(BUILD)/ec_band/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	env $(GRADE_SYNTH) gatesyn tools/synth.tcl ec_band $(BINS) $(@D) constraints/ec_band_layout.sdc $(SYNTH_BAND_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h 'FLOW-040' $(@D)/synth.log

$(SYNTH_TOP): $(BUILD)/lucerne_ec/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	env $(GRADE_SYNTH) gatesyn tools/synth.tcl lucerne_ec $(BINS) $(@D) constraints/lucerne_ec_layout.sdc $(SYNTH_TOP_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# Equivalence
# The RTL is proved against the synthesized netlist, which the stages of its
# own run guide, and that netlist register by register against the one that
# CI names from its flow. A placed partition alone against the RTL took 20
# minutes, and the two steps take about 20 seconds. eqcheck refuses
# paths through links and inputs in its working folder, so the jobs run in the
# real folder with their inputs in in/. scan_out leaves every side, because a
# stitched netlist drives it from the chains, and so do the partitions' scan_in
# pins and the lockup latches before them in the top's second step.
EQCHECK_BAND_NETLIST ?= $(SYNTH_BAND)
EQCHECK_TOP_NETLIST ?= $(SYNTH_TOP)

.PHONY: eqcheck eqcheck-ec_band eqcheck-lucerne_ec
eqcheck: eqcheck-ec_band eqcheck-lucerne_ec

eqcheck-ec_band: $(EQCHECK_BAND_NETLIST) $(SYNTH_BAND) tools/eqcheck/strip_scan.tcl \
		$(addprefix tools/eqcheck/,ec_band.yaml ec_band_func.yaml ec_band_layout.yaml)
	$(call eqcheck_inputs,ec_band,$(EQCHECK_BAND_NETLIST),$(SYNTH_BAND_RTL))
	$(call eqcheck_job,ec_band,ec_band)
	$(call eqcheck_job,ec_band,ec_band_func)
	$(call eqcheck_job,ec_band,ec_band_layout)

eqcheck-lucerne_ec: $(EQCHECK_TOP_NETLIST) $(SYNTH_TOP) tools/eqcheck/strip_scan.tcl \
		$(addprefix tools/eqcheck/,lucerne_ec.yaml lucerne_ec_layout.yaml)
	$(call eqcheck_inputs,lucerne_ec,$(EQCHECK_TOP_NETLIST),$(SYNTH_TOP_RTL),--blackbox ec_band,ec_band/scan_in)
	$(call eqcheck_job,lucerne_ec,lucerne_ec)
	$(call eqcheck_job,lucerne_ec,lucerne_ec_layout)

# eqcheck_inputs LEVEL NETLIST SOURCES [REFERENCE OPTIONS] [PINS TO OPEN]
# A layout netlist of the 3:1 base holds spare flops, which no register of
# the RTL pairs with (D tied low, Q on the chain alone): they are taken out.
define eqcheck_inputs
	rm -rf $(BUILD)/$(1)/eqcheck && mkdir -p $(BUILD)/$(1)/eqcheck/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_SLOW_LIBS)) $(4) --remove-port scan_out \
		-o $(BUILD)/$(1)/eqcheck/in/ref.v --findings $(BUILD)/$(1)/eqcheck/in/ref.found $(3) \
		> $(BUILD)/$(1)/eqcheck/ref.log 2>&1 || { cat $(BUILD)/$(1)/eqcheck/ref.log; false; }
	tclsh tools/eqcheck/strip_scan.tcl $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/eqcheck/in/synth.v scan_out
	tclsh tools/eqcheck/strip_scan.tcl $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/eqcheck/in/layout_synth.v scan_out $(5)
	drop=$$(grep -q 'spare_c[0-9]*_flop_' $(2) && echo 'drop:spare_c*_flop_*'); \
		tclsh tools/eqcheck/strip_scan.tcl $(2) $(BUILD)/$(1)/eqcheck/in/layout_net.v scan_out $(5) $$drop
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
endef

# eqcheck_job LEVEL JOB
define eqcheck_job
	sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/$(2).yaml > $(BUILD)/$(1)/eqcheck/$(2).yaml
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && /usr/bin/time -f 'eqcheck $(2): %e s' \
		eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; grep -E 'Verdict|: [0-9.]+ s$$' $(2).log; exit $$status
endef

# Early sign-off
# CI points these at the placed DEF once the flow reaches placement.
EARLY_BAND ?= $(SYNTH_BAND)
EARLY_TOP ?= $(SYNTH_TOP)

.PHONY: early early-ec_band early-lucerne_ec
early: early-ec_band early-lucerne_ec

early-ec_band: $(EARLY_BAND)
	signoff run signoff/ec_band.toml --early $(EARLY_BAND)

early-lucerne_ec: $(EARLY_TOP)
	signoff run signoff/lucerne_ec.toml --early $(EARLY_TOP)

# Equivalence of the placed partition, under a tool-neutral name for CI
.PHONY: equivalence-placed
equivalence-placed:
	$(MAKE) --no-print-directory eqcheck-ec_band EQCHECK_BAND_NETLIST=$(BUILD)/ec_band/place.v

# Equivalence of the synthesized partition against its RTL, for CI
.PHONY: equivalence-synth
equivalence-synth:
	$(MAKE) --no-print-directory eqcheck-ec_band
