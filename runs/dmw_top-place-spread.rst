Control top placement spread over the whole spine
===================================================

Global routing of the top had ended with overflow in every run since the
bus chains (best 62 after 30 rounds, 88 with the spine grid of run
``dmw_top-grid-spine``), and detailed routing of the last global route
left 96,301 markers after two passes. These runs look at where the
placer puts the top's cells, spread them over the whole spine, and
route the result globally and, for two passes, in detail.

Where the cells lay
-------------------

The top's regions are 24,619 um2 and its cells fill 52.9% of them after
the tree, but the placer does not fill them evenly. Cell area over the
spine's height (y = 82.35 to 135.81 um) in 20.52 um strips, from the
database after the tree of run ``dmw_top-grid-spine``:

============== ======= ======= ======= ======= ======= ======= =======
x (um)         41-62   62-103  103-205 205-287 287-328 328-369 369-431
============== ======= ======= ======= ======= ======= ======= =======
cells          85%     74-76%  68-73%  62-67%  53-61%  26-51%  2-13%
============== ======= ======= ======= ======= ======= ======= =======

At a target density of 0.70 the placer packs the cells to its target
next to the front band, where they connect, and leaves the spine's east
end under the keep-out nearly empty. Resizing, the tree and hold repair
then add about ten points where the cells already stand. The
routing markers of run ``dmw_top-route-spine`` lie in the same west two
thirds of the spine.

The global placer does not reach a lower target: at 0.58, 0.58 without
timing-driven mode and 0.54 it stalled at an overflow of 0.50 to 0.85
with a growing penalty, and with ``-disable_revert_if_diverge`` its
wire length rose from 1.2 to 21 m at iteration 390. Every run,
the committed one at 0.70 too, stops at the divergence check near an
overflow of 0.2 and hands the rest to legalization:

.. code-block:: text

   [WARNING GPL-0999] Revert to iter:  368 overflow: 0.212 HPWL: 1186460650

Fix
---

A site of padding on each side of every cell in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) at a target of 0.62 makes
the padded cells fill the regions to 0.62 everywhere, which leaves the
real cells evenly spread. After legalization the spine's strips hold
47% to 59%, and after the tree 51% to 67%, the highest next to the
front band. Padding kept through legalization as well
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``) was tried side by side and
left 36 of overflow after 30 rounds of global routing, so only the
global placement's padding is kept.

Results
-------

========================= ================= ================= =================
figure                    density 0.70      0.62, padded in   0.62, padded in
                          (grid-spine)      both placers      global placement
========================= ================= ================= =================
setup after the tree, SS  +4.3 ps           +0.4 ps           +0.9 ps
hold after the tree, FF   +10.0 ps          +10.0 ps          +10.0 ps
hold buffers              6,312             5,355             5,334
skew after the tree, SS   57.0 ps           55.2 ps           60.7 ps
top utilization           52.9%             53.2%             53.2%
overflow, round 5         644 gcells        387 gcells        320 gcells
overflow, round 10        75 gcells         26 gcells         25 gcells
overflow at the end       88                36                0
global route wire length  2,043 mm          --                2,119 mm
markers after pass 1      139,330 (trial)   --                116,415
markers after pass 2      96,301 (trial)    --                75,004
========================= ================= ================= =================

The two right-hand columns are runs ``dmw_top-place-spread-pad2`` and
``dmw_top-place-spread``. The trial's markers come from the global
route of run ``dmw_top-grt-columns`` (76 of overflow), routed in detail
for two passes in run ``dmw_top-route-spine``.

Global routing now ends without overflow, which meets review row R13.
The floorplan check passes with 53.2% utilization and 7.1% SLVT.

More passes of detailed routing
-------------------------------

The trial had been judged on two passes and on a restart from its routed
database, which the router begins again with its first pass. The global
route of run ``dmw_top-place-spread`` was therefore routed in detail in
one session meant for ten passes (``detailed_route -droute_end_iter 9``, 11
threads; run ``dmw_top-route-passes``). The third pass, the first with a
shifted grid of windows, raises the count, and the fourth, the first that
weighs the markers, halves it:

====== ========= ========== =========
pass   markers   minutes    note
====== ========= ========== =========
1      118,750   25         first routing
2      75,711    25
3      82,623    23         shifted windows
4      38,321    26
5      27,720    19
6      22,371    19
7      19,020    about 20
====== ========= ========== =========

The session stopped during the eighth pass, when its machine stopped, so
no routed database was written.

With 7 threads the first two passes gave 116,415 and 75,004, so the
counts depend on the thread count, and the flow pins it.

Repair on the global routes
---------------------------

The spread cells lengthen the spine's nets, and on the global routes'
parasitics setup is -424.2 ps and hold -80.5 ps (-328.8 ps and -40.1 ps
before). The worst path starts at a broadcast register of the front band
whose SDFHx1 drives 36.7 fF at a slew of 474 ps into an INVx1 ahead of
the chain's first repeater, and its clock comes 100 ps after the top's
mean through the front band's branch (skew 143.0 ps at SS).

The flow's own repair after global routing is off, because it would
repair scan enable's tree at the compute period. A hook that repairs on
the global routes' parasitics as the tree's repair does, with scan enable
left out of setup repair, was run on the same database (run
``dmw_top-grt-repair``, 2 threads): repair_design found 631 slew and 17
capacitance misses and inserted 1,392 buffers, setup repair took the
worst slack from -424.2 ps to -21.8 ps at one endpoint
(``u_collect.out_data[26]``) with 141 buffers and 193 resized cells, and
hold repair reached +10.0 ps, the margin, with 176 hold buffers. Its
legalization then failed on three of the new buffers, which lay over the
tiles beyond the default reach of 27 um:

.. code-block:: text

   [INFO DPL-0035]  wire16024
   [ERROR DPL-0036] Detailed placement failed.

The hook now legalizes with the placement stage's reach of 60 um. A run of
the repair alone on the saved global route stopped in the router's
incremental update (GRT-0183, heap underflow on ``_005307_``), so the
stage is run again whole; the hook joins the flow only once that run
passes.

What is still open
------------------

Detailed routing is not finished. After two passes 75,004 to 75,711
markers remain, spread over the spine's whole height and most of all
from x = 41 to 266 um, and the count keeps falling in later passes, by
about a sixth a pass from the fifth on. The broadcast in two beats
followed (run ``dmw_top-bcast-beats``). The global route uses 65% of the
derated M3 and 61% of M4, against 41% and 17% on the tile, which routes
clean. The tiles' 858 pins stand on every other M3 and M5 track along
each pin edge, and the two rows face each other, so the drops to both
rows take about half of the M3 and M5 tracks across the spine's height
at every column. The spine's logic has only the other half, and
spreading the cells does not change that.

Of the 858 pins on a tile's edge, 512 carry the broadcast block, which
changes once a batch. Sending the block in two halves of 256 bits on two
cycles would take 256 drops out of every column, about a third of the
drops, and half of the spine's broadcast stages, at the cost of one cycle
of the broadcast's budget. That changes both levels' RTL after freeze and
the tile's ports, and is not tried here.
