History of the floorplan and the flow
=====================================

This record lists, in order, the changes that made the top and the tile
what the specification now describes, each with the commit that brought
it into the flow or the RTL, the run that judged it, and the figures
before and after. The runs' own records hold the tool lines and the
diagnosis, and the table of runs gives the commit of each run's flow.

The spine
---------

The first floorplan had a 10.8 um spine, within the plan's 12 um, and
bands of top cells 21.6 um high north and south of the array. The spine
carries 503 broadcast and 267 dispatch bits to every tile and 1,152
result bits to the collector, about 1,900 wires at its east end. Over a
tile only M7 runs north and south, and its 607 tracks could not take the
drops to a tile's 856 pins as well as the wires that cross to the other
row, so the buses had to run in the spine itself.

================================ ======== ========================== ==========================================
change                           commit   run                        result
================================ ======== ========================== ==========================================
10.8 um spine, 21.6 um bands              dmw_top-grt-five-rounds    497,252 of overflow after five rounds,
                                                                     44% in the spine and 43% over the tiles
                                                                     within 20 um of it
53.46 um spine in place of the   6419249  dmw_top-place-spine        five-round probe 7,105; the stage's
bands                                                                router stalled near 11,000
                                                                     (dmw_top-grt-spine)
each bus bit one repeater chain, 1cda44b  dmw_top-grt-bus            bus wires across the spine 1,540 to 770;
queue SRAM between the height                                        probe 185; global route 62 at the end
halves
repeaters brought over their     1cda44b  dmw_top-grt-columns        probe 201; global route 76 at the end;
columns                                                              top utilization 48.4% placed and 52.8%
                                                                     after the tree
a site of padding in global      c58b9d2  dmw_top-place-spread       spine strips 47-59% after legalization;
placement at 0.62                                                    no overflow after 23 rounds
broadcast in two beats           f0aa515  dmw_top-bcast-beats        bus wires across the spine 770 to 519;
                                                                     no overflow after 8 rounds
================================ ======== ========================== ==========================================

At a density of 0.70 without padding the placer had packed the spine
next to the front band to 85% after the tree, 68-76% up to x = 205 um
and 2-13% at its east end (run ``dmw_top-grid-spine``), and the global
route kept 88 of overflow at the spine's south-west corner.

These tries were taken out again:

=========================================== =========================== ====================================
try                                         run                         result
=========================================== =========================== ====================================
placement density 0.60                      dmw_top-place-density60     global placement diverged (GPL-0305)
a 10.8 um square of the spine's corner      dmw_top-grt-junction        192 of overflow, stopped
kept free of cells
each column's repeaters in a 16-row strip   dmw_top-place-strips        probe 1,052 (185 before)
two drivers a bus bit at the spine's edges  dmw_top-place-rows          probe 29,157
a repeater chain along each row's pin edge  dmw_top-place-row-chains    probe 94,304
clock nets held to M5-M7 in global routing  dmw_top-grt-clock-layers    overflow 103, skew 153.3 ps at SS
padding kept through legalization           dmw_top-place-spread-pad2   36 of overflow after 30 rounds
the die 22.68 um higher, spine 76.14 um     dmw_top-tall-spine          no overflow, but regions about 36%
                                                                        full and 58,349 markers after two
                                                                        passes
=========================================== =========================== ====================================

Detailed routing of the top
---------------------------

============================================ ======== ======================== =============================
change                                       commit   run                      markers left
============================================ ======== ======================== =============================
spread placement, one beat, 11 threads                dmw_top-route-passes     19,020 after seven passes,
                                                                               stopped
broadcast in two beats, 12 threads           f0aa515  dmw_top-route-beats      720 after 17 passes
the tile's clean-up stage on those 720                dmw_top-route-beats      2,806 after four passes, not
                                                                               kept (27e3a08)
front band's rows 4.32 um east of the        23f339f  dmw_top-signoff-beats    95 after 17 passes
queue's pin face, 8 threads
stacks on every tile strap                   eeeb672  dmw_top-stacks-eco       27 after 17 passes
the top from an empty build folder                    dmw_top-rebuild          57 after 17 passes
the flow's changes since, never routed in    3a478cf  dmw_top-order            65,636 after seven passes,
detail before (mid-spine chain start, wire                                     stopped; 53% of the markers
buffers, denser SRAM-column grid, padded                                       in the spine's middle
held flops, stack-track blockages, moves
onto the rows), batch-order RTL, 12 threads
front band held to 65% in global placement,  577e92d  dmw_top-front            322 after 17 passes, 244 of them
chains from the west end again, clock routed                                   in one spot of 8 by 8 um at the
first and held, 7 threads                                                      channel west of tile column 5
============================================ ======== ======================== =============================

The two-beat broadcast is the one change of the RTL after freeze. The
drops to the tiles' pins took about half of the spine's M3 and M5 tracks
over its whole height. Sending the block in two beats of 252 bits took
251 pins off every tile (856 to 606), 251 drops out of every column and
251 repeater chains out of the spine. The tile's 856 pins had needed
36.5 um of its south edge.

The power grid
--------------

