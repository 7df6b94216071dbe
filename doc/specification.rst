Riverbank-DTS specification
===========================

Riverbank-DTS is the barrel triplet seeder of the Level-1 track trigger
processor. It receives the stubs of one phi nonant on four stub links, sorts
them by phi into twelve sector tiles, forms displaced-track seeds from stub
triplets in barrel layers L2, L3 and L4, and returns the seeds that pass the
cuts on two seed links. Each seed carries its projections to L1, L5 and L6.

The block is built in ASAP7 at 1.082 GHz (27 times the 40.079 MHz bunch
clock) as two levels. The tile partition ``dts_tile`` is hardened once and
placed twelve times. The top ``dts_top`` holds the stub router, the column
feet, the seed merge network, the APB bridge, the reset logic and the tile
array. There are no memory macros, so every buffer and table is built from
flip-flops. Ports, registers and the behaviour seen at them are given in the
Riverbank-DTS interface. The Python reference model implements this
specification and is bit-exact for seeds, drops and counters.

Names
-----

===================================  ==============================================
Item                                 Names
===================================  ==============================================
levels                               ``dts_tile``, ``dts_top``
clocks                               ``clk`` (compute, 924 ps), ``pclk`` (APB, 10 ns)
modes                                ``func``, ``shift`` (scan shift, both clocks at 10 ns)
top port prefixes                    ``stub_``, ``seed_``, ``apb_``, ``scan_``
resets                               ``rst_n`` (compute domain), ``presetn`` (APB domain)
sizing parameter                     ``STUB_DEPTH``, entries per layer and event in a tile
===================================  ==============================================

Stub word
---------

Each stub link carries one 42-bit word per ``clk`` cycle.

=========  ===========  ======================================================
Bits       Field        Meaning
=========  ===========  ======================================================
0          valid        the word holds a stub
1          event start  first word of a new event on this link
5:2        layer        1 to 6 for barrel layers L1 to L6, other codes are not barrel
12:6       r            radius, unsigned, 1 cm per LSB (0 to 127 cm)
26:13      phi          two's complement, (2 pi / 9) / 16384 rad per LSB, nonant centre at 0
34:27      z            two's complement, 1 cm per LSB
41:35      bend         two's complement, bend in strip units
=========  ===========  ======================================================

The event-start flag is meaningful whatever the valid bit, the layer or the
sector of the word. A link with no stub for an event still sends one word
with the event-start flag set and valid low.

Seed word
---------

Each seed link carries one 162-bit seed per transfer.

==========  =====================  ===============================================
Bits        Field                  Format
==========  =====================  ===============================================
3:0         event                  event number modulo 16
7:4         sector                 0 to 11
21:8        curvature              14-bit two's complement, see Arithmetic
35:22       phi0                   14-bit two's complement, phi LSB
47:36       impact parameter       12-bit two's complement, 256 phi LSB x cm per LSB
61:48       tan lambda             14-bit two's complement, 2^-8 per LSB
73:62       z0                     12-bit two's complement, 0.25 cm per LSB
87:74       phi at L1              14-bit two's complement, phi LSB
95:88       z at L1                8-bit two's complement, 1 cm per LSB
109:96      phi at L5              as phi at L1
117:110     z at L5                as z at L1
131:118     phi at L6              as phi at L1
139:132     z at L6                as z at L1
142:140     projection saturated   bit 140 for L1, 141 for L5, 142 for L6
146:143     L2 stub index          slot of the inner stub in its buffer
150:147     L3 stub index          slot of the middle stub
154:151     L4 stub index          slot of the outer stub
161:155     inner bend             bend of the L2 stub
==========  =====================  ===============================================

A tile produces the seed without the sector field, as a 158-bit word made of
bits 161:8 and 3:0. The merge network inserts the sector.

Event handling
--------------

The router owns the event boundaries. With the window length S = 16, links
may be skewed against each other by up to S - 1 = 15 cycles. Events arrive
every 486 cycles (18 bunch crossings).

