# Continuous integration
# Each step writes a line to the summary, and the last line counts them. A step
# that cannot run fails.

CI_OUT = $(BUILD)/ci
comma := ,
CI_FUNCTION = lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS)
CI_STEPS = ci-function-band ci-function-top ci-function-clear ci-band-place ci-floorplan ci-equivalence ci-early-band ci-early-top \
	ci-cases ci-sram-kit ci-tall-band-place ci-tall-floorplan ci-tall-equivalence ci-tall-early-band ci-tall-early-top \
	ci-function-cause ci-function-power ci-lp-equivalence ci-lp-early-band \
	ci-function-sp-band ci-function-sp-top ci-sp-band-place ci-sp-floorplan ci-sp-equivalence ci-sp-early-band ci-sp-early-top \
	ci-function-splp-band ci-function-splp-top ci-splp-strips ci-splp-band-place ci-splp-floorplan ci-splp-equivalence \
	ci-splp-early-band ci-splp-early-top \
	ci-function-biststat ci-function-biststat-clear ci-function-biststat-cause ci-function-biststat-sp ci-function-biststat-splp

# Lanes
# The steps run in five lanes side by side, each at the pinned thread count.
# A lane runs its steps one after another, and the steps that write one build
# folder share a lane, since their content stamps are rewritten in place.
CI_LANE_1 := ci-function-band ci-function-top ci-function-biststat
CI_LANE_2 := ci-band-place ci-floorplan ci-equivalence ci-early-band ci-early-top ci-cases ci-sram-kit \
	ci-tall-band-place ci-tall-floorplan ci-tall-equivalence ci-tall-early-band ci-function-cause ci-tall-early-top \
	ci-function-biststat-cause
CI_LANE_3 := ci-function-sp-band ci-function-sp-top ci-sp-band-place ci-sp-floorplan ci-sp-equivalence ci-sp-early-band \
	ci-sp-early-top ci-function-biststat-sp
CI_LANE_4 := ci-function-power ci-lp-equivalence ci-lp-early-band ci-function-clear ci-function-biststat-clear
CI_LANE_5 := ci-function-splp-band ci-function-splp-top ci-splp-strips ci-splp-band-place ci-splp-floorplan \
	ci-splp-equivalence ci-splp-early-band ci-splp-early-top ci-function-biststat-splp
CI_LANES := 1 2 3 4 5
ifneq ($(sort $(CI_STEPS)),$(sort $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))))
$(error the CI lanes do not hold exactly the CI steps)
endif

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(foreach lane,$(CI_LANES),$(MAKE) --no-print-directory -k $(CI_LANE_$(lane)) & ) wait
	@python3 scripts/ci_summary.py $(CI_OUT) $(CI_STEPS)

# run STEP, COMMAND: records pass or fail of one step
define ci_step
	@mkdir -p $(CI_OUT)
	@echo "== $(1)"
	@if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/$(1).result; else echo fail > $(CI_OUT)/$(1).result; tail -30 $(CI_OUT)/$(1).log; exit 1; fi
	@tail -3 $(CI_OUT)/$(1).log
endef

ci-function-band:
	$(call ci_step,$@,signoff run signoff/ec_band.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band)

ci-function-top:
	$(call ci_step,$@,signoff run signoff/lucerne_ec.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec)

# Release 1.4's patched copy (eco/clear/ then eco/cause/) with its own bench
ci-function-cause:
	$(call ci_step,$@,$(MAKE) --no-print-directory cause-src OUTLINE=tall && \
		signoff run signoff/lucerne_ec_tall_cause.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_tall_cause)

# Release 1.2's patched copy (eco/clear/) with its own bench
ci-function-clear:
	$(call ci_step,$@,$(MAKE) --no-print-directory clear-src && \
		signoff run signoff/lucerne_ec_clear.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_clear)

ci-band-place:
	$(call ci_step,$@,$(MAKE) --no-print-directory band-place)

ci-floorplan: ci-band-place
	$(call ci_step,$@,$(MAKE) --no-print-directory check-floorplan)

# The placed netlist is the last one of the CI flow.
ci-equivalence: ci-band-place
	$(call ci_step,$@,$(MAKE) --no-print-directory equivalence-placed)

