Runs
====

Each row is one flow run that decided something. Slack is the worst setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, hold the worst hold slack of either corner. Before clock tree
synthesis the clocks are ideal, so hold figures there are not meaningful.
Commits name the state of the repository that the run was made from.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - T1
     - dts_tile
     - 0edb036
     - detailed placement
     - +51.6
     - 0
     - -10.0 (ideal clock)
     - not routed
     - not routed
     - 52,966
     - 7,699 (scan)
     - tile_trial.rst
