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

Victim choice, in order: (1) the lowest-numbered invalid way; (2) else the
tree-PLRU victim; (3) else, when that way is excluded, the lowest-numbered way
that is not. The PLRU tree of a set has bit 0 at the root, bit 1 for ways 0
to 3, bit 2 for ways 4 to 7, and bits 3 to 6 for ways 0-1, 2-3, 4-5 and 6-7. A
bit at 0 points the victim to the lower-numbered ways, and a touch points
every bit on the way's path away from it. A touch that leaves the tree as it
was is not written. ``Evict`` does not touch the tree.

A way is excluded when it is poisoned, or while the back-invalidate of a
device hit on it waits for its acknowledgement and its update. Step 1 takes an
invalid way even while an open entry holds it. This is harmless, because the
update finds its line by tag. The only invalid way that step 1 passes over is
an excluded way that ``POISON_CLEAR`` has rewritten as invalid. If every way
is excluded, the lookup is retried later. A hit with no state change writes
the PLRU macro alone.

Device requests
~~~~~~~~~~~~~~~

A device request first checks the set. In order:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - condition
     - action
     - response
   * - the set has a poisoned way, including one that this lookup finds
       uncorrectable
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
sent and not yet acknowledged and whose line matches, a refetch result only
for an entry that waits for one, and a delivery report only for an entry whose
device response has been sent. Anything else, an entry number beyond the table
included, pulses ``proto_err`` and is ignored. The top keeps a back-invalidate
open from its transfer on ``host_bi_`` until the device response of its entry
has been delivered, and checks the ``BIAck`` fields that it can (tag bits
[15:7], line bits [45:34], the slice in line bits [1:0] and that the
``bi_id`` is open). A second ``BIAck`` for one back-invalidate sets
``protocol_error`` and is ignored.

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
eligible, is retried from a retry buffer of eight lookups in the slice. A
replayed lookup that finds no eligible victim keeps its entry and is held
there, taking no tag read, until an entry ends or an update or clear pass
completes, since only those can free a way. The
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
in-flight entry at the top. A device lookup keeps one entry from its refetch
to its response, so its ``bi_id`` names the entry of its refetch. A host
lookup keeps its in-flight entry until its response transfers, parked or not.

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

Lookup rate. The filter takes one host and one device lookup a cycle, and must
keep at least 990 of each in 1000 cycles on the bench's workload. There both
ports offer a request in every cycle after 4,096 host lines have been filled,
at a memory latency of 24 cycles.

- Host mix: 98.5% ``RdShared`` hits, 0.5% ``RdOwn`` of shared lines, 0.5%
  ``Evict`` and 0.5% refills.
- Device mix: 50% reads of host-shared lines, 49.7% misses on lines that the
  host never held and 0.3% writes of host-held lines.
- Back-invalidates stay under 0.5% of cycles and metadata requests under 0.8
  a cycle.

The rate holds for addresses spread over the slices and sets, with the misses
within the metadata port and the pending tables. Lookups of one set within the
write-back window wait, and lower it.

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
also stalls when the table is full or its per-slice queue is full. An
``Error`` head does not wait for a free entry. The stall holds the input stage
only, never a port signal. An entry is freed when the host response transfers
(host requests), when the device response transfers (device lookups that took
no pending entry), or when the slice releases it (device lookups that took
one).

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
never a victim.

A ``POISON_CLEAR`` write clears one set of one slice. The clear rewrites the
poisoned ways of the set as invalid, and a set without a poisoned way is left
as it is. The host may still hold the line that a poisoned way tracked, which
its tag no longer names, so every ``POISON_CLEAR`` write that the core
register block takes sets ``tracking_lost`` (Initialization), whether or not
the set holds a poisoned way. The bit reaches the slices ahead of the clear,
so no lookup sees the cleared set before it sees the bit. No register names
a poisoned set, so software clears every set of every slice. After an
uncorrectable error, software therefore:

- writes ``POISON_CLEAR`` for each of the 256 sets of each slice
- has the host give up its device lines
- then clears ``tracking_lost``.

A host miss to a set whose eight ways are all poisoned waits for the clear,
and the host port stops once its credits are spent.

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
low.

Reset and the end of BIST lose ownership that the host may still hold, and so
does a poison clear (Memories and ECC). Each of them sets ``tracking_lost``.
While it is set, every device miss is back-invalidated (reason 2) without a
refetch. Software clears the bit with a ``CONTROL`` write once the host holds
no device lines.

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
       run on. A core register access in progress is abandoned, and a write
       may already have taken effect (APB access to core registers).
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
synchronizes the request and performs the access at the ``clk`` edge at which
it sees it, about three ``clk`` cycles after the request rises. At that edge
it holds read data and error in ``clk`` flops and raises an acknowledge level.
The ``pclk`` half synchronizes the acknowledge, completes the APB transfer
with the held read data about three ``pclk`` edges after the acknowledge
rises, and drops the request. The core half then drops the acknowledge. The
held data changes only while the other side waits, so it is sampled under the
synchronized handshake and crosses without synchronizers of its own.

A ``presetn`` that falls between the core half's access and the APB
completion leaves a write done (a BIST start, a cleared counter, an armed
injection or a cleared set), and the APB transfer never completes.

Memory BIST
-----------

Software starts BIST with ``CONTROL`` bit 0. The start is refused, and
``bist_refused`` set, unless initialization has ended and every table and
queue is empty (in-flight table, per-slice queues, spill and refetch queues,
response queues, and each slice's input queue, pipeline, retry buffer,
pending table and output queues). A start while BIST runs is refused too.
The port buffers and credit counts are not part of this and are not reset by
BIST: a host request sent on a credit that the host already holds during BIST
waits in the host buffer, and ``dev_req_ready`` stays low until initialization
ends after BIST.

The controller runs March C- on all 22 macros at once:
``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}``, with solid
backgrounds of all zeros and all ones. Each element steps through 256
addresses. A macro with fewer words ignores the addresses that it does not
have. One operation takes one cycle, so the march takes 2,560 operation
cycles. The controller broadcasts operation, address and background through a
register at each slice boundary and another next to each macro. Each macro has
its own comparator and sticky fail bit in its wrapper. When the march ends,
``bist_done`` is set, every queue pointer is reset, ``tracking_lost`` is set
and the slices initialize as after reset. BIST does not reset ``seq``.
``BIST_FAIL`` then gives each macro's result.

