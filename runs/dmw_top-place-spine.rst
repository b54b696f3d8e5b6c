Control top placement on the wide spine
=======================================

Global routing of the earlier floorplan left 497,252 of overflow, most of
it in the 10.8 um spine and over the tiles beside it (run
``dmw_top-grt-five-rounds``). This run gave the spine the area of the
bands north and south of the array, and placed the top with the queue's
new read choice (commit bee0bf6). Six threads.

What changed
------------

- ``TOP_SPINE_HEIGHT`` went from 10.8 to 53.46 um. The rows of tiles now
  stand one row of sites inside the north and south edges, and the north
  and south bands are gone. A row of tiles right on the die edge failed the
  detailed placer's padding check (DPL-0011 on all nine lower tiles), which
  starts its grid a row in.
- The ring and scan pins stay on the south edge under the front band,
  since the lower row now covers the rest of that edge.
- The queue chooses its reads from its own registers (budget, stall copy,
  capture claims), as in the commit above.
- The top's own chains end in an AND with ``scan_en``, and so do the tile
  chains at the top, so that no scan output is unknown after reset.

The tile's abstract in this run came from a placed tile whose pins kept
200 nm from its straps (run ``dmw_tile-route-clearance``). The pins moved
by a few slots when that was undone, so the top is placed again for the
clock tree.

Result
------

.. code-block:: text

   floorplan: bands 0.27 um, spine 53.46 um from y = 82.35 um, SRAM gaps 1.632 um
   floorplan: regions 24619.2 um2, left over and blocked 207.8 um2 in 13 boxes (0.22% of the die)
   report: 67675 top cells, 11380.7 um2, of which 15765 scan flops and 7313 buffers; taps 91.6 um2
   report: regions 24619.2 um2, top utilization 46.2%
   worst slack max 139.7
   tns max 0.0
   worst slack min -10.4

========================== ================= ================
figure                     dmw_top-place-head this run
========================== ================= ================
spine                      10.8 um            53.46 um
synthesized cells          63,272             64,369
placed cells               78,021             67,675
buffers                    18,915             7,313
utilization of regions     51.9%              46.2%
setup WNS (SS, placed)     -270.1 ps          +139.7 ps
setup TNS                  -34.0 ns           0
hold (FF, ideal clocks)    -9.2 ps            -10.4 ps
========================== ================= ================

The worst setup endpoints are now the collector's output register
(``u_collect.out_data``, +139.7 ps) and the reciprocal's refinement sum
(+152.5 ps). The placer no longer stretches the front end along thin
bands, so the repair after placement adds 11,600 fewer buffers.

Global routing probe
--------------------

``flow/top/route_probe.tcl`` routes the placed top in five rounds without
the tree or pin access (10.5 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              804081        473521           58.89%             9 /  1 / 614
   M3             1179775        829718           70.33%             1 /  7 / 1187
   M4              848446        584978           68.95%             4 /  1 / 515
   M5             1118401        622331           55.64%             3 /  7 / 1434
   M6             1750380        655282           37.44%            10 /  1 / 2341
   M7             2535538        417782           16.48%             1 /  7 / 1014
   Total          8236621       3583612           43.51%            28 / 24 / 7105

The overflow fell from 497,252 to 7,105. What is left lies over the
lower row of tiles (2,253, most of it horizontal on M6), in the spine
(1,254), in the front band beside the first height SRAM between y = 60
and 100 um (1,763, vertical) and over the SRAM column (about 950). The
wires over the lower row are the result and bus wires that the spine
cannot hold, and the M8 stacks to the tiles' middle strap pairs cut about
a third of the M6 tracks there.

What was not checked
--------------------

- The probe routes without the clock tree, so the full stage may differ.
- Hold is read with ideal clocks.
