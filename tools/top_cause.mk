# Releases 1.4 and 1.4.1: the error cause as a metal-only ECO on the 3:1 base's
# routed top (doc/plan.rst, "Spare cells and metal-only changes (release 1.4)"
# and "The cause split at the reply register (release 1.4.1)").

# The released change (eco/cause/) is the default. CAUSE_VARIANT=registered
# builds attempt 4's registered cause (eco/cause_registered/rtl.patch) and
# CAUSE_VARIANT=1.4 release 1.4's change (eco/cause_1_4/rtl.patch), each with
# the released bench and model patches, into a folder of its own.
# CAUSE_VARIANT=biststat puts the BISTSTAT reset repair (eco/biststat/) on the
# base's spares, and CAUSE_VARIANT=cause_biststat on those that release
# 1.4.1's ECO'd top left (doc/plan.rst, "BISTSTAT during rst_n").
CAUSE_VARIANT ?= released
ifeq ($(CAUSE_VARIANT),registered)
# CAUSE_OR_AT=reply puts the ORs at the reply register's outputs, in place of
# its loads in output stage 0
CAUSE_OR_AT ?= out0
CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_cause_registered$(if $(filter reply,$(CAUSE_OR_AT)),_reply)
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) eco/cause/model.patch eco/cause/tb.patch \
	eco/cause_registered/rtl.patch
else ifeq ($(CAUSE_VARIANT),1.4)
CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_cause_1_4
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) eco/cause/model.patch eco/cause/tb.patch \
	eco/cause_1_4/rtl.patch
