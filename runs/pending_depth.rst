Pending-table depth
===================

The specification plans the slice at 22,000 cells and lets ``PENDING_DEPTH``
range from 8 to 24. We synthesized the slice at several depths with the
flow's synthesis script (slow corner, LVT and RVT, 1111 ps, the slice's flow
constraints), RTL of commit ca40720 apart from the depth, and counted cells as
synthesis reports them, the five macros included.

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - area (um2)
   * - 8
     - 18,855
     - 4,610
     - 5,554
   * - 12
     - 20,799
     - 4,934
     - 5,803
   * - 14
     - 21,727
     - 5,096
     - 5,934
   * - 15
     - 22,188
     - 5,177
     - not recorded
   * - 16
     - 22,783
     - 5,258
     - 6,072

Depth 15 comes nearest 22,000, so the slice and the top's per-entry tables
use 15 from commit 2e0381b on. Each entry costs about 480 cells. The bench
passed all 11 runs at depth 15 (Verilator, commit 2e0381b), with the
pending-table overflow case filling 15 entries.

The top's own logic came to 26,493 cells at the flow's first synthesis (RTL
2a493f6), against the 16,000 planned. The in-flight table (about 7,900
cells), the four per-slice queues (about 4,900) and the landing buffers for
slice results (about 3,000) are the largest parts. This is within the
sign-off size bar (1.5 times the locked 32,000) but over the plan, and it is
listed as open in the README.
