Flat clock trees and hold at the fast corner
============================================

Run F3 is the flat timing of the assembly on the routed databases of R3 and
R4, the same ones that F2 read, with the flat timing script of commit
83fad38. That script adds the clock figures, the slice boundary figures and
full clock paths in the hold reports. Every slack of F2 came out the same.
The figures below are lines of ``build/flat/timing.txt`` and paths of
``build/flat/MODE_fast_hold.rpt``. The memories have typical views only, so
every figure is an estimate.

Clock trees
-----------

The script reads the early and late arrival of each clock's rising edge at
every register and macro clock pin of both levels. ``clk`` reaches 26,297
pins, 5,569 of them in the top and 20,728 in the four slice copies, with the
24 memory clock pins among them. ``pclk`` reaches 64 pins, all in the top. No
clock pin is left without a clock. The figures are the same in all three
modes.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, all (ps)
     - spread (ps)
     - top (ps)
     - slices (ps)
     - path skew, setup / hold (ps)
   * - clk
     - SS
     - 406.0 to 510.2
     - 104.2
     - 415.0 to 510.2
     - 406.0 to 500.0
     - +71.2 / -70.3
   * - clk
     - FF
     - 227.6 to 286.8
     - 59.2
     - 227.6 to 283.3
     - 230.9 to 286.8
     - +35.0 / -36.4
   * - pclk
     - SS
     - 114.2 to 133.8
     - 19.6
     - 114.2 to 133.8
     - none
     - +7.8 / -7.8
   * - pclk
     - FF
     - 63.6 to 75.2
     - 11.6
     - 63.6 to 75.2
     - none
     - +5.3 / -4.6

The arrivals carry the 5% early and late derates, so the spread between the
earliest and the latest pin includes them. Path skew is the launch latency
less the capture latency of the worst timed path, with the reconvergence
credit and without the uncertainty. The top's tree and the slices' trees end
within 4 ps of each other at FF and within 10 ps at SS.

Hold at the fast corner
-----------------------

The ten worst hold paths are the same in ``func``, ``bist`` and ``shift``,
with the same slacks. Nine of them end on a scan input, and the SDFHx1 model
checks hold at SI whatever ``scan_en`` holds, so case analysis on the scan
controls does not remove them. None of the ten carries a hold buffer, and
none crosses the slice boundary.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - from
     - to
     - lies
     - held by
   * - +2.2
     - ``host_req_data[51]``
     - ``u_host_input.port_data[51]`` (D)
     - from a port, top only
     - the port's -min 0 and ``input146`` (48.0 ps to D)
   * - +9.7
     - ``g_link[0].u_link.slice_pc_valid``
     - ``g_link[0].u_link.pc_answered`` (SI)
     - top only
     - clock-to-QN 37.1 ps, reconvergence credit 26.1 ps
   * - +11.9
     - ``u_slice0/u_pipe.words4[24]``
     - ``u_slice0/u_pipe.words4[25]`` (SI)
     - inside a slice
     - clock-to-QN 36.9 ps, credit 27.8 ps
   * - +11.9
     - ``u_slice1/u_pipe.words4[24]``
     - ``u_slice1/u_pipe.words4[25]`` (SI)
     - inside a slice
     - credit 27.3 ps
   * - +11.9
     - ``u_slice3/u_pipe.words4[24]``
     - ``u_slice3/u_pipe.words4[25]`` (SI)
     - inside a slice
     - credit 26.8 ps
   * - +11.9
     - ``u_slice2/u_pipe.words4[24]``
     - ``u_slice2/u_pipe.words4[25]`` (SI)
     - inside a slice
     - credit 26.8 ps
   * - +12.0
     - ``u_dev_input.read_ptr``
     - ``u_dev_input.slot[1][7]`` (SI)
     - top only
     - clock-to-QN 27.6 ps (SDFHx4), credit 35.3 ps
   * - +12.0
     - ``u_meta.u_refetch.hold_data[38]``
     - ``u_meta.u_refetch.hold_data[42]`` (SI)
     - top only
     - credit 26.8 ps
   * - +12.2
     - ``u_apb_regs.apb_prdata[20]``
     - ``u_apb_regs.apb_prdata[21]`` (SI)
     - top only, ``pclk``
     - clock-to-QN 29.5 ps, credit 6.3 ps
   * - +12.3
     - ``u_slice1/u_metadata.body[5][17]``
     - ``u_slice1/u_metadata.body[5][24]`` (SI)
     - inside a slice
     - credit 27.3 ps (the other three copies tie)

Each scan hop joins QN straight to the next flop's SI. The launching flop's
own clock-to-output holds it, and both flops hang on the same leaf buffer, so
the reconvergence credit takes back the derate on the shared tree.

The worst path is the top's, from a port. Sign-off (S8) gives it +5.9 ps and
F3 +2.2 ps:

::

    sign-off  0.2432 ^ u_inflight.line[31][3]$_DFFE_PP_/CLK      (reference)
              0.2923 v u_host_input.port_data[51]$_DFF_P_/D
              0.2741 ^ u_host_input.port_data[51]$_DFF_P_/CLK
              0.0059   slack (MET)
    F3        237.0 ^ u_slice1/u_device_result.body[2][5]$_DFFE_PP_/CLK   (reference)
              285.0 v u_host_input.port_data[51]$_DFF_P_/D
              270.5 ^ u_host_input.port_data[51]$_DFF_P_/CLK
                2.2   slack (MET)

Both count the port's -min 0 from the register nearest the mean clock
arrival. Sign-off times the slices by their views, so its mean is that of the
top's own registers, as the top's constraints define it. The flat run takes
the mean over both levels, whose nearest register is in a slice and arrives
6.2 ps earlier. Sign-off also extracts the parasitics again, and its capture
clock arrives 3.6 ps later. Its port and buffer delay is 1.1 ps longer and
its hold time 0.1 ps shorter. Together these give the 3.7 ps between the two.
The flat figure is the more pessimistic of the two and is no fault of the
layout.

Slice boundary
--------------

The slice's budgets give every input and output a -min delay of 0 from the
mean clock arrival at its own registers. An input hold check launches from
the reference register's early arrival, and an output hold check captures at
its late arrival plus the 8 ps hold uncertainty. The boundary lines give each
copy's means, the top's earliest data arrival at the copy's inputs (at the
first cell inside) and the top's latest hold requirement at its outputs (at
the driver inside).

.. list-table::
   :header-rows: 1

   * - copy, corner
     - early mean (ps)
     - earliest input (ps)
     - late mean + 8 (ps)
     - latest output requirement (ps)
     - worst hold in / out (ps)
   * - ``u_slice0``, FF
     - 239.4
     - 255.3 (``scan_in[0]``)
     - 284.5
     - 248.0 (``proto_err``)
     - +21.3 / +63.4
   * - ``u_slice1``, FF
     - 237.2
     - 276.7 (``scan_in[3]``)
     - 281.7
     - 254.7 (``bi_way[1]``)
     - +53.1 / +57.2
   * - ``u_slice2``, FF
     - 234.8
     - 291.1 (``bist_addr[3]``)
     - 278.9
     - 258.7 (``bi_line[29]``)
     - +66.2 / +49.9
   * - ``u_slice3``, FF
     - 234.6
     - 308.7 (``pc_valid``)
     - 278.7
     - 248.6 (``bi_reason[1]``)
     - +93.1 / +62.7
   * - ``u_slice0``, SS
     - 414.7
     - 451.7 (``scan_in[0]``)
     - 489.0
     - 439.7 (``proto_err``)
     - +82.6 / +132.6
   * - ``u_slice2``, SS
     - 409.9
     - 536.6 (``bist_addr[3]``)
     - 483.3
     - 451.2 (``bi_line[29]``)
     - +162.0 / +105.5

Every copy meets both budgets at both corners. The tightest input is
``u_slice0``'s ``scan_in[0]``, 15.9 ps after the early mean at FF, which
comes from a top scan port through one buffer. The tightest output is
``u_slice2``'s ``bi_line[29]``, whose requirement lies 20.2 ps before the
late mean plus the uncertainty. The worst hold path that crosses the
boundary has +21.3 ps (``scan_in[13]`` into ``u_slice0``, held by three of
the slice's hold buffers). The slice's own worst hold in sign-off (S5,
judged again in S7) is ``lk_line[9]`` into ``u_input.body[6][30]`` at
+11.0 ps. A query in the same setup as F3 found +60.7 ps or more through the
``lk_*`` pins of every copy, because the top's lookup registers launch well
after the slice's early mean.

Timing views
------------

The top's sign-off reads the slice by its views, so we checked how they are
written. The flow writes each corner's view in a session of its own
(``VIEW_CORNER`` slow, typical and fast), and the kit script then reads that
corner's Liberty alone. The fast view's clock-to-output on ``scan_out[7]`` is
167.8 ps, against 311.2 ps in the slow view, so it does not take the slow
clock-to-output. The view script sets ``::abstract_view`` before it reads the
slice's constraints, and their port section then leaves out
``set_driving_cell``. A session with the view script's setup at FF showed the
clock port at 0.0 ps with the flag and 1.8 ps without it (``clkbuf_0_clk``
12.7 ps against 14.6 ps), so the views count no driving cell.

Nothing that was read is wrong, and nothing was changed in the RTL, the
constraints or the view script. Not checked here: the views against flat
timing arc by arc, and sign-off's own extraction of the slice inside the top,
which the flat run does not use.