# Sign-off's reader lacks the kit's TopVia1 generate rule, so the placed DEF
# gets its generated vias as plain shapes first.
ci-early-band: ci-band-place
	$(call ci_step,$@,python3 scripts/def_via_shapes.py --rule viaTop1Array --input $(BUILD)/ec_band/place.def --output $(CI_OUT)/place_shapes.def && signoff run signoff/ec_band.toml --early $(CI_OUT)/place_shapes.def --out $(CI_OUT)/early-ec_band)

# The project's checks on their bad inputs, which need nothing built
ci-cases:
	$(call ci_step,$@,$(MAKE) --no-print-directory check-cases)

ci-early-top:
	$(call ci_step,$@,$(MAKE) --no-print-directory synth-lucerne_ec && signoff run signoff/lucerne_ec.toml --early $(BUILD)/lucerne_ec/synth/lucerne_ec.v --out $(CI_OUT)/early-lucerne_ec)

# The kit's two-port SRAM models on a port B write and a port A read of the
# same word on the next edge, and the bad case that must fail
ci-sram-kit:
	$(call ci_step,$@,$(MAKE) --no-print-directory check-sram-kit check-sram-kit-bad)

# The 3:1 derivative (OUTLINE=tall, build/tall): its partition through global
# placement with the floorplan check and the equivalence of that netlist, and
# early sign-off of both levels
TALL = $(MAKE) --no-print-directory OUTLINE=tall

ci-tall-band-place:
	$(call ci_step,$@,$(TALL) band-place)

ci-tall-floorplan: ci-tall-band-place
	$(call ci_step,$@,$(TALL) check-floorplan)

ci-tall-equivalence: ci-tall-band-place
	$(call ci_step,$@,$(TALL) equivalence-placed)

ci-tall-early-band: ci-tall-band-place
	$(call ci_step,$@,python3 scripts/def_via_shapes.py --rule viaTop1Array --input build/tall/ec_band/place.def --output $(CI_OUT)/tall_place_shapes.def && signoff run signoff/ec_band_tall.toml --early $(CI_OUT)/tall_place_shapes.def --out $(CI_OUT)/early-ec_band_tall)

ci-tall-early-top:
	$(call ci_step,$@,$(TALL) synth-lucerne_ec && signoff run signoff/lucerne_ec_tall.toml --early build/tall/lucerne_ec/synth/lucerne_ec.v --out $(CI_OUT)/early-lucerne_ec_tall)

# Release 1.5's low-power partition (POWER=low, build/lp): the patched copy's
# bench, coverage and mutants, the equivalence of its synthesized netlist and
# early sign-off on that netlist. Its layout is release 1.0's routed
# partition with a functional ECO, which only make signoff POWER=low builds.
LOWPOWER = $(MAKE) --no-print-directory POWER=low

ci-function-power:
	$(call ci_step,$@,$(LOWPOWER) power-src && \
		signoff run signoff/ec_band_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_lp)

ci-lp-equivalence:
	$(call ci_step,$@,$(LOWPOWER) equivalence-synth)

ci-lp-early-band: ci-lp-equivalence
	$(call ci_step,$@,signoff run signoff/ec_band_lp.toml --early build/lp/ec_band/synth/ec_band.v --out $(CI_OUT)/early-ec_band_lp)

# Release 1.6's single-port derivative (MEMORY=sp, build/sp): the patched
# copy's bench, coverage and mutants at both levels, its partition through
# global placement with the floorplan check and the equivalence of that
# netlist, and early sign-off of both levels
SPMEM = $(MAKE) --no-print-directory MEMORY=sp

ci-function-sp-band:
	$(call ci_step,$@,$(SPMEM) sp-src && \
		signoff run signoff/ec_band_sp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_sp)

ci-function-sp-top: ci-function-sp-band
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp)

ci-sp-band-place: ci-function-sp-band
	$(call ci_step,$@,$(SPMEM) band-place)

ci-sp-floorplan: ci-sp-band-place
	$(call ci_step,$@,$(SPMEM) check-floorplan)

ci-sp-equivalence: ci-sp-band-place
	$(call ci_step,$@,$(SPMEM) equivalence-placed)

