===============================
Mutants 1: survivors at 4 lanes
===============================

1. Run
======

The bench (ten runs of ``tb/ebp_tb.sv``) was run with the sign-off command's
mutation check at commit bb5cf6f::

   signoff run signoff/ebp.toml --only design,bench,coverage,mutants -j 4

It gave the following result.

================================  ========  =====
Draw                              Caught    Bar
================================  ========  =====
30 mutants over all modules       27 (90%)  26
20 more in control logic          19 (95%)  14
================================  ========  =====

Coverage passed, with 2 points in code that constants switch off left out.

2. Survivors
============

Four mutants survived. Each was traced through the RTL at ``LANES`` = 4, and
a copy of the bench with probes on internal signals (not part of the project)
was run against the unmutated RTL to confirm the argument. No legal input at
the ports makes any of them change an output, so no test was added. The
design was not changed.

In the arguments, H is the cycle in which a row's header is in the return
arbiter's register, F its first data cycle and L its last (L >= F + 15 at 4
lanes). The next header comes at L + 1 at the earliest.

* **6**, ``ebp_drain.sv`` line 60, context 0's bias register also written on
  every bias write of context 1. A final row writes its bias sum at the end of
  H + 6 and reads it in cycles F + 7 to L + 7. The next final row's write can
  be read from L + 8 only, so every read returns its own row's value and one
  register would serve both contexts. A probe that kept a single shadow
  register, written on every bias write, matched every bias read in all ten
  runs, including a write in the cycle of the previous row's last read.
* **104**, ``ebp_bag_tracker.sv`` line 174, the next-context pointer
  inverted. The pointer then chooses between two identical registers by cycle
  parity. For the bias the argument of mutant 6 holds. For sample and table,
  the next row's write can be read from L + 4, while the current row reads
  at F + 11, at most L - 4. A single shadow register again matched every read.
  At 8 lanes the write and the read fall in one cycle and the second context
  matters, so the argument is limited to ``LANES`` = 4.
* **16**, ``ebp_fp32_add.sv`` line 164 in a drain bias adder, the
  deep-cancellation limit moved from exponent field 28 to 12. It only acts
  when the larger exponent field lies between 12 and 27 (below about
  2^-100). The bias operand is a binary32 sum of FP16 biases, a multiple of
  2^-24, so it is zero, infinite, NaN or has an exponent field of at least 103.
  Deep cancellation needs both operands nonzero within one binade, so the
  larger field on that path is at least 102. The probes saw no field below 104.
* **28**, bit 6 of the written slot count stuck at 0. The count is rows issued
  less headers seen and never exceeds 64. At 64 the mutant stores 0, and the
  next header of the slot takes both the true and the mutated count to 63. The
  two could only differ if a row were issued to the slot in the same cycle as
  a header while the count is 64, which needs a 65th tag: the steering never
  issues in two consecutive cycles, and since commit 2205abb a tag is
  released only when the return arbiter takes the last data beat of its row,
  well after its header has been counted. In the full-scale run the count
  stood at 64 for 30 cycles and never met an issue to that slot. The sign-off
  proof takes the tag table's output as a free input, which is probably why it
  left this mutant undecided.

3. Noted in passing
===================

The drain's bias context has no spare cycle: a context write can land in the
same cycle as the previous row's last read, which is correct because the
register takes its old value on that edge. That is a hold-type margin on the
gated clock of the bias register, to be kept in view at the clock tree.
