Control top with the broadcast in two beats
============================================

Detailed routing of the top's global route, which had no overflow, still
left 19,020 markers after seven passes of 19 to 26 minutes each (run
``dmw_top-route-passes``, 11 threads), so the flow's 32 passes would not
end inside a working day. The markers lay over the spine's whole height,
where the drops to the tiles' pins took about half of the M3 and M5
tracks, and 503 of each tile's 856 pins carried the broadcast block,
which changes once a batch.

Change
------

The broadcast block now goes to the tiles in two beats (specification,
sections Batching, Tile and RTL freeze). The spine's first stage holds
the block whole, and its second stage sends the low 252 bits and then the
high 251 with ``bcast_high`` set. A tile captures each beat into its own
half of the load register. The batcher starts a batch no sooner than two
cycles after the block leaves the height memory, so the high beat is
always in place before ``start``. The bench passes its nine runs with
unchanged figures, and a tenth run, ``broadcast``, starts stalls of odd
and even length in every cycle around a broadcast (Verification, section
Mutants).

Each tile now has 606 signal pins instead of 856, the spine carries 519
bus bits instead of 770, and the bus repeaters fall from 6,930 to 4,671.

Results
-------

The first column is the flow of commit c58b9d2 (runs
``dmw_top-place-spread`` and ``dmw_top-route-passes``). The second is an
early run of the new RTL (run ``dmw_top-bcast-beats-early``), which read
the tile's abstract from its floorplan so that the top could start while
the tile was routed. That abstract has no clock tree, so the top's hold
repair after the tree differs from the flow's. The third is the flow of
this record's commit (run ``dmw_top-bcast-beats``), whose placement read
the abstract of the tile's clock tree stage and whose tree and later
stages read that of the routed tile. The abstract's LEF is the same at
both stages, so synthesis and the floorplan are as a clean rebuild makes
them.

=============================== ================= ================= =================
figure                          one beat          two beats, early  two beats, flow
=============================== ================= ================= =================
cells synthesized               64,369            63,591            63,591
bus bits, bus repeaters         770, 6,930        519, 4,671        519, 4,671
setup SS, hold FF after tree    +0.9, +10.0 ps    +1.8, +10.0 ps    +6.8, +10.0 ps
hold buffers after tree         5,334             9,593             5,367
skew SS / FF after tree         60.7 / 41.9 ps    62.3 / 48.2 ps    58.7 / 42.2 ps
global route rounds, minutes    23, 32            9, 7              8, 4
wirelength                      2,119 mm          1,790 mm          1,757 mm
usage M2 / M3 / M4 / M5 (%)     52 / 65 / 61 / 56 46 / 58 / 56 / 49 46 / 58 / 56 / 49
usage M6 / M7 (%)               31 / 18           26 / 10           25 / 10
=============================== ================= ================= =================

Detailed routing of the early run's global route, with the flow's own
settings and 8 threads, against the one-beat run with 11 threads (the
counts depend on the thread count):

====== ================== ================== ============
pass   one beat           two beats, early   minutes
====== ================== ================== ============
1      118,750            77,448             26.5
2      75,711             36,945             26.4
3      82,623             37,943             22.1
4      38,321             14,936             20.6
5      27,720             10,486             14.7
6      22,371             8,464              11.2
7      19,020             6,979              9.1
8      --                 6,328              8.8
9      --                 5,879              11.0
10     --                 5,333              13.2
11     --                 3,893              14.2
====== ================== ================== ============

The early run was stopped in its twelfth pass, so that the flow's own
global route could be routed in detail on its threads. Eleven passes took 3.0 hours. The
markers fall by about a tenth a pass from the seventh on, with a larger
step every few passes, where the router widens its windows.

Repair on the global routes
---------------------------

The flow's own repair after global routing stays off, because it would
repair scan enable's tree at the compute period. A hook now repairs on the
global routes' parasitics as the tree's repair does, with scan enable left
out of setup repair, legalizes with the placement stage's reach of 60 um
and routes the changed nets again. In the early run, legalization and the
new routes left two SRAM data inputs 12.1 ps short of hold:

.. code-block:: text

   u_heights.u_half0.u_ram/wd_in[219] (fakeram7_256x256)  434.45  422.33  -12.13 (VIOLATED)
   u_heights.u_half0.u_ram/wd_in[250] (fakeram7_256x256)  434.45  434.43   -0.02 (VIOLATED)

so the hook repairs once more on the new routes, legalizes and routes
again. In the flow run the first round inserted 720 buffers for 382 slew
and 4 capacitance misses, took setup from -81.2 ps to +4.6 ps at SS and
inserted 1,017 hold buffers, and the second found one setup endpoint and
256 hold endpoints and inserted 239 hold buffers. Legalization moved no
cell more than 25.8 um. On the final global routes:

.. code-block:: text

   global route: slow corner, scan_en at 0
   clk                                     4.59
   global route: fast corner, scan_en at 0
   clk                                     0.49
   clock slow: skew over top flops, tile flops and SRAMs 77.6 ps
   global route: no overflow

Hold thus keeps +0.5 ps of the 10 ps that its repair asks, and the skew
at SS is 77.6 ps, with ``u_heights.u_half0`` 48.3 ps after the top's
mean (143.0 ps with one beat, before repair).

The tile
--------

The tile was rebuilt with the new RTL from an empty build folder (run
``dmw_tile-signoff-beats``). Its 606 pins are spread over the same slots
as the 856 were. Detailed routing left 16 markers after 32 passes, and
the clean-up stage cleared them. The sign-off ECO's router then stopped
on a pin that the kept wires left without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_load.u_load_high.g_group\[0\].bits\[5\]$_DFF_P_/SE does not have access point

The ECO now notes that pin's net and removes its wires on the next
attempt, as the clean-up stage does, and its second attempt ended with
no marker. The sign-off run, whose verdict lines are committed beside
this record, against the one-beat tile's:

=============================== ================= =================
figure                          one beat          two beats
=============================== ================= =================
verdict                         PASS, 26 checks   FAIL, 25 passed
setup at SS                     +164.0 ps         +182.5 ps
hold, worst corner              +2.9 ps           -2.5 ps at SS (2 endpoints), -2.4 ps at FF (3)
pins over the slew limit        0                 4, worst 337.6 ps
static drop                     0.41%             0.31%
utilization, routed             67.7%             68.3%
=============================== ================= =================

The hold misses are broadcast inputs of the high half, whose input
buffers the sign-off ECO already slows to RVT. The slew misses are an
input buffer's input and a hold buffer's output. Both need a margin in
the tile's own repair, which reruns its routing, and were not mended in
this landing.

What is still open
------------------

The tile's hold and slew misses above.

The flow's own global route was then routed in detail with the flow's
settings and 12 threads. Its first pass left 71,250 markers in 16
minutes and its second 34,992 in about 11, and the run was still routing when this record was written.
At the early run's rate the flow's 32 passes take about six hours with 8 threads.
Hold after routing is not known, and its margin on the global routes is
only 0.5 ps. The route
stage now runs with 12 threads of its own (``TOP_ROUTE_CORES``).
