Control top placement with the staging head at the SRAM
=======================================================

This run followed run ``dmw_top-place-search`` with four threads. It took
the top's flow as it then stood in the work tree, whose grid step now thins
the via stacks over the tiles, so the floorplan differs from the earlier
runs in the grid alone. It is the last placement of this rework, and it
legalized. Setup is read at SS and hold at FF, from the placement estimate
with ideal clocks and ``scan_en`` held low.

What changed in the RTL
-----------------------

- The staging buffer keeps its oldest record in a head register, which
  drives the SRAM's write data and gives the side table its sub-triangle
  and tag. Seven entries stand behind it, and the head is refilled at the
  end of the macro's write. This removes the 275-bit write register.
- Unit 2's rounding row is held as a six-bit shift, decoded at the unit.
- The reciprocal's shift goes by its largest steps first, since the tree
  settles the high bits of the leading-one position first.

Result
------

.. code-block:: text

   scan chains: 13 free chain ports, from scan_in[32]
   scan chains: 15150 flops on clk
   scan chains: 343 flops on ring_clk
   scan chains: chain 32, 1263 flops, last u_collect.g_tile\[14\].u_result.g_group\[0\].bits\[24\]$_DFF_P_
   Total Placement Failures:          0
   report: 78021 top cells, 12774.9 um2, of which 15493 scan flops and 18915 buffers; taps 97.0 um2
   report: regions 24616.9 um2, top utilization 51.9%
   worst slack max -270.1
   tns max -34032.9
   worst slack min -9.2

=============================== =============== ========== ==========
endpoint group                  dmw_top-place   setup run  this run
=============================== =============== ========== ==========
queue SRAM address and enables  -285.9          +525.7     +716.2
reciprocal, all stages          -252.0          -336.4     -43.8
queue tail mask                 -241.1          +20.6      -270.1
queue tail select               -236.2          +79.6      -253.8
queue oldest slot               -179.1          +305.2     +135.3
queue side table                -167.9          -112.9     +506.3
queue pending                   -102.2          -120.7     -39.3
batcher sub-triangle            -77.3           +3.3       +151.5
set-up unit 1                   -96.9           +84.4      -118.5
set-up unit 2                   -185.4          +38.4      -0.3
set-up unit 3                   -113.5          +119.5     +166.9
set-up unit 4                   -141.3          +60.5      +108.6
set-up unit 5                   -197.6          -84.5      +110.0
set-up clip distance tw         +42.4           +118.2     -123.4
WNS ps                          -285.9          -336.4     -270.1
TNS ns                          -128.9          -30.4      -34.0
hold ps (FF, ideal clocks)      -8.9            -11.7      -9.2
top cells                       80,488          79,383     78,021
top flops                       14,913          15,819     15,493
utilization of the regions      52.1%           53.3%      51.9%
=============================== =============== ========== ==========

What still fails
----------------

The worst paths are now the queue's choice between a read and a write,
which drives the tail state, the valid slots and the SRAM's flops:

.. code-block:: text

   Startpoint: u_queue.stage_count[3]$_SDFF_PN0_
   Endpoint: u_queue.tail_mask[14]$_SDFFE_PN1P_
        3  152.8  152.8 ^ u_queue.stage_count[3]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1  111.1  263.8 ^ _076353_/Y (AO21x1_ASAP7_75t_R)
        ...
        2  157.1 1008.9 ^ _076373_/Y (OR3x4_ASAP7_75t_R)
        ...
                  -270.1   slack (VIOLATED)

The logic is eight gates deep, but its inputs are spread over the die. The
tail state and the SRAM's flops lie at x = 42 to 135 um beside the macro,
the staging count at x = 212 um, and the capture buffer's count, the
batcher's read gate and the front stall copy at x = 340 to 380 um, next to
the dispatch. Unit 1 (-118.5 ps) and the clip distance tw behind it
(-123.4 ps) are again wire-bound, with 100 to 115 ps on single loads.

Across the four runs of this rework the same endpoint has moved by 300 to
900 ps from one placement to the next while its depth stayed put, so the
remaining misses follow the placement of the front end in its long, thin
regions more than the logic itself.

Next step
---------

The queue's choice should read only flops beside the SRAM: a read budget
loaded at the freeze and counted in the queue, a stall copy of its own,
and capture credits returned one cycle late, which needs a fourth capture
entry to keep one read a cycle.

What was not checked
--------------------

No clock tree, global route or parasitic extraction ran on the top, so
hold is read with ideal clocks. Scan ports 40 to 44 had no delay in the
constraints, and port 39, which now carries a compute chain, was timed on
``ring_clk``, because the constraints still name chain 39 as the ring
chain. No functional path uses them.
