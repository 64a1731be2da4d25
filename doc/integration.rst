Integration
===========

Chip integration takes ``snoop_filter`` as one hardened block. Its die is
361.53 x 278.10 um. The four slices (``u_slice0`` to ``u_slice3``, west to
east) sit in a row along the north edge, and the top's logic band lies along
the south edge under them. The chip connects to the top's ports only. The
slices are hardened blocks of their own inside it, so they appear in the
netlist and the parasitics but have no pins at the chip.

Both levels are signed off in the closing run on commit cb7f495 (the slice
in S9 and the top in S10) and again, on the same layout, in the release run
on commit 997740e (S11 and S12). Release 1.0 is commit 14c0ff0, which
changes no input of the flow, and both levels passed the release bars there
(S16 and S17). Figures below that name S7 or S8 come from the
earlier layout of the top (flow commit 010b91c), whose pins and slice are the
same, and are kept with those runs' names.


Release 1.1
-----------

Release 1.1 adds ``BI_COUNT`` as an ECO on the routed top of release 1.0
(S19 and E1 in the run records). The die, the ports, every pin's shape and
layer, the pin order, the outline and the slices are those of release 1.0,
and its LEF is the same file. The ECO moved no released cell.

Integration must take again:

- the top's routed netlist and GDS (457 cells added, 316 removed),
- the top's SPEF, since 1,208 nets were routed again,
- the Liberty views of the block, because the timing from ``apb_paddr``,
  ``apb_psel`` and ``apb_pwrite`` to the register that captures the access
  changed with the wider address decode, and the port budgets of the
  stand-alone SDC count from reference pins chosen on the ECO'd top,
- the scan patterns of top chain 6, which holds 485 flops and now shifts
  out the complement of its 1.0 pattern.

It keeps the LEF, the pins, the outline and the slices' views. ``make
handoff`` writes both revisions' views, those of release 1.1 in
``build/handoff_bi_count``.

Release 1.2
-----------

Release 1.2 has 1.1's function in its RTL and respins the top with 420
spare cells (``spare_*``, outputs open) in its band. The die, every signal
pin's shape and layer, the pin order, the macro placement and the slices are
those of 1.0, so the abstract's pins equal 1.0's and 1.1's, and the slice's
views are 1.0's. Every other view of the top changes: the netlist, GDS,
SPEF, Liberty, the stand-alone constraints' reference pins and the scan
patterns of all twelve top chains, which hold 469 to 470 flops. ``make
handoff`` on the release build of 1.2 (H6) writes them into
``build/handoff/``.

Releases 1.3 and 1.4
--------------------

Release 1.3 gates the clocks of both levels, and release 1.4 makes a
``POISON_CLEAR`` write set ``tracking_lost``. Both keep 1.2's die, signal
pins, pin order, macro placement and spare cells, so the abstract's pins
equal 1.2's (H7, H8). The slice's netlist and parasitics changed in 1.3 and
are the same files in 1.4. In 1.4 integration must take again the top's
netlist, GDS, parasitics and Liberty, the scan patterns of the twelve top
chains, and the three mode constraints, each of which now ends with the
derate of the slices' SRAMs. Software clears every set of every slice after
an uncorrectable error, lets the host give up its device lines and then
clears ``tracking_lost`` (Specification, Memories and ECC).

Views
-----

