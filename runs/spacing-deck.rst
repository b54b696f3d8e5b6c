Spacing deck at short edges
===========================

The spacing deck (``scripts/spacing.drc``, Own checks, section Spacing at
short edges) came with commit f1800a8. It measures every gap under 18 nm
on M1, M2 and M3, whatever the lengths of the two edges, which the flow's
deck lets pass where a gap meets an edge shorter than 36 nm. These are
its first runs.

Calibration
-----------

================================================ ========================= =======
layout                                           gaps under 18 nm           verdict
================================================ ========================= =======
self-test, 12 nm gaps on each layer              one at each gap            fails
self-test, the same layout with 18 nm gaps       none                       passes
the kit's 848 cells of its four GDS libraries,   none                       passes
each alone, beside a copy of itself and mirrored
above it
the flow's stock ``gcd`` design, routed to GDS   none                       passes
by the flow with 4 threads
supply shapes of the top's floorplan on M1 to    none                       passes
M4 (51,950 shapes: rails, straps and the stacks'
landings, streamed from the database)
================================================ ========================= =======

Tile
----

Run ``dmw_tile-spacing``: the tile flow of main at f1800a8 (the tile
flow of 872687e) rebuilt from an empty build folder with 10 threads,
beside other runs. It gives the figures of ``dmw_tile-order``: 15,209
cells of 2,081 um2, detailed routing to 16 markers after 32 passes, the
clean-up to none. The spacing deck finds no gap on its GDS
(``make check-spacing`` with 2 threads: M1.S.1, M2.S.1 and M3.S.1 each 0),
and sign-off with the deck as its own (``signoff run
signoff/dmw_tile.toml -j 8 --record``) ends SIGNOFF PASS with 27 checks
passed, ``own/spacing`` among drc's items, with the figures already
recorded (excerpt in ``runs/dmw_tile-spacing.txt``). The rebuild took
4 hours 15 minutes to the GDS beside the probe below.

Top
---

No routed top exists on the machine on which these runs were made, since
its build folder of run ``dmw_top-front`` did not survive, and the top
was not routed again: its rebuild takes 5 to 6 hours after the tile's. The
deck has therefore not run on a routed top.

Gaps under 18 nm were reported in the routed top built from a clean
checkout of commit 7313a5f, whose detailed routing runs with 8 threads
(``TOP_ROUTE_CORES``) where run ``dmw_top-front`` used 7, so its routes
differ from that run's. The places were measured against the supply
shapes of the top's floorplan written at f1800a8, whose floorplan inputs
are those of 7313a5f (its supply wires and vias on M1 to M4, written
from ``2_floorplan.odb`` to a layout by a probe script that is not kept):

=================== ========= ================================================================
place (um)          layer     nearest supply shape
=================== ========= ================================================================
125.901, 90.204     M3        7 nm above the M3 landing (90 by 34 nm, x 125.859 to 125.949,
                              y 90.163 to 90.197) of a VSS stack from the rails to the M5
                              pair 25.68 um into tile column 1
140.085, 89.658     M3        1 nm above a VSS landing (x 140.043 to 140.133, y 89.623 to
                              89.657) under the VSS strap of the M5 pair in the channel west
                              of tile column 2
140.085, 95.556     M3        7 nm below a VSS landing of the same strap (y 95.563 to 95.597)
139.941, 95.679     M3        0.18 um from that landing
139.005, 94.131     M3        1.2 um from the same strap's landings
43.245, 115.623     M3        0.58 um from a VSS landing, beside the front-band spot (x 44 to
                              48 um, y 116 to 124 um) where ``dmw_top-front``'s router left
                              67 markers
233.270, 95.950     M1        91 nm above a VDD rail, among cell pins in a spine row 1 to 3
234.639, 96.490     M1        um west of the M5 pair 12.72 um into tile column 4 (91 and
235.072, 98.451     M1        90 nm from the nearest rails)
=================== ========= ================================================================

The stacks' landings are 34 nm tall, so their sides are short edges, and
the supply shapes alone have no gap. Three of the six M3 places lie
within 7 nm of a stack's landing. All places but one lie in the south
half of the spine, 7 to 16 um above the lower tiles, beside its stack
columns, and one lies in the front band: where the router of
``dmw_top-front`` left its 322 last markers (mostly end-of-line keep-out
and shorts on M2 to M4). Whether each
reported gap is one of that router's own markers, or one it does not
see, was not established: that needs the routed top.

Probe not kept
--------------

``dmw_top-probe`` placed and routed a copy of the top on the tile's views
written from its clock-tree database, to have a routed top within the
session. Its global-route stage ran more than two hours in the
incremental route of the signal nets around the clock (the whole stage
took 39 minutes in ``dmw_top-front``, on the routed tile's views) and was
stopped; nothing of it is kept.
