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

![Routed top: SRAMs in the west margin, tiles 0 to 3 (south) and 4 to 7 (north, VDD_SW), clamps above the north row, P1 in the west and P2 in the east](doc/images/txs_top_final.png)

The picture of the top was made by `make top-final-picture` from the routed
top of commit d0c62b2. The power grid is hidden, the signal wires are grey,
and the SRAMs, tiles, clamps, P1 and P2 are coloured as the legend gives.
The picture of the tile below was made by `make tile-picture` from the routed
tile of commit f5a55a9, with the supply nets hidden.

![Routed tile](doc/images/txs_tile_final.png)

## Status

Both levels are **signed off**: `make signoff` on commit f5a55a9 gave
SIGNOFF PASS for `txs_tile` and for `txs_top`, in every mode at every
corner, and every netlist check of the project passed on the same layouts
(after the fix of commit f2fcc19, which changed no layout). The RTL is frozen
at commit 61b76ef (runs/08). CI (`make ci`) passed on a clean checkout of
commit d222b7d in 22 minutes. The figures below come from that
`make signoff` run unless the last column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per dimension | at least 16.2 GBd | 16.2009 GBd | bench run `workload` |
| Port-to-port latency | at most 12 cycles, equal in all dimensions | 10 in every dimension | every bench run |
| Bench runs on RTL | all pass | every run passes (12 of 12 bench items at the top) | sign-off `bench` |
| Tile setup / hold, routed | no negative slack at SS and FF | +15.5 ps at SS / +9.8 ps at FF | sign-off |
| Top setup / hold, routed | no negative slack at SS and FF | +24.7 ps at SS / +11.0 ps at FF | sign-off |
| Flat timing across the hierarchy | no negative slack | setup +21.5 ps at SS, hold +4.1 ps at FF | `make netlist-timing` |
| Clock-pin slew at TT | at most 60 ps | tile 31.6 ps, top 36.5 ps | sign-off |
| Port registers from the mean arrival | at most 37 ps | tile 13.9 ps, top 21.4 ps | sign-off |
| Static IR drop, tile | at most 1.4% | VDD 0.365%, VSS 0.329% | sign-off |
| Static IR drop, top | at most 1.0% | VDD 0.797%, VDD_SW 0.918%, VSS 0.968% | sign-off |
| Router violations, DRC, LVS | none | none at both levels (DRC on 36 of 49 tile windows, 130 of 648 top windows) | sign-off |
| Power at the workload | | 106.8 mW (tile 9.95 mW) | sign-off |
| Tile utilization | 72% | 72.2% placed, 73.3% routed | runs 04, 06 |
| Top outline | 2:1 | 358.56 x 179.28 um | run 04 |
| Channels between tiles | at most 12 um | 7.884 um (columns), 11.88 um (middle) | `make top-check` |
| SLVT share | at most 25% | tile 0.20%, top 1.30%, module 0.36% | `make netlist-slvt` |
| Clamps of VDD_SW outputs | every one, alone on its net | 400 of 400 | `make netlist-clamps` |
| Off-on cycle of VDD_SW, four states | bit-exact after resume | pass, 946 words compared | `make netlist-offon` |
| Outputs after reset, four states | all known | pass, 5,244 checks | `make netlist-reset-x` |
| Memory BIST on the netlist | status as predicted, with and without stuck bits | pass | `make netlist-bist` |
| Scan shift | flush through every chain | 4 tile and 12 top chains pass | `make netlist-scan` |
| Equivalence, final netlists | equal to RTL | both levels EQUIVALENT | `make equiv` |
| Coverage, lines and branches | at least 90% | tile 100 / 100%, top 98.6 / 98.9% | sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | tile 30 and 18, top 26 and 17 | sign-off |
| Tile size | planned 35,000 cells | 16,329 synthesized | run 01 |
| Top size | planned 22,000 cells | 10,429 synthesized | sign-off |

## Closed and open

Closed: the specification and interface (doc/), the reference model with
its tests, the RTL of both levels (frozen), the self-checking testbench,
constraints for every mode, the UPF, the flow of both levels from RTL to GDS
with scan chains, clock trees and the power grid with its bumps, the views of
the tile, the whole sign-off of both levels, and the netlist checks: clamps,
four-state off-on and reset simulation, memory BIST with stuck bits, scan
shift, SLVT share, flat timing and equivalence. `signoff/pending` lists no
open item.

Open, or with little margin:

- The VSS drop of the top is 0.968% against 1.0%. It moved by up to 0.15%
  between placements of the same grid, and lies in the 8 um west margin
  (runs/07).
- Top mutants stood exactly at the bar of 26 of 30, and a second draw
  (`--seed 2`) failed at 24. With the bench run `corners` they catch 27 and
  28 of 30 (runs/09). The survivors left are listed with their proofs and
  reasons in doc/test_plan.rst section 5.
- Flat hold at FF is +4.1 ps, on the symbol ports into P1. With the tiles
  flattened, their registers move the mean clock arrival that the port
  budgets count from, which costs 9.6 ps against the top's sign-off. The
  tile's pins agree with its Liberty within 1 ps (runs/12).
- The SRAM model is typical only, so the SRAM power (3.76 mW each, above the
  plan's 3 mW), the drop and the paths through the SRAMs are estimates.
- Sign-off's DRC samples windows of each die, ASAP7 has no LVS deck (metal
  and vias are traced to the cells' pins), and the top traces the tiles only
  to their pins.
- No tool here reads the UPF in full. The clamps and the off-on behaviour are
  checked on the netlists instead.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench, coverage and mutants through sign-off, both levels from RTL to GDS, slack of the routed levels, early sign-off checks, equivalence of the final netlists |
| `make tile top` | both levels from RTL to GDS, with the tile's views and the floorplan check |
| `make signoff` | both levels to GDS, the whole sign-off of each, and every netlist check (about an hour at `SIGNOFF_JOBS=8`) |
| `make netlist-checks` | clamps, off-on, reset, BIST, scan, SLVT and flat timing on the final netlists |
| `make bench-verilator` | every bench run in Verilator |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make handoff` | views of both final layouts for integration under `build/handoff/`, each read back, with the timer held to sign-off's slack (runs/11) |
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
| [upf/txs_top.upf](upf/txs_top.upf) | power intent |
| [runs/](runs/) | run table and run records |
