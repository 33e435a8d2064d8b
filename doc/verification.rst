.. ==========================================================================
.. verification.rst
.. Netlist checks beyond sign-off and their results
.. ==========================================================================

=================================
ASARUM-TXS Netlist Verification
=================================

1 Netlist checks
================

Sign-off simulates and times each level by itself. The checks in this
document cover the required results that it does not make on the netlists
of the layout: the clamps of the switched tiles, four-state simulation
through reset and through an off-on cycle of VDD_SW, memory BIST with a
faulty SRAM, scan shift through every chain, the SLVT share of the module and
timing across the hierarchy. ``make netlist-checks`` runs them all, and each
has a target of its own in ``tests/netlist.mk``. ``make signoff`` runs them
among its own checks (section 5).

Each level's netlist is written from its routed DEF (``build/<level>/final.def``).
Until the flow has written that, the placed DEF stands in, and every target
then labels the netlist "placed netlist, not final". ``TILE_NETLIST`` and
``TOP_NETLIST`` on the command line take any other netlist. Flat timing
reads the netlists and parasitics that sign-off writes, because their names
agree, from ``build/signoff/<level>``. ``FLAT_TILE_SIGNOFF`` and
``FLAT_TOP_SIGNOFF`` name other output folders of sign-off.

The simulations run the top netlist with eight instances of the tile
netlist, in four states, with the kit's cell models and no timing. The kit
models RVT cells alone, so LVT and SLVT cells take renamed copies of those
models. The SRAMs take the bench's model, or the model with stuck bits of
section 3.

The checks are listed in the table below. Each target first runs its check
on the bad input of the last column, and fails unless the check fails there.

=============== ========================== ======================================= =============================
Target          Check                      Passes when                             Bad input, seen to fail
=============== ========================== ======================================= =============================
netlist-clamps  ``check_clamps.py``        every output net of ``u_tile4`` to      fixtures with one clamp
                                           ``u_tile7`` that has a load goes to     missing and with a repeater
                                           pin A of one AND2x2 cell of a           before a clamp
                                           ``txs_clamp`` wrapper and to nothing
                                           else
netlist-offon   ``txs_offon_tb.sv``, run   section 2                               top with the scan clamp of
                ``netlist_offon``                                                  tile 7 held open
netlist-reset-x ``txs_reset_x_tb.sv``      ``smp_valid``, ``mgmt_sw_off_req``,     top whose management reset
                                           ``mgmt_rd_data`` and ``scan_out`` are   synchronizer never takes the
                                           known at every edge of both clocks      reset in
                                           from 16 ``mgmt_clk`` cycles into both
                                           resets, through a read of all 64
                                           addresses and the cold start
netlist-bist    runs ``bist`` and          every status read and sample word       fault run on SRAMs without
                ``netlist_bist_fault``     equals the model's prediction           faults
netlist-scan    ``txs_tile_scan_tb.sv``,   every chain output is unknown until     top whose clock gate of tiles
                ``txs_top_scan_tb.sv``     the first bit has passed all its        4 to 7 ignores ``scan_en``
                                           flops, then follows the flush pattern
                                           0011 exactly. In the top,
                                           ``mgmt_sw_off_req`` stays low, the
                                           reset of tiles 4 to 7 stays released
                                           and their clock runs
netlist-slvt    ``count_slvt.py``          SLVT is at most 25% of the cells of     tile fixture with a third of
                                           each level and of the module, with      its cells SLVT
                                           the tile counted eight times
netlist-timing  ``flat_timing.tcl``        no negative setup or hold slack in      100 ps setup uncertainty on
                                           modes func, func_sw_off and shift at    ``clk``
                                           SS and FF, and parasitics on every
                                           driver that has a load
=============== ========================== ======================================= =============================

The scripts are in ``scripts/``, the benches and the SRAM model in
``tests/netlist/`` and the fixtures in ``tests/fixtures/``.

Scan chain lengths and their inversions are traced through the netlists by
``scripts/netlist_bench.py``, across buffers, inverters, clamps and the tile
instances. Every scan flop of the kit has only a QN output, so each flop
inverts the chain.

2 Off-on simulation
===================

