.. ==========================================================================
.. test_plan.rst
.. Bench runs and reference model tests
.. ==========================================================================

======================
ASARUM-TXS Test Plan
======================

1 Verification
==============

The top-level testbench compares every sample word of ``txs_top`` with the
reference model ``model/txs_model.py``, which is written from the interface
specification and the design specification alone. The model is exact to the
``clk`` cycle in the core domain. In the management domain it follows the
sequencer phase by phase with bounded times, because the bench's waits take a
number of ``clk`` cycles that the model does not know.

The scenarios in ``tests/gen_vectors.py`` drive the model and write a
stimulus file and an expected file for each bench run into ``tests/cases``,
from a fixed seed. ``tests/gen_vectors.py --check`` writes them again into a
temporary folder and fails if the committed files differ. The generator stops
with an error when a scenario depends on something the contract leaves open,
for example a packet that may meet a busy time of unknown end, a status wait
that may end on more than one phase, or a mode command that may race a
sequencer read.

The scenarios keep to the following rules, so that every compared value is
fixed by the contract:

* A core value (STATUS bits 12 to 22, DROPS, SETS, VALID, BIST results) is
  read no sooner than 20 ``mgmt_clk`` cycles after it last changed, because
  the copies may be 16 cycles old. A core reset counts as a change at its
  release (edge A). While it is held, the copies keep the values from before
  edge R.
* A packet that depends on the sequencer (LOAD, SWAP, BIST, RESUME) follows
  the status wait that showed the sequencer state by at least 24 ``clk``
  cycles.
* A packet sent from edge R - 9 of a core reset up to edge R has no checked
  outcome, because interface section 9.1 lets it act or not. From edge R
  until the release, packets are ignored.
* Dimensions 4 to 7 are not compared in the 64 sample words whose symbol
  words follow a management reset record. At the bench's clocks interface
  section 9.2 leaves words 12 to 26 of them undefined, so the window has a
  margin of 12 words before and 37 after.

2 Bench runs
============

The bench runs are listed below. Each starts with both resets held for 80
idle cycles and a wait for STATUS.ready, which covers the cold start. The
last column gives the number of ``clk`` cycles of the run as bounded by the
model, waits included.

============= ============================================== ====================== ======
Run           Content                                        Answers                Cycles
============= ============================================== ====================== ======
workload      Two tap sets for every dimension, LOAD, SWAP   throughput, power      2,700
              and RESUME, then 1,500 consecutive random      activity
              symbol words inside the throughput window
packets       Single and broadcast WRITE, LOAD and SWAP      DR-01, DR-02, DR-13,   69,100
              under full traffic between sets of different   DR-16, interface 5.1
              shifts. Each busy time at B - 1 and B, LOAD    to 5.4 and 7
              then SWAP and SWAP then LOAD two cycles apart,
              two SWAPs in a row, reserved opcodes 8 and 15,
              protected words of both sets, LOAD of a set
              with an unwritten word, BIST with no SRAM,
              then DROPS, SETS and VALID. Reserved packets
              in a row take the drop count one refusal past
              65,535, a refused RESUME then changes only the
              reason. Then CLEAR on the saturated count and
              a refusal that counts 1, a refusal one cycle
              before and one cycle after a CLEAR, two CLEARs
              in a row with a refusal two cycles after the
              first, a CLEAR between a LOAD and its refused
              SWAP, and CLEARs between WRITEs at the busy
              times, each outcome read in STATUS, DROPS,
              SETS and VALID once settled. Last, unlisted
              addresses read zero
power         100G and 200G with RESUME and a bit-exact      DR-05, DR-08, DR-12,   7,000
              restart of dimensions 4 to 7, a pending set    DR-13, DR-15,
              across an off-on cycle then SWAP, a SWAP of    interface 6.3 and 6.4
              that set refused while the rail goes off, a
              protected WRITE while off, BIST of SRAM B
              while off, the return waiting for valid taps
              with WRITE accepted and refused at the reload
              start, BIST, LOAD and SWAP refused during the
              return
handshake     200G while the request is high and the         DR-06, DR-14,          23,100
              acknowledge low, 100G then 200G three cycles   interface 6.1 and 6.2
              apart, RESUME refused until ready, acknowledge
              stuck low and stuck high with both time-out
              bits
reset_core    Core reset in traffic in 200G, in 100G and on  DR-07, DR-14,          8,800
              a falling rail, the words before and in the    interface 6.3 and 9.1
              first accepted cycle, a SWAP in the last
              ignored cycle, the return, new taps and RESUME
              with a bit-exact restart. Then a LOAD without
              SWAP after a reset, so that the return loads
              the shadow set alone
reset_mgmt    Management reset in traffic in 200G and 100G,  DR-07, interface 9.2   6,700
              a status read in the first accepted cycle,     and 6.3
              dimensions 0 to 3 undisturbed. Then a set
              loaded in 100G with words for tiles 0 to 3
              only, and a management reset while the return
              waits for the other four
reset_both    Both resets together in traffic at the minimum DR-07, interface 9.3   2,500
              length of 8 mgmt_clk cycles, then normal
              operation
bist          BIST of both SRAMs from one packet, WRITE and  DR-15, interface 5.4,  37,100
              LOAD refused and SWAP accepted during it,      5.3 and 8
              results of fault-free SRAMs, valid bits
              cleared and the tiles keeping their taps. Then
              eight passes, each after a BIST, in which
              every set is written but for one dimension,
              its LOAD is refused, the last word is written
              and the LOAD is taken, so that each of the 512
              valid bits is seen set by its own WRITE alone.
              Last, taps and shifts drawn over their whole
              range in every dimension
reset_lengths Core reset alone at its minimum (70 clk cycles DR-07, interface 7,    7,600
              at 740.7 ps) in traffic, once with a symbol    9.1 and 9.2
              word and once with a WRITE in the first
              accepted cycle,
              the WRITE seen in the samples of its set.
              Management reset alone of exactly 8 mgmt_clk
              cycles in traffic, with STATUS and then DROPS
              read in the first accepted cycle, then the
              return and a bit-exact restart. Last, a core
              reset held for over 60 mgmt_clk cycles after
              STATUS, DROPS, SETS and VALID were read: a
              CLEAR and a reserved opcode sent while it is
              held are ignored, the same four read 40 cycles
              after edge R give the values from before the
              reset, a symbol word goes in the first
              accepted cycle, and the cleared values follow
              once the copies have followed
reset_random  Five random starts reached by packets alone:   DR-07, DR-12,          11,400
              WRITE, broadcast, LOAD, SWAP and opcodes 7 to  interface 5.3 and 9
              15 (CLEAR or reserved) under random traffic,
              one BIST, and the sequencer left running,
              ready, off, or in a return that waits for
              taps. Then both resets, the core reset or the
              management reset at minimum length, and
              checked operation: status, a LOAD refused for
              a set that was valid, new taps, or the return
              with the kept records, RESUME and SWAP
reset_sweep   Core and management resets placed across three DR-07, DR-14,          94,500
              crossings: the 100G request into the           interface 6.2, 7 and 9
              sequencer, the reload request and done levels
              of an empty return, and the status copy
              handshake with the sequencer held in REQ_OFF
              by a stuck acknowledge. After each placement
              the sequencer, the commanded mode or DROPS is
              checked, and at the end taps and traffic
