.. ==========================================================================
.. 22_area_recovery.rst
.. Layout runs of release 3.0 in the development build
.. ==========================================================================

===================================
Run 22: Area recovery, layout runs
===================================

These are the layout runs that set release 3.0, in the development build of
commits b624acf to a034777. Each layout was read at placement and global
route before detailed routing, and the sign-off runs named below used
``--only`` with the layout and timing checks (``SIGNOFF PARTIAL``), so that
the bench, mutants, coverage and DRC were left to the release run (run 23).
Release 2.0's figures are those of its release run (run 21).

22.1 Tile
=========

The tile was laid out once, at 220 rows by 1,128 sites (commit b624acf).
The table below gives each stage against release 2.0.

=================================== ================ ================
Figure                              Release 2.0      Tile of 3.0
=================================== ================ ================
Die (um)                            62.964 x 62.640  61.992 x 60.480
Utilization after the scan swap     65.6%            69.0%
Placed utilization (top-check)      68.4%            71.8%
Setup WNS at SS, placement          19.2 ps          21.2 ps
Setup WNS at SS, clock tree         11.9 ps          5.7 ps
Setup WNS at SS, global route       6.6 ps           4.4 ps
Global route usage, overflow        29.04%, 0        30.88%, 1
Setup WNS at SS, final (flow)       9.9 ps           6.0 ps
Clock latency at SS, clock tree     156.7 to 203.5   174.2 to 218.9
=================================== ================ ================

