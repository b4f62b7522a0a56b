Runs
====

One row for each run that decided something. Slack is at the slow corner (SS) in the functional
mode unless the record says otherwise. Overflow is the global router's, and DRC counts the
router's markers and the deck's markers beyond those of a stock block. A dash marks a figure that
the run did not measure. ``runs/signoff.csv`` is not edited by hand: the sign-off command writes
it in a whole run with ``--record``, and later runs are held within 2% of it.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `lane_sbox.rst <lane_sbox.rst>`_
     - one round lane
     - placement
     - +41.7
     - 0
     - -
     - -
     - -
     - 495
   * - `2026-12-25-mee_slice-route.rst <2026-12-25-mee_slice-route.rst>`_ (placement part)
     - mee_slice
     - placement
     - -1.6
     - -1.6
     - -
     - 0
     - -
     - 7,699
   * - `2026-12-25-mee-place-timing.rst <2026-12-25-mee-place-timing.rst>`_ (before)
     - mee
     - placement
     - -229.7
     - -6,238.9
     - -
     - 1,128
     - -
     - 4,608
   * - `2026-12-25-mee-place-timing.rst <2026-12-25-mee-place-timing.rst>`_ (after)
     - mee
     - placement
     - +21.3
     - 0
     - -
     - -
     - -
     - 4,699
   * - `reset_bypass_crossing.rst <reset_bypass_crossing.rst>`_
     - mee
     - placement, crossing check
     - -
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-25-mee_slice-route.rst <2026-12-25-mee_slice-route.rst>`_
     - mee_slice
     - GDS
     - +32.6
     - 0
     - +7.0
     - 0
     - 0
     - -
   * - `2026-12-25-mee-route.rst <2026-12-25-mee-route.rst>`_
     - mee
     - GDS
     - -27.7 (flat)
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-25-mee_slice-signoff-physical.rst <2026-12-25-mee_slice-signoff-physical.rst>`_
     - mee_slice
     - sign-off, physical groups
     - +26.2
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 7,812
   * - `2026-12-25-mee_slice-bench-fixes.rst <2026-12-25-mee_slice-bench-fixes.rst>`_
     - mee_slice
     - placement
     - 0 (+35.8 worst)
     - 0
     - -
     - -
     - -
     - -
   * - `2026-12-25-mee-bench-fixes.rst <2026-12-25-mee-bench-fixes.rst>`_
     - mee
     - placement
     - 0 (+1.7 worst)
     - 0
     - -
     - -
     - -
     - -
   * - `2026-12-26-mee_slice-signoff.rst <2026-12-26-mee_slice-signoff.rst>`_
     - mee_slice
     - whole sign-off
     - +21.2
     - 0
     - +9.2
     - 0
     - 0
     - 8,025
   * - `2026-12-26-mee-signoff.rst <2026-12-26-mee-signoff.rst>`_
     - mee
     - whole sign-off
     - +64.2
     - 0
     - +6.9
     - -
     - 42,039
     - 5,065
   * - `2026-12-26-mee_slice-signoff-pass.rst <2026-12-26-mee_slice-signoff-pass.rst>`_
     - mee_slice
     - whole sign-off, SIGNOFF PASS
     - +21.2
     - 0
     - +9.2
     - 0
     - 0
     - 8,025
   * - `2026-12-26-mee-signoff-pass.rst <2026-12-26-mee-signoff-pass.rst>`_ (290 ps trial)
     - mee
     - sign-off, physical and timing groups
     - +50.7
     - 0
     - +5.5
     - 0
     - -
     - 5,220
   * - `2026-12-26-mee-signoff-pass.rst <2026-12-26-mee-signoff-pass.rst>`_
     - mee
     - whole sign-off, SIGNOFF PASS
     - +66.7
     - 0
     - +12.7
     - 0
     - 0
     - 5,324
   * - `2026-12-26-mee_slice-port-budgets.rst <2026-12-26-mee_slice-port-budgets.rst>`_
     - mee with four mee_slice, flat
     - flat timing of the signed-off layouts, budgets against the top's share
     - +14.7
     - 0
     - +9.9
     - -
     - -
     - -
   * - `2026-12-26-mee_eco-stage.rst <2026-12-26-mee_eco-stage.rst>`_
     - mee_eco
     - ECO stage to GDS, whole sign-off, SIGNOFF FAIL (mutants, size open)
     - +31.2
     - 0
     - +12.7
     - 0
     - 0
     - 5,359
   * - `2026-12-26-release-1.0.rst <2026-12-26-release-1.0.rst>`_
     - mee_slice
     - release run, SIGNOFF PASS with the release bars
     - +19.8
     - 0
     - +9.2
     - 0
     - 0
     - 8,025
   * - `2026-12-26-release-1.0.rst <2026-12-26-release-1.0.rst>`_
     - mee
     - whole sign-off and release run, both SIGNOFF PASS
     - +66.7
     - 0
     - +12.7
     - 0
     - 0
     - 5,324
   * - `2026-12-26-mee_eco-closure.rst <2026-12-26-mee_eco-closure.rst>`_
     - mee_eco
     - ECO stage to GDS, own checks, sign-off of the logic groups
     - +16.4
     - 0
     - +11.1 (FF)
     - 0
     - -
     - -
   * - `2026-12-26-release-1.0-both.rst <2026-12-26-release-1.0-both.rst>`_
     - mee_slice
     - whole sign-off and release run, SIGNOFF PASS
     - +19.8
     - 0
     - +9.2
     - 0
     - 0
     - 8,025
   * - `2026-12-26-release-1.0-both.rst <2026-12-26-release-1.0-both.rst>`_
     - mee
     - whole sign-off and release run, SIGNOFF PASS
     - +66.7
     - 0
     - +12.7
     - 0
     - 0
     - 5,324
   * - `2026-12-26-release-1.0-both.rst <2026-12-26-release-1.0-both.rst>`_
     - mee_eco
     - whole sign-off and release run, SIGNOFF PASS
     - +26.7
     - 0
     - +12.7
     - 0
     - 0
     - 5,354
   * - `2026-12-27-release-1.1.rst <2026-12-27-release-1.1.rst>`_
     - mee_slice
     - sign-off with spares, SIGNOFF PASS, and release run, SIGNOFF PASS
     - +24.7
     - 0
     - +7.2
     - 0
     - 0
     - 8,103
   * - `2026-12-27-release-1.1.rst <2026-12-27-release-1.1.rst>`_
     - mee
     - base with spares, sign-off SIGNOFF PASS
     - +62.5
     - 0
     - +13.1
     - -
     - -
     - -
   * - `2026-12-27-release-1.1.rst <2026-12-27-release-1.1.rst>`_
     - mee_eco
     - all-layer ECO on base 1.1 (287 cells), sign-off SIGNOFF PASS
     - +54.7
     - 0
     - +13.1
     - -
     - -
     - -
   * - `2026-12-27-release-1.1.rst <2026-12-27-release-1.1.rst>`_
     - mee_eco_metal
     - metal-only ECO on base 1.1, stage only; misses setup
     - -32.1 (stage)
     - -32.1
     - +10.9 (stage)
     - -
     - -
     - -
   * - `2026-12-27-release-1.1-completed.rst <2026-12-27-release-1.1-completed.rst>`_
     - mee_slice
     - release build of e895475: sign-off SIGNOFF PASS, release run SIGNOFF PASS
     - +26.3
     - 0
     - +9.0
     - 0
     - 0
     - 8,142
   * - `2026-12-27-release-1.1-completed.rst <2026-12-27-release-1.1-completed.rst>`_
     - mee
     - release build of e895475: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +18.5
     - 0
     - +12.1
     - 0
     - 0
     - 5,412
   * - `2026-12-27-release-1.1-completed.rst <2026-12-27-release-1.1-completed.rst>`_
     - mee_eco_metal
     - development build of 6f297fe: metal-only ECO, sign-off SIGNOFF PASS (30 checks)
     - +17.8
     - 0
     - +12.1
     - 0
     - 0
     - 5,412
   * - `2026-12-27-release-1.1-completed.rst <2026-12-27-release-1.1-completed.rst>`_
     - mee_eco
     - release build of e895475: metal-only ECO, sign-off SIGNOFF PASS, release run SIGNOFF PASS
     - +17.8
     - 0
     - +12.1
     - 0
     - 0
     - 5,412
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee_eco_metal
     - development build of b1dbf09: metal-only stage, selects left unsplit
     - -40.2
     - -40.2
     - +13.5
     - -
     - -
     - -
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee_eco_metal
     - development build of d71114c: metal-only stage, selects split over the region's buffers
     - +6.3
     - 0
     - +13.5
     - -
     - -
     - -
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee
     - first release build of c897927, stopped after the layouts: routed base at the flow's extraction
     - -8.9
     - -11.2
     - -
     - -
     - -
     - -
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee_slice
     - development build of 16aa74b: sign-off, all checks but record passed
     - +15.1
     - 0
     - +9.0
     - -
     - 0
     - -
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee
     - development build of 16aa74b: sign-off timing only
     - +60.3
     - 0
     - +3.7
     - -
     - -
     - -
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee_slice
     - release build of 2816532: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +29.3
     - 0
     - +8.9
     - -
     - 0
     - 8,237
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee
     - release build of 2816532: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +30.8
     - 0
     - +15.1
     - -
     - 0
     - 5,616
   * - `2026-12-27-release-1.2.rst <2026-12-27-release-1.2.rst>`_
     - mee_eco
     - release build of 2816532: metal-only ECO, sign-off SIGNOFF PASS, release run SIGNOFF PASS
     - +29.8
     - 0
     - +15.1
     - -
     - 0
     - 5,616
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco_metal
     - development build of 3cfec97: metal-only stage stopped, no free OR4 in the bank
     - -
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco_metal
     - development build with three OR4 in the bank: metal-only stage at its extraction
     - -69.9
     - -195.5
     - +16.4
     - -
     - -
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee
     - development build of a4e916d: sign-off of the layout and logic groups, drc not finished
     - +46.0
     - 0
     - +15.8
     - -
     - 0
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco_metal
     - development build of a4e916d: metal-only stage at its extraction; sign-off timing
     - +28.4
     - 0
     - +16.0
     - -
     - -
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee
     - first release build of 72ad05b, stopped at flat timing: top share 652.2 ps of 640 at a slice output
     - +25.4
     - 0
     - +10.3
     - -
     - -
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco_metal
     - development build of 5347830: sign-off timing of the metal-only revision
     - +19.7
     - 0
     - +15.1
     - -
     - -
     - -
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_slice
     - release build of 5347830: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +29.3
     - 0
     - +8.9
     - -
     - 0
     - 8,237
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee
     - release build of 5347830: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +40.6
     - 0
     - +15.1
     - -
     - 0
     - 5,656
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco
     - release build of 5347830: metal-only ECO, sign-off SIGNOFF PASS, release run SIGNOFF PASS
     - +19.7
     - 0
     - +15.1
     - -
     - 0
     - 5,656
   * - `2026-12-28-release-1.3.rst <2026-12-28-release-1.3.rst>`_
     - mee_eco_all_layer
     - release build of 5347830, after the release: all-layer fallback sign-off without --record, 30 checks passed, record failed (no row in runs/signoff.csv)
     - +22.9
     - 0
     - +12.7
     - -
     - 0
     - 5,685
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee_eco_metal
     - development build of dd54b2d: metal-only stage at its extraction, two compare AND4 on region spares 196 um away
     - -146.4
     - -211.5
     - +16.6
     - -
     - -
     - -
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee
     - development build of 625eaf0: sign-off of the layout and logic groups, drc left out
     - +45.3
     - 0
     - +15.8
     - -
     - -
     - 5,652
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee_eco_metal
     - development build of 625eaf0: metal-only stage +18.6 ps at its extraction; sign-off of the layout and logic groups
     - +32.3
     - 0
     - +15.8
     - -
     - -
     - 5,652
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee
     - gate-level simulation of the release 1.3 netlists (5347830) with the release 1.4 testbench: 20 of 24 items
     - -
     - -
     - -
     - -
     - -
     - -
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee_slice
     - release build of bf89a84: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +29.3
     - 0
     - +8.9
     - -
     - 0
     - 8,237
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee
     - release build of bf89a84: sign-off SIGNOFF PASS; release run SIGNOFF PASS
     - +45.3
     - 0
     - +15.8
     - -
     - 0
     - 5,652
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee_eco
     - release build of bf89a84: metal-only ECO, sign-off SIGNOFF PASS, release run SIGNOFF PASS
     - +32.3
     - 0
     - +15.8
     - -
     - 0
     - 5,652
   * - `2026-12-28-release-1.4.rst <2026-12-28-release-1.4.rst>`_
     - mee_eco_all_layer
     - release build of bf89a84: all-layer fallback, sign-off with --record SIGNOFF PASS, 270 cells added
     - +23.1
     - 0
     - +15.8
     - -
     - 0
     - 5,679
