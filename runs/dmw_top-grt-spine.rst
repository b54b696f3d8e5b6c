Control top clock tree and global routing on the wide spine
===========================================================

This run took the top of commit 6419249 (53.46 um spine, queue read
choice from local registers) through its clock tree into global routing,
six threads. The tile's abstract and timing views came from the tile's
clock tree database, because the routed tile was not ready.

Clock tree
----------

The first attempt stopped in the flow's legalization after the tree
(DPL-0036 on 74 cells). The tree builder, in its obstruction mode, took
the tiles as one blockage that covers the spine, and moved the buffers of
three spine taps to y = 218.16 um, the die's north edge, more than 60 um
from any row. ``clock_tree.tcl`` now passes ``-no_obstruction_aware``,
and the buffers stay in the spine.

.. code-block:: text

   clock slow: top flops 504.1 to 568.1 ps, mean 538.3, spread 64.0
   clock slow: tile pins 379.1 to 389.2 ps, mean 385.6, tile insertion 162.2, tile flops from 547.8 ps (+9.5 from the top mean)
   clock slow: SRAM u_heights.u_half0.u_ram/clk at 551.6 ps (+13.3 from the top mean)
   clock slow: SRAM u_heights.u_half1.u_ram/clk at 469.0 ps (-69.3 from the top mean)
   clock slow: SRAM u_queue.u_sram.u_ram/clk at 554.0 ps (+15.7 from the top mean)
   clock slow: skew over top flops, tile flops and SRAMs 99.1 ps
   clock fast: skew over top flops, tile flops and SRAMs 51.2 ps
   [INFO RSZ-0032] Inserted 5802 hold buffers.
   worst slack max 52.7
   worst slack min 10.0

After repair setup is +52.7 ps at SS and hold +10.0 ps at FF with
5,802 hold buffers (8,315 on the earlier floorplan), and 75,234 cells.
One height SRAM's clock pin is 69.3 ps ahead of the top's flops, against
the 30 ps that the design review allows (R12). Its driver hangs on a lane
as a plain sink, while the flops sit behind clock gates.
``clock_balance.tcl`` now pads each SRAM's driver to the flops' mean.

Global routing
--------------

The stage's router was stopped at its tenth round after 35 minutes,
since at about 6 minutes a round it would not end within the session.
Its overflow fell between the reports:

=========== ========== =====================================================
round       overflow   largest shares
=========== ========== =====================================================
5           22,106     spine horizontal 4,886; front band at y = 60 to 100 um
                       vertical 5,918; over the lower row beside the spine
                       3,947
10          13,482     spine horizontal 2,739; front band 3,747; lower row
                       2,753
=========== ========== =====================================================

The horizontal overflow in the spine and over the rows lies where the
grid's stacks from M5 to M8 stand. Each stack had a full via array under
its 1.6 um M8 strap, so its M6 landing blocked 25 M6 tracks, about a
third of them at every stack column. ``pdn.tcl`` now limits these stacks
to three rows of cuts, which leaves an M6 landing of 0.214 um. The
kit's via resistance (0.012 ohm a cut on V5) makes the loss of cuts
small for the drop.

What was not checked
--------------------

- The routing was stopped, so no routed top, timing on global routes or
  free M7 track count on the global routes exists from this run.
- The tile views were written from the tile's clock tree database, not
  from the routed tile.

Rerun with three-row stacks and padded SRAM clocks
--------------------------------------------------

The top of commit 6006566 went through the same stages. The placement came
out the same. The SRAM pads took the early height SRAM from -69.3 ps to
-14.8 ps from the top's flops, and the skew over the top's flops, the tile
flops and the SRAM clock pins from 99.1 to 64.0 ps at SS (40.6 ps at FF).
Setup and hold after repair were unchanged (+52.7 and +10.0 ps).

The thinner stacks helped global routing only a little, and the router
stalled at about 11,000:

=========== ========================= ==========================
round       overflow, full stacks     overflow, three-row stacks
=========== ========================= ==========================
5           22,106                    20,497
10          13,482                    12,119
15          not reached               11,183
=========== ========================= ==========================

At round 15 the largest shares were the front band beside the first height
SRAM between y = 60 and 80 um (2,462, vertical), the spine (2,123,
horizontal) and the lower row of tiles within 10 um of the spine (1,393,
horizontal). The run was stopped in round 16. About 2,300 to 2,900 nets
cross any north-south cut through the array, against some 3,000
horizontal tracks in the spine and 1,280 on M6 over each row, so the
router has to take a large share of the buses over the rows, and it does
so only slowly.

Unclocked clock-gate copies
---------------------------

The scan shift simulation of this run's clock tree netlist (with the
tile's clock tree netlist) passed the 32 tile chains and the ring
chain, and failed nine of the twelve compute chains, whose outputs stayed
unknown. A probe found the first unknown flop of chain 32 with an unknown
clock, behind ``u_collect.u_fifo.g_entry[0].u_entry.g_group[0].u_gate.u_icg_2``,
whose ``CLK`` pin had no net. Seven split clock-gate copies, all in the
collector's FIFO and the queue's capture and staging buffers, lost their
clock connection in the clock tree stage; the placed database has none.
Their flops are unclocked. ``clock_balance.tcl`` now stops the stage on
any clock gate or flop whose clock pin has no net (it finds these seven on
that database).

Running ``clock_tree.tcl`` alone on the placed top left every gate
connected, and the tree builder after it left these seven without a net.
Each of them had the same origin as another copy on the same tap: the
copies of interleaved FIFO and capture registers are placed at the centres
of their flops, which coincide, and the tree builder keeps only one sink
on a point. ``place_centred`` now gives no two cells one origin, and the
same two steps then leave no gate without a clock net (commit dd92494).

Tree with every gate connected
------------------------------

The clock tree stage of commit dd92494 ran on the same placement, four
threads, 13.7 minutes, now against the routed tile's views. No clock pin
was left without a net, so the new stop in ``clock_balance.tcl`` let the
stage go on:

.. code-block:: text

   clock balance: SRAM u_heights.u_half1.u_ram -60.3 ps from the top flops, 3 buffers
   clock slow: top flops 500.3 to 555.2 ps, mean 529.3, spread 54.9
   clock slow: tile pins 362.6 to 372.8 ps, mean 369.2, tile insertion 162.2, tile flops from 531.4 ps (+2.2 from the top mean)
   clock slow: SRAM u_heights.u_half1.u_ram/clk at 523.6 ps (-5.7 from the top mean)
   clock slow: skew over top flops, tile flops and SRAMs 54.9 ps
   clock fast: skew over top flops, tile flops and SRAMs 44.1 ps
   [INFO RSZ-0032] Inserted 6045 hold buffers.
   worst slack max 53.1
   worst slack min 10.0

Setup is +53.1 ps at SS and hold +10.0 ps at FF after repair, with 6,045
hold buffers and 75,471 cells. The SRAM clock pins lie -5.7 to +24.8 ps
from the mean of the top's flops. The scan shift simulation of this
tree's netlist, with the routed tile's netlist, passes all 45 chains.
Global routing was not run again on this tree.
