Integration notes
=================

lucerne-ec is a hard block that the chip places between the channelizer to
the north and the demodulator to the south. The chip sees one macro,
``lucerne_ec``, with its four ``ec_band`` partitions merged into its GDS and
netlist. Its ports, registers, TAP and resets are specified in
doc/interface.rst and are not repeated here.

The block comes in two speed grades from one RTL: release 1.0 at 140 MHz and
the 160 MHz grade, with the same outline, pins, tap pads and SRAMs. Every
figure names the run that made it (runs/README.rst). Unless a figure says
otherwise it comes from run 31 (release 1.0 as built at release 1.1) or run
34 (the grade), in which both levels gave SIGNOFF PASS and every project
check passed, and which run 35, ``make signoff`` of each grade from a clean
checkout of release 1.1, repeated.

Hand-off views
--------------

``make handoff`` builds both levels to their final databases and collects
the views into ``build/handoff/<level>/``, with a ``manifest.tsv`` that gives
the source and sha256 of each file. It fails when a view is missing, when the
final DEF differs from the layout that sign-off extracted, when the abstract
does not match the final DEF, or when the pin order does not match the
layout. The SPEF, IR and EM views come from ``make signoff``, which must
have run on the same layouts. ``make handoff-collect`` does the collection
alone. Both grades' collections hold all 13 views of the partition and 27
of the top, and both manifests end in PASS. ``make handoff GRADE=160``
collects the grade's views into ``build/g160/handoff/``. Each collection's
mode SDCs have that grade's clk period written in, in place of the line that
reads it from constraints/clk_period.tcl.

Release 1.2 hands off its own top, the clear ECO on release 1.0's routed
top, with release 1.0's partition. ``make views-clear`` (and the last step
of ``make signoff``) collects both into ``build/handoff_clear/``:
``lucerne_ec/`` holds the ECO'd top's views, ``ec_band/`` the released
partition's, which are the same files as in ``build/handoff/ec_band/``. The
two collections of release 1.0 and 1.2 hold tops of the same outline, pins
and pin order that differ in their logic, so a chip takes the whole set of
one release. The 160 MHz grade has no ECO'd top.

============== ================================ =====================================
view           file                             made by
============== ================================ =====================================
GDS            ``lucerne_ec.gds``               the final stage, partitions merged in
LEF abstract   ``lucerne_ec.lef``               the final stage
Liberty        ``lucerne_ec_<corner>_max.lib``  one session a corner, from the
               and ``_min.lib``, with           functional constraints, split
               ``guard_bands.tsv`` and          into late and early views and
               ``port_arcs.tsv``                banded (see below)
netlist        ``lucerne_ec.v``                 the final stage
SPEF           ``lucerne_ec_<corner>.spef``     sign-off's extraction, one a corner
SDC            ``lucerne_ec_<mode>.sdc`` and    constraints/, one file a mode
               ``lucerne_ec.sdc``
pin order      ``pin_order.csv``,               flow/lucerne_ec/pin_order.csv, the
               ``pins.csv`` and                 placed coordinates, and the check of
               ``pin_order.rpt``                the final DEF against both
IR and EM      ``ir_map.png``, ``em_map.png``   scripts/ir_em.py on both sign-off
               and ``ir_em.txt``                runs
tap currents   ``tap_currents.txt``             scripts/tap_currents.py
port timing    ``port_timing.txt`` and          scripts/port_timing.tcl
               ``port_timing.rst``
============== ================================ =====================================

The corners are slow (1.08 V, 125 C), typ (1.2 V, 25 C) and fast (1.32 V,
-40 C, with the SRAMs' -55 C views). The partition's folder holds the same
views of ``ec_band``, which the chip needs only to rebuild or retime the top.

Each mode's SDC sources ``lucerne_ec.sdc``, and that file sources the
installed sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``. That procedure picks the
register clock pin nearest the mean clock arrival as the reference of the
port budgets. A chip flow without the sign-off tool must give the stream
budgets its own reference pin, or take the budgets from the Liberty model.

The 3:1 derivative, release 1.3, is a block of its own for a slot about
1,200 um high. It has release 1.2's function and register map (ID 0xEC02,
IDCODE version 2) and the same ports, pin order, modes, budgets and
limits, laid out again at both levels. ``make views OUTLINE=tall`` (and the
last steps of ``make signoff OUTLINE=tall``) collect its views into
``build/tall/handoff/``: ``lucerne_ec/`` holds the derivative's top and
``ec_band/`` the derivative's partition, each with the views of the table
below and a manifest. None of its files may be mixed with those of releases
1.0 to 1.2, whose partition has another outline. "The 3:1 derivative" below
gives its outline, pins and taps.

