Verification
============

The bench drives ``dmw_top`` with the sixteen tiles from case files that
the reference model writes into ``tests/cases/``, and checks every result
against the model bit for bit. ``make bench`` builds it with Verilator and
runs its eleven runs (``+test=`` names ``directed``, ``random``, ``heights``,
``distinct``, ``stalls``, ``ring``, ``reset_clk``, ``reset_ring``,
``workload``, ``broadcast`` and ``batch_order``). The sign-off command runs the
same bench for its bench, coverage and mutant checks.

Each ray's case word carries the model's result and its step count at the
default TIMEOUT of 24 and at the file's alternate TIMEOUT. At every
counter read the bench adds up the step counts of the rays returned since
the last reset and fails when the ``STEPS`` counter differs from the sum.
Where a batch may have sampled either TIMEOUT, any value between the two
sums passes. The ``ring`` run ends with the case file ``edges.mem``: twelve
rays that leave their sub-triangle through the u, v and w edges on the
fourth step, walked at a TIMEOUT of 4, which must end as misses.

The ``broadcast`` run starts stalls in every cycle around a broadcast. It
enables tile 0 alone and, with ``result_ready`` low, parks seven results
in the block, which fill both port entries and five entries of the
collector's FIFO, one short of the stall. The case file has six parking
rays, so the bench parks the file's last probe as the seventh, which keeps
the pairs of walk and probe in step. Each of its 39 trials then sends
a walk of at least 14 cells on one sub-triangle of ``broadcast.mem`` and,
19 to 38 cycles later, a probe ray on the other. The two blocks differ
widely in their low beats (block bits 251 to 0), and the model chose every
probe so that its result changes when its block keeps the other block's
low beat. The walk's result raises the stall, and the gap moves its start
across the probe's broadcast. One ``result_ready`` pulse, 42 or 43 cycles
after the probe is taken, ends the stall after an odd or an even number of
cycles, and a second pulse after the probe's walk brings the parked count
back to seven. The walk of the last pair is sent in the drain at the end.
If you change the FIFO's depth, the stall threshold or the number of port
entries, change the bench's parked count with it, or the run no longer
reaches these phases.

The ``batch_order`` run checks that results of different batches never
overtake one another (interface, section Result). Twelve times, on random
sub-triangles from ``batches.mem``, it queues with every tile disabled
three set-up misses on P, sixteen rays on X whose fifth walks six cells,
a walk of three cells and a set-up miss on Y, and rays of other
sub-triangles until ``ray_ready`` stays low. It then enables every tile,
with ``result_ready`` high. X's walk ends after the collector's round-robin
pointer has passed its tile, and it must still leave before both results of
Y. The run then sends 400 rays in runs of one sub-triangle of up to 20 rays,
with ``result_ready`` at random. Every run reaches the queue within the
batcher's wait of 48 cycles, and no sub-triangle comes back within 96 rays,
so every run is a batch, cut at the number of tiles. In both parts the bench
fails when a result leaves before every result of an earlier batch, or when
BATCHES differs from the number of batches that it derived.

On the RTL of 67cde73, before the collector granted the previous batch's
results first, the run fails. In 11 of the 12 repetitions the results left
as three of P, fifteen of X, Y's set-up miss, X's walk and Y's walk. The
first repetition, which starts with the pointer at its reset value, passed,
and so did the runs at the end. The ``stalls`` and ``heights`` runs, which
check the order of batches of fixed size, pass on that RTL. The input is
built for sixteen tiles. On a copy of the bench built with twelve, X takes
two batches and the run passes on both RTLs, so it does not reach the case
there.

The bench also checks that the collector grants round-robin (specification,
section Result port). In every run it keeps its own copy of the collector's
pointer, which a compute reset returns to tile 0 and which a result it
cannot place on a tile leaves unknown. The ``batch_order`` run ends with
twelve trials that it can place. Each is a run of sixteen rays on one
sub-triangle, sent to the idle block with ``result_ready`` high, so that it
forms one batch and its k-th ray walks on tile k. One to three rays at inner
positions miss in set-up, and the others are copies of two walks of 4 to 12
cells. Each tile then raises its result a known number of cycles after the
start (specification, section Tile), and the results leave in the order of
their grants. At each result the bench checks that it comes from the first
waiting tile at or after the one that follows the last grant, wrapping at
the last tile, and it fails with the tag, the tile, the last tile and the
waiting tile that was passed over. The misses are granted first, and the
walks' results arrive after at least one cycle without a grant, with tiles
waiting on both sides of the pointer. The pointer also carries from one
trial to the next. In the third trial the misses on tiles 8 and 14 leave as
14 and 8, because the second trial ended on tile 8. In ``make bench`` the
run checked 192 results of 12 batches and found none out of order. On a
copy built with twelve tiles, the last four rays of a trial form a second
batch, which is not checked, and 144 results pass. Like every other check
of the bench, this one reads only the ports.

