.. ==========================================================================
.. 17_release_1_2.rst
.. Spare cells, revision code and the release run of 1.2
.. ==========================================================================

==========================================
Run 17: Spare Cells and Release 1.2
==========================================

Release 1.2 is an all-layer revision of both levels, built from RTL. It
carries the CLEAR command of release 1.1 in its RTL, the spare clusters and
the revision code of design specification section 11, and the fixes to the
top's hold repair that the full build needed. The only RTL change after
release 1.1 is the revision code (commit 7c341b9). The figures below come
from the release run of section 17.6 (make signoff of commit 66ead6d,
release commit 4426130) unless another run is named.

17.1 Plan and review
====================

The spare-cell plan went into the design specification (section 11) before
any script. A review of the plan worked concrete cases through it
(design review DR-17 to DR-31). Besides the five faults that the plan
already answered, it found ten more, among them spare clocks behind clock
gates, no ``mgmt_clk`` flip-flop within reach of the management
synchronizers, revision ties merged by the placement repair, dont_touch nets
read as clamp nets, and a 16-cell count for a 15-cell table. The plan was
revised (commit cf84dbc) and each row names the check that covers it. The
slack report by cluster of DR-27 was not built.

17.2 Revision code
==================

Each bit of ID[7:0] comes from a tie cell of its own with its opposite
beside it (``u_status.g_revision[k]``). Synthesis keeps all 16 cells (they
are dont_touch there), and each used tie drives one inverter input of the
read path. In the first build from RTL without spares, the place stage's
repair took out four used ties as redundant (``RSZ-9910 Removed 4 tie
cells``), so bits 3, 5, 6 and 7 read the tie of bit 2, and the opposites
stood 132 to 145 um from their readers. The flow now makes the 16 cells and
nets dont_touch before that repair and places each pair beside its reader
(``flow/top_revision_ties.tcl``). The spare check reads them in the final
top as below (distances centre to centre).

===== ===== ============== =============== ============ =============
Bit   Value Used tie       Reader          To reader    To opposite
===== ===== ============== =============== ============ =============
0     0     ``u_tie_low``  ``_13987_/A``   0.324 um     0.162 um
1     1     ``u_tie_high`` ``_13998_/A``   0.162 um     0.162 um
2     0     ``u_tie_low``  ``_14004_/A``   0.162 um     0.162 um
3     0     ``u_tie_low``  ``_14015_/A``   0.162 um     0.162 um
4     1     ``u_tie_high`` ``_14027_/A``   0.486 um     0.162 um
5     0     ``u_tie_low``  ``_14032_/A``   0.162 um     0.162 um
6     0     ``u_tie_low``  ``_14041_/A``   0.162 um     0.162 um
7     0     ``u_tie_low``  ``_14055_/A``   0.162 um     0.162 um
===== ===== ============== =============== ============ =============

Every reader lies in the cone of its own ``mgmt_rd_data`` register. The
pairs stand at x 53.4 to 55.9 um, y 61.3 to 99.4 um, in the west margin
beside the status registers.

17.3 Spare clusters
===================

``flow/spares.tcl`` creates the clusters after the timing-driven placement
of the place stage. The spare check of the release run reads the final
layouts as below.

=================================== ================== ==================
Figure                              Tile               Top
=================================== ================== ==================
Clusters                            9 (3 by 3 grid)    22 (4 seeds, then
                                                       by cover)
Spare cells                         135                330
Spare area (um2)                    15.75              38.49
Reach of gates (limit)              14.26 um (20)      31.80 um (40)
Reach of ``clk`` flip-flops         14.26 um           31.43 um
Reach of ``mgmt_clk`` flip-flops                       31.80 um (11
                                                       clusters)
Placed utilization (band 71 to 73)  72.5 % (1.1:
                                    72.2 %)
=================================== ================== ==================

Every spare is RVT, on VDD and VSS, FIRM, with its inputs on its cluster's
TIELOx1 and no load on its outputs, and every spare flip-flop's clock
reaches ``clk`` or ``mgmt_clk`` through buffers alone (4 in the tile, 6 to
9 at the top). Nine top clusters carry one flip-flop of each clock, and
clusters 17 and 18 by the management pins carry ``mgmt_clk`` on both. The spare check failed, as
it must, on each bad copy: a connected spare output, a floating spare
input, a folded revision bit, a spare flip-flop behind a clock gate and a
spare swapped to SLVT.

The pictures ``doc/images/txs_tile_spares.png`` and
``doc/images/txs_top_spares.png`` (``make tile-spare-picture``,
``make top-spare-picture``) show the clusters numbered, gates and ties in
red, flip-flops in yellow and the revision ties in cyan.

