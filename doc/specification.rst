Specification
=============

Anglerfish-SF is a two-level host-ownership snoop filter for the coherent
device-memory port of an accelerator. The host caches lines of the
accelerator's attached memory. The filter tracks which of those lines the host
may hold, answers host requests with grants, and makes the host give up a line
before the device uses it. It is built in ASAP7 for 900 MHz as four identical
hardened slices (``snoop_slice``, instances ``u_slice0`` to ``u_slice3`` from
west to east) and a top (``snoop_filter``). The ports, fields, registers and
neighbour rules are in the interface document; this note gives the behaviour
behind them.

Tracking
--------

Each slice tracks the lines whose line address bits [1:0] equal its number.
A slice holds 256 sets of 8 ways. A way holds a 24-bit tag, a 2-bit host state
and 6 check bits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - 0 invalid
     - the way tracks nothing
   * - 1 shared
     - the host may hold a shared copy
   * - 2 exclusive
     - the host may hold the line exclusive, possibly modified
   * - 3 poisoned
     - the way held an uncorrectable error; its line is unknown

When a host request needs a way and the set has none free, the slice evicts a
victim way. It does not back-invalidate the host. It spills the victim's state
into the line's metadata in device memory (``WriteShared`` or
``WriteExclusive``). When a device access misses the filter, the slice refetches
that metadata (``Read``) and acts on the state that it returns.

Operations
----------

Host requests
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 50 18

   * - op
     - filter state
     - action
     - response
   * - ``RdShared``
     - hit, any state
     - way set to shared (tag write only if it changes), PLRU touched
     - ``GrantShared``
   * - ``RdOwn``
     - hit, any state
     - way set to exclusive (tag write only if it changes), PLRU touched
     - ``GrantExclusive``
   * - ``RdShared``, ``RdOwn``
     - miss
     - a victim way is chosen; a valid victim is spilled; the way gets the new
       tag with shared or exclusive; PLRU touched
     - ``GrantShared``, ``GrantExclusive``
   * - ``Evict``
     - hit
     - way set to invalid
     - ``EvictDone``
   * - ``Evict``
     - miss
     - ``WriteClear`` of the line's metadata, since it may have been spilled
     - ``EvictDone``

Victim choice, in order: the lowest-numbered invalid way; else the tree-PLRU
victim; else, when that way is excluded, the lowest-numbered way that is not.
The PLRU tree of a set has bit 0 at the root, bits 1 and 2 for the halves and
bits 3 to 6 for the pairs. A bit at 0 points the victim to the lower-numbered
ways, and a touch points every bit on the way's path away from it. A touch
that leaves the tree as it was is not written. ``Evict`` does not touch the
tree.
A way is excluded when it is poisoned, or when an open pending entry holds it
(a back-invalidate of a tracked line). If every way is excluded, the lookup is
retried later. A hit with no state change writes the PLRU macro alone.

Device requests
~~~~~~~~~~~~~~~

A device request first checks the set. In order:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - condition
     - action
     - response
   * - the set has a poisoned way
     - back-invalidate, reason 3, ``held`` 0
     - ``DoneAfterBI``
   * - hit, exclusive
     - back-invalidate, reason 1 for ``Read``, else 0
     - ``DoneAfterBI``
   * - hit, shared, ``Read``
     - none (a plain hit)
     - ``DoneShared``
   * - hit, shared, ``Write`` or ``ReadOwn``
     - back-invalidate, reason 0
     - ``DoneAfterBI``
   * - miss, ``tracking_lost`` set
     - back-invalidate, reason 2, ``held`` 0, no refetch
     - ``DoneAfterBI``
   * - miss
     - refetch; then decide on the returned state as below
     -

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - refetched state
     - action
     - response
   * - none
     - none
     - ``Done``
   * - shared, ``Read``
     - none
     - ``DoneShared``
   * - shared, ``Write`` or ``ReadOwn``
     - back-invalidate, reason 2, ``held`` 1
     - ``DoneAfterBI``
   * - exclusive, or unreadable
     - back-invalidate, reason 2, ``held`` 2
     - ``DoneAfterBI``

