Tile clock tree and global route (T4)
=====================================

The tile was taken from its placed database through clock tree synthesis,
timing repair at both corners and global routing on M2 to M5, with
``make tile-grt`` at four threads (eight for routing).

The tree uses BUFx12 buffers in LVT with wires estimated on M5. The SDC is
read again after the tree, so the port budgets follow the real clock
arrival, and setup and hold are repaired with both corners loaded and a
10 ps hold margin, which the tile keeps for the flat timing at the top.

=========================  ==========
Mean insertion, SS         293.4 ps
Mean insertion, FF         173.9 ps
Clock gates                131
=========================  ==========

The spread of late arrival between groups of registers is 306.1 to 331.4
ps. The worst setup skew reported by OpenSTA, 212.7 ps, lies between a
register and the input of a clock gate, whose enable is timed to the gate's
own clock pin.

==================  ==========  ==========  ==========  ==========
Checkpoint          Slow setup  Slow hold   Fast setup  Fast hold
==================  ==========  ==========  ==========  ==========
after clock tree    +13.9 ps    +22.8 ps    +323.4 ps   +8.4 ps
global route        +11.4 ps    +24.6 ps    +322.4 ps   +9.0 ps
==================  ==========  ==========  ==========  ==========

Global routing ended with no overflow. Usage was 51.5% on M2, 40.5% on M3,
22.2% on M4 and 6.4% on M5, with 373,293 um of wire, and the repair had
grown the tile to 61,772 cells (64.2% utilization). Detailed routing (``make tile-route``, eight threads) then ran for 1 h 33 min
and ended with 0 violations, 629,010 vias and no unrouted net reported by the
router::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Error: route.tcl, 28 expected integer but got "_70df4eae10560000_p_uint64_t"

The stage then stopped in its own report code, where ``getLength`` of a net's
wire returns a pointer that Tcl cannot add, so no routed database, antenna
report, GDS or routed views were written. The sum must go through the
database's own wire length query, and the stage must be run again. Routed
timing, DRC, antennas and the views from the routed tile are therefore not
measured.

Tile detailed route, finish and sign-off (T6)
---------------------------------------------

With the wire length and via count taken from the router's own log, the
route stage was run again on the global route of T4 (``make tile-views
TILE_VIEW_SOURCE=6_final``, eight router threads, 1 h 46 min for the
stage). The finish stage fills every gap with the filler of its
neighbours' flavour, extracts the parasitics and writes the SS, TT and FF
views, each in a session of its own, and the GDS.

======================  ============================
Router violations       0
Unrouted nets           0
Antenna violations      0
Wire length             274,679 um
Vias                    629,010
Cells                   61,772 (LVT 72.6%, SLVT 15.1%)
Mean insertion          276.9 ps SS, 166.3 ps FF
======================  ============================

==================  ==========  ==========  ==========  ==========
Checkpoint          Slow setup  Slow hold   Fast setup  Fast hold
==================  ==========  ==========  ==========  ==========
global route (T4)   +11.4 ps    +24.6 ps    +322.4 ps   +9.0 ps
after fill          +9.4 ps     +23.1 ps    +324.9 ps   +4.9 ps
==================  ==========  ==========  ==========  ==========

The whole sign-off run on this layout (``signoff run signoff/dts_tile.toml
--record``, commit 70ed551) ended in ``SIGNOFF PASS dts_tile`` with 28
checks passed and frozen, macros, antenna, rebuilt, levels and record not
applicable. Its figures agree with the flow's: setup +9.4 ps and hold
+4.9 ps, 11.66 mW on the ``tile_workload`` activity, 0.46% static drop. The
verdict lines are kept in ``signoff_dts_tile.txt`` and the figures in
``signoff.csv``. The first run of the command on the same layout, before
the extremes cases, failed coverage (84.3% of lines, 57.3% of branches).

The tile is not frozen in the sign-off configuration yet. Nine cells in
each tile drive no load: inverters on module outputs that the enclosing
module does not read, which survive because synthesis keeps the
hierarchy. They cost about 0.3 um2 a tile and are listed as open.

T26: the tile with five credits and the abort count
---------------------------------------------------

