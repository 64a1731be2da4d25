ECO bi_count (E1, S18)
======================

Release 1.1 adds ``BI_COUNT`` at 0x20 and changes ``ID`` to 0x53460002, as a
functional ECO on the released top's routed database (``make eco``, flow
stage ``flow/eco.tcl``). E1 is the ECO stage's run on the build of release
1.0, and S18 its whole sign-off run (``signoff/snoop_filter_bi_count.toml``,
with ``--record``).

Netlist change
--------------

The patched RTL was synthesized with the released top's script (24,348
cells, 5,641 registers against 5,624). The change was derived against the
released routed netlist::

    ECO sinks compared 6598, differing in words 86, proved equal 6471, not proved 41
    ECO cone nets 807, candidates 496, proved 428
    ECO registers new 17 reconnected 127
    ECO cells new 373 registers 17 total 390

A first try matched gates by structure, cell kind and input nets. It found
3,734 changed register inputs, because synthesis of the patched RTL had
restructured logic all over the top and the layout's repairs had changed
it again, and would have copied 11,523 gates. Matching by function instead,
on simulated words, cut that to the change itself. Words alone missed the
address decode, which differs only when about a dozen inputs take one
value, so every pair whose words agree now goes through an equivalence
sweep, and the 41 pairs that it did not prove equal are taken as changed
(all 32 ``apb_prdata`` bits, ``apb_pready``, ``apb_pslverr``, ``waiting``
and all of ``pc_set`` and ``pc_valid``). Reuse of a released net inside the
new cones is proved the same way.

The 127 reconnected inputs are the register inputs that read the wider
address or the decode of 0x20: ``read_held``, both ECC counters, the
injection, poison-clear, control and status registers, ``xack`` and the
``pclk`` half's completion registers. The 17 new registers are
``bi_count[15:0]`` and ``xaddr[3]``.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - E1
     - bound
   * - cells added
     - 457 (373 gates, 17 registers, 67 repair buffers, no hold buffer)
     - at most 585 (1.5 x 390)
   * - cells removed
     - 316, the released gates and buffers of the old input cones
     - recorded
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - recorded
   * - nets rerouted
     - 1,208
     - recorded
   * - router violations
     - 0
     -
   * - global route overflow
     - 0
     -

The new registers tap clock leaves ``clknet_leaf_46_clk`` (13),
``clknet_leaf_39_clk`` (2), ``clknet_leaf_50_clk`` (1) and
``clknet_leaf_2_pclk`` (``xaddr[3]``). They were stitched into top chain 6,
16 between ``read_held[16]`` and ``inj_bit_b[1]`` and ``xaddr[3]`` between
``xwdata[6]`` and ``xwdata[4]``, so chain 6 holds 485 flops and the other
eleven 468.

The first E1 ran with the synthesized gates as they came. Its new nets were
unbuffered (a NOR2x1 drove 33 loads, an INVx1 26) and the top's setup at SS
read -371.7 ps. A repair of slew, fanout and setup on the new logic alone,
with every released cell held, took it to +40.8 ps in the sign-off modes.
That first run also named the new registers without the escaped brackets
that the database gives the released ones, so their DEF connections did
not match and a sign-off trial read 45 nets without parasitics. Both are
fixed in the stage.

``[frozen]`` in S18::

    pass ports 0 changes
    pass pins 0 changes
    pass pin_order 0 changes
    pass outline 0 changes
    pass placement 0 changes
    pass listed 0 frozen.except names that match no change

The fill under the new cells was taken out and put back. Sign-off's
``placement`` item does not count fill cells, so fill needs no ``except``
entry; a first trial with ``FILLER*`` listed failed ``listed`` for a name
that matches no change.

.. image:: snoop_filter_bi_count_eco.png
   :width: 600

Added cells in red, removed ones in blue (``make eco-bi_count-image``).

Timing
------

