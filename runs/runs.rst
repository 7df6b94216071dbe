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
   * - T2
     - dts_top
     - 49a8da3
     - detailed placement (stage by stage)
     - -246.7
     - -15,526.6
     - +11.8 (ideal clock)
     - 9,748 (3-iteration estimate)
     - not routed
     - 52,048
     - 5,537 (own logic, synthesis)
     - top_trial.rst
   * - T4
     - dts_tile
     - 10d6011
     - clock tree, global route
     - +11.4
     - 0
     - +9.0
     - 0
     - 0 (router), stage failed after routing
     - 61,772
     - 7,699 (scan)
     - tile_backend.rst
   * - T3
     - dts_top
     - 937514d
     - detailed placement
     - -430.6
     - -17,269.2
     - +0.1 (ideal clock)
     - not routed
     - not routed
     - 58,915
     - 7,651 (own logic with scan, placed)
     - top_trial.rst
   * - T5
     - dts_top
     - ff33841
     - detailed placement
     - +16.0
     - 0
     - -24.4 (ideal clock, FF)
     - not routed
     - not routed
     - 57,957
     - 7,712 (band cells, placed)
     - top_trial.rst
   * - T6
     - dts_tile
     - 3a31ee2
     - detailed route, fill, GDS, views; SIGNOFF PASS (70ed551)
     - +9.4
     - 0
     - +4.9
     - 0
     - 0 (router and sign-off)
     - 61,772
     - 8,541 (final cell area)
     - tile_backend.rst
   * - T7
     - dts_top
     - c3dd86c
     - clock tree (stage failed in hold repair)
     - +21.3
     - 0
     - -87.4 (after 12,053 buffers)
     - not routed
     - not routed
     - 59,952 before hold repair
     - not measured
     - top_backend.rst
   * - T8
     - dts_top
     - 51bb432
     - detailed placement
     - +120.1
     - 0
     - -25.4 (ideal clock, FF)
     - 0 (placement global route, clock left out)
     - not routed
     - 58,087
     - 7,683 (band cells, placed)
     - top_backend.rst
   * - T9
     - dts_top
     - 198cb73
     - clock tree (three stages), global route (repair not finished)
     - -66.9 after the tree; -272.9 at global route
     - -507 after the tree
     - -17.4 after the tree
     - 0 (first global route, clock nets in)
     - not routed
     - 66,128 after the tree
     - not measured
     - top_backend.rst
   * - T9b
     - dts_top
     - 19371ce (scratch folder)
     - clock tree, balance with buffer chains
     - -45.6
     - -385
     - -18.8
     - not routed
     - not routed
     - 66,158 after the tree
     - not measured
     - top_backend.rst
   * - T10
     - dts_top
     - 858b0ac
     - global route in two stages; whole route of the repaired placement stopped after 110 min
     - -1,433.7 before repair, +10.1 after setup repair
     - not measured
     - -3.9 after repair
     - 0 (first route); second route not finished
     - not routed
     - not measured
     - not measured
     - top_backend.rst
   * - T10b
     - dts_top
     - 858b0ac (scratch folder)
     - placement at density 0.55, clock tree; stopped in repair
     - -192.3 placed; -75.8 after the tree
     - -1,400 after the tree
     - -76.6 after the tree
     - not routed
     - not routed
     - 66,303 after the tree
     - not measured
     - top_backend.rst
   * - T11
     - dts_top
     - dddaf4b
     - placement at 0.55 with the legalization fix, clock tree, first global route; setup repair to +5.8, hold repair not finished
     - -96.1 placed; -58.4 after the tree
     - -417 after the tree
     - +9.3 after the tree
     - 0 (first global route)
     - not routed
     - 66,001 after the tree
     - not measured
     - top_backend.rst
   * - T12
     - dts_top
     - 333b8a7 (clock tree database of T11)
     - global-route repair, global route, detailed routing, GDS, whole sign-off run (SIGNOFF FAIL)
     - +5.8 after repair; -158.1 routed (sign-off)
     - -8,288 routed (sign-off)
     - -75.1 routed (FF, sign-off)
     - 0
     - 0 router violations; sign-off drc passed
     - 68,628
     - 9,771.9 (sign-off)
     - top_backend.rst
   * - T13
     - dts_top
     - f4ae08c (scratch floorplans; tile abstract from its placement)
     - grid only: drop analysis on the floorplan, tiles at their own power, band cells left out
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - not placed
     - top_backend.rst
   * - T14
     - dts_top
     - 8fc84d7 to 2606273 (rebuild; tree stage as T11)
     - tree stage, first global route of the repair stage, setup repair, hold repair stopped at 1,230 endpoint visits; with the clock balance (80a9ed4) tiles -116.8..-5.6 ps to -18.1..+11.6 ps of the mean at SS, then EST-0104 before repair, also after re-estimating (2606273)
     - -1,285.4 on the first global route; -95.7 after setup repair
     - -308,406 on the first global route
     - -40.0 (SS), -39.3 (FF) on the first global route; 7,218 endpoints under the margin
     - 0
     - not routed
     - 66,001 before repair
     - not measured
     - top_backend.rst
   * - T15
     - dts_top
     - 5d879a5 (tree database of T14)
     - global-route repair stage with the clock balance (tiles -18.1..+11.6 ps of the mean at SS), repair after EST-0104 was solved; reports written, database not written
     - -1,285.4 on the first global route; -127.0 after repair
     - -308,406 on the first global route; -5,044 after repair
     - +11.5 (SS), +10.0 (FF) after repair
     - 0
     - not routed
     - 71,479 after repair
     - not measured
     - top_backend.rst
   * - T15b
     - dts_top
     - 5d879a5 with the band at 33% (committed as e976822)
     - trial: floorplan to the tree stage, first global route; band 42.7 um, die 591.4 x 381.0 um
     - -16.1 after detailed placement; -860.6 on the first global route
     - -93,641 on the first global route
     - -33.3 (SS), -43.0 (FF) on the first global route
     - 0
     - not routed
     - 67,253 before repair
     - not measured
     - top_backend.rst
   * - T16
     - dts_tile, dts_top
     - 3b42175 (tile views), e976822 (top from synthesis)
     - tile views rewritten from flat timing (check-models-tile passes); top rebuilt on them with the 33% band, from synthesis to the tree stage
     - +0.4 after detailed placement; -54.0 after the tree
     - 0.0 after detailed placement; -911 after the tree
     - +10.8 (SS), +9.7 (FF) after the tree
     - not routed
     - not routed
     - 67,668 after the tree
     - not measured
     - top_backend.rst
   * - T17
     - dts_tile, dts_top
     - eba1f8b (top on the tile's early views); tile sign-off at d3a110c
     - tile rebuilt to GDS and views and signed off (SIGNOFF PASS); top on the tile's early views from synthesis to the end of its global-route repair stage (105 min)
     - tile +9.4; top -76.2 after the tree, -24.8 after repair (2 endpoints)
     - top -1,510 after the tree, -35.6 after repair
     - tile +4.9; top +12.1 (SS), +10.0 (FF) after repair
     - 0 (tile routed; top first global route)
     - 0 (tile router and sign-off)
     - tile 61,772; top 71,459 after repair
     - not measured
     - top_backend.rst
   * - T17r
     - dts_top
     - d3a110c, plain route; d477a9f with a scratch copy of the script for the critical nets (scratch folders; repair database of T17)
     - whole global route of T17's repaired placement on the routed tile views (the top-grt stage's script), once plain and once with -critical_nets_percentage 10; detailed route not run
     - -896.3 (both routes)
     - -86,753 (both routes)
     - -45.0 (SS), -38.4 (FF)
     - 0
     - not routed
     - 71,459
     - not measured
     - top_backend.rst
   * - T18
     - dts_top
     - d3a110c (cover abstract); repair stage again at d477a9f (T18b)
     - from synthesis on the cover abstract and the tile's early views; repair stage failed in repair_design on RSZ-3006; T18b with the clock gates free reached hold repair and ended with the session, so no database
     - -76.2 after the tree; -1,154.2 on the first global route; -50.4 after setup repair (3 endpoints)
     - -1,510 after the tree; -142,056 on the first global route
     - +10.9 (SS), +7.9 (FF) after the tree; -65.7 (SS), -51.1 (FF) on the first global route
     - 0 (first global route)
     - not routed
     - 67,976 after the tree
     - not measured
     - top_backend.rst
   * - T19
     - dts_top
     - 26519f4 (repair stage on the T18 tree database); scratch probes of the kept guides on T17's repair database
     - repair stage with the old hold bound, stopped in hold repair after 640 visits (27 a minute on 5,494 endpoints); the kept guides of T17 with its 3,220 stale nets rerouted read -40.7 at SS (routed tile views)
     - -50.4 after setup repair (3 endpoints)
     - -54.8 after setup repair
     - -48.6 before hold repair, -27.1 when stopped
     - 0 (first global route)
     - not routed
     - no database
     - not measured
     - top_backend.rst
   * - T19b
     - dts_top
     - 5ab6799
     - repair stage with hold repair bounded to 800 visits; the bound holds only between sweeps, stopped after 1,180 visits (-23.4 ps, 1,260 buffers)
     - -50.4 after setup repair
     - -54.8 after setup repair
     - -23.4 when stopped
     - 0 (first global route)
     - not routed
     - no database
     - not measured
     - top_backend.rst
   * - T19c
     - dts_top
     - 34810ea
     - repair stage with setup repair only (46.5 min to its end); global route stage keeping the repair's guides (288 stale nets, 1,286 nets rerouted, none left); detailed routing through five passes (28,438 to 412 violations), ended with the session
     - -50.4 after repair; -67.1 on the kept guides (routed tile views)
     - -54.8 after repair; -286.0 on the kept guides
     - -48.6 (SS), -43.2 (FF) after repair; -62.0 (SS), -50.2 (FF) on the kept guides
     - 0 (first global route)
     - not routed
     - 68,658 after repair
     - not measured
     - top_backend.rst
   * - T20
     - dts_top
     - 23f4ff4 (scratch folder, two threads, from T18's placement)
     - tile tree from the register trunk: tree, balance and repair stages only
     - -360.0 after the balance; -59.8 after the repair (T18 -76.2)
     - -7,831 after the balance; -626 after the repair (T18 -1,510)
     - -125.4 (SS), -74.7 (FF) after the balance (T18 -135.0, -79.6); +8.7 (SS), +8.0 (FF) after the repair
     - not routed
     - not routed
     - 67,021 after the repair (T18 67,976)
     - not measured
     - top_backend.rst
   * - T21
     - dts_top
     - c8a5a5b
     - T18's placement through the tile tree from the trunk (tree 116 s, balance 798 s, tree repair 478 s), the repair stage (2,650 s), the kept guides (275 s, 2,357 nets rerouted for 228 stale ones); detailed routing stopped after nine passes (28,510 to 155 violations, 150 of them Rect Only on the tile clock rule's nets)
     - +10.3 after repair; -126.0 on the kept guides (routed tile views)
     - 0 after repair; -186.3 on the kept guides
     - -11.1 (SS), -7.3 (FF) after repair; -24.9 (SS), -16.3 (FF) on the kept guides
     - 0 (first global route)
     - 155 after nine passes, stopped
     - 67,620 after repair
     - not measured
     - top_backend.rst
   * - T21b
     - dts_top
     - 31d154a
     - T21's repair database through the kept-guide stage that reroutes only the stale nets (302 s, 228 nets) and the route without the tile clock rule (5,409 s, nine passes); the first ECO stage stopped in its clock balance after 124 s
     - -40.3 on the kept guides; -93.3 routed
     - -40.6 on the kept guides; -1,079 routed
     - -24.9 (SS), -16.3 (FF) on the kept guides; -5.2 (SS), -12.7 (FF) routed
     - 0 (first global route)
     - 0
     - 67,620
     - not measured
     - top_backend.rst
   * - T21c
     - dts_top
     - ebd973a, then df3a25b (ECO scripts run on T21b's database)
     - T21b's route through the ECO: the full stage stopped after 2 h 45 min in the router's third pass (DRT-1231; 41,294 and 9,281 violations after its first two passes); the stage that keeps the route (swaps only, about 2 minutes), the finish and the sign-off runs
     - -50.2 after the swaps (route extraction)
     - -74.9 after the swaps
     - -5.2 (SS), -3.7 (FF) after the swaps
     - 0 (first global route)
     - 0 (router); the swap version with the router's incremental session left 193 nets open (lvs)
     - 67,620
     - not measured
     - top_backend.rst
   * - T22a
     - dts_top
     - bbfac74 (own build folder, the tile's stages copied)
     - the hub in a region of its own in the middle of the strip, before the column merge change: synthesis to detailed placement only
     - +105.0 at placement (T21b's placement -73.0)
     - 0 at placement
     - -62.0 (FF, ideal clock)
     - not routed
     - not routed
     - 59,202
     - not measured
     - top_backend.rst
   * - T22n
     - dts_top
     - ebd973a (scratch script on T21's 6_1_global_route.odb, three threads)
     - the tile clock rule's 371 nets routed alone at twice the spacing and the default width, two router passes (61 min)
     - not timed
     - not timed
     - not timed
     - 0 (T21's global route)
     - 226 after the first pass, 14 after the second (metal spacing, shorts, end-of-line, cut spacing; no Rect Only)
     - 371 nets
     - not measured
     - top_backend.rst
   * - T22
     - dts_top
     - 0b8fd08 (own build folder, the tile's stages copied)
     - from synthesis with the column merge change, the hub in the middle of the strip, the tile clock rule at twice the spacing and hold chains in the repair stage; placement, tree, repair (3,989 s); the tree stage's repair first stopped with RSZ-3006 on a held clock gate (at d5b8441) and ran again at 0b8fd08; the kept-guide stage stopped in its closing check (330 unconstrained endpoints); not routed
     - +89.5 at placement; +10.4 after repair; -61.3 on the kept guides
     - 0 after repair; -1,359 on the kept guides
     - -17.9 (SS), -2.8 (FF) on the kept guides
     - 0 (first global route)
     - not routed
     - 70,481 on the kept guides
     - not measured
     - top_backend.rst
   * - T22k
     - dts_top
     - fa5a313 (scratch folders, T22's repair database)
     - the kept-guide stage three times: with the clocks defined again (passes its closing check), with the router's resistance-aware mode, and with M2 and M3 derated to 0.8 for the incremental pass
     - -61.3, -61.3, +3.0 on the kept guides
     - -1,359, -1,359, 0
     - -17.9 (SS), -2.8 (FF) in each
     - 0
     - not routed
     - 70,481
     - not measured
     - top_backend.rst
   * - T22b
     - dts_top
     - 2c7fa17 (T22's folder and repair database)
     - the kept guides with M2 and M3 derated (307 s), detailed routing (8,873 s on 12 threads, 28,624 violations after the first pass), the three ECO stages in swap mode (496 s, the second one set to swap by hand), the finish (514 s) and GDS (34 s)
     - +3.0 on the kept guides; -71.4 routed; -5.7 after the swaps
     - -2,665 routed; -26.7 after the swaps
     - -34.7 (SS), -7.7 (FF) routed; -23.6 (SS), -7.7 (FF) after the swaps, scan ports included
     - 0
     - 0
     - 70,481
     - not measured
     - top_backend.rst
   * - T22r
     - dts_top
     - fa5a313 (T22's folder)
     - T22's kept guides as the stage wrote them after the clock fix (-61.3 ps), routed on 12 threads; the kernel's out-of-memory killer ended the router in its first pass after 25 minutes (about 18 GB, 15,169 violations at 60%), beside the repair stage of T23 and two flat timing sessions of about 10 GB each; not run again, since the derating trial (T22k) replaced its guides
     - -61.3 on the kept guides
     - -1,359 on the kept guides
     - -17.9 (SS), -2.8 (FF) on the kept guides
     - 0
     - 15,169 at 60% of the first pass, stopped
     - 70,481
     - not measured
     - top_backend.rst
   * - T22p
     - dts_top
     - 8ca06c6 (scratch folders, T22's floorplan)
     - the grid stage twice on T22's floorplan, with the tile grid's halo as wide as the placement halo and one row narrower, each with the new check on V2 vias per placeable rail
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - grid only
     - not measured
     - top_backend.rst
   * - T22s
     - dts_top
     - 8e44fc3's procedure in a scratch session on T22b's 6_eco_3 database
     - all 108 tile-only clock buffers to RVT (tiles +51.9 to +103.7 ps at SS, hold -3.4 ps at SS and -16.6 ps at FF), then the balance by flavour alone from the same database (32 buffers in 5 s)
     - -5.7 (unchanged in both)
     - -26.7
     - all RVT: -3.4 (SS), -16.6 (FF); by flavour: -6.9 (SS), -2.4 (FF)
     - 0 (routed)
     - 0 (route kept)
     - 70,481
     - not measured
     - top_backend.rst
   * - T21f
     - dts_top, dts_tile
     - 3f14a83 (flat-timing check on T21c's sign-off netlists and extraction)
     - flat timing at SS and FF in both modes with both levels' parasitics stitched into one file a corner, against the split files; the check seen to fail on a stitched file with one boundary net taken out
     - -50.2 (SS, func)
     - not recorded
     - -12.8 (SS, func and shift), -6.6 (FF, func), -27.2 (FF, shift); split files -47.0, -47.0, -27.7, -39.6
     - 0 (routed)
     - 0
     - 774,419 drivers, 0 partly annotated
     - not measured
     - checks/README.rst
   * - T6v
     - dts_tile
     - 31363d5 (own folder, the T6 tile's 6_final)
     - the tile views written over a clock pin slew range (15 to 40 ps at SS, 8 to 25 ps at FF), and check-models-tile on the new views and, as the bad input, on the single-slew views
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - views only
     - not measured
     - checks/README.rst
   * - T22c
     - dts_top
     - 8e44fc3 (own folder, T22b's route copied)
     - T22b's route through the three swap stages with the tile clocks balanced by flavour first (157, 126 and 131 s; 32 tile clock buffers swapped, the second swap stage set to swap by hand), the finish (420 s), GDS (31 s) and the sign-off checks lvs, electrical, slack, clocks and ir
     - -5.7 after the swaps and in the sign-off run
     - -26.7
     - -6.9 (SS), -2.4 (FF) after the swaps and in the sign-off run, func and shift
     - 0
     - 0
     - 70,481
     - not measured
     - top_backend.rst
   * - T23
     - dts_top
     - 196cb14 for the repair stage, 2c7fa17 after it (own folder, T22's stages to the tree copied)
     - the repair stage with the scan ports timed for hold, the ties made again at their loads and a fifth of slew and capacitance room (6,284 s beside T22b's route and two flat timing sessions), the kept guides (326 s); its route was stopped after about an hour, at low priority beside T22b's route, to make room for T22c
     - +9.0 after repair; -43.8 on the kept guides
     - 0 after repair; -860 on the kept guides
     - -18.7 (SS), -2.4 (FF) on the kept guides
     - 0
     - not routed
     - 70,966 on the kept guides
     - not measured
     - top_backend.rst
   * - T21e
     - dts_top, dts_tile
     - 918ebe7 (scratch folders)
     - ECO hold chains on T19c's kept guides (1,990 cells in 11 s, then legalization and incremental global route); ECO mechanics on the routed tile, stopped in detailed routing at 17.5 GB beside T21's route
     - -67.1 (T19c, unchanged)
     - not measured
     - -45.7 (SS), -47.9 (FF) after the chains, against -62.0 and -50.2
     - not measured
     - not routed
     - T19c plus 1,990
     - not measured
     - top_backend.rst
   * - T22t
     - dts_top
     - 649f199 (scratch sessions on T22b's databases, four threads)
     - the tile clock offsets of T22b read again at SS on the repair database, the kept guides and the route, with early and routed tile views, and the clock nets' estimate against the extraction
     - not timed
     - not timed
     - not timed
     - not applicable
     - not applicable
     - T22b's
     - not measured
     - top_backend.rst
   * - T24
     - dts_top
     - 21fb0c8 (own folder, the T6 tile's databases copied, its views written again over the clock slew range)
     - from synthesis with the read pointer copies, the grid of 8ca06c6 and the balance in rounds: placement, tree, repair (4,415 s), kept guides (239 s), detailed routing (6,040 s on 12 threads), three swap stages (114, 99 and 93 s), finish (302 s), GDS (27 s) and the sign-off checks slack, electrical, ir and lvs
     - -52.7 at placement; -76.3 after the tree; -292.1 after repair; -298.4 on the kept guides (-10.6 without the stub_link_1 inputs); -228.5 routed and after the swaps; -233.4 in the sign-off run
     - -755.4 after the swaps
     - -13.6 (SS), +3.5 (FF) on the kept guides; -32.2 (SS), -10.2 (FF) routed; -13.2 (SS), -4.6 (FF) after the swaps and in the sign-off run
     - 0
     - 0
     - 59,324 at placement
     - not measured
     - top_backend.rst
   * - T24b
     - dts_top
     - e1fcd21 (own folder from T24's global placement)
     - the band groups taking in cells below or beside the band: placement, tree, repair (2,761 s), kept guides (254 s); not routed
     - -52.7 at placement; +10.2 after the tree; +11.0 after repair; +9.9 on the kept guides
     - 0 on the kept guides
     - -6.7 (SS), -1.6 (FF) on the kept guides
     - 0
     - not routed
     - not counted
     - not measured
     - top_backend.rst
   * - T24c
     - dts_top
     - 899fbb5 (own folder from T24's global placement)
     - the band groups also taking in cells above the band whose every neighbour lies in it: placement, tree, repair (880 s), kept guides (259 s), detailed routing (5,617 s on 12 threads), three swap stages (91, 85 and 85 s), finish and GDS
     - +114.7 at placement; +16.1 after the tree; +11.2 after repair; +21.5 on the kept guides; +21.8 routed; +41.9 after the swaps
     - 0 routed
     - -10.9 (SS), -11.9 (FF) on the kept guides; -36.7 (SS), -14.9 (FF) routed; -6.6 (SS), -5.3 (FF) after the swaps
     - 0
     - 0
     - not counted
     - not measured
     - top_backend.rst
   * - T25
     - dts_tile, dts_top
     - 0b9f0d9 (``make signoff`` from an empty build folder on a new machine), again at c2d95b1 from the top's ECO on
     - tile to GDS, views and sign-off (SIGNOFF PASS); top to its detailed route (116.9 min on 12 threads, beside the tile's route) and its first swap stage; the full ECO stage stopped in the router with DRT-1231 after 39 min
     - tile +9.4; top +21.5 on the kept guides (early tile views), +21.8 routed
     - 0
     - tile +4.9 (FF); top -2.0 (SS), -4.3 (FF) on the kept guides (early tile views), -6.6 (SS), -5.3 (FF) after the first swap stage
     - 0
     - 0 (tile and top routers)
     - tile 61,772; top 71,088
     - not measured
     - top_backend.rst
   * - T25s
     - dts_top
     - c2d95b1 (own folder from T25's first swap stage)
     - the second ECO stage in swap mode, third swap stage, finish, GDS, sign-off run and the project's checks
     - +41.9 after the swaps; +40.5 in the sign-off run
     - 0
     - -6.6 (SS, 14 endpoints), -5.3 (FF, 30) in the sign-off run
     - 0
     - 0 (router); sign-off drc see top_backend.rst
     - 56,028 in the size table, 71,088 in the finish report
     - not measured
     - top_backend.rst
   * - T26
     - dts_tile, dts_top
     - eacb330 to 66dd6a9 (five credits and five-entry leaf FIFOs, the abort count, separate read pointer copies, 44 top scan chains; rebuilt from an empty build folder), tile views at 8810dc3
     - tile to GDS, views with slew tables and sign-off run (SIGNOFF PASS at 3c1ff16), views written again with a 320 ps max_transition on each data input (7844d67); top to its detailed route (3 h 46 min on 12 threads, run again alone after the first was stopped with a session) and its first swap stage
     - tile +17.4 (routed, and in its sign-off run); top +156.0 after placement, +13.0 after the tree, +22.7 on the kept guides (early tile views), +33.7 after the route (early views), +15.0 after the first swap stage (routed tile views)
     - 0
     - tile +3.7 (FF); top -11.2 (SS), +2.3 (FF) on the kept guides, -30.7 (SS) after the route (early views), -27.7 (SS) and -10.4 (FF) after the first swap stage
     - 0
     - 0 (tile and top routers)
     - tile 61,882; top 73,007
     - not measured
     - tile_backend.rst, top_backend.rst
   * - T26s
     - dts_top
     - c34a187 (T26's route through the three swap stages; ``make top-final TOP_ECO_2_MODE=swap``)
     - swap stages, finish, GDS; sign-off run of rtl, slack, electrical and clocks; ``make check-models-tile`` on the real and on single-value tile views; at 09d4a27 the whole sign-off run on the views of 7844d67 (SIGNOFF OPEN: 27 pass, slack and electrical open, 490 slew pins at SS) and ``make check-flat`` in both modes at SS and FF
     - +15.0 (finish report)
     - 0
     - -27.7 (SS), -10.4 (FF) in the finish report, tile seed outputs into the leaf FIFOs
     - 0
     - 0 (router)
     - 73,007 in the finish report
     - not measured
     - top_backend.rst, checks/README.rst
   * - T26f
     - dts_top
     - c34a187 (copy of the build folder from T26's first swap stage)
     - the ECO's full stage: 588 hold cells and 17 slew buffers, 3,091 nets unrouted, detailed route; stopped in the router's second pass at the end of the session (13,965 violations after the first pass, about 90 min)
     - not measured (no routed database)
     - not measured
     - -27.7 (SS), -10.4 (FF) before its repair
     - not measured
     - 13,965 after the router's first pass; stopped
     - 73,007 plus 605 added cells, not finished
     - not measured
     - top_backend.rst
   * - T26e
     - dts_top
     - 7844d67 views on T26's route (``make top-final``, 09d4a27 in the build folder of T26)
     - first swap stage again on the views with a 320 ps max_transition on each tile data input, then the ECO's full stage: 588 hold cells, 687 slew buffers in 323 nets and 11 resized cells, 4,145 nets routed again; the router stopped with DRT-1231 on the D pin of ``g_column[1].u_foot/stub_data[45]`` at the start of its third pass, after 22,934 violations in the first (79 min) and 2,349 in the second (86 min); the restart from the unrouted checkpoint was stopped, since that net had no wires there and the attempt would have repeated the first
     - -52.1 (SS) before the swaps on the new views, +15.0 after them
     - 0
     - -27.7 (SS), -10.4 (FF) before the full stage
     - 0
     - 2,349 after the router's second pass; stopped
     - 73,007 plus 1,275 added cells, not finished
     - not measured
     - top_backend.rst
   * - T26g
     - dts_top
     - 3f8cf31 on T26's route (``make top-final``, the full stage on 14 threads)
     - first swap stage again, then the full stage with the edits of T26e (588 hold cells, 687 slew buffers in 323 nets, 11 resized cells, 4,145 nets changed), the wires of 57,910 more nets destroyed and the whole top routed from its guides; 28,702 violations after the router's first pass (73 min); ended with its session in the second pass, and its build folder did not survive into the next session
     - +15.0 after the first swap stage
     - 0
     - -27.7 (SS), -10.4 (FF) before the full stage
     - 0
     - 28,702 after the router's first pass; stopped
     - 73,007 plus 1,275 added cells, not finished
     - not measured
     - top_backend.rst
   * - T26n
     - dts_tile, dts_top
     - 1d7e575 (T26's inputs; the full stage split into an edit stage and a route stage), rebuilt from an empty build folder on a new machine
     - tile to GDS and views, sign-off run (SIGNOFF PASS, the same figures as T26); top to its kept guides, its detailed route (12 threads, 112.7 min, 0 violations, as T26), the first swap stage and the edit stage (T26e's edits); the route stage from the guides (14 threads) had 28,702 violations after the router's first pass and 4,380 after its second when the session ended, and the build folder did not survive into the next session
     - tile +17.4; top +22.7 on the kept guides (early tile views), +33.7 after the route (early views), +15.0 after the first swap stage
     - 0
     - tile +3.7 (FF); top -11.2 (SS), +2.3 (FF) on the kept guides, -27.7 (SS) and -10.4 (FF) after the first swap stage
     - 0
     - tile and top routers 0; 4,380 after the second pass of the route stage; stopped
     - tile 61,882; top 73,007 plus 1,275 added cells, not finished
     - not measured
     - tile_backend.rst, top_backend.rst
   * - T26p
     - dts_tile, dts_top
     - 69ba4ef (T26's inputs) rebuilt from an empty build folder; the edits written as ``flow/top/eco_2_edit.patch`` and the top finished on the patch path (e055b6d, ``make top-final``)
     - tile to GDS and views, sign-off run (SIGNOFF PASS, T26's figures); top first route (112.6 min, 0 violations), first swap and edit stages as in T26n, the patch written and applied to the kept guides (equal dumps), the whole top routed once from the patched guides (96.7 min on 14 threads, 0 violations), last swap stage, finish and GDS; sign-off run of slack and electrical only (both open: hold -8.4 ps at SS on 3 endpoints, 208 slew pins at SS, worst u_tile_10/scan_en 1.361 ns); ``make check-models-tile`` passes at SS and FF (at most 0.1 ps optimistic), ``check-final``, ``check-pins-final`` and ``check-scan-top`` pass
     - tile +17.4; top -88.4 before the last swap stage, +5.7 after it (finish report and sign-off run)
     - 0
     - tile +3.7 (FF); top -17.6 (SS) before the last swap stage, -8.4 (SS, TNS -19.2) and +5.0 (FF) after it, a tile seed output into a leaf FIFO
     - 0
     - 0 (tile and top routers)
     - tile 61,882; top 74,282
     - not measured
     - tile_backend.rst, top_backend.rst
   * - T27
     - dts_tile, dts_top
     - ef21a6f (RTL of 78c15a6: ``seed_backlog``, backlog priority, twelve-entry link FIFOs; 56 top scan chains), from an empty build folder
     - tile to GDS and its whole sign-off run (electrical open: 17 slew pins at SS, 28 at FF, all on one read-address decode net of ``u_config``; every other check passes); top global placement first stopped on 501 flops a chain with 44 chains, then with 56 chains to its kept guides on the tile's early views (die 591.4 x 416.6 um); the top's first detailed route stopped at its start, since it could not finish in the session
     - tile +18.6; top +9.0 on the kept guides (early views)
     - 0
     - tile +4.3 (FF); top +7.9 (SS) and +4.5 (FF) on the kept guides
     - 0 (tile and top global routes)
     - tile router 0; top not routed
     - tile 61,795; top 87,177 at the kept guides
     - not measured
     - tile_backend.rst, top_backend.rst, rtl_bunched.rst
   * - T28
     - dts_tile, dts_top
     - 174bcc8 (T27's inputs; the tile's post-route repair stage; the top's repairs from the tree stage on with scan_en's case analysis lifted, and the ECO's full stage with a fifth of slew and capacitance room), from an empty build folder
     - tile to its detailed route (140 min on 8 threads, the same route as T27), then the post-route repair stage: one buffer, 4 nets unrouted, and its incremental route stopped with DRT-1231 in its first pass, again in its second pass after a restart, and the third attempt was stopped at the end of the session; a scratch global route stage with a fanout limit of 32 (e502fbd: 175 nets split, setup +10.2 ps); top to its kept guides on the tile's early views, and its first detailed route (12 threads) started beside the tile's and stopped with the session
     - tile +18.6 after the route; top +9.0 on the kept guides (early views)
     - 0
     - tile +4.3 (FF) after the route; top +7.9 (SS) and +4.5 (FF) on the kept guides
     - 0 (tile and top global routes)
     - tile router 0 after the route; the repair stage's route not finished; top not routed
     - tile 61,795 after the route; top 87,179 at the kept guides
     - not measured
     - tile_backend.rst, top_backend.rst

Function and fault runs
-----------------------

Runs of the testbenches, the sign-off command's function and fault checks
and CI that decided something without a flow run. Levels are the sign-off
configurations; every run here is on the RTL of 78c15a6.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - What was run
     - Result
     - Record
   * - F1
     - dts_tile, dts_top
     - 58ba8ad with ``tests/faults/recip_table_entry_101.patch``
     - ``signoff run ... --only bench`` on both levels
     - tile 15 of 15 and top 16 of 16 items pass: no run saw entry 101 of the reciprocal table read as 647
     - rtl_reciprocal.rst
   * - F2
     - dts_tile
     - 2e692b2 before the chaining, ``tile_reciprocal`` as a thirteenth run
     - ``signoff run ... --only design``
     - design fails, ``bench/runs: 13 runs (at most 12)``, so the case is chained in the ``tile_extremes`` run
     - rtl_reciprocal.rst
   * - F3
     - dts_tile, dts_top
     - 2e692b2
     - ``signoff run ... --only design,bench`` and ``--only faults`` on both levels
     - benches pass (tile 15 of 15, top 16 of 16); faults caught, tile 2 of 2 (``tile_extremes`` fails on 2 seeds of ``tile_reciprocal``), top 1 of 1 (``latency`` fails on 1 seed of ``reciprocal``); the top fault run was made before the top testbench gained its ``extremes`` and ``reciprocal`` entries for running those cases alone, which leave the ``latency`` run as it was
     - rtl_reciprocal.rst
   * - F4
     - dts_tile, dts_top
     - 39c822e
     - clean-clone CI, ``bash .ci/run`` with an empty HOME
     - passed in about 28 minutes; lock, design, bench, mutants and coverage pass on both levels
     - rtl_reciprocal.rst
   * - F5
     - dts_tile, dts_top
     - 174bcc8 and b5b299b
     - clean-clone CI, ``bash .ci/run`` with an empty HOME, on the T28 flow changes and again on their records
     - passed both times (rc 0, about 28 minutes each); lock, design, bench, mutants and coverage pass on both levels
     - tile_backend.rst
