# Layout stages of lucerne_ec, run by laypnr

LAYPNR ?= laypnr
TOP_BUILD := $(BUILD)/lucerne_ec
TOP_FLOW := flow/lucerne_ec

# Inputs from synthesis, constraints, scan and the partition
TOP_NETLIST ?= $(TOP_BUILD)/synth/lucerne_ec.v
TOP_SDC ?= constraints/lucerne_ec_layout.sdc
TOP_SDC_FILES ?= $(TOP_SDC) constraints/lucerne_ec.sdc constraints/clk_period.tcl
# The partition's views stage gives its abstract and a timing view a corner.
BAND_LEF ?= $(BUILD)/ec_band/views/ec_band.lef
BAND_LIB_SLOW ?= $(BUILD)/ec_band/views/ec_band_slow.lib
BAND_LIB_FAST ?= $(BUILD)/ec_band/views/ec_band_fast.lib
BAND_CHAINS ?= $(BUILD)/ec_band/reports/scan_chains.tsv
BAND_DEF ?= $(BUILD)/ec_band/final.def
BAND_GDS ?= $(BUILD)/ec_band/final.gds
BAND_VIEWS_DIR ?= $(BUILD)/ec_band/views

TOP_COMMON := flow/common/libraries.tcl $(OUTLINE_FILES) flow/common/hooks.tcl tools/pnr_hooks.tcl \
	$(TOP_FLOW)/views.tcl $(BAND_LIB_SLOW) $(BAND_LIB_FAST)
TOP_TIMING := flow/common/constraints.tcl flow/common/rc.tcl flow/common/layers.tcl flow/common/reports.tcl \
	$(TOP_SDC_FILES)

TOP_ENV = THREADS=$(THREADS) RESULTS=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	BAND_LEF=$(BAND_LEF) BAND_LIB_SLOW=$(BAND_LIB_SLOW) BAND_LIB_FAST=$(BAND_LIB_FAST) \
	SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL) SCAN_PARTITION_FILE=$(BAND_CHAINS) \
	BAND_DEF=$(BAND_DEF) BAND_GDS=$(BAND_GDS) BAND_VIEWS=$(BAND_VIEWS_DIR) PNR_HOOKS=tools/pnr_hooks.tcl $(GRADE_FLOW)

# One stage: laypnr on its script, with its log and run time in the build folder
#   $(call top_stage,NAME[_VARIANT],[ENVIRONMENT],[SCRIPT])
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@echo "lucerne_ec $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(TOP_BUILD)/logs/$(1).time \
		env $(TOP_ENV) $(2) $(LAYPNR) -threads $(THREADS) -exit -no_init $(or $(3),$(TOP_FLOW)/$(firstword $(subst _, ,$(1))).tcl) \
		> $(TOP_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/logs/$(1).time
endef

# Stages, each redone when the content of its inputs changes
$(eval $(call content_stamp,$(TOP_BUILD)/floorplan.sha, \
	$(TOP_NETLIST) $(BAND_LEF) $(TOP_COMMON) flow/common/tracks.tcl \
	$(TOP_FLOORPLAN) $(TOP_PIN_ORDER) $(SCAN_SWAP_TCL),$(PDK_ROOT) $(GRADE_FLOW)))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call top_stage,floorplan,,$(TOP_FLOORPLAN))

$(eval $(call content_stamp,$(TOP_BUILD)/pdn.sha, \
	$(TOP_BUILD)/floorplan.odb $(TOP_COMMON) $(TOP_PDN),$(GRADE_FLOW)))
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.sha
	$(call top_stage,pdn,,$(TOP_PDN))

$(eval $(call content_stamp,$(TOP_BUILD)/place.sha, \
	$(TOP_BUILD)/pdn.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/paths.tcl \
	$(SCAN_STITCH_TCL) $(BAND_CHAINS) $(wildcard $(BAND_DEF)) $(if $(TOP_SPARES),$(TOP_SPARES) $(SPARE_FILES)),$(GRADE_FLOW)))
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sha
	$(call top_stage,place,$(if $(TOP_SPARES),SPARES=$(TOP_SPARES)))

TOP_LATE := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/clock_report.tcl flow/common/layers.tcl

$(eval $(call content_stamp,$(TOP_BUILD)/cts.sha, \
	$(TOP_BUILD)/place.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_LATE) flow/common/sram_clock.tcl $(TOP_FLOW)/cts.tcl,$(GRADE_FLOW)))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sha
	$(call top_stage,cts)

$(eval $(call content_stamp,$(TOP_BUILD)/route.sha, \
	$(TOP_BUILD)/cts.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_LATE) $(TOP_FLOW)/route.tcl,$(GRADE_FLOW)))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sha
	$(call top_stage,route)

