Bench compile time
==================

CI failed on commit 596e66b. Its step ``signoff-top`` (design, bench,
coverage and mutants of the top) ran into the step's 90-minute limit::

    PASS  bench        15 of 15 items passed, 2726 s
    PASS  coverage     3 of 3 items passed, 2789 s
    TIMEOUT signoff-top after 90 minutes

Every bench run takes a few seconds. The time went into compiling the bench.
The simulator inlines every task into its caller, so the main ``initial``
block of ``tb/snoop_filter_tb.sv``, with all tests, all directed cases and
their helpers, became one C++ function of 181,935 lines in a 12.7 MB file.
The C++ compiler took 1,861 s for it at four jobs, and the bench, coverage
and mutant checks each compile the bench once.

Marking the tasks as not to be inlined made the compile 28 s, but the
simulator then refuses every task that reads a module variable, and that
error can only be switched off with a warning that the simulation may then
differ from other simulators. We did not take that route. Commit 7f7498b
instead runs every test and every directed case in a ``fork ... join`` of its
own. The simulator makes each fork branch a function of its own, so the
largest function is 29,674 lines.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (7f7498b)
   * - largest generated function (lines)
     - 181,935
     - 29,674
   * - bench compile at four jobs, ``-O1`` (s)
     - 1,861
     - 111
   * - CI step ``signoff-top`` (s)
     - over 5,400 (time-out)
     - 686
   * - whole CI on a clean clone, empty HOME (minutes)
     - failed
     - 17.8, 14 steps passed

Both builds ran the eleven bench runs that sign-off runs, with the same
command lines. Their printed lines are the same, apart from the source path
and the wall time. The mutant check kept the same survivors at the top
(mutants 16 and 23, and in the control draw 94, 100, 108 and 110). The
four-state simulator passed all eleven runs on the new bench (``make
bench-fourstate``, 29.2 s).
