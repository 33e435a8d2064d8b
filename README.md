# ASARUM-TXS

ASARUM-TXS is the faster-than-Nyquist transmit shaper of a 200G coherent DSP,
in ASAP7 at 1.35 GHz. It takes 12 PAM4 symbols per cycle in each of eight
real dimensions, precodes them (mod-4 partial response), shapes them with a
12-tap time-compressed root-raised-cosine FIR and a 3-tap pre-emphasis FIR,
and delivers one 8-bit sample per symbol: 192 symbol bits in, 768 sample bits
out, 16.2 GBd a dimension. Eight identical hardened tiles (`txs_tile`) sit in
a top (`txs_top`) with two 256 x 128 tap SRAMs, memory BIST, in-band
configuration packets, and a switched supply VDD_SW for tiles 4 to 7 with
clamps and a rail-off handshake.

![Routed top of release 1.0: SRAMs in the west margin, tiles 0 to 3 (south) and 4 to 7 (north, VDD_SW), clamps above the north row, P1 in the west and P2 in the east](doc/images/txs_top_final.png)

The picture was made by `make top-final-picture` in the release 1.0 run.
The power grid is hidden, the signal wires are grey, and the SRAMs, tiles,
clamps, P1 and P2 are coloured as the legend gives. Release 1.1 has the
same floorplan and differs by the cells of its ECO in the west margin,
shown below. The routed tile is in
[doc/images/txs_tile_final.png](doc/images/txs_tile_final.png).

## Release 1.1

Release 1.1 is commit 66b827c. It adds the packet CLEAR (opcode 7), which
sets the drop count, the reason of the last drop and STATUS.drop_error to
zero without a core reset (doc/interface.rst sections 4.2, 5.2 and 5.4;
doc/integration.rst section 12). The tile is that of release 1.0, byte for
byte. The top is release 1.0's routed top with a scripted functional ECO
(`flow/top_eco.tcl`, run 16):

- the CLEAR decode and the clearing of the drop statistics, 29 cells placed
  in fill sites next to their logic, with no register added, so the clock
  trees and the scan chains are those of 1.0;
- seven hold buffers taken out of the paths from the symbol ports into the
  P1 flags, where every path through them keeps 30 ps of hold at each
  corner, which gives the worst setup at SS back from +5.7 to +17.1 ps;
- no start cell moved or resized, 75 nets rerouted, ports, pins, outline,
  placement and clock tree kept, as sign-off's `frozen` check confirms
  against the 1.0 layout;
- for integration, the abstract LEF is unchanged and the Liberty views must
  be replaced: the six inputs whose hold buffers went (`sym_data[3:0]`,
  `sym_cfg`, `sym_valid`) need up to 52 ps more hold at SS and 24 ps more
  at FF, and every other arc moved by 1.3 ps or less (doc/integration.rst
  section 13, `make handoff-compare`).

![ECO cells of release 1.1 (red) and their nets (green) beside P1 (yellow) and the decoder (cyan) in the west margin](doc/images/txs_top_eco.png)

`make top-eco-picture` made the pictures in the release 1.1 run; the
whole die with the same colours is
[doc/images/txs_top_eco_die.png](doc/images/txs_top_eco_die.png).

How it is built: `make top` first remakes the 1.0 top in
`build/txs_top_1_0/` from the current RTL with `rtl/release_1_0.patch`
applied (`make top-start`), then synthesizes the current RTL for the
equivalence checks and runs the ECO on the 1.0 top's final database into
`build/txs_top/` (`make top-eco`). `make release-check` shows that the tile
and the remade 1.0 top equal the files of the release 1.0 run
(`runs/release_1_0.sha256`).

A clean clone of commit 683dd19, with an empty `build/`, ran
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in 45 minutes: SIGNOFF
PASS for `txs_tile` and for `txs_top`, and every own check passing, the
release check among them. Commit 66b827c adds only the `runs/signoff.csv`
that this run wrote. On that commit `signoff run --release` passed for both levels (own `--out` each; the tile's main bench alone caught 29 and 17 mutants, the top's 27 and 17), and `make handoff` rebuilt the views from the ECO database and read each back within 0.08 ps of sign-off's slack. CI (`make ci`) passed on clean clones of commit 683dd19 and of commit 98e1bb2, which adds the records and documents of the release, with an empty HOME, in 21 and 22 minutes.
The release 1.1 column below comes from the release 1.1 run unless the
row names another run, the release 1.0 column from the release 1.0 run of
the next section, and the last column names the check that measured each.

