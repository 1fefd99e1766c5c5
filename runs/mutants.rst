.. ==========================================================================
.. mutants.rst  Run record: mutants on the testbench
.. ==========================================================================

==========================
Mutants on the testbench
==========================

1 Runs
======

``signoff run signoff/mpt_top.toml --only mutants`` was run with 4 cores on
the RTL and cases of commit d99bf46, on the default draw and on seeds 1
and 2. The bars are 85% of 30 mutants over all modules and 70% of 20 more in
control logic.

=========  ===========  ===========  ===========  ======================
Seed       Time         All          Control      Survivors
=========  ===========  ===========  ===========  ======================
default    9 min 29 s   29 of 30     19 of 20     27, 95
1          14 min 47 s  29 of 30     17 of 20     4, 91, 106, 107
2          11 min 33 s  27 of 30     19 of 20     2, 13, 17, 99
=========  ===========  ===========  ===========  ======================

Before the CYCLES operation and the new framing and node_large content, the
default draw caught 25 of 30. The mutant that left ``first_launch`` clear at
a pass start (PASS_CYCLES of a second stream pass), a leading-one bit of the
node update's norm, and a lost negative message saturation are now caught.

2 Survivors
===========

No test can kill the survivors below, for the reasons given.

* Node-update saturation constant (27): the result is about ``w 2**24 / D``
  with ``|w_n|`` at most ``sqrt(2/3) |Y|``, so ``|out|`` stays below 1,672
  LSB, far inside the 16-bit range, and ``sat16`` never acts.
* Clock-gate enables (94, 95, 99), ``embed_load`` (107) and a bank's read
  enable (17) change only switching and unused reads, which the bench does
  not see.
* ``edge_tag`` (91, 93, 106) matters only when consecutive edges are four
  cycles apart, which needs seven or eight lanes.
* The column's grant order (4) and the feeder's read planning (92) change
  cycle counts, not results, and stay inside the CYCLES bounds.
* Lost resets of registers that are overwritten before use (2, 9, 13).
