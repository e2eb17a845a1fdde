Runs
====

Each row is one run of the layout flow or of sign-off that decided
something. Slack is at the slow corner (setup) and the fast corner (hold),
in ns. Overflow is global-route overflow. Area is standard-cell area without
fill, in um2. A record of each run follows the table, and
runs/reports/ keeps short excerpts of the sign-off reports.

.. list-table::
   :header-rows: 1

   * - #
     - level
     - stage reached
     - outline (um)
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - result
   * - 1
     - ec_band
     - placement
     - 1,305 x 937
     - +0.269
     - 0
     - n/a
     - 13 edges
     - n/a
     - 219,575
     - met the -0.36 ns goal; partition only 39% full
   * - 2
     - lucerne_ec
     - placement
     - 5,700 x 1,140
     - +0.743
     - 0
     - n/a
     - n/a
     - n/a
     - 152,500
     - top-only timing; block 36% full
   * - 3
     - ec_band
     - route, GDS
     - 1,305 x 620
     - +0.372
     - 0
     - +0.091
     - 0
     - 0
     - 230,108
     - outline from measured area at 52%
   * - 4
     - ec_band
     - sign-off 1
     - 1,305 x 620
     - +0.375
     - 0
     - +0.095
     - 0
     - 0
     - 230,815
     - FAIL: bench, design, gatesim, power (configuration); layout, decks and timing pass
   * - 5
     - lucerne_ec
     - sign-off, timing and layout
     - 5,381 x 801
     - -9.39
     - n/a
     - +0.103
     - 0
     - n/a
     - 189,853
     - FAIL: rst_n bound started at the tree's insertion delay; scan_en into the TAP's gate in shift
   * - 6
     - ec_band
     - sign-off 2
     - 1,305 x 620
     - +0.375
     - 0
     - +0.095
     - 0
     - 0
     - 230,815
     - 28 checks pass; two stale pending rows fail
   * - 7
     - ec_band
     - sign-off 3
     - 1,305 x 620
     - +0.375
     - 0
     - +0.095
     - 0
     - 0
     - 230,815
     - SIGNOFF PASS
   * - 8
     - lucerne_ec
     - sign-off 2
     - 5,381 x 801
     - +0.328
     - 0
     - +0.080
     - 0
     - 0
     - 186,460
     - 29 pass; one slew miss at a delay-line SRAM pin (A_REN, 0.630 ns)
   * - 9
     - lucerne_ec
     - sign-off 3
     - 5,381 x 801
     - +0.100
     - 0
     - +0.053
     - 0
     - 0
     - 182,460
     - 29 pass; slew 0.665 ns at A_WEN, load 65.3 fF at A_DOUT
   * - 10
     - lucerne_ec
     - sign-off 4
     - 5,381 x 801
     - +0.469
     - 0
     - +0.077
     - 0
     - 0
     - 181,520
     - SIGNOFF PASS
   * - 12
     - ec_band
     - route
     - 1,119 x 748
     - +0.347
     - 0
     - +0.103
     - 0
     - 0
     - n/a
     - 5:1 outline, first SRAM arrangement; north window 400 um
   * - 13
     - lucerne_ec
     - detailed route, stopped
     - 4,638 x 930
     - n/a
     - n/a
     - n/a
     - 3.8% of die
     - 87 to 102
     - n/a
     - north strip 151.2 um: logic row overflowed under the feeders' buses
   * - 14
     - ec_band
     - route
     - 1,119 x 733
     - +0.453
     - 0
     - +0.091
     - 0
     - 0
     - n/a
     - north window 180 um
   * - 15
     - lucerne_ec
     - route
     - 4,638 x 930
     - +0.337
     - 0
     - +0.094
     - 1.5% of die
     - 0
     - n/a
     - north strip 166.32 um, tap columns
   * - 16
     - both
     - sign-off
     - 4,638 x 930
     - +0.330
     - 0
     - +0.098
     - 0
     - 0
     - n/a
     - FAIL: partition ir (supply points of the old straps); top levels, record
   * - 17
     - lucerne_ec
     - IR and EM check
     - 4,638 x 930
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Metal1 91.3%, Metal4 46.6%, Metal5 47.5%
   * - 18
     - lucerne_ec
     - detailed route, stopped
     - 4,638 x 930
     - n/a
     - n/a
     - n/a
     - 2.5% and 3.4% of die
     - 170 and 1,350
     - n/a
     - more Metal5 in the lower half of the bus over the whole block
   * - 19
     - lucerne_ec
     - route, IR and EM
     - 4,638 x 930
     - n/a
     - n/a
     - n/a
     - 1.6% of die
     - 0
     - n/a
     - rails cut into single-feed pieces: Metal1 89.5%
   * - 20
     - lucerne_ec
     - route, IR and EM
     - 4,638 x 930
     - +0.265
     - 0
     - +0.080
     - 2.0% of die
     - 0
     - n/a
     - no rows within 150 um of a tap: Metal1 15.7%, Metal5 39.8%, PASS
   * - 21
     - both
     - sign-off, recorded
     - 4,638 x 930
     - +0.439
     - 0
     - +0.069
     - 2.0% of die
     - 0
     - 182,380 top, 230,380 partition
     - SIGNOFF PASS at both levels; every project check passes
   * - 22
     - both
     - make signoff, clean checkout
     - 4,638 x 930
     - +0.439
     - 0
     - +0.069
     - 2.0% of die
     - 0
     - 182,380 top, 230,380 partition
     - SIGNOFF PASS at both levels, 10 of 10 steps; figures equal to run 21
   * - 23
     - both
     - sign-off --release
     - 4,638 x 930
     - +0.439
     - 0
     - +0.069
     - n/a
     - 0
     - n/a
     - SIGNOFF PASS at both levels under the release bars
   * - 24
     - both
     - make signoff, clean checkout
     - 4,638 x 930
     - +0.439
     - 0
     - +0.069
     - 2.0% of die
     - 0
     - 182,380 top, 230,380 partition
     - SIGNOFF PASS at both levels, 10 of 10 steps; top timing views at their corner's parasitics
   * - 25
     - both
     - sign-off --release
     - 4,638 x 930
     - +0.439
     - 0
     - +0.069
     - n/a
     - 0
     - n/a
     - SIGNOFF PASS at both levels under the release bars

