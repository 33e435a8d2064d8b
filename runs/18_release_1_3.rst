.. ==========================================================================
.. 18_release_1_3.rst
.. Metal-only fix 1.3 and its release run
.. ==========================================================================

==========================================
Run 18: Metal-Only Fix 1.3
==========================================

Release 1.3 is the first metal-only fix of release 1.2, on the top alone:
WAKE lasts 256 ``mgmt_clk`` cycles instead of 16, and ID[7:0] reads 0x13
(design specification section 12). The tile is release 1.2's byte for byte.
The figures below come from the release run of section 18.6 (make signoff
of commit 8e6c03b, release commit c755ed4) unless another run is
named.

18.1 Plan and review
====================

The fix went into the design specification (section 12) before any script,
with the cone of the WAKE exit read from the rebuilt 1.2 netlist. Four
faults of the first draft are rows DR-32 to DR-35 of the design review. A
review of the plan by someone who had not written it worked the cone
through every one of the sequencer's 4,194,304 register and synchronizer
combinations (the fixed top equals WAKE_LAST = 255 in all 16 state codes
and 1,024 counts, the base equals 15) and found four more faults (DR-36 to
DR-39): three counts of WAKE from three definitions, no settling limit for
a 1.3 regulator, the old figure left in integration section 8, and a
stuck-at fault made redundant. The plan was revised (commit 3b12d23), and
each row names its cover.

18.2 Fix
========

In the 1.2 netlist the WAKE exit reads the AND3 ``_14590_`` of three terms:
count[9:8] = 0 with count[1:0] = 3, count[3:0] = 15, and the AND4
``_14153_`` of count[7:4] = 0, which the count = 3 decode of the short
states shares. ``eco/fix.tcl`` finds these gates by query, takes the
nearest free spare inverter and moves the AND3's input C to the inverse of
the incrementer's OR3 ``_12020_`` (count[7:0] not 255), so that the AND3
decodes count = 255. Revision bit 0's reader moves from its TIELO net to
the TIEHI net beside it. Its log reads:

::

  WAKE terminal count: _14590_/C on _07426_, count[7:0] not all ones on _04909_
  spare used: spare03_inverter0 (INVx2_ASAP7_75t_R), 0.56 um from _14590_, 1.13 um from _12020_, the driver of _04909_
  revision bit 0: _13987_/A moves from u_status.g_revision\[0\].tie_low to u_status.g_revision\[0\].tie_high
  unrouted before the route: _04909_ _07426_ spare03_tie_low_net u_power_seq.count_low_all_ones {u_status.g_revision\[0\].tie_high}

The six edited nets (``_04909_``, ``_07426_``, ``spare03_tie_low_net``,
the new ``u_power_seq.count_low_all_ones`` and both tie nets of bit 0) were
routed again by the router's incremental passes and detailed routing: 0
router violations, 0 antenna violations, 0 unrouted nets, in the fix stage of about 30 s.
The new term's wire is 0.6 um long. Cluster 3 keeps 14 of its 15 cells, and
the spare check of the fixed top measures the reach of the unused spares
at 31.8 um (limit 40). The picture ``doc/images/txs_top_fix_1_3.png``
(``make eco-picture``) shows the spare in red, the gates that the edits
reach in yellow and the edited nets in cyan.

The change figures agree between sign-off's ``frozen`` check, the
project's change list and the fix script's own log, which counts them
against its start since commit ee1b3d4 (the fixed top's bytes are unchanged
by that commit):

::

  fix log              change cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                       nets_rerouted 6

  frozen (sign-off)    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
                       base_layers, placement, clock_tree, ports, pins, pin_order, outline,
                       layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
  eco-changes          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (fill included)
                       nets_rerouted 6: 5 with changed pins, 0 moved by the router, 1 new, 0 removed
                       supply_nets_changed 0 of 3, wires and vias
                       PASS XOR empty on 19 layers below V1, M1 included

The change list failed, as it must, on a copy with one filler moved (``1
cells moved, first FILLER_0_144``) and on one with a supply wire widened
(``1 supply nets changed, first VDD_SW``), and the XOR on the stream of a
copy with the spare moved (``FAIL XOR 1/0 well drawing, 2 polygons``).
Sign-off's ``frozen`` check fails where a layer that the fix routes on is
listed: with every layer from V1 up listed, V1, M2, V2 and M3 read 4, 6, 4
and 4 changes (design review DR-32), so the list holds V7 to M9 alone.

18.3 Timing
===========

