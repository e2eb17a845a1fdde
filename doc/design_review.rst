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
     - The outline is set from measured area at RTL freeze, 4.313 mm2 at
       52%. Its shape follows the chip floorplan's 5:1: 4,638.24 x 929.88 um
       (4.99:1), partitions of 1,119.36 x 733.32 um at about 59% of their own
       core. The partition's SRAMs are arranged anew from the data flow
       (doc/plan.rst, "Main sizes and margins"), and the third round below
       reviews that change. A first outline of 5,381 x 801 um (6.7:1) kept the
       plan's north SRAM row and gave up the aspect, and was replaced.
     - scripts/check_floorplan.py (aspect, widths, ratio and partition slot)
       in CI; scripts/block_figures.py (aspect, die area, utilization) on the
       routed levels
     - passed: both scripts on the final run (runs/README.rst, runs 21 and
       22)

Third round: 5:1 outline and port B March
-----------------------------------------

This round covers the 5:1 outline with its new partition floorplan, the
redesigned tap region and the port B March. It was worked from the
requirements and the changed plan alone. Positions are given in um from the
west edge of a band's partition slot. The pin window is taken as 704 to
884 um, just east of the state SRAM, and each tap's pads and columns as about
10 um wide. The fix column gives what the specification now says.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 12
     - Tap 3 stands at x = 3,246.77 um, which is 867.4 um into band 2's
       slot, so its no-row zone covers 717 to 1,017 um there. Band 2's
       partition pin window lies inside it for 167 of its 180 um, and band
       3's window lies inside tap 4's zone (505 to 805 um) for 101 um. The
       frame buses leave the feeder rows west of the zone and cross it below
       the delay-line SRAM (about 418 to 835 um in band 2, 207 to 623 um in
       band 3), where the logic row is filled with Metal5. Only Metal3 runs
       east-west there, about 93 tracks at 0.48 um in 45 um, and a Metal5
       path over the SRAM would end in the fill. In band 2 about 126 of the
       138 window pins lie east of x = 720 um, 135% of those tracks before
       tx2's 34 signals are counted. In band 3 all 138 cross, about 150%.
       Because the partition is one abstract, the zones of the four bands
       together cover every offset from 0 to 1,119 um, so no window position
       is clear in every band. The route figures in "Main sizes and
       margins" (1.5% above capacity, detailed route closed) do not say that
       the zones were in place.
     - serious
     - The Metal5 that replaces the rows next to a tap stops at the delay-
       line SRAMs' halos in every row, the logic row below them included, so
       the frame buses keep all their east-west tracks there. The top is
       routed with the tap region in place.
     - top route of runs 20 and 21 (runs/README.rst), with the zones in place
     - passed: 0 router markers in both, global route at 2.0% of the die over
       capacity at most (132%)
   * - 13
     - The tap region is derived for current density, but no drop is given
       for the top. At peak load, where the top's 14.4 mV applies, the
       specification's 33 mA a tap is 26.4 mA, so 13.2 mA leaves each way
       along the bus. A net's nine 2.66 um Metal5 straps are 23.9 um wide,
       about 4.3 mohm/um at 0.10 ohm/sq. Drained evenly by the stubs over the
       464 um to the midpoint between taps or to the block's end, they drop
       13.2 mA x 4.3 mohm/um x 464 um / 2 = 13.2 mV, which is 92% of the
       top's share before the column, the TopVia1 cuts and the stubs. The
       10 um TopMetal1 column adds 1 to 3 mV along the 119 um of bus straps
       if its pad is at its north end. With the tap current of row 14 the
       bus drops about 10.4 mV, and about 12.5 mV with the column. The
       partition's straps (8 um at 40 um pitch) drop only about 0.8 mV over
       733 um at about 23 mA a partition, well inside its 4.8 mV.
     - serious
     - "Main sizes and margins" now gives the bus's drop from the tap current
       (about 13 mV at the peak load by the even-feed estimate) and sign-
       off's figure for the routed top. The split of 1.2% and 0.4% stays,
       because the measured drop is well inside it.
     - sign-off IR drop of both levels at 1.25 times peak load, composed by
       scripts/ir_em.py
     - passed: 6.4 mV VDD, 6.1 mV VSS composed at 1.25 times (run 20);
       figures of the final run in runs/README.rst
   * - 14
     - 157 mW at 1.2 V is 130.8 mA a net. That is 32.7 mA over four taps,
       the specification's 33 mA, but 26.2 mA over the five that exist. By
       the 927.6 um that each tap serves, tap 4 carries the most (0.83 of
       band 3, about 27 mA if the partitions draw nearly all the power).
       Every figure derived from 33 mA (3.3 mA/um, 16.5 mA a direction,
       0.69 mA/um) is about 25% high. The same paragraph says that the
       column current goes straight down into the partition straps below.
       The taps stand 363.5, 151.6, 1,079.3, 867.4 and 655.5 um into their
       slots, which is 3.5, 31.6, 39.3, 27.4 and 15.5 um modulo the 40 um
       strap pitch, so with one partition abstract only some columns can
       stand over a strap of their own net.
     - minor
     - The specification now states the load (157 mW peak, 164 mA a net at
       1.25 times, 33 mA a tap on average over five taps; 26 mA at the peak
       load itself), and how a column meets the partition straps: a foot
       where a strap of its net lies under it by 4 um or more, otherwise the
       bus and the nearest stubs.
     - tap currents per pad from the top's grid analysis (make tap-currents)
       and the EM map of the top at 1.25 times
     - passed: every pad's current and the density next to it are in the
       hand-off's tap_currents.txt and ir_em.txt of the final run
   * - 15
     - The rule in the tap region paragraph puts a rail beside the bus at
       0.76 x 2 = 1.52 times the bus's share of its limit. With the bus at
       34.5% of the DC limit that is 52%, under the 70% target, yet the
       first layout of this outline measured 91%. The rule therefore does
       not explain the measurement, and the 150 um keep-out has neither a
       derivation nor a figure after the change. If the rail scales with the
       bus current left 150 um from a tap (about 68% when the stubs drain it
       evenly over 464 um), it runs at about 62%, inside 70% by a small
       margin. The figures 84.6%, 91% and 47.5% do not say whether they are
       shares of the DC limit or of the 70% allowance.
     - minor
     - The specification gives every share as one of the DC limit, derives
       the 150 um keep-out from the linear fall of the bus current (about 62%
       for a rail at 150 um), and gives the figure measured after the change.
       Cutting the rails into single-feed pieces was tried first and did not
       hold, because rows one above the other share their rails
       (runs/README.rst, run 19).
     - scripts/ir_em.py at 1.25 times peak load
     - passed: top Metal1 15.7%, Metal5 39.8% of the DC limit (run 20)
   * - 16
     - The partition's north window is 180 um wide, but no layer or pitch is
       given for its pins. The partition port table puts 138 pins on the
       north edge: 96 frame bits, frame_valid and frame_ready, 9
       configuration bits, 15 BIST inputs, 4 BIST outputs, 8 scan bits, and
       clk, rst_n, scan_en and test_mode. On one layer they need a pitch of
       1.30 um at most. With 0.48 um vertical tracks, every second track
       (0.96 um, about 132 um in all) fits and every third (1.44 um, about 198 um)
       does not. The 34 result pins fit the 413 um of south edge east of the
       weight SRAM at any usual pitch.
     - minor
     - The floorplan paragraph names the layer and spacing: Metal4, at least
       two tracks (0.96 um) apart, 132 um for the 138 pins in the 180 um
       window.
     - scripts/check_floorplan.py (pin sides and window) in CI
     - passed: check_floorplan.py on the placed partition
   * - 17
     - The interface gives the rule for pass[i], no miscompare in either
       March or in the port A March alone for a delay-line SRAM, but not
       when bist_clear is asserted. A controller that clears the fail flags
       at the start of each March loses a fault that only the port A March
       sees, such as a stuck bit in a weight SRAM's port A write path, and
       reports a pass. If the top cleared its own delay-line flags the same
       way, every delay-line fault would be lost, because the delay lines
       run only in the port A March. The bist_fault case of the first round
       was written for one March and injects no fault that only one March
       can see.
     - serious
     - doc/interface.rst now says that bist_clear is high only in the drain,
       never between the Marches, that the delay-line flags are kept the same
       way, and that a delay-line fault is seen by the port A March alone.
     - bench run test=bist_fault: a stuck cell in each delay-line SRAM (seen
       by the port A March alone) and a port B write fault in each two-port
       SRAM (seen by the port B March alone), each clearing only its own pass
       bit
     - passed: bench at both sign-off levels (runs 21 and 22)
   * - 18
     - The port B March reads through port A a word that port B wrote on
       the clock edge before. This happens at two element boundaries: wB0 at
       address 255 is followed by rA0 at 255 where up(rA1,wB0) meets
       down(rA0,wB1), and wB0 at address 0 by rA0 at 0 where down(rA1,wB0)
       meets up(rA0). Inside every element port B also writes the word that
       port A read one edge before. Functional use never does either,
       because every write-back comes at least BINS cycles before the next
       read of its word. Nothing says whether the two-port macro allows
       these accesses at 7.142 ns, so a good macro with a cross-port window
       on one address would fail the March.
     - minor
     - doc/interface.rst cites the macro's datasheet: its two ports work
       independently with no conflict handling. The March reads through port
       A a word that port B wrote one edge before, and never accesses one
       word from both ports on the same edge, so no idle cycle is added.
     - bench run test=bist with the testbench's SRAM models; the kit's own
       behavioral model was not run on this case
     - passed in the testbench's models only
   * - 19
     - A run is given as 5,456 cycles: the 33-cycle drain, entry, 5,120
       March operations, exit and the 256-cycle clear. The parts that are
       given add to 5,409, so entry and exit take 47 cycles between them,
       which the interface does not break down. The MEN rule needs about
       three cycles at each BIST_EN change and the partition's pin registers
       add one or two, so 47 is more than the steps described explain. A
       testbench that checks the total cannot tell which part is wrong.
     - minor
     - doc/interface.rst breaks the 5,456 cycles down from the RTL in a
       simulation: drain 32, entry 2, both Marches 5,120 with no gap, exit 1,
       finish 300 (clear, the strip's latency and 32 cycles of idle), done 1.
     - bench run test=bist (at least 5,456 cycles from start to done) and the
       netlist BIST run (no shorter than 5,456 cycles)
     - passed: 5,456 cycles in every run of a throwaway state trace; bench
       and netlist runs pass
