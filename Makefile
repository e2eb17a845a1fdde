# lucerne-ec build

BUILD ?= build
BINS ?= 64
THREADS ?= 4

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FORCE:

# Content stamps
# A stage depends on its stamp, which holds the sha256 of its inputs and a few
# words for settings that are not files. The stamp is rewritten only when that
# content changes, so a touched but unchanged input redoes nothing.
#   $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
$(strip $(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis, equivalence and the layout stages of each level
include $(sort $(wildcard tools/*.mk))

# RTL
# The twiddle table is committed for one BINS value and written again when
# BINS or its generator changes.
.PHONY: rtl
rtl: rtl/ec_twiddle_rom.sv

$(eval $(call content_stamp,$(BUILD)/rtl.sha,scripts/gen_twiddle.py,BINS=$(BINS)))
rtl/ec_twiddle_rom.sv: $(BUILD)/rtl.sha
	python3 scripts/gen_twiddle.py --bins $(BINS) --output $@

# Layout, every level
.PHONY: floorplan pdn place
floorplan: band-floorplan top-floorplan
pdn: band-pdn top-pdn
place: band-place top-place

# Floorplan check on the placed partition
.PHONY: check-floorplan
check-floorplan: $(BAND_BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BAND_BUILD)/place.def --settings $(BAND_FLOW)/settings.tcl

# Layout pictures
# The top's picture needs the partition's abstract.
PICTURE_LEFS_lucerne_ec = $(BAND_BUILD)/views/ec_band.lef

$(BUILD)/%/place.png: $(BUILD)/%/place.odb scripts/layout_picture.tcl
	DEF=$(BUILD)/$*/place.def PNG=$@ LEFS="$(PICTURE_LEFS_$*)" QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

.PHONY: picture
picture: $(BUILD)/ec_band/place.png
