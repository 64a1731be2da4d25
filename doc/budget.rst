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

Top cells by unit
-----------------

The plan put the top's own logic at 16,000 cells at first synthesis and gave
no split by unit. Synthesis of RTL ``d0eff8b`` with the flow of commit
``010b91c`` gives 24,278 cells outside the four slices and the two register
files. The sign-off ``size`` check of run S8, which judged the layout of S6
again from the same netlist, reports 24,265. That is the figure above less the
13 tie cells. The synthesized netlist has no buffers yet,
so nothing else is taken off. The top is 8,265 cells (52%) over the plan.

The figures below come from ``make unit-cells`` on that netlist
(``build/snoop_filter/1_synth.v``, sha256 ``559c900a...``, the file that S8
read). Gates in the flat netlist carry no module name, so the target
synthesizes the top a second time with every module kept and optimized across
its borders, and writes that netlist flat with each gate named by its module
(``tools/README.rst``). The count script accepts the named netlist only when
it holds the same cells by type and the same registers as the first. It counts
cells by the hierarchy prefix of their names and fails on any cell it cannot
place in a unit. Gates that compute from more than one module stay at the top level, and
the script lists them by the units they connect.

.. list-table:: Cells of the top by unit (``make unit-cells``, RTL ``d0eff8b``)
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
     - inverters
   * - host request stage
     - ``u_host_input``
     - 1,367
     - 510
     - 367
   * - back-invalidate acknowledge
     - ``u_bi_ack``
     - 401
     - 102
     - 79
   * - device request stage
     - ``u_dev_input``
     - 309
     - 173
     - 7
   * - error responses
     - ``u_host_fault``, ``u_dev_fault``
     - 127
     - 44
     - 36
   * - in-flight table
     - ``u_inflight``
     - 3,748
     - 1,146
     - 223
   * - lookup queues
     - ``g_queue[0..3].u_queue``
     - 4,497
     - 1,208
     - 914
   * - slice links
     - ``g_link[0..3].u_link``
     - 249
     - 156
     - 18
   * - response landing
     - ``g_landing[0..3]`` (``u_host``, ``u_dev``, ``u_bi``)
     - 2,349
     - 784
     - 709
   * - response merge
     - ``u_host_merge``, ``u_dev_merge``, ``u_bi_merge``
     - 682
     - 146
     - 56
   * - spill queue
     - ``u_meta.u_spill``, ``u_spill_ram``
     - 476
     - 145
     - 57
   * - refetch queue
     - ``u_meta.u_refetch``, ``u_refetch_ram``
     - 451
     - 148
     - 38
   * - metadata control
     - the rest of ``u_meta``
     - 2,797
     - 838
     - 563
   * - BIST controller
     - ``u_bist``
     - 112
     - 20
     - 18
   * - registers and APB crossing
     - ``u_apb_regs``, ``u_core_regs``
     - 609
     - 161
     - 119
   * - run control
     - ``u_ctrl``
     - 10
     - 5
     - 0
   * - reset synchronizers
     - ``u_rst_core``, ``u_rst_core_apb``, ``u_rst_apb``, ``u_rst_apb_core``
     - 14
     - 8
     - 4
   * - top level, with the request router and the ties
     - (top module)
     - 6,080
     - 30
     - 2,662
   * - total
     -
     - 24,278
     - 5,624
     - 5,870
   * - sign-off ``size`` figure (ties aside)
     -
     - 24,265
     -
     -
   * - planned
     -
     - 16,000
     -
     -

The spill and refetch rows hold the queue pointers and the register file
wrappers (BIST muxes and read capture), not the words, which are in the
``fakeregfile_128x64`` and ``fakeregfile_64x64`` macros. The request router is
a few target bits and the entry words, written in the top module itself, so
it is part of the top-level row.

The top level's 6,080 cells group as follows by what they read and feed:

- 2,625 compare a request head with the in-flight lines. 1,323 read the host
  request stage and the table, 1,302 the device request stage and the table,
  and all of them feed the table, the lookup queues and the stages.
- 1,085 read only the table's registers and feed the same units.
- 515 more lie between the request stages, the table and the queues (the go
  decision and the router).
- 341 drive the slice pins from the queues, the slice links and the
  acknowledge check.
- 468 sit between metadata control and the two register files.
- 1,046 are in smaller groups (response path, APB registers, output ports),
  with the 30 top-level registers and the 13 ties.

So the first three groups, 4,225 cells, belong to the in-flight table, which
comes to about 7,970 cells with its module.

Where the count exceeds the plan
--------------------------------

In-flight table, about 7,970 cells or 250 an entry. Each of the 32 entries
holds a 34-bit line (1,088 registers), a write mux that takes either head's
line, and two equality compares, one for each head, because the match and the
stall are decided in one cycle against both heads. These 2,176 bit compares
and the inverters on the line registers make up most of the 3,710 top-level
cells that read the table. This is what the function needs, and the table
alone is half of the planned total.

Lookup queues, 4,497 cells. Each slice has 4 slots of 56 bits (op, line, tag
and in-flight id) and a 57-bit output register to the slice pins, so the four
queues hold 1,124 bits in flops. Every slot bit has a write mux from either
head, and the output takes the oldest of four slots or a head that bypasses
them. Both heads can enter the same queue in one cycle, so both write paths
are needed.

Inverters on register outputs, 4,613 cells. Synthesis keeps every register
at the polarity of the RTL, because the sign-off checks pair registers with
the RTL by name. The kit's flops have only an inverted output, so most
registers drive an inverter before their first reader (``inverters on a
register output`` in the report). They are spread over the units, as the
inverters column shows. This is 19% of the top and is larger than the function
needs. With free polarity, synthesis could
store the complement in many of these registers.

Response landing, 2,349 cells. Each slice result channel lands in a small
queue that gives the slice a ready from a flop: 2 entries of 35 bits for host
results, 2 of 27 bits for device results and 1 of 60 bits for
back-invalidates, 736 data bits in all. The results already wait in the
slice's own output queues, so the landing is not needed by the function. It
is the cost of driving every slice input from a flop, the ready included,
which the split of each path between the top and the slice assumes.

Metadata control, 2,797 cells. It lands each slice's ordered channel (2
entries of 39 bits a slice, 781 cells with their control) for the same reason
as the response landing, keeps an open bit
and the 5-bit ``seq`` of each outstanding read for every pending entry of
every slice (4 times 15 entries, 360 registers), and looks up that state on
every response. The 300 ``seq`` registers serve only to check the memory
controller's response order and raise ``protocol_error``. They are required by
the specification but not by tracking.

Host request stage, 1,367 cells. The buffer holds 8 requests of 53 bits, one
for each credit (424 registers), behind the 65-bit port register.

Pending-table depth. The back-invalidate acknowledge check (401 cells) and
metadata control keep state for every pending entry of every slice, so they
grow with ``PENDING_DEPTH`` (15) as well as the slices do.

The other units are near what their function needs. The BIST controller is
112 cells, the APB registers and crossing 609, run control 10 and the reset
synchronizers 14. Nothing was padded or cut to meet the estimate.
