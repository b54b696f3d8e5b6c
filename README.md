# Dalesman-DMW

Dalesman-DMW is the displaced-micromesh walker of one ray-tracing core. It
takes rays in a sub-triangle's local frame, sets each one up with one shared
reciprocal, queues it, batches up to 16 rays that share a sub-triangle and
walks each ray across the 64 micro-triangles of a level-3 sub-triangle, one
micro-triangle per cycle in each of 16 walker tiles. It returns the first
micro-triangle whose height range the ray's height interval meets, with its
entry and exit distances. The block is hardened in ASAP7 at 850 MHz as
sixteen copies of `dmw_tile` under the control top `dmw_top`, with three
SRAM macros, using OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed dmw_top: SRAM column on the west edge, the front band beside it, nine and seven tiles on either side of the 53.46 um spine, the keep-out in the north-east corner](doc/images/dmw_top_placed.png)

The placed top of run `dmw_top-grt-spine` (commit 6419249): cells of the
top's own regions in grey, the sixteen tiles as hard blocks, the three
SRAMs on the west edge.

**Not signed off.** The tile is routed to GDS and its full sign-off run
ends SIGNOFF OPEN (run `dmw_tile-route-eco`, flow of commit 017f024, run
on 8e954ff): routing, DRC and LVS pass with no marker, setup holds
+189.3 ps at SS, and 25 checks pass. Two are pending: hold at SS misses by
4.1 ps on 16 broadcast inputs, and the static drop is 0.60% against the
tile's 0.5% share.

The top's spine is now 53.46 um high and takes the area of the bands that
stood north and south of the array. Global routing of the 10.8 um spine
had left 497,252 of overflow. On the wide spine the top places with WNS
+139.7 ps at SS, and after its clock tree setup is +53.1 ps and hold
+10.0 ps, with a skew of 54.9 ps over the top's flops, the tiles' flops
and the SRAM clock pins (run `dmw_top-cts-origins`, commit dd92494, on
the routed tile's views). Its global routing still leaves overflow, and
the router stalls near 11,000 after 15 rounds, so the top has no detailed
routing, GDS or sign-off verdict yet. The scan shift simulation of the
top's clock tree netlist found seven split clock-gate copies with no clock
net, whose flops were unclocked. The tree builder keeps only one of two
sinks on the same point, and those copies shared their origins with others;
since commit dd92494 no two clock sinks share an origin, the tree builder
then leaves every gate connected, and the clock stage stops if any clock
pin is left without a net. The figures below name the run and commit that made
them. Figures of this landing come from commits 6006566, 017f024 and dd92494.

![Routed dmw_tile: pins on the south edge, two pairs of M5 straps](doc/images/dmw_tile_routed.png)

The routed tile of run `dmw_tile-route-eco` (flow of commit 017f024).

## Targets and results

| item | specification | measured | run, commit |
|---|---|---|---|
| tiles | 12 to 16 | 16 | bench `workload`, CI on 6419249 |
| batch rate | one 16-ray batch per 32 cycles | 31.9 cycles a batch | bench `workload`, CI on 6419249 |
| step rate | 16 steps a cycle | 16 (PEAK), mean 6.30 | bench `workload`, CI on 6419249 |
| results against the model | bit for bit | nine runs pass, every tag once | `signoff run --only bench`, CI on 6419249 |
| coverage | 90% lines and branches | 100% and 100% | `signoff run --only coverage`, CI on 6419249 |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20; tile draw passes | `signoff run --only mutants`, CI on 6419249 |
| tile size | about 24,000 cells | 12,990 synthesized | `dmw_tile-place`, 8ae03b4 |
| top size | about 16,000 cells (limit 48,000) | 64,369 synthesized, 67,675 placed | `dmw_top-place-spine`, bee0bf6 |
| clock, tile | 850 MHz at SS, placed WNS no worse than -59 ps | +189.3 ps setup at SS on the routed tile, sign-off | `dmw_tile-route-eco`, 017f024 |
| clock, top | as above | +139.7 ps placed, TNS 0, before repair | `dmw_top-place-spine`, bee0bf6 |
| clock, top after the tree | met after repair | setup +53.1 ps SS, hold +10.0 ps FF, 6,045 hold buffers | `dmw_top-cts-origins`, dd92494 |
| hold at FF | met | tile -4.1 ps at SS on 16 broadcast inputs (sign-off, pending), FF met; top +10.0 ps after the tree | `dmw_tile-route-eco`, `dmw_top-cts-origins` |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; `signoff --early` sdc passes on both levels | CI on 6419249 |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | CI on 6419249 |
| skew | 100 ps across top and tiles | 54.9 ps SS and 44.1 ps FF over the top's flops, the tile flops (pin plus the routed view's insertion) and the SRAM clock pins, which lie -5.7 to +24.8 ps from the flops' mean; not measured flat | `dmw_top-cts-origins`, dd92494 |
| SLVT share | at most 35% | tile 0.6%; top 7.4% after the tree | floorplan check |
| utilization | tile 58%, top 52% | tile 59.7% placed, 67.7% routed; top 46.2% placed, under the check's 49% floor, and 50.5% after the tree, which passes | floorplan check, `dmw_top-place-spine`, `dmw_top-grt-spine` |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1 | 426.384 x 218.16 um, 1.95:1 | `dmw_top-place-spine` |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 x 1,285 and a ring chain of 343 | floorplan check, `dmw_top-place-spine` |
| layers | tile M1 to M5, top to M7, M8 and M9 power | tile routed on M2 to M5, routing check passes; top not routed | `dmw_tile-route-eco` |
| tile routing | no marker | none after the clean-up and ECO stages; routing, DRC and LVS pass | `dmw_tile-route-eco`, 017f024 |
| top routing | no overflow | 20,497 after five rounds of the stage's router and 11,183 after fifteen, stalled and stopped | `dmw_top-grt-spine` and its rerun on 6006566 |
| scan shift | every chain shifts | tile 2 of 2 on its routed netlist; top 45 of 45 on its clock tree netlist with the routed tile's (36 of 45 on the tree of 6006566, which left gate copies unclocked) | `check-scan-shift`, dd92494 |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.60% on VDD and 0.61% on VSS (fails); top not run | `dmw_tile-route-eco` |
| flat timing of stall and broadcast | single cycle, no exception | script written, not run on final databases | |
| four-state after reset | no control output unknown | passes on the RTL, and on the top's clock tree netlist with the routed tile's netlist | `check-four-state`, dd92494 |

