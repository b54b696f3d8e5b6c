Dalesman-DMW integration
========================

Dalesman-DMW is handed to the ray-tracing core as one hard block,
``dmw_top``, with its sixteen ``dmw_tile`` instances and its three SRAM
macros inside. You place it as a macro, connect its supplies on M8 and
M9, drive its two clocks and two resets, and route its signal pins on
the west, east and south edges. This guide gives what you need for that.
The port behaviour is in the interface document and the block's own
design in the specification.

Every figure names the run that made it. Where the final run has not
given a figure yet, the figure comes from run ``dmw_top-rebuild`` (the
routed top of commit 70a2c91) or ``dmw_tile-rebuild``, and the views of
the final run carry their own values, which ``make check-views`` prints.

Outline
-------

The block is a rectangle of 426.384 x 218.16 um (93,019.9 um2). Its
origin is the lower left corner of the die, and the die and the core are
the same box, ``(0, 0)`` to ``(426.384, 218.16)``. The height is 808
rows of 0.27 um and the width 7,896 sites of 0.054 um, so the block
fits the core's row and site grid in R0.

The abstract ``dmw_top.lef`` gives the outline as ``SIZE``, the signal
and supply pins, and an obstruction on every layer from M1 to M7 over the
whole block, except over the keep-out (section Keep-out).

Pins
----

Every signal pin lies on an edge, on every second routing track of its
layer, so that neighbouring pins always have a free track between them.
The groups below are placed in the order given, from the spine's middle
outwards on the west edge and from the west on the south edge.

========= ======= ===================================================== ============ ========
edge      layer   pins, in order                                        pin size um  count
========= ======= ===================================================== ============ ========
west      M6      ``clk``, ``rst_n`` at the middle of the spine         0.256 x      2
                                                                        0.032
west      M6      above them: ``height_valid``, ``height_ready``,       0.256 x      267
                  ``height_addr[8:0]``, ``height_data[255:0]``          0.032
west      M6      below them: ``ray_valid``, ``ray_ready``,             0.256 x      218
                  ``ray_data[215:0]``                                   0.032
east      M4      ``result_valid``, ``result_ready``,                   0.24 x       74
                  ``result_data[71:0]``, centred on the spine           0.024
south     M5      ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,      0.024 x      84
                  ``ring_in_data[39:0]``, ``ring_out_valid``,           0.24
                  ``ring_out_data[39:0]``, from the SRAM column's
                  east side
south     M5      ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]``  0.024 x      91
                  in pairs for n from 0 to 44                           0.24
========= ======= ===================================================== ============ ========

The west pins run on M6 because the SRAM column behind them blocks M1 to
M4. South pins keep clear of the block's M5 supply straps, so their
spacing is uneven. The north edge has no pin. The exact coordinates are
in the LEF.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
nominal (0.63 V at SS, 0.77 V at FF). Their pins are the block's M9
straps over its whole height and the ends of its M8 straps on the west
and east edges. You connect them by vias from your own grid above M9, or
by abutting M8 straps at the edges. The rails and straps below M8 also
end on the edges, but the abstract gives no pins there, so that nothing
connects to the block below M8.

========= ======= ===================================================== ============
layer     width   placement                                             direction
========= ======= ===================================================== ============
M9        1.6 um  pairs of ``VDD`` and ``VSS`` every 5.4 um over the    vertical
                  whole block, 1.1 um apart
M8        2.0 um  pairs every 10.8 um over the whole block, one pair    horizontal
                  centred on the spine, 2.8 um apart
========= ======= ===================================================== ============

The static drop limit of 3% on each rail is shared out between the
levels, because their drops add. Each tile may drop 0.5%, and the top's
grid 2.5% from M9 down to the tiles' M5 straps and the top's rails. The
analysis feeds each rail at bumps 50 um apart, the ground bumps offset by
half a pitch from the supply bumps, and each bump feeds every M9 strap of
its rail under a 16 um pad. Your grid above M9 and the package must
therefore be budgeted outside the block's 3%, and M9 must be fed at least
that densely.

================ ============================ =====================================
figure           value                        run
================ ============================ =====================================
block power      87.1 mW at TT, sustained     sign-off of ``dmw_top-rebuild``
                 workload
