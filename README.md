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

![dts_top routed and filled, T26s (not signed off)](runs/dts_top_final.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| compute clock, tile | 924 ps (1.082 GHz) at SS | +17.4 ps setup (SS), +3.7 ps hold (FF), routed and extracted, 61,882 cells, 0 router violations | T26 rebuild of the RTL of eacb330 (66dd6a9); before the repairs +9.4 ps and +4.9 ps (T25, c2d95b1) |
| compute clock, top | 924 ps (1.082 GHz) at SS | T26s: setup met, +15.0 ps (SS) and +209.3 ps (FF); hold -27.7 ps (SS, 260 endpoints) and -10.4 ps (FF, 196), tile seed outputs into the feet's five-entry leaf FIFOs (open, for the ECO's full stage); T25s: +40.5 ps setup, hold -6.6 ps (SS) and -5.3 ps (FF) | T26s sign-off run of rtl, slack, electrical and clocks, c34a187; T25s sign-off run, c2d95b1 |
| top clock tree | port registers within 46 ps of the mean | T26s: clocks passes, port registers within 19.5 ps of the mean at SS (15.5 ps at FF), clock slew at most 34.3 ps at TT; the tiles -8.6 to -4.0 ps from the registers' mean at SS and 11.1 to 22.1 ps after it at FF after the swap stages | T26s sign-off run of four checks and ECO log, c34a187; T25s 4 of 496 over (c2d95b1) |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | T26 tile sign-off run, 3c1ff16 (`runs/signoff_dts_tile.txt`); T25 (c2d95b1), T17 (d3a110c) and T6 (70ed551) |
| top sign-off | SIGNOFF PASS | not signed off. T26s (c34a187), four checks: rtl and clocks pass, slack (hold) and electrical (61 slew pins at SS) open (`runs/signoff_dts_top_T26s.txt`); no whole T26 run. T25s sign-off run: slack (hold), electrical (54 slew pins at SS), clocks (port register spread, one APB clock pin's slew at TT) and rtl (48 renamed read pointer copies) open; drc (468 of 2,340 windows), levels, bench, coverage, mutants, design, structure, grid, lvs, macros, placement, power, crossings, ir, parasitics, corners, routing, exceptions, constrained and sdc pass; size, equiv and gatesim pass when run again (the scratch folder lacked the synthesis netlist at first); record fails on the T12 figures of `runs/signoff.csv` | T26s run of four checks, c34a187; T25s sign-off run, c2d95b1 |
| triplets per event and tile | at least 448, no freeze | 448, 0 freeze cycles (`dts_top_tb +test=workload`); one tile keeping every triplet sends 1,792 of 1,792 seeds in four events with 0 freeze cycles and no abort (`+test=burst`, its `dense_sector` part), where ee7df01 sent 1,591 with 371 freeze cycles and 3 aborts | CI preflight at 3ed4059; `dense_sector` on ee7df01 and eacb330 |
| seeds against the model | bit-exact | every seed of the 12 top and 10 tile runs matched | CI run, 7af10f7 |
| stub pin to tile buffer | at most 6 cycles | 5 (291 samples, `make check-latency`) | T25s checks, c2d95b1; T14, b52cde8 |
| tile seed register to seed pin | at most 6 cycles | 5 (`make check-latency`) | T25s checks, c2d95b1; T14, b52cde8 |
| mutants | 26 of 30 and 14 of 20 | tile 100% and 95% of the two sets (T26); top passes (T25s); top 28 and 19, tile 30 and 19 in the CI run of 30a1622 | T26 tile sign-off, 3c1ff16; T25s sign-off, c2d95b1; CI run, 30a1622 |
| coverage | 90% of lines and branches | tile 99.5% and 99.0% (T26); top passes (T25s); top 99.1% and 98.5% in the CI run of 30a1622 | T26 tile sign-off, 3c1ff16; T25s sign-off, c2d95b1; CI run, 30a1622 |
| tile size | 24,000 cells planned | 53,283 cells at STUB_DEPTH 8 (T26, eacb330); 53,278 cells, 7,096.7 um2 at RTL freeze (7,699.4 um2 with scan flops) | `make size-table` on T26; T1, 0edb036; ff33841 |
| placed cells | 305,000 planned for all levels | 12 x 60,212 + 57,744 = 780,288, 2.56 times the plan (`make size-table`; the top through its swap stages) | T26s, c34a187; T25s 777,252 (c2d95b1) |
| tile timing views | not optimistic against flat timing | open: on the routed T26 top after its swap stages (T26s), `make check-models-tile` at the slews that top brings to each tile pin fails on the views with slew tables (8810dc3) by 4.7 ps of hold at SS (16 arcs) and 2.4 ps at FF (9), all at `scan_in` pins whose slews (up to 2.16 ns) lie beyond the tables, every other arc within 1 ps; on views with one value a check (`make tile-views-single`) it fails by 302.4 ps of setup at SS (466 arcs). The top left 235 tile pin edges over 320 ps at SS, since the views set no slew limit at the tile pins: the final views now give each data input a 320 ps `max_transition`, not yet used by a top run. Flat timing of T26s at SS (func) reads setup +18.8 ps and hold -27.6 ps against +15.0 ps and -27.7 ps on the views (FF and shift not finished). Before: T25s flat timing read setup -29.0 ps against +40.5 ps on the views | T26s check run with OpenROAD's top extraction (`checks/README.rst`, Input slews from the top) and T26s `make check-flat` at SS, c34a187 to c0d7c48; T25s `make check-flat`, c2d95b1 |
| top timing models | not optimistic against flat timing | rewritten from derated flat timing: `make check-models-top` passes at SS and FF on the tree stage with placement estimates (before: hold 91.9 ps optimistic at SS, 49.2 ps at FF); not yet written from a routed top | T17 tree stage (eba1f8b), models of 1275c5c |
| tile outline | 4:3 at 58% utilization | 136.08 x 102.06 um | T1, 0edb036; the same at RTL freeze, ff33841 |
| tile power | | 11.50 mW on the tile workload | T26 tile sign-off, 3c1ff16; 11.66 mW in T6 (70ed551) |
| tile static drop | 1% | 0.59% (4.15 mV) | T26 tile sign-off, 3c1ff16; 0.46% in T6 (70ed551) |
| top static drop | 2% | VDD 1.30% (9.12 mV) and VSS 1.29% (9.05 mV), with the tiles' power (149 mW) | T25s sign-off run, c2d95b1; the same in T24 (21fb0c8) |
| top power | | 149 mW on the workload with the tiles' power (the drop analysis's total) | T25s ir check, c2d95b1 |
| top die | channels at most 12 um | 591.4 x 382.6 um, channels 11.66 to 11.88 um | T25s final layout, c2d95b1 |
| SLVT share | at most 32% per level | tile 15.5%, top 11.2% of the final layouts' cells (`make check-final`) | T25s checks, c2d95b1 |
| M6 and M7 straps | at most 10% of tracks | 7.5% and 7.8% on the T13 grid (8.0% and 7.8% before) | T13 rebuild, 8fc84d7; T2, 49a8da3 |
| M6 across the centre line | about half the tracks over the bottom row | 280 of 1,996 free tracks (14%), first global route of the rebuilt top | T15, 5d879a5 |

