lucerne-ec interface
====================

This page gives what is seen at the ports and registers of ``lucerne_ec`` and
of its partition ``ec_band``. It is complete enough to write a testbench from.
The arithmetic is in doc/plan.rst.

Clocks
------

======== ============================================ =======================
port     frequency                                    drives
======== ============================================ =======================
``clk``  140 MHz (7.142 ns); 25 MHz (40 ns) in shift  everything but the TAP
``tck``  1 MHz to 20 MHz (1 us to 50 ns),             the TAP
         asynchronous to clk
======== ============================================ =======================

The 160 MHz grade runs clk at 6.25 ns in functional use and memory BIST.
Every figure given here in cycles holds for both, and every figure holds for
tck anywhere in its range.

Top ports
---------

b is 0 to 3. Data is I in bits 15:0 and Q in bits 31:16. All stream ports are
AXI4-Stream and are sampled on the rising edge of clk.

===================== ===== ====== ==========================================
port                  dir   width  use
===================== ===== ====== ==========================================
``rx{b}_tdata``       in    32     received sample d, or a command on rx0
``rx{b}_tuser``       in    1      1 marks a command beat
``rx{b}_tvalid``      in    1
``rx{b}_tready``      out   1
``tx{b}_tdata``       in    32     transmit reference sample x
``tx{b}_tvalid``      in    1
``tx{b}_tready``      out   1
``out{b}_tdata``      out   32     cancelled sample e, or a reply on out0
``out{b}_tuser``      out   1      1 marks a reply beat
``out{b}_tvalid``     out   1
``out{b}_tready``     in    1
``clk``               in    1
``rst_n``             in    1      clk-domain reset, active low
``tck``               in    1      TAP clock
``tms``               in    1
``tdi``               in    1
``tdo``               out   1      changes on the falling edge of tck
``tdo_oe``            out   1      high in Shift-IR and Shift-DR
``trst_n``            in    1      TAP reset, active low
``scan_en``           in    1      0 in functional use
``test_mode``         in    1      0 in functional use
``scan_in``           in    8
``scan_out``          out   8
===================== ===== ====== ==========================================

Pin order. The north edge carries, west to east, rx0, tx0, rx1, tx1, rx2, tx2,
rx3, tx3. Within a stream the order is tdata[0] to tdata[31], then tuser (rx
only), tvalid and tready. The south edge carries out0 to out3 west to east in
the same order within each stream. The west edge carries clk, rst_n, the TAP
and the scan ports.

Sample streams
--------------

A frame of band b takes one beat from ``rx{b}`` with tuser low and one beat
from ``tx{b}``. The two are paired in arrival order: the k-th sample beat of
rx{b} meets the k-th beat of tx{b}. Each band accepts at most one pair every
BINS + 6 cycles. With all inputs valid and all outputs ready, each band
accepts exactly one pair every BINS + 6 cycles once its input stages are full.

For every frame, one beat leaves on ``out{b}`` with tuser low, carrying e of
that frame. Results of a band leave in frame order. With empty input stages
and out{b}_tready high, a frame whose rx and tx beats are accepted in the same
cycle has its result leave on out{b} 84 cycles later (at 64 bins), on every
band.

With out{b}_tready low, band b stops taking pairs once its internal buffers
are full and no result is lost. The stall holds band b alone (and, on out0,
the replies). The other bands keep their cadence.

Output beats hold tdata and tuser stable while tvalid is high and tready low.

Configuration packets
---------------------

A beat on rx0 with ``rx0_tuser`` high is a command. It takes no tx beat and
makes no frame. Every command gets exactly one reply on out0, with
``out0_tuser`` high. Commands are executed and replied to in arrival order.

Command beat:

======== =================================================
bits     field
======== =================================================
31:28    opcode: 1 write, 2 read
27:24    must be 0
23:16    register address
15:0     write data (ignored by a read)
======== =================================================

Reply beat:

======== =================================================
bits     field
======== =================================================
31:28    status: 1 written, 2 read data, 14 error
27:24    0
23:16    address of the command
15:0     the register's value after a write, the value read, or on error
         the cause (below)
======== =================================================

A command is malformed when its opcode is not 1 or 2, bits 27:24 are not 0,
the address is not in the map, a write names a read-only register, or a write
to DELAY gives a value above 255 - BINS. A malformed command changes nothing
and gets an error reply.

