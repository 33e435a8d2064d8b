.. ==========================================================================
.. 01_trial_synthesis.rst
.. Trial synthesis counts against the planned sizes
.. ==========================================================================

=====================================
Run 01: Trial Synthesis Cell Counts
=====================================

Both levels were synthesized at full size (LANES = 12) at the SS corner with
RVT and LVT cells, at 740.7 ps. The counts are well under the plan's
estimates, which assumed about 0.09 um2 a cell.

========= ================= ================ ===================================
Level     Planned cells     Synthesized      Run
========= ================= ================ ===================================
txs_tile  35,000            16,299           first tile synthesis
txs_tile  35,000            16,329           tile synthesis of commit 6b3b5f0
txs_top   22,000            10,517           trial, tiles and SRAMs as boxes
txs_top   22,000            10,456           top synthesis of commit 6b3b5f0
========= ================= ================ ===================================

The tile has 2,459 registers, every one of them in the RTL and none constant
or duplicated. The shaper uses rows of 0, 2h, 4h and 6h with the constant
-3 sum h folded into one offset row, and the pre-emphasis uses radix-4 Booth
digits computed when the taps are copied, so both trees are smaller than a
plain estimate of 144 terms and 36 multipliers suggests.

LANES stays 12, as design review finding DR-11 requires, and no logic was
added. The planned sizes in the specification were corrected to these counts
(about 16,300 cells a tile and 10,500 at the top). Both stay far below the
locked ceilings of 70,000 and 44,000 cells and the sign-off's fit of about
110,000 cells a level.
