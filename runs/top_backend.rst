Top clock tree and global route
===============================

The top's clock tree has to serve two kinds of sinks. The tiles' flops are
clocked the tile's own insertion delay (276.4 ps at SS, 170.7 ps at FF, read
from the tile's Liberty views) after the tile clock pin, and the top's own
registers, most of them in the 591 um wide band, must meet them across
every tile boundary. The tree stage therefore takes the tile clock pins off
``clk``, lets the tree builder make the register tree, builds the tile tree
by script (a root buffer by the port, a trunk along the band, an H over the
four columns and one buffer under each tile pin), and then balances both in
rounds at the slow corner. Each round delays the register tree root while a
tile is late, and delays each clock gate or tile that is early, by more than
10 ps against the mean of the registers.

T3b: trial on the older placement
---------------------------------

The stage was first run on the T3 placement (937514d RTL, before the reset
pipes), in a trial folder. The tree and its repair completed in 899 s at
four threads, with 191 delay buffers and 10,636 hold buffers:

=========================================  ==============  ==============
After balance and repair                   SS              FF
=========================================  ==============  ==============
setup WNS / TNS                            -167.4 / -487   +67.8 / 0
hold WNS / TNS                             -85.2 / -7,892  -72.1 / -8,784
``clk`` mean insertion                     799.2 ps        481.7 ps
stub and seed port registers from mean     129.3 ps        83.1 ps
tile flops (pin and insertion) from mean   19.8 ps         32.0 ps
=========================================  ==============  ==============

The setup miss is the single-register tile reset of that RTL. Global
routing of the trial was stopped after 4,950 s at extra iteration 21 of 50
with overflow left. The clock nets that the router had to strip of their
spacing rule were all leaf FIFO entry clocks in the feet under columns 2
and 3.

T7: clock tree on the T5 placement
----------------------------------

``make top-cts`` (eight threads, c3dd86c) on the T5 placement. After the
register tree and the tile tree, the tiles were late by up to 385 ps at SS.
Eighteen balance rounds put 166 delay buffers ahead of the register tree,
the clock gates and the tiles, and brought the tile flops to 830 to 848 ps
against a register mean of 840 ps. Setup repair then reached +21.3 ps at SS.

Hold repair found 12,998 endpoints below zero at the start (-132.7 ps,
TNS -72.5 ns). The worst endpoint on each of the 1,188 progress lines of the repair
was a scan input (``SI``), a path between chain neighbours, which can sit
on different gated branches of the register tree, whose leaves spread by
about 175 ps (``tile-facing registers ... worst 122.6 ps from the mean``
before balance). After 12,053 hold buffers the resizer stopped at its
buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12053 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -87.4 ps of hold left, so the stage failed and wrote no database.

Congestion of the T5 placement
------------------------------

A short global route of the T5 placement (five congestion iterations, M6
and M7 adjusted by 0.1, a diagnostic outside the flow's stages) left 447
overflowing edges, 141 vertical and 118 horizontal congestion regions in
its report. Most lie at x 100 to 200 um and y 0 to 50 um, that is the band
and the bottom of the first tile row around the boundary of columns 0 and
1, where the stub broadcast and the hub's configuration buses leave the
router and the hub for the eastern feet, and the seeds of columns 0 and 1
run east to link merge 0::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M3      1837815    308270   16.77%  0 / 3 / 107
    M6      2524091    275375   10.91%  5 / 0 / 147
    M7      4860826    879708   18.10%  0 / 4 / 86
    Total  13364974   2140868   16.02%  10 / 11 / 447

The same route puts 277 nets across the centre line on M6, 252 of them
below the top of the bottom tile row (14% of its 1,849 free tracks).

T8: the band at 42% utilization
-------------------------------

The congestion of T5 lies where the west half's buses leave the router and
the hub along a band of 24.3 um. The band is sized from the synthesized
area of its blocks, so the band utilization was lowered from 58% to 42%
(51bb432). The same short global route on a placement of that floorplan
(four threads, ``make top-place``) gave 26 overflowing edges against 447,
and the placement itself gained timing, because the band's cells spread
over more rows:

============================  =================  =================
Placement                     T5 (58%)           T8 (42%)
============================  =================  =================
die                           591.4 x 362.6 um   591.4 x 371.8 um
band                          24.3 um            33.5 um
band rows used                53.7%              38.9%
setup WNS at SS               +16.0 ps           +120.1 ps
overflow, five iterations     447                26
M6 over the bottom row        252 nets (14%)     218 nets (11%)
============================  =================  =================

The flow's own congestion stage (``make top-congestion``, four threads,
c1d8499), a full global route of the T8 placement with the clock and scan
enable nets left out, converged after 37 extra iterations with no overflow
on any layer::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M6      2343873    151560   6.47%   0 / 0 / 0
    M7      3809245    860586   22.59%  0 / 0 / 0
    Total  12761313   2096257   16.43%  0 / 0 / 0

