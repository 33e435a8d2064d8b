.. ==========================================================================
.. 19_baseline_1_3.rst
.. Release 1.3 measured at full rate
.. ==========================================================================

=====================================
Run 19: Baseline of Release 1.3
=====================================

Release 2.0 is judged against release 1.3's power and drop at full rate.
This run measures release 1.3's layouts, the tile of release 1.2 and the
fixed top, with the configurations of commit eb3ab47 (the fold-in of
commit 3499847 and the power window): the locked testbench, 1.3's RTL, the
window of design specification section 9 and the drop limits of 0.8%
(tile) and 1.6% (top). The later change of the revision code to 0x20
alters one ID read of the ``reset_mgmt`` vectors and none of the
workload's.

19.1 Inputs
===========

The layouts are the release 1.3 files in ``build/release_1_3/build``. All
eight hashes equal ``runs/release_1_3.sha256`` (``sha256sum -c`` in that
folder). Both runs follow one timeline of 3,509.44 ns, because the tile is
tested where it stands, in the top's workload run, and the locked testbench
passes the 256-cycle WAKE in its start-up. The stream of 1,500 symbol
words lasts from 2,155.4 to 3,266.5 ns on the RTL (the testbench's MEASURE
window at the symbol inputs), and sign-off's notes read, at both levels::

  note: activity is counted from 2250 to 3250 ns of the run's 3509.44

The tile was run whole (``signoff run signoff/txs_tile.toml -D
tile_build=build/release_1_3/build/txs_tile``), because the top counts a
tile with its own run's power only from a whole run: with a run of
``--only power,ir`` the top counted the tiles at 0 mW and read 31.849 mW.
The whole run passed every check but ``record``, whose figures in
``runs/signoff.csv`` are release 1.3's (power 9.9999 mW over the whole run,
and no WAKE figure). The top ran ``--only power,ir`` with the tile's views
and that report.

19.2 Power
==========

Every figure of sign-off's power check is given below, at corner TT over
the window.

================== ========= ==========
Figure (mW)        txs_tile  txs_top
================== ========= ==========
power              13.364    138.764
internal           7.849     16.869
switching          5.506     8.705
leakage            0.009     0.275
clock              1.388     1.882
sequential         5.281     4.242
combinational      6.696     12.204
macro              0.000     120.436
================== ========= ==========

The top's macro figure holds the eight tiles at 13.364 mW each and the two
SRAMs at 6.760 mW each (Liberty plus the 3 mW of the limits). Over the whole
run, release 1.3's sign-off read 10.000 mW (tile) and 103.204 mW (top), so
full rate is 34% above those figures. The SRAM figures rest on the
typical-only model and are estimates, as are the top's power and drop.

The breakdown by unit is that of design specification section 13.1
(``make power-breakdown`` on both folders, each kind within 0.000% of
sign-off's).

19.3 Drop
=========

The drop of every rail is given below, at the window's power.

======== =============== =============== =====================================
Level    Rail            Drop            Worst point
======== =============== =============== =====================================
txs_tile VDD             0.383% (2.68    ``clkbuf_leaf_53_clk``
                         mV)
txs_tile VSS             0.400% (2.80    ``clkbuf_leaf_53_clk``
                         mV)
txs_top  VDD             1.258% (8.80    ``load_slew15342`` (263.952, 162.81)
                         mV)
txs_top  VDD_SW          1.192% (8.35    ``u_tile7`` (308.394, 129.783)
                         mV)
txs_top  VSS             1.203% (8.42    ``load_slew12383`` (329.265, 22.14)
                         mV)
======== =============== =============== =====================================

Every rail is within its new limit (0.8% tile, 1.6% top), so release 1.3
has no drop miss against the split of release 2.0. Against the split that
it was signed off with (1.0% at the top) all three rails of the top miss
at full rate: the figures of releases 1.0 to 1.3 were diluted by the
run's start-up. The sum of the worst rails, 0.400% and 1.258%, is 1.66%,
within the module's 2.4%.

19.4 Not run
============

The top's other checks were not run on the baseline, and the tile's
``record`` failed as said above. No DRC draw was taken on these layouts
beyond release 1.3's own.
