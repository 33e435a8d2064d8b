.. ==========================================================================
.. 15_clear_command.rst
.. CLEAR command of release 1.1, contract and bench
.. ==========================================================================

==========================================
Run 15: CLEAR Command (Release 1.1)
==========================================

Release 1.1 gives opcode 7 to CLEAR, which sets DROPS[15:0], DROPS[19:16]
and STATUS.drop_error to zero. The RTL change (commit 012dfc3) splits the
ingress flag of opcodes 7 to 15 with bit 3 of the word in P1 and gives a
CLEAR the unused code 7 in the decoder's registered outcome, so it reaches
the drop registers at edge n+2, the edge at which a refusal sampled at edge
n counts. The contract and the model were settled first, then that RTL was
merged, then the bench cases were added.

15.1 Settled outcomes
=====================

The outcomes below are written into interface section 5.2 and the table of
section 5.4, and the model gives the same. Each packet is named by the
``clk`` edge that samples it.

=================================== ==============================================
Case                                Outcome
=================================== ==============================================
refused packet at n-1, CLEAR at n   refusal counted at n+1, zeroed at n+2: count
                                    0, reason 0, drop_error 0
CLEAR at n, refused packet at n+1   zeroed at n+2, refusal counted at n+3: count
                                    1, its reason, drop_error 1
CLEAR on a count of 65535           count, reason and drop_error 0; the next
                                    refusal counts 1
CLEARs at n and n+1                 both act (n+2, n+3), neither counted; a
                                    refusal at n+2 counts 1 at n+4
CLEAR while a core reset is held    ignored, as every packet from edge R to edge
                                    A; the copies behave as for any core reset
status read                         cleared values at most 16 ``mgmt_clk``
                                    cycles after edge n+2; an earlier read can
                                    return the values from before
other commands                      no resource, no busy time, no change to the
                                    valid bits, records, mode or sequencer, and
                                    no change to the outcome of another packet
=================================== ==============================================

The model and the reading of the specification agree with these outcomes as
they were requested. Three points were added. A read between edges n+1 and n+2 of the first
case can return the count with the refusal, so the interface says that an
early read can show it. A CLEAR from edge R-9 to edge R of a core reset falls
under the rule of interface section 9.1 (it may act or not, and the reset
clears the count in either case). The ID register still reads 0x54585301,
so firmware cannot tell release 1.1 from 1.0 by ID, which the integration
datasheet (section 12) now says together with the way DROPS tells them
apart.

The edge itself (n+2 rather than n+1) shows at no port: the copies are up
to 16 ``mgmt_clk`` cycles old, and the bench reads 20 cycles after the last
change. What the ports fix is the order of refusals and CLEARs, which the
cases check.

15.2 Model
==========

``txs_model.py`` takes opcode 7 as CLEAR, accepted, with no resource, which
zeroes the count, reason and error and marks DROPS and drop_error stale for
the copy age. Eight model tests were added (doc/test_plan.rst section 4),
and ``test_reserved_opcodes`` now runs over 8 to 15. Each new test was seen
to fail on a wrong model: the 1.0 model (all seven), a CLEAR that keeps the
reason or the error bit (four each), one that leaves a saturated count
(``test_clear_on_a_saturated_count``), one that holds the SRAM engine for
two cycles (``test_clear_needs_no_resource``), and one that decides a CLEAR
while the core reset is held. ``python3 -m pytest tests/test_model.py -q``
passes 109 tests.

15.3 Bench cases
================

The bench plays the vector files, so the cases are scenarios of
``tests/gen_vectors.py``. They went into the packets run, which holds the
refusals, the saturation and every row of interface section 5.4, and into
``reset_lengths``, whose last part holds a core reset for over 60
``mgmt_clk`` cycles and reads the copies during the hold. Each case of the
packets run reads STATUS, DROPS, SETS and VALID once settled, and samples
are compared throughout. The cycles are the model's upper bound.

============= =========================================================== ======
Run           Case and what it checks                                     Cycles
============= =========================================================== ======
packets       CLEAR on the count of 65535 with reason RESUME: all zero    249
packets       BIST with no SRAM after it: count 1, reason OPCODE, so the  249
              saturation was left
packets       RESUME refused one cycle before a CLEAR: all zero           250
packets       two refusals, then CLEAR and a refused RESUME one cycle     285
              later: count 1, reason RESUME
packets       two CLEARs in a row and opcode 8 two cycles after the       251
              first: count 1, reason OPCODE
packets       LOAD, CLEAR, SWAP: the SWAP still refused as BUSY and       284
              counted, the later SWAP makes set 2 active under traffic
packets       WRITE, CLEAR, and a WRITE at B accepted; then a broadcast,  318
              CLEAR, a WRITE at B - 3 refused, CLEAR, a WRITE at B - 1
              refused and one at B accepted: count 1, reason BUSY
reset_lengths CLEAR and opcode 8 ten and twenty ``mgmt_clk`` cycles after about 2
              edge R, ignored: the copies read 40 cycles after R keep
              the values from before the reset
============= =========================================================== ======

The packets run grew from 67,200 to 69,100 cycles. The model's bound for
``reset_lengths`` is 7,600 cycles with the new case and was 7,630 before it,
while the test plan of release 1.0 gave 8,400, so that figure is corrected.

The new vectors were played on the 1.0 RTL (rtl/ of commit e73fe21 with this record's
``tests/cases``). Two runs failed, as they must::

    FAIL packets: BENCH FAIL CHECK_STATUS at stimulus record 464: register 0x01 reads 0x00003001, wanted (x & 0xffffffff) == 0x00001001
    FAIL reset_random: BENCH FAIL CHECK_STATUS at stimulus record 1478: register 0x02 reads 0x00060005, wanted (x & 0xffffffff) == 0x00060003