*Alignment window.* An event start seen on any link while no window is open
opens an alignment window, provided that it falls in window cycle H = 243
(half the event period) or later of the previous window, or no window has
opened since reset. The cycle of that first event start is window cycle 0.
A link whose event start arrives in window cycles 0 to S-1 is aligned for the
new event. The window closes at the end of cycle S-1, or at the end of the
cycle in which all four links have started, whichever is first.

*Missing links.* A link that has not started when the window closes is
missing for that event. Its missing-event counter counts once, and its valid
words are discarded, and counted in its discarded-stub counter, until its
next event start that opens or joins a window. An event start that arrives
after the window has closed but fewer than H cycles after it opened is that
link's late start. It joins no event, and the link stays missing. Any other
event start that opens or joins no window is ignored, and its link keeps its
state (an aligned link stays aligned). After a compute reset, every link is
discarded without counting until its first event start. A link that misses
the first window after a compute reset counts in MISSING_EVENTS, and its
words are not counted until its first event start.

*Banks.* Events alternate between two banks in every tile. Each new window
takes the other bank and the next event number (modulo 16, starting at 0 for
the first event after a compute reset). Each routed stub carries the bank of
its link's current event, so during a window two links may carry different
banks in one cycle.

*Strobes.* The router sends two strobes to every tile, aligned with the stub
pipeline:

- the open strobe, with the bank and the event number, in the cycle of the
  first event start of the window, ahead of that cycle's stubs;
- the close strobe, with the bank of the previous event, in the cycle after
  the window closes. It is sent only if the previous event was opened after
  the last compute reset.

The open strobe releases a bank for the new event even when the new event has
no stub in the tile's sector, so an old event can never be taken for the new
one.

Sector decode
-------------

The router decodes the sector on u = phi + 8192 (0 to 16383). The edges are
E(s) = floor(s x 16384 / 12) for s = 0 to 12, that is 0, 1365, 2730, 4096,
5461, 6826, 8192, 9557, 10922, 12288, 13653, 15018 and 16384. A stub belongs
to sector s where E(s) <= u < E(s+1). With the overlap half-width W from its
register, a stub also goes to sector s-1 if s >= 1 and u < E(s) + W, and to
sector s+1 if s <= 10 and u >= E(s+1) - W. The two outer edges of the nonant
(u = 0 and u = 16384) have no overlap. W is at most 511, so a stub reaches at
most one neighbour on each side.

Stubs of layers other than L2, L3 and L4, and words with valid low, are not
routed to any tile. Their event-start flag is still used.

Tile
----

*Stub buffers.* Each tile has one buffer for each of L2, L3 and L4. A buffer
has two banks of STUB_DEPTH entries of 36 bits (r, phi, z and bend). In one
cycle up to four stubs of one layer can arrive, and they are written in link
order into consecutive free entries of the bank that each carries. A stub
that finds its bank full, or finds its bank not open for filling, is dropped
and counts in the layer's drop counter. The entry number of a stub is its
index in the seed.

*Bank states.* A bank is free, filling, closed, enumerating or draining. The
open strobe makes a free bank filling and empty. An open strobe for a bank
that is not free aborts the event that the bank holds (the abort counter
counts once), drops its triplets that still hold only indices, and makes the
bank filling and empty. The close strobe makes a filling bank closed. Closed
banks are enumerated in the order in which they closed. A bank is draining
from the cycle after its last triplet issues until that triplet has left the
operand stage, and then free.

*Enumerator.* For a closed bank with n2, n3 and n4 stubs in L2, L3 and L4,
the enumerator walks inner stubs i = 0 to n2-1, middle stubs j = 0 to n3-1
and outer stubs k = 0 to n4-1 in that nested order, and issues every triplet
(i, j, k) that passes both windows. The windows come from the window table
entry selected by bits 6:2 of the inner stub's bend.

