Dalesman-DMW specification
==========================

Dalesman-DMW walks rays across displaced micro-meshes for one ray-tracing
core. The control top, ``dmw_top``, takes rays that are already in a
sub-triangle's local frame, sets each one up, queues it, groups rays that share
a sub-triangle into batches and sends each batch to an array of ``NUM_TILES``
walker tiles, ``dmw_tile``. Each tile walks one ray over the 64
micro-triangles of a level-3 sub-triangle, one micro-triangle per cycle, and
reports the first micro-triangle whose height range the ray's height interval
meets. A downstream intersector, outside this block, then tests that
micro-triangle exactly.

The reference model (``model/dmw_model.py``) is the executable form of this
document. Where the two disagree, the model is fixed to agree with this
document.

Number formats
--------------

Coordinates, distances and increments are signed 24-bit fixed point with 20
fraction bits (Q3.20), so the range is -8.0 to just under 8.0. Heights are
11-bit unsigned normalized values. A height ``H`` stands for the elevation
``H / 2048``, which is ``H << 9`` in Q3.20.

The arithmetic below works on the integers that hold these values. Three
helper operations are used.

=================== ============================================================
operation           definition
=================== ============================================================
``rnd(p, n)``       ``p`` shifted right by ``n`` bits, rounded to nearest with
                    ties away from zero: ``sign(p) * ((|p| + 2^(n-1)) >> n)``
``sat24(x)``        ``x`` clamped to ``[-2^23, 2^23 - 1]``
``SATP``            ``2^23 - 1``, the largest Q3.20 value
=================== ============================================================

Every product named in this document is exact before its rounding. Sums are
exact, then saturated where ``sat24`` is written.

Sub-triangle geometry
---------------------

The local frame's ``x`` and ``y`` axes are the sub-triangle's two edges from
its first corner, so a point's barycentric coordinates are ``u = x`` and
``v = y``, and the sub-triangle is ``u >= 0``, ``v >= 0``, ``u + v <= 1``.
``z`` is the elevation above the sub-triangle.

Level 3 divides each edge into 8 segments. Three families of lattice lines
cut the sub-triangle: ``u = a/8``, ``v = b/8`` and ``u + v = c/8``. In Q3.20
one lattice step is ``2^17``.

Micro-vertex ``(a, b)`` with ``a + b <= 8`` has index
``b * 9 - b * (b - 1) / 2 + a`` (0 to 44). Row ``b`` therefore starts at 0, 9,
17, 24, 30, 35, 39, 42 and 44.

A micro-triangle is named by its lattice cell ``(i, j, k)``: ``i = floor(8u)``,
``j = floor(8v)`` and ``k = floor(8(u + v))``. The cell is a lower (upright)
triangle when ``d = k - i - j`` is 0 and an upper (inverted) one when ``d`` is 1.

=========== ============================================ ======================
cell        vertices                                     micro-triangle index
=========== ============================================ ======================
lower       ``(i, j)``, ``(i+1, j)``, ``(i, j+1)``       ``j*(16-j) + 2i``
upper       ``(i+1, j)``, ``(i, j+1)``, ``(i+1, j+1)``   ``j*(16-j) + 2i + 1``
=========== ============================================ ======================

Row ``j`` holds ``15 - 2j`` micro-triangles and starts at 0, 15, 28, 39, 48,
55, 60 and 63.

Records
-------

Ray input (216 bits, ``ray_data``)
    ========== ======== ==============================================
    bits       field    meaning
    ========== ======== ==============================================
    23:0       ``ox``   origin x (u), Q3.20
    47:24      ``oy``   origin y (v), Q3.20
    71:48      ``oz``   origin z, Q3.20
    95:72      ``dx``   direction x, Q3.20
    119:96     ``dy``   direction y, Q3.20
    143:120    ``dz``   direction z, Q3.20
    167:144    ``tmin`` start of the distance range, Q3.20
    191:168    ``tmax`` end of the distance range, Q3.20
    199:192    ``sub``  sub-triangle index
    215:200    ``tag``  ray tag, returned with the result
    ========== ======== ==============================================

Height write (``height_addr``, ``height_data``)
    ``height_addr`` is ``{sub[7:0], half}``. A sub-triangle's height block is
    the 512-bit word ``{half 1, half 0}``. Micro-vertex ``n`` occupies bits
    ``11n + 10`` to ``11n`` of the block, so vertex 23 straddles the two halves.
    Bits 511 to 495 are unused and read as written.

