.. ==========================================================================
.. integration.rst
.. Integration datasheet of the transmit shaper
.. ==========================================================================

==================================
ASARUM-TXS Integration Datasheet
==================================

1 Design
========

ASARUM-TXS is the faster-than-Nyquist transmit shaper of a 200G coherent DSP
in ASAP7. The hard macro ``txs_top`` takes 192 symbol bits a cycle on a
1.5 GHz core clock (666.6 ps) and returns 768 sample bits 10 cycles later, in
eight dimensions of 18.0 GBd (1.35 GHz, 740.7 ps and 16.2 GBd in release 3.0).
It contains eight hardened tiles (``txs_tile``), two 256 x 128 tap SRAMs with
memory BIST, the packet decoder and the power sequencer of the switched supply
VDD_SW. Tiles 4 to 7 (dimensions 4 to 7) run on VDD_SW, which the board
regulator turns off in 100G mode, and everything else runs on VDD. The ports,
the packet format and the status registers are given in the interface
specification, and this document gives what the chip team needs to place,
supply, clock and test the macro.

The figures in this document come from the release run of commit ca6b495,
and each table or paragraph names the run that it quotes. That run is
``make signoff`` on a clean checkout of commit e9a724b with an empty build,
so it laid out both levels, signed them off (SIGNOFF PASS for ``txs_tile`` and
``txs_top``) and ran the netlist checks. Commit ca6b495 adds only the record
file that the run wrote, so its layouts are those of the run. Both levels
were then signed off with ``--release`` on these layouts, with SIGNOFF PASS
for each. The results read are listed below.

=================================== ==========================================================
Results                             Files read
=================================== ==========================================================
layouts                             ``build/txs_top``: ``final.def``, ``bumps.toml``,
                                    ``reports/floorplan.txt``, ``reports/pdn.txt``,
                                    ``reports/route_summary.txt``,
                                    ``reports/scan_chains.txt``, and
                                    ``build/txs_tile/reports/scan_chains.txt``
sign-off                            ``build/signoff/txs_top`` and ``build/signoff/txs_tile``
netlist checks                      ``build/netlist`` and ``build/signoff/logs``
tile views                          ``build/txs_tile/views/txs_tile_{SS,TT,FF}.lib``, the
                                    views that sign-off of the top read
=================================== ==========================================================

Sections 13 to 17 give what changes with each later release. Section 16
covers release 2.0, which is built from RTL at both levels, and section 17
release 3.0, whose outlines are smaller.

2 Outline and orientation
=========================

The die is 358.56 um by 179.28 um (64,282.6 um2) with the origin at its
south-west corner, and the core is inset by 1.08 um on each side
(356.40 um by 177.12 um, release run of commit ca6b495). Symbols enter on
the west edge, samples leave on the east edge, and the clocks, resets,
management and test pins are on the south edge. The north edge has no pins.

.. figure:: images/txs_top_final.png

   Routed top of the release run of commit ca6b495. SRAM A and SRAM B stand
   in the west margin, tiles 0 to 3 in the south row and tiles 4 to 7
   (VDD_SW) in the north row.

The macros stand as listed below (``final.def`` of the release run of
commit ca6b495). Origins are the lower left corners of the placed
instances.

=============== ================= ========== ===================== ========
Instance        Master            Supply     Origin x, y (um)      Orient
=============== ================= ========== ===================== ========
``u_sram_a``    fakeram_256x128   VDD        13.122, 2.160         MY
``u_sram_b``    fakeram_256x128   VDD        13.122, 92.880        MY
``u_tile0``     txs_tile          VDD        64.368, 23.760        R0
``u_tile1``     txs_tile          VDD        135.216, 23.760       R0
``u_tile2``     txs_tile          VDD        206.064, 23.760       R0
``u_tile3``     txs_tile          VDD        276.912, 23.760       R0
``u_tile4``     txs_tile          VDD_SW     64.368, 98.280        MX
``u_tile5``     txs_tile          VDD_SW     135.216, 98.280       MX
``u_tile6``     txs_tile          VDD_SW     206.064, 98.280       MX
``u_tile7``     txs_tile          VDD_SW     276.912, 98.280       MX
=============== ================= ========== ===================== ========

A tile is 62.964 um by 62.640 um and an SRAM 16.720 um by 84.000 um. The
regions between them are given below (``reports/floorplan.txt`` of the
release run of commit ca6b495).

=============== ========= ==================================================
Region          Size (um) Contents
=============== ========= ==================================================
West margin     64.368    symbol pins and P1, both SRAMs, decoder, tap
                          engine and BIST
East margin     18.684    P2 and the sample pins
South strip     23.760    samples of tiles 0 to 3, management logic, south
                          pins
North strip     18.360    the 400 clamps at the outputs of tiles 4 to 7
Middle channel  11.880    symbol and tap wires to both rows
Column channels 7.884     vertical wires only
=============== ========= ==================================================

Note that the design specification gives the north strip as 16 um. The
floorplan script derives it, and the layout of the release run of commit
ca6b495 reports 18.360 um.

The top routes signals on M2 to M7, and over the tiles on M7 alone. M8 and
M9 carry only the power grid. The tile abstract blocks all layers below M7
over its whole outline.

3 Pins
======

All 1,033 signal pins are on the die edge, and the macro has no supply pins
in its DEF (the supplies come from the bumps of section 4). The pins are
listed below by interface as read from ``final.def`` of the release run of
commit ca6b495, where they stand as in the earlier layouts. Positions run
along the edge from the south-west corner, in y on the west and east edges
and in x on the south edge. Pins on M4 are 0.084 um by 0.024 um, and pins on
M5 are 0.024 um by 0.084 um.

======================== ===== ====== ===== ====================== ==============================
Ports                    Count Side   Layer Position (um)          Order
======================== ===== ====== ===== ====================== ==============================
``sym_data[191:0]``      192   west   M4    1.068 to 178.188       bit 0 south, bits 0 to 95
                                                                   below ``sym_valid``
``sym_valid``            1     west   M4    89.196
``sym_cfg``              1     west   M4    90.108
``smp_data[767:0]``      768   east   M4    1.068 to 178.188       bit 0 south, bits 0 to 383
                                                                   below ``smp_valid``
``smp_valid``            1     east   M4    89.628
``mgmt_clk``             1     south  M5    162.684
``mgmt_rst_n``           1     south  M5    162.876
``mgmt_rd_en``           1     south  M5    163.068
``mgmt_addr[5:0]``       6     south  M5    163.260 to 164.220     bit 0 west
``mgmt_sw_off_ack``      1     south  M5    164.412
``mgmt_sw_off_req``      1     south  M5    164.604
``mgmt_rd_data[31:0]``   32    south  M5    164.796 to 170.748     bit 0 west
``clk``                  1     south  M5    179.196                centre of the south edge
``rst_n``                1     south  M5    179.388
``scan_in[7:0]``         8     south  M5    63.708 to 65.052       bit 0 west, under the west
                                                                   side of tile 0
``scan_en``              1     south  M5    236.796
``scan_in[11:8]``        4     south  M5    236.988 to 237.564     bit 8 west, under tile 2
``scan_out[11:8]``       4     south  M5    237.756 to 238.332     bit 8 west, under tile 2
``scan_out[7:0]``        8     south  M5    339.228 to 340.572     bit 0 west, under the east
                                                                   side of tile 3
======================== ===== ====== ===== ====================== ==============================

Both buses are spread evenly over the core height in the order of their
bits, so dimensions 0 to 3 face the south row and dimensions 4 to 7 the
north row. The symbol pins stand at about 0.92 um and the sample pins at
about 0.23 um along the edge. The ports were timed with a BUFx4_ASAP7_75t_R
driver on each input and 5 fF on each output (about 20 um of wire and one
buffer input), so the mapper, the mixer and the management controller must
sit close to their edges.

4 Bumps and supplies
====================