Error cause. On the 3:1 part from release 1.4 on (the part that reads ID
0xEC03), bits 2:0 of an error reply give the first of these causes that
applies, and bits 15:3 are 0:

===== ===========================================================
cause condition, checked in this order
===== ===========================================================
1     opcode not 1 or 2
2     bits 27:24 not 0
3     address not in the map
4     write to a read-only register (ID or BINS)
5     write to DELAY_b with bits 7:0 above 255 - BINS
===== ===========================================================

For example, a write with opcode 1, bits 27:24 at 3 and address 0x00 replies
0xE0000002 (cause 2, although the address is read-only too), and a read of
address 0x05 replies 0xE0050003. Written and read replies are unchanged.
Every other part replies 0 in bits 15:0 of an error reply.

A beat with tuser high on rx1, rx2 or rx3 is accepted and dropped. It makes no
frame, takes no tx beat, gets no reply, and sets the band's bit in STATUS.

Registers
---------

All registers are 16 bits. Reset values apply after rst_n.

========== ========= ====== ======= ==========================================
address    name      access reset   fields
========== ========= ====== ======= ==========================================
0x00       ID        RO     0xEC02  other parts in the table below
0x01       BINS      RO     BINS
0x02       STATUS    W1C    0       3:0 stray tuser beat seen on band b (bit 0
                                    is never set)
0x03       CLEAR     W1S    0       3:0 clear of band b pending or running;
                                    from release 1.2
0x10+4b    DELAY_b   RW     0       7:0 bulk delay D in frames, at most
                                    255 - BINS
0x11+4b    STEP_b    RW     0x0142  3:0 step_shift, 7:4 beta, 8 adapt
========== ========= ====== ======= ==========================================

Unused bits read as 0 and writes to them are ignored. CLEAR is present
from release 1.2 on the 140 MHz part. Parts without it answer a command to
address 0x03 with an error reply. ID and the TAP's IDCODE tell the parts
apart:

============================================= ====== ========== ===========
part                                          ID     IDCODE     error cause
============================================= ====== ========== ===========
release 1.0 (140 MHz) and 1.1 (160 MHz grade) 0xEC01 0x1EC01001 no
release 1.2 (140 MHz, with CLEAR)             0xEC02 0x2EC01001 no
release 1.3 (3:1) and the 1.4 base (3:1)      0xEC02 0x2EC01001 no
release 1.4 with the cause ECO (3:1)          0xEC03 0x3EC01001 yes
============================================= ====== ========== ===========

DELAY is range-checked on bits 7:0 alone. A write to STATUS clears the bits that are 1 in the write
data. A stray beat that arrives in the same cycle as such a write leaves its
bit set, and the reply shows it set. The decoder takes a command only while
its reply register is empty, so at most one command every other cycle.

When a register change takes effect. A band reads DELAY when it pairs an rx
beat with a tx beat, and STEP when it starts the frame. The decoder accepts a
command beat only once every earlier sample beat of band 0 has started its
frame, so for band 0 the order is exact: sample beats before a write command
use the old value and sample beats after it the new one. Note that a command
behind an unpaired rx0 sample waits until tx0 brings the matching beat. For
bands 1 to 3 a frame whose rx and tx beats are both accepted after the reply
has left on out0 uses the new value. For a frame with a beat accepted earlier
the order is free.

A reply and a sample result both waiting for out0. The order between them is
free for a testbench. Each leaves exactly once, replies keep their order among
themselves and samples keep theirs. The design sends the sample first.

Clearing a band
---------------

A write to CLEAR with bit b set restarts band b's adaptation without touching
the other bands. Several bits clear several bands together. Bit b reads 1 from
the write until the band's clear has ended, whether or not pairs are offered.
For a band whose clear is already pending or running the write has no further
effect, and that clear goes on. The clear ends in the cycle before the
band's first pair. A read of CLEAR executed in that cycle returns bit b at 0,
and a write of bit b taken in it starts a new clear. The reply to a write
gives CLEAR after the write, with the named bands set, also for a band whose
clear a BIST run then drops.