| Target | Specification | Release 1.1 | Release 1.0 | Check |
|---|---|---|---|---|
| Bench runs on RTL and netlists | all pass | 12 of 12 on RTL and on both netlists | 12 of 12 | sign-off `bench`, `gatesim` |
| Throughput, latency | at least 16.2 GBd, at most 12 cycles | 16.2009 GBd, 10 cycles | the same | bench |
| Top setup / hold, routed | no negative slack at SS and FF, every mode | +17.1 ps at SS / +9.1 ps at FF | +5.7 / +9.1 ps | sign-off |
| Tile setup / hold, routed | no negative slack | +15.5 ps / +9.8 ps (tile of 1.0) | the same | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +17.2 ps at SS, hold +6.3 ps at FF | +17.1 / +6.3 ps | `make netlist-timing` |
| Layout kept from 1.0 | ports, pins, pin order, outline, placement, clock tree | 0 changes; 29 cells added, 7 removed (listed), 0 resized or moved, 75 nets rerouted | | sign-off `frozen` |
| Equivalence of the ECO netlist | equal to the RTL of 1.1 | EQUIVALENT | | `make equiv`, sign-off `equiv`, `rtl` |
| Static IR drop, top | at most 1.0% | VDD 0.784%, VDD_SW 0.888%, VSS 0.802% | the same | sign-off |
| Clock-pin slew at TT; port registers from the mean arrival | at most 60 ps; at most 37 ps | top 38.3 ps; 17.0 ps | 38.3; 17.0 ps | sign-off |
| Router violations, DRC, LVS | none | none (DRC on sampled windows) | none | sign-off |
| Power at the workload (estimate) | | 106.1 mW | 106.1 mW | sign-off |
| Die area | tile at most 3,950 um2, top at most 64,300 um2 | 3,944 and 64,283 um2 | the same | sign-off `goals` |
| Clamps, off-on, reset, BIST, scan, SLVT | as in 1.0 | all pass on the ECO netlist; chains of 960, 960, 960 and 411 top flops | all pass | netlist checks |
| Coverage, top | at least 90% | 100 / 100% (651 lines, 266 branches) | 100 / 100% (644, 264) | sign-off |
| Mutants, top | 26 of 30 and 14 of 20 | 27 and 17; `--seed 2` 28 and 19 (run 15) | the same | sign-off |
| Tile and 1.0 top remade | byte-equal to release 1.0 | 8 of 8 files equal | | `make release-check` |

## Release 1.0

Release 1.0 is commit ca6b495, and its documents are read from that
commit. It is built by a checkout of ca6b495 and `make signoff`; from a
later commit, `make top-start` remakes its top in `build/txs_top_1_0/` and
`make release-check` compares the result with the release run's files.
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

The figures of this section are those of the release 1.1 run (commit
683dd19, release 66b827c) unless another run is named.

Closed: the specification, the interface with the full packet format and
the CLEAR command, and the integration notes (doc/); the reference model
with its tests; the RTL of both levels; the self-checking testbench with the
CLEAR cases, reset cases at the minimum lengths, from random states and
swept over the clock crossings; constraints for every mode; the UPF; the
flow of both levels from RTL to GDS with scan chains, clock trees and the
power grid with its bumps; the rebuild of the 1.0 top from committed files
and the functional ECO on it; the whole sign-off of both levels at release
bars, with the top's layout held to 1.0's by `frozen`; the netlist checks
(clamps, four-state off-on and reset simulation, memory BIST with stuck
bits, scan shift, SLVT share, flat timing, equivalence); the hand-off views
and their comparison with 1.0's. `signoff/pending` lists no open item.

Open, or with little margin:

- Top hold at FF is +9.1 ps (a scan path in P2) and flat hold +6.3 ps
  (`sym_data[13]` into P1), as at 1.0. Top setup at SS is +17.1 ps, on
  `word_data[18]` into the BIST syndrome of SRAM B.
- The ECO's hold step bounds the delay of each removed buffer by fixed
  figures (40, 25 and 20 ps at SS, TT and FF) rather than measuring it
  (runs/16).
- The ID register reads 0x54585301 in both releases, so firmware tells
  1.1 from 1.0 only by the effect of a CLEAR (doc/integration.rst section
  12). The request limits the RTL change to the command.
- CI remakes the 1.0 top on every landing but does not compare its hashes
  with release 1.0's, because a replaced machine may give other bytes for
  the same layout; `make signoff` does (`release-check`).
- VDD_SW drops 0.888% against the top's 1.0%. A second VDD_SW bump on tiles
  4 and 7 would lower it at the cost of a VSS bump (runs/13).
- Top mutants catch 27 of 30 at the default draw. The survivors are answered
  by proofs (`make proofs`, not in CI) or by reasons in doc/test_plan.rst
  section 5. `~reload_busy` in `engine_open` has only an argument, no proof.
  No mutant of either draw fell on the CLEAR lines; three hand-made copies
  of the RTL without a part of the CLEAR each fail the packets run (runs/15).
- Sign-off's DRC samples windows of each die, ASAP7 has no LVS deck (metal
  and vias are traced to the cells' pins), and the top traces the tiles only
  to their pins.
- The layout tool's UPF reader takes 22 of the 26 commands of the UPF; it
  refuses the four output isolation rules with `-instance`. No tool applies
  the UPF to the netlist, so the clamp check and the four-state off-on
  simulation stand in for it.
- The kit gives one extraction model, so one SPEF per level serves all
  corners.

## Hand-off views

`make handoff` writes, from the final databases of both levels, one folder
per level under `build/handoff/`: database and DEF, merged GDS, abstract
LEF (the top's with its supply pins on the M9 straps under the bumps),
Liberty at SS, TT and FF (each written in a session of its own), the netlist
with and without supply connections, SPEF, stand-alone SDC for each mode and
corner, the UPF with the reader's record, and a manifest with the commit and
run. Each view is read back by the tool that takes it, and the timer,
given the written netlist, SPEF and SDC, repeats sign-off's worst setup and
hold within 1 ps (runs/11). doc/integration.rst tells the chip team which
view serves what.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, both levels from RTL to GDS, slack of the routed levels, early sign-off checks, equivalence of the final netlists |
| `make tile top` | both levels from RTL to GDS: the tile with its views, the 1.0 top remade (`make top-start`, with the floorplan check) and the ECO top (`make top-eco`) |
| `make release-check` | the tile and the remade 1.0 top against the files of the release 1.0 run |
| `make signoff` | both levels to GDS, the whole sign-off of each, and every netlist check (about an hour at `SIGNOFF_JOBS=8`) |
| `make netlist-checks` | clamps, off-on, reset, BIST, scan, SLVT and flat timing on the final netlists |
| `make spare-check` | spare cells and revision ties of both final databases (doc/specification.rst section 11.7), with reports in `build/<level>/reports/spares_check.txt` |
| `make bench-verilator` | every bench run in Verilator |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make handoff` | views of both final layouts for integration under `build/handoff/`, each read back, with the timer held to sign-off's slack (runs/11) |
| `make handoff-compare` | the abstract and timing models of both levels against those of release 1.1, rebuilt from commit 66b827c, with outline, pins and pin order held equal and the Liberty changes listed (doc/integration.rst section 14) |
| `make top-metal-demo` | revision bit 0 flipped by a net edit alone on a copy of the final top in `build/txs_top_metal/`, routed again, then the change list with fill and supply nets, the slack at SS and FF, an XOR of its GDS below V1 with the final top's, and an ID read of the edited and the final netlist (design specification section 11.7, a test that is never released) |
| `make proofs` | the formal proofs that answer mutant survivors (not in CI, about 20 minutes) |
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
