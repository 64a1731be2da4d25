Respin 1.2 (R5, R6, F7, S23, S24)
=================================

Release 1.2 folds the 1.1 change (``BI_COUNT``) into the RTL (commit
6464b40) and places spare cells at the top (stage ``2_4_spares``, commit
8c8b3f0). R5 is the flow of commit 8c8b3f0 on the working build, in which
the slice kept its 1.0 layout and the top was built again from synthesis.
S23, the top's whole sign-off run of R5, failed on the slew at two input
buffers, and R6 is the flow after the fix (commit c2c9789), done again from
global placement. F7 is the flat timing of R6, and S24 the top's whole
sign-off run of R6 with ``--record``, which found the slice's run S11 in the
build. None of these runs is the release run of 1.2, which must be one
``make signoff`` from a clean checkout. The release runs that followed found that
R6's top pins had moved against 1.0's; the pins now come from a table of the
released DEF, and the released layout is R11's (``release.rst``, Release
1.2).

Slice
-----

The slice's RTL, constraints and stages did not change. Placement now starts
from a database that each level names, so the slice's global placement ran
again. Its database came out byte for byte as before, and make redid nothing
after it. The slice's final DEF, netlist, parasitics, GDS and abstract have
the same SHA-256 sums as those of the 1.0 release build.

Spare cells
-----------

The stage placed 30 groups of 14 cells, 420 in all, each within 0.6 um of its
grid point, in 4 s. The floorplan and scan check read::

    PASS scan/coverage: 5633 of 5671 flops on chains, 30 spare flops set apart (30 planned), 8 reset synchronizer flops, 0 left off
    PASS spares/count: 30 of 30 groups, 420 of 420 spare and tie cells, 0 other spare_ cells
    PASS spares/kinds: every group holds 2 inv, 2 nand2, 2 nor2, 1 aoi22, 1 ao32, 1 ao22, 1 xor2, 2 buf, 1 flop and a tie cell, of the planned masters
    PASS spares/fixed: 0 of 420 spare and tie cells not FIXED
    PASS spares/inputs: 930 spare inputs, each on its own group's tie net, which holds nothing else
    PASS spares/outputs: 0 of 390 spare outputs connected
    PASS spares/scan: 0 of 30 spare flops on a scan chain
    PASS spares/spread: 5641 registers, the farthest u_bi_ack.open_bi\[2\]\[7\]$_DFFE_PP_ 26.3 um from the centre of spare_g25, at most 30 um
    PASS spares/placed: 420 spare and tie cells in the placed DEF, 0 moved, missing or new here

The last line is the routed DEF against the placed one. The chains are those
of the logic alone (``scan/balance`` and ``scan/length`` pass as before).

Top layout
----------

.. image:: snoop_filter_1_2_assembly.png
   :width: 480

R6's merged GDS on M1 to M6 (``make snoop_filter-assembly_image``). At this
scale a spare group (6.6 um by 0.27 um) does not show.