The length follows from the march and the registers on its way. The core
half takes the start write at a ``clk`` edge, and ``dev_req_ready`` falls at
the next edge. It is then low for exactly 2,830 ``clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycles
     - what
   * - 2,560
     - the march, one operation a cycle
   * - 8
     - the drain: the test enable holds while the last reads pass the
       broadcast registers at the slice boundary and at the macro, the macro,
       the capture flop and the comparator, and the fail bits reach
       ``BIST_FAIL``
   * - 1
     - the controller's end of the march, which sets ``bist_done``
   * - 3
     - the top's ``init_start`` pulse, the register at the slice boundary and
       the slice's input register
   * - 256
     - the slices' initialization
   * - 2
     - ``init_done`` from the slice's output flop and from the top's capture
       flop; the device port raises ``dev_req_ready`` at the edge that ends
       the second

``bist_done`` is set once the first three rows (2,569 cycles) have passed.
A ``STATUS`` read that shows it adds the crossings of the start write and of
the read, which depend on the phase of ``pclk``, so a time measured over APB
only bounds the march from above.

Scan
----

Scan has 12 chains in each slice and 12 in the top's own logic, at most 500
flops each and within 10% of one another at each level. The slices' 48 chains
come out as top ports. In ``shift`` mode both clocks run at 10 ns from the
tester. A chain that passes between ``pclk`` and ``clk`` flops does so
through a lockup latch. The reset synchronizer flops are not on chains, and
neither are the top's spare flops (Spare cells).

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

Floorplan
---------

The floorplan follows the data flow. Every request enters on the top's south
edge, crosses the logic band to the south edge of one slice, climbs the slice
to its macros and comes back the same way. Each level therefore keeps its
pins on the edge that faces the next stage of that flow, and its macros where
their pins face the logic that drives them.

Layout figures below come from the routed databases of R3 (slice) and R4
(top), built by the flow of commit 010b91c on RTL 7d0c3d3 (RTL d0eff8b
synthesizes to the same netlists). We read them from the stage logs and the
final DEF of each level unless a run is named.
Utilization counts standard cells with taps, but without fill and decap,
plus macros, over the core.

Slice outline
~~~~~~~~~~~~~

The slice is a 1:2 tall rectangle at 54% utilization, with its core inset
1.08 um (four rows) on every side. Scan replacement follows the floorplan, so
the outline is sized from the synthesized netlist with every plain flop
counted at the area of its scan twin (``DFFHQNx1`` to ``x3`` become
``SDFHx1`` to ``x3``).

- Scanned cell area 3,544.8 um2, macro area 2,896.7 um2 (four
  16.72 x 42.00 um tag macros and one 14.63 x 6.00 um PLRU macro).
- Core area needed: (3,544.8 + 2,896.7) / (0.54 - t) um2, where t is the
  share of the core that the taps take.
- For a die of W x 2W with a 1.08 um inset, the core is
  (W - 2.16)(2W - 2.16) = 2W² - 6.48W + 4.67 um2, and W is rounded to a
  multiple of 0.27 um.
- A first pass at t = 0 gives W = 78.84 um. Its taps take 0.43% of the core.
  The second pass gives W = 79.16 um, rounded to 293 x 0.27 = 79.11 um.

The die is 79.11 x 158.22 um and the core 76.95 x 156.06 um (12,008.8 um2).
The floorplan reads 54.07% with the taps at 0.43%. Placement then fills
41.4% of the free rows with cells, at a placement density of 0.51.

The outline was frozen with the RTL, and the floorplan script now sets it
rather than sizing it. The gated netlist of release 1.3 scans to 3,563.2 um2,
18 um2 more, which the sizing would have rounded up to 79.38 um. In the
frozen outline it reads 54.22%, and the script stops if the share strays 2
points from 54%.

Slice macros
~~~~~~~~~~~~

The kit's SRAMs have all their signal pins on the west edge of the unrotated
macro. The four tag macros stand in two columns of two against the west and
east core edges in the northern part. The west column is mirrored (``MY``),
so every tag macro's pins face the central spine, where the address, capture,
ECC, compare and write-back logic sits. The PLRU macro sits in the spine
against the north edge, centred, with its pins facing west. The pending
table, the input registers and the output queues fill the full width of the
southern part, next to the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 8 14

   * - instance
     - macro
     - lower left, upper right (um)
     - orient
     - pins face
   * - ``g_tag[0].u_tag.u_macro``
     - ``fakeram_256x64``
     - (1.080, 115.104), (17.800, 157.104)
     - MY
     - east
   * - ``g_tag[1].u_tag.u_macro``
     - ``fakeram_256x64``
     - (1.080, 72.624), (17.800, 114.624)
     - MY
     - east
   * - ``g_tag[2].u_tag.u_macro``
     - ``fakeram_256x64``
     - (61.310, 115.104), (78.030, 157.104)
     - R0
     - west
   * - ``g_tag[3].u_tag.u_macro``
     - ``fakeram_256x64``
     - (61.310, 72.624), (78.030, 114.624)
     - R0
     - west
   * - ``u_plru.u_macro``
     - ``fakeram7_64x28``
     - (32.240, 151.104), (46.870, 157.104)
     - R0
     - west

The spine between the columns is 43.5 um wide. The two macros of a column
stand 0.48 um (ten M4 tracks) apart. A macro pin lies 48 nm inside the macro
edge, and the M4 obstruction of an abutting macro counts as wide metal,
which needs 72 nm of spacing. Each position is asked one M4 track low,
because macro placement moves each macro onto the tracks.

Slice pins
~~~~~~~~~~

