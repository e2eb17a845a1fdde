# Workload run on Poppy for the own power count (mk/power.mk)
# The monitor counts the enable states at each SRAM clock edge and writes
# them when the bench finishes. The RTL's clock gates and scan multiplexers
# are kit cells, so the kit's cell models come in as a library.
POWER_COUNT_OUT ?= $(BUILD)/power_count
POWER_COUNT_THREADS ?= 4
POWER_COUNT_BENCH ?= lucerne_ec_tb

$(POWER_COUNT_OUT)/%.counts: $(POWER_COUNT_OUT)/%.f $(POWER_COUNT_OUT)/monitor.sv FORCE
	@rm -f $@
	timeout 1200 $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(POWER_COUNT_THREADS) \
		--build-threads $(POWER_COUNT_THREADS) --top $(POWER_COUNT_BENCH) $(NETSIM_CELLS) -f $< \
		$(POWER_COUNT_OUT)/monitor.sv $(POWER_COUNT_ARGS) +power_count_file=$@ > $(@:.counts=.log) 2>&1 \
		|| { tail -20 $(@:.counts=.log); rm -f $@; exit 1; }
	@grep -q '^BENCH PASS' $(@:.counts=.log) || { tail -20 $(@:.counts=.log); rm -f $@; exit 1; }
	@test -s $@ || { echo "$@: the run wrote no count"; exit 1; }
