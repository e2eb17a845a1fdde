Integration notes
=================

lucerne-ec is a hard block that the chip places between the channelizer to
the north and the demodulator to the south. The chip sees one macro,
``lucerne_ec``, with its four ``ec_band`` partitions merged into its GDS and
netlist. Its ports, registers, TAP and resets are specified in
doc/interface.rst and are not repeated here.

Every figure names the run that made it (runs/README.rst). Unless a figure
says otherwise it comes from the layouts of run 7 (partition sign-off 3) and
run 10 (top sign-off 4), whose outline is 5,381.28 x 801.36 um. The outline in
flow/common/outline.tcl has since been changed to about 5:1, so the sizes,
positions and currents below hold for that layout only, until the new one is
signed off.

Hand-off views
--------------

``make handoff`` builds both levels to their final databases and collects
the views into ``build/handoff/<level>/``, with a ``manifest.tsv`` that gives
the source and sha256 of each file. It fails when a view is missing, when the
final DEF differs from the layout that sign-off extracted, when the abstract
does not match the final DEF, or when the pin order does not match the
layout. The SPEF, IR and EM views come from ``make signoff``, which must
have run on the same layouts. ``make handoff-collect`` does the collection
alone.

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
pin order      ``pin_order.csv`` and          flow/lucerne_ec/pin_order.csv, and
               ``pins.csv``                   the placed coordinates
IR and EM      ``ir_map.png``, ``em_map.png`` scripts/ir_em.py on both sign-off
               and ``ir_em.txt``              runs
tap currents   ``tap_currents.txt``           scripts/tap_currents.py
port timing    ``port_timing.txt``            scripts/port_timing.tcl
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

The block is 5,381.28 x 801.36 um (run 10), with the long axis east-west. The
four partitions stand in a row, ``u_band0`` at the west end, with 20.16 um
channels between them. The west region, 100.32 um wide, holds the TAP, the
BIST controller, the decoder and the reset entry. The north strip (151.20 um)
holds the four delay-line SRAMs over a row of logic, and the south strip
(30.24 um) the output stages.

========= ============ ========================================================
edge      layer        pins
========= ============ ========================================================
north     Metal4       the eight input streams, rx0, tx0, rx1, tx1, rx2, tx2,
                       rx3, tx3, west to east, each above its partition
south     Metal4       out0 to out3, west to east, each below its partition
west      Metal3       clk, rst_n, the TAP and the scan ports
========= ============ ========================================================

The north and south pins are 0.4 x 1.0 um at a 2.88 um pitch, the west pins
1.0 x 0.4 um at a 3.36 um pitch. ``pin_order.csv`` lists every pin with its
edge and group in the order along the edge, and it is the order in which the
channelizer must deliver its streams. ``pins.csv`` gives each pin's centre.
``make check-pin-order`` holds the final DEF to ``pin_order.csv``, edge by
edge, and to the outline. Run 10's pins are in the listed order.

Layers
------

================= ============================================ ==================
layer             inside the block                             to the chip
================= ============================================ ==================
Metal1 to Metal5  cells, signals and the grid, with partition  obstructed over
                  signals up to Metal5                         the whole block
TopMetal1         partition supply straps, top straps and tap  obstructed, except
                  pads, and top signals over the strips        the ten tap pads
TopMetal2         nothing                                      free
================= ============================================ ==================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip can route over the block on TopMetal2 alone. At run 10 the top used
9,950 um of TopMetal1 for signals and none of TopMetal2.

Supply taps
-----------

The block's only supply pins are ten TopMetal1 pads in the north strip, a
VDD pad just west and a VSS pad just east of x = (2i+1) W/10 for i = 0 to 4,
where W is the block width. Each pad is 10 um wide, 2 um from its partner,
and runs from y = 741.44 to 800.80 um (run 10). The chip's TopMetal2 straps
must land on all ten. Nothing else feeds the block.

The current of each pad below comes from the top's grid analysis at run 10,
summed over the segments that leave the pad (``make tap-currents``). Peak
load is the testbench's sustained run, 154.6 mW at 1.2 V, so 128.8 mA a
rail. The pads do not share the load evenly, because the east and west pads
also feed the ends of the block.

===== ===================== ============ ============
pad   x (um)                peak (mA)    1.25 x (mA)
===== ===================== ============ ============
VDD0  527.13 to 537.13      27.4         34.3
VDD1  1,603.39 to 1,613.39  24.5         30.7
VDD2  2,679.64 to 2,689.64  19.8         24.7
VDD3  3,755.90 to 3,765.90  25.8         32.2
VDD4  4,832.15 to 4,842.15  31.3         39.2
VSS0  539.13 to 549.13      29.7         37.2
VSS1  1,615.39 to 1,625.39  23.0         28.8
VSS2  2,691.64 to 2,701.64  19.7         24.6
VSS3  3,767.90 to 3,777.90  23.8         29.7
VSS4  4,844.15 to 4,854.15  32.7         40.8
===== ===================== ============ ============

The block keeps the specification's 24 mV of static drop a rail, at 1.25
times peak load, for itself, from the pads inward. It used 7.27 mV on VDD
and 8.23 mV on VSS (scripts/ir_em.py on runs 7 and 10). The chip's TopMetal2
and its vias onto the pads must stay within the chip's own share. Note that
the block is not signed off for current density. Next to the taps a Metal1
rail carries 106% of its DC limit, a delay-line SRAM's Metal4 supply pin
84.6% and the Metal5 bus 71.7%, against 70% allowed (signoff/pending, row
``ir_em``).

Clocks and port budgets
-----------------------

========= ============ ============================ ========= ==========
clock     frequency    insertion delay, slow / typ  skew      port skew
                       / fast (ns)