The off-on bench wraps the vector player ``tb/txs_tb.sv``, which compares
every sample word with the reference model. The vectors of run
``netlist_offon`` set up taps, run 300 symbol words, command 100G in
traffic, wait for the rail to go off, return to 200G, send RESUME and run
300 symbol words in which all eight dimensions are compared.

The regulator's acknowledge marks the rail. While it is high, every output
of tiles 4 to 7 is forced unknown, and every flop and clock gate of those
tiles is made unknown through the timing-check notifier of its kit model.
When the rail returns, the state is made unknown again and the outputs are
released, so the tiles restart from unknown state. The bench fails if the
outputs are not unknown while the rail is off, or if any flop of tiles 4 to 7
is still known when it returns.

From the rising edge of ``mgmt_sw_off_req`` that starts the 100G cycle to the
end of the run, every flop of the top and of tiles 0 to 3 and every output
port must be known at each falling edge of ``clk`` and of ``mgmt_clk``.

3 Memory BIST with stuck bits
=============================

The SRAM model ``tests/netlist/fakeram_256x128_faults.sv`` reads stuck bits
from the file that ``tests/gen_vectors.py`` writes for the run
(``tests/cases/netlist_bist_fault.faults.hex``), and finds its own SRAM from
its instance path. The same faults are injected into the reference model,
which predicts the status registers. The faults and the predicted results
are given below.

===== ======= ===== ===== ============= ===== ========== ============
SRAM  Address Bit   Stuck First address Phase Syndrome   Failures
===== ======= ===== ===== ============= ===== ========== ============
A     0x5A    77    1     0x5A          1     bit 77     2
B     0xC3    9     0     0xC3          2     bit 9      2
B     0x21    120   0
===== ======= ===== ===== ============= ===== ========== ============

A stuck 1 fails both reads of zeros. Both stuck 0 bits of SRAM B fail the
descending read of ones, so its first failure is at the higher address.

4 Results
=========

The results below come from the release run of commit ca6b495. That run is
``make signoff`` on a clean checkout of commit e9a724b with an empty build,
which laid out and signed off both levels and then ran the netlist checks.
Commit ca6b495 adds only the record that the run wrote to
``runs/signoff.csv``. The simulations ran on netlists written from
``final.def`` of each level. Flat timing read the netlists and SS and FF
parasitics of the sign-off of both levels.

=============== ============================================================== ======
Target          Figures                                                        Result
=============== ============================================================== ======
netlist-clamps  400 nets through a clamp (100 a tile: 96 samples and 4 scan    pass
                outputs), ``smp_valid`` of tiles 4 to 7 left open
netlist-offon   946 sample words compared, 2 rail-off periods, 9,876 state     pass
                elements made unknown, 13,153 always-on flops checked at 2,041
                edges
netlist-reset-x 5,244 checks of the control outputs                            pass
netlist-bist    BIST of fault-free SRAMs, and BIST with the stuck bits of      pass
                section 3, every status read as predicted
netlist-scan    tile chains of 614, 615, 615 and 615 flops. Top chains 0 to 7  pass
                of 2,456 to 2,460 flops through four tiles each, chains 8 to
                10 of 960 and chain 11 of 411
netlist-slvt    tile 35 of 17,625 cells (0.20%), top 0 of 23,197 (0.00%),      pass
                module 280 of 164,197 (0.17%)
netlist-timing  worst setup and hold slack in the table below                  pass
=============== ============================================================== ======

The flat timing of the module is given below.

============ ====== ========== =========
Mode         Corner Setup (ps) Hold (ps)
============ ====== ========== =========
func         SS     17.1       25.2
func_sw_off  SS     17.1       25.2
shift        SS     463.8      25.2
func         FF     211.5      6.3
func_sw_off  FF     211.5      6.3
shift        FF     597.9      6.3
============ ====== ========== =========