The paths through the used spare, as the fix script times them on its own
extraction with every corner in one session, are given below. Sign-off
times each corner on its own and its worst paths are in the next table.

====== ====== ========== ================================= ================================
Check  Corner Slack (ps) From                              To
====== ====== ========== ================================= ================================
setup  SS     +5468.1    ``u_power_seq.count[0]``          ``u_power_seq.count[1]``
hold   SS     +247.3     ``u_power_seq.count[7]``          ``u_power_seq.state[3]``
setup  FF     +5936.7    ``u_power_seq.count[0]``          ``u_power_seq.count[1]``
hold   FF     +113.5     ``u_power_seq.count[7]``          ``u_power_seq.active_flag``
====== ====== ========== ================================= ================================

The spare adds 17.2 ps at SS (``spare03_inverter0/Y``) to a path of
6.4 ns. No hold buffer was needed, and none could have been added.

The worst slack of the top by mode and corner in sign-off is given below,
against the release 1.2 run (run 17).

====== ============ ====== ========== ========== ================================================
Check  Mode         Corner 1.2 (ps)   1.3 (ps)   Worst path at 1.3
====== ============ ====== ========== ========== ================================================
setup  func,        SS     +50.2      +50.2      ``u_tap_engine.g_row[0].word[18]`` into
       func_sw_off                               ``u_tile3`` (tap bus)
setup  func,        FF     +236.4     +236.4     ``sym_data[51]`` into ``u_ingress``
       func_sw_off
hold   func,        SS     +28.2      +28.2      ``u_tap_engine.g_row[0].word[4]`` to ``word[6]``
       func_sw_off                               (scan input)
hold   func,        FF     +10.2      +10.2      ``u_ingress.word_data[147]`` into
       func_sw_off                               ``u_tap_engine.sram_wd[114]`` (scan input)
setup  shift        SS     +433.3     +433.3     release of the core reset into its synchronizer
hold   shift        FF     +10.2      +10.2      as in func
====== ============ ====== ========== ========== ================================================

Every figure of the slack check, at every corner of every mode, equals the
release 1.2 run's to the reported 1 fs, because no path within a picosecond
of the worst touches the six nets. The tile's sign-off in the same run gave
setup +12.6 ps at SS and hold +9.5 ps at FF, as at 1.2.

Flat timing across the hierarchy (``make eco-flat-timing``) gave setup +16.1 ps at SS and hold +9.3 ps at FF, as at 1.2 (func; func_sw_off
+19.6 and +9.3 ps, shift +433.4 and +9.3 ps).

18.4 Verification of the patched copy
=====================================

The RTL, model, vector and testbench changes of the copy are patches
``eco/patches/01`` to ``05`` (test plan section 6). The testbench measures
WAKE at the ports in the power run (``FIGURE wake_cycles``) and fails when
it differs from the model's. The figures of the release run are given
below.

============================================ =====================================================
Check                                        Result
============================================ =====================================================
sign-off ``bench`` and ``gatesim``           12 of 12 runs pass on the patched RTL, on the
                                             synthesized patched copy and on the fixed top
sign-off ``goals``                           ``bench_wake_cycles`` 256 (bounds 256 and 256),
                                             16.2009 GBd, latency 10 cycles
``make eco-wake``                            release 1.2 top: ``FIGURE wake_cycles 16``, ``BENCH
                                             FAIL WAKE_LENGTH``, as it must; fixed top: 256, pass
sign-off ``coverage``                        lines 100 % (651), branches 100 % (266)
sign-off ``mutants``                         27 of 30 and 17 of 20 (1.2: 27 and 17); with
                                             ``--seed 2`` 28 and 19 (1.2: 28 and 19). The
                                             survivors are those of 1.2 (test plan section 5)
sign-off ``equiv`` and ``rtl``,              fixed top equal to the synthesized patched copy and
``make eco-equiv``                           to the patched RTL; the base against the patched RTL
                                             fails, as it must
netlist checks of the fixed top              clamps 400 of 400; SLVT top 1.02 %, module 0.26 %;
(``make eco-netlist-checks``)                off-on 946 sample words bit-exact, rail off and
                                             settled twice; outputs known after reset; BIST with
                                             1 and 2 stuck bits as the model predicts; scan flush
                                             through the 4 tile and 12 top chains of 1.2
``make eco-offon-settle``                    the patched off-on bench on the release 1.2 top
                                             fails, as it must: reset of tiles 4 to 7 released
                                             18.8 cycles after the acknowledge fell, 1379.8 ns
                                             before VDD_SW settled
