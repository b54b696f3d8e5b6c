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

The placed top of run `dmw_top-grt-columns` (commit 1cda44b): cells of
the top's own regions in grey, the sixteen tiles as hard blocks, the
three SRAMs on the west edge with the queue between the height halves.

**Not signed off.** The tile is signed off: its full sign-off run ends
SIGNOFF PASS with 26 checks (run `dmw_tile-signoff-eco`, flow of commit
bc860f2), with setup +164.0 ps and hold +2.9 ps at SS and a static drop
of 0.41%. The top is not yet signed off.

The tile's first sign-off run (run `dmw_tile-route-eco`) had missed on
its drop (0.60% at the east and west edges, where the rails stopped short
of the ring) and on hold at 16 broadcast inputs (-4.1 ps). A sign-off
ECO stage on the routed tile now joins the rails to the ring with the
grid's own stacks and swaps the input buffers to RVT, which has the same
layout.

The top's buses now run once along the spine. Each broadcast and dispatch
bit had run twice, along both rows' pin edges, and taken half the spine's
horizontal tracks. It is now a chain of one repeater a column, and the
queue SRAM stands beside the spine. Five rounds of global routing on the
placed top fell from 7,105 to about 200 of overflow, and the stage's
router reaches 62 after 30 rounds, all of it in the spine's south-west
corner (run `dmw_top-grt-bus`). Four attempts at that corner are listed
in the run record. After the tree the top meets setup at SS by +6.9 ps
and hold at FF by +10.0 ps, but on its global routes the clock wires,
balanced with M5's resistance, land on M4 to M7 and around the corner,
and setup falls to -329.0 ps. Detailed routing from that global route
left 96,301 markers after two passes at about 23 minutes a pass and was
stopped, so the top has no routed database, GDS or sign-off verdict yet. The figures below
name the run and commit that made them; this landing's top figures come
from commit 1cda44b.

![Routed dmw_tile: pins on the south edge, two pairs of M5 straps, rails joined to the ring](doc/images/dmw_tile_routed.png)

The routed tile of run `dmw_tile-signoff-eco` (flow of commit bc860f2).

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
| top size | about 16,000 cells (limit 48,000) | 64,369 synthesized, 72,289 placed with 6,930 bus repeaters, 79,796 after the tree | `dmw_top-grt-columns`, 1cda44b |
| clock, tile | 850 MHz at SS, placed WNS no worse than -59 ps | +164.0 ps setup at SS on the routed tile, sign-off | `dmw_tile-signoff-eco`, bc860f2 |
| clock, top | as above | +1.9 ps placed, TNS 0, before repair; -329.0 ps on the global routes | `dmw_top-grt-columns`, 1cda44b |
| clock, top after the tree | met after repair | setup +6.9 ps SS, hold +10.0 ps FF, 5,919 hold buffers | `dmw_top-grt-columns`, 1cda44b |
| hold at FF | met | tile +2.9 ps, its worst over SS and FF (sign-off); top +10.0 ps after the tree, -33.6 ps on the global routes | `dmw_tile-signoff-eco`, `dmw_top-grt-columns` |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; `signoff --early` sdc passes on both levels | CI on 6419249 |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | CI on 6419249 |
| skew | 100 ps across top and tiles | after the tree 56.4 ps SS and 39.5 ps FF over the top's flops, the tile flops (pin plus the routed view's insertion) and the SRAM clock pins, which lie -2.8 to +29.0 ps from the flops' mean; 111.6 ps SS on the global routes; not measured flat | `dmw_top-grt-columns`, 1cda44b |
| SLVT share | at most 35% | tile 0.6%; top 7.0% after the tree | floorplan check, `dmw_top-grt-columns` |
| utilization | tile 58%, top 52% | tile 59.7% placed, 67.7% routed; top 48.4% placed, under the check's 49% floor, and 52.8% after the tree, which passes | floorplan check, `dmw_top-grt-columns` |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1 | 426.384 x 218.16 um, 93,020 um2, 1.95:1, fixed at RTL freeze | floorplan |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 x 1,285 and a ring chain of 343 | floorplan check, `dmw_top-grt-columns` |
| layers | tile M1 to M5, top to M7, M8 and M9 power | tile routed on M2 to M5, routing check passes; top not routed | `dmw_tile-route-eco` |
| tile routing | no marker | none after the clean-up, ECO and sign-off ECO stages; routing, DRC and LVS pass | `dmw_tile-signoff-eco`, bc860f2 |
| top routing | no overflow | missed by five attempts: best 62 after 30 rounds, last 76, all at the spine's south-west corner (was about 11,000 before the bus chains) | `dmw_top-grt-bus`, `dmw_top-grt-columns` |
| scan shift | every chain shifts | tile 2 of 2 on its final netlist after the sign-off ECO; top 45 of 45 on its clock tree netlist of dd92494 with the routed tile's | `check-scan-shift`, bc860f2 and dd92494 |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.41% (sign-off); top not run, its bump feed points are in its configuration | `dmw_tile-signoff-eco` |
| flat timing of stall and broadcast | single cycle, no exception | script written, not run on final databases | |
| four-state after reset | no control output unknown | passes on the RTL, and on the top's clock tree netlist with the routed tile's netlist | `check-four-state`, dd92494 |

