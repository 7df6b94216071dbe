Riverbank-DTS interface
=======================

This description gives what is seen at the ports and registers of
``dts_top`` and ``dts_tile``. The formats of the stub and seed words, the
event rules and the arithmetic are given in the Riverbank-DTS specification
(Stub word, Seed word, Event handling, Arithmetic).

Top ports
---------

==================  =========  =====  ===================================================
Port                Direction  Width  Meaning
==================  =========  =====  ===================================================
clk                 in         1      compute clock, 924 ps
rst_n               in         1      compute reset, active low, asynchronous to ``clk``
pclk                in         1      APB clock, 10 ns, asynchronous to ``clk``
presetn             in         1      APB reset, active low
stub_link_0 to _3   in         42     stub words, one per ``clk`` cycle
seed_data_0, _1     out        162    seed word
seed_valid_0, _1    out        1      seed word valid
seed_ready_0, _1    in         1      track builder accepts a seed
apb_paddr           in         16     byte address, bits 1:0 ignored
apb_psel            in         1      APB select
apb_penable         in         1      APB enable
apb_pwrite          in         1      APB write
apb_pwdata          in         32     APB write data
apb_prdata          out        32     APB read data
apb_pready          out        1      APB ready
apb_pslverr         out        1      APB error
scan_en             in         1      scan shift enable, low in functional mode
scan_in             in         344    scan chain inputs
scan_out            out        344    scan chain outputs
==================  =========  =====  ===================================================

Every output is driven from a register. ``seed_ready_0`` and ``seed_ready_1``
are registered at their pins. Scan chains 0 to 287 are the tile chains, 24
per tile, tile t on chains 24t to 24t+23. Chains 288 to 343 are the top's
own, and chain 343 holds the ``pclk`` flops.

Pin order
---------

Stub pins lie on the west half of the south edge and seed pins on the east
half. This is the port order of the stub router and the track builder, and
the layout must match it. Along the south edge from west to east:

#. ``stub_link_0[0]`` to ``stub_link_0[41]``, then links 1, 2 and 3 alike;
#. ``seed_valid_0``, ``seed_ready_0``, ``seed_data_0[0]`` to
   ``seed_data_0[161]``;
#. ``seed_valid_1``, ``seed_ready_1``, ``seed_data_1[0]`` to
   ``seed_data_1[161]``.

On the west edge from south to north: ``clk``, ``rst_n``, ``pclk``,
``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]``
to ``[15]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``,
``apb_pready``, ``apb_pslverr``. On the north edge from west to east:
``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to 343.

Seed link
---------

A seed is transferred in each ``clk`` cycle in which ``seed_valid`` and
``seed_ready`` are both high at the pins. ``seed_valid`` stays high and
``seed_data`` stays unchanged until the transfer. The track builder may hold
``seed_ready`` low for any time, and the tiles freeze instead of losing seeds.
Seeds of one sector and event come in the tile's enumeration order, and
seeds of one tile keep their order across events. The order between tiles is
free. While the compute domain is in reset both ``seed_valid`` outputs are
low.

Latency
-------

With no contention and no back-pressure, a stub reaches its tile buffer and
a seed the seed pins within the path latencies of the Riverbank-DTS
specification (Latency). The first seed of an event, when its first triplet
is kept, appears at the seed pins ``FIRST_SEED_LATENCY`` = 28 cycles after
the last event-start word of the next event that closes its window is
sampled at the pins. The cycles are counted in ``clk`` edges from the edge
that samples that event-start word to the first edge that samples
``seed_valid`` high.

APB
---

The bridge is an APB3 slave on ``pclk`` with 32-bit data. Every access has
wait states while the request crosses to ``clk`` and back. An access to an
address that is not mapped completes with PSLVERR, reads zero and has no
effect. Writes to read-only registers (ID, PARAMS and TRIPLETS_LAST) are
ignored without an error. While the compute domain is in reset, and until its release has
reached the APB side, every access completes with PSLVERR, reads zero and
has no effect.

