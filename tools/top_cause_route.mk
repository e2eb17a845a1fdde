# Release 1.4: the cause ECO's edits applied to the 3:1 base's routed top and
# routed with every other wire held (doc/plan.rst, "Spare cells and metal-only
# changes (release 1.4)"). laypnr runs the edit, the routing session and the
# read-back, scripts/def_splice.py trims, splices and compares the DEFs, and
# the top's own finish stage and timing views follow on eco.odb.

CAUSE_BUILD ?= $(BUILD)/lucerne_ec_tall_cause
CAUSE_FLOW := flow/lucerne_ec_tall_cause
# The base is the derivative's routed top, or a stable copy of it
CAUSE_BASE ?= $(TOP_BUILD)
CAUSE_ECO := $(CAUSE_BUILD)/eco
CAUSE_ENV = $(subst RESULTS=$(TOP_BUILD),RESULTS=$(CAUSE_BUILD),$(TOP_ENV)) TOP_ECO=1
# laypnr's wiring check counts opens, dead ends and rings by metal alone
CAUSE_OPEN_CHECK := check_wiring -verbose
# laypnr's antenna cure inserts diodes unless it is held to metal bridges.
# Without this the routing session gave a branch net a new sg13g2_antennanp.
CAUSE_ROUTE_ARGS := -bridge_antennas

# cause_stage NAME SCRIPT [ENVIRONMENT]
define cause_stage
	@mkdir -p $(CAUSE_BUILD)/logs
	@echo "lucerne_ec_tall_cause $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(CAUSE_BUILD)/logs/$(1).time \
		env $(CAUSE_ENV) $(3) $(LAYPNR) -threads $(THREADS) -exit -no_init $(2) \
		> $(CAUSE_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(CAUSE_BUILD)/logs/$(1).log; exit 1; }
	@cat $(CAUSE_BUILD)/logs/$(1).time
endef

# cause_script NAME COMMAND
define cause_script
	@mkdir -p $(CAUSE_BUILD)/logs
	@echo "lucerne_ec_tall_cause $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(CAUSE_BUILD)/logs/$(1).time $(2) \
		> $(CAUSE_BUILD)/logs/$(1).log 2>&1 || { cat $(CAUSE_BUILD)/logs/$(1).log; exit 1; }
	@cat $(CAUSE_BUILD)/logs/$(1).time
endef

# Edit of the base's final database
$(eval $(call content_stamp,$(CAUSE_BUILD)/edit.sha, \
	$(CAUSE_BASE)/final.odb $(CAUSE_BUILD)/edits.tsv $(CAUSE_FLOW)/edit.tcl))
