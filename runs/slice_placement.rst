Slice placement, first timing
=============================

The first placement of the slice at 1111 ps (RTL ec21a4e) missed setup by
97.8 ps at the slow corner. The worst paths started at the slice's input
ports for pending-table events and control (``ack_entry``, ``dv_entry``,
``mr_entry``, ``pc_valid``, ``inj_*``) and ran through 14 to 16 levels of
logic into the pending table's state and send flags in the same cycle. The
budget gives those inputs only 409 ps of the period inside the slice.

The fix was in the RTL (commit 2a493f6): each event and control input is now
registered at the slice pins, and the pending table picks its next send and
pass candidates a cycle ahead. The extra cycle on an acknowledgement or a
refetch result is outside the host-hit path.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - P1
     - ec21a4e
     - -97.8
     - not recorded
     - not recorded
   * - P2
     - 2a493f6
     - +47.8
     - 0
     - +15.6

After the fix the worst path runs from ``ack_entry_q`` through the pending
table's send selection (about 20 cells) and meets the period with 48 ps to
spare. Clock trees and routing were not run at this stage.
