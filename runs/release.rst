Release runs
============

The RTL was frozen at commit 7d0c3d3. One change followed, in d0eff8b
(``mutants_baseline.rst``), which synthesizes to the same netlists. Up to
release 1.1 only the bench, the top's constraints (an input delay on the
reset ports, ``handoff.rst``), the flat timing script and the documents
changed. The second RTL change after the freeze is commit 6464b40, which
folds release 1.1's ``BI_COUNT`` patch into the RTL and bench for release
1.2. The third is commit 3649d6f, the clock gates of release 1.3, made for
its power recovery, which changes the RTL of both levels but none of their
registers or behaviour. The bench has not changed since 7d31581 but for its
README.

Release 1.0
-----------

Release 1.0 is commit 14c0ff0, which changes no input of the flow against
997740e. We cloned 997740e into a clean checkout whose
``build/`` was an empty folder and ran ``make signoff`` there. It rebuilt both
levels to GDS, timed the assembly flat (F6), judged the slice (S11) and the
top (S12) in whole runs with ``--record``, and ran the project's own checks.
``make handoff`` (H3) and ``make handoff-test`` followed on the same build.
The release bars then judged each level once more, with ``signoff run
--release`` into folders of their own (S13 for the slice, S14 for the top).
S16 and S17 judged the same build under the release bars again from a
checkout of 14c0ff0, and both levels passed. The layout is the closing run's
(``closing.rst``). The flow's timing, the flat clock figures and every
sign-off figure of S11 equal those of S9. S11 and S12 wrote
``runs/signoff.csv`` again unchanged, and S16 and S17 compared with it. We
did not rebuild the layout from a clean checkout of 14c0ff0 itself.

Against 997740e, 14c0ff0 takes the row ``flat_hold`` out of
``signoff/pending`` after F6 read that hold met, and runs each bench test and
directed case in a fork of its own (7f7498b). That cuts the bench's compile
from 31 minutes to 2, both at four jobs on this machine, and leaves every
run's printed lines as they were. It also lists ``u_meta.open_seq`` under
``[[retimed]]`` in the top's sign-off configuration (below), and adds run
records and documents.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - level
     - command
     - verdict
   * - S11
     - slice
     - ``signoff run ... --record`` (in ``make signoff``)
     - SIGNOFF PASS, 28 checks passed
   * - S12
     - top
     - ``signoff run ... --record`` (in ``make signoff``)
     - SIGNOFF PASS, 29 checks passed, ``levels`` included
   * - S13
     - slice
     - ``signoff run ... --release``
     - SIGNOFF PASS, 29 checks passed, ``record`` among them
   * - S14
     - top
     - ``signoff run ... --release``
     - SIGNOFF FAIL on ``rtl`` alone, 29 checks passed, ``record`` among them
   * - S15
     - top
     - ``signoff run ... --release``, alone on the machine
     - SIGNOFF FAIL on ``rtl`` alone, as S14
   * - S16
     - top
     - ``signoff run ... --release`` on 14c0ff0
     - SIGNOFF PASS, 30 checks passed, ``levels`` and ``record`` among them
   * - S17
     - slice
     - ``signoff run ... --release`` on 14c0ff0
     - SIGNOFF PASS, 29 checks passed, ``record`` among them

The verdict lines::

    S11  SIGNOFF PASS snoop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    S12  SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    S13  SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    S14  SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults
    S15  SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, faults
    S16  SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    S17  SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack in sign-off (ps), the same in S11, S13 and S17, and in S12, S14, S15 and S16 (whose ``slack`` check passed, 54 of 54 items):

.. list-table::
   :header-rows: 1

   * - level, figure
     - SS
     - TT
     - FF
   * - slice, setup in ``func`` and ``bist``
     - +84.3
     - +206.4
     - +257.2
   * - slice, setup in ``shift``
     - +3,663.5
     - +3,762.0
     - +3,812.8
   * - slice, hold in every mode
     - +31.3
     - +19.2
     - +11.0
   * - top, setup in ``func`` and ``bist``
     - +101.0
     - +257.6
     - +322.3
   * - top, setup in ``shift``
     - +2,685.4
     - +2,790.8
     - +2,849.2
   * - top, hold in every mode
     - +32.4
     - +18.7
     - +6.0

Top under the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~

