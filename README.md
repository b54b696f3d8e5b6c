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

![Routed dmw_top: the SRAM column on the west edge, the front band beside it, the spine between a row of seven tiles and a row of nine, and the keep-out in the north-east corner](doc/images/dmw_top_routed.png)

The routed top of run `dmw_top-front` (flow of commit 577e92d), drawn
from its GDS by `make layout-image`. The three SRAMs stand on the west
edge with the queue between the height halves, the top's own cells (grey)
fill the front band and the spine, and the tiles are numbered as in the
RTL. Placement blockages are hatched, the keep-out among them, and the
top's own M5, M6 and M7 wiring is drawn faintly in red, green and violet.

## Targets and results

Every figure names the run that made it. The routed top's figures come
from run `dmw_top-front`: the RTL of 4f02448 with the batch-order mend,
the constraints of 393e8f4 with the SRAM check derate and the flow of
commit 577e92d, built from the synthesis and floorplan of run
`dmw_top-order` (same inputs) with 6 threads and routed in detail with
7, its final stage run again with the flow of 0d92d88, which renames 13
nets and changes no cell or wire (record in `runs/dmw_top-front.rst`).
The flow pins detailed routing to 8 threads (`TOP_ROUTE_CORES`), so a
rebuild from a clean checkout routes the top differently from that run.
The tile's figures come from the flow of commit 872687e (rebuilt
unchanged at 3a478cf in run `dmw_tile-order`, and again at f1800a8 in
run `dmw_tile-spacing` with the same figures, whose sign-off with the
spacing deck passes). The run record History of
the floorplan and the flow gives the changes that led to each figure.

