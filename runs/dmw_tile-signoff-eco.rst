Walker tile sign-off ECO
========================

The first full sign-off of the routed tile (run ``dmw_tile-route-eco``)
ended OPEN on two checks: static drop and hold.

.. code-block:: text

   FAIL  ir     static drop 0.60% on VDD and 0.61% on VSS, limit 0.5%
   FAIL  slack  hold at SS -4.1 ps on 16 of 3,886 endpoints (bcast_data into u_load)

Diagnosis
---------

The drop map from sign-off's ``VDD.voltage.csv`` peaks within 2 um of
the east and west edges (0.59 to 0.60%), while the middle of the tile,
6.5 um from a strap pair on either side, reads 0.38%. Sign-off feeds the
tile at its M5 ring as well as at its straps, but the M1 and M2 rails
stopped at the core edge, 0.08 um short of the ring, so the edges drew
their current from the strap pairs 12.5 um away.

The 16 hold misses are port paths. The clock tree stage repairs them
without margin on estimated wires, so that their delay cells do not
crowd the pin edge, and the extracted wires came out a few ps faster.

First attempt: rebuild from the floorplan
-----------------------------------------

The grid was given ``-extend_to_core_ring`` on the rails and the port
paths a hold margin of 5 ps, and the tile was built again from its
floorplan (eight threads). It added 493 port hold buffers against 386,
global routing kept 13 gcells over capacity, and the detailed router
still had 6,109 markers after nine passes, where the previous build had
461. The run was stopped and both changes were taken back.

Second attempt: ECO on the routed database
------------------------------------------

``signoff_eco.tcl`` runs after the router, clean-up and ECO stages and
before the fill:

* it extends every M2 rail to its net's ring side and places there the
  stack that the grid built at a strap crossing (VIA23, the M3 landing,
  VIA34, VIA45), copied from the database itself;
* it swaps the 776 input buffers from LVT to RVT, which have the same
  layout, so no wire moves;
* the detailed router then repairs what meets the new stacks.

.. code-block:: text

   signoff ECO: VDD rails joined to the ring at 300 crossings
   signoff ECO: VSS rails joined to the ring at 302 crossings
   signoff ECO: 776 input buffers swapped to RVT
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 0.

On the flow's own extraction the RVT swap moves the input endpoints
under hold from 361 at -7.2 ps to 59 at -1.1 ps. That extraction reads
about 3 ps worse than sign-off's. A try that put a delay cell in front of
each input endpoint within 3 ps (386 cells) broke the detailed router
(DRT-0206, connectivity) after an incremental global route, and was
dropped.

Results
-------

============================ ==================== =====================
figure                       ``dmw_tile-route-eco`` this run
============================ ==================== =====================
static drop                  0.60% / 0.61%        0.41%
hold at SS, worst            -4.1 ps              +2.9 ps
setup at SS                  +189.3 ps            +164.0 ps
routing, drc, lvs            pass                 pass
sign-off verdict             OPEN (ir, slack)     see the README
============================ ==================== =====================

Setup lost 25 ps on the paths from the inputs, which still hold more than
160 ps. The abstract LEF written from the new database is identical to
the one before. The timing views change only at the input pins.