The flow's own analysis of the routed top, each mode's constraints, before
(release 1.0, ``build/snoop_filter/reports/final_timing.txt``) and after the
ECO (E1), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS before
     - setup SS after
     - hold FF before
     - hold FF after
   * - func
     - +93.1
     - +40.8
     - +7.7
     - +8.0
   * - bist
     - +93.1
     - +40.8
     - +7.7
     - +8.0
   * - shift
     - +2,686.2
     - +2,602.3
     - +7.7
     - +8.0

Hold at SS is +31.7 before and +31.4 after in every mode. The worst ECO ends
at SS are ``bi_count`` at +40.8 ps. The flow's own closure constraints, in
which ``test_mode`` is free, still read -107.3 ps on
``test_mode`` to ``apb_prdata[17]`` under the 1000 ps bound between the
clocks: the new read-data logic absorbed the reset bypass. Every sign-off
mode holds ``test_mode`` at a constant, so the path does not exist there.

Flat timing of the assembly with the ECO'd top (``make eco-bi_count-flat``),
in ps, release 1.0's F6 in brackets. Bist equals func and TNS is 0
everywhere.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - WNS
     - hold
     - register to register, setup / hold
   * - func, SS
     - +40.8 (+74.3)
     - +31.4 (+31.7)
     - +149.7 (+302.4) / +31.4
   * - func, FF
     - +323.0
     - +8.0 (+7.7)
     - +588.6 (+669.2) / +11.5
   * - shift, SS
     - +2,602.3 (+2,686.2)
     - +31.4
     - +4,149.7 / +31.4
   * - shift, FF
     - +2,817.2 (+2,850.7)
     - +8.0
     - +4,588.6 / +11.5

The worst register path is ``u_apb_regs.xaddr[2]`` (``pclk``) to
``u_core_regs.bi_count[14]`` (``clk``), under the 1000 ps bound between the
clocks.

Own checks and hand-off
-----------------------

- Scan shift of the assembly with the ECO'd netlist: all 60 chains pass.
  Chain 6 holds 485 flops and, with 17 more inverting scan flops, now
  shifts out the complement of what it did in 1.0, which the pattern
  source must take again.
- Floorplan and scan check on the routed DEF: 26 of 26, longest chain 485
  (at most 500), chains 468 to 485 (within 10%), no SLVT cell.
- Summed drop of the slice (S11) and the ECO'd top: 1.749% on VDD and
  2.489% on VSS with S18, whose top counted no slice power, and 1.756% and
  2.540% with S19, at most 3%.
- Four-state reset check on the routed netlists with the patched bench: no
  unknown control output. With the released bench it fails on the ID read
  (0x53460002), as it should.
- Hand-off views of the ECO'd top in ``build/handoff_bi_count``: every
  read-back passes and the LEF's 526 pins and 598 shapes equal release
  1.0's; the LEF is the same file. The stand-alone SDC of each mode counts
  the port budgets from reference pins chosen on the ECO'd top
  (``u_inflight.line[6][33]`` for ``clk``, ``u_apb_regs.apb_pslverr`` for
  ``pclk``).

Mutants on the patched RTL and bench (S18): 28 of 30 caught (93.3%, bar
85%) and 20 of 20 in the control draw (bar 70%). The two survivors are the
ones release 1.0 lists in ``tb/README.rst`` (``top_rx_fifo.sv:51`` and
``top_host_input.sv:86``).

S19, the whole run with the slice's run S11 in the build, ended in SIGNOFF
PASS with 30 checks passed, ``levels`` included. Its worst setup at SS is
+62.3 ps (``bi_count[0]`` to ``bi_count[5]``), hold at FF +6.2 ps on the
released path from ``host_req_data[46]``, shift setup +4,163 ps, power
166.8 mW and drop 1.441% (VDD) and 2.130% (VSS). S18 had read 26.4 mW
and 1.434% and 2.079%, counting the slices by their Liberty alone.

Not run: the ECO stage and S19 from a clean checkout of the release
commit, and ``signoff run --release`` on the ECO configuration.
