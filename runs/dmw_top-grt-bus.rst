Control top global routing with chained buses
=============================================

These runs took the top from its floorplan through placement, the clock
tree and global routing, with the routed tile's views of run
``dmw_tile-route-eco``. They follow run ``dmw_top-grt-spine``, whose
global router stalled near 11,000 of overflow.

Cause
-----

The nets that cross a north to south line through the spine were counted
on the clock tree database of run ``dmw_top-cts-origins``, by the tile
pin that each net reaches:

========== ========== ========== ========== ===========
line       all nets   broadcast  dispatch   other
========== ========== ========== ========== ===========
x = 100 um 2,638      979        532        1,127
x = 150 um 2,798      997        518        1,283
x = 250 um 2,647      1,006      532        1,109
========== ========== ========== ========== ===========

Each of the 503 broadcast bits and 267 dispatch bits crossed every line
twice. The upper and lower tiles of a column face each other across the
53.46 um spine, so the resizer's Steiner trees ran one trunk along each
row's pin edge, which is shorter than one trunk with a drop of 27 um to
each tile. That took 1,540 of the spine's roughly 3,000 horizontal
tracks.

The front band's vertical overflow (3,577 of the 11,183 at round 15) lay
between the spine and the queue SRAM at the south edge. The queue's write
data from the staging buffer in the spine, and its read data into the
capture registers and the broadcast stage, crossed the band upright
beside the first height SRAM: 3,053 nets crossed y = 84 um west of
x = 60 um.

Fixes
-----

``bus_repeaters.tcl`` (before global placement) cuts each bus bit that
reaches eight tiles or more into a chain of BUFx4f repeaters along the
spine, one a column, with the column's two tiles hung on its repeater.
The chain nets are kept from the resizer. Single controls such as
``start`` stay with the resizer, because a first try that chained them
too left the start pin of the farthest tile 107.1 ps short at placement.

``floorplan.tcl`` puts the queue SRAM between the two height halves,
beside the spine, so that its reads and writes run straight in.

.. code-block:: text

   bus repeaters: 770 bus bits reach eight tiles or more
   bus repeaters: 6930 repeaters placed along the spine's middle

Each line through the placed spine is now crossed by 770 bus nets, and
the nets that cross y = 84 um west of x = 60 um fell from 3,053 to
2,343. The five-round probe on the placed top fell from 7,105 to 185.

First run: the placer's repeaters
---------------------------------

After the tree, setup was +8.9 ps at SS and hold +10.0 ps at FF, with
6,003 hold buffers and 79,859 cells. The stage's router then went down
to 742 at round 5, 132 at round 10, 98 at 15, 53 at 20 and 47 at 25, and
ended at 62 after round 30:

.. code-block:: text

   Total          8250337       3121876           37.84%             9 /  4 / 62
   [ERROR GRT-0116] Global routing finished with congestion.

All 32 gcells over capacity lay at x = 58 to 63 um and y = 76 to 90 um,
the spine's south-west corner and the first tile's north-west corner
below it, where the tile leaves only M6 for wires that run east. The
stage stopped in the flow's last incremental route, which runs without
``-allow_congestion``, before the database was saved.
``global_route.tcl`` now gives that call the flag, so that the failed
database and its report are kept.

Tries that did not converge
---------------------------

========================================== ===============================
change                                     result
========================================== ===============================
placement density 0.60 instead of 0.70     global placement diverged
                                           (GPL-0305) at 0.998 overflow
a 10.8 um square of the spine's south-west 1,156 at round 5, 461 at 10,
corner kept free of cells                  192 at 15; stopped
each column's repeaters fixed in a strip   placed WNS +136.0 ps; probe
of 16 rows at the spine's middle           1,052 (was 185), upright on M3,
                                           M5 and M7 around the strips;
                                           stopped
========================================== ===============================

The square corner and the strips were taken back and the density
returned to 0.70.

Diagnosis of the corner
-----------------------