Set-up record (251 bits, one queue word)
    ========== ========== =============================================
    bits       field      meaning
    ========== ========== =============================================
    23:0       ``te``     entry distance into the sub-triangle
    47:24      ``tx``     exit distance from the sub-triangle
    71:48      ``tnu``    distance of the first u-line crossing
    95:72      ``tnv``    distance of the first v-line crossing
    119:96     ``tnw``    distance of the first w-line crossing
    143:120    ``incu``   distance between u-line crossings
    167:144    ``incv``   distance between v-line crossings
    191:168    ``incw``   distance between w-line crossings
    215:192    ``oz``     origin z
    239:216    ``dz``     direction z
    242:240    ``i0``     start cell i
    245:243    ``j0``     start cell j
    246        ``up0``    start cell is an upper triangle
    247        ``su``     ``du > 0``
    248        ``sv``     ``dv > 0``
    249        ``sw``     ``du + dv > 0``
    250        ``miss``   the ray misses the sub-triangle
    ========== ========== =============================================

    Queue bits 255 to 251 are written as zero. The tag and the sub-triangle
    index stay in the queue's side table, and the dispatch bus carries
    ``{tag, record}`` (267 bits).

Result (72 bits, ``result_data`` and the tile's ``res_data``)
    ========== ========== =============================================
    bits       field      meaning
    ========== ========== =============================================
    15:0       ``tag``    the ray's tag
    17:16      ``status`` 0 miss, 1 hit, 2 timeout
    23:18      ``index``  hit micro-triangle, 0 otherwise
    47:24      ``entry``  distance at which the ray enters it, 0 otherwise
    71:48      ``exit``   distance at which the ray leaves it, 0 otherwise
    ========== ========== =============================================

Ray set-up
----------

The set-up unit computes the lattice rates and increments with the shared
reciprocal, clips the ray to the sub-triangle and finds the start cell and the
first crossing of each line family.

Rates
    ``du = dx``, ``dv = dy`` and ``ds = du + dv`` (25 bits, exact).

Reciprocal
    The reciprocal takes a positive 48-bit magnitude ``a`` that stands for
    ``a / 2^40``, and returns the pair ``(y, p)``:

    #. ``p`` is the position of the leading one of ``a`` (0 to 47).
    #. ``an = (a << (47 - p)) >> 24``, a 24-bit mantissa with bit 23 set.
    #. ``idx = an[22:15]`` selects the seed ``T = floor(2^25 / (513 + 2 idx))``.
    #. The Newton step is ``e = (an * T) >> 16``, ``c = 2^24 - e`` and
       ``y = (T * c) >> 15``.

    The reciprocal of ``a / 2^40`` is then close to ``y * 2^(16 - p)``.
    ``y`` lies between 8388601 and 16777152, so its bit 23 can be clear.

    Each ray makes two issues. Issue 1 takes ``a1 = |du * dv|`` and gives
    ``(y1, p1)``. Issue 2 takes ``a2 = |ds| << 20`` and gives ``(y2, p2)``.
    An issue whose magnitude is zero has no result, and the rules below never
    use it.

Increments
    Two scalings turn a reciprocal into an increment, each saturating at
    ``SATP``:

    * ``mulinc(m, y, p)``: ``q = m * y`` and ``s = p - 13``. The increment is
      ``(q + 2^(s-1)) >> s`` when ``s > 0``, and ``q << -s`` otherwise.
    * ``rinc(y, p)``: ``s = p - 33``. The increment is ``(y + 2^(s-1)) >> s``
      when ``s > 0``, and ``y << -s`` otherwise.

    ================ ===================================================
    increment        value
    ================ ===================================================
    ``incu``         ``SATP`` if ``du = 0``; ``rinc(y2, p2)`` if ``dv = 0``;
                     otherwise ``mulinc(|dv|, y1, p1)``
    ``incv``         ``SATP`` if ``dv = 0``; ``rinc(y2, p2)`` if ``du = 0``;
                     otherwise ``mulinc(|du|, y1, p1)``
    ``incw``         ``SATP`` if ``ds = 0``; otherwise ``rinc(y2, p2)``
    ================ ===================================================

    Each increment is the distance between crossings of one line family,
    ``1 / (8 |du|)``, ``1 / (8 |dv|)`` and ``1 / (8 |ds|)``.

Clipping
    The distances at which the ray meets the three edges are

    * ``tu = sat24(rnd(-sgn(du) * ox * incu, 17))``
    * ``tv = sat24(rnd(-sgn(dv) * oy * incv, 17))``
    * ``tw = sat24(rnd(sgn(ds) * (2^20 - ox - oy) * incw, 17))``

    Starting from ``lo = tmin`` and ``hi = tmax``:

    ========== ======================== ======================== =====================
    edge       rate above zero          rate below zero          rate zero
    ========== ======================== ======================== =====================
    u          ``lo = max(lo, tu)``     ``hi = min(hi, tu)``     miss if ``ox < 0``
    v          ``lo = max(lo, tv)``     ``hi = min(hi, tv)``     miss if ``oy < 0``
    w          ``hi = min(hi, tw)``     ``lo = max(lo, tw)``     miss if ``ox + oy > 2^20``
    ========== ======================== ======================== =====================

    The ray misses when a zero rate says so or when ``lo >= hi``. Otherwise
    ``te = lo`` and ``tx = hi``. A missing ray still carries ``te`` and ``tx``
    as computed, and its other record fields are computed the same way.

Start cell
    The entry point is ``ue = sat24(ox + rnd(te * du, 20))`` and
    ``ve = sat24(oy + rnd(te * dv, 20))``, with ``we = ue + ve`` (exact). With
    arithmetic shifts ``fu = ue >> 17``, ``fv = ve >> 17`` and ``fw = we >> 17``,
    the start cell is clamped into the sub-triangle:

    * ``i0 = clamp(fu, 0, 7)``
    * ``j0 = clamp(fv, 0, 7 - i0)``
    * ``k0 = clamp(fw, i0 + j0, min(i0 + j0 + 1, 7))`` and ``up0 = k0 - i0 - j0``

First crossings
    For the u family, the distance to the next line is
    ``(i0 + 1) * 2^17 - ue`` when ``du > 0`` and ``ue - i0 * 2^17`` when
    ``du < 0``, clamped to ``[0, 2^17]``. Then
    ``tnu = sat24(te + ((dist * incu + 2^16) >> 17))``, and ``tnu = SATP`` when
    ``du = 0``. The v family uses ``j0``, ``ve``, ``dv`` and ``incv`` alike,
    and the w family ``k0``, ``we``, ``ds`` and ``incw``.

The walk
--------

A tile walks the cells that the ray crosses between ``te`` and ``tx``, in
order, and tests each one. A ray whose record has ``miss`` set is not walked
and ends as a miss.

The walk state is the cell ``(i, j, k)`` (from ``i0``, ``j0`` and
``k0 = i0 + j0 + up0``), the current distance ``tc = te``, the three next
crossings ``tn`` and the count ``n = 0`` of cells tested. Each step is:

#. Choose the family ``m`` with the smallest next crossing. On a tie, u wins
   over v and v over w.
#. The cell spans ``[tc, tout]`` with ``tout = min(tn[m], tx)``. It is the
   last cell when ``tn[m] >= tx``.
#. ``n = n + 1``. If ``n`` exceeds the batch timeout, the ray ends with
   status timeout.
#. Test the cell. On a hit the ray ends with status hit, the cell's index,
   ``entry = tc`` and ``exit = tout``.
#. If it was the last cell, the ray ends as a miss.
#. Advance: ``tc = tn[m]`` and ``tn[m] = sat24(tn[m] + inc[m])``. The cell
   moves one line: ``i``, ``j`` or ``k`` goes up by one when ``su``, ``sv``
   or ``sw`` is set, and down by one otherwise.
#. If ``i``, ``j`` or ``k`` is now outside 0 to 7, the ray ends as a miss.

A cell with ``d = k - i - j`` other than 0 or 1 is the zero-length passage
through a lattice vertex. It counts as a step and never hits.

Cell test
    ``z(t) = sat24(oz + rnd(t * dz, 20))``. The ray's height interval over the
    cell is ``[min(z(tc), z(tout)), max(z(tc), z(tout))]``. The surface's
    range is the least and greatest of the three vertex heights, each
    ``H << 9``. The cell is hit when the two closed intervals overlap.

A walk that times out has tested exactly TIMEOUT cells. The step at which
``n`` exceeds the timeout tests no cell, and it neither counts in STEPS nor
raises ``step``. With TIMEOUT 0 every walked ray ends as a timeout having
tested no cell, and a ray with ``miss`` set still ends as a miss.

A straight ray crosses at most 15 cells of a level-3 sub-triangle. Rounding of
the crossings can add one more cell, usually a short vertex passage just
before the exit, and a ray whose entry distance comes from a saturated
crossing can add another, so a walk can test 17 cells. One such ray has
``ox`` 119607, ``oy`` 324975, ``dx`` 466 and ``dy`` -93035 as Q3.20
integers, ``tmin`` -8.0 and ``tmax`` ``SATP``, which give ``te`` =
-6841746. The reset timeout of 24
still ends no ordinary walk early.

Block structure
---------------

``dmw_top`` holds the front end, the three SRAMs, the broadcast spine, the
collector and the ring stop, and instantiates ``NUM_TILES`` copies of
``dmw_tile``.

===================== ==========================================================
unit                  function
===================== ==========================================================
``dmw_ray_in``        boundary registers and two-entry skid buffer of the ray
                      input; holds a ray behind an earlier height write to its
                      sub-triangle
``dmw_setup``         ray set-up as above, one ray every two cycles, two
                      reciprocal issues a ray
``dmw_recip``         the shared reciprocal, one issue a cycle, pipelined
``dmw_ray_queue``     64 set-up records in the 64x256 SRAM, the side table
                      (valid, sub-triangle, tag) in flops, a write staging
                      buffer and the read capture buffer
``dmw_batcher``       chooses, gathers, reads heights, dispatches and starts
                      batches
``dmw_height_mem``    height write port, the held write, and the two 256x256
                      SRAMs
``dmw_bcast``         the spine's broadcast and dispatch register stages
``dmw_collect``       result register per tile, round-robin arbiter, result
                      FIFO, result port and the global stall
``dmw_ring``          ring stop, registers, counter copy and the crossings to
                      ``clk``
``dmw_counters``      status counters in the compute domain
wrappers              ``dmw_sram_256x256``, ``dmw_sram_64x256``,
                      ``dmw_clock_gate``, ``dmw_sync``, ``dmw_reset_sync``
===================== ==========================================================

Batching
--------

The batcher works on one batch at a time while the tiles walk the previous
one.

#. Gathering starts when the queue is not empty and the previous batch's
   records have all been dispatched. ENABLE and TIMEOUT are sampled then,
   and the wait timer starts.
   The batch's sub-triangle ``S`` is that of the oldest queued ray, and its
   size limit is the number of enabled tiles.
#. The batch is issued when the queue holds at least that many rays for
   ``S``, when 48 cycles have passed since gathering started, or at once when
   the queue is full. The queue is a ring of 64 slots from which batches
   take rays out of order, so it counts as full when the slot at its tail
   still holds a ray, which can happen with fewer than 64 rays queued. The
   interface gives the wait as counted from a ray's acceptance (section
   Batches).