After its clear, band b behaves as after rst_n, except that DELAY_b, STEP_b
and bit b of STATUS keep their values. Its weights, powers, DFT state and e8
are zero, its delay line of transmit samples is zero, and its frame count
restarts at n = 0, so the sliding DFT and its delay line restart together.

Sequence for band b:

1. The write is executed. Band b can still take a pair in that cycle and
   takes none after it. rx{b} and tx{b} tready fall two cycles later. Beats
   offered before that are accepted and held in the input stages, as in
   BIST.
2. Every pair that the feeder has taken before the write finishes its
   frame with the old state and gives exactly one result. The band waits
   until no frame waits in its feeder and it has reported idle for 8 cycles
   in a row. Results may wait for out{b}_tready and do not hold up the
   clear, with one exception: while two results wait, the partition takes
   no frame, so a frame waiting in the feeder holds the clear until
   out{b}_tready takes a result. That frame then starts. Counted from the
   cycle in which out{b} took the result, the frame's own result comes 79
   or 80 cycles later and the band accepts its first pair 350 or 351 cycles
   later (at 64 bins), depending on the phase of that take against the
   partition's result offer, which repeats every two cycles. The first pair
   is always 271 cycles after the frame's own result, as for any frame in
   flight.
3. The band's SRAMs and its delay line are cleared (256 cycles), as at the
   end of a BIST run. Every MEN of the band's macros is low at the edges
   around the change of their BIST_EN, as in BIST.
4. Pairing resumes with the beats held in the input stages, which start the
   new frame count from n = 0, and rx{b}_tready rises a cycle later.

Counted from the cycle in which the decoder takes the write (the cycle after
rx0 accepts it when no beat waits ahead of it in rx0's input stage), band b
accepts its first pair 272 cycles later when it was idle. With frames in
flight it accepts its first pair exactly 271 cycles after the cycle in which
out{b} takes the result of the last of them, when that is later (with
out{b}_tready high). The band's first pair is the cycle before rx{b}_tready
is high again. tx{b}_tready rises with it, or a cycle later when tx{b}'s
input stage holds two beats, because the tx beat of a pair leaves its stage a
cycle after the rx beat. For example, a write to band 2 taken 2 cycles after
rx2 and tx2 gave their pair sees that frame's result 82 cycles after the
take, so the first pair comes 82 + 271 = 353 cycles after the take.
One frame in flight adds at most BINS + 10 cycles for band 0 (346 cycles in
all at 64 bins) and BINS + 18 for bands 1 to 3 (354 cycles), whose last pair
can be taken in the cycle of the write. At full rate a second frame of bands
1 to 3 can wait in the feeder behind the one in flight, and the clear then
takes 347 to 416 cycles at 64 bins (2 BINS + 16 more than from idle at
most), depending on the phase of the write. Band 0 never has a frame waiting
at the take, because the decoder takes a command only once the sample beats
ahead of it have started their frames.

A write that rx0 accepts behind a band 0 sample still in rx0's input stage
reaches the decoder only when that sample starts its frame. rx0_tready and
tx0_tready then fall two cycles after that later take, as in step 1, and the
counts above start from it.

Order against the command. For band 0 the order is exact, as for DELAY and
STEP: every sample beat of rx0 ahead of the write uses the old state and every
one behind it the cleared state. For bands 1 to 3 the change happens once,
between two consecutive pairs: every pair before it uses the old state and
every pair after it the cleared state. A pair whose rx and tx beats were both
accepted after the write's reply left on out0 uses the cleared state. For a
pair with a beat accepted earlier the order is free, since beats held in the
input stages are paired after the clear. Bands not named in the write go on
cycle for cycle as without it, except where a BIST run waits for the clear
(below).

Commands during a clear of band 0. Commands travel on rx0, so rx0's tready is
low for the whole clear of band 0, about 270 to 350 cycles at 64 bins. The at
most two beats that rx0 accepted before its tready fell stay in its input
stage. Command beats among them, up to the first sample beat, are executed and
replied to during the clear once the reply register is free, and a read of
CLEAR among them returns bit 0 set if it is executed before the clear ends
(with out0_tready held low it may be executed later and return 0). A sample
beat waits for the end of the clear, and so do all beats behind it. Any
command accepted after rx0's tready has risen again reads bit 0 of CLEAR as 0,
unless a new clear of band 0 was written.

Clear and BIST. BIST has priority. A clear that has not yet raised the band's
bist_en when the BIST controller's hold reaches the band (two cycles after the
start is accepted for band 0, and one more for each band further east) is
dropped, and its bit reads 0, since every BIST run ends with the same clear of
all 16 SRAMs. A write to CLEAR while a BIST run holds the band is dropped the
same way. Once a band's SRAM clear has started, the band reports busy to the
BIST controller until the clear has ended, so a BIST run that starts meanwhile
stays in its drain until then and its length grows by the rest of the clear
(up to about 260 cycles), and the other bands resume that much later. A BIST
run never sees BIST_EN of a band rise while that band's clear writes are under
way.