All 367 signal ports sit on the south edge, on M5, at least four tracks
apart. At the default of two tracks the pins gathered at the two corners, and
the top's wires into neighbouring slices overflowed the horizontal layers at
the channel mouths. The order along the edge was set by the pin placer from
the first placement of release 1.0. Since release 1.3 every pin is made on
that shape from a table of release 1.2's routed slice
(``flow/snoop_slice/pins_released.tsv``, as the top's pins are), because the
gated netlist had moved 185 of the 367. The same order holds in all four
copies. In the routed slice it runs west to east as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - x (um)
     - ports
   * - 0.7 to 23.6
     - host results (``hr_``), lookup inputs (``lk_``), ``lk_credit``, poison
       clear (``pc_``), ECC pulses, ``idle``
   * - 22.0 to 39.3
     - BIST broadcast (``bist_``), ``init_start``, ``init_done``,
       ``test_mode``, ``rst_n``, ``clk`` (38.75), ``scan_en``
   * - 35.1 to 59.3
     - device results (``dr_``), metadata channel (``mq_``), error injection
       (``inj_``)
   * - 55.4 to 66.8
     - ``tracking_lost``, acknowledgements (``ack_``), refetch results
       (``mr_``), delivery reports (``dv_``)
   * - 58.3 to 78.3
     - back-invalidates (``bi_``), ``proto_err``

Host ports are thus at the slice's west end and back-invalidate ports at its
east end, in the same sense as ``host_req_``, ``host_bi_`` and ``dev_`` on
the top's south edge. Each chain's ``scan_in`` and ``scan_out`` sit at the
middle of the strip of flops that the chain serves, so the 24 scan ports are
spread along the whole edge. The release ports (``rl_``) are spread too.

Top outline
~~~~~~~~~~~

The four slices stand in a row along the north edge with equal 10 um channels
between them and half a channel at each end. The row sets the width, the die
is 1.3 times as wide as it is tall, and the logic band takes the rest of the
height along the south.

- Row: 4 x 79.11 + 3 x 10 + 10 = 356.44 um, plus the 2 x 1.08 um inset,
  358.60 um.
- Height: 358.60 / 1.3 = 275.85 um, rounded up to a multiple of 2.7 um
  (ten rows), 278.10 um.
- Width: 1.3 x 278.10 = 361.53 um.

The die is 361.53 x 278.10 um and the core 359.37 x 275.94 um. Each end gap
is asked at 6.465 um. After the blocks are moved onto the tracks, the end
gaps measure 6.504 and 6.444 um and the channels 9.978, 10.026 and 9.978 um.
The slices' south edges lie at y = 118.752 um, so the band is 117.67 um tall
(42,290 um2).

Because the outline follows the slices, the band is sparse. The top's own
cells take 9.0% of the free rows, so the placement density sits at its
floor of 0.40, which keeps the band's logic together. With no floor the
placer spread that logic over the whole core and missed setup by 134 ps
(P3). A floor of 0.5 closed it (P4), but later packed the band under the
middle slices, whose pin wires then overflowed the horizontal layers, so the
floor was lowered to 0.40. Placement also pads every cell of the top by one site on each
side, because the packed band overflowed M2 and M4 by a track or two.

Channel width. The requirement allows at most 12 um and we took 10 um.
Each micron of channel adds 4 um to the row and about 3.1 um to the height,
so 10 um costs about 22,000 um2 of die against abutted slices. No signal
needs a channel, because every slice pin is on the south edge. The routed top
has no signal wire more than 2.3 um north of a slice's south edge, so the
channels carry only the supply grid. What they buy is distance between the
pin mouths of neighbouring slices, where the wires from the band turn
into the pins. A narrower channel was not tried.

Top macros
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 20 30 8 10

   * - instance
     - macro
     - lower left, upper right (um)
     - orient
     - pins face
   * - ``u_slice0``
     - ``snoop_slice``
     - (7.584, 118.752), (86.694, 276.972)
     - R0
     - south
   * - ``u_slice1``
     - ``snoop_slice``
     - (96.672, 118.752), (175.782, 276.972)
     - R0
     - south
   * - ``u_slice2``
     - ``snoop_slice``
     - (185.808, 118.752), (264.918, 276.972)
     - R0
     - south
   * - ``u_slice3``
     - ``snoop_slice``
     - (274.896, 118.752), (354.006, 276.972)
     - R0
     - south
   * - ``u_refetch_ram.g_rf64.u_macro``
     - ``fakeregfile_64x64``
     - (67.461, 11.088), (75.821, 39.088)
     - MY
     - east
   * - ``u_spill_ram.g_rf128.u_macro``
     - ``fakeregfile_128x64``
     - (95.821, 11.088), (104.181, 44.688)
     - R0
     - west

The slices stand against the north core edge with their pins facing the band,
unrotated, so every copy sees the same supply grid. The two register
files stand about 10 um above the south core edge, clear of the port
registers, and centred between the stretches of the edge that hold
``meta_req_`` and ``meta_rsp_``. Their pins face each other across a 20 um
channel, where the metadata arbiter sits. In the routed top the in-flight
table and the host input stage sit in the centre of the band (x 120 to 220
um), the metadata control around the register files, and the APB registers
and reset synchronizers near the west edge.

Top pins
~~~~~~~~

The seven wide interfaces sit on the south edge in the neighbours' order,
west to east. Each takes a stretch of the die width in proportion to its pin
count, and the pin placer orders the bits within a stretch. South pins use
M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 40

   * - interface
     - pins
     - stretch (um)
     - pins placed (um)
   * - ``meta_req_``
     - 50
     - 0.00 to 57.02
     - 54.29 to 56.98
   * - ``host_req_``
     - 66
     - 57.02 to 132.29
     - 126.10 to 132.24
   * - ``meta_rsp_``
     - 17
     - 132.29 to 151.68
     - 132.30 to 133.16
   * - ``host_rsp_``
     - 34
     - 151.68 to 190.46
     - 153.49 to 169.84
   * - ``host_bi_``
     - 66
     - 190.46 to 265.73
     - 219.18 to 248.75
   * - ``dev_req_``
     - 66
     - 265.73 to 341.00
     - 265.74 to 269.29
   * - ``dev_rsp_``
     - 18
     - 341.00 to 361.53
     - 341.00 to 341.90

APB, clocks, resets and test sit on the west edge, on M4 and M6, within the
stretch beside the band (y 0 to 118.75 um). ``pclk`` is at y = 47.7 um with
the resets just below it, and ``clk`` at y = 71.6 um beside ``scan_en``. The
top's own twelve chains have their ports at the middle of their strips
along the band. The 48 slice chains come out at the north end of the stretch
(y 111.5 to 118.7 um). No port sits on the north or east edge.

The stretches and orders above are how the pin placer put the pins of release
1.0, by their loads. Since the chip's floorplan is built against that
abstract, a later layout of the top keeps each signal pin on exactly its
released shape and layer. The flow makes the shapes from a table of the
released top's routed DEF (``flow/snoop_filter/pins_released.tsv``, written by
``scripts/pin_table.py``), and the floorplan and scan check holds the placed
and the routed top to the same table. The first release run of 1.2 placed the
pins again by the new netlist's loads and moved 273 of them, which is how the
rule came in.