corners       ``clk`` locked at one eighth of the            specification 2.2,     5,000
              ``mgmt_clk`` period. Fourteen pre-emphasis     2.3 and 6, interface
              sets chosen from the product tree, each with   6.2, 7 and 8
              words of constant amplitude in every lane,
              then both saturations in both signs, the
              length of every timed sequencer state, and a
              BIST with two stuck bits in each SRAM whose
              results hold through a LOAD
============= ============================================== ====================== ======

The offsets of ``reset_sweep`` are cut to the crossings that they cover. A
probe build, which traced the synchronizer and handshake flip-flops and is
not part of the bench, showed that every combination of those flip-flops that
occurs in an undisturbed crossing is hit by at least one placement. A core
reset lands within one ``clk`` cycle of its intended point, because the two
clocks drift against each other, so the core sweeps of the reload and status
crossings repeat a few offsets around their one-cycle states. A management
reset acts only on ``mgmt_clk`` edges, so its sweeps step by 2 to 4 cycles.

The packets run is the longest in cycles, because the drop count saturates
only after 65,535 refusals, and the bist run follows with its eight passes
over the valid bits. Each acknowledge time-out of the handshake run takes
1024 ``mgmt_clk`` cycles (6.55 us).

The corners run sets the shaper taps to (g, 0, ..., 0) with s = 0, so that a
word of constant amplitude a gives every lane y[n] = y[n-1] = y[n-2] = g a,
and holds each amplitude for two words so that lanes 0 and 1 see it in their
history as well. Its pre-emphasis sets (c, g, p) come from
``scripts/product_tree_sets.py``, which evaluates the Dadda tree of
``txs_preemph`` bit by bit from the column heights of ``txs_csa_pkg`` and
checks each evaluation against c y. A full adder's carry is 1 for any two of
its three inputs, and each pair is one AND term of the carry. The script
picks sets in which each term is the only one set, with a sample that moves
when the carry's 2^column is lost. The first set, c = (-102, 42, -15),
g = -16, p = 10, gives the first full adder of column 11 on the third level
the inputs 1, 1, 0 at amplitudes -3, -1 and +3, so the carry into column 12
rests on its first term alone. The fourteen sets reach 266 of the 270 terms
of the tree. The other four, on columns 14 and 15 of the third level, are
set by no candidate with equal samples.

The clocks of that run are locked at exactly 8 ``clk`` periods (0.8 ns) per
``mgmt_clk`` period, a case of the asynchronous pair that the other runs do
not reach. Every ``mgmt_clk`` edge then samples a ``clk`` signal at the same
phase, so a status handshake that lets its request toggle in every ``clk``
cycle without waiting for the acknowledge leaves the status copies stale.
The stimulus operation ``CLOCK_RATIO`` sets the ratio in the first record,
before the first clock edge. The operation ``STATE_LENGTHS`` reads STATUS in
every ``mgmt_clk`` cycle until a given state and fails if CLAMP, RESET, STOP
or UNRESET does not last exactly 4 cycles, or WAKE 16.

The SRAM model ``tb/fakeram_256x128.sv`` takes the stuck bits of a run from
``tests/cases/<run>.faults.hex`` when that file exists, as the netlist run
``netlist_bist_fault`` does through its own model. Only the corners run has
one. Its stuck bits lie outside the words of the sets that it loads, and the
run fails without them.

3 Tile bench
============

The top never drives some inputs of ``txs_tile``, such as a beat in the eight
cycles after a swap, or a reset between the beats of one set. The tile bench
``tb/txs_tile_tb.sv`` drives one tile alone and is an extra bench of the
tile's sign-off configuration, so it counts for coverage and mutants, but
not at a release (section 5 gives the figures without it). It
plays one record a ``clk`` cycle from ``tests/cases/tile_<run>.stim.hex``
and compares the outputs of that cycle with ``tile_<run>.exp.hex``, which
``TilePorts`` of the model predicts. ``smp_valid`` is compared in every cycle
after the first reset edge, and ``smp_data`` whenever it is valid. Inputs
that a cycle does not use carry random values.

The run is listed below.

========== ============================================== ====================== ======
Run        Content                                        Answers                Cycles
========== ============================================== ====================== ======
tile_taps  Beats out of order under traffic, a beat in    interface 11,          2,300
           the cycle of the swap, beats in the 8 cycles   specification 3
           after it ignored and the ninth taken, two
           swaps a cycle apart, a reset in traffic, a
           set with only its last beat written after the
           reset, extreme taps and shifts, then 2,000
           cycles of random beats, swaps, idle cycles and
           short resets
========== ============================================== ====================== ======

The interface asks the top not to write a beat within 9 cycles after a swap,
while the design specification has beats ignored in the 8 cycles after it.
The run follows the design specification and writes a beat in the ninth
cycle, which the tile takes.

4 Model tests
=============

The model's own tests are in ``tests/test_model.py`` and run with
``python3 -m pytest tests/test_model.py -q`` in a few seconds. They are
listed below. Each was seen to fail once on a deliberately wrong model.

====================================================== ============================================
Test                                                   Checks
====================================================== ============================================
test_precoder_matches_plain_recursion                  prefix precoder against b[n] = (d[n] -
                                                       b[n-1]) mod 4 over 3,000 random words
test_precoder_even_lane_subtracts_carry                lane 0 with d = 0 and b[-1] = 1 gives b = 3
                                                       and a = +3 (DR-04)
test_shaper_and_pre_emphasis_match_direct_convolution  tile against a direct convolution with
                                                       random taps and shifts
test_rounding_and_saturation                           rounding and saturation at shifts 0, 1, 13
                                                       and 15 and at the sum limits
test_tile_extremes                                     h = 127 and -128, c = -128, shifts 0 and 15
                                                       through a whole tile
test_swap_gives_each_word_one_whole_set                a swap between sets of different shifts
                                                       (DR-02)
test_swap_packet_is_a_word_boundary_in_every_dimension SWAP packet mid-stream in all eight
                                                       dimensions
test_idle_cycles_and_packets_leave_the_history         histories move only on symbol words
test_packet_fields, test_tap_word_fields               every packet and tap word field, unused bits
                                                       ignored
test_bus_bit_order                                     symbol and sample bit order
test_busy_time_edges                                   refused at n + B - 1 and accepted at n + B
                                                       for every command
test_protected_words                                   WRITE to the active or shadow set, also as a
                                                       broadcast
test_load_needs_every_word_of_running_tiles            LOAD with an unwritten word, in 200G and in
                                                       100G
test_sequencer_busy_refusals                           LOAD, SWAP and BIST while the sequencer is
                                                       busy, WRITE accepted
test_reserved_opcodes, test_bist_without_sram          reason OPCODE
test_resume_refusals, test_resume_before_ready         every RESUME rule, the held 100G command
test_drop_count_and_reason                             DROPS count and last reason
test_clear_zeroes_count_reason_and_error               CLEAR zeroes DROPS and STATUS.drop_error
test_refusal_one_cycle_before_a_clear,                 a refusal just before a CLEAR is cleared, one
test_refusal_one_cycle_after_a_clear                   just after it counts 1 with its reason
test_clear_on_a_saturated_count                        CLEAR at 65535, then the next refusal counts 1
test_two_clears_in_a_row_then_a_refusal                two CLEARs, then a refusal that counts 1
test_clear_while_a_core_reset_is_held_is_ignored       CLEAR between edges R and A is not decided,
                                                       the held copies keep the count
