Integration notes
=================

``dts_top`` is the hard macro of Riverbank-DTS, the barrel triplet seeder of
the track trigger processor. It holds the stub router, the column feet, the
seed merge network, the APB bridge, the reset logic and twelve instances of
the tile ``dts_tile`` in four columns and three rows, all in R0. It contains
no memory macro. The macro abuts the stub router and the track builder on
its south edge and is fed from the chip's bumps over M9.

Every figure below names the run that gave it, as listed in the run table
and the run records (Runs). The latest routed top with a whole sign-off run
is T25s (c2d95b1), T24c's layout again, which ended in SIGNOFF FAIL.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die
     - 591.408 x 382.590 um, origin at the lower left corner
     - T25s final layout (c2d95b1)
   * - core
     - 1.08 um inside each die edge
     - T13 rebuild floorplan (8fc84d7)
   * - band of top logic along the south edge
     - 44.01 um high (strip 19.98 um, feet 24.03 um)
     - T22 floorplan (0b8fd08), where the strip grew by 1.35 um from the
       42.66 um band of T15b
   * - tiles
     - 136.08 x 102.06 um each
     - T1 (0edb036), unchanged at RTL freeze (ff33841)
   * - channels between tiles
     - 11.664 um between columns, 11.880 um between rows
     - T13 rebuild floorplan (8fc84d7)

Placement
---------

The macro is placed in R0. The stub router abuts the west half of the south
edge and the track builder the east half. R0 is the only orientation that
keeps the stub and seed pins on the south edge in the port order of those
two blocks, so the buses join without crossing. APB, clock and reset pins
are on the west edge near its south end, and scan pins on the north edge.
The east edge has no pins.

The router is adjacent to the macro, while the track builder is farther off.
The port budgets below follow from that arrangement.

Pins
----

Every signal pin is a rectangle 0.4 um long from the die edge, at the
minimum width of its layer (0.024 um on M4 and M5, 0.032 um on M7). Each
group of pins is spread at one pitch, a whole number of routing tracks, and
centred on its span. The positions and pitches below are read from the T27
floorplan (591.408 x 416.610 um, 344 scan chains), and the south edge is as
in the T13 rebuild floorplan (8fc84d7). The west edge pins span the band.
The pin order check passed on the final database of T26p (e055b6d), which
has 332 scan chains.

The full order is in the hand-off file ``dts_top_pins.txt``, one pin a line
as edge, position from 0 and name. Positions run from west to east on the
south and north edges and from south to north on the west edge. The order
is the one of the interface description (Pin order).

South edge, M5, from west to east:

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
     - Pitch
     - Pin centres
   * - 0 to 167
     - ``stub_link_0[0]`` to ``stub_link_0[41]``, then links 1, 2 and 3 alike
     - 1.728 um
     - x = 3.996 to 292.572 um
   * - 168 to 331
     - ``seed_valid_0``, ``seed_ready_0``, ``seed_data_0[0]`` to
       ``seed_data_0[161]``
     - 0.864 um
     - x = 301.644 to 442.476 um
   * - 332 to 495
     - ``seed_valid_1``, ``seed_ready_1``, ``seed_data_1[0]`` to
       ``seed_data_1[161]``
     - 0.864 um
     - x = 443.340 to 584.172 um

West edge, M4, 0.864 um pitch, from south to north (pin centres y = 2.172 to
78.204 um):

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 3
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
   * - 4 to 6
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
   * - 7 to 22
     - ``apb_paddr[0]`` to ``apb_paddr[15]``
   * - 23 to 54
     - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
   * - 55 to 86
     - ``apb_prdata[0]`` to ``apb_prdata[31]``
   * - 87, 88
     - ``apb_pready``, ``apb_pslverr``

North edge, M7, 0.832 um pitch, from west to east (pin centres x = 9.488 to
581.904 um):

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
   * - 0
     - ``scan_en``
   * - 1 + 2n
     - ``scan_in[n]``, n = 0 to 343
   * - 2 + 2n
     - ``scan_out[n]``, n = 0 to 343

Port budgets
------------

The chip side must meet the budgets below at each port. They are the
budgets in the constraints of each mode (``dts_top_func.sdc`` and
``dts_top_shift.sdc`` of the hand-off) and in the top's sign-off
configuration, against which the macro was built and checked. Every input
is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to drive
10 fF. Clock uncertainty is 28 ps for setup and 8 ps for hold, with 5% early
and late derates, in both modes.

