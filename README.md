# ASARUM-TXS

ASARUM-TXS is the faster-than-Nyquist transmit shaper of a 200G coherent DSP,
in ASAP7 at 1.5 GHz (release 4.0; release 3.0 is the 1.35 GHz grade). It
takes 12 PAM4 symbols per cycle in each of eight real dimensions, precodes
them (mod-4 partial response), shapes them with a 12-tap time-compressed
root-raised-cosine FIR and a 3-tap pre-emphasis FIR, and delivers one 8-bit
sample per symbol: 192 symbol bits in, 768 sample bits out, 18.0 GBd a
dimension. Eight identical hardened tiles (`txs_tile`) sit in a top
(`txs_top`) with two 256 x 128 tap SRAMs, memory BIST, in-band configuration
packets, and a switched supply VDD_SW for tiles 4 to 7 with clamps and a
rail-off handshake.

![Routed top of release 4.0: SRAMs in the west margin, tiles 0 to 3 (south) and 4 to 7 (north, VDD_SW), clamps above the north row, P1 in the west and P2 in the east](doc/images/txs_top_final_4_0.png)

`make top-final-picture` made the picture in the release 4.0 run. The power
grid is hidden, the signal wires are grey, and the SRAMs, tiles, clamps, P1
and P2 are coloured as the legend gives. The routed tile is in
[doc/images/txs_tile_final_4_0.png](doc/images/txs_tile_final_4_0.png)
(`make tile`), and the pictures of releases 3.0 and 2.0 stay beside them.

## Release 4.0

Release 4.0 is release 3.0 closed at a core clock of 666.6 ps (1.50015 GHz,
18.002 GBd a dimension), the speed grade of architecture plan section 13
(design specification section 14, runs 24 to 26). It is a drop-in part: the
function, interface, latency (10 cycles in every dimension), management and
shift clocks, modes, port budgets in ns, outlines, pins and pin places are
release 3.0's, and ID[7:0] reads 0x40. The parent must clock `clk` at
666.6 ps (integration section 11). What changed against release 3.0:

- The clock list of both levels, the locked limits and the constraints are
  at 666.6 ps, the period set once in each SDC and the bounds of the
  asynchronous inputs and of the `clk`/`mgmt_clk` crossings taken from it.
  `tests/cases` holds the vectors that the locked generator writes at
  666.6 ps (run 24 made the testbench valid there; design review DR-57).
- Vt first (`flow/vt_repair.tcl`): the cells of every path below a margin
  move to LVT and then to SLVT before any sizing, at placement, after the
  tree and on the global route, with SLVT held under 20% of the cells. The
  tile's clock gates whose enables come from pins take SLVT before the tree.
  A new tile stage, `eco`, swaps Vt on the routed layout's failing paths and
  takes back any swap that costs hold. P2's sample outputs take a faster Vt
  up to 50 ps of slack, since flat timing counts them from the tiles'
  earlier mean arrival (run 26).
- The tile is synthesized at the constraints' derate of 1.05 (1.10 gave
  73.1% placed utilization) and keeps 20 ps in power recovery.
- The tile/top split of each crossing was taken again from what each side
  used (design specification section 14.2, DR-60): the top's share is 460 ps
  for symbols, 370 ps for the tap bus and reset and 480 ps for scan inputs.
  No register stage was added and nothing was retimed (DR-58).
- The top's M9 band over the tile columns takes 31 groups, so that the east
  margin has VDD and VSS straps of its own, and the global route keeps 8% of
  each layer back.
- The power window is 2,219 to 3,119 ns, the stream words of 3.0's window
  (design specification section 14.5).
- The place stage of each level stops on its own spare report when a
  register lies beyond the reach. `make release-2-0` and `make release-3-0`
  share one unpacking include with release 1.3's target, and
  `make handoff-compare` holds the views to release 3.0's.

