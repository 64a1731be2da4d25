Interface
=========

Anglerfish-SF sits between the host link controller, the device fabric port
and the memory controller. All seven wide interfaces run on ``clk``. The APB
slave runs on ``pclk``, which is asynchronous to ``clk``. Every input bus is
registered at the boundary and every output comes from a flop, so no ready or
credit output depends combinationally on an input.

Addresses are line addresses (64-byte lines). The filter tracks a device
memory of 2^40 bytes, so a line address inside the window has bits [33:0]
only. Bits [1:0] select the slice, bits [9:2] the set and bits [33:10] form
the 24-bit tag. The request ports carry more address bits than that. A request
whose line address has any bit above bit 33 set gets an ``Error`` response
without a lookup.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (1111 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``host_req_valid``
     - in
     - 1
     - host request or back-invalidate acknowledgement present
   * - ``host_req_data``
     - in
     - 64
     - host request, see below
   * - ``host_req_credit``
     - out
     - 1
     - returns one request credit to the host
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1, 1
     - host response handshake
   * - ``host_rsp_data``
     - out
     - 32
     - host response
   * - ``host_bi_valid``, ``host_bi_ready``
     - out, in
     - 1, 1
     - back-invalidate handshake
   * - ``host_bi_data``
     - out
     - 64
     - back-invalidate
   * - ``dev_req_valid``, ``dev_req_ready``
     - in, out
     - 1, 1
     - device request handshake
   * - ``dev_req_data``
     - in
     - 64
     - device request
   * - ``dev_rsp_valid``, ``dev_rsp_ready``
     - out, in
     - 1, 1
     - device response handshake
   * - ``dev_rsp_data``
     - out
     - 16
     - device response
   * - ``meta_req_valid``, ``meta_req_ready``
     - out, in
     - 1, 1
     - metadata request handshake
   * - ``meta_req_data``
     - out
     - 48
     - metadata request
   * - ``meta_rsp_valid``
     - in
     - 1
     - metadata read data present, always accepted
   * - ``meta_rsp_data``
     - in
     - 16
     - metadata read data
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - APB read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 60 each
     - scan chains: [11:0] top logic, [12*s+23:12*s+12] slice ``s``

A transfer on a valid/ready interface happens in a cycle in which both valid
and ready are high. Once valid is high, the sender holds valid and data
stable until the transfer. The filter follows the same rule on its outputs.

Host request
~~~~~~~~~~~~

The host request channel carries two classes. Requests need a credit.
Back-invalidate acknowledgements need none, because the filter sinks one in
every cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:62]
     - ``op``
     - 0 ``RdShared``, 1 ``RdOwn``, 2 ``Evict``, 3 ``BIAck``
   * - [61:46]
     - ``tag``
     - host transaction tag, returned in the response. For ``BIAck``, bits
       [6:0] carry the ``bi_id`` being acknowledged and bits [15:7] must be
       zero.
   * - [45:0]
     - ``line``
     - line address. Bits [45:34] must be zero. For ``BIAck`` it repeats the
       line of the back-invalidate.

After reset and initialization the filter returns 8 credits, one a cycle on
``host_req_credit``. It returns one more each time a request leaves its input
buffer. An ``RdShared``, ``RdOwn`` or ``Evict`` sent without a credit is a
protocol error of the host and is not defined further. A ``BIAck`` whose
``bi_id`` names no outstanding back-invalidate, whose line differs from it or
whose tag bits [15:7] are not zero sets ``STATUS.protocol_error`` and is
otherwise ignored. A second ``BIAck`` for one back-invalidate sets
``protocol_error`` and is ignored.

Host response
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [31:30]
     - ``code``
     - 0 ``GrantShared``, 1 ``GrantExclusive``, 2 ``EvictDone``, 3 ``Error``
   * - [29:14]
     - ``tag``
     - the request's tag
   * - [13:12]
     - ``prior``
     - host state that the filter held for the line before the request
       (0 invalid, 1 shared, 2 exclusive). 0 for ``Error``.
   * - [11]
     - ``hit``
     - the line was tracked before the request
   * - [10]
     - ``corrected``
     - the pass that gave the response corrected a single-bit error in the
       set. A lookup that corrects an error and then parks answers 0, and
       ``ECC_CORRECTED`` counts the error.
   * - [9:0]
     - ``index``
     - line address bits [9:0] (slice and set)

Back-invalidate
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:62]
     - ``reason``
     - 0 device write to a tracked line, 1 device read of a line held
       exclusive, 2 device miss whose metadata says the host may hold the line
       (or tracking is lost), 3 device access to a set with a poisoned way
   * - [61:60]
     - ``held``
     - host state that the filter held (0 unknown, 1 shared, 2 exclusive)
   * - [59:53]
     - ``bi_id``
     - slice (bits [6:5]) and pending entry (bits [4:0]); returned in
       ``BIAck``
   * - [52:50]
     - ``way``
     - way that tracks the line, 0 when not tracked
   * - [49:48]
     - ``dev_op``
     - op of the device request that caused it
   * - [47:34]
     - ``dev_tag``
     - tag of that device request
   * - [33:0]
     - ``line``
     - line address

