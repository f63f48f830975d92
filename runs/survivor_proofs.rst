Survivor proofs on the gated RTL
================================

The proofs in ``tb/formal`` show that the mutants which survived the testbench in release 1.0
are equivalent to the design. They are locked with the testbench, and on the RTL of release 1.1
they stopped at elaboration, so ``make formal-survivors`` failed. Three changes of 1.1 were the
cause:

- ``boxes.sv`` cuts out ``slb_control`` with the port list of 1.0, and the RTL's module now has
  ``scan_en`` for its clock gates;
- the cookie proof's harness connects the flow hash, cookie and decision units by name, and
  1.1 gave them ``scan_en`` and ``s2_read_onehot`` (the bank read decode registered in S2);
- the file lists do not name ``slb_clock_gate``. Adding the wrapper alone would not be enough,
  because the wrapper holds the kit's ICG cell and the proofs' single-clock model steps every
  register in every cycle, whatever clock net it is on.

``scripts/prove_survivors.py`` now runs the same six proofs, from the run list of
``tb/formal/prove.py`` and the locked ``.sby`` files, in two steps. The front end reads the
files as each proof lists them, with the wrapper as a black box, flattens the design and writes
it as JSON. Each register whose clock comes from a gate is then clocked from the gate's own
clock input, with the gate's ``enable`` or ``test_enable`` as its clock enable (ANDed with any
enable that it already had), and the gates are removed. This is the ICG cell's behaviour at a
rising edge, since its latch holds the enable while the clock is high. The script stops if a
gate output reaches anything but a register's clock pin, if a register takes its falling edge,
or if a gate clocks no register. The proof then reads the JSON and runs the locked script from
the line after ``flatten``. The build copy of ``boxes.sv`` takes the ``slb_control`` port list
from the RTL, and the build copy of the cookie harness declares the two new nets, with
``scan_en`` held low, so the cookie proof covers the functional mode. The credit proof keeps
``scan_en`` as a free input in every cycle, as in 1.0.

Results
-------

From ``python3 scripts/prove_survivors.py`` (the command of ``make formal-survivors``) on the
working tree of the commit that added it, at low priority beside the repeat of the 1.1 release
run:

.. list-table::
   :header-rows: 1

   * - Proof
     - Registers moved to enables
     - Result
     - Expected
   * - ``credit.sby original``
     - 856 (166 gates)
     - PASS, k-induction, 1 min 43 s
     - PASS
   * - ``credit.sby hazard_entry``
     - 856
     - PASS, 2 min 1 s
     - PASS
   * - ``credit.sby install_slot``
     - 856
     - PASS, 1 min 42 s
     - PASS
   * - ``credit.sby loose_credit``
     - 856
     - UNKNOWN, induction fails
     - not PASS
   * - ``cookie.sby cookie_check``
     - 422 (38 gates, both slices)
     - PASS, k-induction, 1 s
     - PASS
   * - ``cookie.sby cookie_window``
     - 422
     - FAIL, base case
     - FAIL

The two runs that must not pass (credit limits two entries looser, and the cookie's window test
dropped) fail, so the proofs still see a bad design on the gated RTL.

What the proofs cover in 1.1
----------------------------

The sign-off command's mutant check of the release run leaves 5 survivors. Two of them carry the
descriptions of 1.0 survivors that these proofs settle: 25 (``issue`` stuck at 0 in ``~issue``,
into ``s1_check``), which ``cookie_check`` covers, and 90 (``~kept[i]`` stuck at 0 in
``eligible``), which ``install_slot`` covers for queue slot 15. The check's report names the
expression but not the slot of mutant 90, so that the proof covers exactly that mutant rests on
1.0's draw, which named slot 15 under the same number. The other three have no proof:

- 19, bit 28 of an event counter (``count_hold``) stuck at 0: the bench never counts past
  2^28 events, and the counter is visible over APB, so the mutant is not equivalent;
- 28, ``older[i][j] | free_onehot[j]`` stuck at 1 in the install queue's age matrix. The
  report does not name the slots. With slot 14 or 15 as ``i`` the mutant is equivalent, since
  the credit proof shows that those slots are never loaded. With a lower ``i`` the held slot
  marks a slot loaded before it as younger, so two eligible slots of one channel can each wait
  for the other and the channel stops draining (reasoned from the RTL, not run);
- 99, ``candidate[13] & capture`` stuck at 0 in the queue's word enables, so slot 13 never
  loads its word. Slot 13 is taken only while 13 other slots are held, which the credit bound
  allows, so the mutant is not equivalent (reasoned from the RTL); the bench does not hold 14
  slots in a way that reaches an output.

The testbench is locked, so none of the three has a new test.

The reasoning on 28 and 99 above is wrong in part. On the RTL of release 1.3 the same two changes
survive as mutants 28 and 98: mutant 28's slot, read from the check's mutated netlist, is 14,
and a proof shows it equivalent; slot 13 is never loaded, because at most 12 slots are held
(an argument whose proof ended undecided). Both are in the testbench README, section Surviving
mutants.

The queue proof of mutant 98
----------------------------

On the RTL of 1.3, ``queue.sby`` stated the slot 13 claim straight from the credit bound and the
invariants of ``queue_lemma.sby``. Its induction step had no result after 14 minutes with z3,
nor after 1,500 s with ``abc pdr`` (frame 18), so ``make formal-survivors`` failed. The argument
reaches three cycles back, to the cycle in which s2 was empty and every channel drained, so an
induction over two states is not expected to close. With the credit bound assumed, runs at depth
3 and 4 with z3 (28 minutes) and with yices (14 minutes) and one with ``abc pdr`` (28 minutes)
were stopped without a result; at depth 4, z3 was still on the window of three states.

The argument was split into steps that each need one cycle. ``queue.sby`` now proves that an
empty s3 comes with a kept slot or an occupancy (held slots plus the in-flight count) of at most
13, that an empty s4 comes with an occupancy of at most 13, and from these that slot 13 is never
loaded. With the age order assumed in place of the drain step, this had no result after 8
minutes; with the drain step assumed, it passed in about two minutes. The drain step itself,
that a cycle without a read drains a waiting slot, is a claim about one state, but stated as
such it had no result after 10 minutes with z3, nor after 3 with yices or ``abc pdr``, since
refuting it needs a least element of the age order. ``drain.sby`` names that element by pairwise
comparison in four rounds and proves that each channel drains it.

From ``make formal-survivors`` on the RTL of 4166234 (testbench README, section Surviving
mutants, for the table):

.. code-block:: text

   ok   drain.sby original: PASS, expected PASS, 320 register cells behind gates
   ok   drain.sby drain_youngest: FAIL, expected not PASS, 320 register cells behind gates
   ok   queue.sby original: PASS, expected PASS, 856 register cells behind gates
   ok   queue.sby queue_word: PASS, expected PASS, 856 register cells behind gates
   ok   queue.sby loose_credit: UNKNOWN, expected not PASS, 856 register cells behind gates

All 15 proofs gave their expected results and the target ended with status 0 after 1,476 s.
Mutant 98 is proved equivalent; mutant 19 stays the only survivor without a proof or test.