Result port cases
-----------------

The bench checks in every cycle that a result held with ``result_ready``
low stays on the port unchanged, and that every tag leaves exactly once
with the model's result. These cases drive the port in the ways that the
collector's pair of port entries must survive (specification, section
Result port).

===================================== ==========================================================
case                                  how the bench drives it
===================================== ==========================================================
``result_ready`` low in the first     in every run, the bench holds ``result_ready`` low in the
cycle after each reset                first ``clk`` cycle after the compute reset ends and in the
                                      first ``clk`` cycle after the ring reset ends, at start-up
                                      and after each reset in ``reset_clk`` and ``reset_ring``
``result_ready`` low through a full   ``stalls``, third phase: 400 cycles low with the stream
result FIFO                           offered, so that more results are ready than the port
                                      entries and the FIFO can take and the stall must engage.
                                      No ray may be taken in the last 200 cycles and no result
                                      may move, and every result must then leave once
the result FIFO's last entry          ``stalls``, fourth phase: seven results parked on tile 0
                                      with ``result_ready`` low, then two walks of equal length
                                      on tiles 0 and 1, which end in the same cycle and are
                                      granted in consecutive cycles. The port entries then hold
                                      two results and the FIFO seven. All nine must still wait
                                      200 cycles later and must leave within 40 cycles once
                                      ``result_ready`` rises
``result_ready`` toggling in every    ``stalls``, fifth phase: the stream of 600 rays with
cycle                                 ``result_ready`` high in every other cycle
compute reset with one port entry     ``reset_clk``, fourth reset: one result parked on tile 0
full                                  and ``result_ready`` low through the reset
a result leaving in the collector's   ``reset_clk``, fifth reset: four results parked, which
first cycle of reset                  fill both entries and two FIFO entries, and
                                      ``result_ready`` high only in the cycle in which the
                                      collector first sees the reset. The oldest result leaves
                                      then, and one entry is still full at the reset's edge
===================================== ==========================================================

Two assertions in the RTL check the buffer bounds of the specification in
every cycle of every run: at most three queue records read and not yet
dispatched, and no more results in the collector's FIFO and on their way
into it than the FIFO's seven entries. The bench itself reads only the
ports, since the sign-off command's design check does not let a bench reach
inside the design. Each assertion is armed by the first reset, so that a
simulation started from all ones does not trip it, and synthesis drops both
with their flags. Each was seen to fail once on a damaged copy of the RTL,
the queue's with reads that ignore the stall and the collector's with the
stall threshold raised from 6 to 8, when the FIFO still had eight entries.
Both fired in the ``stalls`` run, eight cycles after its first long
``result_ready`` low began.

The ``stalls`` run already filled all seven FIFO entries in its long
``result_ready`` lows, as a probe on the FIFO's count showed, but only where
the stream's walks happened to end close together. Its fourth phase fills
the last entry by construction. In the run the pair is two walks of five
cells, tags 000c and 000d, and the probe saw the FIFO hold seven results
for 145 cycles before the drain. The phase was also run alone, after a pass
of the stream with ``result_ready`` always high, on a copy of the RTL whose
FIFO has six entries under the same threshold. It failed at the ports, with one of the
nine results lost (tag 0002), and with the assertion's bound lowered to
six the assertion fired at the second walk's write. The probe and the
short run are not part of the repository.

Compute resets at the port
--------------------------

The third compute reset of the ``reset_clk`` run comes while a tile holds a
result that the collector has not taken. With ``result_ready`` low it parks
seven results on tile 0, enables tiles 0 and 1, and sends two rays of one
sub-triangle from the next 200 items of the stream whose walks, in the
model, differ by three cells. The shorter walk's result enters the FIFO and
raises the stall in the cycle in which the longer walk ends, so tile 1
raises ``res_valid`` as the collector's acknowledge falls and holds the
result through the stall (specification, sections Tile and Stall). A
reset of 100 cycles then follows, and the held result must not leave after
it. In the run the pair is a ray that misses in set-up (no cell) and a walk
of three cells, tags 01e6 and 01f1.

Two more resets of 100 cycles follow on tile 0 alone, with
``result_ready`` low. Before the fourth, one result (tag 0237) is parked,
and the bench checks that it is on the port and that no other ray is
outstanding, so exactly one port entry is full. Before the fifth, four
results are parked, and the bench raises ``result_ready`` in the cycle two
edges after ``rst_n`` falls, in which the collector first sees the reset.
It fails if no result is on the port then. Tag 023a leaves in that cycle
and is checked against the model, and the other three are dropped, one of
them in the entry that is still full at the reset's edge and two in the
FIFO. After both resets no dropped tag may leave, and ``result_valid``
must stay low from the third cycle after ``rst_n`` falls until a ray is
accepted, as after every compute reset. After each of them the bench also
waits for the rays taken since the reset and then sends one ray alone,
whose result must leave within 400 cycles. A lone result leaves only if
the present and fill pointers came out of the reset in step.

