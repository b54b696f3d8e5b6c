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

The placed top of run `dmw_top-place-spread` (commit c58b9d2): cells of
the top's own regions in grey, spread evenly over the spine up to its
east end, the sixteen tiles as hard blocks, the three SRAMs on the west
edge with the queue between the height halves.

**Not signed off.** The tile is signed off: its full sign-off run ends
SIGNOFF PASS with 26 checks (run `dmw_tile-signoff-eco`, flow of commit
bc860f2), with setup +164.0 ps and hold +2.9 ps at SS and a static drop
of 0.41%. The top is not signed off, and its routed trial ends SIGNOFF FAIL.

The tile's first sign-off run (run `dmw_tile-route-eco`) had missed on
its drop (0.60% at the east and west edges, where the rails stopped short
of the ring) and on hold at 16 broadcast inputs (-4.1 ps). A sign-off
ECO stage on the routed tile now joins the rails to the ring with the
grid's own stacks and swaps the input buffers to RVT, which has the same
layout.

The top is routed only as a trial. Its global routing now ends without
overflow (run `dmw_top-place-spread`), since the placer spreads the
top's cells over the whole spine instead of packing its west two thirds
to 70-85% and leaving the east end empty. Detailed routing is not
finished: in one session of ten passes the markers went from 118,750
after the first pass to 22,371 after the sixth, and still fall by about
a fifth a pass (run `dmw_top-route-passes`, still running at this
commit); the trial had been judged on two passes (96,301). The tiles' pins stand on every other M3 and M5 track of each
pin edge and the two rows face each other, so the drops to the tiles
take about half of the spine's M3 and M5 tracks over its whole height,
and the global route uses 65% of the spine's derated M3 and 61% of M4,
against 41% and 17% on the tile. Two ways of moving the buses over the
tiles made global routing far worse and were taken out, and a taller
spine (run `dmw_top-tall-spine`) would change the outline that RTL
freeze fixed and leave its regions about 36% full (runs
`dmw_top-route-spine`, `dmw_top-place-spread`).

The routed trial, two passes of detailed routing from the global route
with 76 of overflow, was finished to GDS as it stands and signed off in
full, so that every miss of a routed top is known. Sign-off passes
placement, grid, structure, equivalence, RTL, gate-level simulation,
bench, coverage, mutants, power, corners, parasitics, macros, SDC,
constraints and exceptions, and fails size, slack (setup -510 ps at SS),
electrical, clocks, routing, LVS (2,365 shorts), IR drop (7.14%) and
DRC. Its crossings failure came from a missing list, which the top's
configuration now has (crossings then passes). The IR drop came from the
spine's rails, which met M8 only every 41 um. The grid now has M5 pairs
across the spine at the tiles' own strap columns and one more in the
front band, which took a vectorless analysis of the placed top from
59.7 mV to 14.2 mV of drop. The figures below name the run and commit
that made them; this landing's top flow figures come from commit
c58b9d2.

![Routed trial of dmw_top: the spine and front band between the tiles, wires of every layer, 96,301 routing markers unrepaired](doc/images/dmw_top_routed_trial.png)

