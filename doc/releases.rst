lucerne-ec releases
===================

Every release of lucerne-ec is the same transform-domain LMS echo canceller
in IHP SG13G2, a top level ``lucerne_ec`` with four copies of the hardened
partition ``ec_band``. Release 1.0 runs at 140 MHz on the 5:1 outline.
Release 1.1 adds a 160 MHz speed grade from the same RTL. Release 1.2 adds a
per-band clear to release 1.0's routed top as a functional ECO, and release
1.3 lays release 1.2's function out again on a 3:1 outline for a second
chip. Release 1.4 puts spare cells into the 3:1 derivative's base at both
levels and takes a first change into it on the metal masks alone, which
release 1.4.1 closes in timing. Release 1.5 recovers power on the 5:1
block, release 1.6 is a derivative whose partitions hold single-port
SRAMs, on a smaller outline, and release 1.7 is that derivative at lower
power on the same floorplan. Release 1.8 repairs the TAP's reading of the
BIST result across rst_n on every one of these tops. Every figure names the
run that made it (runs/README.rst).

======= ======== ============================================ ===========
release commit   design                                       runs
======= ======== ============================================ ===========
1.0     27f0e39  140 MHz, 5:1 outline                         up to 25
1.1     3d0ad0a  release 1.0 and the 160 MHz grade            26 to 35
1.2     69307ad  release 1.0 with CLEAR, as an ECO            36 to 38
1.3     01235e7  release 1.2's function on a 3:1 outline      39 to 45
1.4     4c665e8  3:1 base with spares, cause ECO on metal     46 to 51
1.4.1   1f29d9b  the cause ECO closed in timing               52 to 55
1.5     2c4d853  release 1.2's function at lower power        56 to 61
1.6     d046432  single-port partition memories, 3.887 mm2    62 to 68
1.7     0de5092  release 1.6 at lower power, same floorplan   69 to 74
1.8     14f91f5  BISTSTAT repair on every top, as ECOs        75 to 77
======= ======== ============================================ ===========

RTL freeze
----------

The RTL was frozen with the outline that 52% whole-block utilization gives
from the measured area, 4.313 mm2 (flow/common/outline.tcl, doc/plan.rst
"Main sizes and margins"). After the freeze one change went in for a review
finding: a second March that tests port B of the twelve two-port SRAMs
(doc/design_review.rst, third round). The outline kept its area and took the
chip floorplan's 5:1 shape, 4,638.24 x 929.88 um, with partitions of
1,119.36 x 733.32 um. The RTL is frozen again with that change. A later RTL
change needs a reason from a report, a review or a failing test, and goes in
as an ECO with its own sign-off configuration.

Release 1.0
-----------

Release 1.0 is the design at commit 27f0e39. Its ``make signoff`` from a
clean checkout (run 24) gave SIGNOFF PASS for ``ec_band`` and
``lucerne_ec`` and passed every project check, after which ``make views``
collected the hand-off views of both levels into build/handoff/ (13 views of
the partition, 22 of the top, each with its sha256 in manifest.tsv). On the
same build, ``signoff run --release`` passed at both levels as well (run
25). The commits up to release 1.1 changed documents and run records only.

Release 1.1
-----------

Release 1.1 is the design at commit 3d0ad0a: release 1.0 at 140 MHz and the
160 MHz grade from the same RTL. The grade has the same RTL, outline, pins,
tap pads and SRAMs, is closed at 6.25 ns in func and mbist, and is built
with ``GRADE=160`` (doc/plan.rst, "160 MHz grade"). Run 31 is release 1.0
rebuilt on the commits of the grade, and run 34 is the grade.

From a clean checkout of release 1.1 with an empty build folder,
``make signoff`` (run 35) and ``make signoff GRADE=160`` each gave SIGNOFF
PASS at both levels and passed every project check, and each one's
``so-handoff`` step collected its 13 + 22 hand-off views. Release 1.0's
figures moved within its record, because its views are now timed as
sign-off times the partition. The grade changed no RTL, so it needs no patch
in eco/. Later commits change documents and run records only. CI passed
from a clean clone with an empty HOME in 4.6 minutes (9 of 9 steps). Nothing
stood in signoff/pending.