## Status

T26 (eacb330 to 8810dc3) carries three repairs into both levels and is not
yet signed off. A tile now starts with five credits and each foot's leaf
FIFO has five entries, because the credit loop between them is five cycles
long and four credits let a busy tile send only four seeds in five cycles. A
triplet held in the operand stage's output register at an abort during a
freeze counts for the aborted event. The tile views' setup and hold checks
are tables over the input slew, and `make check-models-tile` compares them
with flat timing at the slews measured on the routed top. The top needed 44
scan chains of its own for the extra leaf entries (332 in all).

The T26 tile is routed (+17.4 ps setup at SS, +3.7 ps hold at FF) and
signed off (SIGNOFF PASS at 3c1ff16). The T26 top routed clean in 3 h 46
min. Through the swap stages alone (T26s, `make top-final
TOP_ECO_2_MODE=swap`) a sign-off run of rtl, slack, electrical and clocks
reads setup +15.0 ps at SS, hold -27.7 ps at SS and -10.4 ps at FF (the
tile seed outputs into the leaf FIFOs, now five entries each) and 61 slew
pins at SS; rtl now passes (the separate read pointer copies), and so does
clocks (port registers within 19.5 ps of the mean at SS). The ECO's
full stage, which adds hold buffers and slew repair and routes again
(restarted from an unrouted checkpoint on DRT-1231, `flow/top/restart.sh`),
ran in a copy of the build folder (T26f): it added 588 hold cells and 17
slew buffers, its router's first pass took about 90 minutes and left 13,965
violations, and it was stopped in the second pass when the session ended,
so there is no T26 sign-off run of the whole top. `make
check-models-tile` on T26s fails on the views with slew tables at `scan_in`
pins whose slews (up to 2.16 ns) lie beyond the tables, and by 302 ps on
views with one value a check: the top left 235 tile pin edges over 320 ps,
because the views set no slew limit there. The final views now give each
data input a 320 ps `max_transition`, which the ECO's repair will see; no
top run has used them yet. The figures below from T25 and T25s are of the
RTL before these repairs (c2d95b1).