#. Issue waits until the previous batch has started, because until then
   that batch's block still waits in the tiles' idle buffers. Issue reads
   both height halves of ``S`` in one cycle. A batch read wins
   over a held height write in that cycle.
#. The batcher then reads up to the size limit of records for ``S``, one a
   cycle, oldest first, and dispatches them to the enabled tiles in
   ascending tile order. The rays leave the queue as they are read.
#. The batch starts when the block and every record have reached the tiles,
   every tile has handed over the result of the previous batch to its spine
   register, and the collector has granted every result of the batch before
   that out of the spine registers. All tiles see ``start`` in the same
   cycle.

The queue's SRAM stands at the west edge, so the queue drives it from
registers only, and its choice between a read and a write reads only
registers that are placed beside the macro. The address and enables are
registered after the queue chooses an access, and the write data is the
staging buffer's head register, which holds the oldest staged record. An
access reaches the macro in the cycle after the queue chooses it, and a
written ray enters the side table at the end of that cycle. Read data lands
in the queue's capture buffer one cycle after the macro's read. Issue
freezes the batch's rays in the cycle of the height read, the first record
read is chosen two cycles after that, and each record can be dispatched
three cycles after its read was chosen.

At the freeze the queue loads the batch's size limit as its read budget,
and it reads until the budget or the batch's rays run out. Reads win over
staged writes until seven records wait to be written. A burst reads one
record a cycle while the dispatch takes one a cycle, and no read waits for
room in the capture buffer. The batcher's loop from issue to the next issue
is then 30 cycles when enough rays wait, inside the 32 cycles of a full
batch.

