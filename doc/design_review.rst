Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Later rounds followed for a second
review, the 5:1 outline, the 160 MHz grade, the per-band clear, the 3:1
derivative, the spare cells with the first metal-only change, and the
power recovery of the 5:1 block.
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
       run. rst_n also resets the TAP's copy of done (release 1.8), so a
       capture after rst_n has fallen, outside the capture register's setup
       and hold window, reads done 0.
     - bench run test=reset_tap, its BISTSTAT cases (rst_n falling 5 to
       99 ns before a capture edge at 20 MHz; a 200 ns rst_n inside
       Capture-DR at 1 MHz); bench run test=bist_fault for the pass bits and
       the start request (clk reset during and after a failed run, then TAP
       readback)
     - passed: reset_tap's BISTSTAT cases on the repaired copies and their
       final netlists (runs 75 and 76); bench run test=bist_fault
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

Fourth round: 160 MHz grade
---------------------------

This round covers the 160 MHz grade. The grade closes at 6.25 ns in func and
mbist and clocks every SRAM ahead of its read registers from a buffer of its
own. It also lowers the top's hold margin to 0.05 ns, times the partition
views as sign-off does, and adds an ECO stage. The round was worked from the
requirements, the changed specification, the interface and integration
notes, the constraints and the kit's Liberty and LEF files, without any run
results, which the result column adds. Liberty figures come from the kit's SRAM models and the flow
platform's standard cells (revision 0.1.3). Unless a row says otherwise they
are read at 0.1 ns input slew and loads of 5 to 20 fF. The SRAM lead is
0.45 ns at slow, as SRAM_CLOCK_LEAD sets it. At fast it is taken as 0.10 to
0.19 ns, which is 0.45 ns scaled by the tree's fast to slow ratio
(1.288/2.938) less the SRAM buffer's own delay. Long buffered routes are
taken at about 0.4 ns/mm at slow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 20
     - Hold at the read registers at fast, with the SRAM clocked early. In
       the kit's fast Liberty the earliest A_DOUT change comes 1.82 ns after
       the clock for the power SRAM (sharp slew, light load). It is 1.84 ns
       for the delay line and 1.87 ns for the state and weight SRAMs. With
       0.95 derate and the test-mode gate (0.08 ns), the data reaches the
       register 1.81 ns after the SRAM's clock edge. Against that stand the
       lead at fast (0.19 ns at most), up to 0.12 ns of derate on unshared
       clock branches at the top, 0.05 ns of uncertainty and the scan flop's
       hold of -0.11 ns. About 1.5 ns remains, so the lead could grow to
       about 1.4 ns at fast before this check fails.
     - none
     - None needed. A_DOUT changes no earlier than 1.8 ns after the SRAM
       clock at fast, which is far more than any lead that the input side
       can give.
     - sign-off slack hold/func/fast_1p32V_m40C and
       hold/mbist/fast_1p32V_m40C of the grade's top and partition. The
       fast column of final.sram_clock.rpt
     - passed: hold at fast +0.060 ns (partition) and +0.056 ns (top) at
       sign-off; the partition's read registers keep 1.66 ns of hold;
       leads at fast 0.13 to 0.15 ns in the partition (run 34)
   * - 21
     - Hold into the SRAMs at fast. The kit gives the delay-line SRAM's
       A_DIN a hold of 0.88 ns at slow, but only 0.31 to 0.34 ns at fast
       with clock and data slews up to 0.06 ns (0.43 ns at 0.6 ns clock
       slew). The two-port B_DIN needs about 1.0 ns at slow and 0.35 to
       0.38 ns at fast. The lead gives 0.45 ns at slow but only 0.10 to
       0.19 ns at fast. Take the launching flop's clock to output (0.37 ns
       at slow, 0.17 ns at fast), 0.05 ns of uncertainty and the 0.05 ns
       repair margin. The delay line's A_DIN then needs 0.18 ns of path at
       slow, and 0.09 to 0.18 ns at fast. In delay cells (dlygate4sd1 is
       0.12 to 0.14 ns at fast and 0.27 to 0.29 ns at slow) the fast need
       costs up to 0.4 ns at slow. So the fast corner now sets the hold
       cells on every SRAM input, where the slow corner set them for 1.0.
       The plan's "gains it on hold" is true at slow only. The cells fit in
       the 1.25 ns of setup left after the lead. B_DIN in the partitions
       goes from 0.09 ns in hand at fast to about 0.2 to 0.28 ns.
     - minor
     - The specification gives the lead at both corners and says that hold
       into the SRAMs is set at fast. Hold repair at each level runs after
       flow/common/sram_clock.tcl and sees the fast corner, so the delay
       cells are sized for the lead that exists there.
     - sign-off slack hold/func/fast_1p32V_m40C (A_DIN, B_DIN, A_ADDR,
       B_ADDR) and hold/mbist/fast_1p32V_m40C (BIST inputs) of both grade
       levels. Setup/func/slow_1p08V_125C on the same pins
     - passed: the partition's SRAM inputs keep 1.22 ns of setup at slow and
       0.060 ns of hold at fast, its worst hold (weight SRAM
       A_ADDR[0]); the top's inputs keep at least 2.2 ns of setup
       (runs 33, 34)
   * - 22
     - Read path at slow with the lead as defined. Take the delay line
       first. A_DOUT takes 5.18 ns (0.1 ns clock slew, 5 fF), or 5.44 ns
       with derate. Add the test-mode gate (0.20 ns), the scan flop's setup
       (0.34 ns) and 0.2 ns of uncertainty, and 6.18 ns of the 6.25 ns is
       gone, which leaves 0.07 ns for wire and clock skew. The state and
       weight SRAMs (5.31 ns, 5.57 ns with derate) are 0.06 ns short with
       no wire at all. Release 1.0's layout missed by 0.45 ns on these
       paths, so its wire and skew took about 0.52 ns there. A lead of
       0.45 ns therefore leaves no margin even when it is met exactly, and
       three things keep it from being met. First, the 0.45 ns is measured
       at the tree buffer, so the SRAM's own buffer (buf_4 or buf_8, 0.13
       to 0.17 ns at slow into 20 fF) comes off it. Second, a fast lead of
       0.10 to 0.19 ns times the tree's ratio of 2.28 is only 0.23 to
       0.43 ns at slow. Third, the buffer is chosen by arrival alone and
       need not lie on the read registers' clock path. The 5% derates then
       act on both whole branches. At the top, from a common point at the
       root, that costs 0.05 x (2.5 + 2.9) = 0.27 ns of the lead on setup,
       against 0.03 ns when the buffer is the registers' own ancestor. With
       1.0's wiring the read paths would miss by about 0.05 to 0.5 ns.
     - serious
     - The lead is measured at the SRAM's clock pins, its own buffer
       included, against the mean arrival of its read registers at
       slow; cts.sram_clock.rpt and final.sram_clock.rpt give it per
       SRAM at slow and fast. The driver stays the ungated tree buffer
       whose arrival fits best. The top's lead is raised to 0.65 ns,
       since its delay-line reads still missed by 0.038 ns after the
       ECO at 0.45 ns, and the partition keeps 0.45 ns.
     - cts.sram_clock.rpt and final.sram_clock.rpt of both levels. Sign-off
       slack setup/func/slow_1p08V_125C and setup/mbist/slow_1p08V_125C of
       the grade's top and partition on the delay-line, state, weight and
       power read registers
     - passed: leads reached 0.37 to 0.41 ns in the partition and, with the
       top's lead raised to 0.65 ns, 0.56 to 0.73 ns at the top; the
       partition's reads keep +0.299 ns, the top meets +0.037 ns after
       the ECO (runs 33, 34)
   * - 23
     - The rule takes the tree buffer whose arrival lies closest to the read
       registers' mean arrival less 0.45 ns, from the whole tree. With clock
       gating throughout, buffers below a clock gate are candidates too.
       Suppose the chosen buffer lies below a gate that opens only while a
       frame is in flight. The SRAM then gets no clock while that gate is
       closed, and it loses the 256-cycle clear after rst_n, the write-back
       of the last bins of a frame and the March. Static timing does not see
       this, because the SRAM pin is still reached by a clock path.
     - moderate
     - The driver is taken only where the clk port reaches it through tree
       buffers and inverters alone (flow/common/sram_clock.tcl stops
       otherwise), and a bad case in check-cases-layout shows that a
       buffer behind a clock gate is refused.
     - four-state run after reset on the grade's final netlists. Bench runs
       test=reset_clk, test=workload and test=bist on the same netlists.
       cts.sram_clock.rpt, which names each SRAM's driver
     - passed: case-sram-clock-gated (check-cases-layout) shows a buffer
       behind a clock gate refused; every grade tap was on the ungated
       tree (run 34)
   * - 24
     - The top now repairs hold to only 0.05 ns past its limit. That margin
       is all that covers the difference between the parasitics and
       Liberty that the flow repairs with and the ones that sign-off times
       with. By the plan, the router's extraction reads about 5% more
       capacitance, and the kit's revision 0.1.4 about 3% more cell delay,
       than sign-off does, and sign-off scales capacitance by 0.88 at fast.
       If the top's repair runs on the router's extraction and the kit's
       0.1.4 Liberty, as the views did before, sign-off sees 0.84 of that capacitance (0.88/1.05) and
       97% of the cell delay. Take a 0.30 ns hold path at fast with a third
       of its delay set by load. It comes out about 0.025 ns faster at
       sign-off, which is half the margin, and paths with long wires lose
       more. The new margin applies to every top endpoint, not only to the
       SRAM inputs that the lead helps.
     - moderate
     - The margin stays 0.05 ns. The ECO stage's hold step times hold with
       sign-off's extraction and Liberty and repairs every endpoint
       under 0.03 ns.
     - sign-off slack hold/func/fast_1p32V_m40C, hold/mbist/fast_1p32V_m40C
       and hold/shift/fast_1p32V_m40C of the grade's top. make
       check-flat-timing (hold)
     - passed: the top's hold at sign-off is +0.056 ns in the grade; the
       ECO's hold step, timed as sign-off times, found no endpoint
       under 0.03 ns in its second pass (runs 33, 34)
   * - 25
     - The plan moves "each SRAM's clock pins" and has ports A and B share
       the buffer, but it does not name the BIST clock pins. A delay-line
       SRAM has A_CLK and A_BIST_CLK, and a two-port macro also has B_CLK
       and B_BIST_CLK. In the kit's Liberty every BIST input is checked
       against A_BIST_CLK or B_BIST_CLK, A_DOUT has a single arc (from
       A_CLK), and A_BIST_EN has no check at all. If the BIST clock pins
       stayed on the register tree, mbist would check the BIST inputs
       against a clock 0.45 ns later than the functional one. The macro
       probably takes its clock from A_BIST_CLK while BIST_EN is high, as
       the pin names suggest. In that case sign-off times the March reads
       from the early A_CLK while the macro is really clocked up to 0.45 ns
       later at slow, and a read path that signs off can fail in use.
     - moderate
     - The specification names every clock pin: A_CLK and A_BIST_CLK of a
       delay line, and also B_CLK and B_BIST_CLK of a two-port macro,
       all moved to the one buffer (every pin whose name ends in CLK).
     - cts.sram_clock.rpt and final.sram_clock.rpt, listing every clock
       pin. Sign-off slack setup/mbist/slow_1p08V_125C and
       hold/mbist/fast_1p32V_m40C of both grade levels
     - passed: all clock pins of each SRAM move to its buffer; mbist setup
       and hold pass at both grade levels (run 34)
   * - 26
     - mbist paths at 6.25 ns. The partition's BIST pin registers in the
       north window drive the BIST pins of all three SRAMs. The farthest is
       the weight SRAM's pin edge at the south-west corner, about 1.5 mm
       away along the route. That is about 0.6 ns at slow, plus 0.37 ns of
       clock to output, against 6.25 - 0.45 (lead) - 0.2 - 0.97 ns
       (A_BIST_MEN setup at its worst slew) = 4.63 ns, so about 3.6 ns
       remains. The interface only says that a read is compared "after the
       SRAM's read latency". A compare taken straight from A_DOUT would need
       5.57 ns for the access (state or weight SRAM, with derate), 0.21 ns
       for the XOR, about 0.6 ns to reduce 32 bits and 0.2 ns for the
       sticky flag. Counted from the SRAM's clock edge, that arrives at
       6.58 ns against a required 6.16 ns (6.25 + 0.45 - 0.2 - 0.34), so it misses by about 0.4 ns before any
       wire. Taken from the read registers, the same compare has about
       4 ns in hand.
     - minor
     - None needed in the RTL, whose compare already reads state_read,
       weight_read and power_read. The interface says so.
     - sign-off slack setup/mbist/slow_1p08V_125C and
       hold/mbist/fast_1p32V_m40C of both grade levels. Bench runs test=bist
       and test=bist_fault on the grade's netlists
     - passed: mbist slack equals func slack at both grade levels, +0.242 and
       +0.037 ns at slow (run 34)
   * - 27
     - In the port B March, a word that port B writes on one edge is read
       through port A on the next. Inside every element port B also writes
       the word that port A read one edge before. With both ports on one
       buffer the two edges are exactly 6.25 ns apart at the macro. The
       kit's LEF puts all four clock pins of the two-port 256x32 macro
       within 30 um of each other (336.6 to 366.2 um along its 702.83 um
       pin edge, and 195.2 to 224.8 um on the 256x16), so one buffer beside
       them gives them one arrival. The Liberty has no check between A_CLK
       and B_CLK, and a read is complete within the cycle (A_DOUT at most
       5.57 ns at slow against 6.25 ns). The Liberty gives no minimum
       period for the macro, though, only a 0.4 ns minimum pulse width, so
       nothing in the timing views shows that the macro can cycle at
       160 MHz.
     - minor
     - None for the relation between the ports. The kit's datasheet for the
       two-port macro gives a one-cycle access, 5.32 ns clock to data
       out at the slow corner, a 0.12 ns minimum clock pulse and no
       minimum cycle, so 6.25 ns rests on the access time alone.
     - sign-off pulse width checks in mbist. Bench run test=bist with the
       testbench's SRAM models, and the grade's netlist BIST run
     - passed: tests/sram_kit, with the kit's own models, returns the word
       written on the edge before; the missing minimum cycle stays a
       listed weakness
   * - 28
     - Shift hold at 40 ns on the changed tree. test_mode is held at 1,
       which forces the SRAM read data to zero in front of the read
       registers. No A_DOUT path is therefore timed in shift, and the lead
       reaches no scan path. The SRAM inputs are the functional paths in
       shift too, and they gain the lead on hold. Every chain runs flop to
       flop on the register tree. The SRAM's own buffer adds one input
       (0.004 pF for buf_4, 0.009 pF for buf_8) to the tree buffer it hangs
       on and takes two or four SRAM clock pins of 0.0038 pF off a leaf.
       That moves nearby flops by a few ps, which hold repair after the
       move covers. The lockup latch (sg13g2_dllrq_1, open while clk is
       low) holds its output through the high phase, so the partition's
       first flop has about 20 ns of setup and of hold whatever the
       partition's insertion. The tight relation is the last top flop into
       the latch on the same rising edge. There, 0.16 ns of clock to output
       at fast meets the latch's hold of -0.05 ns and 0.05 ns of
       uncertainty, which passes while the skew between the two stays under
       about 0.16 ns at fast. The top's whole skew is 0.272 ns at slow,
       about 0.12 ns at fast.
     - none
     - None needed. The lead never reaches a flop to flop path, and the
       latch gives half a 40 ns period on both sides.
     - sign-off slack hold/shift/fast_1p32V_m40C of both grade levels. The
       scan shift simulation through every chain on the grade's netlists
     - passed: shift hold at fast within sign-off's hold (+0.056 ns top,
       +0.060 ns partition) and the scan shift through every chain on
       the grade's netlists (run 34)
   * - 29
     - Top to partition paths with the new insertion. The top's tree drives
       each partition's clk pin early by the insertion that the partition's
       view gives. The plan gives 1.11 ns at slow for the grade, against
       the 0.989 ns that sign-off measured for 1.0. If the view's figure is
       0.12 ns above the registers' mean, the partition's registers arrive
       0.12 ns ahead of the top's at slow and about 0.05 ns ahead at fast.
       Every partition port is registered at its pin, so this moves little.
       The longest top to partition path is cfg, from the decoder in the
       west region to u_band3's pins 4,223 to 4,403 um east. It is about
       4.5 mm of route, 1.8 ns at slow plus 0.37 ns, and has about 3.5 ns to
       spare. The 2.5 ns inside (40%) holds a pin register's input buffer
       and setup, about 0.55 ns. Partition to top hold at fast, from the
       result pins to the south output stages, loses the 0.05 ns and keeps
       about 0.2 ns. This would only go wrong if the view took its
       insertion from the earliest sink. That sink is now an SRAM clock pin
       at about 0.66 ns at slow, so the partition's registers would land
       0.45 ns late.
     - minor
     - The specification states that the top balances against the mean
       arrival at the partition's registers, with the SRAM clock pins left
       out. It gives the grade's figure at each corner next to 1.0's.
     - make check-flat-timing on the grade (setup and hold across every
       partition pin). The top's clock tree report of partition pin
       arrival against the view's insertion
     - passed: flat timing of the grade across every partition pin, +0.092 ns
       setup and +0.056 ns hold (run 34)
   * - 30
     - Stream inputs at 6.25 ns. The channelizer's data reaches a north pin
       2.938 + 2.9 = 5.838 ns after the edge at the clk pin (the mean
       arrival at slow plus the input delay), which leaves 0.412 ns before
       the next edge. In release 1.0's flat port timing (integration notes)
       the tx inputs need 0.479 ns of setup at the pin at slow, and out
       tready needs 0.315 ns. tx misses by 0.07 ns, or by 0.27 ns if that
       figure does not already hold the 0.2 ns uncertainty. out tready
       passes, by 0.10 ns, only if it does. rx (-0.077 ns) passes by 0.29 to
       0.49 ns. The plan says that at 6.25 ns only the SRAM read paths fail
       and the next class has 1.8 ns to spare, and these figures contradict
       it. A tx path of about 2.8 ns from pin to register is far more than
       an input stage needs, which points to hold delay cells. The plan's
       own example at 0.1 ns shows the repair overshooting by 0.5 ns. It
       put in two dlygate4sd3 (0.64 to 0.67 ns each at slow, 0.29 to
       0.31 ns at fast) for a need of about 0.1 ns at fast, and a margin
       0.05 ns lower does not by itself prevent that.
     - moderate
     - The stream inputs are listed with the SRAM reads as paths the grade
       must close. The ECO stage sizes and buffers them on the routed
       top, with every placed cell kept where it stood.
     - sign-off port budgets, with slack setup/func/slow_1p08V_125C and
       hold/func/fast_1p32V_m40C of the grade's top on rx, tx and out
       tready. make port-timing on the grade
     - passed after the ECO: 42 stream-input endpoints under the margin on
       one placement and 16 on the next were mended without moving a
       placed cell; the top meets +0.037 ns (runs 30, 33, 34). The
       delay cells on the inputs remain (README, weaknesses)
   * - 31
     - Crossing and reset bounds. Every bound is now 6.25 ns in func and
       mbist and stays 7.0 ns in shift. rst_n runs from the west edge to
       the top's synchronizer and to every partition's rst_n pin. The
       farthest pin is in u_band3's north window, 4,223 to 4,403 um east,
       about 4.5 to 5 mm of buffered route and near 2 ns at slow. Inside
       the partition the raw reset also clears frame_ready, result_valid,
       bist_idle and bist_fail at once. That leaves 6.25 - 3.75 = 2.5 ns
       from the pin to the south result pins, 733 um away. Recovery from
       the top's synchronizer has 1.8 ns to spare (specification). The
       request level (tck to clk), done and the pass bits (clk to tck) stay
       within the 100.32 um west region. Each takes about 1 ns (0.37 ns of
       clock to output, a few hundred um and 0.34 ns of setup) against
       6.25 ns. The first synchronizer stage still has about 5.3 ns to
       resolve (6.25 - 0.37 - 0.34 - 0.2), against 6.2 ns at 140 MHz. The
       pass bits are read only after done has passed two tck stages (100 ns
       at 20 MHz), so they need far less than the bound. rst_n's 200 ns
       minimum is 32 clk periods.
     - none
     - None needed. Every bounded path is short against 6.25 ns, and the tck
       side is unchanged.
     - sign-off slack of the max-delay paths from rst_n and trst_n and
       between clk and tck, in func and mbist at slow. Recovery and removal
       checks of both grade levels. Sign-off's clock-domain crossing check
     - passed: every bound and the crossing check in the grade's sign-off
       (run 34)
   * - 32
     - IR and EM at the grade's power. At the same activity per cycle,
       power rises with the clock. 156.85 mW x 7.142/6.25 = 179.2 mW at the
       peak load and 224.1 mW at 1.25 times, which is 186.7 mA a net at
       1.2 V and 37.3 mA a pad on average. Scaled pad by pad, VSS4 goes
       from 39.31 to 44.9 mA at 1.25 times. That is 4.5 mA/um in its 10 um
       TopMetal1 column, against 10.5 allowed, and about 0.27 mA in a
       TopVia1 cut (0.2 mA before), against 0.98 mA. Run 21's composed drop
       of 6.33 mV (VDD) and 6.05 mV (VSS) becomes 7.2 and 6.9 mV, against
       24 mV. The top's part (5.1 mV in run 20) becomes 5.8 mV, against its
       share of 14.4 mV at the peak load (18 mV at 1.25 times), and the
       partition's 1.3 mV becomes 1.5 mV. The worst current density, on a
       Metal4 pin of band 3's delay-line SRAM, goes from 46.4% to 53.0%.
       The Metal5 bus goes to 45.3% (from 39.6%) and the top's rails to
       17.9%, all under 70%. The plan's own estimates no longer hold,
       though. The even-feed bus drop of 13 mV at the peak load becomes
       14.9 mV, over the top's 14.4 mV, and the rail 150 um from a tap
       becomes 71% (from 62%), over 70%. Memory BIST power is not measured.
       By the kit's typical Liberty (26.0 pJ a read, 33.4 pJ a write) the
       March draws less in total. Each delay-line SRAM, though, goes from
       nearly idle to about 4.8 mW (4 mA), right next to the worst EM
       point.
     - minor
     - None needed for the targets, which the scaled measured figures meet
       with wide margin. The specification takes the grade's own peak load
       from sign-off's power check on the sustained run at 6.25 ns. It
       restates the bus estimate for the grade, rests the 150 um keep-out
       on the measured rail figure rather than on the estimate, and either
       says why mbist draws less at the worst EM point or checks it.
     - sign-off power and static IR of both grade levels at 1.25 times the
       grade's peak load. make check-ir-em and make tap-currents on the
       grade
     - passed: at 1.25 times the grade's 182.67 mW, 7.59 mV VDD and 7.04 mV
       VSS composed, worst segment 54.1% and Metal5 46.2%; mbist 100.9
       mW and shift 148.8 mW (estimate) lie below the peak (run 34)
   * - 33
     - Several figures outside the grade section do not follow the grade.
       The interface gives clk as 140 MHz (7.142 ns) and runs March C- at
       140 MHz, about 39.0 us a run, where 6.25 ns gives 34.1 us.
       "Clocks and modes" still bounds each crossing at 7.0 ns. The
       integration notes say that the partition views are read at nominal
       from the flow's extraction, but the grade section says that both
       grades use the sign-off style views. The partition's insertion is
       1.11 ns in the grade section and 0.989 ns in the integration notes,
       and neither says which measure it is. The stream budgets count the
       0.2 ns uncertainty on the input side (3.15 ns) but not on the output
       side (3.05 ns, or 2.85 ns with it). The comment over the crossing
       bounds in constraints/lucerne_ec.sdc still calls the request a start
       toggle, which the second round replaced with a level.
     - minor
     - The interface and integration notes give the grade's figures next to
       1.0's, or state that figures in cycles hold for both. The stream
       budgets use one convention.
     - bench run test=bist at 6.25 ns (5,456 cycles). make
       check-flat-timing for the insertion
     - passed: doc/plan.rst, doc/interface.rst and doc/integration.rst give
       the grade's figures beside 1.0's, and the SDC comment speaks of
       the request level

