Closing run
===========

The closing run was one ``make signoff`` on commit cb7f495, in a clean
checkout whose ``build/`` was an empty folder. The flow rebuilt both levels
to GDS and timed the assembly flat (F5), the sign-off command judged the
slice (S9) and then the top (S10) in whole runs with ``--record``, and the
project's own checks followed on the routed results.

Slice
-----

S9 ended in SIGNOFF PASS, 28 checks passed and none open. Its layout is the
one of S5 and S7, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func and bist (ps)
     - +84.3
     - +206.4
     - +257.2
   * - setup, shift (ps)
     - +3,663.5
     - +3,762.0
     - +3,812.8
   * - hold, every mode (ps)
     - +31.3
     - +19.2
     - +11.0

Mutants 26 of 30 (bar 85%) and 16 of 20 in the control draw (bar 70%),
lines 100% and branches 99.6%, IR drop 0.411%, 35.1 mW.

Top
---

S10 ended in SIGNOFF PASS, 29 checks passed and none open, ``levels``
included (the slice's S9 at PASS on the same GDS and RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func and bist (ps)
     - +101.0
     - +257.6
     - +322.3
   * - setup, shift (ps)
     - +2,685.4
     - +2,790.8
     - +2,849.2
   * - hold, every mode (ps)
     - +32.4
     - +18.7
     - +6.0

Mutants 28 of 30 (bar 85%; survivors 16 and 23, equivalent from the ports
as ``tb/README.rst`` explains) and 16 of 20 in the control draw, lines 99.6%
and branches 99.1%, IR drop 2.129%, 166.8 mW, 24,625 cells of its own.

Own checks
----------

Every one passed: the scan shift of all 72 chains (slice 431 to 432 flops,
top 468 with five lockup latches), the four-state reset check on the RTL and
the routed netlists, the summed drop (VDD 0.315% + 1.441% = 1.756%, VSS
0.411% + 2.129% = 2.540%, at most 3%), the floorplan and scan check (22 and
26 checks), and the constraint checks of both levels. ``make handoff`` (H2)
read back the LEF, the three timing models and the constraints of all three
modes, and ``make handoff-test`` rejected 7 of 7 broken copies.

Top synthesis in the clean build
--------------------------------

The clean build's top differs from the working build of the same commit from
synthesis on. The synthesis stamp listed the level's main and mode
constraints but not the files they source, so in the working build the top
was not synthesized again after commit 3ef0c48 gave the reset ports an input
delay in ``crossings.sdc``. With that delay the reset paths through the test
bypass are timed from synthesis on, which changes the netlist. F4 and H1
came from the stale netlist. The stamp now lists every file of a level's
constraints (commit after cb7f495).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - F4, working build
     - F5, clean build
   * - top, flow timing, setup at SS
     - +76.3
     - +93.1
   * - top, flow timing, hold at FF
     - +3.9
     - +7.7
   * - flat, setup at SS
     - +74.3
     - +74.3
   * - flat, hold at FF, through ports
     - +1.5
     - -2.3
   * - flat, hold at FF, register to register
     - +10.0
     - +11.5

The flat miss is the port path ``host_req_data[46]`` to
``u_host_input.port_data[46]``, in all three modes::

    Startpoint: host_req_data[46] (input port clocked by clk)
    Endpoint: u_host_input.port_data[46]$_DFF_P_
                                  -2.3   slack (VIOLATED)

The flat script counts a port's budget from the mean clock arrival over the
registers of both levels, where the specification and the top's own
constraints count it from the top's registers; F3 measured that difference
at 6.2 ps on the same kind of path (``flat_hold.rst``). The miss stands in
``signoff/pending`` as ``flat_hold``. It is not fixed here: the fix is either
the flat script's reference or more hold margin on the host input flops, and
either needs a new layout and sign-off run.

Release bars
------------

``--release`` compares the run's figures with ``runs/signoff.csv`` and
cannot write it in the same run, so the first attempt of the closing run
stopped at once with ``SIGNOFF ERROR`` at both levels. ``make signoff`` now
leaves ``--record`` out when ``SIGNOFF_FLAGS`` holds ``--release``. No
release run was made on the closing commit. A dry run of ``make signoff
SIGNOFF_FLAGS=--release`` (``make -n``) ran the recipe for real, since its
line holds ``$(MAKE)``: its slice run, on the working copy of commit c7ba2f3
with the layout of S9, ended in SIGNOFF PASS under the release bars, and its
top run was stopped.