rst_n during a clear ends it at once, and the band then clears after the
reset as every band does.

Partition ports
---------------

``ec_band`` registers every input and output at its pin, except clk, rst_n,
scan_en and test_mode. All but the result ports are on the north edge.

===================== ===== ====== ==========================================
port                  dir   width  use
===================== ===== ====== ==========================================
``clk``               in    1
``rst_n``             in    1      raw reset, synchronized inside
``scan_en``           in    1
``test_mode``         in    1
``scan_in``           in    4
``scan_out``          out   4
``frame_valid``       in    1
``frame_ready``       out   1
``frame_rx``          in    32     d[n]
``frame_ref_new``     in    32     x[n-D]
``frame_ref_old``     in    32     x[n-D-BINS]
``result_valid``      out   1
``result_ready``      in    1
``result_data``       out   32     e[n]
``cfg_step_shift``    in    4      sampled when a frame starts
``cfg_beta``          in    4      sampled when a frame starts
``cfg_adapt``         in    1      sampled when a frame starts
``bist_en``           in    1      BIST select of the three SRAMs
``bist_men``          in    1      BIST operation on all three
``bist_wen``          in    1
``bist_ren``          in    1
``bist_port_b``       in    1      1 sends the write through port B, reads
                                   stay on port A
``bist_addr``         in    8
``bist_data``         in    1      write background, or expected value of a
                                   read, copied to every bit
``bist_clear``        in    1      clears the three fail flags; high only
                                   in the drain of a run
``bist_fail``         out   3      sticky miscompare: 0 state, 1 weights,
                                   2 powers
``bist_idle``         out   1      out of reset, no clear running, no frame
                                   in flight and no write-back pending
===================== ===== ====== ==========================================

A frame moves in a cycle where frame_valid and frame_ready are both high, and
a result in a cycle where result_valid and result_ready are both high. Both
sides register these signals at the pins, so each side sees the other one
cycle late. The top holds frame_valid and the frame until it is taken.
frame_ready is a one-cycle pulse, given only after frame_valid has been seen.
result_valid is a one-cycle pulse, offered again two cycles later while the
result is not taken, so result_ready must not wait for result_valid. The
partition holds at most two unsent results, counting frames in flight, and
starts no frame that could make a third. frame_ready is low while the partition is in reset, is
clearing its SRAMs, or has bist_en high. A read issued with bist_ren high is
compared against bist_data by the partition itself, from the SRAM's read
registers (state_read, weight_read, power_read) one cycle after the read, for
every bit of the word (16 bits for the power SRAM).

rst_n acts on the partition's outputs at once. frame_ready, result_valid,
bist_idle and bist_fail are low from the moment rst_n falls, without waiting
for a clock edge. Counting the first rising edge of clk with rst_n high as
edge 0, bist_idle is sampled high for the first time at edge 260, and
frame_ready stays low until then. A frame_valid that reaches the pin in the
same cycle as bist_en, or later, is not taken until bist_en has fallen and the
clear that follows it has ended. The top never offers a frame in that window,
because its BIST controller raises bist_en only after 32 cycles of bist_idle
with no frame waiting in any feeder. From release 1.2 a clear of one band
raises that partition's bist_en alone for a single cycle, with every BIST
input else as in idle, after 8 cycles of bist_idle with no frame waiting in
its feeder. The partition then clears its SRAMs as after a BIST run.

Memory BIST
-----------

The BIST controller runs March C- twice at the functional clock, inside one
BIST_EN window.
The port A March runs on port A of all 16 SRAMs in parallel::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The port B March follows it in the next cycle, on the twelve two-port SRAMs
alone. It has the same six elements, but every write goes through port B and
every read through port A::

    up(wB0); up(rA0,wB1); up(rA1,wB0); down(rA0,wB1); down(rA1,wB0); up(rA0)