- Pair window: pair_lo <= phi(j) - phi(i) <= pair_hi.
- Third-layer window: abs(phi(k) + phi(i) - 2 x phi(j)) <= third_half.

For the current inner stub all STUB_DEPTH x STUB_DEPTH third-layer compares
are made at once, and a priority encoder picks the next (j, k), so empty
pairs cost no cycle. The compare matrix of the next inner stub is built
while the current one issues. An inner stub with no candidate costs at most
one cycle. The enumerator issues at most one triplet per cycle and stops
after B = 448 triplets, or when the candidates run out. An event stopped at B
with candidates left counts once in the truncation counter.

*Operand stage.* The operand stage reads the three stubs of a triplet by
index from the bank and copies them into its output register, with the
indices, the inner bend, the event number and the cut values of the event.
The window table and the cuts are taken from their written values when the
enumeration of an event starts, and every triplet carries that event's cut
values to the cut stage, so an event is evaluated with one set of values
even while the next event's enumeration starts.

*Triplet count.* Each triplet that leaves the operand stage counts towards
its event's triplet count. When an event ends (its last triplet has left the
operand stage, or it is aborted) the count is written to TRIPLETS_LAST and
folded into TRIPLETS_MIN. An event without triplets ends when its
enumeration ends, with count 0. A triplet held in the operand stage's output
register when its event is aborted becomes a seed, also while the pipeline
is frozen, and counts for the aborted event.

Arithmetic
----------

All values are two's-complement integers. ``x >> n`` is an arithmetic shift
right, which truncates toward minus infinity. ``sat(n, x)`` clamps x to
[-2^(n-1), 2^(n-1) - 1]. Products and sums are exact unless a sat() is
written. The reciprocal table is RECIP(0) = 0 and RECIP(n) = floor(65535 / n)
for n = 1 to 127. Each division is one lookup in that table and one
multiply. RECIP is indexed by the low seven bits of its argument.

The inner, middle and outer stubs have radii r1, r2, r3, phi p1, p2, p3 and
z z1, z2, z3. The track model is phi(r) = phi0 - b r - c / r and
z(r) = z0 + t r, fitted through the three stubs in phi and through the inner
and outer stubs in z. Internal values carry 8 fraction bits where noted.

==========  ==============================================================  ==========================
Step        Definition                                                      Notes
==========  ==============================================================  ==========================
1           dr12 = r2 - r1, dr23 = r3 - r2, dr13 = r3 - r1                  geometry ok if dr12 > 0 and dr23 > 0
2           dp12 = p2 - p1, dp23 = p3 - p2, dz13 = z3 - z1
3           D12 = sat(18, (dp12 x RECIP(dr12)) >> 8)                        slope, 8 fraction bits
4           D23 = sat(18, (dp23 x RECIP(dr23)) >> 8)
5           T = sat(14, (dz13 x RECIP(dr13)) >> 8)                          tan lambda field
6           E = sat(16, ((D12 - D23) x RECIP(dr13)) >> 16)                  c / (r1 r2 r3), 8 fraction bits
7           B2 = E x r3 - D12                                               b, 8 fraction bits
8           curvature = sat(14, B2 >> 2)
9           C8 = E x (r1 x r2 x r3)                                         c, 8 fraction bits
10          impact parameter = sat(12, C8 >> 16)
11          C = sat(24, C8 >> 8)                                            c, integer
12          PHI0F = (p1 << 8) + B2 x r1 + E x (r2 x r3)                     phi0, 8 fraction bits
13          phi0 = sat(14, PHI0F >> 8)
14          Z0F = (z1 << 8) - T x r1                                        z0, 8 fraction bits
15          z0 = sat(12, Z0F >> 6)
16          for each projection layer at radius R:
            PF = PHI0F - B2 x R - ((C x RECIP(R)) >> 8),
            ZF = Z0F + T x R
