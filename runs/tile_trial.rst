Tile trial synthesis and placement (T1)
=======================================

The tile was taken through synthesis, floorplan, power grid, global and
detailed placement with ``make tile-place`` at four threads, from commit
0edb036 (RTL of 74807c2). It took about 14 minutes.

Size
----

The trial synthesis at STUB_DEPTH 8 already exceeds the planned 24,000
cells, so STUB_DEPTH stays at 8, the lowest value that meets the throughput
target. The deeper buffers were synthesized for the record only.

=============  ======  ==========  =====  =====
STUB_DEPTH     Cells   Area (um2)  Flops  SLVT
=============  ======  ==========  =====  =====
8              53,278  7,096.7     8,267  23.3%
10             59,471  7,834.9     8,764  21.8%
12             66,463  8,650.5     9,262  26.7%
=============  ======  ==========  =====  =====

Most of the excess over the plan comes from blocks whose size the
specification fixes: the calculator with its carried tags and cut values
(about 21,000 cells and 2,150 flops), the two copies of the window table
(about 2,050 flops), the eight-entry seed FIFO (about 1,420 flops) and the
stub buffers (about 1,530 flops). The only scan flop of the kit has an
inverting output, which adds about 5,600 inverters. The count stays below
the ``cells`` limit of 48,000 times the 1.5 that the synthesized netlist may
hold.

Outline
-------

The core is sized from the area after the scan swap (7,699 um2) at 58%
utilization, which gives a 4:3 outline of 136.08 x 102.06 um, long side
south, against the 96 x 72 um estimate of the plan. Detailed placement ends
at 56.8% utilization, with 17.6% SLVT cells.

Timing
------

=====================  ==========  ===========  ==========  ===========
Checkpoint             Slow setup  Slow TNS     Fast setup  Fast hold
=====================  ==========  ===========  ==========  ===========
global placement       +55.6 ps    0            +326.0 ps   -9.9 ps
detailed placement     +51.6 ps    0            +338.0 ps   -10.0 ps
=====================  ==========  ===========  ==========  ===========

The worst paths are in the calculator, from the stage-6 register of E into
the stage-7 partial products, 20 to 21 cells deep::

    51.6  21  u_seed_pipeline.u_calc/s6_e[5] -> u_seed_pipeline.u_calc/s7_em_low[23]
    55.7  20  u_seed_pipeline.u_calc/s1_dp23[8] -> u_seed_pipeline.u_calc/s2_d23_high[22]
    71.7  20  u_seed_pipeline.u_calc/out_b2[1] -> u_seed_pipeline.u_projector/fit_a_l6[28]

A first placement guided every unit by the data flow (stub buffers and
seed FIFO south, enumerator in the middle, calculator north) reached only
+26.6 ps, and the buffers settled next to their pins on the west part of the
south edge anyway. Only the guide that keeps the calculator in the northern
half was kept.

Hold is left to repair after the clock tree, since with ideal clocks it only
shows the 8 ps hold uncertainty and the derates.
