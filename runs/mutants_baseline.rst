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

Cause and fix
-------------

The cause was one line of the slice's PLRU write-back,
``plru_data[7*s4.line[1:0] +: 7] = touched_tree4``. Yosys reads it as a mask
and a shift by a signed amount of -7 times the lane, which its Verilog writer
prints as a 28-bit part-select of a 7-bit vector with a negative base (four
such lines in the flat reading, one a slice). The language gives the bits of
such a select that fall outside the vector as unknown, and the mask then drops
them. The four-state simulator and Icarus do that, which is why the
four-state run passed. Verilator 5.046, and the four-state simulator in
two-state mode, take the base modulo the width and return the vector shifted
instead, so lanes 1 to 3 of every PLRU word were written back as 0 and those
sets always evicted way 0. Slice 2 set 9 is lane 1. A waveform comparison of
the flat reading in both modes showed the PLRU write data differ first at
1,557 ns (0x580 against 0). The start state played no part: all-zero,
all-one and random starts failed alike.

Commit d0eff8b writes each lane at a constant offset. A Yosys equivalence run
proved the new ``snoop_slice`` equal to the old one, and synthesis gives the
same slice netlist, byte for byte, so the layout did not change. On a copy
with the fix, every bench run passed on the Yosys reading in two-state mode
from zero, one and random starts, and the mutant check judged its mutants for
the first time: the control bar passed (15 of 20 caught, at least 70%), and
the all bar failed (21 of 30, at least 85%). The survivors stand in
``signoff/pending``. A bench case added after that run (``wide_tags``) catches
one of them, a stuck data bit in a way's check encoder.