17          phi at R = sat(14, PF >> 8), z at R = sat(8, ZF >> 8)            projection saturated if either clamps
==========  ==============================================================  ==========================

The projection radii are 23 cm for L1, 88 cm for L5 and 108 cm for L6, so
RECIP(R) is 2849, 744 and 606.

*Cut stage.* A triplet is kept when the geometry is ok, abs(curvature) <=
CUT_CURVATURE and abs(impact parameter) <= CUT_IMPACT, both taken from the
values that the triplet carries. abs() of the most negative value is its
positive magnitude (8192 and 2048).

*Seed FIFO and freeze.* A kept triplet becomes a 158-bit tile seed and enters
an eight-entry seed FIFO. The FIFO sends one seed per cycle to the leaf FIFO
at the column foot while it holds a credit. It starts with five credits, one
for each leaf FIFO entry, and regains one for each credit pulse from the
column foot. A seed sent in cycle n can leave the leaf FIFO in cycle n+2, and
its credit can be spent again in cycle n+5, so five credits keep one seed per
cycle flowing while the column merge takes them. When the FIFO holds
seven or more entries after a cycle, a registered freeze signal is asserted
for the next cycle. It enters the enable of every pipeline stage clock gate,
so the enumerator, the operand stage, the calculator, the cut stage and the
projector all hold. Stub writes, the strobes and the bank states are not
frozen. Each frozen cycle counts in the FREEZE_CYCLES counter. When the FIFO
holds two or more entries after a cycle, the registered ``seed_backlog``
output is high in the next cycle, which asks the merge network to serve the
tile first.

Merge network
-------------

Each tile's seeds enter a five-entry leaf FIFO at its column foot. The column
merge takes one seed per cycle from the three leaf FIFOs of its column,
round-robin, into a column register. Columns 0 and 1 (sectors 0 to 5) feed
seed link 0 and columns 2 and 3 (sectors 6 to 11) feed seed link 1, through a
round-robin link merge and an output skid buffer of two entries.

The link merges lie by the seed pins, up to 450 um from the column feet, so
each column sends on credits into a twelve-entry link FIFO at its link merge,
whose credit loop is four cycles long, and only registers drive the long
wires in either direction. The sector is inserted at the column merge. Seed
link transfers are as in Riverbank-DTS interface, Seed link.

Both merges serve backlogged tiles first. The foot registers each tile's
``seed_backlog``, and while any tile of the column has a backlog and seeds in
its leaf FIFO, the column merge takes turns among those tiles alone. The
column merge also sends a registered flag, high while any tile of its column
has a backlog, to its link merge, which registers it again and takes the
flagged column when the other column is not flagged. Two flagged or two
unflagged columns take turns. A tile with a burst of kept triplets therefore
gets up to the whole link while its neighbours keep their seeds in their own
FIFOs. When tiles of both columns of a link burst together, each column
still moves one seed per cycle into its link FIFO until that FIFO is full,
so the eight entries beyond the four that the credit loop needs add to the
room of the bursting tiles of the column. Room there serves all three tiles
of a column, and the tile outline, fixed at RTL freeze, has no area for a
deeper tile FIFO.

Throughput and budget
---------------------

The enumerator of a tile has the time from the close of event N to the open
of event N+2, which needs the bank of event N again. Event N closes at most S
cycles after event N+1 opens, and N+2 opens 486 cycles after N+1, so at least
486 - S cycles are available. The enumeration of event N then needs

    T_start + B + STUB_DEPTH + T_operand <= 486 - S

where T_start = 3 cycles is the time from the close strobe to the first
issued triplet (bank select, window lookup and the first compare matrix),
STUB_DEPTH counts the cycles that inner stubs with no candidate can cost, and
T_operand = 2 cycles is the time for the last triplet to leave the operand
stage. With B = 448 and S = 16 the left side is 461 at STUB_DEPTH 8 and 465 at
12, against 470 available, so an abort can only follow freezes. Below
STUB_DEPTH 8 a full event gives fewer than 448 triplets (7 x 7 x 7 = 343), so
STUB_DEPTH is 8 to 12.