From release 1.4 the derivative's base carries spare cells at both levels
(instances ``spare_c*``), with the same ports, pins, modes and budgets, and
``make views OUTLINE=tall`` collects the base's views. The ECO'd top with
the error cause, ``lucerne_ec_tall_cause`` (ID 0xEC03, IDCODE version 3),
changes only Metal1 to Metal4 of the base's top, and ``make views-cause
OUTLINE=tall`` collects its views with the base's partition into
``build/tall/handoff_cause/``. It signs off from release 1.4.1 (run 55).

Release 1.5 is the 5:1 block at lower power with release 1.2's function
(ID 0xEC02, IDCODE version 2). Its partition is release 1.0's layout with
three gates added, and its top is release 1.2's ECO'd top, so it keeps
release 1.2's outline, pins, pin order, taps, modes, budgets and timing
arcs, and its partition abstract is release 1.0's. ``make signoff
POWER=low`` collects its views into ``build/lp/handoff/``: ``lucerne_ec/``
holds the top with the new partition merged into its GDS and its Liberty
models written on the new partition's views, and ``ec_band/`` the new
partition. A new 5:1 integration takes release 1.5's collection, which
draws 1.68 mW less at peak load than release 1.2's (155.6 against
157.3 mW). A chip that holds release 1.2 can take it without a new top
floorplan or budget, but its GDS, netlist and Liberty models must all come
from the one collection, since only the partition's contents differ.

Release 1.6 is the single-port memory derivative: release 1.2's function
(ID 0xEC02, IDCODE version 2) with every port, its cycle timing, the modes,
the port budgets and the register map unchanged, on a smaller outline of
its own. The block is 4,413.60 x 880.74 um (5.01:1, 3.887 mm2) against
4,638.24 x 929.88 um. It keeps release 1.0's edges and their pin order
(flow/lucerne_ec/pin_order.csv), the bands' order, the 100.32 um west
region, the 166.32 um north strip and 30.24 um south strip, so every pin
keeps its edge, its neighbours and the release's pitch; only its position
along the edge follows the shorter edges, as the hand-off's pins.csv lists.
The ten TopMetal1 supply pads stand at x = (2i+1) W/10 of the new width, a
VDD pad west and a VSS pad east of 441.36, 1,324.08, 2,206.80, 3,089.52 and
3,972.24 um, with the grid's layers and widths as released. ``make signoff
MEMORY=sp`` collects its views (GDS, LEF, Liberty a corner, netlist, SPEF a
corner and SDC a mode, with a manifest and the model's check against flat
timing) into ``build/sp/handoff/``. A chip that holds release 1.2 needs a new
floorplan slot and new pin positions for it, but no new budget or timing
arc. Its power on the workload is lower by sign-off and by the project's
own count (README, "Targets and results").

Release 1.7 takes release 1.6's place with nothing changed in the
floorplan: the outline, every pin's edge, position, layer and shape, the
band order, the delay-line SRAMs' places, the ten supply pads and the grid
are release 1.6's, which make check-floorplan-same checks against
fingerprints of release 1.6's final DEFs. Ports, cycle timing, budgets,
modes, register map and IDCODE are unchanged. ``make signoff MEMORY=sp
POWER=low`` collects its views into ``build/splp/handoff/``. What changes
for the chip is the views' content: the top's clock tree is new (tree
latency 1.6 to 2.8 ns from the port against 1.9 to 3.1 ns), so its Liberty
arcs move by a few tens of ps, the block draws 125.6 mW against 130.8 mW
by sign-off (143.9 against 149.1 mW on the own count), and the tap currents
and IR maps follow. The Liberty views come as a max and a min view a
corner with guard bands (below); a chip that read release 1.6's single
view reads both.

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
and runs from y = 869.96 to 929.32 um. The chip's TopMetal2 straps
must land on all ten. Nothing else feeds the block.

The x positions below are those of the abstract. The current of each pad
comes from the top's grid analysis, summed over the segments that leave the
pad (``make tap-currents``). Peak load is the testbench's sustained run,
157.03 mW at 1.2 V in 1.0 (130.9 mA a rail) and 182.67 mW in the grade
(152.2 mA a rail). The pads do not share the load evenly, because the east
and west pads also feed the ends of the block.

===== ======================= ========= ========= ========= =========
pad   x (um)                  1.0 peak  1.0 1.25x grade     grade
                              (mA)      (mA)      peak (mA) 1.25x (mA)
