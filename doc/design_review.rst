Design review
=============

The plan was reviewed twice against the statement of work before design work,
by reading it only. Each row gives the failing case that the review worked
through, its severity, the fix now in the specification, and the test or run
in this repository that covers it. Bench tests are named as the bench prints
them (``+test=NAME`` for a run, and ``RUN/CASE`` for a case inside a run).
The message and pipeline models are the two Murphi models that ``make model``
runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Host and device heads carry line X in one cycle with no entry for X.
       Each matches the other, both stall, and the next cycle is the same, so
       both ports stop for good.
     - high
     - Priority alternates between the ports on a same-cycle tie. The winner
       allocates and the loser matches the new entry next cycle.
     - ``directed/same_line_tie``; message model
   * - R2
     - Misses held their in-flight entry through refetch, back-invalidate and
       clear. Hits in transit take about 16 of 32 entries at full rate, so at
       a 40-cycle memory latency device lookups fall to about 440 per 1000
       cycles, and one slice without credits stalls the device port.
     - high
     - A device lookup that opens a pending entry releases its in-flight
       entry. The pending table owns open lines and parks later lookups to
       them. Requests reach a slice through a per-slice queue with input
       credits. The head-of-line limit is stated in the specification.
     - ``+test=workload``, ``+test=hotslice`` (throughput); pipeline model
       (parking and replay order only)
   * - R3
     - A device write hits V, which the host holds. The entry was freed at
       the result, the host acknowledged and re-read V and was granted, and
       then the late clear invalidated V. The host holds V and the filter
       does not. A host miss in the same set could also take V's way before
       the acknowledgement.
     - high
     - The pending entry holds the back-invalidate until the acknowledgement
       and the update, which finds the line by tag. The way that the
       back-invalidate hit is not a victim until the update, and later
       lookups to the line park.
     - ``directed/bi_rerequest_same_set``; message model
   * - R4
     - Slice 0 evicts V while the other slices also spill. The device miss
       on V took the spill write pointer before spill(V) reached the queue,
       so its refetch went first and read 0. Separately, "refetches first"
       chose a refetch that had to wait for a spill, so neither went.
     - high
     - Each slice sends spills, clears and refetches on one ordered channel.
       A refetch takes the pointer when it enters its queue. The arbiter
       sends the head refetch once it may go, else the head spill.
     - ``directed/spill_refetch_race``; message model
   * - R5
     - The latency table left out the macro's own sampling edge. Counted by
       edges it came to 11 with no spare.
     - medium
     - The macro address is driven from the slice input register through
       the scheduler and the BIST mux. The path is 10 edges with one spare.
     - ``FIGURE host_hit_cycles`` of ``+test=workload``; placed timing of the
       slice
   * - R6
     - The host holds X, tracked with metadata 0. A core reset, or BIST,
       clears the tags. A device write to X then misses, reads 0 and
       completes while the host holds X.
     - high
     - Reset and BIST set ``tracking_lost``. While it is set, every device
       miss is back-invalidated. BIST start is refused unless every table and
       queue is empty.
     - ``reset_core/core_reset_held_line``; ``directed/bist_refused``
   * - R7
     - The host holds credits when ``rst_n`` asserts and sends into the
       input stage in reset, which drops them. A metadata read from before
       the reset returns after it and matches a new refetch.
     - high
     - The three neighbours share the core reset and drop credits, transfers
       and outstanding reads with it. The filter returns no credit until its
       initialization ends. This is a neighbour rule in the interface.
     - ``+test=reset_core``, ``+test=reset_both``
   * - R8
     - Way 5 holds A, owned by the host, and two bits flip. A device access
       to B in that set back-invalidates B and clears the way, so A is
       neither tracked nor spilled. Corrected errors waited for the next
       write and could pile up.
     - high
     - An uncorrectable way is rewritten as poisoned, is never a victim, and
       every device access to its set is back-invalidated until software
       clears it. Corrected words are written back at once.
     - ``+test=ecc``
   * - R9
     - With no stated workload, a 5% back-invalidate rate caps host lookups
       at 950 per 1000 cycles, and a busy miss mix caps both ports near 909.
     - medium
     - The specification states the workload, with back-invalidates under
       0.5% of cycles, metadata requests under 0.8 a cycle and a stated
       memory latency, and the run prints the mix.
     - ``+test=workload``
   * - R10
     - With one feed point per bump 50 um apart, the drop from the macros
       alone reaches about 2%, the whole top share.
     - medium
     - Feed points are spread over each bump's pad on M9. The 3% is split
       2.5% to the top and 0.5% to each slice, to be revisited after the
       first power run.
     - sign-off ``ir`` at both levels (not run yet)
   * - R11
     - A back-invalidate of X is outstanding and the host sends a request
       for X, then acknowledges only after that request completes. Each waits
       for the other.
     - high
     - The host acknowledges a back-invalidate without waiting for any
       response of its own. This is a neighbour rule in the interface.
     - ``directed/request_under_bi``; message model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The host is granted X exclusive and its response waits on a low
       ``host_rsp_ready``. The in-flight entry was already free, so a device
       write to X hits, its back-invalidate leaves first and is acknowledged,
       and the device proceeds. The grant then arrives and the host uses X
       untracked.
     - high
     - A host request holds its in-flight entry until its response
       transfers. The host applies a response that it has taken before a
       back-invalidate that it takes later (neighbour rule).
     - ``directed/grant_before_bi``; message model
   * - S2
     - A device write misses X and reads 0. Its response waits on a low
       ``dev_rsp_ready`` after the pending entry has ended, the host is
       granted X and caches old data, and the device then writes X.
     - high
     - A device lookup holds its line, in its in-flight entry or its pending
       entry, until its response transfers. Memory orders that device access
       before a host access granted afterwards (neighbour rule).
     - ``directed/dev_rsp_before_grant``; message model
   * - S3
     - The host holds credits when BIST starts and sends a request during
       BIST. Resetting the port buffers after BIST loses it, and issuing
       credits afresh overflows the buffer.
     - high
     - BIST resets neither the port buffers nor the credit counts. Requests
       that arrive during BIST wait, with ``dev_req_ready`` low, and are
       served once initialization ends.
     - ``bist/bist_credits_held``
   * - S4
     - ``presetn`` falls near a ``clk`` edge while an APB write crosses into
       the core. The crossing's core half had synchronous-reset flops fed by
       an asynchronously asserted reset, so some flops took the reset and
       others did not, and the core could act on a half-cleared request.
     - high
     - Each reset is synchronized on assertion as well as release in every
       domain that it reaches. The core half is reset before the ``pclk``
       half's handshake signals change, and the minimum reset length covers
       both synchronizers.
     - ``reset_apb/apb_reset_sweep`` (reset swept over each cycle of a
       crossing transfer); sign-off ``crossings``. Zero-delay simulation does not show
       metastability, so the structure is what the crossing check holds.
   * - S5
     - Every device lookup costs a back-invalidate or a refetch. At 990
       device lookups in 1000 cycles, with back-invalidates under 5 and
       metadata requests under 800, the workload cannot be met.
     - high
     - A device read that hits a shared line, or whose refetched state is
       shared, ends without a back-invalidate (``DoneShared``). The device
       request carries its access type.
     - ``directed/dev_read_shared_hit``; ``+test=workload``
   * - S6
     - Every lookup held a pending credit from the router to its result. With
       14 of 16 entries open, a slice takes at most a third of a lookup a
       cycle, and none with 16 open, so the ports stall for every slice.
     - high
     - The router sends with the slice's input credits. A lookup takes a
       pending entry only when it must wait, and one that finds the table
       full waits in the slice's retry buffer.
     - ``directed/hits_with_full_pending``; ``+test=hotslice``