Register map
------------

===============  ====================  ======  =====  =============  ===============================================
Address          Register              Access  Bits   Reset          Meaning
===============  ====================  ======  =====  =============  ===============================================
0x0000           ID                    RO      31:0   0x44545301     block identifier
0x0004           PARAMS                RO      31:0   see meaning    STUB_DEPTH in 7:0, B in 23:8, S in 31:24
0x0008           CUT_CURVATURE         RW      13:0   0x3FFF         curvature magnitude cut, unsigned
0x000C           CUT_IMPACT            RW      11:0   0xFFF          impact parameter magnitude cut, unsigned
0x0010           OVERLAP               RW      8:0    0x040          overlap half-width W, phi LSB
0x0020 + 4 l     MISSING_EVENTS[l]     RC      15:0   0              events that link l missed
0x0030 + 4 l     DISCARDED_STUBS[l]    RC      15:0   0              valid words of link l discarded while missing
0x0040           EVENTS                RC      15:0   0              events opened
0x1000 + 0x100 t tile t registers      see below
===============  ====================  ======  =====  =============  ===============================================

Tile t (t = 0 to 11) serves sector t. Its register block holds:

=========  ====================  ======  =====  ============  ==============================================
Offset     Register              Access  Bits   Reset         Meaning
=========  ====================  ======  =====  ============  ==============================================
0x00 + 4n  WINDOW[n]             RW      31:0   0xFF7FF800    window table entry n (n = 0 to 31)
0x80       DROP_L2               RC      15:0   0             L2 stubs dropped
0x84       DROP_L3               RC      15:0   0             L3 stubs dropped
0x88       DROP_L4               RC      15:0   0             L4 stubs dropped
0x8C       TRUNCATED             RC      15:0   0             events stopped at the budget B
0x90       ABORTED               RC      15:0   0             events aborted
0x94       FREEZE_CYCLES         RC      15:0   0             cycles with the pipeline frozen
0x98       TRIPLETS_MIN          RS      15:0   0xFFFF        least triplet count of the events ended since
0x9C       TRIPLETS_LAST         RO      15:0   0             triplet count of the last event ended
=========  ====================  ======  =====  ============  ==============================================