How it is built: `make signoff` builds both levels from RTL, runs the whole
sign-off of `txs_tile` and `txs_top` and every own check, and
`make release-check` compares a rebuild with `runs/release_4_0.sha256`.
A clean clone of commit 4816cb8, with an empty `build/` and an empty HOME,
ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 RELEASE_RECORD=1`
beside other runs: SIGNOFF PASS for `txs_tile` and `txs_top`, and every own
check passing. Release 4.0 is commit 4f56335, which adds the
`runs/signoff.csv` and `runs/release_4_0.sha256` that this run wrote (run
26); the commits after it change documents, records and pictures only.
On the release commit `signoff run --release` passed for both levels (the
main benches alone caught 29 and 17 mutants in the tile and 27 and 17 at the
top), `make release-check` failed first on a changed hash and then passed, and
a separate development build equals the record 8 of 8.
`tests/derive_sweeps.py --period-ns 0.6666 --reference 740.7 --check` derived
the generator's offsets again (212 s; a first call without `--reference`
took the clock list's 666.6 ps as the reference and failed). `make handoff`
ran, and `make handoff-compare` passed for the tile and failed for the top on
the shapes of its VDD and VSS pins under three bumps of the east margin,
whose new straps moved them (see Closed and open). CI (`make ci`) passed with
an empty HOME on clean clones of commit ee60325, whose code is the
release's, in 25 minutes, and of commit 3b29542 in 20 minutes; the commit
after 3b29542 changes only the README.

**Release 4.0 is signed off at both levels at 666.6 ps and meets its
targets but one: the top's VDD and VSS pin shapes under three bumps of the
east margin differ from release 3.0's, since the margin's new straps moved
them, so `make handoff-compare` fails for the top while its outline and
signal pins are equal. The power budget of the grade stands in place of
release 2.0's power aim.**

The table gives each target against the release 4.0 run (run 26) and the
release 3.0 run (run 23). The last column names the check.

| Target | Specification | Release 4.0 | Release 3.0 | Check |
|---|---|---|---|---|
| Core clock | 666.6 ps (4.0), 740.7 ps (3.0) | 666.6 ps, 18.002 GBd | 740.7 ps, 16.2009 GBd | sign-off `goals` |
| Tile setup / hold, routed | no negative slack at SS and FF | +7.0 ps at SS / +8.8 ps at FF | +8.8 / +9.4 ps | sign-off |
| Top setup / hold, routed | no negative slack, every mode | +14.4 ps at SS / +8.1 ps at FF | +23.3 / +9.5 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +15.9 ps at SS, hold +3.1 ps at FF | +13.4 / +9.5 ps | `make netlist-timing` |
| Tile minimum period at the top | at most the period | 657.8 ps (8.8 ps inside 666.6) | 734.7 ps | sign-off `slack` (min_period) |
| Clock-pin slew at TT; port registers from the mean | at most 60 ps; at most 5% of the period (33.3 ps at 4.0) | tile 26.4 ps, top 37.3 ps; tile 27.6 ps, top 14.9 ps | 26.4, 35.8 ps; 7.7, 18.4 ps | sign-off `clocks` |
| Power at full rate, tile | at most 14.34 mW | 13.793 mW (3.0 scaled by the clock: 13.278) | 11.951 mW | sign-off `power`, window 2,219 to 3,119 ns |
| Power at full rate, top (estimate) | at most 150.35 mW | 142.367 mW (3.0 scaled: 138.509) | 125.290 mW | sign-off `power` |
| Static IR drop, tile | at most 0.8% per rail | VDD 0.503%, VSS 0.492% | 0.336%, 0.366% | sign-off `ir` |
| Static IR drop, top (estimate) | at most 1.6% per rail | VDD 1.199%, VDD_SW 1.286%, VSS 1.407% | 1.159%, 1.103%, 1.364% | sign-off `ir` |
| Tile utilization, placed | 72% within a point | 71.9% | 71.8% | `make top-check` |
| Die area | tile at most 3,800 um2, top at most 62,800 um2 | 3,749.3 and 61,222.0 um2 (3.0's outlines) | the same | sign-off `goals` |
| Outline and pins | 3.0's | tile equal; top's outline and signal pins equal, **its VDD and VSS pin shapes under three east-margin bumps differ** | | `make handoff-compare` |
| SLVT share | at most 25% | tile 3.48%, top 1.64%, module 3.24% | tile 0.40%, top 0.00%, module 0.34% | `make netlist-slvt` |
| Bench runs on RTL and netlists | all pass | 12 of 12 on RTL and both netlists | the same | sign-off `bench`, `gatesim` |
| Latency, WAKE | at most 12 cycles, 256 cycles | 10 cycles in every dimension, 256 | the same | bench, goals |
| Coverage | at least 90% | tile 100 / 100%, top 100 / 100% | the same | sign-off |
| Mutants | at least 3.0's | tile 30 and 18, top 27 and 17 | tile 30 and 18, top 27 and 17 | sign-off |
| Router violations, DRC, LVS, antennas | none | none; eleven DRC draws a level passed, covering all 49 of the tile's windows and 376 of the top's 630 (the rest were in no draw, run 26) | none | sign-off, `make drc-draws` |
| Clamps, off-on, reset, BIST, scan, equivalence | as before | all pass; 400 clamps; scan flush through the tile's 4 chains and the top's 12; both final netlists equivalent to their RTL | all pass | netlist checks, `make equiv` |
| Rebuild equals the release | byte-equal | a separate development build equals the record 8 of 8; the check fails first on a changed hash | 8 of 8 | `make release-check` |

The SRAM model is typical only, so the SRAM power, the top's power and drop
and the paths through the SRAMs are estimates.

## Older releases

Every release is built from its own commit with `make signoff`; the
records of 1.0, 1.2, 1.3, 2.0 and 3.0 stay in `runs/` as they were written.

| Release | Commit | What it is | How it is built |
|---|---|---|---|
| 3.0 | 4d7b1e1 | all-layer revision for area at 72% placed utilization; the 1.35 GHz grade | checkout and `make signoff`; here `make release-3-0` rebuilds it and checks it against its record |
| 2.0 | 0412c45 | all-layer revision for power at full rate | checkout and `make signoff`; here `make release-2-0` rebuilds it and checks it against its record |
| 1.3 | c755ed4 | metal-only fix of 1.2: WAKE of 256 cycles, ID 0x13 | checkout and `make signoff` (`make eco`); here `make release-1-3` rebuilds it and `make baseline-1-3` measures it at full rate |
| 1.2 | 4426130 | all-layer revision with spare cells and revision ties | checkout and `make signoff` |
| 1.1 | 66b827c | CLEAR command as a functional ECO of 1.0 | checkout and `make signoff` |
| 1.0 | ca6b495 | first release | checkout and `make signoff` |

The sections below are kept as they were written for those releases.

### Release 3.0

Release 3.0 is an all-layer derivative of release 2.0, built from RTL, that
recovers area (architecture plan section 12, design specification section 8,
runs 22 and 23). The tile's outline is sized for the 72% placed utilization
that the requirements set for die cost, and the top's outline follows from
it. The function, interface, port timing, latency (10 cycles in every
dimension), clocks, modes, pin names, pin order and pin edges are release
2.0's; ID[7:0] reads 0x30. The abstracts change, so the parent floorplan
places the module anew (integration section 17). What changed against
release 2.0:

- The tile is 220 rows by 1,128 sites, a die of 61.992 x 60.480 um
  (3,749 um2, was 62.964 x 62.640 um), and its placed utilization is 71.8%.
  A row count that is a multiple of four keeps the top's middle channel at
  11.88 um (design review DR-54).
- The top is 349.92 x 174.96 um (61,222 um2, was 358.56 x 179.28 um), the sum
  of its floorplan settings snapped to the 2.16 um die grid. That height is
  also the floor: the floorplan stage fails when the SRAMs stand less than two
  halos apart, and is seen to fail one grid step lower (DR-55).
- The top's M8 straps are laid in bands bounded by region, so that the middle
  channel and both strips each keep a VDD and a VSS strap, and the power grid
  report lists them (DR-53). Each band starts one strap pitch after the one
  before it, because the grid generator dropped the first strap of a band
  that abutted the last (DR-56).
- The scan enable tree of the top is sized at global route with its case
  analysis lifted, since the 3.0 tile's scan_en pin loads it twice as much as
  2.0's (run 22).
- A register that the top's placement repair moves beyond the siting reach
  of every spare cluster gets a cluster of its own; the first release run
  failed the spare check on one such register (run 22).
- `make spare-slack` lists a cluster that is nearest to no register instead
  of failing on it, and fails where no register lies within its reach; it
  and `make spare-check` share one read-in.
- At release 3.0, `make handoff-compare` compared the views with release
  2.0, rebuilt from commit 0412c45 by `make release-2-0`. The pins, their
  order, directions, layers and edges had to be equal, and the outline and
  pin places were listed. The target now compares with release 3.0 (see
  Hand-off views below).

How it is built: `make signoff` builds both levels from RTL, runs the whole
sign-off of `txs_tile` and `txs_top` and every own check, and
`make release-check` compares a rebuild with `runs/release_3_0.sha256`.
A clean clone of commit 339b7ed, with an empty `build/`, ran
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 RELEASE_RECORD=1` in
57 minutes beside other runs: SIGNOFF PASS for `txs_tile` and `txs_top`, and
every own check passing. Its synthesized netlists, final DEFs, databases and GDS
equalled the development build's byte for byte. Release 3.0 is commit
4d7b1e1, which adds the `runs/signoff.csv` and
`runs/release_3_0.sha256` that this run wrote (run 23). The commits after
4d7b1e1 change documents, records and pictures only. On the release commit
`signoff run --release` passed for both levels (the main benches alone
caught 29 and 17 mutants in the tile and 27 and 17 at the top), and
`make handoff` and `make handoff-compare` ran (integration section 17).
CI (`make ci`) passed with an empty HOME on clean clones of commit 9c3bc72,
whose code is the release's, in 18 minutes, and of commit 195e279 in 17.

**Release 3.0 is signed off at both levels and meets every target of its
own. It keeps one miss of release 2.0: the top's power at full rate is
9.71% below release 1.3's, against at least 10% (`top-power-target` in
`signoff/pending`).**

The table gives each target against the release 3.0 run (run 23) and the
release 2.0 run (run 21). The last column names the check.

