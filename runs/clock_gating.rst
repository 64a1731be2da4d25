Clock gating, release 1.3 (A1, R12 to R14, F12, S36 to S38, I1 to I4)
=====================================================================

Release 1.3 gates the clocks of register groups that hold their value, at
both levels, to cut the standard-cell power at the workload by at least 25%.
The plan is the Clock gating section of the specification, and its review is
C1 to C8 in ``doc/design_review.rst``. The RTL (commit 3649d6f) puts 53 gates
in each slice and 92 at the top, each opened by its registers' own load
condition or a superset of it, with ``scan_en`` as test enable. The locked
bench passes on it unchanged, with the figures of 1.2 (996.0 and 995.9
lookups per 1000 cycles, a 10-cycle host hit, BIST in 2,685 cycles).

Enable shares (A1)
------------------

``scripts/gate_activity.py`` binds a counter to every ``clock_gate`` and runs
the bench's ``+test=workload`` on the RTL. Over the whole run (27,046 cycles)
the 304 gates are open at 13.6% of their clock edges. The shares by group are
in the specification's table. A slice queue whose body never fills keeps its
write pointer on one word, so that word's gate is open in every cycle and the
other six never open; the mean is one in seven, as planned.

Layouts
-------

R12 was the first flow of the gated RTL. Both levels routed with positive
slack (slice +37.6 ps setup, +8.5 ps hold at FF), and S36, the slice's
``--only timing`` run on it, passed every timing check. In ``shift`` it timed
all 5,182 clock pins, among them the gated words (``hold/shift/SS`` reads
+23.3 ps at ``lk_tag[8]`` into ``u_input.body[5][13]``), so the fault C1 that
the open-source timer shows does not arise in sign-off or in the layout
tool's timer.

R13 took the review's fixes. Two faults showed up against release 1.2:

- The slice's pin placer had put 185 of its 367 pins elsewhere, since it
  places them by the loads of the new netlist. The slice now makes its pins
  from a table of 1.2's routed slice, as the top does (commit 27b8e92).
- The slice's floorplan sized the die from the scanned cell area, 18 um2 more
  than 1.2's, and rounded it up a track to 79.38 x 158.76 um, out of the
  outline goal. The outline is now the frozen 79.11 x 158.22 um (commit
  e0f5b88), at 54.22%.

R13's slice also read 0.521% of drop on VSS in the flow's own estimate, over
the slice's 0.5%. The estimate propagates its default activity through the
ECC's parity trees, and one XOR2x2 there drew 83 uW. R14, with the frozen
outline and its own placement, reads 0.444% (VDD) and 0.407% (VSS), and the
sign-off drop at the workload is 0.411% (S37).

The floorplan check then found six of the slice's gates 30 to 53 um from
their registers. R14 moves each gate to its registers' mean place before
legalization, and the farthest stands 1.2 um from it in the slice and 0.8 um
at the top. R14 is the working build of 1.3, and F12 its flat timing.

Sign-off (S37, S38)
-------------------

S37 and S38 are whole runs of R14 with ``--record``, which wrote
``runs/signoff.csv`` again. S37 gave SIGNOFF PASS with 28 checks, and S38
SIGNOFF PASS with 29, ``levels`` included. Branch coverage fell from 99.6% to
99.2% in the slice and from 99.8% to 98.6% at the top: under a gate that
opens only for its load, the ``else`` arm of that load's test is never taken
(``slice_queue.sv``, line 85, and the like). The mutant check caught 29 of
30 and 19 of 20 in the slice, as after M1, and 28 of 30 and 19 of 20 at the
top, against 28 and 20 in 1.2. One survivor is new with the gates, the
metadata response's arm of a pending entry's fields, and ``tb/README.rst``
lists it with the others.

Power at the workload (mW, TT, ``test=workload``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - group
     - slice S34
     - slice S37
     - top S35
     - top S38
   * - clock network
     - 2.54
     - 1.91
     - 3.17
     - 2.20
   * - registers and gates
     - 5.85
     - 3.26
     - 6.41
     - 3.25
   * - combinational logic
     - 0.93
     - 0.96
     - 2.82
     - 2.82
   * - standard cells
     - 9.32
     - 6.12 (-34.3%)
     - 12.41
     - 8.28 (-33.3%)
   * - macros
     - 25.79
     - 25.79
     - 154.37
     - 141.58
   * - total
     - 35.10
     - 31.91
     - 166.78
     - 149.86

At the top the macros include the four slices at their own run's power, so
its total also falls by four times the slice's saving.

Power at rest (I1 to I4). The bench ends ``+test=workload`` only after 24
quiet cycles in which no request is offered or outstanding. The power check
read those cycles alone (30,022 to 30,048 ns) through a configuration that
adds the window (``signoff/LEVEL_idle.toml``), on 1.2's release build (I1
slice, I2 top) and on R14 (I3, I4). The slices stand in the top's macros at
their workload power in all four runs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - group (mW)
     - slice I1 (1.2)
     - slice I3 (1.3)
     - top I2 (1.2)
     - top I4 (1.3)
   * - clock network
     - 2.49
     - 1.86
     - 3.11
     - 2.09
   * - registers and gates
     - 5.57
     - 2.93
     - 6.02
     - 2.64
   * - combinational logic
     - 0.03
     - 0.03
     - 0.22
     - 0.23
   * - standard cells
     - 8.10
     - 4.82 (-40.4%)
     - 9.36
     - 4.97 (-46.9%)