The two seed links carry at most 2 x 486 / 12 = 81 seeds per tile and event
on average. All tiles enumerate in the same cycles, so when the six tiles of
a link all hold seeds each drains at one seed in six cycles. The eight-entry
tile FIFO, which freezes at seven entries, and the five-entry leaf FIFO
absorb the bursts of the sustained workload with no freeze cycle. That
workload is the ``workload`` case:

- 15 events, one every 486 cycles, with the links' event starts up to 4
  cycles apart;
- in every event and sector, a jet of STUB_DEPTH tracks from a displaced
  vertex whose axis lies within 200 phi LSB of the sector centre, each
  track with one stub in each of L2, L3 and L4 within 1 cm of 35, 50 and
  68 cm and one in each of L1, L5 and L6 with a probability of one half, and
  at least B triplets through the windows;
- window n centred on -1.5 times the mean bend of its range, with
  pair_lo and pair_hi 200 either side and third_half 250;
- CUT_IMPACT at the 80th percentile of the triplets' impact parameters, and
  CUT_CURVATURE the least value that then keeps at least 11% of the
  enumerated triplets.

Each frozen cycle delays the end of a tile's enumeration by one cycle, so
the budget above leaves an event 9 frozen cycles at STUB_DEPTH 8 and 5 at 12
when every inner stub costs its cycle. Kept triplets that are bunched more
tightly than in the workload are carried by the merges' priority for
backlogged tiles and the link FIFOs (Merge network). A curvature cut alone,
with every sector given 8 stubs in each layer within 30 phi LSB of its
centre, keeps neighbouring triplets together: at CUT_CURVATURE 34 it keeps
12.5% of the enumerated triplets but up to 21 of 60 consecutive ones of a
tile, more than the two FIFOs hold above a share of one seed in six cycles.
On that input, with the links' event starts 15 cycles apart (the
``bunched`` case), no tile freezes. Over 150 further generator starts of
that input and 50 draws with the links' skews drawn from 0 to 15 in each
event, one start freezes a tile for 4 cycles, no event is aborted and no
seed is lost.

Latency
-------

=================================  ==================================================  ========  =====
Path                               Registers                                           Cycles    Bound
=================================  ==================================================  ========  =====
stub pin to tile buffer            pin register, router, column register, tile          5         6
                                   input register, buffer write
tile seed register to seed pin     leaf FIFO, column merge, link FIFO, link merge,      5         6
                                   output register
=================================  ==================================================  ========  =====

Configuration
-------------

Cuts, window tables and counters are reached over 32-bit APB. Writes to the
window table and the cuts are held in written copies and take effect when an
event's enumeration starts, so every event is evaluated with the values in
force at that moment. The register map is given in Riverbank-DTS interface,
Register map.

Clocks and resets
-----------------

``clk`` drives the router, the merge network, the clock side of the APB
bridge and every tile. ``pclk`` drives only the APB side of the bridge. The
two domains meet in the bridge alone, through ``dts_sync`` two-flop
synchronizers on a four-phase request and acknowledge, with the address and
data held stable while the request is high. The clock side acts only on a
request that rises while it is out of reset, so a request left high across a
compute reset is never executed twice. The compute reset state reaches the
APB side through its own synchronizer, and an access that meets a compute
reset completes with PSLVERR and has no effect.

All internal resets are synchronous, because the ASAP7 scan flops have no
asynchronous reset. ``rst_n`` is synchronized to ``clk`` at the top and
distributed through a reset pipeline of equal depth to the top logic and to
every tile, so that all of them leave reset in the same cycle. ``presetn`` is
synchronized to ``pclk``. Datapath flops have no reset and rely on valid
bits.