After a back-invalidate is acknowledged, the slice runs an update pass. It
invalidates the way whose tag matches the line, if there is one, and sends
``WriteClear`` for the line. Only then does it send the device response. The
update finds the line by its tag, not by a way number. A device hit in a set
with a poisoned way reports the hit way in ``way``, and that way is held
against victim choice like any other tracked line under back-invalidate.

The slice counts a ``BIAck`` only for an entry whose back-invalidate has been
sent and whose line matches, a refetch result only for an entry that waits for
one, and a delivery report only for an entry whose device response has been
sent. Anything else, an entry number beyond the table included, pulses
``proto_err`` and is ignored. The top keeps a back-invalidate open from its
transfer on ``host_bi_`` until the device response of its entry has been
delivered, and checks the ``BIAck`` fields that it can (tag bits [15:7], line
bits [45:34], the slice in line bits [1:0] and that the ``bi_id`` is open).

Device lookups do not touch the PLRU state.

Pending table
-------------

Each slice has a pending table of ``PENDING_DEPTH`` entries (15, within the
8 to 24 that the architecture allows). The depth was chosen at the first
synthesis as the one that brings a slice nearest its planned 22,000 cells
(22,188 cells at 15, 22,783 at 16). An entry owns a line while an operation on it is open:

- a device miss waiting for its refetch;
- a back-invalidate waiting for its acknowledgement, and the update after it;
- a device response that the slice has sent, until it transfers on
  ``dev_rsp_`` (the top reports the transfer to the slice);
- a lookup parked behind another entry of its line.

A lookup of either port whose line matches an open entry parks in an entry of
its own, behind the last open entry of that line. When an entry ends, the one
parked behind it is replayed through the slice pipeline, as the same lookup.
Lookups to one line are therefore served in the order that they reached the
slice. A lookup that ends as a plain hit or a host grant takes no entry. A
lookup that needs an entry when none is free, or a victim when none is
eligible, is retried from a retry buffer of eight lookups in the slice. The
slice never drops a lookup and never stalls its pipeline after the tag read.
Three rules keep it so:

- A lookup whose match finds that the entry it would park behind has ended,
  or ends in the same cycle, is replayed at once instead of parking.
- The scheduler starts a tag read only while the retry buffer has a free slot
  for it and for every lookup already between its tag read and its result.
- The scheduler starts a tag read only while each output queue (host result,
  device result, back-invalidate, metadata channel) has room for what the
  operation may send and for everything already in flight.

A device lookup that takes an entry, as a miss, a back-invalidate or a parked
lookup, hands its line to the pending table. The slice then releases its
in-flight entry at the top. A host lookup keeps its in-flight entry until its
response transfers, parked or not.

A host lookup touches the PLRU tree at its result, so a slice applies its
touches in the order in which its host lookups end. That is also the order of
its host results on ``hr_`` and of their responses on ``host_rsp_``. A lookup
that parks or waits in the retry buffer touches the tree only when its replay
or retry ends. Host lookups of its set that end in the meantime touch the tree
first, whether they arrived before it or after.

Head-of-line limit. A port stalls only at its input stage: for an in-flight
match, for a full per-slice queue at the top, or for a full response path.
The per-slice queue of the top holds four requests and the slice takes one a
cycle while it has input credits. A slice whose pending table is full keeps
accepting lookups; those that need an entry wait in its retry buffer, and only
once that buffer and the input queue are full does the slice stop taking
lookups. The ports then stall when that slice's per-slice queue is full, which
also holds requests to the other slices behind them.

Top
---

The top holds the input stages, the request router, the in-flight table, the
per-slice queues, the spill and refetch queues with the metadata arbiter, the
response merge, the BIST controller and the APB registers.

Input stages. The host buffer holds 8 requests, one for each credit. A
``BIAck`` bypasses it and goes straight to its slice. The device buffer holds 2
requests behind a registered ``dev_req_ready``. A request with an address
outside the window, or a device request with the reserved op, is answered
``Error`` by the top without a lookup and takes no in-flight entry.