The macro has three rails: VDD and VDD_SW at 0.70 V and a shared VSS. Both
supplies run at the same voltage, so no level shifter is used. The grid is
given in section 9 of the design specification. M8 and M9 run over the
whole die in 2 um straps at a 3 um pitch, each band with the rails that draw
current under it, and the macro is fed from 28 bumps of 16 um on a 50 um
pitch in four rows. Each bump feeds its rail at points at most 4 um apart
(3.2 um under a whole pad) along each M9 strap of that rail under its pad,
and sign-off feeds the drop analysis at these points. The count per rail is
given below (``reports/pdn.txt`` of the release run of commit ca6b495).

======== ===== =========== ===============================================
Rail     Bumps Feed points Serves
======== ===== =========== ===============================================
VDD      8     100         tiles 0 to 3, SRAMs, all logic of the top
VDD_SW   4     48          tiles 4 to 7 only
VSS      16    191         all cells and macros
======== ===== =========== ===============================================

The bump centres are listed below (``bumps.toml`` of the release run of
commit ca6b495). Rows are at y = 14.64, 64.64, 114.64 and 164.64 um, and the
second and fourth rows stand about 20 um east of the first and third. Each
tile has one bump of its own supply near its centre, which is where the four
VDD_SW bumps stand, one over each of tiles 4 to 7.

======== =================================================================
Rail     Bump centres x, y (um)
======== =================================================================
VDD      (29.280, 14.640), (329.280, 14.640), (99.218, 64.640),
         (149.218, 64.640), (249.218, 64.640), (299.218, 64.640),
         (29.280, 114.640), (349.218, 164.640)
VDD_SW   (79.280, 114.640) over tile 4, (179.280, 114.640) over tile 5,
         (229.280, 114.640) over tile 6, (329.280, 114.640) over tile 7
VSS      (79.280, 14.640), (129.280, 14.640), (179.280, 14.640),
         (229.280, 14.640), (279.280, 14.640), (49.218, 64.640),
         (199.218, 64.640), (349.218, 64.640), (129.280, 114.640),
         (279.280, 114.640), (49.218, 164.640), (99.218, 164.640),
         (149.218, 164.640), (199.218, 164.640), (249.218, 164.640),
         (299.218, 164.640)
======== =================================================================

