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
      word's 11 amplitudes, and the first two carry-save levels
T4    rest of the carry-save tree, rounding constant folded in, and the
      carry-propagate add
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