In-flight table. It holds 32 entries, each a line address. In each cycle it
compares the host and device heads with every valid entry and with each other,
and decides in that cycle which head allocates and which stalls. A head whose
line matches a valid entry stalls. When both heads carry the same line and no
entry matches, priority alternates between the ports on each such tie. A head
also stalls when the table is full or its per-slice queue is full. The stall
holds the input stage only, never a port signal. An entry is freed when the
host response transfers (host requests), when the device response transfers
(device lookups that took no pending entry), or when the slice releases it
(device lookups that took one).

Spill and refetch queues. Each slice sends its spills, clears and refetches to
the top on one ordered channel. Writes go into the spill queue (128 entries on
``fakeregfile_128x64``) and reads into the refetch queue (64 entries on
``fakeregfile_64x64``). A refetch records the spill queue's write pointer as it
is written, which is after every older spill from its slice. The metadata
arbiter sends the refetch at the head of its queue once every spill older than
that pointer has been sent, and otherwise the spill at the head of the spill
queue. A refetch therefore never overtakes a spill of its own line. While the
refetch queue holds an entry, spills are sent only against a head refetch that
is present and still waiting, so spills pause for the cycles in which the
refetch queue's first word is read. ``seq`` counts requests in issue order.
A metadata response with a wrong ``seq``, a reserved status, or for an entry
with no open read sets ``protocol_error`` and is still passed on.

Response merge. Slice results reach ``host_rsp_``, ``dev_rsp_`` and
``host_bi_`` through small queues, round robin between the slices, with
back-pressure to the slices. The top's own ``Error`` responses join the same
queues.

Slice pipeline
--------------

The host-hit path by clock edge, counting the macro's own sampling edge:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - edge
     - where
     - work
   * - 1
     - top
     - host request captured at the port
   * - 2
     - top
     - in-flight match, stall, allocation, slice select
   * - 3
     - slice
     - input register near the slice pins
   * - 4
     - slice
     - macro samples the address, driven from the input register through the
       scheduler and the BIST mux
   * - 5
     - slice
     - read data captured straight from ``rd_out``
   * - 6
     - slice
     - SEC-DED check and correction of eight ways
   * - 7
     - slice
     - tag compare, hit way, host state, victim choice, pending-table match
   * - 8
     - slice
     - result, write-back, pending-table entry, spill message
   * - 9
     - top
     - response merge
   * - 10
     - top
     - ``host_rsp_`` output register

A host hit without contention therefore takes 10 cycles from the port to the
port, against the bound of 11.

The scheduler picks one operation a cycle for the tag read: an update pass,
then a replay, then a retry, then a new lookup, and while none of them can
go, the write-back of an earlier operation uses the macros. A write-back has
priority over any read of the same macro. Writes are a read-modify-write of
one or more tag words (two ways a word, no write mask) and of the PLRU word
(four sets a word). An operation whose set has a tag write still in flight,
or a host lookup whose PLRU word has a write still in flight, waits in the
scheduler until that write is done. No data is forwarded.

Memories and ECC
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - use
     - macro
     - count
     - word
   * - tag ways
     - ``fakeram_256x64``
     - 4 a slice
     - macro ``m`` holds ways ``2m`` (bits [31:0]) and ``2m+1`` (bits
       [63:32]) of the set at the set's address
   * - PLRU
     - ``fakeram7_64x28``
     - 1 a slice
     - 7 tree bits for each of four sets; set ``s`` sits at address
       ``s[7:2]``, bits ``[7*s[1:0]+6 : 7*s[1:0]]``
   * - spill queue
     - ``fakeregfile_128x64``
     - 1
     - one metadata write
   * - refetch queue
     - ``fakeregfile_64x64``
     - 1
     - one metadata read and the spill pointer it waits for

A way word is ``{check[5:0], state[1:0], tag[23:0]}``. The code is an
extended Hamming code over the 26 data bits: it corrects one bit and detects
two. The all-zero word is a valid invalid way. Each lookup checks all eight
ways. A corrected way is counted and its word is written back in the lookup's
own write-back. A way with an uncorrectable error is counted and rewritten as
poisoned (tag 0, state 3, valid check bits). A poisoned way never hits and is
never a victim. Software clears the mark with ``POISON_CLEAR``.

Each macro wrapper (``tag_ram``, ``plru_ram``, ``queue_ram``) holds the BIST
2:1 mux on every macro input and nothing else between the last functional
logic and the macro. Read data goes straight to a capture flop in the wrapper,
which feeds both the function and the BIST comparator.

