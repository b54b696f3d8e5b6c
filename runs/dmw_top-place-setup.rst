Control top placement with set-up operands loaded ahead
=======================================================

This run followed run ``dmw_top-place-queue`` with the same flow and four
threads, and it legalized. Setup is read at SS and hold at FF with ideal
clocks.

What changed in the RTL
-----------------------

- Unit 1 takes its multiplicand, its Booth digits and its extra rows from
  flops loaded in the cycle before each of its two stages, so it can stand
  apart from stage 0 and from stage 9. The w factor is registered at the
  end of stage 7.
- Unit 2's rounding row is decoded in stage 7 from the reciprocal's p,
  which the reciprocal now also shows a cycle early.
- |ds| is taken from ds and ds - 1, formed side by side.
- The capture buffer has three entries. It counts the head as gone, since
  the batcher reads only in cycles in which it also dispatches.
- The spine's first record register loads on every dispatch, not on the
  batcher's choice of tile.

Unit 1's new shape exposed a fault in ``dmw_setup_mult``: the +1 of a
negative digit is ORed into the constant row, which is only right while
the row's correction bits stay clear of it. With an odd ``A_WIDTH`` and a
signed multiplier the two met at bit 24, and 6% of set-up records differed
from the model when set-up alone was simulated against it before placement.
Unit 1's multiplicand is therefore
24 bits wide, and the multiplier's comment states the rule. No unit that
was placed before used that shape.

Result
------

.. code-block:: text

   Total Placement Failures:          0
   report: 79383 top cells, 13117.4 um2, of which 15819 scan flops and 20067 buffers; taps 97.0 um2
   report: regions 24616.9 um2, top utilization 53.3%
   worst slack max -336.4
   tns max -30400.3
   worst slack min -11.7

=============================== =============== ========== ==========
endpoint group                  dmw_top-place   queue run  this run
=============================== =============== ========== ==========
queue SRAM address and enables  -285.9          +662.9     +525.7
reciprocal first stage          -252.0          +102.8     +109.3
reciprocal second stage         +68.7           -319.2     -336.4
queue tail mask                 -241.1          +234.8     +20.6
queue oldest slot               -179.1          +432.3     +305.2
set-up unit 1                   -96.9           -55.1      +84.4
set-up unit 2                   -185.4          -359.0     +38.4
set-up unit 4                   -141.3          +111.4     +60.5
set-up unit 5                   -197.6          +84.1      -84.5
queue side table                -167.9          +40.6      -112.9
queue pending                   -102.2          +176.0     -120.7
WNS ps                          -285.9          -662.8     -336.4
TNS ns                          -128.9          -36.2      -30.4
hold ps (FF, ideal clocks)      -8.9            not read   -11.7
=============================== =============== ========== ==========

What still failed
-----------------

- The reciprocal's second stage, the last three bits of the shift and then
  the seed table (-336.4 ps), with the table's index bits on 32 loads.
- The side table's data, still taken through the staging buffer's read
  pointer, on 584 endpoints (-112.9 ps, TNS -23 ns).
- The queue's read candidates, a 64-bit search with the tail as its start,
  which synthesis built as a chain (-120.7 ps).
- Unit 5's select flop (-84.5 ps), set-up's mulinc shift through a phase
  copy (-58.3 ps), the set-up sub-triangle FIFO (-43.8 ps) and the height
  event flop fed from the pin (-38.2 ps).

Fix that followed
-----------------

The reciprocal registers its operand, given a cycle ahead, and normalizes
in one stage. The side table takes each ray from the flops that drive the
SRAM, the read candidates are held in the order of the tail at the freeze
and found in groups of eight, unit 5 loads its operands ahead, the mulinc
shift is set up in stage 9, and the height event comes from the held flag
(run ``dmw_top-place-search``).
