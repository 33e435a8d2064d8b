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

![Placed top: SRAMs in the west margin, tiles 0 to 3 (south) and 4 to 7 (north, VDD_SW)](doc/images/txs_top_place.png)

The picture shows the placed top of commit 6b3b5f0 (`make tile top`).

## Status

The design is **not signed off**. CI (`make ci`) passed on commit b5365e6 in 18 minutes. The tile is routed, streamed to GDS and
has had a whole sign-off run that ended SIGNOFF OPEN, with only the
recording of its figures (`record`) open. The top is built at full size to
placement; its clock tree, routing, GDS and whole sign-off run are the next
work. The figures below come from commit 6b3b5f0 (placement), commit 20c245d
(tile back end) and the runs named in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per dimension | at least 16.2 GBd | 16.2009 GBd | bench run `workload` |
| Port-to-port latency | at most 12 cycles, equal in all dimensions | 10 in every dimension | every bench run |
| Bench runs on RTL | all pass | 8 of 8 pass (Verilator and the simulator) | `make bench-verilator bench-poppy` |
| Tile setup at SS, placed | within 5% of 740.7 ps | +16.0 ps | run 04 |
| Tile setup and hold, routed (sign-off) | no negative slack at SS and FF | +15.5 ps setup at SS, +9.8 ps hold at FF | run 06 |
| Tile clock-pin slew at TT | at most 60 ps | 31.6 ps | run 06 |
| Tile static IR drop | at most 1.4% | 0.365% | run 06 |
| Tile DRC, LVS, router violations | none | none (DRC on 36 of 49 windows) | run 06 |
| Top setup at SS, placed | within 5% of 740.7 ps | +63.3 ps | run 04 |
| Tile utilization | 72% | 72.2% placed, 73.3% routed | runs 04, 06 |
| Top outline | 2:1 | 358.56 x 179.28 um | run 04 |
| Channels between tiles | at most 12 um | 7.884 um (columns), 11.88 um (middle) | run 04 |
| SLVT share | at most 25% a level | 0% at placement (tile and top) | run 04 |
| Tile size | planned 35,000 cells | 16,329 synthesized | run 01 |
| Top size | planned 22,000 cells | 10,456 synthesized | run 01 |
| Equivalence, placed netlists | equal to RTL | both levels proved equal | `make equiv` |
| Top hold at FF, routing, DRC, LVS, IR | sign-off | not run yet | |
| Coverage, lines and branches | at least 90% | tile 100 / 100%, top 98.6 / 98.9% | doc/test_plan.rst |
| Mutants caught | 26 of 30 and 14 of 20 | tile 30 and 18, top 26 and 17 | doc/test_plan.rst |

## Closed and open

Closed: the specification and interface (doc/), the reference model with
its tests, the RTL of both levels, the self-checking testbench with eight
runs, constraints for every mode, the UPF, the flow of both levels through
placement with scan chains, the floorplan check, the equivalence check of
the placed netlists, and the tile's back end with a whole sign-off run.

Open: the top's clock tree, routing, GDS and whole sign-off run with its
static IR drop; the tile's `record` item; the clamp check, the four-state
off-on simulation, the memory BIST with an injected fault and the scan shift
simulation on the final netlists; the SLVT count and flat timing across the
hierarchy on the final netlists. The RTL is not frozen yet. Every open sign-off item is listed in
`signoff/pending` with its reason.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vector check, bench and mutants through sign-off, both levels through the flow, early sign-off checks, equivalence |
| `make tile top` | the tile from RTL to GDS and its views, the top from RTL to placement, with the floorplan check |
| `make bench-verilator` | every bench run in Verilator |
| `make equiv` | equivalence of each level's last netlist with its RTL |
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
| [upf/txs_top.upf](upf/txs_top.upf) | power intent |
| [runs/](runs/) | run table and run records |
