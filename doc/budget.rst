Slice budget
============

Each slice is closed on its own, so every path that crosses a slice pin is
split between the top and the slice. The top drives each slice input from a
flop and takes each slice output into a flop, so every such path starts and
ends at a register and the split is a share of one clk period.

We give each share as a fraction of the clk period, counted from the mean
clock arrival at the registers of the level that is being timed. The
constraints of the slice write the top's share as the port delay, and the
slice keeps the rest less the 35 ps setup uncertainty. The fractions hold in
every mode, so in ``shift`` (clk at 10 ns) every share is nine times wider
than in ``func`` and ``bist``. Minimum delays are 0 in every mode, so each
level repairs hold at its own pins without credit from the other.

Derivation
----------

The split follows where the wire is. Slice ports are registered next to their
pins on the south edge of the slice, while the top carries each signal across
its logic band to the slice, so the top gets the larger share.

We sized it with these figures:

- From the kit's SS Liberty (RVT), a ``DFFHQNx1`` has a clock-to-output of
  about 65 ps into a light load and a setup of about 30 ps, and a ``BUFx4``
  driving 5 fF takes about 47 ps.
- From the platform's wire RC, a buffered signal wire costs roughly 90 ps per
  100 um at SS. This is an estimate, and it is the largest term.
- On the first floorplan guess (a 350 x 270 um top with the slices along the
  north edge), a flop in the middle of the top's logic band lies about 185 um
  from the pins of an outer slice, and a flop next to the west edge about
  355 um from the pins of ``u_slice3``.
- Every figure then takes the 5% derate.

An ordinary input then needs about 245 ps of the top (clock-to-output and
185 um), or about 405 ps from the west edge, against a share of 667 ps. The
slice needs a buffer, at most a few gates and the setup of its input
register, about 230 ps against 409 ps. An output is the mirror case: the
slice needs about 120 ps (clock-to-output and a buffer to the pin), and the
top gets the wire and the setup of its capture flop.

Three groups differ from that:

- A ready input drives the pop logic of the slice's output queue (the read
  pointer and the valid of the next entry) before it reaches a register, so
  the slice gets half the period.
- The BIST broadcast is registered once more by the top right at the slice
  pins, and the slice carries it about 120 um north to the register in each of
  five wrappers, so the top gets 30%. ``bist_fail`` comes from the sticky bits
  next to the macros and goes to the BIST_FAIL register near the west edge, so
  it is split evenly.
- ``rst_n`` reaches the synchronous reset of every slice flop through a buffer
  tree of four or five levels, and comes from the top's reset synchronizer near
  the west edge, so it is split evenly.

Shares by interface
-------------------

Shares are in percent of the clk period, and in ps at 1111 ps.

.. list-table:: Lookup and release
   :header-rows: 1

   * - ports
     - direction
     - top share
     - slice share
   * - ``lk_valid``, ``lk_op``, ``lk_line``, ``lk_tag``, ``lk_ifid``
     - in
     - 60% (667)
     - 409
   * - ``lk_credit``
     - out
     - 60% (667)
     - 409
   * - ``rl_valid``, ``rl_ifid``
     - out
     - 60% (667)
     - 409

.. list-table:: Pending-table events
   :header-rows: 1

   * - ports
     - direction
     - top share
     - slice share
   * - ``ack_valid``, ``ack_entry``, ``ack_line``
     - in
     - 60% (667)
     - 409
   * - ``mr_valid``, ``mr_entry``, ``mr_state``
     - in
     - 60% (667)
     - 409
   * - ``dv_valid``, ``dv_entry``
     - in
     - 60% (667)
     - 409

.. list-table:: Results and the metadata channel
   :header-rows: 1

   * - ports
     - direction
     - top share
     - slice share
   * - ``hr_valid`` and the ``hr_`` fields
     - out
     - 60% (667)
     - 409
   * - ``hr_ready``
     - in
     - 50% (556)
     - 520
   * - ``dr_valid`` and the ``dr_`` fields
     - out
     - 60% (667)
     - 409
   * - ``dr_ready``
     - in
     - 50% (556)
     - 520
   * - ``bi_valid`` and the ``bi_`` fields
     - out
     - 60% (667)
     - 409
   * - ``bi_ready``
     - in
     - 50% (556)
     - 520
   * - ``mq_valid``, ``mq_op``, ``mq_entry``, ``mq_line``
     - out
     - 60% (667)
     - 409
   * - ``mq_ready``
     - in
     - 50% (556)
     - 520

.. list-table:: Control and status
   :header-rows: 1

   * - ports
     - direction
     - top share
     - slice share
   * - ``tracking_lost``, ``init_start``
     - in
     - 60% (667)
     - 409
   * - ``inj_arm``, ``inj_macro``, ``inj_double``, ``inj_bit_a``,
       ``inj_bit_b``
     - in
     - 60% (667)
     - 409
   * - ``pc_valid``, ``pc_set``
     - in
     - 60% (667)
     - 409
   * - ``init_done``, ``idle``, ``ecc_corrected``, ``ecc_uncorrectable``,
       ``proto_err``, ``inj_done``, ``pc_ready``
     - out
     - 60% (667)
     - 409

.. list-table:: Memory test, reset and scan
   :header-rows: 1

   * - ports
     - direction
     - top share
     - slice share
   * - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_bit``,
       ``bist_cmp``, ``bist_exp``, ``bist_clear``
     - in
     - 30% (333)
     - 743
   * - ``bist_fail``
     - out
     - 50% (556)
     - 520
   * - ``rst_n``
     - in
     - 50% (556)
     - 520
   * - ``scan_in``, ``test_mode``, ``scan_en``
     - in
     - 60% (667)
     - 409
   * - ``scan_out``
     - out
     - 60% (667)
     - 409

``test_mode`` and ``scan_en`` are held by case analysis in every sign-off
mode, so their shares bind only the flow, which leaves them free and builds
the scan enable tree against them.

Ports of the slice take a ``BUFx2_ASAP7_75t_R`` driver on every input, the
clock included, and a 10 fF load on every output. The top buffers each long
wire near the slice pin, so we expect each pin to see one buffer input and a
short stub.

Top ports and crossings
-----------------------

The budgets of the top's own functional ports are the specification's for
``func`` and ``bist``. In ``shift`` the tester drives those ports with the same
budgets, drivers and loads. We add the ones that the specification leaves to
us:

.. list-table::
   :header-rows: 1

   * - item
     - ``func``, ``bist``
     - ``shift``
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en`` delay
     - 20% of clk (222 ps)
     - 20% of clk (2 ns)
   * - bound between ``clk`` and ``pclk``, each way
     - 1000 ps
     - 5000 ps
   * - bound from ``rst_n`` and ``presetn``
     - 1000 ps
     - 5000 ps

The APB crossing samples its held words only under a synchronized handshake,
which takes at least one period of the sampling clock, so a bound below the
clk period is enough. In mission mode the resets reach only the first stage
of their synchronizers. In ``shift`` the tester drives both clocks at 10 ns
and moves the resets and the chains half a period away from the clock edges,
so both bounds are half that period. The bounds leave out clock latency and
carry no hold check. The top gives the scan ports a fifth of the period, so
that a signal that crosses the top from the west edge to an outer slice
(about 400 um) still arrives inside the slice's 60%.