The tile `dts_tile` is routed to GDS and signed off: its whole sign-off
run ends in SIGNOFF PASS (T26 at 3c1ff16, T6, the T17 rebuild at d3a110c, and T25's
`make signoff` from an empty build folder at c2d95b1). The top `dts_top`
is not signed off. Its last whole sign-off run (T25s, c2d95b1) fails on
clocks, rtl and record and leaves slack (hold) and electrical (slew) open;
the T26s run of four checks passes rtl and clocks and leaves slack and
electrical open (`signoff/pending`).
Before that, T12's whole run ended in SIGNOFF FAIL on slack, electrical,
clocks, ir and rtl.
Since then the top has a new grid (T13), a clock balance on route
parasitics (T14), a band sized at 33% of its blocks' area (T15b), tile views
rewritten from derated flat timing (T16), early stages on views of the
tile's tree stage beside the tile's route (T17) and a tile abstract that is
independent of its routing (T18).

A whole new global route of the repaired placement undid the repair (T17r,
-896.3 ps at SS), so the global route stage keeps the guides of the route
that the repair was made on and reroutes only the stale nets. Hold repair on
the global route was too slow to finish (5,494 endpoints, T19 and T19b), so
the repair stage repairs setup only, and hold goes to the post-route ECO,
which now runs in two stages and puts delay chains ahead of each net's
failing loads (918ebe7). The tree stage builds the tile tree from the
register tree's trunk, so that tiles and registers share about 140 ps of
clock path at SS and 90 ps at FF (T20).

T21 took the top on that tree from T18's placement through the repair stage
at +10.3 ps setup at SS and -11.1 ps (SS) and -7.3 ps (FF) hold, against
-50.4, -48.6 and -43.2 ps on the old tree (T19c). Its kept-guide stage now
reroutes the stale nets alone (043d95b, T21b). T21b is routed with no router
violation and read -93.3 ps setup at SS (the hub's configuration data into
the column-3 foot) and -5.2 ps (SS) and -12.7 ps (FF) hold on its
extraction; routed without the tile clock rule, whose widths the M4 to M7
width tables do not allow, it left the tiles 5.6 to 64.6 ps after the
registers' mean at SS.

The ECO's full stage (balance, chains, repair and a new detailed route)
stopped on T21b after 2 h 45 min in the router's third pass (DRT-1231), and
every change after the route costs a whole detailed route. The ECO now
starts with a stage that keeps the route: Vt swaps on the failing paths,
faster for setup and slower for hold (T21c: -50.2 ps setup at SS, -5.2 ps
(SS) and -3.7 ps (FF) hold). A version of that stage that opened the global
router's incremental session took the wires off the swapped cells' nets,
which the sign-off lvs check found (193 open nets); the stage now stops if
any net loses its wire. The full stage runs only where slack is negative or
a pin breaks its slew or capacitance limit.

T22 rebuilt the top from synthesis with the hub in the middle of the strip,
the tile clock rule kept through routing and hold chains before the route.
T22b is its route: -71.4 ps setup at SS as routed and -5.7 ps after the
swap stages. The swap stages now also balance the tile clocks by slower
flavours of the buffers that clock one tile alone (8e44fc3), which in T22c,
on the same route, left -5.7 ps setup and -6.9 ps (SS) and -2.4 ps (FF)
hold in its sign-off run.