The host must invalidate the line and then acknowledge, whatever it holds.

Device request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:62]
     - ``op``
     - 0 ``Read``, 1 ``Write``, 2 ``ReadOwn``, 3 reserved (``Error``)
   * - [61:48]
     - ``tag``
     - device transaction tag
   * - [47:0]
     - ``line``
     - line address; bits [47:34] must be zero

``ReadOwn`` is a read after which the device will write, and is treated as a
write.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [15:14]
     - ``code``
     - 0 ``Done`` (the host holds no copy), 1 ``DoneAfterBI`` (the host was
       invalidated), 2 ``DoneShared`` (a read; the host keeps a shared copy),
       3 ``Error``
   * - [13:0]
     - ``tag``
     - the request's tag

The device may access the line in memory once it has taken the response.

Metadata request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metadata holds two bits a line in device memory: the host state that was
spilled for it. Writes are posted and get no response.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [47:46]
     - ``op``
     - 0 ``Read``, 1 ``WriteShared``, 2 ``WriteExclusive``, 3 ``WriteClear``
   * - [45:41]
     - ``seq``
     - running count of metadata requests, modulo 32
   * - [40:39]
     - ``slice``
     - slice that sent the request
   * - [38:34]
     - ``entry``
     - for ``Read``, the slice's pending entry; for writes, bits [4:0] of the
       spill queue slot
   * - [33:0]
     - ``line``
     - line address

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [15:14]
     - ``status``
     - 0 good, 1 metadata unreadable (the filter takes the line as held),
       2 and 3 reserved (set ``STATUS.protocol_error``, taken as 1)
   * - [13:12]
     - ``state``
     - stored host state (0 none, 1 shared, 2 exclusive, 3 taken as exclusive)
   * - [11:7]
     - ``seq``
     - ``seq`` of the read
   * - [6:5]
     - ``slice``
     - ``slice`` of the read
   * - [4:0]
     - ``entry``
     - ``entry`` of the read

A response whose ``seq`` differs from the one that the entry recorded sets
``STATUS.protocol_error`` and is still used.

Neighbour rules
---------------

The filter is correct only if its neighbours keep these rules, which are part
of their interface specifications.

- The memory controller completes metadata requests to one line in the order
  that it accepted them, and a read returns the latest accepted write.
- The host acknowledges a back-invalidate without waiting for any response of
  its own, including one for the same line. It accepts responses and
  back-invalidates without waiting for its own requests to be accepted, and
  so does the device.
- The host applies a response that it has taken before any back-invalidate
  that it takes later.
- The memory controller orders a device access to a line, made after the
  device took its response, before any host access to that line that the
  filter grants afterwards.
- The host link controller, the device fabric port and the memory controller
  share the core reset. On ``rst_n`` they drop their credits, transfers and
  outstanding reads, so nothing crosses the seven wide interfaces while the
  filter is in reset. The filter returns no credit and raises no ready until
  its initialization ends.

Requests that meet
------------------

The in-flight table orders requests to one line. A host request holds its
entry until its response transfers on ``host_rsp_``. A device request holds
its entry until its response transfers on ``dev_rsp_``, or until the slice
hands the line to a pending entry, which then holds the line until that
response transfers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - host and device heads carry the same line in one cycle, no entry
     - priority alternates between the ports on each such tie; the winner
       allocates, the loser stalls and matches the new entry next cycle
   * - a request whose line has an in-flight entry
     - it stalls at the head of its port until the entry is freed
   * - a request whose line has an open pending entry in its slice
     - it is parked behind the open entries of that line and replayed, in
       arrival order, when the one ahead of it ends
   * - a ``BIAck`` and a request in one cycle
     - independent; the acknowledgement never waits
   * - a host request to a line under back-invalidate
     - it waits for the back-invalidate's acknowledgement and update; the
       host must acknowledge without waiting for it
   * - two lookups to one set, or two host lookups to one PLRU word, within
       the write-back window
     - the younger waits in the slice scheduler until the older has written
       back; no data is forwarded
   * - a spill and a refetch of one line
     - the refetch is issued after every spill that its slice sent before it
   * - a spill and a clear of one line, or two spills
     - issued in the order that the slice sent them
   * - requests to different lines
     - the order of their responses is free

Registers
---------