17.4 Timing
===========

The build from RTL brought four changes to the flow, each found on the
layout that it mends.

- Top hold repair. The global route stage's hold repair padded ends that
  already met hold, and some of its buffers landed on the P1 flags' D pins
  and on opcode bits that the decode's late paths share, which is what had
  cost release 1.0 its setup margin at SS. The repair now keeps off the
  symbol ports' paths, which get buffers of their own at the clock tree and
  again on the global route's wires, each before the input pin of the early
  path with the most setup slack (``flow/symbol_hold.tcl``). On the first
  build from RTL, sign-off's worst symbol-port path at SS went from +64.4
  to +75.3 ps and its worst path into the P1 flags from +64.4 to +97.5 ps.
- Port buffers. Repair rebuffered ``mgmt_sw_off_ack`` and later removed the
  new buffer, so the port reached its synchronizer directly and sign-off's
  electrical check failed. Port buffers are now dont_touch.
- Global route rounds. With the spares, the top's third fresh global route
  read -20.3 ps and one track of overflow in the north-east corner. Route
  and repair now alternate four times at most; the fourth read -3.1 ps with
  no overflow, and the detailed route met setup with 14.7 ps to spare in the
  flow's own timing.
- Tile clock gates. With the spare clusters the tree hung two tap-beat
  clock gates straight on the root buffer, 27 ps earlier than release 1.1's
  leaf, and their enables from ``tap_write`` lost that much (tile setup at
  SS +7.1 ps). The tile's tree stage now gives such gates a leaf buffer
  (+12.6 ps). Hanging the spare flip-flops on the tree after it was built
  instead gave +7.9 ps in the flow, and was not kept.

The worst symbol-port path at SS in sign-off was +5.7 ps at release 1.0
(``sym_data[0]`` into ``packet_bist``), +35.6 ps at 1.1 after the ECO took
seven hold buffers out, and is +71.9 ps in release 1.2 (``sym_data[49]``
into ``u_ingress.word_data[49]`` through wire repeaters and the port buffer,
no hold buffer).

The worst slack of each level by mode and corner in sign-off is given
below, against release 1.1 (run 16).

======== ============ ====== ========== ========== ================================================
Level    Mode         Corner 1.1 (ps)   1.2 (ps)   Worst path at 1.2
======== ============ ====== ========== ========== ================================================
tile     func         SS     +15.5      +12.6      ``tap_data[16]`` into the tap beat 1 shadow
         setup                                     register
tile     func         FF     +9.8       +9.5       ``lane_sample[5]`` to ``lane_sample[0]`` of
         hold                                      lane 10 in the shaper (scan path)
top      func,        SS     +17.1      +50.2      ``u_tap_engine.g_row[0].word[18]`` into
         func_sw_off  setup                        ``u_tile3`` (tap bus)
top      func,        FF     +211.2     +236.4     setup
         func_sw_off
top      func,        SS     +26.4      +28.2      hold
         func_sw_off
top      func,        FF     +9.1       +10.2      hold, ``u_ingress.word_data[147]`` into
         func_sw_off                               ``u_tap_engine.sram_wd[114]``
top      shift        SS     +463.8     +433.3     release of the core reset into its
                                                   synchronizer
======== ============ ====== ========== ========== ================================================

The tile's setup at SS ends 2.9 ps below release 1.1's, within the 5 ps
that the request allows. Flat timing across the hierarchy
(``make netlist-timing``) gave setup +16.1 ps at SS and hold +9.3 ps at FF
(``sym_data[12]`` into P1), against +17.2 and +6.3 ps at 1.1. The top now
has 231 SLVT cells (1.02 %, 0 at 1.1) from the setup repair at global route;
the module stands at 0.26 %.

17.5 Metal-only demonstration
=============================

``make top-metal-demo`` copies the final top into ``build/txs_top_metal``,
moves the input ``_13987_/A`` of revision bit 0 from the net of
``u_tie_low`` to that of ``u_tie_high`` (the two nets' dont_touch lifted for
the move alone), and routes the two nets again: 0 router violations, 0
unrouted nets, 0.1 um of new wire on the net taken. The change list reads:

::

  cells_added                         0  fill cells put in: 0
  cells_removed                       0  fill cells taken out: 0
  cells_resized                       0
  cells_moved                         0  fill cells moved: 0
  nets_rerouted                       2  2 with changed pins, 0 moved by the router, 0 new, 0 removed
  supply_nets_changed                 0  of 3, wires and vias
  PASS metal only: no cell changed, fill included, no supply net changed, 2 nets with changed pins