These two resets were run alone, after the first three were taken out of
a copy of the run, on three damaged copies of the collector. With the
entries' valid flops left out of the reset, ``result_valid`` stayed high
after the fourth reset. With the fill pointer left out, the first result
after the fourth reset never left, and with the present pointer left out,
the first result after the fifth never left. The full run also fails on
each copy, already at its first or second reset. A copy whose present
pointer turns on a result that leaves in the collector's first cycle of
reset, ahead of the reset, passes. The reset holds the pointer for at least
two more cycles and clears it again, so that copy changes nothing that the
ports can show.

Mutants
-------

The sign-off command's mutant draws catch 27 of 30 and 20 of 20 on the
top, and 29 of 30 and 19 of 20 on the tile, where the command proved one
more equivalent. The top's figures come from the RTL with the previous
batch granted first and the bench with the round-robin trials (run
``signoff run signoff/dmw_top.toml --only lock,design,bench,mutants``). The
tile's come from the RTL with the seven-entry result FIFO, the pair of port
entries and the three-entry capture buffer (run ``signoff run
signoff/dmw_tile.toml --only lock,design,bench,mutants``). Granting the
previous batch first changed the collector and brought top 12 into the
top's draw. At f5fabd0, before the trials, it survived and the draw caught
26 of 30. The
top's design, bench and coverage checks pass on the same RTL and bench,
with 1,119 of 1,119 lines and 632 of 632 branches covered (``signoff run
signoff/dmw_top.toml --only lock,design,bench,coverage,mutants`` on
5f9bd9f, which also gave the 27 of 30 above). Three of the
caught mutants need runs built for them: the ``broadcast`` run catches top
93, the round-robin trials of ``batch_order`` catch top 12, and the
held-result reset of ``reset_clk`` catches tile 7. The other five change
nothing that the block's ports can show, by the reasoning below over the
RTL, and each of them passed every run of the bench in the draw that
found it.

========== ============================================================ =======================
level, no. mutant                                                       verdict
========== ============================================================ =======================
top 93     ``block_first`` inverted in the broadcast stage, at every    caught by ``broadcast``
           read, its own hold during a stall included
top 12     ``|grant`` stuck at 1 as the condition of the collector's    caught by
           pointer update                                               ``batch_order``
tile 7     reset ignored by the clock gate of the result valid flop     caught by ``reset_clk``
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
block's low beat. In the ``broadcast`` run the probe with tag 002d returns
a result that differs from the model, and so does STEPS at the end. The
run catches the mutant only while its walk and probe pairs stay in step,
which is why the file's last probe is parked.

Top 12: the collector loads its pointer in every cycle, and a cycle
without a grant clears it, so the next grant goes to the lowest waiting
tile instead of the first one after the last grant. Such a cycle comes
whenever no result waits or the stall is high. The results of one batch
leave in no fixed order, so only a run in which the bench knows when each
tile's result arrives can see the change. In the first round-robin trial
of ``batch_order`` the set-up miss on tile 9 is granted alone, the walks
arrive after a cycle without a grant, and tag 05bc of tile 0 leaves ahead
of tile 15. On a copy of the RTL with this change, 13 results leave out of
order, at least one in each of the 12 trials, and the command's record
of the mutant shows the same first failure.

Tile 7: the valid flop of a tile's result keeps its value through a reset
while its gate is closed, which is whenever the tile is neither finishing
a walk nor acknowledged. A tile that holds a result into a compute reset
therefore sends it again after the reset. Ordinary traffic rarely leaves a
tile holding a result at a reset, because results move into the spine
registers at once unless a stall rises in the same cycle. The held-result
reset of ``reset_clk`` (section Compute resets at the port) makes
that happen from a start of zeros, and tag 01f1 leaves after the reset. The
command's record names the first run that fails, started from random
values, in which a tile's result valid flop starts high and a result with
tag ffff leaves after the first reset. That run was ``workload`` in the
earlier draw and is ``reset_ring`` in the draw on the seven-entry FIFO.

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

The queue's read side has three capture entries, because at most three
records are read and not yet dispatched (specification, section Batching).
The queue's assertion checks that bound in every run. With a probe in the
bench that read the buffer's count, at commit 4e7aedd, the ``stalls`` run
held three records at once and no other run more than one. The kept bench
no longer has that probe, for the reason above. The buffer had four entries
and a count of claims before. Over the first nine runs a counting probe
then saw up to three waiting records and no cycle in which the claim count
held a read back, so the fourth entry and the count were removed.
