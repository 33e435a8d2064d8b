.. ==========================================================================
.. 14_release.rst
.. Closure changes and the release run
.. ==========================================================================

==========================================
Run 14: Closure and Release 1.0
==========================================

This record covers the changes between the first signed-off layout (commit
f5a55a9, run 07) and release 1.0, and the release run itself.

14.1 Sample valid from tile 3
=============================

A reading of the floorplan against the data flow found that P2 took
``smp_valid`` from tile 0, the tile farthest from P2, across most of the
die's width, while tile 3's valid is identical and next to P2 (commit
d0c62b2, the only RTL change after the freeze of run 08). The valid of the
other seven tiles is left open; on tiles 4 to 7 a load would need a clamp.
All bench runs passed on the changed RTL before it was committed. The top's
layout no longer needed SLVT cells to meet setup: the placed repair ended at
+48.1 ps with RVT and LVT alone.

=================================== =============== ===============
Figure                              f5a55a9         66a1582
=================================== =============== ===============
top setup at SS, sign-off (ps)      +24.7           +44.4
top SLVT cells                      306             0
clamped nets (``netlist-clamps``)   400 of 400      400 of 400
equivalence, final netlists         EQUIVALENT      EQUIVALENT
=================================== =============== ===============

The 66a1582 column is the ``make signoff`` run of that commit (outside the
repository's record), which carried the banded grid of run 13 as well.

14.2 Hold at the symbol ports
=============================

That run passed every check of the top but ``record``, whose figures had
moved, and then failed flat timing: hold at FF was -4.2 ps and at SS -0.3 ps,
on ``sym_data[12]`` into ``u_ingress.word_data[12]`` and the other symbol
bits into P1. The top's own sign-off read +3.8 ps on the same path. Flat
timing counts the port budgets from the mean clock arrival of the whole
module, which the tiles' registers pull about 10 ps earlier than the top's
own (run 12), and the routed top read these paths about 5 ps below the
flow's estimate at the tree.

The tree stage now lowers the minimum input delay of the symbol ports by
15 ps for its hold repair alone and sets it back afterwards
(``SYMBOL_HOLD_MARGIN``, commit 1fa0165). The repair then buffers those
paths, and the opcode bits' paths into the packet registers with them, which
costs setup on those paths.

================================== =============== ===============
Figure (top, sign-off)             66a1582         release run
================================== =============== ===============
setup at SS (ps)                   +44.4           +5.7
hold at FF (ps)                    +3.8            +9.1
flat hold at FF (ps)               -4.2            +6.3
flat hold at SS (ps)               -0.3            +25.2
cell area (um2)                    2930.9          2973.8
================================== =============== ===============

The release column is the release run of section 14.4; the same layout was
first built and timed in a scratch build of the changes of commit 1fa0165.
The worst setup path is now ``sym_data[0]`` into ``u_ingress.packet_bist``,
through two hold buffers. A margin of 10 ps instead of 15 left one track of
overflow at global route.

14.3 Bench runs joined
======================

With the corners run (run 09) and the reset runs (run 10) the bench had 13
runs. Sign-off's design check allows 12, and the first CI run of commit
1fa0165 failed on it. ``reset_short`` and ``reset_long`` became one run,
``reset_lengths`` (commit e9a724b).

14.4 Release run
================

A clean checkout of commit e9a724b, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in 41 minutes: both
levels from RTL to GDS, the whole sign-off of each, and every netlist check.
Its record became commit ca6b495, release 1.0. A first attempt that passed
``--release`` and ``--record`` together stopped at once, because sign-off
compares a release with the record and will not write it in the same run.
On commit ca6b495 ``signoff run --release`` then ran on each level with an
output folder of its own. The verdicts, the worst paths, the drop per rail
and the clamp, off-on and flat timing results are in
``runs/14_signoff_excerpt.txt``.

===================================== =========================== ===========================
Step                                  txs_tile                    txs_top
===================================== =========================== ===========================
whole sign-off (``--record``)         SIGNOFF PASS                SIGNOFF PASS
``--release``                         SIGNOFF PASS                SIGNOFF PASS
setup at SS / hold at FF (ps)         +15.5 / +9.8                +5.7 / +9.1
static drop (%)                       VDD 0.365, VSS 0.329        VDD 0.784, VDD_SW 0.888,
                                                                  VSS 0.802
coverage, lines and branches          100 / 100% (main bench)     100 / 100%
mutants, default draw                 29 and 17 (main bench),     27 and 17
                                      30 and 18 with tile bench
mutants, ``--seed 2``                 30 and 19 (main bench       28 and 19
                                      alone 30 and 15)
DRC, ``--seed 2`` windows             pass, another 36 of 49      pass, another 130 of 648
                                      windows                     windows
===================================== =========================== ===========================

Every netlist check passed: clamps 400 of 400, off-on bit-exact over 946
sample words, 5,244 reset checks, BIST with and without stuck bits, scan
flush through 4 tile and 12 top chains, SLVT 0.20% (tile), 0.00% (top) and
0.17% (module), equivalence of both final netlists, and flat timing with
setup +17.1 ps at SS and hold +6.3 ps at FF. The worst flat hold path is
``sym_data[13]`` into ``u_ingress.word_data[13]``, the same boundary as in
run 12.

``make handoff`` on the release layouts wrote and read back every view of
both levels. The timer on the written netlist, SPEF and SDC repeated
sign-off's worst setup and hold within 0.12 ps at every mode and corner
(largest: top setup at SS, 5.696 against 5.811 ps). The manifests name
commit ca6b495.

CI (``make ci``) passed on a clean checkout of commit e9a724b in 22 minutes
21 seconds. Its first run, on commit 1fa0165, failed the design check on 13
bench runs (section 14.3).

The second draw found no DRC error beyond the rules that stock blocks break
too, and its mutant survivors are of kinds already answered in
doc/test_plan.rst section 5: at the top the shadow sums' load stuck at 1 and
``sum_pending``'s reset value inverted (proved by ``make proofs``), and the
core reset leaving tiles 4 to 7 out of reset (argued there, not proved); at the
tile the shadow register kept through reset, which no top input reaches.

Not checked: the DRC deck ran on sampled windows only (36 of 49 for the
tile and 130 of 648 for the top in the default draw), the SRAMs have no
layout, ASAP7 has no LVS deck, and the top's trace stops at the tiles' pins.