===== ======================= ========= ========= ========= =========
VDD0  452.825 to 462.825      29.84     37.30     34.49     43.12
VDD1  1,380.470 to 1,390.470  23.25     29.07     27.04     33.80
VDD2  2,308.120 to 2,318.120  21.94     27.43     25.57     31.97
VDD3  3,235.770 to 3,245.770  25.50     31.87     29.80     37.25
VDD4  4,163.415 to 4,173.415  30.33     37.91     35.31     44.14
VSS0  464.825 to 474.825      30.18     37.72     34.87     43.59
VSS1  1,392.470 to 1,402.470  21.95     27.44     25.55     31.94
VSS2  2,320.120 to 2,330.120  23.25     29.06     27.10     33.87
VSS3  3,247.770 to 3,257.770  23.98     29.98     28.02     35.03
VSS4  4,175.415 to 4,185.415  31.51     39.39     36.70     45.88
===== ======================= ========= ========= ========= =========

The block keeps the specification's 24 mV of static drop a rail, at 1.25
times peak load, for itself, from the pads inward. It used 6.35 mV on VDD
and 6.07 mV on VSS in 1.0, and 7.59 and 7.04 mV in the grade, the top's grid
and a partition's own drop composed (scripts/ir_em.py). The chip's TopMetal2 and its vias onto the pads
must stay within the chip's own share. At the same load every supply wire
and via of both levels stays under 70% of its DC limit. The worst is a
Metal4 supply pin of band 3's delay-line SRAM, next to pads VDD4 and VSS4, at
46.5% (grade 54.1%), and the Metal5 bus reaches 39.6% (grade 46.2%).

The 3:1 derivative
------------------

