lucerne-ec specification
========================

lucerne-ec removes the transmit echo from the receive path of a full-duplex
coax modem. It holds four identical sub-band cancellers. Each one delays its
transmit reference by the bulk echo delay, transforms it with a damped sliding
DFT, weights every bin, sums the products and subtracts the sum from the
received sample. The weights adapt by normalized LMS in the transform domain.
The block is built in IHP SG13G2 for 140 MHz at the slow corner (1.08 V,
125 C).

This document is the specification. doc/interface.rst gives the ports,
registers, packets, TAP, memory BIST and resets. doc/integration.rst covers
hand-off. doc/design_review.rst keeps the review of the plan.

Levels
------

=========== ============== ====================================================
level       module         contents
=========== ============== ====================================================
top         ``lucerne_ec`` four delay lines with frame feeders, eight stream
                           input stages, four output stages, configuration
                           decoder, memory BIST controller, IEEE 1149.1 TAP,
                           reset synchronizer; four
                           ``RM_IHPSG13_1P_256x32_c2_bm_bist``
partition   ``ec_band``    placed four times as ``u_band0`` to ``u_band3``:
                           sliding DFT, power estimate and step, weight
                           update, output product, sum and error, BIST
                           interface; ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for
                           the DFT state and for the weights,
                           ``RM_IHPSG13_2P_256x16_c2_bm_bist`` for the powers
=========== ============== ====================================================

``BINS`` is a parameter of both modules. The value in use is given in the
README. It must lie between 48 and 96.

Arithmetic of one sub-band
--------------------------

All values are two's complement integers. A complex value has its real part
(I) in bits 15:0 and its imaginary part (Q) in bits 31:16 wherever it is
stored or passed. ``>>>`` is an arithmetic shift right (rounds toward minus
infinity). ``sat_n(v)`` clamps v to the range of an n-bit signed number.
``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for s > 0 and v for s = 0, so halves
round up.

Frame n of a sub-band is the n-th frame since the last memory clear. It brings
the received sample d[n] and the delayed references ``x_new = x[n-D]`` and
``x_old = x[n-D-BINS]``, where x[m] is the transmit sample of frame m and
x[m] = 0 for m < 0.

Constants
~~~~~~~~~

The damping factor is r = 1 - 2^-10. The twiddle table has BINS entries::

    c_k = round(r * cos(2*pi*k/BINS) * 2^15)      16-bit signed
    s_k = round(r * sin(2*pi*k/BINS) * 2^15)      16-bit signed
    RN  = round(r^BINS * 2^15)                    16-bit unsigned

round() is to nearest with halves away from zero. Because r * 2^15 = 32736
and each entry is off by at most half an LSB per part, every pole of the
recursion lies below 32737/32768 in magnitude, so rounding noise decays
instead of building up. rtl/ec_twiddle_rom.sv holds the table. It is written
by scripts/gen_twiddle.py from BINS and committed with its generator.

Per frame (once)
~~~~~~~~~~~~~~~~

For each part (I and Q)::

    old  = rnd(RN * x_old, 15)          17-bit
    u    = x_new - old                  18-bit
    us   = rnd(u, 6)                    12-bit signed

Per bin k = 0 .. BINS-1
~~~~~~~~~~~~~~~~~~~~~~~

X, w and P are read from the SRAMs as left by frame n-1 (zero after a
clear). e8 is the rounded error of frame n-1 (zero after a clear).

DFT state::

    v_re = X_re + us_re,  v_im = X_im + us_im                      17-bit
    X'_re = sat_16(rnd(c_k*v_re - s_k*v_im, 15))
    X'_im = sat_16(rnd(c_k*v_im + s_k*v_re, 15))

Magnitude and power, from the old X::

    a = max(|X_re|, |X_im|),  b = min(|X_re|, |X_im|)             17-bit
    m = min(255, (a + (b >> 1)) >> 6)                             8-bit
    P' = P + ((m*m - P) >>> beta)                                  16-bit unsigned

Step, from the old P and the same m::

    s = step_shift + flog2(max(P, m*m))        flog2(0) = 0, s is 0 .. 30

Weight update, from the old X and the previous error::

    p_re = e8_re*X_re + e8_im*X_im                                 25-bit
    p_im = e8_im*X_re - e8_re*X_im
    w'_re = sat_16(w_re + rnd(p_re, s))
    w'_im = sat_16(w_im + rnd(p_im, s))

When the band's ``adapt`` bit is 0, w' = w. rnd() rounds the shifted product
to nearest, so a converged weight under a zero-mean error gets a zero-mean
update. A plain truncating shift would pull every weight down by half an LSB
per frame.

Product, from the new values::

    q_re = w'_re*X'_re - w'_im*X'_im                               33-bit
    q_im = w'_re*X'_im + w'_im*X'_re

X', w' and P' are written back to the bin's SRAM words.

After the last bin
~~~~~~~~~~~~~~~~~~

::

    A    = sum over k of q_k                                       40-bit
    y    = rnd(A, 14)
    e    = sat_16(d - y)            per part, the cancelled output
    e8   = sat_8(rnd(e, 8))         per part, kept for frame n+1

Weights have 14 fractional bits. The DFT input is scaled by 2^-6, so with
64 bins a weight of magnitude one in every bin reproduces a delayed copy of
the reference. The saturation in e8 makes +32767 give +127, never -128.

The step normalization gives an effective LMS step of about
2^-(4 + step_shift) per frame, summed over the bins.

Frame schedule and pipeline
---------------------------

A partition starts at most one frame every BINS + 6 cycles and handles one bin
per cycle. The plan's stage list (R0, R1, U1, U2, P1, P2, E) did not fit
140 MHz once the step needed m*m, so the update and the error each take one
more stage. A frame is taken from the partition's input registers in cycle A,
and bin k is in stage s in cycle A + 1 + k + s.

===== ===== ==================================================================
stage name  work
===== ===== ==================================================================
0     R0    address to the state SRAM
1     R1    state read data into a register, no logic
2     U1    magnitude m; address to the power SRAM
3     U2    m*m; address to the weight SRAM
4     U3    P' and s; e8 x conj(X) products; v = X + us; twiddle lookup
5     U4    w' with rounding and saturation; X' with rounding and saturation;
            P' written back
6     P1    w' x X' products; X' and w' written back
7     P2    sum into the accumulator
8     E1    after the last bin only: e = sat16(d - y)
9     E2    e8 rounded and saturated; e into the result buffer
===== ===== ==================================================================

Each SRAM is read just before its value is needed, which saves about 110
delay registers. Write-back goes through port B. The next frame reads the
same bin BINS + 6 cycles after this frame read it, so every write-back is at
least BINS cycles ahead of that read.

Error loop. The loop runs through six register stages: the e8 x conj(X)
product (U3), w' (U4), the product (P1), the accumulator (P2), e (E1) and e8
(E2). For a frame taken in cycle A, the last bin is in E2 in cycle
A + BINS + 9, and e8 holds the new value from cycle A + BINS + 10. Bin 0 of
the next frame, taken at A + BINS + 6 at the earliest, reaches U3 in cycle
A + BINS + 11, so e8 is ready with one cycle to spare. The frame pitch allows seven stages.

Latency. A result can be taken BINS + 11 cycles after its frame is taken
(75 cycles with 64 bins).

Memory clear
------------

After every release of ``rst_n`` and after every memory BIST run, all 16
SRAMs are written with zeros through their functional write ports, all words
in parallel (256 cycles). The e8 registers and the delay-line pointers are
cleared at the same time. Frames of every band then count from n = 0.

The clear of e8 cannot be seen at the ports. Frame 0 after a clear reads X = 0
in every bin, so its weight update e8 x conj(X) is zero whatever e8 holds, and
frame 0 sets e8 before frame 1 reads it. For the same reason, an e8 register
that loaded its rounded e in every cycle, rather than at the end of each
frame, would behave the same, because e changes only at the end of a frame.
We clear e8 anyway so that a four-state simulation carries no unknown into
frame 0.

Clocks and modes
----------------

``clk`` clocks everything but the TAP, at 140 MHz in functional use and in
memory BIST, and at 25 MHz during scan shift. ``tck`` clocks the TAP at
1 to 20 MHz and is asynchronous to clk. Two signals cross between them, the BIST
request level (tck to clk) and the BIST result (clk to tck); both are covered
in doc/interface.rst. Each crossing is bounded to one clk period in the
constraints, at most 7.0 ns (7.0 ns for 1.0, 6.25 ns for the 160 MHz grade).

Each partition has its own clock tree from its clk pin. The top's tree drives
the top's registers and SRAMs and the four partition clock pins, balanced
against the insertion delay that each partition's timing model gives.

========= ====================== ==================================================
mode      clk, 1.0 / grade       held by case analysis
========= ====================== ==================================================
func      7.142 / 6.25 ns        test_mode = 0, scan_en = 0; the BIST select is free
mbist     7.142 / 6.25 ns        test_mode = 0, scan_en = 0, BIST select = 1
shift     40 ns                  test_mode = 1; scan_en is free
========= ====================== ==================================================

Setup uncertainty is 200 ps and hold uncertainty 50 ps in every mode. Cells
and nets carry 5% derates, early and late.

Main sizes and margins
----------------------

Macro area. The partition holds two two-port 256x32 SRAMs of 702.83 x
136.97 um (96,267 um2 each) and one two-port 256x16 SRAM of 419.95 x 136.97 um
(57,521 um2), 250,054 um2 in all. The top holds four single-port 256x32 SRAMs
of 416.64 x 118.78 um (49,488 um2 each). With four partitions the block holds
1,198,166 um2 of SRAM.

Outline. The plan's first estimate was 87,000 cells at about 25 um2 each,
which gave a core of 5,700 x 1,140 um at 52%. The partition came out at about
16,600 cells and 230,000 um2 after routing, less than half of that estimate,
and the top at about 4,500 cells. The outline was therefore set from measured
area at RTL freeze, and its shape from the chip floorplan's 5:1, in
flow/common/outline.tcl:

============================== =============== =====================================
figure                         value           source
============================== =============== =====================================
partition cells, routed        230,000 um2     partition route stage (230,108 um2)
top cells                      125,000 um2     top synthesis (111,470 um2) plus scan,
                                               tree and repair at the partition's rate
SRAMs                          1,198,166 um2   LEF outlines
block core at 52%              4.313 mm2       (4 x 230,000 + 125,000 + 1,198,166) / 0.52
block height                   929.88 um       square root of area / 5, on the row grid
block width                    4,638.24 um     100.32 um west region, four partitions,
                                               three 20.16 um channels
partition width                1,119.36 um     the rest of area / height, in whole sites
north strip                    166.32 um       delay-line SRAM (118.78 um) and a 45 um
                                               logic row
south strip                    30.24 um        output stages
partition height               733.32 um       the rest
============================== =============== =====================================

The block is 4.99:1. Its core is 4.313 mm2, within the 4.29 to 4.335 mm2
that the outline was frozen at. The partition's own ratio is about 59%.

A first cut of the 5:1 outline kept the north strip at 151.20 um. Its 30 um
logic row then had to carry each feeder's three 32-bit frame buses east-west
to its partition's pins, and global routing of the top overflowed there
(3.8% of the die above capacity, up to 245% over the band 0 feeder). The
detailed route stalled at about 90 markers. The logic row was raised to
45 um and the partition's north pin window narrowed to 180 um, so the buses
drop into it rather than spreading along the row. Global routing of the top
then stayed at 1.5% of the die above capacity, about as much as on the
earlier outline, and the detailed route closed.