.. list-table::
   :header-rows: 1

   * - stage (flow's analysis)
     - R5 setup SS (ps)
     - R5 hold FF (ps)
     - R6 setup SS (ps)
     - R6 hold FF (ps)
   * - detailed placement, func
     - +98.4
     - +20.1 (SS)
     - +98.4
     - +20.1 (SS)
   * - clock tree, after repair
     - +20.6
     - +10.5
     - +9.5
     - +10.3
   * - global route, after repair
     - +6.1
     - +10.1
     - +3.6
     - +11.9
   * - final, func and bist
     - +124.3
     - +6.6
     - +106.9
     - +6.1
   * - final, shift
     - +2,703.4
     - +6.6
     - +2,694.5
     - +6.1

The stage rows use the flow's own constraints, which leave ``test_mode``
free. The final rows are the sign-off modes' constraints on the routed top.
Global route ended with no overflow and detailed route with no violation in
both. The worst hold path at FF runs from a ``scan_in`` port to the first
flop of its chain, as in 1.0, through one hold buffer. R6 has 28,285
standard cells with taps and spares and 5,675 registers (1.0: 28,111 and
5,629).

S23 and the input buffers
-------------------------

S23 passed every check that it reached but one::

    FAIL  electrical   16 of 19 items passed, 3759 s
            fail slew/func/SS: 2 pins over; worst input240/A 0.3807 ns (at most 0.32), input239/A 0.3761 ns (at most 0.32)

``input239`` and ``input240`` buffer ``scan_in[57]`` and ``scan_in[58]``,
whose pins are on the west edge and whose loads are scan inputs of
``u_slice3`` in the east. Timing-driven placement had pulled both buffers
268 um east to the slice's pins. The wire from a port to its buffer is held
from repair, so nothing mended its slew. In 1.0 the farthest input buffer
stood 179 um from its pin. Global placement now moves an input buffer more
than 150 um from its pin back to the pin, and repair buffers its output net.
In R6 this moved six ``scan_in`` buffers of the top by 160 to 267 um, and no
buffer of the slice, whose placement came out unchanged. S23 was stopped
before its DRC and mutant checks, since its layout was then replaced. Its
other items passed: equivalence and ``rtl`` with the spares in, LVS,
structure, crossings, grid, IR drop, routing, placement, bench, gatesim,
coverage, power and slack.

``BI_COUNT``'s sixteen flops stand together around (172, 90) um, next to the
rest of the core registers, where E1 had to put them in free sites among
released cells. In R5 the counter's worst setup path in ``func`` at SS, from
``bi_count[0]`` to ``bi_count[14]``, had +187 ps, where it was the top's
worst path in 1.1 at +62.3 ps. We read this with the timer on the
constraints and parasitics that sign-off wrote for R5 (not a sign-off item).
In R6 the same path reads +190.6 ps, read the same way from S24's folder,
with the flops in the same place.

Sign-off
--------

S24 judged R6 with ``--record`` (``signoff run signoff/snoop_filter.toml -j 6
--record``) and passed every check but one::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  constrained  26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail snoop_slice: build/signoff/snoop_slice/report.json says PASS, but changed since: rtl/regs/apb_regs.sv, rtl/regs/core_regs.sv, rtl/top/snoop_filter.sv
    SIGNOFF FAIL snoop_filter (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run in the build was S11, made before the fold. The slice is
tested where it stands, in the top's bench and RTL, so its run must be made
again on the folded RTL although its own RTL and layout did not change. S25
is that run (below). The spares passed every check that reads the netlist
or the layout: equivalence and ``rtl`` proved the top's registers with the
30 spare flops in, ``structure`` found no constant output or unread input
to list, ``constrained`` found no unconstrained pin, and LVS, grid,
placement, routing and DRC passed. ``record`` wrote the top's 17 figures
into ``runs/signoff.csv``.

.. list-table:: Main items of S24
   :header-rows: 1

   * - item
     - S24
   * - setup/func/SS
     - +120.4 ps, ``u_host_input.read_sel[0]`` to ``g_queue[2].u_queue.credits[3]``
   * - hold/func/FF
     - +4.2 ps, ``scan_in[4]`` to ``u_inflight.line[17][26]``/SI
   * - hold/func/SS
     - +24.9 ps, ``dev_req_data[16]`` to ``u_dev_input.port_data[16]``
   * - output_setup/shift/SS
     - +2,702 ps, to ``scan_out[7]``
   * - drop
     - VDD 1.444%, VSS 2.135% (at most 2.5%)
   * - power
     - 166.8 mW
   * - mutants
     - 28 of 30 (93.3%), control 20 of 20 (100%)
   * - coverage
     - lines 100%, branches 99.8% (556 of 557)
   * - cells
     - 24,329 after synthesis, buffers and ties aside; 29,618 placed

S25 is the slice's whole run with ``--record`` on the folded RTL and the
slice's unchanged layout, into ``build/signoff/snoop_slice``::

    SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal S11's but the slice's power at the top's workload, 35.105
mW against 35.108, since the bench's traffic changed. Then ``signoff run
signoff/snoop_filter.toml --only levels`` (L2) found the slice's run on the
same GDS and RTL::

    PASS  levels       1 of 1 items passed

S26 then judged R6 once more, whole and with ``--record``, after S25::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal S24's but power (166.79 against 166.80 mW), and it wrote them to
``runs/signoff.csv``. The summed drop of
S24 and S25 (``scripts/check_ir_sum.py``)::

    VDD: snoop_slice 0.31486 % + snoop_filter 1.44370 % = 1.75856 % (at most 3.0) PASS
    VSS: snoop_slice 0.41057 % + snoop_filter 2.13500 % = 2.54557 % (at most 3.0) PASS

Own checks on R6: ``make floorplan-check`` (23, 33 and 34 items met: the
slice, the placed top and the routed top), ``make scan-shift`` (12 chains of
the slice and 60 of the assembly), ``make xcheck`` and ``make
xcheck-routed`` passed, and F7 above is ``make flat``.

Before and after
----------------

Release 1.1 (E1, S19) against the 1.2 working build (R6, F7, S24):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - top, setup SS, func and bist (sign-off)
     - +62.3 ps
     - +120.4 ps
   * - top, hold FF (sign-off)
     - +6.2 ps
     - +4.2 ps
   * - top, shift setup SS to outputs (sign-off)
     - +2,607 ps
     - +2,702 ps
   * - flat, setup SS / hold FF
     - +40.8 / +8.0 ps
     - +74.3 / +6.1 ps
   * - ``BI_COUNT`` counter setup SS
     - +62.3 ps (the top's worst)
     - +190.6 ps
   * - top cells after synthesis (``size``)
     - 24,342 (the patched copy)
     - 24,342
   * - placed cells of the top (sign-off)
     - 30,368
     - 29,618, spares included
   * - cells added after hand-off
     - 457 by the ECO
     - none; 420 spare and tie cells placed with the logic
   * - power at the workload
     - 166.8 mW
     - 166.8 mW
   * - drop at the top, VDD / VSS
     - 1.441 / 2.130%
     - 1.444 / 2.135%

Hold at FF is the one figure that fell. Its worst path in both is a scan
input port to the first flop of its chain, whose budget is the port's; the
flow repairs it to its 10 ps margin before routing, and routing takes
some of it back, as in 1.0 (+6.0 ps).