The capture buffer has three entries, because at most three records are
ever read and not yet dispatched. Count those records, whether still in the
macro's pipeline or in the buffer, at the start of each cycle. A read chosen
in cycle R lands in the buffer at the end of cycle R+2, reads and dispatches
stop on copies of the same registered stall, and in every cycle without
stall the dispatch takes the buffer's oldest record. Then:

* In a stalled cycle no read is chosen and no record is dispatched, so the
  count holds.
* In a cycle without stall in which the buffer holds a record, one record
  is dispatched and at most one read is chosen, so the count does not grow.
* In a cycle without stall in which the buffer is empty, only the reads
  chosen in the two cycles before can be in the pipeline, so the count is
  at most three after the cycle.

The count starts at zero after a reset, so it never exceeds three, and an
assertion in the queue checks it in every cycle. The bound is reached when
the stall rises in the cycle after three reads in a row: the three records
land during the stall and wait in all three entries. The buffer had a
fourth entry and a count of claims on the entries before. No run used the
fourth entry, and the count never held a read back, so both were removed.

The spine carries the height block from the SRAM read to every tile's store
in at most 6 cycles, with register stages along the spine. The block leaves
the height memory two cycles after the read, the spine's first stage holds
it whole, and its second stage sends it to the tiles in two beats: the low
252 bits, then the high 251 with ``bcast_high`` set. The high beat is in
every tile's store at the end of the fifth cycle after the read. The batcher
starts a batch no sooner than two cycles after the block leaves the height
memory, so a tile's ``start`` comes one cycle after the high beat at the
earliest, and the next block comes at least six cycles after the last.

