First whole sign-off of the slice
=================================

The first whole ``signoff run signoff/snoop_slice.toml`` ran on the routed
slice of the RTL at depth 16 (before commit 2e0381b) and ended in SIGNOFF
FAIL. Layout, decks and timing passed. The failures were of the RTL and its
configuration, not of the layout.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - placement, macros, grid, routing
     - pass
     - 0 router violations
   * - drc, lvs
     - pass
     - 0 markers beyond the 15,286 of stock blocks
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners,
       parasitics
     - pass
     - setup +55.1 ps at SS, hold +4.7 ps at FF, clock skew 14 ps, clock
       slew 25 ps
   * - crossings, equiv, size
     - pass
     -
   * - design
     - fail
     - the top passed ``PENDING_DEPTH`` to the slices, which a hardened block
       may not take; fixed in 657ce7e
   * - bench
     - fail
     - ``reset_apb`` and ``reset_both``: an APB access in the first cycles
       after ``presetn`` never completed; fixed in 05ebf55
   * - gatesim, power, ir, coverage
     - error
     - could not build the bench on the netlist because of the parameter
       override
   * - rtl
     - fail
     - 66 of 5,230 registers differed: the routed slice was older than the
       slice RTL of that moment
   * - structure
     - fail
     - ``test_mode`` is not read by the slice; now listed under
       ``[[allow]]``
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

Figures from the report: 22,599 synthesized cells, 25,336 placed, utilization
56.4% (cells, taps and macros over the core), wire length 163 mm.

The slice has been routed again at depth 15 since (R1), and no whole
sign-off run has been made on it yet.