Flat timing runs in on-chip-variation analysis, as sign-off does, so the
derates of the constraints apply early and late on each clock path and the
part that launch and capture share counts once. Hold at FF is 3.5 ps below
the tile's own sign-off figure (9.8 ps) and 2.8 ps below the top's (9.1 ps).
The worst hold paths at FF still run from the symbol ports into P1
(``sym_data[13]`` into ``u_ingress.word_data[13]`` at 6.3 ps, then
``sym_data[36]`` at 8.2 ps). Their input delays count from the mean clock
arrival, and the tiles' registers move that mean in the flat netlist
(run 12), so the top's tree repair gives these ports 15 ps of extra hold
margin (commit 1fa0165). The top's own worst hold path, the scan hop from
``u_egress.smp_data[145]`` to ``u_egress.smp_data[206]``, follows at
9.1 ps. At SS the worst hold is a scan hop inside each tile's shaper
(``u_shaper.g_lane[3].partial[19]`` to ``partial[17]``, 25.2 ps).
``build/netlist/timing/SS.txt`` and ``FF.txt`` list the worst paths.

The release 1.1 run (``make signoff`` on a clean checkout of commit
683dd19, release 66b827c) ran every check on the netlist of the ECO top
with the tile of release 1.0. Each passed. The figures that changed are
given below, and all others are those of the table above.

=============== =============================================================
Target          Release 1.1
=============== =============================================================
netlist-slvt    top 0 of 23,219 cells (0.00%), module 280 of 164,219 (0.17%)
netlist-timing  setup at SS 17.2 ps in func and func_sw_off, at FF 211.4 ps;
                hold unchanged
=============== =============================================================

The release 1.2 run (``make signoff`` on a clean clone of commit 66ead6d,
release 4426130) ran every check on the netlists of both levels built from
RTL, with the spare clusters and the revision ties, and added the spare
check and the metal-only demonstration (design specification section
11.7). Each passed. The figures that changed are given below.

=============== =============================================================
Target          Release 1.2
=============== =============================================================
netlist-slvt    tile 25 of 17,899 cells (0.14%), top 231 of 22,754 (1.02%),
                module 431 of 165,946 (0.26%)
netlist-timing  setup at SS 16.1 ps (func) and 19.6 ps (func_sw_off); hold
                at FF 9.3 ps (``sym_data[12]`` into P1)
netlist-scan    chains of 614 and 615 tile flops and 960, 960, 960 and 411
                top flops, as at 1.1; the spare flip-flops are on no chain
spare-check     tile 135 spares in 9 clusters, reach 14.3 um of 20; top 330
                spares in 22 clusters, reach 31.8 um of 40; revision 0x12
top-metal-demo  bit 0 flipped by a net edit, 0 cells changed, XOR below V1
                empty, the edited netlist reads 0x54585313
=============== =============================================================

The release 1.3 run (``make signoff`` on a clean clone of commit 8e6c03b,
release c755ed4) ran every check of the top on the fixed top
(``make eco-checks``), with the patched testbench and the patched copy's
vectors, and the tile's netlist of release 1.2. A check whose log reads the
base top where the fixed top is meant fails. Each passed, and each was
first seen to fail on its bad input. The off-on run holds tiles 4 to 7
unknown until 1.5 us after the acknowledge falls (integration section 5.1).
The figures that changed are given below.

================ ============================================================
Target           Release 1.3
================ ============================================================
netlist-offon    946 sample words compared, rail off and settled 2 times,
                 9,948 state elements made unknown, 13,269 always-on flops
                 checked 4,354 times
eco-offon-settle the same bench on the release 1.2 top fails, as it must: the
                 reset of tiles 4 to 7 is released 18.8 cycles after the
                 acknowledge falls, 1,379.8 ns before the rail settles
eco-equiv        the fixed top equals the patched RTL; the base top against
                 it fails, as it must
eco-spare-check  330 spares in 22 clusters, reach 31.8 um of 40 without the
                 used inverter; revision 0x13
eco-changes      0 cells added, removed, resized or moved, fill included; 6
                 nets rerouted; no supply net changed; XOR below V1 empty
eco-id           the fixed top reads 0x54585313
eco-wake         WAKE of 256 cycles on the fixed top, 16 on the release 1.2
                 top, which fails the case, as it must
================ ============================================================

The netlist checks of the fixed top took 25 minutes in the release run, of
which the off-on run is most, since its start-up passes through the longer
WAKE and the settling hold. SLVT share, flat timing and scan are as at 1.2.

