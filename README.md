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

![dts_tile after detailed placement](runs/dts_tile_place.png)

![dts_top after detailed placement](runs/dts_top_place.png)

## Status

The RTL, the reference model, both testbenches, the constraints and the
flow exist at full size. The tile has been taken through clock tree
synthesis and global routing and is in detailed routing. The top has been
placed but misses its timing target. Neither level has had a whole
sign-off run, so nothing is signed off. Figures name their run in
`runs/runs.rst` and the commit they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock, tile | 924 ps (1.082 GHz) at SS | +11.4 ps setup, +9.0 ps hold (FF) after clock tree and global route | T4, 10d6011 |
| compute clock, top | 924 ps at SS | -430.6 ps after detailed placement, worst paths in the reset distribution (open) | T3, 937514d |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`) | CI run, 5bbdcf4 |
| seeds against the model | bit-exact | every seed of the 12 top and 10 tile runs matched | CI run, 5bbdcf4 |
| stub pin to tile buffer | at most 6 cycles | 5 | design |
| tile seed register to seed pin | at most 6 cycles | 5 | design |
| mutants | 26 of 30 and 14 of 20 | tile passes; top 25 of 30 (open) | CI run, 5bbdcf4 |
| tile size | 24,000 cells planned | 53,278 cells, 7,097 um2 at STUB_DEPTH 8 | T1 |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um | T1 |
| top die | channels at most 12 um | 591.4 x 362.6 um, channels 11.66 and 11.88 um | T3 |
| SLVT share | at most 32% per level | tile 15.1%, top 12.8% | T4, T3 |
| M6 and M7 straps | at most 10% of tracks | 8.0% and 7.8% | T2 |
| sign-off | SIGNOFF PASS at both levels | not run | |

Open items are listed in `tb/pending` and in the closing section of each
run record. The main ones are the top's placed timing, the top mutants, the
routed tile and its views, the top's clock tree and routing, and the whole
sign-off run at both levels.

## Running

The project needs the installed `signoff` command, which is its sign-off,
together with Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. `.ci/run` installs what is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants` on both levels, the tile through global placement and `signoff run --early` on each level |
| `make tile-place` | the tile from RTL to detailed placement in `build/dts_tile/` |
| `make top-place` | the top from RTL to detailed placement in `build/dts_top/` |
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