The grade clocks every SRAM ahead of its read registers, by 0.45 ns in the
partitions and 0.65 ns at the top. Its last setup misses on the routed top,
on stream inputs and on delay-line SRAM reads, are mended by the scripted
ECO stage on the routed database (``make top-eco GRADE=160``,
flow/lucerne_ec/eco.tcl). In two passes it added 1 cell and resized 14,
with no placed cell moved or removed and 53 nets routed again by sign-off's
[frozen] count (run 34). Release 1.0 needs no ECO.

The grade's routed top:

.. image:: images/lucerne_ec_160.png
   :width: 100%

Release 1.2
-----------

Release 1.2 adds the CLEAR register (doc/interface.rst, "Clearing a band")
to release 1.0's routed 140 MHz top as a functional ECO, at commit 69307ad.
The RTL, model and bench change is the patch in eco/clear/, which make
applies to a copy in the build folder. ``make signoff`` rebuilds release 1.0
and then runs the ECO on its routed top (tools/top_clear.mk,
flow/lucerne_ec_clear/, scripts/eco_cone.py). The ECO has 74 changed
endpoints, adds 437 cells and removes 117, moves none of the start cells and
routes 1,810 nets again, with the partition's routed database and views
unchanged (run 36).

The ECO'd top signs off with signoff/lucerne_ec_clear.toml ([frozen] against
release 1.0's route.odb), at +0.102 ns of setup and +0.057 ns of hold,
157.3 mW, 6.35 mV of composed drop and 46.6% of the DC current limit at
1.25 times that load. Run 38 repeated it from a clean checkout, at e530338
with the hand-off script of 69307ad for its last step. Its views are
collected by ``make views-clear``. The 160 MHz grade stays as released in
1.1 and has no CLEAR. Its ID reads 0xEC01 and its IDCODE version is 1. The
grade has no ECO and was rebuilt in run 37.

The ECO'd top, with the same outline, pins and partitions as release 1.0:

.. image:: images/lucerne_ec_clear.png
   :width: 100%

Release 1.3
-----------

