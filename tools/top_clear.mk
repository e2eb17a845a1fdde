# Release 1.2: the per-band clear as a functional ECO on release 1.0's routed top
# (doc/plan.rst, "Per-band clear (release 1.2)"). gatesyn synthesizes the
# patched copy, laypnr dumps both designs, edits and routes the top, and
# eqcheck proves the result against the patched RTL. Release 1.0 only.

CLEAR_BUILD := $(BUILD)/lucerne_ec_clear
CLEAR_FLOW := flow/lucerne_ec_clear
CLEAR_PATCHES := $(sort $(wildcard eco/clear/*.patch))
CLEAR_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)
CLEAR_RTL = $(call json_files,designs/lucerne_ec_clear.json)
CLEAR_LIBERTY := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CLEAR_ENV = $(subst RESULTS=$(TOP_BUILD),RESULTS=$(CLEAR_BUILD),$(TOP_ENV)) TOP_ECO=1

# clear_stage NAME SCRIPT [ENVIRONMENT]
define clear_stage
	@mkdir -p $(CLEAR_BUILD)/logs
	@echo "lucerne_ec_clear $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(CLEAR_BUILD)/logs/$(1).time \
		env $(CLEAR_ENV) $(3) $(LAYPNR) -threads $(THREADS) -exit -no_init $(2) \
		> $(CLEAR_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(CLEAR_BUILD)/logs/$(1).log; exit 1; }
	@cat $(CLEAR_BUILD)/logs/$(1).time
endef

# Patched copy of the sources
$(eval $(call content_stamp,$(CLEAR_BUILD)/src.sha,$(CLEAR_PATCHES) $(CLEAR_SOURCES)))
$(CLEAR_BUILD)/src/done: $(CLEAR_BUILD)/src.sha
	@test $(GRADE) = 140 || { echo "the clear ECO is made on release 1.0 (GRADE=140) alone"; exit 1; }
	rm -rf $(CLEAR_BUILD)/src && mkdir -p $(CLEAR_BUILD)/src
	cp -r rtl model tb $(CLEAR_BUILD)/src/
	for patch in $(CLEAR_PATCHES); do patch -d $(CLEAR_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with release 1.0's script and settings
$(eval $(call content_stamp,$(CLEAR_BUILD)/synth.sha, \
	$(CLEAR_BUILD)/src/done tools/synth.tcl constraints/lucerne_ec.sdc constraints/lucerne_ec_layout.sdc \
	constraints/clk_period.tcl designs/lucerne_ec_clear.json,BINS=$(BINS) $(GRADE_SYNTH)))
$(CLEAR_BUILD)/synth/lucerne_ec.v: $(CLEAR_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	env $(GRADE_SYNTH) gatesyn tools/synth.tcl lucerne_ec $(BINS) $(@D) constraints/lucerne_ec_layout.sdc $(CLEAR_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

# Cone comparison of the routed top and the patched netlist
$(eval $(call content_stamp,$(CLEAR_BUILD)/edits.sha, \
	$(TOP_BUILD)/route.odb $(CLEAR_BUILD)/synth/lucerne_ec.v $(TOP_BUILD)/reports/scan_chains.rpt \
	$(TOP_BUILD)/reports/scan_chains.tsv $(BAND_LEF) $(CLEAR_FLOW)/dump.tcl scripts/eco_cone.py))
$(CLEAR_BUILD)/edits.tsv: $(CLEAR_BUILD)/edits.sha
	@mkdir -p $(CLEAR_BUILD)/logs $(CLEAR_BUILD)/reports
	env DB=$(TOP_BUILD)/route.odb DUMP=$(CLEAR_BUILD)/routed.tsv $(LAYPNR) -exit -no_init $(CLEAR_FLOW)/dump.tcl \
		> $(CLEAR_BUILD)/logs/dump_routed.log 2>&1 || { tail -20 $(CLEAR_BUILD)/logs/dump_routed.log; false; }
	env NETLIST=$(CLEAR_BUILD)/synth/lucerne_ec.v BAND_LEF=$(BAND_LEF) DUMP=$(CLEAR_BUILD)/patched.tsv \
		$(LAYPNR) -exit -no_init $(CLEAR_FLOW)/dump.tcl > $(CLEAR_BUILD)/logs/dump_patched.log 2>&1 \
		|| { tail -20 $(CLEAR_BUILD)/logs/dump_patched.log; false; }
	python3 scripts/eco_cone.py --routed $(CLEAR_BUILD)/routed.tsv --patched $(CLEAR_BUILD)/patched.tsv \
		--liberty $(CLEAR_LIBERTY) --chains $(TOP_BUILD)/reports/scan_chains.rpt --edits $@.new \
		--record $(CLEAR_BUILD)/reports/cone_record.txt --chains-out $(CLEAR_BUILD)/reports/scan_chains.tsv \
		--frozen $(CLEAR_BUILD)/reports/frozen.toml --start '$$build/lucerne_ec_clear/start/start.def' \
		> $(CLEAR_BUILD)/logs/cone.log 2>&1 || { tail -20 $(CLEAR_BUILD)/logs/cone.log; false; }
	mv $@.new $@

# Edit, placement and routing of the changed nets on release 1.0's route.odb
$(eval $(call content_stamp,$(CLEAR_BUILD)/edit.sha, \
	$(CLEAR_BUILD)/edits.tsv $(TOP_BUILD)/route.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_LATE) $(CLEAR_FLOW)/edit.tcl \
	scripts/def_via_shapes.py))
$(CLEAR_BUILD)/route.odb: $(CLEAR_BUILD)/edit.sha
	$(call clear_stage,edit,$(CLEAR_FLOW)/edit.tcl,START_DB=$(TOP_BUILD)/route.odb EDITS=$(CLEAR_BUILD)/edits.tsv)
	cp $(TOP_BUILD)/reports/pins.csv $(CLEAR_BUILD)/reports/pins.csv

# Timing ECO as the 160 MHz grade runs it, then the final stage, on the
# clear's folder
$(eval $(call content_stamp,$(CLEAR_BUILD)/eco.sha, \
	$(CLEAR_BUILD)/route.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/eco.tcl flow/common/extract_views.tcl \
	flow/common/corner_spef.tcl scripts/def_via_shapes.py constraints/lucerne_ec_func.sdc $(BAND_VIEWS_DIR)/ec_band_slow.lib \
	$(BAND_VIEWS_DIR)/ec_band_fast.lib))
$(CLEAR_BUILD)/eco.odb: $(CLEAR_BUILD)/eco.sha
	@mkdir -p $(CLEAR_BUILD)/eco
	env DEF=$(CLEAR_BUILD)/route.def SPEF=$(CLEAR_BUILD)/eco/nominal1.spef LEFS="$(BAND_LEF)" openroad -threads $(THREADS) \
		-exit -no_init flow/common/extract_views.tcl > $(CLEAR_BUILD)/eco/extraction1.log 2>&1 \
		|| { tail -20 $(CLEAR_BUILD)/eco/extraction1.log; exit 1; }
	$(call clear_stage,eco_setup1,$(TOP_FLOW)/eco.tcl,ECO_STEP=setup ECO_PASS=1)
	$(call clear_stage,eco_hold1,$(TOP_FLOW)/eco.tcl,ECO_STEP=hold ECO_PASS=1)
	env DEF=$(CLEAR_BUILD)/eco1.def SPEF=$(CLEAR_BUILD)/eco/nominal2.spef LEFS="$(BAND_LEF)" openroad -threads $(THREADS) \
		-exit -no_init flow/common/extract_views.tcl > $(CLEAR_BUILD)/eco/extraction2.log 2>&1 \
		|| { tail -20 $(CLEAR_BUILD)/eco/extraction2.log; exit 1; }
	$(call clear_stage,eco_setup2,$(TOP_FLOW)/eco.tcl,ECO_STEP=setup ECO_PASS=2)
	$(call clear_stage,eco_hold2,$(TOP_FLOW)/eco.tcl,ECO_STEP=hold ECO_PASS=2)

$(eval $(call content_stamp,$(CLEAR_BUILD)/finish.sha, \
	$(CLEAR_BUILD)/eco.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/clock_report.tcl flow/common/sram_clock.tcl \
	$(TOP_FLOW)/finish.tcl $(TOP_FLOW)/merge_gds.py scripts/def_via_shapes.py $(BAND_LEF) $(BAND_GDS)))
$(CLEAR_BUILD)/final.odb: $(CLEAR_BUILD)/finish.sha
	$(call clear_stage,finish,$(TOP_FLOW)/finish.tcl)

CLEAR_FINAL := $(addprefix $(CLEAR_BUILD)/,final.def final.v final_pg.v final.sdc final.spef final.gds) \
	$(addprefix $(CLEAR_BUILD)/views/lucerne_ec.,lef v sdc spef gds)
$(CLEAR_FINAL): $(CLEAR_BUILD)/final.odb
	@test -f $@ && touch $@

$(CLEAR_BUILD)/views/lucerne_ec_%.lib $(CLEAR_BUILD)/views/min/lucerne_ec_%.lib: $(CLEAR_BUILD)/final.odb $(CLEAR_BUILD)/views_nominal.spef $(TOP_FLOW)/model.tcl $(TOP_FLOW)/model_views.py \
		flow/common/corner_spef.tcl $(BAND_VIEWS_DIR)/ec_band_%.lib constraints/lucerne_ec_func.sdc constraints/lucerne_ec.sdc \
		constraints/clk_period.tcl
	$(call clear_stage,model_$*,$(TOP_FLOW)/model.tcl,CORNER=$*)

CLEAR_VIEWS := $(TOP_CORNERS:%=$(CLEAR_BUILD)/views/lucerne_ec_%.lib) $(filter $(CLEAR_BUILD)/views/%,$(CLEAR_FINAL))

# The final netlist against the patched RTL: the RTL against the patched
# netlist, then that netlist register by register against the final one
CLEAR_EQ := $(CLEAR_BUILD)/eqcheck
# The committed [frozen] table must be the one that this build gives
.PHONY: clear-frozen
clear-frozen: $(CLEAR_BUILD)/edits.tsv
	diff -u signoff/lucerne_ec_clear.frozen.toml $(CLEAR_BUILD)/reports/frozen.toml \
		|| { echo "signoff/lucerne_ec_clear.frozen.toml differs from the build's: copy $(CLEAR_BUILD)/reports/frozen.toml"; false; }

.PHONY: clear-src clear-synth clear-edit clear-eco clear-finish clear-views clear-eqcheck
clear-src: $(CLEAR_BUILD)/src/done
clear-synth: $(CLEAR_BUILD)/synth/lucerne_ec.v
clear-edit: $(CLEAR_BUILD)/route.odb
clear-eco: $(CLEAR_BUILD)/eco.odb
clear-finish: $(CLEAR_FINAL)
clear-views: $(CLEAR_VIEWS)

clear-eqcheck: $(CLEAR_BUILD)/final.v $(CLEAR_BUILD)/synth/lucerne_ec.v tools/eqcheck/strip_scan.tcl \
		tools/eqcheck/lucerne_ec.yaml tools/eqcheck/lucerne_ec_layout.yaml
	rm -rf $(CLEAR_EQ) && mkdir -p $(CLEAR_EQ)/in
	gatesyn ref --top lucerne_ec $(addprefix --lib ,$(SYNTH_SLOW_LIBS)) --blackbox ec_band --remove-port scan_out \
		-o $(CLEAR_EQ)/in/ref.v --findings $(CLEAR_EQ)/in/ref.found $(CLEAR_RTL) \
		> $(CLEAR_EQ)/ref.log 2>&1 || { cat $(CLEAR_EQ)/ref.log; false; }
	tclsh tools/eqcheck/strip_scan.tcl $(CLEAR_BUILD)/synth/lucerne_ec.v $(CLEAR_EQ)/in/synth.v scan_out
	tclsh tools/eqcheck/strip_scan.tcl $(CLEAR_BUILD)/synth/lucerne_ec.v $(CLEAR_EQ)/in/layout_synth.v scan_out ec_band/scan_in
	tclsh tools/eqcheck/strip_scan.tcl $(CLEAR_BUILD)/final.v $(CLEAR_EQ)/in/layout_net.v scan_out ec_band/scan_in
	cp -r $(CLEAR_BUILD)/synth/stages $(CLEAR_EQ)/in/stages
	for job in lucerne_ec lucerne_ec_layout; do \
		sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/$$job.yaml > $(CLEAR_EQ)/$$job.yaml; \
		(cd $$(realpath $(CLEAR_EQ)) && /usr/bin/time -f "eqcheck $$job: %e s" eqcheck --config $$job.yaml > $$job.log 2>&1); \
		status=$$?; grep -E 'Verdict|: [0-9.]+ s$$' $(CLEAR_EQ)/$$job.log; test $$status = 0 || exit 1; \
	done

# Under a tool-neutral name for the sign-off steps
.PHONY: clear-equivalence
clear-equivalence: clear-eqcheck