In ``shift`` mode ``scan_en`` is high and both clocks run at 10 ns. Every
flop is a scan flop and every clock gate is opened by ``scan_en``. Chains
hold at most 400 flops, stay within one clock domain and are stitched by
placement within each level. A tile brings its chains to its own ``scan_in``
and ``scan_out`` ports, and the top connects each tile chain to its own
top-level pins.

Floorplan
---------

The tile outline is a 4:3 rectangle with the long side south, sized from the
synthesized cell area with scan flops at 58% utilization. All tile signal
pins are on the south edge on M5, because every tile connection comes from
the top logic below it. The stub buffers and the seed FIFO lie along the
south edge, the enumerator above them and the calculator in the northern
half. Tile signals use M1 to M5, and the tile grid has M1 and M2 rails and
M5 straps, with its supply pins on M5.

The top places the tiles in four columns and three rows, all in R0, with
channels of 12 um at most. Column c holds sectors 3c to 3c+2 from south to
north. A band along the south edge holds each column foot under its own
column, the router in the west half by the stub pins and the two link merges
in the east half by the seed pins. The configuration hub has a region of its
own, 43.2 um wide, in the middle of the band's strip, because it writes to
every column foot in one cycle. The band's height follows from the
synthesized area of its blocks at 33% utilization, which leaves room for
the buses that leave the west half along it. The feet take 28.9 um under
their columns and the strip below them 49.4 um, set by the link merges'
twelve-entry FIFOs in the east half, so the band is 78.3 um and the die
591.4 x 416.6 um (T27; 44.0 um and 382.6 um high with four-entry link FIFOs
in T25). At the plan's 24 um the band's global route
overflowed, and at 33.5 um it reached no overflow only by running short nets
of the west half several hundred microns around (T15). Stub pins are on the
west half of the south edge and seed pins on the east half, in the order of
Riverbank-DTS interface, Pin order. APB, clock and reset pins are on the
west edge and scan pins on the north edge. Top signals use M1 to M7, and the
tiles leave M6 and M7 free, so the column buses run on M7 over the tiles and
the east-west traffic runs on M6 over the bottom row and the band. The top
grid is a mesh on M8 and M9 with M6 and M7 straps that reach the tile M5
straps, taking at most 10% of the M6 and M7 tracks.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) the 924 ps cycle loses 28 ps of setup
uncertainty, the 5% OCV derates (about 46 ps on a full path), the flop's
clock-to-output and setup (about 90 ps), and about 18 ps for the scan
multiplexer, so about 740 ps remain for logic and wire. Every signal between
a tile and the top is registered at both ends, and the wire between them
must fit in about half a cycle. Port registers at the top are clocked within
46 ps of the mean arrival (5% of the period).

Power
-----

There is one supply pair, VDD and VSS. The static drop limit of 3% is shared
as 1% inside the tile and 2% in the top grid. The top is fed from the chip's
bumps, one bump per rail on a 50 um pitch over M9. The SLVT share is at most
32% of the cells at each level, and LVT is the main flavour.

The static drop of the top grid depends on where the tile current enters it.
The tile abstract has only its M5 straps, one pin a net, and OpenROAD's
``analyze_power_grid``, which read the T12 grid within 0.13 points of the
sign-off run, takes each tile's current at the centre of every strap, so
that most of it passes the one V5 via at the tile's mid-height. The top grid
therefore places a VSS and a VDD strap of M6 at every tile row's mid-height.
The drop study of that grid on its floorplan (T13, f4ae08c, and T14,
2184b09), each tile at its own 11.66 mW and the band's cells left out, gives
the figures below. Spread in equal parts along each strap, as the tile's
rails draw it, the same current reads 0.8 points less on VDD. With each tile
flat, its own grid and cells included and its current shaped by a vectorless
power analysis, the figures are estimates that include 0.46% and 0.50% of
drop inside the tile, against the 3% of both levels. The centre figure is
therefore the pessimistic one, and the 2% of the top grid holds with either
model. On the routed top with the band's cells and the tiles' power, the
sign-off analysis reads 1.30% on VDD and 1.29% on VSS, both at ``u_tile_5``
(T24, 21fb0c8). The VSS hot spot of T21c (5.95%) lay on the rail under the
first tile row, which had V2 vias only in the channels. The tile grid's halo
is therefore one row narrower than the placement halo (8ca06c6), so that
rail lies inside the top grid.