S14 failed the ``rtl`` check, which compares the final netlist's registers
with the RTL's, on one register. S12 had passed the same check, 6 of 6
items, on the same checkout and the same build 50 minutes earlier::

    FAIL  rtl          5 of 6 items passed, 7615 s
            fail registers: 1 of 5324 registers' next states differ from the RTL: u_meta.proto_err
            note: 300 registers of the RTL have no partner: u_meta.open_seq[3][73], ...
            note: 305 registers of the final netlist have no partner: scan_lockup_0, ...
            note: every difference comes through those registers: rebuild if the RTL changed;
            if synthesis moved or recoded them, keep their names or list them in [[retimed]]

``u_meta.proto_err`` is set from a comparison with ``open_seq``, the
sequence numbers of the open metadata reads, which are the 300 RTL registers
that S14 left without a partner. S12 matched them all. In S14's working
folder the RTL was read a third time, in a form that the command calls
``read_slang-optimised``, which S12's folder does not hold; its problem
instance was 542 kB against S12's 585 kB. We did not look further into the
command. S14 ran while S12 and then S13 were running, although the machine's
notes advise one whole sign-off run at a time. S15 ran the same command on
the same checkout alone on the machine and failed in the same way, with the
same problem instance (542,068 bytes) and the same unmatched registers, so
load was not the cause.

``open_seq`` is the 4 by 15 array of 5-bit sequence numbers in
``rtl/top/top_meta_ctrl.sv``. It has no reset. In S14 and S15 the command
read the RTL a third time in an optimised form, which turns such an array
into memory words. Their bits are named ``u_meta.open_seq[3][73]`` and the
like, while synthesis keeps the netlist's registers as
``u_meta.open_seq[0][10][0]``, so no bit found its partner by name and
``proto_err``, which compares with them, could not be proved. Commit 14c0ff0
lists ``u_meta.open_seq*`` under ``[[retimed]]`` in the top's configuration,
as the machine's notes advise for registers that the equivalence checker
proves. The design is unchanged. While S16 ran, the equivalence checker proved
the top's netlist at global placement equal to the RTL (``make
snoop_filter-equivalence`` on the release build, exit 0, "No difference was
found"), and sign-off's ``equiv`` check ties the final netlist to the
synthesized one. S16 read the RTL in the two forms that S12 read, not in the
optimised one, and proved every register::

    PASS  rtl          6 of 6 items passed, 823 s
    registers: 5624 of 5624 registers' next states proved equal to the RTL

S17 judged the slice again on 14c0ff0, since the bench changed after S13.

Flat timing
~~~~~~~~~~~

F6 ran the flat timing script of the release commit, which counts the port
budgets from the mean clock arrival at the top's own registers, as the top's
constraints and its sign-off do. The closing run's script (F5) took the mean
over the registers of both levels, which lies earlier, and so read the host
input ports' hold 10 ps lower on the same layout.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - F5, closing run
     - F6, release
   * - mean ``clk`` arrival used for port budgets, SS / FF
     - both levels' registers
     - 487.3 / 278.4, the top's registers
   * - setup at SS, every path
     - +74.3
     - +74.3
   * - setup at FF, every path
     - +331.2
     - +323.0
   * - hold at FF, every path
     - -2.3
     - +7.7
   * - hold at FF, register to register
     - +11.5
     - +11.5

The worst hold path is the same in both, and F6 agrees with the top's own
flow timing of the routed database (+7.7 ps at FF)::

    Startpoint: host_req_data[46] (input port clocked by clk)
    Endpoint: u_host_input.port_data[46]$_DFF_P_
                                   7.7   slack (MET)

The script narrows the sign-off helper's list of registers to those outside
the slice copies each time the constraints source the helper, and stops when
it has narrowed nothing. Before the release build we ran that part on a
small netlist with one top register and three copies of a block: with the
narrowing, the port reference moved from a block register to the top's
(``t0/CLK``), and with constraints that do not source the helper the run
stopped with "the constraints sourced no helper whose register list could
be narrowed to the top's".

Hand-off
~~~~~~~~

H3 built every view from the release build. Its ``MANIFEST`` names commit
997740e and run H3, since the views were built before the release commit
and no input of theirs changed after it. Every read-back passed: the LEF (524 signal pins,
supplies on M8 and M9, obstructions on M1 to M7, 361.53 by 278.10 um), the
three timing models against the netlist's 524 ports, and the constraints of
all three modes on the routed netlists with every endpoint constrained.
``make handoff-test`` rejected 7 of 7 broken copies.

Own checks
~~~~~~~~~~

Every one passed, and ``make signoff`` exited 0: the scan shift of all 72
chains (slice 431 to 432 flops, top 468 with five lockup latches), the
four-state reset check on the RTL and the routed netlists (no unknown sample
over 497 ``clk`` and 55 ``pclk`` edges after release), the summed drop (VDD
0.315% + 1.441% = 1.756%, VSS 0.411% + 2.129% = 2.540%, at most 3%), the
floorplan and scan check (22 and 26 checks met) and the constraint checks of
both levels at global placement. The pictures in ``runs/`` came out of this
build byte for byte the same as those of the closing run.