rail current     about 124 mA on each rail    the same power at 0.7 V
tile drop        0.31% of 0.7 V               sign-off of ``dmw_tile-rebuild``
top drop         3.93% on VSS at the SRAM     sign-off of ``dmw_top-rebuild``,
                 column, VDD within 2.5%      over the top's share
================ ============================ =====================================

The grid of the SRAM column was made denser after run
``dmw_top-rebuild`` (M8 at 2.0 um and M9 pairs every 5.4 um), and
OpenROAD's own analysis of the placed top then read 2.08% on the
column's VSS. The routed figure of the final run replaces both.

Clocks
------

``clk`` is the compute clock, 1.176 ns (850 MHz), and ``ring_clk`` the
ring clock, 10 ns, asynchronous to it. Each enters at its pin and has a
tree of its own inside the block, so you treat each clock pin as one sink
of your tree with the block's insertion delay behind it.

================================ ====================== =================================
figure                           value                  run
================================ ====================== =================================
``clk`` mean arrival at the      596.4 ps at SS         ``dmw_top-rebuild``
top's flops
``clk`` spread over every flop   86.9 ps at SS,         ``check-skew`` on
of the top and the tiles and     68.1 ps at FF          ``dmw_top-rebuild``
the SRAM clock pins
================================ ====================== =================================

Run ``dmw_top-rebuild`` did not record the fast corner's mean arrival or
the ring clock's. ``make check-views`` prints, for each clock and
corner, the earliest, latest and mean arrival at the block's registers,
the tiles' included, from the final netlists and SPEF.

To line the block's registers up with yours, drive its ``clk`` pin
earlier than your own flops by the block's mean arrival. The port
budgets below assume that the registers on your side of a port are
clocked at that mean arrival.

The timing models carry the insertion delay on each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``, the earliest and
latest arrival at the block's registers. Their setup and hold arcs count
from the clock pin and include the insertion. Their clock-to-output arcs
include it too, and OpenSTA uses them as they are when your clocks are
propagated. With ideal clocks it takes ``max_clock_tree_path`` off them,
so that the block's tree is ideal like yours. Time the block with
propagated clocks once your tree is built.

Port budgets
------------

Each port is timed from the mean clock arrival at the block's registers
of its clock, not from the clock pin. An input delay is the part of the
cycle spent outside the block before the pin, and an output delay the
part spent outside after it. Inputs are budgeted with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a load of 10 fF.

=================================== =========== ============ ============ ==================
ports                               clock       input delay  output delay mode
=================================== =========== ============ ============ ==================
``ray_valid``, ``ray_data``,        ``clk``     0 to 470 ps  0 to 470 ps  both
``ray_ready``
``height_*``                        ``clk``     0 to 590 ps  0 to 590 ps  both
``result_*``                        ``clk``     0 to 530 ps  0 to 530 ps  both
``ring_in_*``, ``ring_out_*``       ``ring_clk`` 0 to 4 ns   0 to 4 ns    both
``scan_in[0..43]``,                 ``clk``     0 to 118 ps  0 to 118 ps  functional
``scan_out[0..43]``
``scan_in[44]``, ``scan_out[44]``   ``ring_clk`` 0 to 1 ns   0 to 1 ns    functional
every ``scan_in``, ``scan_out``     own chain's 0 to 5 ns    0 to 5 ns    shift
                                    clock
``scan_en``                         ``clk``     0            none         functional
=================================== =========== ============ ============ ==================

The first number of each range is the least delay, which holds the
block's inputs, and the second the greatest, which its setup must meet.
``rst_n`` and ``ring_rst_n`` are asynchronous. Each must reach its
synchronizer's first flop within 1,176 ps of the pin in the compute mode
and within 10 ns in shift, and has no hold check.

The constraints of both modes are handed over as ``dmw_top_func.sdc``
and ``dmw_top_shift.sdc``. In them each budget names the register nearest
the mean arrival as its ``-reference_pin``, so they serve a flat run of
the block's netlist. With the block as a timing model, set your budgets
against the clock pin plus the mean arrival above.

Resets
------

