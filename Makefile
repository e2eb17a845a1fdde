# lucerne-ec build

BINS ?= 64
THREADS ?= 8

# Speed grades
# Release 1.0 runs at 140 MHz. GRADE=160 builds the 160 MHz grade from the same
# sources into a build folder of its own and signs it off with configurations
# of its own (signoff/*_160.toml). CLK_PERIOD reaches every constraint file
# through constraints/clk_period.tcl; GRADE_FLOW holds the grade's layout
# settings, which the layout stages read from the environment.
GRADE ?= 140
GRADES := 140 160
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is not one of $(GRADES))
endif
GRADE_PERIOD_140 := 7.142
GRADE_PERIOD_160 := 6.25
GRADE_BUILD_140 := build
GRADE_BUILD_160 := build/g160
GRADE_SUFFIX_140 :=
GRADE_SUFFIX_160 := _160
GRADE_FLOW_140 :=
GRADE_FLOW_160 := SRAM_CLOCK_LEAD=0.45 TOP_SRAM_CLOCK_LEAD=0.65 TOP_HOLD_MARGIN=0.05 TOP_ECO=1 PNR_SPEND_SLACK=ec_band
GRADE_SUFFIX := $(GRADE_SUFFIX_$(GRADE))

# Power
# POWER=low builds release 1.5, the low-power partition for the 5:1 chip at
# 140 MHz, into a build folder of its own and signs it off as ec_band_lp and
# lucerne_ec_lp (mk/lowpower.mk). The partition is built again from the
# released RTL with eco/power/ applied, and its repairs are timed by the
# sign-off modes. The top is release 1.2's ECO'd top as built, with the new
# partition in place (tools/top_lowpower.mk).
POWER ?= normal
POWERS := normal low
ifeq ($(filter $(POWER),$(POWERS)),)
$(error POWER=$(POWER) is not one of $(POWERS))
endif
# With MEMORY=sp, POWER=low builds release 1.7 instead, the power revision
# of the single-port derivative, into a build folder of its own and signs it
# off as ec_band_sp_lp and lucerne_ec_sp_lp. Release 1.5's flow takes no part
# in it, so POWER goes back to normal inside and SP_POWER marks the revision
# (mk/memory.mk).
ifeq ($(POWER)$(MEMORY),lowsp)
SP_POWER := low
override POWER := normal
BUILD ?= build/splp
endif
# The revision's partition packs its datapath to 70% where it stands, since
# in the derivative's 242 um logic bands the placer stretched the multipliers
# along the SRAMs and their wires drew about 1 mW more than release 1.5's.
# Its top's tree may spread the registers' arrivals by 0.40 ns, the room that
# the tree builder reports it keeps for routing: at 0.15 ns the tree drew
# 3.41 mW, at 0.40 ns 2.60 mW with more slack (doc/plan.rst, "Power closure
# of the single-port derivative (release 1.7)").
SP_POWER_FLOW := BAND_PLACE_DENSITY=0.70 TOP_CTS_MAX_SKEW=0.40
ifeq ($(POWER),low)
BUILD ?= build/lp
endif

# Memories
# MEMORY=sp builds release 1.6, the derivative whose partitions hold three
# single-port 64x64 SRAMs in place of the two-port ones, into a build folder
# of its own and signs it off as ec_band_sp and lucerne_ec_sp (mk/memory.mk).
# Both levels are synthesized from a copy of the sources with eco/clear/,
# eco/power/ and eco/sp/ applied, and laid out on an outline of their own
# (flow/common/outline_sp.tcl) with the 5:1 top's edges, pin order and grid.
MEMORY ?= dp
MEMORIES := dp sp
ifeq ($(filter $(MEMORY),$(MEMORIES)),)
$(error MEMORY=$(MEMORY) is not one of $(MEMORIES))
endif
ifeq ($(MEMORY),sp)
BUILD ?= build/sp
endif

