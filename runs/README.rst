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
   * - 26
     - both
     - 1.0 layout timed at 6.25 ns
     - 4,638 x 930
     - -0.453
     - -44.22
     - +0.069
     - n/a
     - 0
     - n/a
     - SRAM reads fail at both levels; the grade's starting point
   * - 27
     - ec_band
     - route, 6.25 ns
     - 1,119 x 733
     - -0.122
     - -1.36
     - +0.075
     - 0
     - 0
     - n/a
     - period alone: only SRAM reads miss
   * - 28
     - both
     - route, 6.25 ns
     - 4,638 x 930
     - -0.416
     - n/a
     - +0.066
     - 0
     - 0
     - n/a
     - SRAMs ahead: partition +0.180; top fails on its view and stream inputs
   * - 29
     - both
     - route, 6.25 ns
     - 4,638 x 930
     - -0.025
     - -0.025
     - +0.035
     - 0
     - 0
     - 240,769 partition
     - views as sign-off; SRAMs moved after the tree; 1 endpoint left
   * - 30
     - lucerne_ec
     - ECO, 6.25 ns
     - 4,638 x 930
     - +0.089
     - 0
     - +0.035
     - n/a
     - 0
     - n/a
     - one cell resized; frozen passes
   * - 31
     - both
     - make signoff, 1.0
     - 4,638 x 930
     - +0.401
     - 0
     - +0.072
     - 2.0% of die
     - 0
     - 184,993 top, 230,376 partition
     - 10 of 10 steps; within run 24's record
   * - 32
     - ec_band
     - route, 6.25 ns
     - 1,119 x 733
     - +0.242
     - 0
     - +0.060
     - 0
     - 0
     - 236,796
     - area: 54.30% flat became 53.92%
   * - 33
     - lucerne_ec
     - ECO, two passes
     - 4,638 x 930
     - +0.037
     - 0
     - +0.056
     - n/a
     - 0
     - 180,085
     - top SRAM lead 0.65 ns; no start cell moved
   * - 34
     - both
     - sign-off 6.25 ns, recorded
     - 4,638 x 930
     - +0.037
     - 0
     - +0.056
     - n/a
     - 0
     - 180,085 top, 236,796 partition
     - SIGNOFF PASS at both grade levels; every project check passes
   * - 35
     - both grades
     - make signoff, clean checkout
     - 4,638 x 930
     - +0.401 / +0.037
     - 0
     - +0.072 / +0.056
     - 2.0% of die
     - 0
     - as runs 31 and 34
     - release 1.1: 12 of 12 steps for each grade; figures equal to runs 31 and 34

Hold in runs 1 and 2 is before the clock tree, with ideal clocks, and is
repaired in the tree stage. Runs 3 to 6 and 12 to 20 are the flow's or
sign-off's own figures as named in the records. Runs 12 to 20 were made with
8 threads in a scratch build folder, so their figures are not repeated
exactly by a later build. Runs 26 to 30, 32 and 33 were made while the
grade's flow changed, and only runs 34 and later repeat from committed
files. From run 26 on, partition figures are sign-off's where a run reached
it and the flow's otherwise.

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

26. Release 1.0 timed at 6.25 ns
--------------------------------

Before any change for the 160 MHz grade, release 1.0's layout was timed by
sign-off with the grade's configurations at 6.25 ns (``--only
sdc,slack,clocks``, with the build folder of 1.0)::

    fail setup/func/slow_1p08V_125C: -0.45268 ns (at least 0), u_power_sram.u_macro/A_DOUT[8] to power_read[8]$_SDFF_PP0_/D; 167 of 2214 endpoints miss, by 25.87 ns in all
    fail setup/func/slow_1p08V_125C: -0.45327 ns (at least 0), u_feeder1.u_delay_line.u_macro/A_DOUT[25] to u_feeder1.frame_ref_new[25]$_SDFF_PP0_/D; 188 of 4465 endpoints miss, by 44.22 ns in all
    fail min_period/func/slow_1p08V_125C: -0.43936 ns (at least 0), u_band0/clk; 4 of 4 endpoints miss, by 1.757 ns in all

The worst classes, by slack at slow:

========== ======================================================= =========
level      path class                                              slack, ns
========== ======================================================= =========
partition  power SRAM to power_read                                -0.453
partition  state SRAM to state_read                                -0.397
partition  weight update (gradient to weight_new)                  -0.259
partition  DFT sums to state_new                                   -0.203
partition  weight SRAM to weight_read                              -0.118
top        delay-line SRAMs to frame_ref_new and frame_ref_old     -0.453
top        tx0_tvalid to its skid clock gate                       -0.415
top        out tready to the output stages' clock gates            -0.251
========== ======================================================= =========

The SRAMs' access is 5.4 ns at slow, and on 1.0's layout each SRAM's clock
arrived with its read registers (final.sram_clock.rpt of run 31: the read
registers' mean arrival was 0.10 ns before to 0.07 ns after the SRAM's). The
datapath paths had been repaired at 7.142 ns only. The minimum period of the
partition's view (6.689 ns) is its worst internal path.

27. The grade with its period alone
-----------------------------------

The partition was built from synthesis at 6.25 ns with 1.0's flow. Repair
closed the datapath, and only SRAM reads were left::

    fail setup/func/slow_1p08V_125C: -0.12242 ns (at least 0), u_power_sram.u_macro/A_DOUT[8] to power_read[8]$_SDFF_PP0_/D; 26 of 2214 endpoints miss, by 1.355 ns in all

The SRAM clock pin arrived at 1.07 ns, the read register at 0.98 ns, and the
path was 5.40 ns of access, 0.39 ns of buffer and reset gate, and 0.32 ns of
setup.

28. SRAM clocks ahead of their read registers
---------------------------------------------

flow/common/sram_clock.tcl took each SRAM's clock pins off the clock net
before the tree, and hung them afterwards on a buffer of their own, driven
from the tree buffer that gave the read registers' mean arrival less
0.45 ns. The partition closed at once (setup +0.180 ns, hold +0.066 ns at
sign-off). Its tree, built without the SRAMs, was deeper, though (1.33 ns of
insertion against 1.11 ns), and its view's minimum period read 6.32 ns, so
the top failed min_period on every partition pin (-0.074 ns). The top rebuilt
on that view followed with a tree of 3.5 to 3.9 ns, and its stream inputs
missed by up to 0.416 ns::

    tx1_tdata[27] (in)  hold4544/X (sg13g2_dlygate4sd3_1) 0.6077  hold4545/X (sg13g2_dlygate4sd3_1) 0.6089  input206/X (sg13g2_buf_1) 0.8780
    -0.4160   slack (VIOLATED)

Two delay cells from the routing stage's hold repair stood on that input,
whose hold at fast then stood at +0.505 ns. At the tree stage its hold had
been +0.096 ns, just under the 0.1 ns margin.

29. Views timed as sign-off times them, SRAMs moved after the tree
------------------------------------------------------------------

Three causes were taken out in one run:

- The partition's view was 0.23 ns slower than the partition's own sign-off
  on the same path (state_read[5] to u_power.magnitude[5]: -0.057 ns in the
  view's session, +0.173 ns at sign-off). The router's extraction read 4.8%
  more capacitance (median over the nets) than sign-off's OpenROAD extraction
  from the same rules, and the kit's Liberty revision 0.1.4 about 3% more
  cell delay than the flow platform's 0.1.3, which sign-off reads. Both
  levels' views now read OpenROAD's extraction of the final DEF, scaled per
  corner (flow/common/extract_views.tcl, mk/parasitics.mk), and the
  platform's Liberty. The partition's minimum period went from 6.31 to
  6.08 ns, within 3 ps of 6.25 ns less its sign-off slack.
- The SRAMs stay on the clock net while the tree is built and move to their
  buffers afterwards, with tree buffers left without load removed. The
  partition's tree came out as without the SRAMs (1.11 ns).
- The top repairs hold to 0.05 ns past its limit (TOP_HOLD_MARGIN) instead
  of 0.1 ns.

=================================== =========== =========== ==========
figure                              run 28      run 29      unit
=================================== =========== =========== ==========
partition setup at sign-off         +0.180      +0.173      ns
partition hold at sign-off          +0.066      +0.079      ns
partition view minimum period       6.324       6.080       ns
top register arrival at slow        3.53-3.93   2.71-3.17   ns
top setup at sign-off               -0.416      -0.025      ns
top hold at sign-off                n/a         +0.035      ns
=================================== =========== =========== ==========

One endpoint of the top was left, the gating check of tx1's main clock gate
from tx1_tvalid, by 0.025 ns. Its input buffer was a dlygate4sd1_1 that hold
repair had put in the buffer's place, driving 188 fF.

30. ECO on the routed top
-------------------------

flow/lucerne_ec/eco.tcl ran on run 29's route.odb, with sign-off's
extraction and Liberty, one corner a session. The setup step found the one
endpoint under its 0.03 ns margin (-0.0268 ns there, -0.0246 ns at
sign-off), and sizing replaced the delay cell by sg13g2_buf_1 in place. The
hold step found no endpoint under the margin. From reports/eco_record.txt::

    setup endpoints under the ECO margin of 0.03 ns before: 1
      setup -0.0268 u_tx1.u_main_gate.u_cell/GATE
    hold endpoints under the ECO margin of 0.03 ns before: 0
    cells added: 0
    cells resized: 1 input219
    cells removed: 0
    start cells moved: 0
    nets rerouted: 2 tx1_tvalid net219

The top then met +0.089 ns of setup and +0.035 ns of hold at sign-off, and
sign-off's [frozen] check against the routed database passed (pins, pin
order, outline, placement: 4 of 4). The first version of the stage timed
both corners in one session, where the port budgets' reference arrival mixes
the corners. It saw the same endpoint at -0.124 ns and could not mend it
with all cells locked, so each corner now has its own session, and only
legalization runs with the start cells locked. Run 33 extends the stage.

31. Release 1.0 rebuilt on the grade's commits
----------------------------------------------

``make signoff`` of release 1.0 (GRADE=140) was run on the build folder after
the constraints took their period from constraints/clk_period.tcl and both
levels' views took sign-off's extraction and Liberty. All ten steps passed.
The partition repeated run 24 to the last digit (setup +0.43932 ns, hold
+0.091978 ns, 37.494 mW). The top was placed again on the new views and
moved within its record (2% of the period)::

    SIGNOFF PASS ec_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 31 passed; not applicable: frozen, rebuilt, faults

=============================== =========== ===========
figure                          run 24      run 31
=============================== =========== ===========
top setup at slow, ns           +0.439      +0.401
top hold at fast, ns            +0.069      +0.072
power, mW                       156.85      157.03
flat timing setup / hold, ns    +0.437 /    +0.392 /
                                +0.069      +0.072
composed drop VDD / VSS, mV     6.33 / 6.05 6.35 / 6.07
worst current density           46.4%       46.5%
=============================== =========== ===========

32. Area of the grade
---------------------

On run 30's layout the block figures failed (scripts/block_figures.py)::

    FAIL: utilization 54.30% is not within 2 points of 52%

The outline is 1.0's and stays, so the cells had to shrink. Each partition
held 240,769 um2 of cells against 230,380 um2 in 1.0: 6,960 um2 more of
logic from synthesis at 6.25 ns and 4,500 um2 more of repair inverters.
Three changes were judged on the partition at routing:

========================================================== ============ ===========
partition flow                                             cell area    route WNS
                                                           (um2)        (ns)
========================================================== ============ ===========
run 30                                                     240,769      +0.052
synthesis without the extra 5% derate                      239,426      +0.069
same, and repair margins 0 ns setup and 0.05 ns hold       239,307      +0.078
synthesis derate off, repair gives spare slack for area    236,796      +0.013
========================================================== ============ ===========

The synthesis estimate already missed 6.25 ns, so its extra derate only
bought area. Synthesis at 7.142 ns, with repair left to close 6.25 ns, gave
247,364 um2 and was dropped. the router's setting that gives setup slack beyond
the target back for area (tools/pnr_hooks.tcl, for the partitions only) took
the largest share. The grade's synthesis runs without the extra derate
(SYNTH_DERATE=0.0), and its partitions give spare slack back
(PNR_SPEND_SLACK=ec_band). The partition then signed off at +0.242 ns of
setup and +0.060 ns of hold (the flow's own timing, with the kit's slower
Liberty, reads +0.013 ns), with 43.69 mW.

