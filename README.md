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

![dts_top routed and filled, T26p (RTL of 6116824, without the bunched-triplet mend), through the ECO's full stage and the last swap stage (not signed off)](runs/dts_top_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock, tile | 924 ps (1.082 GHz) at SS | T27: +18.6 ps setup (SS), +4.3 ps hold (FF), routed and extracted, 61,795 cells, 0 router violations; T26 before the mend +17.4 ps and +3.7 ps | T27 finish report, tile RTL of 78c15a6 (built at ef21a6f); T26 (66dd6a9) |
| compute clock, top | 924 ps (1.082 GHz) at SS | T26p (RTL of 6116824, without the bunched-triplet mend): setup met, +5.7 ps (SS); hold -8.4 ps at SS (3 endpoints, -19.2 ps in all, a tile seed output into a foot's leaf FIFO) and met at FF (+5.0 ps finish report), open. T26s before it: hold -27.7 ps (SS, 260 endpoints) and -10.4 ps (FF, 196); T27 of the mended RTL +9.0 ps setup and +7.9 ps hold (SS) at its kept guides, not routed; flat timing of T26s +18.8 and -27.6 ps (SS), +214.1 and -10.5 ps (FF) | T26p sign-off run of slack and electrical (`runs/signoff_dts_top_T26p_partial.txt`) and finish report, e055b6d; T26s whole sign-off run and `make check-flat`, 09d4a27 |
| top clock tree | port registers within 46 ps of the mean | T26s: clocks passes, port registers within 19.5 ps of the mean at SS (15.5 ps at FF), clock slew at most 34.3 ps at TT; the tiles -8.6 to -4.0 ps from the registers' mean at SS and 11.1 to 22.1 ps after it at FF after the swap stages | T26s whole sign-off run, 09d4a27; ECO log |
| tile sign-off | SIGNOFF PASS | T27 (RTL of 78c15a6): SIGNOFF FAIL, 27 checks passed, electrical failed (17 slew pins at SS, worst 0.3275 ns, 28 at FF, all on one net of `u_config`), 6 not applicable; T28's post-route repair stage for that net did not finish its route; the tile of the earlier RTL SIGNOFF PASS, 28 checks passed | T27 tile sign-off run, ef21a6f (`runs/signoff_dts_tile_T27.txt`); T26, 3c1ff16 (`runs/signoff_dts_tile.txt`), and again with the same figures on T26n (1d7e575) and T26p (69ba4ef) |
| top sign-off | SIGNOFF PASS | not signed off, and no top layout of the mended RTL is finished (T27 stopped at its kept guides). T26p has had only a run of slack and electrical: both open (hold above; 208 pins over the slew limit at SS, 22 at TT, 35 at FF, 140 of those at SS tile pins, worst `u_tile_10/scan_en` 1.361 ns). Its last whole run is of T26s: SIGNOFF OPEN, 27 checks pass (drc, lvs, ir, clocks, rtl, equiv, gatesim, mutants, coverage and the rest), slack and electrical (490 slew pins at SS) open (`runs/signoff_dts_top_T26s_whole.txt`) | T26p run of two checks, e055b6d; T26s whole sign-off run, 09d4a27 |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`); on the bunched-triplet input of Throughput and budget 448 in every tile and event, ABORTED 0 and 0 freeze cycles (`+test=bunched`, end of `workload`), and over 200 generator starts no abort and one tile frozen for 4 cycles (`make check-bunched` and a sweep, `runs/rtl_bunched.rst`); one tile keeping every triplet sends 1,792 of 1,792 seeds in four events with 0 freeze cycles and no abort (`+test=burst`, its `dense_sector` part) | bench check of the top function run, 78c15a6; the sweep on 78c15a6 |
| seeds against the model | bit-exact | every seed of the 12 top and 12 tile runs matched, including the `reciprocal` and `tile_reciprocal` cases, on which each reciprocal-table entry 1 to 127 one off or with one of bits 0 to 14 inverted changes a seed; the table fault of entry 101 (648 read as 647) fails the `latency` and `tile_extremes` runs (`runs/rtl_reciprocal.rst`) | F3 bench and faults checks, 2e692b2; F4 clean-clone CI, 39c822e (RTL of 78c15a6) |
| stub pin to tile buffer | at most 6 cycles | 5 (291 samples, `make check-latency`) | RTL of eacb330, run at 09d4a27 |
| tile seed register to seed pin | at most 6 cycles | 5 (`make check-latency`) | RTL of eacb330, run at 09d4a27 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 19 of 20 (T26s); tile 30 of 30 and 19 of 20 (T26) | T26s whole sign-off run, 09d4a27; T26 tile sign-off, 3c1ff16 |
| coverage | 90% of lines and branches | top 99.1% and 98.5% (T26s); tile 99.5% and 99.0% (T26) | T26s whole sign-off run, 09d4a27; T26 tile sign-off, 3c1ff16 |
| tile size | 24,000 cells planned | 53,283 cells at STUB_DEPTH 8 (T26, eacb330); 53,278 cells, 7,096.7 um2 at RTL freeze (7,699.4 um2 with scan flops) | `make size-table` on T26; T1, 0edb036; ff33841 |
| placed cells | 305,000 planned for all levels | 12 x 60,212 + 59,019 = 781,563, 2.56 times the plan (`make size-table`; the top through the ECO's full stage, RTL without the mend); T27 top at its kept guides 87,177 cells with the twelve-entry link FIFOs, not finished | T26p, e055b6d; T27 kept guides, ef21a6f |
| tile timing views | not optimistic against flat timing | passes on T26p: `make check-models-tile` at the slews that the routed top brings to each tile pin (largest 1.361 ns at SS and 1.453 ns at FF, at `u_tile_10/scan_en`, which has no arc in the views) finds the views at most 0.1 ps optimistic at SS and 0.0 ps at FF (bound 1 ps). The views hold each check as a table over the input slew (8810dc3) and give each data input a 320 ps `max_transition` (7844d67). On T26s, repaired without that limit, the check failed by 4.7 ps of hold at SS at `scan_in` pins with slews up to 2.16 ns; on views with one value a check (`make tile-views-single`) it fails by 302.4 ps of setup at SS. Flat timing of T26s agrees with the views within 4.8 ps of setup and 0.1 ps of hold | T26p `make check-models-tile` on its slack and electrical run's parasitics, a53bbcc; T26s checks, c34a187 to c0d7c48 (models) and 09d4a27 (flat timing) |
| top timing models | not optimistic against flat timing | rewritten from derated flat timing: `make check-models-top` passes at SS and FF on the tree stage with placement estimates (before: hold 91.9 ps optimistic at SS, 49.2 ps at FF); not yet written from a routed top | T17 tree stage (eba1f8b), models of 1275c5c |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um | T1, 0edb036; the same at RTL freeze, ff33841 |
| tile power | | 11.68 mW on the tile workload (T27); 11.50 mW in T26 | T27 tile sign-off run, ef21a6f; T26, 3c1ff16 |
| tile static drop | 1% | 0.59% (4.15 mV) | T26 tile sign-off, 3c1ff16; 0.46% in T6 (70ed551) |
| top static drop | 2% | VDD 1.34% (9.38 mV) and VSS 1.31% (9.19 mV) at `u_tile_4`, with the tiles' power | T26s whole sign-off run, 09d4a27 |
| top power | | 147.1 mW on the workload at TT, 138.1 mW of it in the tiles | T26s whole sign-off run, 09d4a27 |
| top die | channels at most 12 um | 591.4 x 416.6 um, band 78.3 um (T27 floorplan, twelve-entry link FIFOs); 591.4 x 386.6 um before (T26s); channels 11.664 to 11.880 um (T27 `make check-floorplan-top`) | T27 floorplan, ef21a6f; T26s, 09d4a27 |
| SLVT share | at most 32% per level | tile 14.8%, top 10.2% of the final layouts' cells (`make check-final`); T27 tile 14.0% (finish report), top 11.4% at its kept guides | T26p tile and top, e055b6d; T27, ef21a6f |
| M6 and M7 straps | at most 10% of tracks | 7.5% and 7.8% on the T13 grid (8.0% and 7.8% before) | T13 rebuild, 8fc84d7; T2, 49a8da3 |
| M6 across the centre line | about half the tracks over the bottom row | 280 of 1,996 free tracks (14%), first global route of the rebuilt top | T15, 5d879a5 |

## Status

The RTL of both levels is that of 78c15a6 and ef21a6f. A tile with two or more
seeds in its seed FIFO raises `seed_backlog`, both merges serve backlogged
tiles first, and each column's link FIFO has twelve entries, so bunched kept
triplets no longer abort an event: the `bunched` run (end of `workload`)
and `make check-bunched` fail on 6116824 (tile 3 ABORTED 1, TRIPLETS_MIN
427) and pass on 78c15a6, and a sweep of 200 generator starts aborts none
(`runs/rtl_bunched.rst`). Every entry of the reciprocal table from 1 to
127 is now seen in the seeds of the `reciprocal` and `tile_reciprocal`
cases, which a one-off entry 101 did not reach before
(`runs/rtl_reciprocal.rst`); RECIP(0) cannot reach any output, and an
inverted bit 15 of an entry is not tested. The top has 56 scan chains of its own for the
larger link FIFOs (ef21a6f). Before them both levels carried the RTL of
eacb330 and the top's 44 chains of 66dd6a9.

The tile of this RTL is T27: routed with 0 violations (188.8 minutes on 8
threads) and finished at +18.6 ps setup (SS) and +4.3 ps hold (FF), 61,795
cells. Its whole sign-off run ends SIGNOFF FAIL with 27 checks passed and
electrical failed (`runs/signoff_dts_tile_T27.txt`): 17 pins over the
0.32 ns slew limit at SS (worst 0.3275 ns) and 28 at FF (0.3453 ns), every
one a load of one read-address decode net of `u_config` that a BUFx10 drives
to 90 loads. The tile flow now has a repair stage after the detailed route
(`make tile-route-repair`, 174bcc8) for every net that the route leaves over
a slew or capacitance limit. On T28, the same route rebuilt at 174bcc8, it
read the same 28 pins, inserted one buffer and took the wires off 4 nets,
but the router's incremental run of those nets did not finish: it stopped
twice with DRT-1231 on the scan-enable pin of a flop whose net kept its
wires, and the third attempt ended with the session. The tile of this RTL
is therefore not signed off. The tile of the earlier RTL was signed off at T26
(SIGNOFF PASS, 3c1ff16) and again on its rebuilds T26n and T26p. The views
carry each setup and hold check as a table over the input slew (8810dc3),
written one corner a session, and give each data input a 320 ps
`max_transition` (7844d67), so that the top's repair and its sign-off see a
slow edge at a tile pin.

The top is not signed off, and no top layout of this RTL is finished. T27
reached its kept guides on the T27 tile's early views (0 overflow, setup
+9.0 ps and hold +7.9 ps at SS, 87,177 cells, die 591.4 x 416.6 um with the
link merges' larger strip); its first detailed route did not fit in the
session. T28 (174bcc8) built it again to its kept guides with the tree
stage's and global route's repairs judging `scan_en` with its case analysis
lifted (`flow/top/scan_case.tcl`): the same setup and hold, 87,179 cells.
Its first detailed route did not finish in the session either. The last finished top layout is T26p (e055b6d), which carries the
RTL of 6116824, without this mend: T26 rebuilt with the ECO's full stage
applied as a patch to its kept guides and routed once (96.7 minutes on 14
threads, 0 violations), then the last swap stage. On T26p a sign-off run of
slack and electrical alone (`runs/signoff_dts_top_T26p_partial.txt`) finds
setup met (+5.7 ps at SS), hold met at FF and missed by 8.4 ps at SS on 3
endpoints (a tile seed output into a foot's leaf FIFO), and 208 pins over
the slew limit at SS, 140 of them tile pins, worst the `scan_en` inputs of
six tiles (up to 1.361 ns), and 42 at the inputs of the full stage's own
slew buffers; `make check-models-tile`, `check-final`, `check-pins-final`
and `check-scan-top` (332 chains) pass on it. The sign-off figures above
that name T26s come from T26s (c34a187), T26's route through the swap
stages without the full stage, whose whole sign-off run at 09d4a27 ends
SIGNOFF OPEN with 27 checks passing and slack and electrical open. The
patch of T26p's full stage is kept in `flow/top/retired/` and runs at
6116824; for T27, `make top-final` makes the full stage on a first route
(`TOP_ECO_2_EDIT_FROM=route`, now the default) until `make top-eco-patch`
writes a patch for the new guides.

Open (figures in `signoff/pending`, `runs/runs.rst` and
`runs/top_backend.rst`):
- tile electrical on T27: one read-address decode net of `u_config` over
  the slew limit (28 pins, worst 0.3453 ns at FF); the post-route repair
  stage exists, but its incremental route stopped twice with DRT-1231 on
  T28 and has not finished; the global route's repair now splits nets of
  over 32 loads (e502fbd), which on T28's global route split that net and kept setup
  within 0.3 ps, but no route has been made with it yet, so the tile's
  final views and sign-off wait on the next route;
- the top layout of the mended RTL: T27's first route, the ECO's stages,
  its second route and finish, and then every top check below on it;
- top slack: hold at SS from the tile seed outputs into the feet's leaf
  FIFOs (-8.4 ps on T26p), left by the full stage's route;
- top electrical: slews at tile pins (`stub_data`, `cfg_wdata`) and at the
  full stage's slew buffers, which came with T26p's second route, and at
  the tiles' `scan_en` pins, whose net the repair left on both routes
  because the SDC holds `scan_en` by case analysis (reasoned; the top's
  repairs after placement now lift it, and the ECO's full stage keeps a
  fifth of slew and capacitance room, neither yet measured on a routed
  top);
- the whole sign-off run, flat timing (`make check-flat`) and the hand-off
  of the top's successor to T26p;
- the top's timing models (`make check-models-top`) are not written from a
  routed top;
- one `make signoff` that ends with a final top.

The RTL was frozen at ff33841. The changes after it, each with its reason
in the specification's RTL freeze section: the column merge ties the sector
bits that every row of a column shares (959e8e4 and 38aaa80), which removes
the `[[retimed]]` entry; the leaf FIFO keeps its read pointer in four
copies (8272722); five seed credits, five-entry leaf FIFOs, the abort count
of a held triplet and separate read pointer copies (eacb330); 44 top
scan chains for the extra flops (66dd6a9); the tile's `seed_backlog`, the
merges' priority for backlogged tiles and twelve-entry link FIFOs
(78c15a6); and 56 top scan chains for the link FIFOs' flops (ef21a6f).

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
| `make layouts` | both levels to GDS with two jobs, the top's stages up to its detailed route on the tile's early views beside the tile's route, then the first route, the ECO's swap and full stages and a second route from the edit stage's guides (`TOP_ECO_2_EDIT_FROM=patch` takes the full stage's edits from a committed patch instead) |
| `make top-eco-patch` | writes the ECO's swap and edit stages' changes against the kept guides as `flow/top/eco_2_edit.patch`, after `make top-eco-2-edit TOP_ECO_2_EDIT_FROM=route`; the patch of T26p (RTL of 6116824) is kept in `flow/top/retired/` |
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