Floorplan. The partitions sit in a row, u_band0 at the west end, all in the
same orientation, with 20.16 um channels that hold only supply straps. The
west region holds the TAP, the BIST controller, the decoder and the reset
entry. The north strip holds each band's delay-line SRAM (R0, pin edge
facing south) above its partition, with the band's input stages, feeder and
register stages in a logic row below it. Each delay-line SRAM stands as
close to its partition's north pin window as the band's receive pins (west
of it), transmit pins (east of it) and the tap columns allow, so the SRAMs
of bands 2 and 3 sit further west in their slots than those of bands 0 and
1. The south strip holds the output stages.

At 1,117 um the partition's core is too narrow for the first plan's north
row, where the state and power SRAMs (702.83 and 419.95 um) stood side by
side with a pin window between them. The three SRAMs are therefore arranged
by what their read data feeds. The state SRAM sits at the north-west corner
(R0, pins facing south) and the weight SRAM at the south-west corner (MX,
pins facing north), so the DFT, product and error stages that read both lie
in the datapath between them. The power SRAM stands against the east edge,
halfway up (R0). Its pins face south, towards the step and weight-update
logic beside the weight SRAM, which its read data feeds. The partition's
north pins (138 of them) lie on Metal4 at least two tracks (0.96 um) apart,
which takes 132 um, in a 180 um window just east of the state SRAM, where the
north-east corner leaves them free. Its 34 result pins lie on the south edge
east of the weight SRAM. SRAMs are never rotated by 90 degrees, so their
vertical Metal4 supply pins cross the horizontal Metal5 straps.
flow/lucerne_ec/pin_order.csv gives every pin of the block.

Power grid. Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps. A partition routes signals up to Metal5, and its TopMetal1 straps
(8 um wide, 40 um pitch per net) are its supply pins. Metal5 straps of 2 um at
a 20 um pitch cross every SRAM's supply pins. At the top, the only supply pins
are ten TopMetal1 pads in the north strip, a VDD pad just west and a VSS pad
just east of x = (2i+1) W/10 for i = 0 to 4. A Metal5 bus over the delay-line
SRAMs carries current east-west, and TopMetal1 stubs join it to the north ends
of the partitions' straps. TopMetal2 belongs to the chip and stays empty.

The tap region is designed from the tap current. The peak load is about
157 mW, so at 1.25 times that load about 164 mA flow in each net at 1.2 V,
or 33 mA a tap and net on average (the taps at the block's ends carry a
little more), half of it east and half west. Each pad is the top of a 10 um
TopMetal1 column of its net that runs down to just above the partitions and
crosses every bus strap, so the current enters all of the bus at once. Where
a partition strap of the column's net lies under the column by at least 4 um,
a foot joins them directly. Otherwise the column's current reaches the
partition through the bus and the nearest stubs. The column carries
3.3 mA/um against 10.5 allowed, and a TopVia1 cut about 0.2 mA against 0.98.
The delay-line SRAMs keep at least 20 um clear of the columns, so far less
of the tap current takes an SRAM's own Metal4 pins as a path than on the
earlier outline. The worst such pin reached 84.6% of the DC limit there, and
46.4% on the final layout, in band 3's SRAM 20 um from tap 4's columns. All
shares here are of the DC limit, whose 70% is the target.

Along the bus the current density is set by its Metal5: 16.5 mA over nine
straps of 2.66 um a net is 0.69 mA/um, 35% of the limit if shared evenly.
Any rail that joins the grid at two places beside the bus takes a share of
that current. Metal1 has 0.76 times the conductance of Metal5 per um of width
and half its limit, so such a rail runs at about 1.5 times the bus's share of
its limit, more where the bus current crowds next to a column. On the first
layout of this outline the bus reached 47.5% and a rail 91%. Since the bus
current falls off linearly over the 464 um to the midpoint between taps, a
rail 150 um from a tap carries about two thirds of that, about 62%. So the
north strip has no rows within 150 um of a tap, and in their place the bus
fills every row from the logic row up with Metal5, except over the
delay-line SRAMs and in the logic row below them, whose routes need the
tracks. The composed check then gave 15.7% in the top's rails and 39.8% in
the bus (runs/README.rst, run 20).

Supply. The limits are 24 mV of static drop (2% of 1.2 V) and 70% of the DC
current density limit, both at 1.25 times the peak-load power. At the peak
load itself these become 1.6% (19.2 mV) and 56%. The drop is shared as 1.2%
(14.4 mV) for the top, from the taps to the partitions' TopMetal1 pins, and
0.4% (4.8 mV) for a partition, from the north ends of its TopMetal1 straps to
its cells. The drops of the two levels add. The bus itself, fed evenly by the stubs
over the 464 um between a tap and the midpoint to the next, drops about
13 mA x 4.3 mohm/um x 464 um / 2 = 13 mV at the peak load, most of the top's
share. Sign-off's analysis of the routed top, at 1.25 times the peak load,
gave 5.1 mV at the worst partition feed and 6.4 mV composed with the
partition's own 1.3 mV (run 20), because the partitions' straps and the
Metal5 next to the taps share the bus's current.

Port budgets. North streams have 2.9 ns of input delay, which leaves 4.24 ns
of the 7.142 ns period for the input register's path. South streams have
3.2 ns of output delay, which leaves 3.94 ns from the clock to the port. Both
stream directions are registered at the port. A partition port gives 60% of
the period (4.29 ns) to the top's side and 40% (2.86 ns) to the inside, and
every partition port is registered at its pin.

SRAM read stage. The SRAMs deliver data 5.25 to 5.5 ns after the clock at the
slow corner. With 5% derate, 0.2 ns of uncertainty and the test-mode gate in
front of the capture register, about 1 ns is left for wire and setup. So the
read data goes straight into registers, and the SRAM pin edges face the
logic that they feed.

160 MHz grade
-------------

The grade is release 1.0's RTL, outline, pins, tap pads and SRAMs, closed at
6.25 ns in func and mbist. Scan shift stays at 25 MHz. ``make GRADE=160``
builds it into build/g160 and signs it off with signoff/\*_160.toml. Every
constraint reads the period from constraints/clk_period.tcl, so the values
derived from it follow:

============================== =============== ===============
figure                         1.0 (7.142 ns)  grade (6.25 ns)
============================== =============== ===============
partition pin, top's share     4.285 ns        3.750 ns
partition pin, inside          2.857 ns        2.500 ns
scan ports (25% of clk)        1.786 ns        1.563 ns
crossing and reset bounds      7.0 ns          6.25 ns
north stream input, inside     4.24 ns         3.35 ns
south stream output, inside    3.94 ns         3.05 ns
============================== =============== ===============

The stream figures are before the 0.2 ns of setup uncertainty. The crossing
and reset bounds are one clk period, held to the specification's 7.0 ns
where the period is longer. Stream budgets (2.9 ns in,
3.2 ns out), uncertainties, derates and every other target are as for 1.0.

SRAM clocks. At 6.25 ns the read stage no longer fits. With the SRAM clocked
with its read registers, 5.4 ns of access time, 5% derate, 0.2 ns of
uncertainty and the 0.32 ns setup of a scan flop leave nothing for the wire,
and release 1.0's layout timed at 6.25 ns misses by 0.45 ns on exactly these
paths: u_feeder1's delay-line SRAM to frame_ref_new[25] at the top and the
power SRAM to power_read[8] in the partition. The next class at the top,
recovery from the reset synchronizer, has 1.8 ns to spare.

The grade therefore clocks every SRAM ahead of its read registers. Once the
tree is built, all clock pins of each SRAM (A_CLK and A_BIST_CLK of a delay
line, and B_CLK and B_BIST_CLK too on a two-port macro) move to a buffer of
their own, placed beside those pins. It is driven from the tree buffer whose
arrival, with the new buffer and its wire, lies closest to the read
registers' mean arrival at slow less 0.45 ns in the partition and 0.65 ns at
the top (flow/common/sram_clock.tcl, SRAM_CLOCK_LEAD and TOP_SRAM_CLOCK_LEAD
in the Makefile). Only buffers that the clk port reaches
through tree buffers and inverters alone are taken, never one behind a clock
gate, which would stop the SRAM with the gate's registers. The lead is
measured at the SRAM's pins. At the fast corner it is smaller, because the
tree's delays are (0.10 to 0.19 ns where 0.32 to 0.53 ns are reached at
slow), so hold into the SRAMs is set by the fast corner. The read path gains the lead. The input
side gives it up from setup slack, which is at least 1.7 ns at the slow
corner on every SRAM input (B_ADDR of the state SRAM is the least), and gains
it on hold, where the delay-line SRAM's A_DIN needs 0.88 ns at slow and the
partition SRAMs' B_DIN had 0.09 ns in hand at fast. Port A and port B of a
two-port SRAM share the buffer, so a port B write and a port A read keep
their relation. Each level's cts and final reports (cts.sram_clock.rpt,
final.sram_clock.rpt) give every SRAM's arrival against its read and input
registers at both corners.

The tree itself stays the tree builder's, as for 1.0 (runs/README.rst "Top
clock tree"). Taking the SRAMs off the clock net before the tree was built
made the builder's partition tree 0.2 ns deeper (1.33 against 1.11 ns of
insertion), and the top's tree followed it to 3.5 to 3.9 ns, so the SRAMs
are moved after the tree instead.

Hold margin at the top. Release 1.0 repairs hold at the top 0.1 ns past its
limit, which hold into the SRAMs needed. With the SRAMs ahead of their input
registers the grade repairs to 0.05 ns (TOP_HOLD_MARGIN). At 0.1 ns, repair
put two 0.6 ns delay cells on stream inputs whose hold then stood 0.5 ns
past its limit at the fast corner, and their setup missed by 0.42 ns. The
smaller margin is no cure in itself. A later placement still got two such
cells on tx0's inputs, and the ECO stage below mends what they cost.

Timing views. The partition's views are timed as sign-off times the
partition: OpenROAD's extraction of the final DEF with the kit's rules, its
capacitance scaled 1.12 at slow and 0.88 at fast, and the flow platform's
copy of the standard cells' Liberty (revision 0.1.3). The router's own
extraction reads about 5% more capacitance, and the kit's revision 0.1.4
about 3% more cell delay, so a view from those stood 0.23 ns behind the
grade partition's own sign-off, and its minimum period (6.31 ns) failed at
the top. Both grades build the partition's views so. The top's own model,
which only the chip reads, stays on the router's extraction and the kit's
Liberty, because that reads closer to flat timing (0.17 ns optimistic on
clock to output at slow, against 0.26 ns the other way).

Area. The outline is 1.0's, and the grade's faster logic must still fit
its 2-point allowance over 52%. Synthesized at 6.25 ns with 1.0's extra 5%
derate and repaired as for 1.0, the partition held 240,769 um2 of cells and
the block came to 54.30%. The grade's synthesis runs without the extra
derate (SYNTH_DERATE), since its estimate misses the period anyway, and the
partition's repair gives slack beyond its target back for area
(PNR_SPEND_SLACK). The partition then holds 236,796 um2, and the block
53.92% (runs/README.rst, run 32).