A budget counts from the mean clock arrival at the macro's registers of
that clock, not from the clock pin. An input budget is the latest time after
that clock edge at which the data may reach the pin, and an output budget is
the time that the chip side needs from the pin to its own register. The
minimum is 0 at every port, so an input must not change before that clock
edge. The budgets therefore assume that the chip clocks the flops of the
stub router and the track builder together with the macro's registers,
that is, with the insertion delay of the next section ahead of them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``stub_link_*`` (in)
     - ``clk``
     - 370 ps, 0
     - 4.5 ns, 0
   * - ``seed_data_*``, ``seed_valid_*`` (out)
     - ``clk``
     - 462 ps, 0
     - 4.5 ns, 0
   * - ``seed_ready_*`` (in)
     - ``clk``
     - 462 ps, 0
     - 4.5 ns, 0
   * - ``apb_*`` (in and out)
     - ``pclk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``scan_in[0]`` to ``[342]``, ``scan_out[0]`` to ``[342]``
     - ``clk``
     - 4.5 ns, 0, paths cut
     - 4.5 ns, 0
   * - ``scan_in[343]``, ``scan_out[343]``
     - ``pclk``
     - 4.5 ns, 0, paths cut
     - 4.5 ns, 0
   * - ``rst_n``, ``presetn``
     - none
     - 924 ps to the first synchronizer stage, no hold check
     - 924 ps, no hold check
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The scan paths are cut in the functional mode because the chains carry no
functional data while ``scan_en`` is low. The reason for each exception
is given in the timing constraints (Exceptions).

Clock insertion delay
---------------------

``clk`` has a period of 924 ps and ``pclk`` of 10 ns. The two clocks are
asynchronous and meet only in the APB bridge. The insertion delay from each
clock pin to the macro's registers is listed below, from T25s (c2d95b1),
whose layout is T24c's after its swap stages. The top is not signed off.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay
     - Layout
     - Run
   * - ``clk``
     - SS
     - 797.4 ps, mean of the stub and seed port registers
     - final database, sign-off run
     - T25s (c2d95b1)
   * - ``clk``
     - SS
     - tile flops 25.8 to 4.4 ps earlier than the mean of the top's
       registers
     - routed, after the swap stages
     - T24c (899fbb5), the same layout as T25s
   * - ``clk``
     - FF
     - tile flops 2.2 to 17.1 ps later than the mean of the top's
       registers
     - routed, after the swap stages
     - T24c (899fbb5), the same layout as T25s
   * - ``pclk``
     - SS
     - 125.9 ps, mean of the APB registers
     - clock tree, before routing
     - T11 (dddaf4b)

The clocks check of the T25s sign-off run found 4 of the 496 stub and seed
port registers farther from the mean than the 46.2 ps that the
specification allows at SS, the worst ``u_router/pin_valid[1]`` at 50.8 ps
(848.2 ps), and at FF every port register within 21.3 ps. A chip timing run
must allow for that spread at the router and the track builder until a
layout passes the check. The timing models of the hand-off are written with
propagated clocks and the routed parasitics, so a chip timing run reads the
insertion delay from them.

Resets
------

``rst_n`` resets the compute domain and ``presetn`` the APB side. Both are
active low and asynchronous, and each enters a two-flop synchronizer inside
the macro. Each reset must be asserted for at least four ``pclk`` periods
(40 ns) with both clocks running. The two resets can be asserted alone or
together, in any order.

After ``rst_n`` rises, an APB access whose setup phase begins six or more
``pclk`` cycles later completes normally. An earlier access completes either
normally or with PSLVERR and no effect. An access can begin in the first
``pclk`` cycle after ``presetn`` rises. While the compute domain is in reset
both ``seed_valid`` outputs are low and stub words are ignored. After the
release every stub link is discarded until its first event start, so the
stub router must send an event start on each link. The outcome of each reset
is given in the interface description (Resets).

Scan chains
-----------

Every flop is a scan flop on one of 344 chains. The twelve-entry link FIFOs
of 78c15a6 give the top about 22,000 flops, which need 501 flops a chain on
44 chains, so the top has 56 chains of its own. The
final database of T25s (c2d95b1), with 328 chains, held 113,476 flops on
chains of 91 to 364 flops, within the limit of 400, and every chain shifted
in the scan shift check.

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
   * - 0 to 287
     - tile chains, 24 a tile, tile t on chains 24t to 24t+23, passed from
       ``scan_in`` through the tile to ``scan_out`` without a top flop
     - ``clk``
   * - 288 to 342
     - the top's own flops
     - ``clk``
   * - 343
     - the flops of the bridge's ``pclk`` side
     - ``pclk``