Fifth round
-----------

This round covers release 1.2, the per-band clear added to release 1.0's
routed top as a functional ECO. It was worked from the requirements, the
changed specification (doc/interface.rst, "Clearing a band") and the changed
plan (doc/plan.rst, "Per-band clear (release 1.2)") alone, by hand traces
through the documents' own latency chains, with no RTL or run results, which
the result column adds. W is the cycle in which the decoder takes the write.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 34
     - A clear sent through the strip's stage_en and stage_hold, as BIST
       operations travel, reaches bands 1, 2 and 3 one, two and three cycles
       after band 0. With CLEAR = 0xF each band's clear then depends on the
       stages of the bands west of it, and a pulse put into stage_en[1]
       raises BIST_EN on bands 2 and 3 with their MEN high.
     - high
     - Each band has its own clear flop, ORed onto its partition's bist_en
       pin and its feeder's BIST select and hold after the strip's
       registers.
     - bench run test=clear (clear_each, clear_all): one bist_en pulse per
       named band, the wrappers' MEN assertions armed
     - passed (run 38)
   * - 35
     - CLEAR written 33 cycles before a BIST start is accepted. Without a
       priority rule both commit, and BIST_EN rises on the band's macros
       while its clear writes are under way.
     - high
     - BIST has priority. The sequencer pulses only while its band's BIST
       hold is low, drops a request that has not pulsed when the hold
       reaches it, and from its pulse takes its band out of the strip's
       idle chain, so the BIST drain waits for the clear to end. The hold
       reaches band b within b + 2 cycles of the start, so the drain has
       counted at most 8 of its 32 cycles when the lowered idle arrives. The
       specification exempts such a run from the cycle-for-cycle rule and
       gives the longer run.
     - clear_bist: 27 gaps from -40 to +40 cycles, pass bits and MEN
       assertions
     - passed: every run 0xFFFF; runs of 5,690 to 5,724 cycles where the
       clear starts first, about 5,550 to 5,600 where it is dropped
   * - 36
     - A start accepted just after the pulse. The specification dropped a
       clear that had not started its SRAM clear, the plan one that had not
       pulsed, and the expected run length differs by about 260 cycles.
     - low
     - The specification states the plan's boundary: a clear that has not
       raised the band's bist_en when the hold reaches the band is dropped.
     - clear_bist, gaps in one-cycle steps from -12 to +4
     - passed; the boundary lies at a gap of -8 to -9 cycles
   * - 37
     - Band 0 clear with a read of CLEAR queued in rx0. rx0's tready is low
       from W + 2 to W + 273 (up to W + 347 with a frame in flight). With
       out0_tready held low the queued read can only be executed after the
       clear and returns 0, where the specification said that it returns
       bit 0 set.
     - low
     - The specification says that such a read returns bit 0 set only when
       it is executed before the clear ends.
     - clear_queued
     - passed: the commands in rx0's input stage are replied 3 and 5 cycles
       after the write and the read returns bit 0 set; the read behind the
       held sample is replied after 285 cycles and returns 0
   * - 38
     - Order of pairs for bands 1 to 3. At full rate the input stages hold
       beats accepted before the write, which are paired after the clear
       with the cleared state, where the specification said that such pairs
       use the old state.
     - medium
     - The specification gives the change as happening once between two
       consecutive pairs, the cleared state for pairs whose beats were both
       accepted after the reply left, and a free order for the rest.
     - clear_each, clear_all and clear_workload with a forked model;
       clear_stalled
     - passed in clear_each, clear_all and clear_workload; clear_stalled,
       rewritten to the revised wording, passes (run 41): at least 25 pairs
       with both beats after the reply match the cleared state
   * - 39
     - Clear with results held. With out2_tready low, two results unsent
       and a frame waiting in feeder 2, the partition takes no frame, the
       sequencer never sees 8 idle cycles, and the clear waits for
       out2_tready, where the specification said that results do not hold
       up the clear.
     - medium
     - The specification states the exception: a frame waiting in the
       feeder holds the clear until out{b}_tready takes a result. A feeder
       that pairs only when the partition has room would be a larger change
       than the ECO plans.
     - clear_stalled
     - passed (run 41) with the checker rewritten to the revised wording:
       the band's first pair 271 cycles after the waiting frame's result,
       within the 350 or 351 cycles after out{b} takes a result, for bands 1
       to 3; 272 cycles with results held but no frame waiting. Band 0 has no
       such case, because the write itself waits behind the stalled samples
       in rx0
   * - 40
     - The 346-cycle bound for bands 1 to 3. A pair accepted just before the
       write has not yet started its frame, so the first pair after the
       clear comes a few cycles later than for band 0.
     - low
     - The specification gives BINS + 18 for bands 1 to 3 (354 cycles at 64
       bins) and BINS + 10 for band 0.
     - clear_timing, writes at every phase of a frame on every band, with
       the exact first pair (take + 272 or the last result + 271)
     - passed: 278 to 353 cycles with one frame in flight, within the bound
       of 354, and 272 from idle on every band (run 41); at full rate see
       row 53
   * - 41
     - What bit b of CLEAR reports. "1 until the band accepts pairs again"
       is 1 for ever when no pairs are offered, and a write that BIST drops
       shows the bit set in its reply and 0 afterwards.
     - low
     - Bit b reads 1 from the write until the band's clear has ended, and
       the reply shows the named bits set, also for a clear that BIST then
       drops.
     - clear_twice, clear_queued, clear_bist
     - passed
   * - 42
     - One ID for two register maps. Software must tell a part with CLEAR
       from one without.
     - none
     - ID 0xEC02 with IDCODE version 2 stands for the map with CLEAR. The
       140 MHz release 1.0 and the 160 MHz grade keep 0xEC01 and version 1
       and answer address 0x03 with an error reply.
     - clear_id on the patched RTL; test=config on release 1.0
     - passed

