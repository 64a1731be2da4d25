Memory test and scan
====================

The filter has two test structures. A memory BIST controller in the top runs
March C- on all 22 macros at once, at speed on ``clk``, and is started and
read over APB. Scan covers every flop but the reset synchronizers, in 12
chains in each slice and 12 in the top's own logic, which come out as 60
chains at the top's ports.

Memory BIST
-----------

The controller (``u_bist``) sends the operation, address and data background
to the macro wrappers through a register at each slice boundary and a second
one next to each macro. Each wrapper holds the 2:1 BIST mux on every macro
input, the read capture flop and a comparator with a sticky fail bit. The
march, its backgrounds and what happens after it are given in the
Specification, section Memory BIST.

We run BIST from APB in this order. Every register named here is in the
``core`` domain, so each access goes through the APB crossing.

.. list-table::
   :header-rows: 1
   :widths: 8 16 26 50

   * - step
     - access
     - register
     - purpose
   * - 1
     - read
     - ``STATUS`` (0x04)
     - ``init_done`` [0] is 1 and ``bist_busy`` [1] is 0
   * - 2
     - write 0x1
     - ``CONTROL`` (0x08)
     - start, which also clears every fail bit
   * - 3
     - read
     - ``STATUS``
     - ``bist_refused`` [5] at 1 means that the filter was not empty. Write
       0x8 to ``CONTROL`` to clear it, and start again once traffic has
       drained
   * - 4
     - read until set
     - ``STATUS``
     - ``bist_done`` [2]
   * - 5
     - read
     - ``STATUS``
     - ``bist_pass`` [6] is 1 when no macro failed
   * - 6
     - read
     - ``BIST_FAIL`` (0x0C)
     - one sticky bit per macro, mapped below
   * - 7
     - read until set
     - ``STATUS``
     - ``init_done`` [0], which drops while the slices initialize again
       after the march
   * - 8
     - write 0x2
     - ``CONTROL``
     - clear ``tracking_lost`` [3], once the host holds no device lines

``bist_done`` and the fail bits hold their values until the next start or
core reset.

.. list-table:: ``BIST_FAIL`` bits
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - instance
     - tag 0
     - tag 1
     - tag 2
     - tag 3
     - PLRU
   * - ``u_slice0``
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``u_slice1``
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``u_slice2``
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``u_slice3``
     - 15
     - 16
     - 17
     - 18
     - 19

Tag macro ``m`` of a slice is ``g_tag[m].u_tag.u_macro`` (``fakeram_256x64``)
and its PLRU macro is ``u_plru.u_macro`` (``fakeram7_64x28``). Bit 20 is the
spill queue (``u_spill_ram.g_rf128.u_macro``, ``fakeregfile_128x64``) and
bit 21 the refetch queue (``u_refetch_ram.g_rf64.u_macro``,
``fakeregfile_64x64``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit
     - measured
     - run
   * - BIST cycles, from the start of the ``CONTROL`` write to the end of the
       first read that shows ``bist_done``
     - 6,000
     - 2,685
     - bench ``+test=bist`` in S8
   * - setup slack in ``bist`` at SS
     - 0
     - slice +84.3 ps, top +67.9 ps
     - S7, S8

The bench count includes the APB accesses on both ends, so it bounds the
march from above. The exact length is derived in the Specification, section
Memory BIST: ``dev_req_ready`` is low for 2,830 ``clk`` cycles from the edge
after the start write to the end of the initialization that follows the
march, and the bench checks that count exactly in ``+test=bist``.

Scan
----

The layout flow replaces the flops with scan flops after the floorplan and
stitches the chains by position. At each level the flops are sorted across
the edge that holds the scan ports and split into 12 equal strips. A chain
runs out along one half of its strip and back along the other, so both of
its ports sit on the edge beside the strip. Within a chain the flops of each
clock stay together, so a chain crosses between ``pclk`` and ``clk`` at most
once. It crosses through a lockup latch (``DLLx1_ASAP7_75t_R``) clocked by
the launching flop's clock. A chain does not end on the first stage of a
synchronizer.

The ASAP7 scan flop (``SDFH``) has only an inverted output, so each flop
takes in the complement of the one before it. A chain of odd length gives
the complement of its ``scan_in`` bits at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 20 12 14

   * - level
     - ports
     - chains
     - flops a chain
     - lockups
     - at ``scan_out``
   * - slice
     - ``scan_in[11:0]``, ``scan_out[11:0]``, south edge, M5
     - 12
     - 431 (chains 0, 1, 3, 5, 6, 8, 10), 432 (2, 4, 7, 9, 11)
     - 0
     - inverted for 431, true for 432
   * - top logic
     - ``scan_in[11:0]``, ``scan_out[11:0]``, west edge, M4
     - 12
     - 468
     - 5 (chains 0, 2, 5, 6, 7)
     - true
   * - assembly
     - ``scan_in[59:0]``, ``scan_out[59:0]``, west edge, M4 and M6
     - 60
     - bits [11:0] top logic, [12*s+23:12*s+12] slice ``s``
     - 5
     - as its level

The lengths are those of R3 (slice) and R4 (top). They meet the
specification's limit of 500 flops a chain, and the chains of each level are
within 0.3% of one another.

From release 1.2 the top's logic holds 17 more registers (``BI_COUNT`` and
one address bit) and 30 spare flops. The spare flops have their clock, data,
scan input and scan enable tied low, and no chain passes through them. In
the working build of 1.2 (R6) and its release build (R11) the top's chains hold 469 (chains 0, 1, 3, 5,
6, 8, 10, inverted at ``scan_out``) or 470 flops (2, 4, 7, 9, 11, true), with
4 lockup latches (chains 0, 5, 6, 7), and a full load takes 470 cycles.

