Walker tile timing ECO
======================

Run ``dmw_tile-timing-eco``: the routed two-beat tile of run
``dmw_tile-signoff-beats``, from its sign-off ECO database on, through the
new timing ECO stage, the fill, the final report and a full sign-off run.
Flow of commit 872687e; 4 threads
(``make tile-route tile-final TILE_CORES=4``, then ``signoff run
signoff/dmw_tile.toml -j 4 --record``).

Starting point
--------------

Sign-off of the two-beat tile had ended SIGNOFF FAIL on two checks (run
``dmw_tile-signoff-beats``):

.. code-block:: text

   FAIL  slack        hold/func/SS: -0.002487 ns (at least 0), bcast_data[152] to u_load.u_load_high.g_group[2].bits[24]$_DFF_P_/D; 2 of 3886 endpoints miss
                      hold/func/FF: -0.002376 ns (at least 0), bcast_data[152] to u_load.u_load_high.g_group[2].bits[24]$_DFF_P_/D; 3 of 3886 endpoints miss
   FAIL  electrical   slew/func/SS: 4 pins over; worst input115/A 0.3376 ns (at most 0.32), hold2265/Y 0.3363 ns (at most 0.32)

Diagnosis
---------

The flow's own extraction of the same database (OpenRCX with the
platform's rules, read into both corners) reads the worst hold at
+0.41 ps at SS and -0.49 ps at FF, 2 to 3 ps better than sign-off. Below
6 ps it finds 6 endpoints at SS and 22 at FF, all but one of them port
paths of ``bcast_data`` and ``disp_data``: port, input buffer
(``BUFx2_ASAP7_75t_R`` since the sign-off ECO), register. The clock tree
stage repairs these port paths without margin, on estimated wires.

The four slew pins sit on two nets. ``hold2265`` and ``hold2132``, RVT
``HB4xp67`` delay cells near the pin edge, each drive 13 to 14 fF of wire
to one load 12 um away (``input115/A`` and ``_21289_/A``).

First attempt: the resizer's repair
-----------------------------------

``repair_design`` with a 10% slew margin and ``repair_timing -hold`` with
a 6 ps margin on the extracted wires resized 3 cells and put in 19 hold
buffers. They were legalized with every other cell locked, and routed
from an incremental global route.

* The first try of it ran the extraction in the same session as the
  detailed router, and without the global routing stage's layers and
  derate: the router's first pass went to 113,803 markers at 30% and
  294,663 at its end. It was stopped.
* With the layers and the derate set, the extraction still in the same
  session: 186,937 markers at 30% of the first pass. Stopped.
* With the parasitics read from a SPEF written in a session of its own,
  the first pass ended on 2,234 markers, and the passes then went
  1,173, 1,086, 884, 849, 788, 779, 779, 761, 706, 662, 661, 649 and 644,
  at up to 12 minutes a pass on 4 threads. The tile's own route had needed
  32 passes and 2.5 hours to reach 16 markers from 5,604. This try was
  stopped after the fourteenth pass.

Extraction therefore has a session of its own in the stage
(``timing_eco_extract.tcl``).

Second attempt: cells that fit where they stand
-----------------------------------------------

``timing_eco.tcl`` changes only cells that keep their place:

* each load pin over 0.9 of the 320 ps limit has its driver moved one
  flavour faster (same layout, so no wire moves);
* each input buffer whose output holds less than 6 ps takes the first of
  ``HB1xp67`` and ``HB2xp67`` (RVT) that gives it, if setup through it
  keeps 60 ps; both are no wider than ``BUFx2``, so only the buffer's two
  nets are routed again;
* each register that starts a path inside the tile holding less than
  6 ps takes the RVT flavour of its cell, if setup from it keeps 60 ps.

.. code-block:: text

   timing ECO: slew, hold2265 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   timing ECO: slew, hold2132 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   timing ECO: slew, hold1451 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
   timing ECO: hold, input61 to HB2xp67_ASAP7_75t_R, -0.49 ps to 14.37 ps
   timing ECO: hold, input45 to HB2xp67_ASAP7_75t_R, 0.53 ps to 14.19 ps
   ...
   timing ECO: hold, u_load.u_next_ray.g_group\[3\].bits\[53\]$_DFF_P_ to SDFHx1_ASAP7_75t_R, path 1.49 ps
   timing ECO: 3 drivers faster for slew, 18 input buffers to delay cells, 1 registers to RVT
   timing ECO: wires of 36 nets removed
   [INFO DRT-0199]   Number of violations = 152.   (then 45, 22, 13, 4, 0)

Of the 18 input buffers, 13 took ``HB1xp67`` and 5 ``HB2xp67``. The
detailed router cleared the 36 nets in six passes (8 minutes). On the
flow's extraction of the result, hold is +7.69 ps at SS and +6.02 ps at
FF, and setup is unchanged; no pin is over the slew limit.

Results
-------

============================ ========================== ==========================
figure                       ``dmw_tile-signoff-beats`` this run (sign-off)
============================ ========================== ==========================
verdict                      SIGNOFF FAIL, 25 passed    SIGNOFF PASS, 26 passed
hold, worst                  -2.5 ps SS, -2.4 ps FF     +4.4 ps SS, +3.9 ps FF
setup at SS                  +182.5 ps                  +182.1 ps
slew at SS, worst            337.6 ps (4 pins over)     284.3 ps (none over)
static drop                  0.31%                      0.31% VSS, 0.28% VDD
cell area                    2,081.5 um2                2,081.3 um2
routing, DRC, LVS            pass                       pass
============================ ========================== ==========================

The worst hold is now at ``disp_data[130]`` into ``u_load.u_next_ray`` at
FF, and sign-off still reads it about 2 ps below the flow's extraction.
The abstract LEF written from the new database is identical to the one
before. The timing views change at the pins whose buffers became delay
cells: the largest entry of a pin's setup table at SS grows by up to
38.7 ps (``bcast_data[45]``; 15.7 ps at FF) and that of its hold table
shrinks by as much, so these pins ask more setup of the top and less
hold.

What this leaves open
---------------------

* The top's routed database of this session (run ``dmw_top-bcast-beats``)
  was built against the timing views of the tile before this ECO. The
  flow hashes the views into the top's clock tree stage, so the next top
  build starts again from its tree.
* Flat timing at the top reads hold inside a block a few ps worse than
  the block alone; the tile keeps +3.9 ps at its worst port path, where
  flat timing sees the top's real driver instead of the input delay.