The XOR of the edited GDS with the released one is empty on the 19 layers
below V1, the edited copy keeps setup +41.3 ps at SS and hold +9.6 ps at
FF in the flow's timing, the edited netlist reads 0x54585313 and the final
netlist 0x54585312, and the spare check of the copy passes against a
REVISION of 0x13 and fails against the release RTL's 0x12. Each step was
first seen to fail on its bad input (opposite tie moved, one filler moved,
one supply wire widened, hold made negative, the final netlist expected to
read 0x54585313). The copy is a test and is not released.

17.6 Release run
================

A clean clone of commit 66ead6d, with an empty ``build/``, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 RELEASE_RECORD=1`` in
43 minutes 38 s: both levels built from RTL, SIGNOFF PASS for ``txs_tile``
and for ``txs_top``, and every own check passing. Release 1.2 is commit
4426130, which adds the ``runs/signoff.csv`` and ``runs/release_1_2.sha256``
of that run. The verdicts were:

::

  txs_tile         SIGNOFF PASS   exit 0
  txs_top          SIGNOFF PASS   exit 0
  netlist-clamps   PASS           exit 0
  netlist-slvt     PASS           exit 0
  netlist-offon    PASS           exit 0
  netlist-reset-x  PASS           exit 0
  netlist-bist     PASS           exit 0
  netlist-scan     PASS           exit 0
  netlist-timing   PASS           exit 0
  equiv            PASS           exit 0
  slack-check      PASS           exit 0
  top-check        PASS           exit 0
  top-sources      PASS           exit 0
  spare-check      PASS           exit 0
  top-metal-demo   PASS           exit 0
  release-record   PASS           exit 0

On commit 4426130, ``signoff run --release`` passed for ``txs_tile``
(``--out build/release_tile``; the main bench alone caught 29 of 30 and 17
of 20 mutants) and for ``txs_top`` (``--out build/release_top``; 27 and
17). ``make handoff`` wrote the views of both levels, whose manifests name
4426130, and read back all 40 slacks within 0.32 ps of sign-off, and
``make handoff-compare`` found the abstracts of both levels equal to
release 1.1's in outline, pins and pin order (integration notes, section
14). A clean clone of 4426130 rebuilt both levels (``make tile top``) and
``make release-check`` found all 8 files equal to the record, after
failing on a copy of the record with one hash changed.

The drop per rail at the top is VDD 0.821 %, VDD_SW 0.892 % and VSS
0.850 % (1.1: 0.784, 0.888 and 0.802 %, limit 1.0 %), and in the tile
VDD 0.333 % and VSS 0.347 % (limit 1.4 %). Power at the workload is
106.81 mW (1.1: 106.09 mW; estimate, typical SRAM model) and 10.00 mW a
tile (9.95 mW). The spares take 0.029 mW of a tile and 0.052 mW of the top,
all of it in the clock pins of the spare flip-flops, about 0.28 mW of the
module with eight tiles; the tree buffers that feed them are not counted.
Clock-pin slew at TT is 32.0 ps in the tile and 35.7 ps at the top, and the
port registers lie within 26.5 ps (tile) and 14.7 ps (top) of the mean
arrival at SS (limit 37 ps). The tile's figure was 13.9 ps at 1.1; its
worst register now sits behind the tap beat 2 shadow gate that got the
leaf buffer of section 17.4. Coverage is 100 % of 113 lines and 25
branches in the tile and of 651 lines and 266 branches at the top. Mutants:
tile 30 of 30 and 18 of 20, top 27 of 30 and 17 of 20; ``--seed 2`` (run on
the same RTL and bench before the release run) tile 30 and 19 (main bench
alone 30 and 15), top 28 and 19, as at 1.1. Scan flush passed through the
chains of 1.1's lengths (614 and 615 tile flops; 960, 960, 960 and 411 top
flops), and the off-on cycle was bit-exact over 946 sample words.

17.7 Not done
=============

No check reports the slack of the registers that each cluster serves
(design review DR-27). In the release run the spare check reported the
distance from each used revision tie to its reader but failed only on the
opposite's distance; the check now also fails beyond 5 um (commit after the
release, seen to fail on a tie moved 10 um, passing on the release top).
Sign-off's DRC ran on 36 of the tile's 49 windows and 130 of the top's 648;
a second draw (``signoff run --only drc --seed 2`` on the release layouts)
passed at both levels. A spare flip-flop
used by a fix is unscanned, and no fix has used one.
