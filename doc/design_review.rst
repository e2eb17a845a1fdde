Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second round of cases followed later.
Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. The "result" column is
filled in from the run named there.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 1
     - SRAMs hold unknown values after power-up. With D = 100 and 64 bins the
       first frame reads delay-line words that were never written, and X, w
       and P are unknown, so out0 is unknown and the recursion never flushes
       it. A clk reset in mid-traffic restarts the delay-line pointer but
       keeps the old X.
     - serious
     - Every rst_n release and every BIST run clears all 16 SRAMs (256
       cycles, in parallel) with every tready low until done. The
       reset-to-ready bound is 270 cycles (doc/interface.rst, "Resets").
     - bench runs test=reset_clk and test=workload; four-state run after
       reset
     - passed: bench runs at both sign-off levels (runs/reports/lucerne_ec_signoff_2.txt, bench 15 of 15); four-state run on RTL and final netlists (runs/reports/netlist_checks.txt)
   * - 2
     - BIST started in mid-traffic reaches a macro with MEN high, and bins of
       a running frame read March data. At exit a late select loses a beat
       that is written while BIST_EN is still 1.
     - serious
     - BIST is entered only from idle. tready falls, the controller waits
       for every feeder and partition to drain, MEN is held low one cycle
       before and after every BIST_EN change, and tready rises only after
       the clear. An assertion in each SRAM wrapper checks the MEN rule.
     - bench run test=bist (start at several bin positions, then a beat in
       the first ready cycle); wrapper assertions in every run
     - passed: bench run test=bist at both levels; the wrapper assertions ran in every bench and gate-level run
   * - 3
     - Case analysis on the BIST select in func would leave its switching
       paths (to MEN and to the far tready outputs) untimed in every mode.
     - serious
     - func holds only test_mode and scan_en. The select is held at 1 in
       mbist only.
     - sign-off timing in func; early sign-off of the constraints
     - passed: sign-off slack in func at both levels times the select's paths. No separate script reads the case analysis
   * - 4
     - e8 rounding wraps at positive full scale ((32704 + 128) >> 8 = 128
       reads as -128). P is 0 after every clear, so log2 P is undefined.
     - minor
     - e8 saturates (+127 at most). flog2(0) is 0.
     - bench run test=fullscale; model unit case for P = 0
     - passed: bench run test=fullscale; model check unit case for P = 0
   * - 5
     - A clk-only reset shortly before Capture-DR clears the fail flag while
       the TAP's copy of done is still 1, so a failed BIST reads as a pass.
       A start request left high restarts BIST after reset by itself.
     - minor
     - Pass bits are set only on a completed March without miscompare, and a
       clk reset clears done and every pass bit. The clk-side copy of the
       request follows it during reset, so only a rise after reset starts a
       run. rst_n lasts at least two tck periods.
     - bench run test=bist_fault (clk reset during and after a failed run,
       then TAP readback)
     - passed: bench run test=bist_fault
   * - 6
     - The first outline was too small for 52% utilization, and a check of
       the partition's own ratio against 52% would fail.
     - serious
     - Outline of about 6.5 mm2 (5,700 x 1,140 um), partitions of about
       1,345 x 940 um. The 52% target is for the whole block, counted flat.
       The outline is recomputed from measured area at RTL freeze.
     - scripts/check_floorplan.py in CI
     - passed: scripts/check_floorplan.py in CI (13 of 13)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 7
     - A truncating shift in the weight update adds -1 to a weight for a
       product of -5000 at a shift of 14 and 0 for +5000. Under a zero-mean
       error every converged weight drifts half an LSB per frame, and the
       model agrees because it uses the same equation.
     - serious
     - The shifted product is rounded to nearest (rnd in doc/plan.rst), in
       the RTL and in the model.
     - bench run test=review, case 1
     - passed: bench run test=review, case 1
   * - 8
     - After transmit silence P is 0, so the first loud sample is applied
       with a step thousands of times too large and the weights are lost at
       every burst.
     - serious
     - The step uses flog2(max(P, m*m)), with m from the same X that the
       update multiplies.
     - bench run test=review, case 2
     - passed: bench run test=review, case 2
   * - 9
     - trst_n alone, after an odd number of BIST runs, returns a start toggle
       from 1 to 0, which the clk domain takes as a start request in live
       traffic.
     - serious
     - The request is a level that trst_n clears, and BIST starts only on
       its synchronized rise.
     - bench run test=review, case 3
     - passed: bench run test=review, case 3
   * - 10
     - A second BIST run can report the first run's pass, because done falls
       too late to be seen by the next Capture-DR.
     - serious
     - done clears when a start is accepted, and the TAP reports done as 0
       from each start until it has seen the synchronized done low.
     - bench run test=review, case 4
     - passed: bench run test=review, case 4

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 11
     - The partition was synthesized at about 16,600 cells and routed at
       230,000 um2 of cells, against the plan's 19,000 cells at 475,000 um2.
       In the plan's 5,700 x 1,140 um outline the whole block would be about
       36% full, against the 52% target. The partition's width is bound by
       its north SRAM row and pin window (1,303 um of core), so a narrower
       block cannot hold the plan's partition floorplan.
     - serious
     - The outline is set from measured area at RTL freeze: 5,381 x 801 um
       (about 6.7:1), partitions of 1,305 x 620 um at about 60% of their own
       core. The 5:1 aspect is given up so that 52% holds and the plan's
       partition floorplan stays.
     - scripts/check_floorplan.py (whole-block ratio and partition slot);
       scripts/block_figures.py on the routed levels
     - passed: scripts/check_floorplan.py in CI; whole-block utilization 53.4% on the routed levels (runs/reports/block_figures.txt)