ECO. Whatever the routed top still misses is mended on route.odb by a
scripted stage (flow/lucerne_ec/eco.tcl, ``make top-eco GRADE=160``). It
times with sign-off's extraction and Liberty, one corner a session, and takes
as failing every endpoint under 0.03 ns, and every slew or load over 90% of
its limit. Setup repair may only size cells and add buffers. Every placed
cell goes back where it stood, and a new size that then overlaps a neighbour
or leaves its row is taken back. Hold repair runs with every cell locked.
Only the nets whose pins changed are routed again, and a second pass repeats
all of it on the first pass's result, extracted afresh. Sign-off's [frozen]
check compares the result with the routed database (pins, pin order, outline,
no placed cell moved). The top's SRAMs lead by 0.65 ns rather than 0.45 ns,
because at 0.45 ns the delay-line reads still missed by 0.038 ns after two
passes, while their inputs keep at least 2.2 ns of setup at slow.

Power, drop and current density. The grade's peak load is 182.67 mW, 16%
above 1.0's 157.03 mW (43.69 against 37.49 mW a partition). At 1.25 times
that load each rail carries 190 mA, or 32 to 46 mA a pad. The composed drop
is 7.59 mV on VDD and 7.04 mV on VSS against 24 mV, and the worst supply
segment, the same Metal4 pin of band 3's delay-line SRAM, reaches 54.1% of
its DC limit against 70% (46.5% in 1.0). The bus's own estimate above scales
to about 15 mV at the peak load, just over the top's 14.4 mV share, but the
measured drop stays far below it, because the partitions' straps share the
current. Memory BIST draws 100.9 mW and scan shift an estimated 148.8 mW,
both below the functional peak, so the check at 1.25 times the functional
peak covers them.

Per-band clear (release 1.2)
----------------------------

Release 1.2 adds the CLEAR register (doc/interface.rst, "Clearing a band")
to release 1.0's routed 140 MHz top as a functional ECO. The partition's
routed database, views and sign-off are reused unchanged, and the 160 MHz
grade stays as released in 1.1, without CLEAR.

The partition already does all that a clear needs. Its clear engine
(ec_band_clear) leaves RUN for TEST while bist_en is high and clears its
three SRAMs and e8 after bist_en falls, and feeder b clears its delay line
and restarts its write pointer on the same fall. A single cycle of bist_en,
with every BIST MEN low, is therefore a clear of band b, and the change is
made at the top alone.

Logic added at the top:

- the decoder decodes address 0x03, gives one start pulse per band on a
  write, and returns the sequencers' busy bits on a read; ID becomes 0xEC02
  and the TAP's IDCODE version 2;
- one sequencer per band (ec_clear_seq), beside feeder b in the north
  strip. It holds the feeder from the write on, waits for 8 cycles of the
  feeder's idle, raises its own clear flop for one cycle and holds the feeder
  until its idle returns. It has 6 flops;
- the clear flop is ORed onto band b's bist_en pin and feeder b's BIST
  select after the strip's registers, and the sequencer's hold onto feeder
  b's hold. The strip's stage_en and stage_hold are shift registers from band
  0 to band 3, so a clear put into them would reach the bands further east a
  cycle and two later;
- from its pulse to its end, the sequencer takes band b's idle out of the
  strip's idle chain, so a BIST run that starts meanwhile drains until the
  clear has ended. A sequencer that has not pulsed yet drops its request when
  the strip's BIST hold reaches it, since the BIST run ends with the same
  clear. The pulse needs the hold low, and the hold reaches band b at most
  b + 2 cycles after the start, so the BIST drain has counted at most 8 of
  its 32 cycles when the lowered idle reaches the controller.

The hold is raised in the cycle of the write itself, so on band 0 no sample
beat behind the command is paired before the clear. After its pulse the
sequencer waits 8 cycles, for the partition's idle to fall behind its pin
registers and the feeder's delay-line clear to begin, before it waits for
the idle to return. A request is dropped on the level of the BIST hold, so a
write that arrives while the hold is high is dropped at once. Commands share rx0 with
band 0's samples, so a clear of band 0 stalls rx0 for its length; command
beats already in rx0's input stage ahead of any sample are still executed.

ECO plan. The patched RTL (eco/clear/) is synthesized with release 1.0's
script and settings. A cone comparison of the released and the patched
netlists, by random simulation from the registers, ports and macro pins that
both share, finds the endpoints whose function changed. Each changed cone is
rebuilt in the routed database from the patched netlist, reusing every net of
the routed design that carries the same function, so only new logic is
added. Cells that no longer drive anything are removed. New cells are placed
at the mean of the pins they join and legalized with every start cell
locked, new flops become scan flops stitched into the nearest top chain, and
only the changed nets are routed. Timing, slew and load are then repaired
as the 160 MHz grade's timing ECO does. The expected change, from the
patched netlist, is 293 cells of new logic (24 flops, the sequencers, the
ORs, the decoder's new decode and the rebuilt reply bits) and 117 cells
removed. Repair adds to it. Eight new nets cross the north strip between the
decoder and the sequencers (a start pulse east and a busy bit west for each
band), up to 3.7 mm, which at slow needs a repeater every 250 um or so, about
60 buffers, and new loads on reused nets at the kit's fanout limit of 8 take
a buffer each. The first run on this plan's estimate of 400 cells added
and 1,500 nets rerouted came out at 413 and 1,607 (the detailed router also
rewires neighbours of the changed nets). The ECO's sign-off goals are
therefore at most 500 cells added, 200 removed, 0 start cells moved and
2,000 nets rerouted.

3:1 derivative (release 1.3)
----------------------------

A second chip floorplan gives the block a slot about 1,200 um high, with the
channelizer still to the north and the demodulator to the south. Release 1.3
is release 1.2's function laid out again for it at both levels, at 140 MHz,
with the same cells, SRAMs, clocks, modes, ports, port budgets and limits.
The partition is the released RTL. The top is the released RTL with
eco/clear/ applied to a copy and synthesized from the start, so its ID reads
0xEC02 and its IDCODE version is 2. ``make signoff OUTLINE=tall`` builds both
levels into build/tall and signs them off as ec_band_tall and
lucerne_ec_tall.

The derivative's outline, floorplan, pin order and power grid scripts are
files of its own (flow/common/outline_tall.tcl, flow/ec_band_tall/,
flow/lucerne_ec_tall/). Every other stage script is shared unchanged and
finds its objects by query. No shared script takes a new variable; make
picks the derivative's files, and the stage stamps of releases 1.0 and 1.1
are the same before and after the change.

Outline. The area is the 5:1 layout's, from the same measured cells and
SRAMs at 52% (4.313 mm2). Only the aspect changes.

============================== =============== =====================================
figure                         value           source
============================== =============== =====================================
block core at 52%              4.313 mm2       as for the 5:1 outline
block height                   1,198.26 um     square root of area / 3, on the row grid
block width                    3,599.52 um     100.32 um west region, four partitions,
                                               three 20.16 um channels
partition width                859.68 um       the rest of area / height, in whole sites
north strip                    181.44 um       delay-line SRAM rows (120.96 um) and a
                                               60 um logic row
south strip                    30.24 um        output stages
partition height               986.58 um       the rest
partition core                 857.76 x 979.02 0.96 um and 3.78 um margins
============================== =============== =====================================

The block is 3.00:1 and its core 4.313 mm2, inside the 4.29 to 4.335 mm2
goal. The partition holds its cells and SRAMs at 57% of its core by the
outline's figures (56.5% placed), against 59% on the 5:1 outline.

Taps and pin window. The taps stay beside x = (2i+1) W/10, now 720 um apart
at 360, 1,080, 1,800, 2,520 and 3,240 um. In the bands' slots they fall at
259.6 um (band 0), 99.7 and 819.6 um (band 1), 659.7 um (band 2) and 499.7 um
(band 3) from the slot's west end. A delay-line SRAM (416.64 um) must keep
31 um from a tap's centre (half the 2 um pad gap, the 10 um pad and 20 um of
clearance). The partition is one design, so its north pin window has one
offset, and each band's SRAM should stand over all of it. Band 0's SRAM can
start no further west than 290.6 um and band 3's can end no further east than
468.7 um, so the window lies inside 290.6 to 468.7 um. The 138 north pins take
132 um at two Metal4 tracks apart, and we give them 160 um. Offsets from 291.4
to 308.6 um fit all four bands, and flow/common/outline_tall.tcl takes the
middle, 300 to 460 um. Each SRAM is then placed over the window, clear of the
taps, with the least of its width over a tap's row-free zone (below), since
its read registers sit in the logic row under its pin edge. The SRAMs land at
299.5, 219.4, 123.4 and 44.2 um into their slots. Bands 1 and 2 are clear of
every zone. Bands 0 and 3 have 80 to 90 um of their SRAM over a zone, which no
place over the window avoids.

Rows near the taps. The bus next to a tap carries half the tap's current
either way, whatever the spacing, and it falls linearly to the midpoint to
the next tap. The 5:1 layout kept rows 150 um from a tap, where the bus still
carries two thirds of its peak. With the half spacing down from 464 to
360 um the same fraction is reached at 116 um, so the derivative keeps rows
120 um from each tap.

North strip. The first cut kept the 5:1 layout's 45 um logic row. The taps'
zones then take 480 um of band 1's 880 um slot, and the rows left under and
beside its SRAM held 22,100 um2 against 23,500 um2 of feeder cells with
padding (the placer stopped on the fence). A 60 um logic row gives band 1
about 32,500 um2 and more east-west tracks for the register stages that run
along the strip. The partition gives up the 15 um.

Partition floorplan. At 858 um the core still takes a 702.83 um SRAM, but not
the state SRAM and the 180 um window side by side, and the window must stay
at 300 to 460 um. The pipeline therefore runs north to south. The frames
enter at the north window into a north zone of 150 um. The state SRAM stands
below it, flush east (R0, pins south), so the frame buses drop down a
150 um corridor west of it to the DFT and power stages that its read data
feeds. The power SRAM stands flush east halfway between the state and weight
SRAMs (R0, pins south) above the step and weight-update logic. The weight SRAM
sits in the south-west corner (MX, pins north) under the product, and the
34 result pins leave on the south edge east of it, from 704 to 859 um. None
is rotated by 90 degrees. The tightest spot at global routing is the
corridor's foot by the state SRAM's west end (118% of what detailed routing
can fill, 1.6% of the partition above capacity), which routes clean.

Top floorplan. The partitions, the west region and the south strip keep the
5:1 layout's arrangement. A band's receive pins lie west of its SRAM and its
transmit pins east of it, except where the west side lies in a tap's zone
and the east side does not. That holds for band 0 alone, whose receive
pins go east ahead of its transmit pins. The north edge is 1,039 um shorter
for the same 276 stream pins, which now take four Metal4 tracks (1.92 um) a
pin, and band 3's receive pins reach west past its slot. The order is the
channelizer's, in flow/lucerne_ec_tall/pin_order.csv. Each band's north fence
runs from 20 um west of its receive pins or SRAM to 20 um east of its transmit
pins, so that the input stages sit by their pins.

Power grid. The top's grid is the 5:1 layout's: the same pads, columns, bus
and stubs, because each tap carries the same current (33 mA a tap and net at
1.25 times the peak load). The load is spread over 3,600 um instead of
4,638 um, 44 against 34 uA/um, and each tap feeds 360 um to either side
instead of 464, so the bus's own drop, which goes as J L^2, is 0.78 times the
5:1 layout's. The partition's grid is the 5:1 partition's, now 994 um tall.
Its 22 TopMetal1 straps a net carry about 1.9 mA each at 50 mW, and an 8 um
strap at 0.021 ohm a square has 2.6 ohm over its length, so its drop with
the load spread along it is about 2.5 mV. With about 1.5 mV in the rails and
stacks the partition drops about 4 mV at 50 mW, inside its 0.4% share
(4.8 mV), and about 3 mV at the 38 mW that it draws.