else ifeq ($(CAUSE_VARIANT),released)
CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_cause
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/cause/*.patch))
else ifeq ($(CAUSE_VARIANT),biststat)
# The BISTSTAT reset repair (eco/biststat/) on the base's spares
CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_biststat
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/biststat/*.patch))
CAUSE_DESIGN := designs/lucerne_ec_tall_biststat.json
CAUSE_PREFIX := biststat_eco
else ifeq ($(CAUSE_VARIANT),cause_biststat)
# The same repair on release 1.4.1's ECO'd top, on the spares that it left
CAUSE_BUILD := $(BUILD)/lucerne_ec_tall_cause_biststat
CAUSE_PATCHES := $(sort $(wildcard eco/clear/*.patch)) $(sort $(wildcard eco/cause/*.patch)) $(sort $(wildcard eco/biststat/*.patch))
CAUSE_DESIGN := designs/lucerne_ec_tall_cause_biststat.json
CAUSE_PREFIX := biststat_eco
CAUSE_BASE := $(BUILD)/lucerne_ec_tall_cause
else
$(error CAUSE_VARIANT is released, registered, 1.4, biststat or cause_biststat, not $(CAUSE_VARIANT))
endif
CAUSE_SOURCES := $(shell git ls-files rtl model tb 2>/dev/null)

# Patched copy of the sources, eco/clear/ first
$(eval $(call content_stamp,$(CAUSE_BUILD)/src.sha,$(CAUSE_PATCHES) $(CAUSE_SOURCES)))
$(CAUSE_BUILD)/src/done: $(CAUSE_BUILD)/src.sha
	@test $(OUTLINE) = tall || { echo "the cause ECO is made on the 3:1 base (OUTLINE=tall) alone"; exit 1; }
	rm -rf $(CAUSE_BUILD)/src && mkdir -p $(CAUSE_BUILD)/src
	cp -r rtl model tb $(CAUSE_BUILD)/src/
	for patch in $(CAUSE_PATCHES); do patch -d $(CAUSE_BUILD)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	# The stamp carries the patches' hashes, so the stages that hash it see a change
	cp $(CAUSE_BUILD)/src.sha $@

.PHONY: cause-src
cause-src: $(CAUSE_BUILD)/src/done

# Synthesis of the patched sources with the base top's script and settings.
# The design file names the sources under build/tall, and a BUILD given on
# the command line takes that folder's place.
CAUSE_DESIGN ?= designs/lucerne_ec_tall_cause.json
CAUSE_PREFIX ?= cause_eco
CAUSE_RTL = $(patsubst build/tall/lucerne_ec_tall_cause/%,$(CAUSE_BUILD)/%,$(call json_files,$(CAUSE_DESIGN)))
$(eval $(call content_stamp,$(CAUSE_BUILD)/synth.sha, \
	$(CAUSE_BUILD)/src/done tools/synth.tcl constraints/lucerne_ec.sdc constraints/lucerne_ec_layout.sdc \
	constraints/clk_period.tcl $(CAUSE_DESIGN),BINS=$(BINS) $(GRADE_SYNTH)))
$(CAUSE_BUILD)/synth/lucerne_ec.v: $(CAUSE_BUILD)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	env $(GRADE_SYNTH) gatesyn tools/synth.tcl lucerne_ec $(BINS) $(@D) constraints/lucerne_ec_layout.sdc $(CAUSE_RTL) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	@grep -h 'FLOW-040' $(@D)/synth.log

.PHONY: cause-synth
cause-synth: $(CAUSE_BUILD)/synth/lucerne_ec.v

# Patch on the base's spare cells (the stamp takes the options without their
# quotes, which its own echo would break)
# laypnr dumps the routed base and the patched netlist, and the patch logic
# is mapped by gatesyn onto the spare kinds alone, every other cell barred.
# CAUSE_BASE names the folder of the base's final.odb, the database that the
# edit starts from.
CAUSE_BASE ?= $(TOP_BUILD)
CAUSE_BAND_LEF ?= $(BAND_LEF)
# A size-1 spare gate drives 600 um at most before a spare buffer takes over,
# which also keeps a whole new net on Metal3 within the antenna ratio
CAUSE_REPEATER_REACH := 600
# Beyond this a size-1 gate's load is driven through a spare buffer by the gate
CAUSE_DRIVE_REACH := 600
CAUSE_DUMP := flow/lucerne_ec_clear/dump.tcl
CAUSE_LIBERTY := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAUSE_MAP_LIBERTY := $(firstword $(SYNTH_SLOW_LIBS))
CAUSE_SPARE_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
	sg13g2_mux2_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo
CAUSE_BARRED = $(filter-out $(CAUSE_SPARE_CELLS),$(shell grep -oE '^ *cell *. *"?sg13g2_[a-z0-9_]+' $(CAUSE_MAP_LIBERTY) \
	| grep -oE 'sg13g2_[a-z0-9_]+'))
CAUSE_SPARE_OPTIONS :=
CAUSE_VERIFY_OPTIONS :=
CAUSE_RENAME :=
CAUSE_MAP_BARRED :=
CAUSE_AVOID_BOXES :=
ifeq ($(CAUSE_VARIANT),registered)
# The cause register goes onto the free spare flops nearest rx0's output
# registers, its cone is cut only at nets with a cell within 400 um of its
# flops, and its bits are ORed into the reply register's outputs at their
# loads in output stage 0. A spare gate drives 600 um before a buffer takes
# over, and a buffer 1,200 um.
CAUSE_REPEATER_REACH := 1200
# At the reply register, bit 1's scan load lies under another net's wire, so
# that bit keeps its OR at output stage 0
CAUSE_OR_BITS_REPLY := $(if $(filter reply,$(CAUSE_OR_AT)),0 2)
CAUSE_HOME_REACH := $(if $(filter reply,$(CAUSE_OR_AT)),900,700)
CAUSE_REWIRES := $(foreach bit,0 1 2,--rewire$(if $(filter $(bit),$(CAUSE_OR_BITS_REPLY)),-driver) \
	'u_decoder.reply_fields[$(bit)]=u_decoder.reply_extra[$(bit)]')
CAUSE_SPARE_OPTIONS := --registers $(CAUSE_BUILD)/reports/registers.tsv --register-near '^u_rx0\.out_data\[' \
	--cut-reach 400 --home-weight 1 --home-reach $(CAUSE_HOME_REACH) $(CAUSE_REWIRES)
CAUSE_VERIFY_OPTIONS := --registers $(CAUSE_BUILD)/reports/registers.tsv $(CAUSE_REWIRES)
CAUSE_RENAME := rename:$(CAUSE_BUILD)/reports/registers.tsv
endif
ifeq ($(CAUSE_VARIANT),released)
# Release 1.4.1, the cause split at the reply register (eco/cause/rtl.patch):
# the command's two checks are registered beside the reply register, and the
# other causes are decoded from its fields in the cycle after.
# The two registers go onto the free spare flops nearest reply_valid, the
# patch is cut only at register outputs (rx0's command bits, the reply
# register, reply_valid) and scan enable, so that no branch loads the base's
# decode, and each merge is an OR driving the reply register's old Q net,
# whose scan loads stay on it (the merge is low in scan shift). No base net
# passes sign-off's fanout limit of 8 with its new branches.
CAUSE_REPEATER_REACH := 1200
CAUSE_REWIRES := --driver-keeps-scan $(foreach bit,0 1 2,--rewire-driver 'u_decoder.reply_fields[$(bit)]=@u_decoder.reply_merge_n[$(bit)]')
CAUSE_SPARE_OPTIONS := --registers $(CAUSE_BUILD)/reports/registers.tsv --register-near '^u_decoder\.reply_valid\$$' \
	--cut-nets '^(u_rx0\.out_data\[\d+\]|u_decoder\.reply_fields\[\d+\]|u_decoder\.reply_valid|scan_en(_\d+)*)$$' \
	--keep-nets '^u_decoder\.(command_(bad_opcode|reserved_ok)|reply_merge_n\[\d\])$$' --or-cell nand2 --home-reach 750 --max-fanout 8 \
	--map-bar sg13g2_nor2_1 --map-bar sg13g2_nand2_1 $(CAUSE_REWIRES)
CAUSE_VERIFY_OPTIONS := --registers $(CAUSE_BUILD)/reports/registers.tsv $(CAUSE_REWIRES)
CAUSE_RENAME := rename:$(CAUSE_BUILD)/reports/registers.tsv
# Output stage 0's stretch of the south strip, where the first routed map of
# this patch left 145 of its 159 markers, takes none of its spares
CAUSE_AVOID_BOXES := 300,0,1000,40
endif
ifeq ($(CAUSE_VARIANT),cause_biststat)
# Release 1.4.1's two cause registers stand on spare flops of the base
CAUSE_HELD := $(CAUSE_BASE)/reports/registers.tsv
CAUSE_SPARE_OPTIONS := --held-registers $(CAUSE_HELD)
CAUSE_VERIFY_OPTIONS := --held-registers $(CAUSE_HELD)
CAUSE_RENAME := rename:$(CAUSE_HELD)
# and its stub above Metal4 stays
CAUSE_BASE_STUBS := $(CAUSE_BASE)/eco/stubs.txt
endif
CAUSE_COVERED := $(CAUSE_BUILD)/reports/$(if $(CAUSE_AVOID_BOXES),avoided,covered)_spare_pins.tsv
CAUSE_MAP = gatesyn --top {top} --lib $(CAUSE_MAP_LIBERTY) $(addprefix --dont-use ,$(CAUSE_BARRED) $(CAUSE_MAP_BARRED)) --threads 4 \
	-o {netlist} {source}

$(eval $(call content_stamp,$(CAUSE_BUILD)/edits.sha, \
	$(CAUSE_BASE)/final.odb $(CAUSE_BASE)/final.def $(CAUSE_BUILD)/synth/lucerne_ec.v $(CAUSE_BAND_LEF) $(CAUSE_DUMP) \
	scripts/eco_spares.py scripts/eco_cone.py scripts/eco_buffers.py scripts/def_splice.py flow/lucerne_ec_tall_cause/survey.tcl \
	$(if $(CAUSE_AVOID_BOXES),scripts/spare_avoid.py), \
	$(CAUSE_SPARE_CELLS) $(CAUSE_REPEATER_REACH) $(CAUSE_DRIVE_REACH) $(subst ',,$(CAUSE_SPARE_OPTIONS)) $(CAUSE_MAP_BARRED) $(CAUSE_AVOID_BOXES) $(filter-out cause_eco,$(CAUSE_PREFIX))))
$(CAUSE_BUILD)/edits.tsv: $(CAUSE_BUILD)/edits.sha
	@mkdir -p $(CAUSE_BUILD)/logs $(CAUSE_BUILD)/reports
	env DB=$(CAUSE_BASE)/final.odb DUMP=$(CAUSE_BUILD)/base.tsv $(LAYPNR) -threads $(THREADS) -exit -no_init $(CAUSE_DUMP) \
		> $(CAUSE_BUILD)/logs/dump_base.log 2>&1 || { tail -20 $(CAUSE_BUILD)/logs/dump_base.log; false; }
	env NETLIST=$(CAUSE_BUILD)/synth/lucerne_ec.v BAND_LEF=$(CAUSE_BAND_LEF) DUMP=$(CAUSE_BUILD)/patched.tsv \
		$(LAYPNR) -threads $(THREADS) -exit -no_init $(CAUSE_DUMP) > $(CAUSE_BUILD)/logs/dump_patched.log 2>&1 \
		|| { tail -20 $(CAUSE_BUILD)/logs/dump_patched.log; false; }
	env BASE_DB=$(CAUSE_BASE)/final.odb SURVEY=$(CAUSE_BUILD)/survey.tsv $(LAYPNR) -exit -no_init \
		flow/lucerne_ec_tall_cause/survey.tcl > $(CAUSE_BUILD)/logs/survey.log 2>&1 \
		|| { tail -20 $(CAUSE_BUILD)/logs/survey.log; false; }
	python3 scripts/def_splice.py covered --base $(CAUSE_BASE)/final.def --survey $(CAUSE_BUILD)/survey.tsv \
		--output $(CAUSE_BUILD)/reports/covered_spare_pins.tsv
	$(if $(CAUSE_AVOID_BOXES),python3 scripts/spare_avoid.py --base $(CAUSE_BUILD)/base.tsv \
		--covered $(CAUSE_BUILD)/reports/covered_spare_pins.tsv $(addprefix --box ,$(CAUSE_AVOID_BOXES)) --output $(CAUSE_COVERED))
	python3 scripts/eco_spares.py --covered $(CAUSE_COVERED) --base $(CAUSE_BUILD)/base.tsv --patched $(CAUSE_BUILD)/patched.tsv \
		--liberty $(CAUSE_LIBERTY) --map-command '$(CAUSE_MAP)' --work $(CAUSE_BUILD)/patch --prefix $(CAUSE_PREFIX) \
		--edits $@.gates --record $(CAUSE_BUILD)/reports/patch.txt --check $(CAUSE_BUILD)/reports/patch_check.txt \
		$(CAUSE_SPARE_OPTIONS) \
		> $(CAUSE_BUILD)/logs/spares.log 2>&1 || { tail -20 $(CAUSE_BUILD)/logs/spares.log; false; }
	python3 scripts/eco_buffers.py --base $(CAUSE_BUILD)/base.tsv --edits $@.gates \
		--covered $(CAUSE_COVERED) --reach $(CAUSE_REPEATER_REACH) --drive $(CAUSE_DRIVE_REACH) \
		--output $@.new \
		--record $(CAUSE_BUILD)/reports/repeaters.txt
	python3 scripts/eco_spares.py --verify --base $(CAUSE_BUILD)/base.tsv --patched $(CAUSE_BUILD)/patched.tsv \
		--liberty $(CAUSE_LIBERTY) --edits $@.new --check $(CAUSE_BUILD)/reports/patch_check.txt \
		$(CAUSE_VERIFY_OPTIONS) \
		> $(CAUSE_BUILD)/logs/verify.log 2>&1 || { tail -20 $(CAUSE_BUILD)/logs/verify.log; false; }
	mv $@.new $@
	@grep -E '^(mapped gates|longest new net):' $(CAUSE_BUILD)/reports/patch.txt
	@head -1 $(CAUSE_BUILD)/reports/repeaters.txt

.PHONY: cause-edits
cause-edits: $(CAUSE_BUILD)/edits.tsv

# The final netlist against the patched RTL: the RTL against the patched
# netlist, then that netlist register by register against the ECO'd one,
# without the base's free spare flops, which pair with no register, and with
# the taken ones under the names of the registers that they hold
CAUSE_EQ := $(CAUSE_BUILD)/eqcheck
.PHONY: cause-eqcheck cause-equivalence
cause-eqcheck: $(CAUSE_BUILD)/final.v $(CAUSE_BUILD)/synth/lucerne_ec.v tools/eqcheck/strip_scan.tcl \
		tools/eqcheck/lucerne_ec.yaml tools/eqcheck/lucerne_ec_layout.yaml
	rm -rf $(CAUSE_EQ) && mkdir -p $(CAUSE_EQ)/in
	gatesyn ref --top lucerne_ec $(addprefix --lib ,$(SYNTH_SLOW_LIBS)) --blackbox ec_band --remove-port scan_out \
		-o $(CAUSE_EQ)/in/ref.v --findings $(CAUSE_EQ)/in/ref.found $(CAUSE_RTL) \
		> $(CAUSE_EQ)/ref.log 2>&1 || { cat $(CAUSE_EQ)/ref.log; false; }
	tclsh tools/eqcheck/strip_scan.tcl $(CAUSE_BUILD)/synth/lucerne_ec.v $(CAUSE_EQ)/in/synth.v scan_out
	tclsh tools/eqcheck/strip_scan.tcl $(CAUSE_BUILD)/synth/lucerne_ec.v $(CAUSE_EQ)/in/layout_synth.v scan_out ec_band/scan_in
	tclsh tools/eqcheck/strip_scan.tcl $(CAUSE_BUILD)/final.v $(CAUSE_EQ)/in/layout_net.v scan_out ec_band/scan_in \
		$(CAUSE_RENAME) 'drop:spare_c*_flop_*'
	cp -r $(CAUSE_BUILD)/synth/stages $(CAUSE_EQ)/in/stages
	for job in lucerne_ec lucerne_ec_layout; do \
		sed 's|@KIT@|$(SYNTH_KIT)|g' tools/eqcheck/$$job.yaml > $(CAUSE_EQ)/$$job.yaml; \
		(cd $$(realpath $(CAUSE_EQ)) && /usr/bin/time -f "eqcheck $$job: %e s" eqcheck --config $$job.yaml > $$job.log 2>&1); \
		status=$$?; grep -E 'Verdict|: [0-9.]+ s$$' $(CAUSE_EQ)/$$job.log; test $$status = 0 || exit 1; \
	done

# Under a tool-neutral name for the sign-off steps
cause-equivalence: cause-eqcheck
