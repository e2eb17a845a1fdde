# Continuous integration
# Each step writes a line to the summary, and the last line counts them. A step
# that cannot run fails.

CI_OUT = $(BUILD)/ci
comma := ,
# Sign-off's function checks run at 4 threads (one top alone: 364 s and
# 1,078 processor seconds at 4 threads, 271 s and 1,257 at 8; run 78).
CI_SIGNOFF_THREADS ?= 4
CI_FUNCTION = lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_SIGNOFF_THREADS)

# Steps
# Sign-off's function checks take 285 of CI's 302 processor minutes (run
# 78), so they come first, the largest first. Each reads its sources and
# writes its own output folder, so any of them can run beside any other.
CI_FUNCTION_STEPS := ci-function-top ci-function-band \
	ci-function-biststat-splp ci-function-splp-top ci-function-cause ci-function-biststat-cause ci-function-sp-top \
	ci-function-biststat-clear ci-function-biststat-sp ci-function-clear ci-function-biststat \
	ci-function-splp-band ci-function-sp-band ci-function-power
# The steps that run make in one build folder run one after another in a
# chain, since make rewrites that folder's content stamps in place.
CI_CHAIN_base := ci-band-place ci-floorplan ci-equivalence ci-early-band ci-early-top ci-cases ci-sram-kit
CI_CHAIN_tall := ci-tall-band-place ci-tall-floorplan ci-tall-equivalence ci-tall-early-band ci-tall-early-top
CI_CHAIN_sp := ci-sp-band-place ci-sp-floorplan ci-sp-equivalence ci-sp-early-band ci-sp-early-top
CI_CHAIN_splp := ci-splp-strips ci-splp-band-place ci-splp-floorplan ci-splp-equivalence ci-splp-early-band ci-splp-early-top
CI_CHAIN_lp := ci-lp-equivalence ci-lp-early-band
CI_CHAINS := base tall sp splp lp
CI_STEPS := ci-sources $(CI_FUNCTION_STEPS) $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain)))

# Pool
# One make runs the steps, CI_JOBS at a time: the sources first, beside the
# two function steps that read rtl/ as it stands, then the other function
# steps, then the chains. Each chain is one job of the pool. The pool holds
# a job for every two cores: on 15 cores, 8 jobs kept 14.4 cores busy and
# took 24.7 minutes, 5 jobs kept 12.5 busy and took 27.6 minutes (run 79).
CI_JOBS ?= $(shell echo $$(( ($$(nproc) + 1) / 2 )))

.PHONY: ci ci-pool $(CI_STEPS) $(CI_CHAINS:%=ci-chain-%)
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-pool || true
	@python3 scripts/ci_summary.py $(CI_OUT) $(CI_STEPS)

ci-pool: ci-sources $(CI_FUNCTION_STEPS) $(CI_CHAINS:%=ci-chain-%)

$(CI_CHAINS:%=ci-chain-%): ci-chain-%: ci-sources
	@$(MAKE) --no-print-directory -j1 -k $(CI_CHAIN_$*)

# The patched copies of the sources, one after another, since each make
# rewrites its build folder's stamps
CI_SOURCES := clear-src "cause-src OUTLINE=tall" "cause-src OUTLINE=tall CAUSE_VARIANT=cause_biststat" "power-src POWER=low" \
	"sp-src MEMORY=sp" "sp-src MEMORY=sp POWER=low" biststat-src "biststat-src BISTSTAT_OF=clear" \
	"biststat-src MEMORY=sp" "biststat-src MEMORY=sp POWER=low"
ci-sources:
	$(call ci_step,$@,(for target in $(CI_SOURCES); do $(MAKE) --no-print-directory -j1 $$target || exit 1; done))

# run STEP, COMMAND: records pass or fail of one step, and its start and end
# in seconds
define ci_step
	@mkdir -p $(CI_OUT)
	@echo "== $(1)"
	@ci_step_start=$$(date +%s); if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo pass > $(CI_OUT)/$(1).result; \
		echo "$$ci_step_start $$(date +%s)" > $(CI_OUT)/$(1).time; else echo fail > $(CI_OUT)/$(1).result; \
		echo "$$ci_step_start $$(date +%s)" > $(CI_OUT)/$(1).time; tail -30 $(CI_OUT)/$(1).log; exit 1; fi
	@tail -3 $(CI_OUT)/$(1).log
endef

ci-function-band:
	$(call ci_step,$@,signoff run signoff/ec_band.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band)

ci-function-top:
	$(call ci_step,$@,signoff run signoff/lucerne_ec.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec)

# Release 1.4's patched copy (eco/clear/ then eco/cause/) with its own bench
ci-function-cause: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_tall_cause.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_tall_cause)

# Release 1.2's patched copy (eco/clear/) with its own bench
ci-function-clear: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_clear.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_clear)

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

ci-function-power: ci-sources
	$(call ci_step,$@,signoff run signoff/ec_band_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_lp)

ci-lp-equivalence:
	$(call ci_step,$@,$(LOWPOWER) equivalence-synth)

ci-lp-early-band: ci-lp-equivalence
	$(call ci_step,$@,signoff run signoff/ec_band_lp.toml --early build/lp/ec_band/synth/ec_band.v --out $(CI_OUT)/early-ec_band_lp)

# Release 1.6's single-port derivative (MEMORY=sp, build/sp): the patched
# copy's bench, coverage and mutants at both levels, its partition through
# global placement with the floorplan check and the equivalence of that
# netlist, and early sign-off of both levels
SPMEM = $(MAKE) --no-print-directory MEMORY=sp

ci-function-sp-band: ci-sources
	$(call ci_step,$@,signoff run signoff/ec_band_sp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_sp)

ci-function-sp-top: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp)

ci-sp-band-place:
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

ci-function-splp-band: ci-sources
	$(call ci_step,$@,signoff run signoff/ec_band_sp_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-ec_band_sp_lp)

ci-function-splp-top: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp_lp.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_lp)

ci-splp-strips:
	$(call ci_step,$@,$(SPLP) sp-src check-strips-rtl CLEAR_BENCH_SRC=build/splp/src)

ci-splp-band-place:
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
ci-function-biststat: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_biststat)

ci-function-biststat-clear: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_clear_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_clear_biststat)

ci-function-biststat-cause: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_tall_cause_biststat.toml --only $(CI_FUNCTION) \
		--out $(CI_OUT)/signoff-lucerne_ec_tall_cause_biststat)

ci-function-biststat-sp: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_biststat)

ci-function-biststat-splp: ci-sources
	$(call ci_step,$@,signoff run signoff/lucerne_ec_sp_lp_biststat.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff-lucerne_ec_sp_lp_biststat)
