.. ==========================================================================
.. specification.rst
.. Design specification of the ASARUM-TXS transmit shaper
.. ==========================================================================

================================
ASARUM-TXS Design Specification
================================

1 Design
========

ASARUM-TXS sends two digital subcarriers of 16.2 GBd DP-16QAM. Each of its
eight dimensions (subcarrier, polarization, I or Q) is one real PAM4 stream of
12 symbols per 740.7 ps cycle, so 12 x 1.35 GHz = 16.2 GBd. Each dimension is
served by one tile, ``txs_tile``, hardened once and placed eight times. The
top, ``txs_top``, holds the tiles, the in-band configuration path, two
256 x 128 tap SRAMs with memory BIST, the power sequencer of the switched
supply VDD_SW, and the clamps at the outputs of tiles 4 to 7.

A tile precodes its 12 symbols, shapes them with a 12-tap time-compressed
root-raised-cosine FIR on the four-level alphabet, and applies a 3-tap
pre-emphasis FIR for the DAC roll-off. Each output is one 8-bit sample per
symbol. The ports, packets, status registers and the rules where requests
meet are given in the interface specification. This document gives the
arithmetic, the pipeline, and the physical plan.

The lane count is the parameter ``LANES`` of ``txs_tile``. It stays at 12,
because only 12 gives the 192-bit symbol bus, the 768-bit sample bus and
16.2 GBd a dimension.

Release 4.0 is the same design closed at a core clock of 666.6 ps, which
gives 18.0 GBd a dimension (section 14).

2 Arithmetic
============

2.1 Precoder
------------

Symbols d[n] are unsigned (0 to 3). The mod-4 partial-response precoder
computes b[n] = (d[n] - b[n-1]) mod 4, across the 12 lanes of a word in lane
order and from word to word. Within one word, with b[-1] the last precoded
symbol of the previous symbol word, lane i is::

    b[i] = (P[i] + (-1)^(i+1) b[-1]) mod 4,   P[i] = sum over j <= i of (-1)^(i-j) d[j]

so even lanes subtract the carried symbol and odd lanes add it. The carry to
the next word is b[11] = P[11] + b[-1]. The precoded symbol maps to the
amplitude a = 2b - 3, so b = 0, 1, 2, 3 give a = -3, -1, +1, +3. The carried
b resets to 0.

2.2 Shaper
----------

The shaper forms, for each symbol n::

    acc[n] = sum for k = 0..11 of h[k] a[n-k]

with the 8-bit signed taps h[k] of the active set. Each term is h or 3h,
negated when a is negative, so no multiplier is needed. The symbol history
holds the 11 amplitudes of the previous symbol word and resets to 0 (no
contribution). The magnitude of acc reaches at most 12 x 3 x 128 = 4608, and acc + r(s) needs 16 bits. The
sample is::

    y[n] = sat8((acc[n] + r(s)) >> s),   r(s) = 0 if s = 0, else 2^(s-1)

where >> is an arithmetic shift (rounding toward minus infinity after the
rounding constant is added), and sat8 limits to -128..127.

2.3 Pre-emphasis
----------------

The pre-emphasis output is::

    z[n] = c[0] y[n] + c[1] y[n-1] + c[2] y[n-2]
    out[n] = sat8((z[n] + r(p)) >> p)

with the signed 8-bit taps c and the shift p of the active set. The magnitude
of z reaches at most 3 x 128 x 128 = 49152, and z + r(p) reaches 65536 at
p = 15, so it needs 18 bits. The sample history holds the
last two samples y of the previous symbol word and resets to 0.

2.4 Tap sets
------------

Every sample is computed with one whole tap set (h, s, c, p). A swap takes
effect from one word on; that word and all later ones use the new set in every
field, while the history they use is whatever the earlier words left.

3 Tile pipeline
===============

The tile has eight register stages. The table below gives the work between
each stage and the one before it.

===== ========================================================================
Stage Work
===== ========================================================================
T1    input registers of ``sym_valid``, ``sym_data`` and ``tap_swap``
T2    precoder as a 12-lane prefix over d with the carried b[-1]; b to a
T3    term selection (h or 3h, sign) for the 144 terms, with the previous
      word's 11 amplitudes, and the carry-save tree down to two rows (five
      levels; two up to release 1.3)
T4    offset row with the rounding constant folded in, its carry-save
      level, and the carry-propagate add
T5    shift and saturation to y
T6    pre-emphasis partial products with two samples of history, and their
      carry-save tree
T7    carry-propagate add
T8    shift and saturation into the output register
===== ========================================================================

Histories advance only on symbol words. The carried precoder state is a 2-bit
register whose loop is one modulo-4 addition. The values 3h are computed when
a beat is written into the shadow registers, so both copies hold h and 3h. The
shadow and active registers are clock-gated, because they change only on a
beat or a swap. The swap flag travels with its word, and each field of the
active set is copied from the shadow when the flag reaches the stage that uses
it: h and 3h at T3, the offset row of the shaper tree (r(s) - 3 sum h) at T4,
s at T5, c and the offset row of the pre-emphasis tree (r(p) and the Booth
corrections) at T6, and p at T8. A beat written in the same cycle as the
swap belongs to the new set, and beats in the 8 cycles after it are ignored.

4 Top pipeline
==============

The top registers the symbol bus once at the west edge (P1) and the samples
once at the east edge (P2). The latency from ``sym_data`` to ``smp_data`` is
P1 + T1..T8 + P2 = 10 cycles in all eight dimensions, against the limit of 12.
The packet decoder reads P1. The valid of a symbol word and the swap flag are
decoded from the port before P1, so that only register outputs drive the long
wires to the tiles.

The decoder registers the outcome of each packet at the edge after P1, and
the drop count, its reason and STATUS.drop_error take that outcome one edge
later. A refusal and a CLEAR (opcode 7) share this path, so both act at the
second edge after the packet is sampled and in the order of the packets. The
ingress flags opcodes 7 to 15 with one register, and bit 3 of the word in P1
tells CLEAR from the reserved opcodes 8 to 15.

The core clock reaches the tiles as it reaches P1 and P2, so the top's clock
tree balances the tiles' own insertion delay, which their Liberty views
carry, against P1 and P2. Otherwise the P1-to-tile and tile-to-P2 paths lose
that delay.

5 Size
======

The plan estimated 35,000 cells a tile and 22,000 at the top. Trial
synthesis at full size (run 01 in runs/) gave about 16,300 cells a tile and 10,500 at
the top, because the shaper's terms reduce to rows of 0, 2h, 4h and 6h with
one constant offset row, and the pre-emphasis uses Booth digits computed
once per tap set. These counts are the planned sizes from now on. The locked
ceilings (70,000 and 44,000 cells) are unchanged, and LANES stays 12.

6 Clocks and resets
===================

The clocks are listed in the table below.

========== =========== ==============================================================
Clock      Period      Use
========== =========== ==============================================================
clk        666.6 ps    datapath, decoder, tap engine, BIST, status capture
mgmt_clk   6.4 ns      power sequencer, status registers, regulator handshake
both       10 ns       scan shift (mode shift)
========== =========== ==============================================================

Release 3.0 clocks ``clk`` at 740.7 ps; release 4.0 closes it at 666.6 ps
(section 14).

The two functional clocks are asynchronous. Every signal between them is a
level through a two-flip-flop synchronizer (the wrapper ``txs_sync``), and
the 355-bit status snapshot is held stable in the core domain by a
request and acknowledge handshake while the management domain samples it.
The clock of tiles 4 to 7 passes one clock gate (``u_upper_clock_gate``),
which the sequencer stops while VDD_SW is off and scan_en enables.

Both reset pins pass a two-flip-flop synchronizer of their own clock. Inside,
every reset is synchronous, because the kit has no scan flip-flop with an
asynchronous reset.

7 Timing budgets
================

