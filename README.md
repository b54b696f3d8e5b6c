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

The placed top of run `dmw_top-bcast-beats` (commit 19e5dc9, the
broadcast in two beats): cells of the top's own regions in grey, spread
evenly over the spine up to its east end, the sixteen tiles as hard
blocks, the three SRAMs on the west edge with the queue between the
height halves.

**The tile is signed off; the top is not.** The broadcast block goes to
the tiles in two beats of 252 bits, which takes 251 pins off every tile
and 251 chains out of the spine (specification, section RTL freeze).
The two-beat tile ends SIGNOFF PASS with 26 checks passed (run
`dmw_tile-timing-eco`, flow of commit 872687e): a timing ECO stage on the
routed tile now repairs hold with a 6 ps margin and slew with 10% on its
extracted wires, using only cells that keep their place, which took hold
from -2.5 ps to +4.4 ps at SS and +3.9 ps at FF and cleared the four
slew pins. Its setup is +182.1 ps at SS, its static drop 0.31%, and
routing, DRC and LVS pass. The top is not signed off: its routed trial of
the one-beat RTL ended SIGNOFF FAIL, and the flow's own detailed routing
of the two-beat top is described below.

The top's detailed routing had not converged with the one-beat
broadcast: 19,020 markers after seven passes of 19 to 26 minutes (run
`dmw_top-route-passes`), because the drops to the tiles' pins took about
half of the spine's M3 and M5 tracks over its whole height. With two
beats, global routing of an early run ends without overflow after 9
rounds in 7 minutes instead of 23 rounds in 32, with 15% less wire, and
detailed routing of it falls from 77,448 markers after the first pass to
6,979 after the seventh and 3,893 after the eleventh (run
`dmw_top-bcast-beats-early`, 8 threads), against 118,750 and 19,020
with one beat (11 threads). The flow of this commit takes the top
through global routing with no overflow after 8 rounds in 4 minutes, and
its repair on the global routes' parasitics takes setup from -81.2 ps to
+4.6 ps at SS, with hold at +0.5 ps at FF and skew 77.6 ps at SS (run
`dmw_top-bcast-beats`; 143.0 ps with one beat, before repair). Detailed
routing of the flow's own global route, run again from the saved global
route with 11 threads, went from 71,250 markers after the first pass to
2,776 after the eleventh and 453 after the twenty-seventh (run
`dmw_top-bcast-beats`); from the twelfth pass on a pass takes 5 to 14
minutes (the twenty-fourth 56) with about two threads busy, and the
last markers crowd a strip of the front band 4 to 7 um east of the
queue SRAM's pin face. It was still routing at this landing, ahead of
the clean-up stage, the final report and the top's sign-off run. The
top's clock tree stage,
run again with the timing views of the ECO'd tile, wrote a database equal
byte for byte to the one routed here, and its global route stage the
same placement, netlist and guides, so this route serves the signed-off
tile too.

The routed trial of the one-beat RTL, two passes of detailed routing
from a global route with 76 of overflow, was finished to GDS as it stands
and signed off in full, so that every miss of a routed top is known (run
`dmw_top-trial-signoff`). Sign-off passed placement, grid, structure,
equivalence, RTL, gate-level simulation, bench, coverage, mutants, power,
corners, parasitics, macros, SDC, constraints and exceptions, and failed
size, slack (setup -510 ps at SS), electrical, clocks, routing, LVS
(2,365 shorts), IR drop (7.14%) and DRC. The IR drop came from the
spine's rails, which met M8 only every 41 um. The grid now has M5 pairs
across the spine at the tiles' own strap columns and one more in the
front band, which took a vectorless analysis of the placed top from
59.7 mV to 14.2 mV of drop. The figures below name the run and commit
that made them. The tile's flow figures come from commit 872687e and the
top's from commit 19e5dc9; the top's flow has not changed since, and the
later commits change only the tile's timing ECO stage, documents and
records.

![Routed trial of dmw_top: the spine and front band between the tiles, wires of every layer, 96,301 routing markers unrepaired](doc/images/dmw_top_routed_trial.png)

The routed trial top of run `dmw_top-route-spine` (flow of commit
1cda44b, one-beat broadcast), finished with its routing markers
unrepaired. Long wires leave the spine over the tiles on M6 and M7.

![Routed dmw_tile: pins on the south edge, two pairs of M5 straps, rails joined to the ring](doc/images/dmw_tile_routed.png)

The routed tile of run `dmw_tile-timing-eco` (flow of commit 872687e,
two-beat broadcast, 606 pins), drawn by `make tile-image`.

## Targets and results