| Target | Specification | Release 3.0 | Release 2.0 | Check |
|---|---|---|---|---|
| Die area | tile at most 3,800 um2, top at most 62,800 um2 | 3,749.3 and 61,222.0 um2 | 3,944.1 and 64,282.6 um2 | sign-off `goals` |
| Tile utilization, placed | 72% within a point | 71.8% | 68.4% | `make top-check` |
| Channels between tiles | at most 12 um | 7.992 um, middle 11.880 um | 7.884 um, 11.880 um | `make top-check` |
| Power at full rate, tile | at most 1% above 2.0 | 11.951 mW (-0.3%) | 11.985 mW | sign-off `power`, window 2,250 to 3,250 ns |
| Power at full rate, top (estimate) | at most 1% above 2.0; 2.0's target at least 10% below 1.3 (124.89 mW) | 125.290 mW (-0.2% against 2.0, -9.71% against 1.3), 2.0's target **missed by 0.40 mW** | 125.582 mW | sign-off `power` |
| Static IR drop, tile | at most 0.8% per rail | VDD 0.336%, VSS 0.366% | 0.400%, 0.390% | sign-off `ir` |
| Static IR drop, top (estimate) | at most 1.6% per rail | VDD 1.159%, VDD_SW 1.103%, VSS 1.364% | 1.115%, 1.069%, 1.131% | sign-off `ir` |
| Bench runs on RTL and netlists | all pass | 12 of 12 on RTL and both netlists | the same | sign-off `bench`, `gatesim` |
| Throughput, latency, WAKE | 16.2 GBd, at most 12 cycles, 256 cycles | 16.2009 GBd, 10 cycles in every dimension, 256 | the same | bench, goals |
| Tile setup / hold, routed | no negative slack at SS and FF | +8.8 ps at SS / +9.4 ps at FF | +11.5 / +10.6 ps | sign-off |
| Top setup / hold, routed | no negative slack, every mode | +23.3 ps at SS / +9.5 ps at FF | +21.5 / +9.7 ps | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +13.4 ps at SS, hold +9.5 ps at FF | +17.4 / +9.7 ps | `make netlist-timing` |
| Tile minimum period at the top | at most 740.7 ps | 734.7 ps | 730.9 ps | sign-off `slack` (min_period) |
| Clock-pin slew at TT; port registers from the mean | at most 60 ps; at most 37 ps | tile 26.4 ps, top 35.8 ps; tile 7.7 ps, top 18.4 ps | 26.4, 36.0 ps; 10.2, 26.1 ps | sign-off `clocks` |
| Router violations, DRC, LVS, antennas | none | none; DRC draws passed on every one of the tile's 49 windows (11 draws) and on 443 of the top's 630 windows (17 draws; the rest are listed in run 23) | none | sign-off, `make drc-draws` |
| SLVT share | at most 25% | tile 0.40%, top 0.00%, module 0.34% | tile 0.14%, top 0.98%, module 0.26% | `make netlist-slvt` |
| Clamps, off-on, reset, BIST, scan | as before | all pass; 400 clamps; tile chains 491 and 492, top 1,964 to 1,968 and 960, 411 | all pass; 400 clamps | netlist checks |
| Spare reach, slack by cluster | 20 um tile, 40 um top | all registers within reach (13.9 um tile, 31.4 um top); worst served-register setup 8.7 ps (tile), 23.5 ps (top) | 14.1, 31.7 um; 11.5, 21.1 ps | `make spare-check spare-slack` |
| Revision code | 0x30 | reads 0x54585330 | 0x20 | bench, spare check |
| Equivalence, final netlists | equal to RTL | both EQUIVALENT | both | `make equiv` |
| Coverage | at least 90% | tile 100 / 100%, top 100 / 100% | the same | sign-off |
| Mutants | at least 2.0's | tile 30 and 18, top 27 and 17 | tile 30 and 18, top 27 and 17 | sign-off |
| Rebuild equals the release | byte-equal | the development build equals the record 8 of 8 | 8 of 8 | `make release-check` |

The SRAM model is typical only, so the SRAM power, the top's power and drop
and the paths through the SRAMs are estimates.

### Release 2.0

Release 2.0 is an all-layer revision of both levels, built from RTL, with
the function of release 1.3 and less power at full rate (design
specification section 13, runs 19 to 21). The interface, port timing,
latency, clocks, modes, outlines, pins and pin order are release 1.3's, so
the views drop into the parent floorplan in place of 1.3's; ID[7:0] reads
0x20. What changed against release 1.3:

- Fix 1.3 is folded into `rtl/`, the model, the vector generator and the
  testbench (WAKE of 256 `mgmt_clk` cycles). The testbench of 1.3 is locked,
  eco/ and the fix's configuration are retired, and
  `signoff/txs_top_eco.limits.toml` stays for the next metal fix.
- Sign-off counts power, and the drop of every rail, over a window of the
  workload run (2,250 to 3,250 ns) inside its full-rate stream of random
  symbols, the same at both levels (design specification section 9). Up to
  release 1.3 it averaged over the whole run, whose start-up diluted the
  figures. The drop limit is split 0.8% to the tile and 1.6% to the top.
- Power measures, each planned with its expected saving before it was built
  (section 13.3): the shaper's carry-save cut narrowed from six rows to two
  (492 fewer flip-flops in each tile), power recovery by slack at both
  levels, and clock gates on the top's registers that hold in the stream
  (the tap engine's valid bits, P1's set select, the BIST engines). Three
  more measures (two clock trees of the tile and clock gates on P2) were
  built and not kept, each because it broke a timing figure of the top
  (run 20).
- The tile's outline is set by the flow instead of sized from the netlist,
  so it stays release 1.3's; with fewer cells the placed tile stands at 68.4%
  against the 72% it was sized for, which stays open.
- New checks: the slack of the registers that each spare cluster serves
  (`make spare-slack`, design review DR-27), the power breakdown by unit and
  kind (`make power-breakdown`), the DRC window tally (`make drc-draws`), a
  proof that the new shaper cut computes the old one's sums
  (`make proofs-shaper-cut`), the baseline of release 1.3 rebuilt from its
  commit (`make baseline-1-3`) and the hand-off comparison with 1.3's views.

