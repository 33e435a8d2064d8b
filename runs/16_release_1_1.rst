.. ==========================================================================
.. 16_release_1_1.rst
.. Functional ECO of the top and the release run
.. ==========================================================================

==========================================
Run 16: Functional ECO and Release 1.1
==========================================

Release 1.1 brings the CLEAR command (run 15) into the routed top of
release 1.0 by a functional ECO. The tile, its RTL, settings and flow are
unchanged. The figures below come from the release run of section 16.5
unless another run is named.

16.1 Start database
===================

``make top-start`` remakes the 1.0 top from committed files. It copies
``rtl/`` into ``build/txs_top_1_0/source``, applies
``rtl/release_1_0.patch`` (the RTL diff back to commit ca6b495, applied with
no fuzz) and runs the unchanged 1.0 stages from synthesis to the final
database. The check ``make release-check`` compares the SHA-256 of the
files below with those of the release 1.0 run (``runs/release_1_0.sha256``),
and was first seen to fail on a copy of the list with one hash changed. In
the release run every file was equal.

======================================== =========================================
File (under ``build/``)                  Use
======================================== =========================================
``txs_tile/synth.v``                     tile netlist after synthesis
``txs_tile/final.def``, ``final.odb``    routed tile
``signoff/txs_tile/layout/final.v``      tile netlist written by sign-off
``txs_top_1_0/synth.v``                  1.0 top netlist after synthesis
``txs_top_1_0/final.def``, ``final.v``,  routed 1.0 top, the start of the ECO
``final.odb``
======================================== =========================================

CI builds the start database on every landing but does not compare hashes,
because a replaced machine may give other bytes for the same layout.

16.2 The change in gates
========================

The ingress already flags opcodes 7 to 15 in ``packet_reserved``, so the
RTL change (commit 012dfc3) adds no register. The ECO stage
(``flow/top_eco.tcl``) writes the change into the routed database by hand,
and the equivalence checks prove it against the new RTL.

- ``refusal_counted[0]`` gets ``D0 | (~reserved_n & opcode_high_n & D1)``
  (NAND2, NOR2 and OR2). With a reserved flag the old outcome is 6, whose
  bit 1 is high exactly when the decoder is out of reset, so a CLEAR gives 7
  and a reset still gives 0.
- A NOR3 and a NAND2 give ``keep``, low when the counted outcome is 7. Two
  BUFx4 carry it to 22 AND2 gates, one in front of each drop statistics flop
  (count, saturation, reason, error).

Each cell was placed at the free site nearest to the mean of the pins that
it joins. The routed top has fill in every free site, so a cell takes the
fill under it, and the rest of each displaced fill cell is filled again with
cells of the same Vt. The largest distance from a cell's target is 2.8 um
(the NAND2 of the CLEAR decode), and every cell stands in the decoder's
region of the west margin on VDD and VSS.

16.3 Hold buffers of the symbol decode
======================================

At 1.0 the worst setup path at SS was ``sym_data[0]`` into
``u_ingress.packet_bist`` through two hold buffers, from the extra hold
margin of the symbol ports at the tree (run 14). A second step of the same
script removes each hold buffer that serves only the P1 flags when every
path through it keeps 30 ps of hold at each corner once its delay is taken
off (bounded by 40, 25 and 20 ps at SS, TT and FF). Buffers with 20 ps or
more of setup are left alone, and timing is read again after each removal.
Twelve buffers serve only the flags, and seven were removed:

============ ================= ========================================
Buffer       Setup at SS (ps)  Hold through it before (ps), SS, TT, FF
============ ================= ========================================
hold19694    7.2               156.3, 102.3, 71.9
hold19370    8.1               163.5, 108.4, 75.4
hold19542    8.6               164.3, 107.5, 74.0
hold19693    12.9              153.9, 101.6, 71.9
hold17307    15.2              157.5, 104.2, 72.4
hold19502    15.9              141.5, 91.4, 62.7
hold19497    16.2              153.6, 101.3, 71.5
============ ================= ========================================

The trunk buffer ``hold19301`` on ``sym_data[0]`` also serves
``word_data[0]`` and stays. No buffer was needed at a load pin, because the
flags kept at least 33.0 ps of hold at FF. The step's own figures, from the
ECO log (flow timing, ps):

================================= ======== ================ ==============
Flags of P1                       Before   After, estimated After, routed
================================= ======== ================ ==============
worst setup at SS                 7.2      23.0             22.9
worst hold at FF                  33.0     33.0             33.0
================================= ======== ================ ==============

16.4 Route and changes
======================

The touched nets lose their wires, and the incremental global route and
the detailed route redo them. The router ended with 0 violations after
three passes (2 shorts on M2, then 1 spacing on M4), with no antenna
violation, no unrouted net and the 400 clamp nets kept. The stage took
about 12 s in the release run, by the times of its log and of the
synthesis log before it. The changes counted by ``scripts/eco_changes.py``
between the start and the final DEF agree with sign-off's ``frozen``
check:

========================= ========== ========== =============================================
Figure                    ECO log    Sign-off   Note
========================= ========== ========== =============================================
cells_added               29         29         and 41 fill cells put in
cells_removed             7          7          the hold buffers, and 32 fill cells taken out
cells_resized             0          0
cells_moved               0          0
nets_rerouted             75         75         37 with changed pins, 2 moved by the router,
                                                29 new, 7 removed
========================= ========== ========== =============================================

``[frozen]`` of ``signoff/txs_top.toml`` keeps ports, pins, pin order,
outline, placement and the clock tree against ``build/txs_top_1_0/final.def``,
with the seven buffers under ``except``. It passed with 0 changes in each
item.

The worst path into ``packet_bist`` at SS in sign-off moved as below.

=================================== ============ ======================================
Layout                              Slack (ps)   Cause of the change
=================================== ============ ======================================
release 1.0                         +5.7
ECO without the hold step           +8.7         the path's cells and delays are
                                                 unchanged; the register nearest the
                                                 mean clock arrival, to which the port
                                                 budgets refer, changed, and the input
                                                 now arrives 3.1 ps earlier
release 1.1                         +35.6        ``hold19694`` removed (30 ps)
=================================== ============ ======================================

The middle row is the sign-off of branch work on the same start without
the step (``make signoff``, not recorded). The clock leaf nets near the
ECO's wires changed their extracted capacitance by 0.07 to 0.25 fF, which
is enough to move the mean arrival by a fraction of a picosecond and the
choice of the reference register with it.

16.5 Release run
================

A clean clone of commit 683dd19, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in 44 minutes 39 s:
both levels built (the tile, the 1.0 top, the ECO top), SIGNOFF PASS for
``txs_tile`` and for ``txs_top``, and every own check passing. Release 1.1
is commit 66b827c, which adds only the ``runs/signoff.csv`` of that run.
Excerpts are in ``runs/16_signoff_excerpt.txt``. On commit 66b827c,
``signoff run --release`` passed for ``txs_tile`` (``--out
build/release_tile``; the main bench alone caught 29 of 30 and 17 of 20
mutants) and for ``txs_top`` (``--out build/release_top``; 27 and 17, with
``frozen`` passing). ``make handoff`` wrote the views of the ECO top, whose
manifest names 66b827c, and read back all 20 worst slacks of both levels
within 0.08 ps of sign-off. ``make handoff-compare`` found the abstract LEF
equal and the Liberty changes of integration notes section 13.

The worst slack of the top by mode and corner, in sign-off, before and
after:

============ ====== ========== ========== ===============================================
Mode         Corner 1.0 (ps)   1.1 (ps)   Worst path at 1.1
============ ====== ========== ========== ===============================================
func         SS     +5.7       +17.1      ``word_data[18]`` into the BIST syndrome of
             setup                        SRAM B
func         FF     +209.4     +211.2     ``sym_data[3]`` into ``packet_swap``
             setup
func         SS     +26.4      +26.4      scan path in P2, ``smp_data[145]`` to
             hold                         ``smp_data[206]``
func         FF     +9.1       +9.1       the same
             hold
func_sw_off  all    as func    as func    the same paths as func
shift        SS     +463.8     +463.8     release flag into its synchronizer
             setup
shift        FF     +597.9     +597.9     core reset into its synchronizer
             setup
shift        hold   +26.4,     +26.4,     the scan path of func
                    +9.1       +9.1
============ ====== ========== ========== ===============================================

Flat timing across the hierarchy (``make netlist-timing``) gave setup
+17.2 ps at SS and hold +6.3 ps at FF (1.0: +17.1 and +6.3). The drop per
rail is that of 1.0: VDD 0.784 %, VDD_SW 0.888 %, VSS 0.802 %, against
1.0 % for the top. Power at the workload is 106.1 mW (estimate, typical
SRAM model). The ECO adds 2.1 um2 of cell area net (2973.8 to 2975.9 um2 in
the flow's count) and 22 cells (23,197 to 23,219 in ``netlist-slvt``).

The netlist checks ran on the ECO netlist: clamps 400 of 400, SLVT share of
the top 0.00 % and of the module 0.17 %, the off-on cycle bit-exact over
946 sample words, outputs known after reset, BIST with and without stuck
bits, scan flush through the 12 chains with the lengths of 1.0 (960, 960,
960 and 411 top flops), equivalence of both final netlists with their RTL,
and sign-off's ``equiv`` and ``rtl`` on the top. The top's chains are those
of 1.0, because the ECO adds no register.

16.6 Not done
=============

- Only the top's abstract and Liberty were compared with 1.0's
  (``make handoff-compare``, integration notes section 13). The 1.0 views
  were not read back against a sign-off of the start build.
- The second draws (``--seed 2``) of the DRC windows were not taken on the
  release 1.1 layouts; the mutants' second draw is that of run 15, on the
  same RTL and bench.
- The hold step's bounds on buffer delay are fixed figures that cover the
  BUFx2 cells that the repair used, not a measured delay of each buffer.
- DRC is sampled as at 1.0, and the window draw is sign-off's.
