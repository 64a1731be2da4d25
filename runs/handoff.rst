Hand-off views and the reset ports
==================================

H1 was the first ``make handoff``. It built every view of the assembled
block from the routed databases into ``build/handoff/``. The LEF and the three
timing models read back clean in the layout tool, with the 524 ports of the
routed netlist and their directions. The constraints of all three modes
failed their read-back on the routed netlists, with four unconstrained
endpoints each::

    u_rst_core.meta  u_rst_core_apb.meta  u_rst_apb.meta  u_rst_apb_core.meta

These are the first stages of the four reset synchronizers, whose D pins
take ``rst_n`` or ``presetn`` through the input buffer. The crossing
constraints bound both ports with ``set_max_delay -from``, but neither port
had an input delay, so the bound started no path. The flow's own constraint
check of the top failed on the same pins at global placement. No gate ran it,
since CI runs the slice's checks only, which is how it went unseen. Sign-off
passed ``constrained`` because it times an asynchronous input by the bound
alone.

Commit 3ef0c48 gives each reset port an input delay of 0 against ``clk``
and ``pclk``, so the bound replaces the period on every path from it. The
top's layout was redone from the clock tree on, and ``make signoff`` now
runs the checks of both levels at global placement. A sign-off run of
``sdc``, ``constrained``, ``exceptions`` and ``corners`` on the new layout
passed (33, 26, 3 and 14 items).

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow 010b91c
     - flow 3ef0c48
   * - top, flow timing, setup at SS (func)
     - +51.7
     - +76.3
   * - top, flow timing, hold at FF (func)
     - +4.7
     - +3.9
   * - flat, setup at SS (func)
     - +51.7
     - +74.3
   * - flat, hold at FF (func)
     - +2.2
     - +1.5
   * - unconstrained endpoints, each mode
     - 4
     - 0

With the new layout, ``make handoff`` passed every read-back, and ``make
handoff-test`` rejected 7 of 7 broken copies (a LEF and a slow model without
a pin, a typical model cut at half its length, each mode's constraints with
``test_mode`` misspelled, and ``func`` without the host output budgets).

The flat hold at FF is the port path ``host_req_data[51]`` to
``u_host_input.port_data[51]``, as in F3 (``flat_hold.rst``). Its margin is
positive but thin.

Not checked here: the timing models against the flat timing arc by arc, and
the GDS against the LEF beyond the outline and the slice count.