Channels, blockages, taps and halos
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Soft placement blockages cover the three channels and both end gaps, from
  the slices' south edge to the core top. Without them the placer filled the
  channels with logic, whose wires overflowed the horizontal layers at the
  channel mouths. The clock tree and repair may still place cells there. In
  the routed top the channels hold only taps and fill.
- Taps (``TAPCELL_ASAP7_75t_R``, also the endcap) stand every 25 um in every
  row at both levels.
- In the slice, rows stop 2.16 um from every macro on all sides. At the top
  they stop 2.16 um beside every macro and 6.48 um (24 rows) below and above
  it. The strip under each
  slice is then free of cells, rails and their vias and leaves every
  horizontal layer to the wires from the slice pins, which overflowed the
  global route where the band's logic reached the slices.
- The supply grids of the macros have a 2.16 um halo at both levels.
- Routing uses M2 to M6 in the slice and M2 to M7 at the top. The global
  route keeps back 25% of M2 and M3 and 15% of the layers above. Top signals
  never cross a slice (none runs over one in the routed top).

Spare cells
~~~~~~~~~~~

From release 1.2 the top's band holds groups of spare cells, so that a small
change after hand-off can be made in the metal and via layers alone. The
stage ``2_4_spares`` places them after the power grid and before global
placement.

The kinds follow the cells that the 1.1 change took (E1). Its 373 gates and
17 registers were 86 inverters, 84 ``AO32x1``, 101 other AND-OR and OR-AND
gates, 83 AND and OR gates of two to five inputs, 13 ``NAND2x1`` and
``NOR2x1``, 6 inverting complex gates and 17 ``DFFHQNx1``, which the ECO
stage placed as their scan twin ``SDFHx1``. Synthesis built the counter's
increment from AND-OR gates, so 1.1 used no XOR. A group holds one of each
class that a small fix needs, plus an XOR, which saves three or four gates on
a counter or parity bit.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 8 62

   * - master
     - count
     - use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - inversion, the complement of a mux select
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - AND and OR functions with the inverters
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - AND and OR functions with the inverters
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - inverting complex gate, a mux with an inverter
   * - ``AO32x1_ASAP7_75t_R``
     - 1
     - hold, load or clear of a register bit, the gate that 1.1 used most
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 mux with one of the inverters (the kit has no mux cell)
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - counter and parity bits
   * - ``BUFx2_ASAP7_75t_R``
     - 2
     - a long or loaded net, or delay for hold
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register, the scan twin of the flops that synthesis uses
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every input of the group low

One group serves one register bit with a synchronous clear or load, up to
three mux bits (``AO22``, ``AO32``, and ``AOI22`` with an inverter) and one
XOR bit. A byte-wide change takes three groups or more, and a change the size
of 1.1 a dozen or more, or a functional ECO as in 1.1. A group's 14 cells are
5.89 um wide together. They stand in one row with a free site after each
cell, 6.64 um in all.

- Band. From the core's south edge at y = 1.08 um to the slices' south edge
  at 118.752 um, across the core's 359.37 um. Under the slices the rows stop
  6.48 um short, and in the channels and end gaps they run up to the slices'
  edge.
- Pitch. The groups stand on a grid of 10 columns by 3 rows, 35.94 um by
  39.22 um, each centred on the middle of its grid cell. Every point of the
  band is then within 26.6 um of a grid point. The stage takes the free
  stretch of row nearest each grid point that holds the whole group, so a
  group moves off its point where a register file or a tap stands there. We
  hold every top register to within 30 um of a group's centre, in a straight
  line.
- Total. 30 groups of 13 spares and one tie cell are 390 spares and 30 tie
  cells, 420 cells, or 1.7% of the top's 24,625 own cells of release 1.0.
  They take 48 um2, 0.1% of the band.
- Connection. Every input of a group, the flop's clock, data, scan input and
  scan enable included, is tied to the group's ``TIELOx1``. Outputs stay
  open. The flop loads no clock tree and stays off the scan chains, so the
  chains' lengths and balance are those of the logic alone. Its clock pin is
  an unclocked register pin in timing.
- Protection. Spares and tie cells are placed ``FIXED`` and marked
  don't-touch with their tie nets. Placement goes round them, and repair,
  the clock tree, hold fixing and fill leave them alone. The ECO stage's
  removal of dead logic passes them by.
- Names. A group's cells are ``spare_gNN_KIND_I`` with its tie cell
  ``spare_gNN_tie`` on net ``spare_gNN_low``, where ``NN`` counts the groups
  from the south-west corner along each row of the grid.

The floorplan and scan check holds the spares to this plan on the placed
and the routed DEF: 30 groups of the kinds above, each cell ``FIXED`` and on
the routed DEF where it stood after placement, every input on its group's tie
net and every output open, no spare on a chain, and every top register within
30 um of a group's centre. A change that takes spares names them to the
check (``--taken``), which then lets their pins leave the tie net.

A metal-only change takes spares as follows.

- The change script clears a spare's don't-touch mark, moves its inputs from
  the tie net to the change's nets and sets the mark again. Its ``[frozen]``
  table keeps ``base_layers`` and lists the spares it took under ``except``.
- A spare flop's clock joins the clock leaf net of the nearest free
  register on the same clock (one that no clock gate drives), so that it
  arrives within that leaf's skew and sees every edge. Its scan input
  and enable stay tied, so it stays off the chains. It has no reset pin, so a
  reset is built into its data with the ``AO32`` or the ``AOI22``.
- A path into a spare flop must meet the 10 ps hold margin without new
  cells. The group's two buffers are there for that, and the change's run
  record gives the path's hold slack at FF.

The slice has no spares. Its outline is sized from its own cells at 54%
utilization, and the four copies share one master, so every spare in the
slice would be four. A change in a slice is made as 1.1 was made at the
top, by a functional ECO on the slice's routed database that places new
cells in its free sites. The slice's abstract keeps its pins, and the top
then takes the slice's new views and GDS. Since the top's tree is balanced
against the slice's clock insertion, the flat timing is run again after any
slice change.

Power grid
----------

Both rails are one net each (``VDD``, ``VSS``) over the whole die, at 0.7 V
at the typical corner. The slice grid ends in M6 straps that are its supply
pins, and the top's M7 straps cross them.

