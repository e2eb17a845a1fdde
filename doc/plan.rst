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

=========== ============= ====================================================
level       module        contents
=========== ============= ====================================================
top         ``lucerne_ec`` four delay lines with frame feeders, eight stream
                          input stages, four output stages, configuration
                          decoder, memory BIST controller, IEEE 1149.1 TAP,
                          reset synchronizer; four
                          ``RM_IHPSG13_1P_256x32_c2_bm_bist``
partition   ``ec_band``   placed four times as ``u_band0`` to ``u_band3``:
                          sliding DFT, power estimate and step, weight
                          update, output product, sum and error, BIST
                          interface; ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for
                          the DFT state and for the weights,
                          ``RM_IHPSG13_2P_256x16_c2_bm_bist`` for the powers
=========== ============= ====================================================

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

Clocks and modes
----------------

``clk`` clocks everything but the TAP, at 140 MHz in functional use and in
memory BIST, and at 25 MHz during scan shift. ``tck`` clocks the TAP at
20 MHz and is asynchronous to clk. Two signals cross between them, the BIST
request level (tck to clk) and the BIST result (clk to tck); both are covered
in doc/interface.rst. Each crossing is bounded at 7.0 ns in the constraints.

Each partition has its own clock tree from its clk pin. The top's tree drives
the top's registers and SRAMs and the four partition clock pins, balanced
against the insertion delay that each partition's timing model gives.

========= ====================== ==================================================
mode      clk                    held by case analysis
========= ====================== ==================================================
func      7.142 ns               test_mode = 0, scan_en = 0; the BIST select is free
mbist     7.142 ns               test_mode = 0, scan_en = 0, BIST select = 1
shift     40 ns                  test_mode = 1; scan_en is free
========= ====================== ==================================================

Setup uncertainty is 200 ps and hold uncertainty 50 ps in every mode. Cells
and nets carry 5% derates, early and late.

Main sizes and margins
----------------------

The figures below are the plan's first estimates. They are replaced by
measured ones at RTL freeze, and the README gives the run for each.

Macro area. The partition holds two two-port 256x32 SRAMs of 702.83 x
136.97 um (96,267 um2 each) and one two-port 256x16 SRAM of 419.95 x 136.97 um
(57,521 um2), 250,054 um2 in all. The top holds four single-port 256x32 SRAMs
of 416.64 x 118.78 um (49,488 um2 each). With four partitions the block holds
1,198,166 um2 of SRAM.

Outline. About 87,000 standard cells at about 25 um2 each after repair give
2.175 mm2. At 52% utilization, counted flat over the whole block (all
standard cells of every level plus all SRAMs, no fill, decap or tap), the
core needs (2.175 + 1.198) / 0.52 = 6.49 mm2, which is 5,700 x 1,140 um at
about 5:1. Along the long axis, four partitions of 1,345 um with three
channels of 20 um and the 230 um west region take 5,670 um. Across it, the
160 um north strip, a 940 um partition and the 30 um south strip take
1,130 um.

Partition. A 1,345 x 940 um partition (1.264 mm2) holds its SRAMs and about
19,000 cells (0.475 mm2), so its own ratio is about 57%. The strips of the top
are sparser, which brings the whole block to 52%. Between the two north SRAMs
(702.83 and 419.95 um wide) a window of about 220 um is left for the north
pins.

Supply. The limits are 24 mV of static drop (2% of 1.2 V) and 70% of the DC
current density limit, both at 1.25 times the peak-load power. At the peak
load itself these become 1.6% (19.2 mV) and 56%. The drop is shared as 1.2%
(14.4 mV) for the top, from the taps to the partitions' TopMetal1 pins, and
0.4% (4.8 mV) for a partition, from the north ends of its TopMetal1 straps to
its cells. The drops of the two levels add.

Port budgets. North streams have 2.9 ns of input delay, which leaves 4.04 ns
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