=================================  =====  =====
Tile current                       VDD    VSS
=================================  =====  =====
at the centre of each strap        1.31%  1.23%
spread along each strap            0.50%  0.58%
flat tile                          1.16%  1.01%
=================================  =====  =====

Sizes
-----

==========================  =============  =================  =================  =================  ==================
Level                       Planned cells  ``cells`` setting  Synthesis limit    Synthesized cells  Placed cells
==========================  =============  =================  =================  =================  ==================
``dts_tile``                24,000         48,000             72,000             53,283             60,212
``dts_top`` (own logic)     17,000         34,000             51,000             39,038             59,019
all levels                  305,000                                              678,434            781,563
==========================  =============  =================  =================  =================  ==================

The ``cells`` setting of the sign-off configuration is twice the estimate,
because synthesis settings alone move the count by half, and the size check
holds the synthesized cells to 1.5 times that setting (the synthesis limit).
The tile outline follows from the synthesized area at RTL freeze.
Synthesized cells count the netlist at STUB_DEPTH 8, the lowest depth at
which a full event gives 448 triplets. Placed cells count the final layout
without taps and fillers (``make size-table``, which reads both levels'
synthesis reports and final databases). Synthesized and placed counts are of the
T26p layouts (the RTL of eacb330 and 66dd6a9; the top through the ECO's
full stage and its last swap stage). The tile's placed
count holds 41,013 logic cells, 8,267 flops, 1,367 clock buffers and gates,
9,561 repair and hold buffers and 4 tie cells; the top's 23,903 logic
cells, 16,228 flops, 4,083 clock buffers and gates, 14,104 repair and hold
buffers and 701 tie cells; the full stage's 588 hold cells and 687 slew
buffers count as logic there, since the hold chains' cells carry no
``TIMING`` source type and T26p's patch did not carry that of the slew
buffers. The twelve tiles alone hold 722,544 placed
cells. The RTL of 78c15a6 and ef21a6f has no finished top layout yet. Its
tile (T27) has 61,795 cells after finish, and its top 87,177 at the kept
guides, most of the increase in the link merges' twelve-entry FIFOs.

The tile's synthesized cells by unit, at STUB_DEPTH 8:

=====================  =========  ======  =====  ======
Unit                   Instances  Cells   Flops  Share
=====================  =========  ======  =====  ======
``dts_triplet_calc``   1          16,876  1,453  31.7%
``dts_enumerator``     1          11,650  1,481  21.9%
``dts_stub_buffer``    3          8,344   1,528  15.7%
``dts_projector``      1          5,831   506    10.9%
``dts_tile_config``    1          4,868   1,215  9.1%
``dts_seed_fifo``      1          2,642   1,441  5.0%
``dts_operand_stage``  1          1,526   189    2.9%
tile's own logic       1          1,546   454    2.9%
total                             53,283  8,267  100.0%
=====================  =========  ======  =====  ======

The top's synthesized cells by unit, with the leaf FIFO's read pointer in
four copies (RTL freeze section):

=====================  =========  ======  ======  ======
Unit                   Instances  Cells   Flops   Share
=====================  =========  ======  ======  ======
``dts_column_foot``    4          22,815  11,502  58.4%
``dts_link_merge``     2          7,440   3,020   19.1%
``dts_stub_router``    1          5,527   617     14.2%
``dts_seed_skid``      2          1,724   656     4.4%
``dts_config_hub``     1          1,242   340     3.2%
``dts_apb_bridge``     1          237     89      0.6%
``dts_sync``           2          8       4       0.0%
top's own logic        1          45      0       0.1%
total                             39,038  16,228  100.0%
=====================  =========  ======  ======  ======

