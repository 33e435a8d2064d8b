.. ==========================================================================
.. 02_tile_synthesis_derate.rst
.. Late derate of tile synthesis against placed timing
.. ==========================================================================

=======================================
Run 02: Tile Synthesis Late Derate
=======================================

The first placed tile missed 740.7 ps at SS (5% OCV, 22 ps uncertainty) by
75.1 ps before placement repair, and by 8.2 ps after it. Every failing path
ran from ``u_shaper.g_lane[n].partial`` to ``total``, the rest of the
carry-save tree and the carry-propagate add of stage T4, with 11 to 16
logic levels and a wire share of 0.3%. The paths were logic-bound, so
synthesis had sized them against too little margin.

Synthesis was rerun with its late derate raised from 1.05 to 1.10, which
makes it size the deep adder trees as if placement had cost another 5%.
That cost about 2% more cells.

============================== ============ ============
Figure                         Derate 1.05  Derate 1.10
============================== ============ ============
WNS before repair (ps)         -75.1        -22.5
WNS after placement repair     -8.2         +15.1
TNS after repair (ps)          < 0          0
============================== ============ ============

The derate of 1.10 was kept. The placement stage repairs in RVT and LVT
first, then lets SLVT onto the remaining failing paths only; a single repair
with SLVT free moved 20 to 30% of the cells to SLVT, against the 25% limit.