Three copies of the RTL changed by hand in the CLEAR branch of the drop
registers each fail the packets run. Without the clear of the saturation
flag DROPS reads 0x00060000 where 0x00060001 is wanted, without the clear of
the reason 0x00050000 where 0 is wanted, and without the clear of drop_error
STATUS reads 0x00003001 where 0x00001001 is wanted.

15.4 Vectors changed
====================

``git diff --stat e73fe21 -- tests/cases`` lists four files:

=================================== =========================================================
File                                Why it changed
=================================== =========================================================
``packets.stim.hex``,               the cases above, and its reserved case sends opcode 8
``packets.exp.hex``                 instead of 7 so that it still tests reason 6
``reset_lengths.stim.hex``          the CLEAR and the reserved opcode during the held reset
                                    (the expected samples are unchanged)
``reset_random.stim.hex``           one value of one check
=================================== =========================================================

``reset_random`` draws its refused packets from opcodes 7 to 15, and one
draw (stimulus record 1123) is opcode 7, which is now a CLEAR. The draw was
kept, so the stimulus is the same word for word, and the expected DROPS of
the check at record 1478 changes from 0x00060005 to 0x00060003. The other
nine runs and the netlist runs are unchanged, and ``tests/gen_vectors.py
--check`` reports that the vectors match.

15.5 Bench time and coverage
============================

Sign-off of the top with ``--only design,bench,coverage`` (``build/so_fn``)
passed. The figures are given below against the release run of commit
ca6b495.

=================================== ===================== =====================
Figure                              Release 1.0           This run
=================================== ===================== =====================
design check                        14 of 14 items        14 of 14 items
bench check                         16 of 16 items        16 of 16 items
bench time in sign-off              23.5 s                21.1 s
lines                               100 % (644 of 644)    100 % (651 of 651)
branches                            100 % (264 of 264)    100 % (266 of 266)
=================================== ===================== =====================

``coverage/uncovered.txt`` is empty. The Verilator binary of
``make bench-verilator`` took 24.1 s for the twelve runs one after the other,
and two further passes of both benches on the loaded machine gave 20.2 and
20.9 s against 20.8 and 24.0 s for the 1.0 bench, so the change is within
the noise. ``make bench-poppy`` passed every run as well.

15.6 Mutants
============

Both draws of the top ran on the merged RTL (``build/so_mut1`` and
``build/so_mut2``) and passed at the scores of the release, with the same
survivors.

========= ================== ================== ======================
Seed      Release 1.0        This run           Survivors
========= ================== ================== ======================
1         27 of 30, 17 of 20 27 of 30, 17 of 20 4, 5, 11, 93, 94, 108
2         28 of 30, 19 of 20 28 of 30, 19 of 20 15, 19, 92
========= ================== ================== ======================

The mutants drawn in the two changed files are listed below. No draw fell
on the lines of the CLEAR itself, which is why the hand copies of section
15.3 were made.

==== =============================================================== ========== ===============
Seed Mutant                                                          Verdict    Run
==== =============================================================== ========== ===============
1    15, ``accept_resume`` stuck at 1 (decoder line 80)              caught     reset_both
1    91, ``~seq_ready | (&load_words_valid[7:4])`` inverted (line    caught     reset_both
     68)
1    98, the same term inverted inside ``load_set_valid``            caught     reset_both
1    99, ``drop_count_full`` stuck at 1 (line 133)                   caught     reset_lengths
1    102, ``seq_busy`` stuck at 0 in ``accept_swap`` (line 78)       caught     power
1    16, ``~seq_ready`` inverted in ``seq_busy`` (top line 326)      caught     reset_both
1    97, ``upper_reset_n`` reset value stuck at 1 (top line 384)     caught     reset_both
2    17, ``~seq_busy`` stuck at 1 in ``accept_bist`` (line 79)       caught     power
2    105, ``tap_free`` stuck at 0 in ``accept_load`` (line 77)       caught     workload
2    107, ``mode_request`` stuck at 1 (line 108)                     caught     workload
2    19, core reset leaving ``upper_reset_n`` high (top line 384)    survived   --
==== =============================================================== ========== ===============

The run column names the run that sign-off reports as failing. Seed 2's
survivor 19 is the survivor of release 1.0 answered in doc/test_plan.rst
section 5.4 (the sequencer holds tiles 4 to 7 clamped, stopped and in reset
through WAKE before any word reaches them). The change added one port
connection to ``txs_top.sv`` and left that register alone, so the argument
stands and doc/verification.rst needs no new one. Seed 1's survivor 108 is
in ``txs_tap_engine.sv`` and drives the decoder's ``engine_open`` input. It
is the release's survivor with the argument of the same section.

15.7 Not run
============

The gate-level runs of sign-off (``gatesim``), equivalence and the layout
checks were not run here. This run covers the CLEAR command in the
specification, the model, the RTL and the bench, and release 1.1's netlist
did not exist yet: it is made by the functional ECO of run 16 on the
routed top of release 1.0. Those checks belong to the netlist that the
ECO makes, and run 16 ran them on it (section 16.5: ``gatesim``,
``equiv`` and ``rtl`` of sign-off, and every netlist check of the
project in the release run).
The whole sign-off of the top with ``--release`` was not run. The tile is
unchanged and was not run. The bound of 16 ``mgmt_clk`` cycles for a read is
checked only through the bench's rule of reading 20 cycles after a change,
as for every core value.