The registers that stay free at rest are the pipeline stages, the read
capture flops and the queue heads, which load in every cycle.

Register power by unit in the slice (mW, gates counted with their unit, from
``scripts/power_groups.py --units`` on each run's power table):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12

   * - unit
     - S34
     - S37
   * - ``u_pending``
     - 1.412
     - 0.310
   * - ``u_retry``
     - 0.545
     - 0.183
   * - ``u_input``
     - 0.521
     - 0.182
   * - ``u_metadata``
     - 0.371
     - 0.119
   * - ``u_host_result``
     - 0.344
     - 0.119
   * - ``u_back_invalidate``
     - 0.265
     - 0.137
   * - ``u_device_result``
     - 0.239
     - 0.080
   * - ``u_pipe`` (free)
     - 1.255
     - 1.257

At the top:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12

   * - unit
     - S35
     - S38
   * - ``u_inflight``
     - 1.245
     - 0.196
   * - ``u_meta``
     - 1.098
     - 0.675
   * - ``g_queue[*]``
     - 1.420
     - 0.611
   * - ``g_landing[*]``
     - 0.905
     - 0.645
   * - ``u_host_input``
     - 0.575
     - 0.194
   * - ``u_dev_input``
     - 0.219
     - 0.165
   * - ``u_core_regs``
     - 0.127
     - 0.026
   * - ``u_bist``
     - 0.022
     - 0.000

Clock trees
-----------

Insertion delay and skew of each clock's registers, free and gated apart,
from ``make LEVEL-clocks`` on R11 (1.2) and R14 (1.3). Skew is the latest
late arrival less the earliest early one, with the derates. The counts
include the macros' clock pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 20 20 20

   * - level, clock
     - corner
     - registers (1.3)
     - 1.2: insertion, skew (ps)
     - 1.3 free: insertion, skew (ps)
     - 1.3 gated: insertion, skew (ps)
   * - slice, ``clk``
     - SS
     - 2,446 free, 2,736 gated
     - 196.7 to 253.9, 57.1
     - 240.4 to 301.3, 60.8
     - 238.8 to 295.1, 56.3
   * - slice, ``clk``
     - FF
     -
     - 109.2 to 142.9, 33.6
     - 131.5 to 169.7, 38.2
     - 127.7 to 164.4, 36.6
   * - top, ``clk``
     - SS
     - 1,845 free, 3,733 gated
     - 397.2 to 481.8, 84.7
     - 491.0 to 591.9, 100.9
     - 491.8 to 579.1, 87.3
   * - top, ``clk``
     - FF
     -
     - 217.7 to 275.5, 57.8
     - 267.4 to 325.0, 57.6
     - 269.5 to 322.7, 53.2
   * - top, ``pclk``
     - SS
     - 65 free
     - 159.5 to 184.8, 25.3
     - 109.9 to 128.8, 18.9
     -

The tree builder balanced the gated branches with the free ones: the means
differ by 1.0 ps in the slice and 0.1 ps at the top at SS. Every gate adds
its own delay and a branch below it, so the slice's insertion grew by 49 ps
and the top's, which matches the slices' clock pins, by 102 ps.

The worst gating checks of R14, at the gates' enable pins:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - check
     - slack (ps)
     - gate
   * - slice
     - setup SS
     - +134.8
     - ``u_pending.g_fields[5]``
   * - slice
     - hold FF
     - +126.3
     - ``u_device_result.g_word[4]``
   * - top
     - setup SS
     - +208.1
     - ``g_queue[0].u_queue.g_slot[1]``
   * - top
     - hold FF
     - +103.3
     - ``u_core_regs.u_read_gate``

The clock report stops on a register that no clock reaches. Run once with
its constraints left out, it stopped at the first clock pin
(``g_tag[0].u_tag.u_macro/clk``).

Timing, cells and drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - item
     - slice 1.2 (S34)
     - slice 1.3 (S37)
     - top 1.2 (S35)
     - top 1.3 (S38)
   * - setup at SS, sign-off (ps)
     - +84.3
     - +53.2
     - +128.4
     - +82.5
   * - hold at FF, sign-off (ps)
     - +11.0
     - +9.1
     - +9.9
     - +8.8
   * - placed cells
     - 24,823
     - 26,355
     - 30,645
     - 31,113
   * - cell area (um2)
     - 3,846.3
     - 3,970.6
     - 4,531.1
     - 4,544.2
   * - logic cells (first synthesis)
     - 22,170
     - 22,280
     - 24,329
     - 24,891
   * - static drop (sign-off)
     - 0.411%
     - 0.411%
     - 2.132%
     - 2.102%

The flat timing of the assembly (F11 for 1.2, F12 for 1.3) reads setup at
SS +74.3 and +62.1 ps, and hold at FF +7.6 and +9.7 ps. Shift setup reads
+2,711 and +2,677 ps.

The slice's worst setup path in S37 is an input-port path, from ``hr_ready``
to ``u_host_result.body_count[3]``, whose budget counts from the registers'
mean clock arrival. The slice's drop is the same as 1.2's to the last digit,
since it sits at the PLRU macro, whose current is the estimate of the
specification, not the cells'.

Not done
--------

- The flow's own drop estimate propagates its default activity through
  parity trees, as R13 showed. It was left as it is.