Tile
----

====================== ====== =================================================
port                   dir    description
====================== ====== =================================================
``clk``                in     compute clock
``rst_n``              in     synchronous reset, registered at the top
``stall``              in     global stall: every pipeline flop holds
``start``              in     batch start, the same cycle in every tile
``bcast_valid``        in     ``bcast_data`` goes into the idle height buffer
``bcast_high``         in     with ``bcast_valid``: the beat is the high one
``bcast_data[251:0]``  in     low beat: block bits 251:0; high beat: bits
                              502:252 in ``bcast_data[250:0]``, where the
                              block is ``{timeout[7:0], heights[494:0]}``
``disp_valid``         in     ``disp_data`` goes into the next-ray register
``disp_data[266:0]``   in     ``{tag[15:0], record[250:0]}``, shared by all tiles
``res_valid``          out    the result register is full
``res_data[71:0]``     out    result record
``res_ack``            in     the top takes the result in this cycle
``step``               out    one registered pulse for each cell tested
``scan_en``            in     shift enable
``scan_in[1:0]``       in     chain inputs
``scan_out[1:0]``      out    chain outputs
====================== ====== =================================================

The height store, the timeout and the ray are double-buffered. Broadcast and
dispatch fill the load side while the walk side is in use, and on ``start``
the tile copies the load side into the walk side and walks the new ray if one
was dispatched to it since the last start. Every batch broadcasts its own
block before it starts, so a copy serves as well as a swap and saves the
495-bit read multiplexer. ``start`` comes only when the tile is
idle and its result register is empty. While ``stall`` is high the tile
ignores ``start``, ``bcast_valid``, ``disp_valid`` and ``res_ack``, and
every flop holds its value, except ``step``. ``step`` is a flop that pulses
in the cycle after each tested cell, so the top counts it in every cycle,
stalled or not. A result moves in a cycle where ``res_valid`` and
``res_ack`` are both high. ``res_ack`` comes from a flop at the top that is
high when the tile's spine register has room and low during a stall.

The tile's ports are timed from the mean clock arrival at its registers.
Every input comes from a spine register at the top and may arrive 400 ps
after that point at the latest (410 ps for ``stall``), and no earlier than
25 ps, which is the least clock to output of a top scan flop at FF after
the early derate. Outputs leave 450 ps of the cycle to the spine. Flat
timing over both levels checks these budgets against the real wires.

The stepper tests one cell a cycle. Its compare, select and add close as a
loop in one cycle. A walk of ``n`` cells raises ``res_valid`` ``n + 4``
cycles after ``start``, a ray with ``miss`` set after 4 cycles and a walk
that times out after ``T + 5``, with ``T`` the timeout.

Result port
-----------

The collector takes each tile's result into that tile's spine register,
grants one full register a cycle round-robin, and writes the granted result
into a seven-entry FIFO one cycle after the grant. Each grant goes to the
first full register at or after the tile that follows the last grant,
wrapping at the last tile. The pointer keeps its place through cycles
without a grant, stalls included, and a compute reset returns it to tile 0.
One cycle after a batch start, the registers that still hold results are
marked as the previous batch's, and only they are granted until none is
left. The spine
therefore holds results of at most two batches, and results leave in
batch order. The port is a pair of
entries behind the FIFO, built so that ``result_ready`` reaches only a few
flops, which are placed beside the result pins on the east edge together
with the entries.

============================ =================================================== ============================================
register                     instances                                           function
============================ =================================================== ============================================
present pointer              ``u_collect.g_present[0..3].present_register``      which entry is on the port, four copies that
                                                                                 each drive 18 bits of the data multiplexer
entry valid                  ``u_collect.g_port[0..1].out_valid``                the entry holds a result
entry data                   ``u_collect.g_port[0..1].u_entry``                  72 bits each, behind one clock gate
fill pointer                 ``u_collect.fill_pointer``                          the entry that the FIFO fills next
result event                 ``u_collect.event_reg``                             a result moved, counted in RESULTS
============================ =================================================== ============================================

``result_valid`` is the valid of the entry that the pointer presents and
``result_data`` is its data, through a 2:1 multiplexer on the pointer
copies. A result moves in a cycle where ``result_valid`` and
``result_ready`` are both high, and at the end of that cycle the presented
entry's valid clears and the pointer turns to the other entry. The pointer
copies, the two valid flops and ``event_reg`` are the only flops that
``result_ready`` reaches. The FIFO fills the entry under the fill pointer
whenever that entry's valid is low and the FIFO is not empty, so the fill,
the FIFO's pop and the 144 data enables depend on registered state only.
Both pointers turn in the same order, so results leave in the order in
which they left the FIFO.