Clock. clk still enters at the middle of the west edge, and the tree
builder's own tree now spans 3.6 mm rather than 4.6 mm. We expected its
insertion delay a little below the 5:1 layout's 2.9 ns at slow, with a
similar skew, since the tree's depth follows the span and the sinks' count,
not the aspect. It came out at 2.97 ns with 0.30 ns of skew (2.91 and
0.49 ns on the 5:1 top), and the taller partition's tree at 1.14 ns with
0.17 ns of skew (0.99 and 0.11 ns), runs/README.rst record 44.

Spare cells and metal-only changes (release 1.4)
------------------------------------------------

Every change so far placed new cells, so no layout of this block could take
a fix on the metal masks alone. From release 1.4 the 3:1 derivative's base
carries spare cells at both levels, under the same level names
(``ec_band_tall``, ``lucerne_ec_tall``), and the first change into that base,
the cause of an error reply, is made on Metal1 to Metal4 only. The 5:1
layouts of releases 1.0 to 1.2 and the grade are left exactly as released,
and release 1.3's layout stays buildable from its own commit.

Cluster. A spare cluster is one row of abutted cells: two inverters
(inv_1), two NAND2, a NOR2, an AOI21, an OAI21, an XOR2, a 2:1 mux, a
middle-drive buffer (buf_4), a tie-high and a tie-low cell, and one scan
flop with asynchronous reset (sdfrbp_1, the design's own). These are the
kinds that a small change to control logic needs: any function maps onto
the gates, the buffer mends a slow new net, and the flop takes a new state
bit. The cluster's 21 inputs sit on three tie-low cells of its own, eight
loads a cell at most (the kit's fanout limit), and the outputs are open.
The combinational spares and the ties are dont_touch, so repair leaves
them. The flop is not, because the tree builder stops on a dont_touch
flop. It is clocked from the ungated clk net and reset from the level's
synchronized reset (the mux after ec_reset_sync), whatever its neighbours
use, with D tied low, and it is stitched into the scan chains, so a flop
taken into use later is already clocked, reset and scanned (review row
54). A cluster is 53.8 um long with its flop and 35.5 um without.

Reach and count. Every standard cell of a level must lie within 200 um,
Manhattan, of a free spare of each kind. Cells still move after the first
placement, most of all where it left a row empty, so the plan covers every
free stretch of every row rather than the cells where they first stand,
each within 200 um less half a cluster's length of a cluster, and of a
cluster with a flop. A diamond of 165 um covers 0.054 mm2. The partition's
core is 859.7 x 986.6 um with its SRAMs, and covering a rectangle of that
size takes about 25 diamonds once its edges are counted; the greedy cover
(scripts/spare_plan.py) with the three extra clusters places 27, or 351
spares, 1.9% of the partition's 18,872 function cells. The top's logic lies
in thin strips, so a cluster reaches only along its strip: the 181 um north
strip takes a cluster about every 300 um, the 30 um south strip one every
300 um and the 100 um west strip one every 330 um, and the 17 extra clusters
come on top. The cover places 49 clusters (a reach of 173 um, since half a
cluster is 27 um), 635 spares, 8.1% of the top's 7,792 function cells, about
twice the first estimate of 4%, because the strips hold rows that the first
placement leaves empty and repair fills with buffers (review row 58). A
cover cluster that others have made redundant is left out.

Crowding. The north strip's logic row under each delay-line SRAM is where
the first placement packs the rows most (77 to 84% of a 60 um square), and
the fences there rose from 83% to 86% with the first spare plan. A cluster
there pushed the SRAM's read gates past the next tap's row-free zone, and
the first bases missed setup by up to 2.4 ns on delay-line reads (runs/
README.rst, run 46). At the top a cluster therefore goes only where the
first placement fills at most 75% of the rows in a 60 um square, unless
nothing else reaches, and the top's SRAMs are clocked 0.45 ns ahead of
their read registers, as the 160 MHz grade's are (review row 63).

Extra clusters stand at the centroid of the logic most likely to change:
at the top two beside the decoder's reply register and one beside the rest
of the configuration decoder, one each beside output
stage 0, the four clear sequencers, the BIST controller and the four
feeders, and two beside the TAP's data register; in the partition one each beside frame
control, the error stage and the step registers. The TAP runs on tck and
trst_n, so its clusters and any cluster within 60 um of its registers hold
no flop. Spares are placed at the end of the first global placement, legal
and fixed, before the scan stitch, so CI's partition run, which stops after
placement, sees them, and the rest of the placement works round them.
scripts/check_spares.py measures counts, reach per kind and the spares'
wiring on the placed partition in CI and on both final levels in ``make
signoff OUTLINE=tall``, where it also checks that no spare was moved,
resized or removed after placement. Spares are counted apart from the
function's cells in every figure.

The error cause. Bits 2:0 of an error reply give its first cause
(doc/interface.rst, "Configuration packets"), ID reads 0xEC03 and the
IDCODE version is 3. The data field of an error reply is zero today and
already passes through the decoder's reply register (reply_fields) and
output stage 0's merge into out0, so the change needs no flop and leaves
the output stage alone (review row 55). The terms of well_formed exist in
the base as nets, so the expected patch is:

- the cause encoder from the five terms (opcode, bits 27:24, address,
  read-only target, DELAY range), about 8 gates;
- an OR of each cause bit into reply_fields D bits 2:0, the reply
  register's data inputs, 3 to 6 gates;
- an OR of the ID select into read-data bit 0 for 0xEC03, 1 or 2 gates;
- an OR of the IDCODE capture into u_tap.dr bit 28, 1 or 2 gates.

That is 13 to 18 gates at the decoder, against 30 free logic spares in its
three clusters, and 1 or 2 at the TAP, against 20 in its two. Each new net
lies within a cluster's reach of its driver or load, so the longest new net
should be under 200 um. The touched nets are the patch's new nets (about 15),
the cut nets that gain a load (about 12), the four D nets that change driver,
and the tie nets of the taken spares (about 8), so the ECO's bound is 80
rerouted nets.

Outcome (runs 48 and 50). The patch took 23 spare gates (a21oi 3, inv 6,
nand2 7, nor2 3, o21ai 3, xor2 1) rather than 13 to 18, because the base
has no nets for several cause terms (the read opcode, the address miss, the
read-only target) and an OR costs two gates of these kinds. Its longest new
net was 1,010.6 um rather than under 200 um: the opcode bits exist only at
rx0's output registers in the north strip, 1.7 mm from the reply register,
so 9 spare buffers were taken as repeaters. 74 nets changed, within the
bound of 80. Setup misses by 1.583 ns on that path (signoff/pending).

ECO plan. The patched RTL (eco/clear/ then eco/cause/) is synthesized with
the base's script and settings. scripts/eco_spares.py compares the routed
base with it by random simulation from the registers, ports and macro pins
that both share, finds the changed register inputs, and walks each changed
cone back until it meets nets proved equal (z3) to nets of the base, cutting
it there. Only the logic beyond the cut is mapped onto the spare kinds and
given to free spares near its drivers and loads, and the assignment is
recorded. A taken spare has dont_touch cleared before it is reconnected. A
net that gains a load keeps its base wiring and only its new branch is
routed; new nets are routed whole; both on Metal1 to Metal4, in a session
where every other net's wiring is held as fixed shapes. The grid's layers
(Metal5, TopMetal1, TopMetal2 and the vias above Metal4) stay unchanged,
and the ECO's sign-off compares base_layers, pins, pin order and outline
with the base's routed top and allows no cell added, removed, moved or
resized.

Frozen base. Release 1.4's routed base is frozen as the 5:1 releases are:
the sha256 of both levels' final DEFs is committed in
signoff/tall_base.sha256, and ``make signoff OUTLINE=tall`` fails (step
so-base) when a rebuilt base differs from it (review row 57). Every
metal-only change starts from that base.

The cause registered beside rx0
-------------------------------

Release 1.4's change misses setup by 1.583 ns. Its record (runs/README.rst,
record 52) splits the loss into 1.98 ns of the base's own decode slowed by
the patch's branches, whose load turns a nand3b_1's slew from 0.13 to
1.40 ns, 0.18 ns after it, and 1.22 ns of new tail carried north to the
spares and back. The way to close it on the same frozen base is to take the
long wire out of the new logic's cycle.

Design. A register of three bits, reply_extra, holds the cause, and bit 0
also holds ID's new bit for a well-formed read of ID. It loads on accept,
like the reply register, and resets on the synchronized rst_n that the spare
flops use. Its Q is ORed into reply_data[2:0] after the reply register,
whose D logic stays the base's, so ID's value in the decoder stays 0xEC02
and the OR gives 0xEC03 at the port. The IDCODE change is release 1.4's. The
patch is eco/cause_registered/rtl.patch, applied after eco/clear/ with the
released bench and model patches, since no port behaves differently.

Cycles. The first runs from rx0's output registers through the five cause
terms, the priority and the ID select to three spare flops near rx0. Its
enable starts from cmd_ready, which reaches rx0 at 5.53 ns at slow, 2.45 ns
after rx0's clock edge, which leaves about 3.6 ns for the AND, a buf_4 and
the hold muxes. The second runs from the flops to output stage 0's
registers through an OR at each bit's first load; reply_fields Q to those
registers has at least 4.85 ns of slack, so the OR costs the base path
nothing that matters. Hold is not at risk: rx0's valid and TUSER reach any
endpoint with 0.173 ns to spare at fast, and the spare flops by rx0 are
clocked within 0.02 ns of it.

ECO. ``CAUSE_VARIANT=registered`` runs the cause ECO's steps in a build
folder of its own. The script puts each new register on one of the free
spare flops nearest rx0's output registers, cuts each cone only at base
nets with a cell within 400 um of its flop, so that the cause is built from
rx0's registers and not from the decoder's terms in the west region, keeps
every gate within 700 um of the endpoints that it serves, and moves the
function loads of reply_fields[2:0]'s Q nets to new nets that OR in the
flops' Q. A spare gate drives up to 600 um, and a spare buffer 1,200 um.
The bound on rerouted nets comes from the edit step, which lists every net
that the patch touches before routing: 94 for attempt 4 (new nets, base
nets that gain or lose a pin, and the tie nets that lose spare inputs),
above release 1.4's 74 and its bound of 80. Since attempt 4 was not routed,
signoff/lucerne_ec_tall_cause.toml keeps release 1.4's bound.

Outcome (runs 52 and 53). The spares cannot hold this change. Within
400 um of rx0's output registers stand 26 free logic spares, one nor2 and
two a21oi among them, against a first cycle of 27 gates and three hold
muxes, so the mapped cause spread over eight clusters from x = 482 to
1,466 um. Output stage 0's bit 2:0 registers lie along the south strip from
x = 361 to 724 um, not at band 0's east end, and the reply register's Q
nets climb to Metal5 on the way there. The second cycle's longest new net
was 1,769 um, and the routing session left 79 markers where those nets were
rewired. With the ORs at the reply register's outputs for bits 0 and 2 it left 49.
Placement estimates of both maps (``make cause-estimate``), read against
the same estimate of the base and of release 1.4's routed change, say
that neither would close if it routed: the new branches again load the
base's decode nets by rx0 (-0.59 and -1.19 ns on the reply register,
estimated), and the first cycle misses by 0.23 and 0.54 ns. Release 1.4's
-1.583 ns stays the best figure (signoff/pending). The north strip's crowding rule is a known
weakness of the base for its next revision: extra clusters beside rx0's
output registers and by output stage 0's bit 2:0 loads, sized from this
change, would hold it.

