Own checks
==========

Sign-off times each level on its own, with the tile as a Liberty model at
the top, and it neither traces scan chains nor looks for unknown outputs.
Four scripts cover what it leaves out: flat timing across the top and its
sixteen tiles, the clock skew over every flop of both levels, a shift
through every scan chain, and a four-state run after reset. Each has a
self-test that feeds it a damaged input and must see it fail.

You run them from the project's root once both levels are routed. They
read the final results of both levels by default, and every path can be
given on make's command line.

=========================== ================================================================
variable                    default
=========================== ================================================================
``CHECK_TILE_NETLIST``      ``build/dmw_tile/results/asap7/dmw_tile/base/6_final.v``
``CHECK_TILE_SPEF``         ``build/dmw_tile/results/asap7/dmw_tile/base/6_final.spef``
``CHECK_TOP_NETLIST``       ``build/dmw_top/results/asap7/dmw_top/base/6_final.v``
``CHECK_TOP_SPEF``          ``build/dmw_top/results/asap7/dmw_top/base/6_final.spef``
``CHECK_SDC``               ``constraints/dmw_top.sdc``
``CHECK_THREADS``           2
``CHECK_TIMEOUT``           3600 seconds for each tool run
=========================== ================================================================

Every check writes its logs and reports under ``build/checks/``. A check
that cannot run, because a file is missing, a tool stops or a run times
out, fails.

=============================== ======================================= ============
target                          checks                                  time
=============================== ======================================= ============
``make check-flat-timing``      setup, hold, stall and broadcast paths  16 minutes
``make check-skew``             clock arrival at every sink             10 minutes
``make check-scan-shift``       every chain of the tile and the top     27 minutes
``make check-four-state``       control outputs after reset             3 minutes
``make checks``                 all four                                56 minutes
``make check-selftests``        the four self-tests                     14 minutes
=============================== ======================================= ============

The times were taken with one thread for each timing session, on
databases of the final size before routing. Flat timing and clock skew
need about 4.5 GB each, and so does the top's shift simulation.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, once at SS and once at FF,
each in a session of its own. It links the top's netlist with the tile's
netlist, so that every tile is a module and not a timing model, and reads
the top's SPEF and the tile's SPEF once for each tile instance
(``read_spef -path``). The SRAMs are read from their Liberty, which has a
typical view alone, so any path through them is an estimate. The
constraints are the top's functional ones, read as sign-off reads them,
with the clock tree built and ``scan_en`` held low.

The script fails when any of these holds:

* a driver with a load has no parasitics,
* the flat setup or hold WNS is negative,
* a stall or broadcast path misses its check, is not a single-cycle check
  of ``clk``, or is not timed at all,
* a path exception of the constraints can cover a stall or broadcast path.

Three classes of paths are judged, each at every endpoint that its starts
reach through any logic:

=================== ================================== ==========================================
class               starts                             endpoints
=================== ================================== ==========================================
stall               the stall copies in the collector  every tile's clock-gate enables and flops,
                                                       and the top's frozen units
spine to tiles      every flop of ``u_bcast``          the next spine stage and every tile's
                                                       stores
into the spine      any                                the data pins and clock-gate enables of
                                                       ``u_bcast``
=================== ================================== ==========================================

Scan inputs, scan enables and scan outputs are left out of the endpoints,
because shift paths are timed in the shift mode. A path counts as single
cycle when its required time, less the capture clock's latency and the
check's own setup or hold time, lies within half a period of the next edge
for setup or of the same edge for hold. That allowance also carries the
uncertainty and the clock reconvergence credit, which can exceed half a
period only on a clock without a tree. A path that the credit leaves in
doubt is reported in full and judged by the capture edge in its report,
for up to 50 paths in each class. The exception check reads
every ``set_false_path``, ``set_multicycle_path``, ``set_max_delay`` and
``set_min_delay`` as the constraints issue it and flags one whose start,
end and through points can all lie on a path of a class. A clock in
``-from`` or ``-to`` matches when it is ``clk``.

The log prints the flat WNS and TNS and, for each class, the endpoint
count and the worst slack with its endpoint. ``setup.rpt``, ``hold.rpt``
and one report for each class hold the worst paths in full, and one table
for each class and check lists every endpoint with its slack, its check
and the time that the check allows.

Self-test
    ``make check-flat-timing-selftest`` appends
    ``set_multicycle_path 2 -setup`` from the stall copies to a copy of
    the constraints and runs the slow corner. The run must fail and name
    the exception and the two-cycle stall paths.

Clock skew
----------

``scripts/clock_skew.tcl`` loads the flat design as flat timing does and
measures the rising clock arrival at the clock pin of every flop of the top
and of every tile, and at each SRAM's clock pin. Each arrival is taken
midway between its early and late values, so that the 5% derates cancel.
Clock gates are not sinks. The timer's own skew report is not used,
because it pairs clock-gate pins with flops and reads too high here.

========================================= ==========
rule                                      limit
========================================= ==========
spread of each clock over all its sinks   100 ps
each SRAM clock pin against the mean of   30 ps
the top's own flops
========================================= ==========

