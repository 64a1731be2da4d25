Runs
====

One row for each run that decided something. Timing is the flow's own analysis
at the slow corner (setup) and the fast corner (hold, where the stage has
one), with 5% OCV and the locked uncertainty, unless the row says sign-off.
SRAM and register-file views are typical only, so every timing figure is an
estimate. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 16 9 7 9 10 8 15

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - slice
     - ec21a4e
     - detailed placement
     - -97.8
     - n/r
     - n/r
     - n/r
     - n/r
     - 12,602
   * - P2
     - slice
     - 2a493f6
     - detailed placement
     - +47.8
     - 0
     - +15.6 (slow)
     - 0 (trial route)
     - n/r
     - 12,602
   * - P3
     - top
     - 2a493f6
     - detailed placement
     - -134
     - n/r
     - n/r
     - n/r
     - n/r
     - 100,542
   * - P4
     - top
     - 2a493f6
     - detailed placement
     - +49.9
     - 0
     - +18.8 (slow)
     - 1 track (trial route)
     - n/r
     - 100,542
   * - S1
     - slice
     - 2a493f6 (depth 16)
     - routed, whole sign-off
     - +55.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0 (15,286 stock markers)
     - 12,602
   * - R1
     - slice
     - a02d477 (depth 15)
     - routed, final
     - +53.6
     - 0
     - +11.1
     - 0
     - not run
     - 12,517
   * - R2
     - top
     - a02d477 (depth 15)
     - routed, final
     - +109.4
     - 0
     - +11.2
     - 0
     - not run
     - 100,542
   * - F1
     - assembly
     - a02d477 (depth 15)
     - flat timing of R1 and R2
     - +53.6
     - 0
     - +11.2
     - n/a
     - n/a
     - n/a
   * - S2
     - slice
     - a02d477 (depth 15)
     - routed, whole sign-off
     - +63.8 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S3
     - top
     - a02d477 (depth 15)
     - routed, whole sign-off
     - +106.7 (sign-off)
     - 0
     - +10.8 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S4
     - top
     - 7d0c3d3
     - routed, whole sign-off
     - +91.5 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - R3
     - slice
     - 7d0c3d3
     - routed, final
     - +74.3
     - 0
     - +10.4
     - 0
     - not run
     - 12,517
   * - R4
     - top
     - 7d0c3d3
     - routed, final
     - +51.7
     - 0
     - +4.7
     - 0
     - not run
     - 100,541
   * - F2
     - assembly
     - 7d0c3d3
     - flat timing of R3 and R4
     - +51.7
     - 0
     - +2.2
     - n/a
     - n/a
     - n/a
   * - S5
     - slice
     - 7d0c3d3
     - routed, whole sign-off
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S6
     - top
     - 7d0c3d3
     - routed, whole sign-off
     - +67.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S7
     - slice
     - d0eff8b
     - routed, whole sign-off, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S8
     - top
     - d0eff8b
     - routed, whole sign-off
     - +67.9 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - L1
     - both
     - d0eff8b
     - routed, sign-off lock, placement, bench and goals
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 12,517 and 100,541
   * - F3
     - assembly
     - 7d0c3d3
     - flat timing of R3 and R4, with clock trees and slice boundary
     - +51.7
     - 0
     - +2.2
     - n/a
     - n/a
     - n/a
   * - H1
     - top
     - d0eff8b
     - hand-off views of flow 010b91c, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F4
     - assembly
     - d0eff8b
     - flat timing of flow 3ef0c48 (reset ports with an input delay)
     - +74.3
     - 0
     - +1.5
     - n/a
     - n/a
     - n/a
   * - S9
     - slice
     - d0eff8b
     - closing run on cb7f495, clean checkout, whole sign-off, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - F5
     - assembly
     - d0eff8b
     - closing run on cb7f495, flat timing
     - +74.3
     - 0
     - -2.3
     - n/a
     - n/a
     - n/a
   * - S10
     - top
     - d0eff8b
     - closing run on cb7f495, clean checkout, whole sign-off, SIGNOFF PASS
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H2
     - top
     - d0eff8b
     - closing run on cb7f495, hand-off views, every read-back passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F6
     - assembly
     - d0eff8b
     - release run on 997740e, flat timing, port budgets from the top's registers
     - +74.3
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
   * - S11
     - slice
     - d0eff8b
     - release run on 997740e, clean checkout, whole sign-off, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S12
     - top
     - d0eff8b
     - release run on 997740e, clean checkout, whole sign-off, SIGNOFF PASS
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H3
     - top
     - d0eff8b
     - release run on 997740e, hand-off views, every read-back passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S13
     - slice
     - d0eff8b
     - release run on 997740e, release bars, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S14
     - top
     - d0eff8b
     - release run on 997740e, release bars, SIGNOFF FAIL on rtl
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S15
     - top
     - d0eff8b
     - release bars on 997740e, alone on the machine, SIGNOFF FAIL on rtl
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S16
     - top
     - d0eff8b
     - release bars on 14c0ff0, SIGNOFF PASS
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S17
     - slice
     - d0eff8b
     - release bars on 14c0ff0, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - E1
     - top, ECO
     - d0eff8b with ``eco/bi_count``
     - ECO stage on the top of 1.0, routed
     - +40.8
     - 0
     - +8.0
     - 0
     - 0
     - 100,541
   * - S18
     - top, ECO
     - d0eff8b with ``eco/bi_count``
     - whole sign-off of E1, SIGNOFF FAIL on ``levels`` (no slice run in the
       build)
     - +62.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S19
     - top, ECO
     - d0eff8b with ``eco/bi_count``
     - whole sign-off of E1 with the slice's run S11 in the build, SIGNOFF
       PASS
     - +62.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541

   * - S20
     - slice
     - d0eff8b
     - release run of 1.1 on 13e54cf, ``--release``, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S21
     - top
     - d0eff8b
     - release run of 1.1 on 13e54cf, ``--release``, SIGNOFF PASS
     - +101.0 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S22
     - top, ECO
     - d0eff8b with ``eco/bi_count``
     - release run of 1.1 on 13e54cf, ``--release``, SIGNOFF PASS
     - +62.3 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H4
     - top, top with ECO
     - d0eff8b
     - release run of 1.1, hand-off views of 1.0 and 1.1, every read-back passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R5
     - top
     - 6464b40
     - flow of 8c8b3f0 with spare cells, routed
     - +124.3
     - 0
     - +6.6
     - 0
     - 0
     - 100,541
   * - S23
     - top
     - 6464b40
     - whole sign-off of R5, stopped after FAIL on ``electrical`` (slew at two input buffers)
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - 100,541
   * - R6
     - top
     - 6464b40
     - flow of c2c9789, input buffers back at their pins, routed
     - +106.9
     - 0
     - +6.1
     - 0
     - 0
     - 100,541
   * - F7
     - assembly
     - 6464b40
     - flat timing of R6 with the slice of 1.0
     - +74.3
     - 0
     - +6.1
     - n/a
     - n/a
     - n/a
   * - S24
     - top
     - 6464b40
     - whole sign-off of R6 with ``--record``, SIGNOFF FAIL on ``levels`` alone (the slice's run predated the fold)
     - +120.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541

   * - S25
     - slice
     - d0eff8b, top at 6464b40
     - whole sign-off with ``--record`` on the folded RTL, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - L2
     - top
     - 6464b40
     - ``--only levels`` on R6 after S25, ``levels`` passed (SIGNOFF PARTIAL)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - S26
     - top
     - 6464b40
     - whole sign-off of R6 with ``--record`` after S25, SIGNOFF PASS
     - +120.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - R7
     - both
     - 6464b40
     - first release run of 1.2, flow of 4e8bc3d from a clean checkout, routed; files equal to R6 and to 1.0's slice
     - +106.9
     - 0
     - +6.1
     - 0
     - 0
     - 100,541
   * - F8
     - assembly
     - 6464b40
     - flat timing of R7
     - +74.3
     - 0
     - +6.1
     - n/a
     - n/a
     - n/a
   * - S27
     - slice
     - d0eff8b
     - first release run of 1.2, ``--release``, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S28
     - top
     - 6464b40
     - first release run of 1.2, ``--release``, SIGNOFF PASS; not released, since its pins had moved (H5)
     - +120.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H5
     - top
     - 6464b40
     - hand-off of R7, every read-back passes; 273 of 524 LEF pins differ from 1.1's (H4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R8
     - both
     - 6464b40
     - second clean checkout of 4e8bc3d, flow; files equal to R7
     - +106.9
     - 0
     - +6.1
     - 0
     - 0
     - 100,541
   * - S29
     - slice
     - d0eff8b
     - whole sign-off of R8 with ``--record`` (``runs/signoff.csv`` removed first), SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S30
     - top
     - 6464b40
     - whole sign-off of R8 with ``--record`` after S29, SIGNOFF PASS
     - +120.4 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - R9
     - top
     - 6464b40
     - flow of c0de6d2 on the working build from global placement, pins on their released shapes, routed
     - +121.4
     - 0
     - +7.6
     - 0
     - 0
     - 100,541
   * - F9
     - assembly
     - 6464b40
     - flat timing of R9
     - +74.3
     - 0
     - +7.6
     - n/a
     - n/a
     - n/a
   * - S31
     - top
     - 6464b40
     - whole sign-off of R9 with ``--record``, SIGNOFF PASS
     - +128.4 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - R10
     - both
     - 6464b40
     - second release run of 1.2, flow of e6cb515 from a clean checkout; files equal to R9
     - +121.4
     - 0
     - +7.6
     - 0
     - 0
     - 100,541
   * - F10
     - assembly
     - 6464b40
     - flat timing of R10
     - +74.3
     - 0
     - +7.6
     - n/a
     - n/a
     - n/a
   * - S32
     - slice
     - d0eff8b
     - second release run of 1.2, ``--release``, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S33
     - top
     - 6464b40
     - second release run of 1.2, ``--release``, SIGNOFF FAIL on ``record`` alone (cell area 2.8% over the record)
     - +128.4 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - R11
     - both
     - 6464b40
     - release run of 1.2, flow of 910f28c from a clean checkout; files equal to R9
     - +121.4
     - 0
     - +7.6
     - 0
     - 0
     - 100,541
   * - F11
     - assembly
     - 6464b40
     - flat timing of R11
     - +74.3
     - 0
     - +7.6
     - n/a
     - n/a
     - n/a
   * - S34
     - slice
     - d0eff8b
     - release run of 1.2, ``--release``, SIGNOFF PASS
     - +84.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S35
     - top
     - 6464b40
     - release run of 1.2, ``--release``, SIGNOFF PASS
     - +128.4 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H6
     - top
     - 6464b40
     - hand-off of R11, every read-back passes, LEF pins equal to 1.1's (H4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - M1
     - slice
     - d0eff8b
     - ``--only bench,coverage,mutants`` with the bench cases for the slice's survivors and its fail-map run, 29 of 30 and 19 of 20 caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G1
     - top
     - 6464b40
     - ``--only gatesim,bench`` with M1's bench, both passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - G2
     - slice
     - d0eff8b
     - ``--only gatesim`` with M1's bench and run list, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - A1
     - both
     - 3649d6f
     - ``scripts/gate_activity.py`` on ``+test=workload``: 304 gates open at 13.6% of their edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R12
     - both
     - draft before 3649d6f
     - first flow of the gated RTL, to GDS and flat timing
     - +37.6 slice
     - 0
     - +8.5 slice
     - 0
     - 0
     - 12,517 (slice)
   * - S36
     - slice
     - draft before 3649d6f
     - ``--only timing`` on R12, every item passed, all clock pins timed in ``shift``
     - +47.8 (sign-off)
     - 0
     - +6.6 (sign-off)
     - n/a
     - n/a
     - 12,517
   * - R13
     - both
     - 3649d6f
     - flow after the review's fixes; slice pins moved (185 of 367), slice die 79.38 um wide, flow drop estimate 0.521%
     - +43.2 slice, +72.7 top
     - 0
     - +10.6 slice, +11.6 top
     - 0
     - 0
     - 12,602 (slice)
   * - R14
     - both
     - 3649d6f
     - flow with the slice's released pins, frozen outline and gates at their registers; working build of 1.3
     - +42.7 slice, +62.1 top
     - 0
     - +9.9 slice, +9.7 top
     - 0
     - 0
     - 12,517 and 100,541
   * - F12
     - assembly
     - 3649d6f
     - flat timing of R14, 3 modes at SS and FF
     - +62.1
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
   * - S37
     - slice
     - 3649d6f
     - whole run of R14 with ``--record``, SIGNOFF PASS
     - +53.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S38
     - top
     - 3649d6f
     - whole run of R14 with ``--record``, SIGNOFF PASS
     - +82.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - I1 to I4
     - both
     - 6464b40, 3649d6f
     - power in the last 24 quiet cycles of the workload run, 1.2 (I1 slice, I2 top) and 1.3 (I3, I4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R15
     - both
     - 3649d6f
     - release run of 1.3 from a clean checkout of d09eed0, every file equal to R14's
     - +42.7 slice, +62.1 top
     - 0
     - +9.9 slice, +9.7 top
     - 0
     - 0
     - 12,517 and 100,541
   * - F13
     - assembly
     - 3649d6f
     - flat timing of R15, 3 modes at SS and FF
     - +62.1
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
   * - S39
     - slice
     - 3649d6f
     - release run of 1.3, ``--release``, SIGNOFF PASS
     - +53.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S40
     - top
     - 3649d6f
     - release run of 1.3, ``--release``, SIGNOFF PASS
     - +82.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H7
     - top
     - 3649d6f
     - hand-off of R15, every read-back passes, LEF pins equal to 1.2's (H6)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F14
     - assembly
     - 3649d6f
     - flat timing of R15 rebuilt from d09eed0, slice SRAMs derated 0.90 and 1.10
     - +62.1
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
   * - S41
     - top
     - 6ea98c4
     - whole sign-off of the re-laid top with 1.3's bench, stopped after ``crossings`` failed on chain 3's end
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 100,541
   * - R16
     - both
     - 6ea98c4
     - working layout: slice equal to R15, top synthesized and laid out again with the stitcher of bf16970
     - +42.7 slice, +43.6 top
     - 0
     - +9.9 slice, +11.1 top
     - 0
     - 0
     - 12,517 and 100,541
   * - F15
     - assembly
     - 6ea98c4
     - flat timing of R16, 3 modes at SS and FF, slice SRAMs derated 0.90 and 1.10
     - +43.6
     - 0
     - +9.9
     - n/a
     - n/a
     - n/a
   * - S42
     - top
     - 6ea98c4
     - whole ``--record`` run of R16's top, every check passed but ``levels`` (no slice run in the build)
     - +56.6 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - S43
     - slice
     - 6ea98c4
     - whole ``--record`` run of R16's slice, SIGNOFF PASS, figures equal to S39's
     - +53.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S44
     - top
     - 6ea98c4
     - ``--only power,levels --record`` on R16 after S43: 149.86 mW, ``levels`` passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R17
     - both
     - 6ea98c4
     - release run of 1.4 from a clean checkout of 901b0f7, every file equal to R16's
     - +42.7 slice, +43.6 top
     - 0
     - +9.9 slice, +11.1 top
     - 0
     - 0
     - 12,517 and 100,541
   * - F16
     - assembly
     - 6ea98c4
     - flat timing of R17, 3 modes at SS and FF, every kit macro derated twice the cells
     - +43.6
     - 0
     - +9.9
     - n/a
     - n/a
     - n/a
   * - S45
     - slice
     - 6ea98c4
     - release run of 1.4, ``--release``, SIGNOFF PASS
     - +53.2 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0
     - 0 beyond stock
     - 12,517
   * - S46
     - top
     - 6ea98c4
     - release run of 1.4, ``--release``, SIGNOFF PASS
     - +56.6 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 beyond stock
     - 100,541
   * - H8
     - top
     - 6ea98c4
     - hand-off of R17, every read-back passes, LEF pins equal to 1.3's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

F14 to S44 are the working runs of release 1.4 and R17 to H8 its release run
(``poison_clear.rst``, ``release.rst``). S41 stopped after ``crossings``
failed on a chain that ended on a synchronizer's first stage, and with the
bench of 1.3, which failed on the changed clear. S42 recorded the top's power
and drop without the slices, since no slice run was in its build; S44 renewed
the power, and S46 reads the drop with the slices in (2.104% against S42's
2.058%).

R1, R2, S2 and S3 ran the flow of commit 5172d15. In S2 and S3 every
placement, routing, DRC, LVS, timing, power and IR-drop check passed (IR drop
0.411% on the slice against 0.5%, 2.13% on the top against 2.5%, at 166.5 mW).
Both verdicts were FAIL on the items now in ``signoff/pending``. Before S2 the
slice's first run read 1.28% of drop, and the M5 and M6 straps were made
denser (2.7 um, with 1.08 um M5 straps over the PLRU macro). The top's first
estimate was 4.7%, and M7 and M8 straps and dense M5 and M6 over the register
files brought it under the limit.

S4 ran the flow of commit 7d0c3d3; R3, R4, F2, S5 and S6 ran that of 010b91c,
which holds the nets between ports and their buffers (``runs/reset_and_ports.rst``).
S5 and S6 are SIGNOFF OPEN: every check passed but the mutant check, whose
baseline fails as in ``mutants_baseline.rst``, and the top's ``levels``, which
follows the slice's verdict. The summed drop of S5 and S6 is 1.75% on VDD and
2.54% on VSS (``make ir-sum``, at most 3%). Excerpts of both reports are in
``signoff_excerpts.rst``.

S7 ran on RTL d0eff8b, whose PLRU write-back at constant lane offsets
synthesizes to the same slice netlist, so it judged the layout of S5 again.
The mutant check ran for the first time on the slice: 26 of 30 caught (at
least 85%) and 16 of 20 in the control draw (at least 70%). Every check
passed, and the verdict was SIGNOFF PASS.

S8 judged the top's layout of S6 again on RTL d0eff8b. Every check passed
but two. The mutant check caught 22 of 30 (73.3%, bar 85%; control draw 15 of
20, bar met), which stands in ``signoff/pending``. The ``levels`` check found
the slice's report at PASS, but the run had read the pending list before the
slice passed, with a row for ``levels`` that was then stale, so the verdict
was FAIL on that row. The row was removed in commit a7cec3e; the next whole
run should end OPEN on the mutant bar alone.

L1 took the outline goals of the locked limits (die area, slice 12,390 to
12,520 um2 and top 99,540 to 100,550 um2) on the layouts of S7 and S8, with
``--only lock,placement,goals`` on the slice and ``lock,placement,bench,goals``
on the top (bench for the top's other goals). Lock, placement and goals passed
at both levels: ``die_area_um2=12517`` and ``die_area_um2=1.0054e+05`` (the
die 361.53 x 278.10 um, 100,541 um2).

F3 read the same databases as F2 with the flat timing script of commit
83fad38, which adds the clock figures and the slice boundary figures to
``build/flat/timing.txt``. Its slacks equal F2's.

H1 was the first ``make handoff``, which failed its constraint read-back on
the four reset synchronizers' first stages (``handoff.rst``). F4 timed the
layout after the fix, commit 3ef0c48, whose top was redone from the clock
tree on. Setup at SS rose to +74.3 ps and the flat hold at FF fell to
+1.5 ps, on the same port path as in F3. Its clock figures are in the
specification's clock structure. F4 and H1 read a top that had not been
synthesized again after that commit, since the synthesis stamp missed the
sourced constraints (``closing.rst``).

S9, S10 and F5 are the closing run, one ``make signoff`` on commit cb7f495
from a clean checkout (``closing.rst``).

F6, S11, S12 and H3 are the release run, one ``make signoff`` and one ``make
handoff`` on commit 997740e from a clean checkout, and S13 and S14 judged the
same build under the release bars (``release.rst``). S15 repeated S14 alone
on the machine and failed in the same way. S16 and S17 judged the same build
under the release bars from release commit 14c0ff0, whose top configuration
lists ``u_meta.open_seq`` under ``[[retimed]]``, and both passed. The layout is the
closing run's. F6's flat script counts the port budgets from the top's own
registers, which moved the flat hold at FF from -2.3 ps (F5) to +7.7 ps.

E1 is the ECO of release 1.1 (``BI_COUNT``) on the release build of 1.0, and
S18 and S19 its whole sign-off runs with ``--record``
(``eco_bi_count.rst``). S18 found no sign-off run of the slice in the build,
because only the levels' layouts had been copied into it, so it failed
``levels`` and counted each slice by its Liberty alone in ``power`` (26.4 mW
against 166.8). S19 ran with the slice's run S11 in place.

S20 to S22 and H4 are the release run of 1.1, one ``make signoff
SIGNOFF_FLAGS=--release`` and one ``make handoff`` from a clean checkout of
13e54cf (``release.rst``, Release 1.1). Its layouts are the files of the 1.0
release build and of E1.

R5, S23, R6, F7, S24, S25, L2 and S26 are release 1.2 on the working build, with
the slice's layout of 1.0 (``respin_1_2.rst``). The stage rows of R5 and R6 give the
sign-off modes' constraints on the routed top.

R7 to S35 and H5, H6 are release 1.2's three release runs, each one ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout (``release.rst``,
Release 1.2): R7, S27, S28, F8 and H5 on 4e8bc3d, whose pins had moved; R8,
S29 and S30, a second clean checkout of 4e8bc3d with ``--record``; R9, F9 and
S31 on the working build after the pin fix; R10, F10, S32 and S33 on
e6cb515, which failed ``record``; R11, F11, S34, S35 and H6 on 910f28c, the
release. M1, G1 and G2 ran on the working build after the release, with the
bench cases for the slice's survivors (commit 4c42a8e).

A1, R12 to R14, F12, S36 to S38 and I1 to I4 are release 1.3's clock gating
on the working build (``clock_gating.rst``). R15, F13, S39, S40 and H7 are release
1.3's release run, one ``make signoff SIGNOFF_FLAGS=--release`` and one ``make
handoff`` from a clean checkout of d09eed0 (``release.rst``, Release 1.3).

n/r: not recorded by that run. Records:

- ``slice_placement.rst``: P1 to P2, event inputs registered at the slice pins.
- ``top_placement.rst``: P3 to P4, the top's logic kept together by the
  placement density.
- ``pending_depth.rst``: the choice of ``PENDING_DEPTH`` from first-synthesis
  cell counts.
- ``slice_signoff_first.rst``: S1, the first whole sign-off run of the slice.
- ``mutants_baseline.rst``: the mutant check's baseline run that fails on the
  RTL as Yosys reads it.
- ``reset_and_ports.rst``: S3 to S6, the reset bypass that synthesis built
  with a redundant term, and the port buffer that repair removed.
- ``flat_hold.rst``: F3, the ten worst flat hold paths at FF and the slice
  boundary against its budgets.
- ``handoff.rst``: H1 and the reset ports without a start point.
- ``closing.rst``: the closing run, S9, S10, F5 and H2.
- ``flat_hold.rst``: F3, the clock trees of the assembly, its worst hold paths
  at the fast corner and the slice's budgets against the top.
- ``release.rst``: the release run, F6, S11 to S17 and H3.
- ``bench_compile.rst``: the CI time-out on the bench's compile, and the
  fork split that ended it.
- ``eco_bi_count.rst``: E1, S18 and S19, the ECO of release 1.1.
- ``respin_1_2.rst``: R5, S23, R6, F7, S24, S25, L2 and S26, release 1.2's top with
  spare cells on the working build.
- ``release.rst``, Release 1.2: R7 to S35, H5 and H6, release 1.2's release
  runs and the pin fix.
- ``clock_gating.rst``: A1, R12 to R14, F12, S36 to S38 and I1 to I4, the
  clock gates of release 1.3, with power, clock trees and timing against 1.2.
- ``release.rst``, Release 1.3: R15, F13, S39, S40 and H7.
- ``signoff_excerpts.rst``: the worst paths and main items of release 1.3's
  release run (S39, S40), generated by ``scripts/signoff_excerpts.py``.
