Integration notes
=================

lucerne-ec is a hard block that the chip places between the channelizer to
the north and the demodulator to the south. The chip sees one macro,
``lucerne_ec``, with its four ``ec_band`` partitions merged into its GDS and
netlist. Its ports, registers, TAP and resets are specified in
doc/interface.rst and are not repeated here.

Every figure names the run that made it (runs/README.rst). Unless a figure
says otherwise it comes from run 21, the recorded sign-off of the final
layout, in which both levels gave SIGNOFF PASS and every project check passed.
Runs 22 and 24, ``make signoff`` from clean checkouts, rebuilt the same layout
and repeated every sign-off figure. Run 24 is that of release 1.0, and its
timing views are those described below.

Hand-off views
--------------

``make handoff`` builds both levels to their final databases and collects
the views into ``build/handoff/<level>/``, with a ``manifest.tsv`` that gives
the source and sha256 of each file. It fails when a view is missing, when the
final DEF differs from the layout that sign-off extracted, when the abstract
does not match the final DEF, or when the pin order does not match the
layout. The SPEF, IR and EM views come from ``make signoff``, which must
have run on the same layouts. ``make handoff-collect`` does the collection
alone. At run 21 it collected all 13 views of the partition and 22 of the
top, and both manifests end in PASS.

============== ============================== =====================================
view           file                           made by
============== ============================== =====================================
GDS            ``lucerne_ec.gds``             the final stage, partitions merged in
LEF abstract   ``lucerne_ec.lef``             the final stage
Liberty        ``lucerne_ec_<corner>.lib``    one session a corner, from the
                                              functional constraints
netlist        ``lucerne_ec.v``               the final stage
SPEF           ``lucerne_ec_<corner>.spef``   sign-off's extraction, one a corner
SDC            ``lucerne_ec_<mode>.sdc`` and  constraints/, one file a mode
               ``lucerne_ec.sdc``
pin order      ``pin_order.csv``,             flow/lucerne_ec/pin_order.csv, the
               ``pins.csv`` and               placed coordinates, and the check of
               ``pin_order.rpt``              the final DEF against both
IR and EM      ``ir_map.png``, ``em_map.png`` scripts/ir_em.py on both sign-off
               and ``ir_em.txt``              runs
tap currents   ``tap_currents.txt``           scripts/tap_currents.py
port timing    ``port_timing.txt`` and        scripts/port_timing.tcl
               ``port_timing.rst``
============== ============================== =====================================

The corners are slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V,
-40 C, with the SRAMs' -55 C views). The partition's folder holds the same
views of ``ec_band``, which the chip needs only to rebuild or retime the top.

Each mode's SDC sources ``lucerne_ec.sdc``, and that file sources the
installed sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. That procedure picks the
register clock pin nearest the mean clock arrival as the reference of the
port budgets. A chip flow without the sign-off tool must give the stream
budgets its own reference pin, or take the budgets from the Liberty model.

Outline and pins
----------------

The block is 4,638.24 x 929.88 um (4.99:1, 4.313 mm2), with the long axis
east-west. The four partitions, 1,119.36 x 733.32 um each, stand in a row,
``u_band0`` at the west end, with 20.16 um channels between them. The west
region, 100.32 um wide, holds the TAP, the BIST controller, the decoder and
the reset entry. The north strip (166.32 um) holds the four delay-line SRAMs
over a 45 um row of logic, and the south strip (30.24 um) the output stages.

========= ============ ========================================================
edge      layer        pins
========= ============ ========================================================
north     Metal4       the eight input streams, rx0, tx0, rx1, tx1, rx2, tx2,
                       rx3, tx3, west to east, the rx stream west and the tx
                       stream east of their band's delay-line SRAM
south     Metal4       out0 to out3, west to east, each below its partition
west      Metal3       clk, rst_n, the TAP and the scan ports
========= ============ ========================================================