While ``result_ready`` stays high, one result leaves in every cycle: the
presented entry leaves, and the other entry, which emptied in the cycle
before, is refilled at the same edge. While ``result_ready`` is low, the
presented entry holds its data and the other entry fills. A result written
into an empty FIFO is on the port two cycles later. A compute reset clears
both valid flops and both pointers at the first edge that sees it.
The collector sees the synchronized reset two edges after ``rst_n`` falls.
A result that leaves in that cycle has moved and counts as delivered, and
every result behind it, in the other entry or in the FIFO, is dropped with
its ray. ``result_valid`` then stays low until a ray accepted after the
reset has been walked.

The pair replaced a single port register whose load enable and FIFO pop
took ``result_ready``. The top's sign-off timing of run ``dmw_top-rebuild``
found setup -104.5 ps at SS from the ``result_ready`` pin, which is
budgeted 530 ps of the cycle, into that register's 72 enables across the
collector.

Stall
-----

The collector asserts the stall when its result FIFO has one free entry or
none after the current cycle, counting the granted result that is written
at the end of the cycle. A result that moves into a port entry in that
cycle is not counted.
The stall is registered once at the top, in copies for each group of tiles,
for each top region and for the queue's read choice. On the next edge it
freezes every pipeline flop in the tiles and everything from the batcher's
issue to the collector FIFO's write: the batcher's timers, the queue's
record reads, the spine's broadcast, dispatch and result stages, and the
arbiter. The registers that capture the SRAMs' read data still capture
during a stall, because an SRAM's output is valid only in the cycle after
its read, and every read in flight has an entry of the queue's capture
buffer to land in (section Batching). The result port keeps draining the
FIFO. No multicycle or false path is allowed on a stall or broadcast path.

The threshold holds every result in flight. Take F, the FIFO's count plus
the granted result written at the end of the cycle, which is what the
threshold compares with 6. From one cycle to the next F grows by the new
grant and falls by the pop into a port entry, so it grows by at most one.
A grant needs the stall register low, which it is only when F was 5 or less
in the cycle before. So if F was at most 5 in cycle c-1, it is at most 6 in
cycle c and at most 7 in cycle c+1. If F was 6 or more in cycle c-1, no
grant is made in cycle c and F in cycle c+1 is no more than in cycle c. F,
and with it the FIFO's count, therefore never exceeds 7, and an assertion
in the collector checks it against the FIFO's depth in every cycle.

The port entries do not enter this bound, because they only take results
from the FIFO, each only while it is empty, and a pop never depends on
``result_ready``. They do add one result to what the block holds before
the stall: with ``result_ready`` low the stall rises once both entries are
full and F reaches 6. Every other result waits in its tile's spine
register, which no grant empties during a stall, or in its frozen tile.

The bound is also reached, so the FIFO has exactly seven entries. With
``result_ready`` low, both port entries full and F at 5, two results that
are granted in consecutive cycles take F to 6 and then 7 before the stall
acts, and the FIFO holds seven. In the RTL the threshold is the FIFO's depth
less one, so the bound stays equal to the depth if the depth is changed. An
eighth entry, which the FIFO had before, could never be used.

Size
----

``NUM_TILES`` is 16, the most that the requirements allow, because every
count from 12 to 16 leaves the block well under the planned 400,000 cells.
The counts come from the flow's synthesis of each level at the slow corner.

=============== ============ ========= ============ ==================================
level           synthesized  flops     estimate     note
=============== ============ ========= ============ ==================================
``dmw_tile``    12,990       1,924     13,000       38 clock gates
``dmw_top``     63,272       15,493    64,000       tiles and SRAMs excluded
block           271,112                272,000      16 tiles and the top
=============== ============ ========= ============ ==================================

The estimates are the corrected plan, taken from trial synthesis of both
levels. The planned cell counts that sign-off reads are twice each estimate,
26,000 for the tile and 128,000 for the top, and its size check fails only
above one and a half times the planned count (192,000 cells for the top), so
both levels pass it with room. The outline that
was fixed at RTL freeze is a limit as well: at most 3,192 um2 for the tile and
93,020 um2 for the top.

The tile needs one multiplier, because the set-up unit computes the start cell
and the first crossing of each line family. Set-up alone is about 34,700 cells
of the top, because a ray needs fifteen exact products, eleven of its own and
four in the reciprocal, and at one ray every two cycles that takes eight
multipliers. The queue's staging buffer, the side table, the spine stages and
the per-tile result registers make up most of the rest.

Floorplan
---------

.. image:: images/dmw_top_routed.png
   :width: 100%
   :alt: Routed dmw_top with the SRAM column, the front band, the spine
         between the two rows of tiles, and the keep-out

The picture shows the routed top of run ``dmw_top-rebuild``, drawn from
its GDS by ``make layout-image``.

Tile layout
~~~~~~~~~~~