Release 1.3 is the 3:1 derivative for a second chip's slot about 1,200 um
high. It has release 1.2's function (the released RTL with eco/clear/
applied, synthesized from the start, ID 0xEC02, IDCODE version 2) at
140 MHz, laid out again at both levels with its own outline, floorplans, pin
order and power grid (``OUTLINE=tall``, doc/plan.rst "3:1 derivative
(release 1.3)"). The block is 3,599.52 x 1,198.26 um (3.00:1, 4.313 mm2) at
53.5% whole-block utilization, with partitions of 859.68 x 986.58 um.

It signs off as ``ec_band_tall`` and ``lucerne_ec_tall`` at +0.225 ns of
setup and +0.093 ns of hold at the top (partition +0.351 and +0.091 ns),
159.4 mW, 7.27 mV of composed drop and 45.8% of the DC current limit at
1.25 times that load, and its top model is not optimistic against flat
timing on any port arc. Its hand-off views are collected by ``make views
OUTLINE=tall``. Release 1.3 is commit 01235e7 (run 45), and later commits
change run records and documents only. Its layouts and first sign-off are
runs 39 and 40, and its sign-off from a clean checkout is run 44. Runs 42
to 44 rebuilt the grade, releases 1.0 and 1.2 and the derivative from clean
checkouts (runs/README.rst, with a before-and-after table against the 5:1
layouts in record 44).

Release 1.2's two bench items were closed first. The test clear_stalled
follows the revised specification and runs inside sign-off's +test=clear,
and the surviving mutant of the sequencer's idle count is killed by an exact
check of the first pair after a clear at every phase of a frame (run 41).

The derivative's top:

.. image:: images/lucerne_ec_tall.png
   :width: 100%

Global-route overflow of the placed top by band and strip
(``make top-congestion``, run 39), on the 3:1 and on the 5:1 outline:

.. image:: images/congestion_tall.png
   :width: 100%

.. image:: images/congestion_wide.png
   :width: 100%

Release 1.4
-----------

Release 1.4 rebuilds the 3:1 derivative's base with spare clusters at both
levels, under the same level names (``ec_band_tall``, ``lucerne_ec_tall``),
and freezes it: its final DEF hashes are in signoff/tall_base.sha256, and
``make signoff OUTLINE=tall`` fails when a rebuilt base differs. A cluster
holds two inverters, two NAND2, a NOR2, an AOI21, an OAI21, an XOR2, a mux,
a buf_4, a tie-high, a tie-low and a scan flop (none beside the TAP), with
its inputs on three tie cells of its own (doc/plan.rst, "Spare cells and
metal-only changes (release 1.4)"). The partition has 27 clusters (351
spares, 1.9% of its function cells) and the top 49 (635 spares, 8.1%),
every kind within 183 and 195 um of every cell (run 47). The base signs off
at +0.068 ns of setup and +0.073 ns of hold at the top and +0.422 and
+0.064 ns in the partition, 162.8 mW, 7.35 / 7.18 mV of drop and 46.9% of
the current limit at 1.25 times that load, with every project check
passing (runs 47 and 49). To close it the top's SRAMs are clocked 0.45 ns
ahead of their read registers, and clusters keep out of the crowded logic
rows under the SRAMs where something else reaches (record 46).

The first metal-only change gives an error reply its cause in bits 2:0
(doc/interface.rst, "Configuration packets"), with ID 0xEC03 and IDCODE
version 3, as ``lucerne_ec_tall_cause``. It takes 23 spare gates and 9
spare buffers as repeaters, adds, removes, moves and resizes no cell,
changes 74 nets on Metal1 to Metal4 and leaves every shape above Metal4 as
it was. Sign-off's [frozen] check and the ECO's goals pass, and so do the
equivalence with the patched RTL and the cause tests on the final netlist,
but setup misses by 1.583 ns on the reply register's paths from rx0's
opcode bits, which is listed in signoff/pending after three attempts: SIGNOFF
OPEN (run 50). Release 1.4 is commit 4c665e8; run 51 repeated every build
from a clean checkout of it, with the 5:1 layouts unchanged and the base
rebuilt as frozen.

The base's top:

.. image:: images/lucerne_ec_tall_base.png
   :width: 100%

Release 1.4.1
-------------

Release 1.4.1 closes the cause change in timing on the same frozen base
(doc/plan.rst, "The cause split at the reply register (release 1.4.1)").
The diagnosis (run 52) found that half of release 1.4's miss was the load
of the patch's branches on the base's own decode, and that the spares near
rx0 and output stage 0 are too few for a registered change there. The
fourth attempt, the whole cause registered by rx0 (run 53,
``CAUSE_VARIANT=registered``), mapped and proved equal but stopped in
routing. The fifth (run 54) registers only the command's opcode and
reserved-field checks, beside the reply register, and decodes the other
causes and ID's bit from the reply register's code and address in the cycle
after, merging them with an OR on each of its bit 2:0 outputs. It branches
from rx0's flop outputs alone, so the base's decode keeps +0.898 ns, and the
ECO'd top's worst setup path is the base's own. Release 1.4's change is kept
as eco/cause_1_4/rtl.patch, and ``CAUSE_VARIANT=1.4`` rebuilds it to
release 1.4's final DEF.

Release 1.4.1's code is commit 1f29d9b. From one clean checkout of it with
an empty build folder (run 55), ``make signoff``, ``make signoff GRADE=160``
and ``make signoff OUTLINE=tall`` give SIGNOFF PASS at all eight levels
(``ec_band``, ``lucerne_ec``, ``lucerne_ec_clear``, ``ec_band_160``,
``lucerne_ec_160``, ``ec_band_tall``, ``lucerne_ec_tall`` and
``lucerne_ec_tall_cause``), with every project check passing; the 5:1
layouts and the 3:1 base are release 1.4's, file for file. The ECO'd top's
worst setup path is the base's (+0.068 ns); the change's first cycle has
+1.792 ns, its second +0.326 ns, and the base's decode +0.898 ns. The
pending row lucerne_ec_tall_cause:slack is gone.

The change over the die (``make cause-picture OUTLINE=tall``; new nets
blue, new branches of the base's nets green, taken spares red, the spare
clusters grey): the first cycle at rx0 in the north strip, its two nets
along the north strip and down the west region, and the second cycle and
the ORs beside the reply register at the west region's south end.

.. image:: images/lucerne_ec_tall_cause.png
   :width: 100%

Release 1.5
-----------

Release 1.5 is release 1.2's function for the 5:1 chip at lower power
(doc/plan.rst, "Power recovery (release 1.5)"). Run 56 took release 1.2's
power apart: of the partition's 37.49 mW the SRAMs' own accesses draw
19.26 mW, the datapath 12.7 mW on full-scale noise behind registers that
load only with valid data, and the clock tree 1.84 mW. Three attempts that
differ in design followed (runs 57 to 59). The one released holds the
SRAMs' BIST write enables low outside BIST (eco/power/rtl.patch), which the
kit's Liberty charges on every BIST clock edge, and goes in as a functional
ECO on release 1.0's routed partition, since a new layout moved the figure
by up to 0.6 mW. Three and2 cells are added and nothing else moves, so the
top is release 1.2's ECO'd top with the new partition in place.

``make signoff POWER=low`` builds both levels into build/lp. The partition
draws 37.08 mW (release 1.2: 37.49 mW) and the block 155.63 mW
(157.30 mW); idle falls from 19.20 to 17.52 mW and mbist from 84.45 to
76.11 mW. Both power goals (35.5 and 149.4 mW) stay missed, so
``ec_band_lp`` and ``lucerne_ec_lp`` sign off OPEN on power_mw alone, with
their rows in signoff/pending. Timing, clock arrivals, IR drop and current
density are release 1.2's (runs/README.rst, run 60). Release 1.5's code is
commit 2c4d853. From one clean checkout of it with an empty build folder
(run 61) the three other builds give SIGNOFF PASS at their eight levels with
unchanged final DEFs, and ``POWER=low`` gives SIGNOFF OPEN at its two levels
on power_mw alone, with every project check passing.

Release 1.6
-----------

Release 1.6 is the single-port memory derivative: release 1.2's function at
every port, to the cycle, with each partition's three two-port SRAMs
replaced by three 64x64 single-port macros, on a smaller outline of its own
(doc/plan.rst, "Single-port memory derivative (release 1.6)"). A word holds
two bins of the state or the weights, or four powers, and is read at its
first bin and written back whole at its last, so no macro reads and writes
in one cycle. The weight read moves one stage earlier, the clear engine
keeps its 256-cycle count and writes the 64 words inside it, and BIST's MEN
and compare act only for addresses below 64, over all 64 bits. X' stays in
state_new as released and the even bin's copy is held for the pair's
write-back, since staging X' by parity missed setup by 0.32 ns (run 63).

``make signoff MEMORY=sp`` builds ``ec_band_sp`` and ``lucerne_ec_sp`` into
build/sp. The outline was fixed from the first full pass at 52%: 4,413.60 x
880.74 um (3.887 mm2, 5.01:1), partitions of 1,063.20 x 684.18 um with the
macros stacked against the west edge and a bus corridor east of them, and
the top with release 1.0's edges, pin order, strips, taps and grid. Both
levels give SIGNOFF PASS (run 67): setup +0.078 ns and hold +0.144 ns in
the partition, +0.058 ns and +0.097 ns at the top, flat timing +0.057 and
+0.047 ns, 51.9% whole-block utilization, IR drop 5.26 mV and current
density 42.3% of the limit at 1.25 times the functional peak (6.39 mV and
51.4% at scan shift's higher estimated peak). The partition draws 30.88 mW
and the block 130.77 mW by sign-off, against release 1.5's 37.08 and
155.63 mW. On the project's own count, which charges each SRAM edge by its
enables' state (scripts/power_count.py), they are 35.25 and 149.09 mW, so
both power goals (34.0 and 144.5 mW) are missed on that count after five
variants (run 66) and stand in signoff/pending under power_count. The same
count gives releases 1.2 and 1.5 their sign-off figures at the partition
and 0.839 mW more at the top. Release 1.6's code is commit d046432. From
one clean checkout of it with an empty build folder (run 68) ``make
signoff``, ``GRADE=160``, ``OUTLINE=tall`` and ``MEMORY=sp`` give SIGNOFF
PASS at ten levels and ``POWER=low`` gives SIGNOFF OPEN at its two on
power_mw alone, with every released final DEF unchanged and every project
check passing but the derivative's own-count goals.

Weaknesses: the locked clear bench holds 64-bin constants, so the bench's
clear run fails at BINS 48, 50 and 96 in the simulator while every other run
passes (run 63); sign-off runs 64 bins alone. The scan shift peak and its IR
drop and current density are estimates. The shift estimate (158.8 mW) now
lies above the functional peak.

Release 1.7
-----------

Release 1.7 is release 1.6 with less power, for a chip that has integrated
release 1.6: the same outline, pin order and pin positions, band order,
macro places, taps and grid at both levels, held to fingerprints of release
1.6's final DEFs (make check-floorplan-same), and the same function at
every port, to the cycle (doc/plan.rst, "Power closure of the single-port
derivative (release 1.7)"). The north strip's stages and the clear
sequencers load only on an enable that follows the value down the strip
(eco/sp_strips/rtl.patch), the top's clock tree is built with a 0.40 ns
skew bound, and the partition, whose RTL is release 1.6's, is placed at a
density of 0.70. ``make signoff MEMORY=sp POWER=low`` builds
``ec_band_sp_lp`` and ``lucerne_ec_sp_lp`` into build/splp, and both give
SIGNOFF PASS (run 73): setup +0.205 / +0.282 ns and hold +0.129 / +0.073
ns at the partition and the top, flat +0.200 / +0.073 ns, 51.63%
utilization, IR drop 4.96 / 5.01 mV and current density at most 41.1% of
the limit. The block draws 125.59 mW by sign-off and 143.91 mW on the own
count, under its 144.5 mW goal on both, and the partition 30.33 and 34.70
mW, so the partition's 34.0 mW goal is missed on the own count after four
attempts that differ in design (run 70) and stands in signoff/pending.

Every top now hands off a max and a min Liberty view a corner, the min
view's clock to output from the early arrival, with guard bands from each
corner's own largest excess, and the port check compares every arc, min
and max, pin by pin at every corner. No arc of any released top's views is
optimistic, and model_port_timing has left signoff/pending (runs 72, 74).

From one clean checkout of it with an empty build folder (run 74),
``make signoff MEMORY=sp POWER=low`` gives SIGNOFF PASS at both revision
levels with every project check passing but the partition's own-count
goal; ``make signoff``, ``GRADE=160``, ``OUTLINE=tall`` and ``MEMORY=sp``
give SIGNOFF PASS at their ten levels with release 1.6 as released, and
``POWER=low`` gives SIGNOFF OPEN at its two on power_mw alone, with every
released final DEF unchanged and the port check passing on every top.

Weaknesses: the partition's multipliers stay stretched along the 242 um
logic bands, about 0.6 mW over release 1.5's in every layout tried, and a
new layout of the same RTL moves its figure by up to 0.3 mW. The strip
tests reach the partitions' pins, so they run outside sign-off's bench, on
the RTL and on both final netlists. The views are checked at loads up to
0.3 pF.

Release 1.8
-----------

Release 1.8 repairs a fault of every earlier top: a BISTSTAT capture taken
within two tck edges after rst_n fell read done 1 with every pass bit 0,
because the TAP's copy of done was reset by trst_n alone (doc/plan.rst,
"BISTSTAT during rst_n"). rst_n now resets that copy too, through one kit
AND cell, and the interface's Resets section says so. The RTL stays frozen,
so the repair is an ECO on each routed top that ``make signoff`` builds,
with its partitions unchanged: a functional ECO of one cell on releases
1.0 and 1.2, the 160 MHz grade and releases 1.6 and 1.7, a metal-only ECO
on three spares of the 3:1 base and of release 1.4.1, and release 1.5's top
as release 1.2's repaired one. Each repaired top is a level of its own
(``*_biststat``) with its own sign-off configuration under its top's
limits and a [frozen] table against its start. ``make signoff`` with each
build's settings gives SIGNOFF PASS at seven repaired tops and SIGNOFF OPEN
at release 1.5's on power_mw and levels, as release 1.5 does, and every
project check passes on each (run 76). Their figures are their tops' but
for the added cell; on release 1.6's, rst_n's input buffer is one size up,
which its flat shift timing needed (run 75).

The bench's reset_tap run ends with two new cases, rst_n falling at seven
points within two tck periods before a BISTSTAT capture at 20 MHz and a
minimum rst_n inside Capture-DR at tck's slowest rate, 1 MHz. Without the
repair each of the eight captures reads 0x10000.

Weaknesses: the tops as released keep the fault, and their pass bits'
crossing now says so (signoff/lucerne_ec.pass.toml). An rst_n fall within
the capture flip-flops' setup and hold window at a Capture-DR edge still
leaves that one capture undetermined. The repaired tops' own power count,
idle power and breakdown were not run, nor the strip and clear tests on the
repaired single-port tops' netlists or the spare check on the repaired 3:1
tops (run 76).

Sign-off of the release 1.3 commit
----------------------------------

Run 45 rebuilt every build, the grade and releases 1.0 and 1.2 among them,
from one clean checkout of the release 1.3 commit 01235e7 with an empty
build folder, with the figures of runs 42 to 44, which gave the same layouts
at earlier commits. Every part gives SIGNOFF PASS from the installed
``signoff`` command:

============================== ===================================================
command                        levels
============================== ===================================================
``make signoff``               the partition ``ec_band``, release 1.0's top
                               ``lucerne_ec`` and release 1.2's ECO'd top
                               ``lucerne_ec_clear``
``make signoff GRADE=160``     the 160 MHz grade's two levels
``make signoff OUTLINE=tall``  the 3:1 derivative's ``ec_band_tall`` and
                               ``lucerne_ec_tall``
============================== ===================================================

Every project check passes on each top: flat timing in every mode and
corner, the scan shift through all eight chains, the four-state run after
reset, memory BIST on the final netlists, the block figures, the composed IR
drop and current density at 1.25 times the peak load, the mbist power, the
shift power estimate and the hand-off collection. On the derivative the
clear tests on its final netlists pass as well.

One item stays open in signoff/pending: 0.002 to 0.003 ns of setup
optimism of the 5:1 tops' timing model on out{b}_tready. The derivative's
model is not optimistic on any port arc.

Power in the other modes is below the
functional peak: 84.2 mW (1.0), 100.9 mW (grade) and 84.9 mW (1.3) on the
bench's bist run, and an estimated 140.0, 148.8 and 144.6 mW in scan shift
at 25 MHz (runs 34 and 44).

Supply maps
-----------

The maps are made by scripts/ir_em.py at 1.25 times the peak load of their
own build. The IR maps show VDD above VSS, with each supply pin coloured
from 0 to 24 mV. The current-density maps show both levels, with each
supply segment coloured from 0 to 70% of its DC limit.

Release 1.0, IR drop and current density:

.. image:: images/ir_map.png
   :width: 100%

.. image:: images/em_map.png
   :width: 100%

The 160 MHz grade, IR drop and current density:

.. image:: images/ir_map_160.png
   :width: 100%

.. image:: images/em_map_160.png
   :width: 100%

Release 1.2's ECO'd top, current density:

.. image:: images/em_map_clear.png
   :width: 100%

Known weaknesses
----------------

Each weakness is listed with its reason.

- The TAP's 50 registers on tck are outside the scan chains. They are tested
  through the IEEE 1149.1 protocol alone (doc/interface.rst, "Test mode").
- The March uses solid backgrounds (all-zero and all-one words), so a
  coupling between bits of one word is found only where it shows against
  those patterns. Port B's read path is not tested by BIST, because port B is
  only written in functional use.
- Three top-level mutants survive (the partition's clear with bist_en, the
  partition's reset synchronizer, the e8 gate enable). Each is equivalent at
  the top's ports, and doc/plan.rst and doc/interface.rst say why. The
  partition's own bench, which catches two of them at the partition's pins,
  counts in sign-off but not at a release.
- The top's clock tree is the tree builder's own (2.91 ns of insertion at the
  slow corner in 1.0, 3.44 ns in the grade). Planned trunks were tried and
  did not beat it, because the builder does not balance trees behind the
  top's 51 clock gates (runs/README.rst, "Top clock tree").
- The top's Liberty model carries the 5% derates in scaled copies of its
  Liberty tables, because the model writer drops set_timing_derate. It is
  pessimistic on clock to output by 0.012 to 0.035 ns, but 0.001 to
  0.002 ns optimistic on three input setups in release 1.0
  (doc/integration.rst, signoff/pending). The partition's views still leave
  the partition's derates to the top, which derates its delay arcs but not
  its check arcs.
- A clear of band b waits while two results and a waiting frame fill band
  b's output and feeder, and at full rate a clear of bands 1 to 3 can take
  up to 416 cycles, which the bench found after release 1.2 and the
  specification now states. The bench has no held-clear case for band 0,
  whose write itself waits behind the stalled samples in rx0. The full-rate
  range was measured with a probe inside the design, since the bench sees
  the decoder's take only through rx0.
- The clear ECO's new logic costs the top 0.30 ns of setup slack (+0.102 ns
  against +0.401 ns), on paths from feeder 2 into its sequencer, and adds
  nine clock leaf buffers of its own beside the builder's tree.
- The grade's stream inputs and delay-line SRAM reads come out of routing a
  few tens of ps short and depend on the ECO stage, whose fixes change from
  one placement to the next (runs 30 and 33). Hold repair puts 0.6 ns delay
  cells on stream inputs that need a fraction of that at fast.
- Power in mbist is averaged over the bench's bist run, of which the March
  takes about three quarters. Scan shift power is an estimate from
  propagated activity, not from a simulation.
- The kit's datasheet gives the two-port SRAMs a one-cycle access and no
  minimum cycle time, so 6.25 ns rests on the access time alone
  (doc/design_review.rst, row 27). The kit's model was simulated on a port B
  write and a port A read on the next edge (tests/sram_kit), which says
  nothing of the silicon.
- The derivative's partition routes the frame buses down a 150 um corridor
  beside its state SRAM, whose foot is its tightest spot at global routing
  (118%). Bands 0 and 3 of the derivative have 80 to 90 um of their
  delay-line SRAM over a tap's row-free zone, which no place over the pin
  window avoids, and their north fences reach past their partitions.
  The derivative's top clock tree, like the others, is the builder's own.
- The 3:1 base's spare plan keeps clusters out of the north strip's crowded
  rows, so 26 free logic spares (one nor2, two a21oi) stand within 400 um
  of rx0's output registers, and output stage 0's bit 2:0 loads, which lie
  along the south strip, have one OR's worth within 200 um. A registered
  cause does not fit there (runs 52 and 53). The base's next revision
  should place clusters by both, sized from that change. The reply
  register's Q nets run on Metal5, so a metal-only change that cuts them
  leaves stubs. Release 1.4.1's change found its spares by the reply
  register instead, leaves one stub (reply_fields[2]'s old Q landing) and
  takes none in output stage 0's stretch of the south strip, where routing
  could not fit new wire.
- Release 1.4.1's merge terms hold for the replies that can be pending (codes
  14, 1 and 2, a bad opcode or reserved field always an error), which the
  locked cause tests cover; equivalence compares against that RTL and does
  not see it. The merge is held low with scan_en, so the reply register's
  scan order passes through it. The bad inputs of release 1.4.1's spare
  check and spare-box script are check cases now; those of the ECO mapping
  and the picture script, which are no checks, were run by hand (record 54).
- Release 1.5 misses its power targets: 37.08 mW a partition against
  35.5 mW and 155.63 mW for the block against 149.4 mW. The SRAMs' own
  accesses and the datapath on full-scale noise leave about 0.6 mW a
  partition to the remaining candidates, by estimate, and a new layout
  scatters the figure by more. The top's own candidates (registers clocked
  on every cycle in its configuration and BIST strips, 1.8 mW, and its delay
  lines' BIST write enables, 0.28 mW) need a new top. Sign-off's power check
  takes an SRAM's enables as independent, so it counts the top's delay lines
  at about 0.85 mW less than their access rates give (estimate, run 56).
- The four partition instances are written out in rtl/lucerne_ec.sv, and the
  two two-port SRAM wrappers and their models are near copies of each other.