Each reset is active low, asynchronous at its pin and released through
its own two-flop synchronizer, and every flop behind it resets
synchronously.

================ ============ ===================================================
reset            clock        rule
================ ============ ===================================================
``rst_n``        ``clk``      low for at least three ``clk`` cycles, with ``clk``
                              running
``ring_rst_n``   ``ring_clk`` low for at least three ``ring_clk`` cycles, with
                              ``ring_clk`` running
================ ============ ===================================================

The two resets need no order between them, and either may come alone.
After ``rst_n``, ``ray_ready`` stays low until the ring stop has sent the
enable mask and timeout again and they have landed, and ``height_ready``
rises at the fourth ``clk`` edge after ``rst_n`` rises. The interface
document gives what each reset alone clears.

Ring
----

The block is one stop of the core's register ring. Connect
``ring_in_valid`` and ``ring_in_data[39:0]`` from the previous stop and
``ring_out_valid`` and ``ring_out_data[39:0]`` to the next. All four
groups run on ``ring_clk`` with the 4 ns budgets above. The ring has no
back pressure: every packet leaves two ``ring_clk`` cycles after it
arrives, so a chain of stops keeps the packets in order. The block
answers addresses 0x00 to 0x09 and passes every other packet on
unchanged.

Scan
----

The block has 45 scan chains, each on one clock, shifted with
``scan_en`` high at 10 ns on both clocks.

=========== ================ ===================== =========================
chains      clock            flops in each chain   run
=========== ================ ===================== =========================
0 to 31     ``clk``          962, two per tile     ``dmw_tile-rebuild``
32 to 43    ``clk``          1,264 or 1,265        ``dmw_top-rebuild``
44          ``ring_clk``     343                   ``dmw_top-rebuild``
=========== ================ ===================== =========================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each chain ends in
an AND gate with ``scan_en``, so every ``scan_out`` is low while
``scan_en`` is low. Clock gates open while ``scan_en`` is high. Hold
``scan_en`` low in functional operation. The top's chains are stitched
by placement, so their lengths follow each build's placement.

Keep-out
--------

The 80 x 80 um corner from ``(346.384, 138.16)`` to ``(426.384, 218.16)``
is kept for the core's thermal and process monitor. The block places no
cell there and routes nothing on M1 to M4, and the abstract leaves those
layers open over it. You may place the monitor there and route it on M1
to M4. The block's own wires on M5 to M7 may cross the corner, so the
abstract obstructs those layers there as everywhere else, and its M8 and
M9 supply straps run over it.

Views
-----

``make views`` writes every view from the final databases of both
levels into ``build/views/dmw_top/`` and ``build/views/dmw_tile/``, and
``make signoff`` writes them too. You need the tile's views only for a
flat run, where its netlist and SPEF stand inside the top's.

=============================== ===========================================================
file                            content
=============================== ===========================================================
``dmw_top.gds``                 the layout with the tiles, the SRAMs and the cells merged
``dmw_top.lef``                 the abstract
``dmw_top.v``                   the netlist, which instantiates ``dmw_tile`` and the SRAMs
``dmw_top.spef``                the extracted parasitics
``dmw_top_slow.lib``            timing model at SS, 0.63 V, 100 C
``dmw_top_typical.lib``         timing model at TT, 0.7 V, 25 C
``dmw_top_fast.lib``            timing model at FF, 0.77 V, 0 C
``dmw_top_func.sdc``            constraints of the functional mode
``dmw_top_shift.sdc``           constraints of the scan shift mode
``dmw_tile.*``                  the same for the tile
=============================== ===========================================================

The kit has one set of extraction rules, so one SPEF serves every corner.
The views are not committed, and sign-off does not compare them. Their
check is ``make check-views`` (below).

The timing models were written from the functional constraints with
``scan_en`` left free, so they carry the arcs of the scan ports as well.
Each model's area is the outline's.

The models leave out the 5% on-chip variation derate, which
``write_timing_model`` sets aside. Your own derate scales their
clock-to-output arcs as it scales a cell, but not their setup and hold
arcs, which then lack 5% of the data delay inside the block plus 5% of
the capture clock's insertion. On the top that is at least 5% of the
insertion delay, about 30 ps at SS with the 596.4 ps of run
``dmw_top-rebuild``. Keep that margin at the block's inputs, or time them
flat. ``make check-views`` prints the largest such share at each corner.

