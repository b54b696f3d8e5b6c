Own checks
==========

Sign-off times each level on its own, with the tile as a Liberty model at
the top, and it neither traces scan chains nor looks for unknown outputs.
It also counts the tiles into the top's utilization and does not know the
floorplan's regions, keep-out and pin sides, and it does not read the
hand-off views as an integrator would. Its layout check runs the flow's
KLayout deck, whose M1 to M3 spacing rules let a gap under 18 nm pass
where it meets a short edge, and on a die of the top's size it runs that
deck on 190 of the 946 windows of 10 um. Seven scripts cover what it
leaves out: a floorplan and scan check of a placed database, flat timing
across the top and its sixteen tiles, the clock skew over every flop of
both levels, a shift through every scan chain, a four-state run after
reset, a check of the hand-off views against flat timing, and a spacing
deck for M1 to M3 that sign-off runs over each whole layout. Each has a
self-test that feeds it a damaged input and must see it fail.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database in OpenROAD and
holds it to the floorplan and scan targets of the specification. CI runs
it on the tile's placed database with its self-test, and you run it on
the placed top by hand:

=================================== ====================================================
target                              checks
=================================== ====================================================
``make floorplan-check-tile``       ``build/dmw_tile/results/asap7/dmw_tile/base/3_place.odb``
``make floorplan-check-top``        ``build/dmw_top/results/asap7/dmw_top/base/3_place.odb``
``make floorplan-check-selftest``   a damaged copy of the placed tile
=================================== ====================================================

Both levels are held to these:

* the SLVT share of the standard cells is at most 35%,
* no signal pin and no signal wire lies above M5 on the tile or M7 on the
  top,
* every flop is a scan flop, and every scan flop lies on a chain,
* every chain from a ``scan_in`` bit, followed through buffers, inverters,
  delay cells and the AND gate with ``scan_en``, reaches a ``scan_out``
  bit, holds at most 1,500 flops and does not end on a synchronizer's
  first stage.

The tile is also held to 58% utilization over its core, within 3 points,
to signal pins on one edge only, and to ``clk`` within a tenth of the edge
from its middle. The top is held to these:

* every signal pin on its planned edge (ray input, height write, ``clk``
  and ``rst_n`` west, result east, ring and scan south),
* three SRAMs, each in MY with its pins facing east, and the tiles in R0
  in the upper row and MX in the lower,
* channels between neighbouring tiles of at most 12 um,
* no instance in the 80 x 80 um keep-out, which a placement blockage and
  routing blockages on M1 to M4 cover,
* 52% utilization over the rows, which are the regions, within 3 points,
* a blocked remainder of at most 5% of the die, the die less the regions,
  tiles, SRAMs with their halos, channels and keep-out.

Every result is a line that begins with ``floorplan check:``, and the last
one is PASSED or FAILED.

Self-test
    ``make floorplan-check-selftest`` writes a copy of the placed tile with
    the scan input of its second scan flop cut and ``clk`` moved to a
    corner (``scripts/break_floorplan.tcl``). The check must fail and name
    both.

Flat timing, skew, scan shift and four-state run
-------------------------------------------------

You run these from the project's root once both levels are routed. They
read the final results of both levels by default, and every path can be
given on make's command line.

=========================== ================================================================
variable                    default
=========================== ================================================================
``CHECK_TILE_RESULTS``      ``build/dmw_tile/results/asap7/dmw_tile/base``
``CHECK_TOP_RESULTS``       ``build/dmw_top/results/asap7/dmw_top/base``
``CHECK_TILE_NETLIST``      ``6_final.v`` under ``CHECK_TILE_RESULTS``
``CHECK_TILE_SPEF``         ``6_final.spef`` under ``CHECK_TILE_RESULTS``
``CHECK_TOP_NETLIST``       ``6_final.v`` under ``CHECK_TOP_RESULTS``
``CHECK_TOP_SPEF``          ``6_final.spef`` under ``CHECK_TOP_RESULTS``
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
``make check-flat-timing``      setup, hold, stall and broadcast paths  8 minutes
``make check-skew``             clock arrival at every sink             7 minutes
``make check-scan-shift``       every chain of the tile and the top     11 minutes
``make check-four-state``       control outputs after reset             2 minutes
``make check-spacing``          M1 to M3 gaps in both levels' GDS       (see below)
``make checks``                 all five                                28 minutes
``make check-selftests``        the five self-tests                     8 minutes
=============================== ======================================= ============

The times were taken with two threads on the final databases of runs
``dmw_tile-rebuild`` and ``dmw_top-rebuild``, before the spacing deck
came; it took under a minute on the tile's GDS and has not run on a
routed top, and its self-test takes a few seconds. Flat timing and clock skew
needed about 4.5 GB each on databases of the same size before routing,
and so did the top's shift simulation.

Flat timing
~~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~~~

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

Spacing at short edges
----------------------

``scripts/spacing.drc`` is a KLayout DRC script that measures every gap
under 18 nm on M1, M2 and M3, between shapes and inside one shape, with
the Euclidean metric and whatever the lengths of the two edges. The kit's
rules ask at least 18 nm between any two edges of these layers (18 nm
where both are over 36 nm, and 25, 27 or 31 nm where one or both are
shorter). The flow's deck codes the 18 nm rule so that its markers are
dropped when they touch an edge shorter than 36 nm, and the longer rules
so that theirs are dropped when they touch an edge of 36 nm or more, so a
gap under 18 nm between a long edge and a short one, such as a wire's end
beside a via's landing, is reported by none of them (read from the
deck's statements of M1.S.1 to M3.S.4-5).

