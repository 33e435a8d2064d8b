.. ==========================================================================
.. 21_release_2_0.rst
.. Release run of release 2.0
.. ==========================================================================

============================
Run 21: Release 2.0
============================

Release 2.0 is commit 0412c45, which adds the records of the release run of
commit e111cd7: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
RELEASE_RECORD=1`` on a clean clone with an empty ``build/``, 47 minutes.
Both levels were built from RTL, sign-off gave SIGNOFF PASS for ``txs_tile``
and ``txs_top``, and every own check passed (runs/21_signoff_excerpt.txt).
The rebuild in the clean clone equalled the development build byte for byte
in the synthesized netlists, final DEFs and GDS of both levels. The layout
pictures ``doc/images/txs_top_final_2_0.png`` and
``doc/images/txs_tile_final_2_0.png`` are that run's ``final.png``.

21.1 Power and drop
===================

The table below gives every power figure of sign-off over the window,
against the baseline of run 19.

================== ========= ========= ========= =========
Figure (mW)        Tile 1.3  Tile 2.0  Top 1.3   Top 2.0
================== ========= ========= ========= =========
power              13.364    11.985    138.764   125.582
internal           7.849     6.866     16.869    15.152
switching          5.506     5.113     8.705     8.280
leakage            0.009     0.006     0.275     0.269
clock              1.388     1.228     1.882     1.496
sequential         5.281     4.126     4.242     3.027
combinational      6.696     6.632     12.204    11.658
macro              0.000     0.000     120.436   109.401
================== ========= ========= ========= =========

The tile meets its target (at most 12.03 mW) with 10.3% less power. The top
falls 9.5% and misses its target of 124.89 mW by 0.69 mW; the breakdown by
unit and the measured saving of each measure are in design specification
section 13.4, and the measures tried for the rest are in run 20.

The drop of every rail is given below.

======== ======== ================ ================
Level    Rail     1.3 (run 19)     2.0
======== ======== ================ ================
txs_tile VDD      0.383%           0.400%
txs_tile VSS      0.400%           0.390%
txs_top  VDD      1.258%           1.115%
txs_top  VDD_SW   1.192%           1.069%
txs_top  VSS      1.203%           1.131%
======== ======== ================ ================

Every rail is within its limit (0.8% tile, 1.6% top), and the worst sum,
0.400% and 1.131%, is 1.53% against the module's 2.4%. The SRAM figures
rest on the typical-only model, so the top's power and drop are estimates.

21.2 Margins
============

The worst slack of each mode and corner is given below, against release
1.3's sign-off, in ps.

======== =========== ====== ======== ======== ======= ======= ======= =======
Level    Mode        Corner Setup    Setup    Change  Hold    Hold    Change
                            1.3      2.0              1.3     2.0
======== =========== ====== ======== ======== ======= ======= ======= =======
txs_tile func        SS     12.6     11.5     -1.2    27.8    31.2    +3.4   
txs_tile func        TT     89.3     88.0     -1.3    16.3    18.5    +2.2   
txs_tile func        FF     128.3    124.4    -3.9    9.5     10.6    +1.0   
txs_tile shift       SS     6521.9   6520.8   -1.2    27.8    31.2    +3.4   
txs_tile shift       TT     6598.6   6597.3   -1.3    16.3    18.5    +2.2   
txs_tile shift       FF     6638.0   6633.7   -4.3    9.5     10.6    +1.0   
txs_top  func        SS     50.2     21.5     -28.7   28.2    26.2    -2.0   
txs_top  func        TT     180.5    157.2    -23.3   17.0    14.4    -2.6   
txs_top  func        FF     236.4    213.6    -22.7   10.2    9.7     -0.5   
txs_top  func_sw_off SS     50.2     26.8     -23.4   28.2    26.2    -2.0   
txs_top  func_sw_off TT     180.5    157.2    -23.3   17.0    14.4    -2.6   
txs_top  func_sw_off FF     236.4    213.6    -22.7   10.2    9.7     -0.5   
txs_top  shift       SS     433.3    427.7    -5.6    28.2    26.2    -2.0   
txs_top  shift       TT     520.6    535.1    +14.5   17.0    14.4    -2.6   
txs_top  shift       FF     564.2    586.9    +22.7   10.2    9.7     -0.5   
======== =========== ====== ======== ======== ======= ======= ======= =======

