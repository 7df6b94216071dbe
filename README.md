# Riverbank-DTS

Riverbank-DTS is the displaced-track triplet seeder of a Level-1 track
trigger processor, for the barrel layer combination. It receives the stubs
of one phi nonant on four 42-bit stub links, sorts them by phi into twelve
sector tiles, forms seeds from stub triplets in layers L2, L3 and L4, and
returns the seeds that pass the curvature and impact-parameter cuts on two
162-bit seed links, each seed carrying its projections to L1, L5 and L6. The
block is built in ASAP7 at 1.082 GHz as two levels: the tile partition
`dts_tile`, hardened once and placed twelve times, and the top `dts_top`
with the stub router, the merge network, the APB bridge and the reset
logic.

![dts_top routed and filled, T26p, through the ECO's full stage and the last swap stage (not signed off)](runs/dts_top_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock, tile | 924 ps (1.082 GHz) at SS | +17.4 ps setup (SS), +3.7 ps hold (FF), routed and extracted, 61,882 cells, 0 router violations | T26 rebuild of the RTL of eacb330 (66dd6a9); before the repairs +9.4 ps and +4.9 ps (T25, c2d95b1) |
| compute clock, top | 924 ps (1.082 GHz) at SS | T26p: setup met, +5.7 ps (SS); hold -8.4 ps at SS (3 endpoints, -19.2 ps in all, a tile seed output into a foot's leaf FIFO) and met at FF (+5.0 ps finish report), open. T26s before it: hold -27.7 ps (SS, 260 endpoints) and -10.4 ps (FF, 196); flat timing of T26s +18.8 and -27.6 ps (SS), +214.1 and -10.5 ps (FF) | T26p sign-off run of slack and electrical (`runs/signoff_dts_top_T26p_partial.txt`) and finish report, e055b6d; T26s whole sign-off run and `make check-flat`, 09d4a27 |
| top clock tree | port registers within 46 ps of the mean | T26s: clocks passes, port registers within 19.5 ps of the mean at SS (15.5 ps at FF), clock slew at most 34.3 ps at TT; the tiles -8.6 to -4.0 ps from the registers' mean at SS and 11.1 to 22.1 ps after it at FF after the swap stages | T26s whole sign-off run, 09d4a27; ECO log |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | T26 tile sign-off run, 3c1ff16 (`runs/signoff_dts_tile.txt`), and again with the same figures on T26n (1d7e575) and T26p (69ba4ef); T25 (c2d95b1), T17 (d3a110c) and T6 (70ed551) |
| top sign-off | SIGNOFF PASS | not signed off. T26p has had only a run of slack and electrical: both open (hold above; 208 pins over the slew limit at SS, 22 at TT, 35 at FF, 140 of those at SS tile pins, worst `u_tile_10/scan_en` 1.361 ns). Its last whole run is of T26s: SIGNOFF OPEN, 27 checks pass (drc, lvs, ir, clocks, rtl, equiv, gatesim, mutants, coverage and the rest), slack and electrical (490 slew pins at SS) open (`runs/signoff_dts_top_T26s_whole.txt`) | T26p run of two checks, e055b6d; T26s whole sign-off run, 09d4a27 |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`); one tile keeping every triplet sends 1,792 of 1,792 seeds in four events with 0 freeze cycles and no abort (`+test=burst`, its `dense_sector` part) | bench check of the T26s whole sign-off run, 09d4a27 |
| seeds against the model | bit-exact | every seed of the 12 top and 10 tile runs matched | CI run, 7af10f7 |
| stub pin to tile buffer | at most 6 cycles | 5 (291 samples, `make check-latency`) | RTL of eacb330, run at 09d4a27 |
| tile seed register to seed pin | at most 6 cycles | 5 (`make check-latency`) | RTL of eacb330, run at 09d4a27 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20 (T26s); tile 30 of 30 and 19 of 20 (T26) | T26s whole sign-off run, 09d4a27; T26 tile sign-off, 3c1ff16 |
| coverage | 90% of lines and branches | top 99.1% and 98.5% (T26s); tile 99.5% and 99.0% (T26) | T26s whole sign-off run, 09d4a27; T26 tile sign-off, 3c1ff16 |
| tile size | 24,000 cells planned | 53,283 cells at STUB_DEPTH 8 (T26, eacb330); 53,278 cells, 7,096.7 um2 at RTL freeze (7,699.4 um2 with scan flops) | `make size-table` on T26; T1, 0edb036; ff33841 |
| placed cells | 305,000 planned for all levels | 12 x 60,212 + 59,019 = 781,563, 2.56 times the plan (`make size-table`; the top through the ECO's full stage) | T26p, e055b6d; T26s 780,288 (c34a187) |
| tile timing views | not optimistic against flat timing | passes on T26p: `make check-models-tile` at the slews that the routed top brings to each tile pin (largest 1.361 ns at SS and 1.453 ns at FF, at `u_tile_10/scan_en`, which has no arc in the views) finds the views at most 0.1 ps optimistic at SS and 0.0 ps at FF (bound 1 ps). The views hold each check as a table over the input slew (8810dc3) and give each data input a 320 ps `max_transition` (7844d67). On T26s, repaired without that limit, the check failed by 4.7 ps of hold at SS at `scan_in` pins with slews up to 2.16 ns; on views with one value a check (`make tile-views-single`) it fails by 302.4 ps of setup at SS. Flat timing of T26s agrees with the views within 4.8 ps of setup and 0.1 ps of hold | T26p `make check-models-tile` on its slack and electrical run's parasitics, a53bbcc; T26s checks, c34a187 to c0d7c48 (models) and 09d4a27 (flat timing) |
| top timing models | not optimistic against flat timing | rewritten from derated flat timing: `make check-models-top` passes at SS and FF on the tree stage with placement estimates (before: hold 91.9 ps optimistic at SS, 49.2 ps at FF); not yet written from a routed top | T17 tree stage (eba1f8b), models of 1275c5c |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um | T1, 0edb036; the same at RTL freeze, ff33841 |
| tile power | | 11.50 mW on the tile workload | T26 tile sign-off, 3c1ff16; 11.66 mW in T6 (70ed551) |
| tile static drop | 1% | 0.59% (4.15 mV) | T26 tile sign-off, 3c1ff16; 0.46% in T6 (70ed551) |
| top static drop | 2% | VDD 1.34% (9.38 mV) and VSS 1.31% (9.19 mV) at `u_tile_4`, with the tiles' power | T26s whole sign-off run, 09d4a27 |
| top power | | 147.1 mW on the workload at TT, 138.1 mW of it in the tiles | T26s whole sign-off run, 09d4a27 |
| top die | channels at most 12 um | 591.4 x 386.6 um (T26s); channels 11.66 to 11.88 um (T26p `make check-final`) | T26s `make check-pins-final`, 09d4a27; T26p, e055b6d |
| SLVT share | at most 32% per level | tile 14.8%, top 10.2% of the final layouts' cells (`make check-final`) | T26p tile and top, e055b6d |
| M6 and M7 straps | at most 10% of tracks | 7.5% and 7.8% on the T13 grid (8.0% and 7.8% before) | T13 rebuild, 8fc84d7; T2, 49a8da3 |
| M6 across the centre line | about half the tracks over the bottom row | 280 of 1,996 free tracks (14%), first global route of the rebuilt top | T15, 5d879a5 |

## Status

Both levels carry the RTL of eacb330 (five seed credits and five-entry leaf
FIFOs for the five-cycle credit loop, and the abort count of a triplet held
in the operand stage's output register during a freeze) and the top's 44
scan chains of 66dd6a9. The testbench runs `dense_sector` (end of `burst`)
and `tile_abort_frozen` (end of `tile_abort`) fail on the RTL before
eacb330 and pass on it (`runs/top_backend.rst`, T26).

The tile is routed and signed off: SIGNOFF PASS, T26 at 3c1ff16, and
again with the same figures on its rebuilds T26n and T26p. Its views
carry each setup and hold check as a table over the input slew (8810dc3),
written one corner a session, and give each data input a 320 ps
`max_transition` (7844d67), so that the top's repair and its sign-off see a
slow edge at a tile pin.

The top is not signed off. Its last finished layout is T26p (e055b6d):
T26 rebuilt from an empty build folder, with the ECO's full stage and the
last swap stage run to their end on the views of 7844d67. The full stage's
edits (588 hold cells, 687 slew buffers) are chosen on the first route's
extraction, and since its route stage routes every signal net again from
the guides, they are committed as a patch against the kept guides
(`flow/top/eco_2_edit.patch`, written by `make top-eco-patch`): `make
top-final` applies it and routes the top once (96.7 minutes on 14 threads,
0 violations, T26p), which the router's incremental mode never finished
(DRT-1231 in T21c, T25, T26e). On T26p a sign-off run of slack and
electrical alone (`runs/signoff_dts_top_T26p_partial.txt`) finds setup
met (+5.7 ps at SS), hold met at FF and missed by 8.4 ps at SS on 3
endpoints (a tile seed output into a foot's leaf FIFO), and 208 pins over
the slew limit at SS, 140 of them tile pins, worst the `scan_en` inputs of
six tiles (up to 1.361 ns), and 42 at the inputs of the full stage's own
slew buffers. `make check-models-tile` passes on T26p at SS and FF (the
views at most 0.1 ps optimistic). No whole sign-off run and no flat timing have been
made on T26p; the sign-off figures above that name T26s come from T26s
(c34a187), T26's route through the swap stages without the full stage,
whose whole sign-off run at 09d4a27 ends SIGNOFF OPEN with 27 checks
passing and slack and electrical open. Bump sources, the four-state
reset simulation, the path latencies and the tile's scan shift pass on T26s
(09d4a27); the top's scan shift (332 chains, 115,432 flops through the
tiles), pin order and the floorplan and flavour checks pass on T26p.

Open (figures in `signoff/pending`, `runs/runs.rst` and
`runs/top_backend.rst`):
- top slack: hold at SS from the tile seed outputs into the feet's leaf
  FIFOs (-8.4 ps on T26p), left by the full stage's route;
- top electrical: slews at tile pins (`stub_data`, `cfg_wdata`) and at the
  full stage's slew buffers, which came with T26p's second route, and at
  the tiles' `scan_en` pins, whose net the repair left on both routes
  (likely because the SDC holds `scan_en` by case analysis; not yet tested);
- the whole sign-off run, flat timing (`make check-flat`) and the hand-off
  of T26p or its successor;
- the top's timing models (`make check-models-top`) are not written from a
  routed top;
- one `make signoff` that ends with a final top.

The RTL was frozen at ff33841. The changes after it, each with its reason
in the specification's RTL freeze section: the column merge ties the sector
bits that every row of a column shares (959e8e4 and 38aaa80), which removes
the `[[retimed]]` entry; the leaf FIFO keeps its read pointer in four
copies (8272722); five seed credits, five-entry leaf FIFOs, the abort count
of a held triplet and separate read pointer copies (eacb330); and 44 top
scan chains for the extra flops (66dd6a9).

## Running

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile through global placement, `signoff run --early` on each level, the floorplan and scan target checks, the four-state reset simulation and the path latencies of the top testbench (`make check-latency`) |
| `make tile-place` | the tile from RTL to detailed placement in `build/dts_tile/` |
| `make top-place` | the top from RTL to detailed placement in `build/dts_top/` |
| `make tile-views` | the tile to GDS, with its abstract and its SS, TT and FF views |
| `make tile-views-single` | the routed tile's SS and FF views with each check at one input slew, the bad input on which `make check-models-tile` is seen to fail |
| `make layouts` | both levels to GDS with two jobs, the top's stages up to its detailed route on the tile's early views beside the tile's route, the ECO's full stage from the committed patch (`TOP_ECO_2_EDIT_FROM=route` makes it on a first route instead) |
| `make top-eco-patch` | writes the ECO's swap and edit stages' changes against the kept guides as `flow/top/eco_2_edit.patch`, after `make top-eco-2-edit TOP_ECO_2_EDIT_FROM=route` |
| `make signoff` | both levels to GDS, then `signoff run` on each level, the project's own checks (`checks/README.rst`) and the hand-off views |
| `make handoff` | the hand-off views of the final databases into `build/handoff/` (`flow/handoff/README.rst`) |
| `make size-table` | planned, synthesized and placed cells of each level |
| `bash flow/top/drop/all.sh` | the drop study of the top grid (`flow/top/drop/README.rst`) |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

`build/` holds every generated file and is not committed. Stages are redone
when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking.
- `doc/interface.rst`: ports, pin order, registers and reset behaviour.
- `doc/constraints.rst`: the timing budgets and exceptions.
- `doc/design_review.rst`: the review findings and what covers them.
- `doc/integration.rst`: notes for placing the macro on the chip.
- `runs/`: the run table and the record of each run.
