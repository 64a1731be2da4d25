Protocol models
===============

The ownership and ordering protocol of the filter is checked with two small
Murphi models, run by rumur under ``make model``. The message model follows
the messages between the host, two slices, the top, the memory controller and
the device, one message at a time. The pipeline model follows one slice edge
by edge, with its scheduler, pending table, retry buffer and write-backs. Both
are kept at the smallest size at which requests still collide, and every run
must end within five minutes on two threads.

Each run generates its verifier with rumur, compiles it with ``-O2 -mcx16``
and runs it. A run passes only when the verifier reports no error: a failed
property, a deadlock, a liveness violation, a cover that is never reached, a
crash or a time-out all fail it. Fields that a state does not use are left
undefined, so idle entries do not multiply the states. The summary of the last
run lands in ``build/model/``.

Message model
-------------

Lines 0 and 1 map to one set of slice 0 and line 2 to slice 1. Every set has
a single way, so a miss on line 1 must evict line 0 and the reverse. The
model holds:

- the host, with its cache state of each line, at most one request of its own
  for each line and the neighbour rules of the Interface (it applies a
  response as it takes it, and it invalidates and acknowledges a
  back-invalidate without waiting for anything)
- the host and device input buffers, the in-flight table with the alternating
  tie priority, and a request queue for each slice
- in each slice, the way, a pending table of two entries (refetch, decision,
  back-invalidate, update, device response, parked, replay) and a one-entry
  retry buffer
- the spill queue, the refetch queue with the spill pointer that each refetch
  records, the metadata arbiter, and the metadata store
- the device, with up to two requests in flight.

A slice handles each lookup, refetch result, acknowledgement and update in one
step here. The cycles between them are the pipeline model's part.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - item
     - model
     - design
   * - in-flight table
     - 2 entries
     - 32
   * - pending entries per slice
     - 2
     - 15 (8 to 24 allowed)
   * - host buffer, device buffer
     - 1, 1
     - 8, 2
   * - per-slice request queue
     - 1
     - 4 plus the slice input queue
   * - spill queue, refetch queue
     - 2, 1
     - 128, 64
   * - host, device and back-invalidate response queues
     - 1 each
     - small queues in the response merge
   * - requests in flight (host, device)
     - 2, 1 or 1, 2
     - bounded by credits

A message that the receiving state does not expect is an error: a response
for a request that the host has not sent, an acknowledgement for an entry
that sent no back-invalidate, a refetch result for an entry that waits for
none, a transfer report for an entry that sent no device response, or a
response that frees an in-flight entry of another line.

Traffic is cut down to reach every review scenario within the time limit.
The device reads and writes line 0 and writes line 2 (not in
``messages-device``), and the host never takes line 1 exclusive and never
reads line 2 shared. The two request mixes
(two host requests with one device request, and one host request with two
device requests) run as separate configurations, because together they take
far longer than five minutes.

Pipeline model
--------------

One rule is one clock edge. Lookups arrive in the input queue, the scheduler
issues one operation a cycle in the order update pass, replay, retry, new
lookup, and the operation passes the macro read (edge 4), capture (edge 5),
check (edge 6), compare, victim choice and pending-table match (edge 7) and
result (edge 8). A write-back lands at the next edge and has priority over any
read of its macro. The pending-table match of edge 7 and the entry taken at
edge 8 both see the table as it was at the start of their cycle, as registered
logic does. Acknowledgements, refetch results and transfer reports arrive at
an edge and take effect at that edge.

Lines 0 and 1 share set 0 and line 2 is in set 1, with one way a set. Both
sets sit in one PLRU word, so host lookups of the two sets meet on the PLRU
write-back while their tag words stay apart. The pending table has two
entries. The top is reduced to its in-flight rule (one lookup of a line holds
an entry, a device lookup hands its line over at edge 8) and the neighbours
take each output at an edge of their choosing.

The specification as first written left three points of the slice open, and
the model has a setting for each. The reading that removes each counterexample
below is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - setting
     - rule now in the specification
     - specification as first written
   * - ``PARK_CHECKS_END``
     - a lookup that parks behind an entry that has ended, or ends at the same
       edge, is marked for replay at once
     - nothing said (counterexample 1)
   * - ``RETRY_RESERVE``
     - a new lookup issues only while the retry buffer has a slot for it and
       for every new or retried lookup between issue and edge 8
     - nothing said (counterexample 2)
   * - ``MQ_RESERVE``
     - an operation issues only while the slice's metadata output has a slot
       for it and for every operation between issue and edge 8
     - back-pressure reaches the slice, but not how it stops the pipeline
       before the tag read (counterexample 3)