The derivative is 3,599.52 x 1,198.26 um (3.00:1, 4.313 mm2). Its
partitions are 859.68 x 986.58 um, with the same 100.32 um west region and
20.16 um channels. The north strip is 181.44 um (the delay-line SRAMs over a
60 um logic row) and the south strip 30.24 um. The pins keep their edges,
layers and order (``pin_order.csv`` of its collection, the same list as
release 1.2's), but the north edge is 1,039 um shorter, so the stream pins
stand 1.92 um apart. Band 0's receive pins lie east of its delay-line SRAM,
ahead of its transmit pins, and band 3's receive pins reach west past its
partition. ``pins.csv`` gives every pin's centre, and the check of the final
DEF against the pin order and outline passes.

The ten tap pads keep their rule, a VDD pad just west and a VSS pad just
east of x = (2i+1) W/10, now 720 um apart, each 10 um wide and running from
y = 1,138.34 to 1,197.70 um. Peak load of release 1.4's base in its
sign-off (run 47) is 162.8 mW at 1.2 V, 135.7 mA a rail.

===== ======================= ========= ==========
pad   x (um)                  peak (mA) 1.25x (mA)
===== ======================= ========= ==========
VDD0  348.95 to 358.95        29.59     36.99
VDD1  1,068.86 to 1,078.86    24.19     30.24
VDD2  1,788.76 to 1,798.76    24.85     31.06
VDD3  2,508.66 to 2,518.66    26.42     33.03
VDD4  3,228.57 to 3,238.57    30.61     38.27
VSS0  360.95 to 370.95        30.83     38.54
VSS1  1,080.86 to 1,090.86    23.49     29.36
VSS2  1,800.76 to 1,810.76    22.75     28.44
VSS3  2,520.66 to 2,530.66    27.34     34.17
VSS4  3,240.57 to 3,250.57    31.25     39.06
===== ======================= ========= ==========

At 1.25 times peak load the base drops 7.35 mV on VDD and 7.18 mV on VSS,
the top's grid and a partition's own drop composed, and its worst supply
segment is a Metal4 pin of band 3's delay-line SRAM, next to tap 4, at 46.9%
of its DC limit (release 1.3: 159.4 mW, 7.27 / 7.00 mV, 45.8%, run 40). Its
top model is not optimistic against flat timing on any port arc at any
corner (the largest excess of flat over the model is -0.001 ns, out tready
at typ, run 49). Budgets, modes, reset, BIST and scan are release 1.2's. The
eight scan chains are 701 and 702 flops long, the spare flops among them.

Clocks and port budgets
-----------------------

========= ============ ============================ ========= ==========
clock     frequency    insertion delay, slow / typ  skew      port skew
                       / fast (ns)
========= ============ ============================ ========= ==========
clk       140 MHz      2.907 / 1.898 / 1.313        0.486     0.311
clk       160 MHz      3.435 / 2.192 / 1.481        0.338     0.206
tck       20 MHz       0.611 / 0.387 / 0.259                  0.016
========= ============ ============================ ========= ==========

The insertion delay is the mean arrival at the top's registers from the clk
or tck pin, as sign-off measured it. Skew and port skew are the worst that
sign-off reported at the slow corner. Sign-off gives the tree's skew for clk
only. A partition's own tree adds 0.989 / 0.621 / 0.411 ns behind its clk
pin in 1.0 (1.010 / 0.632 / 0.415 ns in the grade), with 0.114 ns of skew
and 0.082 ns of port skew at slow (0.173 and 0.118 ns), and the top's tree
balances the partitions' registers against its own. In the grade every SRAM
is clocked ahead of its read registers, by 0.56 to 0.73 ns at the top and
0.37 to 0.41 ns in the partitions at slow (doc/plan.rst, "160 MHz grade"). clk
is 25 MHz in scan shift. Setup uncertainty is 200 ps and hold uncertainty
50 ps on both clocks.

Every stream input has 2.9 ns of input delay and every stream output 3.2 ns
of output delay, tready included. Both count from the mean clock arrival at
the block's port registers, so the channelizer and the demodulator must count
from the same edge at their own registers. The TAP inputs get 20% and its
outputs 30% of the tck period, and the scan and test ports 25% of the clk
period. rst_n and trst_n are bounded to one clk period rather than timed
against a clock, 7.0 ns in 1.0 and 6.25 ns in the grade.

The top's Liberty views and the check of every arc against flat timing are
described in "Timing views and guard bands" below. At slow the out data of
the 160 MHz grade leave 5.705 ns after the edge at the clk pin in flat
timing, 2.270 ns after the mean arrival of 3.435 ns and inside the 3.05 ns
that the 3.2 ns output budget leaves the block at 6.25 ns.

The partition's views are written as before, from its own extraction and
the flow platform's Liberty, with its derates left to the top, which
applies them to the partition's delay arcs.

Timing views and guard bands
----------------------------

Every top hands off two Liberty views a corner, a max view for setup and a
min view for hold. Both carry the same ports, pin capacitances, limits,
clock-tree insertion and setup and hold tables, and they differ in clock to
output, which is the late arrival in the max view and the early arrival in
the min view. A chip reads the two as the late and the early library of the
same corner and never uses one alone for both. In OpenSTA, for instance:

.. code-block:: tcl

   read_liberty -max lucerne_ec_fast_max.lib
   read_liberty -min lucerne_ec_fast_min.lib

or ``define_scene -liberty_max`` and ``-liberty_min`` where each corner is a
scene of its own.

=============================== =================================================
file                            contents
=============================== =================================================
``lucerne_ec_<corner>_max.lib`` late clock to output, setup and hold, with the
                                corner's setup, hold and late bands added
``lucerne_ec_<corner>_min.lib`` early clock to output less the corner's early
                                band, setup and hold with their bands added
``guard_bands.tsv``             the bands of each corner, in ns
``port_timing.txt`` and         the check of the banded views against flat
``port_timing.rst``             timing, with the worst arc of each kind and port
                                group
``port_arcs.tsv``               every arc before and after the bands
=============================== =================================================

How the views are written
~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer runs once a corner on the final database, with sign-off's
extraction scaled to the corner and with copies of the cell, SRAM and
partition Liberty whose delay tables carry sign-off's 5% derates (1.05 for
late and 0.95 for early timing), since the writer leaves set_timing_derate out
of its arcs. It gives each clock-to-output arc twice: the late arrival, and
the early arrival in a second group that is marked only by an ``sdf_cond``.
Liberty does not say how a tool must read two such groups, and a tool that
keeps the unmarked group alone times hold on the late arrival. In release
1.0 at fast that is 2.416 ns for ``out0_tdata[17]`` where flat timing's
early arrival is 2.173 ns, 0.243 ns optimistic, and 0.293 ns on
``scan_out[4]``. We therefore split the written file into the two views
(flow/lucerne_ec/model_views.py): the max view keeps the unmarked groups and
the min view the marked ones, without the mark. OpenSTA takes the smaller of
the two groups for min timing, and in release 1.0 at fast the two views read
together gave every arc's slack within 0.000001 ns of the written file.

The port check
~~~~~~~~~~~~~~

``make port-timing`` (part of ``make handoff-collect``) times each top's
views against flat timing of the routed netlists with sign-off's extraction,
pin by pin, at slow, typ and fast. It covers every pin that the views time,
874 arcs a corner:

- setup and hold at the 284 inputs of the streams (rx, tx and out tready),
  the scan inputs and the TAP, except hold at rst_n and trst_n, which the
  functional constraints do not check;
- late and early clock to output at the 154 outputs of the streams (out data,
  rx and tx tready), the scan outputs, tdo and tdo_oe.

Both views get the same clocks (propagated, no uncertainty), a zero budget at
every port, sign-off's 5% derates (taken off the model's own instance, which
already carries them) and test_mode and scan_en held at 0. Each arc's slack
is then compared directly: a larger slack in the model means that the model
is less pessimistic than flat timing, for every kind of arc. An arc is
optimistic when that excess, rounded to 0.001 ns, is above zero.