## Closed and open

Closed:

- the specification, the interface document and the design review, with the
  reference model, its unit tests and the bench cases;
- the RTL of every unit at full size, with clock gates, synchronizers and the
  SRAM wrappers, and the scan ports for chains of at most 1,286 flops; every
  scan output is ANDed with `scan_en`, so none is unknown after reset;
- RTL freeze, as of commit bee0bf6, with the outline fixed at 426.384 x
  218.16 um (specification, section RTL freeze);
- the bench: nine runs from the specification, each reset alone in
  mid-traffic with an access in the first cycle after it, long result stalls,
  ring traffic, height rewrites, 64 distinct sub-triangles and the sustained
  workload; coverage and mutants run in CI;
- constraints by mode for both levels, the tile's and the top's flow through
  placement, scan swap and stitching, the floorplan check and CI;
- the tile: routed to GDS and signed off, SIGNOFF PASS with 26 checks
  (run `dmw_tile-signoff-eco`), and its scan shift simulation passes on
  the final netlist (2 chains of 962);
- the top's buses: each broadcast and dispatch bit is one chain of
  repeaters, one a column, so 770 bus wires cross any point of the spine
  instead of 1,540 (run `dmw_top-grt-bus`);
- the top's tree after repair: setup +6.9 ps at SS, hold +10.0 ps at FF,
  skew 56.4 ps, utilization 52.8% (run `dmw_top-grt-columns`);
- the own checks (flat timing, clock skew, scan shift, four-state run), each
  with a self-test that fails on a damaged input; the four-state run of the
  RTL and its self-test run in CI.

Open, each listed in `signoff/pending`:

- the top's global routing without overflow (review row R13): missed by
  five attempts, best 62, all in the spine's south-west corner, where the
  first tile leaves only M6 for wires running east (run `dmw_top-grt-bus`);
  detailed routing from the last global route (76), started against the
  flow's rule so that the misses of a routed top would become known, left
  96,301 markers after two passes and was stopped;
- the top's timing on its routes: -329.0 ps setup at SS and -33.6 ps hold
  on the global routes, because the tree was balanced with M5's resistance
  and its wires were routed on M4 to M7 and around the corner (tile clock
  pins spread 82.2 ps); the tree needs its wires held to upper layers, or
  balancing on the global routes;
- the top's size: set-up needs eight multipliers at one ray every two
  cycles, so the top is four times its estimate and above the size limit;
- the top's GDS and sign-off run, and on its final netlists the flat
  timing and skew, the IR drop with the bump feed points, and the scan
  shift and four-state runs;
- `make signoff` has not been run through from a clean checkout.

## Using the repository

Tools that the project needs, all on the `chip` machine: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (20 minutes from a clean clone of 8e954ff on this machine with an empty HOME; a clean clone of 3f659c8 passed all 6 steps too, in 28.7 minutes with 3 threads beside a 12-thread routing run): model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the tile's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self-test |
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