``make handoff`` writes the views into ``build/handoff/`` and reads each one
back with the tool that uses it: the LEF and the timing models in the layout
tool against the routed netlist's 524 ports, and each mode's constraints in
the timer on the routed netlists of both levels with their parasitics, where
a name that matches nothing or an unconstrained endpoint fails the target.
``make handoff-test`` shows each read-back rejecting a broken copy. The
figures below were read from the routed databases, not from the views.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - file
     - contents
     - how it is read
   * - ``snoop_filter.gds``
     - the top's layout with the four slice layouts merged in
     - placed as one hard macro
   * - ``snoop_filter.lef``
     - abstract with signal pins on the south and west edges, obstructions
       on M1 to M7 and supply pins on M8 and M9
     - chip floorplan and routing, which crosses the block on M8 and M9
       only
   * - ``snoop_filter_slow.lib``, ``snoop_filter_typical.lib``,
       ``snoop_filter_fast.lib``
     - timing model of the routed block at the kit's SS, TT and FF corners
     - one per corner in the chip's timer, in place of the netlist
   * - ``snoop_filter.v``, ``snoop_slice.v``
     - routed netlists of the top and of the slice, with ``snoop_slice``
       instantiated four times in the top
     - both are read, then ``snoop_filter`` is linked
   * - ``snoop_filter_<corner>.spef``, ``snoop_slice_<corner>.spef``
     - extracted parasitics of each level
     - the top's file once, then the slice's file under each slice instance
       path
   * - ``snoop_filter_func.sdc``, ``snoop_filter_bist.sdc``,
       ``snoop_filter_shift.sdc``
     - block constraints of each mode
     - stand-alone, since each file sources nothing else
   * - ``MANIFEST``
     - every file above with its sha256, the commit it was built from and
       the run that made it
     - checked before the views are used

Each corner's Liberty is written in a session of its own, and without the
driving cell of the clock port. The clocks are propagated, so every arc
already holds the block's own clock insertion delay. Leaving out the driving
cell keeps the chip's clock driver from being counted twice.

For a flat analysis of the block, the netlists and parasitics are read as the
project's flat timing does (F2). The kit's cell and macro Liberty files
(``fakeram_256x64``, ``fakeram7_64x28``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``) come from the PDK and are not in the hand-off.

::

    read_verilog snoop_slice.v
    read_verilog snoop_filter.v
    link_design snoop_filter
    read_spef snoop_filter_slow.spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice snoop_slice_slow.spef
    }
    read_sdc snoop_filter_func.sdc

The kit has one set of extraction rules for the slow and the fast corner, as
the corner check of S8 notes.

Pins
----

The pin positions below are read from the routed top DEF that S8 signed off.
Offsets are in um from the south-west corner of the die. Signal pins sit on
the south and west edges only. The north and east edges are free.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 30 12 18 40

   * - interface
     - pins
     - layers
     - x (um)
   * - ``meta_req_`` (memory controller)
     - 50
     - M5, M7
     - 54.3 to 57.0
   * - ``host_req_`` (host link)
     - 66
     - M5, M7
     - 126.1 to 132.2
   * - ``meta_rsp_`` (memory controller)
     - 17
     - M5, M7
     - 132.3 to 133.2
   * - ``host_rsp_`` (host link)
     - 34
     - M5, M7
     - 153.5 to 169.8
   * - ``host_bi_`` (host link)
     - 66
     - M5, M7
     - 219.2 to 248.8
   * - ``dev_req_`` (device fabric)
     - 66
     - M5, M7
     - 265.7 to 269.3
   * - ``dev_rsp_`` (device fabric)
     - 18
     - M5, M7
     - 341.0 to 341.9

The order is the neighbours' pin order. Each interface is held to a stretch
of the edge in proportion to its pin count, and the pins of one interface
are split between M5 and M7.

The west edge holds 207 pins on M4 and M6, between y = 0.8 and 118.7 um,
which is the stretch beside the logic band and below the slices. The APB and
scan pins are interleaved along it. Each of the top's 12 chains has its
scan-in and scan-out pins beside the middle of the two halves of its strip
of the band.

.. list-table:: West edge
   :header-rows: 1
   :widths: 34 12 18 36

   * - pins
     - count
     - layers
     - y (um)
   * - ``apb_*``
     - 81
     - M4, M6
     - 0.8 to 92.2
   * - ``scan_in[59:0]``
     - 60
     - M4, M6
     - 4.0 to 118.7
   * - ``scan_out[59:0]``
     - 60
     - M4, M6
     - 14.3 to 116.1
   * - ``presetn``, ``rst_n``, ``pclk``
     - 3
     - M6, M4, M4
     - 46.0, 47.0, 47.7
   * - ``scan_en``, ``clk``
     - 2
     - M6, M6
     - 71.3, 71.6
   * - ``test_mode``
     - 1
     - M4
     - 76.0