| item | specification | measured | run, commit |
|---|---|---|---|
| tiles | 12 to 16 | 16 | bench `workload`, CI on e2cef75 |
| batch rate | one 16-ray batch per 32 cycles | 31.9 cycles a batch | bench `workload`, CI on e2cef75 |
| step rate | 16 steps a cycle | 16 at the peak, mean 6.30 | bench `workload`, CI on e2cef75 |
| results against the model | bit for bit | eleven runs pass, every tag once, and results leave in batch order (`batch_order`, which fails on the RTL before the mend) | `signoff run --only bench` on 5f9bd9f; CI on ece28b7 |
| coverage | 90% lines and branches | 100% and 100% (1,119 lines, 632 branches) | `signoff run --only coverage` on 5f9bd9f |
| mutants | 26 of 30, 14 of 20 | top 27 of 30 and 20 of 20, tile 29 of 30 and 19 of 20, every survivor traced as equivalent (Verification, section Mutants) | `signoff run --only mutants` on 5f9bd9f (top); `dmw_tile-order` (tile) |
| tile size | about 24,000 cells (corrected plan 13,000), sign-off setting 26,000 | 13,094 synthesized, 15,209 placed and routed | `dmw_tile-rebuild`, f4020ab |
| top size | about 16,000 cells of its own (corrected plan 64,000), sign-off setting 128,000 | 63,572 synthesized; sign-off's size check passes on the routed top; 81,684 cells in the flow's count after the timing ECO | `dmw_top-front`, 577e92d |
| clock, tile | 850 MHz at SS | setup +182.1 ps at SS (sign-off) | `dmw_tile-order`, 3a478cf |
| clock, top | 850 MHz at SS | setup -26.9 ps at SS at 3 of 41,988 endpoints, broadcast record bits into tile 15 (sign-off); flat -51.5 ps | `dmw_top-front`, 577e92d |
| hold | met at SS and FF | tile +4.4 ps at SS and +3.9 ps at FF (sign-off); top -5.7 ps at FF at 8 endpoints on scan hops between broadcast flops (sign-off), flat -10.7 ps at SS and -5.7 ps at FF | `dmw_tile-order`, 3a478cf; `dmw_top-front`, 577e92d |
| uncertainty, derates | 35 ps setup, 10 ps hold, 5% | in every SDC; the SRAMs' delays and timing checks derated by 10% in both top modes (setup and hold of an SRAM input 55.0 ps where the library gives 50.0; on the routed top the write enable of `u_heights.u_half0`'s SRAM meets them by 357.1 ps at SS and 30.4 ps at FF); `signoff --early` sdc passes on both levels | CI on ece28b7; `dmw_top-order`; final report of `dmw_top-front`, 577e92d |
| port budgets | 470, 590, 530 ps, ring 4 ns | in the top SDC from the mean clock arrival | CI on 6419249 |
| skew | 100 ps across top and tiles | 87.5 ps at SS and 57.9 ps at FF over every flop and SRAM clock pin; the SRAMs +2.7 to +13.8 ps (SS) and +17.0 to +23.7 ps (FF) from the top flops' mean, within the 30 ps of review row R12 | `check-skew` and final report on `dmw_top-front`, 577e92d |
| SLVT share | at most 35% | tile 0.6%; top 7.4% after the timing ECO | `dmw_tile-order`; `dmw_top-front`, 577e92d |
| utilization | tile 58%, top 52% | tile 68.3% routed (sign-off); top 47.4% placed, under the floorplan check's 49% floor, and 51.5% after the tree, which passes; latest top 46.8% placed and 50.2% of the regions after the tree | `dmw_tile-order`; `dmw_top-bcast-beats`, 19e5dc9; floorplan check and tree report of `dmw_top-order`, 3a478cf |
| plain channels | at most 12 um | 2.16 um | floorplan check |
| outline | about 2:1, die area at most 93,020 um2 (top) and 3,192 um2 (tile) | top 426.384 x 218.16 um (93,019.9 um2, 1.95:1), tile 38.88 x 82.08 um (3,191.3 um2); the die-area goals joined the limits after these runs | `dmw_top-rebuild`; `dmw_tile-rebuild` |
| keep-out | 80 x 80 um, north-east | clear, blocked, M1 to M4 obstructed | floorplan check |
| pin sides | west, east, south | as planned | floorplan check |
| scan chains | about 1,500 flops at most | tile 2 x 962; top 12 chains of 1,264 or 1,265 and a ring chain of 343 | floorplan check, `dmw_top-bcast-beats`, 19e5dc9 |
| layers | tile M1 to M5, top to M7, M8 and M9 power | tile on M2 to M5, routing check passes; top on M2 to M7 with M8 and M9 power, routing check fails on its 322 markers | `dmw_tile-rebuild`; `dmw_top-front`, 577e92d |
| tile routing | no marker | none; routing, DRC and LVS pass | `dmw_tile-order`, 3a478cf |
| spacing at short edges | no gap under 18 nm on M1 to M3, whatever the edges' lengths (the kit's spacing rules) | tile: none (sign-off's own deck and `check-spacing`); top: not measured, no routed top having been built since the deck came; gaps on M1 at 3 places and on M3 at 6 and more were reported in the routed top of a clean checkout of 7313a5f, all but one in the south half of the spine, three within 7 nm of a supply stack's M3 landing | `dmw_tile-spacing`, f1800a8; run record Spacing deck at short edges |
| top routing | no overflow, no marker | global route without overflow (1,728,148 um); detailed routing leaves 322 markers after 17 passes, 244 of them in one spot of 8 by 8 um where the spine meets the channel west of tile column 5 and 67 in the front band; DRC finds spacing misses and LVS 54 shorts there | `dmw_top-front`, 577e92d |
| scan shift | every chain shifts | tile 2 of 2 (1,924 flops), top 45 of 45 (46,050 scan flops, the tiles' included) on the final netlists | `check-scan-shift` on `dmw_top-front`, 577e92d, final stage of 0d92d88 |
| static IR drop | 3% (tile 0.5%, top 2.5%) | tile 0.31% (`dmw_tile-order`); top within 2.5% on VDD and VSS (sign-off) | `dmw_tile-rebuild`; `dmw_top-front`, 577e92d |
| flat timing of stall and broadcast | single cycle, no exception | no exception covers a stall or broadcast path; stall paths meet; spine-to-tile setup misses at SS (worst -51.5 ps into tile 15); hold -10.7 ps at SS and -5.7 ps at FF | `check-flat-timing` on `dmw_top-front`, 577e92d |
| four-state after reset | no control output unknown | passes on the RTL and on the final netlists | `check-four-state` on `dmw_top-front`, 577e92d, final stage of 0d92d88; CI |

## Signed off and open

**The tile is signed off. The top is not, and neither is the block.**

The tile ends SIGNOFF PASS with 28 checks passed, the die-area goal
among them, rebuilt from an empty build folder on a new machine at
3a478cf with 10 threads, whose tile flow and RTL are those of commit
872687e (run `dmw_tile-order`, excerpt in `runs/dmw_tile-order.txt`, with
the same figures as `dmw_tile-closure` and `dmw_tile-rebuild`). Rebuilt
again from an empty build folder at f1800a8 (run `dmw_tile-spacing`,
10 threads), it gives the same cells, area and routing, and its sign-off,
now with the spacing deck over the whole GDS, ends SIGNOFF PASS with 27
checks passed; its figures equal those recorded (excerpt in
`runs/dmw_tile-spacing.txt`).

Sign-off's drc check runs the flow's KLayout deck, which lets a gap under
18 nm on M1 to M3 pass where it meets an edge shorter than 36 nm (its
18 nm rule drops such markers, and its longer rules drop those that
touch an edge of 36 nm or more), and on the top it runs that deck on 190
of the die's 946 windows of 10 um, drawn by `--seed`. The project's
spacing deck (`scripts/spacing.drc`, Own checks, section Spacing at short
edges) measures every such gap, and sign-off runs it over each level's
whole GDS as an own deck. The other rules of the flow's deck still run on
the drawn windows alone; no check of the project covers the rest of the
top's die for them.

The top of run `dmw_top-front` was built to GDS and signed off in full
(`signoff run signoff/dmw_top.toml -j 8 --record`, excerpt in
`runs/dmw_top-front.txt`). It ends SIGNOFF OPEN with 24 checks passed,
IR drop among them: the static drop is within 2.5% on VDD and VSS since
the denser grid over the SRAM column (commit 239ec8c), and its pending
row is taken out. The first sign-off of this top, before its final stage
was run again with commit 0d92d88, failed structure, equiv and rtl (and
the project's scan-shift and four-state checks) on loops through
scan_out[32] to scan_out[44] in the written netlist: the net of each
chain's end gate had kept the port's name when the port moved to its
buffer's net, and the netlist writer spelled it as the port. The final
stage now renames such nets; the layout is unchanged.

These stay open, each listed in `signoff/pending` with its figure:

- slack, with setup -26.9 ps at SS at 3 endpoints (broadcast record bits
  into tile 15) and hold -5.7 ps at FF at 8 endpoints (scan hops between
  broadcast flops); the SRAM inputs meet with the derated 55.0 ps setup
  and hold;
- electrical, with 270 pins over the 320 ps slew limit at SS (357 at FF),
  mostly scan enables of queue flops, and the tiles' 32 scan_out ports
  without a buffer;
- routing, DRC and LVS, at the detailed router's 322 last markers (54
  shorts in LVS), 244 of them in one spot of 8 by 8 um where the spine
  meets the channel west of tile column 5 and 67 in the front band;
- DRC, with gaps under 18 nm that sign-off's deck does not report: on M1
  at 3 places (233.3 to 235.1 um, 96.0 to 98.5 um) and on M3 at 6 places
  and more (three of them within 7 nm of the M3 landing of a VSS stack in
  the south half of the spine, one beside the front band's marker spot),
  reported in the routed top of a clean checkout of 7313a5f. They are not
  mended: no routed top has been built since the spacing deck came, since
  the build folder of `dmw_top-front` did not survive onto the present
  machine and the top's rebuild takes 5 to 6 hours after the tile's.
  Whether each is one of the router's own markers, or a gap that it does
  not see, is not yet known (run record Spacing deck at short edges);
- the project's flat timing check, with setup -51.5 ps at SS into tile 15
  and hold -10.7 ps at SS and -5.7 ps at FF;
- the project's views check, on the top's timing models at SS and FF (12
  misses each): the model has no setup arc of scan_en (5,582.2 ps in
  flat timing), and 62 of 1,302 figures lie off flat timing by more than
  1% or 2 ps, all on scan ports (worst 21.8 ps, hold of scan_in[21]).

The project's skew, scan-shift and four-state checks pass on this top:
87.5 ps at SS and 57.9 ps at FF over every flop and SRAM clock pin, the
SRAMs within 13.8 ps (SS) and 23.7 ps (FF) of the top flops' mean; 45 of
45 chains shift; no control output is unknown after reset.

What made this top route where run `dmw_top-order` did not (record
`runs/dmw_top-front.rst`): that run's front band was 85 to 97% full on
its global routes and the split at the middle column, where commit
b6b7929 had set the spine stage, 80 to 89%, and 74% of its router's
markers lay there. Commit 577e92d holds global placement to 65% of the
front band's sites, freeing them for the cells that repair adds later,
and starts the broadcast chains beside their driver at the west end of
the spine again. Its detailed routing ran 75,554, 34,798 and 34,280
violations in the first passes (`dmw_top-order`: 150,655, 112,523 and
120,096) and ended with 322 after pass 16. A probe that kept the stage at
the split with room held for it (`dmw_top-stage-reserve`) stopped in
global routing on a wrapped usage count of the router (GRT-0229). The
clock is routed first and its cells held through legalization (commits
bebe0ee and d73fa31, runs `dmw_top-clock-first` and `dmw_top-clock-held`).

The earlier routed top, run `dmw_top-rebuild` (flow of 70a2c91, excerpt
in `runs/dmw_top-rebuild.txt`), predates both repairs of the batch order
and the SRAM check derate; its figures are in its record.
`spine_stages.tcl` (the mid-spine stage) ran in the flow of commits
b6b7929 to d73fa31 and stays in the tree unused. The hand-off views
(`make views`) were written from this top; their check passes on the
tile's views and fails on the top's as listed above. No view is
committed, so sign-off lists no `[[rebuilt]]` view.

`make signoff` has not been run in one go from a clean checkout. Its parts
were run one after another from an empty build folder in runs
`dmw_tile-rebuild` and `dmw_top-rebuild`. From an empty build folder the
tile takes about 2 hours 15 minutes to its GDS with 10 threads (run
`dmw_tile-order`) and the top about 5 to 6 hours more, most of it in the
repair on the global routes and in detailed routing.

## Using the repository

Tools that the project needs, all on the `chip` machine: the machine's
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and Python 3.11.

CI runs `.ci/run`, which checks for the tools, installs bc, rsync and
Icarus Verilog where they are missing, and then runs the six steps of
`make ci` one after another, stopping at the first that fails. It took
22.6 minutes on a clean clone of 43e0c4a with an empty environment
(no `PYTHON_EXE`) and 8 threads, beside the top's placement, and 16.3
minutes on 1b3316c beside the top's detailed routing.

| command | what it does |
|---|---|
| `make ci` | the steps that CI runs: model tests, case check, `signoff run --only lock,design,bench,coverage,mutants` on the top and `lock,design,bench,mutants` on the tile, the four-state run of the RTL with its self-test, the spacing deck's self-test, the tile's flow through placement with its checks, the floorplan check with its self-test, and `signoff run --early` on the tile's placed database and the top's synthesized netlist |
| `make bench` | builds the bench with Verilator and runs its eleven runs |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` from the model |
| `make tile-place`, `make top-place` | the flow of each level to placement, each stage from the saved database of the stage before |
| `make floorplan-check-tile`, `make floorplan-check-top` | the floorplan and scan check on a placed database |
| `make tile-route`, `make tile-final`, `make tile-signoff` | the tile's routing with its clean-up and ECO stages, its GDS, and its sign-off run |
| `make top-route-probe` | five rounds of global routing on the placed top, to judge a floorplan |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks, outside CI; it goes on past a failing run and ends with an error if any failed |
| `make checks`, `make check-selftests` | flat timing, clock skew, scan shift, four-state run and spacing deck on the final databases and layouts, and their self-tests (Own checks document) |
| `make layout-image` | draws the picture above from the top's final GDS (`LAYOUT_IMAGE_GDS` names another) |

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
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off table, a record of each run that decided something, and the history of the floorplan and the flow |