0 and 1 are all-zero and all-one words. Each March is 2,560 operations, one
per cycle. An up element visits the addresses 0 to 255 in order, and a down
element 255 to 0. Port B is the port that carries the functional write-back, so the
second March covers its decoder and write path. The four delay-line SRAMs keep
every MEN low during the port B March.

In the partition, bist_port_b is registered at the pin like the other BIST
inputs. With bist_port_b at 1, a write goes to the B BIST pins of all three
macros and a read to the A BIST pins. With bist_port_b at 0, both go to port A.
B_BIST_EN and A_BIST_EN of each macro come from the same registered bist_en.

Sequence of one run:

1. A start request is accepted (see TAP below). done and all pass bits fall.
2. Every rx and tx tready falls, 3 cycles (band 0) to 6 cycles (band 3) after
   the start is accepted. Beats offered in that window are accepted and held.
   Pairing stops. The controller waits until no pair is being processed and
   no frame waits in any feeder, and every partition has reported bist_idle
   for 32 cycles in a row. Results waiting for out{b}_tready do not hold up
   the run, and they leave unchanged after it. Command beats held in rx0's
   input stage ahead of the first sample beat are executed and replied to
   at once, during the run. Beats held in the input stages are paired after
   the run, as frames of the new count from n = 0.
3. BIST_EN of every SRAM rises. Every MEN of a macro, functional and BIST, on
   both ports, is low at the clock edge before, at and after the edge on which
   its BIST_EN changes. An assertion in every SRAM wrapper checks this in
   every run.
4. The port A March runs, then the port B March. Any miscompare sets that
   SRAM's fail flag.
5. BIST_EN falls, with the same MEN rule.
6. All 16 SRAMs are cleared (256 cycles).
7. done rises. pass[i] is 1 when SRAM i completed both Marches with no
   miscompare, or the port A March alone for a delay-line SRAM. From an
   idle start, rx{b}_tready and tx{b}_tready are high again 5,458 + b cycles
   after the start is accepted, counted as their fall in step 2.

SRAM numbering: pass[b] is the delay line of band b; pass[4+3b] the DFT state,
pass[5+3b] the weights and pass[6+3b] the powers of band b.

From an idle start, a run takes 5,456 cycles (about 39.0 us at 140 MHz,
34.1 us in the 160 MHz grade) from the cycle
in which the start is accepted to the cycle in which done rises:

=================== ======== ==============================================
part                cycles   what happens
=================== ======== ==============================================
drain               32       every band reports bist_idle for 32 cycles
entry               2        BIST_EN rises with every MEN low
Marches             5,120    port A March, then the port B March in the
                             next cycle, one operation a cycle
exit                1        BIST_EN falls with every MEN low
finish              300      the 256-cycle clear, the strip's latency and
                             32 cycles of bist_idle from every band
done                1        done and the pass bits are registered
=================== ======== ==============================================

A start that finds frames in flight waits longer in the drain.

The fail flags are cleared only in the drain, never between the two Marches,
so a miscompare in either March stays until done. The delay-line SRAMs'
flags are kept the same way, and a delay-line fault is seen by the port A
March alone.

Port B writes a word on one clock edge and port A may read it on the next,
at the element boundaries and inside every element of the port B March. The
macro's two ports work independently and have no conflict handling (the
kit's datasheet for RM_IHPSG13_2P_256x32_c2_bm_bist, "Introduction"), and
the March never accesses one word from both ports on the same edge.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, TDO timing and the
instructions below. It has no boundary-scan register. The instruction
register is 4 bits and loads IDCODE in Test-Logic-Reset. Capture-IR loads
0b0001.

=========== ====== ===== ====================================================
instruction code   bits  data register
=========== ====== ===== ====================================================
IDCODE      0001   32    0x2EC01001 (version 2, part 0xEC01) from
                         release 1.2; version 1 or 3 on the parts
                         named in the ID table under Registers
BISTCTRL    0010   1     start request level; captures its current value,
                         loads the shifted value at Update-DR
BISTSTAT    0011   17    captures {done, pass[15:0]}, done in bit 16;
                         shifting in changes nothing