The tile's calculator and enumerator, which form and judge the triplets,
take over half of it, and every unit is built at the lowest STUB_DEPTH that
the throughput allows, so the count above the plan cannot be reduced by the
depth. The top's feet hold the leaf FIFOs and column merges of the seed
network, 11,502 of its 16,228 flops.

RTL freeze
----------

The RTL is frozen at commit ff33841. The changes after it are listed below,
each with its reason. At freeze the tile synthesizes to 53,278 cells and
7,096.7 um2 of cell area, and to 7,699.4 um2 once every flop is a scan flop.
That scan area at 58% utilization needs 13,274.8 um2 of core, which a 4:3
outline with the long side south and a core margin of 1.08 um, rounded up to
the placement grid, gives as 136.08 x 102.06 um (13,378.6 um2 of core). An
RTL change after the freeze needs a reason from a report, a review or a
failing test, named in its commit.

Six commits change the RTL after the freeze. The first two change the
column merge. It ties the sector bits that every row of its column
shares (bits 7:6 in column 0, bit 7 in column 1, bits 7:6 in column 3)
instead of registering them. The rtl check of the T12 sign-off run found
that synthesis had replaced the column-3 register of bit 7, which has no
reset, with a constant 1, which the comparison from an arbitrary start state
cannot match. With the bits tied, the top synthesizes one flop fewer and the
configuration needs no ``[[retimed]]`` entry (959e8e4). The registered seed
and sector bits are held in internal registers and ``column_data`` is
assigned once, because Icarus, which runs the reset simulation, rejects a
vector driven by both a continuous assignment and an ``always_ff`` block
(38aaa80).

The third commit (8272722) keeps the leaf FIFO's one-hot read pointer in
four copies, each selecting one quarter of the 158 data bits. From T17r to
T22c the worst setup paths ran from a read pointer bit of a column-0 or
column-1 leaf FIFO into the column merge register (T17r global route: a
buffer net of 34 loads and 107 fF routed round the foot, 860 ps of wire; the
T22c sign-off run: -5.7 ps at SS, 9 endpoints, all of this class). Each
pointer bit drove the and-or select of all 158 bits across the foot, so its
buffer tree spanned the foot's congestion. The copies carry a keep
attribute, since synthesis would otherwise merge them, and the FIFO's
behaviour and latency are unchanged. After the change no read pointer path
is among the ten worst on the kept guides of T24b.

The fourth commit (eacb330) changes both levels. The tile starts with five
credits and the feet's leaf FIFOs have five entries (the link merges' FIFOs
keep four), because the credit loop between a tile and its foot is five
cycles long and four credits let a busy tile send only four seeds in five
cycles, which a top testbench run showed as freezes with idle links. A
triplet held in the operand stage's output register at an abort during a
freeze counts for the aborted event, where it had counted for none (a tile
testbench run). Each read pointer copy of the leaf FIFO is a variable of its
own, because synthesis packed the link merges' copies into one memory word
and renamed them (rtl check of the T25s sign-off run).

The fifth commit (78c15a6) changes both levels. The tile sends
``seed_backlog``, the column and link merges serve backlogged tiles first,
and the link FIFOs have twelve entries instead of four (Merge network).
With round-robin alone a tile got one seed in six cycles while its
neighbours also held seeds, so a burst of kept triplets froze it for longer
than the budget allows and the open strobe of event N+2 aborted event N: on
the ``bunched`` case tile 3 froze for 39 cycles, aborted event 1 after 427
triplets and lost three seeds (top testbench run ``+test=bunched``).

The sixth commit (ef21a6f) gives the top 56 scan chains of its own instead of 44
(scan ports 0 to 343), because the larger link FIFOs bring the top to about
22,000 flops, which the T27 placement stopped on as 501 flops a chain.