.. list-table:: Slice straps
   :header-rows: 1
   :widths: 12 12 14 14 12 12 24

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     -
     - row
     -
     - every row
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 1.35
     - whole core
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 2.7
     - 1.35
     - whole core; 58 a rail, the supply pins
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 1.08
     - 0.5
     - over the PLRU macro

The tag macros' supplies are M4 bars across each macro. The core's M5 straps
pass over them and drop vias onto the bars. The PLRU macro has M5 straps of
its own at 1.08 um, joined to the M6 straps. By the assumed macro power it
draws 1 mW over 88 um2 against a tag macro's 3 mW over 702 um2, 2.7 times
the density, and with the core's straps alone over it, it stayed the worst
point of the slice.

.. list-table:: Top straps
   :header-rows: 1
   :widths: 12 12 14 14 12 12 24

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     -
     - row
     -
     - every row of the band
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 1.35
     - band
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 1.35
     - band
   * - M5, M6
     - as above
     - as above
     - as above
     - 2.7
     - 0.5
     - over the register files
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 2.7
     - 2.7
     - whole die, over the slices; 132 VDD, 133 VSS
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 12.5
     - 5.0
     - whole die; 22 a rail
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 25.0
     - 5.0
     - whole die; 15 a rail, the supply pins

Slice to top. Each slice's 58 M6 pins a rail meet the 29 M7 straps of that
rail that pass over the slice, with a via array at every crossing, so a slice
is joined at 1,682 points a rail. M7 joins M8 and M9 above. The M6 to M7 and
M8 to M9 arrays take wider cut pitches (0.078 and 0.114 um) than the
generator's own, because the kit spaces those cuts further apart.

Strap pitch. The pitches were set by the drop, one step at a time.

- Slice: with M5 and M6 at 5.4 um, the first drop run of the slice (before
  S2) read 1.28% against the slice's 0.5%, most of it at the PLRU macro.
  At 2.7 um, with the PLRU macro's own M5 straps, S2 read 0.411%.
- Top: with M7 at 10.8 um and M8 at 25 um, the flow's own estimate before S3
  was 3.6% on VDD and 4.7% on VSS against 2.5%, worst at the register files
  and in the south of the band, where no VSS bump stands within 25 um. M7
  was made four times as dense and M8 twice, for 1.1% and 2.2% by the same
  estimate. M9 kept its places, which the bumps follow.
- The band's M5 and M6 stay at 5.4 um, because at 2.7 um their via stacks
  down to the rails took the last horizontal tracks under the slices. Only
  the register files, which draw more than the logic around them, get
  2.7 um.

Bumps. The top is fed at the chip's bumps, 50 um apart both ways for each
rail over the whole die. The first VDD bump stands at (25, 25) um and the
VSS bumps half a pitch off in both directions, from (50, 50) um. Each bump
sits on the M9 strap of its rail nearest its place (x = 34.28 + 50k for VDD
and 56.08 + 50k for VSS) and feeds it at five points 4 um apart across its
16 um pad. That gives 35 bumps and 175 feed points a rail. The points are
generated from the top's power grid DEF by ``scripts/bump_sources.py`` into
``signoff/snoop_filter_bumps.toml``, which the sign-off configuration of the
top includes. A slice is analysed on its own with ideal supplies at its 58
M6 pin shapes a rail.

Drop budget. The 3% static drop a rail is split 2.5% to the top and 0.5% to
the slice, because the top carries the whole current from the bumps over
M9, M8 and M7, while the slice carries only its own from pins 2.7 um apart.
The two drops add, so ``make ir-sum`` adds the worst of each level a rail.
The sum is pessimistic, because the two worst points are far apart. The
slice's lies at its north edge, the top's in the south of the band.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 18 30 12

   * - level
     - share
     - VDD
     - VSS
     - worst at
     - run
   * - slice
     - 0.5%
     - 0.315% (2.2 mV)
     - 0.411% (2.87 mV)
     - PLRU macro, (39.6, 154.2) um
     - S5
   * - top
     - 2.5%
     - 1.439% (10.1 mV)
     - 2.126% (14.9 mV)
     - refetch register file, (71.6, 25.0) um
     - S6
   * - sum
     - 3%
     - 1.754%
     - 2.537%
     -
     - ``make ir-sum`` on S5 and S6

The drops are static, at the typical corner, with the power of the workload
run, 35.11 mW a slice (S5) and 166.7 mW for the whole top, every slice
counted at its 35.11 mW (S6). The SRAM and register-file power is only what
their Liberty and the assumed macro power give (3 mW for ``fakeram_256x64``,
1 mW for ``fakeram7_64x28``, 2 mW for each register file), so all these
drops are estimates. VSS is the worse rail at both levels and leaves 0.46%
of the 3%.

Clock structure
---------------

``clk`` enters on the west edge of the top and is the root of one tree for
the top's registers, the two register files and the four slice clock pins.
Each slice has a tree of its own from its ``clk`` pin on the south edge.
``pclk`` enters on the west edge beside it and has a small tree of its own
for the APB half of the register block. Clock wires use M4 to M6 in the slice
and M4 to M7 at the top, and both trees are built for a skew of 25 ps. The
tree stage prices clock wires at M5's resistance, because the platform's
default of 51 ohm/um is far above that of the layers on which the tree runs
(M5 has 19 ohm/um).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 40

   * - tree
     - sinks
     - buffers
     - levels
     - note
   * - slice ``clk``
     - 5,177
     - 213
     - 5
     - every register and macro 5 buffers deep
   * - top ``clk``
     - 5,569
     - 337
     - 5 to 11
     - slice pins 5 deep, almost all registers 10 deep
   * - top ``pclk``
     - 64
     - 9
     - 3
     - APB registers and their synchronizers

Sink and buffer counts are those of the tree stage, and the levels were
counted in the routed DEF of each level (R3, R4).

Macro clocks. The tree builder would give the SRAMs and register files a
tree of their own, clocked well ahead of the registers around them. Their
clock pins are taken off before the tree is built, and afterwards each gets
a copy of the nearest leaf buffer of its clock, fed from the net above that
leaf. The macro is then clocked with the registers' polarity and at their
time. The slice has five such copies and the top four (the read and write
clocks of both register files).

