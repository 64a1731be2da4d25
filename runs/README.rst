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
     - 2e0381b (depth 15)
     - routed, final
     - +53.6
     - 0
     - +11.1
     - 0
     - not run
     - 12,602
   * - R2
     - top
     - 2e0381b (depth 15)
     - routed, final
     - +109.4
     - 0
     - +11.2
     - 0
     - not run
     - 100,542
   * - F1
     - assembly
     - 2e0381b (depth 15)
     - flat timing of R1 and R2
     - +53.6
     - 0
     - +11.2
     - n/a
     - n/a
     - n/a

n/r: not recorded by that run. Records:

- ``slice_placement.rst``: P1 to P2, event inputs registered at the slice pins.
- ``top_placement.rst``: P3 to P4, the top's logic kept together by the
  placement density.
- ``pending_depth.rst``: the choice of ``PENDING_DEPTH`` from first-synthesis
  cell counts.
- ``slice_signoff_first.rst``: S1, the first whole sign-off run of the slice.
- ``mutants_baseline.rst``: the mutant check's baseline run that fails on the
  RTL as Yosys reads it.