ci-sp-early-band: ci-sp-band-place
	$(call ci_step,$@,python3 scripts/def_via_shapes.py --rule viaTop1Array --input build/sp/ec_band/place.def --output $(CI_OUT)/sp_place_shapes.def && signoff run signoff/ec_band_sp.toml --early $(CI_OUT)/sp_place_shapes.def --out $(CI_OUT)/early-ec_band_sp)

ci-sp-early-top: ci-sp-band-place
	$(call ci_step,$@,$(SPMEM) synth-lucerne_ec && signoff run signoff/lucerne_ec_sp.toml --early build/sp/lucerne_ec/synth/lucerne_ec.v --out $(CI_OUT)/early-lucerne_ec_sp)

# Release 1.7, the single-port derivative's power revision (MEMORY=sp
# POWER=low, build/splp): the same steps on its patched copy, with the
# floorplan held to release 1.6's
SPLP = $(MAKE) --no-print-directory MEMORY=sp POWER=low

ci-function-splp-band:
	$(call ci_step,$@,$(SPLP) sp-src && \
		signoff run signoff/ec_band_sp_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_sp_lp)

ci-function-splp-top: ci-function-splp-band
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_lp)

ci-splp-strips: ci-function-splp-band
	$(call ci_step,$@,$(SPLP) check-strips-rtl CLEAR_BENCH_SRC=build/splp/src)

ci-splp-band-place: ci-function-splp-band
	$(call ci_step,$@,$(SPLP) band-place)

ci-splp-floorplan: ci-splp-band-place
	$(call ci_step,$@,$(SPLP) check-floorplan && python3 scripts/floorplan_fingerprint.py compare \
		--def build/splp/ec_band/place.def --fingerprint signoff/sp_floorplan_ec_band.json)

ci-splp-equivalence: ci-splp-band-place
	$(call ci_step,$@,$(SPLP) equivalence-placed)

ci-splp-early-band: ci-splp-band-place
	$(call ci_step,$@,python3 scripts/def_via_shapes.py --rule viaTop1Array --input build/splp/ec_band/place.def --output $(CI_OUT)/splp_place_shapes.def && signoff run signoff/ec_band_sp_lp.toml --early $(CI_OUT)/splp_place_shapes.def --out $(CI_OUT)/early-ec_band_sp_lp)

ci-splp-early-top: ci-splp-band-place
	$(call ci_step,$@,$(SPLP) synth-lucerne_ec && signoff run signoff/lucerne_ec_sp_lp.toml --early build/splp/lucerne_ec/synth/lucerne_ec.v --out $(CI_OUT)/early-lucerne_ec_sp_lp)

# The BISTSTAT repair's patched copies with the bench's reset_tap cases
# (mk/biststat.mk): releases 1.0, 1.2, 1.4.1, 1.6 and 1.7. Release 1.2's
# copy is also the 3:1 base's, and release 1.5's top is release 1.2's.
ci-function-biststat:
	$(call ci_step,$@,$(MAKE) --no-print-directory biststat-src && \
		signoff run signoff/lucerne_ec_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_biststat)

ci-function-biststat-clear:
	$(call ci_step,$@,$(MAKE) --no-print-directory biststat-src BISTSTAT_OF=clear && \
		signoff run signoff/lucerne_ec_clear_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_clear_biststat)

ci-function-biststat-cause: ci-function-cause
	$(call ci_step,$@,$(MAKE) --no-print-directory cause-src OUTLINE=tall CAUSE_VARIANT=cause_biststat && \
		signoff run signoff/lucerne_ec_tall_cause_biststat.toml --only $(CI_FUNCTION) \
		--out $(CI_OUT)/signoff-lucerne_ec_tall_cause_biststat)

ci-function-biststat-sp: ci-function-sp-top
	$(call ci_step,$@,$(SPMEM) biststat-src && \
		signoff run signoff/lucerne_ec_sp_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_biststat)

ci-function-biststat-splp: ci-function-splp-top
	$(call ci_step,$@,$(SPLP) biststat-src && \
		signoff run signoff/lucerne_ec_sp_lp_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_lp_biststat)
