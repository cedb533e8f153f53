Runs
====

Each row is one run of the flow at 8 threads. Timing is ``func`` with ``scan_en``
held at 0, from ``flow/report_stage.tcl`` (placement parasitics at placement,
global-route parasitics after it) or from the sign-off run where it says so.
WNS and TNS are setup at the slow corner, hold is the worst hold slack over
both corners, and Cells counts every instance but fill, tap and decap cells
and the SRAMs, and utilization is cells and SRAMs over the core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells (area as utilization)
     - Record
   * - trial, ``NUM_EVENTS`` = 8
     - e634da1
     - placement
     - +193.9
     - 0
     - -5.2
     - not routed
     - not routed
     - 51,514 (47.8%)
     - *Trial placement and the choice of NUM_EVENTS*
   * - trial, ``NUM_EVENTS`` = 7
     - e634da1 with ``NUM_EVENTS`` = 7 given to synthesis
     - placement
     - +121.5
     - 0
     - -4.1
     - not routed
     - not routed
     - 48,966 (47.7%)
     - *Trial placement and the choice of NUM_EVENTS*
   * - base, clock tree
     - 6f3cbca
     - clock tree and repair
     - +43.3
     - 0
     - +9.2
     - not routed
     - not routed
     - 54,687 (52.6%)
     - *First full pass to GDS*
   * - base, routed
     - 6f3cbca
     - detailed route
     - +28.5
     - 0
     - +14.7
     - 0
     - 0 router
     - 55,178 (52.8%)
     - *First full pass to GDS*
   * - base, sign-off
     - 6f3cbca with the GDS step
     - GDS, whole sign-off (FAIL: ir, electrical)
     - +2.3 (extracted)
     - 0
     - +8.5 (FF)
     - 0
     - 0 (drc check)
     - 55,178 (53.2%, 7,435.6 um2 of cells)
     - *First full pass to GDS*
   * - dense grid, global route
     - 415622e
     - global route and repair
     - +1.2 (read with ``scan_en`` held at 0 on a copy of the global-route
       database)
     - not read
     - +14.6
     - 0
     - not routed
     - not read
     - *Dense grid, slew margin and swap ECO*
   * - dense grid, sign-off
     - 415622e, ECO stage of 099f4cf
     - GDS after the swap ECO, whole sign-off (FAIL: clocks, 0.012 ps of
       clock slew; OPEN with it pending)
     - +47.9 (extracted)
     - 0
     - +6.3 (FF)
     - 0
     - 0 (drc check)
     - 55,326 (53.2%, 7,436.3 um2 of cells)
     - *Dense grid, slew margin and swap ECO*
   * - designed clock tree, sign-off
     - 54be09e, ECO stage of ca8467d
     - GDS after the ECO (2 slew swaps), whole sign-off (PASS)
     - +41.4 (extracted; +8.5 at global route)
     - 0
     - +11.0 (FF)
     - 0
     - 0 (drc check)
     - 54,246 (53.2%, 7,439.5 um2 of cells)
     - *Designed clock tree, fitted wire estimates and on-track via stacks*
   * - release 1.0, sign-off
     - 66bac56 (tag ``v1.0`` for the views)
     - GDS after the ECO (2 slew swaps), whole sign-off (PASS), ``--release``
       (PASS, 28 passed), views
     - +41.4 (extracted)
     - 0
     - +11.0 (FF)
     - 0
     - 0 (drc check)
     - 54,246 (53.2%, 7,439.5 um2 of cells)
     - *Release 1.0*
   * - clock sizing trials, tree
     - f40376f (scripts), release 1.0's placement
     - clock tree, no timing repair; the chosen tree also through its
       repair and global route
     - +66.1 at global route (chosen tree)
     - 0
     - +13.3 (chosen tree, global route)
     - 0 (chosen tree)
     - not routed
     - not read
     - *Release 1.1: power recovery*
   * - release 1.1, sign-off
     - f40376f
     - GDS after the ECO (no swap), whole sign-off (PASS)
     - +54.3 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0 (drc check)
     - 53,033 (50.8%, 7,056.6 um2 of cells)
     - *Release 1.1: power recovery*
   * - balanced tree t1 (gated branches and SRAMs), global route
     - 0d2f011 with a first balancing step, from release 1.1's placement
     - global route and repair
     - +59.0
     - 0
     - +9.7
     - 0
     - not routed
     - 53,010 (50.4%)
     - *Balanced clock tree*
   * - balanced tree t3, clock tree
     - the balancing step as committed, from release 1.1's placement
     - clock tree and repair
     - +75.3
     - 0
     - +4.3
     - not routed
     - not routed
     - 52,899 (50.4%)
     - *Balanced clock tree*
   * - balanced tree t3, global route
     - as above
     - global route and repair
     - +52.5
     - 0
     - +11.4
     - 0
     - not routed
     - 52,995 (50.4%)
     - *Balanced clock tree*
   * - via-in-pin on M2, global route
     - 0d2f011 with ``VIA_IN_PIN_MIN_LAYER`` and ``VIA_IN_PIN_MAX_LAYER`` at
       M2, from release 1.1's tree
     - global route and repair (window trials to two routing passes)
     - +66.1
     - 0
     - +13.3 (FF)
     - 0
     - not routed
     - 53,033 (50.5%)
     - *Via-in-pin on M2 against the end-of-line keep-outs*
   * - balanced tree t3, sign-off
     - the balancing step as committed, from release 1.1's placement
     - GDS after the ECO (no swap), whole sign-off (PASS)
     - +43.7 (extracted)
     - 0
     - +11.6 (FF)
     - 0
     - 0 (drc check)
     - 52,995 (50.8%, 7,053.2 um2 of cells)
     - *Balanced clock tree*
   * - release 1.2, sign-off
     - 58559a3
     - GDS after the ECO (no swap), whole sign-off (PASS), ``--release``,
       views
     - +43.7 (extracted)
     - 0
     - +11.6 (FF)
     - 0
     - 0 (drc check)
     - 52,995 (50.8%, 7,053.2 um2 of cells)
     - *Release 1.2: balanced clock tree*
   * - release 1.2 under the clock-slew and hold bars, sign-off
     - d5e3bf9
     - GDS after the ECO (no swap), whole sign-off (PASS), ``--release``
     - +43.7 (extracted)
     - 0
     - +11.6 (FF)
     - 0
     - 0 (drc check)
     - 52,995 (50.8%, 7,053.2 um2 of cells)
     - *Release 1.2 under the clock-slew and hold bars*