How it is built: `make signoff` builds both levels from RTL, runs the whole
sign-off of `txs_tile` and `txs_top` and every own check, and
`make release-check` compares a rebuild with `runs/release_2_0.sha256`.
A clean clone of commit e111cd7, with an empty `build/`, ran
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 RELEASE_RECORD=1` in 47
minutes: SIGNOFF PASS for `txs_tile` and `txs_top`, and every own check
passing. Release 2.0 is commit 0412c45, which adds the
`runs/signoff.csv` and `runs/release_2_0.sha256` that this run wrote and the
row of the top's missed power target in `signoff/pending` (run 21). The clean rebuild equalled the development build byte for byte.
CI (`make ci`) passed with an empty HOME on a clean clone of commit 9762866,
whose code is the release's, in 21 minutes (and on commit 759da33, with the
tile's tree of P6', in 17). The commits after 0412c45 change documents, records
and the DRC window tally only. On the release commit `signoff run --release`
passed for both levels (the main benches alone caught 29 and 17 mutants in
the tile and 27 and 17 at the top), and `make handoff` and
`make handoff-compare` ran (integration section 16).

**Release 2.0 is signed off at both levels but misses one target of its
own: the top's power at full rate is 9.5% below release 1.3's, against at
least 10% (`top-power-target` in `signoff/pending`).**

The table gives each target against the release 2.0 run (run 21) and
release 1.3 measured the same way (run 19, the baseline at full rate), or
1.3's own release run where the row says so. The last column names the
check.

| Target | Specification | Release 2.0 | Release 1.3 | Check |
|---|---|---|---|---|
| Power at full rate, tile | at least 10% below 1.3 (12.03 mW) | 11.985 mW (-10.3%) | 13.364 mW | sign-off `power`, window 2,250 to 3,250 ns |
| Power at full rate, top (estimate) | at least 10% below 1.3 (124.89 mW) | 125.582 mW (-9.5%), **missed** | 138.764 mW | sign-off `power` |
| Static IR drop, tile | at most 0.8% per rail | VDD 0.400%, VSS 0.390% | 0.383%, 0.400% | sign-off `ir` |
| Static IR drop, top (estimate) | at most 1.6% per rail | VDD 1.115%, VDD_SW 1.069%, VSS 1.131% | 1.258%, 1.192%, 1.203% | sign-off `ir` |
| Bench runs on RTL and netlists | all pass | 12 of 12 on RTL and both netlists | the same | sign-off `bench`, `gatesim` |
| Throughput, latency, WAKE | 16.2 GBd, at most 12 cycles, 256 cycles | 16.2009 GBd, 10 cycles in every dimension, 256 | the same | bench, goals |
| Tile setup / hold, routed | no negative slack at SS and FF | +11.5 ps at SS / +10.6 ps at FF | +12.6 / +9.5 ps (1.3 run) | sign-off |
| Top setup / hold, routed | no negative slack, every mode | +21.5 ps at SS / +9.7 ps at FF | +50.2 / +10.2 ps (1.3 run) | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +17.4 ps at SS, hold +9.7 ps at FF | +16.1 / +9.3 ps | `make netlist-timing` |
| Tile minimum period at the top | at most 740.7 ps | 730.87 ps | 725.37 ps | sign-off `slack` (min_period) |
| Clock-pin slew at TT; port registers from the mean | at most 60 ps; at most 37 ps | tile 26.4 ps, top 36.0 ps; tile 10.2 ps, top 26.1 ps | 32.0, 35.7 ps; 26.5, 14.7 ps | sign-off `clocks` |
| Router violations, DRC, LVS | none | none; DRC draws passed on 47 of 49 tile windows (10 draws) and 320 of 648 top windows (6 draws, run 21) | none | sign-off, `make drc-draws` |
| Die area | tile at most 3,950 um2, top at most 64,300 um2 | 3,944 and 64,283 um2, outlines, pins and pin order of 1.3 | the same | sign-off `goals`, `make handoff-compare` |
| Tile utilization, placed | 72% within a point | 68.4%, **open** (`tile-utilization`) | 72.5% | `make top-check` |
| SLVT share | at most 25% | tile 0.14%, top 0.98%, module 0.26% | 0.14%, 1.02%, 0.26% | `make netlist-slvt` |
| Clamps, off-on, reset, BIST, scan | as before | all pass; 400 clamps; tile chains 491 and 492 | all pass | netlist checks |
| Spare reach, slack by cluster | 20 um tile, 40 um top | all registers within reach; worst served-register setup 11.5 ps (tile), 21.1 ps (top) | 14.3, 31.8 um; 13.0, 50.3 ps | `make spare-check spare-slack` |
| Revision code | 0x20 | reads 0x54585320 | 0x13 | bench, spare check |
| Equivalence, final netlists | equal to RTL | both EQUIVALENT; shaper cut proved equal to 1.3's in 12 lanes | both | `make equiv`, `make proofs-shaper-cut` |
| Coverage | at least 90% | tile 100 / 100%, top 100 / 100% | the same | sign-off |
| Mutants | 26 of 30 and 14 of 20 | tile 30 and 18, top 27 and 17 | tile 30 and 18, top 27 and 17 | sign-off |
| Rebuild equals the release | byte-equal | the clean rebuild equalled the development build | 8 of 8 | `make release-check` |

The SRAM model is typical only, so the SRAM power, the top's power and drop
and the paths through the SRAMs are estimates.

### Release 1.3

Release 1.3 is commit c755ed4, the first metal-only fix of release 1.2, on
the top alone (design specification section 12, run 18). The power
sequencer holds tiles 4 to 7 in reset for 256 `mgmt_clk` cycles (1.64 us)
in WAKE, where releases 1.0 to 1.2 hold them for 16, so a regulator may
lower its acknowledge up to 1.5 us before VDD_SW is in regulation
(integration section 5.1). ID[7:0] reads 0x13. Nothing else of the
function changes, and the tile is release 1.2's byte for byte.

- The fix moves two gate inputs and uses one spare inverter, all in metal
  and vias: the WAKE decode `_14590_` reads the inverse of the
  incrementer's count[7:0] = 255 term through `spare03_inverter0`, 0.56 um
  away, and revision bit 0's reader moves to the TIEHI net beside it. Six
  nets are routed again; no cell is added, removed, resized or moved, fill
  included, and no supply net changes.
- `rtl/`, the model, the tests and the flow stay at release 1.2, so that
  `make` rebuilds its databases, and `make release-check` proves the
  rebuild byte-equal to `runs/release_1_2.sha256` before the fix starts.
  The RTL, model, vector and testbench changes stand as patches in
  `eco/patches/`, which `make eco-patch` applies to a copy under
  `build/txs_top_eco/src/`; the fix script is `eco/fix.tcl`.
- Sign-off of the fixed top uses `signoff/txs_top_eco.toml`, with the
  top's limits, the patched RTL and bench, the synthesized patched copy as
  the netlist to compare with, and a `[frozen]` table that holds the
  rebuilt 1.2 top's base layers, placement, clock tree, ports, pins, pin
  order and outline, and the supply-only layers V7 to M9 shape for shape.
- Every own check of the top runs on the fixed top with the patched RTL and
  testbench (`make eco-checks`), and a check whose log reads the base where
  the fixed top is meant fails. `make top-metal-demo` is retired: the fix's
  checks replace its checks on a copy.

![Fix 1.3 around the used spare: spare03_inverter0 red, the gates that the edits reach yellow, the edited nets cyan](doc/images/txs_top_fix_1_3.png)

`make eco-picture` made the picture from the release run's fixed top.

How it is built: `make signoff` builds both levels from RTL, runs the
release check of the base against release 1.2, applies the patches and
runs the fix (`make eco`), then the whole sign-off of the tile and of the
fixed top and every own check. The base top has no sign-off run of its
own: it rests on the release check, which proves it byte-equal to the
signed-off release 1.2. A clean clone of commit 8e6c03b, with an empty
`build/`, ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
RELEASE_RECORD=1` in 63 minutes: the rebuilt base equal to release 1.2 in 8
of 8 files, SIGNOFF PASS for `txs_tile` and for `txs_top_eco` (with
`frozen` among its checks), and every own check passing. Commit c755ed4 adds
only the `runs/signoff.csv` and `runs/release_1_3.sha256` that this run
wrote. On that commit
`signoff run --release` passed for both levels (own `--out` each; the
tile's main bench alone caught 29 and 17 mutants, the fixed top's 27 and
17), `make handoff` wrote the views of the tile and the fixed top, whose
manifests name c755ed4, and read back all 20 slacks within 0.322 ps of
sign-off, `make handoff-compare-1-2` found both abstracts byte-equal to
the rebuilt 1.2 base's and the top's models changed by 0.01 ps at most on
79 of 2,065 arcs (integration section 15), and a rebuild in a clean clone
equalled the 1.3 record byte for byte (`make eco release-check-1-3`). CI
(`make ci`) passed with an empty HOME on a clean clone of c755ed4 in 20
minutes, and on one of commit 91913aa, which lacks only the records and
the patched vectors in `make eco`, in 22 minutes. The commits after
c755ed4 change documents and run records, and the fix log, which now also
counts the change figures (ee1b3d4). A clean clone of f663524 rebuilt the
tile and the fixed top equal to the 1.3 record in 8 of 8 files
(`make eco release-check-1-3`, 4 minutes), so the release's bytes stand,
and CI passed on a clean clone of f663524 in 18 minutes.