The cause split at the reply register (release 1.4.1)
-----------------------------------------------------

Attempt 4 registered the whole cause beside rx0 and failed on two counts
that run 52 measured: rx0's neighbourhood holds 26 free logic spares against
a first cycle of about 27 gates, and every map branched from the base's
decode nets by rx0, whose load cost release 1.4 1.98 ns. Attempt 5 changes
the design of the change so that it needs neither.

Design. Most of the cause is already held by the base after the accept: the
reply register keeps the reply code (14 for an error, 1 for a write, 2 for a
read) and the address. Of the five causes only two depend on bits that it
drops, the opcode and the reserved field. So two registers beside the reply
register hold those two checks (reply_bad_opcode, reply_reserved_ok), and the
rest is decoded from the reply register's fields in the cycle after:

- an error reply whose opcode and reserved field are good names no register
  (cause 3), writes ID or BINS (cause 4), or else writes a delay above
  DELAY_MAX (cause 5), and these follow from the address alone;
- a reply that is no error and whose address is 0 is a well-formed read of
  ID, whose value's low bit is set here, so ID reads 0xEC03;
- bit 27 alone marks an error, since the codes are 14, 1 and 2.

The terms hold for every reply that can be pending, which the locked cause
tests exercise cause by cause and in pairs. The two registers load on every
cycle in which the reply register can load (no reply pending) and hold while
a reply is pending, with the asynchronous reset of the synchronized rst_n
that the spare flops use. The merge is reply_fields[2:0] OR the cause, held
low in scan shift so that the reply register's scan order survives it. The
patch is eco/cause/rtl.patch; release 1.4's change moves to
eco/cause_1_4/rtl.patch (``CAUSE_VARIANT=1.4`` rebuilds it, to the same
final DEF as in 1.4), and the bench and model patches are unchanged.

Cycles. The first runs from rx0's output registers out_data[31:24] through
two small checks (six gates at rx0) and a spare buffer chain to the two
flops' hold muxes in the west region, with no reply pending as the enable,
which reply_valid's own Q gives beside the flops. It starts from flop
outputs, which have strong drivers, and not from the decode, so the base's
decode path keeps its branches off its slow nets. The second runs from the
reply register's Q and the two flops through about twenty gates beside the
reply register to an OR on each bit's Q. The base's path from the reply
register to output stage 0 had 4.85 ns or more of slack (run 52).

ECO. The script takes the two registers on the free spare flops nearest
reply_valid, cuts the cones of the registers and of the OR terms only at
register outputs (rx0's command bits, the reply register, reply_valid) and
scan enable, keeps the two checks and the three OR terms as nets of their
own in the mapping, so that each side maps apart and the first cycle's
checks are built at rx0, and puts each OR on the reply register's Q: the
flop's Q moves to a new net, and a spare inv and nand2 drive its old net,
wiring, function loads and scan loads included. Every gate of the second
cycle stays within 750 um of the reply register, and no spare in output
stage 0's stretch of the south strip (x = 300 to 1,000 um) is taken, since
the first routed map left 145 of its 159 markers there. The mapping is
tried as given and with nor2 or nand2 barred, and the one whose spares lie
closest is taken.

Bound on rerouted nets. The edit step lists the nets that the patch
changes before routing: 98 (45 new nets and 53 of the base's that gain or
lose a pin, the tie nets of the taken spares among them). That count is the
bound in signoff/lucerne_ec_tall_cause.toml, so the routing session may
touch no other net.

Outcome (runs 54 and 55). The change routes and signs off. Its 39 gates,
2 flops and 6 buffers stand at rx0 (the first cycle's six gates) and in
the west region within 750 um of the reply register; the first routed map
left 145 of its 159 routing markers in output stage 0's stretch of the
south strip, so no spare there is taken. Two base nets would have passed
sign-off's fanout limit of 8 with their new branches, so no branched base
net may. On sign-off's extraction the first cycle has +1.792 ns, the
second +0.326 ns and the base's decode +0.898 ns (+1.262 ns before the
change), and the ECO'd top's worst setup path is the base's own at
+0.068 ns. The north strip's crowding rule stays a weakness of the base:
the change had to move its registers to the reply register to find
spares.

Power recovery (release 1.5)
----------------------------

Release 1.5 is release 1.2's function for the 5:1 chip at 140 MHz, at lower
power, with the same outline, pins, pin order, taps, grid, clocks and
margins. ``make signoff POWER=low`` builds it into build/lp and signs off
``ec_band_lp`` and ``lucerne_ec_lp``, whose configurations include the
locked limits and add goals on power_mw. Releases 1.0 to 1.4.1 build as
before, with the same final DEFs.

Targets. Power is sign-off's figure on the workload at the typical corner,
which counts no glitches.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derivation
   * - partition power_mw
     - at most 35.5 mW
     - the top's target less its own 7.33 mW, over four copies
   * - top power_mw
     - at most 149.4 mW
     - 5% below release 1.2's 157.3 mW (run 38)
   * - setup at slow, hold at fast
     - at least +0.10 ns and +0.05 ns
     - at both levels, in every mode and flat
   * - the partition's clock at its port registers
     - within 0.05 ns of release 1.0's at slow (0.9886 ns) and fast
       (0.4108 ns)
     - the top's tree is balanced to it; means from run 55's sign-off

Where the power goes. Run 56 took release 1.2's signed-off partition and
ECO'd top apart (scripts/power_breakdown.py, ``make power-breakdown``). Of
the partition's 37.49 mW the three SRAMs draw 20.11 mW, 19.26 mW of it on
the algorithm's own reads and writes (Liberty estimate). The datapath units
draw the next 12.7 mW (DFT 5.70, product and sum 4.32, weight update
2.73 mW), most of it in their multipliers, whose registers already load
only on their stage's valid bit, 64 cycles of 70. The clock tree and gates
draw 1.84 mW, and the registers' clock pins about 2.65 mW of the registers'
5.68 mW (estimate). The top's own 7.33 mW is mostly its tree (3.70 mW) and
491 registers clocked on every cycle (2.82 mW).

The change. The SRAM wrappers hold the macros' BIST write enables low
outside BIST (eco/power/rtl.patch, applied after eco/clear/ to a copy in
build/lp/src). The kit's Liberty charges 0.50 pJ on every BIST clock edge
while BIST_WEN is high, even with BIST_MEN low, and the BIST controller
idles with bist_wen high, so each partition paid 0.42 mW for nothing.
BIST_WEN counts only while BIST_EN is high, where it is unchanged, so every
port behaves as before, cycle for cycle.

Layout. The partition is release 1.0's routed partition with the patch as a
functional ECO (flow/ec_band/eco_power.tcl): one and2 beside each SRAM's
BIST write-enable pins, every other cell locked, and only the eight changed
nets routed again. Its pins, abstract, tree and clock arrivals are release
1.0's, so release 1.2's ECO'd top takes it as it stands: build/lp copies
that top, merges its GDS with the new partition's and writes its timing
models again on the new partition's views. We did not lay the partition out
again, because a new layout of the same design moved the figure by up to
0.6 mW (run 58), more than any change that the breakdown names.

Layout constraints. The layout SDC leaves scan_en and test_mode free at the
functional period, which times paths that no sign-off mode has (test_mode
to the result registers, -1.4 ns before repair). Run 58 laid the patched
partition out three ways: repairs and placement in one view, repairs timed
by the sign-off modes (setup with scan_en and test_mode low, hold with both
free; LAYOUT_MODES), and placement in the modes' view as well. They drew
37.18, 37.33 and 37.76 mW for 480,570, 480,180 and 479,575 um2 of cells.
So the single view costs no power, and 390 to 995 um2 of cells (0.1 to
0.2%) on paths that no mode times. The released layouts keep it, since
their final DEFs stay as released. LAYOUT_MODES stays in the flow for a
partition laid out anew, and the stage reports of the low-power build give
setup and hold each in its own view.

Attempts and outcome. Each attempt differs in design, and each partition
figure is sign-off's power check on a routed layout.

.. list-table::
   :header-rows: 1

   * - attempt
     - design
     - partition power
     - setup, hold
     - runs
   * - 1
     - the router's own power pricing of the workload's port activity, slack
       spent for power and recovered on the global routes above 0.25 ns, on
       a new layout
     - 37.50 mW
     - -0.26 ns after extraction
     - 57
   * - 2
     - SRAM BIST write enables held low; new layouts (run 58), then the
       release's functional ECO on release 1.0's layout
     - 37.18 to 37.82 mW new, 37.08 mW as an ECO
     - +0.437 ns, +0.092 ns as an ECO; the top +0.102 ns, +0.057 ns
     - 58, 60
   * - 3
     - the DFT's rotation on three multipliers instead of four (the product
       c(a+b) shared, exact), on a new layout
     - 38.16 mW
     - -0.317 ns
     - 59

Attempt 2 as an ECO is the release. It takes 0.41 mW off the SRAM row and
nothing else moves, but both power targets stay missed (37.08 and
155.63 mW) and are listed in signoff/pending. What limits them: the
SRAMs' 19.70 mW are the algorithm's own accesses, the multipliers run on
full-scale uncorrelated noise behind registers that load only with valid
data, attempt 3's shared product cost more in registers than it saved, and
the remaining candidates of run 56 add up to about 0.6 mW a partition by
estimate (registers clocked on every cycle in BIST and the clear engine
0.18 mW, the tied read and write enables 0.03 mW, the repair's buffers and
sizes on paths with slack 0.4 mW, a smaller tree within the insertion
bound). The top's own candidates (its configuration and BIST strips clocked
on every cycle, 1.8 mW, and its delay lines' BIST write enables, 0.28 mW)
need a new top, whose +0.102 ns of setup leaves no room, and would still
leave the block near 151 mW.

CI. The patched copy's bench, coverage and mutants (``ci-function-power``),
the equivalence of the patched partition's synthesized netlist and early
sign-off on it (``ci-lp-*``) run in CI. The ECO, both sign-offs and every
other check run only in ``make signoff POWER=low``.

Single-port memory derivative (release 1.6)
-------------------------------------------

Release 1.6 is release 1.2's function in a partition whose three two-port
SRAMs are replaced by three ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros
(``u_state_sram``, ``u_weight_sram`` and ``u_power_sram``, each inside an
``ec_sram_1p_64x64`` wrapper as ``u_macro``). A 64-bit word holds two bins of
the DFT state or the weights, or four powers, so one read and one write-back
serve a pair or a quad of bins, where the two-port macros took a read and a
write for every bin. The top keeps its four delay-line SRAMs. Both SRAM
wrappers of the derivative hold the macro's BIST write enable low outside
BIST, as release 1.5 does for the partition. The RTL is the released RTL
with eco/clear/, eco/power/ and eco/sp/ applied to a copy, and
``make signoff MEMORY=sp`` builds ``ec_band_sp`` and ``lucerne_ec_sp`` into
build/sp.

Every port of both levels, its cycle timing, the reset-to-ready time
(bist_idle first high at edge 260, every tready at edge 262), the
CLEAR-to-idle time, the BIST run of 5,456 cycles, the register map, ID
0xEC02 and IDCODE 0x2EC01001 are release 1.2's. The locked testbench with
the clear bench patch runs on the derivative with only its SRAM model,
instance names and fault positions changed. Inside the partition two things differ from
doc/interface.rst's account of the partition pins: bist_port_b is no longer
used, because both Marches run on the single port, and BIST read data is
compared at the macro outputs, 64 bits wide, rather than in the read
registers. Neither is visible at the top's ports.