``WINDOW_FROM_ISSUE`` is our reading of the write-back window in the
Interface (Requests that meet) and the Specification (Slice pipeline). An
older operation on a set blocks a younger tag read of that set from its own
issue until its write lands, or until edge 8 when it writes nothing. An older
host lookup blocks younger host lookups of its PLRU word in the same way.
With the window opened only once a write is known, the model shows a stale
read at once (mutant ``window-from-known-write`` below).

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - property
     - model
     - statement
   * - device completion
     - both
     - when the device takes ``Done`` or ``DoneAfterBI`` the host holds no
       copy and has no grant of the line on its way; with ``DoneShared`` it
       holds the line at most shared
   * - tracked or spilled
     - both
     - every line that the host may hold (held or granted on its way) is
       tracked at least at that state, or its newest metadata write on its
       way, or else the stored metadata, says at least that state
   * - refetch order
     - message
     - a refetch never reads the metadata before a write of its line that its
       slice sent earlier has been applied
   * - arrival order
     - both
     - lookups to one line are served (not parked, not retried) in the order
       that they reached the slice
   * - tag and PLRU reads
     - pipeline
     - no tag read of a set, and no host PLRU read, while an older write to
       that word is decided or still undecided in the pipeline
   * - parked lookups
     - pipeline
     - a parked lookup always waits behind an open entry of its own line
   * - queues
     - pipeline
     - no lookup is dropped from a full retry buffer and no output queue
       overflows
   * - deadlock
     - both
     - stuttering deadlock detection: some rule always changes the state
   * - every request answered
     - both
     - liveness: from every reachable state, a state with no host or device
       request open is reachable

Results
-------

Figures from one ``make model`` run. The passing runs use two threads and
the counterexample runs one, so that their traces repeat exactly. The machine
was shared with other jobs, so the times vary from run to run.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 8 20

   * - run
     - settings
     - states
     - time
     - result
   * - ``messages-host``
     - 2 host and 1 device request in flight
     - 1,396,633
     - 87 s
     - pass
   * - ``messages-device``
     - 1 host and 2 device requests in flight, no device write to slice 1
     - 633,416
     - 46 s
     - pass
   * - ``pipeline``
     - the specification's rules (the three readings above), retry buffer of 2
     - 235,160
     - 100 s
     - pass

The whole ``make model`` run took 4 min 1 s. The specification has since
adopted the three readings (Pending table), so ``make model`` runs the
pipeline model with all three. The three configurations that each leave one
reading out stay in ``make model-mutants`` as runs that must fail with their
counterexample (``park-misses-ending-entry``, ``retry-room-unreserved``,
``meta-room-unreserved``). A run stops at its first failed property, so the
other properties, liveness included, are not checked in those three.

Each passing run must reach its scenarios (rumur covers, each of which fails
the run if it is never reached). ``messages-host`` reaches all of the
following except the parked device lookup, and ``messages-device`` all except
the retried same-set miss and the spills of both slices:

- the two port heads carry one line in one cycle with no entry for it
- a device write hits a host-held line, its back-invalidate is open, the
  host's request for that line is parked behind it and a host miss of the
  same set waits in the retry buffer because the only way is held
- an eviction spill of a line is still ahead of a refetch of the same line
- spills of both slices wait in the spill queue together
- a host request parks behind a back-invalidate
- a grant waits for the host while a device write to its line arrives
- a device response waits for the device while a host request for its line
  parks behind it
- a device lookup parks behind another device entry.

``pipeline`` reaches a host lookup waiting for a device lookup of its
set, a device lookup waiting for a host write-back, a host lookup waiting for
a PLRU write of the other set, the review case above (device write hit under
back-invalidate, host request parked, same-set host miss retried), a host
request parked behind a device response that waits for the device, a lookup
reaching edge 8 to park behind an entry that has ended, and issued retries and
update passes.

Counterexamples
---------------

Each counterexample was against the specification as it was first written.
The readings above, now rules of the specification, remove all three in
``pipeline``. The bench turns each into a directed case: ``park_race``,
``retry_overflow`` and ``meta_backpressure``.

