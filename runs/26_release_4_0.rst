.. ==========================================================================
.. 26_release_4_0.rst
.. Release run of release 4.0
.. ==========================================================================

==============================
Run 26: Release 4.0
==============================

A clean clone of commit 4816cb8, with an empty ``build/`` and an empty
HOME, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
RELEASE_RECORD=1`` on this machine beside other runs. Both levels were built
from RTL to GDS at 666.6 ps, sign-off passed for ``txs_tile`` and
``txs_top``, and every own check passed. The run wrote ``runs/signoff.csv``
and ``runs/release_4_0.sha256``. A first candidate, commit 85652f0 in a
clean clone of its own, had passed every sign-off check but ``record``
(the rows of 3.0) and failed flat timing by 1.1 ps; section 26.3 gives the
fix. Release 3.0's figures are those of run 23.

26.1 Slack
==========

The worst slack of each level, mode and corner at sign-off is given below
in ps. The setup slack of 4.0 may lie up to 74.1 ps below 3.0's, the period
it lost, and every figure does.

=================== ======= ======= ======= ======= ======= =======
Figure              Tile    Tile    Change  Top     Top     Change
                    3.0     4.0             3.0     4.0
=================== ======= ======= ======= ======= ======= =======
Setup func SS       +8.8    +7.0    -1.9    +23.3   +14.4   -8.9
Setup func TT       +86.8   +61.6   -25.3   +154.9  +115.4  -39.5
Setup func FF       +124.7  +81.5   -43.2   +219.1  +167.6  -51.6
Setup func_sw_off   --      --      --      +27.0   +15.5   -11.5
SS
Setup shift SS      +6518.1 +6511.0 -7.1    +475.8  +388.1  -87.7
Hold func SS        +27.7   +24.0   -3.8    +29.4   +17.1   -12.3
Hold func TT        +18.5   +15.4   -3.1    +15.2   +12.9   -2.3
Hold func FF        +9.4    +8.8    -0.7    +9.5    +8.1    -1.4
Tile min. period    --      --      --      734.7   657.8   at the top
=================== ======= ======= ======= ======= ======= =======

Two losses go beyond the 74.1 ps or are hold losses over 5 ps:

- Setup in shift at the top, -87.7 ps. The worst path is the same crossing
  as at 3.0, ``u_status.core_snapshot`` to ``u_status.mgmt_copy``, which
  the constraints bound by one core period. The bound fell by 74.1 ps with
  the period, and the path, with hundreds of ps in hand, is left in RVT and
  small cells by the power recovery, 13.6 ps longer than at 3.0.
- Hold at SS at the top, -12.3 ps, and hold at FF -1.4 ps. The worst hold
  end is now a scan step between P2's sample registers
  (``u_egress.smp_data[462]`` to ``smp_data[424]``), whose flip-flops took
  SLVT with their output paths (section 26.3), so their clock-to-output
  fell. Hold at FF stays +8.1 ps.

The tile's port registers lie within 27.6 ps of the mean arrival at SS,
against 33.3 ps allowed (3.0: 7.7 of 37 ps), since the tree spends up to
30 ps of useful skew on the tap and reset paths. The top's lie within 14.9
ps.

26.2 Flat timing
================

``make netlist-timing`` on the sign-off netlists and parasitics of both
levels, flattened with eight tiles:

=========== ======== =========== =========
Mode        Corner   Setup (ps)  Hold (ps)
=========== ======== =========== =========
func        SS       +15.9       +17.1
func_sw_off SS       +17.6       +17.1
shift       SS       +388.1      +17.1
func        FF       +154.8      +3.1
func_sw_off FF       +154.8      +3.1
shift       FF       +530.6      +3.1
=========== ======== =========== =========

3.0 gave +13.4 ps setup and +9.5 ps hold (run 23). The worst hold end at FF
is a symbol input into P1 (``sym_data[190]`` to
``u_ingress.word_data[190]``), whose budget counts from the module's mean
arrival, which the tiles' registers set earlier than the top's own.

26.3 The first candidate
========================

The first candidate's flat timing failed at SS by 1.1 ps on P2's output
``smp_data[230]``. P2's register was clocked at 402.2 ps, and the module's
mean arrival, from which the output budget of 330 ps counts in flat timing,
lay at 319.3 ps, the arrival of the tiles' registers. The top's own
constraints count from the top's registers (mean 365.8 ps), so the top's
timing showed +14.8 ps on the same output. The tile's view places its
registers at up to 156.9 ps behind its clock pin (min. 113.5 ps), where
3.0's spread from 150.8 to 179.5 ps, so the top's tree, balanced against
the latest of them, stands later against their mean than at 3.0.

P2 has no skew to give (DR-59), so the fix is on P2's own cells: after the
power recovery on the global route, the paths to ``smp_*`` below 50 ps of
slack move to a faster Vt (812 cells, commit 6968a1c). Flat timing of that
layout read +15.9 ps at SS, and the release run repeated it.

26.4 Power
==========