Release 1.1
-----------

Release 1.1 adds ``BI_COUNT`` at 0x20 and reads ``ID`` as 0x53460002
(``doc/interface.rst``). The files named in this section are those of its
release commit 13e54cf. On this branch the patches and the ECO configuration
are gone, since 1.2 folds the change into the RTL.

Release 1.1 is a functional ECO on the routed top of 1.0. ``rtl/``, ``tb/``,
the constraints and the layout stages stay as released, and ``make`` still
rebuilds 1.0. The RTL and bench changes are patches in ``eco/bi_count`` that
make applies to a copy, and the ECO stage (``flow/eco.tcl``, ``make eco``)
edits the released routed database (``doc/specification.rst``, Changes
after hand-off). Its configuration is ``signoff/snoop_filter_bi_count.toml``,
with the same limits, a ``[frozen]`` table started from the released routed
DEF and its own goals.

ECO on the working build
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - E1
     - ECO stage on the release build of 1.0
     - 457 cells added (373 gates and 17 registers from the patched
       synthesis, 67 repair buffers), 316 released cells removed, 0 moved,
       0 resized, 1,208 nets rerouted, 0 router violations
   * - S18
     - ``snoop_filter_bi_count``, whole run with ``--record``
     - SIGNOFF FAIL on ``levels`` alone, 29 checks passed: the build held no
       sign-off run of the slice
   * - S19
     - the same, with the slice's run S11 in the build
     - SIGNOFF PASS, 30 checks passed, ``levels`` included; 17 figures
       written to ``runs/signoff.csv``
   * - own checks
     - ``make eco-bi_count-checks`` on E1
     - scan shift of all 60 chains, floorplan and scan check (26 of 26) and
       flat timing pass; the summed drop is 1.756% (VDD) and 2.540% (VSS),
       from S19 and S11; the four-state reset check passes on the ECO'd
       routed netlist with the patched bench
   * - hand-off
     - ``make eco-bi_count-handoff``
     - every view read back, the LEF's 526 pins equal release 1.0's (the
       LEF is the same file), ``handoff-test`` rejected 7 of 7 broken views

Worst slack before and after the ECO, in ps (the items setup and hold of
sign-off S16 and S19 at the top's level, the flow's flat timing F6 and E1's
flat run for the assembly):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - top, 1.0
     - top, 1.1
     - flat, 1.0
     - flat, 1.1
   * - func and bist, setup SS
     - +101.0
     - +62.3
     - +74.3
     - +40.8
   * - func and bist, hold FF
     - +6.0
     - +6.2
     - +7.7
     - +8.0
   * - shift, setup SS
     - +4,316
     - +4,163
     - +2,686
     - +2,602
   * - hold SS, every mode
     - +32.4
     - +32.2
     - +31.7
     - +31.4

The ECO stage (``flow/eco.tcl``, ``flow/eco.mk``, ``scripts/eco_netlist.py``
and ``scripts/eco_source.py``) was last run for this release, whose release
commit still builds it. To run it again it needs the change's RTL and bench
patches in ``eco/NAME``, a configuration ``signoff/snoop_filter_NAME.toml``
with the same limits and a ``[frozen]`` table started from the released
routed DEF, ``ECOS`` and ``NAME_SCAN_CHAIN_OF`` set in ``flow/eco.mk``, and
the released top's build in ``build/snoop_filter``. It places new cells. A
change that takes the spares instead needs a stage of its own, which is not
written.

Release run, 13e54cf
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 13e54cf. We cloned it into a clean checkout, linked its
``build/`` to an empty folder and ran::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=H4
    make handoff-test

``make signoff`` rebuilt both levels of 1.0 to GDS, judged the slice (S20)
and the 1.0 top (S21) under the release bars, built the ECO (``make eco``)
on that top, judged the ECO configuration (S22) and ran the project's own
checks, the constraint checks of both levels among them. It exited 0 after
185 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict line
   * - S20
     - ``snoop_slice``
     - ``SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - S21
     - ``snoop_filter``
     - ``SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - S22
     - ``snoop_filter_bi_count``
     - ``SIGNOFF PASS snoop_filter_bi_count: 31 passed; not applicable: antenna, rebuilt, faults``