========= ============ ============================ ========= ==========
clk       140 MHz      2.99 / 1.92 / 1.29           0.364     0.191
tck       20 MHz       0.51 / 0.32 / 0.21
========= ============ ============================ ========= ==========

The insertion delay is the mean arrival at the top's registers from the clk
or tck pin, as sign-off measured it at run 10. A partition's own tree adds
1.00 / 0.63 / 0.41 ns behind its clk pin (run 7), and the top's tree balances
the partitions' registers against its own. clk is 25 MHz in scan shift.
Setup uncertainty is 200 ps and hold uncertainty 50 ps on both clocks.

Every stream input has 2.9 ns of input delay and every stream output 3.2 ns
of output delay, tready included. Both count from the mean clock arrival at
the block's port registers, so the channelizer and the demodulator must count
from the same edge at their own registers. The TAP inputs get 20% and its
outputs 30% of the tck period, and the scan and test ports 25% of the clk
period. rst_n and trst_n are bounded at 7.0 ns rather than timed against a
clock.

The Liberty model was compared with flat timing of the routed layout, with
the same clock, drivers and loads in both, a zero budget at every stream port
and 5% derates on the flat netlists (``make port-timing`` on runs 7 and 10).
Setup is how long before a clk edge at the pin the data must be at its pin,
so a negative figure means that it may come after the edge. Clock to output
is from the edge at the clk pin.

============ ====== =============== ========== ========= ===============
port group   corner figure          model (ns) flat (ns) difference (ns)
============ ====== =============== ========== ========= ===============
rx inputs    slow   setup           -0.207     -0.365    -0.158
rx inputs    typ    setup           -0.267     -0.285    -0.018
rx inputs    fast   setup           -0.259     -0.200    +0.059
tx inputs    slow   setup           0.266      0.137     -0.129
tx inputs    typ    setup           0.004      -0.020    -0.024
tx inputs    fast   setup           -0.109     -0.069    +0.040
out tready   slow   setup           0.065      -0.016    -0.081
out tready   typ    setup           -0.077     -0.110    -0.033
out tready   fast   setup           -0.176     -0.175    +0.001
out outputs  slow   clock to output 4.708      5.004     +0.296
out outputs  typ    clock to output 3.084      3.143     +0.059
out outputs  fast   clock to output 2.138      2.083     -0.055
rx/tx tready slow   clock to output 4.229      4.495     +0.266
rx/tx tready typ    clock to output 2.807      2.838     +0.031
rx/tx tready fast   clock to output 1.971      1.890     -0.081
============ ====== =============== ========== ========= ===============

The model is pessimistic on setup at the slow corner, and optimistic on
clock to output by up to 0.30 ns there. Chip timing with the model should
therefore keep 0.3 ns in hand on the out and tready outputs at the slow
corner, or time those paths with the netlist and SPEF. For example, at slow
out0_tuser leaves 5.00 ns after the edge at the clk pin in flat timing. That
is 2.01 ns after the mean arrival of 2.99 ns, well inside the 3.94 ns that
the 3.2 ns output budget leaves the block.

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
tready. On the final netlists every tready was high from the 262nd clk edge
after the release (four-state run, runs/reports/netlist_checks.txt).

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

The functional streams stall during a run. On run 10's netlists a clean run
read done after 22.4 us and 14 polls with all pass bits set, and a stuck bit
in band 2's DFT state SRAM cleared exactly pass bit 10
(runs/reports/netlist_checks.txt). Those netlists predate the port B March,
so a run on the next layout takes longer (doc/interface.rst, "Memory BIST").

Scan
----

The block has eight chains from ``scan_in[i]`` to ``scan_out[i]``, 678 flops
each and 5,424 in all (run 10). Top chain i runs through a share of the top's
registers, one lockup latch, and then through chains 2(i%2) and 2(i%2)+1 of
partition u_band(i/2). The lockup latch is open while clk is low. The shift
check clocked a pattern through all eight chains at 25 MHz
(runs/reports/netlist_checks.txt). The TAP's registers, on tck, are not on
the chains. In functional use scan_out is not defined.

Power
-----

====== ========================= ===================================
mode   power                     source
====== ========================= ===================================
func   154.6 mW, of which each   sign-off's power check on the
       partition takes 36.95 mW  sustained run, typical corner
                                 (runs 7 and 10)
mbist  not measured
shift  not measured
====== ========================= ===================================

The four partitions take 147.8 mW of the 154.6 mW. Within a partition the
three SRAMs take 19.9 mW of the 36.95 mW.

Not checked
-----------

- Power in mbist and shift.
- Capture patterns. No ATPG was run, so only the shift through the chains is
  checked.
- Current density next to the taps, which misses its limit (see Supply taps).
- Hold figures of the Liberty model against flat timing. Only setup and clock
  to output were compared.
- The Liberty model is written from the flow's one extraction at every
  corner, not from sign-off's extraction of that corner.
- The layouts of runs 7 and 10 do not yet hold the port B BIST March.
- The chip's TopMetal2 straps and their vias onto the pads.

Estimates
---------

These figures rest on an abstract rather than on the flat netlists and are
estimates:

- The top's sign-off timing at run 10 used each partition's Liberty view.
  Flat timing of both levels confirms it (setup +0.379 ns, hold +0.077 ns,
  runs/reports/flat_timing.txt).
- The tap currents and the top's share of the drop, since each partition
  enters the top's grid analysis as a load at its pins, scaled from its own
  run. The partition's own drop is from its flat analysis.
- The Liberty model's port figures, which the table above compares with
  flat timing.

The peak-load power is a typical-corner figure, with the kit's SRAM power
tables, which cover every corner.
