Verification
============

The bench drives ``dmw_top`` with the sixteen tiles from case files that
the reference model writes into ``tests/cases/``, and checks every result
against the model bit for bit. ``make bench`` builds it with Verilator and
runs its ten runs (``+test=`` names ``directed``, ``random``, ``heights``,
``distinct``, ``stalls``, ``ring``, ``reset_clk``, ``reset_ring``,
``workload`` and ``broadcast``). The sign-off command runs the same bench for
its bench, coverage and mutant checks.

Each ray's case word carries the model's result and its step count at the
default TIMEOUT of 24 and at the file's alternate TIMEOUT. At every
counter read the bench adds up the step counts of the rays returned since
the last reset and fails when the ``STEPS`` counter differs from the sum.
Where a batch may have sampled either TIMEOUT, any value between the two
sums passes. The ``ring`` run ends with the case file ``edges.mem``: twelve
rays that leave their sub-triangle through the u, v and w edges on the
fourth step, walked at a TIMEOUT of 4, which must end as misses.

The ``broadcast`` run starts stalls in every cycle around a broadcast. It
enables tile 0 alone and, with ``result_ready`` low, parks six results in
the block, which fill the port register and five entries of the
collector's FIFO, one short of the stall. Each of its 40 trials then sends
a walk of at least 14 cells on one sub-triangle of ``broadcast.mem`` and,
19 to 38 cycles later, a probe ray on the other. The two blocks differ
widely in their low beats (block bits 251 to 0), and the model chose every
probe so that its result changes when its block keeps the other block's
low beat. The walk's result raises the stall, and the gap moves its start
across the probe's broadcast. One ``result_ready`` pulse, 42 or 43 cycles
after the probe is taken, ends the stall after an odd or an even number of
cycles, and a second pulse after the probe's walk brings the parked count
back to six. If you change the FIFO's depth or the stall threshold, change
the bench's parked count with it, or the run no longer reaches these
phases.

Mutants
-------

The sign-off command's mutant draws on the RTL of the two-beat broadcast
(specification, section RTL freeze) leave six mutants alive with the first
nine runs. The ``broadcast`` run catches one of them. The other five change
nothing that the block's ports can show, by the reasoning below over the
RTL, and each of them passes all ten runs.

========== ============================================================ =======================
level, no. mutant                                                       verdict
========== ============================================================ =======================
top 93     ``block_first`` inverted in the broadcast stage, at every    caught by ``broadcast``
           read, its own hold during a stall included
top 5      the read that restarts the batcher's quiet count stuck at 0  equivalent
top 10     reset ignored by set-up unit 1's operand clock gate          equivalent
top 8      stall ignored by tile 3's capture of the high beat           equivalent
tile 21    the high beat's condition inverted in its capture            equivalent under the
                                                                        top's drive
tile 95    stall ignored by the dispatch capture's clock gate           equivalent under the
                                                                        top's drive
========== ============================================================ =======================

Top 93: during a stall the mutated flag toggles on every edge. A stall of
odd length that starts in the cycle after the block leaves the height
memory therefore ends with the flag low, ``block_second`` never falls, and
the low beat is not sent. The tiles then walk the batch over the previous
block's low beat. In the ``broadcast`` run three probes return results that
differ from the model.

Top 5: reads happen only in a burst, and a burst ends only when no read
is issued or in flight and the capture buffer is empty. The earliest new
gather comes five cycles after the last read, when the intact quiet
count also reaches 3, so the count never holds a gather back.

Top 10: every flop behind that gate is a data register without reset. The
first accepted ray after reset reloads every operand before stage 0
reads it, and the products are computed again before stage 1 reads them.

Top 8: the spine's second stage holds its beat during a stall, on a copy of
the same registered stall, so ``bcast_valid``, ``bcast_high`` and
``bcast_data`` do not change while it lasts. Tile 3 may take the high beat
during the stall, but only the value that it takes on the first edge
without stall, and it ignores ``start`` until then. A compute reset clears
the stall copies one edge before the spine, so in the first cycle without
stall the spine still shows the same beat.

Tile 21: the mutant loads the high half of the idle block on every edge
without stall except that of the high beat, so the half holds the low
beat's bits until the next edge without stall, where the spine's second
stage still shows the high beat. Count the cycles without stall from the
one in which the block leaves the height memory as cycle 0, so that the
high beat is in cycle 3. The batch's first record is read in cycle 0 at the
earliest. Its last dispatch comes at least three clock cycles after that,
stalled or not, and the batch starts at least two clock cycles after the
last dispatch, both in cycles without stall. A stretch without stall lasts
at least two cycles, because the collector grants nothing in the last cycle
of a stall and so cannot reach the threshold again in the first cycle
after it. If the cycle after the last dispatch is stalled, the cycle before
the dispatch is without stall and comes after cycle 0, so the dispatch is
in cycle 2 or later and the start in cycle 3 or later. Otherwise the
dispatch is in cycle 1 or later and the start two cycles after it. Either
way the batch starts in cycle 3 at the earliest, and the tiles see
``start`` in cycle 5, one cycle after the high half is right. The
``broadcast`` run reaches that bound.

Tile 95: the spine's dispatch stage freezes on the same stall as the tile,
so a record does not change during a stall and the mutant only loads the
same record early. A batch starts at least two cycles after its last
dispatch, and the next batch's records are read only after its issue,
which waits for that start. So a tile never sees ``disp_valid`` and
``start`` in the same cycle, and the early record is never copied into the
walk.

Tile 21 and 95 hold only for the way ``dmw_top`` drives a tile. A tile
driven on its own with ``start`` right after the high beat, or with a new
record during a stall, would show them. No tile-level bench does that.

The queue's capture buffer
--------------------------

The queue's read side has four capture entries, and every read claims one
when it is chosen (design review, row S1). Reads and dispatches stop on
copies of the same registered stall, and a record read in cycle R waits
in the buffer from R+3 until the first cycle without stall. So at most
three records wait at once. Over the first nine runs a counting probe, which
is not part of the repository, saw up to four claims in every long
burst, up to three waiting records (in ``stalls`` only), and no cycle in
which the claim limit held a read back. The fourth entry's storage is
therefore never used, and no bench run can reach it.
