.. ==========================================================================
.. 11_handoff_views.rst
.. Handoff views of both final layouts
.. ==========================================================================

=========================================
Run 11: Handoff Views
=========================================

``make handoff`` writes the views of the final tile and top for integration,
one folder per level under ``build/handoff/``, and reads each view back in
the tool that takes it. The run below used the tile of the last whole
sign-off and the top as rebuilt after commit d0c62b2. The manifests name
commit ff14d03 and the run of 22:23 UTC, which took 9 minutes at 4 threads.

1 Views
=======

Each level's folder holds the files below. ``LEVEL`` is ``txs_tile`` or
``txs_top``, ``MODE`` is ``func`` or ``shift`` at the tile and ``func``,
``func_sw_off`` or ``shift`` at the top, and ``CORNER`` is SS, TT or FF.

============================== ==========================================================
File                           Contents
============================== ==========================================================
``LEVEL.odb``, ``LEVEL.def``   final database and DEF, copied
``LEVEL.gds``                  merged stream, copied
``LEVEL.lef``                  abstract, every layer up to M6 (tile) or M9 (top) blocked
                               over the die
``LEVEL_CORNER.lib``           timing model, one session each
``LEVEL.v``                    netlist without fill, taps and decaps
``LEVEL_pg.v``                 netlist of every cell with its supply pins
``LEVEL.spef``                 parasitics of the one extraction model of the kit
``LEVEL_MODE_CORNER.sdc``      stand-alone constraints
``txs_top.upf``                power intent, with ``upf_read.txt``
``MANIFEST.txt``               every file with size and hash, the commit and the run
============================== ==========================================================

The top's abstract has 1,036 pins: 1,033 signal pins and VDD, VDD_SW and
VSS, whose shapes are the M9 straps of each net under its bumps (8 VDD, 4
VDD_SW and 16 VSS bumps of 16 um, from ``bumps.toml``). The plain netlists
hold 17,625 (tile) and 22,379 (top) instances, the supply netlists 31,126 and
105,535.

The constraints hold numbers only. Each port delay that counts from the mean
clock arrival is written as the delay plus the late or early arrival at the
register that the arrival helper picks, and that arrival differs by corner,
so each mode has one file per corner. At SS the tile's reference is
``u_tap_regs.u_shaper_taps.q[72]`` (153.589 ps early, 186.361 ps late), so a
``-max 450`` input becomes ``-max 636.361``. Each command keeps the comments
of the project's file above it, which give the reasons of the exceptions.

2 Timing Read Back
==================

The layout tool's timer read each level's written netlist, SPEF and
constraints with the kit's Liberty and gave the worst slacks below, in ps.
The tile is compared with its last whole sign-off and the top with a fresh
``signoff run signoff/txs_top.toml --only timing``, because the top was
rebuilt after its whole sign-off (its DEF hash differs).

========= ============ ====== ====== ========== ========== ========
Level     Mode         Corner Check  Sign-off   Read back  Diff
========= ============ ====== ====== ========== ========== ========
txs_tile  func         SS     setup      15.536     15.519   -0.017
txs_tile  func         SS     hold       21.223     21.270    0.047
txs_tile  func         FF     setup     126.914    126.946    0.032
txs_tile  func         FF     hold        9.797      9.805    0.008
txs_tile  shift        SS     setup    6524.835   6524.819   -0.016
txs_tile  shift        SS     hold       21.223     21.270    0.047
txs_tile  shift        FF     setup    6636.437   6636.513    0.076
txs_tile  shift        FF     hold        9.797      9.805    0.008
txs_top   func         SS     setup      44.654     44.714    0.060
txs_top   func         SS     hold       25.486     25.488    0.002
txs_top   func         FF     setup     218.817    218.824    0.007
txs_top   func         FF     hold        7.812      7.796   -0.016
txs_top   func_sw_off  SS     setup      44.654     44.714    0.060
txs_top   func_sw_off  SS     hold       25.486     25.488    0.002
txs_top   func_sw_off  FF     setup     218.817    218.824    0.007
txs_top   func_sw_off  FF     hold        7.812      7.796   -0.016
txs_top   shift        SS     setup     468.079    468.224    0.145
txs_top   shift        SS     hold       25.486     25.488    0.002
txs_top   shift        FF     setup     589.106    589.026   -0.080
txs_top   shift        FF     hold        7.812      7.796   -0.016
========= ============ ====== ====== ========== ========== ========

