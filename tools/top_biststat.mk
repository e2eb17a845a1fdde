# The BISTSTAT reset repair (eco/biststat/) as a functional ECO on a routed
# top (doc/plan.rst, "BISTSTAT during rst_n"). gatesyn synthesizes the
# patched copy, laypnr dumps both designs, edits, routes and finishes the top,
# and eqcheck proves the result against the patched RTL.
#
# BISTSTAT_OF names the top that takes the repair: "top", the build's own
# routed top (release 1.0, the 160 MHz grade, releases 1.6 and 1.7), or
# "clear", release 1.2's ECO'd top. The 3:1 tops take it as a metal-only
# change on their spares (tools/top_cause.mk), and release 1.5's top is
# release 1.2's with the repair (tools/top_lowpower.mk).

BISTSTAT_OF ?= top
BISTSTAT_PATCHES := $(sort $(wildcard eco/biststat/*.patch))
BISTSTAT_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)
BISTSTAT_LIBERTY := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ifeq ($(BISTSTAT_OF),clear)
BISTSTAT_FOLDER := lucerne_ec_clear_biststat
BISTSTAT_LEVEL := lucerne_ec_clear_biststat
BISTSTAT_START := $(BUILD)/lucerne_ec_clear
BISTSTAT_START_STAGE := eco
BISTSTAT_BASE_PATCHES := $(sort $(wildcard eco/clear/*.patch))
else ifeq ($(BISTSTAT_OF),top)
BISTSTAT_FOLDER := lucerne_ec_biststat
BISTSTAT_LEVEL := lucerne_ec$(LEVEL_SUFFIX)_biststat
BISTSTAT_START := $(TOP_BUILD)
BISTSTAT_START_STAGE := $(TOP_FINISH_FROM)
BISTSTAT_BASE_PATCHES := $(if $(filter sp,$(MEMORY)),$(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/power/*.patch)) \
	$(sort $(wildcard eco/sp/*.patch)) $(if $(SP_POWER),$(sort $(wildcard eco/sp_strips/*.patch))))
else
$(error BISTSTAT_OF is top or clear, not $(BISTSTAT_OF))
endif
BISTSTAT_BUILD := $(BUILD)/$(BISTSTAT_FOLDER)
BISTSTAT_DESIGN := designs/$(BISTSTAT_LEVEL).json
BISTSTAT_RTL = $(call json_files,$(BISTSTAT_DESIGN))
BISTSTAT_ENV = $(subst RESULTS=$(TOP_BUILD),RESULTS=$(BISTSTAT_BUILD),$(TOP_ENV)) TOP_ECO=0

# biststat_stage NAME SCRIPT [ENVIRONMENT]
define biststat_stage
	@mkdir -p $(BISTSTAT_BUILD)/logs
	@echo "$(BISTSTAT_LEVEL) $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(BISTSTAT_BUILD)/logs/$(1).time \
		env $(BISTSTAT_ENV) $(3) $(LAYPNR) -threads $(THREADS) -exit -no_init $(2) \
		> $(BISTSTAT_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(BISTSTAT_BUILD)/logs/$(1).log; exit 1; }
	@cat $(BISTSTAT_BUILD)/logs/$(1).time
endef

# Patched copy of the sources, the top's own patches first
$(eval $(call content_stamp,$(BISTSTAT_BUILD)/src.sha,$(BISTSTAT_BASE_PATCHES) $(BISTSTAT_PATCHES) $(BISTSTAT_SOURCES)))
$(BISTSTAT_BUILD)/src/done: $(BISTSTAT_BUILD)/src.sha
	@test $(OUTLINE) = wide || { echo "the 3:1 tops take the repair on their spares (tools/top_cause.mk)"; exit 1; }
	rm -rf $(BISTSTAT_BUILD)/src && mkdir -p $(BISTSTAT_BUILD)/src
	cp -r rtl model tb $(BISTSTAT_BUILD)/src/
	for patch in $(BISTSTAT_BASE_PATCHES) $(BISTSTAT_PATCHES); do \
		patch -d $(BISTSTAT_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $(BISTSTAT_BUILD)/src.sha $@

# Synthesis of the patched sources with the top's script and settings
$(eval $(call content_stamp,$(BISTSTAT_BUILD)/synth.sha, \
	$(BISTSTAT_BUILD)/src/done tools/synth.tcl constraints/lucerne_ec.sdc constraints/lucerne_ec_layout.sdc \
	constraints/clk_period.tcl $(BISTSTAT_DESIGN),BINS=$(BINS) $(GRADE_SYNTH)))
$(BISTSTAT_BUILD)/synth/lucerne_ec.v: $(BISTSTAT_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	env $(GRADE_SYNTH) gatesyn tools/synth.tcl lucerne_ec $(BINS) $(@D) constraints/lucerne_ec_layout.sdc $(BISTSTAT_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

# On release 1.6's top the new branch of rst_n's input buffer left band 3's
# reset recovery at -0.199 ns in flat shift timing at slow, so that buffer is
# sized up with the edit (+0.185 ns by estimate on the same wires)
BISTSTAT_RESIZE := $(if $(filter sp,$(MEMORY)),$(if $(SP_POWER),,input5=sg13g2_buf_4))

# Cone comparison of the routed top and the patched netlist. The repair adds
# no register, so the chains stay the start's.
BISTSTAT_REASON := no start cell is removed or moved, and the repair adds only the reset gate of the synchronized done in the TAP and its wires
$(eval $(call content_stamp,$(BISTSTAT_BUILD)/edits.sha, \
	$(BISTSTAT_START)/$(BISTSTAT_START_STAGE).odb $(BISTSTAT_BUILD)/synth/lucerne_ec.v $(TOP_BUILD)/reports/scan_chains.rpt \
	$(BISTSTAT_START)/reports/scan_chains.tsv $(BAND_LEF) flow/lucerne_ec_clear/dump.tcl scripts/eco_cone.py,$(BISTSTAT_RESIZE)))
$(BISTSTAT_BUILD)/edits.tsv: $(BISTSTAT_BUILD)/edits.sha
	@mkdir -p $(BISTSTAT_BUILD)/logs $(BISTSTAT_BUILD)/reports $(BISTSTAT_BUILD)/cone
	env DB=$(BISTSTAT_START)/$(BISTSTAT_START_STAGE).odb DUMP=$(BISTSTAT_BUILD)/routed.tsv $(LAYPNR) -exit -no_init \
		flow/lucerne_ec_clear/dump.tcl > $(BISTSTAT_BUILD)/logs/dump_routed.log 2>&1 \
		|| { tail -20 $(BISTSTAT_BUILD)/logs/dump_routed.log; false; }
	env NETLIST=$(BISTSTAT_BUILD)/synth/lucerne_ec.v BAND_LEF=$(BAND_LEF) DUMP=$(BISTSTAT_BUILD)/patched.tsv \
		$(LAYPNR) -exit -no_init flow/lucerne_ec_clear/dump.tcl > $(BISTSTAT_BUILD)/logs/dump_patched.log 2>&1 \
		|| { tail -20 $(BISTSTAT_BUILD)/logs/dump_patched.log; false; }
	python3 scripts/eco_cone.py --routed $(BISTSTAT_BUILD)/routed.tsv --patched $(BISTSTAT_BUILD)/patched.tsv \
		--liberty $(BISTSTAT_LIBERTY) --chains $(TOP_BUILD)/reports/scan_chains.rpt --edits $@.new \
		--record $(BISTSTAT_BUILD)/reports/cone_record.txt --chains-out $(BISTSTAT_BUILD)/cone/scan_chains.tsv \
		--frozen $(BISTSTAT_BUILD)/reports/frozen.toml --start '$$build/$(BISTSTAT_FOLDER)/start/start.def' \
		--frozen-target biststat-frozen --frozen-reason '$(BISTSTAT_REASON)' --behind-ports \
		> $(BISTSTAT_BUILD)/logs/cone.log 2>&1 || { tail -20 $(BISTSTAT_BUILD)/logs/cone.log; false; }
	$(MAKE) --no-print-directory check-biststat-record BISTSTAT_RECORD=$(BISTSTAT_BUILD)/reports/cone_record.txt
	cp $(BISTSTAT_START)/reports/scan_chains.tsv $(BISTSTAT_BUILD)/reports/scan_chains.tsv
	$(foreach entry,$(BISTSTAT_RESIZE),printf 'resize\t%s\t%s\n' $(subst =, ,$(entry)) >> $@.new;)
	mv $@.new $@
	@grep -E '^(changed endpoints|cells added|cells removed):' $(BISTSTAT_BUILD)/reports/cone_record.txt

# Edit, placement and routing of the changed nets on the start's database
$(eval $(call content_stamp,$(BISTSTAT_BUILD)/edit.sha, \
	$(BISTSTAT_BUILD)/edits.tsv $(BISTSTAT_START)/$(BISTSTAT_START_STAGE).odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_LATE) \
	flow/lucerne_ec_clear/edit.tcl scripts/def_via_shapes.py,$(GRADE_FLOW)))
$(BISTSTAT_BUILD)/route.odb: $(BISTSTAT_BUILD)/edit.sha
	$(call biststat_stage,edit,flow/lucerne_ec_clear/edit.tcl,START_DB=$(BISTSTAT_START)/$(BISTSTAT_START_STAGE).odb \
		EDITS=$(BISTSTAT_BUILD)/edits.tsv EDIT_REPAIR=0)
	cp $(BISTSTAT_START)/reports/pins.csv $(BISTSTAT_BUILD)/reports/pins.csv

$(eval $(call content_stamp,$(BISTSTAT_BUILD)/finish.sha, \
	$(BISTSTAT_BUILD)/route.odb $(TOP_COMMON) $(TOP_TIMING) $(TOP_FLOW)/clock_report.tcl flow/common/sram_clock.tcl \
	$(TOP_FLOW)/finish.tcl $(TOP_FLOW)/merge_gds.py scripts/def_via_shapes.py $(BAND_LEF) $(BAND_GDS),$(GRADE_FLOW)))
$(BISTSTAT_BUILD)/final.odb: $(BISTSTAT_BUILD)/finish.sha
	$(call biststat_stage,finish,$(TOP_FLOW)/finish.tcl)

BISTSTAT_FINAL := $(addprefix $(BISTSTAT_BUILD)/,final.def final.v final_pg.v final.sdc final.spef final.gds) \
	$(addprefix $(BISTSTAT_BUILD)/views/lucerne_ec.,lef v sdc spef gds)
$(BISTSTAT_FINAL): $(BISTSTAT_BUILD)/final.odb
	@test -f $@ && touch $@

$(BISTSTAT_BUILD)/views_nominal.spef: $(BISTSTAT_BUILD)/final.def $(BAND_LEF) flow/common/extract_views.tcl
	$(call views_extraction,$(BAND_LEF))

$(BISTSTAT_BUILD)/views/lucerne_ec_%.lib $(BISTSTAT_BUILD)/views/min/lucerne_ec_%.lib: $(BISTSTAT_BUILD)/final.odb \
		$(BISTSTAT_BUILD)/views_nominal.spef $(TOP_FLOW)/model.tcl $(TOP_FLOW)/model_views.py flow/common/corner_spef.tcl \
		$(BAND_VIEWS_DIR)/ec_band_%.lib constraints/lucerne_ec_func.sdc constraints/lucerne_ec.sdc constraints/clk_period.tcl
	$(call biststat_stage,model_$*,$(TOP_FLOW)/model.tcl,CORNER=$*)

BISTSTAT_VIEWS := $(TOP_CORNERS:%=$(BISTSTAT_BUILD)/views/lucerne_ec_%.lib) $(filter $(BISTSTAT_BUILD)/views/%,$(BISTSTAT_FINAL))

# The final netlist against the patched RTL: the RTL against the patched
# netlist, then that netlist register by register against the final one
BISTSTAT_EQ := $(BISTSTAT_BUILD)/eqcheck
.PHONY: biststat-eqcheck biststat-equivalence
biststat-eqcheck: $(BISTSTAT_BUILD)/final.v $(BISTSTAT_BUILD)/synth/lucerne_ec.v tools/eqcheck/strip_scan.tcl \
		tools/eqcheck/lucerne_ec.yaml tools/eqcheck/lucerne_ec_layout.yaml
	rm -rf $(BISTSTAT_EQ) && mkdir -p $(BISTSTAT_EQ)/in
	gatesyn ref --top lucerne_ec $(addprefix --lib ,$(SYNTH_SLOW_LIBS)) --blackbox ec_band --remove-port scan_out \
		-o $(BISTSTAT_EQ)/in/ref.v --findings $(BISTSTAT_EQ)/in/ref.found $(BISTSTAT_RTL) \
		> $(BISTSTAT_EQ)/ref.log 2>&1 || { cat $(BISTSTAT_EQ)/ref.log; false; }
	tclsh tools/eqcheck/strip_scan.tcl $(BISTSTAT_BUILD)/synth/lucerne_ec.v $(BISTSTAT_EQ)/in/synth.v scan_out
	tclsh tools/eqcheck/strip_scan.tcl $(BISTSTAT_BUILD)/synth/lucerne_ec.v $(BISTSTAT_EQ)/in/layout_synth.v scan_out ec_band/scan_in
	tclsh tools/eqcheck/strip_scan.tcl $(BISTSTAT_BUILD)/final.v $(BISTSTAT_EQ)/in/layout_net.v scan_out ec_band/scan_in
	cp -r $(BISTSTAT_BUILD)/synth/stages $(BISTSTAT_EQ)/in/stages
	for job in lucerne_ec lucerne_ec_layout; do \
		sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/$$job.yaml > $(BISTSTAT_EQ)/$$job.yaml; \
		(cd $$(realpath $(BISTSTAT_EQ)) && /usr/bin/time -f "eqcheck $$job: %e s" eqcheck --config $$job.yaml > $$job.log 2>&1); \
		status=$$?; grep -E 'Verdict|: [0-9.]+ s$$' $(BISTSTAT_EQ)/$$job.log; test $$status = 0 || exit 1; \
	done
biststat-equivalence: biststat-eqcheck

.PHONY: biststat-src biststat-synth biststat-edits biststat-edit biststat-finish biststat-views
biststat-src: $(BISTSTAT_BUILD)/src/done
biststat-synth: $(BISTSTAT_BUILD)/synth/lucerne_ec.v
biststat-edits: $(BISTSTAT_BUILD)/edits.tsv
biststat-edit: $(BISTSTAT_BUILD)/route.odb
biststat-finish: $(BISTSTAT_FINAL)
biststat-views: $(BISTSTAT_VIEWS)