The north and south pins are 0.4 x 1.0 um at a 2.88 um pitch, the west pins
1.0 x 0.4 um at a 3.36 um pitch. ``pin_order.csv`` lists every pin with its
edge and group in the order along the edge, and it is the order in which the
channelizer must deliver its streams. ``pins.csv`` gives each pin's centre.
``make check-pin-order`` holds the final DEF to ``pin_order.csv``, edge by
edge, and to the outline. Run 21's 442 pins (276 north, 140 south and 26
west) are in the listed order.

Layers
------

================= ============================================ ==================
layer             inside the block                             to the chip
================= ============================================ ==================
Metal1 to Metal5  cells, signals and the grid, with partition  obstructed over
                  signals up to Metal5                         the whole block
TopMetal1         partition supply straps, top straps and tap  obstructed, except
                  pads, and top signals over the strips and    the ten tap pads
                  the west region
TopMetal2         nothing                                      free
================= ============================================ ==================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip can route over the block on TopMetal2 alone. At run 21 the top used
8,368 um of TopMetal1 for signals, on 176 nets, and none of TopMetal2
(measured on the final DEF).

Supply taps
-----------

The block's only supply pins are ten TopMetal1 pads in the north strip, a
VDD pad just west and a VSS pad just east of x = (2i+1) W/10 for i = 0 to 4,
where W is the block width. Each pad is 10 um wide, 2 um from its partner,
and runs from y = 869.96 to 929.32 um (run 21). The chip's TopMetal2 straps
must land on all ten. Nothing else feeds the block.

The x positions below are those of the abstract. The current of each pad
comes from the top's grid analysis, summed over the segments that leave the
pad (``make tap-currents``). Peak load is the testbench's sustained run,
156.85 mW at 1.2 V, so 130.7 mA a rail. The pads do not share the load
evenly, because the east and west pads also feed the ends of the block.

===== ======================= ============ ============
pad   x (um)                  peak (mA)    1.25 x (mA)
===== ======================= ============ ============
VDD0  452.825 to 462.825      29.73        37.17
VDD1  1,380.470 to 1,390.470  23.23        29.04
VDD2  2,308.120 to 2,318.120  21.94        27.43
VDD3  3,235.770 to 3,245.770  25.53        31.91
VDD4  4,163.415 to 4,173.415  30.26        37.83
VSS0  464.825 to 474.825      30.07        37.59
VSS1  1,392.470 to 1,402.470  21.93        27.42
VSS2  2,320.120 to 2,330.120  23.25        29.06
VSS3  3,247.770 to 3,257.770  24.01        30.01
VSS4  4,175.415 to 4,185.415  31.45        39.31
===== ======================= ============ ============

The block keeps the specification's 24 mV of static drop a rail, at 1.25
times peak load, for itself, from the pads inward. It used 6.33 mV on VDD
and 6.05 mV on VSS, the top's grid and a partition's own drop composed
(scripts/ir_em.py, run 21). The chip's TopMetal2 and its vias onto the pads
must stay within the chip's own share. At the same load every supply wire
and via of both levels stays under 70% of its DC limit. The worst is a
Metal4 supply pin of band 3's delay-line SRAM, next to pads VDD4 and VSS4, at
46.4%, and the Metal5 bus reaches 39.6%.

Clocks and port budgets
-----------------------

========= ============ ============================ ========= ==========
clock     frequency    insertion delay, slow / typ  skew      port skew
                       / fast (ns)
========= ============ ============================ ========= ==========
clk       140 MHz      2.938 / 1.893 / 1.288        0.272     0.136
tck       20 MHz       0.615 / 0.387 / 0.259                  0.016
========= ============ ============================ ========= ==========

The insertion delay is the mean arrival at the top's registers from the clk
or tck pin, as sign-off measured it at run 21. Skew and port skew are the
worst that sign-off reported at the slow corner. Sign-off gives the tree's
skew for clk only. A partition's own tree adds 0.989 / 0.621 / 0.411 ns
behind its clk pin, with 0.114 ns of skew and 0.082 ns of port skew at slow,
and the top's tree balances the partitions' registers against its own. clk
is 25 MHz in scan shift. Setup uncertainty is 200 ps and hold uncertainty
50 ps on both clocks.

