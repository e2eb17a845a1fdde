# Layout stages of ec_band, run by laypnr

LAYPNR ?= laypnr
BAND_BUILD := $(BUILD)/ec_band
BAND_FLOW := flow/ec_band

# Inputs from synthesis, constraints and scan
BAND_NETLIST ?= $(BAND_BUILD)/synth/ec_band.v
BAND_SDC ?= constraints/ec_band_layout.sdc
BAND_SDC_FILES ?= $(BAND_SDC) constraints/ec_band.sdc constraints/clk_period.tcl
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

BAND_COMMON = flow/common/libraries.tcl flow/common/constraints.tcl flow/common/rc.tcl flow/common/reports.tcl \
	$(OUTLINE_FILES) flow/common/hooks.tcl tools/pnr_hooks.tcl $(BAND_FLOW)/settings.tcl $(BAND_SDC_FILES)

BAND_ENV = THREADS=$(THREADS) RESULTS=$(BAND_BUILD) NETLIST=$(BAND_NETLIST) SDC=$(BAND_SDC) \
	SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) PNR_HOOKS=tools/pnr_hooks.tcl $(GRADE_FLOW)

# One stage: laypnr on its script, with its log and run time in the build folder
#   $(call band_stage,NAME[_VARIANT],[ENVIRONMENT],[SCRIPT])
define band_stage
	@mkdir -p $(BAND_BUILD)/logs
	@echo "ec_band $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(BAND_BUILD)/logs/$(1).time \
		env $(BAND_ENV) $(2) $(LAYPNR) -threads $(THREADS) -exit -no_init $(or $(3),$(BAND_FLOW)/$(firstword $(subst _, ,$(1))).tcl) \
		> $(BAND_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(BAND_BUILD)/logs/$(1).log; exit 1; }
	@cat $(BAND_BUILD)/logs/$(1).time
endef

# Stages, each redone when the content of its inputs changes
$(eval $(call content_stamp,$(BAND_BUILD)/floorplan.sha, \
	$(BAND_NETLIST) $(BAND_COMMON) flow/common/tracks.tcl \
	$(BAND_FLOORPLAN) $(SCAN_SWAP_TCL),$(PDK_ROOT) $(GRADE_FLOW)))
$(BAND_BUILD)/floorplan.odb: $(BAND_BUILD)/floorplan.sha
	$(call band_stage,floorplan,,$(BAND_FLOORPLAN))

$(eval $(call content_stamp,$(BAND_BUILD)/pdn.sha, \
	$(BAND_BUILD)/floorplan.odb $(BAND_COMMON) $(BAND_PDN),$(GRADE_FLOW)))
$(BAND_BUILD)/pdn.odb: $(BAND_BUILD)/pdn.sha
	$(call band_stage,pdn,,$(BAND_PDN))

$(eval $(call content_stamp,$(BAND_BUILD)/place.sha, \
	$(BAND_BUILD)/pdn.odb $(BAND_COMMON) flow/common/layers.tcl $(BAND_FLOW)/place.tcl \
	$(SCAN_STITCH_TCL) $(if $(BAND_SPARES),$(BAND_SPARES) $(SPARE_FILES)),$(GRADE_FLOW)))
$(BAND_BUILD)/place.odb: $(BAND_BUILD)/place.sha
	$(call band_stage,place,$(if $(BAND_SPARES),SPARES=$(BAND_SPARES)))

$(eval $(call content_stamp,$(BAND_BUILD)/cts.sha, \
	$(BAND_BUILD)/place.odb $(BAND_COMMON) flow/common/layers.tcl flow/common/sram_clock.tcl $(BAND_FLOW)/cts.tcl,$(GRADE_FLOW)))
$(BAND_BUILD)/cts.odb: $(BAND_BUILD)/cts.sha
	$(call band_stage,cts)

ifeq ($(POWER),low)
# Release 1.5: release 1.0's routed partition with eco/power/ as a functional
# ECO (flow/ec_band/eco_power.tcl)
$(eval $(call content_stamp,$(BAND_BUILD)/route.sha, \
	$(BAND_ECO_START) $(BAND_COMMON) flow/common/layers.tcl $(BAND_FLOW)/eco_power.tcl,$(GRADE_FLOW)))
$(BAND_BUILD)/route.odb: $(BAND_BUILD)/route.sha
	$(call band_stage,eco_power,START_DB=$(BAND_ECO_START),$(BAND_FLOW)/eco_power.tcl)
	cp $(dir $(BAND_ECO_START))reports/scan_chains.tsv $(BAND_BUILD)/reports/scan_chains.tsv
else
$(eval $(call content_stamp,$(BAND_BUILD)/route.sha, \
	$(BAND_BUILD)/cts.odb $(BAND_COMMON) flow/common/layers.tcl $(BAND_FLOW)/route.tcl,$(GRADE_FLOW)))
$(BAND_BUILD)/route.odb: $(BAND_BUILD)/route.sha
	$(call band_stage,route)
endif

$(eval $(call content_stamp,$(BAND_BUILD)/finish.sha, \
	$(BAND_BUILD)/route.odb $(BAND_COMMON) flow/common/sram_clock.tcl $(BAND_FLOW)/finish.tcl scripts/def_via_shapes.py,$(GRADE_FLOW)))
$(BAND_BUILD)/final.odb: $(BAND_BUILD)/finish.sha
	$(call band_stage,finish)

BAND_FINAL := $(addprefix $(BAND_BUILD)/,final.def final.v final_pg.v final.sdc final.spef views/ec_band.lef)
$(BAND_FINAL): $(BAND_BUILD)/final.odb
	@test -f $@ && touch $@

# Timing views for the top, one corner a session
BAND_CORNERS := slow typ fast
$(BAND_BUILD)/views/ec_band_%.lib: $(BAND_BUILD)/final.odb $(BAND_BUILD)/views_nominal.spef $(BAND_FLOW)/views.tcl flow/common/corner_spef.tcl \
		constraints/ec_band_views.sdc constraints/ec_band.sdc constraints/clk_period.tcl
	$(call band_stage,views_$*,CORNER=$*)

$(BAND_BUILD)/views/ec_band.%: $(BAND_BUILD)/final.%
	cp $< $@

BAND_VIEWS := $(BAND_BUILD)/views/ec_band.lef $(BAND_CORNERS:%=$(BAND_BUILD)/views/ec_band_%.lib) \
	$(addprefix $(BAND_BUILD)/views/ec_band.,v sdc spef gds)

.PHONY: band-floorplan band-pdn band-place band-cts band-route band-finish band-views band-clean
band-floorplan: $(BAND_BUILD)/floorplan.odb
band-pdn: $(BAND_BUILD)/pdn.odb
band-place: $(BAND_BUILD)/place.odb
band-cts: $(BAND_BUILD)/cts.odb
band-route: $(BAND_BUILD)/route.odb
band-finish: $(BAND_FINAL)
band-views: $(BAND_VIEWS)

band-clean:
	rm -rf $(BAND_BUILD)/floorplan.* $(BAND_BUILD)/pdn.* $(BAND_BUILD)/place.* $(BAND_BUILD)/cts.* \
		$(BAND_BUILD)/route.* $(BAND_BUILD)/finish.sha $(BAND_BUILD)/final.* $(BAND_BUILD)/final_pg.v \
		$(BAND_BUILD)/views $(BAND_BUILD)/reports $(BAND_BUILD)/logs