The routed trial top of run `dmw_top-route-spine` (flow of commit
1cda44b), finished with its routing markers unrepaired. Long wires
leave the spine over the tiles on M6 and M7.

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
| top size | about 16,000 cells (limit 48,000) | 64,369 synthesized, 72,289 placed with 6,930 bus repeaters, 79,796 after the tree; sign-off counts 60,330 on the routed trial, buffers and ties aside | `dmw_top-grt-columns`, 1cda44b; `dmw_top-trial-signoff` |
| clock, tile | 850 MHz at SS, placed WNS no worse than -59 ps | +164.0 ps setup at SS on the routed tile, sign-off | `dmw_tile-signoff-eco`, bc860f2 |
| clock, top | as above | +1.9 ps placed, TNS 0, before repair; -424.2 ps on the global routes, TNS -17.9 ns, at the broadcast chains' first stage and the front band's clock branch (c58b9d2); -510.0 ps at SS on the routed trial (sign-off, 1,693 endpoints) | `dmw_top-grt-columns`, 1cda44b; `dmw_top-place-spread`, c58b9d2; `dmw_top-trial-signoff` |
| clock, top after the tree | met after repair | setup +0.9 ps SS, hold +10.0 ps FF, 5,334 hold buffers | `dmw_top-place-spread`, c58b9d2 |
| hold at FF | met | tile +2.9 ps, its worst over SS and FF (sign-off); top +10.0 ps after the tree and -80.5 ps on the global routes; on the routed trial -50.1 ps at an input port (sign-off) and -26.4 ps at FF flat | `dmw_tile-signoff-eco`, `dmw_top-place-spread`, `dmw_top-trial-signoff` |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; `signoff --early` sdc passes on both levels | CI on 6419249 |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | CI on 6419249 |
| skew | 100 ps across top and tiles | after the tree 60.7 ps SS and 41.9 ps FF over the top's flops, the tile flops (pin plus the routed view's insertion) and the SRAM clock pins; 143.0 ps SS and 113.6 ps FF on the global routes; flat on the routed trial 164.0 ps SS and 121.2 ps FF, one SRAM 59.1 ps from the top flops' mean | `dmw_top-place-spread`, c58b9d2; `check-skew` on `dmw_top-trial-signoff` |
| SLVT share | at most 35% | tile 0.6%; top 7.1% after the tree | floorplan check, `dmw_top-place-spread` |
| utilization | tile 58%, top 52% | tile 59.7% placed, 67.7% routed; top 48.4% placed, under the check's 49% floor, and 53.2% after the tree, which passes | floorplan check, `dmw_top-grt-columns`, `dmw_top-place-spread` |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1 | 426.384 x 218.16 um, 93,020 um2, 1.95:1, fixed at RTL freeze | floorplan |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 x 1,285 and a ring chain of 343 | floorplan check, `dmw_top-grt-columns` |
| layers | tile M1 to M5, top to M7, M8 and M9 power | tile routed on M2 to M5, routing check passes; the routed trial top on M2 to M7, whose routing check fails on its markers | `dmw_tile-route-eco`, `dmw_top-trial-signoff` |
| tile routing | no marker | none after the clean-up, ECO and sign-off ECO stages; routing, DRC and LVS pass | `dmw_tile-signoff-eco`, bc860f2 |
| top routing | no overflow | met: no overflow after 23 rounds with the cells spread over the spine (88 before); detailed routing not finished: 22,371 markers after six passes, falling by about a fifth a pass | `dmw_top-place-spread`, `dmw_top-route-passes`, c58b9d2 |
| scan shift | every chain shifts | tile 2 of 2 on its final netlist after the sign-off ECO; top 45 of 45 on the routed trial's final netlist with the tile's | `check-scan-shift`, bc860f2 and `dmw_top-trial-signoff` |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.41% (sign-off); top 7.14% VDD and 6.75% VSS on the routed trial (sign-off); with the spine grid a vectorless analysis of the placed top fell from 59.7 mV to 14.2 mV | `dmw_tile-signoff-eco`, `dmw_top-trial-signoff`, `dmw_top-grid-spine` |
| flat timing of stall and broadcast | single cycle, no exception | no exception covers a stall or broadcast path; on the routed trial stall paths meet by 228.9 ps, spine-to-tile setup misses by 512.2 ps at SS | `check-flat-timing` on `dmw_top-trial-signoff` |
| four-state after reset | no control output unknown | passes on the RTL and on the routed trial's final netlists | `check-four-state` on `dmw_top-trial-signoff` |

## Closed and open

Closed:

- the specification, the interface document and the design review, with the
  reference model, its unit tests and the bench cases;
- the RTL of every unit at full size, with clock gates, synchronizers and the
  SRAM wrappers, and the scan ports for chains of at most 1,286 flops; every
  scan output is ANDed with `scan_en`, so none is unknown after reset;