Hold in runs 1 and 2 is before the clock tree, with ideal clocks, and is
repaired in the tree stage. Runs 3 to 6 and 12 to 20 are the flow's or
sign-off's own figures as named in the records. Runs 12 to 20 were made with
8 threads in a scratch build folder, so their figures are not repeated
exactly by a later build.

1. Partition placement on the plan's outline
--------------------------------------------

The first placement of ec_band, on an outline of 1,305 x 937 um (the width
set by the two north SRAMs and the pin window, the height by the plan's
940 um), met timing with +0.269 ns. The SRAM read stage had 0.56 ns of
slack on the state SRAM, 0.67 ns on the weights and 0.82 ns on the powers.
The partition held 219,575 um2 of cells, against the plan's estimate of
about 475,000 um2, so it was 39% full, and the whole block would have been
about 36% full against its 52% target.

Cause and fix: the cell estimate in the plan was 2.2 times too high. The
outline was recomputed from measured area (run 3).

2. Top placement on the plan's outline
--------------------------------------

The top placed with +0.743 ns of setup slack, top-only. Timing with the
partitions' views from a scratch placement showed four unconstrained
endpoints (u_band0..3/rst_n), because the raw reset had no input delay, and
a reset tree from one synchronizer at the west end to about 1,800 flops over
5.4 mm that swung from -0.3 to -5 ns between runs before repair was added
to the stage. A trial global route put 3.4% of the die over capacity at the
delay-line SRAMs' lower corners.

3. Partition to GDS on the frozen outline
-----------------------------------------

flow/common/outline.tcl fixes the block at 5,381.28 x 801.36 um and the
partition at 1,305.12 x 619.92 um, from the routed partition's 230,108 um2
and the top's synthesized area (doc/plan.rst, "Main sizes and margins").
From the partition's STATUS file:

::

    stage         slow WNS  slow TNS  fast hold  GR overflow  DRC  cells um2
    place         +0.491    0.000     -0.175*    -            -    225341
    cts           +0.441    0.000     +0.092     -            -    228997
    route         +0.372    0.000     +0.091     0            0    230108

4. Partition sign-off, first run
--------------------------------

Every layout, deck and timing check passed (runs/reports/ec_band_signoff_1.txt):
setup +0.375 ns, hold +0.095 ns, DRC 0 markers, LVS clean. The function checks
failed on configuration: the top passed BINS to each partition as a parameter
override, which a hardened block may not take, and the partition's
configuration had no model entry for the top's delay-line SRAM that its
bench needs. Power did not run, so IR had no figure.

Fix: BINS comes from a generated package shared by both levels
(rtl/ec_config_pkg.sv), and the configuration names the SRAM model.

5. Top timing at sign-off, first look
-------------------------------------

``signoff run --only timing,layout`` on the first routed top failed slack on
two causes:

::

    fail setup/func/slow_1p08V_125C: -1.0508 ns, rst_n to u_band3
    fail setup/shift/slow_1p08V_125C: -7.7881 ns, scan_en to u_tap.u_dr_gate.u_cell/SCE

The rst_n input delay was taken from the mean register arrival, so the
7.0 ns bound started 5.4 ns into the period (3.6 ns of clock insertion plus
1.8 ns of budget). The reset now has a zero input delay on clk, which only
makes the partitions' reset pins count as constrained. A rerun of
``--only sdc,constrained,exceptions,slack`` on the same layout passed sdc,
constrained and exceptions and cleared every rst_n path. The TAP's clock gate
took scan_en as its test enable, which brought a 10 ns shift-mode input into
the tck domain. The TAP's registers are not on the chains, so the gate's test
enable is now tied low. One stream input (tx2_tvalid, -0.22 ns) was left for
the next layout, which repairs against the new constraints.

6. Partition sign-off, second run
---------------------------------

With the bench and configuration fixed, 28 checks passed and the run wrote
runs/signoff.csv (runs/reports/ec_band_signoff_2.txt). The only failures were
the two pending rows that the run had cleared (gatesim and record), which
were then removed. Power on the workload was 36.95 mW and the static drop
0.086% (1.03 mV) from the north ends of the TopMetal1 straps, against the
partition's 0.4% share.

7. Partition sign-off, third run
--------------------------------

With the stale rows removed, the partition gave SIGNOFF PASS with 30 checks
(runs/reports/ec_band_signoff_3.txt).

8 to 10. Top sign-off
---------------------

The top was rebuilt from synthesis with the TAP gate and the rst_n constraint
fixed. Run 8 passed 29 checks, slack among them, and failed electrical on
one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_feeder0.u_delay_line.u_macro/A_REN 0.6296 ns (at most 0.5952)

Hold repair had sized a delay cell to drive the SRAM's A_REN. A second slew
repair after hold repair moved the miss to another pin of the same kind in
run 9 (A_WEN at 0.665 ns, and 65.3 fF on an A_DOUT bit against 64 fF). The
delay-line SRAMs' pins sit at the bottom of the north strip with their
drivers in the logic row, and sign-off's extraction read up to 24% more slew
there than the flow's estimate on global routes. With slew and load repaired
at a 30% margin, ``--only electrical,slack`` passed, and run 10 gave SIGNOFF
PASS with 30 checks (runs/reports/lucerne_ec_signoff_4.txt):

=============== ========= ========= =========
figure          run 8     run 9     run 10
=============== ========= ========= =========
setup slack, ns +0.328    +0.100    +0.469
hold slack, ns  +0.080    +0.053    +0.077
slew misses     1         1         0
load misses     0         1         0
=============== ========= ========= =========

On the same layout the project's flat timing passed in every mode and corner
(setup +0.379 ns, hold +0.077 ns, runs/reports/flat_timing.txt), as did the
scan shift through all eight chains, the four-state run after reset and
memory BIST on the final netlists (runs/reports/netlist_checks.txt). The
composed IR and current-density script could not read the top's supply vias
(29,296 solver segments matched no via), so it has not produced a figure.

11. IR drop and current density at 1.25 times peak load
-------------------------------------------------------