test_clear_read_within_the_copy_age_is_open            DROPS right after a CLEAR is not fixed, 20
                                                       mgmt_clk cycles later it reads zero
test_clear_needs_no_resource                           busy times and refusals of WRITE, LOAD and
                                                       SWAP around a CLEAR, SETS, VALID and STATUS
                                                       unchanged
test_load_then_swap_two_cycles_later to                one test for each row of the table of
test_two_swaps_one_cycle_apart                         interface section 5.4
test_held_100g_runs_a_full_cycle                       100G then 200G still runs off and on
test_latency_is_ten_cycles                             the mixer samples a word at edge n + 10
test_sample_data_holds_while_valid_is_low              smp_data holds between sample words
test_core_reset_discards_words_from_r_minus_9          words from edge R - 9 and the two edges
                                                       after release are lost
test_mode_100g_is_a_word_boundary                      dimensions 4 to 7 stop at the packet
test_restart_word_starts_tiles_from_reset              dimensions 4 to 7 restart from the reset
                                                       state on the restart word (DR-05)
test_core_period_from_clock_list                       the model's core period is the clock list's
test_period_units_are_whole                            a period must be whole 0.1 ps
test_shortest_reset_in_clk_cycles                      8 mgmt_clk cycles take 70 clk cycles at
                                                       740.7 ps and 77 at 666.6 ps
test_reset_one_cycle_short_is_refused                  a reset of 76 words at 666.6 ps is refused
test_packets_from_r_minus_9_leave_nothing              LOAD, MODE, WRITE, RESUME and a refusal just
                                                       before a core reset leave the same state as
                                                       none
test_first_read_after_mgmt_reset_shows_cleared_copies  the first read after a management reset has
                                                       zero core fields, the next ones core state
test_mode_during_a_pending_management_reset            MODE 100G before the reset reaches the
                                                       sequencer, which then rests in OFF
test_management_reset_window_and_zeros                 compare masks and zeros after a management
                                                       reset
test_pending_set_survives_an_off_on_cycle              the return loads the active and the pending
                                                       set (DR-08)
test_status_after_setup                                register map and status values
test_bist_results_and_valid_bits                       BIST results and cleared valid bits
test_march_fault_free, test_march_stuck_bits           MATS++ first address, phase, syndrome and
                                                       count with stuck bits
test_tile_ports_latency_and_samples                    a word leaves the tile 8 cycles after it
                                                       arrives, samples as the direct convolution
test_tile_beat_with_the_swap_belongs_to_the_new_set    the beat written with the swap is active
test_tile_ignores_beats_8_cycles_after_a_swap          beats in the 8 cycles after a swap ignored,
                                                       the ninth taken
test_tile_reset_clears_taps_and_words_in_flight        words in flight lost, taps and histories
                                                       cleared by a reset
test_core_reset_holds_the_copies_until_its_release     DROPS, STATUS and SETS keep their values
                                                       during a long core reset, only the changing
                                                       bits are open after the release, cleared
                                                       values 20 cycles later
test_acknowledge_rises_while_a_core_reset_is_held      the synchronized acknowledge follows the
                                                       request while the sequencer is held in
                                                       REQ_OFF
test_vectors_replay, test_tile_vectors_replay          each committed stimulus file replayed on a
                                                       fresh model gives its expected file
====================================================== ============================================

5 Coverage and mutants
======================

5.1 Figures
-----------

Sign-off measures coverage and mutants over all runs of a level together,
the tile's own bench being the top bench with the tile at ``dut.u_tile0``. At
a release only that bench counts, so the tile's figures below come from a
copy of its configuration without the tile bench, made with
``sed '/^\[\[extra_bench\]\]/,/^plusargs/d' signoff/txs_tile.toml``, and run
with ``--only coverage,mutants``. Seed 1 stands for the default draw (no
``--seed``), seed 2 for ``--seed 2``. The before column gives commit
d0c62b2, the after column commit c7b4e82. Folders are under ``build/``.

The figures of both levels are given below. The bars are 90% of lines and
branches, 26 of 30 mutants and 14 of 20 in control logic.

========= ============ ==== ======================= ======================= =======================
Level     Check        Seed Before                  After                   Folder (after)
========= ============ ==== ======================= ======================= =======================
txs_tile  lines        --   100 % (113 of 113)      100 % (113 of 113)      ``rel_tile_final2``
txs_tile  branches     --   100 % (25 of 25)        100 % (25 of 25)        ``rel_tile_final2``
txs_tile  mutants      1    29 of 30, control 17    29 of 30, control 17    ``rel_tile_final2``
txs_tile  mutants      2    28 of 30, control 15    30 of 30, control 15    ``mut_tile_s2_final2``
txs_top   lines        --   98.6 % (635 of 644)     100 % (644 of 644)      ``cov_top_final``
txs_top   branches     --   98.9 % (261 of 264)     100 % (264 of 264)      ``cov_top_final``
txs_top   mutants      1    26 of 30, control 17    27 of 30, control 17    ``mut_top_final``
txs_top   mutants      2    24 of 30 (fail),        28 of 30, control 19    ``mut_top_s2_final``
                            control 17
========= ============ ==== ======================= ======================= =======================

The top's seed 1 before figures are those of ``cov/top_mut`` of the shared
build, one commit earlier, and its coverage before is that of
``cov/top_cov4``. The other before runs are in ``rel_tile``,
``mut_tile_s2_before`` and ``mut_top_s2_before``. With the tile bench, the
tile's seed 1 draw catches 30 and 18 before and after (``cov/tile_mut2``,
``tile_full_final``), because that bench also catches the tile's survivors
23 and 100 below. At commit baff902, before the stuck bits, the top caught
27 and 18 at seed 1 and 28 and 17 at seed 2 (``mut_top_after``,
``mut_top_s2_after``). The stuck bits answer seed 2's 94 and 100. Seed 1's
control 94 (the write enable of SRAM A high while it is idle) was set aside
at baff902 as a change of idle RAM pins. At c7b4e82 the check's proof of
that rule fails in frame 3 (``proofs/spread94.log``), so the draw counts it
as a survivor. Only the SRAM model and the vectors changed between the two
commits. The tile's main bench reaches every line and branch by
itself, so it needs no exclusion.

The release run of commit ca6b495 measured both levels again from an empty
build, on the layouts of commit e9a724b. Its sign-off of each level with
``--release`` judges the tile by its main bench alone and gave the figures
below. The seed 2 draw ran with ``--seed 2`` on the same layouts, for DRC
and mutants only, and the tile's figure is again that of its main bench
alone, which the draw reports beside the figure with every bench. Folders
are under the run's build folder.