Memory map
~~~~~~~~~~

Each half or quarter of a word keeps the released bit layout of one bin (I
in the low half of a complex value).

============ ================ ====================================== ==============
macro        word j holds     bits                                   words used
============ ================ ====================================== ==============
state        X of bins 2j,    2j in 31:0, 2j+1 in 63:32              ceil(BINS/2)
             2j+1
weights      w of bins 2j,    2j in 31:0, 2j+1 in 63:32              ceil(BINS/2)
             2j+1
powers       P of bins 4j to  4j+i in 16i+15:16i, i = 0 to 3         ceil(BINS/4)
             4j+3
============ ================ ====================================== ==============

With 64 bins the state and weight macros use words 0 to 31 and the power
macro words 0 to 15. The other words are cleared and tested like the rest
but hold no bin.

Access schedule
~~~~~~~~~~~~~~~

Bin k of a frame taken in cycle A is in stage s in cycle A + 1 + k + s
(section "Frame schedule and pipeline"). A word is read in the stage of its
first bin and written back whole in the stage of its last bin. The macro
samples an access at the clock edge that ends the cycle given here.

======== ============================ ============ ============================ ============
macro    read                         cycle        write-back                   cycle
======== ============================ ============ ============================ ============
state    R0 of bin 2j                 A + 1 + 2j   P1 of bin 2j+1               A + 8 + 2j
weights  U1 of bin 2j                 A + 3 + 2j   P1 of bin 2j+1               A + 8 + 2j
powers   U1 of bin 4j                 A + 3 + 4j   U4 of bin 4j+3               A + 9 + 4j
======== ============================ ============ ============================ ============