From release 2.0 both levels are built from RTL again, and the eco checks
go with the fixed top. ``make signoff`` runs the netlist checks on the
netlists of ``build/txs_tile`` and ``build/txs_top``, with the locked
testbench that carries fix 1.3 and the off-on bench that holds tiles 4 to 7
unknown until the rail has settled. Equivalence, the spare check and the
other own checks of section 5 run on the same layouts. The WAKE case is a
goal of the top's sign-off (test plan section 7), and the spare check reads
the revision code 0x20 from the RTL. No metal set applies, so the change
list and the XOR of the fix have no counterpart.

5 Own checks
============

``make signoff`` (``tests/signoff.mk``) builds both levels from RTL, runs
the whole sign-off of ``txs_tile`` and ``txs_top``, and then runs the
project's own checks on ``build/txs_tile`` and ``build/txs_top``. A failed
build stops the target. Every later step runs even when one before it fails,
and the target fails if any step has failed. Two further targets read the
output of ``make signoff``. The checks are listed below, those of
``make signoff`` in the order in which it runs them and the two further
targets last.

=================== ================================== ======================================
Target              Passes when                        Bad input, seen to fail
=================== ================================== ======================================
netlist-clamps to   as section 1 gives                 as section 1 gives
netlist-timing
equiv               the final netlist of each level is --
                    proved equal to its RTL
slack-check         no negative setup or hold slack in copies of both reports with a
                    the last timing report of either   negative figure, without a pending
                    level, unless the pending list     list
                    names it
top-check           the placed tile and top meet the   top with tile 5 moved into the west
                    floorplan rules, the tile's        margin, and while the tile's
                    utilization included               utilization is pending, the same
                                                       layouts with an empty pending list
top-sources         the feed points in the top's       bump file with one feed point moved
                    sign-off settings equal those of
                    the bump file
spare-check         design specification section 11.7  copies with a connected spare output,
                                                       a floating spare input, a gated spare
                                                       clock and a spare swapped to SLVT,
                                                       and at the top a folded revision bit
                                                       and a revision tie moved from its
                                                       reader
spare-slack         every register that a cluster      copy with one cluster moved out of
                    serves is timed, and every cluster reach of every register, and a folder
                    has a register within the reach    without parasitics
vectors-aim         the generator refuses the sweep    the sweep counted from WAKE
                    counted from WAKE, and the
                    committed vectors are the
                    generator's
vectors-grade       the committed vectors of 666.6 ps  a reset of 70 words, a mode core
                    are the generator's                offset of 40, a period without derived
                                                       offsets (666.7 ps) and tile vectors
                                                       with one word changed, each at 666.6
                                                       ps
bench-grade         every run of the locked top and    copies of the logs with the rate cut
                    tile benches passes at 0.6666 ns   to 17.999 GBd
                    with the vectors of 666.6 ps, at
                    18.0 GBd or more, 10 cycles and
                    WAKE 256
probe-check         every crossing combination that    the analysis tests (a missing
                    the sweeps of 740.7 ps hit is hit  combination, placement or group, an
                    by those of 666.6 ps               unparsed line, a log without BENCH
                                                       PASS)
release-check       the hashes of the release files    the record with one hash changed
                    of both levels equal the release
                    record
power-breakdown     the sum of each kind of power      instance table with the total of one
                    differs from sign-off's figure by  instance doubled
                    at most 1% of the total power
drc-draws           the drc check of every draw        the first draw without its last
                    passed, and the tally of their     window file
                    windows could be made
=================== ================================== ======================================

Two checks of release 3.0 run inside the top's flow and stop it. The
floorplan stage fails when SRAM B stands less than two halos above SRAM A,
and every run of the stage repeats the floorplan with a north strip of
15.84 um, one die grid step below the floor, which must fail with the SRAMs
0.240 um apart. The power-grid stage counts the M8 straps that lie wholly in
the south strip, the middle channel and the north strip, fails when one of
them lacks a VDD or a VSS strap, and in every run counts the middle channel
again without its VDD straps, which must come out lacking VDD. Its report
lists the counts of each region.