A stage at SS, 0.63 V and 100 C has 666.6 ps. The budget for logic and wire
follows from the items below, with RVT scan flip-flops (section 14.1 derives
it from Liberty, with LVT flip-flops and at release 3.0's 740.7 ps too).

=================================== ==========
Item                                ps
=================================== ==========
period                              666.6
setup uncertainty                   -22
5% derate on the launch path        about -29
scan flip-flop clock to output      about -106
scan flip-flop setup                about -33
logic and wire                      about 477
=================================== ==========

The ports are budgeted from the mean clock arrival at their registers. The
symbol inputs leave 666.6 - 300 - 22 ps to reach P1, and P2 has
666.6 - 330 - 22 ps to drive the sample outputs, so both port registers sit at
the edges that carry the pins. Management ports have 3.2 ns of 6.4 ns. In
shift every port has 3.2 ns of the 10 ns clock. The tile's constraints give
the top 460 ps for symbols, 370 ps for reset and the tap bus, which pass
logic before their first register, 480 ps for scan inputs and 500 ps for
samples and scan outputs (section 14.2).

8 Floorplan
===========

The top is 349.92 um by 174.96 um, 2:1, and holds eight tiles of 61.992 um
by 60.480 um. The tiles stand in two rows of four, tiles 0 to 3 in the south
row in R0 and tiles 4 to 7 in the north row in MX, so the north row is the
VDD_SW region and both rows face the middle channel with their symbol and
tap pins. Over a tile the top routes only on M7, which is vertical, so all
east-west traffic of the top runs in the channels and strips.

Every figure below is computed by the floorplan scripts from the LEF views.
Measured figures are those of the development build of release 3.0 (run 22).
Releases 1.0 to 2.0 had a tile of 62.964 um by 62.640 um and a top of
358.56 um by 179.28 um. The specification's limits on die area are
3,800 um2 for the tile and 62,800 um2 for the top.

8.1 Tile outline
----------------

The tile's core is set by its rows and sites (``CORE_ROWS`` and
``CORE_SITES`` of the tile's flow settings) and is not sized from the
netlist. Release 3.0 sizes it from the placed cell area of release 2.0's
tile, 2,606 um2 with every placed cell counted (2,586.3 um2 of cells and
20.0 um2 of taps), at 72% placed utilization, which asks for about
3,619 um2 of core. The core is kept near square, because the tile's height
sets the top's.

The outlines of both releases are compared below.

===================== ===================== =====================
Item                  Release 2.0           Release 3.0
===================== ===================== =====================
Rows                  228                   220
Sites per row         1,146                 1,128
Core                  61.884 x 61.560 um    60.912 x 59.400 um
Die                   62.964 x 62.640 um    61.992 x 60.480 um
Die area              3,944 um2             3,749 um2
Placed, 2.0's cells   68.4%                 72.0%
===================== ===================== =====================

The row count is not free. The north row is mirrored, so its M4 pins lie on
the top's 0.048 um tracks only at some heights, and the floorplan script
moves the row down by whole rows until they do. A tile whose row count is
2 mod 4 (218, 222 or 226 rows) moves the north row four rows down and leaves
a middle channel of 10.80 um, where 220 or 224 rows keep 11.88 um.
Of these, 220 rows keep the top at 174.96 um, while 224 rows give a die
61.56 um high, which takes the sum of section 8.2 to 175.12 um and the top
one grid step higher. The 1,128 sites then give the area.

The placed tile of run 22 stands at 71.8%, inside the floorplan check's band
of 71 to 73%, where release 2.0's stood at 68.4% in the outline held from
release 1.3. This closes ``tile-utilization`` (section 13.3).

8.2 Top outline
---------------

The floorplan script sums the settings of the strips and the middle channel
with two tile heights, snaps the sum up to the die grid of 2.16 um, and
takes twice the height as the width. The sum is given below.

======================== ============
Item                     Height (um)
======================== ============
South strip              24.00
Two tile rows            120.96
Middle channel           12.00
North strip              16.00
Sum of the settings      172.96
Die, snapped             174.96
======================== ============

The die of 349.92 um by 174.96 um covers 61,222 um2, 4.8% less than the
64,283 um2 of release 2.0. The script sums the settings and not the strips
that the alignment of the macros leaves, so the measured regions of section
8.3 differ from the settings.

That height is also the floor. SRAM A stands at the south edge of the core
and SRAM B at the north edge, and aligning both to the M4 tracks moves them
toward each other. At 174.96 um they stand 2.40 um apart, against two halos
of 1.08 um. One grid step lower, at 172.80 um, the gap falls to 0.24 um and
the halos overlap by 1.92 um, which the placer does not report. The
floorplan script therefore fails when the SRAMs stand less than two halos
apart. It is seen to fail with a north strip of 15.84 um, which
takes the die to 172.80 um.

The width must also hold the west margin's least width. That is the pin
column of 8 um, an SRAM of 16.72 um with a 4 um halo on each side, and a
logic column that holds every standard cell of the top at the placement
density of 0.60 over the summed height. Where half of the die's least width
(that margin, the tile columns and the east margin) exceeds the sum, the
script widens the strips to match before the snap. With 1,814.9 um2 of
standard cells after the scan swap, the least west margin is 50.208 um and
the least height 170.338 um, so the rule does not bind. It would move the
die one grid step up, to 177.12 um, once the synthesized top cells with
their scan growth reach about 2,770 um2.

8.3 Regions
-----------

The regions are listed below with their measured sizes. Every channel
between tiles is at most 12 um wide, which ``make top-check`` verifies.

================ ============ ================================================================
Region           Size         Contents
================ ============ ================================================================
West margin      59.616 um    symbol pins and P1, SRAM A (south) and SRAM B (north) in MY
                              with their pins toward the tiles, decoder, tap engine, BIST
Column channels  7.992 um     vertical wires only (no rows)
Middle channel   11.880 um    192 symbol bits and the two tap buses
South strip      23.760 um    samples of tiles 0 to 3, management logic, management and
                              test pins, core clock pin at the centre
North strip      18.360 um    clamps at the pins of tiles 4 to 7, their 384 sample bits
East margin      18.360 um    P2 and the sample pins
================ ============ ================================================================

Against release 2.0 the west margin narrows from 64.368 um, the east margin
from 18.684 um, and the column channels widen from 7.884 um. The strips and
the middle channel keep their sizes.

8.4 Routing tracks
------------------

East-west wires in the channels and strips run on M4 (0.048 um pitch) and
M6 (0.064 um pitch). The tracks of a region are its height in whole pitches
of each layer, which gives the 437 tracks of the 12 um setting of the middle
channel (250 and 187). The table below gives the tracks of the measured
regions against the nets that cross them.

================ ======== ===== ===== ====== =======================================
Region           Height   M4    M6    Tracks Nets
================ ======== ===== ===== ====== =======================================
Middle channel   11.88 um 247   185   432    about 280, mostly the 192 symbol bits
                                             and two 36-bit tap buses
South strip      23.76 um 495   371   866    384 sample bits, management logic
North strip      18.36 um 382   286   668    384 sample bits through the clamps
================ ======== ===== ===== ====== =======================================

A middle channel of 10.80 um would offer 393 tracks (225 and 168). The
channel is 11.88 um rather than the 12 um setting because the mirrored
north row aligns to the widest gap within the setting that puts its pins on
the tracks (section 8.1).

9 Power
=======

The static IR limit is 3% at 1.25 times full-rate random-symbol power, that
is 2.4% at full-rate power, which sign-off measures. The drops of the two
levels add. From release 2.0 the tile takes 0.8% and the top 1.6% on each
rail, where releases 1.0 to 1.3 split them 1.4% and 1.0%. The tile drops
0.400% at full rate (run 19), while the top's VDD_SW drop of 0.892% over the
whole workload run of release 1.3 comes to more than 1.0% at full rate, so
0.6% moves to the top and the sum stays 2.4%. The plan counted each SRAM at
3 mW.

Sign-off averages power, and computes the drop of each rail, over a window
of the workload run, the same at both levels:

========================== ====================================================
Item                       Value
========================== ====================================================
Window                     2,250 ns to 3,250 ns of the run (1,350 cycles)
Stream at full rate        1,500 symbol words, 2,155.4 ns to 3,266.5 ns
Left out                   start-up (resets, tap loads, the off-on cycle of
                           reset through the 256-cycle WAKE), the first 95 ns
                           and last 16 ns of the stream, the drain and tail
========================== ====================================================

The stream times are the testbench's MEASURE window of the workload run on
the RTL, read at the symbol inputs. The window starts after the pipeline has
filled and ends before the last symbol word, so every register and wire of
the datapath toggles at the rate of random symbols throughout. It was set
once, before any change of release 2.0, and is never moved. Releases 1.0 to
1.3 averaged over the whole run, 1,973 ns at 1.2 and 3,509 ns at 1.3, so
their figures are not full-rate figures and fell with the longer start-up of
1.3 though no cell changed. Sign-off's note of the window reads "activity is
counted from 2250 to 3250 ns of the run's 3509.44" at both levels.

Sign-off counts each SRAM, in its power figure and in the drop analysis of
VDD and VSS, with the power that its Liberty model gives in the workload
(3.76 mW) plus the 3.0 mW of ``power.macro_mw`` in the top's limits, so with
6.76 mW. In the release run of commit ca6b495 the two SRAMs take 13.5 mW of
the top's 106.1 mW. The SRAM model is typical only, so the SRAM power, the
top's power and its drop are estimates.

The tile has M1 and M2 rails and M5 and M6 straps every 5.4 um, with its
supply pins on M6.

The top's grid is described in the table below. M8 and M9 run over the
whole die, because a rail that stopped at a tile's halo would reach the
strips only from their ends, and each of their bands carries the rails that
draw current under it, in proportion to that current (run 13). VSS is shared
and joined in metal.

======== ============================ =====================================================
Layer    Straps                       Purpose
======== ============================ =====================================================
M1, M2   rails on every row           cells
M5, M6   pairs every 5.4 um           cells of the margins, strips and channels
M7       pairs every 5.4 um; over     the tiles' M6 supply pins (VDD_SW and VSS over tiles
         the tiles every 3.6 um       4 to 7)
