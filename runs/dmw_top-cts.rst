Control top clock tree
======================

These runs took ``dmw_top`` from its placed database (80,488 cells, 52.1% of
its regions) through the clock tree and the repair after it. The floorplan
and placement were run again first with the thinned tile stacks (see the
global routing record), and gave the same placement. Latencies are the
sign-off helper's, midway between early and late, with placement
parasitics and clock wires estimated as M5. The tile's insertion is read
from its placed view: 213.6 ps at SS and 112.9 ps at FF. The stage ran on
four threads, the trials on one or two.

Tree structure
--------------

The trunk runs from ``clk`` on the west edge along the spine to its middle
in four stages. From there the tile branch reaches every tile pin through
the same wire length and number of buffers, the middle column by a detour.
The register side went through five trials on the same placement:

======================================== ================ ========= ==========================================
register side                            flops at SS ps   spread    cause of the spread
======================================== ================ ========= ==========================================
tree builder on a gate tap, a flop tap   482 to 1,256     774       set-up gates each drive a tree over the
and all 258 gated nets                                              die, in series with the gates' own tree
gates split into 2,386 clusters, one     493 to 782       289       repair of long clock wires put 0 to 4
tree over the die                                                   buffers on one side of a branch
clusters of 30 um (1,954 gates), no      425 to 750       325       branch points over the tiles legalized
wire repair (read at the gates)                                     up to 80 um away
110 regions, tree builder per lane       402 to 711       309       a lane's root legalized into another band
own lanes, tree builder below 34 taps    417 to 581       164       taps' own trees and lane lengths
the same, taps padded                    591 to 659       68        kept
======================================== ================ ========= ==========================================

The set-up unit does not fit the front band, and a dozen of its gated
groups spread over nearly the whole die (up to 388 by 216 um), so one gate in front of
such a group cannot drive it without a second tree over the die. Every
gate is therefore split among clusters of at most 24 flops within 30 um,
each with an ICGx4 copy at its centre, and ungated flops get a BUFx4f
driver per cluster. The tree builder's own trees over the die placed their
branch points over the tiles, where the legalizer moved them by up to
80 um:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  clkbuf_6_46_0_clknet_registers

The kept tree runs one binary tree along each of five lanes (front band,
south band, north band, spine, collector), so every branch point lies in
the lane's rows, and the tree builder builds only the small trees below the
34 taps. ``clock_balance.tcl`` then pads each tap to the latest one and
leads the tiles by their insertion:

.. code-block:: text

   clock balance: clk round 1, 34 taps from 446.9 to 567.8 ps, 80 delay buffers at 20.0 ps each
   clock balance: clk round 2, 34 taps from 539.7 to 567.8 ps, 33 delay buffers at 17.4 ps each
   clock balance: clk round 3, 34 taps from 559.7 to 577.5 ps, 23 delay buffers at 17.4 ps each
   clock balance: top flops at 578.5 ps, tile pins at 332.1 ps, tile insertion 213.6 ps, 2 buffers for +32.8 ps

Repair
------

The first repair on the built tree found 16,220 setup endpoints, with the
worst at -1,022.9 ps on the SE pins that ``scan_en`` reaches. That tree
takes about 2 ns at SS, and sign-off holds the pin at 0 in functional mode,
so its setup is now left out of the repair and put back afterwards. The
second repair left -584.1 ps on the enables of the split set-up gates, whose
enable nets now reached across the die unbuffered. ``repair_design`` now
runs before ``repair_timing`` and buffered them:

.. code-block:: text

   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0038] Inserted 586 buffers in 153 nets.
   [INFO RSZ-0094] Found 2357 endpoints with setup violations.
   [INFO RSZ-0046] Found 6754 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8315 hold buffers.

=============================== ============ ============ ========== ============ ==========
repair                          setup WNS ps TNS ps       failing    hold WNS ps  hold cells
=============================== ============ ============ ========== ============ ==========
scan_en in the repair (stopped) -1,022.9     -3,549,763   9,808      not reached
scan_en left out                -584.1       -89,108      1,463      +10.0        8,307
enables buffered first (kept)   +0.5         0            0          +10.0        8,315
=============================== ============ ============ ========== ============ ==========

The kept repair started from -348.6 ps on the queue SRAM's address, the
path that missed by 285.9 ps at placement with ideal clocks. Of the hold
chains, 3,642 end on scan inputs and 2,418 on data inputs of flops.

Result
------

=========================================== =================== ===================
figure                                      SS                  FF
=========================================== =================== ===================
top flops                                   590.9 to 659.2 ps   362.6 to 430.2 ps
top flop spread                             68.3 ps             67.6 ps
tile clock pins                             402.9 to 410.8 ps   244.6 to 250.3 ps
tile flops (pin plus insertion), mean       -3.5 ps from top    -30.2 ps from top
SRAM clock pins, from the top mean          +6.0 to +12.3 ps    -1.2 to +11.8 ps
skew over top flops, tile flops and SRAMs   68.3 ps             72.7 ps
ring flops                                  547.7 to 591.8 ps   356.1 to 384.0 ps
setup WNS, TNS (scan_en at 0)               +0.9 ps, 0          +173.1 ps
hold WNS                                    +10.4 ps            +10.0 ps
=========================================== =================== ===================

The top has 91,998 cells of 14,579 um2 (59.2% of its regions, against
52.1% placed): 8,315 hold buffers, 1,967 clock gates (1,710 of them
copies), 676 clock buffers and 158 delay buffers in the tree, and 586
buffers from ``repair_design``. SLVT is 9.8% of cells. The stage took
41 minutes, 23 of them in ``repair_timing``.

What failed or was not checked
------------------------------

- The tiles are balanced at SS, so at FF their flops arrive 30 ps before
  the top's mean. The tile view comes from the placed tile, whose clock pin
  loads 81.7 fF, and the figures change with the routed tile's view.
- The tile flops are estimated from the tile pin and the view's insertion.
  No flat skew was measured.
- Timing rests on placement parasitics and on the SRAMs' typical view, so
  it is an estimate.
- The split gates' enables now fan out to up to 40 copies, and the set-up
  unit's enable paths should be checked again after routing.
