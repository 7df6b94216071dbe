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

## Status

The RTL, the reference model, both testbenches, the constraints and the
flow through detailed placement exist at full size. Neither level is routed
or signed off yet. Figures below name the run in `runs/runs.rst` and the
commit they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock | 924 ps (1.082 GHz) | tile +51.6 ps slack at SS after detailed placement, ideal clock | T1, 0edb036 |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`) | bench, 74807c2 |
| seeds against the model | bit-exact | every seed of 12 top runs and 9 tile runs matched | bench, 74807c2 |
| stub pin to tile buffer | at most 6 cycles | 5 | design |
| tile seed register to seed pin | at most 6 cycles | 4 | design |
| tile size | 24,000 cells planned | 53,278 cells, 7,097 um2 at STUB_DEPTH 8 | T1 |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um, 56.8% placed | T1 |
| SLVT share | at most 32% per level | tile 17.6% | T1 |
| sign-off | SIGNOFF PASS at both levels | not run yet | |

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