# ECO on the routed database, where the grade sets TOP_ECO=1 (eco.tcl). Its
# parasitics come from OpenROAD's extraction of route.def (mk/parasitics.mk).
TOP_ECO_ON := $(filter TOP_ECO=1,$(GRADE_FLOW))
TOP_FINISH_FROM := $(if $(TOP_ECO_ON),eco,route)
$(eval $(call content_stamp,$(TOP_BUILD)/eco.sha, \
	$(TOP_BUILD)/route.odb $(TOP_BUILD)/eco/nominal1.spef $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/eco.tcl \
	flow/common/corner_spef.tcl scripts/def_via_shapes.py constraints/lucerne_ec_func.sdc $(BAND_VIEWS_DIR)/ec_band_slow.lib \
	$(BAND_VIEWS_DIR)/ec_band_fast.lib,$(GRADE_FLOW)))
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.sha
	$(call top_stage,eco_setup1,ECO_STEP=setup ECO_PASS=1)
	$(call top_stage,eco_hold1,ECO_STEP=hold ECO_PASS=1)
	env DEF=$(TOP_BUILD)/eco1.def SPEF=$(TOP_BUILD)/eco/nominal2.spef LEFS="$(BAND_LEF)" openroad -threads $(THREADS) \
		-exit -no_init flow/common/extract_views.tcl > $(TOP_BUILD)/eco/extraction2.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/eco/extraction2.log; exit 1; }
	$(call top_stage,eco_setup2,ECO_STEP=setup ECO_PASS=2)
	$(call top_stage,eco_hold2,ECO_STEP=hold ECO_PASS=2)

# The final stage also merges the partition's GDS, and ends after its other
# outputs while that GDS is missing.
$(eval $(call content_stamp,$(TOP_BUILD)/finish.sha, \
	$(TOP_BUILD)/$(TOP_FINISH_FROM).odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/clock_report.tcl flow/common/sram_clock.tcl $(TOP_FLOW)/finish.tcl \
	$(TOP_FLOW)/merge_gds.py scripts/def_via_shapes.py $(BAND_LEF) $(wildcard $(BAND_GDS)),$(GRADE_FLOW)))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/finish.sha
	$(call top_stage,finish)

TOP_FINAL := $(addprefix $(TOP_BUILD)/,final.def final.v final_pg.v final.sdc final.spef final.gds) \
	$(addprefix $(TOP_BUILD)/views/lucerne_ec.,lef v sdc spef gds)
$(TOP_FINAL): $(TOP_BUILD)/final.odb
	@test -f $@ && touch $@

# Timing views for the chip, one corner a session
TOP_CORNERS := slow typ fast
$(TOP_BUILD)/views/lucerne_ec_%.lib $(TOP_BUILD)/views/min/lucerne_ec_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views_nominal.spef $(TOP_FLOW)/model.tcl $(TOP_FLOW)/model_views.py flow/common/corner_spef.tcl \
		$(BAND_VIEWS_DIR)/ec_band_%.lib constraints/lucerne_ec_func.sdc constraints/lucerne_ec.sdc constraints/clk_period.tcl
	$(call top_stage,model_$*,CORNER=$*)

TOP_VIEWS := $(TOP_CORNERS:%=$(TOP_BUILD)/views/lucerne_ec_%.lib) $(filter $(TOP_BUILD)/views/%,$(TOP_FINAL))

# Placed timing in the sign-off modes
# The layout constraints leave scan_en and test_mode free at the functional period, which no
# mode does, so the modes' own constraints tell what the placement meets.
TOP_MODES := func shift
$(TOP_BUILD)/reports/place_lucerne_ec_%.rpt: $(TOP_BUILD)/place.odb $(TOP_FLOW)/modes.tcl \
		$(TOP_FLOW)/paths.tcl $(TOP_TIMING) constraints/lucerne_ec_%.sdc constraints/clk_period.tcl
	$(call top_stage,modes_$*,SDC=constraints/lucerne_ec_$*.sdc)

.PHONY: top-floorplan top-pdn top-place top-cts top-route top-eco top-finish top-views top-clean
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/place_lucerne_ec_$(mode).rpt)
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-finish: $(TOP_FINAL)
top-views: $(TOP_VIEWS)

top-clean:
	rm -rf $(TOP_BUILD)/floorplan.* $(TOP_BUILD)/pdn.* $(TOP_BUILD)/place.* $(TOP_BUILD)/cts.* \
		$(TOP_BUILD)/route.* $(TOP_BUILD)/eco.* $(TOP_BUILD)/eco $(TOP_BUILD)/finish.sha $(TOP_BUILD)/final.* $(TOP_BUILD)/final_generated.def \
		$(TOP_BUILD)/final_pg.v $(TOP_BUILD)/views $(TOP_BUILD)/reports $(TOP_BUILD)/logs

# Global-route congestion of the placed top by band and strip, with its
# picture (scripts/congestion_map.py)
$(TOP_BUILD)/reports/place_congestion_map.txt: $(TOP_BUILD)/place.odb flow/lucerne_ec/congestion.tcl scripts/congestion_map.py
	$(call top_stage,congestion,,flow/lucerne_ec/congestion.tcl)
	python3 scripts/congestion_map.py --congestion $(TOP_BUILD)/reports/place_congestion_cells.rpt \
		--floorplan $(TOP_BUILD)/reports/floorplan.rpt --report $@ --picture $(TOP_BUILD)/reports/place_congestion_map.png

.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/reports/place_congestion_map.txt