scripts/ir_em.py first could not read the top's supply vias: it took a
via's layer order from the DEF's rectangles, which list the cut last, so no
Metal5-TopMetal1 segment of the solver matched a via. With the layers
ordered by the technology stack every segment matched, and the check gave
(runs/reports/ir_em.txt)::

    VDD        7.26mV      6.17mV     1.10mV    7.27mV  24.0mV
    VSS        8.02mV      6.94mV     1.29mV    8.23mV  24.0mV
    top        Metal1        106.0%      70%  wire (3768.19, 767.34) to (3768.29, 767.34)
    top        Metal4         84.6%      70%  wire (4828.35, 762.522) to (4828.35, 765.45)
    top        Metal5         71.7%      70%  wire (4828.35, 765.45) to (4832.95, 765.03)

The drop passes with a wide margin. Current density misses at the top,
beside the taps. Run 8's routing fix thinned the Metal5 bus over the
delay-line SRAMs from 16 to 9 straps a net, and the taps now feed their
current partly through the Metal1 rails and an SRAM's own Metal4 pin. The
next layout should widen the bus straps under and beside each tap, keeping
the lower half thin for routing, and check the SRAM pin's share. This stays
open in signoff/pending.

12 to 15. The 5:1 outline
-------------------------

The chip floorplan asks for about 5:1 at the area frozen at RTL freeze, so
flow/common/outline.tcl now derives the block's height from the area and
the aspect and gives the partitions what is left of the width: 4,638.24 x
929.88 um (4.99:1, 4.313 mm2) with partitions of 1,119.36 um. Their core of
1,117 um no longer holds the state and power SRAMs side by side, so the
SRAMs were arranged by what their read data feeds (doc/plan.rst, "Main sizes
and margins"). The partition routed at once (run 12, +0.347 ns).

The first top on this outline (run 13) kept the 151.2 um north strip. Its
global route left 3.8% of the die over capacity, up to 245% in the logic
row under band 0's delay-line SRAM, where the feeder's frame buses run east
to the partition's 400 um north window::

    [INFO GRT-9011] Tightest area (864.0, 892.8) (892.8, 921.6) um: 245% of
    what detailed routing can fill; 3.8% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 87.
    [INFO DRT-0199]   Number of violations = 102.

The detailed route did not converge and was stopped. The north strip was
raised to 166.32 um (a 45 um logic row) and the partition's north window
narrowed to 180 um, so the buses drop into it. The partition closed at
+0.453 ns (run 14) and the top's global route stayed at 1.5% of the die
(run 15). One TopMetal1 min-width marker was left where a tap column's foot
onto a partition pin was only 1.27 um wide; feet narrower than 4 um are no
longer drawn, and the route closed with no marker.

16 and 17. Sign-off and current density on the new layout
---------------------------------------------------------

The partition's sign-off failed only ir, because its supply points were
still those of the old straps::

    error drop/VDD: power.sources: ['TopMetal1', 1128.56, 615.92] lies on no wire of VDD

With the points moved to the new straps' north ends, ``--only ir`` passed.
The top passed 29 checks, with setup +0.330 ns, hold +0.098 ns and
156.88 mW, and failed levels (the partition's failed report) and record.

The tap columns took the tap current off the delay-line SRAMs' pins: the
composed check gave Metal4 46.6% (84.6% before) and Metal5 47.5% (71.7%).
The Metal1 rails next to the taps stayed over, at 91.3% (106.0%). A rail
that joins the grid at two places beside the bus carries the bus's gradient,
and since Metal1 has 0.76 times Metal5's conductance per um and half its
limit, it runs at about 1.5 times the bus's share of its limit.

18 to 20. The tap region
------------------------

Three changes were tried against the rails, each through the route and the
composed check:

================================================ ============ ============ ===============
change                                           Metal1       Metal5       route
================================================ ============ ============ ===============
none (run 17)                                    91.3%        47.5%        0 markers
lower half of the bus at 4 or 2 rows, whole      n/a          n/a          190% and 378%
block (run 18)                                                             over SRAM 0,
                                                                           stopped
rails cut into pieces with one feed of each      89.5%        69.2%        0 markers
net, 3,166 cuts (run 19)
no rows within 150 um of a tap, Metal5 in every  15.7%        39.8%        0 markers
row there (run 20)
================================================ ============ ============ ===============

More Metal5 over the whole bus takes the tracks that routes over the
delay-line SRAMs need. The cut rails rejoined, because rows that lie one
above the other share their rails, and a row cut by an SRAM's halo has
other cuts than the row below it. Removing the rows next to the taps leaves
no rail to share the bus's current, and the Metal5 added in their place
lowers the bus's own density. The composed drop of run 20 is 6.39 mV (VDD)
and 6.10 mV (VSS).

Top clock tree
--------------

The top's tree reaches 4.6 mm of block from the west clk pin. The partitions'
clk pins must lead the top's registers by the partitions' own insertion
(0.92 ns at slow), so the registers can be no earlier than that plus the
time to the farthest partition pin. The tree builder's own tree has 17 to 19
levels. Its path to the east end showed buf_1 and buf_2 driving 300 um
stretches and four levels of small buffers that only pad the arrival.
Trees were built at the tree stage on the placements of runs 15 and 20,
late arrival at slow in ns:

======================================================= ============== ============== ========
tree                                                    partition pins registers      levels
======================================================= ============== ============== ========
builder's own, run 15 placement                         1.90 to 1.95   2.92 to 3.07   17
buffers of drive 4 to 16, root buf_16, run 15           1.54 to 1.61   2.48 to 2.67   13
same, run 20 placement                                  2.59 to 2.64   3.52 to 3.69   21
builder's own, run 20 placement                         1.87 to 1.91   2.82 to 2.98   19
H-trunk of buf_16 every 300 um to band taps, local      2.36 to 2.46   3.22 to 4.18   9 + 16
trees on the taps and the 51 gated nets
same, buf_16 every 1,200 um                             1.75 to 1.85   2.61 to 3.57   9 + 9
buf_16 trunk to the middle, builder's tree from there   2.08 to 2.15   3.02 to 3.18   20
======================================================= ============== ============== ========

The H-trunk reached every band tap through the same nine buffers in about
1 ns, but the builder grows a tree behind a clock gate only on a net that is
listed, and does not balance such trees against the rest, so registers behind
the top's 51 gates came up to 1 ns later than the others. Larger buffers
helped on one placement and cost 0.7 ns on the next. None of the planned
trees beat the builder's own across placements, so the top keeps it.

On the final layout (run 21) the tree and the paths across the partition
pins compare with those of the earlier outline (run 10) as follows, from
scripts/block_figures.py and from scripts/flat_timing.tcl, which now also
reports the worst functional path through the partition pins (clock, reset,
test and scan pins left out):

================================================ =============== ===============
figure                                           run 10          run 21
================================================ =============== ===============
outline                                          5,381 x 801 um  4,638 x 930 um
top insertion delay at slow, ns                  2.99            2.94
top skew at slow, ns                             0.364           0.272
port skew at slow, ns                            0.191           0.136
into the partitions, setup at slow, ns           +2.159          +1.630
into the partitions, hold at fast, ns            +0.342          +0.319
out of the partitions, setup at slow, ns         +2.659          +1.841
out of the partitions, hold at fast, ns          +0.220          +0.167
================================================ =============== ===============

The worst path into the partitions is the BIST data broadcast from the
strip's stage register to a partition's pin register, and the worst path
out of them the result handshake into an output stage's clock gate. Both
keep more than 1.6 ns of setup slack at 7.142 ns.

21. Sign-off of the final layout, recorded
------------------------------------------

The whole flow was rebuilt into an empty build folder with 8 threads, from
synthesis to GDS at both levels, and each level's sign-off run with
``--record`` (runs/reports/ec_band_signoff_4.txt,
runs/reports/lucerne_ec_signoff_5.txt)::

    SIGNOFF PASS ec_band: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ============ ============
figure                          ec_band      lucerne_ec
=============================== ============ ============
setup slack at slow, ns         +0.439       +0.439
hold slack at fast, ns          +0.092       +0.069
power on the workload, mW       37.49        156.85
cell area, um2                  230,380      182,380
synthesized cells               16,641       4,359
=============================== ============ ============

The project's checks on the same layout all passed: flat timing in every mode
and corner (setup +0.437 ns, hold +0.069 ns, runs/reports/flat_timing.txt),
the composed IR drop and current density (6.33 mV VDD and 6.05 mV VSS at 1.25
times the peak load, the worst supply segment at 46.4% of its DC limit in a
delay-line SRAM's Metal4 pin, runs/reports/ir_em.txt), the block figures
(4.99:1, 4.313 mm2, 53.4% flat, runs/reports/block_figures.txt), the scan
shift through all eight chains of 679 to 680 flops, the four-state run after
reset on the RTL and the final netlists, and memory BIST on the final
netlists with a clean run (ffff), a stuck bit (fbff) and a port B write fault
(feff) (runs/reports/netlist_checks.txt). The hand-off collection found all
13 views of the partition and 22 of the top.

22. make signoff from a clean checkout
--------------------------------------

Commit 61b5460 was cloned into a new folder with an empty build folder, and
``make signoff`` rebuilt both levels from synthesis to GDS with 8 threads,
ran sign-off on each level and then the project's checks. It took
17 minutes (04:25 to 04:42 UTC on 2026-12-23), and every step passed
(runs/reports/make_signoff_22.txt)::

    SIGNOFF PASS ec_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
    10 passed, 0 failed

Both sign-offs compared their figures with those that run 21 recorded, and
every one matched (record, 17 and 18 items), so the build repeats exactly at
8 threads. lock is not applicable there, because a clean checkout has no copy
of the specification's locked limits beside it. ``make views`` then
collected the hand-off views of both levels (13 of the partition, 22 of the
top) and passed its checks.

23. Sign-off under the release bars
-----------------------------------

On run 22's build, ``signoff run --release`` of each level, each into its own
folder, passed, with the same verdicts as run 25, whose excerpts
runs/reports/ holds::

    SIGNOFF PASS ec_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults

Under these bars the partition's own bench does not count, and the
partition's mutants left two survivors of the control draw (the second
synchronizer stage never reset, the e8 clear), both equivalent at the ports
and both within the bars. The top's survivors are the three that README.rst
lists.

24. Release run: timing views at their corners
----------------------------------------------

The hand-off's comparison of the top's timing model with flat timing on run
21's layout showed the slow view 0.32 ns optimistic on tready's clock to
output and 0.31 ns on the out data. The views read the flow's nominal
extraction at every corner, while sign-off scales the capacitance by 1.12 at
slow and 0.88 at fast. The top's views now read a copy of the extraction with
the capacitance unit scaled the same way (flow/lucerne_ec/model.tcl). The
layout does not change, because nothing in the flow reads the top's own
views:

============== ======== ======================= =======================
port group     corner   flat - model, run 21    flat - model, run 24
============== ======== ======================= =======================
out outputs    slow     +0.308 ns               +0.106 ns
rx/tx tready   slow     +0.317 ns               +0.071 ns
out outputs    fast     -0.057 ns               +0.039 ns
rx/tx tready   fast     -0.083 ns               +0.031 ns
rx inputs      slow     -0.094 ns (setup)       -0.103 ns (setup)
============== ======== ======================= =======================

A positive difference is the model's optimism. The partition's views still
read the nominal extraction, which the README lists.

``make signoff`` from a clean checkout of commit 27f0e39, with an empty build
folder, then passed all ten steps in 16 minutes and gave the same sign-off
figures as runs 21 and 22, and ``make views`` collected both levels' views
(runs/reports/make_signoff_24.txt)::

    SIGNOFF PASS ec_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
    10 passed, 0 failed

25. Release bars on the release run
-----------------------------------

On run 24's build, ``signoff run --release`` passed at both levels again,
each into its own folder (runs/reports/ec_band_release.txt,
runs/reports/lucerne_ec_release.txt)::

    SIGNOFF PASS ec_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults

CI then passed from a clean clone with an empty HOME: 8 of 8 steps in 5.9
minutes, with the release sign-off running beside it.
