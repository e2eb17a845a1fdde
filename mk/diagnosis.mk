# Diagnosis of release 1.4's cause ECO (runs/README.rst, record 52)
# Path breakdowns on the base's and release 1.4's ECO'd top's sign-off
# netlists and parasitics, one mode and corner a session, and a survey of the
# base's free spares near rx0 and output stage 0 and of reply_fields[2:0]'s
# Q nets. Run after make signoff OUTLINE=tall and
# make cause-finish OUTLINE=tall CAUSE_VARIANT=1.4.

DIAGNOSIS := $(BUILD)/diagnosis
DIAGNOSIS_BAND := $(BUILD)/signoff/ec_band_tall
DIAGNOSIS_LEFS := $(SPARE_TOP_LEFS) $(foreach name,$(CHECK_SRAMS),--lef $(SRAM_KIT)/lef/$(name).lef)

# diagnosis_run SIGNOFF_FOLDER MODE CORNER QUERIES REPORT
define diagnosis_run
	env MODE=$(2) CORNER=$(CORNER_$(3)) SDC=constraints/lucerne_ec_$(2).sdc LIBS="$(call port_libs,$(3))" \
		TOP_NETLIST=$(1)/layout/final.v BAND_NETLIST=$(DIAGNOSIS_BAND)/layout/final.v \
		TOP_SPEF=$(1)/parasitics/$(CORNER_$(3)).spef \
		BAND_SPEF=$(DIAGNOSIS_BAND)/parasitics/$(CORNER_$(3)).spef QUERIES=$(4) REPORT=$(DIAGNOSIS)/$(5) \
		sta -threads $(THREADS) -no_init -no_splash -exit scripts/path_breakdown.tcl > $(DIAGNOSIS)/$(5).log 2>&1 \
		|| { tail -20 $(DIAGNOSIS)/$(5).log; exit 1; }
endef

DIAGNOSIS_BASE := $(BUILD)/signoff/lucerne_ec_tall
DIAGNOSIS_REPORTS := base_func_slow base_mbist_slow base_func_fast base_func_slow_path cause_func_slow

# Release 1.4's top was signed off under the released name, which release
# 1.4.1 now holds. The diagnosis therefore extracts the CAUSE_VARIANT=1.4
# build again with sign-off's parasitics check, so that its netlist and SPEF
# are the ones record 52 read.
.PHONY: cause-diagnosis cause-diagnosis-1.4
cause-diagnosis:
	@test $(OUTLINE) = tall || { echo "the diagnosis reads the 3:1 builds (OUTLINE=tall)"; exit 1; }
	$(MAKE) --no-print-directory cause-diagnosis-1.4 CAUSE_VARIANT=1.4

cause-diagnosis-1.4:
	@test $(OUTLINE) = tall && test $(CAUSE_VARIANT) = 1.4 \
		|| { echo "run make cause-diagnosis OUTLINE=tall, which reads release 1.4's change"; exit 1; }
	@test -f $(CAUSE_BUILD)/final.def \
		|| { echo "$(CAUSE_BUILD)/final.def is missing: make cause-finish OUTLINE=tall CAUSE_VARIANT=1.4"; exit 1; }
	mkdir -p $(DIAGNOSIS)
	rm -f $(foreach name,$(DIAGNOSIS_REPORTS),$(DIAGNOSIS)/$(name).rpt $(DIAGNOSIS)/$(name).rpt.log) \
		$(DIAGNOSIS)/spare_survey.txt

	sed 's|build/tall/lucerne_ec_tall_cause/|$(CAUSE_BUILD)/|g' \
		designs/lucerne_ec_tall_cause.json > $(DIAGNOSIS)/lucerne_ec_tall_cause_1_4.json
	grep -q $(CAUSE_BUILD)/src $(DIAGNOSIS)/lucerne_ec_tall_cause_1_4.json
	signoff run signoff/lucerne_ec_tall_cause.toml --only parasitics -D layout=$(notdir $(CAUSE_BUILD)) \
		-D design=$(DIAGNOSIS)/lucerne_ec_tall_cause_1_4.json --out $(DIAGNOSIS)/signoff-1.4

	$(call diagnosis_run,$(DIAGNOSIS_BASE),func,slow,scripts/diagnosis/cause_base_slow.tcl,base_func_slow.rpt)
	$(call diagnosis_run,$(DIAGNOSIS_BASE),mbist,slow,scripts/diagnosis/cause_base_slow.tcl,base_mbist_slow.rpt)
	$(call diagnosis_run,$(DIAGNOSIS_BASE),func,fast,scripts/diagnosis/cause_base_fast.tcl,base_func_fast.rpt)
	$(call diagnosis_run,$(DIAGNOSIS_BASE),func,slow,scripts/diagnosis/cause_base_path.tcl,base_func_slow_path.rpt)
	$(call diagnosis_run,$(DIAGNOSIS)/signoff-1.4,func,slow,scripts/diagnosis/cause_eco.tcl,cause_func_slow.rpt)

	python3 scripts/spare_survey.py --def $(TOP_BUILD)/final.def $(DIAGNOSIS_LEFS) \
		--covered $(CAUSE_BUILD)/reports/covered_spare_pins.tsv \
		--place 'rx0 output registers (out_data[32:0], out_valid)=u_rx0\.(out_data\[\d+\]|out_valid)\$$_DFF_P(N0)?_' \
		--place 'rx0 handshake flops=u_rx0\.(out_valid|skid_valid|ready_q)\$$_DFF_PN0_' \
		--place 'decoder reply_fields[2:0]=u_decoder\.reply_fields\[[0-2]\]\$$_DFF_P_' \
		--place 'decoder reply_valid=u_decoder\.reply_valid\$$_DFF_PN0_' \
		--place 'out0 out_data/skid_beat (all bits)=u_out0\.(out_data|skid_beat)\[\d+\]\$$_DFF_P(N0)?_' \
		--near 'rx0 output registers=u_rx0\.(out_data\[\d+\]|out_valid)\$$_DFF_P(N0)?_' \
		--near 'out0 out_data[2:0]/skid_beat[2:0]=u_out0\.(out_data|skid_beat)\[[0-2]\]\$$_DFF_P(N0)?_' \
		--net 'u_decoder.reply_fields[0]' --net 'u_decoder.reply_fields[1]' --net 'u_decoder.reply_fields[2]' \
		> $(DIAGNOSIS)/spare_survey.txt
	@grep -h "^free spares" $(DIAGNOSIS)/spare_survey.txt

