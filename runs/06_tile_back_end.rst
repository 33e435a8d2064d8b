.. ==========================================================================
.. 06_tile_back_end.rst
.. Tile clock tree, routing and first whole sign-off
.. ==========================================================================

=========================================
Run 06: Tile Back End and Sign-off
=========================================

The tile was taken from placement through clock tree, global and detailed
routing, fill and GDS, and run through the whole sign-off twice.

With the tree builder's defaults the skew was 14.6 ps, but the ten tap clock
gates were clocked about 140 ps before their registers, and their enables,
which come from ``tap_write`` through three cells, missed the gating check by
71 ps. Repair left -0.5 ps. A skew limit of 30 ps with 30 ps of useful skew
(the clock-tree hook in tools/) closed it at +3.9 ps. Global route with the
platform's layer adjustment of 0.25 left 2 overflow beside the tap pins; 0.20
routed with none.

The first whole sign-off failed drc and lvs with 38,182 cells differing
between the GDS and the database, because the stream read only the technology
LEF and placed every flipped cell at a guessed size. The stream now reads the
cell LEFs as well, and the second run gave SIGNOFF OPEN with only ``record``
open.

==================================== ============ ==========
Figure (second whole run)            Result       Limit
==================================== ============ ==========
setup slack SS / TT / FF (ps)        15.5 / 91.3 / 126.9
hold slack SS / TT / FF (ps)         21.2 / 16.2 / 9.8
clock-pin slew at TT (ps)            31.6         60
port registers from mean (ps)        13.9         37
static IR drop                       0.365%       1.4%
router and DRC violations            0            0
LVS                                  pass
utilization                          73.3%
==================================== ============ ==========

The DRC deck ran on 36 of the die's 49 windows, as the sign-off does for a
die of this size, so 13 windows were not checked. ASAP7 has no antenna
rules, so the antenna check has nothing to judge.

The routed tile is shown below.

.. image:: ../doc/images/txs_tile_final.png
