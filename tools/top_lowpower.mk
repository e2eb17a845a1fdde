# Release 1.5's top (POWER=low): release 1.2's ECO'd top as built in the 5:1
# build folder, with the low-power partition in place. Its database, netlists
# and parasitics are copied, the GDS is merged again with the new partition's,
# and laypnr writes the timing model of each corner on the new partition's
# views. Release 1.2's top is built first where it is missing.

# LP_OF=biststat builds release 1.5's top with the BISTSTAT reset repair from
# release 1.2's repaired top in the same way (lucerne_ec_lp_biststat).
LP_OF ?= clear
ifeq ($(POWER),low)
ifeq ($(LP_OF),biststat)
LP_TOP := $(BUILD)/lucerne_ec_lp_biststat
LP_TOP_FROM := build/lucerne_ec_clear_biststat
LP_TOP_TARGETS := BISTSTAT_OF=clear biststat-finish biststat-views
else
LP_TOP := $(BUILD)/lucerne_ec_lp
LP_TOP_FROM := build/lucerne_ec_clear
LP_TOP_TARGETS := clear-finish clear-views
endif
LP_TOP_FILES := final.def final.odb final.v final_pg.v final.sdc final.spef views_nominal.spef synth/lucerne_ec.v \
	reports/scan_chains.tsv reports/pins.csv views/lucerne_ec.lef views/lucerne_ec.v views/lucerne_ec.sdc views/lucerne_ec.spef

.PHONY: lp-top-source lp-top
# Release 1.2's top, in its own build folder and with its own settings
lp-top-source:
	$(MAKE) --no-print-directory POWER=normal BUILD=build GRADE=140 OUTLINE=wide $(LP_TOP_TARGETS)

$(LP_TOP)/copied: lp-top-source
	@mkdir -p $(LP_TOP)/synth $(LP_TOP)/reports $(LP_TOP)/views $(LP_TOP)/logs
	@for file in $(LP_TOP_FILES); do \
		cmp -s $(LP_TOP_FROM)/$$file $(LP_TOP)/$$file || cp $(LP_TOP_FROM)/$$file $(LP_TOP)/$$file || exit 1; \
	done
	@sha256sum $(addprefix $(LP_TOP)/,$(LP_TOP_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The new partition must keep release 1.0's abstract, since the top's routing
# stands on it: its pins and blockages, though not its pins' antenna figures,
# which follow its own routing
$(LP_TOP)/final.gds: $(LP_TOP)/copied $(BAND_BUILD)/final.gds $(BAND_LEF) flow/lucerne_ec/merge_gds.py
	grep -v '^ *ANTENNA' $(BAND_LEF) > $(LP_TOP)/abstract_lp.lef
	grep -v '^ *ANTENNA' build/ec_band/views/ec_band.lef > $(LP_TOP)/abstract_1_0.lef
	cmp $(LP_TOP)/abstract_lp.lef $(LP_TOP)/abstract_1_0.lef \
		|| { echo "the low-power partition's abstract differs from release 1.0's beyond its antenna figures"; exit 1; }
	python3 flow/lucerne_ec/merge_gds.py --def $(LP_TOP)/final.def --top lucerne_ec \
		--map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		--lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--lef $(GDS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(BAND_LEF) \
		--gds $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --gds $(GDS_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
		--block ec_band=$(BAND_BUILD)/final.gds --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' \
		--output $@ > $(LP_TOP)/logs/merge_gds.log 2>&1 || { tail -20 $(LP_TOP)/logs/merge_gds.log; exit 1; }
	cp $@ $(LP_TOP)/views/lucerne_ec.gds

$(LP_TOP)/views/lucerne_ec_%.lib $(LP_TOP)/views/min/lucerne_ec_%.lib: $(LP_TOP)/copied $(BAND_VIEWS_DIR)/ec_band_%.lib $(TOP_FLOW)/model.tcl $(TOP_FLOW)/model_views.py \
		flow/common/corner_spef.tcl constraints/lucerne_ec_func.sdc constraints/lucerne_ec.sdc constraints/clk_period.tcl
	@echo "lucerne_ec_lp model_$*"
	@/usr/bin/time -f "model_$* %e s %M kB" -o $(LP_TOP)/logs/model_$*.time \
		env THREADS=$(THREADS) RESULTS=$(LP_TOP) BAND_VIEWS=$(BAND_VIEWS_DIR) BAND_LEF=$(BAND_LEF) CORNER=$* \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(TOP_FLOW)/model.tcl > $(LP_TOP)/logs/model_$*.log 2>&1 \
		|| { tail -20 $(LP_TOP)/logs/model_$*.log; exit 1; }

lp-top: $(LP_TOP)/final.gds $(TOP_CORNERS:%=$(LP_TOP)/views/lucerne_ec_%.lib)

# The repaired top's copy of the sources: eco/clear/, eco/power/, then the repair
ifeq ($(LP_OF),biststat)
LP_BISTSTAT_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/power/*.patch)) \
	$(sort $(wildcard eco/biststat/*.patch))
$(eval $(call content_stamp,$(LP_TOP)/src.sha,$(LP_BISTSTAT_PATCHES) $(shell git ls-files rtl model tb 2>/dev/null)))
$(LP_TOP)/src/done: $(LP_TOP)/src.sha
	rm -rf $(LP_TOP)/src && mkdir -p $(LP_TOP)/src
	cp -r rtl model tb $(LP_TOP)/src/
	for patch in $(LP_BISTSTAT_PATCHES); do patch -d $(LP_TOP)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(LP_TOP)/src.sha $@

lp-top: $(LP_TOP)/src/done
endif
endif