State and weight reads fall on odd offsets from A and their write-backs on
even ones. Power reads fall on offsets of 3 mod 4 and write-backs on 1 mod 4.
So no macro reads and writes in one cycle within a frame. A last word that
BINS leaves part empty is written at the frame's last bin instead (P1 of bin
BINS-1 in cycle A + BINS + 6 for the state and weights, U4 of bin BINS-1 in
A + BINS + 5 for the powers), after every read of its frame. The next frame
is taken in cycle A' >= A + BINS + 6, so its first state read (A' + 1) and
its first weight and power reads (A' + 3) come after the last write-back of
this frame, at any pitch of BINS + 6 cycles or more. The next frame reads
word j at least BINS - 1 cycles after this frame wrote it.

A macro's output holds the last word read until its next read, because a
write-back keeps REN low. Each bin's part is therefore taken straight from
the macro output by the register that took it before, and no path needs a
multicycle constraint. For the state word of pair j, state_read takes bits
31:0 in R1 of bin 2j (cycle A + 2 + 2j) and bits 63:32 in R1 of bin 2j+1
(A + 3 + 2j), the cycle that ends with the read of pair j+1. power_read
takes quarter i in U2 of bin 4j+i (A + 4 + 4j + i), and the next quad is read
at the end of A + 7 + 4j. Each capture lies one to four cycles after the read
edge, with nothing launched in between, so timing analysis, which assumes a
launch at every edge, checks a tighter case than the real one. The selects
cost the read stage one 2:1 or 4:1 multiplexer level of its 1 ns for wire and
setup (section "Main sizes and margins").

The weight stage
~~~~~~~~~~~~~~~~

At the released stages the weight macro would be read in U2 of bin 2j
(A + 4 + 2j), the cycle in which pair j-2 is written back. The weight read
therefore moves one stage earlier, to U1 of bin 2j. The update still finds w
in weight_read in U4, as before. weight_read takes bits 31:0 straight from
the macro in U3 of bin 2j (A + 5 + 2j), the cycle that ends with the read of
pair j+1. Bits 63:32 are needed one cycle later, after that read has changed
the output, so weight_odd_read (32 registers) takes them in the same cycle,
which is U2 of bin 2j+1, and passes them to weight_read in U3 of bin 2j+1.
It loads at odd bins only. Moving the write-back to P2 instead would cost as
many registers (the even w' held one stage longer) and give the weight macro
a write cycle of its own. With the earlier read the state and weight macros
share their write enable and address.

Write staging
~~~~~~~~~~~~~

The state keeps its released register: X' of every bin goes into state_new
in U4, and the product in P1 reads it there. In P1 of an even bin X' also
moves into state_held, so that in P1 of the odd bin after it the pair's word
is {state_new, state_held}. A first layout with X' going straight into two
registers by parity (and the product reading them through a 2:1
multiplexer) missed setup by 0.32 ns on the rotation's path, whose end then
lay at 64 registers spread along the state macro's data pins and on a
gated clock 0.2 ns early. w' of an even bin and of the odd bin after it go
into registers of their own in U4, and P' of each bin of a quad into one of
four registers in U3. Together with state_new and state_held these
registers are the macros' data inputs, so every bit of a word being written
back is present in the write cycle and a data pin changes at most once per
write-back. The weight registers replace weight_new, so the product reads
w' through a 2:1 multiplexer whose select has a register of its own, so that
the select's fan-out to 32 multiplexers does not start the product's path
late.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loads in
     - feeds
   * - state_new (u_dft), as released
     - 32
     - U4 of every bin
     - the product in P1, state word bits 63:32 (31:0 for the last word of an
       odd BINS)
   * - state_held (u_dft)
     - 32
     - P1 of even bins
     - state word bits 31:0 (63:32 for the last word of an odd BINS)
   * - weight_even, weight_odd (u_weight)
     - 32 each
     - U4 of even bins, U4 of odd bins
     - the product in P1, weight word bits 31:0 and 63:32
   * - power slot i (u_power, g_slot[i].value)
     - 16 each
     - U3 of bins 4j+i
     - power word bits 16i+15:16i
   * - weight_odd_read
     - 32
     - U2 of odd bins
     - weight_read in U3
   * - stage6_odd (u_dft)
     - 1
     - every cycle, with the parity of the bin in P1
     - state_held's clock gate, the last word's halves
   * - operand_odd (u_weight)
     - 1
     - every cycle, with the parity of the bin in U4
     - the product's weight select
   * - group flags (u_bist, each comparator)
     - 16 each
     - the cycle after each enabled BIST read
     - the comparator's fail flag

Every staging register loads only on its bin's valid bit, so each weight
register is clocked on 32 of 70 cycles at 64 bins, a power slot on 16,
state_new on 64 and state_held on 32. The weight and power units clock as
many registers per bin as weight_new and power_new did, and the state 16
more on average. The partition gains 190 registers in all, 146 in the
datapath and 44 for BIST, against release 1.2's 920. Outside write-backs and the
clear the macro's data pins change only when a staging register loads, and
when no frame is in flight MEN, WEN, REN and the address stay where they
are.

Bin counts
~~~~~~~~~~

The partition takes BINS from 48 to 96 as before, and an elaboration check
in ec_band stops a build with any other value. For an odd BINS the last
state and weight words hold one bin in bits 31:0, and for a BINS that is not
a multiple of 4 the last power word holds one to three bins. The unused part
of such a word is written with what its staging register holds. For the
powers and the weights that is the same slot's value from the previous word
of the same frame. For the state it is state_held, which holds the X' of bin
BINS-3, the even slot of the previous word. For example, with
BINS = 50 the last power word (word 12) holds P' of bins 48 and 49 in bits
31:0 and P' of bins 46 and 47 in bits 63:32. The unused part is zero after a
clear until frame 0 writes its last word, and no bin ever reads it.

Memory clear
~~~~~~~~~~~~

The clear engine (ec_band_clear) keeps its released 256-cycle count after
every release of rst_n and every fall of bist_en, and writes zero to words
0 to 63 of all three macros in the first 64 cycles of it. The other 192
cycles make no access. Because the count is unchanged, the partition is idle
from edge 260 and tready first high at edge 262 as released, and the
CLEAR-to-idle time (272 cycles from idle at 64 bins) and the BIST run's
length stay release 1.2's to the cycle. With a clear of only 64 cycles the
delay lines' clear would be the longest, so tready would first be high at
edge 260 rather than 262, and a CLEAR and a BIST run would end about three
cycles early, which the locked testbench rejects.

Memory BIST
~~~~~~~~~~~

The BIST controller still sweeps 256 addresses and runs its March twice.
In the partition both Marches run on the single port, so every bit of every
macro, its read path included, is tested twice. A 64x64 macro's BIST MEN is
enabled only for bist_addr[7:6] = 0, decided at the partition's pin
registers, and addresses 64 to 255 make no access. Wiring bist_addr[5:0]
alone would fail a good macro, because up(r0,w1) at address 64 reads word 0,
which that element has already set to one. A read is compared only when it
was enabled, since a compare at address 255 of a down element would see the
output still holding word 63's ones.

The compare covers all 64 bits of every word read, after the test-mode gate,
in 16 groups of 4 bits registered in the cycle after the read. The fail flag
takes them one cycle later, so a miscompare reaches the flag as late as it
did in release 1.2. The pass bits, their order (pass[4+3b] the state,
pass[5+3b] the weights and pass[6+3b] the powers of band b), the TAP access
and the run's length are release 1.2's. A stuck bit in either half or any
quarter of a word, a lost write and a bit that no write reaches (as a stuck
bit-mask pin would leave it) each clear only their macro's own pass bit.

CLEAR, BIST entry, reset and test_mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair or a quad is staged only inside a frame, between its first bin's
load and its write-back, and every frame's last write-back is in a stage
that the partition's stage valid bits cover.

- A per-band CLEAR pulses bist_en only after the partition has reported
  bist_idle for 8 cycles, and bist_idle needs every stage valid bit low. So
  the frame's last pair and quad have been written when the clear starts,
  and the clear then writes zero over every word.
- A BIST entry waits for 32 cycles of bist_idle in every band, so no pair or
  quad is staged when BIST_EN rises. The clear after the run writes every
  word again.
- A reset in mid-frame clears the stage valid bits at once, so no write-back
  of that frame follows and its staged bins are dropped with the frame,
  whose result is never given. A write-back that the macro samples as the
  reset asserts may be left corrupt, but the clear after the reset writes
  zero to every word before a frame is taken, so nothing of the old state
  survives. The staging registers have no reset, and every one of them is
  loaded again before a write-back uses it.
- test_mode changes only while no frame is in flight (doc/interface.rst,
  "Test mode"), so nothing is staged at the change. With test_mode high and
  scan_en low, pairs and quads are staged and written whole as in functional
  use, from read data forced to zero. A scan shift loads the staging
  registers from the chains like every other register, and the stage valid
  bits it shifts in can write any word, so the SRAMs hold no defined state
  after a shift until a release of rst_n has cleared them.

Checks in the RTL
~~~~~~~~~~~~~~~~~

The RTL holds five checks. The three new ones that act during simulation are
$error calls inside ``ifndef SYNTHESIS`` rather than assert statements, so
that they also act in a simulation built without assertions, as sign-off's
bench is. Each check was seen to fail on a changed copy of the RTL (a weight
read in U2, a pair written at its even bin, a quad written at its third bin,
the clear engine's settle cycle left out, BINS = 40).

========================= ======================= ==================================================
check                     where                   what it requires
========================= ======================= ==================================================
``read_and_write_apart``  ec_sram_1p_64x64        no macro is asked to read and write in one cycle
``bist_en_change_quiet``  ec_sram_1p_64x64        no access at the edge before, at or after a
                                                  change of BIST_EN (an assert statement, as in
                                                  the released wrappers)
``pair_whole``            ec_band                 each bin of a state or weight word written back
                                                  was staged for that word since the macro's
                                                  previous write-back
``quad_whole``            ec_band                 the same for the four bins of a power word
``g_bins_check``          ec_band, elaboration    BINS lies between 48 and 96
========================= ======================= ==================================================

Floorplan
~~~~~~~~~

Outline. The outline was fixed from the cells and SRAMs of the derivative's
first full pass to GDS at 52% whole-block utilization counted flat, with
release 1.0's derivation (flow/common/outline.tcl), strips, west region and
channels (flow/common/outline_sp.tcl).

============================== =============== =====================================
figure                         value           source
============================== =============== =====================================
partition cells                257,850 um2     first full pass, routed, without fill
                                               and diodes
top's own cells                186,170 um2     the same pass (release 1.0's top held
                                               184,008 um2 against an estimate of
                                               125,000 um2)
SRAMs                          803,823 um2     twelve 64x64 (784.48 x 64.36 um) and
                                               four 256x32 delay lines
block core at 52%              3.887 mm2       (4 x 257,850 + 186,170 + 803,823) / 0.52
block height                   880.74 um       square root of area / 5, on the row grid
block width                    4,413.60 um     100.32 um west region, four partitions,
                                               three 20.16 um channels
partition width                1,063.20 um     the rest of area / height, in whole sites
north strip                    166.32 um       release 1.0's
south strip                    30.24 um        release 1.0's
partition height               684.18 um       the rest
partition core                 1,061.28 x      0.96 um and 3.78 um margins
                               676.62 um
============================== =============== =====================================

The block is 5.01:1 and 3.887 mm2, inside the 3.55 to 3.90 mm2 goal, and
the partition holds its cells and SRAMs at 57% of its core by the outline's
figures.

Partition. The data flow decides where the macros face. The transform reads
the state in R0 and writes it back in P1, and the power estimate reads and
writes the powers in U1 and U4, both from the DFT's X'. The weight update
and the product read w and X' and write w' in P1. So the state macro sits
on the north edge at R0 with its pin edge facing south, and the power macro
halfway down, mirrored (MX) so that its pin edge faces north into the same
band, which holds the transform, the twiddle table and the power estimate.
The weight macro sits on the south edge, mirrored to face north into the
weight update, the product and the error. The frame comes in at the north
pin window and the results leave on the south edge, so the three macros are
stacked against the west edge (x 0.96 to 785.44 um) and the east side is a
corridor 271.8 um wide (x 790.44 to 1,062.24 um) that runs the whole height.
The north pin window (138 pins in 180 um, x 795.44 to 975.44 um) and the
south result pins (34 pins, x 795.44 to 1,057.24 um) stand over its ends.
Each band of logic is 241.7 um tall between a pin halo of 15 um and the
next macro. No macro is turned by 90 degrees, and no plain channel is left
between a macro and the core edge.

Corridor. Metal3 and Metal5 run east-west and the macros block Metal1 to
Metal4, so every north-south wire between the two bands passes through the
corridor beside the power macro on Metal2 or Metal4. In the routed partition
of run 63, 230 nets cross the line through the power macro's middle
(y = 342.14 um) inside the corridor, 69 on Metal2 and 161 on Metal4, five of
them clock nets (scripts/corridor_wires.py). The corridor has about 560
tracks on each of the two layers, so the buses take about a fifth of them,
and the cells placed in the corridor take the rest. Global routing after
repair left 20 tracks of overflow on 13 gcell edges, the tightest gcell at
103% in the corridor beside the power macro's south edge, and detailed
routing ended clean.

Top. The top keeps release 1.0's edges, pin order (flow/lucerne_ec/pin_order.csv),
band order, west region, north and south strips, the ten supply taps at
x = (2i+1) W/10 (441.36 to 3,972.24 um for the VDD and VSS pads' centre
line) and the grid's layers and widths, all from release 1.0's scripts on
the new outline. Only the rows' clearance from a tap changes, 120 um for
150 um: the bus current falls linearly from a tap to halfway to the next,
441 um here against 464 um, and the block draws about 8% less, so the bus
carries at 117 um what release 1.0's carried at 150 um
(0.92 x (1 - 117 / 441) = 1 - 150 / 464). With 150 um the north strip's rows
were 20% shorter than on the 5:1 outline and a trial top started detailed
routing with 10,700 violations; with 120 um it started with 2,800 and
routed clean. The top takes release 1.0's 160 MHz timing ECO on its routed
database (eco.tcl, TOP_ECO): with the released partition the hold cells on
tx0_tvalid's input path cost 0.29 ns of setup at sign-off, and the ECO left
+0.058 ns of setup and +0.097 ns of hold.

Power
~~~~~

The limits hold each level's power on the workload at the typical corner
to 34.0 mW a partition and 144.5 mW for the block, on sign-off's power_mw
and on the project's own count (scripts/power_count.py, make power-count),
which charges each SRAM clock edge the Liberty energy of the state that its
enables hold in the workload run, where sign-off weighs each enable alone.
For the single-port macros, which take a read on one edge and a write on
another, sign-off reads 1.2 to 4.3 mW an SRAM where the count gives 2.8 to
5.7 mW, so the partition's SRAMs are 10.98 mW by sign-off and 15.35 mW by
the count, close to the 14.3 mW derived above.

The rest of the partition draws about 20 mW against release 1.5's 17.4 mW,
1.2 mW more than the plan's 1.6 mW for the new pins and registers. The
clock tree grew from 1.84 to 2.69 mW (33 clock gates and a tree of seven
levels from the port, where release 1.0 had 23 and six), and the setup
repair's buffers and sizes from 1.75 to 2.54 mW. Five variants of the
partition were laid out on the fixed outline with the same flow (runs 64
and 65):

=============================================== ============ ===========
variant                                         sign-off     own count
=============================================== ============ ===========
X' and w' staged by parity, product through a   32.164 mW    36.535 mW
2:1 select
X' held in state_new and state_held             31.141 mW    35.512 mW
X' and w' both held                             31.241 mW    not counted
X' held, hold margins 0.05 and 0.03 ns          31.146 mW    35.517 mW
X' held, tree skew bound 0.20 ns (released)     30.881 mW    35.251 mW
=============================================== ============ ===========

The release takes the last. Sign-off's figures meet both goals, and the own
count misses them (signoff/pending, under power_count).


Power closure of the single-port derivative (release 1.7)
---------------------------------------------------------

Release 1.7 is release 1.6 with less power, for a chip that has integrated
release 1.6: the outline (4,413.60 x 880.74 um), the pin order and pin
positions, the band order, every macro's place and orientation, the taps
and the grid are release 1.6's at both levels, and so are every port and
its cycle timing, the register map, ID, IDCODE 0x2EC01001, reset-to-ready
(262 edges), CLEAR-to-idle (272) and the BIST run (5,456 cycles). The RTL is
release 1.6's with eco/sp_strips/ applied after eco/sp/, and
``make signoff MEMORY=sp POWER=low`` builds ``ec_band_sp_lp`` and
``lucerne_ec_sp_lp`` into build/splp. The partition's RTL is release 1.6's;
its layout is new on release 1.6's floorplan. ``make check-floorplan-same``
holds both levels' DEFs to fingerprints of release 1.6's final DEFs
(signoff/sp_floorplan_*.json, scripts/floorplan_fingerprint.py).

Where the power went
~~~~~~~~~~~~~~~~~~~~

Release 1.6 counts 35.25 mW a partition and 149.09 mW for the block against
goals of 34.0 and 144.5 mW. Its SRAMs draw what the schedule gives (15.37 mW
counted), and the rest of the partition draws 19.88 mW against release
1.5's 17.39 mW. Taken apart instance by instance (runs/README.rst, run 69),
0.47 mW of that is the single port's staging registers, 0.27 mW their clock
tree and gates, and about 1.6 mW wires: the toggling wire capacitance
grew from 3.6 to 4.7 mW by estimate, almost all of it inside the product's
and the DFT's multipliers. Each logic band is 242 um tall between 784 um
wide SRAMs, and the placer stretched the multipliers along them. The
timing repair is not the cause. The partition's worst setup path after
placement is +0.287 ns and after the tree +0.166 ns before any repair, and
the repair after the tree sized more cells down than up; the 2,000
placement buffers come from the timing-driven placer's own sizing pass.

The top's own 8.09 mW is release 1.2's top. Its clock tree draws 3.89 mW,
since the top's registers are clocked 2.2 to 3.3 ns after the port across
4.4 mm to meet the partitions' own insertion, and 473 registers that are
clocked on every cycle draw 2.80 mW, of which the configuration, BIST and
fail strips and the clear sequencers take 1.88 mW.

Partition
~~~~~~~~~

The partition's accesses, registers and logic cannot change, so the
revision takes its datapath closer together. The placer packs it to 70%
where it stands (BAND_PLACE_DENSITY, from 65%): 0.55 drew 2.5 mW more, and
0.70 to 0.80 lay within the 0.3 mW that one layout differs from the next
(run 70). Regions that hold a unit to one band, synthesis priced for power
with the workload's activity and gated BIST pin registers were tried and
drew more or the same. The partition draws 30.33 mW by sign-off and 34.70 mW
on the own count, 0.70 mW over the goal (signoff/pending).

Top
~~~

The strips and the clear sequencers load only on an enable that follows the
value (below), which takes 1.79 mW of register power off. The top's tree
draws the rest: its registers reach 2.2 to 3.3 ns of insertion across the
die, and under the 0.15 ns skew bound the tree builder kept 383 ps back for
routing and filled the balance with delay cells. With the bound at 0.40 ns
(TOP_CTS_MAX_SKEW), about what the builder reports that it needs, the tree
draws 2.60 mW against 3.41 mW, the insertion falls to 1.6 to 2.8 ns, and
the top's setup improves from +0.083 to +0.282 ns at sign-off (run 71). The
top's own cells draw 4.26 mW by sign-off.

Clock-gated strips of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north strip of the top carries the band registers and the BIST
controller's operation from the west end to the bands, one register stage
per band, and brings each band's stray and fail flags back west the same
way. In release 1.6 all of these stages were clocked on every cycle,
although their inputs change only after a configuration write, during a
BIST run and in reset. In release 1.7 each stage sits behind a clock gate
(``ec_clock_gate``) that opens only when the stage's input may differ from
the value it holds. A closed stage therefore already holds its input, and
every register of the strip has, on every cycle, the value that a stage
clocked on every cycle would have. The values at the partition and feeder
pins, the ports and the register map are those of release 1.6 cycle for
cycle, and so are the reset-to-ready time (262 edges), the CLEAR-to-idle
time (272 cycles) and the BIST run (5,456 cycles).

The clear sequencers (``gen_clear``) hold their state between requests, so
they are gated the same way. The strips' register names, reset values and
scan chains are unchanged, and so is the mbist constraint on ``stage_en``.

Enables
^^^^^^^

The west-to-east stages of band b (``cfg_stage<b>`` and bit b of every
``stage_*`` register) share one gate, because both take their value from
stage b-1 in the same cycle. Stage 0 takes the decoder's band registers and
the controller's operation. The band registers change only on an edge that
ends a cycle in which a command was taken, and the operation changes only
on an edge next to a cycle in which the controller is out of idle, which is
bist_hold or its copy in stage_hold[0]. Every later stage loads in the cycle
after the stage west of it loaded, so the enable runs down the strip one
stage a cycle behind the value.

The east-to-west stage of band b (``line_fail_stage<b>``,
``band_fail_stage<b>`` and ``stray_stage<b>``) takes band b's own flags and
stage b+1. Band b's partition fail flags and its stray flag are compared
with their copy in stage b, which needs no knowledge of when they change.
The feeder's fail flag has no reset and is unknown until the first BIST
run, so a compare would give an unknown enable in four-state simulation
and could leave the stage unknown on a netlist. It is covered instead by
the strip's BIST hold or clear at band b in the previous cycle, since the
feeder changes the flag only on an edge after a cycle in which a BIST clear
or a BIST read compare reached it, and both lie inside the run's hold. The
idle chain (``idle_stage``) follows the traffic and stays on the
free-running clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open in a cycle with
   * - ``gen_strip[0]``
     - cfg_stage0, stage_*[0] (84)
     - command_taken, bist_hold or stage_hold[0] high, or rst_sync_n low
   * - ``gen_strip[b]``, b = 1 to 3
     - cfg_stage<b>, stage_*[b] (67, 50, 33)
     - strip_follow[b] high (gate b-1 open in the previous cycle), or
       rst_sync_n low
   * - ``gen_flag[b]``
     - line_fail_stage<b>, band_fail_stage<b>, stray_stage<b>
       (19, 15, 10, 5)
     - band b's partition fail flags or stray flag unlike their copy,
       stage_hold or stage_clear at band b in the previous cycle
       (hold_before[b]), flag_follow[b] high (gate b+1 open in the previous
       cycle, b = 0 to 2), or rst_sync_n low
   * - ``gen_clear[b].u_gate``
     - the sequencer of band b (6)
     - clear_start[b] or clear_busy[b] high, or rst_sync_n low

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loads
     - holds
   * - command_taken
     - 1
     - every cycle
     - a command was taken in the previous cycle
   * - strip_follow
     - 3
     - every cycle
     - the enables of west-to-east stages 0 to 2 in the previous cycle
   * - flag_follow
     - 3
     - every cycle
     - the enables of east-to-west stages 1 to 3 in the previous cycle
   * - hold_east
     - 1
     - every cycle
     - stage_hold[3] or stage_clear[3] high, or rst_sync_n low, in the
       previous cycle

All four have no reset. Each gate's enable is ORed with the inverse of
rst_sync_n, so no enable is unknown from the first edge in reset on, and
each new register holds a known value after that edge.

Reset
^^^^^

Every strip stage and every sequencer loads on every edge while rst_sync_n
is low. stage_hold, stage_men, stray_stage and the sequencers' registers
clear at once as before, and the gates open in reset so that a simulator
that acts on clock edges alone still applies the reset values. stage_en,
the band registers' copies and the fail copies have no reset of their own
and take their reset-time inputs by shifting: stage b of the west-to-east
strip by the (b+1)-th edge with rst_sync_n low, and stage b of the
east-to-west strip by the (4-b)-th. The synchronizer keeps rst_sync_n low
on edges 0 and 1 after the release, and rst_n lasts at least 200 ns
(28 edges at 140 MHz, 5 at the 25 MHz shift clock), so every stage has
settled long before the release and before the partitions' clear engines
start. stage_en stays one cycle behind stage_men, so a reset in mid-BIST
drops MEN at once and BIST_EN one edge later at every band, as in release
1.6. After the release, west-to-east stage b keeps loading for b more edges
(strip_follow). East-to-west stage 3 loads on one more edge (hold_east) and
stage b on 4-b more (flag_follow), which covers a BIST clear or compare
that was still on its way to a feeder when the reset came.

In functional mode the strips match release 1.6 after a reset of any
length. With test_mode high the synchronizers are bypassed, and the
east-to-west strip matches only when rst_n stays low over at least two
rising edges of clk, which the minimum length gives.

Arrival at the bands
^^^^^^^^^^^^^^^^^^^^

Edges are counted from the edge E that takes the event at the strip's
source. A value is seen at band b's pins from edge E + 1 + b on, one edge
per band, exactly as in release 1.6.

.. list-table::
   :header-rows: 1

   * - event at edge E
     - band b's pins
   * - configuration write taken (band register loads at E)
     - cfg_step_shift, cfg_beta, cfg_adapt and the feeder's delay from
       E + 1 + b
   * - BIST start accepted (controller leaves idle at E)
     - hold from E + 1 + b, so every tready falls 3 (band 0) to 6 (band 3)
       cycles after the start
   * - BIST entry (controller enters ENTRY at E)
     - bist_en from E + 1 + b, bist_men two edges later
   * - BIST exit (controller leaves EXIT at E)
     - bist_men low from E + b, bist_en low from E + 1 + b
   * - BIST finish (controller returns to idle at E)
     - hold low from E + 1 + b
   * - CLEAR written (taken at E)
     - the sequencer's hold from the cycle of the write, its bist_en
       pulse from E + 8 at the earliest (band and feeder idle), for one
       cycle; the strip does not carry it
   * - rst_n falls
     - hold and bist_men low at once, every other strip pin at its reset
       value from the (b+1)-th edge in reset

A flag that band b raises on an edge reaches stage 0, and so the BIST
controller, b + 1 edges later, as in release 1.6.

Test mode and scan
^^^^^^^^^^^^^^^^^^

Every new gate takes scan_en as its test enable, as the partition's gates
do, so a shift clocks every strip register and every sequencer register on
its chain. In capture, with scan_en low, the strips load as in functional
use. A shift leaves the strips holding shifted values that need not match
their inputs, and they match again after the next reset, which the SRAMs
need after a shift anyway.

Checks in the RTL
^^^^^^^^^^^^^^^^^

``strip_steady`` (lucerne_ec, inside ``ifndef SYNTHESIS``) reports every
cycle, from the first reset after any shift on, in which a strip stage
whose gate is closed does not hold its input. It was seen to fail on
changed copies of the RTL (stage_hold[0] left out of stage 0's enable, the
hold term left out of the east-to-west enables, band 3's stray compare left
out).

Cost
^^^^

The change adds 8 registers and 12 clock gates to the top's 1,827
registers and 51 gates, and 1,195 um2 of cells by synthesis. On the
workload each new gate is open on about 35 of 21,334 cycles (the reset and
two commands). Laid out, the top's registers draw 1.28 mW against 3.07 mW
with release 1.6's RTL on the same partition (run 71).

Timing views
~~~~~~~~~~~~

Each top hands off a max and a min Liberty view a corner, with guard bands
from the views' own largest excess over flat timing (doc/integration.rst,
"Timing views and guard bands"). The port check compares min and max arcs
pin by pin at every corner, and no arc of any released top's views or of
release 1.7's is optimistic.

BISTSTAT during rst_n
---------------------

The TAP reads the BIST result through its own two-stage copy of done
(u_done_sync on tck) and masks the pass bits with it. In releases 1.0 to
1.7 that copy is reset by trst_n alone, while rst_n clears done and the pass
bits in the clk domain at once. For the next two rising tck edges the TAP
still holds done at 1 and pairs it with cleared pass bits, so a Capture-DR
of BISTSTAT in that window reads done 1 with every pass bit 0 (0x10000),
which a tester takes for a finished run with all 16 SRAMs failed. At 20 MHz
the window is the last 95 ns before the capture edge, and with a slower tck
the first capture after a minimum rst_n can fall in it too.

The repair (eco/biststat/rtl.patch) resets the copy of done by trst_n or
rst_n, through a kit AND cell (u_tap.u_done_rst) so that synthesis keeps
the reset path to one gate. rst_n reaches the AND straight from its port,
ahead of the clk domain's reset synchronizer and its tree, so the TAP's
done falls before any pass bit does. The release needs no synchronizer of
its own: done is held 0 in the clk domain when rst_n rises, so both stages
of the copy have 0 at their inputs as they leave reset. The existing bound
on rst_n paths (constraints/lucerne_ec.sdc) already covers the new path,
and its hold exemption is right for it for the same reason. With the
repair, rst_n's minimum of 200 ns holds at every tck rate from 1 to 20 MHz.

Every top that make signoff builds has the same TAP apart from its IDCODE,
so each takes the repair, on its own routed database and with its own
partitions unchanged:

====================== ============================== ====================
top                    start                          change
====================== ============================== ====================
release 1.0            routed top (route.odb)         functional ECO
release 1.2            its ECO'd top (eco.odb)        functional ECO
160 MHz grade          its ECO'd top (eco.odb)        functional ECO
3:1 base (1.4)         final top                      metal-only, spares
release 1.4.1          its cause ECO's final top      metal-only, spares
release 1.5            release 1.2's repaired top     copy, as in 1.5
releases 1.6 and 1.7   their ECO'd tops (eco.odb)     functional ECO
====================== ============================== ====================

Functional ECO. The patched RTL is synthesized with the top's own script
and settings, and the cone comparison of release 1.2 (scripts/eco_cone.py)
finds the two changed endpoints, the reset pins of the copy's stages. It
rebuilds their cone from routed nets that carry trst_n and rst_n, which
adds the AND cell alone. It takes rst_n behind the port's input buffer
(--behind-ports), since a new load on the port's own net fails sign-off's
check that every port meets a buffer first. The cell is placed and legalized with every start
cell locked, and only its three nets are routed again. The change adds no
path that the start does not time, so the edit runs no repair
(EDIT_REPAIR=0): on the estimated parasitics the repair had buffered the
start's own paths, 77 buffers on release 1.2's top, which the routed
timing meets without them. The goals are at most 10 cells added, none
removed or moved, and 20 nets rerouted. On release 1.6's top the router's
incremental pass also rewires 150 to 230 nets of the north strip, far from
the change, so there the bound is 300. There too the AND cell's branch
loads rst_n's input buffer, which drives the 1.4 mm net to the partitions'
resets, and band 3's reset recovery fell to -0.199 ns in flat shift timing
at slow, so the edit sizes that buffer from buf_2 to buf_4 in its place.

Metal-only ECO. The 3:1 tops keep their base layers, so the repair is
mapped onto spare kinds (scripts/eco_spares.py) as release 1.4.1's cause
was. The mapping takes a NAND2, an inverter and a buffer and branches of
the trst_n and rst_n nets. On the base the spares lie within 30 um of the
TAP's synchronizer, and on release 1.4.1's top the nearest free NAND2 and
inverter lie 110 um from it. There the two cause registers stand on spare
flops, which the mapping reads as held (--held-registers), and the cause
change's stub above Metal4 stays. The goals are those of release 1.4.1, with at most 8 nets, the three
new ones and five of the start's that gain or lose pins.

Tests. The bench's reset_tap run (eco/biststat/tb.patch) ends with two
cases, each after a passing BIST run with BISTSTAT selected. At 20 MHz, rst_n
falls 5, 25, 45, 65, 85, 95 and 99 ns before the capture edge of a BISTSTAT
shift, and the capture must read 0x1FFFF or 0x00000. With tck at its
slowest, 1 MHz, a 200 ns rst_n lies inside Capture-DR, so that the capture
edge is the first rising tck edge after the release, and the capture must
read 0x00000. Without the repair each of the eight captures reads 0x10000.
The tck period of the bench's TAP master can be set for this (set_period),
changing on a falling edge so that no phase is cut short.

Each repaired top is signed off with its own configuration
(``signoff/*_biststat.toml``) under the limits of the top it repairs, with a
[frozen] table against its start, and every project check runs on it as on
that top (mk/biststat.mk). The tops as released keep their configurations,
and their pass bits' crossing now gives the fault as its reason
(signoff/lucerne_ec.pass.toml).
