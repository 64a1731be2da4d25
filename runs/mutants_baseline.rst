Mutant check baseline
=====================

``signoff run signoff/snoop_filter.toml --only mutants,coverage`` on commit
ac47119 gave coverage without a miss (6 points uncovered, none counted
against the bars) and no mutant verdict: the mutant check's baseline, with no
mutant on, failed.

::

    OPEN  mutants      0 of 1 items passed, 1107 s
          error run: with no mutant on, run test=directed of snoop_filter_tb
          does not pass on the RTL as Yosys reads it: BENCH FAIL, after:
          ERROR [cycle 2840] outcome_tables: metadata op 2 for 000046026
          (slice 2 set 9) not expected by the model

The check builds the bench on the RTL as Yosys reads it, flattened, and runs
it in Verilator with random values for unknowns. We reproduced the failure in
the four-state simulator in two-state mode with a random start state
(``--two-state=random:3`` on the DUT): the Yosys reading fails ``directed``
with 34 failed checks, starting with the same line, while the RTL itself
passes under the same random start. In four-state mode the Yosys reading
passes. The Yosys reading holds no unknown constants, so its behaviour
depends on the start value of some register that the RTL does not let
matter. Where that register is has not been found yet: the netlist is flat,
so the two-state mode could not be narrowed to one instance.

The slice victim choice is the first outcome that differs (a different way
is evicted in slice 2, set 9). The check stays open in ``signoff/pending``
until the cause is found; it may be a real dependence on an uninitialized
register that synthesis keeps, so the netlist simulations (gatesim) must be
read with this in mind.
