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

![Placed dmw_top: SRAM column on the west edge, nine and seven tiles around the spine, the keep-out pocket in the north-east corner](doc/images/dmw_top_placed.png)

The placed top of run `dmw_top-place-head` (RTL of commit 2dded8b): cells of
the top's own regions in grey, the sixteen tiles as hard blocks, the three
SRAMs on the west edge.

**Not signed off.** Both levels are synthesized at full size and placed on
the designed floorplan, and the bench passes with mutants and full coverage.
The top's RTL was reworked for placed timing (commit 2dded8b): the queue now
drives its SRAM from registers beside the macro, its searches are parallel,
and set-up's operands are loaded a stage ahead. Placed without repair, the
top still misses by 270 ps on the queue's read and write choice. The
top's clock tree, built on the earlier placement, closes setup and hold
after repair. The tile's routing came down from about 18,000 markers to 11
once its input hold cells left the pin edge, but it has not finished, so
neither level has a routed database, a GDS or a sign-off verdict yet. The
figures below name the run and commit that made them.

## Targets and results

| item | specification | measured | run, commit |
|---|---|---|---|
| tiles | 12 to 16 | 16 | bench `workload`, 2dded8b |
| batch rate | one 16-ray batch per 32 cycles | 31.9 cycles a batch | bench `workload`, 2dded8b |
| step rate | 16 steps a cycle | 16 (PEAK), mean 6.23 | bench `workload`, 2dded8b |
| results against the model | bit for bit | nine runs pass, every tag once | `signoff run --only bench`, 2dded8b |
| coverage | 90% lines and branches | 100% and 100% | `signoff run --only coverage`, 2dded8b |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 18 of 20; tile draw passes | `signoff run --only mutants`, 2dded8b |
| tile size | about 24,000 cells | 12,990 synthesized | `dmw_tile-place`, 8ae03b4 |
| top size | about 16,000 cells (limit 48,000) | 63,272 synthesized, 78,021 placed | `dmw_top-place-head`, 2dded8b |
| clock, tile | 850 MHz at SS, placed WNS no worse than -59 ps | +252.6 ps placed; +187.0 ps at global route | `dmw_tile-place`, `dmw_tile-route-inputs` |
| clock, top | as above | -270.1 ps, TNS -34.0 ns placed, before repair | `dmw_top-place-head`, 2dded8b |
| clock, top after the tree | met after repair | +0.9 ps SS, hold +10.4 ps SS and +10.0 ps FF, on the earlier RTL's placement | `dmw_top-cts`, 5e417e6 |
| hold at FF | met | tile -1.5 ps at global route; top +10.0 ps after the tree | `dmw_tile-route-inputs`, `dmw_top-cts` |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; `signoff --early` sdc passes on both levels | `ci_tile_early`, `ci_top_early` |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | `ci_top_early` |
| skew | 100 ps across top and tiles | top flops 68.3 ps SS and 67.6 ps FF; with tile flops (pin plus the view's insertion) and SRAM clock pins 68.3 and 72.7 ps; not measured flat | `dmw_top-cts` |
| SLVT share | at most 35% | tile 0%, top 6.6% placed | floorplan check, `dmw_top-place-head` |
| utilization | tile 58%, top 52% | tile 59.7%, top 51.9% of its regions | floorplan check |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1 | 426.384 x 218.16 um, 1.95:1 | `dmw_top-place-head` |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 x 1,262 to 1,263 and a ring chain of 343 | floorplan check, `dmw_top-place-head` |
| layers | tile M1 to M5, top to M7, M8 and M9 power | pins within limits; not routed | floorplan check |
| tile routing | no marker | global route without overflow; detailed route at 11 markers after 43 passes, not finished | `dmw_tile-route-inputs`, a0e1b5d |
| static IR drop | 3% (tile 0.5%, top 2.5%) | not run | |
| flat timing of stall and broadcast | single cycle, no exception | script written, not run on final databases | |

## Closed and open

Closed:

- the specification, the interface document and the design review, with the
  reference model, its unit tests and the bench cases;
- the RTL of every unit at full size, with clock gates, synchronizers and the
  SRAM wrappers, and the scan ports for chains of at most 1,263 flops;
- the bench: nine runs from the specification, each reset alone in
  mid-traffic with an access in the first cycle after it, long result stalls,
  ring traffic, height rewrites, 64 distinct sub-triangles and the sustained
  workload;
- constraints by mode for both levels, the tile's and the top's flow through
  placement, scan swap and stitching, the floorplan check and CI;
- the own checks (flat timing, clock skew, scan shift, four-state run), each
  with a self-test that fails on a damaged input; the four-state run of the
  RTL and its self-test run in CI.

Open, each listed in `signoff/pending`:

- the top's placed timing: the queue's read and write choice (-270.1 ps),
  whose inputs lie at both ends of the die, and set-up unit 1 and the clip
  distance, bound by wire length (about -120 ps);
- the top's size: set-up needs eight multipliers at one ray every two
  cycles, so the top is four times its estimate and above the size limit;
- the tile's routing: 11 markers remain in one spot beside the first pair
  of M5 straps near the pin edge (run `dmw_tile-route-inputs`);
- the top's clock tree on the new RTL, and its routing: global routing on
  the earlier placement left 497,252 of overflow, 44% in the spine and 43%
  over the tiles beside it, so the spine and bus floorplan must change
  (run `dmw_top-grt-five-rounds`); the grid now leaves 602 of 607 M7 tracks
  free over each tile (review row R13), not yet shown by a clean route;
- GDS, abstracts from routed tiles, sign-off at both levels, flat timing and
  skew, IR drop and the scan shift simulation on final netlists;
- the four-state run of the placed top's netlist fails: every compute
  chain ends on a data flop without a reset, so `scan_out[0]` to
  `scan_out[38]` stay unknown after reset;
- RTL freeze, which waits for the top to meet timing.

## Using the repository

Tools that the project needs, all on the `chip` machine: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs (28 minutes from a clean clone of 7e810f0 on this machine, 6 steps passed): model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the tile's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self-test |
| `make bench` | builds the bench with Verilator and runs its nine runs |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make top-place` | the flow of each level to placement, each stage from the saved database of the stage before |
| `make floorplan-check-tile`, `make floorplan-check-top` | the floorplan and scan check on a placed database |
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
