.. ==========================================================================
.. 20_power_measures.rst
.. Measures of release 2.0 judged on their layouts
.. ==========================================================================

=====================================
Run 20: Power Measures of Release 2.0
=====================================

The measures of design specification section 13.3 were built one at a time
and judged by sign-off's power over the window of section 9 on routed
layouts, since sign-off's power check reads routed wires only (a placed DEF
stopped with "extraction found no routed net"). Each row below names its
sign-off run. The baseline is run 19 (tile 13.364 mW, top 138.764 mW).

20.1 Tile
=========

The table below gives the tile's runs, all at corner TT over the window.
Every run passed every check that it ran, except where the row says so.

============================ ======= ====== ========== ============= ===== =====
Tile (run)                   Power   Clock  Sequential Combinational Setup Hold
                             mW      mW     mW         mW            SS ps FF ps
============================ ======= ====== ========== ============= ===== =====
baseline, release 1.3 (19)   13.364  1.388  5.281      6.696         12.6  9.5
P1 (so_p1_tile, whole)       12.124  1.229  4.151      6.744         13.1  11.0
P1, P2, P6 (so_all_tile)     11.761  0.996  4.104      6.661         1.6   9.5
P1, P2 (release run, 21)     11.985  1.228  4.126      6.632         11.5  10.6
============================ ======= ====== ========== ============= ===== =====

P1 saved 1.240 mW, less than the 1.65 mW planned, because the output net
of a removed flip-flop stays with the T3 cells that now drive its load
(design review DR-44). P2 saved a further 0.139 mW and P6 0.224 mW on top
of them.

The layout with P6 passed the tile's sign-off with setup +1.6 ps at SS, on
``tap_data[28]`` into a tap beat's shadow register. Its SS timing model
states a minimum period of 752.65 ps, and the top's sign-off on it
(so_all_top, every check but DRC, mutants and coverage) failed::

  fail min_period/func/SS: -0.011953 ns (at least 0), u_tile0/clk; 8 of 8 endpoints miss

The flow's own timing of the same database with the same constraints and
parasitics gave a worst register path of +4.27 ps and a minimum period of
736.43 ps, so the model's figure comes from the model writer, which the
project does not change. P6 was taken out (commit e111cd7), and the
builder's own tree gave 730.87 ps. That top ran at 123.703 mW (-10.9%), so
P6 is what the top's target missed without (section 20.3).

20.2 Top
========

The top's own measures P3, P4 and P5 were built together on the tile of P1
and judged in one whole sign-off of the top (so_p345_top): 126.710 mW with
the tiles at 12.124 mW, setup +32.7 ps at SS, hold +10.9 ps at FF, drops
VDD 1.180%, VDD_SW 1.082%, VSS 1.009%, mutants 27 of 30 and 17 of 20. Its
own cells took 16.20 mW where the baseline's took 18.33 mW. The clock gates
moved which leaf was nearest to the SRAMs, and the flow's copy of that
leaf's cell for the SRAM clock buffer was a BUFx2, which gave ``u_sram_b``
92 ps of clock slew at TT; the buffer is now the cell SRAM_CLOCK_BUFFER
(BUFx5, as in releases 1.2 and 1.3).

The Vt recovery of P2 at the top, judged on release 1.3's tile with the
top's own cells alone, took them from 31.290 to 31.039 mW and the setup at
SS from +54.1 to +22.4 ps. Downsizing at the top was not kept: it cost
28 ps of setup through the hold repair after it.

20.3 After the release run
==========================

The release run of commit e111cd7 (P1 to P5, run 21) passed sign-off at
both levels, with the tile at 11.985 mW (-10.3%) and the top at 125.582 mW
(-9.5%), 0.69 mW short of the top's target. Two more measures were then
built (design specification section 13.3).

P6', the tile's tree at 55 ps from BUFx6f to BUFx10, needed the flow to give
a gated net of four flip-flops (the pre-emphasis shift) a leaf buffer of its
own, which the builder had left without a tree. It took the tile to 11.786
mW (-11.8%) with a model minimum period of 733.74 ps. P7, P2's registers
behind eight clock gates, left the top's detailed route at +0.4 ps of setup
on ``smp_data[533]`` out of P2 and was not kept.

A second release run, of commit 759da33 with P6', passed sign-off at both
levels with the top at 124.242 mW (-10.5%), but two own checks failed. The
top's clock tree came out with a mean latency of 455.6 ps where the first
run's had 377.1 ps, so P2 was clocked 84 ps after the tiles' registers,
which set the module's mean arrival in flat timing::

  -31.6   slack (VIOLATED)   u_egress.smp_data[168] -> smp_data[168], func, SS
   -8.2   slack (VIOLATED)   scan_in[10] -> u_egress.smp_data[139]/SI, func, FF

and ``make spare-slack`` failed on a cluster that served no register (the
report's rule wants each cluster to serve one). Each would need another
tree of the top and another release run, so release 2.0 is the first run's
layout, and the top's power target stands open (``top-power-target``).
P6' and its flow changes were taken out again (commit ed06099).