# Outlines
# Releases 1.0 to 1.2 stand on the 5:1 outline (wide). OUTLINE=tall builds
# release 1.3, the 3:1 derivative, into a build folder of its own: the
# released partition and the top with the clear patched in, synthesized from
# the start, laid out with the derivative's own outline, floorplan, pin order
# and power grid scripts and signed off as ec_band_tall and lucerne_ec_tall.
# Every other stage script is shared.
OUTLINE ?= wide
OUTLINES := wide tall
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE=$(OUTLINE) is not one of $(OUTLINES))
endif
ifeq ($(OUTLINE),tall)
ifneq ($(GRADE),140)
$(error the 3:1 derivative runs at 140 MHz alone (GRADE=140))
endif
BUILD ?= build/tall
LEVEL_SUFFIX := _tall
OUTLINE_FILES := flow/common/outline.tcl flow/common/outline_tall.tcl
BAND_FLOORPLAN := flow/ec_band_tall/floorplan.tcl
BAND_PDN := flow/ec_band_tall/pdn.tcl
TOP_FLOORPLAN := flow/lucerne_ec_tall/floorplan.tcl
TOP_PDN := flow/lucerne_ec_tall/pdn.tcl
TOP_PIN_ORDER := flow/lucerne_ec_tall/pin_order.csv
TOP_DESIGN := designs/lucerne_ec_tall.json
TOP_SOURCES = $(BUILD)/lucerne_ec_clear/src/done
FOURSTATE_ARGS := +idcode=2EC01001
# From release 1.4 the derivative's base carries spare cells at both levels
BAND_SPARES := flow/ec_band_tall/spares.tcl
TOP_SPARES := flow/lucerne_ec_tall/spares.tcl
# With the spares the top's delay-line reads lost 0.4 to 2.4 ns, so its
# SRAMs are clocked 0.45 ns ahead of their read registers, as the 160 MHz
# grade's are (doc/plan.rst, "Spare cells and metal-only changes")
OUTLINE_FLOW := TOP_SRAM_CLOCK_LEAD=0.45
else
BUILD ?= $(GRADE_BUILD_$(GRADE))
LEVEL_SUFFIX := $(GRADE_SUFFIX)
OUTLINE_FILES := flow/common/outline.tcl
BAND_FLOORPLAN := flow/ec_band/floorplan.tcl
BAND_PDN := flow/ec_band/pdn.tcl
TOP_FLOORPLAN := flow/lucerne_ec/floorplan.tcl
TOP_PDN := flow/lucerne_ec/pdn.tcl
TOP_PIN_ORDER := flow/lucerne_ec/pin_order.csv
TOP_DESIGN := design.json
TOP_SOURCES :=
BAND_SPARES :=
TOP_SPARES :=
OUTLINE_FLOW :=
endif
SPARE_FILES := flow/common/spares.tcl scripts/spare_plan.py
# The low-power partition is release 1.0's routed partition with the power
# patch as a functional ECO (BAND_ECO_START), reported in the sign-off modes'
# views (LAYOUT_MODES; doc/plan.rst, "Power recovery (release 1.5)")
ifeq ($(POWER),low)
ifneq ($(GRADE)$(OUTLINE),140wide)
$(error the low-power block is built for the 5:1 outline at 140 MHz alone (GRADE=140 OUTLINE=wide))
endif
LEVEL_SUFFIX := _lp
BAND_DESIGN := designs/ec_band_lp.json
TOP_DESIGN := designs/lucerne_ec_lp.json
FOURSTATE_ARGS := +idcode=2EC01001
BAND_ECO_START := build/ec_band/route.odb
POWER_FLOW := LAYOUT_MODES=1
else
BAND_DESIGN := designs/ec_band.json
POWER_FLOW :=
endif
# The single-port derivative: its own partition floorplan and grid, the 5:1
# top's scripts on its own outline, and repairs timed by the sign-off modes
# (LAYOUT_MODES) as for any partition laid out anew. Its partition is
# repaired on its extracted routes (ROUTED_REPAIR), and its tree may spread
# the registers' arrivals by 0.20 ns, which drew 0.26 mW less than 0.10 ns.
# The top takes the timing ECO on its routed database (TOP_ECO), since the
# hold cells of its stream inputs cost it up to 0.29 ns of setup (doc/plan.rst,
# "Single-port memory derivative (release 1.6)").
ifeq ($(MEMORY),sp)
ifneq ($(GRADE)$(OUTLINE)$(POWER),140widenormal)
$(error the single-port derivative is built for the 5:1 outline at 140 MHz alone (GRADE=140 OUTLINE=wide POWER=normal))
endif
LEVEL_SUFFIX := _sp$(if $(SP_POWER),_lp)
BAND_DESIGN := designs/ec_band$(LEVEL_SUFFIX).json
TOP_DESIGN := designs/lucerne_ec$(LEVEL_SUFFIX).json
FOURSTATE_ARGS := +idcode=2EC01001
OUTLINE_FILES := flow/common/outline.tcl flow/common/outline_sp.tcl
BAND_FLOORPLAN := flow/ec_band_sp/floorplan.tcl
BAND_PDN := flow/ec_band_sp/pdn.tcl
TOP_SOURCES = $(BUILD)/src/done
MEMORY_FLOW := LAYOUT_MODES=1 SP_SRAMS=RM_IHPSG13_1P_64x64_c2_bm_bist OUTLINE_DERIVATIVE=flow/common/outline_sp.tcl ROUTED_REPAIR=0.10,0.10 \
	BAND_CTS_MAX_SKEW=0.20 TOP_ECO=1 $(if $(SP_POWER),$(SP_POWER_FLOW))
