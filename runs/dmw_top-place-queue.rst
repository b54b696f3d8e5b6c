Control top placement with a registered queue SRAM
==================================================

This run placed ``dmw_top`` after the first timing rework of the RTL, with
the flow, floorplan and constraints of run ``dmw_top-place`` and four
threads. Setup is read at SS and hold at FF from the placement estimate,
with ideal clocks and ``scan_en`` held low.

What changed in the RTL
-----------------------

- The queue drives its SRAM from flops only. An access reaches the macro
  one cycle after it is chosen, and a read lands in the capture buffer one
  cycle after the macro. The capture buffer grew to four entries and counts
  its room from flops.
- The queue's write choice no longer reads the staging buffer's pointer.
  Whether a record is staged comes from the buffer's count.
- The oldest-ray search registers one result per group of eight slots and
  picks the group in the next cycle.
- The batcher freezes the batch's rays in the cycle of the height read,
  reads whether candidates are left from a flop, and may begin gathering
  during a stall.
- Set-up has a copy of its phase flag for each unit's selects, the
  reciprocal normalizes by bytes in one stage and by bits in the next, and
  unit 1 has a private copy of incw.
- The top has 45 scan ports, so the top's compute flops fill twelve chains
  and the ring flops one.

Legalization
------------

Detailed placement failed on 46 repair buffers in the spine over the first
three tiles:

.. code-block:: text

   Total Placement Failures:         46
   [INFO DPL-0034] Detailed placement failed on the following 46 instances:
   [INFO DPL-0035]  wire30293

The cell area was that of run ``dmw_top-place`` (12,824 um2 against
12,833 um2), but it sat further west. The flops beside the queue SRAM drew
the queue's control and its side table to the west half of the north band,
the spine between x = 20 um and x = 200 um filled to 96% to 99% of its rows,
and the north band east of x = 220 um was left almost empty. The failed
buffers carry scan nets through that part of the spine.

Timing on the partly legal database
-----------------------------------

The figures below come from ``3_5_place_dp-failed.odb``, in which every cell
but the 46 is legal. Not one queue endpoint fails any more. Set-up now
holds the worst paths, and they are long wires, with gate delays of 90 to
150 ps on single loads:

.. code-block:: text

   Startpoint: u_setup.ray_7[28]$_DFF_P_
   Endpoint: u_setup.w_factor_9[19]$_DFF_P_
        2  196.4  196.4 ^ u_setup.ray_7[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        ...
        2  158.0 1147.3 ^ _061928_/Y (NAND2x1_ASAP7_75t_R)
                  -662.8   slack (VIOLATED)

=============================== =============== ==================
endpoint group                  dmw_top-place   this run
=============================== =============== ==================
queue SRAM address and enables  -285.9          +662.9
reciprocal first stage          -252.0          +102.8
queue tail mask                 -241.1          +234.8
queue tail select               -236.2          +207.0
queue oldest slot               -179.1          +432.3
queue side table                -167.9          +40.6
queue pending                   -102.2          +176.0
batcher sub-triangle            -77.3           +176.4
set-up unit 2                   -185.4          -359.0
set-up w factor into unit 1     +272.6          -662.8
reciprocal second stage         +68.7           -319.2
WNS / TNS                       -285.9 / -128.9 -662.8 / -36.2 ns
top flops                       14,913          15,929
=============================== =============== ==================

Fix that followed
-----------------

Unit 1 takes every operand from flops loaded a cycle ahead, the w factor
and unit 2's rounding row are registered a stage early, the capture buffer
went back to three entries, and the spine's record register loads on every
dispatch (run ``dmw_top-place-setup``).

What was not checked
--------------------

Hold was not read, and no timing was read on a legal database.