The tile is 38.88 x 82.08 um (3,191 um2). Its 606 signal pins are spread
evenly over slots on every second track of M3 and M5 along the south
edge, which faces the spine, and ``clk`` is on M5 at the middle of that
edge. The height gives 58% utilization to the synthesized cells after the
scan swap.

The tile's grid has M1 and M2 rails and pairs of M5 straps 12.96 um apart,
inside a ring on M4 and M5. The sign-off ECO joins the rails to the ring's
M5 sides on the routed tile, so the east and west edges are fed from the
ring as well as from the straps. The top's via stacks land on both straps
and both ring sides of each net.

Outline
~~~~~~~

The top is 426.384 x 218.16 um (1.95:1, 93,020 um2). The outline was fixed
at RTL freeze and is a limit at both levels, at most 93,020 um2 for the top
and 3,192 um2 for the tile.

The SRAM column sets the height. Its macros take 84 + 46.8 + 84 = 214.8
um, and the die is 218.16 um high, 101 steps of the 2.16 um grid that rows
and M4 tracks share, which leaves gaps of 1.632 um between the macros on
their pins' 48 nm grid. The two rows of tiles take 164.16 um of that
height, each row keeps one row of sites (0.27 um) from the die edge, and
the spine takes the remaining 53.46 um.

The width is the sum of the column and the array:

=============================== ========= ==================================
item                            width um  note
=============================== ========= ==================================
SRAM column                     33.25     mirrored (MY), pins facing east
halo on the pin side            2.16
front band                      21.6      sized with the spine for 52%
channel west of the array       2.16      under blockage
nine tiles at a 41.04 um pitch  367.2     2.16 um plain channels
die                             426.384   the array starts on the 0.432 um
                                          grid of sites and tracks
=============================== ========= ==================================

The queue's SRAM stands between the two height halves, beside the spine,
so that its reads and writes run straight into the spine. The lower row of
nine tiles is in MX along the south edge and the upper row of seven in R0
along the north edge, both facing the spine. The upper row ends two
pitches (82.08 um) short of the east edge, and the 80 x 80 um keep-out
fills the top of that pocket under a placement blockage and routing
blockages on M1 to M4. The collector lies below it in the spine's east
end, beside the result pins.

Regions and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The top's cells are placed only in its regions, which are the rows that
remain after the floorplan cuts them to the regions' boxes. Everything
else outside the tiles, the SRAMs and the keep-out is under a hard
placement blockage. The figures are those of run ``dmw_top-rebuild``.

=============== ========== ================================================
region          area um2   extent
=============== ========== ================================================
front band      4,446      between the SRAM halo and the array
spine           19,746     53.46 um, from the front band to the east edge
collector       173        under the keep-out, east of the upper row
total           24,365     blocked remainder 462 um2 in 15 boxes, 0.50% of
                           the die
=============== ========== ================================================

The regions were sized from the first placed top, whose 12,829 um2 of
cells call for 12,829 / 0.52 = 24,671 um2. The front band's rows start
4.32 um further east along the queue SRAM's pin face, its gaps and a few
rows of each neighbour, because the queue's 523 signal pins take about
half of the M4 tracks along that face. The routed top's 13,129 um2 of
cells fill the regions to 53.9%.

Global placement pads every cell by a site on each side at a density of
0.62, which fills the regions evenly, the spine's east end under the
keep-out included.

Tile utilization is the tile's placed standard-cell area over its core.
Top utilization is the top's placed standard-cell area, repair and clock
buffers included, over its regions. The floorplan check measures both.

The spine
~~~~~~~~~

The spine holds the broadcast and dispatch stages, the stall copies, the
result registers of the sixteen tiles and the clock trunk. It carries 252
broadcast bits (the block in two beats), 267 dispatch bits and 1,152 result
bits. Each broadcast and dispatch bit runs as one chain of repeaters along
the spine, one repeater for each column of tiles, placed in the spine over
that column, with both tiles of the column hung on it. A Steiner tree of
the whole net would run one trunk along each row's pin edge and take two
of the spine's horizontal tracks, so the chains leave 519 bus wires across
the spine at any point.

Over a tile only M7 runs north and south. The top's via stacks take 18 of
its 607 M7 tracks and leave 589, and the drops of the buses to a tile's
606 pins need about 344 of them.

Power grid
~~~~~~~~~~

The static drop limit of 3% is shared as 0.5% for the tile and 2.5% for
the top, since the drops of the two levels add. IR analysis feeds each rail
at bumps 50 um apart, the ground bumps offset by half a pitch from the
supply bumps, and each bump feeds every M9 strap of its rail under its
16 um pad. The SRAMs are taken at 9 mW for each 256x256 macro and 4 mW for
the 64x256.

