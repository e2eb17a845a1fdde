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

Hold in runs 1 and 2 is before the clock tree, with ideal clocks, and is
repaired in the tree stage. Runs 3 to 6 are the flow's or sign-off's own
figures as named in the records.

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