Slice insertion delay. A slice stays on the top's tree as a sink. Its timing
view carries its own insertion delay as the clock tree path of its ``clk``
pin (at the slow corner 199 to 302 ps, by input slew, minimum to maximum),
and the tree builder balances that pin by it. The top's tree thus reaches
each slice pin after 5 buffers and the top's own registers after 10, so a
slice register, like a band register, sits 10 buffers from the ``clk``
port. The assembly was timed flat with every slice copy's own routed netlist
and parasitics (F2).

Insertion across the hierarchy. The flat timing reports the propagated
arrival of each clock at every register and macro clock pin of the assembly,
with the 5% derate, at both corners. The figures below come from run F5 (the
closing run's layout, commit cb7f495), and the release build's flat run F6
reads the same on the same layout. They are the same in ``func``, ``bist``
and ``shift``. Path skew is the launch minus the capture latency on the worst
setup and hold paths.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 16 16 16 16

   * - clock
     - corner
     - pins
     - all (ps)
     - top (ps)
     - slices (ps)
     - path skew, setup / hold (ps)
   * - ``clk``
     - SS
     - 26,297
     - 432.3 to 535.4
     - 435.6 to 535.4
     - 432.3 to 524.5
     - +71.9 / -70.6
   * - ``clk``
     - FF
     - 26,297
     - 241.6 to 307.5
     - 241.6 to 307.5
     - 242.7 to 300.2
     - +47.5 / -47.3
   * - ``pclk``
     - SS
     - 64
     - 107.9 to 126.4
     - 107.9 to 126.4
     - none
     - +6.8 / -6.2
   * - ``pclk``
     - FF
     - 64
     - 60.4 to 71.1
     - 60.4 to 71.1
     - none
     - +4.5 / -3.8

Of the 26,297 ``clk`` pins, 5,569 are the top's and 20,728 the slices'
(5,182 a copy). The spread of 103 ps at SS holds the derate of both arrival
edges, so the tree's own skew is smaller. The slice copies' mean arrivals
lie between 469.5 and 473.8 ps at SS and 265.1 and 270.9 ps at FF, within
6 ps of one another, which shows the balance through the slice's timing view.

Clock gates. Release 1.3 gates the clocks of register groups that hold
their value in most cycles. Every gate is an instance of the wrapper
``clock_gate``, and the groups, enables and figures are in Clock gating
below. Synthesis infers no gate of its own, and the layout flow adds none.

Lockup latches. A scan chain of the top keeps the flops of each clock
together, so it passes between ``pclk`` and ``clk`` at most once. Where it
does, a ``DLLx1`` latch on the launching clock, open while that clock is
low, is inserted at the crossing. The routed top has five of them
(``scan_lockup_0``, ``_2``, ``_5``, ``_6`` and ``_7``) near the APB
registers, all on ``clk``, because each of those chains runs from ``clk``
flops into ``pclk`` flops. The slice has one clock and none.

APB crossing
~~~~~~~~~~~~

The register block has a ``pclk`` half (``u_apb_regs``) and a ``clk`` half
(``u_core_regs``), joined by a request and acknowledge handshake. Paths
between the two clocks are bounded at 1,000 ps in ``func`` and ``bist`` and
5,000 ps in ``shift``, without clock latency, and have no hold check. A held
word is sampled only under the synchronized handshake, at least one period
of the sampling clock after it changes, so the bound lies below the faster
period.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - signals
     - scheme
     - crossing
   * - ``u_apb_regs.xreq``, ``u_core_regs.xack``
     - synchronizer
     - request and acknowledge levels, each through a ``sync_2ff``
   * - ``u_apb_regs.xaddr``, ``xwrite``, ``xwdata``
     - qualified
     - held in ``pclk`` flops while the core half acts on the synchronized
       request
   * - ``u_core_regs.read_held``
     - qualified
     - read data held in ``clk`` flops while the ``pclk`` half completes on
       the synchronized acknowledge
   * - ``rst_n``, ``presetn`` in ``func`` and ``bist``
     - reset
     - a ``reset_sync`` in every domain that each reset reaches
       (``u_rst_core``, ``u_rst_core_apb``, ``u_rst_apb``,
       ``u_rst_apb_core``)
   * - ``rst_n``, ``presetn`` in ``shift``
     - other
     - ``test_mode`` passes both raw resets around their synchronizers and
       the tester moves them away from the clock edges
   * - ``u_apb_regs`` flops to ``scan_out``
     - other
     - a chain that ends on a ``pclk`` flop, read by the tester only in
       ``shift``

The four reset synchronizers sit together near the west edge (x about
9 um, y 72 to 76 um).

Clock gating
~~~~~~~~~~~~

Release 1.2 clocks every register in every cycle. At the workload most of
the standard-cell power is clock power into registers that hold their value.
The table gives release 1.2's sign-off power at the workload (``test=workload``,
mode ``func``, TT), split as the power check splits it. Standard-cell power is
the total less the macros. At the top the macros include the four slices at
their own run's power and the two register files.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18

   * - group (mW)
     - slice (S34)
     - top (S35)
   * - clock network
     - 2.54
     - 3.17
   * - registers
     - 5.85
     - 6.42
   * - combinational logic
     - 0.93
     - 2.82
   * - standard cells
     - 9.32
     - 12.41
   * - macros
     - 25.79
     - 154.37
   * - total
     - 35.10
     - 166.78

A register draws about 1.1 uW at the workload whatever its unit (5,182
slice flops draw 5.85 mW), so its clock pin, not its data, sets its power.
The clock network adds about 0.45 uW a clock sink (2.54 mW over the slice's
5,200 sinks). A gate costs about as much as one register, since it sees
every edge.

We gate a register group when it has one load condition, holds at least 8
flops and is idle long enough for its gate to pay for itself, which means
more than one closed flop in the average cycle. The gate's enable is that
load condition or a superset of it, and each register keeps its own load
condition in the RTL. A gate therefore only removes edges at which its
registers would have reloaded their own value, and the design behaves as in
release 1.2 with any gate held open. The aim is a standard-cell power at the
workload at least 25% below release 1.2 at each level, read from the
sign-off power check.

Gated groups
^^^^^^^^^^^^

