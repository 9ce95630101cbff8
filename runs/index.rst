Runs
====

One row per run that reached a stage worth recording. Slack figures are at the slow corner in the functional mode,
with ideal clocks up to placement and propagated clocks from the clock tree on; hold is at the fast corner once the
tree exists. Overflow is the global placer's final density overflow, with its weighted routing congestion estimate,
and from global routing on the router's total overflow.
Area is standard cells and macros, taps left out. Each record gives the tool's lines, the diagnosis and what followed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 10 10 10 8 12 10

   * - Run
     - Stage reached
     - WNS, ps
     - TNS, ns
     - Hold WNS, ps
     - Overflow
     - DRC
     - Area, um2
     - Record
   * - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 44,403
     - ``synth-first.rst``
   * - First placement
     - placement
     - -169.9
     - -123.1
     - +13.7
     - 0.099 (congestion 1.003)
     -
     - 47,306
     - ``place-first.rst``
   * - Second placement
     - placement
     - -165.2
     - -156.7
     - +14.0
     - 0.099 (congestion 1.006)
     -
     - 47,405
     - ``place-second.rst``, ``checks-first.rst``
   * - Two lanes, first placement (``4e5183d``)
     - placement
     - -242.6
     - -433.3
     - +13.6
     -
     -
     - 33,465
     - ``lanes.rst``, ``place-lanes2.rst``
   * - Two lanes, level-B head registered (``93812bd``)
     - placement
     - -129.2
     - -220.6
     - +13.3
     -
     -
     - 33,420
     - ``place-lanes2.rst``
   * - Two lanes, head array entries hold the pointers (``b13906f``)
     - placement
     - -39.2
     - -5.9
     - +13.7
     - 0.0995 (congestion 0.981)
     -
     - 33,378
     - ``place-lanes2.rst``, ``place-third.rst``
   * - First clock tree (before ``9fe37cb``), unbounded repair
     - clock tree, stopped in setup repair
     - -44.3
     -
     -
     -
     -
     -
     - ``cts-first.rst``
   * - Second clock tree (``9fe37cb``)
     - clock tree
     - -17.3
     - -0.26
     - -76.0
     -
     -
     - 35,292
     - ``cts-first.rst``
   * - Global routing of the second tree (``9fe37cb``), no repair
     - global route
     - -149.5
     - -107.3
     - -116.4 (SS)
     - 0
     -
     -
     - ``cts-first.rst``
   * - Detailed routing of the second tree (``7c09988``)
     - detailed route, stopped at 50% of the first pass
     -
     -
     -
     - 0
     - 15,597 (first pass, at 50%)
     -
     - ``route-first.rst``
   * - Third clock tree (``e25ef69``), SRAM clock buffers, chains by clock net
     - clock tree
     - -17.3
     - -0.21
     - +4.9
     -
     -
     - 34,751
     - ``cts-first.rst``
   * - Global routing of the third tree (``0e06670``), with repair
     - global route, repair not finished
     - -46.1 (repair under way; -166.3 before)
     - -32.5 (endpoints)
     -
     - 0
     -
     -
     - ``route-first.rst``
   * - Global routing of the third tree (``d08e541``), repair at the worst endpoint
     - global route
     - -41.2
     - -43.7
     - +5.0 (repair's figure, both corners)
     - 0
     -
     -
     - ``route-second.rst``
   * - Detailed routing of the third tree (``d08e541``), twelve threads
     - detailed route, stopped in the last tenth of the first pass (48.9 GB, swap-bound)
     -
     -
     -
     - 0
     - 56,749 (first pass, at 90%)
     -
     - ``route-second.rst``
   * - Chains by location, out and back (``chains-serpentine``), from the third tree's placement
     - clock tree (rejected)
     - -17.3
     - -0.20
     - -85.5 (11,745 hold buffers)
     -
     -
     -
     - ``chains-second.rst``
   * - Rebuild of the third tree from a new build folder (``6a78d8b``), clock tree and global routing
     - global route (figures repeat the third tree's to the last digit)
     - -41.3
     - -32.2 (endpoints)
     - +5.0 (repair's figure, both corners)
     - 0
     -
     -
     - ``route-third.rst``
   * - Router memory probe on the placed database, C library allocator against jemalloc (``8d76d4f``)
     - first pass of detailed routing (probe, no database)
     -
     -
     -
     -
     - 51,134 (first pass, no clock tree)
     -
     - ``route-third.rst``
   * - Detailed routing of the rebuilt third tree under jemalloc, fourteen threads (``8d76d4f``)
     - detailed route, stopped in the last fifth of the first pass (session time; peak 38 GB used, no swap)
     -
     -
     -
     - 0
     - 56,749 (first pass, at 80%)
     -
     - ``route-third.rst``
   * - Detailed routing of the rebuilt third tree, first pass in full (``5f5bcec``)
     - detailed route, first pass ended, stopped at the start of pass 1 (session time); no database written
     -
     -
     -
     - 0
     - 91,903 (first pass)
     -
     - ``route-third.rst``
   * - Clock nets on the signal layers, first pass of detailed routing (probe, ``c49f1e6``)
     - first pass stopped at 30% (probe, no database)
     -
     -
     -
     - 0
     - 21,790 (first pass, at 30%, against 21,610)
     -
     - ``route-third.rst``
   * - Without the hold buffers, first pass of detailed routing (probe, ``fb3826e``)
     - first pass stopped at 30% (probe, no database)
     -
     -
     -
     - 0
     - 20,672 (first pass, at 30%, against 21,790)
     -
     - ``route-third.rst``
   * - Detailed routing of the rebuilt third tree, first pass written out, fill and GDS (``5fa77b9``); first whole sign-off run (``8b9eb9e``)
     - GDS; whole sign-off run, SIGNOFF FAIL
     - -57.4 (extracted, sign-off)
     - -40.44 (sign-off)
     - -10.0 (FF, sign-off); -313 in the shift mode
     - 0
     - 91,903 (router, first pass); 64,348 rules and 10,768 shorts (sign-off routing); 2,733 (deck, 135 of 672 windows)
     - 34,997 (sign-off: 23,199 cells, 11,798 macros)
     - ``route-fourth.rst``
   * - M2 held back in the global router (0.55 / 0.4 / 0.3 / 0.15 on M2 / M3 / M4 / M5 to M7), first pass of detailed routing (probe, ``5fa77b9``)
     - first pass stopped at 30% (probe, no database)
     -
     -
     -
     - 0
     - 19,723 (first pass, at 30%, against 21,790)
     -
     - ``route-fourth.rst``
   * - Fixes of the first sign-off run, placement density 0.55 (trial, frozen RTL, flow changes of ``cf068bf`` at 0.55)
     - global routing, failed with congestion after its repair
     - -20.8 (placement); -12.6 (tree)
     - -0.62 (placement)
     - +2.0 (tree)
     - congestion after the repair (GRT-0116)
     -
     -
     - ``route-fifth.rst``
   * - Fixes of the first sign-off run, placement density 0.50 (``fe0bd87`` RTL, ``cf068bf`` flow)
     - global routing
     - -96.5 (placement); -66.0 (tree); -45.4 (global route, flow's repair)
     - -57.74 (placement)
     - +5.0 (global route, flow's repair)
     - 0
     -
     -
     - ``route-fifth.rst``
   * - Sixth run, placement density 0.55 beside the main run (new grid, ``fe0bd87`` RTL)
     - placement, then a global-route probe
     - -91.4 (placement)
     - -50.48 (placement)
     - +13.5 (placement)
     - 0 (probe)
     -
     -
     - ``route-sixth.rst``
   * - Sixth run, first start of the clock tree step (scan_out repeaters every 40 um)
     - clock tree, stopped during its repair
     - -46.4 (tree, repair stalled on ``scan_out[15]``)
     -
     -
     -
     -
     -
     - ``route-sixth.rst``
   * - Sixth run (frozen outline, grid of ``8af5fae``, folded chains of ``ac6ce24``, density 0.50)
     - global routing, stopped during its repair
     - -96.5 (placement); -23.6 (tree)
     - -57.74 (placement)
     - -0.7 (tree, placement parasitics)
     - 0, after two rounds of overflow iterations
     -
     -
     - ``route-sixth.rst``
   * - Clock trees compared on one placement: the tool's tree and the designed trunk (``flow/clock_tree.tcl``)
     - clock tree, both
     - -20.5 (tool's tree); -90.0 (trunk)
     -
     - +4.75 (tool's tree); +1.9 (trunk)
     -
     -
     -
     - ``clock-second.rst``
   * - Router probe on the platform's gcd: a routed database routed again
     - detailed routing, in bounds
     -
     -
     -
     -
     - 92 after the first pass, 0 after a resumed bound
     -
     - ``route-time.rst``
   * - Sixth run, second start of the clock tree step (fold of ``faa1cec``)
     - clock tree, set aside before global routing
     - -183.3 (tree, on ``scan_in[15]``'s first flop)
     -
     - +4.75 (tree)
     -
     -
     -
     - ``route-sixth.rst``
   * - Sixth run, third start of the clock tree step (stitch of ``2450e8f``)
     - global routing, failed with congestion after its repairs
     - -20.5 (tree, 11 endpoints)
     - -0.03 (tree)
     - +4.75 (tree, placement parasitics)
     - 0 before the repairs; five gcells over by one after them (GRT-0116)
     -
     -
     - ``route-sixth.rst``
   * - Sixth run's clock tree database, global routing with the seventh run's settings
     - global routing, then the router's first pass (six threads)
     - -32.1 (global route, 835 endpoints)
     - -5.51 (global route)
     -
     - 0 (3 overflow iterations)
     - 49,291 after the first pass
     -
     - ``route-seventh.rst``
   * - Seventh run (``d4027bb``, routing at ``84bcc04``)
     - detailed routing (16 iterations), fill, GDS, sign-off
     - -34.5 (sign-off, SS, extracted, 76 endpoints)
     - -0.504 (sign-off)
     - -21.2 at FF, -29.3 at SS in shift (sign-off)
     - 0
     - 8 (router), 0 (deck)
     - 23,360 cells, 11,798 macros (sign-off)
     - ``route-seventh.rst``
   * - Seventh run's rerun with the macro gap (floorplan at ``e381470``, ``build/flow8``)
     - global routing; detailed routing lost with the machine after its first iteration
     - -22.1 (global route, 120 endpoints)
     - -0.55 (global route)
     - +5.0 (global route repair)
     - 0
     - 48,516 after the first iteration
     -
     - ``route-seventh.rst``
   * - Eighth run, leaf clusters bounded to 16 sinks in 24 um (``aa43ea4``)
     - clock tree, stopped in setup repair
     - -189.5 entering repair, -90.3 when stopped (4,874 endpoints), as without the bound
     -
     -
     -
     -
     -
     - ``route-eighth.rst``
   * - Eighth run (synthesis ``bbf504e`` inputs, tree ``7885941``)
     - detailed routing (7 iterations), fill, GDS; ECO stage failed in routing; sign-off cut off
     - -32.7 (sign-off, SS, extracted); +0.49 in the ECO repair's own estimate
     -
     - -9.3 at FF and at SS in shift (sign-off)
     - 0
     - 0 (router), 397 left by the ECO stage's routing
     -
     - ``route-eighth.rst``
   * - Eighth run, ECO stage with every net routed again (``09ce988``)
     - ECO, fill, GDS; sign-off (SIGNOFF FAIL, recorded)
     - -32.7 (sign-off, SS, 10 endpoints)
     - -0.116 (sign-off)
     - -0.43 at FF (sign-off, 3 endpoints)
     - 0
     - 0 (router, sign-off routing, deck)
     - 23,399.6 cells (sign-off)
     - ``route-eighth.rst``
   * - Eighth run, ECO stage with clock delays and 10 ps hold margin (``779b2d8``)
     - ECO, fill, GDS, views; sign-off (recorded)
     - -9.7 (sign-off, SS, 12 endpoints)
     - -0.023 (sign-off)
     - -0.05 at FF (sign-off, 1 endpoint)
     - 0
     - 0 (router), 0 (deck)
     -
     - ``route-eighth.rst``
   * - Ninth run, the eighth run's flow rebuilt on a new machine (``d95aa74``)
     - detailed routing (7 iterations), fill, GDS
     - -29.8 (global routing's repair), as in the eighth run
     -
     -
     - 0
     - 0 (router)
     -
     - ``route-ninth.rst``
   * - Ninth run, ECO stage with a 15 ps hold margin (``6f8f31b``)
     - ECO repair, stopped in the hold repair
     - -16.3 entering the repair
     -
     - -17.1 at FF (repair's own figure, not converging)
     -
     -
     -
     - ``route-ninth.rst``
   * - Ninth run, ECO stage with the port measure and setup margins (``6a131e6``)
     - ECO, fill, GDS, views; sign-off (SIGNOFF FAIL on stale pending rows, recorded)
     - -10.9 (sign-off, SS, 4 endpoints)
     - -0.013 (sign-off)
     - +1.7 at FF (sign-off)
     - 0
     - 0 (router, sign-off routing, deck)
     - 23,496.3 cells (sign-off)
     - ``route-ninth.rst``
   * - Ninth run, threshold-voltage ECO on the ECO database (``27b483c``)
     - SLVT swaps (27 cells, no routing), GDS, views; sign-off (SIGNOFF PASS, recorded) and the project's checks
     - +0.33 (sign-off, SS, an input port path); +5.5 on internal paths
     - 0 (sign-off)
     - +1.7 at FF (sign-off)
     - 0
     - 0 (router, sign-off routing, deck)
     - 23,496.3 cells (sign-off)
     - ``vt-eco.rst``
   * - Ninth run, threshold-voltage ECO rebuilt by make, checks beside sign-off (``8d12434``)
     - SLVT swaps (the same 27 cells), GDS, views; sign-off (SIGNOFF PASS, recorded) and the project's checks
     - +0.33 (sign-off, SS, an input port path); +5.5 on internal paths
     - 0 (sign-off)
     - +1.7 at FF (sign-off)
     - 0
     - 0 (router, sign-off routing, deck)
     - 23,496.3 cells (sign-off)
     - ``vt-eco.rst``
   * - Four-lane reader floor, two-lane synthesis compared (``68a8744``)
     - synthesis only; the two-lane netlist is the same as before, so nothing after it was run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``four-lane-floor.rst``
