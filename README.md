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

![dts_tile routed and filled](runs/dts_tile_final.png)

![dts_top after detailed placement](runs/dts_top_place.png)

## Status

The tile `dts_tile` is routed to GDS and signed off: its whole sign-off
run ends in SIGNOFF PASS. The top `dts_top` has a balanced clock tree with
hold met at both corners (T11: port registers within 32.7 ps of the mean at
SS, -58.4 ps setup on stub inputs after the tree's repair). Its global
route reaches the repair stage without overflow, but the whole global
route of a repaired placement has not yet ended: in T10 the column feet
held 100% cell area after the tree and hold repair, which the legalization
fix and the lower placement density of T11 bring to 75%. The top's
detailed routing, GDS and whole sign-off run are still open
(`runs/top_backend.rst`). The RTL is frozen at ff33841, the last commit
that changed `rtl/` (specification, RTL freeze). Figures name their run in
`runs/runs.rst` and the commit they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock, tile | 924 ps (1.082 GHz) at SS | +9.4 ps setup (SS), +4.9 ps hold (FF), routed and extracted | T6, 3a31ee2 |
| compute clock, top | placed within -46 ps at SS | -96.1 ps setup after detailed placement at density 0.55 (a column-1 FIFO read select, open); +120.1 ps at 0.75 in T8 | T11, dddaf4b |
| top clock tree | port registers within 46 ps of the mean | 32.7 ps (SS) and 15.5 ps (FF); after the tree's repair -58.4 ps setup (stub inputs, open) and +9.3 ps hold | T11, dddaf4b |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | T6 sign-off, 70ed551 |
| top sign-off | SIGNOFF PASS | not run, no routed top (open) | |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`) | CI run, 7af10f7 |
| seeds against the model | bit-exact | every seed of the 12 top and 10 tile runs matched | CI run, 7af10f7 |
| stub pin to tile buffer | at most 6 cycles | 5 | design |
| tile seed register to seed pin | at most 6 cycles | 5 | design |
| mutants | 26 of 30 and 14 of 20 | top 28 and 19, tile 30 and 19 | CI run, 30a1622 |
| coverage | 90% of lines and branches | top 99.1% and 98.5%, tile 98.7% and 98.3% | CI run, 30a1622 |
| tile size | 24,000 cells planned | 53,278 cells, 7,096.7 um2 at STUB_DEPTH 8 (7,699.4 um2 with scan flops) | T1; the same at RTL freeze, ff33841 |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um | T1; the same at RTL freeze, ff33841 |
| tile power | | 11.66 mW on the tile workload | T6 sign-off |
| tile static drop | 1% | 0.46% | T6 sign-off |
| top die | channels at most 12 um | 591.4 x 371.8 um, band 33.5 um, channels 11.66 and 11.88 um | T8 |
| SLVT share | at most 32% per level | tile 15.1%, top 12.6% | T6, T8 |
| M6 and M7 straps | at most 10% of tracks | 8.0% and 7.8% | T2 |
| M6 across the centre line | about half the tracks over the bottom row | 246 of 1,980 free tracks (12%), first global route after the clock tree, no overflow | T11, dddaf4b |

Open items are listed in `signoff/pending`, `tb/README.rst` (surviving
mutants) and in the closing section of each run record. The main ones are
the top's global route of the repaired placement, its routing and GDS,
and its whole sign-off run.

## Running

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile through global placement, `signoff run --early` on each level, the floorplan and scan target checks and the four-state reset simulation |
| `make tile-place` | the tile from RTL to detailed placement in `build/dts_tile/` |
| `make top-place` | the top from RTL to detailed placement in `build/dts_top/` |
| `make tile-views` | the tile to GDS, with its LEF and its SS, TT and FF views |
| `make signoff` | both levels to GDS, then `signoff run` on each level and the project's own checks (`checks/README.rst`) |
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