Sixth round: 3:1 derivative
---------------------------

This round covers release 1.3, release 1.2's function laid out again for a
3:1 outline (doc/plan.rst, "3:1 derivative (release 1.3)"). Rows 43 to 47 are
the findings of the review of the derivative's plan, worked from the
requirements and the plan with the released documents for sizes. Rows 48 to
52 came from the derivative's first layouts, judged at global placement and
global routing before any detailed route (runs/README.rst, run 39).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 43
     - No pin-window offset fits all four bands. The partition's north
       window has one offset, but the taps fall at about 259 (band 0), 99
       and 818 (band 1), 659 (band 2) and 499 um (band 3) into the slots. A
       window at the partition's east end sends band 3's frame buses
       through tap 4's row-free zone, one at the west end band 0's under
       tap 0.
     - medium
     - The window is derived from all four bands (flow/common/outline_tall.tcl):
       300 to 460 um, the middle of the offsets that every band's SRAM can
       stand over. The state SRAM leaves the north edge to it. The rows kept
       clear of a tap are derived again from the tap spacing (120 um).
     - global route of the placed top with overflow by band and picture
       (make top-congestion OUTLINE=tall); floorplan check of the placed
       partition with the derivative's rules (pin sides, SRAM places)
     - passed (run 39): every SRAM over the whole window; north strip
       overflow 685, 98, 16 and 7 tracks in bands 0 to 3 (5:1 layout
       1,467, 2,194, 1,916 and 94); floorplan check 16 of 16
   * - 44
     - An outline variable in the shared outline, pin, grid and tap scripts
       could move one cell or pin of release 1.0 through rounding, and the
       clear ECO would run on another start than the one it was signed off
       on.
     - medium
     - The derivative's outline, floorplan, pin order and grid scripts are
       files of its own, picked by make. No shared stage script changed.
     - stage stamps of release 1.0 before and after; final DEF hashes of
       releases 1.0 and 1.1 from the clean runs; make signoff with
       lucerne_ec_clear's [frozen] check
     - see runs/README.rst, runs 42 and 43
   * - 45
     - The derivative's top timing model could stay optimistic, about
       0.15 ns against the 3.2 ns output budget, if its views came from a
       script without sign-off's derates.
     - low
     - The derivative's views come from flow/lucerne_ec/model.tcl, which
       writes the derates into scaled Liberty copies, and the port-timing
       check compares the model with flat timing on every port arc at
       every corner.
     - port-timing check in the derivative's hand-off
     - passed (run 40): the model is not optimistic on any arc, the
       largest excess of flat over the model is -0.001 ns (out tready,
       fast)
   * - 46
     - The clear ECO's 0.30 ns loss cannot be attributed on the derivative,
       which changes the outline, the tree span, the partition shape and
       the clear's synthesis route at once.
     - low
     - No attribution. The run record gives the derivative's figures beside
       the 5:1 layouts' in one before-and-after table.
     - the derivative's run record
     - runs/README.rst, run 44
   * - 47
     - The plan's clear timing disagreed with the specification (32 idle
       cycles, about 300 to 370 cycles, against 8 idle cycles and 272, 346
       and 353 cycles).
     - low
     - The plan follows the specification's figures.
     - the patched testbench's clear tests in the derivative's sign-off
       bench and on its final netlists (make check-clear-netlist)
     - passed (run 40): 272 cycles from idle on every band, 278 to 353 with
       a frame in flight, within the bound of 354, on the RTL and on the
       final netlists
   * - 48
     - Band 0's receive pins and the west side of its SRAM lie in tap 0's
       row-free zone, so its input stage sat beyond the zone, and the pins'
       wires crossed the SRAM under the full half of the bus (up to 900% of
       the routing capacity there at global placement).
     - medium
     - Where the west side of a band's SRAM lies in a tap's zone and the
       east side does not, the receive pins go east ahead of the transmit
       pins (band 0 alone). Each north fence runs from its receive pins or
       SRAM to its transmit pins.
     - make top-congestion; pin order check of the final layout
     - passed (run 39): the receive nets left the SRAM; band 0's north
       overflow fell from 4,214 to 3,703 tracks, and to 685 with row 50's
       fix
   * - 49
     - Placed by distance to the window's middle, the SRAMs of bands 1 and
       2 stood partly over a tap's zone, where the logic row under their
       pin edge has no rows. A read gate of band 2 was pushed 240 um across
       tap 3's zone, and the delay-line read missed setup by 0.57 ns after
       routing.
     - high
     - Each SRAM takes the place over the window with the least of its
       width over a tap's zone, then the one nearest the middle. Bands 1
       and 2 are then clear of every zone.
     - the top's timing after routing; sign-off timing
     - passed (run 40): delay-line reads at least +0.46 ns after routing,
       top setup +0.225 ns at sign-off
   * - 50
     - With the 5:1 layout's 45 um logic row, band 1's fence (two taps in
       its slot, 480 um of zones) held 22,100 um2 of rows against 23,500 um2
       of feeder cells with padding, and the placer stopped.
     - high
     - The north strip is 181.44 um, with a 60 um logic row. The partition
       gives up 15 um of height.
     - the top's placement; make top-congestion
     - passed (run 39): placement legal; overflow 3,844 tracks in all
       (5:1 layout 7,832), 0.8% of the die above capacity
   * - 51
     - North fences over each partition less 100 um leave band 0's feeder
       700 um2 short and squeeze band 3's input stage beside its SRAM,
       whose receive pins lie west of its slot (200% at global placement).
     - medium
     - Fences follow the pins (row 48).
     - the top's placement
     - passed (run 39)
   * - 52
     - In the partition, the frame buses come down the corridor west of the
       state SRAM and turn east under it, the tightest spot of its global
       route (118% of what detailed routing can fill).
     - low
     - None. Every gcell edge over its adjusted capacity still has free
       tracks, and the detailed route closes.
     - the partition's detailed route and sign-off drc
     - passed (run 40): 0 violations
   * - 53
     - The bound for bands 1 to 3 at full rate. The specification gave at
       most 353 cycles, but at full rate a second frame can wait in the
       feeder behind the one in flight, and the clear then waits for it
       too. The bench's full-rate phases measured up to 416 cycles.
     - medium
     - The specification gives the exact rule (the first pair 271 cycles
       after out{b} takes the last result of a frame in flight, or 272
       cycles after the take) and 347 to 416 cycles at full rate. The design
       is unchanged.
     - clear_timing, ten full-rate phases a band checked against the rule;
       the range from a probe inside the design, since the bench sees the
       take only through rx0
     - passed (run 41)