# The released bench, coverage and mutants on a cause variant's patched copy
# (registered: attempt 4), through a copy of the ECO'd
# top's design file that names its sources
# cause_function VARIANT
define cause_function
.PHONY: cause-$(1)-function
cause-$(1)-function:
	@test $$(OUTLINE) = tall || { echo "the cause variants are made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	$$(MAKE) --no-print-directory cause-src CAUSE_VARIANT=$(1)
	sed 's|build/tall/lucerne_ec_tall_cause/|$$(BUILD)/lucerne_ec_tall_cause_$(1)/|g' \
		designs/lucerne_ec_tall_cause.json > $$(BUILD)/lucerne_ec_tall_cause_$(1).json
	grep -q lucerne_ec_tall_cause_$(1)/src $$(BUILD)/lucerne_ec_tall_cause_$(1).json
	signoff run signoff/lucerne_ec_tall_cause.toml --only $$(CI_FUNCTION) \
		-D design=$$(BUILD)/lucerne_ec_tall_cause_$(1).json --out $$(BUILD)/signoff-function-$(1)
endef
$(eval $(call cause_function,registered))


# Picture of the cause change over the die (doc/images/lucerne_ec_tall_cause.png,
# or the variant's folder name): new nets blue, new branches of base nets
# green, taken spares red
.PHONY: cause-picture
cause-picture: $(CAUSE_BUILD)/final.def $(CAUSE_BUILD)/edits.tsv scripts/eco_picture.py
	@test $(OUTLINE) = tall || { echo "the cause change is made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	python3 scripts/eco_picture.py --base $(CAUSE_BASE)/final.def --eco $(CAUSE_BUILD)/final.def \
		--edits $(CAUSE_BUILD)/edits.tsv $(DIAGNOSIS_LEFS) --png doc/images/$(notdir $(CAUSE_BUILD)).png

# Both cycles of release 1.4.1's cause change and the base's decode path, on
# the ECO'd top's sign-off netlist and parasitics (runs/README.rst, record 54).
# Run after make signoff OUTLINE=tall.
.PHONY: cause-timing
cause-timing:
	@test $(OUTLINE) = tall || { echo "the cause change is made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	mkdir -p $(DIAGNOSIS)
	$(call diagnosis_run,$(BUILD)/signoff/lucerne_ec_tall_cause,func,slow,scripts/diagnosis/cause_split_slow.tcl,cause141_func_slow.rpt)
	$(call diagnosis_run,$(BUILD)/signoff/lucerne_ec_tall_cause,mbist,slow,scripts/diagnosis/cause_split_slow.tcl,cause141_mbist_slow.rpt)
	$(call diagnosis_run,$(BUILD)/signoff/lucerne_ec_tall_cause,func,fast,scripts/diagnosis/cause_split_fast.tcl,cause141_func_fast.rpt)
	@grep -h "^slack" $(DIAGNOSIS)/cause141_*.rpt
