Control top placement with ordered queue reads
==============================================

This run followed run ``dmw_top-place-setup`` with the same flow and four
threads.

What changed in the RTL
-----------------------

- The reciprocal registers its operand, which set-up gives a cycle ahead,
  and normalizes in one stage again, so the seed table has a stage to
  itself.
- A written ray enters the queue's side table and its valid slots from the
  flops that drive the SRAM, in the cycle of the macro's write. The lookup
  for held height writes also checks those flops.
- The batch's rays are held in the order of the tail at the freeze, so the
  next read is the lowest pending bit, found in groups of eight with no
  wrap. The candidate is kept as a six-bit rank.
- Unit 5 loads its operands ahead, the mulinc shift is set up in stage 9,
  and the height-write event is the rising edge of the held flag.

Legalization
------------

Detailed placement failed again, on 91 cells, in the same part of the spine
as in run ``dmw_top-place-queue``. The cell area was lower than in the run
that legalized (12,567 um2 against 13,117 um2), so the failure follows from
where the placer puts the front end, not from its size. The spine between
x = 57 um and x = 220 um held 406 um2 of flops and 496 um2 of wire repair
buffers, against 265 um2 and 363 um2 in run ``dmw_top-place``.

Timing on the partly legal database
-----------------------------------

The queue, the batcher and units 2 to 5 met. What failed is set-up logic
whose cells were spread along the band: ``ray_7`` lay between x = 36 um and
x = 295 um, and the stage's gates show 80 to 120 ps each on one or two
loads.

=============================== =========== =========== ============
endpoint group                  queue run   setup run   this run
=============================== =========== =========== ============
reciprocal first stage          +102.8      +109.3      -254.1
reciprocal second stage         -319.2      -336.4      +356.3
set-up w factor into unit 1     -662.8      +189.9      -284.9
set-up clip distance tw         -37.9       +118.2      -185.6
queue side table                +40.6       -112.9      +584.4
queue pending                   +176.0      -120.7      +193.2
set-up unit 5                   +84.1       -84.5       +185.9
WNS ps                          -662.8      -336.4      -284.9
TNS ns                          -36.2       -30.4       -10.4
top flops                       15,929      15,819      15,802
=============================== =========== =========== ============

The same endpoint moves by 300 to 900 ps from one placement to the next
(the w factor went +272.6, -662.8, +189.9, -284.9 ps over four runs), while
its synthesized depth stays put. Set-up's 35,000 cells fill the front band
and run on along the south band and the spine, and the placer spreads a
pipeline stage over hundreds of micrometres.

Fix that followed
-----------------

The staging buffer's head register drives the SRAM's write data and the
side table, which removes 275 flops near the macro, unit 2's rounding row
is held as a shift, and the normalization shifts by its largest steps
first (run ``dmw_top-place-head``).

What was not checked
--------------------

Hold was not read, and no timing was read on a legal database.
