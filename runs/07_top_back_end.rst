.. ==========================================================================
.. 07_top_back_end.rst
.. Top clock tree, routing, drop and first whole sign-off
.. ==========================================================================

=========================================
Run 07: Top Back End and Sign-off
=========================================

The top was taken from placement through its clock trees, global and
detailed routing, fill and GDS, with the tiles' SS, TT and FF views, and run
through the whole sign-off. The whole flow of the top takes under two
minutes at four threads, so each grid change below was judged on a routed
layout.

7.1 First whole run
===================

The first whole run (commit faf05bb, 44 minutes at ``-j 4``) failed two
items: the static drop on VSS and ``levels``, whose tile run predated the
last RTL change. Timing passed with +19.8 ps of setup at SS and +9.5 ps of
hold. The tile was run again on the current RTL (commit 61c2b17), which
closed ``levels``.

The grid of that run already carried all three rails on M8 and M9 over the
whole die, from 28 bumps in four rows. The worst VSS point lay at the east
edge of the north-east corner, under the P2 clock buffers.

7.2 Cause of the drop
=====================

Sign-off's drop scripts were run again on that layout with the resistance of
M8 and M9 set near zero. The corner still dropped 0.61%, so the loss lay in
M1 to M7, not in the bump pattern. The M5 pitch of 5.4 um divides the core
width, which left the last M5 pair 5 um short of the east edge, and the
cells there reached their first via over 5 um of M1 and M2 rail.

With an extra M5 pair at the east edge (and an M6 pair at the north edge,
where the pitch leaves 3 um), the worst points moved to the clock buffers
just east of the SRAMs. The rows there start at the SRAMs' halo, 0.1 um past
a VDD strap of the pitch, so that strap got no vias, and the rows drew on a
VDD via 5 um in. A strap set just inside the row start got vias on only some
rows. Aligning the M5 pitch to stand 0.6 um inside those rows closed the
drop. Changing which bumps carry VDD and VSS in the west only moved the miss
between the two rails.

================================================ ======== ========= ========
Grid (signoff ``--only ir``, % of 0.7 V)          VDD      VDD_SW    VSS
================================================ ======== ========= ========
first whole run                                   0.967    0.918     1.232
edge pairs at the east and north edges            1.058    0.918     1.039
same, extra pair at the SRAM rows                 1.267    0.918     1.031
M5 pitch 0.08 um inside the SRAM rows             0.939    0.918     1.052
M5 pitch 0.6 um inside the SRAM rows              0.865    0.918     0.956
same, with the scan chain ends of section 7.3      0.865    0.918     1.115
pairs at every row end (commit f5a55a9)            0.797    0.918     0.968
================================================ ======== ========= ========

One more variant, a single VDD strap beside each SRAM's rows, left two
tracks of overflow at global route and was dropped. The new scan chain ends
moved the placement, and the whole run on that layout (commit b50ed9f)
missed VSS again at 1.115%, in the top rows of the south strip under tile 3,
whose first M6 pair stood 4.9 um below the strip's top row. The grid stage
now finds every row end in x and the first and last row of each band in y,
and adds an M5 or M6 pair 0.6 um inside each end that the pitch leaves more
than 1.5 um from a pair (12 pairs on the top).

The VSS figure moved by up to 0.15% between placements of the same grid, and
the worst point of the final layout, at 0.968%, lies among the clock leaf
buffers and P1 registers of the 8 um west margin, 50 to 60 um from the
nearest VSS bumps. Turning a west bump from VDD to VSS took VDD there over
1%, because that margin draws on both rails. The limit is the top's
share of 1.0%; the tile measured 0.365% against its 1.4%.

7.3 Scan chain ends
===================

Chain 10 ended on an egress register with an enable, which is known after
reset only once its enable has fired. Each of the top's own chains now ends
on the reset register nearest its ``scan_out`` pin. The four-state reset
check and the scan shift check passed on that layout.

7.4 Final run
=============

``make signoff SIGNOFF_FLAGS=--record`` on commit f5a55a9 rebuilt both
levels, ran the whole sign-off of each (SIGNOFF PASS for both) and every
netlist check. Its figures are in ``runs/signoff.csv``.

==================================== ============ ==========
Figure (top, whole run)              Result       Limit
==================================== ============ ==========
setup slack SS / TT / FF (ps)        24.7 / 154.8 / 210.2
hold slack SS / TT / FF (ps)         30.3 / 19.3 / 11.0
clock-pin slew at TT (ps)            36.5         60
port registers from mean (ps)        21.4         37
static IR drop VDD / VDD_SW / VSS    0.797 / 0.918 / 0.968%   1.0%
router and DRC violations            0            0
LVS                                  pass
power (workload)                     106.8 mW
==================================== ============ ==========

The DRC deck ran on 130 of the die's 648 windows, as the sign-off samples a
die of this size, so 518 windows were not checked. The SRAMs are black
boxes with no layout, and the top's LVS traces the tiles to their pins only.
The own netlist checks (clamps, off-on, reset, BIST, scan, SLVT, flat
timing) passed; their figures are in doc/verification.rst. The first
``make signoff`` of this layout failed its flat timing step, because the
included make file lost the cell libraries when run from another make; the
step passed once that was fixed.

.. image:: ../doc/images/txs_top_final.png
