Verification
============

The bench drives ``dmw_top`` with the sixteen tiles from case files that
the reference model writes into ``tests/cases/``, and checks every result
against the model bit for bit. ``make bench`` builds it with Verilator and
runs its nine runs (``+test=`` names ``directed``, ``random``, ``heights``,
``distinct``, ``stalls``, ``ring``, ``reset_clk``, ``reset_ring`` and
``workload``). The sign-off command runs the same bench for its bench,
coverage and mutant checks.

Each ray's case word carries the model's result and its step count at the
default TIMEOUT of 24 and at the file's alternate TIMEOUT. At every
counter read the bench adds up the step counts of the rays returned since
the last reset and fails when the ``STEPS`` counter differs from the sum.
Where a batch may have sampled either TIMEOUT, any value between the two
sums passes. The ``ring`` run ends with the case file ``edges.mem``: twelve
rays that leave their sub-triangle through the u, v and w edges on the
fourth step, walked at a TIMEOUT of 4, which must end as misses.

Mutants
-------

The sign-off command's mutant draws on the RTL of both levels left nine
mutants alive before these checks. Two are now caught by them, and the
command's own run on commit 2258875 lists only the other seven. These
change nothing that the block's ports can show, by the reasoning
below over the RTL, and each of them also passes all nine runs with the
new checks.

========== ======================================================= =====================
level, no. mutant                                                  verdict
========== ======================================================= =====================
tile 25    ``cell_j == 0`` stuck at 0 in the v edge of the stepper caught by ``edges.mem``
                                                                   and the step count
tile 103   ``cell_i == 0`` stuck at 0 in the u edge of the stepper caught by ``edges.mem``
                                                                   and the step count
top 5      the read that restarts the batcher's quiet count        equivalent
           stuck at 0
top 9      reset ignored by set-up unit 1's operand clock gate     equivalent
top 18     tile 4's ``next_valid`` without its reset               equivalent
tile 30    reset ignored by the test pipe's flag clock gate        equivalent under the
                                                                   top's drive
tile 95    stall ignored by the dispatch capture's clock gate      equivalent under the
                                                                   top's drive
top 93, 99 ``block_first`` inverted in the broadcast stage         equivalent
========== ======================================================= =====================

Top 5: reads happen only in a burst, and a burst ends only when no read
is issued or in flight and the capture buffer is empty. The earliest new
gather comes five cycles after the last read, when the intact quiet
count also reaches 3, so the count never holds a gather back.

Top 9: every flop behind that gate is a data register without reset. The
first accepted ray after reset reloads every operand before stage 0
reads it, and the products are computed again before stage 1 reads them.

Top 18: the gate stays open during reset, so the flop loads
``disp_valid``, which the spine's dispatch stage clears on the same edge.
A reset lasts at least three cycles, so ``next_valid`` leaves reset low.

Tile 30 and 95 hold only for the way ``dmw_top`` drives a tile. The stall
registers leave reset one edge before a tile's registered reset, so
``stall`` is low while a tile is in reset (30). The spine's dispatch stage
freezes on the same stall as the tile, so a record does not change during
a stall and the mutant only loads the same record early (95). A tile
driven on its own with ``stall`` high in reset, or with a new record
during a stall, would show both. No tile-level bench does that.

Top 93 and 99 only delay a new block's copy into a tile's idle height
buffer by up to two cycles free of stall. Stall-free stretches are at
least two cycles long, so the block is in place by the fourth
stall-free cycle after its broadcast, and a tile's ``start`` comes at the
fifth at the earliest.

The queue's capture buffer
--------------------------

The queue's read side has four capture entries, and every read claims one
when it is chosen (design review, row S1). Reads and dispatches stop on
copies of the same registered stall, and a record read in cycle R waits
in the buffer from R+3 until the first cycle without stall. So at most
three records wait at once. Over the nine runs a counting probe, which
is not part of the repository, saw up to four claims in every long
burst, up to three waiting records (in ``stalls`` only), and no cycle in
which the claim limit held a read back. The fourth entry's storage is
therefore never used, and no bench run can reach it.