T26 rebuilt the tile from an empty build folder with the RTL of eacb330
(five seed credits, the abort count of a held triplet). The tile routed in
187 minutes on 8 threads beside the top's stages, with 0 router violations,
273,258 um of wire and 626,880 vias. After finish it has 61,882 cells and
reads +17.4 ps setup at SS and +3.7 ps hold at FF (+24.3 ps at SS), against
+9.4 ps and +4.9 ps in T25.

A first sign-off run at 8810dc3 was stopped with the session after 17
checks had passed. The run again at 3c1ff16 (``signoff run
signoff/dts_tile.toml --record -j 2``, 62 minutes beside the top's detailed
route, excerpt in ``runs/signoff_dts_tile.txt``) ends SIGNOFF PASS: 28
checks pass, setup +17.4 ps and hold +3.7 ps, 11.50 mW, 30 of 30 mutants
(19 of 20 in control logic, the survivor being the reset term of the
calculator's valid gate), 448 triplets an event and 32 freeze cycles on the
bench workload.

The final views (``make tile-views``, 8810dc3) carry each setup and hold
check as a table over the input slew, 40 to 480 ps at SS and 40 to 320 ps
at FF. The slow view took 33 minutes and the fast one 24; their reports
read setup +21.7 ps and hold +24.3 ps at SS, setup +323.1 ps and hold
+3.7 ps at FF. The tile abstract equals the early one byte for byte. The
early views, written again because their script changed, came out byte
for byte as before, so no top stage ran again.

The final views were written again at 7844d67 with a ``max_transition`` of
320 ps on each data input (240 pins and buses in each view): 30 minutes for
the slow view and 27 for the fast one, beside the top's ECO. Their reports
read the same slacks as before (setup +21.7 ps and hold +24.3 ps at SS,
setup +323.1 ps and hold +3.7 ps at FF). No top stage has used them yet.

T26n rebuilt the tile at 1d7e575 on a new machine from an empty build
folder (``make -j2 tile-views top-grt``, ``runs/top_backend.rst``). The
route (91.1 minutes on 8 threads), the finish report, the views' reports
and their 240 limited pins came out as in T26. Its sign-off run
(``signoff run signoff/dts_tile.toml --record -j 3``, 03:55 to 04:19,
beside the top's detailed route) ends SIGNOFF PASS with 28 checks passed
and the same figures, so ``runs/signoff.csv`` did not change; the mutant
survivor is the same.

T26p rebuilt it once more from an empty build folder at 69ba4ef: the route
(83.6 minutes on 8 threads, beside the top's stages up to its kept guides
and then its route), the finish report and the views came out as in T26,
and its sign-off run (08:20 to 08:52, ``-j 3``) ends SIGNOFF PASS with 28
checks passed and the same figures.

T27: the tile with ``seed_backlog``
-----------------------------------

T27 rebuilt the tile from an empty build folder with the RTL of 78c15a6,
whose seed FIFO raises the registered ``seed_backlog`` output (a new pin on
the south edge between ``seed_credit`` and ``seed_valid``). The floorplan
reads a scan area of 7,709.8 um2, needing 13,292.7 of the 13,378.6 um2 of
core, so the outline stays 136.08 x 102.06 um. The route took 188.8 minutes
on 8 threads beside the top's stages, as long as T26's 187 (T26p 83.6),
with 0 violations, 275,291 um of wire and 630,939 vias. After finish
(``reports/6_final.rpt``)::

    corner     setup_ps     tns_ps    hold_ps hold_tns_ps
    slow           18.6        0.0       18.9        0.0
    fast          324.6        0.0        4.3        0.0
    cells 61795
    slvt 8675 (14.0%)

against +17.4 ps and +3.7 ps (FF) and 61,882 cells in T26.

Its whole sign-off run (``signoff run signoff/dts_tile.toml --record
-j 4``, ef21a6f, 18:59 to 19:41, excerpt in
``runs/signoff_dts_tile_T27.txt``) ends SIGNOFF FAIL: 27 checks pass,
among them slack (+18.6 ps, +4.3 ps), bench (448 triplets an event, 32
freeze cycles), mutants (the same survivor as in T26), coverage, gatesim,
drc, lvs and ir, with 11.68 mW on the tile workload, and electrical fails::

    fail slew/func/SS: 17 pins over; worst u_config/_4980_/A 0.3275 ns (at most 0.32), u_config/_4977_/A 0.3275 ns (at most 0.32)
    fail slew/func/FF: 28 pins over; worst u_config/_4980_/A 0.3453 ns (at most 0.32), u_config/_4977_/A 0.3452 ns (at most 0.32)

Every one of the 28 pins is a load of ``u_config/net2763``, which the
placement buffer ``u_config/place2764`` (BUFx10, LVT) drives to 90 loads
of the read-address decode; the finish report lists the same 28 pins. The
repair at the global route left the net, and T26's layout of the earlier
RTL had no such net. On the final database with its extraction, the
driver's SLVT flavour brings the worst pin at FF only to 0.3427 ns, so the
net needs a split by a repair stage on the routed tile and a new route of
the nets that it changes. That stage is not yet written. The final views of T27 (``make
tile-views``, 19:00 to 20:10 beside the sign-off run) read setup +18.6 ps
and hold +19.0 ps at SS, setup +325.7 ps and hold +4.3 ps at FF, with a
320 ps ``max_transition`` on 240 data pins and buses in each view, and the
abstract equals the early one byte for byte. No top stage has used them,
and the repair stage for the slew net will change them.

T28: the post-route repair stage
--------------------------------

T28 built the tile again from an empty build folder at 174bcc8, whose
tile flow adds ``make tile-route-repair`` (``flow/tile/route_repair.tcl``)
between the detailed route and finish. Every stage up to the route came
out as in T27: 61,795 cells, +18.6 ps setup (SS) and +4.3 ps hold (FF) on
the route's extraction, 0 router violations, 275,291 um of wire and 630,939
vias; the route took 140 minutes on 8 threads beside the top's stages.

On the route's extraction the repair stage read the 28 pins of T27's
sign-off run (``reports/6_2_repair_before.rpt``), worst
``u_config/_4980_/A`` at 345.3 ps against 320 ps, all loads of
``u_config/net2763`` (90 loads). On the global route's parasitics, the same
loads read at most 198 ps (a scratch session on ``6_1_global_route.odb``),
so the global route's repair could not see the net. ``repair_design``
(10% of slew and capacitance room) inserted one buffer; with the abutting
cell, 4 nets lost their wires. The router's incremental run then did not
finish:

- attempt 1: the first pass reached 837 violations at 90% (20 minutes)
  and stopped with DRT-1231 on ``u_buffer_l3/entry[170]$_DFF_P_/SE``,
  whose net ``net2921`` kept its wires;
- attempt 2, from the unrouted checkpoint with ``net2921`` unrouted too:
  1,011 violations after the first pass (24 minutes), then DRT-1231 on
  ``u_seed_pipeline.u_cut.pass_curvature[0]$_DFF_P_/SE`` (``net3141``) at
  70% of the second pass;
- attempt 3 was stopped at the end of the session.

So the router's incremental mode routes far more than the changed nets
(about 1,000 violations from 4 unrouted nets), and it loses access to
scan-enable pins of untouched flops. The tile of the mended RTL has no
final database, views or sign-off run from T28.

A scratch run of the global route stage on T28's tree stage, with
``set_max_fanout 32`` ahead of its ``repair_design`` (``/tmp``, 4 threads),
split 175 nets with 234 buffers; ``u_config/net2763`` was left with 5
loads. After the stage's timing repair setup read +10.2 ps at SS (+10.5 ps
without the limit) and hold +8.8 ps at FF (+8.9 ps), with 62,024 cells
(61,795) and 64.4% utilization (64.2%). The limit is in the tile flow
from e502fbd (``GRT_MAX_FANOUT``); no detailed route has
been made with it.

Clean-clone CI (``bash .ci/run`` with an empty HOME, run F5) passed with
rc 0 on 174bcc8 and again on b5b299b; CI runs none of the stages that
174bcc8 and e502fbd change.