33. The top on the smaller partition
------------------------------------

The top placed on the new partition's views missed again on stream inputs,
by up to 0.41 ns on 42 endpoints of tx0: two dlygate4sd3_1 from hold repair
at the tree stage on each input (1.26 ns at slow) and a weak a22oi_1 driving
78 fF. The ECO stage then sized and buffered them, but 49 start cells moved:
the router's repair shifts the cells that it resizes, and the wider ones no
longer fit where they stood. The stage now puts every start cell back where
it stood after each repair, takes a new size back where it overlaps another
cell or leaves its row and tries again with that cell left alone, keeps
every start cell locked while the new cells are legalized, and also repairs
slew and load 10% inside Liberty's limits. Its rerouted nets then cost three
delay-line SRAM reads 0.025 ns, so the stage runs a second pass on its own
result, extracted again.

After two passes the delay-line reads of u_feeder3 still missed by
0.038 ns. Their inputs keep at least 2.2 ns of setup at slow, so the top's
SRAMs now lead by 0.65 ns (TOP_SRAM_CLOCK_LEAD), reaching 0.56 to 0.73 ns:

=============================== =========== =========== ==========
figure                          run 33, A   run 33, B   unit
=============================== =========== =========== ==========
top SRAM lead                   0.45        0.65        ns
lead reached at slow            0.37-0.54   0.56-0.73   ns
endpoints under 0.03 ns, ECO    42, then 7  16, then 1
cells added / resized by ECO    112 / 118   1 / 14
nets rerouted by ECO            343 + 103   28 + 2
top setup at sign-off           -0.038      +0.037      ns
top hold at sign-off            +0.065      +0.056      ns
=============================== =========== =========== ==========

34. The grade signed off and recorded
-------------------------------------

Both grade levels were built into build/g160 with 8 threads and signed off
with ``--record``, which wrote their rows to runs/signoff.csv, and every
project check ran on the same layout::

    SIGNOFF PASS ec_band_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lucerne_ec_160: 31 passed; not applicable: rebuilt, faults, record

The top's goals include the grade's period (period_ns at most 6.25 ns), and
its tightened clock entry holds func and mbist to 6.25 ns. [frozen] passed
against the routed database, and levels found the partition's run passing on
the same GDS.

=============================== ============ ============ ============ ============
figure                          ec_band      ec_band_160  lucerne_ec   lucerne_ec_160
                                (run 31)                  (run 31)
=============================== ============ ============ ============ ============
period, ns                      7.142        6.25         7.142        6.25
setup slack at slow, ns         +0.439       +0.242       +0.401       +0.037
hold slack at fast, ns          +0.092       +0.060       +0.072       +0.056
clk insertion at slow, ns       0.989        1.010        2.907        3.435
clock skew / port skew, ns      0.114/0.082  0.173/0.118  0.486/0.311  0.338/0.206
power on the workload, mW       37.49        43.69        157.03       182.67
cell area, um2                  230,376      236,796      184,993      180,085
synthesized cells               16,641       17,250       4,359        4,368
=============================== ============ ============ ============ ============

The project's checks on the grade: flat timing in every mode and corner
(setup +0.092 ns, hold +0.056 ns), the composed drop at 1.25 times the
grade's peak load (7.59 mV VDD, 7.04 mV VSS against 24 mV), the worst
supply segment at 54.1% of its DC limit (the Metal4 pin of band 3's
delay-line SRAM beside tap 4, 46.5% in 1.0) and the Metal5 bus at 46.2%,
the block figures (53.92% flat, 4.99:1, channels 20.16 um), the scan shift
through all eight chains of 679 flops, the four-state run after reset on
the RTL and the final netlists, memory BIST on the final netlists (ffff,
fbff with a stuck bit, feff with a port B write fault) and the hand-off
collection (13 views of the partition, 22 of the top). Every SRAM's clock
arrival against its registers, from final.sram_clock.rpt, in ns at slow
(read registers' mean arrival less the SRAM's; positive means the SRAM
first):

