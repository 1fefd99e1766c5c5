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

3 The tile's draw
=================

The tile's sign-off draws its own mutants from the tile's RTL and runs
them on the top's bench, where the tile stands eight times. In the tile's
sign-off of run 30 (``make signoff`` from a clean clone at commit 1173386,
``signoff run signoff/mpt_tile.toml -j 3 --record``) the default draw
caught 29 of 30 over all modules and 19 of 20 in control logic, after one
mutant proved equivalent and one set aside by rule were replaced. Both
survivors are in the second-product registers of the tile's messages
(``g_message[n].second``, RTL of ``mpt_tile``, section Messages). No test
was found that kills them, for the reasons below; these are reasoning
from the RTL, not a proof (the sign-off's own proof did not decide them).

* 17, ``result_message && kind`` stuck at 1 in ``second_write`` of value
  8: the register then also loads at result phase 5 outside a message
  and in embedding passes. Its value reaches an output only through the
  update queue's push at ``commit_event``, one cycle after the interaction
  pass's last result phase, which is phase 5 and always writes it; in
  embedding passes value 8's second message is the first product, not
  this register. The extra loads are overwritten before any use.
* 98, ``result_phase == SECOND_PHASE`` inverted in ``second_write`` of
  value 6: the register then loads at phases 0 to 3 and 5 and not at 4.
  Its product comes from lane 5 (multiplier 7) at phase 4; at phase 5
  that lane has no message product and, with no node update running (node
  updates are passes of their own), every stage of the lane is held by
  its clock gates, so the lane's output at phase 5 is still the phase-4
  product and the last load before the push stores the same value.

The tile's draw has not been run on other seeds.