## Closed and open

Closed:

- the specification, the interface document and the design review, with the
  reference model, its unit tests and the bench cases;
- the RTL of every unit at full size, with clock gates, synchronizers and the
  SRAM wrappers, and the scan ports for chains of at most 1,286 flops; every
  scan output is ANDed with `scan_en`, so none is unknown after reset;
- the bench: nine runs from the specification, each reset alone in
  mid-traffic with an access in the first cycle after it, long result stalls,
  ring traffic, height rewrites, 64 distinct sub-triangles and the sustained
  workload;
- constraints by mode for both levels, the tile's and the top's flow through
  placement, scan swap and stitching, the floorplan check and CI;
- the top's placed timing: +139.7 ps at SS before repair on the 53.46 um
  spine, once the queue chooses its reads from its own registers (run
  `dmw_top-place-spine`);
- the tile's routing: no marker after the router's 32 passes, the clean-up
  stage and the ECO stage that takes out the supply stacks beside the last
  markers (run `dmw_tile-route-eco`);
- the own checks (flat timing, clock skew, scan shift, four-state run), each
  with a self-test that fails on a damaged input; the four-state run of the
  RTL and its self-test run in CI.

Open, each listed in `signoff/pending`:

- the tile's sign-off: hold at SS misses by 4.1 ps on 16 broadcast inputs,
  and the drop is 0.60% against its 0.5% share (run `dmw_tile-route-eco`);
- the top's size: set-up needs eight multipliers at one ray every two
  cycles, so the top is four times its estimate and above the size limit;
- the top's routing: the stage's global router stalls at about 11,000 of
  overflow (round 15), in the spine, over the lower row beside it and in
  the front band beside the first height SRAM (run `dmw_top-grt-spine`),
  so the top has no detailed route, GDS or sign-off run; the grid leaves
  602 of 607 M7 tracks free over each tile (review row R13), not yet shown
  by a clean route;
- the top's tree with every gate connected (run `dmw_top-cts-origins`)
  has not been through global routing; its scan shift simulation, with the
  routed tile's netlist, passes all 45 chains
- flat timing and skew, the top's IR drop and the scan shift and four-state
  runs on final netlists;
- RTL freeze, which waits for the top's routing.

## Using the repository

Tools that the project needs, all on the `chip` machine: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (20 minutes from a clean clone of 8e954ff on this machine with an empty HOME, 6 steps passed; later commits change only the top's clock stage script, run records and documents, which CI does not run): model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the tile's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self-test |
| `make bench` | builds the bench with Verilator and runs its nine runs |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make top-place` | the flow of each level to placement, each stage from the saved database of the stage before |
| `make floorplan-check-tile`, `make floorplan-check-top` | the floorplan and scan check on a placed database |
| `make tile-route`, `make tile-final`, `make tile-signoff` | the tile's routing with its clean-up and ECO stages, its GDS, and its sign-off run |
| `make top-route-probe` | five rounds of global routing on the placed top, to judge a floorplan |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, outside CI; it goes on past a failing run and ends with an error if any failed |
| `make checks`, `make check-selftests` | flat timing, clock skew, scan shift and four-state run on the final databases, and their self-tests (`doc/checks.rst`) |

`build/` holds every result. Make it a link to a folder under `/var/cache`
on a machine where results should outlive the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking bench, and the SRAM and clock-gate models for simulation |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | bench cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hooks: `flow/tile`, `flow/top`, shared scripts in `flow/scripts` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and `signoff/pending` |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
