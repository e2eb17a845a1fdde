# Hand-off views of both levels
# The views come from the final databases, the parasitics and the IR and EM
# maps from the sign-off run on those same layouts.

HANDOFF ?= $(BUILD)/handoff
# The top whose views are handed off: release 1.0 or 1.1, or the clear ECO's
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
PORT_TIMING ?= $(BUILD)/port_timing

# Corners by their short name, with sign-off's name and the SRAMs' own
HANDOFF_CORNERS := slow typ fast
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
HANDOFF_MODES := func mbist shift

# handoff_views LEVEL BUILD_FOLDER: NAME=SOURCE for every view of a level
# The top hands off its banded max and min views of each corner, the
# partition its views as written. The parasitics are those of the sign-off
# run of the level handed off (SO_TOP, SO_BAND).
handoff_views = $(1).gds=$(2)/final.gds $(1).lef=$(2)/views/$(1).lef $(1).v=$(2)/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner),$(2)) \
		$(1)_$(corner).spef=$(HANDOFF_SIGNOFF)/$(if $(filter lucerne_ec,$(1)),$(SO_TOP),$(SO_BAND))/parasitics/$(CORNER_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc=$(HANDOFF)/sdc/$(1)_$(mode).sdc) $(1).sdc=constraints/$(1).sdc
handoff_libs_ec_band = ec_band_$(1).lib=$(2)/views/ec_band_$(1).lib
handoff_libs_lucerne_ec = $(foreach side,max min,lucerne_ec_$(1)_$(side).lib=$(PORT_TIMING)/views/lucerne_ec_$(1)_$(side).lib)

TOP_HANDOFF_EXTRA = pin_order.csv=$(TOP_PIN_ORDER) pins.csv=$(HANDOFF_TOP_BUILD)/reports/pins.csv \
	pin_order.rpt=$(HANDOFF)/checks/pin_order.rpt tap_currents.txt=$(HANDOFF)/checks/tap_currents.txt \
	ir_map.png=$(CHECKS)/ir_map.png em_map.png=$(CHECKS)/em_map.png ir_em.txt=$(CHECKS)/ir_em.rpt \
	port_timing.txt=$(PORT_TIMING)/port_timing.txt port_timing.rst=$(PORT_TIMING)/port_timing.rst \
	port_arcs.tsv=$(PORT_TIMING)/port_arcs.tsv guard_bands.tsv=$(PORT_TIMING)/bands.tsv

.PHONY: handoff handoff-collect handoff-sdc port-timing check-pin-order tap-currents

# Views of both levels, then the collection
handoff: band-gds band-views top-finish top-views
	$(MAKE) --no-print-directory handoff-collect

# Pin order and outline against the top's final layout
check-pin-order:
	@mkdir -p $(HANDOFF)/checks
	$(if $(filter sp,$(MEMORY)),env OUTLINE_DERIVATIVE=$(lastword $(OUTLINE_FILES))) python3 scripts/check_floorplan.py \
		--top-def $(HANDOFF_TOP_BUILD)/final.def --pin-order $(TOP_PIN_ORDER) \
		--outline $(lastword $(OUTLINE_FILES)) --floorplan $(if $(filter sp,$(MEMORY)),sp,$(OUTLINE)) \
		> $(HANDOFF)/checks/pin_order.rpt 2>&1; status=$$?; cat $(HANDOFF)/checks/pin_order.rpt; exit $$status

# Current of each tap pad at peak load and 1.25 times
tap-currents:
	@mkdir -p $(HANDOFF)/checks
	python3 scripts/tap_currents.py --lef $(HANDOFF_TOP_BUILD)/views/lucerne_ec.lef --signoff $(HANDOFF_SIGNOFF)/$(SO_TOP) \
		--report $(HANDOFF)/checks/tap_currents.txt

# Mode constraints with the grade's clk period written in, in place of the
# line that reads it from constraints/clk_period.tcl
handoff-sdc:
	@mkdir -p $(HANDOFF)/sdc
	@for level in ec_band lucerne_ec; do for mode in $(HANDOFF_MODES); do \
		sed 's|^source \[file join \[file dirname \[info script\]\] clk_period.tcl\]$$|set clk_period $(CLK_PERIOD)|' \
			constraints/$${level}_$${mode}.sdc > $(HANDOFF)/sdc/$${level}_$${mode}.sdc; \
		if grep -q clk_period.tcl $(HANDOFF)/sdc/$${level}_$${mode}.sdc; then \
			echo "handoff-sdc: $${level}_$${mode}.sdc still reads clk_period.tcl"; exit 1; fi; \
	done; done

# Both levels are collected even when one of them fails.
handoff-collect: handoff-sdc
	@status=0; \
	$(MAKE) --no-print-directory check-pin-order || status=1; \
	$(MAKE) --no-print-directory tap-currents || status=1; \
	$(MAKE) --no-print-directory port-timing || status=1; \
	python3 scripts/handoff.py --level ec_band --out $(HANDOFF)/ec_band --final-def $(BAND_BUILD)/final.def \
		--signoff $(HANDOFF_SIGNOFF)/$(SO_BAND) $(addprefix --file ,$(call handoff_views,ec_band,$(BAND_BUILD))) \
		|| status=1; \
	python3 scripts/handoff.py --level lucerne_ec --out $(HANDOFF)/lucerne_ec --final-def $(HANDOFF_TOP_BUILD)/final.def \
		--signoff $(HANDOFF_SIGNOFF)/$(SO_TOP) --taps 5 \
		$(addprefix --file ,$(call handoff_views,lucerne_ec,$(HANDOFF_TOP_BUILD)) $(TOP_HANDOFF_EXTRA)) \
		--after-signoff ir_map.png em_map.png ir_em.txt || status=1; \
	if [ $$status = 0 ]; then echo "handoff: PASS"; else echo "handoff: FAIL"; fi; \
	exit $$status

