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
run, the corners run before its clocks were locked included.

The survivors that only reload the shadow sums with the value they hold are
proved equal at the outputs of ``txs_tap_regs`` by ``make proofs`` on
smtbmc z3, which also fails on two copies that change an output. The
inverted clock of a shadow beat's gate has a proof of its own on abc pdr.
The rest are listed in doc/test_plan.rst section 5.4 with the reason that no
input within the contract reaches them.

The corners run also takes two stuck bits in each SRAM from its own faults
file, which the SRAM model of the bench now reads, so that a BIST with
failures is compared in sign-off. That covers the last three branches of
``txs_mbist`` (the top's coverage goes from 98.6% and 98.9% to 100% of lines
and branches) and answers seed 2's control 94 and 100. With that model the
check no longer sets aside seed 1's control 94, a write enable of SRAM A
high while the SRAM is idle, which it had set aside at commit baff902::

    Output 0 of miter "spread" was asserted in frame 3.  Time =     0.03 sec

The scores are given below. The before column is commit d0c62b2 (the top's
seed 1 from the shared ``cov/top_mut``), the after columns commits baff902
(without stuck bits) and c7b4e82. Folders are under ``build/``.

========= ==== ======================== ======================== ======================== ========================
Level     Seed Before                   After, baff902           After, c7b4e82           Folder (c7b4e82)
========= ==== ======================== ======================== ======================== ========================
txs_tile  1    29 of 30, control 17     29 of 30, control 17     29 of 30, control 17     ``rel_tile_final2``
txs_tile  2    28 of 30, control 15     30 of 30, control 15     30 of 30, control 15     ``mut_tile_s2_final2``
txs_top   1    26 of 30, control 17     27 of 30, control 18     27 of 30, control 17     ``mut_top_final``
txs_top   2    24 of 30 (fail),         28 of 30, control 17     28 of 30, control 19     ``mut_top_s2_final``
               control 17
========= ==== ======================== ======================== ======================== ========================

Each figure is out of 30 mutants and 20 in control logic, against bars of
26 and 14. The tile's figures are with its main bench alone. The tile with
its extra bench still catches 30 and 18, and every bench run passes in
sign-off's own bench check (``bench_top_final``).

Not checked: the whole sign-off of either level with the new run, its
gate-level runs included, the netlist checks that use the SRAM model, and
the eight older runs in the team's other simulator (tools/README.rst), where
the corners run passes as well.
