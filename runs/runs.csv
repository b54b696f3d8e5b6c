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
dmw_tile-route-inputs,a0e1b5d,dmw_tile,route,187.0,0.0,-1.5,0,11,2086,15336,least input delay 25 ps and port hold without margin: 1259 hold cells; global route without overflow; detailed routing at 11 markers after pass 43; stopped in pass 44; slack read at global route
dmw_top-place-queue,2dded8b,dmw_top,place,-662.8,-36238.2,,,,12824,78103,queue SRAM driven from flops; 45 scan ports and 12 compute chains; legalization failed on 46 cells in the spine; figures from the partly legal database
dmw_top-place-setup,2dded8b,dmw_top,place,-336.4,-30400.3,-11.7,,,13117,79383,set-up unit 1 operands loaded ahead; 53.3% of regions; chains of 1290 flops
dmw_top-place-search,2dded8b,dmw_top,place,-284.9,-10431.9,,,,12567,76201,queue reads in freeze order; side table written from the SRAM flops; legalization failed on 91 cells in the spine; figures from the partly legal database
dmw_top-place-head,2dded8b,dmw_top,place,-270.1,-34032.9,-9.2,,,12775,78021,staging head drives the SRAM write data; 51.9% of regions; chains of 1263 flops; worst path the queue's read or write choice
dmw_top-cts-gated-trees,4d3f6a6,dmw_top,cts,,,,,,,,own trunk and tile branch; tree builder on two taps and 258 gated nets; top flops 482 to 1256 ps at SS
dmw_top-cts-split-gates,4d3f6a6,dmw_top,cts,,,,,,,,gates split into 2386 clusters under one tree over the die; 493 to 782 ps; repair of long clock wires unbalanced it
dmw_top-cts-lanes,4d3f6a6,dmw_top,cts,,,,,,,,own tree along five lanes with the tree builder below 34 taps; 417 to 581 ps before padding and 591 to 659 after
dmw_top-cts-scan-enable,4d3f6a6,dmw_top,cts,-1022.9,-3549763,,,,,,repair held on scan_en SE pins (about 2 ns of tree at SS); stopped
dmw_top-cts-enables,4d3f6a6,dmw_top,cts,-584.1,-89108,10.0,,,,,split gates' enable nets unbuffered; 8307 hold buffers; stage stopped after the repair
dmw_top-cts,4d3f6a6,dmw_top,cts,0.9,0.0,10.0,,,14579,91998,kept; top flop spread 68.3 ps SS 67.6 ps FF; skew with tile flops and SRAMs 68.3 ps SS 72.7 ps FF; 8315 hold buffers; 59.2% of regions; scan_en at 0
dmw_top-grt-derate-stock,c977383,dmw_top,grt,,,,906091,,,,two router rounds on a trial tree with the platform's 25% derate on M2 to M7
dmw_top-grt-derate,c977383,dmw_top,grt,,,,543773,,,,two rounds with 15% on M2 and 10% on M3 to M5 and none on M6 and M7; kept
dmw_top-grt-five-rounds,c977383,dmw_top,grt,-786.3,-356380,-170.9,497252,,14579,91998,five rounds on the kept tree without pin access; 44% of the overflow in the spine and 43% over the tiles beside it; top flop spread 253 ps SS; scan_en at 0
dmw_top-grid-islands,c977383,dmw_top,place,,,,,,,,check_power_grid failed (PSM-0069): SRAM column and core grids met only through their M9 pins; core M8 pairs every 10.8 um over the column; both supplies connected; same placement
dmw_top-grt,c977383,dmw_top,grt,,,,,,14579,91998,stage run with pin access stopped in round 19 after 3 h 52 min; overflow of the 20000 listed gcells rose from 123738 (round 5) to 169578 (round 15); detailed routing not started
dmw_tile-route-clearance,bee0bf6,dmw_tile,route,,,,0,3230,,15434,pins 200 nm from the M5 straps (886 slots); 1358 hold cells; 3230 markers after pass 7 against 509 at pass 8 before; stopped in pass 8; clearance back to 84 nm
dmw_top-place-spine,bee0bf6,dmw_top,place,139.7,0.0,-10.4,7105,,11381,67675,spine 53.46 um and no north or south bands; queue read choice from local registers; tile abstract from the 200 nm clearance tile; five-round global route probe 7105 overflow (was 497252); 46.2% of regions
dmw_top-grt-spine,6419249,dmw_top,grt,52.7,0.0,10.0,13482,,,75234,tree on the 53.46 um spine after -no_obstruction_aware (first try DPL-0036); 5802 hold buffers; skew 99.1 ps SS with one SRAM 69.3 ps early; global route stopped at round 10 (22106 at round 5 and 13482 at round 10)
dmw_top-grt-spine-rerun,6006566,dmw_top,grt,52.7,0.0,10.0,11183,,,75234,three-row M5 to M8 stacks and SRAM pads; skew 64.0 ps SS 40.6 ps FF; global route 20497 at round 5 12119 at round 10 11183 at round 15; stopped in round 16; seven split clock-gate copies left with no clock net
dmw_tile-route-eco,017f024,dmw_tile,route,189.3,0.0,-4.1,0,0,2086,15336,router stopped after pass 32 at 14 markers; clean-up 2 attempts (DRT-1231 once) to 5; ECO took out 48 supply shapes at the first strap pair and reached 0; sign-off 24 passed; hold -4.1 ps SS on 16 inputs and IR 0.60% fail
dmw_top-cts-origins,dd92494,dmw_top,cts,53.1,0.0,10.0,,,,75471,no two clock sinks on one origin; every clock gate connected; routed tile views; skew 54.9 ps SS 44.1 ps FF; SRAM clocks -5.7 to +24.8 ps; 6045 hold buffers
dmw_tile-rebuild-rails,,dmw_tile,route,,,,13,6109,,15443,rails run to the ring in the grid and 5 ps port hold margin; 493 port hold buffers (was 386); global route left 13 gcells over; 6109 markers after nine passes (was 461); stopped and both changes taken back
dmw_tile-signoff-eco,bc860f2,dmw_tile,final,164.0,0.0,2.9,0,0,2086,15336,sign-off ECO on the routed tile: rails joined to the ring at 602 crossings and 776 input buffers to RVT; router 103 markers to 0; static drop 0.41% (was 0.60%); SIGNOFF PASS with 26 checks
dmw_top-grt-bus,,dmw_top,grt,8.9,0.0,10.0,62,,,79859,bus bits chained one repeater a column and queue SRAM beside the spine; probe 185 (was 7105); global route 742 round 5 to 47 round 25 and 62 at the end; all 32 gcells at the spine's south-west corner; database lost in the flow's last incremental route (GRT-0116)
dmw_top-place-density60,,dmw_top,place,,,,,,,,placement density 0.60; global placement diverged (GPL-0305) at 0.998 overflow
dmw_top-grt-junction,,dmw_top,grt,2.9,0.0,10.0,192,,,79742,10.8 um square of the spine's south-west corner kept free of cells; global route 1156 round 5 461 round 10 192 round 15; stopped
dmw_top-place-strips,,dmw_top,place,136.0,0.0,-10.1,1052,,,72372,each column's repeaters fixed in a 16-row strip at the spine's middle; five-round probe 1052 upright around the strips (was 185); stopped after the tree
dmw_top-grt-columns,1cda44b,dmw_top,grt,-329.0,-17103.3,-33.6,76,,,79796,repeaters brought over their columns after global placement (3263 of 6930 moved); placed WNS +1.9 and 48.4%; probe 201; after the tree setup +6.9 hold +10.0 with 5919 hold buffers and skew 56.4 ps SS; global route 844 118 106 83 and 76 at the end all at the spine's south-west corner; slack from global-route parasitics with clock wires on M4 to M7 (tile clock pins spread 82.2 ps); detailed routing started from it
dmw_top-drt-columns,3f659c8,dmw_top,route,,,,76,96301,,79796,detailed routing from the global route of dmw_top-grt-columns with 12 threads; 139330 markers after the first pass and 96301 after the second at about 23 minutes a pass; stopped in the third pass
dmw_top-grt-clock-layers,3f659c8,dmw_top,grt,-419.9,-38940.5,-72.7,103,,,79796,experiment on the tree of dmw_top-grt-columns with clock nets held to M5 to M7 at global routing; worse than M4 to M7 on overflow timing and skew (153.3 ps SS); not taken into the flow
dmw_top-drt-markers,3f659c8,dmw_top,route,,,,76,96301,,79796,detailed routing of dmw_top-grt-columns again with its report: entries spread over the whole spine and front band (M3 13374 M2 12319 M4 8172); global-route guides fill 79% of M2 and 82% of M3 tracks in the spine region
dmw_top-drt-continue,3f659c8,dmw_top,route,,,,76,95513,,79796,two more passes of detailed routing on the routed database with 10 threads: 95514 and 95513 markers at 8.5 minutes a pass; not converging and stopped
dmw_top-place-rows,,dmw_top,place,-15.9,,-9.0,29157,,,,two BUFx12f drivers a bus bit at the spine's edges with row nets along each row; placer HPWL -8%; five-round probe 29157 (M2 11425 M4 7874 M6 9597) as the row nets ran along the spine's edges; taken out
dmw_top-place-row-chains,,dmw_top,place,,,,94304,,,,a repeater chain along each row's pin edge (12320 repeaters) with M6 derated by 70% over the spine; five-round probe 94304; taken out
dmw_top-trial-signoff,d4f2d59,dmw_top,final,-510.0,-162526.7,-41.1,76,96301,,79796,routed database of dmw_top-drt-markers finished as it stands and signed off in full; crossings listed in e136825 and passing on it; IR 7.14% VDD; flat timing SS -512.2 ps; skew 164.0 ps SS; scan shift and four-state pass
dmw_top-grid-spine,84ceda3,dmw_top,grt,-328.8,-12844.4,-40.1,88,,13034,80108,M5 pairs across the spine at the tiles' strap columns and one in the front band; vectorless drop of the placed top 59.7 mV to 14.2 mV on VDD and 56.0 mV to 14.6 mV on VSS; after the tree setup +4.3 hold +10.0 with 6312 hold buffers and skew 57.0 ps SS 41.2 ps FF and 52.9%; global route 88 at the end (50 gcells at x 58-62 y 72-86) with skew 98.4 ps SS on its parasitics
dmw_top-tall-spine,,dmw_top,route,-397.1,-29395.2,-38.3,0,58349,,,probe of the outline with the die 22.68 um higher (426.384 x 240.84) and a 76.14 um spine with the flow of 84ceda3; regions 33486 um2 about 36% full; five-round probe 66; after the tree setup +0.1 hold +10.0 with 5728 hold buffers; global route without overflow in 32 minutes; skew 108.8 ps SS on its parasitics; detailed routing with 14 threads 96110 markers after the first pass and 58349 after the second (about 14 and 10 minutes); stopped to land; not a committed configuration
dmw_top-place-spread-pad2,,dmw_top,grt,,,,36,,13089,79803,a site of padding each side in global placement and legalization at density 0.62; after the tree setup +0.4 hold +10.0 with 5355 hold buffers and skew 55.2 ps SS; global route 387 gcells over at round 5 and 36 at the end; not taken into the flow
dmw_top-place-spread,c58b9d2,dmw_top,grt,-424.2,-17873.7,-80.5,0,75004,13086,79764,a site of padding each side in global placement only at density 0.62; spine strips 47-59% after legalization (was 53-85% with the empty east end); after the tree setup +0.9 hold +10.0 with 5334 hold buffers and skew 60.7 ps SS 41.9 ps FF; utilization 53.2% SLVT 7.1%; global route without overflow after 23 rounds (32 min); on its parasitics skew 143.0 ps SS; two passes of detailed routing on the same database 116415 then 75004 markers
dmw_top-route-passes,c58b9d2,dmw_top,route,,,,0,19020,,79764,detailed routing of the global route of dmw_top-place-spread in one ten-pass session with 11 threads: 118750 75711 82623 38321 27720 22371 19020 after passes one to seven (19 to 26 minutes a pass); stopped during pass eight when its machine stopped; no routed database was written
dmw_top-grt-repair,,dmw_top,grt,-21.8,-21.8,10.0,,,,,experiment: repair on the global routes' parasitics of dmw_top-place-spread with scan enable out of setup repair (2 threads); repair_design 1392 buffers for 631 slew and 17 capacitance misses; setup -424.2 to -21.8 ps with 141 buffers; hold to +10.0 ps with 176 hold buffers; legalization failed on three buffers over the tiles (DPL-0036) at the default reach; not taken into the flow yet
dmw_tile-signoff-beats,19e5dc9,dmw_tile,signoff,182.5,,-2.5,,0,2081.5,15209,two-beat broadcast with 606 pins; rebuilt from an empty build folder; detailed routing 16 markers after 32 passes cleared by the clean-up; the sign-off ECO stopped once on DRT-1231 and passed on its second attempt; SIGNOFF FAIL with 25 passed: slack (hold -2.5 ps SS and -2.4 ps FF at three high-half broadcast inputs) and electrical (4 pins over the slew limit up to 337.6 ps); IR 0.31%; utilization 68.3%
dmw_top-bcast-beats-early,,dmw_top,route,,,,0,3893,,,two-beat broadcast with the tile's abstract from its floorplan (no clock tree); after the tree setup +1.8 hold +10.0 with 9593 hold buffers; global route without overflow after 9 rounds (7 min) 1790 mm; repair on the global routes left two SRAM data inputs at -12.1 ps of hold; detailed routing with 8 threads 77448 36945 37943 14936 10486 8464 6979 6328 5879 5333 3893 after passes one to eleven (3.0 hours); stopped in pass twelve
dmw_top-bcast-beats,19e5dc9,dmw_top,grt,4.6,,0.5,0,453,,76670,two-beat broadcast; 63591 cells synthesized 69679 placed with 4671 bus repeaters 76670 after the tree; after the tree setup +6.8 hold +10.0 with 5367 hold buffers skew 58.7 ps SS 42.2 ps FF utilization 51.5% SLVT 6.4%; global route without overflow after 8 rounds (4 min) 1757 mm; repair on its parasitics in two rounds: setup -81.2 to +4.6 ps SS and hold +0.5 ps FF with 720 buffers and 1256 hold buffers; skew 77.6 ps SS 56.5 ps FF; placement read the tile's clock tree stage abstract; detailed routing with 12 threads 71250 then 34992 markers after the first two passes (16 and about 11 min); still running when recorded; detailed routing run again from the saved global route with 11 threads: 71250 34992 36290 13827 9622 8221 7151 6571 5767 4575 2776 after eleven passes and 453 after 27 (still running at landing); the tree stage with the ECO'd tile's views gave a byte-identical database and the global route stage the same placement netlist and guides
dmw_tile-timing-eco,872687e,dmw_tile,signoff,182.1,,3.9,,0,2081.3,15209,timing ECO on the routed tile of dmw_tile-signoff-beats from its sign-off ECO database (4 threads): 3 slew drivers to LVT 18 input buffers to HB1 or HB2 delay cells 1 register to RVT; 36 nets routed again in six passes (152 45 22 13 4 0); a first try with 19 new hold buffers left 644 markers after 14 passes and was stopped; SIGNOFF PASS with 26 passed; hold +4.4 ps SS +3.9 ps FF; worst slew 284.3 ps; IR 0.31%
dmw_top-route-beats,27e3a08,dmw_top,signoff,-182.4,,-15.8,0,720,,,saved global route of dmw_top-bcast-beats routed in detail with 12 threads to pass 16 (17 passes 9915 s); the tile's clean-up stage on its 720 markers took up 454 nets and left 8061 3987 3146 2806 after four passes and was stopped; flow's final report setup -182.4 ps SS (TNS -20.7 ns) hold -15.8 ps FF; signoff 59486 cells 3735 slew pins 118 shorts IR VSS 3.90% clock slew 78.2 ps; flat setup -195.1 ps SS hold -15.8 ps FF; skew 109.6 ps SS; scan shift and four-state pass
dmw_top-signoff-beats,23f339f,dmw_top,signoff,-161.2,,2.8,0,95,12919,79477,front band's rows 4.32 um east of the queue SRAM's pin face; global route setup +0.3 ps SS hold +6.0 ps FF; detailed routing 17 passes with 8 threads 8819 s; flow's final report TNS -13.9 ns; SIGNOFF OPEN 21 passed; size 59486; slack -161.21 ps SS at 329 endpoints; 1650 slew pins; clock slew 86.2 ps TT; IR 4.89% VDD 4.95% VSS; 8 shorts; flat setup -170.7 ps SS; skew 91.3 ps SS 59.4 ps FF; report and logs lost with the machine before excerpting
dmw_top-grid-stacks,d572bba,dmw_top,place,,,,,,,,probe at placement with OpenROAD's vectorless drop analysis (bumps 50 um 16 um pads; tile 1.5756 mW; SRAMs 9.0 and 4.0 mW): worst tile drop 36.4 mV with the flow's middle-pair stacks; 29.7 mV with nine rows of cuts; 9.1 mV with stacks on all three pairs (589 of 607 M7 tracks free); flow not changed
dmw_tile-rebuild,f4020ab,dmw_tile,signoff,182.1,,3.9,,0,2081.3,15209,tile flow of 872687e rebuilt from an empty build folder on a new machine with 6 threads; the same ECO moves (3 slew drivers 18 input buffers 1 register); SIGNOFF PASS with 27 passed; figures equal to dmw_tile-timing-eco (setup +182.1 ps SS hold +4.4 ps SS +3.9 ps FF IR 0.31% utilization 68.3%)
dmw_top-stacks-eco,eeeb672,dmw_top,grt,-15.2,,4.7,0,,,,probe with the tile's clock-tree views; stacks on every M5 strap and ring side of the tiles (589 of 607 M7 tracks free over a tile); M7 at 9.7%; no overflow
dmw_top-stacks-eco,eeeb672,dmw_top,route,-153.3,-15264,-7.6,0,27,,79242,detailed routing 17 passes with 8 threads 5762 s to 27 markers (95 with one stack column a net); setup and hold on its own extraction with scan enable left out
dmw_top-stacks-eco,eeeb672,dmw_top,eco,-120.6,-1313,-5.0,0,27,12895,79242,timing ECO: 1785 cells one flavour faster for setup 143 for slew 39 input buffers slower for hold (hold -7.6 to -5.0 ps FF); SLVT 8.0%; left: 21 collector inputs from result_ready (-120.6 ps) and 5 broadcast and dispatch bits to tiles 14 and 15 (-62.0 ps); slew over 320 ps at 1450 pins in the final report (1554 before)
dmw_top-clusters,eeeb672,dmw_top,grt,0.4,,-25.7,0,,,,clock-gate clusters of 12 within 20 um: worst register clock slew after the tree 88.3 to 65.2 ps SS (pins over 70 ps 1544 to 0); 1979 gate copies; a slew repair with 15% margin after the hold repair on the global routes left 17 pins over 320 ps and hold -25.7 ps FF and was dropped; tree builder sink clusters of 12 gave 70.0 ps and was dropped
dmw_top-slew-margin,70a2c91,dmw_top,grt,0.3,,10.0,0,,,80810,first slew repair on the global routes with a 25% margin from the top's tree database of 70a2c91 (3 threads): pins over 240 ps at SS 2116 to 237 and over 280 ps 708 to 123; 80 left over 320 ps (85 before) mostly tile input pins scan output gates and scan hops; 1397 buffers in 650 nets; hold +4.9 to +10.0 ps FF; no overflow
dmw_top-rebuild,70a2c91,dmw_top,final,-102.2,,-15.9,0,57,13129,79571,whole top from an empty build folder with the tile's final views; 1995 gate copies; global route setup +0.2 ps hold +4.9 ps no overflow; detailed routing 17 passes 8158 s to 57 markers; timing ECO 2173 cells faster for setup 166 for slew 136 input buffers slower; SLVT 8.4%; skew 81.9 ps SS 68.0 ps FF; SRAMs half0 +47.3 ps and queue +43.8 ps from the top flops' mean at SS; 1790 slew pins over 320 ps
dmw_tile-closure,cf68ef4,dmw_tile,signoff,182.1,,3.9,,0,2081.3,15209,tile flow of 872687e rebuilt from an empty build folder on a new machine with 6 threads (2 h 25 min to GDS of which 96 min detailed routing to 16 markers after 32 passes); the same clean-up and ECO moves; SIGNOFF PASS with 28 passed (the die-area goal of 3191.3 against 3192 um2 now judged); figures equal to dmw_tile-rebuild
dmw_top-stack-tracks,9ee4d49,dmw_top,grt,,,,0,,,,routing blockages on the M3 and M6 tracks closed beside the supply stacks (87 M3 boxes and 5137 M6 boxes); global route probe of the tree database with one thread and no pin access: M3 resource 1167065 to 1159258 and M6 1760496 to 1757003; 15 to 16 extra rounds to no overflow; wirelength 1893868 to 1896704 um; detailed routing not run
dmw_tile-order,3a478cf,dmw_tile,signoff,182.1,,3.9,,0,2081.3,15209,tile flow of 872687e rebuilt from an empty build folder on a new machine with 10 threads (2 h 15 min to GDS; detailed routing to 16 markers after 32 passes and the clean-up to none); SIGNOFF PASS with 28 passed; setup +182.1 ps SS; hold +4.4 ps SS and +3.9 ps FF; IR 0.31%; figures equal to dmw_tile-closure
dmw_top-order,3a478cf,dmw_top,grt,-13.7,-32.0,7.5,0,,,,RTL of 4f02448 (batch order) and SDC of 393e8f4 (SRAM check derate); placed 69736 cells SLVT 6.5%; tree setup +27.8 ps hold +10.0 ps skew 53.4 ps SS 36.9 ps FF with 730 cells moved onto the rows; global route no overflow 1920031 um; repair 2781 buffers and 1195 cells moved onto the rows then legalized; skew on the global routes 166.4 ps SS 143.9 ps FF; detailed routing not finished at the landing
dmw_top-clock-swaps,3a478cf,dmw_top,grt,-83.8,-3146.7,3.8,,,,,probe on the global-route database of dmw_top-order with 3 threads: clock cells one flavour slower or faster where all their sinks lay on one side of the spread's middle; 1211 swaps in six passes; skew 166.4 to 91.1 ps SS and 143.9 to 115.4 ps FF; setup -13.7 to -83.8 ps; script not kept
dmw_top-clock-probe,3a478cf,dmw_top,grt,-50.6,,-5.2,,,,,probe on the tree database of dmw_top-order: 79049 signal nets without a port taken out; clock and port nets routed alone in 4 s; signal nets put back and routed incrementally in 1003 s with one thread; skew 52.0 ps SS 37.0 ps FF on those routes before repair; tile pins 322.1 to 332.6 ps SS
dmw_top-order,3a478cf,dmw_top,route,,,,,65636,,,detailed routing with 12 threads stopped after pass 6 as not converging (150655 112523 120096 85352 74921 69549 65636; dmw_top-rebuild had 3746 after pass 6); after pass 5 53% of the report's markers in the spine's middle (x 200 to 240 um y 80 to 120 um) and 21% in the front band at x 40 to 60 um
dmw_top-clock-first,bebe0ee,dmw_top,grt,2.6,0.0,10.0,0,,,,global-route stage with the clock routed first on the tree database of dmw_top-order with 3 threads (5642 s); first route 1934699 um no overflow; 2719 buffers in 2125 nets; 810 hold endpoints (2116 before) repaired in 654 s; hold +22.3 ps SS +10.0 ps FF; skew 80.2 ps SS 82.3 ps FF (top flops 54.1 and 49.6 ps; tile pins 71.2 ps apart at SS)
dmw_top-clock-held,d73fa31,dmw_top,grt,3.4,0.0,9.3,0,,,,global-route stage with the clock routed first and every clock cell held FIRM through both legalizations (2633 cells) on the tree database of dmw_top-order with 3 threads (5345 s); no overflow; hold +11.4 ps SS +9.3 ps FF; skew 54.9 ps SS 39.8 ps FF; tile pins 324.7 to 335.9 ps SS
dmw_top-stage-reserve,d73fa31,dmw_top,cts,2.8,,10.0,,,,,probe from the synthesis and floorplan of dmw_top-order with 6 threads: spine stage kept at the split on a grid 48 um wide and global placement held to 55% of the split's sites and 65% of the front band's; after the tree split 42 to 54% and front band 63 to 79% full; skew 49.5 ps SS 37.8 ps FF; the global-route stage stopped with GRT-0229 (edge usage 65535 against 3400; the router's usage count wrapped below zero) in the incremental route after the first legalization; scripts not kept
dmw_top-front,577e92d,dmw_top,grt,3.5,0.0,9.0,0,,,78663,from the synthesis and floorplan of dmw_top-order with 6 threads; front band held to 65% in global placement and chains from the west end; first route 1728148 um no overflow; 2058 buffers in 1494 nets; 808 hold endpoints; hold +14.2 ps SS +9.0 ps FF; skew 65.8 ps SS 40.4 ps FF; stage 2333 s
dmw_top-front,577e92d,dmw_top,route,,,,,322,,,detailed routing with 7 threads in 11461 s: 75554 34798 34280 9954 5561 4107 3216 2572 2253 1938 1295 1026 599 509 406 350 322; 244 of the last markers in one spot at x 260 to 268 um y 88 to 96 um (channel west of tile column 5) and 67 in the front band at x 44 to 48 um y 116 to 124 um
dmw_top-front,577e92d,dmw_top,final,-26.9,-41.1,-5.7,0,322,13574,81684,timing ECO 2035 cells faster for setup and 79 for slew (SLVT 7.4%); sign-off SIGNOFF FAIL with 20 checks passed: setup -26.9 ps at SS at 3 endpoints into tile 15 and hold -5.7 ps at FF at 8 scan hops; structure equiv and rtl fail on loops through scan_out[32] to scan_out[44] in the final netlist (net names; fixed in the final stage by 0d92d88 not yet run); ir within 2.5%; 270 slew pins at SS; LVS 54 shorts at the router's markers; skew 87.5 ps SS 57.9 ps FF; flat setup -51.5 ps at SS
dmw_top-front,0d92d88,dmw_top,final,-26.9,-41.1,-5.7,0,322,13574,81684,final stage run again on the same routed database with the net renames of 0d92d88; sign-off SIGNOFF OPEN with 24 checks passed (structure equiv rtl ir pass); open slack electrical routing drc lvs; own checks: skew scan-shift four-state pass; flat timing fails (setup -51.5 ps SS); views check fails on the top's models (12 misses at SS and FF: no setup arc of scan_en; 62 of 1302 figures off on scan ports)
dmw_tile-spacing,f1800a8,dmw_tile,signoff,182.1,,3.9,,0,2081.3,15209,tile flow of 872687e rebuilt from an empty build folder with 10 threads beside other runs (4 h 15 min to GDS); detailed routing to 16 markers after 32 passes and the clean-up to none; SIGNOFF PASS with 27 passed and the spacing deck (own/spacing) over the whole GDS; check-spacing finds no gap under 18 nm on M1 to M3; figures equal to dmw_tile-order
dmw_top-probe,f1800a8,dmw_top,grt,,,,,,,,probe on the tile's views from its clock-tree database to route a top within the session; the global-route stage ran over 2 h in the incremental route of the signal nets around the clock (39 min for the whole stage in dmw_top-front) and was stopped; nothing kept