From release 1.3, 2,736 flops of each slice and 3,733 of the top's logic are
clocked through the clock gates of the Clock gating section of the
specification. Each gate's test enable is ``scan_en``, so the gated flops
stay on their chains and shift like the others. The chains keep 1.2's
lengths (431 or 432 flops in the slice, 469 or 470 at the top). The top's
chains of R14, the working build of 1.3, pass between ``clk`` and ``pclk``
six times, so they hold 6 lockup latches (chains 0, 2, 5, 6, 7 and 8). In
release 1.4 the top was laid out again (R16, R17), and its chains hold 5
(chains 0, 2, 5, 6 and 7). No chain ends on a flop that a flop of the other
clock loads, such as a synchronizer's first stage.

Shift procedure:

- Hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` at 1. In test
  mode the raw resets reach the flops past their synchronizers, so both must
  stay released while shifting.
- Run ``clk`` and ``pclk`` at 10 ns each.
- Change ``scan_in`` after the falling edge of ``clk`` and sample
  ``scan_out`` at the falling edge.
- A full load of the 60 chains takes 468 cycles, the length of the top's
  chains.

The shift mode's constraints:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - top
     - slice
   * - clocks
     - ``clk`` and ``pclk`` at 10 ns
     - ``clk`` at 10 ns
   * - case analysis
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_en`` 1
   * - scan port delays
     - 2 ns, a fifth of the period
     - 6 ns, the top's 60% share
   * - functional port delays
     - the ``func`` budgets
     - the ``func`` shares of the period
   * - paths between ``clk`` and ``pclk``
     - bounded at 5 ns each way, no hold check
     -
   * - paths from ``rst_n`` and ``presetn``
     - bounded at 5 ns, no hold check
     - ``rst_n`` at the top's 50% share

The tester moves the resets and the scan inputs half a period away from the
clock edges, and a chain crosses between the clocks only through a lockup
latch, so both bounds are half the shift period.

.. list-table:: Shift-mode timing
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - setup at SS
     - hold at FF
     - run
   * - slice
     - +3,664 ps
     - +11.0 ps
     - S7
   * - top (worst at ``scan_out[7]``)
     - +2,607 ps
     - +5.9 ps
     - S8
   * - assembly, flat
     - +2,606.5 ps
     - +2.2 ps
     - F2

Running the checks
------------------

BIST runs in the bench on the RTL and, through the sign-off, on the
netlists. Scan exists only after layout, so the shift is simulated on the
routed netlists alone.

.. list-table::
   :header-rows: 1
   :widths: 24 20 34 22

   * - command
     - design
     - what it runs
     - result
   * - ``make bench BENCH_ONLY=bist``
     - RTL
     - ``+test=bist +bist_fault_map``: five marches in which macro ``i``
       reads bit 5 stuck when bit ``k`` of ``i+1`` is set, each of which
       must set exactly those macros' ``BIST_FAIL`` bits, then a clean
       march; and ``+test=bist_fault`` with read bit 5 of tag macro 1 of
       ``u_slice2`` stuck, which passes only if that macro's bit alone is set
     - both pass, 2,685 cycles a march (S8; the fail map on RTL in the bench
       runs of release 1.1)
   * - the sign-off ``gatesim`` check, in ``make signoff``
     - synthesized and routed netlists of both levels
     - the same two runs, from four start states (three seeds and all ones)
     - pass in S7 and S8
   * - ``make scan-shift``
     - routed netlists
     - the 12 slice chains and the 60 assembly chains, each shifted with a
       random pattern, with ``pclk`` in phase and 1 ns early and late, then
       the checker's failing cases (a routed slice with a broken chain among
       them)
     - pass on R3 and R4
   * - ``make xcheck-routed``
     - routed netlists of both levels
     - the four-state run, in which no control output may be unknown from
       reset release through initialization, an APB read and a host request
     - pass on R3 and R4

``make scan-shift`` writes its reports to ``build/scan/``, one line per
chain with its length, lockup count, polarity and result.

Not covered:

- No capture cycle and no ATPG pattern set has been run, so the scan's fault
  coverage is not known. The bench holds ``scan_en``, ``test_mode`` and
  ``scan_in`` low.
- Every macro has a distinct nonzero code over the five coded marches, so
  a fail bit that names the wrong macro, or two swapped bits, changes the map
  in at least one march. The coded marches were run on RTL and, in the
  four-state simulator, on the synthesized netlists.
