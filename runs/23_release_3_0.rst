.. ==========================================================================
.. 23_release_3_0.rst
.. Release run of release 3.0
.. ==========================================================================

============================
Run 23: Release 3.0
============================

Release 3.0 is commit 4d7b1e1, which adds the records of the release run of
commit 339b7ed: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
RELEASE_RECORD=1`` on a clean clone with an empty ``build/``, 57 minutes
beside the DRC draws of section 23.5. Both levels were built from RTL,
sign-off gave SIGNOFF PASS for ``txs_tile`` and ``txs_top``, and every own
check passed (runs/23_signoff_excerpt.txt). The synthesized netlists,
final DEFs, databases and GDS of both levels equalled those of the
development build byte for byte, which ``make release-check`` confirmed
(8 of 8, after failing on a copy of the record with one hash changed). The
layout pictures ``doc/images/txs_top_final_3_0.png`` and
``doc/images/txs_tile_final_3_0.png`` are that run's ``final.png``.

An earlier release run, of commit f02546d with the third layout of run 22,
passed sign-off at both levels and failed ``make spare-check`` on the top
(a register 51.5 um from every cluster, against 40 um). It was not
released; run 22 gives the cause and the fix.

23.1 Outlines
=============

The outlines of both releases are given below.

========= ============================ ============================ =========
Level     Release 2.0                  Release 3.0                  Limit
========= ============================ ============================ =========
txs_tile  62.964 x 62.640 um, 3,944.1  61.992 x 60.480 um, 3,749.3  3,800 um2
txs_top   358.56 x 179.28 um, 64,282.6 349.92 x 174.96 um, 61,222.0 62,800 um2
========= ============================ ============================ =========

The placed tile stands at 71.8% (``make top-check``), against 68.4% at 2.0,
and the channels between tiles at 7.992 um and, in the middle, 11.880 um.

23.2 Power and drop
===================

The table below gives every power figure of sign-off over the window
against release 2.0 (run 21) and release 1.3 measured the same way (run 19).

================== ========= ========= ========= ========= ========= =========
Figure (mW)        Tile 1.3  Tile 2.0  Tile 3.0  Top 1.3   Top 2.0   Top 3.0
================== ========= ========= ========= ========= ========= =========
power              13.364    11.985    11.951    138.764   125.582   125.290
internal           7.849     6.866     6.832     16.869    15.152    15.304
switching          5.506     5.113     5.111     8.705     8.280     8.116
leakage            0.009     0.006     0.007     0.275     0.269     0.264
clock              1.388     1.228     1.228     1.882     1.496     1.437
sequential         5.281     4.126     4.119     4.242     3.027     3.007
combinational      6.696     6.632     6.603     12.204    11.658    11.720
macro              0.000     0.000     0.000     120.436   109.401   109.126
================== ========= ========= ========= ========= ========= =========

Both levels stay within 1% above release 2.0: the tile falls 0.3% and the
top 0.2%. By unit (``make power-breakdown``) the top's P2 rises from 11.214
to 11.461 mW, because the paths from the tiles' later sample outputs into
P2 took more repair at global route, and the tiles, clock tree and scan
enable fall. The top is 9.71% below release 1.3 and still misses release
2.0's target of 10% (124.89 mW) by 0.40 mW (``top-power-target``). The
third layout of run 22 measured 124.930 mW; the spare cluster added in the
fourth moved the placement, and power recovery then landed differently.

The drop of every rail is given below.

======== ======== ============ ============ ============
Level    Rail     1.3 (run 19) 2.0          3.0
======== ======== ============ ============ ============
txs_tile VDD      0.383%       0.400%       0.336%
txs_tile VSS      0.400%       0.390%       0.366%
txs_top  VDD      1.258%       1.115%       1.159%
txs_top  VDD_SW   1.192%       1.069%       1.103%
txs_top  VSS      1.203%       1.131%       1.364%
======== ======== ============ ============ ============

Every rail is within its limit (0.8% tile, 1.6% top). The top's drop by
region and along the middle channel (DR-53), from
``scripts/drop_regions.py`` on this run's node voltages:

.. code-block:: text

   Rail     Region           From (um)  To (um)   Nodes Worst (%)  At (um)
   VDD      south strip           0.00    23.76   30212     0.678  (178.1, 22.4)
   VDD      south row            23.76    84.24   18826     0.822  (160.6, 52.2)
   VDD      middle channel       84.24    96.12   15965     0.861  (194.5, 94.8)
   VDD      north row            96.12   156.60   15819     0.838  (345.7, 116.4)
   VDD      north strip         156.60   174.96   20389     1.159  (215.2, 158.5)
   VDD_SW   north row            96.12   156.60       4     1.103  (300.6, 128.2)
   VSS      south strip           0.00    23.76   30118     0.963  (346.0, 16.7)
   VSS      south row            23.76    84.24   18810     1.071  (300.6, 51.8)
   VSS      middle channel       84.24    96.12   15988     0.816  (317.2, 94.0)
   VSS      north row            96.12   156.60   15849     1.256  (345.4, 143.6)
   VSS      north strip         156.60   174.96   20450     1.364  (345.2, 159.3)

   Worst drop (%) in the middle channel, 10 columns from the west
   Rail          0     35     70    105    140    175    210    245    280    315
   VDD       0.537  0.415  0.409  0.459  0.673  0.861  0.562  0.358  0.481  0.628
   VSS       0.703  0.553  0.714  0.610  0.683  0.755  0.658  0.644  0.772  0.816

The middle channel drops at most 0.861%, with a VDD strap of its own on M8.
The worst point of the top is on VSS in the east margin's north end, where
P2's registers draw and the shifted bands left the margin no M9 band of its
own (run 22). VDD_SW has four nodes in sign-off's voltage report, one for
each of tiles 4 to 7. The SRAM figures rest on the typical-only model, so the
top's power and drop are estimates.

23.3 Margins against release 2.0
================================

The worst slack of every level, mode and corner, from
``scripts/compare_signoff.py`` on the reports of run 21 and this run:

.. code-block:: text

   txs_tile                                 Before        After     Change
   setup_slack_func_SS                        11.5          8.8       -2.6
   setup_slack_func_TT                        88.0         86.8       -1.2
   setup_slack_func_FF                       124.4        124.7       +0.3
   hold_slack_func_SS                         31.2         27.7       -3.5
   hold_slack_func_TT                         18.5         18.5       -0.0
   hold_slack_func_FF                         10.6          9.4       -1.1
   (shift as func at hold, setup 6,518 ps and more)

   txs_top                                  Before        After     Change
   setup_slack_func_SS                        21.5         23.3       +1.8
   setup_slack_func_TT                       157.2        154.9       -2.3
   setup_slack_func_FF                       213.6        219.1       +5.5
   setup_slack_func_sw_off_SS                 26.8         27.0       +0.2
   setup_slack_shift_SS                      427.7        475.8      +48.1
   hold_slack_func_SS                         26.2         29.4       +3.1
   hold_slack_func_TT                         14.4         15.2       +0.8
   hold_slack_func_FF                          9.7          9.5       -0.2
   (func_sw_off and shift hold as func)
   min_period/func/SS (ps)                     9.8          6.0       -3.9

No slack falls by more than 5 ps. Flat timing (``make netlist-timing``)
gives setup +13.4 ps at SS and hold +9.5 ps at FF, against +17.4 and
+9.7 ps at 2.0. The tile's minimum period at the top is 734.7 ps against
the 740.7 ps clock (730.9 ps at 2.0), because the tile's tree is 17.6 ps
later and its setup at SS 2.6 ps smaller.