Supply
------

The top's mesh is on M8 (1.6 um straps at 12.5 um pitch) and M9 (1.6 um
straps at 25 um pitch). Its M9 straps are the block's ``VDD`` and ``VSS``
pins. In the routed DEF each rail is one pin of 15 M9 shapes, and the
abstract carries the supply pins on M8 and M9. The chip's bumps stand on the
M9 straps, 35 per rail at a 50 um pitch in seven columns and five rows, with
``VSS`` offset from ``VDD`` by about half a pitch. The IR-drop analysis feeds
each bump at five points 4 um apart across its 16 um pad, which gives 175
points per rail.

The current per rail is derived from the sign-off power of S8, 166.7 mW. That
figure is for the workload run (``+test=workload``) in ``func`` mode at the
typical corner, and it counts each slice at the 35.11 mW of its own run (S7).
The typical Liberty sets ``VDD`` to 0.7 V, and the drop that S8 reports
(14.9 mV for 2.126%) is against the same 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - value
     - run
   * - power, workload, ``func``, TT
     - 166.7 mW
     - S8
   * - current per rail (166.7 mW / 0.7 V)
     - 238 mA
     - derived from S8
   * - mean current per bump (35 a rail)
     - 6.8 mA
     - derived from S8
   * - static drop in the top
     - ``VDD`` 1.44%, ``VSS`` 2.13% (2.5% allowed)
     - S8
   * - static drop, slice and top summed
     - ``VDD`` 1.75%, ``VSS`` 2.54% (3% allowed)
     - S5 and S6, ``make ir-sum``

No power figure was run at the slow corner (SS, 0.63 V), so there is no
current at that voltage. The drop figures assume ideal supplies at the 175
points of each rail. Any drop in the bumps or the package comes on top of
them. The worst point of both rails is at the refetch queue's register file
(``u_refetch_ram.g_rf64.u_macro``), near the south-west of the band.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - ``func``, ``bist``
     - ``shift``
     - notes
   * - ``clk``
     - 1111 ps (900 MHz)
     - 10 ns (100 MHz)
     - core, slices and BIST, with 35 ps setup and 8 ps hold uncertainty
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB, asynchronous to ``clk``, with 200 ps setup and 8 ps hold
       uncertainty

Both clocks enter on the west edge. The paths between ``clk`` and ``pclk`` are bounded at 1000 ps in
``func`` and ``bist`` and at 5 ns in ``shift``, with no hold check.

The port budgets count from the mean clock arrival at the top's port
registers, so the chip clock must reach the neighbours' flops aligned with
that arrival and not with the ``clk`` pin. S8 gives these arrivals from the
pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mean arrival from the pin
     - SS
     - TT
     - FF
   * - ``clk``, 414 port registers
     - 464 ps
     - 335 ps
     - 261 ps
   * - ``pclk``, 57 port registers
     - 125 ps
     - 90 ps
     - 70 ps

The skew between the ``clk`` port registers is 8.7 ps at SS (S8). The
insertion delays across the hierarchy, from ``clk`` to every register and
macro clock pin of the top and the slices, are given in the Specification,
section Clock structure.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - domain
     - minimum length
   * - ``rst_n``
     - ``clk``
     - 50 ns
   * - ``presetn``
     - ``pclk``
     - 50 ns

Both are active low and may change at any time relative to the clocks,
since the block synchronizes them in every domain that they reach. The
effect of each reset alone and the reasons for its length are in the
Specification, section Clocks and resets. The host link controller, the
device fabric port and the memory controller must share ``rst_n`` with the
filter (Interface, section Neighbour rules). The paths from both reset pins are
bounded at 1000 ps in ``func`` and ``bist`` and 5 ns in ``shift``.

Port budgets
------------