Seventh round: spare cells and a metal-only change
--------------------------------------------------

This round covers release 1.4, the 3:1 base with spare cells and the error
cause taken into it as a metal-only ECO (doc/plan.rst, "Spare cells and
metal-only changes (release 1.4)"). Rows 54 to 58 are the findings of the
review of the plan, worked from the requirements and the released
documents. Rows 59 to 67 came from building the base and the ECO
(runs/README.rst, runs 46 to 51).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 54
     - Spare flops took their neighbours' clock and reset. Beside the
       decoder the nearest leaf is often a gated one (the STEP registers'
       gate), so a spare taken as a reply bit would see an edge only on a
       STEP write. A spare beside the TAP would sit on tck and trst_n inside
       a clk chain, and one beside a reset synchronizer would take raw rst_n.
     - serious
     - Spare flops are clocked from the ungated clk net and reset from the
       level's synchronized reset, whatever their neighbours use. Clusters
       beside the TAP, and any within 60 um of its registers, hold no flop.
     - scripts/check_spares.py (clock traced through buffers alone to clk,
       reset to the synchronizer's mux, D tied low, on a chain); sign-off's
       crossings and constrained checks on the base; the scan shift check
       through every chain with the spares in it
     - passed (runs 47, 49)
   * - 55
     - The change left out output stage 0. The reply register has no bits
       for 27:24, so out0's merge builds them from constants, and a cause
       held in new flops would never reach out0_tdata[26:24].
     - serious
     - The cause goes into bits 2:0 of the error reply's data field, which
       is zero on error today and already passes through the reply register
       and out0's merge. The change takes no flop.
     - the patched bench's cause tests on the RTL and on the ECO'd final
       netlist; equivalence against the resynthesized patched RTL
     - passed (runs 50, 51)
   * - 56
     - Whole changed cones need far more spares than stand near the
       decoder: the ID change alters only read-data bit 0, but its fan-in
       cone is the whole bit-0 read mux and its decode.
     - serious
     - scripts/eco_spares.py cuts each changed cone at base nets proved
       equal (z3) to nets of the resynthesized design and maps only the
       logic beyond them onto spare kinds.
     - the ECO's record of the patch (reports/patch.txt) against the plan;
       the [frozen] goals
     - 23 gates, against 52 for the whole cones, and 9 repeaters (run 50)
   * - 57
     - The base that the metal-only change is checked against was not
       pinned, so a later change to a shared setting would rebuild another
       base and [frozen] would pass against it.
     - serious
     - The base's final DEF hashes at both levels are committed in
       signoff/tall_base.sha256, and make signoff OUTLINE=tall fails
       (so-base) when a rebuilt base differs.
     - so-base; case-base-changed (one byte of the top's DEF changed)
     - passed (runs 49, 51); the case fails as it should
   * - 58
     - Lesser: spares placed after global placement would not be seen by
       CI's partition run; the top's logic lies in thin strips, so reach
       needs more than the first cut's count; the database refuses to change
       a dont_touch instance; a touched net routed whole again loses its
       Metal5 and Via4 shapes.
     - low
     - Spares are placed inside the place stage, which CI's partition run
       ends with, and checked there. The top's count comes from its strips.
       A taken spare has dont_touch cleared first. A touched net keeps its
       wiring and only its new branch is routed, on Metal1 to Metal4.
     - CI's floorplan check on the placed partition; the [frozen] layers
       check
     - passed (runs 47, 49)
   * - 59
     - Covering only the cells of the first placement left a cell 214 um
       from the nearest spare after placement, because cells move once the
       clusters are fixed, most where a row was empty.
     - medium
     - The plan covers every free stretch of every row, less half a
       cluster's length, and the pins, by whose side the port buffers go.
     - scripts/check_spares.py on the placed partition (CI) and on both
       final levels
     - passed: 183.4 um in the partition, 195.4 um at the top (run 47)
   * - 60
     - A cluster's 21 inputs on one tie cell break the kit's fanout limit
       of 8.
     - low
     - Each cluster has three tie cells, eight loads each at most, and the
       check counts them.
     - scripts/check_spares.py
     - passed (run 47)
   * - 61
     - The top's count. Covering the top's rows takes 49 clusters (8.1% of
       its function cells), about twice the first estimate of 4%: the
       strips hold rows that the first placement leaves empty, and repair
       put a buffer 309 um from the nearest cluster when only cells were
       covered.
     - low
     - None beyond the plan's cover. Spares are counted apart from the
       function's cells in every figure, and the block figures judge
       utilization on the function.
     - block figures, spare check
     - passed (runs 47, 49)
   * - 62
     - The decoder's clusters stood at the centroid of all its registers,
       460 um from the reply register that the change drives.
     - low
     - Two of the three stand at the reply register.
     - the ECO's record of the patch
     - not used by this patch: its gates went by the decode logic and the
       north-west corner, where its inputs are (run 50)
   * - 63
     - The first bases with spares missed setup at the top: -1.31 ns at
       sign-off on rx1_tvalid to u_rx1.ready_q, and -2.40 ns on a
       delay-line read whose gates were pushed past tap 4's row-free zone
       through 20 buffers. Clusters in the crowded logic row under the
       SRAMs raised the north fences from 83% to 86%, and the SRAMs' clock
       arrived 0.4 ns after their read registers'.
     - serious
     - At the top clusters stay out of rows that the first placement fills
       beyond 75%, unless nothing else reaches, and the SRAMs are clocked
       0.45 ns ahead of their read registers, as the 160 MHz grade's are.
     - the top's sign-off on the base
     - passed (run 47): setup +0.068 ns, hold +0.073 ns
   * - 64
     - The router runs wires over a free spare's open pins: 119 spare pins
       of the base lie under other nets' Metal1 or Metal2, and taking such a
       spare would mean routing a net that the change leaves alone.
     - medium
     - Before the patch is assigned, the base's wiring is surveyed and
       spares with a covered pin are left out (reports/covered_spare_pins.tsv).
     - the trim step, which stops on a covered pin
     - passed (run 50): 119 of 1,997 spare pins left out
   * - 65
     - The old D net of reply_fields[0] reaches its pin through a Metal5
       hop. Once the pin leaves the net, the wire to it is a dead end that
       holds Metal5, which a metal-only change may not remove.
     - medium
     - The dead end is peeled back to its first element above Metal4 and
       the rest stays on the driver as an open stub. The readback counts the
       stub's dead ends apart and fails on any other wiring fault.
     - sign-off's routing and antenna checks and the [frozen] layers check
       on the ECO'd top
     - passed (run 50); listed as a weakness
   * - 66
     - The opcode decode exists in the base only at rx0's output registers
       in the north strip, and the reply register lies 1.7 mm away at the
       south end of the west strip, so the patch's nets run up to 1.6 mm on
       size-1 spare gates, far above the plan's 200 um: setup missed by
       3.345 ns, with 5.5 ns of slew on spare inputs and 369 fF on one
       spare output.
     - serious
     - Spare buffers as repeaters, one by each weak driver and one at most
       every 600 um (scripts/eco_buffers.py, 9 taken). A further attempt put
       the final ORs at the reply register on the old D wire, but the spare
       buffers near the decoder ran out.
     - sign-off's slack and electrical checks on the ECO'd top
     - electrical passed; setup misses by 1.583 ns (run 50), listed in
       signoff/pending
   * - 67
     - Once the ECO has taken its spares, the free ones no longer reach every
       cell of the top (a hold buffer 428 um from the nearest free OAI21).
     - low
     - None: every change uses up spares. The spare check on the ECO'd top
       reports the reach that the free spares leave and holds only their
       places, masters and wiring.
     - check-cause-spares
     - reported (run 51)

Eighth round: closing the cause change
--------------------------------------

This round covers the attempt to close release 1.4's metal-only cause
change in timing on the same frozen base by registering the cause beside
rx0 (doc/plan.rst, "The cause registered beside rx0"). Rows 68 to 72 are
the findings of the review of that plan, worked from the requirements and
the released design, documents and run records. Rows 73 and 74 came from
the diagnosis and the attempt (runs/README.rst, runs 52 and 53). Rows 75 to 81 came from attempt 5 and release 1.4.1 (runs 54 and 55).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 68
     - The new register's enable still carries the long wire. cmd_ready is
       formed from reply_valid, a flop in the west region, so an accept
       formed beside rx0 puts that wire, a new gate and a net to three hold
       muxes in series, the shape that missed in 1.4.
     - serious
     - The first cycle is budgeted from the base's arrival of cmd_ready at
       rx0, read before mapping; the enable is accept (with rx0's TUSER
       flag), in the RTL and in the patch alike.
     - the diagnosis's path reports; setup at slow in sign-off
     - budget read (run 52): cmd_ready reaches rx0 at 5.530 ns, about
       3.6 ns before the flops' required time. Release 1.4.1 takes the
       enable from reply_valid's own Q beside the registers by the reply
       register, so no long wire feeds it: first cycle +1.792 ns at slow
       (run 54, sign-off's extraction; SIGNOFF PASS in run 55)
   * - 69
     - The second cycle ends at output stage 0's registers, not at an OR,
       and rx0 and out0 lie on opposite strips with the partition between
       them.
     - serious
     - The second cycle is budgeted to out_data[2:0] and skid_beat[2:0] D,
       and the route and repeaters are chosen before mapping.
     - the ECO's record of the route; setup, slew and capacitance in
       sign-off
     - closed in release 1.4.1: the second cycle ends at out_data[2:0] and
       skid_beat[2:0] D through ORs on the reply register's Q in the west
       region, +0.326 ns at slow (run 54), slew and capacitance within
       sign-off's electrical check (run 55)
   * - 70
     - The ID bit would be set on malformed ID reads, so command
       0x2100_0000 would reply cause 3 in place of cause 2.
     - serious
     - The ID bit is set only for a well-formed ID read
       (eco/cause_registered/rtl.patch: cause OR well_formed and hit_id).
     - the locked cause tests on the patched RTL and on the ECO'd final
       netlist
     - passed on the patched RTL (run 53, bench 16 of 16). Release 1.4.1
       sets the bit for a reply on address 0 that is no error, which only a
       well-formed read of ID gives; the cause tests pass on its RTL and on
       its ECO'd final netlist (runs 54 and 55)
   * - 71
     - Lesser: the enable, the hold mux, the spare count near rx0 and the
       load on the base decode path.
     - low
     - RTL and patch use the same enable and reset; free spares by kind are
       counted before mapping; the base path is timed again with the
       branches.
     - the spare survey and the path report in the ECO's record;
       equivalence in sign-off
     - counted (run 52): 26 free logic spares within 400 um of rx0, one of
       them a nor2, against 25 to 30 gates; the branches of release 1.4
       cost the base decode 1.98 ns, and attempt 4's branches would again
       (run 53, placement estimates: -0.59 ns on the reply register).
       Release 1.4.1 takes six gates at rx0 and branches only from rx0's
       flop outputs: the base's decode keeps +0.898 ns (run 54);
       equivalence passes in sign-off (run 55)
   * - 72
     - Lesser: the Q nets that the ORs cut, and hold of the shortest new
       paths.
     - low
     - The Q nets are surveyed before mapping; hold of the new paths is
       checked at fast before routing.
     - the ECO's stub count and nets rerouted; hold at fast in sign-off
     - surveyed (run 52): all three Q nets climb to Metal5; hold from rx0's
       valid and TUSER is +0.173 ns with 0.02 ns of skew to the spare
       flops. Release 1.4.1 keeps each Q net whole and drives it from its OR;
       one stub (reply_fields[2]'s old Q landing) stays above Metal4; hold
       +0.184 ns at the new registers and +0.208 ns at out0 (run 54)
   * - 73
     - Output stage 0 is not at band 0's east end: its bit 2:0 registers and
       their a22oi loads lie along the south strip between the west region
       and band 0, where the placer pulled them toward the reply register.
     - medium
     - None in a metal-only change. The OR for each bit goes by its a22oi
       load, and the flops' Q nets are carried there with spare buffers.
     - the spare survey and the ECO's record
     - measured (runs 52, 53)
   * - 74
     - The north strip's crowding rule, which keeps clusters out of rows the
       first placement fills beyond 75%, left too few spares by rx0 for a
       registered change of this size.
     - serious
     - None on this base, which stays frozen. The base's next revision
       should place the extra clusters beside rx0's output registers and by
       output stage 0, sized from this change.
     - the spare survey (run 52)
     - open; listed as a weakness of the base
   * - 75
     - The cause need not be registered where its inputs are: the reply
       register already holds the code and the address, and only the
       opcode and reserved-field checks are lost after the accept.
     - serious
     - Two registers beside the reply register hold those two checks; the
       other causes and ID's bit are decoded from the reply register's
       fields in the cycle after (eco/cause/rtl.patch).
     - the locked cause tests on the RTL and the final netlist; sign-off
     - closed: SIGNOFF PASS for lucerne_ec_tall_cause (runs 54, 55)
   * - 76
     - The merge on the reply register's Q nets carries their scan loads,
       so a cause bit set in shift would corrupt the chain; attempt 4's
       rewires moved hold2852, on reply_fields[2]'s scan path, onto its OR.
     - serious
     - The merge is held low with scan_en, and each OR drives the old Q
       net with all its loads.
     - scan shift on the ECO'd top with the taken flops in the chains
     - passed (runs 54, 55); attempt 4's fault found by reasoning, never
       routed
   * - 77
     - Output stage 0's stretch of the south strip cannot take new
       wiring: the first routed map left 145 of its 159 markers there.
     - medium
     - No spare between x = 300 and 1,000 um in the south strip is taken
       (scripts/spare_avoid.py).
     - the routing session's markers
     - closed: 0 markers (run 54)
   * - 78
     - New branches can pass sign-off's fanout limit of 8 on base nets
       that already drive 8 loads (the IDCODE edit's term, scan enable).
     - medium
     - The assignment keeps every branched base net within 8 loads.
     - sign-off's electrical check
     - closed (runs 54, 55)
   * - 79
     - A trimmed net that keeps loads but loses its driver's pin keeps an
       open stub above Metal4 that the read-back did not know, and its
       Metal4 landing fell under the minimum area.
     - medium
     - The trim lists its stubs for the read-back and keeps the landing
       metal.
     - the read-back and sign-off's DRC
     - closed: one listed stub, 0 markers (runs 54, 55)
   * - 80
     - The project's spare check took every spare flop to be free.
     - low
     - It takes the list of flops that hold a change's registers and checks
       their clocks, resets and chains as before.
     - make check-cause-spares
     - closed (run 55)
   * - 81
     - The merge's terms hold only for the replies that can be pending
       (codes 14, 1 and 2), which equivalence against this RTL cannot see.
     - low
     - The RTL says so; the locked cause tests cover each cause alone and
       every pair that can occur.
     - the cause tests on the RTL and the final netlist
     - passed (runs 54, 55); listed as a weakness

Ninth round: power recovery of the 5:1 block
--------------------------------------------

Rows 82 to 86 are the plan review's rows 26 to 30 for release 1.5, and rows
87 to 89 came up in its runs (runs/README.rst, runs 56 to 60).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 82
     - The partition and top targets did not add up: 4 x 35.6 + 7.33 mW is
       149.7 mW, over the top's 149.4 mW, and the top's own cells cannot be
       sized down at +0.102 ns of setup.
     - serious
     - The targets are derived together: the partition at most 35.5 mW with
       the top's own cells unchanged.
     - both power_mw goals in make signoff POWER=low
     - open: 37.08 mW and 155.63 mW (run 60), in signoff/pending
   * - 83
     - A change to the partition's tree moves the top's, which is balanced
       to the partition's insertion with 2 ps of setup and 6 ps of flat hold
       above the floors.
     - serious
     - The release is a functional ECO on release 1.0's routed partition,
       whose tree and clock arrivals stay as they were; the build holds the
       mean arrival at the port registers within 0.05 ns of release 1.0's.
     - so-lp-insertion; the top's sign-off and flat timing
     - passed: 0.9885 and 0.4108 ns against 0.9886 and 0.4108 ns (run 60)
   * - 84
     - The top's idle and mbist figures would leave the partitions out.
     - serious
     - Idle and mbist at the top are the top's own cells plus four copies of
       the partition's run over the same mode and window. For idle, the top's
       configuration also sets power.macro_mw to the partition's idle figure,
       since its band_signoff alone gave the partitions their Liberty power.
     - make power-idle and make power-breakdown
     - closed (run 56)
   * - 85
     - A saving per fix is smaller than a rebuild's scatter.
     - serious
     - Each fix carries the breakdown's estimate. New layouts of the patched
       partition drew 37.18 to 37.82 mW (run 58), so the release changes
       release 1.0's layout by a functional ECO, and its measured saving is
       the fix's alone.
     - the before-and-after table in the release record
     - closed (runs 58, 60)
   * - 86
     - Glitches, clock-pin and per-port power, hold cells, shift and mbist
       against the new peak, CI time.
     - low
     - Savings are stated on the glitch-free figure; clock-pin and per-port
       figures are Liberty estimates so marked; the release recovers no
       slack, so no hold cell moves (shift hold is sign-off's); shift and
       mbist are compared with the new peak; the plan says which low-power
       steps run in CI.
     - run 56's record; sign-off's hold in shift; the IR and EM record;
       CI's time
     - closed (runs 56, 60; CI 17.6 minutes)
   * - 87
     - A new layout of the patched partition moves its pins, since the pin
       placement follows the netlist, so release 1.2's top no longer lands
       on them.
     - serious
     - The release keeps release 1.0's layout; the build compares the new
       abstract with release 1.0's, but for the pins' antenna figures,
       before it merges the top's GDS.
     - the abstract check in the low-power build
     - closed: the abstracts are identical (run 60)
   * - 88
     - On new layouts the gated branches' insertion moved by up to 0.2 ns
       between the global routes and the extraction, which left +0.007 ns
       of setup and +0.044 ns of hold at one finish stage.
     - medium
     - No new layout in the release. Attempt 2's layouts took a repair on
       the extraction.
     - run 58
     - closed (run 58)
   * - 89
     - Sign-off's power check takes an SRAM's MEN, WEN and REN as
       independent. That is exact for the partition's two-port SRAMs, whose
       WEN and REN are tied, but it counts each of the top's delay lines at
       0.012 mW where their access rates and the kit's energies give about
       0.22 mW.
     - low
     - None: the top's figure is sign-off's, and about 0.85 mW of fixed
       delay-line traffic is missing from it (estimate).
     - run 56
     - listed as a weakness


Tenth round: the single-port memory derivative
----------------------------------------------

Rows 90 to 94 are the plan review's rows 31 to 35 for release 1.6, and rows
95 to 100 came up in its runs (runs/README.rst, runs 62 to 67). The
derivative's tests are named in the covering column: sp_clear_phase,
sp_reset_frame, sp_bist_entry and sp_bist_words run inside the bench's
clear, reset_clk, bist and bist_fault runs (eco/sp/tb_tests.patch), and the
SRAM model checks the access rules at the macro pins in every run
(tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 90
     - A 64-word clear would move reset-to-ready, CLEAR and BIST timing at
       the ports (tready at edge 260, a CLEAR's first pair 3 cycles early).
     - serious
     - The clear engine keeps its 256-cycle count and writes the 64 words in
       its first 64 cycles.
     - the locked bench (READY_CYCLES, CLEAR_IDLE_CYCLES, the clear tests,
       RUN_MIN_CYCLES) and the clear bench on the RTL and on both final
       netlists (so-sp-clear-netlist); sp_reset_frame (a reset in each cycle
       of a frame, 262 cycles to ready after each); sp_clear_phase (a CLEAR
       in each cycle of a frame, 69 of them with a pair or quad staged); the
       model's clear rule
     - closed (run 67)
   * - 91
     - The saving left out the new macro's pin energy and the added
       registers.
     - serious
     - The saving was recomputed with every pin and register, the target is
       34.0 mW, and the staging registers load only on their bin's valid
       bit.
     - the derivative's breakdown beside releases 1.2 and 1.5; power_mw and
       the own count at both levels
     - open on the own count: 30.881 mW by sign-off, 35.251 mW counted (run
       67), in signoff/pending
   * - 92
     - The block target used sign-off's figure for the top's own cells.
     - serious
     - Both targets are set on the own count, which make signoff MEMORY=sp
       runs (so-power-count) and the README gives beside sign-off's.
     - so-power-count
     - open on the own count (run 67), in signoff/pending
   * - 93
     - The 256-address BIST sweep over a 64-word macro fails a good macro
       unless MEN and the compare are gated, and a 32-bit compare cannot see
       a whole word.
     - low
     - MEN and the compare act only for bist_addr[7:6] = 0, and the compare
       covers all 64 bits.
     - sp_bist_entry (BIST started 12 ways around the last frame, all pass
       bits high); sp_bist_words (a stuck bit in each half and quarter and a
       bit no write reaches, each clearing only its own pass bit); the same
       seven faults and a clean run on the final netlists
       (check-bist-netlist-sp)
     - closed (run 67)
   * - 94
     - The shared configurations include the base's locked goals, which the
       derivative cannot meet.
     - low
     - The checks moved to ec_band.checks.toml and lucerne_ec.checks.toml;
       the common files add the base limits and two-port SRAMs, and the
       derivative's configurations the _sp limits alone.
     - signoff lock; every released sign-off unchanged; the derivative's
       sign-off
     - closed (runs 67, 68)
   * - 95
     - Sign-off weighs each SRAM enable alone, which reads an alternating
       single-port macro low (24% on the state macro) and the top's delay
       lines at a twentieth.
     - serious
     - The project's own count charges each clock edge the energy of the
       state its enables hold in the workload run and keeps every other
       figure of sign-off's; it runs on releases 1.2 and 1.5 too.
     - make power-count; 14 cases on bad input (make check-cases)
     - closed: 1.2 and 1.5 partitions as sign-off gives them, tops 0.839 mW
       above (run 66)
   * - 96
     - X' written straight into two parity registers missed setup by
       0.32 ns: the rotation's path ended at 64 registers along the state
       macro's data pins on a gated clock 0.2 ns early.
     - serious
     - X' stays in state_new as released, and the even bin's copy moves to
       state_held in P1.
     - the partition's sign-off slack
     - closed (runs 63, 64)
   * - 97
     - The derivative's partition read 0.26 to 0.38 ns worse once extracted
       than on its global routes.
     - medium
     - The partition's route stage repairs on its own extraction to 0.10 ns
       (ROUTED_REPAIR).
     - the partition's sign-off slack
     - closed (runs 65, 67)
   * - 98
     - On the smaller outline the north strip's rows kept 150 um from each
       tap were 20% shorter than on the 5:1 outline, and a trial top started
       detailed routing with 10,700 violations.
     - medium
     - Rows come within 120 um of a tap, from the bus current at the taps'
       new spacing and the block's lower draw (doc/plan.rst).
     - the top's routing and its current density at sign-off
     - closed (runs 62, 67)
   * - 99
     - The locked clear bench holds 64-bin constants (CLEAR_AFTER_STALL =
       350), so its clear run fails at BINS 48, 50 and 96, and sign-off runs
       64 bins alone.
     - low
     - None in the bench, which stays as locked. Every other run passes at
       48, 50 and 96 in the simulator, and sp_clear_phase alone passes at 96.
     - the simulator runs at other BINS (runs/README.rst, run 63)
     - listed as a miss
   * - 100
     - At an odd BINS the state's unused half of the last word holds the
       previous word's even bin, not the same slot, since the held copy is
       the even bin's.
     - low
     - The specification says so, and the SRAM model's rule follows it.
     - the model's unused-slot rule on the workload run at BINS 63 in the
       simulator
     - closed (run 67)

Eleventh round: power closure of the single-port derivative
-----------------------------------------------------------

Rows 101 to 105 are the plan review's rows 36 to 40 for release 1.7. The
strip tests named in the covering column (strip_config, strip_clear,
strip_bist and strip_reset_bist, eco/sp_strips/tb_tests.patch) watch the
partitions' pins, so sign-off's bench leaves them out; they run on the
patched RTL (check-strips-rtl) and on both final netlists
(so-sp-clear-netlist) in ``make signoff MEMORY=sp POWER=low``, and on the
RTL in CI.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 22 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - 101
     - A successful recovery takes the fixed outline under the utilization
       window: a partition back at release 1.5's 230,376 um2 gives 49.3%.
     - serious
     - The outline governs; a utilization under 50% stands in
       signoff/pending with its figure and reason.
     - the block figures at the release (so-block-figures)
     - closed: the partition keeps 254,590 um2 of cells and the block stays
       inside the window (runs 73, 74)
   * - 102
     - The hand-off model is optimistic for hold: the model writer's late
       clock-to-output table read alone gives 2.416 ns where the early flat
       arrival is 2.173 ns; the port check timed max paths only.
     - serious
     - Max and min views a corner, the min view's clock to output from the
       early arrival, guard bands of each corner's own largest excess with
       the sign of their use, and a port check of every arc, min and max,
       pin by pin at every corner.
     - the port check on every top's banded views (make port-timing, in
       so-handoff); case-port-timing-unbanded and case-port-timing-pin
     - closed (runs 72, 74)
   * - 103
     - The top's budget counted a saving that release 1.6 already has (the
       delay lines' BIST write enables).
     - low
     - The top's row is 6.7 mW; release 1.6's top is taken apart first and
       the clear sequencers are the next candidate.
     - the breakdown of release 1.6's top (run 69) and the before-and-after
       table (run 74)
     - closed (runs 69, 71)
   * - 104
     - Two clock candidates are already in release 1.6, and a 0.5 mW margin
       does not cover a new layout's scatter of up to 0.7 mW.
     - low
     - The clock row is ranked from run 68's rows by level and gate, and the
       partition is budgeted at 33.3 mW.
     - the release's before-and-after table by row
     - the partition misses 34.0 mW on the own count (run 70), listed in
       signoff/pending
   * - 105
     - A gated strip stage can settle too late after a reset: a stage_en that
       loads only on a release pulse reaches band 3 near edge 4, so after a
       reset in mid-BIST band 3's first clear writes meet BIST_EN high.
     - low
     - A stage without its own reset loads on every cycle while the
       synchronized reset is low, and stage_en stays one cycle behind
       stage_men.
     - strip_reset_bist on the RTL and on both final netlists, with each
       band's first clear writes at its SRAM pins; the strips' side-by-side
       run against release 1.6 and the k-induction proof (run 71)
     - closed (runs 71, 74)