Sign-off runs the script over each level's whole GDS, as an own deck
(``[decks] own`` in both sign-off configurations), and lists its markers
as ``own/spacing/M1.S.1``, ``M2.S.1`` and ``M3.S.1`` under drc.
``make check-spacing`` runs it outside sign-off through
``scripts/check_spacing.py``, on both levels' final GDS (``CHECK_TILE_GDS``
and ``CHECK_TOP_GDS``), and prints each gap's place; a run that does not
reach the script's last line, or a report without the three rules, fails.
It runs on ``PYTHON_EXE`` where that is set, or else on ``python3``,
which must have the klayout module.

The script does not measure the longer spacings of 25 to 31 nm between
short edges, nor any other rule, and it reads drawn shapes (datatype 0)
only, as the flow's deck does.

Self-test
    ``make check-spacing-selftest`` writes a small layout with a 12 nm
    gap on each layer (a stub's 18 nm end below a long M1 wire, a notch
    inside one M2 shape, and an 18 by 36 nm M3 landing beside a long M3
    wire), which must fail with a marker at each gap, and the same layout
    with 18 nm gaps, which must pass; a run on a missing layout must
    fail. CI runs it.

Hand-off views
--------------

``make views`` writes each level's hand-off views into
``build/views/dmw_tile`` and ``build/views/dmw_top`` from the final
databases, and ``make check-views`` (``scripts/check_views.tcl``) reads
each level's LEF and timing models into a fresh OpenROAD session. It
holds every netlist pin to its planned edge and layer in the LEF and to
its direction and related clock in the model, the outline to the
specification's floorplan, the obstructions to the level's routing
layers (the top's M1 to M4 open over the keep-out only), and each port's
setup, hold and latest clock to output at SS and FF to within 1% or 2 ps
of flat timing of the hand-off netlists with their SPEF under the same
budgets. ``CHECK_VIEWS_DIR`` points it at any other folder that holds a
level's LEF and models.

The models carry neither the 5% derate nor an output's earliest change,
which the check prints beside each port without judging them (up to
25.5 ps of an input's setup or hold at SS on the tile).

Self-test
    ``make check-views-selftest`` damages a copy of the tile's views
    (``scripts/break_views.tcl``), one pin moved in the LEF and one input's
    setup raised by 50 ps in the model, and the check must name both.

On the routed tile of run ``dmw_tile-closure`` the check passes at SS,
TT and FF (606 pins on plan, 1,134 figures within 1.9 ps) and the
self-test fails as it should. The top's views have only been written from
a clock-tree database with estimated wires, where the check failed on the
scan ports (about 100 ps on ``scan_in[0]`` to ``[31]``, the tiles' scan
inputs seeing transitions of up to 304 ps before routing), so the top's
check has not yet run on a routed database.

Note that the floorplan check's wire line says nothing on a placed
database, which has no wires. Routed layers are judged by sign-off's
routing check.

Last runs
---------

The four checks last ran on the final databases of runs
``dmw_tile-rebuild`` (tile) and ``dmw_top-front`` (top, flow of commit
577e92d with the final stage of 0d92d88); their self-tests last ran with
``dmw_top-rebuild`` (flow of commit 70a2c91). The four-state self-test
ran on the RTL of commit 4e7aedd, and runs in CI on every landing, as
does the floorplan check of the placed tile with its self-test.

================ ========================================================= ========
check            result on the final databases                             verdict
================ ========================================================= ========
flat timing      SS setup WNS -51.5 ps, spine-to-tile into tile 15, hold   FAIL
                 -10.7 ps. FF setup +259.6 ps, hold -5.7 ps. Stall paths
                 meet, and no path exception covers a stall or broadcast
                 path.
clock skew       ``clk`` spreads 87.5 ps at SS and 57.9 ps at FF over      pass
                 45,710 sinks; the SRAMs lie +2.7 to +13.8 ps from the
                 top flops' mean at SS.
scan shift       Tile: both chains of 962 flops pass. Top with its tiles:  pass
                 all 45 chains pass, and all 46,050 scan flops lie on a
                 chain.
four-state       RTL and final netlists: no control output unknown after   pass
                 reset.
self-tests       All four damaged inputs failed as they should on the      pass
                 databases of ``dmw_top-rebuild``; not run again on
                 ``dmw_top-front``.
spacing          Tile (run ``dmw_tile-spacing``, f1800a8): no gap under    tile pass,
                 18 nm on M1, M2 or M3. Top: not run, since no routed top  top not
                 has been built since the deck came; gaps on M1 and M3     run
                 were reported in the routed top of a clean checkout of
                 7313a5f (run record Spacing deck at short edges). Its
                 self-test passes, and runs in CI.
================ ========================================================= ========

Their misses stand in the project's pending list under the key
``flat_timing``. The first runs, on stand-in databases
before routing, are kept in the run record Own checks on stand-in
databases.