M8       2.0 um at 3.0 um pitch       south strip and row, middle channel, north strip: VDD
                                      and VSS in turn, in a band each; north row: VDD_SW,
                                      VSS, VDD_SW, VSS, VDD
M9       2.0 um at 3.0 um pitch       margins: VDD and VSS in turn; tile columns:
                                      VDD, VSS and VDD_SW
======== ============================ =====================================================

Each band starts one strap pitch (3.0 um) after the last strap of the band
before it, on M8 and on M9, because the grid generator drops the first
strap of a band that starts closer than that. The middle channel has an M8
band of its own that ends at the north row, so that the repeaters in the
channel reach VDD on M8 and not through M6 from the margins.

On M9 the tile columns' band ends with the group that covers the east edge
of the last column, which takes 31 groups. The east margin then holds a band
of its own, two groups of VDD and VSS, as the west margin does, for the P2
registers there. In release 3.0 the tile columns' band ran on to the tiles'
halo in 32 groups, and the margin kept only that band's last group (VDD, VSS
and VDD_SW) in its west 8.5 um. The top's worst VSS drop lay at the
margin's north end (run 23).

The power-grid stage lists the M8 straps that lie wholly in the south
strip, the middle channel and the north strip, and the M9 straps that lie
wholly in the west and east margins. It fails where one of these regions
lacks a VDD or a VSS strap. M8 holds 20 VDD, 24 VSS and 8 VDD_SW straps,
and M9 holds 41, 41 and 31. The straps of each region are given below, with
the span measured from the die's south edge on M8 and from its west edge on
M9.

====== ================ =================== ===== ===== ======
Layer  Region           Span (um)           VDD   VSS   VDD_SW
====== ================ =================== ===== ===== ======
M8     South strip      1.080 to 23.760     4     3     0
M8     Middle channel   84.240 to 96.120    1     2     0
M8     North strip      156.600 to 173.880  1     1     0
M9     West margin      1.080 to 59.616     9     9     0
M9     East margin      331.560 to 348.840  2     2     0
====== ================ =================== ===== ===== ======

Wherever a row ends at a core edge or a macro halo and the 5.4 um pitch
leaves the nearest pair more than 1.5 um away, one more M5 or M6 pair stands
0.6 um inside the row end. The M5 pitch is aligned so that a pair stands
0.6 um inside the rows that start at the SRAMs' halo. Without these, the
cells at a row end draw along 5 um of M1 and M2 rail, and the clock buffers
there dropped up to 1.27%.

Twenty-eight 16 um bumps stand in four rows on a 50 um pitch. The even rows
are centred on the die, and the odd rows end at the middle of the east
margin, so that a column falls there (15.78 um east of the even rows'
columns in release 3.0). Each tile has a bump of its own supply near its
centre (VDD_SW for tiles 4 to 7), the other bumps over the tiles are VSS,
the east band takes VDD and VSS in turn, and the west margin alternates VDD
and VSS. Sign-off feeds each rail at the M9 straps under its pads, and the
power-grid stage fails on a bump with no strap of its rail under the pad.
The bumps and their feed points are given below.

======== ===== ===========
Rail     Bumps Feed points
======== ===== ===========
VDD      8     98
VDD_SW   4     48
VSS      16    168
======== ===== ===========

10 Test
=======

Each tile has four scan chains of about 615 flip-flops, stitched by location.
The scan flip-flop (SDFH) has only an inverting output, so a chain of odd
length inverts its data. The top joins the tiles' chains tile to tile in
chains 0 to 7, the north row's through the clamps, and has its own chains 8 to
10 on clk (960 flip-flops each) and chain 11 on mgmt_clk (411). Synchronizer
flip-flops and the spare flip-flops of section 11 are on no chain. These
lengths hold up to release 1.3, and measure P1 shortens the tile's chains in
release 2.0 (section 13.3).

11 Spare cells and revision code
================================

Release 1.2 is an all-layer revision of both levels, built from RTL. Once
its masks are made, a fix may change metal and vias only. Spare cells at
both levels give such a fix its gates, and the revision code in the ID
register (section 11.6) lets a metal-only fix change the value that
firmware reads.

11.1 What a fix is likely to touch
----------------------------------

At the top, the logic that decides behaviour rather than carrying data: the
command decoder (packet decode, refusal reasons, the drop statistics), the
status registers and their copy into the management domain, the tap engine
(reload sequence and tap buses) and the power sequencer (handshake, waits
and time-outs). In the tile, the tap registers (active and shadow sets, the
swap guard) and the pre-emphasis control. The fixes that such logic needs
are of a few kinds: invert or gate a condition, add a term to a decode,
select between two values, delay or hold a flag by one cycle, and tie an
input to a constant.

11.2 Cluster
------------

Spare cells stand in clusters, each with the mix below, which gives every
kind of fix in section 11.1 at least one gate. Areas are those of the kit's
LEF.

================= ===== ========= =================================================
Cell              Count um2 each  Use in a fix
================= ===== ========= =================================================
INVx2             2     0.0583    invert a condition; with AO22x1, a multiplexer
BUFx2             1     0.0729    repeat or delay a signal
NAND2x1           1     0.0875    gate or decode
NOR2x1            1     0.0875    gate or decode
AND2x2            1     0.0875    gate or decode
OR2x2             1     0.0875    gate or decode
XNOR2x1           1     0.1750    compare; with an inverter, XOR
AOI21x1           1     0.1166    and-or term of a decode
OAI21x1           1     0.1166    or-and term of a decode
AO22x1            1     0.1312    two-input multiplexer with one inverter (the kit
                                  has no multiplexer cell)
DFFHQNx1          2     0.2916    delay or hold a flag by one cycle
TIELOx1           1     0.0437    drives every spare input of the cluster
TIEHIx1           1     0.0437    a constant one for a fix
================= ===== ========= =================================================

A cluster holds 15 cells and 1.750 um2. Its cells are placed together and
its centre is the centre of the box around them.

11.3 Reach and count
--------------------

The reach of a level is the largest straight-line distance from the centre
of one of its registers (every flip-flop but the spares themselves) to the
centre of the nearest cluster. It is at most 20 um in the tile and 40 um in
the top's standard-cell regions. For flip-flops it is measured by clock:
every register lies within the reach of a cluster with a spare flip-flop on
its own clock, so that a fix that delays a flag by a cycle stays in its
domain. The number of clusters follows from the reach and
the floorplan, not from an area quota. The flow places clusters for a reach
4 um (tile) and 8 um (top) shorter than the limit, which leaves room for the
spread of a cluster's cells in legalization and for registers that move
after the spares are placed; the spare check (section 11.7) measures the
reach on the final layout.

- Tile: the clusters stand on the smallest grid of columns and rows over the
  core whose farthest core point lies within 16 um of a grid point. The core
  of 61.884 by 61.560 um gives 3 by 3 = 9 clusters (2 by 3 would leave its
  corners 18.6 um away). Their 15.75 um2 are 0.41 points of the core's
  3,809.6 um2. Release 1.1's placed tile stands at 72.2 %, so the placed tile
  of 1.2 is expected at about 72.6 %, inside the floorplan check's band of
  71 to 73 %. Release 2.0's placed tile stands below that band (section
  13.3), and release 3.0's is back inside it (section 8.1). The core of
  release 3.0, 60.912 by 59.400 um, keeps the grid of 3 by 3, whose
  farthest core point lies 14.2 um from a grid point (run 22).