Every stream input has 2.9 ns of input delay and every stream output 3.2 ns
of output delay, tready included. Both count from the mean clock arrival at
the block's port registers, so the channelizer and the demodulator must count
from the same edge at their own registers. The TAP inputs get 20% and its
outputs 30% of the tck period, and the scan and test ports 25% of the clk
period. rst_n and trst_n are bounded at 7.0 ns rather than timed against a
clock.

The Liberty model was compared with flat timing of the routed layout, with
the same clock, drivers and loads in both, a zero budget at every stream port
and 5% derates on the flat netlists (``make port-timing``, run 24).
Setup is how long before a clk edge at the pin the data must be at its pin,
so a negative figure means that it may come after the edge. Clock to output
is from the edge at the clk pin.

============ ====== =============== ========== ========= ===============
port group   corner figure          model (ns) flat (ns) difference (ns)
============ ====== =============== ========== ========= ===============
rx inputs    slow   setup           0.026      -0.077    -0.103
rx inputs    typ    setup           -0.118     -0.181    -0.063
rx inputs    fast   setup           -0.180     -0.218    -0.038
tx inputs    slow   setup           0.546      0.479     -0.067
tx inputs    typ    setup           0.164      0.124     -0.040
tx inputs    fast   setup           -0.030     -0.056    -0.026
out tready   slow   setup           0.361      0.315     -0.046
out tready   typ    setup           0.123      0.090     -0.033
out tready   fast   setup           -0.017     -0.039    -0.022
out outputs  slow   clock to output 4.483      4.589     +0.106
out outputs  typ    clock to output 2.810      2.880     +0.070
out outputs  fast   clock to output 1.878      1.917     +0.039
rx/tx tready slow   clock to output 4.602      4.673     +0.071
rx/tx tready typ    clock to output 2.891      2.925     +0.034
rx/tx tready fast   clock to output 1.907      1.938     +0.031
============ ====== =============== ========== ========= ===============

The model is pessimistic on setup at every corner, by up to 0.10 ns. It is
optimistic on clock to output by up to 0.11 ns (the out data at slow) and
0.07 ns (tready). Chip timing with the model should therefore keep 0.11 ns
in hand on the out and tready outputs, or time those paths with the netlist
and SPEF. For example, at slow tx2_tready leaves 4.673 ns after the edge at
the clk pin in flat timing. That is 1.735 ns after the mean arrival of
2.938 ns, well inside the 3.94 ns that the 3.2 ns output budget leaves the
block.

The views are written from the flow's own extraction, whose rules are
nominal. Each view reads it with its capacitance scaled as sign-off takes the
corners, by 1.12 at slow and 0.88 at fast. Read at nominal, as in run 21, the
slow view was 0.32 ns optimistic on tready and 0.31 ns on the out data. The
partition's views are still read at nominal, which matters little to the
chip, because the chip sees the partitions only through the top.

Modes
-----

========= ========= ============ ============ ============ ===================
mode      clk       test_mode    scan_en      BIST select  constraints
========= ========= ============ ============ ============ ===================
func      140 MHz   0            0            free         lucerne_ec_func.sdc
mbist     140 MHz   0            0            1            lucerne_ec_mbist.sdc
shift     25 MHz    1            free         free         lucerne_ec_shift.sdc
========= ========= ============ ============ ============ ===================

test_mode and scan_en are ports, and the chip must hold both at 0 in
functional use. The BIST select is internal. The BIST controller drives it
through a register stage along the north strip (``stage_en``), and the mbist
constraints set those registers' outputs to 1, so that only the March paths
are timed in that mode. In func the select is left free, which times its
switching. In shift the tester holds test_mode at 1 for the whole pattern set
and toggles scan_en, so shift and capture both run at 25 MHz.

Reset
-----