It puts 161 nets across the centre line on M6 (3% of its 5,345 free
tracks), 150 of them below the top of the bottom tile row (8% of 1,980).

The worst placed path of T8 is inside the hub (``u_hub/response_rdata``,
+120.1 ps). The floorplan check passes: pins on their sides, channels
11.664 and 11.880 um, 16.8% SLVT among the top's own cells, 40 own chains of
91 to 359 flops. The clock tree has not been run on T8.

T9: clock tree in three stages on the T8 placement
--------------------------------------------------

The clock tree stage was split in three, each writing its database
(198cb73, eight threads):

``5_1_cts_tree`` (93 s) builds the register tree and the tile tree as before.
Grouped by the cell that drives their clock pins, the top's registers then
formed 1,435 groups whose mean late arrivals at SS spread from 370.8 to
559.3 ps, and the tile flops (pin and insertion) from 724.2 to 898.6 ps.
The latest groups are the FIFO entries behind their clock gates in the feet
of columns 2 and 3; the earliest are leaves of the ungated tree.

``5_2_cts_balance`` (367 s) first delays the whole register tree ahead of its
root (19 buffers) until its latest group meets the latest tile, and then
holds a fixed target (921.0 ps) and delays every branch as high up the tree
as all the groups below it allow: a branch whose groups all lag gets its
buffers ahead of its input, and registers that a leaf drives beside later
clock gates get their own. Early tiles get one clock buffer a round. A
first version that raised the target each round and put one buffer on any
group late by more than 10 ps did not converge (it placed 37,503 buffers
and legalization then failed); the fixed target and buffers that each take
off at least 70% of their delay fixed that. The stage ended with::

    clk: 1435 register groups, group means 908.5 to 977.4 ps, registers 907.4 to 977.8 ps (slow corner, late)
    pclk: 10 register groups, group means 132.6 to 156.8 ps, registers 132.4 to 156.8 ps (slow corner, late)
    tile flops: 874.1 to 920.8 ps
    938 delay buffers

The late groups are those that a leaf buffer drives beside clock gates:
their own delays are clock buffers, and a chain of them gave about 25 ps a
buffer against the 18 ps assumed (``CTS_DELAY_STEP``), so they overshot by
up to 56 ps. Scan chains were then reordered within each chain by clock
driver (``flow/top/scan_order.tcl``): crossings between clock drivers along
the 40 top chains fell from 12,108 to 2,810, and 318 repeaters of the old
links were removed.