In shift mode ``scan_en`` is held high, which selects the scan inputs and
opens every clock gate, and both ``clk`` and ``pclk`` run at 10 ns. No chain
crosses between the clocks, and the clocks stay asynchronous in shift. The
scan ports have the 4.5 ns budgets of the table above in both modes, against
``pclk`` for chain 343 and ``clk`` for the others. In the functional mode
``scan_en`` must be held low. Note that the ASAP7 scan flop has only an
inverting output, so a bit is inverted once for each flop and each inverter
along its chain.

Supply
------

The macro has one supply pair, VDD and VSS. Its pins are the M9 straps of
the top's mesh (1.6 um straps at a 10.8 um pitch on M8 and M9), which the
chip's bumps feed from above. The drop figures assume one bump per rail on a
50 um grid, VDD from (25, 25) um and VSS from (50, 50) um of the macro's
origin. Each bump is taken to feed every M9 strap of its rail under its pad
(a square of half the bump pitch about the bump) at a point every 5 um of
strap. ``flow/top/bump_sources.py`` writes these points into the power
section of ``signoff/dts_top.toml`` from the top's grid, 1,015 for VDD and
910 for VSS in the sign-off runs of T22b, T22c and T24. A chip bump plan
that differs from this one needs a new drop analysis.

The static drop limit of 3% is divided into 1% inside each tile and 2% in the
top grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - tile drop
     - 0.46%
     - T6 sign-off (70ed551)
   * - top drop, routed, with the tiles' power from the tile's sign-off run
     - 1.30% on VDD (9.12 mV), 1.29% on VSS (9.05 mV), both at ``u_tile_5``
     - T24 sign-off checks (21fb0c8)
   * - top drop, T13 grid, floorplan only, tiles at their own power,
       band cells left out
     - 1.31% on VDD, 1.23% on VSS
     - T13 analysis (f4ae08c), the same on the rebuild (8fc84d7)
   * - power on the sustained workload (``dts_top_tb +test=workload``),
       with the tiles' power from the tile's sign-off run
     - 149 mW, the total of the drop analysis
     - T24 sign-off checks (21fb0c8)
   * - tile power on the tile workload
     - 11.66 mW
     - T6 sign-off (70ed551)

Layers
------

The tiles use M1 to M5, and the top's signals M1 to M7. The top carries its
column buses on M7 over the tiles and its east-west traffic on M6 over the
bottom tile row and the band. The supply grid has M1 and M2 rails, straps on
M5, M6 and M7, and the mesh on M8 and M9.

The abstract of the hand-off obstructs every layer from M1 to M9 over the
whole block and gives VDD and VSS as pins on the M9 straps. No layer is
left free, so the chip can route nothing over the macro. Signals reach it
only at the pins on its edges, and the supply only through the M9 straps.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of both levels. It never starts the stages that build them, so
``make top-final`` must have run first. ``make check-pins-handoff`` checks
the pin order on the hand-off abstract.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dts_top.gds``
     - layout of the top with the tile's layout
   * - ``dts_top.lef``
     - abstract with outline, pins and obstructions
   * - ``dts_top_ss.lib``, ``dts_top_ff.lib``
     - timing models at SS and FF, functional mode
   * - ``dts_top.v``, ``dts_tile.v``
     - final netlists, without filler and tap cells
   * - ``dts_top_ss.spef``, ``_tt``, ``_ff``, and the same for ``dts_tile``
     - extracted parasitics of each level and corner
   * - ``dts_top_func.sdc``, ``dts_top_shift.sdc`` and the tile's
     - constraints of each mode and level
   * - ``dts_top_pins.txt``
     - pin order, edge by edge
   * - ``MANIFEST``
     - size, SHA-256 and origin of every file, and the commit

Timing models
-------------