The rebuilt files have the SHA-256 sums of the 1.0 release build at both
levels (synthesis, placed DEF, final DEF, netlist, parasitics, GDS, the
flow's timing reports) and of E1's ECO (patched synthesis, netlist change,
final DEF, netlist, parasitics, GDS, timing report, list of removed cells).
So every figure of 1.0 and of E1 and S19 above comes out as before, and the
``record`` check of each run held the main figures within 2% of
``runs/signoff.csv``::

    PASS  record       18 of 18 items passed       (S20)
    PASS  record       19 of 19 items passed       (S22)

One figure moved within that tolerance. S21 judged the 1.0 top with the
release commit's bench, which holds 1.1's BIST fail map, ECC saturation and
clear cases, so the top's coverage reads 100.0% of lines and 99.6% of
branches, where S12 read 99.6% and 99.1%. The ECO's figures equal S19's:
setup +62.3 ps at SS, hold +6.2 ps at FF, 166.8 mW, drop 2.130%, 457 cells
added, 316 removed, 1,208 nets rerouted, mutants 93.3% and 100%.

Own checks of the same run::

    SCAN SHIFT PASS: 12 chains
    SCAN SHIFT PASS: 60 chains
    XCHECK checked 497 clk edges and 55 pclk edges after release, 0 unknown samples
    VDD: snoop_slice 0.31486 % + snoop_filter 1.44140 % = 1.75626 % (at most 3.0) PASS
    VSS: snoop_slice 0.41057 % + snoop_filter 2.12940 % = 2.53997 % (at most 3.0) PASS
    FLOORPLAN PASS snoop_slice: 22 of 22 checks met
    FLOORPLAN PASS snoop_filter: 26 of 26 checks met
    FLAT snoop_filter func fast copies 4 wns 323.0 tns 0.0 hold 7.7 ps

and for the ECO'd top (``make eco-bi_count-checks``)::

    SCAN SHIFT PASS: 60 chains
    XCHECK checked 497 clk edges and 55 pclk edges after release, 0 unknown samples
    VSS: snoop_slice 0.41057 % + snoop_filter 2.12960 % = 2.54017 % (at most 3.0) PASS
    FLOORPLAN PASS snoop_filter: 26 of 26 checks met
    FLAT snoop_filter func slow copies 4 wns 40.8 tns 0.0 hold 31.4 ps
    FLAT snoop_filter func fast copies 4 wns 323.0 tns 0.0 hold 8.0 ps

The reset check ran on the RTL and on both routed tops, each with its own
bench. The summed drop reads 1.756% (VDD) and 2.540% (VSS) for both 1.0 and
1.1, and the flat timing +74.3 ps setup and +7.7 ps hold at FF for the 1.0
top, +40.8 and +8.0 ps for 1.1. The floorplan and scan check of this commit
has 22 and 26 items; the spare items came later, with release 1.2.

H4 built the views of both revisions on that build and read each one back.
Both ``MANIFEST`` files (``build/handoff`` and ``build/handoff_bi_count``)
name the release commit and the run::

    commit  13e54cf16fbdd3aa42ccf76455b4e08a0130f172
    run     H4

The ECO's LEF pins equal 1.0's::

    CHECK PASS build/handoff_bi_count/snoop_filter.lef: the 526 pins of snoop_filter match build/handoff/snoop_filter.lef in name, direction, use, layer and shape

and ``make handoff-test`` rejected 7 of 7 broken copies.

Release 1.2
-----------

Release 1.2 folds 1.1's ``BI_COUNT`` into the RTL and bench (commit
6464b40) and respins the top with spare cells, so that a later small change
at the top can be made in the metal layers alone. It reads ``ID`` as
0x53460002, as 1.1 does, since its registers and behaviour are 1.1's
(``doc/interface.rst``). The top keeps its outline, macro places and every
signal pin's shape and layer, which the flow makes from a table of 1.0's
routed DEF. The slice keeps its RTL, constraints and stages, and its layout
came out from a clean checkout byte for byte equal to 1.0's (final DEF,
netlist, parasitics, GDS, abstract and timing views).

