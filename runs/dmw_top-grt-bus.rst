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
