Tile clock tree and global route (T4)
=====================================

The tile was taken from its placed database through clock tree synthesis,
timing repair at both corners and global routing on M2 to M5, with
``make tile-grt`` at four threads (eight for routing).

The tree uses BUFx12 buffers in LVT with wires estimated on M5. The SDC is
read again after the tree, so the port budgets follow the real clock
arrival, and setup and hold are repaired with both corners loaded and a
10 ps hold margin, which the tile keeps for the flat timing at the top.

=========================  ==========
Mean insertion, SS         293.4 ps
Mean insertion, FF         173.9 ps
Clock gates                131
=========================  ==========

The spread of late arrival between groups of registers is 306.1 to 331.4
ps. The worst setup skew reported by OpenSTA, 212.7 ps, lies between a
register and the input of a clock gate, whose enable is timed to the gate's
own clock pin.

==================  ==========  ==========  ==========  ==========
Checkpoint          Slow setup  Slow hold   Fast setup  Fast hold
==================  ==========  ==========  ==========  ==========
after clock tree    +13.9 ps    +22.8 ps    +323.4 ps   +8.4 ps
global route        +11.4 ps    +24.6 ps    +322.4 ps   +9.0 ps
==================  ==========  ==========  ==========  ==========

Global routing ended with no overflow. Usage was 51.5% on M2, 40.5% on M3,
22.2% on M4 and 6.4% on M5, with 373,293 um of wire, and the repair had
grown the tile to 61,772 cells (64.2% utilization). Detailed routing (``make tile-route``, eight threads) then ran for 1 h 33 min
and ended with 0 violations, 629,010 vias and no unrouted net reported by the
router::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Error: route.tcl, 28 expected integer but got "_70df4eae10560000_p_uint64_t"

The stage then stopped in its own report code, where ``getLength`` of a net's
wire returns a pointer that Tcl cannot add, so no routed database, antenna
report, GDS or routed views were written. The sum must go through the
database's own wire length query, and the stage must be run again. Routed
timing, DRC, antennas and the views from the routed tile are therefore not
measured.