========= ============ ==== ============================= ======================
Level     Check        Seed Release run of commit ca6b495 Folder
========= ============ ==== ============================= ======================
txs_tile  lines        --   100 % (113 of 113)            ``release_tile``
txs_tile  branches     --   100 % (25 of 25)              ``release_tile``
txs_tile  mutants      1    29 of 30, control 17          ``release_tile``
txs_tile  mutants      2    30 of 30, control 15          ``seed2_tile``
txs_top   lines        --   100 % (644 of 644)            ``release_top``
txs_top   branches     --   100 % (264 of 264)            ``release_top``
txs_top   mutants      1    27 of 30, control 17          ``release_top``
txs_top   mutants      2    28 of 30, control 19          ``seed2_top``
========= ============ ==== ============================= ======================

These equal the after column. Both levels were signed off with
``--release``: SIGNOFF PASS for ``txs_tile`` (28 checks passed, 6 not
applicable) and for ``txs_top`` (30 passed, 4 not applicable). The survivors
are the tile's 23, 93, 100 and 101 and the top's 4, 5, 11, 93, 94 and 108 at
seed 1, and the tile's 93, 96, 104, 107 and 108 and the top's 15, 19 and 92
at seed 2, where one more control mutant of the top was proved equivalent.
With the tile bench as well, the tile caught 30 and 18 at seed 1
(``signoff/txs_tile``) and 30 and 19 at seed 2, where only 96 survives. The
seed 2 draws passed DRC and mutants and ran no other check, so their verdict
is SIGNOFF PARTIAL.

