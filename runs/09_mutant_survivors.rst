.. ==========================================================================
.. 09_mutant_survivors.rst
.. Mutant survivors of both draws and the tile at release
.. ==========================================================================

==========================================
Run 09: Mutant Survivors and the Release
==========================================

The top's mutant check stood at 26 of 30 and 17 of 20, exactly at its bar. A
second draw (``--seed 2``) on commit d0c62b2 failed it::

    FAIL  mutants      1 of 2 items passed, 790 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

At a release the tile bench does not count. A copy of the tile's sign-off
configuration without it gave 100% of lines and branches, 29 of 30 and 17 of
20 at seed 1, and 28 of 30 and 15 of 20 at seed 2, so the tile meets its
bars with the main bench alone.

Most survivors needed operands or timing that no run produced. The carry
into column 12 of tile 4's pre-emphasis tree is set by one AND term only when
two particular high Booth rows meet, which the bist run's random taps never
did. No run saturated the shaper in dimension 2, read a BIST syndrome after a
later LOAD, timed a sequencer state to the cycle, or ran the clocks at a
locked ratio, where a snapshot that skips the acknowledge stalls the status
copies. The new bench run ``corners`` (first named tap_arithmetic) answers
each of these. It took 0.4 to 0.8 s in Verilator, against 13 to 14 s for
the other eight runs, so the bench stays near 15 s.
The sign-off runs after the change name it as the run that catches each of
them, for example (``mut_top_after`` and ``mut_top_s2_after``, mutants 3, 90
and 9)::

    BENCH FAIL sample word 173 at cycle 801 differs in dimension 4: expected b6c04a7fc5282188cc3844a6, got b6c04a7fc5282180cc3844a6
    BENCH FAIL CHECK_STATUS at stimulus record 1099: register 0x01 reads 0x00000001, wanted (x & 0xffffffff) == 0x00061001
    BENCH FAIL STATE_LENGTHS at stimulus record 907: state 1 lasted 3 mgmt cycles, not 4

With the clocks at the bench's usual ratio (8.64), mutant 90 passes every
run, the corners run included.

The survivors that only reload the shadow sums with the value they hold are
proved equal at the outputs of ``txs_tap_regs`` by ``make proofs`` on
smtbmc z3, which also fails on two copies that change an output. The
inverted clock of a shadow beat's gate has a proof of its own on abc pdr.
The rest are listed in doc/test_plan.rst section 5.4 with the reason that no
input within the contract reaches them.

The scores are given below. The before column is commit d0c62b2 (the top's
seed 1 from the shared ``cov/top_mut``), the after column commit baff902.
Folders are under ``build/``.

========= ==== ============================== ============================== =======================
Level     Seed Before                         After                          Folder (after)
========= ==== ============================== ============================== =======================
txs_tile  1    29 of 30, control 17 of 20     29 of 30, control 17 of 20     ``rel_tile_final``
txs_tile  2    28 of 30, control 15 of 20     30 of 30, control 15 of 20     ``mut_tile_s2_final``
txs_top   1    26 of 30, control 17 of 20     27 of 30, control 18 of 20     ``mut_top_after``
txs_top   2    24 of 30 (fail), control 17    28 of 30, control 17 of 20     ``mut_top_s2_after``
========= ==== ============================== ============================== =======================

The top's coverage is unchanged at 98.6% of lines and 98.9% of branches, and
the tile with its extra bench still catches 30 and 18. Not checked: the whole
sign-off of either level with the new run (its bench and gate-level runs in
sign-off), and the poppy runs of the eight older runs. The corners run passes
in poppy as well.
