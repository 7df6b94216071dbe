Timing constraints
==================

Each level has one SDC file for each mode in ``constraints/``, written in
ASAP7 units (ps and fF) and read by the flow and by sign-off alike. A file is
sourced once before clock tree synthesis and again after it with
``::clock_tree_built`` set. From then on every clock is propagated and every
port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``). Before the tree the budgets count from the ideal clock
edge.

=========  ======  ===================  ===============================
Level      Mode    File                 Clocks
=========  ======  ===================  ===============================
dts_tile   func    dts_tile_func.sdc    ``clk`` 924 ps
dts_tile   shift   dts_tile_shift.sdc   ``clk`` 10 ns
dts_top    func    dts_top_func.sdc     ``clk`` 924 ps, ``pclk`` 10 ns
dts_top    shift   dts_top_shift.sdc    ``clk`` 10 ns, ``pclk`` 10 ns
=========  ======  ===================  ===============================

Every clock has 28 ps of setup and 8 ps of hold uncertainty, and every cell
and net delay is derated by 5% early and late. Every input is driven by
BUFx4_ASAP7_75t_R and every output drives 10 fF. When the flow writes the
timing views of a level it sets ``::abstract_view`` to 1 before it reads the
functional SDC, which leaves the driving cell off the clock ports. Otherwise
the delay of that buffer would be counted into every arc of the views, and
the level above would read hold at the block pins as better than it is.

Top ports
---------

The top budgets follow from the adjacent router and the more distant track
builder. The stub router abuts the south edge, so the stub inputs leave
554 ps of the cycle to reach the pin register. The track builder is farther
off. It takes the seeds and drives ``seed_ready_*`` from the same distance,
so those inputs get the same 462 ps as the seed outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` delay (max, min)
     - ``shift`` delay (max, min)
   * - ``stub_link_*``
     - ``clk``
     - 370 ps, 0
     - 4.5 ns, 0
   * - ``seed_data_*``, ``seed_valid_*`` (out)
     - ``clk``
     - 462 ps, 0
     - 4.5 ns, 0
   * - ``seed_ready_*``
     - ``clk``
     - 462 ps, 0
     - 4.5 ns, 0
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``scan_in[0]`` to ``[342]``, ``scan_out[0]`` to ``[342]``
     - ``clk``
     - 4.5 ns, 0, cut
     - 4.5 ns, 0
   * - ``scan_in[343]``, ``scan_out[343]``
     - ``pclk``
     - 4.5 ns, 0, cut
     - 4.5 ns, 0
   * - ``rst_n``, ``presetn``
     - none
     - 924 ps bound
     - 924 ps bound

The tester drives and samples the scan pins with the same 4.5 ns budget in
both modes. In the functional mode the paths from and to them are then cut,
because the chains carry no functional data while ``scan_en`` is low. The
flops of the bridge's ``pclk`` side form scan chain 343, so that pair of
ports is timed on ``pclk``. Every other chain must stay on ``clk``.

Tile ports
----------

Every tile input comes from a top register and every tile output goes to a
top register, in the router, a column foot or the bridge. The wire between
them runs from the band up a column on M7, about 229 um from the top of the
band to the south edge of the third tile (two row pitches of 113.94 um, T13,
and the 1.08 um halo), and farther from a register in the foot. About 740 ps
of the 924 ps cycle remain for wire and logic once the uncertainty, the
derates, the flops and the scan mux are taken off (specification, Timing
budget). The top and the tile share that path equally, so each tile port
gets half a period (462 ps) as its input or output delay, and the tile keeps
the other half for the route between its south-edge pin and the register
behind it. The same rule gives 5 ns in the shift mode. The tile's scan ports
follow the rule too, so the tile needs no exception.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` delay (max, min)
     - ``shift`` delay (max, min)
   * - every input but ``clk`` and ``scan_en``
     - 462 ps, 0
     - 5 ns, 0
   * - every output
     - 462 ps, 0
     - 5 ns, 0

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Mode
     - Reason
   * - ``scan_en`` held at 0
     - both
     - func
     - The scan muxes and the test inputs of the clock gates stay out of the
       functional paths.
   * - ``scan_en`` held at 1
     - both
     - shift
     - Every clock gate is open and every flop shifts.
   * - 924 ps bound from ``clk`` to ``pclk`` and back, no hold check
     - top
     - func, shift
     - The clocks are asynchronous and meet only in the bridge's two-flop
       synchronizers.
   * - 924 ps bound from ``rst_n`` and ``presetn``, no hold check
     - top
     - func, shift
     - Asynchronous reset pins, each entering a two-flop synchronizer.
   * - false path from ``scan_in*`` and to ``scan_out*``
     - top
     - func
     - The chains carry no functional data while ``scan_en`` is low, and
       they are timed in the shift mode.

The crossing bound follows from the four-phase handshake of the bridge. The
address, data and state behind a request or acknowledge are held while it is
high, and the receiving side uses them only after its synchronizer has
passed the request or acknowledge through two stages. A bound of one ``clk``
period on every path between the domains therefore keeps the held bus
settled before it is used, in both directions. The reset pins get the same
bound to their first synchronizer stage, so a reset reaches its synchronizer
within one cycle of the pin and the minimum reset length (Riverbank-DTS
interface, Resets) holds. The clocks stay asynchronous in the shift mode,
because no chain crosses between them.