BYPASS      1111   1     captures 0
other              1     as BYPASS
=========== ====== ===== ====================================================

The instruction register and the request level are loaded on the rising
edge of tck that leaves Update-IR or Update-DR, rather than on the falling
edge inside the state. The difference cannot be seen at the pins.

Starting BIST. The request level is reset to 0 by trst_n and by
Test-Logic-Reset. The clk domain synchronizes the level and starts a run on
its rise from 0 to 1. rx0_tready and tx0_tready are first low on the seventh
rising edge of clk after the tck edge that raises the level (the eighth when
the clk domain's synchronizer catches the change one edge late), and one edge
later for each band further east. The start counts as accepted 3 cycles
before rx0_tready is first low. While the clk domain is in reset its copy of
the level follows the level, so a level that is already high when rst_n ends
does not start a run. A rise while a run is going on is ignored. To start
again, write 0 and then 1.

Reading the result. BISTSTAT reports done as 0 from the Update-DR that raises
the request until the TAP has seen the synchronized done low, so a poll that
comes right after a start never returns the previous run's result. trst_n
also ends that period. BISTSTAT then shows done, through the TAP's two-stage
synchronizer, and the pass bits as the clk domain has them. The pass bits
read 0 while done reads 0, and they stay static while done is 1. An rst_n
fall inside the setup and hold window of the capture flip-flops at a
Capture-DR edge leaves that one capture undetermined, as with any
asynchronous reset, so the poll must be repeated.

Resets
------

=========== ======== ===================================================================
reset       minimum  what it does alone
=========== ======== ===================================================================
``rst_n``   200 ns   Resets the clk domain at once, top and partitions alike. Frames,
                     results and replies in flight are lost, registers return to their
                     reset values, a BIST run stops, done and every pass bit clear. After
                     release all SRAMs are cleared. In the TAP it clears the synchronized
                     copy of done at once, so BISTSTAT reads done and every pass bit as 0
                     until a new run finishes. The rest of the TAP is not affected.
``trst_n``  100 ns   Resets the TAP: Test-Logic-Reset, IDCODE selected, request level 0.
                     The clk domain is not affected. A BIST run that is going on
                     completes, and no run starts.
=========== ======== ===================================================================

rst_n is asserted asynchronously and released through a two-stage synchronizer
on clk at the top and in each partition. Its minimum holds at every tck rate
in the clock table, since done is held at 0 in the clk domain when rst_n
releases the TAP's copy. trst_n is asserted asynchronously. It must be
released at least 10 ns away from a rising edge of tck.

No port accepts a transfer while the logic behind it is in reset or clearing
its SRAMs. Every rx and tx tready is low during rst_n and for the clear that
follows it. Counting the first rising edge of clk with rst_n high as edge 0,
every rx and tx tready is sampled high for the first time at edge 262 (edge
260 with test_mode high, which bypasses the reset synchronizers), and a beat
offered in that cycle is accepted. out{b}_tvalid is low during rst_n.

Each partition's synchronizer resets both of its stages asynchronously. Only
the first stage's reset can be seen at the top's ports. If the second stage
were only clocked, a partition would enter reset one clk edge after rst_n
falls. The top's own registers are already in reset and ignore that edge,
every SRAM word written in it is cleared after the release, and the release
still comes on the second edge. The partition's own outputs do show the
difference, and the partition's testbench checks them.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so rst_n drives
the registers directly, and SRAM read data is replaced by zero. ``scan_en``
selects shift, which runs on clk at 25 MHz. Each partition has four scan
chains. The top has eight. Top chain i runs from scan_in[i] through a share of
the top's own registers and a lockup latch into partition u_band(i/2), through
its chains 2(i%2) and 2(i%2)+1, and out at scan_out[i]. The lockup latch is
open while clk is low. The TAP's registers, about 50 on tck, are not on the
chains; the TAP is tested through its own IEEE 1149.1 protocol. In functional
use both inputs are held at 0 and scan_out is not defined.

Everything else works as in functional use while scan_en is low, writes to
the SRAMs included. A frame that is paired and finished with test_mode high
therefore gives e = d, writes zero state, weight and power words for all its
bins, keeps its transmit sample in the delay line and sets e8 from its own e.
test_mode must change only while no frame is in flight.