The log gives, for each clock and corner, the earliest and latest arrival,
the spread, the mean of the top's flops, the tiles' flops and the SRAMs
separately, and the five earliest and five latest pins.
``arrivals.csv`` lists every sink.

Self-test
    ``make check-skew-selftest`` sets ``SRAM_CLOCK_DETOUR=12``, which puts
    twelve buffers in front of each SRAM's clock pin in memory, and runs
    the slow corner. All three SRAM pins must be named over their 30 ps.

Scan shift
----------

``scripts/scan_shift.py`` first traces every chain through the netlist,
from ``scan_in[n]`` through scan inputs, buffers, inverters, the AND gate
with ``scan_en`` that ends each chain, and the tile boundary to
``scan_out[n]``, and counts its flops and inversions. A chain
that ends anywhere else, branches, or leaves a scan flop out fails. It
then simulates the netlist in Icarus with the kit's cell models, with
``scan_en`` high and every clock at 10 ns, and shifts an independent
random pattern into each chain for the longest chain's length plus 144
cycles. The delay at which each chain's pattern comes out is found from
the outputs alone, and every output from then on is compared with the
input it must repeat.

A chain passes when the pattern comes out after exactly its traced number
of flops and not complemented, which is how the chains are stitched.

The kit ships RVT models alone, so the script writes LVT and SLVT copies
under ``models/`` of its run folder. Their flops get 50 ps of clock to
output, because with a zero-delay clock tree a flop would otherwise see its
neighbour's new value in the same edge. No other cell needed a model of
its own. The SRAMs take the models in ``tb/models``.

Self-test
    ``make check-scan-shift-selftest`` writes a copy of the tile netlist
    in which the flop halfway along chain 1 has its scan input tied low.
    The trace must stop there, the simulation must fail chain 1 and chain
    0 must still pass.

Four-state run
--------------

``scripts/four_state.py`` runs ``scripts/four_state_tb.v`` in Icarus on
the RTL with the SRAM and clock-gate models of ``tb/models``, and on the
final netlists with the kit's models. Every flop starts unknown. Both
resets are held low for 60 ns with every data input at zero, then
released for 2 us. ``result_ready`` stays low for the first microsecond
so that the result register holds, and is high for the second.

From the sixth ``clk`` edge into the reset, ``ray_ready``,
``height_ready``, ``result_valid`` and every compute chain's ``scan_out``
must be 0 or 1 between edges. From the fifth ``ring_clk`` edge,
``ring_out_valid``, ``ring_out_data`` and the ring chain's ``scan_out``
must be too. Result data is not checked, since ``result_valid`` qualifies
it. The netlist's flop models turn an unknown clock-gate enable into
unknown state, which the RTL's flops do not, so the netlist run is the
one that shows a clock gate whose enable lacks the reset.

``make check-four-state-rtl`` runs the RTL alone and needs no layout.

Self-test
    ``make check-four-state-selftest`` copies the RTL, removes the reset
    of the collector's ``out_valid`` flop, and runs the copy.
    ``result_valid`` must be reported unknown.

Runs so far
-----------

No level has a final database yet, so every check has so far run on
stand-ins only. The tile's netlist was written from its database after
clock tree synthesis and the top's from its placed database, which has no
clock tree, and both sets of parasitics were estimated from placement.
The figures below therefore show that the checks run and fail where they
should, and they are estimates. The timing and skew figures are dominated
by the top's unbuffered clock net, which reaches its flops between 3.5 and
12.7 ns at SS.

================ ========================================================= ========
check            result on the stand-ins                                   verdict
================ ========================================================= ========
flat timing      SS setup WNS -10,549 ps, hold WNS -11,223 ps; FF setup    FAIL
                 -8,830 ps, hold -9,802 ps. 1,273 stall endpoints (39 in
                 each tile, 38 of them clock-gate enables), 15,427 spine
                 to tile endpoints, 1,602 into the spine, every one timed
                 as a single-cycle check of ``clk``. None of the six path
                 exceptions covers a stall or broadcast path.
clock skew       ``clk`` spreads 9,174 ps over 45,357 sinks at SS and      FAIL
                 8,027 ps at FF, and the SRAM clock pins sit 1.3 to 4.2 ns
                 ahead of the top's flops.
scan shift       Tile: both chains of 962 flops pass. Top with its tiles:  pass
                 all 40 chains pass (32 of 962 flops through the tiles,
                 seven of 2,081 or 2,082 and the ring chain of 343), and
                 all 45,697 scan flops lie on a chain.
four-state       RTL: pass. Netlists: ``scan_out[0]`` to ``scan_out[38]``  FAIL
                 stay unknown after reset, because each compute chain
                 ends on a data flop without a reset.
self-tests       All four damaged inputs fail as they should. The skew     pass
                 self-test shows little here, because the SRAM pins fail
                 without the detour too.
================ ========================================================= ========

The RTL run used the current RTL, which has 45 chain ports. The netlists
still have 40.