``make eco-id``                              fixed top reads 0x54585313; the base 0x54585312
                                             fails the expectation, as it must
``make eco-spare-check``                     330 spares in 22 clusters, reach 31.798 um of 40;
                                             fails against the release RTL's REVISION 0x12 and
                                             with an empty used list, as it must
============================================ =====================================================

The bench's 12 runs took 41 s in sign-off's RTL run, over the 40 s that its
help asks for; sign-off notes it and passes the check. With WAKE 256 cycles
long, ``reset_sweep`` keeps 52 of the 104 placements of 1.2 and runs 126.8
to 136.0 us of its 200 us watchdog. The AND3's input B stuck at 1 is
redundant in the fixed top (design review DR-39), and no register leaves
the scan chains.

18.5 DRC windows
================

Sign-off's deck runs on 130 of the top's 648 windows. The fix's wires lie
in two windows, both of which the default draw of the release run checked:
the one whose cells span x 47.9 to 60.3 um and y 49.1 to 60.5 um holds
``_04909_``, ``_07426_``, ``spare03_tie_low_net`` and
``u_power_seq.count_low_all_ones`` (``_04909_`` also reaches the window
above it, which the draw checked too), and the one at x 48.1 to 60.3 um, y 69.0 to 80.3 um holds the
TIEHI net of revision bit 0. The deck found no violation. A second draw
(``signoff run signoff/txs_top_eco.toml --only drc --seed 2``, own
``--out``, on the release build after the release commit) passed on 130
windows in 13 minutes 31 s. It held both windows of the fix again, and
about 60 windows that the default draw did not, so some 190 of the 648
windows of the fixed top have been checked.

18.6 Release run
================

A clean clone of commit 8e6c03b, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 RELEASE_RECORD=1`` in
63 minutes 16 s. Release 1.3 is commit c755ed4, which adds the
``runs/signoff.csv`` rows and ``runs/release_1_3.sha256`` of that run. The
rebuilt base equalled ``runs/release_1_2.sha256`` in 8 of 8 files before
the fix ran. The verdicts were:

::

  txs_tile         SIGNOFF PASS   exit 0
  txs_top_eco      SIGNOFF PASS   exit 0
  tile-equiv       PASS           exit 0
  tile-spare-check PASS           exit 0
  slack-check      PASS           exit 0
  top-check        PASS           exit 0
  top-sources      PASS           exit 0
  eco-checks       PASS           exit 0
  eco-wake         PASS           exit 0
  eco-offon-settle PASS           exit 0
  release-record-1-3 PASS           exit 0
  signoff: no step failed

The static drop of the fixed top is VDD 0.623 %, VDD_SW 0.892 % and VSS
0.813 % (1.2: 0.821, 0.892 and 0.850 %), and its power at the workload is
103.20 mW (1.2: 106.81 mW). Neither change comes from the layout: the
workload run now lasts 3,509 ns where it lasted 1,973 ns, because its
start-up passes through the longer WAKE, and sign-off averages the power
over the whole run, so the same activity is spread over more time. The
tile's own run gave VDD 0.333 % and VSS 0.347 %, 10.00 mW, as at 1.2.

On commit c755ed4, ``signoff run --release`` passed for both levels (own
``--out`` each): the tile's main bench alone caught 29 and 17 mutants, and
the fixed top's 27 and 17, with the ``record`` check comparing the figures
with the rows just recorded. ``make handoff`` and
``make handoff-compare-1-2`` ran on that commit (integration section 15):
read-back within 0.322 ps of sign-off, abstracts byte-equal to the rebuilt
base's. A clean clone of c755ed4 ran ``make eco release-check-1-3`` in 4
minutes: the rebuilt tile and fixed top equalled ``runs/release_1_3.sha256``
in 8 of 8 files after the check failed, as it must, on a changed hash. CI
passed with an empty HOME on clean clones of 91913aa (21 minutes 40 s) and
c755ed4 (19 minutes 37 s), while other runs shared the machine.

18.7 Not checked
================

- The fix's paths through the spare are timed by the fix script with every
  corner in one session. Sign-off timed the fixed top one corner at a time
  and its worst paths, which do not pass through the spare, are those
  above.
- The power and drop figures rest on the typical-only SRAM model and the
  workload window above, and are estimates.
- The bench's 12 runs take 41 s on the RTL, over the 40 s that sign-off
  asks for, which makes its gate-level and mutant runs slower.
- DRC ran on two draws of 130 of 648 windows of the fixed top, each of
  which holds every new wire; the rest of the die is unchecked on this
  layout. ASAP7 has no LVS deck.
