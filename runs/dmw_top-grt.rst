Control top global routing
==========================

These runs took ``dmw_top`` from its clock tree database (91,998 cells,
59.2% of its regions, see the clock tree record) into global routing on
M2 to M7. None of them came out without overflow, so detailed routing,
fill, the final report and the GDS were not run.

M7 over the tiles
-----------------

The placed top left 589 of the 607 M7 tracks over a tile free, against the
plan's 600. All 18 went to the grid's stacks from M8 down to the tile's
three pairs of M5 straps, each stack's M7 landing taking three tracks with
its spacing. The bus drops take no track until routing. ``tile_stacks.tcl``
now removes the stacks outside the tile's middle pair, after the grid is
built:

.. code-block:: text

   tile stacks: 1008 cuts removed outside the middle strap pair of each tile
   tile stacks: fewest free M7 tracks over a tile: 602 of 607, over g_tile\[14\].u_tile

The tile's own rails now carry the supply out to its outer pairs, which
adds to the tile's share of the drop. That drop was not analysed.

Layer derates
-------------

The platform takes 25% off every layer from M2 to M7. Over the tiles only
M6 and M7 carry signals, and the stacks there are obstructions of their
own. Two rounds of the router on a trial tree, balanced but not yet
repaired, compared the derates:

==================================== ============ ============ ============ ============
derate                               M2 overflow  M4 overflow  M6 overflow  total
==================================== ============ ============ ============ ============
25% on M2 to M7 (platform)           292,690      176,792      96,473       906,091
15% M2, 10% M3 to M5, none M6, M7    212,808      115,440      97,693       543,773
==================================== ============ ============ ============ ============

``global_route.tcl`` keeps the second set.

Overflow
--------

The stage's own run (``make do-5_1_grt``, pin access and up to 30 rounds
of the router) was stopped after 3 h 52 min, in its 19th round. Its
congestion reports list the 20,000 worst gcells, and their overflow grew
from round to round instead of falling:

=========== ====================================
round       overflow in the 20,000 listed gcells
=========== ====================================
5           123,738
10          143,734
15          169,578
=========== ====================================

A scratch run of the same setting without pin access and with five rounds
finished in 22 minutes, and its database is kept as
``5_1_grt-five-rounds.odb``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              805292        709936           88.16%            48 /  1 / 210996
   M3             1181730        845631           71.56%             3 / 15 / 33853
   M4              850067        683375           80.39%            36 /  1 / 118975
   M5             1115841        526252           47.16%             3 /  9 / 18500
   M6             1753301        818908           46.71%            29 /  1 / 87542
   M7             2536525       1415581           55.81%             3 / 12 / 27386
   Total          8242756       4999683           60.66%            122 / 39 / 497252

Its congestion report places the overflow as follows (its first 20,000
gcells, 120,211 of the overflow):

=============================== =========== ===========
where                           share       direction
=============================== =========== ===========
spine                           44%         horizontal
over the tiles, by the spine    43%         both
front band                      9%          vertical
SRAM column (west pins on M6)   4%          both
bands and collector             under 0.1%
=============================== =========== ===========

Over the tiles, 66% of that overflow lies within 10 um of the spine and
82% within 20 um. The broadcast, dispatch and result buses and the
spine's own stages all run along the 10.8 um spine, and the router spills
them onto M6 and M7 right beside it instead of over the tiles' far parts.
No derate or track count closes that, so the overflow belongs to the
floorplan: the spine's width, where its stages stand, and how the buses
are taken over the rows.

Timing on the global routes
---------------------------

On the five-round routes, whose detours cross the congestion, the tree's
spread and the timing worsened as follows:

=========================================== ============= ============= ==============
figure                                      after the     global route  global route
                                            tree (SS)     (SS)          (FF)
=========================================== ============= ============= ==============
setup WNS                                   +0.9 ps       -786.3 ps     -317.2 ps
setup TNS                                   0             -356,380 ps
hold WNS                                    +10.4 ps      -133.1 ps     -170.9 ps
top flop spread                             68.3 ps       253.1 ps      226.2 ps
tile flops, from the top mean               -3.5 ps       +18.4 ps      -15.2 ps
queue SRAM clock, from the top mean         +9.4 ps       +139.3 ps     +124.2 ps
=========================================== ============= ============= ==============

``scan_en`` is held at 0 for these figures, as sign-off holds it.

What failed or was not checked
------------------------------

- Global routing left overflow, and the stage's own run was stopped before
  its end, so ``route_report.tcl``, which stops the flow on overflow and
  saves ``5_1_grt-failed.odb``, has not run in the flow. Its overflow test
  was checked on the round 5 report. Detailed routing, DRC, antennas,
  fill, the final report and the GDS were not run. The tile has no GDS yet
  either.
- The drop in the tiles with only their middle strap pair fed was not
  analysed.
- The runs above used the grid before the change below, with its two
  islands and with the trimmed stacks' M6 landings left behind.

Grid connectivity
-----------------

``check_power_grid`` failed on both supplies of the placed top, on the
database from before these runs too:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (34.300um, 19.480um) - (426.384um, 21.080um), layer: M8.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The check walks the grid from one node on M9, which it took in the SRAM
column. The column's own M8 pairs ended at its edge and the core's began
east of the halo, so the two grids met only through their separate M9
pins, and every shape of the core counted as unconnected. The final
report's drop analysis stops on the same check. ``pdn.tcl`` now runs the
core's M8 pairs over the column at the column's pitch of 10.8 um, and the
SRAM grid keeps only its M5 straps. ``tile_stacks.tcl`` also removes the
M6 and M7 landings of the stacks that it takes out, which the check found
as loose shapes. The floorplan and placement were run again with these,
gave the same placement (legalized HPWL 2,316,552.5 um), and pass:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The M8 pairs over the array now stand twice as dense as before. The
tile stacks stay on each tile's middle pair, so 602 of 607 M7 tracks over
a tile stay free.

With M8 and M9 given their resistance (``final_rc.tcl``), the flow's own
drop analysis now runs on the placed top instead of stopping (PSM-0021).
Its vectorless figures are not sign-off's, but they show where the grid is
thin:

.. code-block:: text

   Average IR drop  : 4.96e-02 V
   Worstcase IR drop: 1.74e+00 V

The worst cells sit on the south band's rails at x = 158 um, about 20 um
from the nearest M5 pair. The band and spine rows reach M8 only through the
pairs in the channels, 41.04 um apart, so the rows need M5 straps between
the channels. That was not changed.