The model's error grows with the output load and with the weakness of the
drivers. In release 1.0 at fast the worst early clock to output was 0.008 ns
optimistic at the budgets' loads, 0.009 ns at 0.05 pF with sg13g2_buf_1
drivers, 0.010 ns at 0.15 pF and 0.011 ns at 0.3 pF. Every view is
therefore timed twice:

======= ======================== ==========================================
set     drivers at every input   loads
======= ======================== ==========================================
budget  sg13g2_buf_4             0.01 pF on the stream outputs, 0.02 pF on
                                 the others (the functional constraints)
limit   sg13g2_buf_1             0.3 pF on every output, the views'
                                 max_capacitance
======= ======================== ==========================================

The check fails on any optimistic arc of the banded views and names the worst
arc of each kind at each corner. It also fails when a file, a corner, a pin
or an arc is missing, when a line cannot be read, when an arc is timed on
another clock than expected, or when a band did not move every arc of its
kind by its own size. Two cases hold it to that on release 1.0's figures
(``make case-port-timing-unbanded case-port-timing-pin``, part of
``make check-cases``): the views handed off without their bands, which fails
on ``scan_out[1]`` at fast by 0.008 ns, and a pin taken out of flat
timing's file at typ.

Guard bands
~~~~~~~~~~~

Each band is sized by its own largest excess over flat timing, measured on
the views without bands over both sets of loads and rounded up to 0.001 ns,
and is zero where the views are pessimistic already. It is then applied in
the sense that makes the views more pessimistic:

============= ============================================= ==============
band          applied to                                    sense
============= ============================================= ==============
setup         setup and recovery tables, both views         added
hold          hold and removal tables, both views           added
late          clock to output of the max view               added
early         clock to output of the min view               subtracted
============= ============================================= ==============

A constant added to a constraint or delay table moves the arc's figure by
exactly that constant at any slew and load, so each banded arc comes out at
its excess less the band. The bands are taken per corner rather than across
corners. A chip times each corner with that corner's views alone, and the
model's error differs by corner: in release 1.0 the early band is 0.030 ns at
slow and 0.012 ns at fast, so one band across corners would put 0.018 ns of
needless hold pessimism on the fast view, where the chip's hold is decided.

In every top each hold arc came out at least 0.001 ns pessimistic, so no
hold band was needed. Late clock to output is pessimistic at the budgets'
loads in every top and needs a band only for the limit loads (tdo and tdo_oe
in the 160 MHz grade and the 3:1 tops, out1_tdata[27] of release 1.6 at
fast). The largest bands fall on the scan outputs' early clock to output and
the scan inputs' setup. On the stream ports alone the views were at most
0.004 ns optimistic on setup and 0.010 ns on early clock to output before
the bands (release 1.0 at slow).

Derates at the chip
~~~~~~~~~~~~~~~~~~~

The views already carry sign-off's 5% derates inside the block, and the
guard bands on top of them. The chip must not derate the block's instance
(here ``u_lucerne_ec``) again:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_lucerne_ec]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_lucerne_ec]

The chip's own derates stay on its own cells and wires, the wires to and
from the block's pins included, since the views end at the pins. The chip
also adds its own clock uncertainty and hold margin at the channelizer and
the demodulator, and its own clock latency up to the clk pin, to which the
views' min and max clock-tree arcs add the block's insertion. The bands cover
only the views' error against flat timing of the block as laid out, between
the budgets' loads and the views' limits. They are no margin for the chip's
variation, crosstalk or IR drop.

For example, ``out0_tdata[17]`` of release 1.0 at fast changes no earlier
than 2.164 ns after the clk edge in the min view (2.176 ns less the 0.012 ns
early band, at the budgets' load and with the check's sg13g2_buf_4 on clk),
where flat timing gives 2.173 ns. The chip's hold check at the demodulator
adds its own wire and clock skew to the 2.164 ns and holds the sum against
its register's hold time and its own hold margin.

Results
~~~~~~~

Every released top's views were built again from its final database and
timed against flat timing of its released layout (the final DEFs are
unchanged). Each table gives the bands of one top and the worst arc of each
kind before and after them, with the loads at which it was found. Positive
figures are optimistic. Releases 1.2 and 1.5 share one table, because their
tops are one layout and their port arcs agree within 0.0001 ns.