# Port arcs, timing views against flat timing
# Each view, corner and set of drivers and loads is timed in a session of
# its own. The flat view reads the netlists and parasitics that sign-off
# extracted from the final layouts. The views as written give the guard bands
# of each corner, and the banded views, which are handed off, must then be
# optimistic on no arc.
port_libs = $(KIT_PLATFORM)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
	$(foreach name,$(CHECK_SRAMS),$(SRAM_KIT)/lib/$(name)_$(SRAM_CORNER_$(1)).lib)
PORT_LOADS := budget limit
PORT_VIEWS = $(HANDOFF_TOP_BUILD)/views
PORT_BANDED = $(PORT_TIMING)/views

#   $(call port_run,CORNER,REPORT,VIEW,[MAX_VIEW],[MIN_VIEW])
define port_run
	$(foreach loads,$(PORT_LOADS),env VIEW=$(3) CORNER=$(1) LOADS=$(loads) CLK_PERIOD=$(CLK_PERIOD) LIBS="$(call port_libs,$(1))" \
		MODEL_MAX=$(4) MODEL_MIN=$(5) \
		TOP_NETLIST=$(HANDOFF_SIGNOFF)/$(SO_TOP)/layout/final.v BAND_NETLIST=$(HANDOFF_SIGNOFF)/$(SO_BAND)/layout/final.v \
		TOP_SPEF=$(HANDOFF_SIGNOFF)/$(SO_TOP)/parasitics/$(CORNER_$(1)).spef \
		BAND_SPEF=$(HANDOFF_SIGNOFF)/$(SO_BAND)/parasitics/$(CORNER_$(1)).spef \
		REPORT=$(PORT_TIMING)/$(2).$(loads).$(1).tsv \
		sta -threads $(THREADS) -no_splash -no_init -exit scripts/port_timing.tcl > $(PORT_TIMING)/$(2).$(loads).$(1).log 2>&1 \
		|| { echo "port timing: $(2) at $(1) with the $(loads) loads failed"; tail -3 $(PORT_TIMING)/$(2).$(loads).$(1).log; exit 1; };)
endef

define port_band
	python3 $(TOP_FLOW)/model_views.py band --view $(2) --side $(3) --bands $(PORT_TIMING)/bands.tsv --corner $(1) \
		--output $(PORT_BANDED)/lucerne_ec_$(1)_$(3).lib || exit 1;
endef

port-timing:
	@mkdir -p $(PORT_TIMING)
	@rm -rf $(PORT_TIMING)/*.tsv $(PORT_TIMING)/*.log $(PORT_TIMING)/*.v $(PORT_TIMING)/port_timing.* $(PORT_BANDED)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call port_run,$(corner),flat,flat) \
		$(call port_run,$(corner),unbanded,model,$(PORT_VIEWS)/lucerne_ec_$(corner).lib,$(PORT_VIEWS)/min/lucerne_ec_$(corner).lib))
	@python3 scripts/port_table.py bands $(PORT_TABLE_OPTIONS) --model $(PORT_TIMING)/unbanded --flat $(PORT_TIMING)/flat --loads $(PORT_LOADS) \
		--output $(PORT_TIMING)/bands.tsv
	@$(foreach corner,$(HANDOFF_CORNERS),$(call port_band,$(corner),$(PORT_VIEWS)/lucerne_ec_$(corner).lib,max) \
		$(call port_band,$(corner),$(PORT_VIEWS)/min/lucerne_ec_$(corner).lib,min) \
		$(call port_run,$(corner),banded,model,$(PORT_BANDED)/lucerne_ec_$(corner)_max.lib,$(PORT_BANDED)/lucerne_ec_$(corner)_min.lib))
	@python3 scripts/port_table.py check $(PORT_TABLE_OPTIONS) --model $(PORT_TIMING)/banded --before $(PORT_TIMING)/unbanded \
		--flat $(PORT_TIMING)/flat --loads $(PORT_LOADS) --bands $(PORT_TIMING)/bands.tsv --text $(PORT_TIMING)/port_timing.txt \
		--rst $(PORT_TIMING)/port_timing.rst --arcs $(PORT_TIMING)/port_arcs.tsv

# A top whose rst_n also resets the TAP (mk/biststat.mk) gives --tap-reset
PORT_TABLE_OPTIONS ?=

# The check on views handed off without their bands, and with a pin lost,
# on release 1.0's figures at the budgets' loads
PORT_CASES := tests/cases/port_timing_bands
port_check_case = python3 scripts/port_table.py check --model $(1)/unbanded --before $(1)/unbanded --flat $(1)/flat \
	--loads budget --bands $(PORT_CASES)/bands.tsv --text $(CASES)/$(2).txt --rst $(CASES)/$(2).rst
CASE_STEPS += case-port-timing-unbanded case-port-timing-pin
.PHONY: case-port-timing-unbanded case-port-timing-pin

case-port-timing-unbanded:
	$(call expect_failure,$@,$(call port_check_case,$(PORT_CASES),$@),optimistic early clock to output at fast: scan_out[1] by 0.008 ns)

case-port-timing-pin:
	@mkdir -p $(CASES)/port_timing_pin
	cp $(PORT_CASES)/*.tsv $(CASES)/port_timing_pin/
	awk -F'\t' '$$1 != "out2_tdata[5]"' $(PORT_CASES)/flat.budget.typ.tsv > $(CASES)/port_timing_pin/flat.budget.typ.tsv
	$(call expect_failure,$@,$(call port_check_case,$(CASES)/port_timing_pin,$@),flat.budget.typ.tsv: 2 arcs missing$(comma) among them out2_tdata[5] late)
