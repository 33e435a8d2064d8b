.. ==========================================================================
.. 24_testbench_666ps.rst
.. Testbench made valid at a 666.6 ps core clock
.. ==========================================================================

================================
Run 24: Testbench at 666.6 ps
================================

Release 4.0 is planned as a 1.5 GHz grade of release 3.0 (design review
DR-57). Before any speed work the locked testbench had to be valid at a
666.6 ps core clock, while the design stays signed off at 740.7 ps. The
vectors of release 3.0 were not. The model's period was a literal 740.7 ps,
the offsets of ``reset_sweep`` had been chosen on a probe build at 740.7 ps,
and ``reset_core``, ``reset_mgmt`` and ``reset_both`` held their resets for a
literal 70 words, 46.7 ns at 666.6 ps against the minimum of 51.2 ns. The
locked bench still passed those vectors at ``+period_ns=0.6666``, so the
bench alone showed nothing. The runs below were made on commit dcc4065 (the
runs in the other simulator on 5e1bc15, which adds only their target in
``tools/bench.mk``) on the RTL of release 3.0.

24.1 Cause and fix
==================

The model now reads the core period from the clock list in
``designs/txs_top.json`` and ``gen_vectors.py --period-ns`` sets another.
Every minimum-length reset is computed from the period: 70 words at
740.7 ps and 77 at 666.6 ps (interface section 9). The sweep offsets are
looked up by period, and those of 666.6 ps were derived by
``tests/derive_sweeps.py`` with a probe build that is now part of the
project (``tests/probe.mk``), as test plan section 8.3 describes. At 740.7
ps the generator writes release 3.0's ``tests/cases`` byte for byte
(``gen_vectors.py --check``), and at 666.6 ps it writes
``tests/cases_666p6ps``.

The old vectors were probed at 0.6666 ns against the combinations that they
hit at 0.7407 ns (``make probe-sweep`` on ``tests/cases`` with
``PROBE_PERIOD=0.6666``). They missed 15 of them:

.. code-block:: text

   mode core: 12 placements, 5 combinations
   mode mgmt: 7 placements, 3 combinations
   reload core: 20 placements, 8 combinations
   reload mgmt: 13 placements, 6 combinations
   status core: 62 placements, 8 combinations
   status mgmt: 22 placements, 6 combinations
   FAIL 15 combinations of build/probe/tests_cases/reset_sweep_0.7407.json not hit:

24.2 Derivation of the sweeps
=============================

``tests/derive_sweeps.py --period-ns 0.6666`` took three rounds after the
dense passes and converged. One dense offset stopped the generator: a mode
core offset of -3 puts the MODE packet at edge R, so that span starts at -2
as at 740.7 ps. A second run with ``--check`` derived the same offsets,
which are given below.

=========== =================================== ===================================
Sweep       740.7 ps                            666.6 ps
=========== =================================== ===================================
mode mgmt   -24, -18, -12, -6, -3, 0, 3         -27, -25, -19, -9, 0, 3, 4
mode core   -2, 0, 1, 2, 8, 9, 10, 17 to 21     -2, -1, 0, 1, 6, 15, 19 to 24
reload core 16, 18 to 23, 27, 28, 29, 36, 37,   17, 19 to 26, 28, 36, 46, 50 to 54,
            44 to 48, 53, 54, 63                56, 64, 70, 71, then 52, 53 twice
reload mgmt 0 to 48 in steps of 4               0, 2, 10, 19, 29, 38, 48, 53, 54
status core 0 to 49, then 13 to 18 and 39 to 44 0 to 55, then 17 to 22 and 46 to 51
status mgmt 0 to 63 in steps of 3               0 to 69 in steps of 3, and 71
=========== =================================== ===================================

``make probe-check`` probed the committed sweeps of each period at that
period. Each offset and the combination that it hit are in
``runs/24_sweeps_740p7.txt`` and ``runs/24_sweeps_666p6.txt``, and the counts
are below. Every combination of 740.7 ps was hit at 666.6 ps.

=========== ============ ============ ============ ============
Sweep       Placements   Placements   Combinations Combinations
            740.7 ps     666.6 ps     740.7 ps     666.6 ps
=========== ============ ============ ============ ============
mode mgmt   7            7            5            5
mode core   12           12           7            7
reload core 20           25           14           14
reload mgmt 13           9            7            7
status core 62           68           12           12
status mgmt 22           25           6            6
=========== ============ ============ ============ ============

Test plan section 6.5 gave 11 and 18 combinations for the mode and reload
core sweeps of release 1.3. The probe build of that release was not kept,
and its flop list and sampling edge are not recorded. This probe hits every
state that its flops pass through at ``clk`` edges in those windows, and
joining the mode and reload flop lists gave the same 7 and 14. The counts of
this run stand on this probe alone.

24.3 Benches at 0.6666 ns
=========================

``make bench-grade`` built the locked top bench with ``TXS_CASE_DIR`` set to
``tests/cases_666p6ps/`` and the tile bench, and every run passed at
``+period_ns=0.6666``. The target of the other simulator in
``tools/bench.mk`` passed the same runs, the 12 top runs in 32 s with their
build. The workload run measured 18.0018 GBd a dimension,
every run that reports it a latency of 10 cycles, and the power run a WAKE of
256 cycles. The end of each run and its wall time, one run at a time with
the Verilator program, are given below, with the end of the same runs on
``tests/cases`` at 0.7407 ns.

============== ================ ================ ===========
Run            Ends at 740.7 ps Ends at 666.6 ps Wall time
               (us)             (us)             (s)
============== ================ ================ ===========
workload       3.509            3.372            0.72
packets        53.033           48.127           5.86
power          9.167            8.940            1.02
handshake      22.645           22.559           2.08
reset_core     15.081           14.982           1.61
reset_mgmt     11.919           11.813           1.49
reset_both     4.866            4.818            0.57
bist           29.039           26.399           3.38
reset_lengths  14.613           14.540           1.55
reset_random   18.409           18.246           2.11
reset_sweep    132.776          137.330          14.80
corners        6.808            6.808            0.75
tile_taps      --               2.0              0.03
============== ================ ================ ===========

The corners run sets its own clock ratio, so it ends at the same time at
both periods. The tile run does not depend on the period: the generator
writes the same tile vectors at 666.6 ps as in ``tests/cases``, which the
tile bench reads at both periods. ``reset_sweep`` stays within the model's bound of 131.0 to
140.5 us and the watchdog of 200 us.

24.4 Checks seen to fail
========================

``make vectors-grade`` printed the four stops that it requires, then passed
the check of ``tests/cases_666p6ps``:

.. code-block:: text

   reset of 70 words, as it must: model.txs_model.ScenarioError: reset shorter than 8 mgmt cycles
   mode offset 40, as it must: AssertionError: reset_sweep: the reset of stimulus record 171 aims at ON, CLAMP, RESET and may land in STOP
   period without derived offsets, as it must: AssertionError: no sweep offsets at 666.7 ps: derive them with tests/derive_sweeps.py
   tile vectors with one word changed, as it must: AssertionError: tile_taps: the tile run changes with the core period, [...]

``make bench-grade`` refused the copies of its logs with the rate cut to
17.999 GBd, and the probe's requirement failed on the old vectors as
section 24.1 shows. The analysis script's own failures are in
``tests/test_sweep_probe.py``.

24.5 Not run
============

Sign-off's bench, coverage and mutants ran at 740.7 ps only, since sign-off
takes the period from the clock list. The netlist simulations were not run
at 666.6 ps, and their two vector files there are generated only. Nothing of
the layout, constraints or RTL changed, and release 3.0 stays the signed-off
release.
