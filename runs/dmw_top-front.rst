dmw_top-front: the top with room left in the front band
========================================================

Run ``dmw_top-order`` (RTL of 4f02448 with the batch-order mend,
constraints of 393e8f4 with the SRAM check derate, flow of 3a478cf) was
built through its global route without overflow, but its detailed
routing did not converge: 150,655 violations after pass 0 and 65,636
after pass 6, where ``dmw_top-rebuild`` had 73,351 and 3,746. This record
gives the cause that was found, the change that commit 577e92d makes,
and the top built with it.

Where the markers were
----------------------

A map of the global-route database of ``dmw_top-order`` in squares of
10 um (cell area over square area, signal pins per square) showed two
places far fuller than the rest of the top's rows:

=============================== ============== ============== ==============
place                           placement      after the tree global routes
=============================== ============== ============== ==============
front band, x 40 to 50 um, in   51 to 60%      72 to 83%      85 to 97%
the spine's rows
split at the middle column,     65 to 76%      78 to 86%      80 to 89%
x 210 to 230 um
spine west of the split,        42 to 61%      61 to 78%      62 to 81%
x 60 to 200 um
=============================== ============== ============== ==============

The router's report after pass 5 put 53% of its 38,254 markers at the
split (x 200 to 240 um) and 21% in the front band (x 40 to 60 um). Signal
pins there came to 1,400 to 1,700 in a square of 100 um2, against 1,000
to 1,300 in the rest of the spine.

- At the split, global placement had left the collector's logic and the
  set-up stage's tail, and the spine stage of commit b6b7929 (1,599 cells
  set on a grid of twelve columns 2 um apart after global placement) came
  on top of them. Legalization packed them side by side.
- In the front band, the rows were already at the placement density when
  the tree's repair added its buffers for wires over 80 um and its hold
  cells (784 hold cells and 518 wire buffers in the band's part of the
  spine rows after the tree, 1,018 and 877 on the global routes), many of
  them moved there from over the SRAM column, the nearest rows to where
  repair had dropped them.

The change
----------

Commit 577e92d:

- holds global placement to 65% of the front band's sites by a partial
  placement blockage, which is taken away once global placement ends, so
  that the cells added after it find free rows there;
- starts the broadcast and dispatch chains beside their driver at the
  west end of the spine again, as in ``dmw_top-rebuild``, and no longer
  moves the spine stage to the split (``spine_stages.tcl`` stays in the
  tree, unused).

A probe that kept the stage at the split, set it on a grid 48 um wide
and held the split to 55% of its sites in global placement as well
(``dmw_top-stage-reserve``, on the flow of d73fa31 with those scripts
added, 6 threads, not kept) left the split at 42 to 54% and
the front band at 63 to 79% after the tree, with setup +2.8 ps at SS and
skew 49.5 ps at SS and 37.8 ps at FF. Its global-route stage stopped in
the incremental route after the first legalization with GRT-0229, a
vertical edge usage of 65,535 against a limit of 3,400, which is the
router's 16-bit usage count wrapping below zero, not congestion. It was
not run again.

The placement of 577e92d was checked against the run below: placing
from the same floorplan with the committed scripts gave the same
``3_place.odb`` byte for byte (SHA-1 3f28fea4...).

The run
-------

From the synthesis and floorplan of ``dmw_top-order`` (same RTL,
constraints and floorplan inputs), placement, tree and global route with
6 threads and detailed routing with 7 threads.

============================== ======================== ========================
figure                         dmw_top-order            dmw_top-front
============================== ======================== ========================
front band, x 40 to 50 um,     51 to 60% / 72 to 83% /  34 to 46% / 58 to 74% /
spine rows: placement / tree / 85 to 97%                66 to 90%
global routes
split, x 210 to 230 um, the    65 to 76% / 78 to 86% /  44 to 60% / 47 to 78% /
same                           80 to 89%                49 to 79%
tree: buffers for slew and     3,006 in 2,343 nets,     2,686 in 1,757 nets,
wires, hold cells              4,476                    4,316
after the tree                 setup +27.8 ps, skew     setup +0.4 ps, skew
                               53.4 / 36.9 ps           62.3 / 41.6 ps
first global route             1,920,031 um, no         1,728,148 um, no
                               overflow                 overflow
repair on the global routes    2,781 buffers, 2,116     2,058 buffers in 1,494
                               hold endpoints           nets, 808 hold endpoints
after the stage                setup -13.7 ps at SS,    setup +3.5 ps at SS,
                               hold +7.5 ps at FF       hold +14.2 ps at SS and
                                                        +9.0 ps at FF
skew after the stage, SS / FF  166.4 / 143.9 ps         65.8 / 40.4 ps (tile
                                                        pins 11.3 ps apart)
global-route stage             6,109 s, 12 threads      2,333 s, 6 threads
============================== ======================== ========================

The ``dmw_top-order`` column's global-route figures come from the flow
before commits bebe0ee and d73fa31, which route the clock first and hold
its cells through legalization; this run has both.

Detailed routing with 7 threads ended with pass 16 after 11,461 s
(1,588,255 um, 1,330,951 vias). Violations after each pass:

