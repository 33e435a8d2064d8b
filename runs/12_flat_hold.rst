.. ==========================================================================
.. 12_flat_hold.rst
.. Worst hold paths of the flat timing at FF
.. ==========================================================================

=========================================
Run 12: Flat Hold at FF
=========================================

The flat timing check (``make netlist-timing``) times the top netlist with
the eight tile netlists linked in and the parasitics of both levels, in every
mode at SS and FF. On the sign-off layouts it passes with +4.1 ps of hold at
FF, where the tile alone has +9.8 ps and the top with the tile's Liberty
+11.0 ps. This run finds the paths behind that figure.

The netlists and parasitics are those of the sign-off runs of both levels.
Their sources are those of commit f5a55a9 (the ``inputs`` of
``build/signoff/txs_top/report.json`` and of the tile's report match that
commit). The top of commit d0c62b2, which the README picture shows, has not
been through sign-off and was not timed here. The check ran with
``NETLIST_THREADS=4`` in 48 s, and ``scripts/flat_timing.tcl`` now writes the
five worst hold paths of each mode into its report
(``build/netlist/timing/FF.txt``).

12.1 Worst paths
================

The five worst flat hold paths at FF are listed below. The modes func,
func_sw_off and shift give the same five. The last column is the top's
sign-off slack at the same endpoint, from
``build/signoff/txs_top/timing/func/FF/sta.tsv``.

============== ====================================== ========== ==========
Startpoint     Endpoint                               Flat (ps)  Top (ps)
============== ====================================== ========== ==========
sym_cfg        ``u_ingress.packet_bist$_SDFF_PP0_``   4.1        13.7
sym_cfg        ``u_ingress.packet_resume$_SDFF_PP0_`` 5.7        15.3
sym_cfg        ``u_ingress.packet_mode$_SDFF_PP0_``   6.0        15.6
sym_data[12]   ``u_ingress.word_data[12]$_DFF_P_``    6.6        16.2
sym_data[13]   ``u_ingress.word_data[13]$_DFF_P_``    9.1        18.7
============== ====================================== ========== ==========

All five run from a symbol port into P1, through the packet decode
(``sym_cfg``) or straight into the word register (``sym_data``). None of
them crosses a tile pin. The worst path inside a tile follows at +9.8 ps
(the scan input of ``u_shaper.g_lane[7].partial[33]`` in every tile), which
is the tile's own figure, and the worst path of ``mgmt_clk`` at +11.0 ps,
which is the top's.

The worst path is given below, in ps at FF. Each delay includes the wire
into the cell. The launch clock is the clock path of the input delay's
reference pin, a register in tile 5.

=============================================================== ======= ======
Point                                                           Delay   Time
=============================================================== ======= ======
clk (in)                                                        1.8     1.8
clkbuf_0_clk (BUFx12f)                                          12.9    14.7
clkbuf_leaf_0_clk (BUFx16f)                                     32.8    47.5
u_upper_clock_gate.u_icg (ICGx1)                                19.9    67.4
clkbuf_0__04385_ (BUFx10)                                       17.9    85.3
clkbuf_leaf_0__04385_ (BUFx16f)                                 31.5    116.8
u_tile5/clkbuf_0_clk (BUFx16f)                                  24.6    141.4
u_tile5/clkbuf_2_2_0_clk (BUFx12f)                              23.0    164.4
u_tile5/clkbuf_4_8__f_clk (BUFx3)                               16.0    180.4
u_tile5/clkbuf_leaf_34_clk (BUFx10)                             19.7    200.1
reference pin ``u_tile5/u_shaper.g_lane[6].partial[30]/CLK``    3.0     203.2
input external delay                                            0.0     203.2
sym_cfg (in)                                                    3.2     206.4
input23 (BUFx2)                                                 17.2    223.6
_17268_ (AND2x2)                                                16.6    240.2
_17287_ (AND3x1, LVT)                                           14.2    254.4
_17289_ (AND4x1, LVT)                                           9.6     264.0
``u_ingress.packet_bist/D``, data arrival                       0.0     264.1
capture clock at ``u_ingress.packet_bist/CLK``, 9 buffers       243.9   243.9
clock uncertainty                                               8.0     251.9
clock reconvergence pessimism                                   0.0     251.9
library hold time                                               8.0     260.0
slack                                                                   4.1
=============================================================== ======= ======

Launch and capture share ``clk`` and its first two buffers, 47.5 ps early
and 54.8 ps late. The timer gives no reconvergence credit on a path that
starts at a reference pin, so 7.3 ps of pessimism stays in the port paths.
This was seen in the flat run and in the session of the top with the tile's
Liberty of section 12.2, where paths between registers get the credit.

12.2 Cause
==========

The symbol ports are budgeted from the mean clock arrival. The constraints
take ``at_mean_arrival clk``, which sets the input delay against the clock
pin of the register nearest the mean arrival of all registers of ``clk``,
macros excluded. In the top's sign-off the tiles are macros, so the mean
covers the top's 2,896 registers on ``clk``. In the flat netlist the tiles'
19,672 registers join them, and the mean moves to the tiles' clock arrival.
The table below gives both, with the early arrivals of the two reference
pins taken in the flat session.