1. Park behind an ending entry (``park-misses-ending-entry``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 1 to 6
     - A device ``Read`` of line 0 misses. Entry E0 takes the line, the
       in-flight entry is released and the refetch is queued.
   * - 7 to 9
     - A host ``RdShared`` of line 0 arrives and issues (its edge 4 is edge
       8). The refetch is sent.
   * - 10
     - The refetch result (0) arrives and E0 decides ``Done``.
   * - 11
     - At its edge 7 the host lookup's pending-table match finds E0 open, so
       it will park behind E0. At the same edge E0 sends ``Done``, which the
       device takes at once.
   * - 12
     - The transfer report for E0 arrives at the host lookup's edge 8, where
       it takes entry E1 parked behind E0. E0 ends with nothing yet
       registered behind it, and E1 waits behind a free entry.
   * - after
     - E1 is never replayed. The host request holds its in-flight entry for
       line 0 for good, so the next request to line 0 from either port stalls
       at the head of its port, and every request behind it waits too.

The specification (Pending table) says only that the entry parked behind one
that ends is replayed. It must also say that a lookup that parks behind an
entry that has ended, or ends at the same edge, is replayed at once. The end
comes from a transfer report, the only event that ends an entry outside the
pipeline. A replayed host lookup that ends as a grant cannot race this way.
It keeps the line's in-flight entry while parked, so nothing parks behind it
and no other lookup of its line is in the pipeline.

2. Retry buffer overflow (``retry-room-unreserved``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - step
     - event
   * - 1
     - A device ``Read`` of line 0 misses, entry E0 refetches 0 and sends
       ``Done``. The device takes it and E0 waits for the transfer report.
   * - 2
     - A device ``Read`` of line 2 misses and takes E1. The pending table is
       now full.
   * - 3
     - A host ``RdShared`` of line 0 reaches edge 8 to park behind E0, finds
       no free entry and goes to the retry buffer, which is now full.
   * - 4
     - A host ``RdShared`` of line 2 issues at the edge where the first
       lookup enters the retry buffer. The retry cannot follow, because the
       new lookup holds the PLRU word that both sets share. The new lookup
       reaches edge 8 to park behind E1, finds no free entry and the retry
       buffer full, and is dropped.

The specification (Pending table, head-of-line limit) lets new lookups issue
while retries wait, and stops the slice only once the retry buffer and the
input queue are full. A buffer that is full only when counted at edge 8 is
too late, because up to four lookups are already behind the one that fills
it. Either the scheduler counts the lookups between issue and edge 8 against
the free slots, or the buffer holds every lookup that can be in flight. The
in-flight table admits up to 32, so only the first is practical. The run
needs the device on every line, and the proposed reading is checked in
``pipeline`` only with the device on line 0, where this overflow is
not reachable. ``pipeline`` does check the invariant that the
reservation keeps (the buffer plus the new and retried lookups in flight never
exceed its depth), which rules the overflow out for any traffic. A hand run
with the device on every line and the reservation (and a metadata output of
three) reached about four million states in 234 s without an error, with
states still queued, and was stopped there.

3. Metadata output overflow (``meta-room-unreserved``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``mq_ready`` low, host misses keep spilling and host evicts that miss
keep sending ``WriteClear``. Each host request is still answered on ``hr_``,
so the host keeps sending. In the trace a shared miss of line 1 spills line
0, a miss of line 0 spills line 1, and an ``Evict`` of line 1 misses. Its
``WriteClear`` finds the metadata output (two slots in the model) full and
has nowhere to go.

The specification (Top, Response merge) gives back-pressure to the slices,
and the slice never stalls after the tag read (Pending table). The scheduler
therefore has to hold an operation before its tag read while the output
cannot take one message from it and from every operation in flight. Without
such a rule any output depth overflows, because metadata writes are not
bounded by the requests in flight. Host, device and back-invalidate results
are bounded by the requests in flight, and the model sizes their queues to
that bound, so it leaves their back-pressure out.

Decisions
---------

- A replayed lookup that finds no eligible victim stays in its own entry
  and is replayed again. The specification sends such a lookup to the retry
  buffer and does not say what becomes of its entry. Freeing it would let the
  lookup parked behind it go first. Neither model reaches this case with its
  cut-down traffic.
- A tracked way is excluded from victim choice while any open entry holds
  its line. The lowest invalid way is taken even while an open entry holds
  it. Only a back-invalidate, and the lookups parked behind it, can hold a
  line that is still tracked, because a parked host lookup keeps the line's
  in-flight entry and nothing parks behind it. This is therefore the
  specification's rule.
- A replayed device lookup that ends as a plain hit keeps its entry until its
  response transfers. The specification (Pending table) says that a plain hit
  takes no entry, while the Interface (Requests that meet) says that the
  pending entry holds the line until that response transfers. The case cannot
  arise. A parked device lookup is replayed behind a device entry, which
  leaves the line untracked, and a parked host lookup keeps the line's
  in-flight entry, so no host grant can come between.
- When the heads carry different lines and only one can have the last
  in-flight entry or slice queue slot, the model lets either go. The
  specification does not say which.
- In the message model the slice holds a lookup at its input while an output
  that the lookup needs is full. This is the message-level view of the
  reservations above.
- In the message model the top writes a slice's message into its queue as
  the slice sends it, since it takes each slice's channel in order, and the
  memory controller completes each request as it accepts it. The refetch
  records the spill queue position at that moment.
- The host acknowledgement reaches the slice as the host takes the
  back-invalidate, since the slice sinks one every cycle. A request of the
  host can still reach the slice before the host takes the back-invalidate.

Victim exclusion is not needed for any property that we check. With the
exclusion removed, a hand run of ``messages-host`` held every property over
1,442,449 states. Only the cover of the retried same-set miss was no longer
reached, since the miss then evicts the line under back-invalidate, and the
update, which finds the line by its tag, finds nothing to invalidate and
clears the metadata after the spill. The rule still saves a spill that the
update would clear straight away.

Checks on the checks
--------------------

``make model-mutants`` runs the models with one deliberate fault each, and
each run must fail with the named property. They run on one thread, so the
first failure found repeats. rumur runs its liveness pass only when the search
found no other error, so ``replay-always-retries`` runs with one host request
and without the two covers that need two.

.. list-table::
   :header-rows: 1
   :widths: 27 37 24 12

   * - mutant
     - fault
     - caught by
     - states
   * - ``park-misses-ending-entry``
     - a lookup parks behind an entry that ends in the same cycle
     - parked lookup waits behind an open entry
     - 3,022
   * - ``retry-room-unreserved``
     - tag reads start without counting retry slots for lookups in flight
     - retry buffer overflow
     - 144,363
   * - ``meta-room-unreserved``
     - tag reads start without room on the metadata channel
     - metadata queue overflow
     - 28,907
   * - ``arbiter-ignores-pointer``
     - the head refetch goes whatever its spill pointer
     - refetch order
     - 4,365
   * - ``host-never-parks``
     - host lookups ignore open entries of their line
     - device completion
     - 2,805
   * - ``refetch-state-ignored``
     - every refetch decides ``Done``
     - device completion
     - 13,337
   * - ``tie-stalls-both``
     - a same-line tie stalls both heads
     - deadlock
     - 27
   * - ``update-never-runs``
     - the update pass never issues
     - deadlock
     - 15,875
   * - ``window-from-known-write``
     - the set window opens only once a write is known
     - tag and PLRU reads
     - 82
   * - ``write-back-no-priority``
     - a tag read may issue in the cycle that a write-back lands
     - tag and PLRU reads
     - 163
   * - ``host-skips-plru-wait``
     - host lookups do not wait for the PLRU word
     - tag and PLRU reads
     - 74
   * - ``end-skips-replay``
     - an ending entry replays nothing
     - parked lookups
     - 3,940
   * - ``replay-never-issues``
     - the scheduler never issues a replay (one host request)
     - deadlock
     - 1,693
   * - ``replay-always-retries``
     - every replay goes back to wait for another replay
     - every request answered
     - 60,978

Two weak points showed up on the way. The tag-read property first missed a
read issued in the cycle in which a write-back lands, and
``write-back-no-priority`` was caught only by the ownership property. The
property now marks each read against the write that lands at its own edge.
The liveness property of the message model is not shown failing by any
mutant, because every fault that we tried there that stops progress is caught
first by deadlock detection.

What the models leave out
-------------------------

- Core reset, ``tracking_lost``, initialization and BIST (so also the BIST
  start with credits held). After a reset the filter tracks nothing and only
  the tracking-lost rule keeps ownership, which these models do not check.
- ECC, poisoned ways and ``POISON_CLEAR``, error injection and ``Error``
  responses of the top.
- A host that drops a shared line without ``Evict``. The host of the models
  gives up a line only by ``Evict`` or a back-invalidate.
- ``ReadOwn``, which the specification treats as a write in every rule.
- Data and PLRU tree bits. The PLRU word is modelled by its write-back
  window only, so the victim order among eligible ways is not checked.
- More than one way a set, and the word shared by two ways of a set. Two
  ways of a set sit in one tag word, so their writes are covered by the same
  set window.
- In the message model, delays of the top between a slice's channel and the
  queues, reordering between lines at the memory controller, and the
  credit loop of the slice input queue.
- In the pipeline model, the top's own latency, more than one device request
  at a time, device traffic on lines 1 and 2 (except in
  ``retry-room-unreserved``), more than one acknowledgement, refetch result or
  transfer report at one edge, and back-pressure on the host, device and
  back-invalidate outputs.
- The two message mixes are checked apart, so no run has two host and two
  device requests in flight at once.
- A replayed lookup that finds no eligible victim, which the cut-down
  traffic never produces (see Decisions).
- Throughput and latency, which the bench measures.