Registers are 32 bits wide at word addresses. An access to an address not in
the table, or with ``apb_paddr[1:0]`` not zero, completes with
``apb_pslverr``. Registers marked ``core`` live in the ``clk`` domain and are
reached through a handshake crossing, so their accesses take several
``pclk`` cycles. While the core domain is in reset, an access to a ``core``
register completes at once with ``apb_pslverr`` and a read returns 0.

``presetn`` sets ``apb_prdata`` to 0. Otherwise it changes only at a
``pclk`` edge that raises ``apb_pready``, so after a read it holds the value
read until the next transfer completes. After a write, its value is free.
Software reads it only in a read's completing cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - offset
     - name
     - domain
     - fields
   * - 0x00
     - ``ID``
     - pclk
     - [31:0] 0x53460001 in release 1.0 and 0x53460002 from release 1.1 on,
       read only. Releases 1.2 to 1.4 keep 1.1's registers. In 1.4 a
       ``POISON_CLEAR`` write also sets ``tracking_lost``, and the procedure
       after an uncorrectable error (Specification, Memories and ECC) serves
       every release, so software needs no case by release.
   * - 0x04
     - ``STATUS``
     - core
     - [0] ``init_done``, [1] ``bist_busy``, [2] ``bist_done``,
       [3] ``tracking_lost``, [4] ``protocol_error``, [5] ``bist_refused``,
       [6] ``bist_pass`` (done with no fail); read only
   * - 0x08
     - ``CONTROL``
     - core
     - write 1 to act, reads 0: [0] start BIST, [1] clear ``tracking_lost``,
       [2] clear ``protocol_error``, [3] clear ``bist_refused``
   * - 0x0C
     - ``BIST_FAIL``
     - core
     - [21:0] sticky fail bit of each macro, read only: bit ``5*s+m`` is tag
       macro ``m`` (0 to 3) of slice ``s``, bit ``5*s+4`` its PLRU macro,
       bit 20 the spill queue, bit 21 the refetch queue
   * - 0x10
     - ``ECC_CORRECTED``
     - core
     - [15:0] corrected errors, saturating; a write clears it
   * - 0x14
     - ``ECC_UNCORRECTABLE``
     - core
     - [15:0] uncorrectable errors, saturating; a write clears it
   * - 0x18
     - ``ERR_INJECT``
     - core
     - [0] ``arm``, [1] ``double``, [3:2] ``slice``, [5:4] ``macro``,
       [11:6] ``bit_a``, [17:12] ``bit_b``. While ``arm`` is set, the next
       tag write to that macro of that slice has bit ``bit_a`` of its data
       inverted, and bit ``bit_b`` too when ``double`` is set. ``arm`` then
       clears. Reads return the fields, with ``arm`` as it stands.
       Initialization and BIST writes do not take the injection. With
       ``bit_b`` equal to ``bit_a``, that bit is inverted once.
   * - 0x1C
     - ``POISON_CLEAR``
     - core
     - [7:0] ``set``, [9:8] ``slice``. A write rewrites the poisoned ways of
       that set as invalid and leaves a set without one as it is. Every
       write that the core domain takes sets ``tracking_lost``, whether or
       not the set holds a poisoned way, because the host may still hold the
       line that a poisoned way tracked, which its tag no longer names. A
       ``POISON_CLEAR`` written while BIST runs changes no array and may
       spend an armed injection of its slice. A read returns 0.
   * - 0x20
     - ``BI_COUNT``
     - core
     - from release 1.1 on: [15:0] back-invalidate transfers on
       ``host_bi_``, saturating at 0xFFFF; a write clears it, whatever its
       data. Bits [31:16] read 0. In release 1.0 the offset is not in the
       table.

BIST start is refused, and ``bist_refused`` set, unless every table and queue
is empty and initialization has ended. A start while BIST runs is refused
too.

``tracking_lost`` is set by ``rst_n``, at the end of BIST and by every
``POISON_CLEAR`` write. While it is set, every device miss is
back-invalidated with reason 2 and ``held`` 0, without a refetch. Software
clears it with ``CONTROL`` bit 1 once the host holds no device lines.

Counters
~~~~~~~~

``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` add the errors that the four
slices report in each ``clk`` cycle, up to four a cycle. ``BI_COUNT`` adds
one for each ``clk`` cycle in which ``host_bi_valid`` and ``host_bi_ready``
are both high. Every counter stops at 0xFFFF and is cleared by ``rst_n``. A
write from APB takes effect at the end of one ``clk`` cycle of the core
domain, the write cycle, some cycles after the access starts on APB.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - an error or transfer in the write cycle or the cycle before it
     - counted after the clear
   * - an error or transfer two or more cycles before the write cycle
     - cleared
   * - an error or transfer after the write cycle
     - counted

A counter adds an event at the end of the ``clk`` cycle after the one in which
the transfer happened or the slice reported the error, so a read can miss the
events of the last cycles before it.