- RTL freeze, as of commit bee0bf6, with the outline fixed at 426.384 x
  218.16 um (specification, section RTL freeze);
- the bench: ten runs from the specification, each reset alone in
  mid-traffic with an access in the first cycle after it, long result stalls,
  stalls in every phase around a broadcast, ring traffic, height rewrites,
  64 distinct sub-triangles and the sustained workload; coverage and mutants
  run in CI;
- constraints by mode for both levels, the tile's and the top's flow through
  placement, scan swap and stitching, the floorplan check and CI;
- the tile: routed to GDS and signed off, SIGNOFF PASS with 26 checks
  (run `dmw_tile-signoff-eco`), and its scan shift simulation passes on
  the final netlist (2 chains of 962);
- the top's buses: each broadcast and dispatch bit is one chain of
  repeaters, one a column, so 770 bus wires cross any point of the spine
  instead of 1,540 (run `dmw_top-grt-bus`);
- the top's tree after repair: setup +0.9 ps at SS, hold +10.0 ps at FF,
  skew 60.7 ps, utilization 53.2% and SLVT 7.1% by the floorplan check
  (run `dmw_top-place-spread`);
- the top's global routing without overflow (review row R13), with the
  top's cells spread evenly over the spine (run `dmw_top-place-spread`);
- the top's clock-domain crossings, listed in its configuration; the
  crossings check passes on the routed trial's netlist (7 of 7);
- scan shift (45 chains) and the four-state run pass on the routed
  trial's final netlists;
- the bench's step count: every counter read must match the model's step
  count of the rays returned, and a case file of rays that leave their
  sub-triangle on the last allowed step closes the `ring` run; two tile
  mutants that had survived are caught by them, and the other seven
  survivors are shown to be equivalent (Verification, section Mutants);
- the own checks (flat timing, clock skew, scan shift, four-state run), each
  with a self-test that fails on a damaged input; the four-state run of the
  RTL and its self-test run in CI.

Open, each listed in `signoff/pending`:

- the top's detailed routing: 22,371 markers after six passes on the
  global route without overflow, falling by about a fifth a pass (run
  `dmw_top-route-passes`); the drops to the tiles' pins take about half
  of the spine's M3 and M5 tracks over its whole height, so the spine
  stays the crowded part;
- the top's timing on routed wires: setup -424.2 ps and skew 143.0 ps
  at SS on the global routes (run `dmw_top-place-spread`), at the
  broadcast chains' first stage and the front band's clock branch;
  repair on the global routes' parasitics reached -21.8 ps of setup and
  the hold margin in a trial (run `dmw_top-grt-repair`) but is not in
  the flow yet, since its legalization failed on three buffers;
  setup -510.0 ps at SS and hold -50.1 ps at an input port on the
  routed trial, and flat skew 164.0 ps at SS there;
- the top's electrical and clock slew limits on the routed trial (2,660
  slew and 57 capacitance misses at SS, 192 clock pins over 60 ps at TT);
- the top's drop with the new spine grid on a routed top (7.14% on the
  routed trial with the old grid);
- the top's size: set-up needs eight multipliers at one ray every two
  cycles, so the top is four times its estimate and above the size limit;
- a sign-off run of a top that the flow builds itself: every top figure
  from a routed database comes from the trial, which `make` does not
  rebuild;
- `make signoff` has not been run through from a clean checkout;
- the queue's fourth capture entry is never used, since at most three
  records wait at once, and no bench run can reach it
  (Verification, section The queue's capture buffer); the RTL keeps
  it, as frozen.

## Using the repository

Tools that the project needs, all on the `chip` machine: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (28 minutes from a clean clone of 2258875 on this machine with an empty HOME and 3 threads beside other runs; 16.3 minutes with 12 threads): model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the tile's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self-test |
| `make bench` | builds the bench with Verilator and runs its ten runs |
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
| `doc/` | specification, interface, design review, own checks, verification |
| `runs/` | the table of runs and a record of each run that decided something |