With the CLEAR command of release 1.1 (run 15) the top reached 100% of 651
lines and 266 branches, and both draws gave the figures of the release, 27
and 17 at seed 1 and 28 and 19 at seed 2, with the same survivors
(``so_fn``, ``so_mut1`` and ``so_mut2`` of that run's build).

Four points of the top are excluded in ``signoff/txs_top.toml``, each with
its reason: the default arms of the sequencer and reload state machines, and
the end of the reload gap, which a set shadow record always leaves for the
shadow load. The three branches of ``txs_mbist`` that only a failing SRAM
read reaches (lines 160, 164 and 193) are covered by the stuck bits of the
corners run.

5.2 Survivors and their answers
-------------------------------

Each survivor of the before column is listed below with its answer. A
survivor is named by its level, seed and number in ``mutants.csv``.

=================== ====================================================== ==========================
Survivor            Change                                                 Answer
=================== ====================================================== ==========================
top 1/3             carry into column 12 of the third level of the         corners, pre-emphasis set 1
                    pre-emphasis tree of tile 4, lane 4, its term
                    inputs[0] & inputs[1] stuck at 0
top 2/10            shaper saturation of tile 2 gives 0x00 and 0xFF        corners, saturating sets
tile 2/10           a Booth digit of c[0] reads bit 4 as 1 in its test     corners, pre-emphasis sets
                    for 2
tile 2/23           bit 0 of a shaper sum stuck at 0                       corners, pre-emphasis sets
top 2/7, 2/11       syndrome register of BIST B loads outside a failure    corners, syndromes read
                                                                           after a LOAD
top 2/9             CLAMP lasts 3 ``mgmt_clk`` cycles                      corners, STATE_LENGTHS
top 1/90            snapshot loads without waiting for the acknowledge     corners, locked clocks
top 1/4, 2/15,      ``sum_pending`` stuck at 1, its reset value inverted,  proof, ``make proofs``
1/93, 2/92;         or the load of the shadow sums always on
tile 1/93, 1/101,
2/93
top 1/11            clock of the gate of shadow beat 1 inverted            proof, ``make proofs``
top 1/5             status copy taken in every ``mgmt_clk`` cycle          allowed by the contract
top 1/108           ``engine_open`` ignores a running reload               no input within the contract
top 2/19            core reset leaves tiles 4 to 7 out of reset            no output
top 2/94, 2/100     BIST first failure stuck at 0, failure count stopped   corners, stuck bits
tile 1/23, 2/96     a shadow or active register keeps its value in reset   no top input
tile 1/100, 2/104,  beats accepted in the 8 cycles after a swap            no top input
2/108
tile 2/107          beat 3's register takes every beat                     no top input
=================== ====================================================== ==========================

The corners run was first seen to fail on each survivor it answers with the
mutant binaries of the before runs (``+signoff_mutant=N``), or with a copy of
the RTL changed by hand for top 2/9 and 1/90, and the after runs name it as
the run that catches each of them. Top 2/94 and 2/100 were seen caught in
the after run alone. On top 1/3 it fails in dimension 4, lane 4
(expected 0x88, got 0x80), on top 2/9 with "state 1 lasted 3 mgmt cycles, not
4", and on top 1/90 with STATUS read as 0x00000001 where 0x00061001 is
expected. At the bench's usual clock ratio of 8.64 the last passes every
run.

5.3 Proofs
----------

``make proofs`` runs SymbiYosys on two miters of ``txs_tap_regs`` against a
copy that ``sed`` changes in one line (``formal/proofs.mk``). It is not part
of ``make ci``. The tasks whose names begin with bad change an output, and
their configuration expects them to fail, so the target passes only if the
check catches them. The results are listed below.

=========================== ================================================ ============== ========
Task                        Copy                                             Engine         Result
=========================== ================================================ ============== ========
tap_regs sum_pending_stuck  ``sum_pending`` stuck at 1                       smtbmc z3      PASS
tap_regs sum_pending_reset  reset value of ``sum_pending`` inverted          smtbmc z3      PASS
tap_regs sums_load_on       load of the shadow sums always on                smtbmc z3      PASS
tap_regs bad_swap_guard_off ``swap_pending`` stuck at 0                      smtbmc z3      FAIL
tap_regs bad_sums_load_off  load of the shadow sums always off               smtbmc z3      FAIL
clock_edge beat_1_falling   clock of the gate of shadow beat 1 inverted      abc pdr        PASS
clock_edge bad_taps_falling clock of the gate of the active h inverted       abc pdr        FAIL
=========================== ================================================ ============== ========

The tap_regs miter starts both copies in reset, takes each clock gate as an
enable flop (``formal/gated_enable.sv``) and compares every output in every
cycle, proved by k-induction at depth 6. The sums register of a mutant loads
in cycles where the original holds, but it then loads the sums of the shadow
taps that it already holds, because those taps change only with a beat,
which sets ``sum_pending``. The sums hold 12 bits a beat, and every proof runs
on z3.

The clock_edge miter keeps the kit's gate as a latch and an AND
(``formal/icg_model.sv``), steps the solver by half clock periods with the
inputs changing only where ``clk`` rises, as they do when the top's registers
drive them, and builds ``swap_stage`` as the tile does. A shadow beat clocked
on the falling edge takes its beat half a cycle early. The active h could
take it at the next rising edge only with ``swap_stage[1]`` set, which ignores
the beat, and the shadow sums take it one cycle early but load once more
before the offset can copy them. The same edge on the active h fails at once.
The tap_regs tasks take about 10 s together, the clock_edge proof about 16
minutes.

5.4 Survivors without a test
----------------------------

The survivors below have no test, for the reasons given.

* Top 1/5, ``copy_load`` stuck at 1: the management side copies the
  snapshot in every cycle, so its copy is never older than the original's.
  The contract bounds only the age (16 ``mgmt_clk`` cycles), so no output
  that it fixes can differ.
* Top 1/108, ``~reload_busy`` stuck at 1 in ``engine_open``: the difference
  needs a LOAD or BIST while a reload runs and the sequencer is in ON or
  OFF. A reload ends before the sequencer reaches ON. It leaves RELOAD
  otherwise only for REQ_OFF through a reset, and a management reset holds it
  there for at least 8 ``mgmt_clk`` cycles (51.2 ns) after it takes effect,
  because the pin stays low for 8 cycles and its release crosses two flops.
  A reload keeps ``reload_busy`` for at most 59 ``clk`` cycles (43.7 ns with
  an active and a shadow set, measured in the power run) and can start at
  most 3 ``clk`` cycles after the reset takes effect, so it has ended before
  the core can see OFF.
* Top 2/19, core reset leaving ``upper_reset_n`` high: the core reset also
  clears the running flag and restarts the sequencer, which holds tiles 4 to
  7 clamped, stopped and then in reset through WAKE before any word reaches
  them.
* Top 1/94 after the change, the write enable of SRAM A stuck high in the
  cycles without a write or a load: the SRAM is then disabled, so only its
  idle pins change.
* Tile 1/23 and 2/96, the gate of shadow beat 0 or of the active p not
  enabled in reset, so that the register keeps its value: after a reset c is
  zero until a swap, so every sample is zero whatever p holds, and a swap
  copies every active field from the shadow. A LOAD writes all four beats
  before its SWAP, and a SWAP without a LOAD copies the cleared beat 3, so
  the kept h of beat 0 then meets c = 0.
* Tile 1/100, 2/104 and 2/108, the swap guard off: the top writes no beat in
  the 8 cycles after a swap. A SWAP keeps the tap buses busy for 12 cycles,
  and the return reload starts its shadow load 8 cycles after its swap, so
  the first beat reaches a tile 11 cycles after the swap.
* Tile 2/107, the address compare of beat 3 stuck at 1: beat 3's register
  also takes beats 0 to 2, but the top writes the beats of a tile in the
  order 0 to 3 and swaps only after the last, so beat 3 holds its own beat
  whenever a swap copies it.

The tile bench catches tile 1/23 and 1/100, and the tile's bars are met
without it.

6 Release 1.3
=============

Release 1.3 holds tiles 4 to 7 in reset for 256 ``mgmt_clk`` cycles in WAKE
and reads ID 0x54585313 (design specification section 12). This section
describes the tests of release 1.3 as they stand at its commit c755ed4, and
its figures are records of that release. Section 7 gives how the same tests
run in release 2.0. The model, the
vector generator and the testbench of release 1.2 stay in ``model/``,
``tests/`` and ``tb/``, so that the base rebuilds. Their changes stand as
patches in ``eco/patches/``, which ``make eco-patch`` applies to the copy in
``build/txs_top_eco/src/``, and the targets below run that copy.

================= ==========================================================
Target            Runs
================= ==========================================================
``eco-vectors``   the generator with the sweep counted from WAKE, which must
                  stop, then the patched generator into the copy's
                  ``tests/cases`` with the length of each run as the model
                  bounds it
``eco-model``     the patched model's tests in the copy, after the vectors
                  whose replay they check
``eco-bench``     Verilator build of the patched bench on the patched RTL,
                  then the 12 runs from the project's root with the
                  simulated time, wall time and processor time of each. It
                  fails over 40 s of processor time in all
``eco-wake``      the power run on the release 1.2 top netlist, which must
                  stop at the WAKE case, and on the fixed top, which must
                  pass
================= ==========================================================

6.1 Vector folder
-----------------

The bench and the SRAM model read their files from the folder that the
define ``TXS_CASE_DIR`` names, a string ending in ``/``, and from
``tests/cases/`` when it is not defined. ``designs/txs_top_eco.json`` sets
it to ``"build/txs_top_eco/src/tests/cases/"`` among the bench's defines, so
that sign-off runs the patched bench from the project's root on the copy's
vectors. A file list takes it as the line below, with the quotes escaped.
Verilator and the netlist simulator both read it, and without the
backslashes the list reader drops the quotes and the build fails.

::

    +define+TXS_CASE_DIR=\"build/txs_top_eco/src/tests/cases/\"

On a command line it goes in single quotes,
``'+define+TXS_CASE_DIR="build/txs_top_eco/src/tests/cases/"'``. Both ways
were run. Sign-off's bench on the patched copy printed ``FIGURE
wake_cycles``, which only the copy's vectors ask for, and ``eco-wake`` read
the copy's power run through its file list. The SRAM model of the netlist
BIST check takes its stuck bits from ``+sram_faults=`` and needs no define.

6.2 WAKE at the ports
---------------------

The power run measures WAKE after its first 200G command. The stimulus
operation ``WAKE_LENGTH`` (0x0F) starts reading STATUS in every
``mgmt_clk`` cycle before the acknowledge falls and stops at the first read
that shows UNRESET, the state that releases the reset of tiles 4 to 7. The
bench counts ``mgmt_clk`` rising edges and notes the count when
``mgmt_sw_off_ack`` falls. The regulator moves the acknowledge between two
rising edges, so the count names edge F, the last that sees it high. The
edges that follow are given below.

============ ==============================================================
Edge         Event
============ ==============================================================
F + 1        the first synchronizer flop takes the low acknowledge
F + 2        the second flop, which the sequencer reads, takes it
F + 3        first cycle of WAKE
F + 3 + N    first cycle of UNRESET, reset of tiles 4 to 7 released
F + 4 + N    the read that shows UNRESET is registered (edge E)
============ ==============================================================

The bench prints ``FIGURE wake_cycles N`` with N = E - F - 4, which sign-off
reports as ``bench_wake_cycles``, and fails when N differs from the
model's WAKE, which the record carries. The trace must see REQ_ON, the
acknowledge fall and WAKE, or the run fails. The results are given below.

================================== ====== ===================================
Design                             N      Verdict
================================== ====== ===================================
patched RTL, sign-off ``bench``    256    pass
release 1.2 top netlist            16     ``BENCH FAIL WAKE_LENGTH at stimulus
                                          record 454: WAKE lasted 16 mgmt
                                          cycles from the acknowledge, not
                                          256``
fixed top netlist                  256    pass, 1,027 sample words compared
================================== ====== ===================================

The corners run still times every state with ``STATE_LENGTHS``, now with a
WAKE of 256 cycles. The ID read in the first accepted cycle of the
reset_mgmt run expects 0x54585313.

6.3 Model tests
---------------

The model's WAKE lasts 256 to 257 ``mgmt_clk`` cycles between its bounds,
and its revision is 0x13. The tests below are new or changed. The patched
test file was run once against the release 1.2 model, and both new checks
failed there. Its WAKE span lasted 1,024,000 units of 0.1 ps (16 cycles)
where the test asserts 16,384,000 (256 cycles), and ID[7:0] read 0x12 where
the test asserts 0x13.

====================================================== ============================================
Test                                                   Checks
====================================================== ============================================
test_wake_holds_tiles_4_to_7_in_reset_for_256_cycles   WAKE of 256 to 257 cycles in the timeline,
                                                       and still WAKE 240 cycles after it was seen
test_revision_code                                     ID reads 0x54585313
test_status_after_setup                                register map with ID 0x54585313
test_vectors_replay                                    also replays ``WAKE_LENGTH``
====================================================== ============================================

6.4 Resets after WAKE
---------------------

The generator now notes, for every reset, the sequencer states in which the
model lets it take effect, between the earliest and the latest delay of that
reset. A sweep names the states that it aims at, and the generator stops
where a reset may take effect in any other. The aims are ON, CLAMP and RESET
for the mode sweeps, UNRESET, RELOAD and ON for the reload sweeps, and
REQ_OFF for the status sweeps. The management sweep of the reload crossing
counts from the read that saw UNRESET, with offsets of 0 to 48 ``clk``
cycles, where release 1.2 counted 134 to 194 cycles from the read that saw
WAKE. The core sweep of that crossing already counted from UNRESET.

With ``--sweep-anchor wake`` the generator builds the sweep of release 1.2
and stops with ``AssertionError: reset_sweep: the reset of stimulus record
348 aims at ON, UNRESET, RELOAD and may land in WAKE``. ``make eco-vectors``
runs it before every generation and requires that failure.

Every reset of the other runs follows a status wait for ON, OFF, REQ_OFF or
RELOAD, never a count after the acknowledge, so none of them moves with
WAKE. ``gen_vectors.py --summary`` prints where they land, as listed below.
The first reset of each run is the prologue's at time 0.

============= ====== ==================================================
Run           Resets Landing states
============= ====== ==================================================
reset_core    5      ON (3), OFF, REQ_OFF
reset_mgmt    4      ON (2), OFF, RELOAD
reset_both    2      ON (2)
reset_lengths 6      ON (6)
reset_random  6      ON (4), OFF, RELOAD
other runs    1      ON
============= ====== ==================================================

6.5 Sweeps thinned
------------------

Each mode and reload placement of reset_sweep returns through WAKE, which
costs 1.6 us from release 1.3 on, and the dense sweeps of release 1.2 made
the run 227 us long, past the watchdog of 200 us. Those sweeps now keep the
offsets that land on a combination of crossing flops of their own. A probe
build, which is not part of the bench, traced the flops at the clock edge
where each reset took effect: the mode request and its synchronizer, the
reload request and done levels with their synchronizers, the reload state of
the tap engine, the release, active, clock enable and unreset flags with
their synchronizers on ``clk``, and the sequencer state. Each one-cycle
state keeps the offsets on both sides of it. The status sweeps, which park
the sequencer in REQ_OFF and never pass WAKE, are those of release 1.2. The
sweeps and the combinations that they hit on the patched RTL are given
below.

====== ======== ============ ============ ================ ================
Sweep  Reset    Placements   Placements   Combinations,    Combinations,
                1.2          1.3          1.2 offsets      1.3 offsets
====== ======== ============ ============ ================ ================
mode   core     24           12           11               11
mode   mgmt     16           7            5                5
reload core     48           20           16               18
reload mgmt     16           13           7                7
====== ======== ============ ============ ================ ================

Every combination that the offsets of release 1.2 hit is hit again. The
model bounds the run at 126.8 to 136.0 us, where the offsets of release 1.2
would give 217.6 to 234.5 us.

6.6 Run lengths
---------------

The runs of both releases were timed one at a time on the same machine, a
minute apart, by Verilator builds of each bench on its own RTL with its own
vectors (the program of ``make bench-verilator`` for release 1.2, that of
``make eco-bench`` for 1.3). The simulated time of release 1.3 is the one that the bench prints at
its end, that of release 1.2 comes from Verilator's closing line. The
lengths and wall times are given below.

============= ============ ============ ========== ==========
Run           Simulated    Simulated    Wall 1.2   Wall 1.3
              1.2 (us)     1.3 (us)     (s)        (s)
============= ============ ============ ========== ==========
workload      2.0          3.5          0.29       0.42
packets       51.5         53.0         5.23       5.80
power         4.6          9.2          0.43       0.96
handshake     16.5         22.6         1.06       1.64
reset_core    5.9          15.1         0.65       1.68
reset_mgmt    4.2          11.9         0.42       1.24
reset_both    1.8          4.9          0.48       0.57
bist          27.5         29.0         2.96       3.30
reset_lengths 5.4          14.6         0.51       1.62
reset_random  7.7          18.4         0.77       1.91
reset_sweep   62.3         132.8        4.49       12.45
corners       3.7          6.8          0.40       0.63
all           193.1        321.8        17.69      32.21
============= ============ ============ ========== ==========

Every run stays inside the watchdog of 200 us, reset_sweep with 67 us to
spare. Every run passes WAKE in its cold start, and once more after each
off-on cycle or reset, at 1.6 us a pass. The mode and reload placements of
the sweep pass it 52 times. Sign-off's bench check on a trial configuration of the patched copy,
with 4 runs side by side, summed 31.1 s and 34.2 s of processor time in two
runs, where release 1.2 summed 16.9 s on the same machine the same hour.
All four figures are under the 40 s of sign-off's rule. The release run of
release 1.2, with both levels checked at once, summed 33.0 s, so a release
run of 1.3 under that load may pass 40 s, which sign-off notes and does not
fail.

6.7 Coverage and mutants
------------------------

Sign-off ran bench, coverage and mutants on a trial configuration, a copy of
``signoff/txs_top.toml`` with ``design = "designs/txs_top_eco.json"`` and the
patched SRAM model, and the mutants again with ``--seed 2``. The figures are
given below beside those of release 1.2 (section 5.1). Folders are under
``build/``.

========== ==== ======================= ======================= ===========
Check      Seed Release 1.2             Release 1.3             Folder
========== ==== ======================= ======================= ===========
bench      --   12 of 12 runs           12 of 12 runs, WAKE 256 ``so_func``
lines      --   100 % (651 of 651)      100 % (651 of 651)      ``so_func``
branches   --   100 % (266 of 266)      100 % (266 of 266)      ``so_func``
mutants    1    27 of 30, control 17    27 of 30, control 17    ``so_func``
mutants    2    28 of 30, control 19    28 of 30, control 19    ``so_mut2``
========== ==== ======================= ======================= ===========

The survivors are those of release 1.2, with the same numbers and changes:
4, 5, 11, 93, 94 and 108 at seed 1 and 15, 19 and 92 at seed 2. Each keeps
its answer of sections 5.2 and 5.4.

7 Release 2.0
=============

Release 2.0 builds the function of release 1.3 from ``rtl/`` at both levels
and reads ID 0x54585320 (design specification section 13). The changes that
section 6 applies to a copy are part of the project's own files, so the
patched copy, its targets and ``designs/txs_top_eco.json`` are retired. The
differences are given below.

================ ===================================== =====================================
Item             Release 1.3 (commit c755ed4)          Release 2.0
================ ===================================== =====================================
testbench and    patched copy in                       ``tb/``, locked, with the changes of
SRAM model       ``build/txs_top_eco/src/tb/``         release 1.3
vector generator patched copy, ``make eco-vectors``    ``tests/gen_vectors.py``, locked,
                                                       with the changes of release 1.3
model and tests  patched copy, ``make eco-model``      ``model/`` and
                                                       ``tests/test_model.py``, revision
                                                       0x20
vector folder    ``TXS_CASE_DIR`` set to the copy's    ``TXS_CASE_DIR`` not set, so the
                 ``tests/cases``                       bench reads ``tests/cases/``
WAKE case        ``make eco-wake`` and sign-off's      the power run among the 12 runs of
                 bench on the patched RTL              sign-off, on the RTL and the netlists
aim of the       ``make eco-vectors``, before every    ``make vectors-aim``, one of the own
sweeps           generation                            checks of ``make signoff``
================ ===================================== =====================================

The bench measures WAKE in the power run as section 6.2 gives, and the top's
sign-off configuration holds its figure ``bench_wake_cycles`` to exactly 256
by a goal with equal bounds. Sign-off runs the bench on the RTL and simulates
the synthesized and final netlists of the top with the same runs, so the
case is checked on each of them.

``make vectors-aim`` runs the generator with ``--sweep-anchor wake`` on
reset_sweep and requires it to stop with the error of section 6.4, which
names a reset that may land in WAKE. It then runs ``tests/gen_vectors.py
--check``, which fails if the committed vectors in ``tests/cases`` differ
from the generator's. The model tests of section 6.3 read ID 0x54585320
where they read 0x54585313 at release 1.3, and the ID read of the reset_mgmt
run expects the same value.

8 Testbench at 666.6 ps
=======================

Release 4.0 is planned as a 1.5 GHz grade of release 3.0, with a core clock
of 666.6 ps and the function, latency and pins of 3.0 (design review DR-57).
The testbench is made valid at that period before any speed work, while the
design's clock list stays at 740.7 ps. The model and the vector generator
take the core period from the clock list in ``designs/txs_top.json``, and
``gen_vectors.py --period-ns`` sets another. At the clock list's period the
generator writes ``tests/cases``, which stay release 3.0's byte for byte. At
any other period it writes a folder of its own, ``tests/cases_666p6ps`` at
666.6 ps, which the top bench reads through ``TXS_CASE_DIR``. The management
clock stays at 6.4 ns.

8.1 Runs at each period
-----------------------

A run changes with the period only where it holds a reset at its minimum or
places a reset on a crossing. The runs are listed below with what differs
between the two folders.

================== =============================================================
Run                At 666.6 ps against 740.7 ps
================== =============================================================
workload, packets, the same files
power, handshake,
bist, corners,
netlist_offon,
netlist_bist_fault
reset_core,        every minimum-length reset held for 77 words in place of 70,
reset_mgmt,        with the later records and the random words drawn after them
reset_both,        moved accordingly
reset_lengths,
reset_random
reset_sweep        minimum-length resets of 77 words and the sweep offsets of
                   section 8.3
tile_taps          the same files, in ``tests/cases`` alone; the generator
                   stops if the tile run at another period differs from them,
                   since the tile bench reads ``tests/cases`` only
================== =============================================================

8.2 Minimum resets
------------------

Every reset held at its minimum lasts the fewest whole ``clk`` cycles that
cover 8 ``mgmt_clk`` cycles (interface section 9): 70 words at 740.7 ps and
77 at 666.6 ps. The generator computes the count from the period for the
short resets of reset_lengths, reset_random and reset_sweep and for the
resets of reset_core, reset_mgmt and reset_both, which release 3.0 held for
a literal 70 words. The model refuses a reset released earlier with
``reset shorter than 8 mgmt cycles``, so the old count stops the generator at
666.6 ps.

8.3 Sweeps at each period
-------------------------

The sweep offsets of 740.7 ps are those of section 6.5. Those of 666.6 ps
were derived from them by ``tests/derive_sweeps.py`` with the probe build of
``tests/probe.mk``, the method of section 6.5 applied again. The probe binds
a module into the locked bench that prints the crossing flops of each sweep
at the clock edge where each reset takes effect, the third edge of its own
clock that samples the pin low. A combination is the value of those flops at
that edge. The flops of each crossing are given below.

========= ======================================================================
Crossing  Flops
========= ======================================================================
mode      the decoder's mode request, the sequencer's mode synchronizer (two
          stages), the sequencer state, its release, active, clock enable and
          unreset flags, and the two stages of each of their synchronizers
          on ``clk``
reload    the sequencer state, its reload request and the two stages of that
          request's synchronizer on ``clk``, the tap engine's reload state and
          reload done level, and the two stages of the done level's
          synchronizer on ``mgmt_clk``
status    the status copy request and acknowledge levels and the two stages
          of each one's synchronizer
========= ======================================================================

The derivation runs as follows:

1. The reference offsets are generated and probed at 740.7 ps, which gives
   the combinations of each sweep.
2. Each sweep's span is the span of its reference offsets in time, its
   first and last offsets scaled by 740.7/666.6 and rounded outward, so the
   margin on both sides of the crossing is at least as long as at 740.7 ps
   in time and in cycles. An offset at which the generator stops narrows the
   span from its end. One did: a mode core offset of -3 puts the MODE packet
   at edge R, where the core ignores it, so that span starts at -2 as at
   740.7 ps.
3. Two dense passes over each span, one placement per offset in each, are
   probed at 666.6 ps. They must hit every combination of step 1.
4. The mode and reload sweeps keep the ends of their spans and the middle
   offset of each combination. The status sweeps keep every offset of their
   span at the step of their reference (one cycle for the core resets, three
   for the management resets). Every sweep then visits again the offsets
   around each combination that the dense passes hit at two offsets or
   fewer.
5. The kept offsets are generated and probed at 666.6 ps. An offset at which
   a combination of the dense passes was hit is added again for each
   combination that was missed, until none is.

The derivation took three rounds of step 5, which added offsets 52 and 53 of
the reload core sweep twice. The offsets and the combinations that they hit
are given below (run 24).

====== ===== ========== ========== =========== =========== ============
Sweep  Reset Placements Placements Combi-      Combi-      Span at
             740.7 ps   666.6 ps   nations,    nations,    666.6 ps
                                   740.7 ps    666.6 ps    (cycles)
====== ===== ========== ========== =========== =========== ============
mode   mgmt  7          7          5           5           -27 to 4
mode   core  12         12         7           7           -2 to 24
reload core  20         25         14          14          17 to 71
reload mgmt  13         9          7           7           0 to 54
status core  62         68         12          12          0 to 55
status mgmt  22         25         6           6           0 to 71
====== ===== ========== ========== =========== =========== ============

Every combination of 740.7 ps is hit at 666.6 ps, and the dense passes at
666.6 ps found no other. The offsets themselves are listed in run 24. The
counts are those of this probe. Section 6.5 gave 11 and 18 combinations for
the mode and reload core sweeps of release 1.3, from a probe build whose flop
list and sampling edge were not kept. This probe hits every state that its
flops pass through at ``clk`` edges in those windows, 7 and 14, and adding
the flops of both lists to one group does not change the counts.

The generator checks every sweep's aims at both periods as section 6.4
gives, and stops at a period for which the table holds no offsets. The model
bounds reset_sweep at 131.0 to 140.5 us at 666.6 ps, within the bench's
watchdog of 200 us.

8.4 Checks
----------

The targets below check the testbench at both periods. ``make ci`` runs the
first in its model step and the other two beside the sign-off benches, and
``make signoff`` runs all three among its own checks.

================== ============================================================
Target             Runs
================== ============================================================
``vectors-grade``  the generator at 666.6 ps, which must stop on a reset of 70
                   words, on a mode core offset of 40 (past the crossing: the
                   reset may land in STOP), at 666.7 ps (no offsets derived)
                   and on tile vectors with one word changed, then the check
                   of ``tests/cases_666p6ps`` against a fresh generation
``bench-grade``    the locked top bench built with ``TXS_CASE_DIR`` set to
                   ``tests/cases_666p6ps/`` and the tile bench, every run at
                   ``+period_ns=0.6666`` on the current RTL, then the figures:
                   at least 18.0 GBd, a latency of 10 cycles and WAKE of 256
                   cycles. The figure check is first seen to refuse copies of
                   the logs with the rate cut to 17.999 GBd
``probe-check``    the probe on the committed sweeps of each period at that
                   period, failing if any combination of 740.7 ps is not hit
                   at 666.6 ps
================== ============================================================

``tests/derive_sweeps.py --period-ns 0.6666 --reference 740.7 --check``
runs the derivation again and fails unless the generator's offsets of
666.6 ps are the ones it derives from those of 740.7 ps. Without
``--reference`` the script takes the clock list's period as the reference,
which is 666.6 ps from release 4.0 on. It takes about eight minutes and is
run by hand, not in CI.

8.5 After the clock change of release 4.0
-----------------------------------------

With release 4.0 the clock list of both levels names 666.6 ps, so the
generator writes the vectors of 666.6 ps into ``tests/cases`` (the folder of
run 24, now with ID 0x40), and ``tests/cases_666p6ps`` is gone. Sign-off's
bench, coverage, mutants and netlist simulations run at 666.6 ps with those
vectors. Release 3.0's vectors are those of its commit. The grade targets
are pointed at the other period, so that no run is made twice.

================== ============================================================
Target             Runs
================== ============================================================
``grade-cases``    the generator at 740.7 ps into the build folder
                   ``build/bench/grade/cases_740p7ps``, with the reset records
``vectors-grade``  the four refusals above, at the clock list's period, then
                   ``grade-cases``. ``ci-model`` checks ``tests/cases``
``bench-grade``    the locked benches on the current RTL at
                   ``+period_ns=0.7407`` with the vectors of ``grade-cases``,
                   then the figures: at least 16.2 GBd, 10 cycles and WAKE of
                   256 cycles, the check first seen to refuse 16.199 GBd
``probe-check``    the probe on ``tests/cases`` at 666.6 ps and on the vectors
                   of ``grade-cases`` at 740.7 ps, failing if any combination
                   of 666.6 ps is not hit at 740.7 ps
================== ============================================================

9 Extra runs of the top bench
=============================

Sign-off takes at most twelve runs of one bench, and the main bench of
``txs_top`` has twelve. The runs below use the same locked bench and SRAM
model, built with ``TXS_CASE_DIR`` set to ``tests/cases_extra/``. Their
vectors come from ``tests/gen_extra_vectors.py``, which drives the scenarios
and the reference model of ``tests/gen_vectors.py`` from a seed of its own
and keeps to the rules of section 1. Sign-off runs them as the top's extra
bench (``[[extra_bench]]`` of ``signoff/txs_top.toml``), which its coverage
and mutants checks count and a release does not.

============= ============================================== ====================== ======
Run           Content                                        Answers                Cycles
============= ============================================== ====================== ======
bist_busy     BIST of both SRAMs, counted from the edge n    interface 5.1, 7 and 8 5,700
              that samples it: a WRITE at n+1000 and one at
              n+1543, the last busy cycle, refused as busy,
              and one at n+1544 taken. Then the BIST
              results, VALID, SETS and DROPS (two
              refusals), new taps and traffic
bist_reset    Stuck-at-1 bits at 8 consecutive addresses of  interface 7, 8 and 9.1 15,200
              each SRAM. Two passes, each a BIST of both
              SRAMs with a core reset 330 and 331 cycles
              after its packet, while the ascending element
              reads the stuck words, the BIST results read
              zero after the reset, then a whole BIST whose
              count must be its own 16 failures in each
              SRAM. Last, new taps and traffic
============= ============================================== ====================== ======

The SRAM model reads the stuck bits of ``bist_reset`` from
``tests/cases_extra/bist_reset.faults.hex``, 16 in all, which is as many as
it holds. The ascending element reads and writes in turn, so its reads of
the stuck words fail every other cycle and a reset meets a failure counted in the
cycle before it at every second offset. The two passes take neighbouring
offsets so that one of them does.

Each run answers a one-line fault of the RTL that every run of the main
bench passes, and ``signoff/txs_top.toml`` plants each as a ``[[fault]]``
(a patch in ``tests/faults/``), which sign-off's faults check requires
``make bench-extra`` to catch:

====================== ======================================================= ==========
Fault                  Change                                                  Caught by
====================== ======================================================= ==========
mbist_count_flag_kept  ``txs_mbist`` no longer clears the flag that counts the bist_reset
                       last compare's failure one cycle later on a reset or a
                       start. The flag holds through the reset, and the next
                       BIST counts one failure more
bist_busy_short        ``txs_tap_engine`` declares BUSY_BIST as ``[10:1]``,    bist_busy
                       which keeps 10 of its 11 bits: the engine is busy for
                       520 cycles instead of 1544
====================== ======================================================= ==========

Each fault was first seen caught by a build of its patched copy:
``bist_busy`` failed on DROPS, which read a count of 1 (0x00010001) where 2
was expected, and ``bist_reset`` on BIST_A, which read a count of 17
(0x00110120) where 16 was expected. On the copy with mbist_count_flag_kept,
``bist_reset`` written with one pass alone, at reset offsets 329, 330, 331,
332 and 333 in turn, failed at 330 and 332 and passed at the others. In CI
on a clean clone of commit 99ec8e1, sign-off's faults check passed for both
(2 of 2 items, 186 s at 4 jobs), and the top's coverage and mutants checks
with the extra bench gave 100% of lines and branches and 27 of 30 and 17 of
20 mutants caught, release 4.0's scores: no drawn mutant was first caught by
an extra run.

================== ============================================================
Target             Runs
================== ============================================================
``vectors-extra``  the check of ``tests/cases_extra`` against a fresh
                   generation, first seen to fail on a copy of the folder with
                   one record of ``bist_busy`` changed. ``ci-model`` runs it
``bench-extra``    the bench built with the extra vectors' folder, every run
                   of the extra bench at the clock list's period. ``make ci``
                   runs it beside the sign-off benches, and the faults check
                   runs it on a clean copy and on each patched copy
``ci-faults``      sign-off's faults check of the top alone, after the
                   function checks, since it copies ``build/``
================== ============================================================

``make signoff`` runs ``vectors-extra`` and ``bench-extra`` among its own
checks, and its run of the top includes the faults check. On a clean clone
of commit 99ec8e1, after that clone's CI had built both levels, it gave
SIGNOFF PASS for both levels, the faults check passing 2 of 2 in 150 s with
a build folder of 4.0 GB, and every own check passed.