Power over the window of 2,219 to 3,119 ns of the workload run (the stream
words of 3.0's window), at TT, in mW:

======================= ========= ========= ========== =========
Figure                  3.0       3.0 x     4.0        Budget
                                  1.111
======================= ========= ========= ========== =========
Tile, internal          6.832     7.591     7.834
Tile, switching         5.111     5.679     5.943
Tile, leakage           0.007     0.007     0.016
Tile, total             11.951    13.278    13.793     14.34
Top, own cells and      16.164    --        17.695
SRAMs (internal,
switching, leakage)
Top, macros (tiles and  109.126   --        124.672
SRAM allowance)
Top, total              125.290   138.509   142.367    150.35
======================= ========= ========= ========== =========

The tile's leakage more than doubles with its LVT and SLVT cells but stays
0.1% of its power. The tile draws 3.9% more than 3.0 scaled by the clock,
the top 2.8% more.

26.5 Drop
=========

The top's static drop at 142.367 mW, by rail and region, from
``scripts/drop_regions.py`` on the sign-off run (3.0 at 125.290 mW beside
it), in % of the supply:

================ ====== ====== ====== ======
Region           VDD    VDD    VSS    VSS
                 3.0    4.0    3.0    4.0
================ ====== ====== ====== ======
South strip      0.678  0.862  0.963  1.251
South row        0.822  0.948  1.071  1.237
Middle channel   0.861  0.958  0.816  1.038
North row        0.838  0.627  1.256  1.329
North strip      1.159  1.199  1.364  1.407
================ ====== ====== ====== ======

VDD_SW is 1.286% (3.0: 1.103%) at tile 7. The worst VSS node is still at
the east margin's north end (344.7, 160.9 um), 1.407% against 1.6%. 3.0's
1.364% there, scaled by the power, would be 1.550%, so the east margin's
own straps took about 0.14 points off it. The tile's drop is 0.503% (VDD)
and 0.492% (VSS) against 0.8%.

26.6 Own checks
===============

Every own check of ``make signoff`` passed: clamps (400 nets), SLVT share
(tile 3.48%, top 1.64%, module 3.24%), the four-state off-on cycle, reset,
BIST with stuck bits, scan flush through the 4 chains of the tile and the 12
of the top, flat timing, equivalence of both final netlists, slack, the
floorplan check (tile placed at 71.9%, channels 7.992 um, middle 11.880
um), the feed points, the spare check (tile: 135 spares in 9 clusters,
reach 13.949 um of 20), the spare slack, the vector checks, the benches of
740.7 ps and the sweep probe.

26.7 Release checks
===================

On the release commit 4f56335, in the release run's clone and build:

- ``signoff run --release`` passed for both levels, each with an output
  folder of its own. The main benches alone caught 29 of 30 and 17 of 20
  mutants in the tile and 27 and 17 at the top.
- ``make release-check`` failed first, as it must, on a copy of the record
  with the hash of ``txs_tile/synth.v`` changed, and then passed 8 of 8. A
  separate development build, whose top was laid out again after commit
  6968a1c, equals the record 8 of 8 (``sha256sum -c``).
- ``tests/derive_sweeps.py --period-ns 0.6666 --reference 740.7 --check``
  derived the generator's offsets of 666.6 ps again (212 s). A first call
  without ``--reference`` failed: the script's default reference is the
  clock list's period, which is now 666.6 ps, and it derived the status
  sweeps anew from 666.6 ps itself.
- ``make handoff`` wrote and read back the views of both levels (419 s).
  ``make handoff-compare`` kept the seeded build of release 3.0, which
  passed 4d7b1e1's release check (failing first on a changed hash), wrote
  its views, and compared. The tile passed: outline, pins with their
  layers, edges and places, and pin order equal, with the Liberty changes
  listed (338 arcs a corner). The top failed on two items, the shapes of
  its VDD and VSS pins: on M9 under the east margin's bumps, VDD has two
  shapes at x 335.1 to 337.1 and 341.1 to 343.1 um (y 154.5 to 163.1 um)
  where 3.0 had 332.7 to 334.1 um and one at 332.1 to 333.0 um (y 4.5 to
  20.5 um), and VSS has two at x 338.1 to 340.1 and 344.1 to 346.1 um (y 54.5
  to 70.5 um) where 3.0 had one at 335.1 to 337.1 um. The east margin's own
  straps moved them. Every must-fail case of the comparison failed at both
  levels. The Liberty tables of the top are written on other index points
  than 3.0's, so the listed arc changes compare tables point by point and
  are no measure of the timing change.
- CI (``make ci``) passed with an empty HOME on a clean clone of commit
  ee60325, whose code is the release's, in 1,501 s.

26.8 DRC draws
==============

Sign-off's drc check runs on a sample of the die's 10 um windows. Beside the
release run's default draw, ``make drc-draws`` ran seeds 2 to 11 at each
level on the released layouts, eleven draws a level, and every draw passed.
The tile's draws covered all 49 of its windows (the default 36, then 10, 2
and 1 new, and none after seed 4). The top's covered 376 of its 630 windows
(the default 126, then 57, 44, 29, 24, 10, 19, 23, 18, 14 and 12 new), and
254 windows were in no draw; they are listed in
``build/drc_draws/txs_top/coverage.txt`` of the run and were not checked.
``runs/26_signoff_excerpt.txt`` holds the tallies and the sign-off lines of
the run. The draws ran side by side with other runs, each top draw taking
up to 52 minutes.