- Top: one cluster first at the centre of the registers of each of the
  decoder, the status registers, the tap engine and the power sequencer,
  moved to the nearest free place in the standard-cell rows; then one more
  at a time, each at the register that brings the most registers within
  32 um of a cluster, until every register is. The count comes from the run
  (about 20 on release 1.1's placement, some 35 um2, 0.05 % of the die).
  A cluster with registers of both clocks within 32 um carries one spare
  flip-flop on each clock, otherwise both on the one clock. The placement
  repair after the clusters can move a register well away from them (one
  of release 3.0's went to 51.5 um), so once it has run, each register
  still beyond 32 um of every cluster gets a cluster at its own place,
  farthest first. Release 3.0 has 18 clusters, one of them added so (run 23).

A spare gate adds its own delay and the wire to and from the cluster. From
the kit's tables at SS and the platform's wire estimate, a NAND2x1 placed
40 um from its source and load adds about 90 ps against a gate beside them,
and about 40 ps at 20 um. A fix on a path with less slack than that needs a
nearer cluster or is not possible in metal, and its record must time it.

11.4 Connections
----------------

- Every spare input, flip-flop D pins included, is on the cluster's
  TIELOx1, never on a rail: the tie cell keeps the rail off the gate oxide
  and gives a fix one net to take the input from, where a rail would have to
  be cut. Every spare output loads nothing, so that spares add no load and
  no wire that a fix would have to cut first.
- Spare flip-flops are clocked from the ungated root of their level's
  clock tree, reached from the clock port through buffers and inverters
  alone, never behind a clock gate (a gated branch runs only while its gate
  is open, and the branch of tiles 4 to 7 stops in 100G). The tile's spares
  take clk, and the top's take clk or mgmt_clk as section 11.3 gives. With D
  tied they are timed as every register is (no
  path ends at a constant D), hold a known value after the first clock edge,
  and need no exclusion from sign-off's constrained and clocks checks, the
  four-state off-on simulation or the reset check. A flip-flop with a tied
  clock would be an unclocked register and is not used.
- Scan: the spare flip-flops are non-scan (DFFHQNx1) and are placed after the
  scan chains are stitched. The chains and their lengths are those of
  release 1.1, and the floorplan check's count of scan flip-flops (cells
  with an SI pin) on the chains is unchanged. A fix that uses a spare
  flip-flop gives an unscanned register, whose stuck-at faults the scan test
  then misses; the fix's record must say so.
- Threshold voltage: RVT, that of every register and of most logic at both
  levels. Not SLVT, which is held to its share limit and leaks most; a
  spare idles for the life of the part, so its leakage counts and its speed
  rarely does.
- Supply: VDD at both levels. At the top only tiles 4 to 7 are on VDD_SW and
  every standard-cell row is on VDD; no cluster may stand on VDD_SW, where a
  fix would lose its state and float its outputs while the rail is off.
- Spares are created after the timing-driven global placement, ahead of the
  placement repair, and fixed once placed: their placement is FIRM after
  legalization, gates, tie cells and the tie nets are dont_touch from their
  creation, and the flip-flops from global routing on (a dont_touch
  flip-flop stops the tree builder). No later repair moves, resizes or
  removes them, and the spare check fails on any spare whose master is not
  that of section 11.2, so that a swap of size or threshold voltage cannot
  pass unseen.

A later metal-only fix may change signal wires and vias from V1 and M2 up to
the level's top routing layer (M6 in the tile, M7 at the top), and the M1 of
the signal routes only. It keeps the cells, their places and layouts, the
fill, the base layers and the supply grid.

11.5 Scan and size
------------------

The spares add no register to the chains and no port. The tile's synthesized
netlist, outline and pins are those of release 1.1, and so are the top's
outline and pins.

11.6 Revision code
------------------

ID[31:8] reads 0x545853 and ID[7:0] is the revision: 0x12 for release 1.2.
Releases 1.0 and 1.1 read 0x01. Each metal-only fix of release 1.2 adds one
to the low nibble (0x13 to 0x1F), flipping as many bits as the new value
needs, and the next all-layer revision starts at 0x20, so ID[7:4] names the
all-layer base. Release 2.0 reads 0x20 and release 3.0 reads 0x30 (ID
0x54585330), and the metal-only fixes of each count up in the low nibble
(0x31 to 0x3F for release 3.0). Each
of the eight revision bits is driven by a tie cell of its own (TIEHIx1 for a
one, TIELOx1 for a zero) with its opposite placed beside it and its output
net kept, unloaded. The RTL instantiates both cells of each bit, synthesis
keeps them (dont_touch on the instances) and the flow keeps the cells and
both nets dont_touch from before the placement repair, which would otherwise
merge the ties of equal value into one. The flow places the used tie within
5 um of the gate that reads the bit and the opposite within 1.5 um of the
used tie, and fixes both. One bit then changes by moving that gate's input
from one tie's net to the other's, in metal alone.

11.7 Checks
-----------

The spare check of the project (``make spare-check``, run by
``make signoff`` at both levels) lists every spare cell with its master,
place, supply and clock, and reports the count and area by type and the
reach measured, by clock for the flip-flops. It fails where a spare input
other than a flip-flop's clock is not on a tie cell, a spare output has a
load, a spare flip-flop's clock is not on the ungated root of a clock, a
spare's master is not that of section 11.2, a top cluster stands on VDD_SW,
a register lies beyond the reach, or a revision tie does not drive a gate
input of its own in the cone of its ``mgmt_rd_data`` bit within 5 um, with
its opposite beside it. It is seen to fail once on each kind of bad input: a connected
spare output, a floating spare input and a folded revision bit. A metal set
lists the spares that it uses in a list of its own beside its fix script
(``eco/spares_used.txt`` for fix 1.3 at its commit c755ed4, section 12),
which the check judges as logic and leaves out of the mix and the reach.
``flow/spares_used.txt`` is empty, because no metal set has used the spares
of release 2.0 or 3.0. The check takes the expected revision from the parameter
REVISION of the RTL that it is given.

The metal-only path was first shown on a copy of the final top in release
1.2, with revision bit 0 flipped alone. Fix 1.3 (section 12) now takes that
path to a release, and its checks replace the copy's.

12 Metal-only fix 1.3
=====================

Release 1.3 is the first metal-only fix of release 1.2, on the top alone.
The power sequencer holds tiles 4 to 7 in reset for 256 ``mgmt_clk``
cycles (1.64 us) in WAKE, where releases 1.0 to 1.2 hold them for 16
(102 ns), so that a regulator which lowers its acknowledge before its
output has settled still leaves the tiles time to settle. ID[7:0] reads
0x13. Nothing else of the function changes, and the tile is that of
release 1.2 byte for byte.

12.1 Change in the RTL
----------------------

Two parameters change: ``WAKE_LAST`` of the sequencer from 15 to 255, in
the 10-bit state counter that every timed state shares, and ``REVISION``
of the status registers from 0x12 to 0x13. At commit c755ed4 the RTL of
release 1.2 stays in ``rtl/`` so that the base rebuilds, and the change to
the RTL, the model, the vector generator and the testbench stands as patches
in ``eco/``, which the build applies to a copy.

12.2 Cone of the WAKE exit
--------------------------

The fix starts from the rebuilt release 1.2 top, which the release check
proves equal to the release run. In its netlist the sequencer's count
flip-flops drive QN, so each of their nets carries an inverted count bit.
The gates of the WAKE exit are listed below.

=========== ============= ===================================================
Instance    Cell          Function in release 1.2
=========== ============= ===================================================
``_14152_`` AND3x1        count[9:8] = 0 and count[1:0] = 3
``_12017_`` AND2x2        count[3:0] = 15
``_14153_`` AND4x1        count[7:4] = 0, also read by ``_14154_``, the
                          count = 3 decode of the short states
``_14590_`` AND3x1        count = 15 (the WAKE terminal count), from the
                          three terms above; read by ``_14591_``,
                          ``_14602_``, ``_14609_`` and ``_14612_``, which
                          form the next state and the counter clear
``_12020_`` OR3x1         count[7:0] is not 255, from the counter's
                          incrementer (carry into bit 8)
=========== ============= ===================================================

The count = 3 decode shares the AND4, so the AND4 cannot change. The fix
moves input C of the AND3 from the AND4's net to the inverse of the OR3's
net, which one spare inverter gives. The AND3 then decodes count[9:8] = 0
and count[7:0] = 255, that is count = 255, and every gate after it stays
as it is. A decode built from spares alone would take two AND2 or NOR2
gates of two clusters (a cluster holds one of each) and would still have
to move the four loads of the old term.

12.3 Spares and edits
---------------------

The inverter is ``spare03_inverter0`` (INVx2), in cluster 3, which is
seeded at the register centre of the power sequencer. It stands 0.56 um
from the AND3 and 1.13 um from the OR3. Revision bit 0 changes as section
11.6 gives: input A of ``_13987_``, the gate that reads the bit, moves from
the net ``u_status.g_revision[0].tie_low`` to ``tie_high`` beside it, and
0x12 becomes 0x13. The net edits are given below.

=================================== ========================================
Net                                 Edit
=================================== ========================================
``_04909_`` (OR3 output)            gains the spare's input A
``u_power_seq.count_low_all_ones``  new, from the spare's output Y to the
                                    AND3's input C
``_07426_`` (AND4 output)           loses the AND3's input C
``spare03_tie_low_net``             loses the spare's input A
``u_status.g_revision[0].tie_low``  loses ``_13987_``/A, and keeps its tie
``u_status.g_revision[0].tie_high`` gains ``_13987_``/A
=================================== ========================================

The six nets are routed again, the router's first passes and then detailed
routing of those nets, on the layers that section 11.4 leaves to a fix:
signal wires and vias from V1 and M2 to M7, and the M1 of signal routes.
No cell is added, removed, moved or resized, fill included, and no supply
net changes. Cluster 3 keeps 14 of its 15 cells, among them the second
inverter, and the other 21 clusters of the top and the 9 of the tile are
untouched. The used inverter is listed in ``eco/spares_used.txt``, so the
spare check judges it as logic and measures the reach without it.

With input C on count[7:0] = 255, input B of the AND3 (count[3:0] = 15)
is implied by C, so B stuck at 1 can no longer be detected by any test: it
is redundant in the fixed top, and no metal edit removes it (B tied to a
TIEHI leaves the same untestable fault). The other faults of the AND3 stay
detectable. No spare flip-flop is used, so no register leaves the scan
chains.

12.4 Timing through the spare
-----------------------------

Both edits stay on ``mgmt_clk`` (6.4 ns) or on constants. The spare adds an
inverter of about 17 ps at SS to the counter's paths through the AND3, and
no hold buffer can be added, so a new hold miss would have to be met with
wire or another spare. A trial of the fix script on the rebuilt 1.2 top,
timed by the router's extraction with every corner in one session, gave
the paths below through the spare. Sign-off times the fixed top again, one
corner at a time, and its record gives the final figures.

====== ====== ========== ================================= ================================
Check  Corner Slack (ps) From                              To
====== ====== ========== ================================= ================================
setup  SS     +5468.1    ``u_power_seq.count[0]``          ``u_power_seq.count[1]``
hold   SS     +247.3     ``u_power_seq.count[7]``          ``u_power_seq.state[3]``
setup  FF     +5936.7    ``u_power_seq.count[0]``          ``u_power_seq.count[1]``
hold   FF     +113.5     ``u_power_seq.count[7]``          ``u_power_seq.active_flag``
====== ====== ========== ================================= ================================

The revision tie drives a constant, which starts no timed path.

12.5 Build and checks
---------------------

At commit c755ed4, ``make eco`` runs the fix in order: both levels, the
release check of the rebuilt base, the patches on a copy, the synthesis of
the patched copy, the fix script on the base's final database, the netlist
and GDS of the fixed top, and the patched copy's vectors. ``make eco-checks`` runs every own
check of the top on the fixed top with the patched RTL and testbench, and
``make signoff`` runs both after the fix. A check whose log names the base
where the fixed top is meant fails. The sign-off
configuration of the fix reads the patched RTL and testbench, takes the
synthesized patched copy as the netlist to compare with, and freezes the
rebuilt 1.2 top: placement, clock tree, ports, pins, pin order, outline and
the base layers stay as they are, and the supply-only layers V7 to M9 are
held shape for shape. Its own goals are no cell added, removed, resized or
moved, and a WAKE of exactly 256 cycles, which the testbench measures at
the ports. The project's change list (cells, fill and every supply net on
every layer) and the XOR of the fixed GDS with the base's below V1 run on
the fixed top as well.

