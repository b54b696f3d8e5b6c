run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
dmw_tile-grid-m4,8ae03b4,dmw_tile,floorplan,,,,,,,,M4 straps cut the rails off M5 (PDN-0179); M4 carries the ring only
dmw_tile-synth-default,8ae03b4,dmw_tile,place,-26.6,-31.7,-2.3,,,1587,10485,default ABC script; outline 38.88 x 71.28; 60%
dmw_tile-synth-abc-area,8ae03b4,dmw_tile,place,179.8,0.0,-2.5,,,1837,13587,ABC_AREA=1 in the same outline; 70%
dmw_tile-place,8ae03b4,dmw_tile,place,247.6,0.0,-2.6,0,,1838,13592,ABC_AREA=1; outline 38.88 x 82.08; 60%; scan chains ordered by band; overflow from a trial global route
dmw_tile-place-routability,8ae03b4,dmw_tile,place,252.6,0.0,-2.5,0,,1837,13586,placement without routability inflation; global placement 137 s against 420 s
dmw_tile-check-typo,8ae03b4,dmw_tile,place,,,,,,,,check fails on a mistyped port (3 failures) and on supplies of the resized database (4)
dmw_tile-cts-trial,8ae03b4,dmw_tile,cts,203.6,0.0,9.8,,,2169,16943,skew 132 ps at SS; 2859 hold buffers; 71%
dmw_tile-cts-hold-limit,8e8e5c5,dmw_tile,cts,,,,,,,,hold repair stopped at RSZ-0060 after 2966 BUFx2 on 1843 endpoints; flop spread 24.2 ps SS
dmw_tile-cts,8e8e5c5,dmw_tile,cts,217.5,0.0,9.9,,,2126,15731,RVT HB cells freed for hold (1654 inserted); clock wires as M5; flop spread 24.2 ps SS 16.8 ps FF; 69.1%
dmw_tile-grt-derate25,8e8e5c5,dmw_tile,grt,,,,1381,,,,1381 gcells over beside the pin edge; router looped on clock spacing rules (GRT-0273); stopped
dmw_tile-grt,8e8e5c5,dmw_tile,grt,,,,209,,,,10% derate on M2-M5; clock spacing rule dropped; repair and antenna repair after global routing skipped
dmw_tile-route-stopped,8e8e5c5,dmw_tile,route,,,,209,18105,,,detailed routing stopped in pass 1 (19979 markers after pass 0); crowding beside the pin edge
dmw_top-place-scan-enable,8ae03b4,dmw_top,place,,,,,,,,global placement stopped by RSZ-2008 on the scan_en port buffer; stand-in set-up unit and tile abstract
dmw_top-place-routability,d8024f9,dmw_top,place,,,,,,,,routability inflation past the regions; overflow 0.87 at iteration 1440; stopped
dmw_top-place-legalize,d8024f9,dmw_top,place,-216.9,,-7.9,,,12420,78008,legalization failed on 433 cells left over the tiles; figures before legalization
dmw_top-place-first,9075b89,dmw_top,place,-209.6,-13888.7,-2.2,,,12829,79830,default ABC; 79.92 um tile; die 415.584 x 218.16; 54.2% of regions
dmw_top-place-abc-area,3164899,dmw_top,place,-624.8,-55154.8,-9.2,,,12657,83102,ABC_AREA=1; 82.08 um tile; die 430.704 x 218.16; 49.5%; not kept
dmw_top-place,642d2d0,dmw_top,place,-285.9,-128897.6,-8.9,,,12833,80488,default ABC; 82.08 um tile; die 426.384 x 218.16; 52.1% of regions; chains of 2082 flops
dmw_tile-route-inputs,a0e1b5d,dmw_tile,route,187.0,0.0,-1.5,0,14,2086,15336,least input delay 25 ps and port hold without margin: 1259 hold cells; global route without overflow; detailed routing at 14 markers from pass 32 on; slack read at global route