Every gate is a ``clock_gate`` instance. The estimated share is the fraction
of workload cycles in which the enable is high, from the load conditions and
the workload's rates. The measured share comes from the gated RTL in the
bench's ``+test=workload`` run (``scripts/gate_activity.py``, which counts
each gate's open edges over the whole run), as the mean over the group's
gates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 15 15

   * - unit
     - group (words x bits)
     - enable and its source
     - estimated share
     - measured share
   * - slice queues ``u_input``, ``u_retry``, ``u_host_result``,
       ``u_device_result``, ``u_metadata``
     - body words, 7 x 56, 56, 35, 27 and 39
     - the word under the write pointer while the body is not full
       (registers ``write_ptr`` and ``body_count``, two gate levels)
     - 1 in 7
     - 14.3%
   * - slice queue ``u_back_invalidate``
     - body words, 3 x 60
     - as above
     - 1 in 3
     - 33.3%
   * - ``u_pending``
     - entry fields, 15 x 71 (``wait_on``, ``line``, ``op``, ``tag``,
       ``ifid``, ``reason``, ``held``, ``way``, ``protect``, ``code``)
     - the entry is allocated, written by a pass, or named by a metadata
       response (stage-4 registers of the pipeline and the registered
       ``mr_valid`` and ``mr_entry``, three to four gate levels)
     - under 5%
     - 1.3%
   * - ``u_inflight``
     - lines, 32 x 34
     - the entry is offered to either port (registers ``host_offered``,
       ``host_ifid``, ``dev_offered``, ``dev_ifid``)
     - 2 in 32
     - 6.2%
   * - ``g_queue[s].u_queue``
     - slots, 4 queues x 4 x 56
     - the slot takes the host or device head's write: the heads' slice
       bits through the input buffers' head mux and the in-flight decision,
       about nine gate levels, and the ``slot_valid`` registers
     - 25% for the two end slots, little for the middle ones
     - 10.7%
   * - ``u_host_input``
     - buffer slots, 8 x 53
     - the slot under the write pointer while the buffer is not full
       (registers)
     - 1 in 8
     - 12.5%
   * - ``u_dev_input``
     - buffer slots, 2 x 51
     - as above
     - 1 in 2
     - 50.0%
   * - ``g_landing[s].u_host``, ``g_landing[s].u_dev``,
       ``u_meta.g_channel[s].u_landing``
     - landing slots, 2 x 35, 2 x 27, 2 x 39 a slice
     - the slot under the write pointer while ready is high (registers)
     - 1 in 2
     - 48.8%, 33.4%, 49.8%
   * - ``u_meta``
     - recorded sequence numbers, 4 slices x 75
     - a refetch of that slice is issued (refetch head register and the
       8-bit compare with the spill count)
     - under 5%
     - 9.6%
   * - ``u_core_regs``
     - ``corr_count``, ``uncorr_count``, ``bi_count`` (16 each), under a
       gate each
     - reset, a register access in progress (``req_seen`` and ``xack``), or
       a count to add (registered pulse sums and ``bi_sent``)
     - under 1%
     - 0.35%, 0.35%, 0.80%
   * - ``u_core_regs``
     - ``read_held`` (22)
     - a register access in progress
     - under 1%
     - 0.01%
   * - ``u_core_regs``
     - configuration: the injection fields and the poison clear's set
       number (25)
     - reset or a register access in progress
     - under 1%
     - 0.35%
   * - ``u_bist``
     - the March C- sequencer (20)
     - reset, the start, a run, and the cycle after the done pulse
     - under 1%
     - 0.34%

The enables of ``u_core_regs`` open for any access in progress, not for a
decoded write. The address and write flag of an access are ``pclk`` flops,
and their paths into the ``clk`` half are bounded as a crossing, so an
enable built from them would carry that exception. The two error counters
reload their own value in every cycle in release 1.2. Their RTL now loads
only on a nonzero sum, which gives the same value, so that the counter has a
load condition to gate. The injection fields lose their shared process with
``inj_arm``, which clears itself and stays free.

Groups left free
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - group
     - reason
   * - slice queue heads, ``u_pending`` send and candidate registers, lookup
       queue output flops, single-slot landing buffers
     - they load whenever their queue is empty, which is most cycles
   * - ``u_pipe`` stage registers (1,050 flops), the write-back buffer
       (``u_writeback``, 298 data flops), the tag and PLRU read capture
       flops, the BIST broadcast and compare registers in each memory
       wrapper, in ``g_link[s]`` and in the fail capture
     - they load in every cycle and have no load condition of their own
   * - ``u_pending`` entry control (7 flops an entry), pointers, counts,
       ``inj_arm`` and the lookup queues' age bits
     - under 8 flops a group
   * - APB registers (61 flops on ``pclk``)
     - they draw 0.008 mW in all, because ``pclk`` runs at a ninth of the
       core clock, so the gates would cost about what they save
   * - port input flops (``port_data`` of both request ports, the metadata
       response)
     - they load every cycle from the port

Estimate
^^^^^^^^

A gated register saves about 1.5 uW in each cycle in which its gate is
closed, and a gate costs about 1.5 uW. With the measured shares, about 2,450
of the slice's 2,736 gated flops are closed in the average cycle under 53
gates, which saves about 3.6 mW of 9.32 mW (39%). At the top about 3,070 of
3,733 gated flops are closed under 92 gates, which saves about 4.5 mW of
12.41 mW (36%). The top's total also falls by four times the slice's saving.
These are estimates, and the sign-off power run decides.

