Dalesman-DMW interface
======================

This document gives everything that can be seen at the ports of ``dmw_top``
and in its ring registers. You can verify the block from it alone. The record
formats and the arithmetic that produces each result are in the
specification.

Clocks and resets
-----------------

============== ====== ===========================================================
port           dir    description
============== ====== ===========================================================
``clk``        in     compute clock, 1.176 ns (850 MHz)
``rst_n``      in     compute reset, active low, asynchronous at the pin
``ring_clk``   in     ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in     ring reset, active low, asynchronous at the pin
============== ====== ===========================================================

Each reset pin goes through its own two-flop synchronizer, and every flop
behind it resets synchronously. A reset pulse must last at least three cycles
of its own clock. Each clock must run while its reset is low.

Every data and handshake port below is registered next to its pin, on
``clk`` unless stated.

Ray input
---------

================ ====== ==========================================================
port             dir    description
================ ====== ==========================================================
``ray_valid``    in     a ray is offered
``ray_ready``    out    the block takes a ray in this cycle if ``ray_valid`` is high
``ray_data``     in     216-bit ray record
================ ====== ==========================================================

A ray moves in a cycle where ``ray_valid`` and ``ray_ready`` are both high.
``ray_ready`` comes from a flop. The block sustains one ray every two cycles.
``ray_ready`` may fall while the set-up unit or the queue is full, while a
height write to the same sub-triangle waits (see below), and from a reset
until the configuration has landed. The sender may lower ``ray_valid`` or
change ``ray_data`` before the ray has moved, because the block acts on them
only in the cycle of the transfer.

Every accepted ray gives exactly one result, unless a compute reset
(``rst_n``) comes before the result has left. Such rays give no result.

Height write
------------

================= ====== =========================================================
port              dir    description
================= ====== =========================================================
``height_valid``  in     a write is offered
``height_ready``  out    the block takes the write in this cycle if ``height_valid`` is high
``height_addr``   in     ``{sub[7:0], half}``
``height_data``   in     256-bit half block
================= ====== =========================================================

A write moves in a cycle where ``height_valid`` and ``height_ready`` are both
high. ``height_ready`` comes from a flop. It is low while one accepted write
still waits for the memory, and the block takes at most one write every
three cycles. As on the ray input, the sender may lower ``height_valid`` or
change ``height_addr`` and ``height_data`` before the write has moved.

Order of rays and height writes
    A ray sees exactly the height writes accepted before it. A write accepted
    in the same cycle as a ray counts as accepted before that ray. Both halves
    of a block are separate writes, so a ray accepted between them sees a new
    half 0 and the old half 1.

How the order is kept
    An accepted write is held until no ray accepted before it for the same
    sub-triangle is still in the ray input, in set-up or in the queue. A
    batch takes its rays out of the queue as it reads their records, a few
    cycles after it reads their heights. A ray accepted after a held
    write to its sub-triangle is held in the ray input until that write is
    done. Rays for other sub-triangles behind it wait too, since rays enter
    set-up in order. ``height_ready`` stays low while a write is held.

Height memory contents survive both resets. A compute reset drops a write
that is still held, so after a compute reset you write again any
sub-triangle written shortly before it. Before its first write a
sub-triangle's heights are unknown, and a ray for it has an unknown result.

Batches
-------

Rays that share a sub-triangle are walked together, in batches of at most
one ray for each enabled tile. When a ray reaches an idle block (every
earlier ray answered) and ``result_ready`` stays high, a second ray for the
same sub-triangle joins its batch if it is accepted up to 52 cycles after
the first (53 on some phases of set-up, which takes a ray every second
cycle), and never from 54 cycles on. A result stall holds this wait.

No latency from a ray's acceptance to its result is promised beyond the
order of batches. Because every batch takes the oldest queued ray, a ray
waits at most one batch for each ray queued ahead of it, while
``result_ready`` stays high and ENABLE is not zero.

Result
------

================= ====== =========================================================
port              dir    description
================= ====== =========================================================
``result_valid``  out    a result is offered
``result_ready``  in     the receiver takes the result in this cycle
``result_data``   out    72-bit result record
================= ====== =========================================================

A result moves in a cycle where ``result_valid`` and ``result_ready`` are both
high. ``result_valid`` stays high and ``result_data`` stays unchanged until the
result moves. ``result_ready`` may stay low for any time. The block then
stops taking rays once its internal buffers are full and loses nothing.

The results of one batch leave in no fixed order, so match them to rays by
tag. The rays of a batch return as their tiles finish, and the collector
serves tiles round-robin. It grants every result of the previous batch from
the spine registers before any result of the batch started last. A batch
starts only once every result of the previous batch has left its tile and
the batch before that has left the spine registers, so results of different
batches leave in batch order.

Ring
----

===================== ====== ====================================================
port                  dir    description
===================== ====== ====================================================
``ring_in_valid``     in     a packet arrives, on ``ring_clk``
``ring_in_data``      in     40-bit packet
``ring_out_valid``    out    a packet leaves, on ``ring_clk``
``ring_out_data``     out    40-bit packet
===================== ====== ====================================================

The ring has no back pressure. Every packet that arrives leaves exactly two
``ring_clk`` cycles later, changed as the table below says, so packets keep
their order. While the ring domain is in reset, ``ring_out_valid`` is low and
arriving packets are dropped. Section Resets gives the first packet that is
handled after the reset.

======== ======= ==============================================================
bits     field   meaning
======== ======= ==============================================================
39:38    op      0 none, 1 write, 2 read, 3 read response
37:32    addr    register address
31:0     data    write data, or read data in a response
======== ======= ==============================================================