$(CAUSE_ECO)/edit.def: $(CAUSE_BUILD)/edit.sha
	@test $(OUTLINE) = tall || { echo "the cause ECO is made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	$(call cause_stage,edit,$(CAUSE_FLOW)/edit.tcl,BASE_DB=$(CAUSE_BASE)/final.odb EDITS=$(CAUSE_BUILD)/edits.tsv)
$(CAUSE_ECO)/nets.tsv $(CAUSE_ECO)/dont_touch.txt: $(CAUSE_ECO)/edit.def
	@test -f $@ && touch $@

# Branches to lost pins cut, and the nets to route listed
$(CAUSE_ECO)/patched.def: $(CAUSE_ECO)/edit.def $(CAUSE_ECO)/nets.tsv scripts/def_splice.py
	$(call cause_script,trim,python3 scripts/def_splice.py trim --input $(CAUSE_ECO)/edit.def \
		--nets $(CAUSE_ECO)/nets.tsv --output $@ --routes $(CAUSE_ECO)/routes.tsv \
		--keepouts $(CAUSE_ECO)/keepouts.tsv --report $(CAUSE_BUILD)/reports/eco_trim.txt --stubs $(CAUSE_ECO)/trim_stubs.txt)
$(CAUSE_ECO)/routes.tsv $(CAUSE_ECO)/keepouts.tsv: $(CAUSE_ECO)/patched.def
	@test -f $@ && touch $@

# Routing session with every other net held
$(CAUSE_ECO)/routed.def: $(CAUSE_ECO)/patched.def $(CAUSE_ECO)/routes.tsv $(CAUSE_ECO)/keepouts.tsv \
		$(CAUSE_ECO)/nets.tsv $(CAUSE_FLOW)/route.tcl flow/common/libraries.tcl $(BAND_LEF)
	$(call cause_stage,route,$(CAUSE_FLOW)/route.tcl,ROUTE_ARGS="$(CAUSE_ROUTE_ARGS)")

# The routed nets spliced into the patched DEF, read back and checked
$(CAUSE_ECO)/spliced.def: $(CAUSE_ECO)/routed.def $(CAUSE_ECO)/patched.def $(CAUSE_ECO)/routes.tsv $(CAUSE_ECO)/nets.tsv \
		scripts/def_splice.py
	$(call cause_script,splice,python3 scripts/def_splice.py splice --edited $(CAUSE_ECO)/edit.def \
		--patched $(CAUSE_ECO)/patched.def \
		--routed $(CAUSE_ECO)/routed.def --routes $(CAUSE_ECO)/routes.tsv --nets $(CAUSE_ECO)/nets.tsv \
		--output $@ --stubs $(CAUSE_ECO)/stubs.txt --trim-stubs $(CAUSE_ECO)/trim_stubs.txt \
		--report $(CAUSE_BUILD)/reports/eco_splice.txt)

$(CAUSE_BUILD)/eco.odb: $(CAUSE_ECO)/spliced.def $(CAUSE_ECO)/dont_touch.txt $(CAUSE_FLOW)/readback.tcl \
		flow/common/libraries.tcl $(BAND_LEF) $(CAUSE_BASE)/final.def scripts/def_via_shapes.py
	$(call cause_stage,readback,$(CAUSE_FLOW)/readback.tcl,OPEN_CHECK="$(CAUSE_OPEN_CHECK)" BASE_STUBS=$(CAUSE_BASE_STUBS))
	@grep -h 'DRT-9801' $(CAUSE_BUILD)/logs/readback.log || echo "no metal inside the spacing of a non-default rule"
	python3 scripts/def_via_shapes.py --rule viaTop1Array --input $(CAUSE_ECO)/eco.def --output $(CAUSE_ECO)/eco_shapes.def
	$(call cause_script,compare,python3 scripts/def_splice.py compare --base $(CAUSE_BASE)/final.def \
		--eco $(CAUSE_ECO)/eco_shapes.def --nets $(CAUSE_ECO)/nets.tsv --routes $(CAUSE_ECO)/routes.tsv \
		--report $(CAUSE_BUILD)/reports/eco_compare.txt)

# Final stage of the top on eco.odb, and the same comparison on its final DEF
$(eval $(call content_stamp,$(CAUSE_BUILD)/finish.sha, \
	$(CAUSE_BUILD)/eco.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/clock_report.tcl flow/common/sram_clock.tcl \
	$(TOP_FLOW)/finish.tcl $(TOP_FLOW)/merge_gds.py scripts/def_via_shapes.py $(BAND_LEF) $(wildcard $(BAND_GDS))))
$(CAUSE_BUILD)/final.odb: $(CAUSE_BUILD)/finish.sha
	@mkdir -p $(CAUSE_BUILD)/reports
	cp $(CAUSE_BASE)/reports/pins.csv $(CAUSE_BUILD)/reports/pins.csv
	$(call cause_stage,finish,$(TOP_FLOW)/finish.tcl)
	$(call cause_script,final_compare,python3 scripts/def_splice.py compare --base $(CAUSE_BASE)/final.def \
		--eco $(CAUSE_BUILD)/final.def --nets $(CAUSE_ECO)/nets.tsv --routes $(CAUSE_ECO)/routes.tsv \
		--report $(CAUSE_BUILD)/reports/final_compare.txt)

CAUSE_FINAL := $(addprefix $(CAUSE_BUILD)/,final.def final.v final_pg.v final.sdc final.spef final.gds) \
	$(addprefix $(CAUSE_BUILD)/views/lucerne_ec.,lef v sdc spef gds)
$(CAUSE_FINAL): $(CAUSE_BUILD)/final.odb
	@test -f $@ && touch $@

# Timing views, one corner a session, from OpenROAD's extraction of final.def
$(CAUSE_BUILD)/views_nominal.spef: $(CAUSE_BUILD)/final.def $(BAND_LEF) flow/common/extract_views.tcl
	$(call views_extraction,$(BAND_LEF))

$(CAUSE_BUILD)/views/lucerne_ec_%.lib $(CAUSE_BUILD)/views/min/lucerne_ec_%.lib: $(CAUSE_BUILD)/final.odb $(CAUSE_BUILD)/views_nominal.spef $(TOP_FLOW)/model.tcl $(TOP_FLOW)/model_views.py \
		flow/common/corner_spef.tcl $(BAND_VIEWS_DIR)/ec_band_%.lib constraints/lucerne_ec_func.sdc constraints/lucerne_ec.sdc \
		constraints/clk_period.tcl
	$(call cause_stage,model_$*,$(TOP_FLOW)/model.tcl,CORNER=$*)

CAUSE_VIEWS := $(TOP_CORNERS:%=$(CAUSE_BUILD)/views/lucerne_ec_%.lib) $(filter $(CAUSE_BUILD)/views/%,$(CAUSE_FINAL))

# Placement estimates of the patch's paths on the edited base, before routing
.PHONY: cause-estimate
cause-estimate: $(CAUSE_ECO)/edit.def $(CAUSE_FLOW)/estimate.tcl
	$(call cause_stage,estimate,$(CAUSE_FLOW)/estimate.tcl)
	$(call cause_stage,estimate_base,$(CAUSE_FLOW)/estimate.tcl,ESTIMATE_DB=$(CAUSE_BASE)/final.odb \
		ESTIMATE_REPORT=$(CAUSE_BUILD)/reports/estimate_base.txt)
	@grep -hE '^(placement|first|second|the|whole) ' $(CAUSE_BUILD)/reports/estimate.txt $(CAUSE_BUILD)/reports/estimate_base.txt

# The same paths on the routed change with the finish stage's extraction, in
# the functional mode's constraints: a first look before sign-off
.PHONY: cause-routed-timing
cause-routed-timing: $(CAUSE_BUILD)/final.odb $(CAUSE_FLOW)/estimate.tcl
	$(call cause_stage,routed_timing,$(CAUSE_FLOW)/estimate.tcl,ESTIMATE_DB=$(CAUSE_BUILD)/final.odb \
		ESTIMATE_SPEF=$(CAUSE_BUILD)/final.spef SDC=constraints/lucerne_ec_func.sdc \
		ESTIMATE_REPORT=$(CAUSE_BUILD)/reports/routed_func.txt)
	$(call cause_stage,routed_timing_base,$(CAUSE_FLOW)/estimate.tcl,ESTIMATE_DB=$(CAUSE_BASE)/final.odb \
		ESTIMATE_SPEF=$(CAUSE_BASE)/final.spef SDC=constraints/lucerne_ec_func.sdc \
		ESTIMATE_REPORT=$(CAUSE_BUILD)/reports/routed_func_base.txt)
	@grep -hE '^(extraction|first|second|the|whole) ' $(CAUSE_BUILD)/reports/routed_func.txt \
		$(CAUSE_BUILD)/reports/routed_func_base.txt

.PHONY: cause-edit cause-route cause-eco cause-finish cause-views
cause-edit: $(CAUSE_ECO)/patched.def
cause-route: $(CAUSE_ECO)/spliced.def
cause-eco: $(CAUSE_BUILD)/eco.odb
cause-finish: $(CAUSE_FINAL)
cause-views: $(CAUSE_VIEWS)