==================== ============ ============ ============ ============
SRAM                 1.0, read    1.0, input   grade, read  grade, input
==================== ============ ============ ============ ============
partition, power     +0.019       +0.030       +0.409       +0.362
partition, state     +0.064       +0.028       +0.373       +0.341
partition, weight    +0.033       +0.035       +0.393       +0.333
delay line, band 0   +0.030       +0.031       +0.664       +0.669
delay line, band 1   +0.049       +0.042       +0.734       +0.701
delay line, band 2   +0.068       +0.028       +0.660       +0.637
delay line, band 3   -0.097       +0.039       +0.559       +0.573
==================== ============ ============ ============ ============

The classes of run 26, at 6.25 ns, before and after (setup at slow, ns):

========== ======================================================= ========= =========
level      path class                                              run 26    run 34
========== ======================================================= ========= =========
partition  power SRAM to power_read                                -0.453    +0.299
partition  state SRAM to state_read                                -0.397    +0.331
partition  weight update into the product (weight_new)             -0.259    +0.242
partition  DFT state into the product (state_new)                  -0.138    +0.283
partition  weight SRAM to weight_read                              -0.118    +0.313
top        delay-line SRAMs to frame_ref_new and frame_ref_old     -0.453    +0.092
top        tx0 data to its output register                         +0.156    +0.037
top        tx0_tvalid to its skid clock gate                       -0.415    +0.116
========== ======================================================= ========= =========

At the fast corner the grade's leads are 0.13 to 0.15 ns in the partition
(0.00 to 0.02 ns in 1.0). The read paths keep +0.299 ns of setup in the
partition, and the SRAM inputs 1.22 ns of setup at slow and 0.060 ns of
hold at fast, which is the partition's worst hold.

Power in the other modes, from sign-off's power check on the bench's bist
run at each grade's period (``make so-power-mbist``; the top's figure counts
only its own cells, and each partition copy adds its own run) and from the
shift estimate (scripts/shift_power.tcl: every scan flop output and chain
input toggling in half the 25 MHz cycles, propagated through the logic at
the typical corner, an estimate):

=================== ============ ============
mode                1.0, mW      grade, mW
=================== ============ ============
func (peak)         157.03       182.67
mbist               84.2         100.9
shift (estimate)    140.0        148.8
=================== ============ ============

Neither mode draws more than the functional peak, so the drop and current
density were not run at their power. The bist run's figure is its average
over the whole bench run, of which the four BIST runs take about three
quarters, so it understates the March itself somewhat.

35. Release 1.1 from a clean checkout
-------------------------------------

Commit 3d0ad0a was cloned into a new folder with an empty build folder, and
``make signoff`` (release 1.0) and then ``make signoff GRADE=160`` each
rebuilt both levels from synthesis to GDS with 8 threads, ran sign-off on
each level and then the project's checks. Release 1.0 took 15 minutes
(08:21 to 08:36 UTC on 2026-12-23) and the grade 15 minutes (08:36 to
08:52), and every step of each passed (runs/reports/make_signoff_35.txt,
runs/reports/make_signoff_35_160.txt)::

    SIGNOFF PASS ec_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec: 30 passed; not applicable: lock, frozen, rebuilt, faults
    12 passed, 0 failed
    SIGNOFF PASS ec_band_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lucerne_ec_160: 31 passed; not applicable: lock, rebuilt, faults
    12 passed, 0 failed

Every sign-off compared its figures with runs/signoff.csv (record, 17 and
18 items for 1.0, against run 24's record, and 17 and 18 for the grade,
against run 34's), and the project's checks gave run 31's and run 34's
figures to the last digit. The grade's ECO stage made the same changes as in
run 34 (1 cell added, 14 resized, none moved), and [frozen], levels and the
grade's period goal passed. lock is not applicable in a clean checkout,
which has no copy of the specification's locked files beside it. The
so-power-mbist step's log holds only the top's run; the partition's figure
is in its own report (17.69 and 21.52 mW).

CI then passed from a clean clone of 41f807f with an empty HOME: 9 of 9
steps in 4.6 minutes, the kit SRAM model test among them. ``make
check-cases-layout`` on run 31's build passed its 6 cases, the shift power
check on the functional constraints and a gated clock tap among them.