A budget is the neighbour's share of the period, as an input or output delay
from the mean clock arrival at the top's port registers. Minimum delays are 0
in every mode, so the neighbour's own launch must not change the data before
that edge. Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver, the
clocks and resets included.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 12 12

   * - interface
     - ports
     - ``func``, ``bist``
     - ``shift``
     - driver
     - load
   * - host link
     - ``host_req_``, ``host_rsp_``, ``host_bi_``
     - 400 ps
     - 400 ps
     - BUFx2
     - 5 fF
   * - device fabric
     - ``dev_req_``, ``dev_rsp_``
     - 500 ps
     - 500 ps
     - BUFx2
     - 10 fF
   * - memory controller
     - ``meta_req_``, ``meta_rsp_``
     - 550 ps
     - 550 ps
     - BUFx2
     - 10 fF
   * - APB, on ``pclk``
     - ``apb_*``
     - 5 ns
     - 5 ns
     - BUFx2
     - 10 fF
   * - test
     - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - 222 ps
     - 2 ns
     - BUFx2
     - 10 fF

The functional budgets are the specification's. The test ports get a fifth
of the ``clk`` period, which the Slice budget derives in its section Top
ports and crossings. The sign-off configuration checks the same figures in
every mode.

The filter is correct only if its neighbours keep the rules in the Interface
document, section Neighbour rules. They belong in the host link controller's,
the device fabric port's and the memory controller's own specifications, and
the chip's verification must hold them there.

Test hookup
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - port
     - in ``func`` and ``bist``
     - in scan shift
   * - ``test_mode``
     - held at 0
     - 1, so the raw resets bypass their synchronizers
   * - ``scan_en``
     - held at 0
     - 1, so every scan flop takes its scan input and every clock gate is
       open
   * - ``scan_in[59:0]``, ``scan_out[59:0]``
     - unused
     - chains

The constraints of ``func`` and ``bist`` set both controls to 0, so the chip
must tie them or drive them low outside test. From release 1.3 ``scan_en``
is also the test enable of every clock gate at both levels, so it opens all
of them when high, and power at the workload rests on its being low. The slices read no
``test_mode``, since their reset arrives synchronized from the top. The scan
chains exist only in the layout netlists, because the layout flow stitches
them and the RTL ties ``scan_out`` low.

.. list-table::
   :header-rows: 1
   :widths: 24 24 20 16 16

   * - port bits
     - chains
     - flops a chain
     - lockup latches
     - run
   * - ``[11:0]``
     - top logic, 12
     - 468
     - 5
     - R4
   * - ``[12*s+23:12*s+12]``
     - slice ``s``, 12 each
     - 431 to 432
     - none
     - R3

The 60 chains hold 5,616 top flops and 5,177 per slice. The lockup latches
are on top chains 0, 2, 5, 6 and 7, where a chain passes from ``pclk`` flops
to ``clk`` flops or back. Every chain shifted a pattern in ``make
scan-shift`` on the routed netlists, with ``pclk`` in phase with ``clk`` and
1 ns early and late. Chain polarity and the shift procedure are in Memory
test and scan, section Scan.

Memory BIST
-----------

BIST of all 22 macros is started and read over APB. The register sequence,
the cycle count and the map of fail bits are in Memory test and scan,
section Memory BIST. The chip needs no pins for it beyond APB, ``clk`` and
``pclk``.

Estimates and open items
------------------------

- The SRAM and register-file views are typical only, so every timing figure
  here and in the Liberty views is an estimate. The constraints give those
  macros twice the cell derate (0.90 early, 1.10 late) to cover part of it.
  Each mode's file in the hand-off ends with the slices' SRAM derates, which
  name the SRAMs inside the slices' netlists, so a flat read takes them.
- Power and IR drop are estimates too, because the register files' power is
  only what their Liberty and the stated macro power give.
- Hold margins at the top are small. The worst is +9.7 ps at FF in sign-off
  (S46) on a scan input, ``scan_in[10]``, and the flat timing of the
  assembly reads +9.9 ps (F16). The neighbour on the host link must hold its
  data for the minimum delay of 0 from the top's mean arrival given above.
- The timing models leave out the exceptions written with ``-to`` or
  ``-through`` (the bounds and hold cuts between ``clk`` and ``pclk``), so
  an arc between the clocks can be tighter than the constraints. The kit has
  one set of extraction rules, so the three parasitics files of a level come
  from the same rules. ``MANIFEST`` says both.
