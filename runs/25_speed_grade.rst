.. ==========================================================================
.. 25_speed_grade.rst
.. Layout runs of release 4.0 at 666.6 ps
.. ==========================================================================

=====================================
Run 25: Speed grade, layout runs
=====================================

These are the layout runs that set release 4.0, each a full flow of the tile
and, where named, of the top, at 666.6 ps in a development build of its own.
Figures are the flow's own timing at SS and FF (``reports/*_summary.txt`` of
each stage), read at placement and after the tree before detailed routing
was judged. Sign-off ran only in the release run (run 26). Release 3.0's
figures are those of its release run (run 23).

25.1 Release 3.0's flow at 666.6 ps
===================================

Run A is commit d617f95 (the clock list, constraints and vectors at
666.6 ps) with release 3.0's flow, unchanged but for the leaf buffer of an
untreed gated net (commit 9155983).

=================================== =========== ===========
Tile figure                         3.0         Run A
=================================== =========== ===========
Synthesis area (um2)                2334.1      2390.8
Placed utilization (top-check)      71.8%       73.0%
Setup WNS at SS, placement (ps)     +21.2       -16.8
Setup WNS at SS, clock tree (ps)    +5.7        -55.9
Setup WNS at SS, routed (ps)        +6.0        -51.9
Failing endpoints at SS, routed     0           438
SLVT share, routed                  0.4%        0.5%
=================================== =========== ===========

Two kinds of path failed. Register to register, the shaper's partial sums
(``u_shaper.g_lane[10].partial[14]``) and the pre-emphasis sums missed by
up to 36.9 ps, with RVT scan flip-flops at both ends. From the pins, the tap
and reset paths into clock gates missed by up to 51.9 ps: the tree clocks
``u_tap_regs.u_shaper_taps.u_clock_gate`` 135 ps before the registers behind
it, and the gate's RVT setup is 65.4 ps, so 46 ps of logic from ``rst_n``
did not fit the 194.6 ps that the tile keeps after the top's 450 ps. The
placed tile at 73.0% failed the floorplan check, so the top was not built.

25.2 Vt first
=============

Run B adds ``flow/vt_repair.tcl``: before any sizing, the cells of every
path below 15 ps of slack move to LVT and then to SLVT, registers included,
and again after the tree with a margin of 5 ps. The placement's repair
steps of the tile read as below.

=================================== ============ =============
Placement step (tile)               WNS (ps)     TNS (ps)
=================================== ============ =============
Placed                              -50.0        -3241.6
Moved to LVT (803 cells)            -37.3        -1578.1
Moved to SLVT (581 cells)           -2.3         -3.3
Repaired in RVT and LVT             +6.5         0.0
Repaired with SLVT                  +11.0        0.0
=================================== ============ =============

The placed tile reached +11.0 ps at 72.9% with 3.3% SLVT. After the tree
the register paths came to -9.4 ps, but the ports fell to -77.9 ps: every
failing end was a tap or reset input, through a clock gate's enable or the
3h adder, whose paths carry about 100 ps of hold buffers at SS (the pins'
minimum input delay is 0). The top of run B, timed through this tile's
views, routed at +5.4 ps at SS and +9.0 ps hold at FF, with +21.6 ps across
the tap crossing and +10.5 ps into P2. So the crossings closed as a whole,
and the split between the sides was what failed. The top's side of the tap
bus had fallen to 334.5 ps, against 428.5 ps at 3.0, once its own paths had
LVT and SLVT.

Run C moves the tile's clock gates whose enables come from pins to SLVT
before the tree (7 gates): the routed tile's tap enables went from -76.6 to
-12.0 ps and the reset from -68.2 to -22.4 ps, with 3.0's split still in
place (routed WNS -18.4 ps).

25.3 Split and the routed stages
================================