The tile keeps its margins within 5 ps. The top loses 23 to 29 ps of setup
in the functional modes. Its worst path at SS is now ``u_tile3/smp_valid``
into P2's enable (``smp_data[622]``, +21.5 ps), where release 1.3's was a
tap-bus register into a tile (+50.2 ps). The Vt recovery of P2 moves every
LVT cell with more than 12 ps of setup slack to RVT and so gives slack to
power by design: on release 1.3's tile it alone took the top's setup from
+54.1 to +22.4 ps (run 20). The tile's SS model states a minimum period of
730.87 ps, so the top keeps 9.8 ps at every tile's clock pin.

The tile's port registers lie within 10.2 ps of the mean arrival, where
release 1.2 and 1.3 had 26.5 ps: the leaf buffer of the tap gates of release
1.2 is still there, and the new tree of the tile with fewer flip-flops put
the shadow registers nearer the mean. The top's global route met timing on its
second fresh route (+2.1 ps), before the Vt recovery; with release 1.2's
spare clusters it had needed a fourth, and with the tile of P6' it needed
a fourth again and ended on one track of overflow (run 20).

21.3 Own checks
===============

Every own check of ``make signoff`` passed. The figures are given below.

====================== =================================================
Check                  Result
====================== =================================================
clamps                 400 nets from VDD_SW, each into one clamp alone
SLVT share             tile 0.14%, top 0.98% (224 cells), module 0.26%
off-on cycle           bit-exact after the resume, 946 sample words
reset, four states     control outputs known after reset
BIST                   fault-free and stuck-bit runs as the model predicts
scan flush             tile chains 491, 492, 492, 492; top chains 1,964,
                       1,968 (x3), 1,964, 1,968 (x3), 960 (x3) and 411
flat timing            setup +17.4 ps at SS, hold +9.7 ps at FF
equivalence            both levels equivalent to their RTL
spare check            both levels pass
spare slack            tile 9 clusters, worst setup 11.5 ps; top 19
                       clusters, worst setup 21.1 ps; every tile cluster
                       and 16 of the top's under the spare's cost
floorplan              tile placed at 68.4%, pending as tile-utilization
====================== =================================================

The spare slack report answers DR-27: a fix through a spare at the reach
(40 ps in the tile, 90 ps at the top) would have to be timed on the layout
at every cluster but three of the top's, as at release 1.3.

21.4 Not run or open
====================

The top's power target is missed (``top-power-target`` in
``signoff/pending``) and the tile's utilization is below its 72%
(``tile-utilization``). DRC samples windows; the further draws are listed
in section 21.5. ASAP7 has no LVS deck, so metal and vias are traced to the
cells' pins and no device is extracted.

21.5 DRC draws
==============

Sign-off's drc check runs on a sample of each die's 10 um windows, 36 of
the tile's 49 and 130 of the top's 648 in a draw. Further draws
(``--seed N``) ran on the released layouts, which ``make drc-draws``
holds to the release run's DEF and GDS by their hashes, and every draw
passed. The tile's draws and the windows that each added are given below
(``make drc-coverage-txs_tile``; windows as column,row from the lower
left).

======= ======== ==========================================
Draw    Windows  New windows
======= ======== ==========================================
default 36       36
seed 2  36       0,0 3,0 0,1 6,1 3,2 0,3 0,6
seed 3  36       1,3 6,4 3,6
seed 4  36       2,0
seed 5  36       none
seed 6  36       none
seed 7  36       none
seed 8  36       none
seed 9  36       none
seed 10 36       none
======= ======== ==========================================

The tile's draws covered 47 of its 49 windows; 0,5 and 6,6 stand in no
draw.

The top's draws are given below in the same way.

======= ======== ===========
Draw    Windows  New windows
======= ======== ===========
default 130      130
seed 2  130      63
seed 3  130      44
seed 4  130      33
seed 5  130      30
seed 6  130      20
======= ======== ===========