A window table entry holds pair_lo in bits 11:0 and pair_hi in bits 23:12
(both two's complement, phi LSB), and third_half in bits 31:24 (unsigned).
The reset value is the widest window that the fields hold (pair_lo -2048,
pair_hi 2047, third_half 255).

RC counters count up and hold at 0xFFFF. A write of any value clears them.
TRIPLETS_MIN is set to 0xFFFF by a write of any value, and otherwise takes
the smaller of itself and each ended event's triplet count. Unused bits read
zero. A write to CUT_CURVATURE or CUT_IMPACT reaches every tile.

Where requests meet
-------------------

==============================================  ===================================================================
Case                                            Outcome
==============================================  ===================================================================
counter increments while it is read             the read returns the value held in one cycle during the access
counter increments in the cycle of a clearing   the clear wins and that increment is lost
write
window entry written while the enumerator       the enumerator keeps the copy taken when its event started; the new
reads it                                        value is used from the next enumeration start after the write
cut written while triplets are in flight        every triplet is cut with the values taken when its event started
write, then read of one register                the read returns the written value (written copy for WINDOW and cuts)
overlap written during an event                 stubs routed after the write use the new W
two tiles' seeds ready in one cycle             round-robin at the column and link merges; the order is free
stub for a bank that is full or not filling     dropped and counted in the layer's drop counter
open strobe for a bank that still holds an      the event is aborted and counted; triplets that hold only indices
event                                           are dropped; the triplet in the operand stage's output register and
                                                those past it become seeds, and the one in the output register
                                                counts for the aborted event, also while the tile is frozen
==============================================  ===================================================================

In operation without freeze, a window or cut write that completes (PREADY
high) between 64 cycles after the first event-start word of event N and the
first event-start word of event N+1, both at the pins, is used from event N
on.

Resets
------

==============================  ========================================================================
Case                            Outcome
==============================  ========================================================================
``rst_n`` alone                 the compute domain returns to its reset state: stub buffers empty,
                                banks free, no event open, counters zero, window tables, cuts and
                                overlap at their reset values, seed links idle. Stub words are ignored
                                until the reset has been released. Every link is discarded until its
                                first event start. An APB access that meets the reset completes with
                                PSLVERR, and a write that had already been applied is cleared by the
                                reset. No request is executed twice.
``presetn`` alone               the APB side returns to idle and an access in progress is abandoned.
                                A write in progress lands once or not at all. The compute domain and
                                the seed links run on unchanged.
both together                   both outcomes above
==============================  ========================================================================

Each reset is asserted for at least four ``pclk`` periods (40 ns), with both
clocks running. The compute domain enters reset at the fifth ``clk`` edge
after ``rst_n`` falls, and leaves it at the fifth edge after ``rst_n`` rises
(the sixth where the change reaches the synchronizer too late for its first
edge). Until it enters reset, ``seed_valid`` can stay high and seeds can be
transferred, and from the edge at which it leaves reset stub words are
taken. An access whose setup phase begins four or more ``pclk`` cycles after
``rst_n`` falls, and ends before ``rst_n`` rises, completes with PSLVERR. An
access whose setup phase begins six or more ``pclk`` cycles after ``rst_n``
rises completes normally. An earlier one completes
either normally or with PSLVERR and no effect. An access may begin in the
first ``pclk`` cycle after ``presetn`` rises and completes normally.

Tile ports
----------

``dts_tile`` has one clock. Every input is registered inside the tile before
it is used, and every output comes from a register.

=====================  =========  =====  ===============================================================
Port                   Direction  Width  Meaning
=====================  =========  =====  ===============================================================
clk                    in         1      compute clock
rst_n                  in         1      synchronous reset from the top's reset pipeline, active low
stub_valid             in         4      one bit per link: the word on that link is for this tile
stub_data              in         156    four words of 39 bits, link l in bits 39l+38:39l
event_open             in         1      open strobe
event_open_bank        in         1      bank of the opened event
event_open_number      in         4      event number modulo 16
event_close            in         1      close strobe
event_close_bank       in         1      bank of the closed event
seed_valid             out        1      a tile seed is sent this cycle
seed_data              out        158    tile seed: seed bits 161:8 and 3:0
seed_backlog           out        1      the seed FIFO holds two or more seeds
seed_credit            in         1      one leaf FIFO entry was freed
cfg_write              in         1      configuration write this cycle
cfg_addr               in         6      word index in the tile register block
cfg_wdata              in         32     write data
cfg_rdata              out        32     read data of the word that cfg_addr selected two cycles before
scan_en                in         1      scan shift enable
scan_in                in         24     scan chain inputs
scan_out               out        24     scan chain outputs
=====================  =========  =====  ===============================================================

A 39-bit tile stub word holds r in bits 6:0, phi in 20:7, z in 28:21, bend in
35:29, the layer in 37:36 (0 for L2, 1 for L3, 2 for L4) and the bank in 38.
Word indices 0 to 39 of ``cfg_addr`` follow the tile register block above
(offset / 4). Index 40 is the tile's CUT_CURVATURE and 41 its CUT_IMPACT,
which the top writes to every tile together. Indices 42 to 63 read zero and
ignore writes. The tile starts with five credits, one for each entry of the
leaf FIFO at its column foot.

The close strobe, like the open strobe, acts ahead of its cycle's stubs, so
a stub for the bank that it closes is dropped and counted. Layer code 3, and
an open and a close strobe in one cycle, are not allowed.
