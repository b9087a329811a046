Runs
====

One row a run that decided something. Slacks are setup at SS in mode ``func``
with ideal clocks unless the record says otherwise; area is the standard-cell
area from the stage's report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, 49 multipliers
     - 38cc341
     - synthesis
     -
     -
     -
     -
     -
     - 10,913 (85,768 cells)
     - ``2026-12-21-trial-placement.rst``
   * - trial synthesis, 25 multipliers
     - 38cc341
     - synthesis
     -
     -
     -
     -
     -
     - 8,805 (69,054 cells)
     - ``2026-12-21-trial-placement.rst``
   * - trial placement, 49 multipliers
     - 38cc341
     - detailed placement
     - -352.6
     - -88.4
     - not judged
     - not run
     - not run
     - 13,107
     - ``2026-12-21-trial-placement.rst``
   * - placement run 2, phase and velocity stages
     - 959b6d7
     - detailed placement
     - -502.9
     - -78.7
     - not judged
     - not run
     - not run
     - 13,112
     - ``2026-12-21-placement-run2.rst``
   * - placement run 3, registered frame select
     - 2604217
     - detailed placement
     - -191.0
     - -12.7
     - not judged
     - not run
     - not run
     - 12,724
     - ``2026-12-21-placement-run3.rst``
   * - placement run 5, stream ports on flops
     - 3e8f3d9 (before the ``tready`` flop)
     - detailed placement; tree without repair
     - -136.5 (tree: -156.2, propagated)
     - -5.6 (tree: -13.8)
     - not judged
     - not run
     - not run
     - 10,374 (79,069 cells)
     - ``2026-12-21-placement-run5-6.rst``
   * - placement run 6, ABC area script
     - 9cd1801
     - detailed placement
     - -216.7
     - -11.6
     - not judged
     - not run
     - not run
     - 11,410 (94,560 cells)
     - ``2026-12-21-placement-run5-6.rst``
   * - placement run 7, two output slots
     - 86c06ab
     - detailed placement
     - -34.9
     - -0.13
     - not judged
     - not run
     - not run
     - 11,648 (95,613 cells)
     - ``2026-12-21-placement-run7.rst``
   * - run 7 to GDS, first whole sign-off
     - 86c06ab (flow 76e0fdc)
     - GDS; sign-off in both modes
     - +15.5 (extracted, func SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0 router; 739 deck markers in 2 judged rules
     - 15,132
     - ``2026-12-21-routed-run7.rst``
   * - run 8, placement with a 15% transition margin
     - 91c65b6
     - tree (stopped)
     - -302.4 (placement)
     - -3.77
     -
     -
     -
     -
     - ``2026-12-22-run8.rst``
   * - run 8, placement without the margin
     - c42f67f
     - tree and repair
     - -153.0 (placement), +4.97 after the tree
     - -1.77 (placement)
     - +15.0 (repair margin)
     -
     -
     -
     - ``2026-12-22-run8.rst``
   * - run 8 to GDS, sign-off without the ECO
     - c42f67f
     - GDS; sign-off in both modes
     - +15.95 (extracted, func SS)
     - 0
     - +7.7
     - 0
     - 0 router; deck passes
     - 14,947
     - ``2026-12-22-run8.rst``
   * - designed clock tree, attempts 1 and 2
     - 8527314, 620c483
     - tree
     - see record
     -
     -
     -
     -
     -
     - ``2026-12-22-clock-tree-trials.rst``
   * - ECO attempts 1 and 2 on run 8
     - 3d3185e, 41e2763
     - ECO variant; sign-off ``--only``
     - -36.9 and -32.1 (extracted, func SS)
     - see record
     -
     - 0
     - 0 router
     -
     - ``2026-12-22-eco-trials.rst``
   * - run 8R, release run: run 8's flow by ``make signoff`` from a clean checkout
     - a2da154
     - GDS; sign-off, ``--release``, own checks, views
     - +21.2 (extracted, func SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 router; deck passes
     - 14,947
     - ``2026-12-22-release-run.rst``
   * - ECO attempt 3 on run 8R, repair held to nets above 63 ps
     - 859d5b2
     - ECO variant; sign-off ``--only electrical,slack,clocks``
     - -32.2 (extracted, func SS)
     - see record
     -
     - 0
     - 0 router
     -
     - ``2026-12-22-eco-trials.rst``
   * - ECO attempt 4 on run 8R, with a 50 ps slack guard
     - 32f6b7d
     - ECO variant; sign-off ``--only electrical,slack,clocks``
     - +3.2 (extracted, func SS)
     - 0
     - +8.2
     - 0
     - 0 router
     -
     - ``2026-12-22-eco-trials.rst``
   * - run 9, ``memory_dff`` left out of synthesis (not released)
     - e9ce666
     - GDS; sign-off, ``--release``, own checks
     - +9.6 (extracted, func SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 router; deck passes
     - 15,000
     - ``2026-12-22-release-run.rst``
   * - run 10, ``memory_dff`` out and the clock pin buffers, stopped after global routing
     - a1d9eda
     - global routing
     - +0.06 (global-route estimate after repair)
     - 0
     - +15.0 (flow's estimate)
     - 0
     - not run
     -
     - ``2026-12-22-run11.rst``
   * - designed tree attempt 3 on run 10's placement
     - 932beba
     - tree and its repair
     - +1.36 (placement estimate)
     - 0
     - +15.0 (flow's estimate)
     - not run
     - not run
     -
     - ``2026-12-22-clock-tree-trials.rst``
   * - run 11, ``make signoff`` from a clean checkout, ECO attempt 5 signed off
     - 087607e
     - GDS; ECO variant; sign-off, ``--release``, own checks, views
     - +14.1 (extracted, func SS)
     - 0
     - -1.0 (FF, one endpoint)
     - 0
     - 0 router; deck passes
     - 14,947
     - ``2026-12-22-run11.rst``
   * - ECO attempts 6 and 7 on a copy of run 11's routed database
     - 6766088, ed33975
     - ECO variant; sign-off ``--only electrical,slack,clocks,equiv,drc,lvs,ir``
     - +15.2 and +13.2 (extracted, func SS)
     - 0
     - +2.9 and +2.7 (FF)
     - 0
     - 0 router; deck passes
     -
     - ``2026-12-22-eco-trials.rst``
   * - clock-layer attempt 3, trunk nets routed alone on run 11's globally routed database
     - 087607e (database), ``scripts/trials/trunk_preroute.tcl``
     - detailed routing of the 199 trunk nets only
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router (trunk nets only)
     -
     - ``2026-12-23-clock-layers-attempt3.rst``
   * - run 12, ``make signoff`` from a clean checkout, ECO attempt 7 (pass 12a)
     - 39f9fcb
     - GDS; ECO variant; sign-off, ``--release``, own checks, views
     - +11.4 (extracted, func SS)
     - 0
     - +2.0 (FF)
     - 0
     - 0 router; deck passes
     - 14,949
     - ``2026-12-23-run12.rst``
   * - run 12, ECO stage and sign-off again, attempt 8 (pass 12b)
     - 71b0243
     - ECO variant; sign-off, own checks, views
     - +11.8 (extracted, func SS)
     - 0
     - +2.1 (FF)
     - 0
     - 0 router; deck passes
     - 14,959
     - ``2026-12-23-run12.rst``
   * - run 12, ECO stage and sign-off again, attempt 9 (pass 12c, reverted)
     - b27b144
     - ECO variant; sign-off, own checks, views
     - +11.6 (extracted, func SS)
     - 0
     - +2.1 (FF)
     - 0
     - 0 router; deck passes
     - 14,954
     - ``2026-12-23-run12.rst``
   * - run 12, ECO stage and sign-off again, attempt 10 (pass 12d, the flow's stage)
     - 2b96e2b
     - ECO variant; sign-off (SIGNOFF OPEN, rtl), own checks, views
     - +11.4 (extracted, func SS)
     - 0
     - +2.1 (FF)
     - 0
     - 0 router; deck passes
     - 14,953
     - ``2026-12-23-run12.rst``
   * - run 13, make signoff from a clean clone with the clock transition step
     - 362dbb7
     - ECO variant; sign-off (SIGNOFF FAIL: clocks, electrical; rtl open), own checks, views
     - +11.9 (extracted, func SS)
     - 0
     - +12.2 (FF)
     - 0
     - 0 router; deck passes
     - 15,079
     - ``2026-12-23-run13.rst``
   * - clock transition trials, tree stage on run 12's placement
     - 362dbb7
     - tree and its repair
     - +0.7 (placement estimate)
     -
     - +15.0 (repair margin)
     -
     -
     -
     - ``2026-12-23-clock-transitions-trials.rst``
   * - clock-layer attempt 4, trunks drawn on run 12's global route
     - 5dbaa15
     - drawing; full route stopped (DRT-0206)
     -
     -
     -
     -
     - 21,061 after the first pass
     -
     - ``2026-12-23-clock-layers-attempt4.rst``
   * - clock balance trial, tree stage on run 12's placement
     - 757ce23
     - tree and its repair
     - -9.4 (placement estimate, one endpoint)
     -
     - +15.0 (repair margin)
     -
     -
     -
     - ``2026-12-23-clock-balance-trial.rst``
   * - run 14, make signoff from a clean clone with the clock balance step (stopped)
     - 757ce23
     - routed database; ECO route killed for want of memory
     -
     -
     -
     -
     -
     -
     - ``2026-12-23-clock-balance-trial.rst``
   * - run 15, make signoff from a clean clone with the clock balance step and two ECO rounds
     - 14c165e
     - ECO variant; sign-off (SIGNOFF FAIL: clocks on a stale pending row; electrical, rtl open), own checks, views
     - +11.4 (extracted, func SS)
     - 0
     - +12.7 (FF)
     - 0
     - 0 router; deck passes
     - 15,030
     - ``2026-12-23-run15.rst``
   * - run 16, make signoff from a clean clone with the ECO stage's refused resizes and halfway buffers
     - 58f5b5c
     - ECO variant; sign-off (SIGNOFF OPEN: rtl, tool row; --release FAIL on rtl), own checks, views
     - +8.9 (extracted, func SS)
     - 0
     - +14.1
     - 0
     - 0 router; deck passes
     - 15,029
     - ``2026-12-23-run16.rst``
   * - run 16R, make signoff of release 1.1's flow again from a clean clone
     - ce9e5d1
     - ECO variant; sign-off (SIGNOFF FAIL: electrical, 2 pins at 72.1 ps on a neighbour net the ECO moved; rtl open), own checks, views
     - +15.9 (extracted, func SS)
     -
     - +14.0
     - 0
     - 0 router
     - 15,031
     - ``2026-12-24-run16R.rst``
   * - run 17, make signoff from a clean clone with the ECO stage's judge
     - b72e486
     - ECO variant in three rounds; sign-off (SIGNOFF OPEN: rtl, tool row; --release FAIL on rtl), own checks, views
     - +14.8 (extracted, func SS)
     - 0
     - +14.2
     - 0
     - 0 router; deck passes
     - 15,030
     - ``2026-12-24-run17.rst``
   * - clock-layer rule, attempt 5, drawing on ce9e5d1's global route
     - 71b0d85
     - drawing of 455 trunk nets; trunk-only detailed route
     -
     -
     -
     -
     - 0 router (trunk nets alone)
     -
     - ``2026-12-24-clock-layers-attempt5.rst``
   * - run 18, make signoff from a clean clone with the trunks drawn in the flow (release 1.2)
     - 83c4899
     - ECO variant in two rounds; sign-off (SIGNOFF OPEN: rtl, tool row; --release FAIL on rtl), own checks all passing (clock-layer report PASS), views
     - +9.0 (extracted, func SS)
     - 0
     - +14.0
     - 0
     - 0 router; deck passes
     - 15,030
     - ``2026-12-24-run18.rst``
   * - run 19, second clean make signoff of release 1.2, not finished
     - 83c4899
     - ECO stage, third round (judge stopped a hold delay cell's net at 69.1 ps after round 2)
     -
     -
     -
     - 0
     - 0 router (route stage)
     -
     - ``2026-12-24-run19-partial.rst``
   * - trial, hold delay cells beside their loads, on run 20's tree database
     - cd2c258
     - tree-stage repair session only (placement estimate)
     - +1.24 (repair session)
     -
     - +15.0
     -
     -
     -
     - ``2026-12-24-delay-cells-trial.rst``
   * - run 21, make cts then make signoff from a clean clone (delay cells moved before legalization), stopped by hand
     - cd2c258
     - global route (stopped); its tree read worse than run 20's: 12 delay-cell nets above 60 ps
     - -9.4 (tree stage, placement estimate)
     -
     - +15.0
     -
     -
     -
     - ``2026-12-24-delay-cells-trial.rst``
   * - trial 2, delay cells moved after the first legalization, from run 21's placement
     - ce56634
     - tree stage and its repair at 3 threads (placement estimate): 0 delay-cell nets above 60 ps
     - -11.7 (repair session)
     -
     - +15.0
     -
     -
     -
     - ``2026-12-24-delay-cells-trial.rst``
   * - run 20, third clean make signoff of release 1.2, not finished (slower machine)
     - 83c4899
     - ECO stage, second round, when recorded; fingerprint equal to run 18's up to the detailed route's first iteration; round 1's transition repair cost setup (8 buffers on one net)
     - -86.8 (round 2 opening, extracted)
     -
     -
     - 0
     - 0 router (route stage)
     -
     - ``2026-12-24-run20-partial.rst``
   * - run 23, make signoff of the RTL with the register-block reset and status crossings mended
     - 30c8241, then 41c0b42
     - sign-off; the first failed crossings and slack in mode shift on the scan_en constraint, crossings listed for shift; the scan_en miss (-3.0 ns) listed in signoff/pending
     - +24.6 (func, sign-off)
     -
     - +13.1 (FF)
     - 0
     - 0 router (route stage)
     -
     - ``2026-12-25-run23.rst``
   * - run 23, signed off again with ``scan_en`` timed against the tester's strobe
     - 5b1d02e (run 23's database)
     - sign-off: SIGNOFF OPEN, only ``rtl`` open on its ``tool:`` row; ``shift`` setup +724.5 ps at SS
     - +24.6 (func, sign-off)
     -
     - +13.1 (FF)
     - 0
     - 0 (sign-off ``drc``)
     - 14,925 (sign-off)
     - ``2026-12-25-run23.rst``
   * - run 23E, the ECO stage of 05e9fde (trunk stacks hold their neighbours) on run 23's routed database
     - 05e9fde (run 23's route)
     - sign-off: SIGNOFF OPEN, only ``rtl`` open on its ``tool:`` row; ``shift`` setup +723.9 ps at SS
     - +25.0 (func, sign-off)
     -
     - +13.3 (FF)
     - 0
     - 0 (sign-off ``drc``)
     - 14,925 (sign-off)
     - ``2026-12-25-run23E.rst``
   * - tree stage order trials on run 23's placed database (1 and 4 threads, address randomization on and off)
     - 05e9fde (run 23's placement)
     - tree stage, ten runs; global route twice
     -
     -
     -
     -
     -
     -
     - ``2026-12-25-tree-order-trials.rst``