Initialization
--------------

After reset, and after BIST, each slice writes every set as invalid with
valid check bits (256 cycles) and clears the PLRU words (64 cycles, in the
same window). No request port accepts a transfer until every slice has ended
its initialization: ``host_req_credit`` stays low and ``dev_req_ready`` stays
low. Both events lose ownership that the host may still hold, so both set
``tracking_lost``. While it is set, every device miss is back-invalidated
without a refetch. Software clears it once the host holds no device lines.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - use
   * - ``clk``
     - 1111 ps
     - core, slices, BIST
   * - ``pclk``
     - 10 ns
     - APB; asynchronous to ``clk``
   * - ``clk``, ``pclk`` in ``shift``
     - 10 ns each
     - scan shift from the tester

Each reset is synchronized, both its assertion and its release, by a
two-flop synchronizer in every domain that it reaches. Every other flop has a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. In test mode the raw resets bypass the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - reset
     - effect
     - minimum length
   * - ``rst_n``
     - clears the core domain: lookups stop, all tracking state and every
       queue are dropped, ``tracking_lost`` is set and initialization runs
       after release. It also resets the core half and the ``pclk`` half of
       the APB crossing. APB keeps answering: an access to a ``core`` register
       during the reset completes with ``apb_pslverr``, and one in progress
       when the reset arrives ends with ``apb_pslverr``.
     - 50 ns
   * - ``presetn``
     - clears the APB registers and both halves of the APB crossing. Lookups
       run on; a core register access in progress is abandoned and has no
       effect.
     - 50 ns

A reset that enters the other, running domain is synchronized there on
assertion too, so its flops leave their state at a clock edge of their own.
The crossing's core half takes ``presetn`` about three ``clk`` cycles after it
falls, and the ``pclk`` half about two ``pclk`` cycles after it falls, so the
core half is reset before the ``pclk`` half's handshake signals change. The
minimum length of 50 ns covers two ``pclk`` cycles and two ``clk`` cycles of
synchronizer, the handshake in flight and margin.

APB access to core registers
----------------------------

An access to a ``core`` register raises a request level in the ``pclk``
half, with address, write flag and data held in ``pclk`` flops. The core half
synchronizes the request, performs the access on its rising edge, holds read
data and error in ``clk`` flops and raises an acknowledge level. The ``pclk``
half synchronizes the acknowledge, completes the APB transfer with the held
read data, and drops the request; the core half then drops the acknowledge.
The held data changes only while the other side waits, so it is sampled under
the synchronized handshake and crosses without synchronizers of its own.

Memory BIST
-----------

Software starts BIST with ``CONTROL`` bit 0. The start is refused, and
``bist_refused`` set, unless initialization has ended and every table and
queue is empty (in-flight table, per-slice queues, spill and refetch queues,
response queues, and each slice's input queue, pipeline, retry buffer,
pending table and output queues). The port buffers and credit counts are not
part of this and are not reset by BIST: a host request sent on a credit that
the host already holds during BIST waits in the host buffer, and
``dev_req_ready`` stays low until initialization ends after BIST.

The controller runs March C- on all 22 macros at once:
``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}``, with solid
backgrounds of all zeros and all ones. Each element steps through 256
addresses. A macro with fewer words ignores the addresses that it does not
have. One operation takes one cycle, so the march takes 2,560 operation
cycles. The controller broadcasts operation, address and background through a
register at each slice boundary and another next to each macro. Each macro has
its own comparator and sticky fail bit in its wrapper. When the march ends,
``bist_done`` is set, every queue pointer is reset, ``tracking_lost`` is set
and the slices initialize as after reset. ``BIST_FAIL`` then gives each
macro's result.

Scan
----

Scan has 12 chains in each slice and 12 in the top's own logic, at most 500
flops each and within 10% of one another at each level. The slices' 48 chains
come out as top ports. In ``shift`` mode both clocks run at 10 ns from the
tester. A chain that passes between ``pclk`` and ``clk`` flops does so
through a lockup latch. The reset synchronizer flops are not on chains.

Slice ports
-----------

