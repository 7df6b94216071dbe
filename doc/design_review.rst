Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it (area and pin counts, timing budgets, clock and
power plans, the design's hazards). A second reading of the plan against the
requirements added R11 and R12. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Results name the run that produced them, as listed in Runs.

Every testbench run in the Cover column passed in the bench check of the
last recorded sign-off runs of each level, the tile's in T17 (d3a110c) and
the top's in T12 (333b8a7). The top's run precedes the changes to the top's
RTL after the freeze (Riverbank-DTS specification, RTL freeze), and no later
run of the top testbench is recorded in Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Empty (inner, middle) pairs each cost an enumerator cycle outside the
       budget. At STUB_DEPTH 10, fifty empty pairs push the 448th triplet to
       cycle 498, past the event period, and the event aborts.
     - high
     - The full STUB_DEPTH x STUB_DEPTH third-layer matrix of the current
       inner stub is built at once and a priority encoder skips empty pairs.
       An inner stub without candidates costs at most one cycle, and the
       budget counts STUB_DEPTH such cycles.
     - ``dts_top_tb +test=empty_pairs`` and ``dts_tile_tb
       +test=tile_empty_pairs``: at least 448 triplets and no abort.
   * - R2
     - Lockstep tiles drain at one seed in six cycles. With a four-entry
       tile FIFO a burst of 24 kept triplets froze the tile for up to 96
       cycles and the event aborted at 24 seeds.
     - high
     - Eight-entry tile FIFO plus a five-entry leaf FIFO per tile, with one
       credit for each leaf entry over the five-cycle credit loop, depths
       checked against the model's seed stream for the sustained workload.
       A tile with two or more seeds in its FIFO raises ``seed_backlog``,
       both merges serve such tiles first, and each column's link FIFO has
       twelve entries for the bursts of its three tiles.
     - ``dts_top_tb +test=workload`` (``FIGURE freeze_cycles`` must be 0),
       which ends with ``bunched`` (bunched kept triplets, 448 triplets in
       every event and no abort), ``make check-bunched`` (further generator
       starts, random skews, STUB_DEPTH 12) and ``+test=burst``, which ends
       with ``dense_sector`` (one tile keeps all 448 triplets of each
       event, no freeze and no abort).
   * - R3
     - A freeze holds the last triplet's indices in the operand stage while
       the next event rewrites the bank, so a seed of event N is built from
       a stub of event N+2.
     - high
     - The operand stage copies the stubs, a bank is released only after its
       last triplet has left that stage, and an abort drops triplets that
       still hold only indices.
     - ``dts_top_tb +test=abort`` and ``dts_tile_tb +test=tile_abort``,
       which ends with ``tile_abort_frozen`` (an abort while frozen, whose
       TRIPLETS_LAST must equal the event's seeds).
   * - R4
     - Sector edges on the raw phi bits put phi = 0 inside a sector and make
       the two nonant ends neighbours.
     - high
     - Sectors are decoded on phi + 8192 and the two outer edges have no
       overlap.
     - ``dts_top_tb +test=router``: phi -8192, -1, 0, 8191, both sides of
       every inner edge, both ends of the overlap window.
   * - R5
     - Event starts riding on discarded words are lost, and a link that
       trails after a compute reset stays one event behind.
     - high
     - The router takes the event-start flag from every word, aligns links
       within S cycles, marks a late link missing for that event, tags stubs
       with their bank and sends one close strobe.
     - ``dts_top_tb +test=alignment`` and ``+test=router``, and
       ``+test=reset_bridge`` with the reset released between two links'
       event starts.
   * - R6
     - A compute reset clears the bridge's acknowledge before the APB side
       sees it, so PREADY hangs and the request is executed again after the
       reset.
     - high
     - The clock side acts only on a request that rises while it is out of
       reset, the compute reset state is synchronized to ``pclk`` and ends
       the access with PSLVERR, and each reset lasts at least four ``pclk``
       periods.
     - ``dts_top_tb +test=reset_compute`` (``rst_n`` alone, then both
       resets together), ``+test=reset_apb`` and ``+test=reset_bridge``.
   * - R7
     - A window or cut write lands in the middle of an event, so part of the
       event uses the old value and no model can be bit-exact.
     - medium
     - Writes go to a written copy that is taken when an event's
       enumeration starts.
     - ``dts_top_tb +test=config`` and ``dts_tile_tb +test=tile_config``.
   * - R8
     - With the router and all column feet in the west half about 1,950
       nets cross the centre line against about 1,390 M6 tracks.
     - high
     - Each column foot sits under its own column, the router by the stub
       pins and the link merges by the seed pins, so about 570 nets cross.
     - The top's global route congestion report, with the centre-line M6
       usage recorded in Runs. A three-iteration estimate of run T2
       shows 297 nets on M6 across the centre line (6% of its tracks). The
       global route of the T8 placement, with no overflow, gives 161 (3%),
       150 of them over the bottom row (8% of its free tracks). The first
       global route after the clock tree and its repair (T11) gives 262,
       246 of them over the bottom row (12%), without overflow. The global
       route that the detailed router followed (T12) gives 256, 242 of them
       over the bottom row (12%), without overflow, and the top then routed
       without violations; the detailed route's own count is not measured.
       The kept guides of T19c give 228, 206 of them over the bottom row
       (10%), and those of T22 give 247, the latest count recorded.
   * - R9
     - The ``cells`` limit allows a tile far larger than the planned
       outline.
     - medium
     - The limit stays at twice the estimate, and the outline is derived
       from the synthesized area at RTL freeze.
     - The trial synthesis cell count and area, and the outline derived from
       them, recorded in Runs: 53,278 cells, 7,097 um2 and 136.08 x
       102.06 um in T1. At RTL freeze (ff33841) the tile synthesis gives the
       same 53,278 cells and 7,096.7 um2 (7,699.4 um2 with scan flops) and
       the outline 136.08 x 102.06 um, in which the tile of run T6 was
       hardened and signed off.
   * - R10
     - The seed path latency was counted as three registers instead of four.
     - low
     - Four registers, within the bound of six. Five with the link FIFO
       that the distance from the column feet to the link merges needs
       (T2), still within the bound.
     - ``dts_top_tb +test=latency``.
   * - R11
     - Tiles saw only stubs and the close strobe. A tile frozen through the
       start of event N+2, which has no stub in its sector, never released
       the bank of event N, and the close of N+2 then enumerated N's stubs
       as N+2.
     - high
     - The router sends an open strobe with the bank and event number to
       every tile at the first event start. It aborts the old event and
       empties the bank, whether or not a stub follows.
     - ``dts_top_tb +test=abort`` (event N+2 without stubs in the frozen
       tile's sector) and ``dts_tile_tb +test=tile_abort``.
   * - R12
     - Cuts changed at the next enumeration start while the last triplets of
       the previous event were still in the calculator, so they were cut
       with the next event's values.
     - medium
     - The cuts in force at an event's enumeration start travel with every
       triplet of that event to the cut stage.
     - ``dts_tile_tb +test=tile_cut_tail``: the next event's enumeration
       starts while the last eight triplets of the previous one are in the
       calculator, three of which only the old cut keeps (passes). Also
       ``dts_top_tb +test=config`` and ``dts_tile_tb +test=tile_config``.