| item | specification | measured | run, commit |
|---|---|---|---|
| tiles | 12 to 16 | 16 | bench `workload`, CI on e2cef75 |
| batch rate | one 16-ray batch per 32 cycles | 31.9 cycles a batch | bench `workload`, CI on e2cef75 |
| step rate | 16 steps a cycle | 16 (PEAK), mean 6.30 | bench `workload`, CI on e2cef75 |
| results against the model | bit for bit | ten runs pass, every tag once | `signoff run --only bench`, CI on e2cef75 |
| coverage | 90% lines and branches | 100% and 100% | `signoff run --only coverage`, CI on e2cef75 |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20; tile 29 of 30 and 19 of 20; every survivor traced as equivalent (Verification, section Mutants) | `signoff run --only mutants`, CI on e2cef75 |
| tile size | about 24,000 cells | 13,094 synthesized, 15,209 placed and routed | `dmw_tile-timing-eco` |
| top size | about 16,000 cells (limit 48,000) | 63,591 synthesized, 69,679 placed with 4,671 bus repeaters, 76,670 after the tree; sign-off counted 60,330 on the routed trial of the one-beat RTL, buffers and ties aside | `dmw_top-bcast-beats`; `dmw_top-trial-signoff` |
| clock, tile | 850 MHz at SS, placed WNS no worse than -59 ps | met: +182.1 ps setup at SS on the routed tile, sign-off | `dmw_tile-timing-eco`, 872687e |
| clock, top | as above | on the global routes of the flow -81.2 ps at SS after slew repair and +4.6 ps after timing repair (one beat: -424.2 ps before repair, c58b9d2); -510.0 ps at SS on the routed trial of the one-beat RTL (sign-off, 1,693 endpoints) | `dmw_top-bcast-beats`; `dmw_top-place-spread`, c58b9d2; `dmw_top-trial-signoff` |
| clock, top after the tree | met after repair | setup +6.8 ps SS, hold +10.0 ps FF, 5,367 hold buffers (one beat: +0.9 ps, +10.0 ps, 5,334) | `dmw_top-bcast-beats`; `dmw_top-place-spread`, c58b9d2 |
| hold at FF | met | tile met: +3.9 ps at FF and +4.4 ps at SS (sign-off; -2.4 ps and -2.5 ps before the timing ECO); top +10.0 ps after the tree and +0.5 ps on the global routes after repair; on the routed trial of the one-beat RTL -50.1 ps at an input port (sign-off) and -26.4 ps at FF flat | `dmw_tile-timing-eco`, `dmw_tile-signoff-beats`, `dmw_top-bcast-beats`, `dmw_top-trial-signoff` |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; `signoff --early` sdc passes on both levels | CI on 6419249 |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | CI on 6419249 |
| skew | 100 ps across top and tiles | after the tree 58.7 ps SS and 42.2 ps FF over the top's flops, the tile flops (pin plus the routed view's insertion) and the SRAM clock pins; 77.6 ps SS and 56.5 ps FF on the global routes after repair, u_heights.u_half0 48.3 ps after the top mean; flat on the routed trial of the one-beat RTL 164.0 ps SS and 121.2 ps FF | `dmw_top-bcast-beats`; `check-skew` on `dmw_top-trial-signoff` |
| SLVT share | at most 35% | tile 0.6%; top 6.4% after the tree | floorplan check, `dmw_top-bcast-beats` |
| utilization | tile 58%, top 52% | tile 68.3% routed (sign-off); top 47.4% placed, under the check's 49% floor, and 51.5% after the tree, which passes | sign-off of `dmw_tile-timing-eco`; floorplan check on `dmw_top-bcast-beats` |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1 | 426.384 x 218.16 um, 93,020 um2, 1.95:1, fixed at RTL freeze | floorplan |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 of 1,264 or 1,265 and a ring chain of 343 | floorplan check, `dmw_top-bcast-beats` |
| layers | tile M1 to M5, top to M7, M8 and M9 power | tile routed on M2 to M5, routing check passes; the routed trial top on M2 to M7, whose routing check fails on its markers | `dmw_tile-timing-eco`, `dmw_top-trial-signoff` |
| tile routing | no marker | none after the clean-up, sign-off ECO and timing ECO stages; routing, DRC and LVS pass | `dmw_tile-timing-eco` |
| top routing | no overflow | met: no overflow after 8 rounds on the flow's global route with the broadcast in two beats, and after repair; detailed routing 71,250 markers after the first pass, 2,776 after the eleventh and 453 after the twenty-seventh, still running at this landing; an early run of the two-beat RTL fell from 77,448 markers after the first pass to 3,893 after the eleventh (one beat: 118,750 and 19,020 after the seventh) | `dmw_top-bcast-beats`, `dmw_top-bcast-beats-early`, `dmw_top-route-passes` |
| scan shift | every chain shifts | tile 2 of 2 (962 flops each) on the final netlist of the two-beat tile of run `dmw_tile-timing-eco`; top 45 of 45 on the routed trial's final netlist of the one-beat RTL with the tile's | `check-scan-shift` tile part on `dmw_tile-timing-eco` and on `dmw_top-trial-signoff` |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.31% (sign-off); top 7.14% VDD and 6.75% VSS on the routed trial (sign-off); with the spine grid a vectorless analysis of the placed top fell from 59.7 mV to 14.2 mV | `dmw_tile-timing-eco`, `dmw_top-trial-signoff`, `dmw_top-grid-spine` |
| flat timing of stall and broadcast | single cycle, no exception | no exception covers a stall or broadcast path; on the routed trial of the one-beat RTL stall paths meet by 228.9 ps, spine-to-tile setup misses by 512.2 ps at SS | `check-flat-timing` on `dmw_top-trial-signoff` |
| four-state after reset | no control output unknown | passes on the RTL and on the routed trial's final netlists of the one-beat RTL | `check-four-state` on `dmw_top-trial-signoff` |

