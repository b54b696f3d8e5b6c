Walker tile routing with the input hold budget
==============================================

The first routing attempt (run ``dmw_tile-route-stopped``) stopped at about
18,000 markers beside the pin edge. A census of the clock tree database
showed where the crowding came from: of its 1,654 hold cells, 1,107 sat on
the input paths and 633 stood within 5 um of the south edge.

.. code-block:: text

   HB4xp67_ASAP7_75t_R 1653 BUFx2_ASAP7_75t_R 1
   loads: A/BUFx 774  SI/SDFH 699  A/INVx 333  A/NOR2 31  SE/SDFH 25  D/SDFH 5

Cause
-----

Every input was allowed to change right at the mean clock arrival
(``-min 0``), while the flops behind the inputs are gated and clocked up to
29 ps after that point at FF. With the 10 ps hold margin each input then
needed one HB4 delay cell of about 55 ps, next to the pins. In the design
every tile input comes from a spine register, whose clock to output at FF
is at least 28.8 ps before the 5% early derate.

Fix
---

- The tile's least input delay is now 25 ps on the spine inputs and on
  ``stall`` (scan inputs keep 0), in the constraints and in the sign-off
  port entries. Flat timing over both levels is the check on it.
- Hold repair after the clock tree runs in two passes. Internal paths keep
  the 10 ps margin, since flat timing reads them a few ps worse. Port paths
  are repaired to zero in a second pass, because their budget already holds
  the top register's delay.

======================================= =========== =========== ==========
clock tree database                     hold cells  endpoints   cells
======================================= =========== =========== ==========
``-min 0``, 10 ps margin everywhere     1,654       1,843       15,731
``-min 25``, 10 ps margin everywhere    1,419       1,611
``-min 25``, ports without margin       1,259       1,044 + 386 15,336
======================================= =========== =========== ==========

After the tree, setup has no violation and the last pass leaves hold at
zero on the ports. Read at global routing with its parasitics, setup is
+187.0 ps at SS and hold -1.5 ps at FF, at 67.7% utilization.

Global routing
--------------

With the same 10% derate on M2 to M5, global routing now ends without
overflow, against 209 tracks before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2               87157         40482           46.45%             0 /  0 /  0
   M3              133566         54338           40.68%             0 /  0 /  0
   M4               94256         15903           16.87%             0 /  0 /  0
   M5               93808         18090           19.28%             0 /  0 /  0
   Total           408787        128813           31.51%             0 /  0 /  0

Detailed routing
----------------

Six threads. The markers fell quickly at first, and from
pass 32 on stayed at 14:

=========== ==========
pass        markers
=========== ==========
0           6,128
1           2,266
4           803
8           509
12          142
16          73
20          47
24          21
28 to 31    15
32 to 42    14
43          11
=========== ==========

Pass 0 took 6 minutes, the passes up to 12 about 4 to 6 minutes each,
and pass 43, the first on stubborn tiles, about 100 minutes.

The 14 left after pass 42 lie in one spot, 11.7 to 13.1 um from the west edge and
within 6.2 um of the pin edge, around the first pair of M5 straps. They
are spacing markers between signal wires and the supply via stacks on M3,
and shorts on M2 and M4 among ``disp_data[64]`` and nearby nets:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:net2384
       bbox = (13.0170, 0.8260) - (13.0320, 0.8270) on Layer M3
   violation type: Metal Spacing
       srcs: net:disp_data[64] net:net2319
       bbox = (11.6900, 4.2720) - (11.7010, 4.2960) on Layer M4

What failed or was not checked
------------------------------

- The run was stopped in pass 44, so no routed database was saved. The
  remaining markers point at the pin slots beside the strap columns, which
  keep only 84 nm from the straps while the supply stacks under them take
  M2 to M4. The next attempt should end the router at about pass 33 and
  hand the rest to the clean-up stage.
- The pin plan has 895 slots for 856 pins, so there is little room to keep
  pins further from the straps. Fewer supply stacks inside the pin band is
  the other way out, and neither has been tried.
- ``flow/tile/route_cleanup.tcl`` reroutes the nets that the router's last
  report names, as a scripted stage on the routed database. It has not run,
  because no routed database exists yet.
