Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row below gives a failing case that the
review showed, its severity, the fix that the design carries, and the test or
run that covers it. Rows S1 to S4 come from a second reading of the plan and
requirements, in which nothing was run. Rows from S5 on come from a reading of
the collector's port stage and the queue's capture buffer by a reviewer with
no part in those changes, who checked each case with short bench runs and with
probes that are not part of the repository. Row S12 comes from a reading of the
batch-order change in the same way.

Bench runs are named as the bench's ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``result_ready`` low while a batch is read and broadcast. A stall that
       froze only the tiles let the block and records reach frozen capture
       flops, lost a ``res_ack`` in flight, and let the batch timer turn hits
       into timeouts.
     - serious
     - The registered stall freezes the tiles and everything from the
       batcher's issue to the collector FIFO's write. The SRAM read-data
       registers capture even during a stall. Timeouts count tested cells
       inside the tile, so no timer can run on during a stall.
     - bench ``stalls`` and ``broadcast``; flat timing of the stall loads
   * - R2
     - A tile's result is acknowledged a cycle late or while the tile is
       frozen, and one tag leaves twice.
     - serious
     - A result moves only in a cycle where ``res_valid`` and ``res_ack`` are
       both high. ``res_ack`` comes from a flop that shows room in the
       tile's spine register and is low during a stall.
     - bench ``stalls`` and every run check that each tag leaves exactly once
   * - R3
     - Three line families need three reciprocals a ray, 48 issues a batch
       on a 32-slot unit.
     - serious
     - Two issues a ray, ``1/(du dv)`` and ``1/(du + dv)``; a zero rate
       saturates its own increment and takes the others from the remaining
       issue.
     - model tests of zero rates and ``du + dv = 0``; bench ``workload``
       ``batch_cycles``
   * - R4
     - ENABLE changed in mid-batch leaves a gathered ray without a tile; a
       counter read needs a round trip through two synchronizers on a ring
       without ready.
     - medium
     - The batcher samples ENABLE and TIMEOUT once a batch. A ring-domain
       copy of the counters answers reads at once.
     - bench ``ring``
   * - R5
     - A sub-triangle is rewritten half by half while a batch reads it, and
       the tiles see a mixed block. The kit's 256x256 model ORs writes.
     - serious
     - A ray sees exactly the height writes accepted before it (see S2 for
       how). Own models of both SRAMs.
     - bench ``heights``
   * - R6
     - A one-ray batch broadcasts into every idle buffer while another tile
       still waits to walk an earlier batch.
     - high
     - All tiles start on one batch start and swap ray and height buffers
       together. ``disp_valid`` is per tile.
     - bench ``distinct``
   * - R7
     - A ring reset alone leaves the toggles out of step; a compute reset
       alone leaves a counter read unanswered.
     - high
     - Each domain takes the other's reset through a synchronizer and clears
       both toggles; ENABLE and TIMEOUT are sent again and ``ray_ready``
       waits for them; reads during a compute reset answer with STATUS bit 0.
     - bench ``reset_clk`` and ``reset_ring``
   * - R8
     - A result-valid flop behind a closed clock gate never sees its
       synchronous reset, so a random result leaves after reset.
     - high
     - ``dmw_clock_gate`` ORs the synchronous reset into its enable.
     - four-state Icarus run of the RTL (in CI) and of the netlist; the
       gate-level simulation from all ones is not yet run
   * - R9
     - The drawn top regions give about 12% top utilization, not 52%.
     - serious
     - Top utilization is the top's placed cells over its placement regions,
       which are sized from the first placed top.
     - floorplan check
   * - R10
     - Records sent in a burst start tiles staggered, and the step figure
       could not fail.
     - serious
     - All tiles start on one batch start. ``steps_per_cycle`` is the PEAK
       register, the most steps that all tiles make in one cycle.
     - bench ``workload`` figures
   * - R11
     - The SRAM column's power density reads 2.7% drop against a 2% share.
     - serious
     - 0.5% tile and 2.5% top shares; M5 straps over the SRAMs, a denser M8
       and M9 mesh there, bumps fed as points under each pad.
     - sign-off IR drop at both levels
   * - R12
     - The stock tree clocks SRAMs 150 ps early and tiles 85 ps late, which
       costs hundreds of hold buffers.
     - serious
     - SRAM clock pins come off the macro tree and hang on the register
       tree; tile clock pins are driven early by the tile's insertion delay.
     - flat skew script (not yet run on final databases); SRAM clock pins
       -14.8 to +15.7 ps from the mean of the top's flops at SS, once each
       SRAM's driver is padded, in the top's global routing record
   * - R13
     - All bus trunks over one row need more M7 tracks than a tile has.
     - medium
     - The buses run along a 53.46 um spine and spill onto M6 over the
       rows. The tile came out 38.88 um wide, which has 607 M7 tracks.
       Over a tile of the lower row, the drops to its pins need at most
       344 of them (half of the 525 pins that a column's two tiles share,
       and half of both tiles' 81 own pins). The top's via stacks land on
       every M5 strap and ring side of the tiles, because one column a net
       left the tiles' drop at 5.8%, and leave 589 tracks free.
     - top global route with no overflow (M7 at 9.7% of its capacity with
       589 tracks free over each tile, run dmw_top-stacks-eco)
   * - S1
     - Queue records A and B are read in consecutive cycles, the stall rises
       while A waits in the capture register, and B overwrites A.
     - serious
     - The queue's read side has a four-entry capture buffer, loaded only
       in the cycle after the macro's read. Every read claims an entry when
       it is chosen, and a read is chosen only while an entry is free. An
       entry returns to the queue in the cycle after its record is
       dispatched.
     - bench ``stalls``
   * - S2
     - With registered readies, a write to S is accepted after ray R1 and
       before ray R2 for S. Performing it at once breaks R1; holding it
       until S has no waiting ray lets R1 and R2 share old heights, and a
       steady stream of rays for S holds it forever.
     - serious
     - A write waits only for rays accepted before it. A ray accepted after
       a held write to its sub-triangle waits in the ray input until the
       write is done, so the held write always completes.
     - bench ``heights``
   * - S3
     - ``rst_n`` low for 5 ns between two ``ring_clk`` edges resets the
       compute domain, but the ring domain never sees it and ``ray_ready``
       stays low forever.
     - high
     - A reset, once seen by its own domain, is held as a notice until the
       other domain acknowledges it through a synchronizer. The minimum
       reset pulse is three cycles of the reset's own clock.
     - bench ``reset_clk`` with a three-cycle pulse
   * - S4
     - A set-up record that carries origin, direction, range, increments and
       tag needs 280 bits, more than a queue word.
     - medium
     - Set-up computes the start cell and the first crossing of each family,
       so the tile needs no origin or direction in u and v. The record is 251
       bits, the tag stays in the queue's side table, and the dispatch bus
       carries 267 bits.
     - bench runs, every result compared bit for bit with the model
   * - S5
     - ``result_ready`` falls or rises in each state of the port's two
       entries (none, one or both full, with or without a result at the FIFO
       head), and toggles in every cycle. An entry refilled while it is
       presented, or a present pointer out of step with the fill pointer,
       would change a held result, send a tag twice or lose one.
     - serious
     - An entry is filled only while its own registered valid is low, so a
       presented result does not change until it leaves. The fill and
       present pointers both alternate, so the oldest result is always the
       one presented. ``result_ready`` reaches only the present pointer
       copies, the two valid flops and the event flop, and RESULTS counts
       the cycles in which a result leaves.
     - bench ``stalls``, which reaches all twelve combinations of entries
       held, FIFO head and ``result_ready`` and runs a stream with
       ``result_ready`` toggling in every cycle; every run checks that a
       held result stays unchanged, that each tag leaves once, and the
       RESULTS count
   * - S6
     - ``result_ready`` stays low and the FIFO reaches the threshold while
       one result moves into it and another is granted, and the stall acts
       one cycle later. The port entries take two results from the FIFO
       without waiting for ``result_ready``, so the threshold must still
       hold everything in flight.
     - serious
     - The stall rises when the FIFO's count and the moving result reach
       six. Only the result granted in that cycle is not counted, and the
       stall blocks the next grant, so the FIFO never holds more than seven
       results, which is its depth since S7. Seven results wait at the port,
       two in the entries and five in the FIFO, before a further one raises
       the stall.
     - assertion in ``dmw_collect`` that the FIFO and the moving result
       never pass the FIFO's depth, which bench ``stalls`` reaches; ``stalls`` also
       holds ``result_ready`` low for 400 cycles and checks at the ports
       that no ray is taken and no result moves; bench ``broadcast`` parks
       seven results
   * - S7
     - Because of the bound in S6, one entry of the result FIFO is never
       needed, which is 72 flops and two clock gates that serve no function.
       With a seven-entry FIFO and the same threshold, all ten bench runs
       pass.
     - low
     - Closed. The FIFO has seven entries and the threshold stays at six,
       which the RTL writes as the depth less one. The assertion's bound is
       the depth, and the specification's Stall section shows that the
       bound is reached, so no entry is spare.
     - bench ``stalls``, whose fourth phase parks seven results and then
       sends two equal walks whose results are granted in consecutive
       cycles, so the FIFO holds seven; with a six-entry FIFO that phase
       loses a result at the ports and the assertion fires
   * - S8
     - Queue records are read in a burst and the stall rises in any cycle
       of it, with up to three records read and not yet dispatched. Without
       the claims of S1, a fourth record would overwrite one in the
       three-entry capture buffer.
     - serious
     - Reads and dispatches stop on copies of one registered stall, and a
       captured record is dispatched in every cycle without a stall. The
       records read and not dispatched therefore never grow during a stall
       and shrink whenever one is dispatched, so there are never more than
       three. This replaces the claims of S1.
     - assertion in ``dmw_ray_queue`` on the records read and not
       dispatched; in bench ``stalls`` the stall rises at every position of
       a 16-record burst and with none to three records open, and all three
       entries fill; with two entries, ``stalls`` fails on the assertion
       and, without it, on results that differ from the model
   * - S9
     - The comment above the queue's read tracking says that the dispatch
       takes a record in every other cycle. It takes one in every cycle
       without a stall (603 back-to-back dispatches in ``stalls``), so the
       comment gives a wrong reason for the bound of S8.
     - low
     - Closed. The comment now says that the dispatch takes a record in
       every cycle without a stall (commit aedbe31, no logic change).
     - no test, the change is a comment; the bound itself is covered as in
       S8
   * - S10
     - The specification's Batching and Stall sections still describe four
       capture entries with claims and the old port, whose leaving result
       the stall did not count, and say nothing of the port's two entries.
       The verification notes still have
       the ``broadcast`` run park six results in the port register and five
       FIFO entries, and describe four capture entries. With six results
       parked, the ``broadcast`` run never raises the stall it is built
       around and still passes.
     - medium
     - Closed. The specification's Batching, Result port and Stall sections
       describe three capture entries without claims, the port's two
       entries and the stall's count (commit 3b05dd2, kept by 063cea8), and
       the verification notes describe the same. The ``broadcast`` run
       parks seven results (commit 023c60f), so that a walk's result
       raises the stall.
     - bench ``broadcast``; its ports cannot show the stall, but a probe
       outside the repository saw its FIFO reach six, the threshold, and
       top mutant 93, which acts only through an odd stall after a block,
       fails it
   * - S11
     - A compute reset arrives while the port holds one or two results with
       more in the FIFO, and a result leaves in the first cycle of the
       collector's reset. An entry's valid or a pointer left over from
       before the reset would offer a result with no ray behind it.
     - high
     - The entries' valid flops and both pointers reset synchronously, and
       the collector takes the synchronized reset one edge before the other
       units, so ``result_valid`` falls on the first edge that sees it. The
       entries' data need no reset.
     - bench ``reset_clk``, whose first reset finds both entries full, its
       second finds them empty, its fourth finds exactly one full, and its
       fifth takes a result in the collector's first cycle of reset with one
       entry and two FIFO results left behind; every tag must leave once,
       ``result_valid`` must stay low after each reset until a ray is
       accepted, and a lone ray after the fourth and fifth must return.
       Copies whose valid flops, fill pointer or present pointer miss the
       reset fail these two resets.
   * - S12
     - The batch-order change, worked through for a result of a later batch
       that overtakes one of the batch before it, for three batches in the
       spine registers and for a start that the drain holds back. The cases
       were 16 set-up misses that leave the grant pointer at tile 0,
       followed by a full batch of misses with a 6-cell walk on tile 4 and
       then a 3-cell walk and a miss (on the RTL before the change the third
       batch's miss left before the second batch's walk, tag 0014); the same
       pattern 50 times with one or two late walks of 1 to 12 cells; full
       batches of set-up misses, each followed by two one-ray batches; full
       batches of mixed walks, each followed by a batch of one to three rays.
       Each ran on 12 and 16 tiles with ``result_ready`` high, random, in
       stall bursts, in long low windows and toggling in every cycle. They
       also ran with ENABLE changed during traffic among six masks (all
       tiles, the highest tile alone, tile 0 alone, alternate tiles, all but
       tile 0, the outer eight), and with 53 compute resets of 3 and 20
       cycles while the collector was draining, some after ``result_ready``
       had been low for 40 cycles. The ten bench runs were repeated with
       seeds 1 to 3 on every tile count from 12 to 16. In every run each
       result taken into a spine register belonged to the batch started
       last, the spine never held results of three batches, no result of a
       later batch was granted while one of an earlier batch was held, and
       results left in batch order. The collector's reset copy and the
       batcher's leave reset on the same edge. The collector enters reset
       one edge earlier, and a start that the batcher raises in that cycle
       is cleared on the next edge with the batcher, the spine stages and
       the tiles. With ``result_ready`` high a drain ends at most 16 cycles
       after the start that marks it, and no start was held back by the
       drain alone in any run. The three new flops are plain flops with a
       synchronous reset, so scan leaves nothing that the reset does not
       clear.
     - none
     - No fault shown.
     - bench ``batch_order`` for the overtaking case, because the ten other
       runs also pass on the RTL before the change; bench ``workload``
       (tiles 16, ``batch_cycles`` 31.9, ``steps_per_cycle`` 16, as before
       the change). With the workload rebuilt as 12 to 15 long walks for
       each sub-triangle, probe runs gave ``batch_cycles`` 24.5, 26.5, 28.0
       and 30.3 on 12 to 15 tiles, the same before and after the change.
       The four-state Icarus run of the RTL passes. The top has not been
       built since the change, so the new path from the collector's
       ``previous_left`` through the batcher's start logic back to the
       collector's ``start_seen`` is not yet timed.