else
MEMORY_FLOW :=
endif
GRADE_FLOW := $(strip $(GRADE_FLOW_$(GRADE)) $(OUTLINE_FLOW) $(POWER_FLOW) $(MEMORY_FLOW))
GRADE_SYNTH_140 :=
GRADE_SYNTH_160 := SYNTH_DERATE=0.0
GRADE_SYNTH := $(GRADE_SYNTH_$(GRADE))
ifeq ($(MEMORY),sp)
SYNTH_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
GRADE_SYNTH += SYNTH_MACROS=$(SYNTH_MACROS)
endif
export CLK_PERIOD := $(GRADE_PERIOD_$(GRADE))

# Sign-off configurations and their folders, for this grade
SIGNOFF_DIR := $(BUILD)/signoff
SO_BAND := ec_band$(LEVEL_SUFFIX)
SO_TOP := lucerne_ec$(LEVEL_SUFFIX)

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FORCE:

# Content stamps
# A stage depends on its stamp, which holds the sha256 of its inputs and a few
# words for settings that are not files. The stamp is rewritten only when that
# content changes, so a touched but unchanged input redoes nothing.
# Every stamp also holds the grade's period; the layout stages' stamps hold its
# layout settings too.
#   $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
$(strip $(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; echo 'CLK_PERIOD=$(CLK_PERIOD)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis, equivalence and the layout stages of each level
include $(sort $(wildcard tools/*.mk))

# Project checks and CI
include $(sort $(wildcard mk/*.mk))

# RTL
# The twiddle table and the package that holds BINS are committed for one BINS
# value and written again when BINS or their generator changes.
.PHONY: rtl
rtl: rtl/ec_twiddle_rom.sv

$(eval $(call content_stamp,$(BUILD)/rtl.sha,scripts/gen_twiddle.py,BINS=$(BINS)))
# Both files are written to the build folder first and copied only when they
# differ, so a new build folder leaves the sources as they are.
rtl/ec_twiddle_rom.sv: $(BUILD)/rtl.sha
	@mkdir -p $(BUILD)/rtl
	python3 scripts/gen_twiddle.py --bins $(BINS) --output $(BUILD)/rtl/ec_twiddle_rom.sv
	@for name in ec_twiddle_rom.sv ec_config_pkg.sv; do \
		cmp -s $(BUILD)/rtl/$$name rtl/$$name || cp $(BUILD)/rtl/$$name rtl/$$name; \
	done
	@touch $@

# Layout, every level
.PHONY: floorplan pdn place
floorplan: band-floorplan top-floorplan
pdn: band-pdn top-pdn
place: band-place top-place

# GDS of the partition
# KLayout streams the final DEF with the kit's cell and SRAM layouts. The SRAM
# layouts hold placeholder cells that are empty by design.
GDS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
BAND_SRAMS := $(if $(filter sp,$(MEMORY)),RM_IHPSG13_1P_64x64_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist)

$(BAND_BUILD)/final.gds: $(BAND_BUILD)/final.def scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top ec_band --map $(GDS_MAP) --output $@ \
		--lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(GDS_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--gds $(GDS_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
		$(foreach sram,$(BAND_SRAMS),--lef $(GDS_KIT)/sg13g2_sram/lef/$(sram).lef --gds $(GDS_KIT)/sg13g2_sram/gds/$(sram).gds) \
		--allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' > $(BAND_BUILD)/logs/gds.log 2>&1 \
		|| { cat $(BAND_BUILD)/logs/gds.log; exit 1; }

.PHONY: band-gds
band-gds: $(BAND_BUILD)/final.gds

# Layout pictures
# The top's picture needs the partition's abstract.
PICTURE_LEFS_lucerne_ec = $(BAND_BUILD)/views/ec_band.lef

$(BUILD)/%.png: $(BUILD)/%.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ LEFS="$(PICTURE_LEFS_$(*D))" QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/$(*D)/logs/picture_$(*F).log 2>&1

.PHONY: picture
picture: $(BUILD)/ec_band/final.png

# The derivative's top sources are the patched copy, made by clear-src
ifeq ($(OUTLINE),tall)
$(SYNTH_TOP_RTL): $(TOP_SOURCES)
	@test -f $@
endif