The sign-off power check of the gated layouts (S37, S38) reads 6.12 mW of
standard cells in the slice (34.3% below 1.2's 9.32 mW) and 8.28 mW at the
top (33.3% below 12.41 mW). The totals fall from 35.10 to 31.91 mW and from
166.78 to 149.86 mW. In the last 24 quiet cycles of the workload run the
standard cells draw 4.82 mW in the slice (8.10 mW in 1.2) and 4.97 mW at the
top (9.36 mW). The run record (``runs/clock_gating.rst``) splits these by
group and unit.

Timing of the gates
^^^^^^^^^^^^^^^^^^^

The kit's gate (``ICGx1_ASAP7_75t_R``) latches its enable while the clock is
low. Its enable must therefore settle before the rising edge at the gate's
clock pin, which comes ahead of the registers' edge by the insertion delay of
the branch below the gate. Each enable above comes from registers of its own
clock domain for that reason. The longest is the lookup queue's, about nine
gate levels, and the flow reports its gating slack with the rest. The timer
infers the clock-gating setup and hold checks from the cell's Liberty and
times them in every mode at SS and FF. No enable path has an exception of its
own. In ``shift`` the raw reset reaches the reset terms of the ``u_core_regs``
and ``u_bist`` enables through the test bypass, and so carries the reset
port's exception of that mode, whose reason is in the constraints. The gate is
open in shift through its test enable whatever the enable does.

In ``shift`` the sign-off constraints hold ``scan_en`` at 1, so each gate's
test enable is a constant 1. The timer of the layout tool and that of the
sign-off both pass the clock through a gate so held: the sign-off timing of
the gated slice in ``shift`` (S36) reaches all 5,182 clock pins and times the
hold of ``lk_tag[8]`` into the gated word ``u_input.body[5]``. The
open-source timer passes no edge there, and none of our analyses runs on it.
The flow's clock report (``make LEVEL-clocks``) runs in ``shift`` as well as
``func`` and stops on any register that no clock reaches.

Registers on port paths
^^^^^^^^^^^^^^^^^^^^^^^

Some gated registers take port data straight: the body words of the
slice's ``u_input`` take the ``lk_`` pins, and the top's landing slots take
the slice outputs. Port budgets count from the mean clock arrival at the
registers, and the sign-off clock check holds the arrival of registers on
port paths near that mean. The tree builder balances the gated branches
with the free ones, and the flow's clock report (``make LEVEL-clocks``)
gives the insertion of gated and free registers apart at each level.

Reset, memory test and scan
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Reset. Of the gated groups the three counters and the configuration
  fields of ``u_core_regs`` and the BIST sequencer take a reset, and their
  enables hold ``!rst_n``, so they see the clock while the reset is
  asserted. The other groups have no reset.
- Memory test. No gated group but the sequencer holds memory-test state,
  and the sequencer's gate is open for the whole run. The enables work in
  ``bist`` as in ``func``, and the pointer clears after the test act on free
  registers.
- Scan. Each gate's test enable is ``scan_en``, so every gate is open in
  shift and every chain shifts through the gated registers. In capture the
  gates follow their enables. Gated registers stay on the chains.

Clock tree with gates
^^^^^^^^^^^^^^^^^^^^^

The placer puts each gate by its registers, since the gated net pulls it
there. The tree builder then builds one tree from the root to the free
registers and the gates, and one below each gate to its registers. We report
skew and insertion delay of gated and free registers apart at each level.

The RTL wrapper is a latch open while the clock is low and an AND, which the
simulators run. Synthesis and the flow's equivalence check read the same
module as the kit's cell (``flow/cells/clock_gate.sv``), so every gate of the
netlist is one ``ICGx1_ASAP7_75t_R`` named ``u_cell`` under the wrapper's
instance. Synthesis infers no gate of its own.

Hold margin
~~~~~~~~~~~

The hold repair at both levels aims at 10 ps of slack, on top of the 8 ps
hold uncertainty of the constraints, at the slow and the fast corner. The
margin covers what happens after each repair, the detailed route and the
extraction at both levels and the flat assembly above them. The table gives
the worst hold at the fast corner by stage for the release build of commit
997740e, whose layout is the closing run's. Timing figures rest on
typical-only SRAM and register-file views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - stage
     - slice (ps)
     - top (ps)
     - run
   * - after the tree and its repair
     - +10.1
     - +10.1
     - release build, flow timing
   * - after global route and repair
     - +12.3
     - +13.1
     - release build, flow timing
   * - routed, final
     - +10.4
     - +7.7
     - release build, flow timing
   * - sign-off
     - +11.0
     - +6.0
     - S11, S12
   * - flat assembly
     - n/a
     - +7.7
     - F6

The slice keeps its margin. At the top, detailed routing and extraction
take 5.4 ps of it, and sign-off reads 1.7 ps less than the flow. The flat
assembly reads the top's own figure, because its port budgets count from the
top's registers as the top's constraints do. The margin must not be lowered,
and every change to the top's layout must be followed by a new flat run.

Changes after hand-off
----------------------

A change that is asked for after hand-off reaches the routed top as a
functional ECO. The released RTL, constraints and layout scripts stay as they
are, so ``make`` still rebuilds the released layout. Release 1.1 (``BI_COUNT``)
was the first such change, made on the routed top of 1.0. Release 1.2 folds
it into the RTL and respins the top, and reads the same ``ID`` as 1.1
(Interface, registers), because its registers and behaviour are 1.1's. No
change is pending, so the repository holds no ECO patch, and the stage below stays as
the block's ECO flow for the next one.

- The RTL change and the bench change are patches in ``eco/NAME``. Make copies
  ``rtl/``, ``tb/`` and the design description to
  ``build/snoop_filter_NAME/src`` and applies them there without fuzz.
- The patched copy is synthesized with the released top's script and
  constraints. Its netlist is compared with the released routed netlist:
  every register, macro pin and output whose input function differs, and
  every new register, is found by simulating both netlists on the same random
  words at their shared leaves (ports, register and macro outputs) and then
  sweeping the pairs whose words agree for equivalence. A pair that the sweep
  does not prove equal is taken as changed.
- The new logic is the patched netlist's gates behind those inputs, back to
  nets whose function the released netlist already has. Each such reuse is
  proved by the same sweep. For ``BI_COUNT`` this is 373 gates and 17
  registers, and 127 register inputs are reconnected.
- The stage opens the released routed database, takes out the fill, adds the
  cells and reconnects the inputs. Released gates and buffers that then drive
  nothing are removed. Each new cell starts at the mean position of the cells
  it connects to, and the legalizer takes the nearest free sites while every
  released cell is locked, so no released cell moves.
- A new register joins the clock leaf net of the nearest released free
  register on its clock (one that no clock gate drives), and that register's scan enable net. The new registers go into
  the top chain that holds ``u_apb_regs.xaddr[2]``, between two neighbours of
  their own clock, so the chain needs no new lockup latch. That chain grows
  from 468 to 485 flops, within 500 and within 10% of the others.
- The new logic is repaired for slew, fanout and setup with every released
  cell held (new gates are sized and new buffers go in), and each touched end
  gets hold buffers until it meets the 10 ps margin. The touched nets lose
  their wires and are routed again incrementally, then fill is put back.
- The change has its own sign-off configuration with the same limits. Its
  ``[frozen]`` table, started from the released routed DEF, keeps the ports,
  pin shapes, pin order, outline and placement. The removed released cells are
  listed by name under ``except``.

The layouts of 1.0 and 1.1 hold no spare cells, so a change on them places
new cells and changes the base layers. From 1.2 a small change at the top can
take the spare cells instead (Spare cells) and leave the base layers as they
are.