Every figure lies within 0.15 ps of sign-off's. The check fails above 1 ps
unless ``flow/handoff_explained.txt`` gives the reason, and no reason was
needed. With every capacitance of the SPEF doubled it failed, as it must:

.. code-block:: text

   txs_tile  func   SS  setup   15.536   -97.753  -113.289  FAIL
   txs_tile  func   SS  hold    21.223     1.065   -20.158  FAIL
   compare: 2 read-back figures differ from sign-off by more than 1.0 ps

3 Causes and Fixes
==================

Three differences to sign-off were found on the way, each above 1 ps.

The layout tool's own extraction of the final tile moved the worst setup
slack at SS from 18.8 ps to 13.9 ps, with the same port reference, against
sign-off's parasitics. The SPEF is therefore extracted by OpenROAD with the
kit's rules and the platform's cut resistances, as sign-off does, and came
out equal to sign-off's SPEF at both levels but for its date.

The arrival helper picks the register whose clock arrival lies nearest the
mean, and many lie within hundredths of a picosecond of it. The layout
tool's timer put the arrivals about 0.03 ps from OpenROAD's and picked
``u_shaper.g_lane[0].partial[10]`` where sign-off picked ``q[72]``. Their late
arrivals differ by 1.1 ps, and so did the tile's setup at SS. The
constraints are now resolved in OpenROAD, which picks sign-off's register.

Sign-off reads the clock gates without the ``when`` condition on their CLK
to GCLK fall arc. With the kit's files, shift mode picked yet another
reference register and the tile's shift setup at SS came out 2.5 ps high.
The handoff reads the sequential Liberty with that line removed, and the
copies were compared equal to sign-off's.

The top's path exceptions also stopped the constraint writer at first,
because the timer reads the command text of each frame as a list, and the
wrapper's line was not one.

4 Views Read Back
=================

The layout tool read each abstract, DEF and netlist, and KLayout each GDS,
with the results below.

======================== ==================================== ====================================
Check                    txs_tile                             txs_top
======================== ==================================== ====================================
LEF size against die     62.964 x 62.64 um, equal             358.56 x 179.28 um, equal
LEF pins, DEF pins       171, 171                             1,036, 1,033
LEF obstructions         M1 to M6 and the implants            M1 to M9 and the implants
DEF instances            31,126, as the database              105,535, as the database
plain netlist linked     17,625 instances, 169 ports          22,379 instances, 1,033 ports
supply netlist linked    31,126, ports VDD, VSS               105,535, ports VDD, VDD_SW, VSS
GDS                      one top cell, extent equal to die    one top cell, extent equal to die,
                                                              empty SRAM cell as allowed
Timing models            every port of the netlist            every port of the netlist
======================== ==================================== ====================================

These checks were each seen to fail once by hand on a bad input: the tile's
LEF with its height set to 60 um (1 fault, size against the die), the
tile's supply netlist held to VDD_SW as well (no supply port VDD_SW), and
the tile's GDS against the top's DEF (extent not the die).

5 Power Intent
==============

The layout tool's UPF reader took ``upf/txs_top.upf`` against the final top
netlist command by command. It took 22 of the 26 commands: supply ports,
nets and sets, both power domains, the port states and the supply state
table, the input isolation of tiles 4 to 7 (``-no_isolation``) and the
level shifter rule (``-no_shift``). It refused the four output isolation
strategies of tiles 4 to 7, because it does not know their ``-instance``
option, which names the clamp wrappers already in the RTL. Without that
option each was taken, with its domain, elements, parent location, clamp
value, signal and sense. Its own copy of what it holds is
``readback/upf_as_read.upf``. It writes ``-location self`` for the input
rule, where the file gives none. The clamps remain checked on the netlists
(``make netlist-clamps``).

6 Extraction Corners
====================

ASAP7 gives one set of extraction rules (``rcx_patterns.rules``, one model),
so one SPEF per level serves SS, TT and FF, as at sign-off.

7 Open Items
============

- The constraints are per corner, since the arrival of the reference
  register is a number. A tool that times several corners at once must take
  the file of each corner.
- The read-back compares SS and FF. TT files were written but not compared.
- 8 drivers of the tile and 7 of the top have no parasitics, all without a
  load: the CON outputs of 8 adder cells in the tile, and the ``smp_valid``
  outputs of every tile but tile 3 at the top.
- Both timing models come from the functional mode.
- Sign-off's timing of the rebuilt top says PARTIAL, because only timing ran.
  Its hold at FF is 7.8 ps, against 11.0 ps on the layout of the last whole
  sign-off.