The static drop at the workload, with ideal supplies at the feed points, is
given below (sign-off in the release run of commit ca6b495, limit 1.0% on
each rail). The drop of the tile itself adds to these (0.365% on VDD and
0.329% on VSS in the tile's sign-off of the same run, limit 1.4%).

======== ========= ======= ===================================
Rail     Drop      mV      Worst instance
======== ========= ======= ===================================
VDD      0.784%    5.49    ``clkbuf_3_1__f_clk``
VDD_SW   0.888%    6.22    ``u_tile7``
VSS      0.802%    5.61    ``clkbuf_leaf_84_clk``
======== ========= ======= ===================================

These are release 1.0's figures, averaged over the whole workload run, and
are kept as a record. From release 2.0 sign-off computes the drop at
full-rate power over the window of design specification section 9, and the
limit is 1.6% on each rail of the top and 0.8% on each rail of the tile.

5 Switched supply VDD_SW
========================

5.1 Regulator handshake
-----------------------

VDD_SW feeds tiles 4 to 7 and nothing else. The macro has no power switch,
so the board regulator turns the rail off and on when the macro asks for it
on ``mgmt_sw_off_req``, and answers on ``mgmt_sw_off_ack``. The regulator
must meet the rules below.

- When ``mgmt_sw_off_req`` rises, turn VDD_SW off, and raise
  ``mgmt_sw_off_ack`` only when the rail is off.
- When ``mgmt_sw_off_req`` falls, turn VDD_SW on, and lower
  ``mgmt_sw_off_ack`` only when the rail is in regulation at 0.70 V. From
  release 1.3 on, the acknowledge may fall earlier, provided that VDD_SW is
  in regulation within 1.5 us of its fall.
- Change ``mgmt_sw_off_ack`` only with the rail state, without glitches. It
  is asynchronous and passes a two-flip-flop synchronizer on ``mgmt_clk``.
- Answer each edge of the request within 1024 ``mgmt_clk`` cycles (6.55 us)
  to avoid the time-out flags.

After either reset the request is high, and the sequencer waits for the
acknowledge to be high before it asks for the rail again, even if the rail
was on. If 200G is commanded, as it is after a core reset, the request then
falls at once, so every reset costs one full off and on cycle of the rail.

The sequencer on ``mgmt_clk`` runs the phases below (interface
specification, section 6.2). Times are in ``mgmt_clk`` cycles of 6.4 ns.

======== =========== ==================================================== =================
Code     State       Action                                               Leaves after
======== =========== ==================================================== =================
0        ON          ready, clamps released                               MODE 100G
1        CLAMP       clamps closed                                        4 cycles
2        RESET       reset of tiles 4 to 7 asserted                       4 cycles
3        STOP        clock of tiles 4 to 7 stopped                        4 cycles
4        REQ_OFF     ``mgmt_sw_off_req`` high                             acknowledge high
5        OFF         rail off                                             MODE 200G
6        REQ_ON      ``mgmt_sw_off_req`` low                              acknowledge low
7        WAKE        clock running, reset still asserted                  256 cycles
8        UNRESET     reset released                                       4 cycles
9        RELOAD      tiles 4 to 7 reloaded from SRAM B                    end of the reload
======== =========== ==================================================== =================

WAKE lasts 256 cycles (1.64 us) from release 1.3 on, and 16 cycles
(102 ns) in releases 1.0 to 1.2. The sequencer enters WAKE 2 to 3 cycles
after the acknowledge pin falls, through the synchronizer, and releases the
reset of tiles 4 to 7 in the cycle after WAKE, so from release 1.3 on the
reset is released 258 to 259 cycles (1.65 us) after the pin falls. The
settling limit of 1.5 us leaves at least 23 cycles (151 ns) of reset on a
settled rail, more than the 16 that releases 1.0 to 1.2 give after a settled
acknowledge.

REQ_OFF and REQ_ON have no exit on a time-out. After 1024 cycles in either
state the sticky bit STATUS.ack_high_timeout or STATUS.ack_low_timeout is
set and the sequencer keeps waiting, because the rail state is unknown until
the acknowledge arrives. Either reset clears both bits. The reload ends when
the active and shadow sets of tiles 4 to 7 are valid in SRAM B and loaded.
The host then reads STATUS.ready and sends RESUME.

5.2 While VDD_SW is off
-----------------------

Every output of tiles 4 to 7 that is read (96 sample bits and 4 scan outputs
a tile) passes one AND2 clamp in the always-on north strip, 400 clamps in all
(release run of commit ca6b495, in ``reports/floorplan.txt`` and as 400 nets
found by the netlist check ``netlist-clamps``). A closed clamp drives 0. The
clamps stand before P2, and ``smp_data`` holds the last sample word while
``smp_valid`` is low (interface specification, section 3), so every sample
word of a symbol word after the 100G command carries 0 in dimensions 4 to 7
(``smp_data[767:384]``), and ``scan_out[7:4]`` reads 0 while the rail is off.
The sample valid comes from tile 3, so ``smp_valid`` does not depend on the
rail.

A clamp passes only while the sequencer is in ON and the core runs
dimensions 4 to 7, or while ``scan_en`` is high. The inputs of tiles 4 to 7
have no isolation. While the rail is off, the macro holds their clock stopped
and their reset asserted, and sends them no symbol word and no tap write.
Their symbol and tap buses still carry the values of P1 and of the tap
engine, which the power intent allows. The chip must hold ``scan_en`` low
while VDD_SW is off or on its way up or down, because ``scan_en`` opens the
clamps, starts the clock and releases the reset of tiles 4 to 7, and forces
``mgmt_sw_off_req`` low.

5.3 Power intent
----------------

``upf/txs_top.upf`` gives two domains (PD_TOP on VDD and PD_SW on VDD_SW
with ``u_tile4`` to ``u_tile7``), the supply states of 200G and 100G, the
clamps as isolation with clamp value 0 in the always-on parent, no isolation
on the inputs and no level shifters. The layout tool's UPF reader was run on
``upf/txs_top.upf`` against the final netlist of the top, with the result
below.

The reader took 22 of the 26 commands: the supply ports, nets and sets,
both domains, the port states and the supply table, the input rule without
isolation and the rule without level shifters. It refused the four
``set_isolation`` commands of the outputs of tiles 4 to 7, because it does
not know their ``-instance`` option, which names the clamp wrappers that
already stand in the netlist; without that option each of them was taken.
``make handoff`` writes the command-by-command record to
``build/handoff/txs_top/upf_read.txt`` (run 11 of ``runs/``, and the same 22 of 26 on the release layout, run 14). No tool here
applies the isolation rules to the netlist, so the clamp check
(``make netlist-clamps``, every VDD_SW output through its clamp) and the
four-state off-on simulation (``make netlist-offon``) stand in for them.

6 Clocks
========

Both clocks enter on the south edge (section 3) and are asynchronous to each
other. Each signal between them passes a two-flip-flop synchronizer or is
data held under a request and acknowledge handshake. The clocks of each mode
are listed below (constraints in ``constraints/``).

============ ========== ========== ====================================================
Clock        func       shift      Use
============ ========== ========== ====================================================
``clk``      666.6 ps   10 ns      datapath, decoder, tap engine, BIST, status capture,
                                   tiles 0 to 7 (4 to 7 through a clock gate)
``mgmt_clk`` 6.4 ns     10 ns      sequencer, status registers, regulator handshake
============ ========== ========== ====================================================

Release 3.0 clocks ``clk`` at 740.7 ps in func. All modes assume 22 ps of
setup and 8 ps of hold uncertainty on both clocks, and a derate of 5% early
and late on cells and nets (10% on the SRAMs, whose model is typical only).
The mode func_sw_off is func with the clamps held shut.

The insertion delay of the macro is the clock arrival at its registers,
measured from the clock port. The mean arrival, over which the port budgets
of section 7 are taken, is given below from sign-off and from the layout
report of the release run of commit ca6b495. The last column gives how far
the port register farthest from the mean lies from it in sign-off.

============ ====== ========================== =========================== =====================
Clock        Corner Sign-off                   Layout                      Port registers from
                    (mean, ps)                 (mean and range, ps)        the mean, sign-off
============ ====== ========================== =========================== =====================
``clk``      SS     393.2                      389.4 (378.7 to 415.5)      17.0 ps
``clk``      TT     283.3                      279.6 (271.9 to 300.2)      14.2 ps
``clk``      FF     220.0                      216.6 (208.8 to 234.4)      12.9 ps
``mgmt_clk`` SS     284.6                      280.0 (268.5 to 282.0)      4.0 ps
``mgmt_clk`` TT     204.8                      200.8 (194.2 to 201.9)      3.2 ps
``mgmt_clk`` FF     158.7                      155.3 (150.9 to 156.8)      3.9 ps
============ ====== ========================== =========================== =====================

The layout figures come from the report of the layout tool
(``reports/route_summary.txt``) and the sign-off figures from sign-off's
timing on extracted parasitics. In the same run the clock-pin slew at TT is
38.3 ps at ``u_tap_engine.valid[56]`` in sign-off (limit 60 ps) and 41.3 ps
at ``u_sram_a.u_ram`` in the layout report.

The top's clock tree balances the tiles' own insertion delay, which their
Liberty views carry as clock tree paths from the tile's ``clk`` pin. At an
input transition of 40 ps they give the figures below (tile views, rising
edge, views of the release run of commit ca6b495).

====== ============== ==============
Corner Shortest (ps)  Longest (ps)
====== ============== ==============
SS     155.2          188.2
TT     113.0          135.1
FF     87.2           104.2
====== ============== ==============

7 Port budgets
==============

Each budget is an external delay taken from the clock edge as it arrives at
the port registers (at the register nearest the mean arrival of section 6),
and not from the clock port. The mapper, the mixer and the management
controller must therefore be clocked in step with that arrival, which lies
one insertion delay after the clock port. An input budget is the latest
arrival at the pin after that edge, and an output budget is the time taken
outside the macro before the capture edge. The minimum of 0 on each port is
its hold budget, so new data must not reach an input pin before the clock
edge reaches the port registers. The budgets of each mode are given below
(``constraints/txs_top_*.sdc``), with func_sw_off as func.

================================== ============ ============ ============
Ports                              Clock        func         shift
================================== ============ ============ ============
``sym_valid``, ``sym_cfg``,        ``clk``      in 300 ps    in 3.2 ns
``sym_data``
``smp_valid``, ``smp_data``        ``clk``      out 330 ps   out 3.2 ns
``mgmt_rd_en``, ``mgmt_addr``      ``mgmt_clk`` in 3.2 ns    in 3.2 ns
``mgmt_rd_data``,                  ``mgmt_clk`` out 3.2 ns   out 3.2 ns
``mgmt_sw_off_req``
``scan_in[10:0]``                  ``clk``      in 100 ps    in 3.2 ns
``scan_out[10:0]``                 ``clk``      out 100 ps   out 3.2 ns
``scan_in[11]``                    ``mgmt_clk`` in 100 ps    in 3.2 ns
``scan_out[11]``                   ``mgmt_clk`` out 100 ps   out 3.2 ns
``rst_n``, ``mgmt_rst_n``,         none         666.6 ps     666.6 ps
``mgmt_sw_off_ack``
``scan_en``                        none         held at 0    held at 1
================================== ============ ============ ============

The scan ports carry nothing in func, so their 100 ps is nominal. The three
asynchronous inputs are bounded to one core period (740.7 ps in release 3.0)
from the pin to their synchronizer and have no hold check. In the sign-off of
the release run of commit ca6b495 the worst slack was +5.7 ps setup at SS
(``sym_data[0]`` into P1) and +9.1 ps hold at FF in both functional modes,
and +463.8 ps setup at SS and +9.1 ps hold at FF in shift.

8 Resets
========

Both reset pins are active low and asynchronous. Each passes a
two-flip-flop synchronizer of its own clock, and all resets inside are
synchronous, so both clocks must run while a reset is held. Each reset must
be held low for at least 8 ``mgmt_clk`` cycles (51.2 ns). The domains and
their resets are listed below (interface specification, section 9).

================ ============== ====================================== ======================================
Domain           Reset          Asserted                               Released
================ ============== ====================================== ======================================
core, ``clk``    ``rst_n``      third rising edge of ``clk`` with      third rising edge of ``clk`` with
                                ``rst_n`` sampled low                  ``rst_n`` sampled high
management,      ``mgmt_rst_n`` third rising edge of ``mgmt_clk``      third rising edge of ``mgmt_clk``
``mgmt_clk``                    with ``mgmt_rst_n`` sampled low        with ``mgmt_rst_n`` sampled high
tiles 4 to 7     sequencer      RESET phase (section 5.1), and after   UNRESET phase, after WAKE with the
                                either reset above                     rail back (section 5.1)
================ ============== ====================================== ======================================

The core reset clears the tiles, the decoder, the SRAM engine, the valid
bits, the set records, the drop count, the BIST results and the commanded
mode (200G), and restarts the sequencer. The management reset clears
``mgmt_rd_data``, the status copies and the sequencer, while dimensions 0 to
3 run on. After either reset the sequencer starts in REQ_OFF with the clamps
closed, and completes one off and on handshake with the regulator before
the rail can return, so tiles 4 to 7 always restart from reset. ``scan_en``
high also releases the reset of tiles 4 to 7, so that shift does not clear
their chains.

9 Scan
======

The macro has 12 scan chains with one scan enable for all of them, and shift
runs at 100 MHz on both clocks. The chains are listed below. The flop counts
and inversions were traced through the netlists by the netlist check
``netlist-scan`` of the release run of commit ca6b495, which also shifted a
flush pattern through each chain. The layouts of the same run report the
same lengths (``reports/scan_chains.txt`` of both levels).

======= ============== ============ ========== ============================================
Chain   Port bits      Clock        Flops      Path
======= ============== ============ ========== ============================================
0       0              ``clk``      2,456      tile chain 0 of tiles 0, 1, 2 and 3
1 to 3  1 to 3         ``clk``      2,460 each tile chains 1 to 3 of tiles 0, 1, 2 and 3
4       4              ``clk``      2,456      tile chain 0 of tiles 4, 5, 6 and 7, each
                                               tile's output through its clamp
5 to 7  5 to 7         ``clk``      2,460 each tile chains 1 to 3 of tiles 4, 5, 6 and 7,
                                               through the clamps
8 to 10 8 to 10        ``clk``      960 each   the top's own ``clk`` registers
11      11             ``mgmt_clk`` 411        the top's own ``mgmt_clk`` registers
======= ============== ============ ========== ============================================

Release 1.1 adds no register, so its chains are those above. The
``netlist-scan`` check of the release 1.1 run (commit 683dd19) flushed every
chain of the ECO netlist with the same lengths.

The lengths above hold up to release 1.3. In release 2.0 measure P1 removes
492 scan flip-flops from each tile (design specification section 13.3), so
the tile's chains and the top's chains 0 to 7 are shorter. Release 2.0's
lengths are given in section 16.

The scan flip-flops of the kit have only an inverting output. Chain 11 has an
odd length and inverts its data, and chains 0 to 10 do not. Synchronizer
flip-flops are on no chain.

While ``scan_en`` is high the clamps pass, the clock gate of tiles 4 to 7 is
enabled, their reset is released and ``mgmt_sw_off_req`` is held low, so
shift needs VDD_SW on. The rail must be up and in regulation before
``scan_en`` rises. Chains 8 to
11 each end on a register with a synchronous reset, so with ``scan_en`` low
``scan_out[11:8]`` are known once the core reset (chains 8 to 10) or the
management reset (chain 11) has taken effect.

10 Power
========

The power of the bench run ``workload`` is given below from the sign-off of
the release run of commit ca6b495, at TT in mode func. The run loads two tap
sets and then sends symbol words in all eight dimensions at full rate, and
the power is its average over 1,973 ns. The activity comes from a simulation
without cell delays, so glitch power is left out. Each tile counts with the
9.954 mW of the tile's own sign-off in the same run.

===================================== =========== ========
Part                                  Power (mW)  Rail
===================================== =========== ========
tiles 0 to 3 (4 x 9.954)              39.82       VDD
tiles 4 to 7 (4 x 9.954)              39.82       VDD_SW
SRAMs A and B (2 x 6.762), estimate   13.52       VDD
cells of the top                      12.93       VDD
total                                 106.09
===================================== =========== ========

Per rail this is 66.27 mW on VDD and 39.82 mW on VDD_SW, about 95 mA and
57 mA at 0.70 V. From release 2.0 sign-off averages the power over the
window of design specification section 9, in which every dimension runs at
full rate, so release 2.0's figures cannot be compared with those above.

The SRAM model is typical only, so the SRAM figures are estimates. Sign-off
counts each SRAM, in the power total and in the drop analysis of VDD and
VSS, with the power that its Liberty model gives at the workload plus the
``power.macro_mw`` of the top's limits (3.0 mW an SRAM). Its power report
shows this as below (``build/signoff/txs_top/power/instances.tsv`` and the
instance powers of ``build/signoff/txs_top/ir`` of the release run of
commit ca6b495).

================ =========================== ===============================
Instance         Liberty at the workload     Counted in power and drop
================ =========================== ===============================
``u_sram_a``     3.762 mW                    6.762 mW
``u_sram_b``     3.762 mW                    6.762 mW
================ =========================== ===============================

The cells and SRAMs of the top give 20.45 mW from Liberty and the eight
tiles 79.63 mW, and the total of 106.09 mW holds the 6.0 mW of the two macro
additions on top of both. The drop of section 4 was computed with the same
6.762 mW at each SRAM.

11 Hand-off views
=================

``make handoff`` writes the views of each level under
``build/handoff/<level>/``, for ``txs_tile`` and ``txs_top``, with a manifest
that names each file. The view for each use is given below.

====================================== ================================================================
View                                   Use
====================================== ================================================================
odb                                    further work in the layout tool of the flow, whose databases
                                       OpenROAD cannot read
DEF                                    placement and routing, for other layout tools and for pictures
merged GDS                             the whole layout with all cells, for tape-out, DRC and LVS
abstract LEF                           placing the level as a macro: outline, pins and blockages
Liberty SS, TT, FF                     timing of the level as a macro at each corner
netlist without physical cells, with   simulation, equivalence and power-aware checks. Taps, fill and
supply connections                     decaps are left out, and VDD, VDD_SW and VSS are connected.
SPEF                                   parasitics of the routed level, for timing and power of the
                                       level itself
SDC per mode                           timing constraints of func, func_sw_off (top only) and shift,
                                       standing alone without the project's scripts
UPF                                    power intent of the top (section 5.3)
manifest                               the list of the files of the hand-off
====================================== ================================================================

Both levels are built from RTL, and ``make handoff`` writes the views of the
tile from ``build/txs_tile`` and those of the top from ``build/txs_top``.

Release 4.0 is the 1.5 GHz grade of release 3.0 and drops into its place.
The outlines, pins and pin places are those of release 3.0, and the parent
must clock ``clk`` at 666.6 ps instead of 740.7 ps, with its timing closed
again on the Liberty views of release 4.0. ``make handoff-compare`` compares
the views with those of release 3.0, rebuilt from commit 4d7b1e1 by
``make release-3-0`` as section 17.1 describes for release 2.0. The items
are those of the table in section 17.1, except that the outline and the
place of every pin must now be equal. The comparison is first seen to fail
on the cut model and the pin edits of section 17.1, and on the abstract with
its outline alone cut by 1 um at the east and north edges.

In the release run of 4.0 (run 26) the tile's views compare equal, and the
top's outline and signal pins are equal, but its supply pins are not. The
east margin's own M9 straps moved the VDD and VSS shapes under three bumps of
the east margin (at y 4.5 to 20.5, 54.5 to 70.5 and 154.5 to 163.1 um) to
other x places, and VSS has one shape more there. The bumps stay where they
were, so a parent that joins the supply at the bumps is not affected, but a
parent that reads the abstract's supply pin shapes must take release 4.0's.

Timing of the macro in a chip takes the Liberty of each corner. Timing
across the hierarchy takes the netlists with the SPEF of each level, as the
flat timing check of the project does. The SRAMs have a typical model only,
so their timing at SS and FF and their power are estimates in all views.

12 Drop statistics
==================

The macro counts every configuration packet that it refuses in DROPS[15:0],
keeps the reason of the last refusal in DROPS[19:16] and sets
STATUS.drop_error (interface specification, sections 5.2 and 7). From
release 1.1 the packet CLEAR (opcode 7, ``sym_data`` = 0x7 with ``sym_cfg``
high) sets all three to zero, so firmware can restart the count without a
core reset, which would also clear the valid bits, the set records and the
taps, and take the switched rail through an off and on cycle.

CLEAR needs no resource and is never refused, so it can be sent in any cycle,
between other packets and during traffic, without changing their outcome. It
acts at the second ``clk`` edge after it is sampled, in the order of the
packets: a refusal sampled before it is cleared, and one sampled after it
counts from zero. A saturated count (65535) restarts as well. A status read
returns the cleared values at most 16 ``mgmt_clk`` cycles (102.4 ns) after
that edge. The testbench waits 20 cycles (128 ns) before a read, and an
earlier read can return the values from before the CLEAR. A read 20
``mgmt_clk`` cycles or more after the last packet counts exactly the
refusals sampled after the CLEAR.

Release 1.0 refuses opcode 7 as a reserved opcode, with reason 6 (OPCODE),
and counts it. The ID register reads 0x54585301 in both releases, so
firmware that must run on both cannot tell them apart by ID. After a CLEAR
and the wait above, with no other packet in between, DROPS reads zero on
release 1.1 and a count of at least 1 with reason 6 on release 1.0. Opcodes
8 to 15 stay reserved in both.

From release 1.2 the low byte of ID is a revision code (interface
specification, section 7). Release 1.2 reads 0x54585312, and a metal-only fix
of it changes only that byte: release 1.3, the first, reads 0x54585313.
Release 2.0, the next all-layer revision, reads 0x54585320, release 3.0 reads
0x54585330 and release 4.0 0x54585340. The table below gives how firmware
tells the releases apart, with the length of WAKE in each.

=========== =========== ================================================ ==========
Release     ID          Test                                             WAKE
=========== =========== ================================================ ==========
1.0         0x54585301  CLEAR then DROPS: count of 1 or more, reason 6   16 cycles
1.1         0x54585301  CLEAR then DROPS: zero                           16 cycles
1.2         0x54585312  ID alone                                         16 cycles
1.3         0x54585313  ID alone                                         256 cycles
2.0         0x54585320  ID alone                                         256 cycles
3.0         0x54585330  ID alone                                         256 cycles
4.0         0x54585340  ID alone                                         256 cycles
=========== =========== ================================================ ==========

13 Release 1.1 views
====================

Release 1.1 is the routed top of release 1.0 with the CLEAR command brought
in by a functional ECO. The ECO adds 29 logic cells in the decoder's region
of the west margin and removes seven hold buffers on the paths from the
symbol ports into the P1 flags. No other cell is moved, resized or removed,
so the outline, the macros, the pins and the bumps of sections 2 to 4 are
those of release 1.0. The tile is unchanged.

At release 1.1, ``make handoff-compare`` wrote the abstract LEF and the
Liberty views of the start build, which remade the 1.0 top from the 1.0 RTL,
into ``build/handoff_1_0/txs_top`` and compared them with the views of the
ECO top that ``make handoff`` wrote into ``build/handoff/txs_top``. Its
report was ``build/handoff/txs_top/compare_1_0.txt``. From release 1.2 the
target compares with release 1.1 instead (section 14), so this comparison
can only be repeated on a checkout of commit 66b827c. The figures below come
from both targets on the release 1.1 layouts (the clean build of commit
683dd19, with the manifests naming the release commit 66b827c). The
comparison was first seen to fail on the SS model cut to half its lines. In
the same run the timer read back all 20 worst slacks of both levels within
0.08 ps of sign-off.

The result of each view is given below.

====================== ========================================= ==============================================
View                   Compared                                  1.1 against 1.0
====================== ========================================= ==============================================
abstract LEF           size, class, pins with direction, use,    equal: 358.56 x 179.28 um, BLOCK, 1,036 pins
                       layers and shapes, obstructions           with 1,092 shapes (VDD, VDD_SW and VSS on M9),
                                                                 obstructions on 15 layers
Liberty SS, TT, FF     cell area                                 27,897.440 um2, up by 2.129 um2 (29 cells in,
                                                                 7 buffers out)
Liberty SS, TT, FF     pins with direction and capacitance       1,033 pins, the same set, all equal but
                                                                 ``smp_data[246]`` (up by less than 0.001 fF)
Liberty SS, TT, FF     arcs by pin, related pin, timing type     2,065 arcs at each corner, the same set
                       and sense
====================== ========================================= ==============================================

No pin, port or arc was added or removed. The arcs whose tables changed are
counted below.

====== =============== ================= ============== ==========================================
Corner Arcs changed    Above 0.1 ps      Largest (ps)   Arc
====== =============== ================= ============== ==========================================
SS     499 of 2,065    29                +51.56         ``clk`` to ``sym_data[2]``, hold
TT     477 of 2,065    24                +33.09         ``clk`` to ``sym_data[2]``, hold
FF     477 of 2,065    18                +23.64         ``clk`` to ``sym_data[2]``, hold
====== =============== ================= ============== ==========================================

The large changes are those of the six inputs whose hold buffers the ECO
took out: ``sym_data[3:0]``, ``sym_cfg`` and ``sym_valid``. Their paths
into the P1 flags are now shorter, so the setup constraint falls and the
hold constraint rises by the same amount, as listed below at SS.

=========================== ================ ========== ========== ==========
Input                       Constraint       1.0 (ps)   1.1 (ps)   Change (ps)
=========================== ================ ========== ========== ==========
``sym_data[2]``             hold             183.25     234.81     +51.56
``sym_data[2]``             setup            -11.56     -43.48     -31.92
``sym_data[0]``             setup            -9.81      -36.60     -26.79
``sym_data[1]``             setup            6.03       -20.72     -26.75
``sym_data[3]``             hold             212.50     239.45     +26.95
``sym_cfg``                 hold             142.89     169.43     +26.54
``sym_valid``               hold             185.45     211.99     +26.54
=========================== ================ ========== ========== ==========

The top meets them within the port budgets of section 7, with which it was
signed off: the paths through the removed buffers keep at least 30 ps of
hold at each corner in the top's own timing. Every other arc moved
by 1.3 ps or less, through the parasitics. The ECO's wires change the
extracted capacitance of nets near them, among them clock leaf nets, and the
input paths of ``sym_data[48]``, ``sym_data[44]`` and ``sym_data[29]`` pass
buffers placed beside the new cells.

For integration the 1.1 abstract replaces the 1.0 one with no change to the
floorplan, and the 1.1 Liberty views must replace the 1.0 ones for timing:
the six inputs above need up to 52 ps more hold at the macro's pins at SS
and 24 ps more at FF than the 1.0 models asked. The views of the 1.0 top
were not read back against a sign-off of the start build.

14 Release 1.2 views
====================

Release 1.2 is an all-layer revision of both levels, built from RTL, with
spare-cell clusters at both levels and the revision code in ID[7:0] (design
specification, section 11). It must drop into the floorplan that holds
release 1.1 with no change. The abstract of each level must therefore keep
the outline, the pins and the order of the pins along each edge of release
1.1, while its Liberty views change and must be replaced.

14.1 Comparison with release 1.1
--------------------------------

This section gives the comparison as it stands at release 1.2. From release
2.0 ``make handoff-compare`` compares with release 1.3 instead (section
16.1), and its items and bad inputs are those below.

At release 1.2, ``make handoff-compare`` rebuilds release 1.1 from its
commit 66b827c. The commit is unpacked with ``git archive`` into
``build/release_1_1/source``, and the make of that commit builds the tile and the top (the 1.0 start build
and the ECO) into ``build/release_1_1/build`` and writes the abstract LEF
and the Liberty views of both levels with its ``handoff-models`` target. The
rebuild takes about 6 minutes at 4 threads. It is done again only when the
commit or the version of the synthesis or layout tool changes, as recorded
in ``build/release_1_1/inputs.sha``, and its log is
``build/release_1_1/rebuild.log``. The rebuilt views of both levels are
byte-equal to the views of the release 1.1 run.

The target then writes the same views of the current build at each level
and compares them with those of release 1.1. The report of each level is
``build/handoff/<level>/compare_1_1.txt``, and it ends with the verdict of
the level. The items compared and the effect of a difference are given
below.

================== ================================================ ======================
View               Compared                                         A difference
================== ================================================ ======================
abstract LEF       outline: size, origin, foreign name and class    fails
abstract LEF       pins with direction, use, layers and shapes      fails
abstract LEF       order of the pins along each edge, from the      fails
                   south on the west and east edges and from the
                   west on the south and north edges
abstract LEF       obstructions                                     is listed
Liberty SS, TT, FF pins and their direction                         fails
Liberty SS, TT, FF cell area and pin capacitance                    is listed
Liberty SS, TT, FF arcs by pin, related pin, timing type, sense and is listed, with the
                   condition, each with the largest change of its   largest change of each
                   tables                                           arc type and the ports
                                                                    that moved most
================== ================================================ ======================

Obstructions are listed but do not fail, because the abstract blocks every
layer up to its top one over the whole die and adds the threshold-voltage
layers of the cells that the level uses. Where the indices of two tables
differ, both tables are read at the index points that lie inside both
ranges, so that no change comes from extrapolation. Ports are ranked by the
largest change of a delay or constraint, and transitions are counted apart.

At each level the comparison is first seen to fail on the level's SS model
cut to half its lines and on its abstract with one pin moved by 2 um along
its edge, past its neighbours (``sym_data[4]`` in the tile, ``sym_valid`` at
the top). A view that cannot be read fails the target.

14.2 Results
------------

The abstracts and models of release 1.1 are given below beside those of the
release 1.2 run. The release 1.1 figures were read from its rebuilt views,
and the release 1.2 figures come from ``make handoff`` and
``make handoff-compare`` on the layouts of the release 1.2 run (clean clone
of commit 66ead6d, with the manifests naming the release commit 4426130).
The 1.1 views were rebuilt in 435 s, and each level's comparison was first
seen to fail on the truncated model and on the moved pin. In the same run
the timer read back all 40 slacks of both levels within 0.32 ps of
sign-off.

========== ==================== ========================================= ======================================
Level      Item                 Release 1.1                               Release 1.2
========== ==================== ========================================= ======================================
txs_tile   outline              62.964 x 62.640 um, class BLOCK           equal
txs_tile   pins                 171 (169 signal, VDD and VSS on M6),      equal, 193 shapes
                                193 shapes
txs_tile   pins along each edge west 4, east 4, south 97, north 64        equal
txs_tile   Liberty area         2,771.206 um2                             2,795.555 um2 (+24.349)
txs_tile   Liberty pins, arcs   169 pins, 338 arcs at each corner         169 pins (capacitance changed on 168), every arc changed
txs_tile   verdict                                                        PASS
txs_top    outline              358.560 x 179.280 um, class BLOCK         equal
txs_top    pins                 1,036 (1,033 signal, VDD, VDD_SW and VSS  equal, 1,092 shapes
                                on M9), 1,092 shapes
txs_top    pins along each edge west 194, east 769, south 70, north 0     equal
txs_top    Liberty area         27,897.440 um2                            28,122.557 um2 (+225.117)
txs_top    Liberty pins, arcs   1,033 pins, 2,065 arcs at each corner     1,033 pins (every capacitance changed), every arc changed
txs_top    verdict                                                        PASS
========== ==================== ========================================= ======================================

The changes of the models are summed up below for each level, over the
corners SS, TT and FF, as the report lists them. Clock to output is the
delay of the ``rising_edge`` arcs, and setup and hold are the constraints at
the input ports.

========== ================================ ======================================
Level      Item                             Release 1.2 against 1.1
========== ================================ ======================================
txs_tile   arcs changed at each corner      338 of 338
txs_tile   largest change of setup          +78.9 ps at SS (``tap_data[22]``)
txs_tile   largest change of hold           -61.0 ps at SS (``tap_data[22]``)
txs_tile   largest change of clock to       -33.6 ps at SS (``smp_data[47]``)
           output
txs_tile   ports that moved most            ``tap_data[22]``, ``tap_data[29]``, ``tap_data[4]``
txs_top    arcs changed at each corner      2,065 of 2,065
txs_top    largest change of setup          -315.8 ps at SS (``mgmt_rd_en``)
txs_top    largest change of hold           +149.2 ps at SS (``sym_data[35]``)
txs_top    largest change of clock to       -320.2 ps at SS (``scan_out[9]``)
           output
txs_top    ports that moved most            ``scan_out[9]``, ``mgmt_rd_en``, ``mgmt_rd_data[31]``
========== ================================ ======================================

14.3 Integration notes
----------------------

- Once both levels pass the comparison, the 1.2 abstracts replace those of
  release 1.1 with no change to the floorplan, the bumps or the wires to the
  pins, and sections 2 to 4 still apply.
- The Liberty views of both levels must be replaced. An all-layer revision
  places and routes every cell again, so any arc can move, and the 1.1
  models must not be used to time release 1.2.
- The tile's setup at its tap bus pins grew by up to 79 ps at SS
  (``tap_data[22]``), because the clock gates of the tap beats now take
  their clock through a leaf buffer of their own. The top's worst setup
  path at SS (+50.2 ps) is that bus into ``u_tile3``.
- The spare cells add no port and no register to the scan chains (design
  specification, section 11.5), so the ports of section 3 and the chains of
  section 9 are those of release 1.1.
- ID reads 0x54585312 (interface specification, section 7), and firmware
  tells release 1.2 from the earlier releases by ID alone (section 12).
- The stand-alone SDC of release 1.2 count the -max output delays from the
  late clock arrival at the reference register and the -min output delays
  from the early one, as sign-off does. Those of release 1.1 took the two
  arrivals the other way round, which made both output checks tighter than
  sign-off's by the spread between the arrivals.

15 Release 1.3 views
====================

Release 1.3 is the first metal-only fix of release 1.2, on the top alone
(design specification, section 12). One spare inverter and six rerouted
nets make WAKE last 256 ``mgmt_clk`` cycles and ID read 0x54585313. No
cell is added, removed, moved or resized, and the tile is that of release
1.2. The abstract of each level must therefore equal that of release 1.2,
and only the top's Liberty views may change.

15.1 Views and comparison with release 1.2
------------------------------------------

``make handoff`` writes the views of the tile from ``build/txs_tile`` and
those of the fixed top from ``build/txs_top_eco``, which ``make eco``
writes. The fixed top's views keep the name ``txs_top``, so a parent that
holds release 1.2 takes release 1.3 under the same file names. The timer
reads the fixed top back against the first sign-off report made from its
DEF, in ``build/signoff/txs_top_eco`` or in ``build/so_timing_txs_top_eco``.
The latter is written by
``signoff run signoff/txs_top_eco.toml --only timing --out build/so_timing_txs_top_eco -j 4``,
as the timing runs of the other levels are.

``make handoff-compare-1-2`` writes the abstract LEF and the Liberty views
of the base build into ``build/handoff_1_2/<level>``, at both levels. The
base build is the tile and the top that ``make release-check`` holds equal
to release 1.2 byte for byte. The target then compares the views of
``build/handoff`` with them, item by item as section 14.1 gives, into
``build/handoff/<level>/compare_1_2.txt``, and lists which views are
byte-equal. At each level the comparison is first seen to fail on the
truncated SS model and on the moved pin of section 14.1. From release 1.3,
``make handoff-compare`` compares release 1.1 with the fixed top.

These targets and folders are those of commit c755ed4. Release 2.0 retires
``make eco``, ``make eco-checks``, the folder ``build/txs_top_eco`` and
``make handoff-compare-1-2``, and rebuilds release 1.3 from that commit
to compare with it (section 16.1).

15.2 Results
------------

The figures below come from ``make handoff`` and
``make handoff-compare-1-2`` in the release 1.3 build (run 18), on the
release commit c755ed4, after
``signoff run signoff/txs_tile.toml --only timing --out build/so_timing_txs_tile``
and the same run of ``signoff/txs_top_eco.toml`` into
``build/so_timing_txs_top_eco``. The read-back of the fixed top took its
sign-off report from ``build/signoff/txs_top_eco``, the release run's.
Both manifests name c755ed4. The two timing runs, ``make handoff`` and
``make handoff-compare-1-2`` took 22 minutes together at 4 threads while
other runs shared the machine. A build of the fix before the release, with
a trial configuration of the fixed top's timing, gave the same figures, and
on it ``make handoff-compare`` rebuilt release 1.1 in 414 s and passed at
both levels, with the largest changes of section 14.2 as they were.

The results of each level are given below.

========== ==================== ===============================================
Level      Item                 Release 1.3 against 1.2
========== ==================== ===============================================
txs_tile   abstract LEF         byte-equal
txs_tile   Liberty SS, TT, FF   byte-equal
txs_tile   verdict              PASS
txs_top    outline              equal, 358.560 x 179.280 um, class BLOCK
txs_top    pins                 equal, 1,036 pins with 1,092 shapes
txs_top    pins along each edge equal, west 194, east 769, south 70, north 0
txs_top    abstract LEF         byte-equal
txs_top    Liberty area         28,122.557 um2, equal
txs_top    Liberty pins         1,033 pins, direction and capacitance equal
txs_top    Liberty arcs         79 of 2,065 changed at SS, 65 at TT, 59 at FF,
                                none by more than 0.01 ps
txs_top    verdict              PASS
========== ==================== ===============================================

Every view of the tile is also byte-equal to that of the release 1.2 run's
hand-off, except the SPEF, whose date line differs. The abstract and models
of the base top in ``build/handoff_1_2`` are byte-equal to that run's as
well. Every changed arc of the top is timed from ``mgmt_clk`` and moved by
one step of the last digit of its table (0.01 ps). No arc of ``clk`` and no
arc of the symbol or sample ports changed. The changed arcs are listed
below by port, each at one corner or more.

====================================== ========================== ==========
Ports                                  Arcs                       Change
====================================== ========================== ==========
``mgmt_rd_data[31:0]``,                clock to output            +0.01 ps
``mgmt_sw_off_req``, ``scan_out[11]``
``mgmt_addr[5:0]``, ``mgmt_rd_en``,    setup                      -0.01 ps
``scan_in[11]``
``mgmt_addr[5:0]``, ``mgmt_rd_en``,    hold                       +0.01 ps
``scan_in[11]``
``mgmt_rst_n``, ``mgmt_sw_off_ack``    setup                      -0.01 ps
``mgmt_clk``                           clock tree path, at FF     +0.01 ps
``mgmt_clk``                           minimum period, at SS, TT  below
                                                                  0.005 ps
====================================== ========================== ==========

Each change is that of a later ``mgmt_clk`` arrival. The stand-alone
constraints show the same, with the late arrival of ``mgmt_clk`` at the
reference register ``u_status.mgmt_copy[127]`` at 313.452 ps at SS where
release 1.2 has 313.451 ps. This points at the capacitance that the
rerouted wires of the management domain add near its clock tree. The
constraints of ``clk`` and all TT files are equal to those of release 1.2.

The timer read back all 20 worst slacks of both levels within 0.322 ps of
sign-off (tile within 0.322 ps, top within 0.084 ps). The fixed top's
sign-off gives the worst slacks below in ps, which equal those of the
release 1.2 run's sign-off, on the base DEF, in every mode and corner.

====== ====== ========== =========== ==========
Check  Corner func       func_sw_off shift
====== ====== ========== =========== ==========
setup  SS     +50.229    +50.229     +433.337
hold   SS     +28.230    +28.230     +28.230
setup  FF     +236.358   +236.358    +564.163
hold   FF     +10.188    +10.188     +10.188
====== ====== ========== =========== ==========

15.3 Integration notes
----------------------

- The abstracts of both levels and the tile's Liberty views are those of
  release 1.2, so the floorplan, the bumps and the wires to the pins do not
  change, and sections 2 to 4 still apply.
- The top's Liberty views of release 1.3 replace those of release 1.2. A
  parent timed with the 1.2 views is off by at most 0.01 ps on the
  ``mgmt_clk`` arcs above.
- The netlists hold the instances and ports of release 1.2. The fixed
  top's netlist differs from it in the six nets of design specification
  section 12.3 alone: one net added, three gate inputs moved and the
  spare's output connected. Simulation and equivalence in the parent must
  take the 1.3 netlist.
- ID reads 0x54585313 and WAKE lasts 256 cycles (sections 5.1 and 12).

16 Release 2.0
==============

Release 2.0 is an all-layer revision of both levels, built from RTL, with the
function of release 1.3 and less power at full rate (design specification
section 13). It keeps the outlines, pins, pin order, port budgets, clocks
and modes of release 1.3, so the floorplan, the bumps and the wires to the
pins do not change. The changes that concern integration are listed below.

================== ================================= =======================================
Item               Release 1.3                       Release 2.0
================== ================================= =======================================
ID                 0x54585313                        0x54585320, and 0x21 to 0x2F in ID[7:0]
                                                     for its metal-only fixes
WAKE               256 cycles                        256 cycles
power              average over the whole workload   average over the window of design
                   run                               specification section 9, at full rate
drop limit, each   top 1.0%, tile 1.4%, over the     top 1.6%, tile 0.8%, at full-rate power
rail               whole workload run
tile scan chains   614 and 615 flip-flops            491 (chain 0, which now inverts) and
                                                     492 flip-flops
top chains 0 to 7  2,456 and 2,460 flip-flops        1,964 (chains 0 and 4) and 1,968; none
                                                     inverts
netlists           tile of release 1.2, fixed top    new at both levels
Liberty views      tile of release 1.2, top of 1.3   new at both levels
================== ================================= =======================================

The chain lengths are those that ``make netlist-scan`` traced and flushed
on the final netlists of the release 2.0 run (run 21). Chains 8 to 11 are
unchanged.

The power of the workload over the window, from the sign-off of the same
run at TT in mode func, is given below by rail. Each tile counts with the
11.985 mW of its own sign-off, and each SRAM with its Liberty power plus
the 3.0 mW of ``power.macro_mw``, so the SRAM figures and the total are
estimates.

===================================== =========== ========
Part                                  Power (mW)  Rail
===================================== =========== ========
tiles 0 to 3 (4 x 11.985)             47.94       VDD
tiles 4 to 7 (4 x 11.985)             47.94       VDD_SW
SRAMs A and B, estimate               13.52       VDD
cells of the top                      16.18       VDD
total                                 125.58
===================================== =========== ========

Per rail this is 77.64 mW on VDD and 47.94 mW on VDD_SW, about 111 mA and
68 mA at 0.70 V. The static drop at that power is 1.115% on VDD, 1.069% on
VDD_SW and 1.131% on VSS at the top (limit 1.6%), and 0.400% on VDD and
0.390% on VSS in the tile (limit 0.8%), so the worst rail of the module
drops 1.53% against 2.4%.

Every view of both levels must be replaced. The abstracts must keep the
outline, the pins and their order along each edge of release 1.3, while the
Liberty views change with the new layouts. Firmware tells release 2.0 from
the earlier releases by ID alone (section 12).

16.1 Views and comparison with release 1.3
------------------------------------------

This section gives the comparison as it stands at release 2.0. From release
3.0 ``make handoff-compare`` compares with release 2.0 instead (section
17.1), and the comparison of release 2.0 with release 1.3 is that of commit
0412c45.

``make handoff`` writes the views of both levels from ``build/txs_tile`` and
``build/txs_top``. ``make handoff-compare`` first rebuilds release 1.3 from
its commit c755ed4 with that commit's ``make eco``, into
``build/release_1_3``. The rebuild is done only where that commit's release
check fails, so a build equal to the record of release 1.3 is kept. The same
commit's ``handoff-models`` target then writes the abstract LEF and the
Liberty views of its tile and of its fixed top, the latter under the name
``txs_top``.

Each level is then compared item by item as section 14.1 gives, into
``build/handoff/<level>/compare_1_3.txt``. The comparison is first seen to
fail on the level's SS model cut to half its lines and on its abstract with
one pin moved, whose inputs and logs stand in
``build/handoff/<level>/check_1_3``. The report of each level lists how its
Liberty views differ from those of release 1.3.

16.2 Changes of the views
-------------------------

``make handoff-compare`` on the release 2.0 layouts (commit 0412c45) found
the abstracts of both levels equal to release 1.3's in outline, pins and
pin order (tile 62.964 x 62.640 um with 171 pins, top 358.56 x 179.28 um
with 1,036 pins), and every Liberty arc changed at both levels. The largest
changes over the tables' whole range of slew and load are given below, in
ps.

========= ============================ ============ =============================
Level     Arc type                     Largest (SS) Arc
========= ============================ ============ =============================
txs_tile  clock to output delay        +107.4       ``clk`` to ``smp_data[95]``
txs_tile  input setup                  -60.5        ``tap_data[15]``
txs_tile  input hold                   -51.0        ``tap_data[21]``
txs_tile  clock tree path, max and min -12.8, +5.6  ``clk``
txs_tile  minimum period               +2.3         ``clk``
txs_top   clock to output delay        +417.1       ``clk`` to ``smp_data[172]``
txs_top   input setup                  +136.5       ``sym_data[31]``
txs_top   input hold                   -132.0       ``sym_data[31]``
txs_top   minimum period               +129.4       ``mgmt_clk``
========= ============================ ============ =============================

The cell area of the tile's model fell by 175.5 um2 and the top's by
1,393.9 um2. The output pins ``smp_data`` of the top state up to 20.2 fF of
capacitance where release 1.3's stated 0.3 to 6.2 fF on the same pins,
because their output
buffers stand farther from the pins; at the mixer's load of about 5 fF the
top's sign-off meets the output budget with +74.8 ps at SS
(``smp_data[182]``). The views are read back within 0.036 ps (tile) and
0.435 ps (top) of sign-off's slack (``make handoff`` of commit 0412c45).
The tile's insertion delay falls by up to 12.8 ps at SS, so the top's tree
must be balanced again to the new tile views, as the release build does.

17 Release 3.0 views
====================

Release 3.0 is an all-layer revision of release 2.0 that recovers area. Both
levels are laid out again in smaller outlines, and every pin keeps its name,
direction, layers, edge and place in the order along that edge. The pins
move along their edges and the outline shrinks, so the parent floorplan must
place the module again and route to the pins where the release 3.0 abstract
puts them. The outlines of both releases are given below; release 3.0 was built as
planned.

========== ==================================== ====================================
Level      Release 2.0                          Release 3.0
========== ==================================== ====================================
txs_tile   62.964 x 62.640 um (3,944.1 um2)     61.992 x 60.480 um (3,749.3 um2),
                                                220 rows of 1,128 sites
txs_top    358.56 x 179.28 um (64,282.6 um2)    349.92 x 174.96 um (61,222.0 um2)
========== ==================================== ====================================

The specification's die area is at most 3,800 um2 for the tile and at most
62,800 um2 for the top. ID reads 0x54585330, and metal-only fixes of
release 3.0 take 0x31 to 0x3F in ID[7:0].

17.1 Views and comparison with release 2.0
------------------------------------------

``make handoff`` writes the views of both levels from ``build/txs_tile`` and
``build/txs_top`` as for release 2.0. ``make handoff-compare`` first rebuilds
release 2.0 from its commit 0412c45 into ``build/release_2_0``. The build
there is kept while that commit's release check passes on it, and while the
tile's views and the bump map that the top's views read are present.
Otherwise it is removed and built again with that commit's
``make signoff-build``, which writes every file of the release record, and
the release check must then pass. The same commit's ``handoff-models``
target then writes the abstract LEF and the Liberty views of both levels.

Each level is then compared with release 2.0 into
``build/handoff/<level>/compare_2_0.txt``. The outline and the places of
the pins are listed and do not fail the comparison, while the pins, their
layers and edges and their order must match. The items compared and the
effect of a difference are given below.

================== ================================================ ======================
View               Compared                                         A difference
================== ================================================ ======================
abstract LEF       class, origin and foreign name                   fails
abstract LEF       pins with direction and use                      fails
abstract LEF       layers of each pin and the edges that it touches fails
abstract LEF       order of the pins along each edge, from the      fails
                   south on the west and east edges and from the
                   west on the south and north edges
abstract LEF       outline, with the change of width and height     is listed
abstract LEF       place of each pin along its edge                 is listed for each
                                                                    edge
abstract LEF       obstructions                                     is listed
Liberty SS, TT, FF pins and their direction                         fails
Liberty SS, TT, FF cell area and pin capacitance                    is listed
Liberty SS, TT, FF arcs, each with the largest change of its tables is listed as in
                                                                    section 14.1
================== ================================================ ======================

For each edge the report gives the place of the edge in both releases, the
number of pins whose centre moved along it, the least and the most shift
and the pin that moved most, and the number of pins whose shapes changed
size. Pins inside the outline, such as the supply pins, count as moved
where any of their shapes moved.

At each level the comparison is first seen to fail on the level's SS model
cut to half its lines and on its abstract with one pin (``sym_data[4]`` in
the tile, ``sym_valid`` at the top) changed in three ways. The pin is moved
by 2 um along its edge past its neighbour, mirrored onto the opposite edge,
and put one metal layer lower, and each must fail on the pin order, the
edges and the layers of that pin in turn. The comparison must also pass on
the level's own abstract with its outline cut by 1 um at the east and north
edges, and must list that outline. The pins of those edges move in with
them, and every other pin shape moves by the same share of 1 um as its
centre's share of the outline, so the order is kept and the supply stripes
stay inside. The inputs and logs of these cases stand in
``build/handoff/<level>/check_2_0``. A view that cannot be read fails the
target.

17.2 Results of release 3.0
---------------------------

``make handoff`` and ``make handoff-compare`` ran on release 3.0 (commit
4d7b1e1, the manifests name it) in the build of its release run (run 23).
Every view was read back, and the timer repeated sign-off's worst setup and
hold within 0.22 ps at both levels. The comparison with release 2.0, rebuilt
from 0412c45 and checked against its record, passed at both levels: every
pin keeps its direction, use, layers, edges and place in the order along its
edge. The pins moved along their edges as listed below.

========= ====== ===== ================== ===================== ================
Level     Edge   Pins  Edge place (um)    Shift along edge (um) Pin moved most
========= ====== ===== ================== ===================== ================
txs_tile  west   4     0                  -0.240 to -1.872      scan_in[3]
txs_tile  east   4     62.964 to 61.992   -0.240 to -1.872      scan_out[3]
txs_tile  south  97    0                  -0.048 to -0.960      smp_data[95]
txs_tile  north  64    62.640 to 60.480   -0.048 to -0.960      sym_data[23]
txs_top   west   194   0                  -0.096 to -4.320      sym_data[191]
txs_top   east   769   358.56 to 349.92   -0.048 to -4.320      smp_data[767]
txs_top   south  70    0                  -4.320 to -8.352      scan_out[7]
========= ====== ===== ================== ===================== ================

Three of the top's west pins and five of its east pins keep their places.
The supply pins inside the outlines moved with the grid. Every Liberty
arc changed. The largest changes at SS are given below, and
``build/handoff/<level>/compare_2_0.txt`` lists them all.

========= ======================================= =================
Level     Arc                                     Change at SS
========= ======================================= =================
txs_tile  clk max_clock_tree_path                 +11.1 ps
txs_tile  clk -> smp_data rising_edge             up to +50.4 ps
txs_tile  clk -> sym_data setup_rising            down to -51.1 ps
txs_tile  clk -> sym_data hold_rising             up to +48.8 ps
txs_tile  cell area                               -11.7 um2
txs_top   mgmt_clk min and max_clock_tree_path    -54.8 and -47.6 ps
txs_top   clk -> smp_data rising_edge delay       down to -434.6 ps
txs_top   mgmt_clk -> mgmt_rd_en setup_rising     +229.7 ps
========= ======================================= =================

The tile's changes follow its clock tree, which is 17.6 ps later at SS in
sign-off (run 23): its outputs leave later and its inputs are captured
later. The parent's timing must be closed again on the new views.

17.3 Integration notes
----------------------

- The parent floorplan places the module again in its smaller outline. The
  release 3.0 abstract gives the new pin places, and the comparison lists
  how far the pins of each edge moved.
- The pins keep their order along each edge, so the wires to the module
  keep their order as well, and each ends where the release 3.0 abstract
  puts its pin.
- Every view of both levels must be replaced, as for release 2.0.
- The top's bumps are laid again on the 50 um grid over the new outline:
  8 VDD, 4 VDD_SW over tiles 4 to 7 and 16 VSS, 28 in all as before, with
  the feed points of ``bumps.toml`` of the power-grid stage.