Each model has a single clock-to-output arc on each output, which is the
latest arrival at that corner. Where an output has a faster path, the
earliest change comes before that arc, so hold at your registers that
capture the block's outputs is timed too optimistically with the model.
``make check-views`` prints by how much. Time those paths flat, or keep
that much hold margin on them. On the top's clock-tree database of the
build that made run ``dmw_tile-closure`` (commit cf68ef4), with
estimated wires, ``result_valid`` changed up to 151.9 ps at SS before
its arc.

The setup and hold arcs are single values, taken with an ideal
transition at the pin, since the models are written without input
drivers. A slow transition at a pin adds delay inside the block that the
model does not show. The top registers every port beside its pin, behind
an input buffer, so the effect is small there, but keep the transition at
each input near that of the budgets' ``BUFx2_ASAP7_75t_L``.

On the final tile of run ``dmw_tile-closure`` (commit cf68ef4), the
check found every setup, hold and clock-to-output figure of the tile's
models within 1.9 ps of flat timing at SS, TT and FF (1,134 figures at each corner).
The earliest output change came up to 32.5 ps at SS and 10.9 ps at FF
before the clock-to-output arc, and the derate's share of an input's
setup or hold was up to 25.5 ps at SS and 16.2 ps at FF. The top's
figures come with its final run.

Checking the views
    ``make check-views`` holds the views of both levels to the netlist
    and the floorplan, and their port timing to flat timing. Each level
    and corner is timed in two sessions. The first times the routed
    netlists with their SPEF in OpenSTA, with the tiles linked as
    modules, under the constraints that the models were written from, and
    writes each input's setup and hold and each output's clock to output.
    The second reads the LEF and the model into a fresh OpenROAD session
    and fails when any of these holds:

    * the outline is not the specification's, or the model's area is not
      the outline's,
    * a port of the netlist has no LEF pin, or a pin lies off its planned
      edge and layer, or has the wrong direction,
    * a supply pin lies on another layer than M8 and M9 (M5 on the tile),
    * a layer from M1 to M7 (M5 on the tile) is open over more than 1% of
      the block, or M1 to M4 are obstructed over the keep-out,
    * a port is missing from the model, has the wrong direction, or is
      related to another clock than its own,
    * the model's setup or hold at an input, or its clock to output into
      10 fF, lies more than 1% or 2 ps from flat timing, or flat timing
      has a check that the model lacks.

    ``CHECK_VIEWS_LEVELS`` and ``CHECK_VIEWS_CORNERS`` choose the levels
    (``dmw_tile dmw_top``) and corners (``slow fast``, and ``typical`` if
    you add it). ``CHECK_VIEWS_DIR`` names any folder that holds the LEF
    and models of one level, which the check then reads in place of those
    under ``build/views``, so that, for example,
    ``make check-views CHECK_VIEWS_LEVELS=dmw_top CHECK_VIEWS_DIR=DIR``
    checks a copy of the top's views kept in ``DIR``. The netlists and
    SPEF always come from ``build/views``.
    ``make check-views-selftest`` moves the tile's ``res_valid`` pin to
    the north edge and adds 50 ps to one setup arc of its slow model, and
    the check must name both.

    With two threads the check took 1.3 minutes for the tile at three
    corners and 19 minutes for the top's clock-tree database at two.

Estimates
---------

The three SRAMs (``fakeram7_256x256`` twice and ``fakeram7_64x256``) have
one typical Liberty view, which the flow, sign-off and the timing models
use at every corner with a derate of 10% instead of 5%. Every figure that
rests on it is an estimate:

* the timing of every path into and out of the SRAMs at SS and FF, and
  with it the block's internal slack, though no port path passes through
  an SRAM, since every port is registered beside its pin,
* the SRAMs' clock pins against the top's flops in the skew figures,
* the SRAMs' power, taken as 9 mW for each 256x256 and 4 mW for the
  64x256 in the IR analysis, and with it the drop at the SRAM column.