The testbench measures WAKE from the ports as the number of consecutive
``mgmt_clk`` cycles in which STATUS.seq_state reads 7, polled in every
cycle (interface specification section 6.2). The case fails on the release
1.2 netlist and passes on the fixed one. The off-on run of the patched
copy holds tiles 4 to 7 unknown for 1.5 us after the acknowledge falls, the
settling limit of integration section 5.1, so it fails where the reset is
released before the rail has settled, as on release 1.2. The runs that
sweep a reset past the end of WAKE are anchored to UNRESET rather than to
a fixed count after the acknowledge, and the vector generator asserts the
model's sequencer state at each reset point, so that 240 more cycles of
WAKE cannot move a sweep off what it aims at unseen. Every run stays inside
the testbench's watchdog.

From release 2.0 the change of fix 1.3 is part of ``rtl/``, the model, the
vector generator and the testbench, and both levels are built from RTL
(section 13). Release 1.3 is rebuilt from its own commit, c755ed4.

13 Power recovery of release 2.0
================================

Release 2.0 is an all-layer revision of both levels with the function of
release 1.3 and less power at full rate. The interface, port timing,
latency, clocks, modes, outlines, pins and pin order stay those of release
1.3. ID[7:0] reads 0x20.

13.1 Baseline
-------------

The baseline is release 1.3's layouts (the 1.2 tile and the fixed top,
byte-equal to the release record) measured by sign-off with the locked
testbench over the window of section 9 (run 19). The tables below give it
by unit and by kind, summed from sign-off's instance power by
``make power-breakdown``. Cells that carry no unit in their name (synthesis
and repair cells) are given to the units whose registers, macros or ports
they reach, and cells on a clock network to the clock tree.

The tile takes 13.364 mW at full rate.

=================== ======= ========== ============= ======= =======
Unit (mW)           Clock   Sequential Combinational Total   Share
=================== ======= ========== ============= ======= =======
shaper              0.000   3.063      3.168         6.232   46.6%
pre-emphasis        0.000   1.981      3.329         5.310   39.7%
clock tree          1.388   0.000      0.000         1.388   10.4%
precoder            0.000   0.102      0.111         0.213   1.6%
input stage         0.000   0.104      0.050         0.153   1.1%
scan and spares     0.000   0.029      0.037         0.066   0.5%
tap registers       0.000   0.002      0.001         0.004   0.0%
Total               1.388   5.281      6.696         13.364  100%
=================== ======= ========== ============= ======= =======

The tile's flip-flops take 5.28 mW and the clock tree that drives them
1.39 mW. The 527 tap registers behind their clock gates draw almost
nothing, so the pipeline flip-flops carry nearly all of it: a flip-flop of
the shaper's ``partial`` register takes 2.61 uW in the window, of which
0.36 uW switches its output net, and a register whose data holds about
1.6 uW. The ``partial`` register, the carry-save cut between T3 and T4,
holds six rows in 807 flip-flops, a third of the tile's.

The top's figure counts each tile with the 13.364 mW of the tile's own
run and each SRAM with its Liberty power plus the 3 mW of the limits.

=================== ======= ========== ============= ======= ======= =======
Unit (mW)           Clock   Sequential Combinational Macro   Total   Share
=================== ======= ========== ============= ======= ======= =======
tiles (8)           0.000   0.000      0.000         106.915 106.915 77.0%
SRAMs (2)           0.000   0.000      0.000         13.521  13.521  9.7%
P2                  0.000   2.061      9.682         0.000   11.743  8.5%
P1                  0.000   0.652      0.863         0.000   1.516   1.1%
clock tree          1.882   0.000      0.000         0.000   1.882   1.4%
buffers to tiles    0.000   0.000      1.365         0.000   1.365   1.0%
tap engine          0.000   1.095      0.214         0.000   1.309   0.9%
BIST                0.000   0.271      0.002         0.000   0.273   0.2%
others              0.000   0.163      0.079         0.000   0.241   0.2%
Total               1.882   4.242      12.204        120.436 138.764 100%
=================== ======= ========== ============= ======= ======= =======

The top's own cells take 18.33 mW, of which P2 and the repeaters of the
768 sample wires from the tiles to the east margin take 11.7 mW. The
``valid`` bits of the tap engine (2 x 256) are clocked in every cycle and
take most of its 1.1 mW of sequential power, though they change only on
the last beat of a write and at a BIST start.

13.2 Targets
------------