================ ===========================================================
layer            top grid
================ ===========================================================
M1, M2           rails on every row
M5               pairs in the channels between tiles, one tile pitch apart;
                 pairs across the spine at each tile's own strap positions,
                 12.72 and 25.68 um from its west edge, so that the spine's
                 rails are fed every 13 um; one pair in the middle of the
                 front band; straps every 5.4 um over the SRAMs, tied to
                 their M4 supply rails
M6, M7           stacks between M5 and M8 only
M8, M9           pairs every 10.8 um over the whole die, the density that
                 the SRAM column needs, fed by the bumps on M9
================ ===========================================================

The stacks from M5 to M8 take three rows of cuts, so that an M6 landing
blocks few of the M6 tracks that the buses use along the spine and over
the rows.

RTL freeze
----------

The RTL is frozen as of commit bee0bf6, and with it the outline. A later
RTL change needs a reason from a report, a review or a failing test.

The broadcast in two beats of 252 bits followed a routing report. With
the block sent whole, the drops to the tiles' pins took about half of the
spine's M3 and M5 tracks over its whole height, and detailed routing left
19,020 markers after seven passes (run ``dmw_top-route-passes``). Two beats
take 251 pins off every tile, 251 drops out of every column and 251 chains
out of the spine (sections Batching, Tile and Floorplan). The change
touches the tile's ports, the broadcast stage of ``dmw_bcast`` and the
tile's block capture, and leaves the outline, the batch rate and every
result as they were.

Two later changes concern the collector and the queue. The result port
takes ``result_ready`` into fewer flops, because the routed top's timing
report (run ``dmw_top-rebuild``) showed ``result_ready`` missing setup into
the collector, and the queue's capture buffer has three entries, the most
that can be in use. Their own sections describe them.

Clocks and scan
---------------

``clk`` enters on the west edge at the spine and ``ring_clk`` on the south
edge beside the ring stop. Both are ideal up to placement. Skew over every
flop of the top and all tiles, measured flat, must stay within 100 ps, and
each SRAM's clock pin within 30 ps of the mean arrival at the top's own
flops, so that the SRAMs' inputs hold at FF without buffers.

The compute clock has three parts, built before the flow's tree builder
runs:

Trunk
    From the pin the trunk runs through the front band to the middle of
    the spine in stages of at most 70 um, four in run ``dmw_top-rebuild``.

Tile branch
    Each of the nine tile columns has a buffer in the middle of the spine
    and a leaf buffer beside each of its clock pins, so that every leaf
    drives one tile. The west and east halves of four columns each are
    mirror images, with four pitches of wire and four buffers from the
    root to every leaf. The middle column lies under the root, so its
    branch turns back west for two pitches and returns, which gives it the
    same wire and buffer count.

Register tree
    Every clock gate is split among clusters of at most 12 flops within
    20 um, each with a copy of the gate at its centre, and ungated flops
    get cluster drivers of their own, so that both arrive through one stage
    below the tree. The SRAMs' clock pins are taken off the macro tree and
    each gets a BUFx12f driver beside its pin, since the pin loads 25 fF,
    about four clusters. The driver takes its lane segment's input net
    beside the tap, so that it leads the flops and can be padded to them.
    The registers of the front band and of the spine form lanes, each cut
    into a power of two of equal segments of at most 50 um, and a binary
    tree reaches the middle of every segment through the same wire and
    buffer count. The tree builder builds the small tree below each
    segment's tap.

After the tree, every tap is padded with delay buffers to the latest tap's
mean at the slow corner. The tile pins must see the clock earlier than the
top's flops by the insertion delay of the tile's view (162.2 ps at SS), so
that the tile's own flops arrive with the top's, and the tile branch or
the register side is padded, whichever is early. Delay buffers go in front
of an SRAM's driver, in up to three rounds, until its pin is within half a
step of the flops' mean, which took the three SRAMs to within 5 ps of it
at SS on the tree of run ``dmw_top-sram-clock``. In run
``dmw_top-rebuild`` the clock tree cut 267 gates into 1,995 copies, and
the tile branch has 17 buffers and 16 leaves.

``ring_clk`` has a tree of its own in the front band beside the ring stop,
built the same way, with its one gate split into 21 copies.

Every flop is an ASAP7 SDFH scan flop after the floorplan. Each tile has
two chains of 962 flops, passed straight to top ports 0 to 31. The top's
own flops form chains on ports 32 to 44, one clock domain each, stitched
by placement. The 343 ``ring_clk`` flops take port 44, and the 15,172
compute flops of run ``dmw_top-rebuild`` are cut into twelve chains of
1,264 or 1,265 on ports 32 to 43, under the 1,400 that a chain may hold.
Every chain ends in an AND gate with ``scan_en``, so that no scan output
is unknown after reset, and no chain ends on a synchronizer's first
stage. Clock gates are ASAP7 ICG cells with their test enable on
``scan_en``.