T24 rebuilt the top from synthesis with the leaf FIFO's read pointer in
four copies (the worst setup class of every routed top so far, 8272722), the
tile views over a clock slew range (bb66840), the grid that ties down the
rail under the first tile row (8ca06c6), the repair stage's ties and slew
room (403d627, 196cb14) and a clock balance read again on a new estimate
and repeated in rounds (21fb0c8; T22's balance had read its own result
17 ps too early). T24 showed why the band's nets ran round the first tile
row: cells that serve the band alone but stood outside its regions (port
and hold buffers made at a pin below the core, placement repair buffers
placed above the band) were put by the legalizer in the channels between
the tile columns and beside the die edge, and repair then chained buffers
through them (172 buffer chains over three times their ends' distance in
T24's repair database, 169 in T22's). Such cells now join the band's
regions (e1fcd21, 899fbb5). On the same global placement, T24c then read
+114.7 ps setup at SS after placement (T24: -52.7 ps), +21.5 ps on the kept
guides (T24: -298.4 ps, six stub_link_1 inputs) with -10.9 ps (SS) and
-11.9 ps (FF) hold, one such chain, 12.5% less wire on the repair stage's
global route, and a repair stage of 15 minutes instead of 74. T24c is the
first routed top that meets setup: +21.8 ps at SS as routed and +41.9 ps
after the swap stages, with -6.6 ps (SS) and -5.3 ps (FF) of hold and 54
slew pins left, for which the ECO's full stage (new cells and a detailed
route) has not been run.

T25 rebuilt both levels on a new machine from an empty build folder with
`make signoff` (0b9f0d9, then c2d95b1). The top's route now runs on the
tile's early views beside the tile's route, since neither the kept-guide
global route nor the detailed route reads timing (8cb4a52), and the targets
of a sign-off step run side by side (0b9f0d9): both levels were routed 3 h 9
min after the start, and the tile signed off 3 h 38 min after it (12 minutes
of which went to a restart, below). The tile repeated T6 and T17, and the
top's route repeated T24c's. The ECO's full stage ran for the first time on
a routed top. It stopped first on a Tcl error in its own test (fixed at
c2d95b1), then, after adding 444 hold buffers and repairing 46 slew misses,
in the detailed router with DRT-1231 on a scan enable pin, the class that
stopped it in T21b, so `make signoff` had no final top. T25s carried T25's
route through the swap stages alone (as T24 and T24c) to a final top and ran
its whole sign-off run and the project's checks: setup is met at SS (+40.5
ps); hold misses by 6.6 ps (SS) and 5.3 ps (FF) on tile seed outputs into
the feet; 54 pins break the slew limit at SS; four stub and seed port
registers lie up to 50.8 ps from the registers' mean at SS, over the 46 ps
bound, and one APB clock pin breaks the clock slew limit at TT; and the rtl
check finds no partner for 48 read pointer copies that synthesis renamed.
Pin order, bump sources, the four-state reset simulation, the floorplan and
flavour checks, scan shift on both levels, the path latencies and the size
table pass on T25s.

Open, with the figures in `signoff/pending` and `runs/top_backend.rst`: the
hold from the tiles into the feet's leaf FIFOs (-27.7 ps at SS on T26s) and
the slew misses on the nets into the feet, which the ECO's full stage
repairs with hold buffers and a new detailed route (restarted on DRT-1231 by
`flow/top/restart.sh`); the slews at the tile pins (235 pin edges over
320 ps on T26s), which the views' new `max_transition` brings to the ECO's
repair; `make check-models-tile` on a top repaired so; flat timing of a
T26 top at FF and in shift mode (`make check-flat`; SS func reads +18.8 ps
setup and -27.6 ps hold on T26s); the top's timing models, whose SS model did
not finish in an earlier session; and one `make signoff` that ends with a
final top. The link merges' read pointer copies (rtl) and the port
register spread and APB clock pin slew (clocks) pass on T26s.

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
| `make layouts` | both levels to GDS with two jobs, the top's stages up to its detailed route on the tile's early views beside the tile's route |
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