========================================== ======== ======================== ==================================
change                                     commit   run                      drop
========================================== ======== ======================== ==================================
M5 pairs in the channels only, 41 um                dmw_top-trial-signoff    7.14% on VDD and 6.75% on VSS in
apart                                                                        the spine's middle (sign-off)
M5 pairs across the spine at the tiles'    84ceda3  dmw_top-grid-spine       placed top, vectorless: 59.7 to
strap positions, one pair in the front                                       14.2 mV on VDD, 56.0 to 14.6 mV
band                                                                         on VSS
one stack column a net over each tile               dmw_top-signoff-beats    4.95% at the tiles (sign-off)
stacks on both straps and both ring sides  eeeb672  dmw_top-grid-stacks,     tiles 36.4 to 9.1 mV at placement;
of each net over every tile                         dmw_top-stacks-eco       589 of 607 M7 tracks left free
the top from an empty build folder                  dmw_top-rebuild          3.93% on VSS at u_heights.u_half1
                                                                             in the SRAM column; VDD passes
========================================== ======== ======================== ==================================

Timing and clocks of the top
----------------------------

After run ``dmw_top-signoff-beats`` (SIGNOFF OPEN with 21 checks passed,
setup -161.2 ps at SS, clock slew 86.2 ps at TT) three flow changes were
judged on probes before the top was built again:

=============================================== ======== ====================== ======================================
change                                          commit   run                    result
=============================================== ======== ====================== ======================================
timing ECO stage on the routed top, cells one   70a2c91  dmw_top-stacks-eco     setup -153.3 to -120.6 ps at SS, TNS
flavour faster in place, slower input buffers                                   -15.26 to -1.31 ns, hold -7.6 to
for hold                                                                        -5.0 ps at FF
clock-gate clusters of 12 flops within 20 um    70a2c91  dmw_top-clusters       worst register clock slew after the
                                                                                tree 88.3 to 65.2 ps at SS
repair on the global routes asks slew for a     eecb139  dmw_top-slew-margin    pins over 240 ps at SS 2,116 to 237
25% margin
=============================================== ======== ====================== ======================================

The top built from an empty build folder with the first two (run
``dmw_top-rebuild``) reads setup -104.5 ps and clock slew 44.2 ps in
sign-off. The slew margin came after that run started its global
routing, so no built top has it yet. That run left two SRAM clock pins
late, and one more change followed:

=============================================== ======== ====================== ======================================
change                                          commit   run                    result
=============================================== ======== ====================== ======================================
each SRAM's clock driver a BUFx12f fed beside   ab660d6  dmw_top-sram-clock     SRAMs from +36.0, -14.3 and +33.4 ps
its lane segment's tap, padded in up to three                                   of the top flops' mean at SS after the
rounds                                                                          tree to +0.6, +4.2 and -4.6 ps
=============================================== ======== ====================== ======================================

On the global routes of the next top (run ``dmw_top-order``) the clock
spread over 166.4 ps at SS where its tree gave 53.4 ps: the tree's long
nets along the spine detoured round the spine's crowded rows.

=============================================== ======== ====================== ======================================
change                                          commit   run                    result
=============================================== ======== ====================== ======================================
clock cells one flavour slower or faster by              dmw_top-clock-swaps    skew 166.4 to 91.1 ps at SS but 143.9
side of the spread (probe, not kept)                                            to 115.4 ps at FF; setup -13.7 to
                                                                                -83.8 ps
clock and port nets routed alone before the     bebe0ee  dmw_top-clock-first    skew on the global routes after repair
signal nets                                                                     166.4 to 80.2 ps at SS and 143.9 to
                                                                                82.3 ps at FF; setup -13.7 to +2.6 ps;
                                                                                hold endpoints 2,116 to 810
clock cells held FIRM through the stage's       d73fa31  dmw_top-clock-held     skew 80.2 to 54.9 ps at SS and 82.3
legalizations                                                                   to 39.8 ps at FF; tile clock pins
                                                                                71.2 to 11.2 ps apart
=============================================== ======== ====================== ======================================

The tile
--------

============================================ ======== ======================== =================================
change                                       commit   run                      sign-off
============================================ ======== ======================== =================================
sign-off ECO: rails joined to the ring,      bc860f2  dmw_tile-signoff-eco     SIGNOFF PASS, 26 checks; drop
input buffers to RVT                                                           0.60% to 0.41%
broadcast in two beats, 606 pins             f0aa515  dmw_tile-signoff-beats   SIGNOFF FAIL, 25 checks; hold
                                                                               -2.5 ps at SS, four slew pins
timing ECO stage on the routed tile          872687e  dmw_tile-timing-eco      SIGNOFF PASS, 26 checks; hold
                                                                               +4.4 ps at SS and +3.9 ps at FF
the same flow from an empty build folder              dmw_tile-rebuild         SIGNOFF PASS, 27 checks, the
                                                                               same figures
spacing deck over the whole GDS in sign-off  f1800a8  dmw_tile-spacing         SIGNOFF PASS, 27 checks, the
(the tile flow unchanged, rebuilt)                                             same figures; no gap under 18 nm
============================================ ======== ======================== =================================

CI run times
------------

Each time is ``.ci/run`` on a clean clone of the named commit.

=========== ============ ================================================
commit      minutes      conditions
=========== ============ ================================================
3201649     16.3         6 steps
2258875     28           3 threads
f503e8a     23
d572bba     30.8         beside two flow runs
ad45e2f     27.2         4 threads, an empty HOME, beside one flow run
70a2c91     18.0
ff31475     17.1         4 threads, an empty HOME, beside the top's
                         sign-off
3f79f26     15.2         8 threads, an empty HOME, beside the top's
                         detailed routing
bebe0ee     14.5         8 threads, an empty HOME, beside the top's
                         global-route stage
43e0c4a     22.6         8 threads, an empty environment, beside the
                         top's placement
=========== ============ ================================================