All slice ports sit on the slice's south edge. The top drives each input from
a flop and takes each output into a flop.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset, already synchronized, synchronous, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains
   * - ``lk_valid``
     - in
     - 1
     - a lookup
   * - ``lk_op``
     - in
     - 3
     - 0 ``RdShared``, 1 ``RdOwn``, 2 ``Evict`` (host); 4 ``Read``,
       5 ``Write``, 6 ``ReadOwn`` (device)
   * - ``lk_line``
     - in
     - 32
     - line address bits [33:2]: tag [31:8], set [7:0]
   * - ``lk_tag``
     - in
     - 16
     - request tag (device tags use [13:0])
   * - ``lk_ifid``
     - in
     - 5
     - in-flight entry
   * - ``lk_credit``
     - out
     - 1
     - one input queue slot freed; the top starts with 8 credits
   * - ``ack_valid``, ``ack_entry``, ``ack_line``
     - in
     - 1, 5, 32
     - a ``BIAck`` for a pending entry, with its line
   * - ``mr_valid``, ``mr_entry``, ``mr_state``
     - in
     - 1, 5, 2
     - refetch result (unreadable already mapped to exclusive)
   * - ``dv_valid``, ``dv_entry``
     - in
     - 1, 5
     - the device response of a pending entry has transferred
   * - ``rl_valid``, ``rl_ifid``
     - out
     - 1, 5
     - release of an in-flight entry; always accepted
   * - ``hr_valid``, ``hr_ready``
     - out, in
     - 1, 1
     - host result handshake
   * - ``hr_code``, ``hr_tag``, ``hr_prior``, ``hr_hit``, ``hr_corrected``,
       ``hr_set``, ``hr_ifid``
     - out
     - 2, 16, 2, 1, 1, 8, 5
     - host result fields (as on ``host_rsp_``) and in-flight entry
   * - ``dr_valid``, ``dr_ready``
     - out, in
     - 1, 1
     - device result handshake
   * - ``dr_code``, ``dr_tag``, ``dr_ifid``, ``dr_pend``, ``dr_entry``
     - out
     - 2, 14, 5, 1, 5
     - device result; ``dr_pend`` says that a pending entry waits for the
       transfer (report it on ``dv_``), otherwise the in-flight entry is freed
       on the transfer
   * - ``bi_valid``, ``bi_ready``
     - out, in
     - 1, 1
     - back-invalidate handshake
   * - ``bi_reason``, ``bi_held``, ``bi_entry``, ``bi_way``, ``bi_dev_op``,
       ``bi_dev_tag``, ``bi_line``
     - out
     - 2, 2, 5, 3, 2, 14, 32
     - back-invalidate fields (``bi_dev_op`` as on ``dev_req_``)
   * - ``mq_valid``, ``mq_ready``
     - out, in
     - 1, 1
     - ordered metadata channel handshake
   * - ``mq_op``, ``mq_entry``, ``mq_line``
     - out
     - 2, 5, 32
     - op as on ``meta_req_``, pending entry of a ``Read``, line
   * - ``tracking_lost``
     - in
     - 1
     - level from the top
   * - ``init_start``
     - in
     - 1
     - pulse: initialize again (after BIST)
   * - ``init_done``, ``idle``
     - out
     - 1
     - initialization ended; slice holds no operation
   * - ``ecc_corrected``, ``ecc_uncorrectable``, ``proto_err``
     - out
     - 1 each
     - one-cycle pulses to the top's counters and status
   * - ``inj_arm``, ``inj_macro``, ``inj_double``, ``inj_bit_a``, ``inj_bit_b``
     - in
     - 1, 2, 1, 6, 6
     - error injection for this slice
   * - ``inj_done``
     - out
     - 1
     - pulse: the injection took place
   * - ``pc_valid``, ``pc_ready``, ``pc_set``
     - in, out, in
     - 1, 1, 8
     - poison clear of one set
   * - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_bit``,
       ``bist_cmp``, ``bist_exp``, ``bist_clear``
     - in
     - 1 each, ``bist_addr`` 8
     - BIST broadcast, registered at the slice boundary
   * - ``bist_fail``
     - out
     - 5
     - sticky fail bits: tag macros 0 to 3, PLRU macro