Each level's figure must fall by at least 10%: the tile to 12.03 mW or
less, and the top to 124.89 mW or less, a saving of 13.88 mW. The SRAMs'
13.52 mW does not fall, so the saving comes from the tiles (8 times the
tile's saving) and the top's own cells. With the tile's saving s (mW), the
top's own cells must save at least 13.88 - 8 s. At s = 1.34 mW (10%) that
is 3.19 mW, 17% of their 18.33 mW. The top's own measures below add to
about 2.0 mW (11%), so the tile must save at least 1.48 mW (11.1%), which
P1 and P2 together are to give.

13.3 Measures
-------------

Each measure is listed below with its expected saving, worked from the
breakdown above. P1 to P4 were planned together and P5 to P7 later, each
before it was built. The figures are estimates until run 20 measures them.

==== ===== ============================================ ============ ====================================
No.  Level Measure                                      Expected     Basis
==== ===== ============================================ ============ ====================================
P1   tile  All five carry-save levels of the shaper in  1.65 mW      492 flip-flops of ``partial`` (807
           T3, so that ``partial`` holds two rows       planned;     to 315) at 2.8 uW and 0.56 uW of
           (``TERM_LEVELS`` = 5)                        1.24 mW      the tree; measured on the trial
                                                        measured     layout: sequential -1.130, tree
                                                                     -0.158, combinational +0.048 mW
P2   both  Power recovery by slack after the last       0.1 to 0.3   LVT SDFHx1 about 6.6% above RVT in
           repair: smaller cells and RVT for LVT where  mW a tile,   the window; 7,398 LVT cells on the
           the slack allows, with a setup margin kept   0.5 mW top   layout of P1; the top's repeaters
                                                                     on the sample and symbol wires
P6   tile  Clock tree built for a slew of 50 ps at SS   0.1 mW;      the tree's 1.388 mW, whose leaves the
           from BUFx4f, BUFx6f and BUFx8, where the     not kept     builder made of BUFx10 to BUFx24
           builder aimed at 37.5 ps with BUFx10 to                   under a BUFx12f trunk for 37.5 ps;
           BUFx24 leaves                                             the sign-off limit is 60 ps at TT
P6'  tile  Clock tree built for a slew of 55 ps at SS   0.15 mW      the same tree's 1.228 mW on the
           from BUFx6f, BUFx8 and BUFx10                             tile of P1 and P2; 0.16 mW saved on
                                                                     release 1.3's tile with P2, whose
                                                                     model's minimum period rose by 2.3
                                                                     ps
P7   top   P2's 768 sample registers behind eight clock 0.3 mW;      the multiplexers of their enables
           gates, one a dimension, in place of an       not kept     took 0.31 mW in the window; the
           enable before each flip-flop                              registers load in every cycle of
                                                                     the stream, so the gates save no
                                                                     clock power
P3   top   The tap engine's ``valid`` bits behind two   1.1 mW       512 flip-flops at 1.63 uW and
           clock gates, one for each SRAM, opened by                 0.56 uW of the tree, minus two
           a write's last beat, a BIST start or reset                gates
P4   top   The 64 set-select flip-flops of P1 behind a  0.13 mW      0.111 mW of the flip-flops and
           clock gate that opens only on a                           their share of the tree; the decode
           configuration word                                        ahead of them still follows the
                                                                     symbol bits
P5   top   The counters, read pipeline and results of   0.3 mW       166 flip-flops clocked in every
           each BIST engine (83 flip-flops an SRAM)                  cycle though they hold between runs:
           behind a clock gate that opens in reset, on               0.271 mW sequential in the window
           a start and while the engine runs                         and their share of the tree
==== ===== ============================================ ============ ====================================

P6 saved 0.09 mW on release 1.3's tile with P2 (13.185 to 13.093 mW,
sign-off's power over the window), but on the tile of P1 and P2 it left the
SS timing model's minimum period at 752.65 ps, against the clock of
740.7 ps, so the top's sign-off failed ``min_period`` at every tile's clock
pin by 11.95 ps. The flow's own timing of the same layout found no path
under +4.3 ps, so the model and the flow disagree on that tree. P6 was taken
out, and the tile's tree is the builder's own again (730.87 ps, 9.8 ps of
margin at the top).

With P1 to P5 the release candidate of commit e111cd7 put the tile at
11.985 mW (-10.3%) and the top at 125.58 mW (-9.5%), short of the top's
target by 0.69 mW (run 20). Two more measures were then planned: P6', the
tree of P6 at a looser aim with larger leaves, which saves less than P6
but moves the model's minimum period by a few picoseconds only, and P7 at
the top. P6' took the tile to 11.786 mW with a minimum period of 733.74
ps. P7 was built and not kept: its gates put P2's registers after the mean
clock arrival from which the output budgets count, and the top's detailed
route met setup at SS by 0.4 ps on ``smp_data[533]``.

P1 moves three carry-save levels from T4 to T3. T4 was the tile's
critical stage (14.2 ps at placement, partial to total) with four levels
and the carry-propagate add, while T3 had 54.7 ps. With all five levels in
T3, T4 keeps the offset row, which makes three rows of the two in
``partial``, one carry-save level and the add, and both stages close after
repair (16.4 and 19.7 ps in the trial build). A removed flip-flop saves
less than planned, because its output net's switching stays with the T3
cells that now drive the same load. P1 removes 492 scan flip-flops, so the
tile's chains hold 491 and 492 flip-flops (614 and 615 up to release 1.3),
and the top's chains 0 to 7 hold 1,964 and 1,968 (integration section 9). The offset row still enters
at T4, so every tap field is still used at the stage of section 3. The
tap sets, the histories and the latency do not change.

The tile's outline stays release 1.3's (62.964 by 62.640 um), because the
parent floorplan holds it, so the floorplan stage sets the core's rows and
sites instead of sizing them from the netlist. With 492 fewer flip-flops
the placed tile stands at about 68.4%, below the 72% for which the outline
was sized at RTL freeze. That is listed as open (``tile-utilization``), since
a smaller tile would change the outline.

Nothing that the function or test needs is removed: scan, BIST, clamps,
spares and revision ties stay. The workload, the window, the clock period,
the SRAMs' power and the outlines do not change. Sign-off counts no
glitches, so no measure rests on glitch power.

13.4 Results
------------

The release run of commit e111cd7 (run 21) measured the tile at 11.985 mW,
10.3% below its baseline, and the top at 125.582 mW, 9.5% below, short of
the top's target of 124.89 mW by 0.69 mW. The tables below compare the
breakdown of that run with the baseline's, by unit.

=================== ========= ========= =========
Tile unit (mW)      Baseline  2.0       Change
=================== ========= ========= =========
shaper              6.232     4.967     -1.265
pre-emphasis        5.310     5.333     +0.023
clock tree          1.388     1.228     -0.160
precoder            0.213     0.235     +0.022
input stage         0.153     0.162     +0.009
scan and spares     0.066     0.057     -0.009
tap registers       0.004     0.004     0.000
Total               13.364    11.985    -1.379
=================== ========= ========= =========

================== ========= ========= =========
Top unit (mW)      Baseline  2.0       Change
================== ========= ========= =========
tiles (8)          106.915   95.881    -11.034
SRAMs (2)          13.521    13.521    0.000
P2                 11.743    11.214    -0.529
P1                 1.516     1.394     -0.122
clock tree         1.882     1.496     -0.386
buffers to tiles   1.365     1.359     -0.006
tap engine         1.309     0.469     -0.840
BIST               0.273     0.002     -0.271
others             0.241     0.246     +0.005
Total              138.764   125.582   -13.182
================== ========= ========= =========

Each kept measure is given below with its expected and measured saving. The
measured figures of P3 to P5 are the changes of their units, with the
clock tree's fall shared among them by the flip-flops that they gate.

==== ========== ========== ===============================================
No.  Expected   Measured   Basis of the measured figure
==== ========== ========== ===============================================
P1   1.65 mW    1.240 mW   tile, run so_p1_tile against the baseline
P2   0.1 to 0.3 0.139 mW   tile, the release run against so_p1_tile
     mW a tile
P2   0.5 mW     0.529 mW   top, P2's unit, whose registers and repeaters
     top                   the Vt recovery reaches most
P3   1.1 mW     1.11 mW    tap engine -0.840 mW and 0.27 mW of the tree
P4   0.13 mW    0.16 mW    P1 -0.122 mW and 0.03 mW of the tree
P5   0.3 mW     0.36 mW    BIST -0.271 mW and 0.09 mW of the tree
==== ========== ========== ===============================================

The top's own cells fell from 18.33 to 16.18 mW (11.7%), within the 2.0 mW
planned, while the tile's saving of 1.379 mW was under the 1.48 mW that
section 13.2 asked of it. The measures that would have made up the rest
(P6, P6' and P7) each broke a timing figure of the top, so the miss stands
open (``top-power-target``).

Release 3.0 changes the outlines, the top's M8 and M9 bands and the
revision code (sections 8, 9 and 11.6), and keeps the function and the
measures of release 2.0. The figures of section 13.2 stay its power
targets.

14 Speed grade of release 4.0
=============================

Release 4.0 is release 3.0 (commit 4d7b1e1) closed at a core clock of
666.6 ps (1.50015 GHz), so each dimension carries 12 x 1.50015 = 18.002 GBd.
It is a drop-in part. The function, interface, latency of 10 cycles,
management clock (156.25 MHz), shift clock (100 MHz), modes, port budgets in
ns, outlines, pins and their places are those of release 3.0, and ID[7:0]
reads 0x40. No register stage is added. The constraints keep 22 ps of setup
and 8 ps of hold uncertainty and a derate of 5% on cells and nets, 10% on
the SRAMs, whose model is typical only.

The time is recovered by the means below, taken in this order:

1. Threshold voltage. LVT cells where the slack needs them, with SLVT held
   to 25% of the cells of each level and of the module.
2. The tap crossing. The word register's clock gate is moved first, then
   repeaters are added on the bus. A register on the bus is added only with
   a proof that every tap set still takes effect on the same word
   (section 2.4).
3. Tile to P2. The path from the tile's sample registers to P2 is closed
   as one budget (section 14.2).
4. Sizing, then retiming where its flip-flops fit. The tile at 71.8% placed
   utilization has about 43 um2 before the floorplan check's 73%, which is
   119 scan flip-flops. One carry-save level moved back into T4 adds about
   135 to 157.

14.1 Stage budget
-----------------

A register-to-register stage at SS (0.63 V, 100 C) has the budget derived
below. The capture register's setup and the uncertainty are taken from the
period first. What remains holds the launch path (clock to output, logic
and wire), which carries the late derate of 1.05. The Liberty values are
those of the scan flip-flop SDFHx1 at a clock slew of 40 ps, a data slew of
40 ps and an output load of 2.88 fF. These are grid points of the tables,
so nothing is interpolated, and the worse of the rising and falling arcs is
taken. The clock slew is near the 37.5 ps that the tile's tree is built for
at SS, and the load is that of a few gate inputs and a short wire.

The budget at both periods, in ps, is given in the table below.

================================= ======== ======== ======== ========
Item (ps)                         RVT      LVT      RVT      LVT
                                  666.6    666.6    740.7    740.7
================================= ======== ======== ======== ========
Period                            666.6    666.6    740.7    740.7
Setup uncertainty                 -22.0    -22.0    -22.0    -22.0
Setup of the capture flip-flop    -33.2    -25.0    -33.2    -25.0
Left for the launch path          611.4    619.6    685.5    693.7
Derate, 5% of the launch path     -29.1    -29.5    -32.6    -33.0
Clock to output                   -105.6   -77.5    -105.6   -77.5
Logic and wire                    476.7    512.6    547.3    583.2
================================= ======== ======== ======== ========

The setup is the rise constraint of ``setup_rising`` from CLK to D (the
fall constraint is 20.0 ps for RVT and 15.6 ps for LVT). The clock to
output is the ``rising_edge`` arc from CLK to QN, whose fall is the worse
for RVT (105.6 against 103.4 ps) and whose rise is the worse for LVT (77.5
against 77.0 ps). The cells are ``SDFHx1_ASAP7_75t_R`` of the library
asap7sc7p5t_SEQ_RVT_SS_nldm_220123 and ``SDFHx1_ASAP7_75t_L`` of
asap7sc7p5t_SEQ_LVT_SS_nldm_220123.

A stage of release 4.0 has about 477 ps for logic and wire with RVT
flip-flops and about 513 ps with LVT flip-flops at both ends, 70.6 ps less
than at 740.7 ps. Section 7 gives the RVT figure at 666.6 ps. The worst
register-to-register path of release 3.0 lies in T3 of the shaper, into
``u_shaper.g_lane[0].partial[18]``, with +13.6 ps in the tile's sign-off of
run 23. It is also the worst path of flat timing, whose +13.4 ps (run 23,
section 23.3) becomes -60.7 ps at 666.6 ps.

14.2 Crossings
--------------

Every path between a tile and the top crosses a tile pin and is budgeted on
both sides, from the mean clock arrival. At release 3.0 the tile's
constraints give the top 500 ps for symbols, samples and scan and 450 ps for
the tap bus and reset, which left the tile 218.7 and 268.7 ps of the
740.7 ps period after the uncertainty.

The table below gives the time used on each side of each crossing in
release 3.0 at SS, in ps. The tile's side is its budget less the worst slack
of the crossing in the tile's sign-off of the release run (run 23). The top's
sign-off of that run times each crossing whole, through the tile's views, so
the sum of both sides is 718.7 ps less the crossing's slack there, and the
top's side is the sum less the tile's side. The worst pins of the two
sign-offs can differ, so the sum is an upper bound. The shortfall is the sum
less the 644.6 ps that 666.6 ps leaves after the uncertainty. The flat slack
is the worst path through the crossing's tile pins in flat timing of the
release run's netlists and parasitics at SS, the inputs of ``make
netlist-timing``.

=========================== ============= ====== ====== ========== ==========
Crossing                    Tile's side   Top's  Sum    Flat slack Shortfall
                            (of budget)   side          at 740.7   at 666.6
=========================== ============= ====== ====== ========== ==========
Symbols ``sym_*`` into the  188.4 (218.7) 482.5  670.9  +46.5      26.3
tile
Tap bus ``tap_*`` into the  257.3 (268.7) 428.5  685.8  +36.3      41.2
tile
Reset ``rst_n`` into the    259.9 (268.7) 385.2  645.1  +72.6      0.5
tile
Samples ``smp_data`` to P2  165.3 (218.7) 490.3  655.6  +61.8      11.0
``smp_valid`` to P2's       159.1 (218.7) 506.2  665.3  +56.5      20.7
enables
Scan ``scan_in`` into the   187.3 (218.7) 386.2  573.5  +143.9     none,
tile                                                               71.1 left
Scan ``scan_out`` out of    162.8 (218.7) --     --     +255.5     none
the tile
=========================== ============= ====== ====== ========== ==========

The worst pins of the tile's side are ``sym_data[4]``, ``tap_addr[1]``
(``tap_write`` 256.0 and ``tap_data[11]`` 254.7 ps), ``rst_n``,
``smp_data[5]``, ``smp_valid``, ``scan_in[3]`` and ``scan_out[1]``. Those of
the top's sign-off are ``u_tile7/sym_data[22]``, ``u_tile7/tap_data[30]``,
``u_tile7/rst_n``, ``u_tile0/smp_data[20]``, ``u_tile3/smp_valid`` and
``u_tile7/scan_in[1]``, at +47.8, +32.9, +73.6, +63.1, +53.4 and +145.2 ps.
The top's sign-off lists only the worst path into each endpoint, and none
of them starts at a tile's ``scan_out``, so that row has no top's side.
Flat timing agrees with the top's sign-off within 3.4 ps on every crossing.
Scan shift is timed in its own mode at 10 ns, so the scan rows concern only
the functional mode.

Five crossings fall short at 666.6 ps, the tap bus by most. The tap bus's
word register (``u_tap_engine.g_row[0].word``) is clocked through its gate
at 472 ps, about 33 ps after the top's mean arrival of 439.2 ps at SS in
the development build of release 3.0 (run 22, section 22.2), so the top's
side of that crossing starts late by that much. The top's side of the
samples cannot be shortened by clocking P2 later. P2's outputs have +105.4
ps in flat timing at 740.7 ps, which is +31.3 ps at 666.6 ps, and a tree
that clocked P2 84 ps after the tiles' registers failed flat timing on
``smp_data[168]`` at -31.6 ps (run 20, section 20.3).

The split at 666.6 ps was taken from the first 4.0 layouts (run 25), once
the Vt repair of section 14.0 had sped both sides, with 3.0's split still in
the tile's constraints. The tile's side of each crossing is its budget less
its worst slack there in the routed tile. The top's side is the latest
arrival at the tiles' pins at SS less the top's mean clock arrival (452.0
ps), from the routed top timed through those tiles' views. The top's side
of the tap bus fell from 428.5 to 334.5 ps, so the tap crossing, short by
41.2 ps at 3.0's figures, now closes with the tile's side as it was. The
top's share of each crossing is set a few ps above what the top used, and
the tile keeps the rest, as the table below gives in ps.

=================== ========= ========= ========= ========= =============
Crossing            Top used  Tile used Top share Tile      Through the
                                        (was)     keeps     top's views
=================== ========= ========= ========= ========= =============
``sym_*``           442.2     150.9     460 (500) 184.6     +35.7
``tap_*``           334.5     271.2     370 (450) 274.6     +21.6
``rst_n``           303.5     262.8     370 (450) 274.6     +46.8
``scan_in``         411.4     159.4     480 (500) 164.6     +37.7
``smp_*`` to P2     --        139.2     500 (500) 144.6     +10.5
=================== ========= ========= ========= ========= =============

The tile's side of the tap bus and the reset is that of clock gates whose
enables come from the pins. The tree clocks such a gate about 130 ps before
the registers behind it, and the gate's setup at SS is about 64 ps in RVT,
so the tile keeps the most of the cycle there. Those gates are then taken
to SLVT before the tree is built (setup about 20 ps less). The samples keep
the tile's 144.6 ps and P2's 500 ps, one budget with P2 at the mean arrival
(DR-59). The hold budgets stay at 0 ps on both sides.

14.3 Power budget
-----------------

Each level may take at most its release 3.0 power plus 20% at 666.6 ps.
Release 3.0 measured 11.951 mW for the tile and 125.290 mW for the top over
the window (run 23, section 23.2), so the tile may take at most 14.34 mW
and the top at most 150.35 mW.

The table below gives release 3.0's power by kind and the same power scaled
to 666.6 ps, in mW. Dynamic power is multiplied by 740.7 / 666.6 = 1.111,
because the window holds the same stream cycles at either period
(section 14.5), and leakage is kept. The top's own cells are sign-off's
internal, switching and leakage power less the SRAMs' Liberty power, which
is taken from the instance table of the top's power check. The 3.0 mW per
SRAM of the top's limits is an allowance that does not scale.

=================================== ========= =============
Kind (mW)                           3.0       3.0 at 666.6
=================================== ========= =============
Tile, internal                      6.832     7.591
Tile, switching                     5.111     5.679
Tile, leakage                       0.007     0.007
Tile, total                         11.951    13.278
Top's own cells, internal           8.042     8.935
Top's own cells, switching          8.116     9.018
Top's own cells, leakage            0.006     0.006
SRAMs, Liberty internal (2)         7.263     8.070
SRAMs, Liberty leakage (2)          0.258     0.258
SRAMs, allowance (2 x 3.0)          6.000     6.000
Tiles (8)                           95.605    106.221
Top, total                          125.290   138.509
=================================== ========= =============

Scaled by the clock alone, the tile comes to 13.28 mW, 1.06 mW under its
budget, and the top to 138.51 mW, 11.84 mW under. Release 4.0 measured
13.793 mW for the tile and 142.367 mW for the top (run 26, section 26.4). The LVT cells, repeaters
and retimed flip-flops of section 14 must fit in that margin. An LVT SDFHx1
draws about 6.6% more than an RVT one in the window (section 13.3, P2).

14.4 Drop
---------

Every rail must stay within 0.8% (tile) and 1.6% (top) at full-rate power
(section 9). Drop follows power. Release 3.0's worst rail is the top's VSS,
1.364% at the north end of the east margin, where P2's registers draw (run
23, section 23.2). That is about 1.52% at the clock-scaled power of section
14.3 and about 1.64% at the top's budget, over the limit. The tile's worst
rail, VSS at 0.366%, comes to about 0.44% at the tile's budget.

The top's grid therefore gives the east margin M9 straps of its own, a VDD
and a VSS strap, in place of the last group of the tile columns' band that
feeds the margin in release 3.0 (section 9). The tile columns' band takes 31
groups instead of 32, and the margin's band starts one strap pitch after it
ends. The bump stage still requires a strap of its rail under each bump
of the margin. The drop of release 4.0 is given by its release run.

In release 4.0, at 142.367 mW, the top's worst drop is VDD 1.199%, VDD_SW
1.286% and VSS 1.407%, the last still at the east margin's north end, and
the tile's 0.503% and 0.492% (run 26, section 26.5).

14.5 Power window
-----------------

Sign-off averages power and computes drop over a window of the workload run
(section 9). The workload's vectors are the same at both periods, but its
start-up waits on management clock edges and the 256-cycle WAKE, so the
stream starts at another clock edge at 666.6 ps. The window of release 4.0
is therefore set on the same stream cycles as release 3.0's.

Release 3.0's window of 2,250 to 3,250 ns holds the rising clock edges that
sample stream words 128 to 1,477, counting the first word of the stream as
word 0. Each of its bounds lies after a rising edge and before the next
falling edge, at which the testbench drives the inputs, so a window ending
anywhere in that gap counts the same 1,350 cycles. The clock edges were read
from the workload run of the locked testbench on the RTL at each period,
with the vectors of that period. They are given in the table below.

============================ ==================== ====================
Item                         740.7 ps             666.6 ps
============================ ==================== ====================
Stream of 1,500 words (ns)   2,155.4 to 3,266.5   2,133.8 to 3,133.7
Edge of word 0 (ns)          2,155.807            2,134.120
Edges of words 127, 128 (ns) 2,249.876, 2,250.617 2,218.778, 2,219.445
Edges of words 1,477, 1,478  3,249.821, 3,250.562 3,118.688, 3,119.355
(ns)
Window (ns)                  2,250 to 3,250       2,219 to 3,119
Cycles in the window         1,350                1,350
============================ ==================== ====================

At 666.6 ps the window starts 0.222 ns after the edge of word 127 and
before the falling edge at 2,219.111 ns, and ends 0.312 ns after the edge of
word 1,477 and before the falling edge at 3,119.021 ns. It lasts 900 ns
and starts 85.2 ns into the stream, where release 3.0's started 94.6 ns in.
Sign-off's window of both levels is set to 2,219 to 3,119 ns with the clock.
The workload run ends at 3,372 ns at 666.6 ps (run 24).

14.6 Synchronizers
------------------

Seven two-flip-flop synchronizers (``txs_sync``) of the top are clocked by
``clk``. They take the reset pin ``rst_n``, the five levels of the power
sequencer (release, active, clock enable, unreset and reload request) and
the status acknowledge, and their clock becomes 666.6 ps. The six on
``mgmt_clk`` keep 6.4 ns. Both stages of the acknowledge and of four of the
levels are RVT DFFHQNx1, and the figures below are those of that cell.

The time left for a metastable first stage to resolve is the period less
the first stage's clock to output and the second stage's setup. For
``DFFHQNx1_ASAP7_75t_R`` of asap7sc7p5t_SEQ_RVT_SS_nldm_220123, at a clock
slew of 40 ps and 0.72 fF on QN (one D pin and a short wire), the clock to
output is 81.2 ps, and the setup at a data slew of 40 ps is 17.1 ps. The
resolution time is therefore 642.4 ps at 740.7 ps and 568.3 ps at 666.6 ps.

The MTBF of one synchronizer is estimated as

    MTBF = exp(t_r / tau) / (T0 x f_clk x f_data)

with the resolution time t_r, the clock rate f_clk and the rate f_data at
which its input changes. The kit's Liberty gives no metastability figures,
so tau and T0 were estimated by a transient simulation of the kit's
extracted netlist of the cell with its SS transistor models, at 0.63 V and
100 C, with a clock ramp of 50 ps and 0.72 fF on QN. The data edge was moved
toward the point where the cell no longer captures it. From 100 fs down to
0.1 fs before that point, the clock to output grew by 20.9 ps for each
factor of e (seven points, all within 0.9 ps of the line), which is tau.
The same line gives T0 = 4.6 ps for a window on both sides of the point.
These figures come from one cell, one corner and rising data, so the MTBF is
an estimate.

The status acknowledge changes about 52 million times a second, because the
status handshake runs without pause (2,504 changes in the 48.1 us of the
``packets`` run at 666.6 ps). The sequencer's levels and the reset change a
few times in a power cycle, and their rate is taken as at most 1 kHz. The
estimates at SS are given in the table below.

========================================= ============= =============
Item                                      740.7 ps      666.6 ps
========================================= ============= =============
Resolution time t_r                       642.4 ps      568.3 ps
t_r / tau                                 30.7          27.2
MTBF, status acknowledge (52 MHz)         2.1 years     20 days
MTBF, one sequencer level (1 kHz)         110,000 years 2,900 years
MTBF, status acknowledge with 3 stages    1e14 years    8e10 years
========================================= ============= =============

Two stages still suffice for the reset and the sequencer's levels. They do
not suffice for the status acknowledge at SS by the usual aim of many years,
whose estimate falls from 2.1 years to 20 days, because 74 ps less
resolution time divides the MTBF by e^3.5 and the faster clock by 1.11
more. A third stage would restore it (last row of the table), but it adds a
``clk`` cycle to each direction of the status handshake and so moves the
crossing on which the locked testbench's status sweeps were derived (test
plan section 8). Release 4.0 keeps two stages, as a drop-in part must keep
3.0's function cycle for cycle, and the acknowledge's MTBF stays an open
item for the next all-layer revision.