The registers at the ports stand closer to their mean arrival than at 2.0:
7.7 ps in the tile (10.2 ps) and 18.4 ps at the top (26.1 ps), against a
limit of 37 ps. In the tile the smaller core shortens the leaves of the
tree. At the top the tree is 37 ps later on average (414.5 against
377.1 ps at SS), because it balances the top's registers against the tile's
later registers. Its global route took three rounds of routing and repair
(2.0 two; run 22's third layout four); the repairs of every round were on
P2's sample registers, whose data come from the tiles' later outputs.

23.4 Own checks
===============

Every own check of ``make signoff`` passed. The figures that changed
against release 2.0 are given below.

==================== =====================================================
Check                Release 3.0
==================== =====================================================
netlist-clamps       400 nets from VDD_SW, each into one clamp
netlist-slvt         tile 0.40%, top 0.00%, module 0.34% of the cells
netlist-scan         tile chains 491, 492, 492, 492; top chains 1,964 or
                     1,968 through the tiles, 960, 960, 960 and 411
netlist-timing       setup +13.4 ps at SS, hold +9.5 ps at FF
spare-check          tile 135 spares in 9 clusters, reach 13.850 um of 20;
                     top 270 spares in 18 clusters, reach 31.360 um of 40
spare-slack          tile worst served-register setup 8.7 ps, hold 9.5 ps;
                     top 23.5 ps and 9.5 ps; no cluster serves none
equiv                both levels EQUIVALENT
top-check            placed tile 71.8%, channels 7.992 and 11.880 um
==================== =====================================================

Mutants and coverage are release 2.0's: tile 30 of 30 and 18 of 20, top 27
of 30 and 17 of 20, lines and branches 100% at both levels.

23.5 Release runs and DRC draws
===============================

On commit 4d7b1e1, in the build of the release run, ``signoff run --release``
passed for both levels, each with an ``--out`` of its own:
``SIGNOFF PASS txs_tile: 27 passed`` and ``SIGNOFF PASS txs_top: 29 passed``.
The main benches alone caught 29 of 30 and 17 of 20 mutants in the tile and
27 of 30 and 17 of 20 at the top, as at release 2.0.

Sign-off's drc check runs the kit's deck on a sample of the die's 10 um
windows, and each ``--seed`` draws another. On the released layouts (the
development build, equal to the release files by ``make release-check``),
ten further draws ran at each level beside the release run, and six more
of the top after it, and
``make drc-draws`` tallied them with the draw of the release run. Every draw
passed. The tile's 11 draws covered all 49 of its windows:

.. code-block:: text

   draw           drc     windows  new  folder
   default        pass    36       36   build/signoff/txs_tile (release run)
   seed 2         pass    36       9    build/drc_draws/txs_tile/seed_2
   seed 3         pass    36       2    build/drc_draws/txs_tile/seed_3
   seed 4         pass    36       1    build/drc_draws/txs_tile/seed_4
   seed 5         pass    36       0    build/drc_draws/txs_tile/seed_5
   seed 6         pass    36       0    build/drc_draws/txs_tile/seed_6
   seed 7         pass    36       0    build/drc_draws/txs_tile/seed_7
   seed 8         pass    36       1    build/drc_draws/txs_tile/seed_8
   seed 9         pass    36       0    build/drc_draws/txs_tile/seed_9
   seed 10        pass    36       0    build/drc_draws/txs_tile/seed_10
   seed 11        pass    36       0    build/drc_draws/txs_tile/seed_11
   

The top's 17 draws (the release run's and seeds 2 to 17) covered 443 of
its 630 windows:

.. code-block:: text

   draw           drc     windows  new  folder
   default        pass    126      126  build/signoff/txs_top (release run)
   seed 2         pass    126      62   build/drc_draws/txs_top/seed_2
   seed 3         pass    126      41   build/drc_draws/txs_top/seed_3
   seed 4         pass    126      30   build/drc_draws/txs_top/seed_4
   seed 5         pass    126      24   build/drc_draws/txs_top/seed_5
   seed 6         pass    126      13   build/drc_draws/txs_top/seed_6
   seed 7         pass    126      23   build/drc_draws/txs_top/seed_7
   seed 8         pass    126      20   build/drc_draws/txs_top/seed_8
   seed 9         pass    126      21   build/drc_draws/txs_top/seed_9
   seed 10        pass    126      13   build/drc_draws/txs_top/seed_10
   seed 11        pass    126      14   build/drc_draws/txs_top/seed_11
   seed 12        pass    126      17   build/drc_draws/txs_top/seed_12
   seed 13        pass    126      6    build/drc_draws/txs_top/seed_13
   seed 14        pass    126      10   build/drc_draws/txs_top/seed_14
   seed 15        pass    126      6    build/drc_draws/txs_top/seed_15
   seed 16        pass    126      9    build/drc_draws/txs_top/seed_16
   seed 17        pass    126      8    build/drc_draws/txs_top/seed_17

