Poison clear and the slices' SRAM derate
========================================

Two faults of release 1.3 were mended in one change and laid out once. The
slice's RTL did not change, and its layout came out byte for byte equal to
1.3's. The top was synthesized and laid out again.

Poison clear
------------

A host ``RdOwn`` of X was written into way 0 with a double error (armed by
``ERR_INJECT`` = 0x914F). A later ``RdShared`` of the set found the way
uncorrectable and rewrote it as poisoned, and ``POISON_CLEAR`` = 0x3AA then
rewrote it as invalid. A device ``Read`` of X 100 cycles later missed,
refetched an ownership bit of 0 and answered ``Done`` while the host still
held X exclusive. The clear drops the only record of the way's line, whose tag
the poison has lost, and nothing set ``tracking_lost``.

Every ``POISON_CLEAR`` write that the core register block takes now sets
``tracking_lost``, as the end of BIST does (commit 6ea98c4,
``rtl/regs/core_regs.sv``). The bit passes two boundary registers to the
slices' decide stage. The clear passes the same two and then the scheduler,
the macro read and the ECC stage, so no lookup decides on the cleared set
before it sees the bit. The other places that rewrite a way were read for the
same loss: the update and ``Evict`` zero only tracked ways that hit, a victim
is never a poisoned way, the decoder turns an uncorrectable way into a
poisoned one, and reset and BIST set ``tracking_lost`` already.

The bench case ``ecc_poison_clear_held_line`` (run ``+test=ecc``) runs the
steps above. On 40b4007, before the mend, it failed::

    ERROR [cycle 946] ecc_poison_clear_held_line: device tag 0000 op 0: code 0 for 1e9e9eaab (slice 3 set 170) while the host holds it (state 2)
    ERROR [cycle 1025] ecc_poison_clear_held_line: tracking_lost after POISON_CLEAR: register 004 reads 00000001, expected 00000008 under mask 00000008
    CASE ecc_poison_clear_held_line FAIL [cycle 1565]

With the mend the device read gets a back-invalidate with reason 2 and
``held`` 0, then ``DoneAfterBI``. Every run of the bench passes in Verilator,
and ``+test=ecc`` and ``+test=ecc_counters`` pass in the four-state simulator
too. The reference model sets ``tracking_lost`` on the clear, so
``ecc_double_poison`` and ``poison_clear_race`` now expect back-invalidates
after each clear where they expected refetches.

Slice SRAM derate
-----------------

The slice's constraints derate ``fakeram_256x64`` and ``fakeram7_64x28`` at
0.90 and 1.10, twice the cells' 5%, because their views are typical only.
Flat timing read the top's constraints alone, which derate only the two
register files that way, and the hand-off's constraints are expanded from
the same files. So the 20 slice SRAMs were timed at 0.95 and 1.05 in both.

The two lines now stand in ``constraints/snoop_filter/slice_macros.sdc``,
which flat timing reads after each mode's file and the hand-off appends to
each mode's constraints. They are kept out of the top's clock constraints,
since the top's own flow and sign-off read the slices' timing views, where
the lines name nothing and fail the constraint check (STA-9730, tried in
be68f58 with a quiet query and moved in 1fc64b9). Flat timing now ends by
measuring the clock-to-output derate of one copy of each kit macro against a
flop's, and stops unless the macro's is twice the flop's::

    FLAT snoop_filter func derate cell u_rst_apb.held$_DFF_P_/QN late 1.050 early 0.950
    FLAT snoop_filter func derate macro u_slice0/u_plru.u_macro/rd_out[0] late 1.100 early 0.900
    FLAT snoop_filter func derate macro u_slice0/g_tag[0].u_tag.u_macro/rd_out[0] late 1.100 early 0.900

On the constraints of 1.3 the same script stops, in func and in shift mode
(bist was not tried)::

    Error: flat_timing.tcl, 365 flat timing: fakeram7_64x28 is derated late 1.050 early 0.950, not twice the cells'

F14 timed release 1.3's layout (R15, rebuilt from d09eed0) with the doubled
SRAM derate, as commit 6ca5137 gave it (the quiet-query form, whose derates in
flat timing are those of ``slice_macros.sdc``). The worst paths of the assembly do not pass through a slice
SRAM, so its figures equal F13's. The paths from the SRAMs' read data lost
what the derate adds to the 218 ps clock-to-output arc:

.. list-table::
   :header-rows: 1

   * - R15, func
     - 5% on the slice SRAMs (F13)
     - 10% (F14)
   * - worst setup at SS (ps)
     - +62.1
     - +62.1
   * - worst hold at FF (ps)
     - +9.7
     - +9.7
   * - setup at SS through a slice SRAM's ``rd_out`` (ps)
     - +775.6
     - +764.7
   * - hold at FF through a slice SRAM's ``rd_out`` (ps)
     - +181.4
     - +170.5

Scan chain end
--------------

S41, the first sign-off of the new top, failed ``crossings``::

    fail synchroniser/u_apb_regs.xreq: u_apb_regs.xreq to u_core_regs.u_req_sync.meta: stage 1 of 2 (u_core_regs.u_req_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[3], u_core_regs.u_req_sync.held

The new netlist put the request synchronizer's first stage last on chain 3.
The stitcher keeps a chain from ending on a flop loaded from another clock,
but looked only for a flop driving the data input directly, and a
synchronizer's first stage is loaded through its synchronous reset gate. It
now counts a flop as a first stage when a flop of another clock reaches its
data input through at most three gates (bf16970): 77 at the top and none in
the single-clock slice. S41 ran the bench of 1.3, whose model still expected
refetches after a clear, so its ``bench``, ``gatesim``, ``coverage`` and
``mutants`` failed too; it was stopped there.

Runs
----

R16 is the working layout (slice equal to R15, top new), F15 its flat
timing, S42 the whole ``--record`` run of its top, S43 that of its slice,
and S44 renewed the top's power with the slice's run in place
(``--only power,levels``). S42's power left the slices out, since no slice
run was in its build, and S44 corrected that record.

The release run of commit 901b0f7 (``release.rst``, Release 1.4) rebuilt R16
byte for byte as R17 from a clean checkout. S45 and S46 passed under the
release bars, F16 read the figures of F15, and H8's hand-off constraints end
with the SRAM derate of each mode.

.. list-table::
   :header-rows: 1

   * - item
     - 1.3 (S39, S40, F13)
     - 1.4 (S45, S46, F16)
   * - setup at SS, slice / top / flat (ps)
     - +53.2 / +82.5 / +62.1
     - +53.2 / +56.6 / +43.6
   * - hold at FF, slice / top / flat (ps)
     - +9.1 / +8.8 / +9.7
     - +9.1 / +9.7 / +9.9
   * - slice SRAM derate in flat timing and the hand-off
     - 0.95 / 1.05
     - 0.90 / 1.10
   * - ``ecc_poison_clear_held_line``
     - fails (``Done`` while the host holds X)
     - passes (``DoneAfterBI``, reason 2)

The flat setup figure follows the top's own layout, whose worst path in the
flow's extraction moved from +62.1 to +43.6 ps with the new netlist; none of
the worst paths passes through a slice SRAM. Not run: a case that sends a
device read of the cleared set in the cycles in which the clear takes
effect, which the bench's open points list.