At power-up we expect the chip to hold rst_n and trst_n low while clk and tck
run, release trst_n away from a rising tck edge, and then release rst_n. The
two resets are independent, and either may come first. Their minimum lengths
and what each does alone are given in doc/interface.rst, "Resets". After
rst_n rises the block clears its 16 SRAMs and then raises every rx and tx
tready. Every tready was high from the 262nd clk edge after the release,
in four-state runs on the RTL and on run 21's netlists
(runs/reports/netlist_checks.txt).

Memory BIST through the TAP
---------------------------

A run is started and read through the TAP. The instructions and their data
registers are in doc/interface.rst, "TAP", and the run itself in "Memory
BIST". A tester sequence looks like this:

1. Reset the TAP with trst_n, or with five tck cycles with tms high.
2. Load the instruction BISTCTRL (0010) and shift a 1 into its one-bit data
   register. The request level rises at Update-DR, and the run starts once
   the clk domain sees the rise.
3. Load BISTSTAT (0011) and read its 17 bits until bit 16 (done) is 1.
4. Read pass[15:0] in bits 15:0. 0xffff means every SRAM passed. A 0 bit
   names the failing SRAM, numbered as in doc/interface.rst.
5. To run again, shift a 0 and then a 1 into BISTCTRL.

The functional streams stall during a run, which includes the port B March
and takes 5,456 clk cycles (39.0 us) from an idle start (doc/interface.rst,
"Memory BIST"). On run 21's netlists a clean run read done after 41.6 us and
26 polls with all pass bits set. Each poll takes 1.6 us of tck, so done was
read within one poll of the end of the run. A stuck bit in band 2's DFT state
SRAM cleared pass bit 10 alone, and a port B write fault in band 1's weight
SRAM cleared pass bit 8 alone (runs/reports/netlist_checks.txt).

Scan
----

The block has eight chains from ``scan_in[i]`` to ``scan_out[i]``, of 679
flops each except chain 0 with 680, and 5,433 in all (run 21). Each partition
holds 920 scan flops in four chains. Top chain i runs through a share of the
top's registers, one lockup latch, and then through chains 2(i%2) and
2(i%2)+1 of partition u_band(i/2). The lockup latch is open while clk is low.
The shift check clocked a pattern through all eight chains at 25 MHz
(runs/reports/netlist_checks.txt). The TAP's registers, on tck, are not on
the chains. In functional use scan_out is not defined.

Power
-----

====== ========================= ===================================
mode   power                     source
====== ========================= ===================================
func   156.85 mW, of which each  sign-off's power check on the
       partition takes 37.49 mW  sustained run, typical corner
                                 (run 21)
mbist  not measured
shift  not measured
====== ========================= ===================================

Only the functional mode was measured, on the testbench's sustained workload.
The four partitions take 149.97 mW of the 156.85 mW. Within a partition the
three SRAMs take 20.11 mW of the 37.49 mW. The activity comes from a
simulation without cell delays, so glitch power is left out.

Not checked
-----------

- Power in mbist and shift.
- Capture patterns. No ATPG was run, so only the shift through the chains is
  checked.
- Hold figures of the Liberty model against flat timing. Only setup and clock
  to output were compared.
- The Liberty model is written from the flow's one extraction at every
  corner, not from sign-off's extraction of that corner.
- The chip's TopMetal2 straps and their vias onto the pads.

Estimates
---------

These figures rest on an abstract rather than on the flat netlists and are
estimates:

- The top's sign-off timing at run 21 used each partition's Liberty view.
  Flat timing of both levels confirms it (setup +0.437 ns, hold +0.069 ns,
  runs/reports/flat_timing.txt).
- The top's power, which counts each partition at the 37.49 mW of its own
  run rather than from the top's activity.
- The tap currents and the top's share of the drop, since each partition
  enters the top's grid analysis as a load at its pins, scaled from its own
  run. The partition's own drop is from its flat analysis.
- The Liberty model's port figures, which the table above compares with
  flat timing.

The peak-load power is a typical-corner figure, with the kit's SRAM power
tables, which cover every corner.