The windows of the top in no passing draw, as column,row from the lower
left, are listed below. Of these 187, 128 have their centre over a tile,
whose own windows all passed in the tile's draws, and 59 lie in the top's
own margins, strips and channels. Each top draw took about 40 minutes at
two cores beside other runs.

.. code-block:: text

   1,0 3,0 5,0 12,0 25,0 31,0 33,0 1,1 2,1 1,2 2,2 8,2 0,3 2,3 6,3 7,3 13,3
   14,3 15,3 16,3 18,3 20,3 21,3 25,3 27,3 29,3 32,3 2,4 10,4 13,4 15,4
   18,4 21,4 22,4 26,4 27,4 31,4 32,4 1,5 6,5 8,5 13,5 21,5 22,5 23,5 24,5
   25,5 27,5 30,5 7,6 8,6 11,6 14,6 16,6 17,6 18,6 19,6 20,6 21,6 22,6 23,6
   24,6 25,6 26,6 28,6 30,6 32,6 33,6 2,7 6,7 7,7 9,7 16,7 19,7 22,7 23,7
   24,7 25,7 26,7 27,7 29,7 30,7 2,8 27,8 31,8 32,8 33,8 30,9 6,10 7,10
   9,10 12,10 14,10 15,10 17,10 21,10 22,10 24,10 25,10 27,10 28,10 30,10
   32,10 2,11 8,11 11,11 12,11 14,11 16,11 21,11 22,11 23,11 28,11 29,11
   31,11 32,11 2,12 5,12 7,12 15,12 16,12 20,12 21,12 23,12 24,12 26,12
   27,12 30,12 31,12 4,13 5,13 6,13 9,13 14,13 15,13 18,13 23,13 27,13
   29,13 31,13 1,14 4,14 6,14 7,14 9,14 11,14 14,14 16,14 17,14 19,14 20,14
   21,14 24,14 25,14 26,14 28,14 30,14 2,15 4,15 7,15 9,15 10,15 11,15
   16,15 20,15 25,15 28,15 29,15 30,15 32,15 5,16 4,17 8,17 9,17 11,17
   13,17 14,17 15,17 17,17 18,17 20,17 21,17 22,17 27,17 28,17 29,17 31,17

23.6 Hand-off
=============

``make handoff`` on commit 4d7b1e1 wrote the views of both levels, whose
manifests name that commit, and read each back: the timer, given the
written netlist, SPEF and SDC, repeated sign-off's worst setup and hold
within 0.22 ps (txs_top func_sw_off at SS, 26.784 against 27.002 ps), and
failed as it must on parasitics with every capacitance doubled.
``make handoff-compare`` compared them with release 2.0's views, written by
0412c45's own targets in ``build/release_2_0``, whose build passed that
commit's release check. Both levels passed, with the outline listed:

.. code-block:: text

   txs_tile: PASS pins with their layers and edges and pin order of the abstract and pins of the models equal
   txs_tile: LISTED outline changed for txs_tile, 171 pins with shapes moved
   txs_top: PASS pins with their layers and edges and pin order of the abstract and pins of the models equal
   txs_top: LISTED outline changed for txs_top, 1,033 pins with shapes moved

Its must-fail cases (a truncated model, a pin moved past its neighbour,
onto the opposite edge and one layer lower) failed as they must, and the
abstract cut by 1 um passed with its outline listed. Integration section
17.2 gives the pin shifts by edge and the largest Liberty changes.
