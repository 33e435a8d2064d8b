.. ==========================================================================
.. 13_top_drop.rst
.. Drop margin of the top's grid
.. ==========================================================================

=====================================
Run 13: Drop Margin of the Top's Grid
=====================================

The top met its 1.0% share of the drop limit with little room: VSS read
0.968% in the whole sign-off of commit f5a55a9 and had moved by up to 0.15%
between placements of the same grid (run 07). The aim here was at most 0.90%
on every rail of the top in sign-off's ``ir`` check, on two placements.

13.1 Where the drop lies
========================

The layout of commit d0c62b2 (sample valid from tile 3) was taken as the
starting point. ``signoff run signoff/txs_top.toml --only ir`` gave the worst
points below, each the worst of its region of the die.

======== ======================================== ========================================
Rail     Worst point                              Other regions
======== ======================================== ========================================
VDD      0.778%, north strip, (198.9, 162.3)      south row 0.776% (tile 1)
VDD_SW   0.918%, tile 7, (308.4, 129.8)           tile 4 0.887%
VSS      0.933%, tile 3, (308.4, 54.5)            SRAM A 0.929%, west margin of the north
                                                  row 0.899% (clock leaf buffer at x = 6.4)
======== ======================================== ========================================

Sign-off's drop scripts were run again on that layout with the resistance of
single layers set near zero (the scripts of ``build/so_ir_base/ir`` with
changed ``::so::ohms``, outside the repository). With M8 near zero the worst
drops fell to 0.30% (VDD), 0.34% (VDD_SW) and 0.33% (VSS); with M9 near zero
only to 0.42%, 0.47% and 0.59%. Most of the drop therefore lay in M8, the
horizontal straps between the bump columns, and no longer in the local row
ends that run 07 had closed.

M8 and M9 were at their densest already (2.0 um straps at 1.0 um spacing,
the widest that the rules allow), with VDD, VSS and VDD_SW taking one strap
in three everywhere. That gave VDD_SW a third of M8 over the south row, where
nothing draws from it, and VDD a third over the north row, where only the
margins draw from it, while VSS carries the current of both supplies.

13.2 Grid
=========

Each M8 and M9 band now carries only the rails that draw current under it,
in proportion to that current (commit 66a1582):

* M8 over the south row and the middle channel: VDD and VSS in turn.
* M8 over the north row, up to its north edge: VDD_SW, VSS, VDD_SW, VSS, VDD.
* M8 over the north strip: VDD and VSS in turn.
* M9 over the west and east margins: VDD and VSS in turn.
* M9 over the tile columns: VDD, VSS and VDD_SW, as before.

The bumps were not changed. The variants tried on the way are listed with
the result in the table below. Each was run through the whole top flow and
sign-off's ``ir`` check, with the tile's sign-off power.

================================================= ========= ========= =========
Grid (``--only ir``, netlist of d0c62b2)          VDD       VDD_SW    VSS
================================================= ========= ========= =========
three rails in turn on M8 and M9 (before)         0.778     0.918     0.933
M8: VDD and VSS over the south row and strip,     0.687     1.068     0.850
three rails over the north row, ending 12 um
short of its north edge
same, two VDD_SW and two VSS to each VDD over     0.736     0.944     0.910
the north row, ending 8 um short of it
VDD_SW and VSS alone over the north row           2.120     0.754     0.810
two VDD_SW and two VSS to each VDD, up to the     0.746     0.881     0.940
north edge
same, M9 with VDD and VSS alone over the margins  0.766     0.888     0.809
(commit 66a1582)
same, west bumps of the north half swapped        1.125     0.888     0.809
================================================= ========= ========= =========

Without VDD on M8 over the north row, SRAM B drew its VDD through M7 and M6
alone and dropped 2.1%. Swapping the VDD and VSS bumps of the north-west
corner moved SRAM B's VDD bump 20 um away and took it to 1.1%. The first two
variants show that VDD_SW needs its straps up to the north edge of tiles 4 to
7; the last 12 um of tile without them cost 0.15%.

13.3 Second placement
=====================

The same netlist and grid were placed again at a density of 0.55 instead of
0.60 (``make top PLACE_DENSITY=0.55`` on commit 66a1582, routed with setup
+2.0 ps and hold +6.2 ps). The drop held under 0.90% on every rail.

============================== ========= ========= =========
Placement (commit 66a1582)     VDD       VDD_SW    VSS
============================== ========= ========= =========
density 0.60 (the flow's)      0.766     0.888     0.809
density 0.55                   0.789     0.888     0.792
============================== ========= ========= =========

The worst points of the flow's placement are a repeater of the north strip
at (285.3, 162.8) for VDD, tile 7 for VDD_SW and a clock leaf buffer of the
east margin at (350.3, 157.7) for VSS. VDD_SW depends only on the tiles'
power and the grid, so it does not move with the top's placement. Its 0.888%
is the smallest margin left, and the next step for it would be a second
VDD_SW bump on tiles 4 and 7, whose own bumps lie 21 and 17 um off their
centres, at the cost of a VSS bump there.

The figures of the whole sign-off are in run 14 and ``runs/signoff.csv``.