``dts_top_ss.lib`` and ``dts_top_ff.lib`` model the macro in the functional
mode. Each input that reaches a register has one setup and one hold arc
against that register's clock, and each output has an early and a late
clock-to-output group, which differ only in ``sdf_cond``. A chip timing run
takes the late group for max paths and the early group for min paths. The
arcs are written from derated flat timing of the top with the tiles linked
flat. The checks hold the clock insertion, the 5% derates and the library
check but no clock uncertainty, which the chip's SDC adds. The delay tables
are divided by the derate that the chip's SDC applies to them, so that with
the same 5% derates a chip run gives back flat timing.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
     - Clock
   * - ``stub_link_*``, ``seed_ready_*``
     - setup and hold from flat timing
     - ``clk``
   * - ``seed_data_*``, ``seed_valid_*``
     - clock to output, early and late, from flat timing
     - ``clk``
   * - ``apb_paddr[15:2]``, ``apb_psel``, ``apb_pwrite``, ``apb_pwdata``
     - setup and hold from flat timing
     - ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - clock to output, early from flat timing, late as ``write_timing_model``
       writes it
     - ``pclk``
   * - ``rst_n``, ``presetn``
     - setup as ``write_timing_model`` derives it from the reset bound
     - ``clk``, ``pclk``
   * - ``scan_out``
     - clock to output as ``write_timing_model`` writes it, cut in the
       functional mode
     - ``clk``, ``pclk``
   * - ``clk``, ``pclk``
     - insertion (``min_clock_tree_path``, ``max_clock_tree_path``) as
       ``write_timing_model`` writes it, without derates
     -

``apb_penable`` and ``apb_paddr[1:0]`` have no arc, because no register
samples them, and ``scan_in`` has none, because the functional SDC cuts its
paths.

The arcs are exact at one operating point: ``clk`` and ``pclk`` at a slew of
90 ps at SS and 40 ps at FF, each data input driven by a BUFx4 into the
model's pin capacitance, and each output at the loads of its tables. A
slower clock pin, or an input driven harder than by BUFx4, can make the
hold arcs optimistic. ``make check-models-top`` holds every arc taken from
flat timing to within 2 ps of it, a bound that covers the slew which the
driver gives the port's own net (Project checks, Timing models).

On the top's tree stage (eba1f8b, on the tile's early views), with
parasitics estimated from placement, the worst optimism of the models
against flat timing was:

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Setup
     - Hold
     - Clock to output, max
     - Clock to output, min
   * - ``write_timing_model``
     - SS
     - 53.8 ps
     - 91.9 ps
     - 166.5 ps
     - 63.0 ps
   * - ``write_timing_model``
     - FF
     - 30.8 ps
     - 49.2 ps
     - 200.4 ps
     - 31.5 ps
   * - rewritten
     - SS
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - rewritten
     - FF
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The models were written with ``make handoff-models`` and compared with
``make check-models-top``, each pointed at the tree stage's files, as the
project checks list them (Timing models). The two highest clock-to-output
figures of ``write_timing_model`` are at 737.28 fF, where the seed outputs'
tables end at 92.16 fF. The rewritten max clock to output of the APB outputs
is not judged.

Not checked
-----------

The top is not signed off. The whole sign-off command last ran on it in
T25s (c2d95b1) and ended in SIGNOFF FAIL. It met setup (+40.5 ps at SS) and
missed hold by 6.6 ps (SS) and 5.3 ps (FF), with 54 pins over the slew
limit. The rtl check failed on the read pointer copies of the link merges'
FIFOs, which synthesis renamed, and the clocks check on the port register
spread above. lvs, drc, the static drop and the rest passed. Flat timing of
that layout read setup -29.0 ps at SS, 69.5 ps worse than the tile views.
The ECO's full stage, with new cells and a new detailed route, has never run
to its end.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - antennas
     - The ASAP7 kit has no antenna rules, so the antenna check had nothing
       to judge (T12).
   * - devices in LVS
     - LVS traces metal and vias to the cells' pins. The kit has no device
       extraction (T12).
   * - the constraints outside the project
     - The SDCs source ``/opt/signoff/sdc.tcl`` of the sign-off command for
       ``at_mean_arrival``, which is not part of the hand-off. Before the
       clock tree it returns ``-clock`` and the clock's name, so a stand-in
       that does the same reads the budgets against the ideal clock edge.
   * - corners of the parasitics
     - The SS, TT and FF SPEF of one level are identical but for their first
       lines, because the kit's extraction rules hold one process model. The
       corners of the timing models differ by their cell libraries alone.
   * - shift mode and TT in the timing models
     - The models are written for the functional mode at SS and FF only.
   * - the chip side of the budgets
     - The budgets were checked inside the macro only, against the assumed
       driving cell and load.
   * - hand-off from a routed top
     - ``make handoff`` on T25s (c2d95b1) wrote the top's GDS, LEF, netlists
       and SPEF, and did not finish the top's SS timing model in 85 minutes,
       so no timing model, listing or hand-off pin check of the top exists.
   * - timing models against flat timing
     - No model has been written from a routed top. The models were
       compared on the tree stage with placement estimates only. The check
       cannot judge the late clock-to-output tables of the APB outputs,
       which stay as ``write_timing_model`` writes them.