``5_cts`` (421 s) repairs on placement parasitics: 337 buffers for 516 slew
violations, no setup violation, then 4,489 hold endpoints (-126.0 ps, TNS
-25.5 ns, first the router's stub inputs) and 4,540 hold buffers, against
12,998 endpoints and the buffer limit in T7::

    corner     setup_ps     tns_ps    hold_ps hold_tns_ps
    slow          -66.9     -507.2      -17.3     -723.1
    fast          191.2        0.0      -17.4    -2614.8

The setup misses are stub link inputs into the router (``stub_link_3[0]``
to the clock gate of pin 3 and to ``pin_valid[3]``, -66.9 ps). The input
budgets count from the mean clock arrival, midway between early and late,
so a register clocked late by the derate needs about 60 ps of hold delay
after an input; the hold buffers went between the port and its input
buffer, ahead of the clock gate's enable as well, and the clock gate is
clocked about 140 ps before the registers that it gates. The hold misses
left are tile 3 into the FIFO entries of column 1, leaf 0 (-17.4 ps at FF).

The clock report of the stage (``reports/5_cts_clock.rpt``) counted every
start and end point of the port and tile paths, clock gates included, so
its lowest register arrivals (749.6 ps for the port registers at SS) are
clock gate pins, which sit ahead of their gated branches.

T9b: balance with one clock buffer a chain
------------------------------------------

The same tree database, balanced again with only the last buffer of a
chain ahead of registers a clock buffer and the ones before it the delay
buffer (the committed ``cts_balance.tcl``), and repaired by ``cts.tcl``,
at four threads in a scratch folder outside the stage rules. The balance
ended with the register groups at 908.5 to 939.6 ps (31 ps, against 69 ps
in T9) with 939 delay buffers, and the APB clock's at 132.1 to 144.7 ps.
Repair found no setup violation, then 4,470 hold endpoints (-129.3 ps, the
router's stub inputs first) and inserted 4,924 hold buffers::

    corner     setup_ps     tns_ps    hold_ps hold_tns_ps
    slow          -45.6     -385.4      -18.8     -174.5
    fast          207.2        0.0      -15.3    -1201.9

The clock report of ``flow/top/clock.tcl``, once clock gates were taken out
of its register sets (the version committed after this run, read on the
T9b database)::

    slow corner: clk mean insertion 885.6 ps, tile insertion 276.4 ps, pclk mean insertion 124.2 ps
    tile flops (pin + insertion)       12   842.0 to  888.1 ps, worst  43.6 ps from the mean
    stub and seed port registers      496   873.6 to  908.3 ps, worst  22.7 ps from the mean
    tile-facing registers            8532   868.7 to  959.6 ps, worst  74.0 ps from the mean
    apb port registers                 85   121.7 to  136.2 ps, worst  11.9 ps from the mean

    fast corner: clk mean insertion 531.2 ps, tile insertion 170.7 ps, pclk mean insertion 72.5 ps
    stub and seed port registers      496   520.9 to  537.9 ps, worst  10.3 ps from the mean

The port registers are within 22.7 ps of the mean at SS, inside the 46 ps
that the specification allows; the same report with the clock gates counted
gave 133.9 ps.

The ten worst setup paths are all stub inputs into the router (-45.6 to
-20.1 ps). The hold need of those inputs does not come from the spread of
the branches. A hold check read on the balanced database (before repair)
for ``stub_link_0[19]`` into ``u_router/g_pin[0].stored[19]`` at SS puts
the input's minimum delay at 806.2 ps, the early mean clock arrival that
the port budgets count from, and clocks the register at 945.7 ps late, so
the input needs 129.3 ps more delay than its 22.5 ps of port and input
buffer. At an insertion of about 900 ps the 5% early and late derates
alone part the two arrivals by about 90 ps. The insertion is that long
because every branch is brought up to the tile flops, whose pins are
reached late by the tile tree and then have 276.4 ps of their own
insertion.

The global route stage on the T9b database (eight threads, same scratch
folder) also routed without overflow in its first pass (16.49% usage), with
309 nets across the centre line on M6, 294 of them below the top of the
bottom tile row (15%). Before repair, setup at SS was -1,433.7 ps, the
worst paths now from a FIFO read select in the foot of column 0 into its
link merge, whose placement buffer drives 31 loads over 120.8 fF of routed
wire (1,169.7 ps). ``repair_design`` fixed 415 slew and 4 capacitance
violations (623 buffers), and setup repair then closed every one of the 137
setup endpoints::

    final |  33 | 137 | 14 | 3 | 3 | +0.0% | 10.102 | -13912.1 | 0.0 | 0 | u_router/g_pin\[0\].stored\[37\]$_DFF_P_/D

so that with the tighter balance the stub inputs meet setup at global route
(+10.1 ps, against -272.9 ps in T9). Hold repair then took 1,726
endpoints from -52.4 ps (TNS -6.7 ns, FIFO entries of column 1 first) to
one endpoint at -3.9 ps, a scan input in the same feet; its summary line
reads ``Inserted 16 hold buffers``, while its progress table counts more,
so the number of hold buffers is not settled. The router's last
incremental pass after that had not ended when this record was written.

T9: global route
----------------

``make top-grt`` (eight threads) on the T9 clock tree database. The first
global route, with the clock nets, converged with no overflow on any
layer::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      1537924    315878   20.54%  0 / 0 / 0
    M3      2029428    425870   20.98%  0 / 0 / 0
    M4      1528301    322071   21.07%  0 / 0 / 0
    M5      1512014    169973   11.24%  0 / 0 / 0
    M6      2641547    211016    7.99%  0 / 0 / 0
    M7      4980377    895769   17.99%  0 / 0 / 0
    Total  14229591   2340577   16.45%  0 / 0 / 0

It puts 303 nets across the centre line on M6 (6% of 5,345 free tracks),
287 of them below the top of the bottom tile row (14% of 1,980), against
150 (8%) in the placement route of T8 without clock nets and repair
buffers.

On global route parasitics, before repair, setup at SS was -1,754.6 ps
(TNS -116.4 ns) and hold -39.3 ps. The worst path is a stub input into the
router (``stub_link_1[5]`` to ``u_router/g_pin[1].stored[5]``): two of the
hold buffers that the clock tree stage put on that input stand at
(146.3, 35.4) um, about 60 um east and 35 um north of the pin at
(85.2, 0) um and its input buffer, so the input runs out and back, and on
the routed wire the pin's driver sees 79.9 fF (638 ps) and the second hold
buffer another 79.7 fF (672 ps). Other paths near -1.1 ns are the hub's
configuration write data to the feet of columns 2 and 3 and the FIFO
counts of column 0 into its link merge.

``repair_design`` then fixed 426 slew and 5 capacitance violations (679
buffers, 76 resized), and setup repair reached -272.9 ps with six
endpoints left (TNS -371.6 ps), the worst still that stub input. Hold
repair found 1,251 endpoints.

T10: global route in two stages
-------------------------------

Because the incremental pass at the end of the global route stage did not
end in T9 or T9b, the stage was split (858b0ac): ``grt_repair.tcl`` routes,
repairs on the routed parasitics and legalizes the repair cells
(``6_1_repair.odb``), and ``global_route.tcl`` routes that placement whole
for the detailed router. ``make top-grt`` (eight threads) rebuilt the clock
tree stages of T9b byte for byte (the three databases compare equal), and
the repair stage repeated T9b's figures (unrepaired -1,433.7 ps, hold
repair ending at one endpoint at -3.9 ps, 5,258 cells moved by the last
legalization, up to 50.7 um).

The whole route of the repaired placement then stayed in the router's maze
routing (``FastRouteCore::mazeRouteMSMD``, read from the running process)
for 110 minutes and was stopped, against 16 minutes for the first route of
the same die before repair. A count of cell area in 10 um bins of the band
shows where the router struggled:

==========================  ==========================  ===============
Database                    Worst 10 um bins in a foot  Foot regions
==========================  ==========================  ===============
global placement            76%
placement (``4_place``)     79 to 81%                   44%
clock tree (``5_cts``)      97 to 99%
repair (``6_1_repair``)     97 to 100%                  50 to 54%
==========================  ==========================  ===============

The hot bins hold the FIFO entries of the column feet, most of them at x
230 to 290 um in column 1, while each foot region as a whole was half
empty.

T10b: lower placement density
-----------------------------

The first guess was the placer's target density of 0.75. At 0.55
(858b0ac, in a separate folder through the same make rules) the worst bin
after global placement fell from 76% to 56%, but after placement it was
back at 94% and after the clock tree at 102%, while the setup slack after
placement dropped to -192.3 ps (the read select of a column-1 FIFO into
its merge). The run was stopped in its repair stage, and the density went
back to 0.75.

An x profile of the column-1 foot (cell area over the 19 um of the foot,
per 10 um) through the steps of ``place.tcl``, replayed on that placement,
found the step:

=================================================  =========  =========  =========
Step                                               180-250    250-290    150-170
=================================================  =========  =========  =========
global placement                                   19 to 54%  54 to 56%  9 to 14%
repair and group join                              21 to 59%  57 to 59%  9 to 15%
legalization                                       0 to 49%   64 to 98%  11 to 65%
legalization without the join                      19 to 53%  53 to 55%  8 to 13%
legalization after moving straddling cells inside  21 to 58%  56 to 59%  9 to 15%
=================================================  =========  =========  =========

The legalizer places a group cell by cell and, when one cell of a group
cannot be placed, unplaces the whole group and packs it toward the edges of
its region (brick placement in OpenDP). After the join, 279 repair and port
buffers straddled the edge of their region, and a larger displacement limit
(300 x 100 um) did not change the result. Leaving the buffers out of the
groups is no cure, because the legalizer then pushes every one of the 2,732
band buffers out of the band (20 to 120 um). Moving the straddling cells
inside their region before each legalization (``clamp_band_groups`` in
``band.tcl``, ff88935) keeps the foot at 45 to 59% from 190 to 290 um.
``place.tcl`` now uses the same legalization as the later stages.

T11: placement at 0.55 with the legalization fix
------------------------------------------------

``make top-grt`` (eight threads, dddaf4b) from the global placement of
T10b, which the same settings give. Placed at 0.75 with the fix, the top
read +81.0 ps at SS but each foot still held 75 to 80% in the bins by its
merge, as the global placer's target lets it, so the run went on at 0.55:

=========================================  ==========  ==========  ==========
After placement                            T8 (0.75)   T10b        T11
=========================================  ==========  ==========  ==========
setup at SS                                +120.1 ps   -192.3 ps   -96.1 ps
worst 10 um bin in the band                79 to 81%   94%         66%
worst 10 um bin after the tree's repair    99% (T9b)   102%        75%
=========================================  ==========  ==========  ==========

The setup misses after placement are the read select of a column-1 FIFO
into its merge, the net that repair at global route fixed in T9b. The
legalization moved 279 straddling cells inside their regions.

The clock tree stages then gave register groups of 901.3 to 933.2 ps at SS
(32 ps) and the APB clock's within 13.3 ps. The tree's repair inserted
4,612 hold buffers for 4,064 endpoints and ended with hold met at both
corners::

    corner     setup_ps     tns_ps    hold_ps hold_tns_ps
    slow          -58.4     -416.6       10.1        0.0
    fast          191.9        0.0        9.3        0.0

against -18.8 ps of hold in T9b and -76.6 ps in T10b. The worst setup paths
are again stub inputs into the router (``stub_link_3[4]``, -58.4 ps). From
``reports/5_cts_clock.rpt``::

    slow corner: clk mean insertion 871.5 ps, tile insertion 276.4 ps, pclk mean insertion 125.9 ps
    tile flops (pin + insertion)       12   841.9 to  888.4 ps, worst  29.6 ps from the mean
    stub and seed port registers      496   859.4 to  904.1 ps, worst  32.7 ps from the mean
    tile-facing registers            8532   860.6 to  894.4 ps, worst  22.9 ps from the mean
    apb port registers                 85   123.0 to  137.6 ps, worst  11.6 ps from the mean

The port registers lie within 32.7 ps (SS) and 15.5 ps (FF) of the mean,
inside the 46 ps of the specification.

The first global route of the repair stage (``reports/6_1_repair_global_route.grt``)
needed 38 extra iterations and 24 minutes, against 32 and 16 in T9b, and
ended with no overflow on any layer at 18.29% usage (16.49% in T9b), since
the spread placement uses more wire::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2      1538136    350634   22.80%  0 / 0 / 0
    M3      2029428    449166   22.13%  0 / 0 / 0
    M4      1528301    379254   24.82%  0 / 0 / 0
    M5      1512014    176209   11.65%  0 / 0 / 0
    M6      2641547    280334   10.61%  0 / 0 / 0
    M7      4980377    967710   19.43%  0 / 0 / 0
    Total  14229803   2603307   18.29%  0 / 0 / 0

It puts 262 nets across the centre line on M6 (5% of 5,345 free tracks),
246 of them below the top of the bottom tile row (12% of 1,980, against
15% in T9b). Before repair, setup at SS was -1,224.7 ps (the router's
sector bound registers into its four decoders) and hold +2.0 ps at SS and
-16.2 ps at FF (T9b: -44.7 and -38.5 ps). From the stage log, which the
stage had not finished: ``repair_design`` inserted 1,132 buffers on 679
nets (725 slew and 23 capacitance violations), setup repair ended at
+5.8 ps with one endpoint inside the 10 ps margin::

    final |  35 | 176 | 26 | 1 | 2 | +0.0% | 5.838 | -13923.7 | 0.0 | 1 | u_seed_skid_0/u_spare_gate/u_icg/ENA

and hold repair started from 2,844 endpoints and, after 2,500 iterations
and about 1,250 buffers, still swung between -0.1 and -2.1 ps on one or two
FIFO entries of the feet when the run was stopped. No report of the repaired
placement was written, and its whole global route was not started.

Open
----

The top has a clock tree database with hold met at both corners (T11) and
a first global route without overflow (T9b, T10), but no detailed routing
and no GDS yet, so its whole sign-off run is still to be made. The whole
global route of a repaired placement has not yet ended (T10, stopped after
110 minutes, on feet at 100% cell area that T11 brings to 75%). Known
causes for the next run:

- Stub inputs into the router need about 130 ps of hold delay against port
  budgets that count from the mean early arrival, and the repair puts it
  ahead of the input buffer, where it also slows the clock gate enables of
  the router, and places some of it tens of micrometres from the pin
  (T9, -272.9 ps at global route after repair). Shorter insertion (a faster
  tile tree, so that the register branches need less delay), and hold delay
  placed after the input buffer next to the registers, are the two ways
  open.
- The balance as committed (T9b) brings the register groups within 31 ps
  at SS and the APB clock's within 13 ps, but in rounds 4 to 7 it put four
  buffers a round while the earliest group stayed at 908.5 ps, so some
  insertion points may not lie on the path that they are meant to delay.
- The clock reports of T7 and T9 counted clock gate pins among the port
  and tile-facing registers, so their lowest figures are clock gates, not
  registers. The report now leaves clock gates out; T9b's figures above
  were read with it.