The stage ``2_4_spares`` places 30 groups of 13 spares and a tie cell (420
cells, 1.7% of the top's own cells) on a 10 by 3 grid over the logic band,
fixed and held from repair, the clock tree, hold fixing and fill. The plan,
with the kinds derived from the cells that 1.1 took, the pitch and the
total, is in ``doc/specification.rst`` (Spare cells), and its review in
``doc/design_review.rst``. The floorplan and scan check holds the spares to
the plan, and the pins to the released table, on the placed and the routed
DEF.

Release 1.2 is commit 910f28c. It took three release runs, each from a clean
checkout whose ``build/`` was an empty folder::

    make -j2 signoff SIGNOFF_FLAGS=--release
    make handoff HANDOFF_RUN=H<n>
    make handoff-test

.. list-table::
   :header-rows: 1

   * - commit
     - runs
     - result
   * - 4e8bc3d
     - R7, S27, S28, F8, H5
     - SIGNOFF PASS at both levels, but 273 of 524 signal pins of the
       abstract had moved against 1.1's, since the placer put them again by
       the new netlist's loads. Not released; the pins now come from the
       released table (c0de6d2, e6cb515).
   * - e6cb515
     - R10, S32, S33, F10
     - slice SIGNOFF PASS; top SIGNOFF FAIL on ``record`` alone, with a cell
       area 2.8% over the recorded one. S31, a whole run of the same layout
       with ``--record`` on the working build, wrote ``runs/signoff.csv``
       again (910f28c).
   * - 910f28c
     - R11, S34, S35, F11, H6
     - SIGNOFF PASS at both levels under the release bars, every own check
       passed, hand-off views with a ``MANIFEST`` that names 910f28c

First run, 4e8bc3d
~~~~~~~~~~~~~~~~~~

``make signoff`` built both levels (R7) and the flat timing (F8), and exited
0 after 98 minutes::

    SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (S27)
    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (S28)

Beside it a second clean checkout of the same commit, with
``runs/signoff.csv`` removed, ran ``make -j2 signoff SIGNOFF_JOBS=6`` (whole
runs with ``--record``, R8, S29 and S30, 114 minutes, exit 0). The two builds
came out byte for byte the same, and the top equal to R6 of the working
build. The slice equals 1.0's release build in its final DEF, netlist,
parasitics, GDS, abstract and timing views. The new ``runs/signoff.csv`` held
the rows of S25 and S26 unchanged, without those of the ECO configuration,
which left with the fold (a36d83a).

H5 built the hand-off views and every read-back passed. Its abstract,
compared with 1.1's (H4) by ``scripts/compare_lef_pins.py``, did not::

    CHECK FAIL lef pins: pin apb_paddr[0]: shapes moved; lost M4 (0 0.864 0.084 0.888); gained M6 (0 1.28 0.069 1.312)
    CHECK FAIL lef pins: pin apb_prdata[14]: shapes moved; lost M4 (0 38.88 0.084 38.904); gained M4 (0 8.928 0.084 8.952)
    CHECK FAIL lef pins: 273 pins differ, the first 20 listed

The top's pins were placed after the first global placement, inside the
stretches of their edges, by the placer, which follows the loads. The new
netlist and the spares moved the loads, so 273 of 524 signal pins moved
along their edge or changed layer. Sign-off judges no earlier release's
pins, and the floorplan check held only edges and the order of the
interfaces. The die, the macro places and the slice places were unchanged.
4e8bc3d was therefore not released.

The fix (c0de6d2) writes the released top's signal pins from its routed DEF
into ``flow/snoop_filter/pins_released.tsv`` (``scripts/pin_table.py``, from
the clean-checkout build of 13e54cf), and the pin stage makes each shape from
that table and stops on any port left out or any shape that differs. The
floorplan and scan check gained the item ``pins/released`` (e6cb515), which
fails on R7's top (273 of 524 pins moved) and passes on 1.0's.

The working build ran the top's flow again from global placement (R9). The
stage placed 524 pins, moved three ``scan_in`` buffers back to their pins,
and routed with no overflow and no DRC. The flow's sign-off modes read +121.4
ps setup at SS and +7.6 ps hold at FF, and the flat timing (F9) +74.3 and
+7.6 ps. S31 judged R9 in a whole run with ``--record`` and passed, with 29
checks (setup +128.4 ps, hold +9.9 ps, 4,531.1 um2 of cells, 166.78 mW). The
bench files in the working tree changed while S31 ran, after its bench
check; its mutant check, which started later, may have read the new ones.
Its figures come from the layout and the bench check.

Second run, e6cb515
~~~~~~~~~~~~~~~~~~~

The second release run (R10, F10) started before S31 had written its record,
so its top was compared with the figures of the old pins::

    SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (S32)
    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 4531.1, recorded as 4409.4 (within 88.2)
    SIGNOFF FAIL snoop_filter (not signed off): 29 passed; failed: record; ...                       (S33)

The top's cell area grew by 2.8%, and its placed cells from 29,618 to
30,645. Most of the new cells are hold buffers, 1,698 against R7's 773, and
hold at FF rose from +4.2 to +9.9 ps. We did not trace which port paths
took them. Its final DEF, netlist, parasitics and GDS have the SHA-256 sums
of R9. The own checks
of that run all passed. 910f28c commits S31's record.

Third run, 910f28c
~~~~~~~~~~~~~~~~~~

910f28c differs from e6cb515 in ``runs/signoff.csv`` alone. ``make signoff``
built both levels again (R11, F11), byte for byte equal to R9 and R10, and
exited 0 after 103 minutes at 12 sign-off jobs::

    SIGNOFF PASS snoop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (S34)
    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (S35)

The main figures of S35 are those of S31: setup +128.4 ps at SS
(``host_rsp_ready`` to ``g_landing[2].u_host.in_ready``), hold +9.9 ps at FF
(``host_req_data[49]`` to ``u_host_input.port_data[49]``), shift setup
+2,713 ps, 166.8 mW, drop 2.132% on VSS, coverage 100.0% of lines and 99.8%
of branches, mutants 93.3% and 100%. S34's equal S27's.

Own checks of the same run::

    SCAN SHIFT PASS: 12 chains
    SCAN SHIFT PASS: 60 chains
    XCHECK checked 497 clk edges and 55 pclk edges after release, 0 unknown samples
    VDD: snoop_slice 0.31486 % + snoop_filter 1.44400 % = 1.75886 % (at most 3.0) PASS
    VSS: snoop_slice 0.41057 % + snoop_filter 2.13200 % = 2.54257 % (at most 3.0) PASS
    FLOORPLAN PASS snoop_slice: 23 of 23 checks met
    FLOORPLAN PASS snoop_filter: 34 of 34 checks met
    FLOORPLAN PASS snoop_filter: 35 of 35 checks met
    FLAT snoop_filter func slow copies 4 wns 74.3 tns 0.0 hold 37.1 ps
    FLAT snoop_filter func fast copies 4 wns 326.8 tns 0.0 hold 7.6 ps
    FLAT snoop_filter shift slow copies 4 wns 2710.7 tns 0.0 hold 37.1 ps

The reset check passed on the RTL and on the routed netlists. The second
floorplan line is the placed top and the third the routed top, both with
``pins/released`` (0 of 524 pins moved) and the spare items. The flat timing
of ``bist`` equals ``func``. The top's chains hold 469 or 470 flops with 4
lockup latches, as in R6.

H6 built the views on that build, and every read-back passed. The
``MANIFEST`` names the release commit and the run::

    commit  910f28c1537605bbe07e10f5776376294a04506d
    run     H6

The abstract's pins equal 1.1's (H4)::

    CHECK PASS .../rel12/handoff/snoop_filter.lef: the 526 pins of snoop_filter match .../rel11/handoff/snoop_filter.lef in name, direction, use, layer and shape

and ``make handoff-test`` rejected 7 of 7 broken copies.

After the release, 4c42a8e added the bench cases for the slice's surviving
mutants and the fail-map run to the slice's list (M1, G1 and G2 on the
working build). No release run has judged that bench.

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Each clean build of the top from c0de6d2 on came out byte for byte the
same. Against 1.1 (E1 and S19), with slack in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - top, setup SS, func and bist (sign-off)
     - +62.3
     - +128.4
   * - top, hold FF (sign-off)
     - +6.2
     - +9.9 (``host_req_data[49]`` to its input register)
   * - top, shift setup SS (sign-off)
     - +2,607
     - +2,713
   * - flat, setup SS, func and bist
     - +40.8
     - +74.3 (inside a slice, as in 1.0)
   * - flat, hold FF
     - +8.0
     - +7.6
   * - ``BI_COUNT`` counter, setup SS
     - +62.3 (the top's worst path)
     - +203.7 (``bi_count[0]`` to ``bi_count[14]``, flops at x 167 to
       177 um, y 87 to 95 um; our timer on S31's constraints and
       parasitics)
   * - top cells, synthesis (sign-off ``size``)
     - 24,342
     - 24,342 (the same RTL as 1.1's patched copy)
   * - top cell area, placed (sign-off)
     - 4,458.0 um2
     - 4,531.1 um2, spares included
   * - top registers
     - 5,641
     - 5,641, and 30 spare flops
   * - top wire length
     - 389,612 um
     - 389,660 um
   * - power at the workload
     - 166.8 mW
     - 166.8 mW
   * - IR drop, top's worst rail
     - 2.130%
     - 2.132% (VSS)
   * - spare cells
     - none
     - 420 in 30 groups

CI
~~

CI on a clean clone of a36d83a (release 1.2's RTL, bench and flow but for
the released pins) with an empty HOME, alone on the machine at CI's default
of 8 jobs, passed 14 steps in 15.9 minutes (954 s), apt included. The most
costly step was the top's bench, coverage and mutants (653 s). Later
commits add the released-pin table and its check's four test runs, and the
bench cases of M1, which add about 10 s to each bench run. CI on a clean
clone of 4c42a8e with an empty HOME passed 14 of 14 steps in 42.5 minutes
at ``CI_JOBS=3``, beside the third release run, and was not timed alone.

Release 1.3
-----------

Release 1.3 gates the clocks of the register groups that hold their value,
53 gates in each slice and 92 at the top, for a third less standard-cell
power at the workload (Specification, Clock gating; ``clock_gating.rst``).
Its registers and behaviour are 1.2's, so ``ID`` still reads 0x53460002, and
every functional, reset, BIST, ECC and throughput result comes from the bench
as it stood for 1.2. Both levels keep 1.2's outlines, macro places and pins,
and the top its 420 spares. The slice's pins and outline are now set from
1.2's routed slice and its frozen size, since the gated netlist had moved
them.

Release 1.3 is commit d09eed0. Its release run took one clean checkout of
it, whose ``build/`` was an empty folder::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff HANDOFF_RUN=H7 HANDOFF_PINS_REFERENCE=<1.2 build>/handoff/snoop_filter.lef
    make handoff-test

R15 is its layout, F13 its flat timing, S39 and S40 its sign-off of the slice
and the top, and H7 its hand-off. ``runs/signoff.csv`` is the record of S37
and S38, the whole ``--record`` runs of the same layout on the working build
(R14). Every file of R15 from synthesis to the abstract has the same SHA-256
sum as R14's.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - S39
     - ``snoop_slice``, ``--release``
     - SIGNOFF PASS, 29 checks passed, ``record`` included
   * - S40
     - ``snoop_filter``, ``--release``
     - SIGNOFF PASS, 30 checks passed, ``levels`` and ``record`` included
   * - own checks
     - in the same ``make signoff``
     - all passed, and ``make signoff`` exited 0 after 89 minutes: scan shift
       of all 72 chains, the four-state reset check on the RTL and the routed
       netlists, the summed drop (1.754% VDD, 2.513% VSS), the floorplan and
       scan check (26, 36 and 37 items met), the constraint checks of both
       levels, and the flat timing F13 (+62.1 ps setup, +9.7 ps hold at FF)
   * - H7
     - ``make handoff`` and ``handoff-test`` on that build
     - every view read back; the abstract's 526 pins equal 1.2's (H6) by
       ``HANDOFF_PINS_REFERENCE``, and the slice's abstract equals 1.2's in
       its 369 pins (``scripts/compare_lef_pins.py --macro snoop_slice``);
       ``make handoff-test`` rejected 7 of 7 broken copies; the
       ``MANIFEST`` names commit d09eed0 and run H7

Against release 1.2 (S34, S35, F11), from the same kind of run:

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.3
   * - standard-cell power at the workload, slice / top (mW)
     - 9.32 / 12.41
     - 6.12 / 8.28
   * - total power at the workload, slice / top (mW)
     - 35.10 / 166.78
     - 31.91 / 149.86
   * - standard cells at rest, slice / top (mW, I1 to I4)
     - 8.10 / 9.36
     - 4.82 / 4.97
   * - setup at SS, slice / top / flat (ps)
     - +84.3 / +128.4 / +74.3
     - +53.2 / +82.5 / +62.1
   * - hold at FF, slice / top / flat (ps)
     - +11.0 / +9.9 / +7.6
     - +9.1 / +8.8 / +9.7
   * - shift setup, slice / top (ps)
     - +3,663 / +2,713
     - +3,610 / +2,683
   * - clock insertion at SS, mean, slice / top ``clk`` (ps)
     - 218.6 / 433.6
     - 267.6 free, 266.6 gated / 535.7 free, 535.8 gated
   * - placed cells, slice / top
     - 24,823 / 30,645
     - 26,355 / 31,113
   * - cell area, slice / top (um2)
     - 3,846.3 / 4,531.1
     - 3,970.6 / 4,544.2
   * - static drop, slice / top, VSS
     - 0.411% / 2.132%
     - 0.411% / 2.102%
   * - top chains' lockup latches
     - 4
     - 6

CI of 1.3
~~~~~~~~~

CI on a clean clone of d09eed0 with an empty HOME passed 14 of 14 steps in
41.3 minutes at ``CI_JOBS=3``, beside the release run. Alone on the machine
at its default of 8 jobs, a second clean clone of d09eed0 passed the same 14
steps in 20.2 minutes (1,212 s), apt included. The most costly step was the
top's bench, coverage and mutants (880 s).

The first attempt at the release run of d09eed0 filled the disk during the
top's sign-off, whose checks then stopped with errors, and was ended. It
judged nothing of the release. The run above started again from an empty
``build/`` in a new clone, after the caches of older builds were removed.

Release 1.4
-----------

Release 1.4 mends two faults of 1.3 and changes nothing else
(``poison_clear.rst``). A ``POISON_CLEAR`` write sets ``tracking_lost``, since
the host may still hold the line of the poisoned way that the clear rewrites,
and flat timing and the hand-off's constraints derate the slices' SRAMs at
0.90 and 1.10, as the slice's own constraints do. The slice's RTL did not
change, and its layout is 1.3's byte for byte. The top was synthesized and
laid out again, with 1.2's outline, macro places and pins and its 420 spares.
``ID`` still reads 0x53460002, since the procedure after an uncorrectable
error serves every release.

Release 1.4 is commit 901b0f7. Its release run took one clean checkout of it,
whose ``build/`` was an empty folder::

    make -j2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
    make handoff HANDOFF_RUN=H8 HANDOFF_PINS_REFERENCE=<1.3 build>/handoff/snoop_filter.lef
    make handoff-test

The reference abstract came from a clean checkout of d09eed0, whose layout
(R15) and flat timing (F13) it rebuilt with the same figures.

R17 is the release run's layout, F16 its flat timing, S45 and S46 its
sign-off of the slice and the top, and H8 its hand-off. ``runs/signoff.csv``
holds the top's figures of S42 and S44 and the slice's of S43, the
``--record`` runs of the same layout on the working build (R16).

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - S45
     - ``snoop_slice``, ``--release``
     - SIGNOFF PASS, 29 checks passed, ``record`` included
   * - S46
     - ``snoop_filter``, ``--release``
     - SIGNOFF PASS, 30 checks passed, ``levels`` and ``record`` included
   * - own checks
     - in the same ``make signoff``
     - all passed, and ``make signoff`` exited 0 after 48 minutes: scan shift
       of all 72 chains, the four-state reset check on the RTL and the routed
       netlists, the summed drop (1.756% VDD, 2.515% VSS), the floorplan and
       scan check (26, 36 and 37 items met), the constraint checks of both
       levels, and the flat timing F16 (+43.6 ps setup, +9.9 ps hold at FF),
       whose macro derate check read 1.100 and 0.900 on all four kit macros
   * - H8
     - ``make handoff`` and ``handoff-test`` on that build
     - every view read back; the abstract's 526 pins equal 1.3's by
       ``HANDOFF_PINS_REFERENCE``, and the slice's abstract has 1.3's SHA-256
       sum; each mode's constraints end with the slices' SRAM derate;
       ``make handoff-test`` rejected 7 of 7 broken copies; the ``MANIFEST``
       names commit 901b0f7 and run H8

Every file of R17 from synthesis to the GDS has the same SHA-256 sum as
R16's, and S45 and S46 read the figures of S43 and S44, so the record passed
unchanged.

Against release 1.3 (S39, S40, F13), from the same kind of run:

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
     - 1.4
   * - setup at SS, slice / top / flat (ps)
     - +53.2 / +82.5 / +62.1
     - +53.2 / +56.6 / +43.6
   * - hold at FF, slice / top / flat (ps)
     - +9.1 / +8.8 / +9.7
     - +9.1 / +9.7 / +9.9
   * - shift setup, slice / top (ps)
     - +3,610 / +2,683
     - +3,610 / +2,705
   * - gating checks at the top, setup at SS / hold at FF (ps)
     - +208.1 / +103.3
     - +203.3 / +95.5
   * - total power at the workload, slice / top (mW)
     - 31.91 / 149.86
     - 31.91 / 149.86
   * - top's cells at synthesis, placed (sign-off ``size``, ``placement``)
     - 24,891 / 31,113
     - 25,918 / 32,415
   * - top's cell area (um2)
     - 4,544.2
     - 4,620.1
   * - static drop at the top, VSS
     - 2.102%
     - 2.104%
   * - top chains' lockup latches
     - 6
     - 5

The changed RTL made the top's synthesis take another mapping as a whole:
1,027 more cells for 0.2% more area at synthesis, and 1.7% more placed cell
area.

CI of 1.4
~~~~~~~~~

CI on a clean clone of 901b0f7 with an empty HOME passed 14 of 14 steps in
23.1 minutes at ``CI_JOBS=3``, beside the release run. Alone on the machine
at its default of 8 jobs, a second clean clone passed the same steps in
13.0 minutes (778 s), apt included.