Of the first column's 770 repeaters, the placer had put about 430 into
the front band, at x = 40 to 57 um, north and south of the spine. Their
nets to the first tile's pins then crossed that tile's corner on M6,
1,617 of the wires that the corner's gcells listed. ``bus_columns.tcl``
(before the resizer) now brings each repeater back over the column of the
tiles it drives and into the spine, keeping the placer's position where
it already lies there, and legalization places it from there.

Fifth run: repeaters over their columns
---------------------------------------

``bus_columns.tcl`` moved 3,263 of the 6,930 repeaters. The top placed
with WNS +1.9 ps at SS and 48.4% of its regions, and the five-round
probe read 201. After the tree, setup was +6.9 ps at SS and hold +10.0 ps
at FF, with 5,919 hold buffers and 79,796 cells, and the skew over the
top's flops, the tiles' flops and the SRAM clock pins was 56.4 ps at SS
and 39.5 ps at FF (SRAMs -2.8 to +29.0 ps from the flops' mean).

The stage's router went from 844 at round 5 to 118, 106 and 83 at rounds
10, 15 and 20, and ended at 76 (39 gcells in its report), again all at
x = 50 to 70 um and y = 70 to 90 um:

.. code-block:: text

   Total          8250311       3130778           37.95%             5 /  6 / 76
   [WARNING GRT-0115] Global routing finished with congestion.

Timing on the global routes is far from the tree's estimate:

.. code-block:: text

   worst slack max -329.0
   tns max -17103.3
   worst slack min -33.6
   clock slow: top flops 510.8 to 613.2 ps, mean 562.5, spread 102.4
   clock slow: tile pins 373.7 to 455.9 ps, mean 411.8, tile insertion 162.2
   clock slow: SRAM u_heights.u_half0.u_ram/clk at 622.5 ps (+60.0 from the top mean)
   clock slow: skew over top flops, tile flops and SRAMs 111.6 ps

The tree was balanced with M5's resistance for every clock wire, while
the router puts clock nets anywhere from M4 to M7 (the platform's clock
layers) and around the congested corner, so the spread of the tile pins
grew from 9.7 ps to 82.2 ps. The guides of one net of the tile branch
(``clknet_pad_tiles_1_010971``) run 284 um, 65 um of it on M4, where the
branch's symmetric design wants equal lengths. This is not repaired here.

Decision
--------

Global routing without overflow (review row R13) has now been missed by
five different attempts, the best at 62 (first run). It stays pending
with that figure and its cause, the south-west corner of the spine. The
top goes on from the fifth run's global route into detailed routing, so
that the remaining misses of a routed top are known, against the rule
that detailed routing starts only from a global route without overflow.

Detailed routing
----------------

The router ran from the fifth run's global route with 12 threads and
32 passes at most:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 139330.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 96301.
   [INFO DRT-0267] cpu time = 04:13:07, elapsed time = 00:22:53, memory = 16344.98 (MB), peak = 18658.23 (MB)

At about 23 minutes a pass it would have needed more than ten hours, so
it was stopped in its third pass. No DRC report was written, so where the
markers lie was not read. The top has no routed database, GDS or
sign-off run from this session. The next run routes the clock nets on
the upper layers and settles the spine's south-west corner before it
starts detailed routing again.

Clock layers on the global routes
---------------------------------

One more global route of the fifth run's tree held the clock nets to M5
to M7 (``set_routing_layers -clock M5-M7`` after the stage's own hook,
eight threads; not part of the flow). It came out worse on every count,
so the flow keeps the platform's M4 to M7:

================================ ============== ==============
figure                           M4 to M7       M5 to M7
================================ ============== ==============
overflow at the end              76             103
setup at SS, global routes       -329.0 ps      -419.9 ps
TNS at SS                        -17.1 ns       -38.9 ns
hold, global routes              -33.6 ps       -72.7 ps
spread of the top's flops, SS    102.4 ps       142.6 ps
skew with tiles and SRAMs, SS    111.6 ps       153.3 ps
================================ ============== ==============

Every leaf of the tree then climbs from M1 to M5 at each flop, which adds
vias and length. The tree needs to be balanced on the wires that it will
have, rather than held to the layers that its estimate assumed.
