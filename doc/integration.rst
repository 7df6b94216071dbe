Integration notes
=================

``dts_top`` is delivered as a hard macro to be placed beside the stub router
and the track builder on the processor chip. Its stub and seed pins are on the
south edge in the port order of those two blocks, so they abut without any
crossing of buses. This page lists what chip integration must provide and
what it can rely on.

Placement
---------

The macro is placed in R0 with its south edge facing the stub router (west
half) and the track builder (east half). APB, clock and reset pins are on the
west edge and scan pins on the north edge. The pin order is given in the
interface description and is checked on the routed layout by
``flow/top/check_pin_order.py``.

Clocks
------

=======  ==========  ==================================================
Clock    Period      Source
=======  ==========  ==================================================
clk      924 ps      27 times the 40.079 MHz bunch clock
pclk     10 ns       APB clock, asynchronous to ``clk``
=======  ==========  ==================================================

The macro's timing models give each port against the clock pin. Port budgets
were set against the mean clock arrival at the port registers, which the
clock tree places within 46 ps of each other.

Port budgets
------------

==================  ==================================  ==============
Ports               Budget outside the macro            Mode
==================  ==================================  ==============
``stub_link_*``     370 ps input delay (router adjacent)  ``func``
``seed_data_*``,    462 ps output delay                   ``func``
``seed_valid_*``
``seed_ready_*``    462 ps input delay                    ``func``
``apb_*``           4.5 ns input and output delay         ``func``
every port          4.5 ns                                ``shift``
==================  ==================================  ==============

Every input is taken as driven by a BUFx4 cell and every output as loaded
with 10 fF.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to the macro's clocks and are
synchronized inside. Each must be held low for at least four ``pclk``
periods with both clocks running. The effect of each reset alone is given in
the interface description.

Power
-----

The macro has one supply pair, VDD and VSS, with a mesh on M8 and M9 to be
fed from the chip's bumps at a 50 um pitch per rail. The static drop budget
inside the macro is 2% for the top grid and 1% inside each tile.

Test
----

Every flop is on a scan chain of at most 400 flops. ``scan_en`` high opens
every clock gate and selects the scan path. Each chain runs from
``scan_in[n]`` to ``scan_out[n]`` in one clock domain, and the chips' test
controller must shift with both clocks at 10 ns. Note that the ASAP7 scan
flop has only an inverting output, so a pattern is inverted at every flop of
a chain.
