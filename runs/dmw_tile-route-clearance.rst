Walker tile routing with wider pin clearance
============================================

Run ``dmw_tile-route-inputs`` left its last markers between the wires of
the pins beside the first pair of M5 straps and the supply via stacks under
them. This run kept the pins 200 nm from the straps, in place of 84 nm,
with the rest of the flow unchanged, six threads.

The wider clearance cut the slots from 895 to 886 for the 856 pins, and
the placement, the tree and global routing changed with it:

========================= ================ ================
figure                    84 nm clearance  200 nm clearance
========================= ================ ================
hold cells                1,259            1,358
cells after the tree      15,336           15,434
global route usage        31.51%           32.55%
global route overflow     0                0
markers after pass 0      6,128            8,775
markers after pass 1      2,266            4,840
markers after pass 4      803              3,830
markers after pass 7      not recorded     3,230
========================= ================ ================

The markers spread over every layer and type (pass 6: 1,423 end-of-line
keep-out, 1,056 shorts, 363 end-of-line, 276 spacing, 212 cut spacing).
Pass 7 alone took 7 minutes, and at that rate the router would not come
near the earlier run's 14 markers within the session, so the run was
stopped in pass 8 and the clearance went back to 84 nm.

What failed or was not checked
------------------------------

- The run wrote no routed database and no marker report, so where the
  extra markers stood was not seen. The log gives only their totals.
- Whether the clearance or the changed placement caused the slower
  convergence was not separated.