Spare cells (release 1.2)
-------------------------

The spare-cell plan (Specification, Spare cells) was reviewed in the same way
before its stage was written, against the statement of work and the asks of
the respin, by reading the plan and the kit's cell views. Small trials on a
one-group netlist (timing, the tree builder, equivalence) backed P1 and P6.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A metal-only change clocks the spare flop from a leaf 66 ps later than
       the launching register at FF and feeds it through one ``AO22``: hold
       reads -14.4 ps, and the change cannot add a hold buffer. The plan also
       said nothing of the flop's scan pins, its reset or the don't-touch
       mark, which stops an edit with an error.
     - high
     - A second ``BUFx2`` in each group for hold, and a procedure for taking
       a spare: clear and restore the mark, clock from the nearest register's
       leaf, keep scan input and enable tied, build the reset into the data,
       and record the path's hold slack at FF.
     - Stage ``2_4_spares`` (two buffers a group); floorplan and scan check,
       item ``spares/kinds``
   * - P2
     - The check's rules named no failing case, and "each cell FIXED" did not
       hold a spare to its place.
     - medium
     - The routed DEF's spares are compared with the placed DEF's, and the
       check's tests break each rule once.
     - ``scripts/test_check_floorplan.py``
   * - P3
     - The plan's count of 1.1's cells added up to 321 of 390, and called the
       17 new registers ``DFFHQNx1`` while the chain took them.
     - medium
     - The count is complete (373 gates, 17 registers placed as ``SDFHx1``)
       and each class maps onto a spare kind, with a group's capacity stated.
     - Specification, Spare cells
   * - P4
     - The ECO stage removes released gates that drive nothing once a change
       is wired. A spare whose inputs a change took would be removed with
       them, and the section on later changes still said the layout had no
       spares.
     - medium
     - The removal passes ``spare_*`` cells by, and the section says which
       layouts hold spares.
     - ``flow/eco.tcl``; Specification, Changes after hand-off
   * - P5
     - With the band taken to the slices' row halo (112.27 um), a register in
       a channel mouth at 118.6 um lies 30.7 um from the nearest group.
     - low
     - The band runs to the slices' south edge (118.752 um), the grid's
       rows are 39.22 um apart, and every point is within 26.6 um of a grid
       point.
     - Floorplan and scan check, item ``spares/spread``
   * - P6
     - Each spare flop's clock pin is an unclocked register pin in timing,
       30 in all, and may fail a check for unconstrained pins.
     - low
     - The plan states it. Sign-off's ``constrained`` check is run on the
       layout with spares.
     - Sign-off ``constrained``
   * - P7
     - A change in a slice can move its clock insertion, against which the
       top's tree was balanced, and nothing asked for new flat timing.
     - low
     - Flat timing is run again after any slice change.
     - Specification, Spare cells

