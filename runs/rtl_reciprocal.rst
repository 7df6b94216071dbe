Reciprocal table: a test that sees every entry
==============================================

Entry 101 of the reciprocal table (``rtl/tile/dts_recip_table.sv``) read as
647 instead of floor(65535 / 101) = 648 passed every bench run. With that
fault on the RTL of 58ba8ad, ``signoff run signoff/dts_tile.toml --only
bench`` passed 15 of 15 items and the same for ``dts_top`` 16 of 16.

Why no run saw it
-----------------

An entry reaches the seed word only through the three divisions of a kept
triplet by its radius differences (specification, Arithmetic, steps 3 to
6). The ``extremes`` and ``tile_extremes`` cases make r2 - r1 take all 128
values, but over issued triplets: most of those fillers have r2 < r1 or
r3 < r2 and so no valid geometry and no seed, and their phi differences of
at most 80 LSB are too small for a change of one in an entry to move D12
by one. Taking a value was counted as testing it.

The test
--------

``model/gen_cases.py`` now writes two cases of probe triplets, chosen so
that for each entry 1 to 127 a change of +1, -1 or an inversion of one of
bits 0 to 14 alters at least one expected seed. The generator checks this
against the model with each changed table (2158 changes; +1 of entry 1
does not fit in 16 bits) and refuses the case otherwise. Changes that set
bit 15 count only where the entry is dr12 or dr23, since the datapath keeps
bits 14:0 of RECIP(dr13). RECIP(0) cannot reach an output: dr12 = 0 or
dr23 = 0 fails the geometry, and dr13 is then at least 2.

.. code-block:: text

   case               lines  writes   seeds  events  kept   backlog  saturated
   reciprocal          3889       0      96       8  1.000        1         18
       96 probe triplets in 8 events
       2158 table changes observed
   tile_reciprocal     2883       0      96      24  1.000        3         29
       96 probe triplets in 24 events
       2158 table changes observed

The top case is chained in the ``latency`` run after ``extremes``, and the
tile case in the ``tile_extremes`` run after a tile reset, since each bench
already has the twelve runs that the design check allows.
``model/test_model.py`` checks that the tile case sees entry 101 one lower,
that the model's seeds change with it, and that the coverage check refuses
the case once the probes that show it are removed.

Results on this change
----------------------

Without the fault both benches pass: tile 15 of 15 items, the
``tile_extremes`` run 8,717 cycles with 243 seeds; top 16 of 16 items, the
``latency`` run 37,682 cycles.

``tests/faults/recip_table_entry_101.patch`` is the issue's fault, and both
sign-off configurations list it (``[[fault]]``, fails the bench). The
``faults`` check passes on both levels (``signoff run ... --only faults``):

.. code-block:: text

   dts_tile: FAIL bench 15 of 16 items passed
     fail run/test=tile_extremes: BENCH FAIL seed 76 mismatch at cycle 2421:
       expected 361900cfe6cbdbe3d740160a0fe0f1f5724d1ec3,
       got      361900cfe6cbdbe3d740160a0fe101f5724d1ec3,
       after: case tests/cases/tile_reciprocal/
     (2 seeds differ; every other tile run passes)
   dts_top: FAIL bench 15 of 16 items passed
     fail run/test=latency: BENCH FAIL sector 2 seed 7 mismatch at cycle 3920:
       expected 2d80002da1208e0bd008c97f3c08abd680020ae27,
       got      2d80002da11c8e0bc008c97f3c08abd680020af27,
       after: case tests/cases/reciprocal/
     (1 seed differs; every other top run passes)

Not tested: an inverted bit 15 of any entry; changes of several entries at
once were not tried. No layout was rebuilt, since the RTL is unchanged.

Clean-clone CI on 39c822e (``bash .ci/run``, empty HOME) passed in about
28 minutes, with lock, design, bench, mutants and coverage passing on both
levels. The runs of this record are F1 to F4 in the run table.