## Closed and open

Closed:

- the specification, the interface document and the design review, with the
  reference model, its unit tests and the bench cases;
- the RTL of every unit at full size, with clock gates, synchronizers and the
  SRAM wrappers, and the scan ports for chains of at most 1,286 flops; every
  scan output is ANDed with `scan_en`, so none is unknown after reset;
- RTL freeze, as of commit bee0bf6, with the outline fixed at 426.384 x
  218.16 um, and one later change for a routing report: the broadcast in
  two beats of 252 bits (specification, section RTL freeze);
- the bench: ten runs from the specification, each reset alone in
  mid-traffic with an access in the first cycle after it, long result stalls,
  stalls in every phase around a broadcast, ring traffic, height rewrites,
  64 distinct sub-triangles and the sustained workload; coverage and mutants
  run in CI, and every surviving mutant is traced as equivalent
  (Verification, section Mutants);
- constraints by mode for both levels, the tile's and the top's flow through
  placement, scan swap and stitching, the floorplan check and CI;
- the tile: its flow to GDS from an empty build folder and SIGNOFF PASS
  with 26 checks, after a timing ECO stage on the routed tile that repairs
  hold and slew with cells that keep their place (run
  `dmw_tile-timing-eco`);
- the top's buses: each broadcast and dispatch bit is one chain of
  repeaters, one a column, so 519 bus wires cross any point of the spine
  (runs `dmw_top-grt-bus`, `dmw_top-bcast-beats`);
- the top's tree after repair: setup +6.8 ps at SS, hold +10.0 ps at FF,
  skew 58.7 ps, utilization 51.5% and SLVT 6.4% by the floorplan check
  (run `dmw_top-bcast-beats`);
- the top's global routing without overflow (review row R13), now with
  repair on the global routes' parasitics in the flow (run
  `dmw_top-bcast-beats`);
- the top's clock-domain crossings, listed in its configuration; the
  crossings check passes on the routed trial's netlist (7 of 7);
- scan shift (45 chains) and the four-state run pass on the routed
  trial's final netlists (one-beat RTL);
- the own checks (flat timing, clock skew, scan shift, four-state run), each
  with a self-test that fails on a damaged input; the four-state run of the
  RTL and its self-test run in CI.

Open, each listed in `signoff/pending`:

- the top's detailed routing: the flow's own global route left 71,250
  markers after the first pass and 453 after the twenty-seventh, and was
  still routing at this landing; 529 of the 541 markers after the
  twentieth pass lie in the front band beside the SRAMs' pin faces, 255 of
  them in a strip 4 to 7 um east of the queue SRAM's (run
  `dmw_top-bcast-beats`); an early run of the two-beat RTL fell to 6,979
  markers after seven passes and 3,893 after eleven (run
  `dmw_top-bcast-beats-early`), against 19,020 after seven with one beat;
- the top's timing on routed wires: on the global routes of the flow after repair, setup +4.6 ps at SS and hold +0.5 ps at FF, under the 10 ps that hold repair keeps, and skew 77.6 ps at SS (run `dmw_top-bcast-beats`); setup -510.0 ps at SS
  and hold -50.1 ps at an input port on the routed trial of the one-beat
  RTL, and flat skew 164.0 ps at SS there;
- the top's electrical and clock slew limits on the routed trial (2,660
  slew and 57 capacitance misses at SS, 192 clock pins over 60 ps at TT);
- the top's drop with the new spine grid on a routed top (7.14% on the
  routed trial with the old grid);
- the top's size: set-up needs eight multipliers at one ray every two
  cycles, so the top is four times its estimate and above the size limit;
- a sign-off run of a top that the flow builds itself: every top figure
  from a routed database comes from the trial of the one-beat RTL, which
  `make` does not rebuild;
- `make signoff` has not been run through from a clean checkout; this
  landing rebuilt the tile to GDS and the top to global routing from an
  empty build folder on a new machine;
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
| `make ci` | the test command that CI runs (17.6 minutes from a clean clone of e2cef75 on this machine with an empty HOME and 4 threads beside other runs; 16.3 minutes with 12 threads on an earlier commit): model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the tile's flow through global placement with its checks, `signoff run --early` on both levels, and the floorplan check with its self-test |
| `make bench` | builds the bench with Verilator and runs its ten runs |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make top-place` | the flow of each level to placement, each stage from the saved database of the stage before |
| `make floorplan-check-tile`, `make floorplan-check-top` | the floorplan and scan check on a placed database |
| `make tile-route`, `make tile-final`, `make tile-signoff` | the tile's routing with its clean-up and ECO stages, its GDS, and its sign-off run |
| `make top-route-probe` | five rounds of global routing on the placed top, to judge a floorplan |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, outside CI; it goes on past a failing run and ends with an error if any failed |
| `make checks`, `make check-selftests` | flat timing, clock skew, scan shift and four-state run on the final databases, and their self-tests (Own checks document) |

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