Run D sets the split of design specification section 14.2 (the top's share
460 ps for symbols, 370 ps for the tap bus and reset, 480 ps for scan
inputs), runs the Vt repair on the global route too, raises the tile's power
recovery margin from 12 to 20 ps, and adds the tile's ``eco`` stage, which
swaps Vt on the routed layout's failing paths and takes back any swap that
brings hold below 5 ps. The routed tile met setup (+6.4 ps at SS, hold
+6.2 ps at FF), but synthesis at the new split gave 2403.2 um2 and the
placed tile stood at 73.1%, which fails the floorplan check.

Synthesis was then read alone at three settings of the late derate and the
goal, in um2 of cell area.

=============================== =========== ============== ============
Synthesis                       Area (um2)  Estimate WNS   Placed
=============================== =========== ============== ============
Derate 1.10 (3.0's)             2403.2      -59.7 ps       73.1%
Derate 1.10, goal area          2380.2      -115.0 ps      not placed
Derate 1.05                     2354.5      -85.7 ps       71.9%
Derate 1.05, goal area          2306.2      -98.6 ps       70.7%
=============================== =========== ============== ============

Run E takes a derate of 1.05 (commit a8182e5), since the Vt repair makes up
what the smaller netlist loses, and the goal of area put the tile below 71%.

=================================== =========== =========== ===========
Tile figure                         3.0         Run D       Run E
=================================== =========== =========== ===========
Placed utilization (top-check)      71.8%       73.1%       71.9%
Setup WNS at SS, placement (ps)     +21.2       +20.7       +18.9
Setup WNS at SS, clock tree (ps)    +5.7        +7.6        +2.1
Setup WNS at SS, global route (ps)  --          +0.6        +7.8
Setup WNS at SS, routed (ps)        +6.0        +6.4        +7.2
Hold WNS at FF, routed (ps)         +9.5        +6.2        +8.5
SLVT share, routed                  0.4%        2.9%        3.5%
Utilization after routing           72.6%       74.7%       73.5%
=================================== =========== =========== ===========

The eco stage found nothing below its 3 ps margin in runs D and E. Hold at
FF after routing in run E, read by endpoint group: the shaper's adder tree
+17.5 ps, the pre-emphasis +21.6 ps, the tap registers +16.9 ps, and no end
of the adder tree below 15 ps, so the faster cells did not bring its short
paths near the limit. The worst hold end of the tile is a symbol input
(``symbols[22]``, +8.5 ps). No stage was retimed, so no flip-flop was added
(DR-58). The global route of run E reported one gcell edge one track over
in the fresh route after repair, which the detailed route completed with no
violation.

25.4 Top
========

The top was placed and routed on the tiles of runs B and E. Its own place
repair reads as below for run E's tile.

=================================== ============ =============
Placement step (top)                WNS (ps)     TNS (ps)
=================================== ============ =============
Placed                              -55.7        -951.5
Moved to LVT (58 cells)             -49.5        -714.4
Moved to SLVT (403 cells)           +15.2        0.0
Repaired in RVT and LVT             +50.6        0.0
=================================== ============ =============

On run E's tile, the global route of the repaired top left one M4 edge one
track over at the south-east corner (282.7, 22.8 um), where the samples of
tiles 0 to 3 turn to their pins, with 10% of each layer held back; at 8%
the route had no overflow (commit 597d6b6). The routed top then read +11.5
ps setup at SS and +8.1 ps hold at FF, 1.7% SLVT, with port registers within
23.9 ps of the mean arrival. Its global route took four rounds (round 4 at
-12.0 ps, +11.5 ps once routed and extracted). This top was built before the
east margin's straps (commit 9915c55), so its power and drop were not read;
the release run gives them.

25.5 Not done
=============

The word register's gated clock and the tap bus's repeaters, the second and
third means of the plan (design specification section 14.0), were not
needed: the tap crossing closed on Vt alone. No register was added on the
bus. The layouts of this run were not signed off and no DRC ran on them.