Releases 1.0 and 1.1, the 5:1 block at 140 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ===================== ========= =================== =========== =================== ==========
corner arc                   band (ns) worst before        before (ns) worst after         after (ns)
====== ===================== ========= =================== =========== =================== ==========
slow   setup                 0.009     scan_in[3] (budget) +0.008      scan_in[3] (budget) -0.001
slow   hold                  0.000     tdi (limit)         -0.002      tdi (limit)         -0.002
slow   late clock to output  0.000     tdo_oe (limit)      -0.001      tdo_oe (limit)      -0.001
slow   early clock to output 0.030     scan_out[3] (limit) +0.029      scan_out[3] (limit) -0.001
typ    setup                 0.003     scan_in[2] (limit)  +0.002      scan_in[2] (limit)  -0.001
typ    hold                  0.000     tdi (limit)         -0.002      tdi (limit)         -0.002
typ    late clock to output  0.000     tdo_oe (limit)      -0.001      tdo_oe (limit)      -0.001
typ    early clock to output 0.016     scan_out[1] (limit) +0.015      scan_out[1] (limit) -0.001
fast   setup                 0.003     scan_in[1] (budget) +0.003      scan_in[1] (budget) -0.000
fast   hold                  0.000     tdi (budget)        -0.001      tdi (budget)        -0.001
fast   late clock to output  0.000     tdo_oe (limit)      -0.000      tdo_oe (limit)      -0.000
fast   early clock to output 0.012     scan_out[1] (limit) +0.011      scan_out[1] (limit) -0.001
====== ===================== ========= =================== =========== =================== ==========