A write to one of the registers below updates it and leaves unchanged. A read
of one leaves as a read response carrying the value. Any other packet,
including every packet for an address above 0x09, leaves unchanged.

Registers
---------

======== ============ ======== ============ ========================================
address  name         access   reset        description
======== ============ ======== ============ ========================================
0x00     ENABLE       RW       all ones     tile enable mask, one bit a tile; bits at
                                            and above ``NUM_TILES`` read 0
0x01     TIMEOUT      RW       24           the most cells a walk tests (8 bits)
0x02     STATUS       RO       see below    bit 0: compute domain in reset, or no
                                            counter refresh since its reset; bit 1:
                                            a configuration write has not landed
0x03     RAYS         RO       0            rays accepted
0x04     RESULTS      RO       0            results sent
0x05     HEIGHTS      RO       0            height writes accepted
0x06     BATCHES      RO       0            batches started
0x07     STEPS        RO       0            micro-triangle steps made by all tiles
0x08     PEAK         RO       0            most steps made by all tiles in one
                                            cycle
0x09     CYCLES       RO       0            ``clk`` cycles since the compute reset
======== ============ ======== ============ ========================================

Writes to read-only registers are ignored. Register bits above a register's
width read 0. Counters are 32 bits wide and wrap. They count in the compute
domain and clear on a compute reset only.

Counter reads
    A ring read is answered from a copy in the ring domain, which the compute
    domain refreshes continuously. Each refresh captures every counter on the
    same ``clk`` edge, so two counters read from one refresh agree. A
    refresh whose CYCLES reads ``n`` counts every event up to the
    ``(n + 1)``\ th ``clk`` edge after ``rst_n`` rises. A refresh is captured
    in the ring domain every three ``ring_clk`` cycles. Its age, from that
    ``clk`` edge to the ``ring_clk`` edge that samples the read packet, is
    less than ``6 Tr - 2 Tc`` (57.6 ns), or ``6 Tr + Tc`` (62 ns) just after
    a compute reset, with ``Tr`` and ``Tc`` the two clock periods. After a
    reset of either domain the copy reads zero, with STATUS bit 0 set, until
    the first refresh. Bit 0 reads clear within 12 ``ring_clk`` cycles after
    the reset ends, or after the later one when both domains were reset.

Configuration writes
    ENABLE and TIMEOUT live in the ring domain and are copied to the compute
    domain by a handshake. A write lands in the compute domain within
    ``3 Tr + 3 Tc`` (34 ns) of leaving the ring stop. A read sampled on the
    first ``ring_clk`` edge after the write packet returns STATUS bit 1 set,
    and one sampled on the fifth edge or later returns it clear, or on the
    eighth edge or later when an earlier write was sampled up to six edges
    before it, unless a later write or a reset keeps it set. When three or
    more writes come within about three ``ring_clk`` cycles, the middle ones
    may never land, but the first and the last always do, the last one
    last.

Configuration during traffic
    The batcher samples ENABLE and TIMEOUT once for each batch, when it
    starts gathering the batch. A write therefore changes only batches
    gathered after it lands. A ray gathered before that uses the old values.
    Disabled tiles receive no rays. With ENABLE zero no batch starts and
    rays collect in the block, which then takes 86 rays before ``ray_ready``
    stays low. They fill the queue, its staging buffer, set-up and the ray
    input's buffers.

Resets
------

Compute reset alone (``rst_n``)
    Every ray in the block is dropped and the counters clear. A ray, a
    height write or a result sampled on the third ``clk`` edge after
    ``rst_n`` falls still moves. The ray and the write are then dropped, and
    the result counts as delivered. From that edge on, ``ray_ready``,
    ``height_ready`` and ``result_valid`` are low. ``height_ready`` rises
    again as the reset ends (see below). ``ray_ready`` rises once the ring
    stop has sent ENABLE and TIMEOUT again and they have landed. A ring read
    sampled on the fifth ``ring_clk`` edge after ``rst_n`` falls, or later,
    is answered at its normal latency from the cleared copy, with STATUS
    bit 0 set, even after a reset of only three ``clk`` cycles.

Ring reset alone (``ring_rst_n``)
    ENABLE and TIMEOUT return to their reset values and are sent to the
    compute domain again. Rays in flight carry on with the values their batch
    sampled. ``ray_ready`` is low from at most four ``ring_clk`` cycles after
    ``ring_rst_n`` falls until the values have landed. Counters keep
    counting. The ring ports are idle during the reset.

An access in the first cycle after either reset ends is handled normally.
The ring reset ends at the first ``ring_clk`` edge after ``ring_rst_n``
rises, so a packet sampled on that edge is dropped and one sampled on the
second is handled. The compute reset ends at the fourth ``clk`` edge after
``rst_n`` rises, where ``height_ready`` rises. A ray or height write offered
earlier waits for its ready.

Scan
----

================ ====== ==========================================================
port             dir    description
================ ====== ==========================================================
``scan_en``      in     shift enable, low in functional mode
``scan_in``      in     45 chain inputs
``scan_out``     out    45 chain outputs
================ ====== ==========================================================

Chains 0 to ``2 NUM_TILES - 1`` run through the tiles, two for each tile. The
others belong to the top, one clock domain each. The last chain (44) holds
the ``ring_clk`` flops and the rest hold the ``clk`` flops, at most 1,400 to a
chain. In the RTL the top's scan outputs are tied low and its chains are
inserted after synthesis.