The top's draws covered 320 of its 648 windows, each draw adding fewer.
The 328 windows that stand in no passing draw are listed below, as
column,row::

  0,0 1,0 2,0 3,0 4,0 5,0 8,0 12,0 13,0 17,0 18,0 19,0 21,0 22,0 24,0 25,0
  27,0 28,0 29,0 32,0 33,0 34,0 35,0 1,1 2,1 8,1 9,1 13,1 15,1 1,2 2,2 8,2 9,2
  11,2 12,2 18,2 0,3 1,3 2,3 6,3 7,3 11,3 13,3 14,3 15,3 16,3 18,3 19,3 20,3
  21,3 22,3 23,3 24,3 25,3 27,3 29,3 32,3 33,3 2,4 8,4 9,4 10,4 11,4 12,4 13,4
  14,4 15,4 17,4 18,4 19,4 20,4 21,4 22,4 24,4 25,4 26,4 27,4 28,4 29,4 31,4
  32,4 0,5 1,5 2,5 6,5 7,5 8,5 9,5 11,5 12,5 13,5 14,5 15,5 16,5 17,5 18,5
  19,5 21,5 22,5 23,5 24,5 25,5 26,5 27,5 28,5 29,5 30,5 31,5 33,5 0,6 2,6 6,6
  7,6 8,6 10,6 11,6 14,6 15,6 16,6 17,6 18,6 19,6 20,6 21,6 22,6 23,6 24,6
  25,6 26,6 28,6 29,6 30,6 32,6 33,6 1,7 2,7 7,7 8,7 9,7 10,7 14,7 16,7 19,7
  20,7 22,7 23,7 24,7 25,7 26,7 27,7 29,7 30,7 31,7 32,7 34,7 27,8 30,8 31,8
  32,8 33,8 35,8 2,10 7,10 9,10 11,10 12,10 13,10 14,10 15,10 16,10 17,10
  18,10 21,10 22,10 24,10 25,10 27,10 28,10 30,10 31,10 32,10 33,10 35,10 1,11
  2,11 8,11 10,11 11,11 12,11 13,11 14,11 15,11 16,11 18,11 19,11 21,11 22,11
  23,11 24,11 25,11 26,11 28,11 29,11 31,11 32,11 33,11 2,12 4,12 7,12 9,12
  13,12 15,12 16,12 17,12 19,12 20,12 21,12 22,12 23,12 24,12 25,12 26,12
  27,12 28,12 29,12 30,12 31,12 2,13 4,13 5,13 6,13 7,13 8,13 9,13 10,13 11,13
  12,13 14,13 15,13 16,13 17,13 18,13 21,13 22,13 23,13 24,13 27,13 29,13
  30,13 31,13 33,13 1,14 2,14 4,14 5,14 6,14 7,14 9,14 10,14 11,14 13,14 14,14
  15,14 16,14 17,14 18,14 20,14 21,14 22,14 23,14 25,14 26,14 27,14 28,14
  29,14 30,14 2,15 4,15 5,15 6,15 7,15 9,15 10,15 11,15 14,15 15,15 16,15
  17,15 18,15 20,15 21,15 22,15 25,15 26,15 28,15 29,15 30,15 32,15 33,15 2,16
  4,16 5,16 7,16 4,17 6,17 7,17 8,17 9,17 11,17 12,17 13,17 14,17 15,17 16,17
  17,17 18,17 19,17 20,17 21,17 22,17 23,17 24,17 26,17 27,17 28,17 29,17
  30,17 31,17

Of these, 216 have their centre over a tile, whose own layout the tile's
draws check; the top's wiring there is its M7 and the grid.

21.6 Release runs and hand-off
==============================

On the release commit 0412c45, ``signoff run --release`` passed for both
levels with their own ``--out``: the tile's main bench alone caught 29 and
17 mutants, the top's 27 and 17. ``make handoff`` wrote the views of both
levels, whose manifests name 0412c45, and read every slack back within
0.036 ps (tile) and 0.435 ps (top) of sign-off. ``make handoff-compare``
rebuilt release 1.3's views at commit c755ed4 in 145 s, after that
commit's release check had passed on the kept build, and found the
abstracts of both levels equal to 1.3's in outline, pins and pin order;
the Liberty changes are in integration section 16.2. A separate rebuild of
the same code (the development build) passed ``make release-check`` in 8
of 8 files.
