Bunched kept triplets: backlog priority and twelve-entry link FIFOs
===================================================================

The specification's bunched-triplet input (Throughput and budget: every
sector given 8 stubs in each layer within 30 phi LSB of its centre,
CUT_CURVATURE 34, links 1 to 3 starting 15 cycles after link 0) lost seeds
on the RTL of 6116824. In the ``bunched`` case tile 3 keeps 87 of its 448
triplets in event 1, up to 21 of 60 in a row, while the other tiles of seed
link 0 also hold seeds. Under plain round-robin it drains one seed in six
cycles, its eight-entry FIFO fills, and it freezes. The budget leaves an
event 9 frozen cycles at STUB_DEPTH 8, so after 39 the open strobe of event 3
found event 1 still enumerating and aborted it:

.. code-block:: text

   tile 3 ABORTED 1 TRIPLETS_MIN 427 FREEZE_CYCLES 39
   BENCH FAIL tile 3 ABORTED reads 1, expected 0
   FIGURE bunched_freeze_cycles 52
   FIGURE bunched_aborted 1

Seeds 84 to 86 of tile 3's event 1 never arrived. The room that the tile
lacked was there in the link's other tiles and in the link's idle cycles,
but round-robin gave the bursting tile no more than its sixth.

Fix
---

The tile raises ``seed_backlog`` when its seed FIFO holds two or more
seeds, the foot registers it, the column merge serves backlogged tiles
first and flags its column, and the link merge serves a flagged column
first. Priority alone left one abort in 200 cases, where tiles of both
columns of link 0 burst together (tile 1 froze 19 cycles and lost one
triplet). A deeper tile FIFO removed every freeze, but the tile has no area
for it: the tile's scan area of 7,709.8 um2 already needs 13,292.7 of the
13,378.6 um2 of core at 58% utilization, and 16 entries (1,264 more flops)
would grow the outline past the 13,889 um2 die limit. The link FIFOs at
the link merges serve three tiles each, so they were deepened instead,
from four entries to twelve, with the column merges' credits to match.

Runs
----

Top testbench (Verilator), ``+test=bunched`` on the committed case and on
cases that ``model/gen_cases.py`` writes: 150 fixed-skew starts (100 from
the listed family, starts 1 to 50) and 50 random-skew draws, 200 in all.

=================================  ===============  ==============  ================  ===============
RTL                                Cases aborted    Cases frozen    Most frozen       ``bunched``
=================================  ===============  ==============  ================  ===============
6116824 (round-robin, link 4)      6 of 201         not counted     99 (start 3)      aborted, 52
priority, link FIFO 4              1 of 201         5               31 (start 0x1f)   0
priority, tile FIFO 16, link 4     0 of 201         0               0                 0
priority, link FIFO 8              0 of 201         3               15 (start 0x1f)   0
priority, link FIFO 12 (landed)    0 of 201         1               4 (start 0x1f)    0
priority, link FIFO 16             0 of 201         1               2 (start 0x1f)    0
=================================  ===============  ==============  ================  ===============

Frozen cycles are summed over the tiles of a case. On 6116824 the failing
cases of ``make check-bunched`` are:

===========================  ===========  ======  =======  ============  =============
Case                         STUB_DEPTH   Tile    ABORTED  TRIPLETS_MIN  FREEZE_CYCLES
                                                                         (all tiles)
===========================  ===========  ======  =======  ============  =============
``bunched``                  8 and 12     3       1        427           52
``bunched_00000003``         8            1, 5    1, 1     441, 400      99
``bunched_2384a722``         8            9       1        419           56
``bunched_8e1e5bce``         8            7       1        448           39
``bunched_random_bd14a4f8``  8            11      1        436           55
``bunched_random_cb58d730``  8            6       1        445           27
===========================  ===========  ======  =======  ============  =============

On the landed RTL ``make check-bunched`` passes (22 cases at STUB_DEPTH 8
and 12, all without a freeze cycle in the run before start 0x1f joined the
list), and the twelve runs of the top testbench pass with these figures:

==============================  =========  ======
Figure                          6116824    landed
==============================  =========  ======
``freeze_cycles`` (workload)    0          0
``triplets_per_event``          448        448
``burst_freeze_cycles``         4,303      3,506
``backpressure_freeze_cycles``  913        523
``bunched_freeze_cycles``       52         0
``first_seed_latency``          28         28
==============================  =========  ======

``make check-backlog-tile`` passes (``seed_backlog`` high for 82, 16 and 57
cycles in ``tile_freeze``, ``tile_reset`` and ``tile_abort``) and fails on a
copy of the RTL that raises ``seed_backlog`` at three seeds
(``seed_backlog is 0 at cycle 2471 with 2 seeds in the FIFO`` in
``tile_reset``).

Not run: the sweep over 200 cases at STUB_DEPTH 12 (three cases run there),
and gate-level runs of the longer ``workload`` run, which now ends with
``bunched``.