The release 1.3 column comes from the release 1.3 run unless the row names
another run, the release 1.2 column from the release 1.2 run (run 17), and
the last column names the check that measured each.

| Target | Specification | Release 1.3 | Release 1.2 | Check |
|---|---|---|---|---|
| WAKE at the ports | exactly 256 `mgmt_clk` cycles | 256; the release 1.2 netlist gives 16 and fails the case | 16 | sign-off `goals`, `make eco-wake` |
| Change against the rebuilt 1.2 top | no cell added, removed, resized or moved, fill included; no supply net changed | 0, 0, 0, 0; 6 nets rerouted (1 new); supply nets 0; XOR empty on the 19 layers below V1 | | sign-off `frozen`, `make eco-changes` |
| Bench runs on RTL and netlists | all pass | 12 of 12 on the patched RTL and on both netlists | the same | sign-off `bench`, `gatesim` |
| Throughput, latency | at least 16.2 GBd, at most 12 cycles | 16.2009 GBd, 10 cycles in every dimension | the same | bench |
| Tile setup / hold, routed | no negative slack at SS and FF | +12.6 ps at SS / +9.5 ps at FF (the tile of 1.2) | +12.6 / +9.5 ps | sign-off |
| Top setup / hold, routed | no negative slack at SS and FF, every mode | +50.2 ps at SS / +10.2 ps at FF, every mode and corner equal to 1.2 | +50.2 / +10.2 ps | sign-off |
| Paths through the used spare | no negative slack | setup +5468.1 ps at SS, hold +113.5 ps at FF | | `eco/fix.tcl` (flow timing) |
| Flat timing across the hierarchy | no negative slack | setup +16.1 ps at SS, hold +9.3 ps at FF | the same | `make eco-flat-timing` |
| Static IR drop, tile | at most 1.4% | VDD 0.333%, VSS 0.347% | the same | sign-off |
| Static IR drop, top | at most 1.0% | VDD 0.623%, VDD_SW 0.892%, VSS 0.813% (longer workload run, see below) | 0.821%, 0.892%, 0.850% | sign-off |
| Clock-pin slew at TT; port registers from the mean arrival | at most 60 ps; at most 37 ps | tile 32.0 ps, top 35.7 ps; tile 26.5 ps, top 14.7 ps | the same | sign-off |
| Router violations, DRC, LVS | none | none (DRC on 36 of 49 tile windows and 130 of 648 top windows, among them both windows that hold the fix's wires; a second draw, `--seed 2`, passed on the fixed top) | none | sign-off |
| Power at the workload (estimate) | | 103.20 mW over a run of 3,509 ns, a tile 10.00 mW | 106.81 mW over 1,973 ns | sign-off |
| Die area | tile at most 3,950 um2, top at most 64,300 um2 | 3,944 and 64,283 um2 | the same | sign-off `goals` |
| Spare clusters, reach | every register within 20 um (tile), 40 um (top) | tile 14.3 um; top 31.8 um without the used inverter | 14.3 and 31.8 um | `make tile-spare-check`, `make eco-spare-check` |
| Revision code | 0x13 from a metal-only edit | reads 0x54585313; the spare check fails against REVISION 0x12 | 0x12 | `make eco-id`, `make eco-spare-check` |
| Clamps, off-on, reset, BIST, scan | as in 1.2; off-on with the rail settling 1.5 us after the acknowledge | all pass on the fixed top; the settling run fails on the 1.2 top, as it must; chains of 1.2 | all pass | `make eco-checks`, `make eco-offon-settle` |
| SLVT share | at most 25% | tile 0.14%, top 1.02%, module 0.26% | the same | `make eco-checks` |
| Equivalence, final netlists | equal to RTL | tile EQUIVALENT; fixed top EQUIVALENT to the patched RTL, the base top not | both EQUIVALENT | `make tile-equiv eco-equiv`, sign-off `equiv`, `rtl` |
| Coverage | at least 90% | top 100 / 100% (651 lines, 266 branches) on the patched copy | the same | sign-off |
| Mutants | 26 of 30 and 14 of 20 | top 27 and 17; `--seed 2` 28 and 19 | the same | sign-off |
| Rebuild equals the release | byte-equal | the rebuilt base equal to release 1.2 in 8 of 8 files before the fix; a rebuild in a clean clone of c755ed4 equal to the 1.3 record in 8 of 8 files; each check seen to fail on a changed hash | 8 of 8 | `make release-check`, `make release-check-1-3` |

The workload run starts with the off-on cycle of reset, whose WAKE now
lasts 240 `mgmt_clk` cycles longer, so it lasts 3,509 ns instead of 1,973
ns. Sign-off averages power over the whole run, so the power and the drop
of VDD and VSS fall though no cell changed. The power, the drop and the
paths through the SRAMs rest on the typical-only SRAM model and are
estimates.

### Release 1.2

Release 1.2 is commit 4426130, an all-layer revision of both levels built
from RTL and ready for metal-only fixes (design specification section 11,
run 17). Its function is that of release 1.1 apart from the ID value. What
changed against release 1.1:

- ID[7:0] is a revision code, 0x12, each bit driven by a tie cell of its
  own with its opposite beside it, so that a metal-only fix can change it
  (0x13 to 0x1F for metal sets; interface section 7, integration section
  12). This is the only RTL change; the CLEAR command of 1.1 is now built
  from RTL.
- Spare clusters of 15 RVT cells (inverters, buffer, NAND2, NOR2, AND2,
  OR2, XNOR2, AOI21, OAI21, AO22 as a multiplexer, two flip-flops clocked
  from the ungated tree, tie cells): 9 in the tile and 22 at the top,
  every register within 14.3 um (tile, limit 20) and 31.8 um (top, limit
  40) of a cluster, flip-flops by clock. `make spare-check` holds both
  levels to the plan.
- The top's hold repair keeps off the symbol ports' paths, which get hold
  buffers of their own before the pins with the most setup slack, so the
  worst symbol-port path at SS is +71.9 ps where release 1.0 had +5.7 ps.
- `make top-metal-demo` flipped revision bit 0 on a copy of the final top
  by a net edit alone and read 0x54585313 from the edited netlist, with no
  cell added, removed, moved or resized and an empty XOR below V1. Fix 1.3
  has since replaced it with the checks of a real fix (design specification
  section 11.7).
- `make release-check` compares a rebuild with the SHA-256 of the release
  run's synthesized netlists, final DEFs, databases and GDS of both levels
  (`runs/release_1_2.sha256`), so that a metal-only fix starts from a
  database that equals the release.
- The pins, pin order and outline of both levels equal release 1.1's, so
  1.2 drops into the parent floorplan unchanged; the Liberty views must be
  replaced (`make handoff-compare`, integration section 14).

![Spare clusters of the top (gates and ties red, flip-flops yellow, revision ties cyan, clusters numbered)](doc/images/txs_top_spares.png)

`make top-spare-picture` made the picture from the release 1.2 run's layout; the
tile's is [doc/images/txs_tile_spares.png](doc/images/txs_tile_spares.png).

How it is built: a checkout of 4426130 and `make signoff`, which there
builds both levels from RTL to GDS and runs the whole sign-off of each and
every own check. From release 1.3 on, `make` still rebuilds the 1.2
databases, and `make release-check` holds them to its record. A clean clone
of commit 66ead6d, with an empty `build/`, ran `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8 RELEASE_RECORD=1` in 44 minutes: SIGNOFF PASS for
`txs_tile` and for `txs_top`, and every own check passing. Commit 4426130
adds only the `runs/signoff.csv` and `runs/release_1_2.sha256` that this run
wrote. On that commit `signoff run --release` passed for both levels (own `--out`
each; the tile's main bench alone caught 29 and 17 mutants, the top's 27
and 17), `make handoff` wrote the views of both levels, whose manifests name
4426130, and read back all 40 slacks within 0.32 ps of sign-off,
`make handoff-compare` found the abstracts of both levels equal to release
1.1's, and a rebuild in a clean clone equalled the release record byte for
byte (`make release-check`). A second draw of the DRC windows
(`--seed 2`, 36 tile and 130 top windows) passed on the release layouts.
CI (`make ci`) passed on a clean clone of commit 66ead6d in 24 minutes
and on a clean clone of commit ed17ea1, with the records, documents and
the spare check's reader rule, in 25 minutes, with an empty HOME; the
later commit changes only the README and run 17.

The release 1.2 column comes from the release 1.2 run unless the row names
another run, the release 1.1 column from the release 1.1 run (run 16), and
the last column names the check that measured each.

| Target | Specification | Release 1.2 | Release 1.1 | Check |
|---|---|---|---|---|
| Bench runs on RTL and netlists | all pass | 12 of 12 on RTL and on both netlists | the same | sign-off `bench`, `gatesim` |
| Throughput, latency | at least 16.2 GBd, at most 12 cycles | 16.2009 GBd, 10 cycles in every dimension | the same | bench |
| Tile setup / hold, routed | no negative slack at SS and FF | +12.6 ps at SS / +9.5 ps at FF | +15.5 / +9.8 ps | sign-off |
| Top setup / hold, routed | no negative slack at SS and FF, every mode | +50.2 ps at SS / +10.2 ps at FF | +17.1 / +9.1 ps | sign-off |
| Worst symbol-port path at SS | no negative slack | +71.9 ps (`sym_data[49]`) | +35.6 ps | sign-off's database and SPEF (run 17) |
| Flat timing across the hierarchy | no negative slack | setup +16.1 ps at SS, hold +9.3 ps at FF | +17.2 / +6.3 ps | `make netlist-timing` |
| Static IR drop, tile | at most 1.4% | VDD 0.333%, VSS 0.347% | 0.365%, 0.329% | sign-off |
| Static IR drop, top | at most 1.0% | VDD 0.821%, VDD_SW 0.892%, VSS 0.850% | 0.784%, 0.888%, 0.802% | sign-off |
| Clock-pin slew at TT; port registers from the mean arrival | at most 60 ps; at most 37 ps | tile 32.0 ps, top 35.7 ps; tile 26.5 ps, top 14.7 ps | 31.6, 38.3 ps; 13.9, 17.0 ps | sign-off |
| Router violations, DRC, LVS | none | none (DRC on 36 of 49 tile windows and 130 of 648 top windows) | none | sign-off |
| Power at the workload (estimate) | | 106.81 mW, a tile 10.00 mW; spares 0.28 mW of the module | 106.09, 9.95 mW | sign-off |
| Die area | tile at most 3,950 um2, top at most 64,300 um2 | 3,944 and 64,283 um2 | the same | sign-off `goals` |
| Tile utilization, placed | 72% within a point | 72.5% | 72.2% | `make top-check` |
| Spare clusters, reach | every register within 20 um (tile), 40 um (top) | 9 clusters, 15.75 um2, 14.3 um; 22 clusters, 38.49 um2, 31.8 um | none | `make spare-check` |
| Revision code | a tie of its own for each bit, flip by metal | 0x12, 8 of 8 bits; bit 0 flipped reads 0x54585313 | 0x01, no tie | `make spare-check`, `make top-metal-demo` of 4426130 (retired in 1.3) |
| Clamps, off-on, reset, BIST, scan | as in 1.0 | all pass; chains of 614 and 615 tile flops and 960, 960, 960, 411 top flops | the same | netlist checks |
| SLVT share | at most 25% | tile 0.14%, top 1.02%, module 0.26% | 0.20%, 0.00%, 0.17% | `make netlist-slvt` |
| Equivalence, final netlists | equal to RTL | both levels EQUIVALENT | the same | `make equiv`, sign-off `equiv`, `rtl` |
| Coverage | at least 90% | tile 100 / 100% (113 lines, 25 branches), top 100 / 100% (651, 266) | the same | sign-off |
| Mutants | 26 of 30 and 14 of 20 | tile 30 and 18 (main bench alone 29 and 17, `--release`), top 27 and 17; `--seed 2` tile 30 and 19 (main bench alone 30 and 15), top 28 and 19 | tile 29 and 17 (main bench alone), top 27 and 17; `--seed 2` as 1.2 | sign-off |
| Rebuild equals the release | byte-equal | 8 of 8 files equal on a rebuild (clean clone of 4426130, `make tile top release-check`); seen to fail on a changed hash | | `make release-check` |

### Release 1.1

Release 1.1 is commit 66b827c. It added the packet CLEAR (opcode 7), which
sets the drop count, the reason of the last drop and STATUS.drop_error to
zero without a core reset. Its tile is that of release 1.0, and its top is
release 1.0's routed top with a scripted functional ECO that placed 29
cells and took seven hold buffers out (run 16). It is built by a checkout
of 66b827c and `make signoff`, which there remakes the 1.0 top
(`make top-start`) and runs the ECO on it (`make top-eco`). Its release run
(commit 683dd19) passed sign-off at both levels with the top held to 1.0's
layout by `frozen`; its figures are in the table above and in runs/16. Its
ID reads 0x54585301, as release 1.0's does. The pictures of its ECO cells,
[doc/images/txs_top_eco.png](doc/images/txs_top_eco.png) and
[doc/images/txs_top_eco_die.png](doc/images/txs_top_eco_die.png), were made
by `make top-eco-picture` of that commit.

### Release 1.0

Release 1.0 is commit ca6b495, and its documents are read from that
commit. It is built by a checkout of ca6b495 and `make signoff`, and
`runs/release_1_0.sha256` holds the hashes of its release run's files.
A clean checkout of commit e9a724b, with an
empty `build/`, ran `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`:
both levels from RTL to GDS, SIGNOFF PASS for `txs_tile` and for
`txs_top`, and every netlist check of the project passing, in 41
minutes. Commit ca6b495 adds only the `runs/signoff.csv` that this run wrote. On that commit
`signoff run --release` passed for both levels, and a second draw of the
DRC windows and the mutants (`--seed 2`) was taken on the same layouts
(runs/14). CI (`make ci`) passed on clean checkouts of commit e9a724b in
22 minutes and of commit cdc075a, which adds the records and documents of
the release, in 21 minutes. Every figure below comes from the release run, and the last
column names the check that measured it.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Throughput per dimension | at least 16.2 GBd | 16.2009 GBd | bench run `workload` |
| Port-to-port latency | at most 12 cycles, equal in all dimensions | 10 in every dimension | every bench run |
| Bench runs on RTL and netlists | all pass | 12 of 12 runs pass, on RTL and on both netlists | sign-off `bench`, `gatesim` |
| Tile setup / hold, routed | no negative slack at SS and FF | +15.5 ps at SS / +9.8 ps at FF | sign-off |
| Top setup / hold, routed | no negative slack at SS and FF | +5.7 ps at SS / +9.1 ps at FF | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +17.1 ps at SS, hold +6.3 ps at FF | `make netlist-timing` |
| Clock-pin slew at TT | at most 60 ps | tile 31.6 ps, top 38.3 ps | sign-off |
| Port registers from the mean arrival | at most 37 ps | tile 13.9 ps, top 17.0 ps | sign-off |
| Static IR drop, tile | at most 1.4% | VDD 0.365%, VSS 0.329% | sign-off |
| Static IR drop, top | at most 1.0% | VDD 0.784%, VDD_SW 0.888%, VSS 0.802% | sign-off |
| Router violations, DRC, LVS | none | none at both levels (DRC on 36 of 49 tile windows and 130 of 648 top windows) | sign-off |
| Power at the workload (estimate) | | 106.1 mW, of which each tile 9.95 mW and each SRAM 6.76 mW | sign-off |
| Tile outline | at most 3,950 um2 at 72% | 62.964 x 62.640 um (3,944 um2), 73.3% routed | sign-off `goals` |
| Top outline | 2:1, at most 64,300 um2 | 358.56 x 179.28 um (64,283 um2) | sign-off `goals` |
| Channels between tiles | at most 12 um | 7.884 um (columns), 11.88 um (middle) | `make top-check` |
| SLVT share | at most 25% | tile 0.20%, top 0.00%, module 0.17% | `make netlist-slvt` |
| Clamps of VDD_SW outputs | every one, alone on its net | 400 of 400 | `make netlist-clamps` |
| Off-on cycle of VDD_SW, four states | bit-exact after resume | pass, 946 sample words compared | `make netlist-offon` |
| Outputs after reset, four states | all known | pass, 5,244 checks | `make netlist-reset-x` |
| Memory BIST on the netlist | status as predicted, with and without stuck bits | pass | `make netlist-bist` |
| Scan shift | flush through every chain | 4 tile and 12 top chains pass | `make netlist-scan` |
| Equivalence, final netlists | equal to RTL | both levels EQUIVALENT | `make equiv` |
| Coverage, lines and branches | at least 90% | tile 100 / 100% (main bench alone), top 100 / 100% | sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | tile 29 and 17 by the main bench alone, top 27 and 17; second draw (`--seed 2`) tile 30 and 19 (main bench alone 30 and 15), top 28 and 19 | sign-off, `--seed 2` |
| Tile size | planned 35,000 cells | 16,329 synthesized | sign-off |
| Top size | planned 22,000 cells | 10,435 synthesized | sign-off |

The SRAM model is typical only. Sign-off counts each SRAM, in the power
figure and in the drop of VDD and VSS, with its Liberty power at the workload
(3.76 mW) plus the 3.0 mW of `power.macro_mw` in the top's limits, so the
power, the drop and the paths through the SRAMs are estimates.

## Closed and open

The figures of this section are those of the release 4.0 run (run 26,
commit 4816cb8, release 4f56335) unless another run is named.

Closed: the testbench valid at 666.6 ps and locked (run 24); the clock list,
limits, constraints and vectors at 666.6 ps; the specification's section on
the grade (stage budget, the tile/top split of each crossing, power budget,
drop, power window, synchronizers); the design review with the findings of
each plan and their covers (DR-01 to DR-60); the flow of both levels at
666.6 ps with Vt repair, the routed Vt stage of the tile and P2's sample
outputs in a faster Vt; the whole sign-off of both levels at 666.6 ps; the
netlist checks (clamps, four-state off-on and reset simulation, memory BIST
with stuck bits, scan flush, SLVT share, flat timing, equivalence), the spare
check and the slack of the registers each spare cluster serves; the tile
placed at 71.9%; the east margin's own M9 straps; the place stage stopping on
its own spare report; the release record of 4.0 and its check, seen to fail
on a changed hash and passed by a separate rebuild (8 of 8); one unpacking
include for the rebuilds of releases 1.3, 2.0 and 3.0, and the hand-off
views compared with release 3.0's. After the release, and in the documents
only: the interface specification, the integration datasheet and the design
specification give release 4.0's clock (666.6 ps) in their tables, with five
statements corrected and eight gaps of the interface specification filled
(when the core sees the sequencer, the return reload's busy time in cycles,
when a WRITE sets its valid bits, and the meaning of STATUS and SETS fields).
After the release, in the tests only: two one-line faults of the RTL that
every CI test passed (the BIST's count flag kept through a reset and a
start, and the BIST's busy time declared one bit short) are caught by two
runs of a new extra bench of the top, `bist_busy` and `bist_reset`
(test plan section 9), and sign-off's faults check plants each and requires
`make bench-extra` to fail on it, in CI and in `make signoff`. CI passed
with an empty HOME on clean clones of commit 99ec8e1 in 30 minutes (the
faults check took 186 s of it) and of commit 725d607 in 35 minutes beside
another run; the commit after 725d607 changes only documents. In the clone
of 99ec8e1, after its CI, `make signoff SIGNOFF_JOBS=8` gave SIGNOFF PASS for
`txs_tile` and `txs_top` (the faults check 2 of 2 in 150 s) and passed every
own check, `vectors-extra`, `bench-extra` and `release-check` included, in
56 minutes.

Open, or with little margin:

- The drop-in comparison with release 3.0 fails for the top on its supply
  pins: on M9 under the east margin's bumps at y 4.5 to 20.5, 54.5 to 70.5 and
  154.5 to 163.1 um, the VDD and VSS shapes stand at other x places (VSS has
  one shape more), because the east margin's own straps, which the plan asked
  for to hold the VSS drop there, moved the straps under those bumps. The
  bumps, the outline and every signal pin are 3.0's, and the tile's views
  compare equal (run 26). A grid that keeps 3.0's strap places under the
  bumps was not tried in this release.

- Thin margins of 4.0: the tile's setup is +7.0 ps at SS and its port
  registers lie within 27.6 of the 33.3 ps allowed (3.0: 7.7 ps), the tile's
  minimum period leaves 8.8 ps at the top, flat hold is +3.1 ps at FF on the
  symbol inputs into P1, and the top's VSS drop is 1.407% against 1.6% at
  the east margin's north end (run 26).
- The tile's global route reported one gcell edge one track over in the
  fresh route after its repair (runs 25 and 26); the detailed route was
  clean, and unlike the top's, the tile's global route stage does not stop
  on an overflow.
- The status acknowledge's synchronizer keeps two stages; at SS its MTBF is
  estimated at 20 days at 666.6 ps (2.1 years at 740.7 ps) from simulated
  figures of one cell, and a third stage would move the crossing that the
  locked testbench's sweeps were derived on (design specification section
  14.6). It is left for the next all-layer revision.
- Release 2.0's power aim, 10% below release 1.3 at 740.7 ps, stays open for
  release 3.0, the 1.35 GHz grade, at 9.71% (`top-power-target`). Release
  4.0 has its own budget in its place and meets it.
- Sign-off's DRC samples windows: the tile's 11 draws covered all 49 of its
  windows, the top's 11 covered 376 of 630, and 254 of the top's windows
  were in no draw (run 26). ASAP7 has no LVS deck
  (metal and vias are traced to the cells' pins), and the top traces the
  tiles to their pins only.
- The flow adds a spare cluster for each register that placement repair
  moves beyond the siting reach (run 22), and a fix through a spare at the
  reach would have to be timed on the layout (`make spare-slack`).
- Mutant survivors keep their earlier answers (proofs in `make proofs`,
  not in CI, or the reasons in doc/test_plan.rst section 5).
- The layout tool's UPF reader takes 22 of the 26 commands of the UPF; no
  tool applies the UPF, so the clamp check and the four-state off-on
  simulation stand in for it. The kit gives one extraction model, so one
  SPEF per level serves all corners. The SRAM model is typical only, so
  power, drop and the paths through the SRAMs are estimates.
- The probe's combination counts for the mode and reload core sweeps (7 and
  14) differ from the 11 and 18 that release 1.3 recorded with a probe build
  that was not kept (run 24).
- CI rebuilds both levels on every landing but does not compare hashes
  with the release record, since a replaced machine may give other bytes;
  `make signoff` does.

## Hand-off views

`make handoff` writes, from the final databases of both levels, one folder
per level under `build/handoff/`: database and DEF, merged GDS, abstract LEF
(the top's with its supply pins on the M9 straps under the bumps), Liberty
at SS, TT and FF (each written in a session of its own), the netlist with and
without supply connections, SPEF, stand-alone SDC for each mode and corner,
the UPF with the reader's record, and a manifest with the commit and run.
Each view is read back, and the timer, given the written netlist, SPEF and
SDC, repeats sign-off's worst setup and hold within 1 ps (runs/11).
`make handoff-compare` rebuilds release 3.0 from commit 4d7b1e1
(`make release-3-0`), writes its views there, holds this build's outline and
pins, with their order, directions, layers, edges and places, equal to them,
and lists the Liberty changes (integration section 11).
doc/integration.rst tells the chip team which view serves what.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and vector checks at both periods, bench, coverage and mutants through sign-off for both levels, the benches and the sweep probe at release 3.0's 740.7 ps, the top's extra bench and sign-off's faults check of the top, both levels from RTL to GDS, slack of the routed levels, early sign-off checks, equivalence of the final netlists and the spare check |
| `make tile top` | both levels from RTL to GDS, the tile with its views and the top with the floorplan and feed-point checks |
| `make signoff` | both levels, the whole sign-off of each and every own check; `RELEASE_RECORD=1` writes `runs/release_4_0.sha256` in place of its check |
| `make release-check` | the synthesized netlists, final DEFs, databases and GDS of both levels against `runs/release_4_0.sha256` |
| `make release-3-0` | release 3.0 rebuilt from commit 4d7b1e1 where its build fails that commit's release check |
| `make release-2-0` | release 2.0 rebuilt from commit 0412c45 in the same way |
| `make netlist-checks` | clamps, off-on, reset, BIST, scan, SLVT and flat timing on the final netlists |
| `make spare-check spare-slack` | spare cells and revision ties of both levels, and the slack of the registers that each cluster serves |
| `make power-breakdown` | sign-off's power of each level by unit and by kind, beside its report |
| `scripts/compare_signoff.py OLD NEW` | two sign-off reports side by side: slack by mode and corner, power by kind, drop, areas, clock (run records) |
| `scripts/drop_regions.py` | the top's drop by floorplan region and along the middle channel, from sign-off's node voltages |
| `make release-1-3 baseline-1-3` | release 1.3 rebuilt from commit c755ed4 and checked against its record, then measured with this tree's configurations of commit eb3ab47 (run 19) |
| `make drc-draws` | further DRC draws (`--seed N`) of both levels and the tally of the windows that passing draws covered |
| `make vectors-aim` | the vector generator's refusal of a reset sweep aimed at WAKE, then the vector check |
| `make bench-verilator` | every bench run in Verilator |
| `make vectors-grade` | the generator's refusals (a 70-word reset, a misplaced sweep offset, an underived period, changed tile vectors), then the vectors of 740.7 ps written into the build (`make grade-cases`) |
| `make bench-grade` | the locked top and tile benches on the RTL at 0.7407 ns with the vectors of 740.7 ps, and the rate, latency and WAKE figures |
| `make vectors-extra bench-extra` | the extra bench's vectors against `tests/gen_extra_vectors.py`, then its runs (`bist_busy`, `bist_reset`) on the RTL |
| `make probe-check` | the crossing flops hit by the reset sweeps of each period, every combination of 666.6 ps required at 740.7 ps |
| `tests/derive_sweeps.py --period-ns P` | the sweep offsets of another period, derived with the probe; `--check` compares them with the generator's |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make handoff` | views of both final layouts for integration under `build/handoff/`, each read back |
| `make handoff-compare` | the abstract and timing models of both levels against those of release 3.0, rebuilt from 4d7b1e1 |
| `make proofs` | the formal proofs that answer mutant survivors, and that the shaper's cut of 2.0 computes release 1.3's sums (not in CI) |
| `signoff run signoff/txs_tile.toml` | the whole sign-off of a level |

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). Python 3 with pytest
runs the model tests. Generated files are under `build/`, which is never
committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | arithmetic, pipelines, sizes, clocks, budgets, floorplan, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, packet format, busy times, status registers, resets, scan |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/test_plan.rst](doc/test_plan.rst) | bench runs and model tests |
| [doc/verification.rst](doc/verification.rst) | netlist checks beyond sign-off and their results |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, bumps, switched supply, clocks, budgets, resets, scan, power, views |
| [upf/txs_top.upf](upf/txs_top.upf) | power intent |
| [runs/](runs/) | run table and run records |
