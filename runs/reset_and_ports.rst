Reset bypass and port buffers
=============================

The top's whole run S3 failed the crossings check on the core reset.

::

    rst_n reaches 513 slice pins and registers in func and bist past its
    synchronizers

The reset synchronizer's test-mode bypass was written as a plain choice,
``test_mode ? rst_in_n : held``. Synthesis covered it with one OA222 in its
consensus form, (A1 + A2)(test_mode + held)(rst_n' + held), whose third term
takes ``rst_n`` straight to the output. With ``test_mode`` held low by case
analysis that term still passes the raw reset, so sign-off saw it reach every
slice reset pin without a synchronizer. The logic is correct, but the
structure is not a synchronizer.

We now gate the raw reset with ``test_mode`` on a kept net
(``test_reset_n``) and OR it with the synchronized reset. Synthesis may not
merge logic across a kept net, and the new netlist has AND2(``rst_n``,
``test_mode``) as the only load of ``rst_n`` in each synchronizer. The
crossings check then passed (10 of 10 items in S6).

The first whole top run on the new RTL (S4) failed one electrical item.

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between:
    apb_pwdata[17]

Timing-driven global placement had replaced the input buffer of
``apb_pwdata[17]`` by an inverter (``rebuffer514``), and the repair at the
clock-tree stage merged that inverter into an AO22 that sat on the port. We
now set the nets between ports and their buffers to do-not-touch right after
``buffer_ports``, at both levels. The rebuilt top keeps ``input22`` (BUFx2)
on that port from placement to the final netlist, and S6 passes every
electrical item.

.. list-table::
   :header-rows: 1

   * - run
     - crossings
     - electrical
     - setup SS (ps)
     - hold FF (ps)
   * - S3 (a02d477)
     - fail, rst_n past its synchronizers
     - pass
     - +106.7
     - +10.8
   * - S4 (7d0c3d3, flow 7d0c3d3)
     - pass
     - fail, port_buffers
     - +91.5
     - +6.2
   * - S6 (7d0c3d3, flow 010b91c)
     - pass
     - pass
     - +67.9
     - +5.9

The held port nets cost the top 24 ps of setup at the slow corner (now on
the path from a refetch landing pointer to the refetch queue's write data)
and left hold at 5.9 ps, on ``host_req_data[51]`` into its port register.
The slice, rebuilt with the same change, gained 20 ps of setup (S5, +84.3
ps). Flat timing of the assembly (F2) reads +2.2 ps of hold at the fast
corner, less than sign-off's +5.9 ps for the top alone. It is positive, but
only just, and the next layout change must watch it.