Respin (release 1.2)
--------------------

The first release run of 1.2 (commit ``4e8bc3d``) passed sign-off at both
levels and showed one fault that the reviews had not named, when its
hand-off abstract was compared with release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The respin placed the top's pins again after the first global
       placement, by the loads of the new netlist. 273 of 524 signal pins
       moved along their edge or to another layer (``apb_prdata[14]`` from
       y = 38.9 to 8.9 um), against the abstract that the chip's floorplan
       uses. Sign-off judges no earlier release's pins, and the floorplan
       check held only their edges and the order of the interfaces.
     - high
     - Every signal pin is made on its released shape from a table of the
       released top's routed DEF, and the pin stage stops on any difference.
     - Floorplan and scan check, item ``pins/released`` (placed and routed
       top), with two broken cases; the hand-off's LEF comparison against
       release 1.1's abstract

Clock gating (release 1.3)
--------------------------

The clock-gating plan (Specification, Clock gating) was reviewed in the same
way before its RTL was written, against the statement of work and the asks
of release 1.3, by working each gated group through the release 1.2 RTL.
Three small timing cases on the kit's gate and scan flop backed C1 and C2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The shift constraints hold ``scan_en`` at 1, so every gate's test
       enable is a constant 1. The open-source timer then passes no rising
       edge through the gate: in a case of one gate and two scan flops the
       chain hop out of the gated flop was an unconstrained endpoint, and the
       gate's own check on its test enable was not timed. The plan covered
       only the flow's own analyses.
     - high
     - None in the constraints. The layout tool's timer and the sign-off
       timer both pass the clock through a gate held open by its test
       enable, and S36 times the gated slice in ``shift`` with every clock
       pin reached. The flow's clock report runs in ``shift`` too and stops
       on a register that no clock reaches.
     - Sign-off ``constrained`` and ``slack`` in ``shift`` at both
       levels (S36 for the slice); ``make LEVEL-clocks``
   * - C2
     - The gates of ``u_core_regs`` opened on a decoded write or access,
       built from the ``pclk`` flops ``xaddr`` and ``xwrite``. Every
       ``pclk`` to ``clk`` path carries the crossing's maximum delay and has
       no hold check, so the gates' enable checks fell under that exception.
     - medium
     - The enables open for any access in progress, ``req_seen`` and
       ``xack``, which are ``clk`` registers and a superset of every write
       and access.
     - Sign-off ``slack`` and ``exceptions`` at the top in every mode
   * - C3
     - The body words of the slice's ``u_input`` take the ``lk_`` pins
       straight, and the top's landing slots take slice outputs. Port
       budgets count from the registers' mean clock arrival, and sign-off
       holds port registers near that mean, while a gated branch arrives
       through the gate's own delay. The plan said nothing of them.
     - medium
     - The tree builder balances gated and free branches, and the flow's
       clock report gives their insertion apart at each level. The plan
       names these registers (Registers on port paths).
     - Sign-off ``clocks`` and ``slack`` at both levels, the flat timing,
       ``make LEVEL-clocks``
   * - C4
     - The write-back buffer, one of the groups that the release asks about,
       was missing from the plan.
     - low
     - Listed as free: its 298 data flops load in every cycle.
     - This table and the plan
   * - C5
     - The BIST sequencer and the configuration registers were left free for
       want of power, and the plan put the BIST logic at 0.02 mW at the top,
       where S35 reads 0.149 mW over 137 flops.
     - low
     - The sequencer and the configuration fields of ``u_core_regs`` are
       gated. The BIST broadcast and compare registers load in every cycle
       and stay free for that reason. The APB registers stay free with their
       figure.
     - Bench ``+test=bist``, ``+test=ecc_counters`` and the reset runs;
       sign-off power at both levels
   * - C6
     - The lookup queues' enable is about nine gate levels from the input
       buffers, not the few that the plan claimed for every enable.
     - low
     - The plan states its depth, and the flow reports its gating slack.
     - Flow and sign-off gating setup at SS
   * - C7
     - The plan pointed to a table of measured shares that did not exist, its
       rule of "under half of the cycles" excluded groups that it gated, and
       1.1 plus 0.45 uW is not 1.4.
     - low
     - The table carries the measured shares, the rule is that a gate must
       pay for itself, and the figure is 1.5 uW.
     - ``scripts/gate_activity.py`` on the bench's workload run
   * - C8
     - The spare-cell procedure clocks a spare flop from the nearest
       register's leaf, which may now lie below a gate, so the spare would
       see only that gate's edges.
     - low
     - The spare and the functional change's new registers take the leaf of
       the nearest free register.
     - The next change's run record