At global route one M4 gcell edge, at (24.5, 49.0) um among the shaper's
cells, took 16 tracks of its 15 after the 20% reserve of
``ROUTE_LAYER_ADJUSTMENT``, and none over its raw tracks ("1 gcell edges
exceed the adjusted capacity by 1 tracks; all have free tracks"). That was
judged no overflow, and detailed routing left no marker. The shaper's tree
was the risk named in the plan; it took one track of reserve at 72%.

Sign-off of the routed tile (``signoff run signoff/txs_tile.toml``, whole)
failed only ``record``, on the die and core areas that the recorded 2.0
figures hold, which the release run renews with ``--record``. The figures
against release 2.0, from ``scripts/compare_signoff.py``:

=================================== ================ ================
Figure                              Release 2.0      Tile of 3.0
=================================== ================ ================
Setup at SS, func                   +11.5 ps         +8.8 ps
Hold at FF, func                    +10.6 ps         +9.4 ps
Power over the window               11.985 mW        11.951 mW
Drop VDD, VSS                       0.400%, 0.390%   0.336%, 0.366%
Clock latency at SS (mean)          170.7 ps         188.3 ps
Port registers from the mean        10.2 ps          7.7 ps
Cell area                           2,620.1 um2      2,608.3 um2
Die area                            3,944.1 um2      3,749.3 um2
=================================== ================ ================

The tree came out 17.6 ps later, and the tile's scan_en pin twice as heavy
(18.6 fF at SS against 9.5 fF), because timing repair left the pin driving
three BUFx6f and two BUFx2 buffers of the enable tree (and three scan
flops) where 2.0's drove three BUFx2. Both
matter at the top (section 22.2).

22.2 Top
========

**Floorplan.** The floorplan script gave the planned die, 349.92 x
174.96 um, from the sum of its settings (172.96 um, snapped). The width rule
does not bind (least height 170.338 um from 1,814.9 um2 of cells after the
scan swap). The SRAMs stand 2.40 um apart against two halos of 1.08 um, and
the must-fail run with a north strip of 15.84 um (die 172.80 um) stopped
with "SRAMs 0.240 um apart, less than two halos of 2.160 um" (DR-55). The
middle channel is 11.880 um, the column channels 7.992 um, the west margin
59.616 um and the east margin 18.360 um.

**Power grid.** The first run of the grid with the region-bounded M8 bands
stopped at the bumps: "bump at 340.740 162.480 has no VDD strap under its
pad". Dumping the straps showed that the grid generator had dropped the
first strap of every band after the first on M8 and M9 (the middle
channel's first VDD strap, the north row's first VDD_SW strap and the east
band's only VDD strap on M9). Bands starting 0.08 um and 1.0 um later still
lost that strap; 3.0 um later, none was lost (commit d690554, DR-56). The
grid then holds every strap (M8: 20 VDD, 24 VSS, 8 VDD_SW; M9: 40, 40, 32),
and the report lists the straps of each region:

.. code-block:: text

   M8 over the south strip       1.080 to  23.760 um: VDD 4, VSS 3, VDD_SW 0
   M8 over the middle channel   84.240 to  96.120 um: VDD 1, VSS 2, VDD_SW 0
   M8 over the north strip     156.600 to 173.880 um: VDD 1, VSS 1, VDD_SW 0
   M8 over the middle channel without its VDD straps: lacks VDD, as it must

The shifted bands leave the east margin without an M9 band of its own (0
groups, against 2 at 2.0); its bumps are fed by the last group of the tile
columns' band.

**First layout.** Placement passed ``make top-check`` (tile 71.8%, channels
7.992 and 11.880 um) with +41.2 ps of setup at SS; global route ended with
no overflow and +4.1 ps; detailed routing +10.6 ps. Sign-off failed
``electrical``: nine pins of one scan enable net over their slew limit at SS,
the worst ``u_tile0/scan_en`` at 320.5 ps against 289.4 ps. The net's BUFx2
drives 18 loads and the tile's heavier pin (41 fF in all). The functional
constraints hold scan_en at 0 by case analysis, so the flow's repairs after
placement never saw the slew: with the case lifted, the flow's own
extraction read 333 ps there.

**Second layout.** ``repair_design`` with the case lifted, at global route
after power recovery, buffered 378 nets and resized 402 cells, most of them
long wires and nets into the tiles that no limit asked for, and setup fell
to -155.4 ps (-117.8 ps after detailed routing). It was discarded.

**Third layout** (commit 70e0f3c). The buffers of the scan enable tree
alone are made larger while a load's slew at SS passes 260 ps (90% of the
tile pin's limit), at global route with the case lifted. Two buffers grew.
Sign-off passed every check that was run (21 of 21, ``SIGNOFF PARTIAL``).

**Fourth layout** (commit a034777). The first release run, of commit
f02546d with the third layout, passed sign-off at both levels and failed
``make spare-check`` on the top: "2 registers lie beyond the reach of 40 um
for gates, farthest u_tap_engine.tap_swap[6]$_SDFF_PP0_ at 51.456 um from
cluster 08". The place stage's own spare report had shown the same reach
(51.46 um) and was not read before the release run. No register lay beyond
the siting reach of 32 um when the clusters were sited, so the placement
repair after them had moved the register. The place stage now adds a
cluster at each register left beyond 32 um after its repair, farthest
first: one was added, the farthest register lies 31.36 um from a cluster,
and the spare check passes with 270 spares in 18 clusters. The layout
after the placement stage changed, so the release run (run 23) gives the
figures of this layout; those below are the third layout's.

22.3 Figures against release 2.0
================================

The worst slack of every mode and corner of the top, from
``scripts/compare_signoff.py`` on the sign-off of the third layout:

.. code-block:: text

   Figure                                   Before        After     Change
   hold_slack_func_FF                          9.7          8.5       -1.3
   hold_slack_func_SS                         26.2         32.2       +6.0
   hold_slack_func_TT                         14.4         18.2       +3.7
   setup_slack_func_FF                       213.6        225.4      +11.8
   setup_slack_func_SS                        21.5         14.6       -6.9  loss over 5 ps
   setup_slack_func_TT                       157.2        158.5       +1.4
   setup_slack_func_sw_off_SS                 26.8         16.3      -10.5  loss over 5 ps
   setup_slack_shift_SS                      427.7        477.8      +50.1
   clock_latency                             377.1        439.2      +62.1
   port_skew                                  26.1         11.3      -14.8
   min_period/func/SS (ps)                     9.8          6.0       -3.9

The worst setup path at SS runs from the tap engine's word register
(``u_tap_engine.g_row[0].word[0]``, in the west margin, behind its clock
gate at 472 ps) to ``u_tile3/tap_data[0]``, the farthest tile of the south
row. The top's power recovery turns setup slack above its 12 ps margin into
RVT cells, so the routed slack lands a few ps above the margin: 2.0 ended
9.5 ps above it and 3.0 ends 2.6 ps above it. The loss is that spread, not
a longer path: the top is 8.64 um narrower and its wire length fell 3.5%.

The top's tree is 62 ps later at the registers (439.2 against 377.1 ps).
It balances the registers of the top against those inside the tiles, which
the tile's model places 17.6 ps later than at 2.0, and the tiles' clock pins
came 23 ps later from the root at the clock tree stage (earliest 137.0 against 114.4 ps at SS). The port
registers are closer to their mean (11.3 against 26.1 ps).

The top's global route took four rounds of routing and repair where 2.0
took two (round 1 -10.3 ps, round 2 -4.8, round 3 -23.7, round 4 +4.2). The
endpoints repaired in every round are P2's sample registers
(``u_egress.smp_data``), whose data leave the tiles later by the tile's
later tree, so the paths from the tiles into P2 start nearer their limit
and each reroute moves some of them across it.

Flat timing of the third layout (``make netlist-timing`` on its sign-off
netlists and parasitics): setup +12.1 ps at SS, hold +4.9 ps at FF, both
passing (2.0: +17.4 and +9.7 ps). Hold inside the tile at FF is 9.4 ps
alone and 4.9 ps in the flat run, the 4 to 6 ps that a block loses there.

22.4 Power and drop
===================

The top's power over the window is 124.930 mW against 2.0's 125.582 mW
(-0.5%), which is 9.97% below release 1.3's 138.764 mW: 0.04 mW short of the
10% target of 2.0 (``top-power-target`` stays). The drop of each rail:
VDD 1.157%, VDD_SW 1.103% and VSS 1.441%, against 1.115%, 1.069% and 1.131%
at 2.0 and a limit of 1.6%. ``scripts/drop_regions.py`` on the node
voltages gives the drop by region:

.. code-block:: text

   Rail     Region           From (um)  To (um)   Nodes Worst (%)  At (um)
   VDD      south strip           0.00    23.76   30370     0.677  (167.8, 22.4)
   VDD      south row            23.76    84.24   18494     0.820  (160.6, 52.2)
   VDD      middle channel       84.24    96.12   15997     0.837  (191.9, 94.8)
   VDD      north row            96.12   156.60   15563     0.797  (345.1, 113.7)
   VDD      north strip         156.60   174.96   20413     1.157  (264.0, 158.5)
   VSS      south strip           0.00    23.76   30287     0.968  (345.8, 16.7)
   VSS      south row            23.76    84.24   18474     1.070  (300.6, 51.8)
   VSS      middle channel       84.24    96.12   16015     0.840  (323.5, 94.5)
   VSS      north row            96.12   156.60   15591     1.320  (345.5, 141.5)
   VSS      north strip         156.60   174.96   20474     1.441  (345.3, 158.2)

   Worst drop (%) in the middle channel, 10 columns from the west
   Rail          0     35     70    105    140    175    210    245    280    315
   VDD       0.520  0.405  0.388  0.442  0.724  0.837  0.546  0.397  0.459  0.629
   VSS       0.692  0.588  0.698  0.605  0.718  0.699  0.728  0.637  0.758  0.840

The middle channel drops at most 0.837% on VDD, far from the 2.1% that DR-53
feared without a VDD strap there. The worst VSS drop moved to the east
margin's north end (1.441%), where P2's registers draw and where the
shifted bands left no M9 band of the margin's own; it is within its limit
with 0.16% to spare, and is the place to strengthen first if the top grows.

22.5 Not run here
=================

The bench, coverage, mutants, gate-level simulation and DRC of both levels
and the goals and levels checks of the top were left to the release run.
The power target of 2.0 was not pursued further in 3.0.