``make spare-slack`` times every register that a spare cluster serves on
sign-off's parasitics, setup at SS and hold at FF in each functional mode,
and reports by cluster the worst slack and its margin against the cost of a
fix through a spare at the reach (40 ps in the tile and 90 ps at the top,
design specification section 11.3). A negative margin is reported and does
not fail. Each register is served by its nearest cluster. The clusters are
placed before the placement repair, which can move registers away from the
cluster that was placed for them, so a cluster can end up nearest to no
register while registers still lie within its reach. Such a cluster is
listed with the count of those registers and the nearest one, because a fix
may take any cluster within the reach. A cluster with no register within
the reach can serve no fix, and the report fails on it.

``make power-breakdown`` sums the instance power of the sign-off run of each
level by unit and by kind (clock tree, sequential, combinational and macro),
and writes ``breakdown.txt`` beside the run's report. At the top the tiles
and SRAMs count as macros. A doubled total no longer equals the sum of its
internal, switching and leakage power, which the script must refuse.

``make drc-draws`` runs sign-off's drc check alone with further seeds of
each level (``DRC_SEEDS_TILE`` and ``DRC_SEEDS_TOP``), and then tallies the
10 um windows that the default draw of ``make signoff`` and these draws
checked, on the grid of the final DEF's outline, into
``build/drc_draws/<level>/coverage.txt``. The tally lists the windows that
no passing draw covered. A draw without its last window file disagrees with
the window count in sign-off's drc note, and the tally must fail on it.

6 Notes
=======

Chains 8 to 11 end on the register with a synchronous reset that lies
nearest their ``scan_out`` pin, so ``scan_out[8]`` to ``scan_out[11]`` are
known once the reset of their clock domain has acted. On the placed top
before that rule, chain 9 ended on a status snapshot flop and chain 10 on a
sample output flop, neither of which is reset, and the reset check failed.
Chains 0 to 7 end on the last flop of a tile chain, a pipeline register that
becomes known from data cleared by reset.

The off-on run takes about 11 minutes on two threads, and its target about
23 with the run on the bad input. The time grows with the number of flops
whose notifier the bench changes: with one flop a tile, the same vectors took
5 seconds. Forcing every flop output as well took 15 to 19 minutes on the
placed netlists, against 8 without, so the bench forces only the tile
outputs.

7 Testbench at 666.6 ps
=======================

The vectors of the planned 1.5 GHz grade (test plan section 8) were generated
and run as the table below gives, on the RTL of release 3.0, whose clock
list stays at 740.7 ps (run 24).

============================== ================================ ================================
Item                           740.7 ps                         666.6 ps
============================== ================================ ================================
vectors                        ``tests/cases``, release 3.0's   ``tests/cases_666p6ps`` for the
                               byte for byte                    top; the tile bench reads
                                                                ``tests/cases`` at both periods
top bench on the RTL           sign-off (Verilator) and         ``make bench-grade`` (Verilator)
                               ``make bench-verilator``         and the other simulator's target
                                                                in ``tools/bench.mk``, 12 of 12
                                                                runs passed
tile bench on the RTL          sign-off (Verilator)             the same two targets, passed
sweep probe                    ``make probe-check``             ``make probe-check``, every
                                                                combination of 740.7 ps hit
coverage and mutants           sign-off                         not run
netlist simulations            ``make netlist-checks`` on the   not run; netlist_offon and
(sections 1 to 3)              final netlists                   netlist_bist_fault are generated
                                                                only
sign-off's bench               at the clock list's period       not run, since sign-off takes the
                                                                period from the clock list
============================== ================================ ================================

With release 4.0 the clock list names 666.6 ps, so sign-off runs the
benches, coverage, mutants and netlist simulations at 666.6 ps with
``tests/cases``, and ``make bench-grade``, ``make probe-check`` and the other
simulator's grade target run at 740.7 ps on vectors that the generator
writes into the build (test plan section 8.5). The table above stays as run
24 made it.

The netlists of release 3.0 are not timed at 666.6 ps, and the simulations
of sections 1 to 3 have no timing, so they were left to the speed grade
itself.
