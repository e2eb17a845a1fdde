Integration notes
=================

These notes are for the chip team that places lucerne-ec between the
channelizer to the north and the demodulator to the south.

Hand-off views
--------------

``make views`` and ``make signoff`` write the views of each level under
``build/<level>/``. The partition's views are only needed to rebuild or time
the top on its own.

================ =========================================== ======================================
view             top (``lucerne_ec``)                        partition (``ec_band``)
================ =========================================== ======================================
GDS              ``build/lucerne_ec/final.gds``, partitions  ``build/ec_band/final.gds``
                 merged in
LEF abstract     ``build/lucerne_ec/views/lucerne_ec.lef``   ``build/ec_band/views/ec_band.lef``
Liberty          ``build/lucerne_ec/views/lucerne_ec_*.lib`` ``build/ec_band/views/ec_band_*.lib``
                 (slow, typ, fast)                           (slow, typ, fast)
netlist          ``build/lucerne_ec/final.v``                ``build/ec_band/final.v``
SPEF             ``build/lucerne_ec/final.spef``             ``build/ec_band/final.spef``
SDC              ``constraints/lucerne_ec_*.sdc``            ``constraints/ec_band_*.sdc``
pin order        ``flow/lucerne_ec/pin_order.csv``           from the LEF abstract
================ =========================================== ======================================

Each Liberty view is written in a session of its own with only its corner
loaded, from an SDC without driving cells, so the fast view carries fast
clock-to-output times.

Outline and pins
----------------

The block is 5,381.28 x 801.36 um. The eight input streams leave the
channelizer in the order rx0, tx0, rx1, tx1, rx2, tx2, rx3, tx3, west to
east, on Metal4 along the north edge, each group above its partition. The
four output streams leave on Metal4 along the south edge, each below its
partition. clk, rst_n, the TAP and the scan ports are on the west edge.
``flow/lucerne_ec/pin_order.csv`` lists every pin with its edge and group,
and ``build/lucerne_ec/reports/pins.csv`` gives their coordinates after
placement.

Supply
------

The block's only supply pins are ten TopMetal1 pads in the north strip,
a VDD pad just west and a VSS pad just east of x = (2i+1) W/10 for i = 0 to
4, where W is the block width. The chip's TopMetal2 straps must land on
them. TopMetal2 is left empty over the whole block. The static drop budget
is 24 mV per rail at 1.25 times the peak-load power, and the block uses its
share of it from these pads inward (doc/plan.rst, "Main sizes and margins").

Clocks and timing
-----------------

clk enters on the west edge. The top's tree reaches its own registers at
about 3.4 ns at the slow corner, and the partitions' trees add about 1.0 ns
inside each partition, balanced against that. The stream budgets (2.9 ns of
input delay north, 3.2 ns of output delay south) are counted from the mean
clock arrival at the port registers, so the abutting blocks must count from
the same clock edge at their own registers. tck is asynchronous to clk.

rst_n is asynchronous. It must stay low for at least 200 ns, and trst_n for
at least 100 ns, released at least 10 ns away from a rising edge of tck.
Every rx and tx tready rises at most 270 clk cycles after rst_n is released.

Test
----

In production test, ``test_mode`` high bypasses the reset synchronizers,
and ``scan_en`` selects shift at 25 MHz on clk. The eight chains run from
``scan_in[i]`` to ``scan_out[i]``. The memory BIST is started and read
through the TAP (doc/interface.rst, "TAP" and "Memory BIST").