============================= ========== =============================================== ========= ========
Analysis                      Mean (ps)  Reference pin                                   Early     Worst
                                                                                         (ps)      (ps)
============================= ========== =============================================== ========= ========
top sign-off                  229.3      ``u_egress.smp_data[755]/CLK``                  212.9     13.7
flat                          220.1      ``u_tile5/u_shaper.g_lane[6].partial[30]/CLK``  203.2     4.1
============================= ========== =============================================== ========= ========

The data path and the P1 capture clock are the same in both. Only the launch
moves, by 9.7 ps, so every input port loses that much hold in the flat run.
Setup gains 8.6 ps, the difference of the late arrivals (237.1 and
245.7 ps). The five paths of section 12.1 differ from sign-off by
9.6 ps each, which is that shift after rounding. A session of the top with
the tile's FF Liberty in the layout tool picked
``u_status.core_snapshot[77]/CLK`` (early 212.5 ps) as reference and gave
13.5 ps on the worst path, against sign-off's 13.7 ps.

12.3 Tile pins and the Liberty model
====================================

The worst flat hold at each kind of boundary is listed below, with the slack
that the top gives with the tile's FF Liberty where the same path exists
there.

=============================== ============================================================ ======= ======
Boundary                        Worst flat path                                              Flat    Top
=============================== ============================================================ ======= ======
top register into a tile        ``u_tap_engine.tap_swap[0]`` to ``u_tile0/swap_stage[1]``    62.8    62.3
                                (``tap_swap``)
tile into a top register        ``u_tile7/u_preemph.g_lane[11].lane_sample[1]`` to           33.1    34.0
                                ``u_egress.smp_data[761]`` (``smp_data[89]``, clamp)
tile into a tile                ``u_tile2`` scan output to ``u_tile3`` scan input            65.4
top port into a tile            ``scan_in[2]`` to ``u_tile0`` scan input                     10.7    19.9
inside a tile                   ``u_tile4/u_shaper.g_lane[7].partial[31]`` to                9.8     9.8
                                ``partial[33]``
=============================== ============================================================ ======= ======

The symbol inputs have at least 64.4 ps (``sym_data[1]`` of tile 0), the
other tile inputs at least 66.3 ps and the tile's ``smp_valid`` 180.5 ps.
The ``scan_in`` path is a port path and moves with the reference as in
section 12.2.

The Liberty model folds the tile's clock insertion, the first register's
hold time and the path from the pin to that register into one hold check at
the pin. For an output it folds the insertion, the clock to output and the
path to the pin into one arc. The table below sets the model against the
flat paths through ``sym_data[1]`` of tile 0 and ``smp_data[89]`` of tile 7,
in ps at FF. The input is captured on the late clock and the output launched
on the early one.

====================================== ========== ========== ========== ==========
Item                                   Input,     Input,     Output,    Output,
                                       flat       Liberty    flat       Liberty
====================================== ========== ========== ========== ==========
clock at the tile's clk pin            144.2      143.1      121.7      120.9
clock insertion to the register        92.9                  79.3
register hold time, clock to output    8.0                   34.2
pin to register, register to pin       48.7                  15.0
hold check or arc at the pin           52.2       54.0       128.5      130.3
required or data time at the pin       197.0      197.8      250.2      251.2
slack                                  64.4       63.9       33.1       34.0
====================================== ========== ========== ========== ==========

The model is within 1 ps of the flat path at both pins, 0.8 ps pessimistic
at the input and 1.0 ps optimistic at the output, against margins of 64 ps
and 33 ps. Part of the difference is the clock pin itself, which the model
loads with its Liberty capacitance and the flat netlist with the tile's
clock net. The hold buffers inside the tile (``hold1874`` and ``hold2107``
on ``sym_data[1]``) are part of the flat path and of the model alike.

12.4 Conclusion
===============

The flat hold of +4.1 ps is set by the top's symbol ports into P1, not by a
tile boundary, and the tile's Liberty does not hide it. The drop from
+13.7 ps comes from the reference of the port budget, which the flat run
takes among the tiles' registers. The specification budgets the ports from
the mean arrival at their registers, so the top's sign-off figure, whose
mean leaves the tiles out, is the closer of the two. No layout change is called for. The flat check could take
the top's reference pin, so that its port paths are judged against the same
budget as sign-off. That was not done here, and the verdict logic of
``flat_timing.tcl`` is unchanged.

12.5 Not checked
================

Only FF was traced. At SS the flat report gives +21.7 ps on the same
``sym_cfg`` path, which was not decomposed. The Liberty comparison covers
the two pins above, and the other pins only by their worst slack. The
sign-off parasitics of each level are one extraction written three times
(SS, TT and FF are the same file), so the corners differ only in their
cells, in the flat run and in sign-off alike.
