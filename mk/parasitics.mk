# Nominal parasitics for the timing views of both levels, and for the top's ECO
# OpenROAD extracts them from the final DEF as sign-off does
# (flow/common/extract_views.tcl); each view scales them for its corner.

define views_extraction
	@mkdir -p $(@D)/logs
	env DEF=$< SPEF=$@ LEFS="$(1)" $(filter SP_SRAMS=%,$(GRADE_FLOW)) openroad -threads $(THREADS) -exit -no_init flow/common/extract_views.tcl \
		> $(@D)/logs/views_extraction.log 2>&1 || { tail -20 $(@D)/logs/views_extraction.log; exit 1; }
endef

$(BUILD)/ec_band/views_nominal.spef: $(BUILD)/ec_band/final.def flow/common/extract_views.tcl
	$(call views_extraction,)

$(BUILD)/lucerne_ec/views_nominal.spef: $(BUILD)/lucerne_ec/final.def $(BUILD)/ec_band/views/ec_band.lef \
		flow/common/extract_views.tcl
	$(call views_extraction,$(BUILD)/ec_band/views/ec_band.lef)

$(BUILD)/lucerne_ec_clear/views_nominal.spef: $(BUILD)/lucerne_ec_clear/final.def $(BUILD)/ec_band/views/ec_band.lef \
		flow/common/extract_views.tcl
	$(call views_extraction,$(BUILD)/ec_band/views/ec_band.lef)

# Parasitics of the routed top for its ECO stage
$(BUILD)/lucerne_ec/eco/nominal1.spef: $(BUILD)/lucerne_ec/route.odb $(BUILD)/ec_band/views/ec_band.lef \
		flow/common/extract_views.tcl
	@mkdir -p $(@D)
	env DEF=$(BUILD)/lucerne_ec/route.def SPEF=$@ LEFS="$(BUILD)/ec_band/views/ec_band.lef" openroad -threads $(THREADS) \
		-exit -no_init flow/common/extract_views.tcl > $(@D)/extraction.log 2>&1 || { tail -20 $(@D)/extraction.log; exit 1; }