===== ================ ================ ================
pass  dmw_top-rebuild  dmw_top-order    dmw_top-front
===== ================ ================ ================
0     73,351           150,655          75,554
1     32,387           112,523          34,798
2     33,849           120,096          34,280
3     9,684            85,352           9,954
4     6,011            74,921           5,561
5     4,505            69,549           4,107
6     3,746            65,636           3,216
7     3,322            (stopped)        2,572
8     2,686                             2,253
9     2,076                             1,938
10    1,219                             1,295
11    883                               1,026
12    503                               599
13    310                               509
14    190                               406
15    81                                350
16    57                                322
===== ================ ================ ================

After pass 5 the router's report held 4,107 markers: 26% in the spine at
x 260 to 280 um, 18% at x 340 to 360 um, 17% in the front band and 29%
at x 160 to 240 um. Of the 322 markers after pass 16, 244 lie in one
spot of 8 by 8 um at x 260 to 268 um, y 88 to 96 um, where the spine
meets the channel west of tile column 5, and 67 in the front band at
x 44 to 48 um, y 116 to 124 um. The spot at the channel holds cells over
69% of its area (12 by 10 um around it: 130 AO21, 43 OAI22, 38 XNOR2 and
16 MAJ cells of unnamed logic, 85 bus repeaters, 63 wire buffers, 52 of
the collector's flops and 19 hold cells), beside three M3 tracks that
the stack-track blockages close over the spine's height at the channel.
Most markers are end-of-line keep-outs and shorts on M2 to M4.

Timing ECO, final stage and sign-off
------------------------------------

The timing ECO on the extracted routes moved 2,035 cells one flavour
faster for setup and 79 for slew (SLVT 7.4% of 81,684 cells). The final
report (scan_en held at 0) reads setup -26.8 ps at SS (TNS -41.1 ps) and
hold -5.7 ps at FF, skew 70.2 ps at SS and 56.6 ps at FF over top flops,
tile flops and SRAMs, and 5,283 hold buffers. Its check of the write
enable of ``u_heights.u_half0.u_ram`` carries the derated library
checks::

    slow corner, max   -55.0 1650.2   library setup time    357.1   slack (MET)
    fast corner, min    55.0  420.4   library hold time      30.4   slack (MET)

Sign-off (``signoff run signoff/dmw_top.toml -j 8 --record``, excerpt in
``runs/dmw_top-front.txt``) ends SIGNOFF FAIL with 20 checks passed:

- structure, equiv and rtl fail on loops through scan_out[32] to
  scan_out[44] in the final netlist. The scan ports' buffers go in after
  global placement, and each output port moved to its buffer's new net
  while the net of the chain's end gate kept the port's name; the
  netlist writer spelled that net as the port, so each port was driven
  by the end gate and by its buffer, whose input the end gate drives.
  Commit 0d92d88 renames such nets in the final stage, before the
  database, DEF and netlist are written; on this run's filled database
  it renamed 13 nets and the written netlist drives each port from its
  buffer alone. It has not yet been run through the final stage and
  sign-off.
- ir fails only because its pending row is no longer needed: the static
  drop is within the top's 2.5% on both nets.
- slack is open with setup -26.9 ps at SS at 3 of 41,988 endpoints
  (broadcast record bits into tile 15's disp_data) and hold -5.7 ps at FF
  at 8 endpoints (scan hops from u_bcast.u_block_second into
  u_bcast.u_record_first);
- electrical with 270 slew pins at SS, 224 at TT and 357 at FF (worst
  406 ps at SS, scan enables of u_queue.oldest_slot flops), and the
  tiles' 32 scan_out ports without a buffer;
- routing, drc and lvs at the router's 322 markers (54 shorts in LVS).

The project's own checks on the same top: clock skew passes (87.5 ps at
SS and 57.9 ps at FF; SRAMs +2.7 to +13.8 ps at SS from the top flops'
mean); flat timing fails with setup -51.5 ps at SS into tile 15 and hold
-10.7 ps at SS and -5.7 ps at FF; scan shift and four-state fail on the
13 chains of ports 32 to 44, the same netlist fault; the views check
fails on the top's timing models (no setup arc of scan_en, 73 of 1,302
figures off flat timing on the scan ports).

A probe of the top's routing ECO script (``route_eco.tcl``, with its
limit of 150 markers raised to 400 in a copy) on the routed database
stopped on a pin without an access point (DRT-1231, the scan enable of
``u_queue.upper_first[13]``); it was not kept.

The final stage again, with commit 0d92d88
------------------------------------------

The final stage was run again on the same ``5_route.odb`` with the flow
of 0d92d88 (6 threads), which renamed the 13 nets and left the final
report's figures as they were (setup -26.8 ps at SS, hold -5.7 ps at
FF). Sign-off of that top ends SIGNOFF OPEN with 24 checks passed:
structure, equiv, rtl and ir pass, and slack, electrical, routing, drc
and lvs stay open with the figures above. The own checks: skew passes,
scan shift passes (45 of 45 chains, 46,050 scan flops), four-state
passes, flat timing fails with the same worst figures, and the views
check fails on the top's timing models at SS and FF with 12 misses each
(no setup arc of scan_en; 62 of 1,302 figures off flat timing by more
than 1% or 2 ps, all on scan ports, worst 21.8 ps at the hold of
scan_in[21]).