Releases 1.2 (the clear ECO'd top) and 1.5 (that top with the low-power partition)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ===================== ========= =================== =========== =================== ==========
corner arc                   band (ns) worst before        before (ns) worst after         after (ns)
====== ===================== ========= =================== =========== =================== ==========
slow   setup                 0.008     scan_in[3] (budget) +0.008      scan_in[3] (budget) -0.000
slow   hold                  0.000     tdi (limit)         -0.002      tdi (limit)         -0.002
slow   late clock to output  0.000     tdo_oe (limit)      -0.001      tdo_oe (limit)      -0.001
slow   early clock to output 0.027     scan_out[7] (limit) +0.026      scan_out[7] (limit) -0.001
typ    setup                 0.003     scan_in[2] (limit)  +0.002      scan_in[2] (limit)  -0.001
typ    hold                  0.000     tdi (limit)         -0.002      tdi (limit)         -0.002
typ    late clock to output  0.000     tdo_oe (limit)      -0.001      tdo_oe (limit)      -0.001
typ    early clock to output 0.017     scan_out[3] (limit) +0.017      scan_out[3] (limit) -0.000
fast   setup                 0.003     scan_in[2] (budget) +0.003      scan_in[2] (budget) -0.000
fast   hold                  0.000     tdi (budget)        -0.001      tdi (budget)        -0.001
fast   late clock to output  0.000     tdo_oe (limit)      -0.000      tdo_oe (limit)      -0.000
fast   early clock to output 0.013     scan_out[1] (limit) +0.012      scan_out[1] (limit) -0.001
====== ===================== ========= =================== =========== =================== ==========

The 160 MHz grade
^^^^^^^^^^^^^^^^^

====== ===================== ========= ====================== =========== ====================== ==========
corner arc                   band (ns) worst before           before (ns) worst after            after (ns)
====== ===================== ========= ====================== =========== ====================== ==========
slow   setup                 0.003     tx2_tdata[23] (limit)  +0.003      tx2_tdata[23] (limit)  -0.000
slow   hold                  0.000     tdi (limit)            -0.001      tdi (limit)            -0.001
slow   late clock to output  0.004     tdo_oe (limit)         +0.004      tdo_oe (limit)         -0.000
slow   early clock to output 0.024     scan_out[3] (limit)    +0.023      scan_out[3] (limit)    -0.001
typ    setup                 0.001     tms (budget)           +0.001      tms (budget)           -0.000
typ    hold                  0.000     tdi (limit)            -0.001      tdi (limit)            -0.001
typ    late clock to output  0.005     tdo_oe (limit)         +0.005      tdo_oe (limit)         -0.000
typ    early clock to output 0.012     scan_out[3] (limit)    +0.011      scan_out[3] (limit)    -0.001
fast   setup                 0.001     tx2_tdata[21] (budget) +0.001      tx2_tdata[21] (budget) -0.000
fast   hold                  0.000     tdi (budget)           -0.001      tdi (budget)           -0.001
fast   late clock to output  0.006     tdo_oe (limit)         +0.005      tdo_oe (limit)         -0.001
fast   early clock to output 0.009     scan_out[3] (limit)    +0.008      scan_out[3] (limit)    -0.001
====== ===================== ========= ====================== =========== ====================== ==========

Release 1.3, the 3:1 base (with release 1.4's spares)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ===================== ========= ===================== =========== ===================== ==========
corner arc                   band (ns) worst before          before (ns) worst after           after (ns)
====== ===================== ========= ===================== =========== ===================== ==========
slow   setup                 0.003     out0_tready (budget)  +0.002      out0_tready (budget)  -0.001
slow   hold                  0.000     tms (limit)           -0.002      tms (limit)           -0.002
slow   late clock to output  0.004     tdo_oe (limit)        +0.004      tdo_oe (limit)        -0.000
slow   early clock to output 0.010     scan_out[3] (limit)   +0.009      scan_out[3] (limit)   -0.001
typ    setup                 0.002     out0_tready (budget)  +0.002      out0_tready (budget)  -0.000
typ    hold                  0.000     tdi (budget)          -0.002      tdi (budget)          -0.002
typ    late clock to output  0.005     tdo_oe (limit)        +0.004      tdo_oe (limit)        -0.001
typ    early clock to output 0.008     scan_out[2] (limit)   +0.007      scan_out[2] (limit)   -0.001
fast   setup                 0.002     out0_tready (limit)   +0.002      out0_tready (limit)   -0.000
fast   hold                  0.000     tdi (budget)          -0.001      tdi (budget)          -0.001
fast   late clock to output  0.006     tdo_oe (limit)        +0.005      tdo_oe (limit)        -0.001
fast   early clock to output 0.007     out1_tdata[1] (limit) +0.007      out1_tdata[1] (limit) -0.000
====== ===================== ========= ===================== =========== ===================== ==========

Release 1.4, the 3:1 cause ECO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ===================== ========= ===================== =========== ===================== ==========
corner arc                   band (ns) worst before          before (ns) worst after           after (ns)
====== ===================== ========= ===================== =========== ===================== ==========
slow   setup                 0.003     out0_tready (budget)  +0.002      out0_tready (budget)  -0.001
slow   hold                  0.000     tms (limit)           -0.002      tms (limit)           -0.002
slow   late clock to output  0.004     tdo_oe (limit)        +0.003      tdo_oe (limit)        -0.001
slow   early clock to output 0.010     scan_out[3] (limit)   +0.009      scan_out[3] (limit)   -0.001
typ    setup                 0.002     out0_tready (budget)  +0.002      out0_tready (budget)  -0.000
typ    hold                  0.000     tdi (budget)          -0.002      tdi (budget)          -0.002
typ    late clock to output  0.005     tdo_oe (limit)        +0.004      tdo_oe (limit)        -0.001
typ    early clock to output 0.008     scan_out[2] (limit)   +0.007      scan_out[2] (limit)   -0.001
fast   setup                 0.002     out0_tready (limit)   +0.002      out0_tready (limit)   -0.000
fast   hold                  0.000     tdi (budget)          -0.001      tdi (budget)          -0.001
fast   late clock to output  0.006     tdo_oe (limit)        +0.005      tdo_oe (limit)        -0.001
fast   early clock to output 0.007     out1_tdata[1] (limit) +0.007      out1_tdata[1] (limit) -0.000
====== ===================== ========= ===================== =========== ===================== ==========

Release 1.6, the single-port derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

====== ===================== ========= ====================== =========== ====================== ==========
corner arc                   band (ns) worst before           before (ns) worst after            after (ns)
====== ===================== ========= ====================== =========== ====================== ==========
slow   setup                 0.005     tdi (budget)           +0.004      tdi (budget)           -0.001
slow   hold                  0.000     tms (limit)            -0.003      tms (limit)            -0.003
slow   late clock to output  0.000     tdo (limit)            -0.004      tdo (limit)            -0.004
slow   early clock to output 0.020     scan_out[1] (limit)    +0.019      scan_out[1] (limit)    -0.001
typ    setup                 0.004     tdi (budget)           +0.003      tdi (budget)           -0.001
typ    hold                  0.000     tms (limit)            -0.002      tms (limit)            -0.002
typ    late clock to output  0.000     tdo (limit)            -0.003      tdo (limit)            -0.003
typ    early clock to output 0.014     scan_out[7] (limit)    +0.014      scan_out[7] (limit)    -0.000
fast   setup                 0.003     tdi (limit)            +0.002      tdi (limit)            -0.001
fast   hold                  0.000     tms (limit)            -0.002      tms (limit)            -0.002
fast   late clock to output  0.002     out1_tdata[27] (limit) +0.001      out1_tdata[27] (limit) -0.001
fast   early clock to output 0.009     scan_out[1] (limit)    +0.009      scan_out[1] (limit)    -0.000
====== ===================== ========= ====================== =========== ====================== ==========

Not checked
~~~~~~~~~~~

- Loads above the views' max_capacitance of 0.3 pF and input slews beyond
  those of an sg13g2_buf_1, which the views do not cover. Between the two
  sets of loads the error was measured at 0.05 and 0.15 pF for release 1.0 at
  fast only, where it lay between the two ends.
- Arcs of the scan shift and memory BIST modes. The views are written from
  the functional constraints, with test_mode and scan_en at 0.
- The partition's views, which are handed off as written, for rebuilding the
  top only, and carry no bands.
- Crosstalk, which neither the views nor flat timing include.
- Release 1.3 as first laid out. Its 3:1 base was laid out again with spare
  cells in release 1.4, and only that base can be built now.

Modes
-----

========= ========= ============ ============ ============ ===================
mode      clk       test_mode    scan_en      BIST select  constraints
========= ========= ============ ============ ============ ===================
func      140 / 160 0            0            free         lucerne_ec_func.sdc
mbist     140 / 160 0            0            1            lucerne_ec_mbist.sdc
shift     25 MHz    1            free         free         lucerne_ec_shift.sdc
========= ========= ============ ============ ============ ===================

test_mode and scan_en are ports, and the chip must hold both at 0 in
functional use. The BIST select is internal. The BIST controller drives it
through a register stage along the north strip (``stage_en``), and the mbist
constraints set those registers' outputs to 1, so that only the March paths
are timed in that mode. In func the select is left free, which times its
switching. In shift the tester holds test_mode at 1 for the whole pattern set
and toggles scan_en, so shift and capture both run at 25 MHz.

Each top also comes with the BISTSTAT repair (doc/plan.rst, "BISTSTAT
during rst_n"), as a level of its own in the same build folder:
``lucerne_ec_biststat`` and ``lucerne_ec_clear_biststat`` (releases 1.0 and
1.2), ``lucerne_ec_160_biststat``, ``lucerne_ec_tall_biststat`` and
``lucerne_ec_tall_cause_biststat`` (the 3:1 base and release 1.4.1, on
metal alone), ``lucerne_ec_lp_biststat``, ``lucerne_ec_sp_biststat`` and
``lucerne_ec_sp_lp_biststat``. Each has its top's ports, pins, floorplan,
partitions, budgets, register map and IDCODE, and one more cell in the TAP
(three spares on the 3:1 tops; on release 1.6's, rst_n's input buffer is
also one size up), and ``make signoff`` with the top's
settings collects its views into ``handoff_<level>/`` of that build folder.
Their Liberty views also time rst_n against tck, since it now reaches the
TAP's copy of done, and the port check takes that arc as rst_n's worst
setup where it is.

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

On a top without the BISTSTAT repair, a capture of BISTSTAT up to two tck
edges after rst_n falls can read done 1 with every pass bit 0. A tester
that resets the clk domain while it polls must then discard the reads that
follow rst_n's fall by less than two tck periods. The repaired tops read
done 0 there.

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

====== ========== ========== ========== ========================================
mode   1.0 (mW)   grade (mW) 1.5 (mW)   source
====== ========== ========== ========== ========================================
func   157.03     182.67     155.63     sign-off's power check on the sustained
                                        run, typical corner (runs 31, 34, 60)
mbist  84.2       100.9      76.1       sign-off's power check on the bench's
                                        bist run; the top's own cells plus four
                                        partition runs
shift  140.0      148.8      139.3      scripts/shift_power.tcl, an estimate
====== ========== ========== ========== ========================================

Release 1.5's figures, and release 1.2's 157.30 mW in func, are taken apart
by unit, SRAM and tree level in runs/README.rst (runs 56 and 60). With the
clocks running and no samples (a window of the bench's bist_fault run) the
block draws 17.52 mW in 1.5 and 19.20 mW in 1.2.

The functional figures are the peak. The four partitions take 149.97 mW of
the 157.03 mW in 1.0 and 174.76 mW of the 182.67 mW in the grade. The mbist
figure is averaged over the whole bist run, of which the four BIST runs take
about three quarters. The shift estimate takes every scan flop output and
chain input to toggle in half the 25 MHz cycles and propagates that through
the logic. Activity from simulation has no cell delays, so glitch power is
left out.

Not checked
-----------

- Capture patterns. No ATPG was run, so only the shift through the chains is
  checked.
- The top's Liberty model is written from the flow's one extraction, scaled
  per corner, not from sign-off's extraction.
- The chip's TopMetal2 straps and their vias onto the pads.

Estimates
---------

These figures rest on an abstract rather than on the flat netlists and are
estimates:

- The top's sign-off timing used each partition's Liberty view. Flat timing
  of both levels confirms it (1.0: setup +0.392 ns, hold +0.072 ns; grade:
  +0.092 and +0.056 ns; runs/reports/flat_timing*.txt).
- Scan shift power, from propagated activity rather than a simulation.
- The top's power, which counts each partition at the power of its own run
  (37.49 or 43.69 mW) rather than from the top's activity.
- The tap currents and the top's share of the drop, since each partition
  enters the top's grid analysis as a load at its pins, scaled from its own
  run. The partition's own drop is from its flat analysis.
- The Liberty model's port figures, which the table above compares with
  flat timing.

The peak-load power is a typical-corner figure, with the kit's SRAM power
tables, which cover every corner.
