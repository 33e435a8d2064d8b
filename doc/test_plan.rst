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

============ ============================================== ====================== ======
Run          Content                                        Answers                Cycles
============ ============================================== ====================== ======
workload     Two tap sets for every dimension, LOAD, SWAP   throughput, power      2,700
             and RESUME, then 1,500 consecutive random      activity
             symbol words inside the throughput window
packets      Single and broadcast WRITE, LOAD and SWAP      DR-01, DR-02, DR-13,   67,200
             under full traffic between sets of different   DR-16, interface 5.1
             shifts. Each busy time at B - 1 and B, LOAD    to 5.4 and 7
             then SWAP and SWAP then LOAD two cycles apart,
             two SWAPs in a row, reserved opcodes,
             protected words of both sets, LOAD of a set
             with an unwritten word, BIST with no SRAM,
             then DROPS, SETS and VALID. Reserved packets
             in a row take the drop count one refusal past
             65,535, a refused RESUME then changes only the
             reason, and unlisted addresses read zero
power        100G and 200G with RESUME and a bit-exact      DR-05, DR-08, DR-12,   7,000
             restart of dimensions 4 to 7, a pending set    DR-13, DR-15,
             across an off-on cycle then SWAP, a SWAP of    interface 6.3 and 6.4
             that set refused while the rail goes off, a
             protected WRITE while off, BIST of SRAM B
             while off, the return waiting for valid taps
             with WRITE accepted and refused at the reload
             start, BIST, LOAD and SWAP refused during the
             return
handshake    200G while the request is high and the         DR-06, DR-14,          23,100
             acknowledge low, 100G then 200G three cycles   interface 6.1 and 6.2
             apart, RESUME refused until ready, acknowledge
             stuck low and stuck high with both time-out
             bits
reset_core   Core reset in traffic in 200G, in 100G and on  DR-07, DR-14,          8,800
             a falling rail, the words before and in the    interface 6.3 and 9.1
             first accepted cycle, a SWAP in the last
             ignored cycle, the return, new taps and RESUME
             with a bit-exact restart. Then a LOAD without
             SWAP after a reset, so that the return loads
             the shadow set alone
reset_mgmt   Management reset in traffic in 200G and 100G,  DR-07, interface 9.2   6,700
             a status read in the first accepted cycle,     and 6.3
             dimensions 0 to 3 undisturbed. Then a set
             loaded in 100G with words for tiles 0 to 3
             only, and a management reset while the return
             waits for the other four
reset_both   Both resets together in traffic at the minimum DR-07, interface 9.3   2,500
             length of 8 mgmt_clk cycles, then normal
             operation
bist         BIST of both SRAMs from one packet, WRITE and  DR-15, interface 5.4,  37,100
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
reset_short  Core reset alone at its minimum of 70 clk      DR-07, interface 9.1   5,900
             cycles in traffic, once with a symbol word and and 9.2
             once with a WRITE in the first accepted cycle,
             the WRITE seen in the samples of its set.
             Management reset alone of exactly 8 mgmt_clk
             cycles in traffic, with STATUS and then DROPS
             read in the first accepted cycle, then the
             return and a bit-exact restart
reset_random Five random starts reached by packets alone:   DR-07, DR-12,          11,400
             WRITE, broadcast, LOAD, SWAP and reserved      interface 5.3 and 9
             opcodes under random traffic, one BIST, and
             the sequencer left running, ready, off, or in
             a return that waits for taps. Then both
             resets, the core reset or the management reset
             at minimum length, and checked operation:
             status, a LOAD refused for a set that was
             valid, new taps, or the return with the kept
             records, RESUME and SWAP
reset_sweep  Core and management resets placed across three DR-07, DR-14,          94,500
             crossings: the 100G request into the           interface 6.2, 7 and 9
             sequencer, the reload request and done levels
             of an empty return, and the status copy
             handshake with the sequencer held in REQ_OFF
             by a stuck acknowledge. After each placement
             the sequencer, the commanded mode or DROPS is
             checked, and at the end taps and traffic
reset_long   Core reset held for over 60 mgmt_clk cycles    DR-07, interface 7     2,500
             after STATUS, DROPS, SETS and VALID were read. and 9.1
             The same four read 40 cycles after edge R give
             the values from before the reset. A symbol
             word in the first accepted cycle, DROPS read
             while the copies may change, then the cleared
             values once the copies have followed
============ ============================================== ====================== ======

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

3 Tile bench
============

The top never drives some inputs of ``txs_tile``, such as a beat in the eight
cycles after a swap, or a reset between the beats of one set. The tile bench
``tb/txs_tile_tb.sv`` drives one tile alone and is an extra bench of the
tile's sign-off configuration, so it counts for coverage and mutants. It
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
test_shortest_reset_in_clk_cycles                      8 mgmt_clk cycles take 70 clk cycles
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

Sign-off measures coverage and mutants over all runs of a level together,
the tile's own bench being the top bench with the tile at ``dut.u_tile0``.
The figures below were measured with ``signoff run signoff/<level>.toml
--only coverage`` and ``--only mutants``. The after column names the output
folder of each run under ``build/``. The before column gives the runs made
before the scenarios of this plan that answer the gaps (the tile bench, the drop count, the unlisted
addresses, the shadow-only return, the management reset during the return,
the ignored SWAP after a core reset, the refused SWAP while the rail goes off
and the valid-bit passes).

============= ============ ========================= ========================
Level         Check        Before                    After
============= ============ ========================= ========================
txs_tile      lines        100 % (113 of 113)        100 % (113 of 113)
                                                     ``cov/tile_cov3``
txs_tile      branches     100 % (25 of 25)          100 % (25 of 25)
txs_tile      mutants      29 of 30, control 17 of   30 of 30, control 18 of
                           20                        20, ``cov/tile_mut2``
txs_top       lines        97.2 % (628 of 646)       98.6 % (635 of 644)
                                                     ``cov/top_cov4``
txs_top       branches     96.3 % (258 of 268)       98.9 % (261 of 264)
txs_top       mutants      25 of 30 (fail), control  26 of 30, control 17 of
                           17 of 20                  20, ``cov/top_mut``
============= ============ ========================= ========================

The first mutant run of the top could not draw, because the bench failed on
the mutation front end's reading of the valid-bit update
(``runs/05_valid_bit_part_select.rst``). The before column of the top's
mutants is therefore the first run after that fix, which already had every
new scenario but the valid-bit passes.

Four points of the top are excluded in ``signoff/txs_top.toml``, each with
its reason: the default arms of the sequencer and reload state machines, and
the end of the reload gap, which a set shadow record always leaves for the
shadow load. Three branches of ``txs_mbist`` stay uncovered (lines 160, 164
and 193), because only a failing SRAM read reaches them, and the SRAM model of
the bench has no faults. The netlist run ``netlist_bist_fault`` injects
stuck bits, outside sign-off.

The survivors that remain change no output, or change it only in ways that
the contract leaves open:

* ``sum_pending`` of the tap registers stuck at 1, its reset value inverted,
  or the clock gate of the shadow sums always enabled (tile 93 and 101, top 4
  and 93). The sums register then reloads the value that it holds, because it
  is a function of the shadow taps, which change only with a beat. A
  k-induction proof in SymbiYosys from a reset, with the clock gates taken as
  enable flops, shows the outputs of ``txs_tap_regs`` equal to the
  original's for all four, and fails on ``swap_pending`` stuck at 0.
* The clock of a shadow register's gate inverted (top 11). The register then
  loads the same beat half a cycle earlier, and every reader samples it at a
  rising edge after that.
* ``copy_load`` stuck at 1, or ``~acknowledge_synced`` stuck at 1 in the
  snapshot load, of the status crossing (top 5 and 90). The copy is then
  fresher, or taken while the snapshot may change, which a simulation without
  metastability cannot show and the contract's 16-cycle age allows.
* ``~reload_busy`` in ``engine_open`` stuck at 1 (top 108). A reload runs
  only while the sequencer is busy, which refuses LOAD and BIST first.
* A carry of the pre-emphasis product tree of tile 4 stuck at 0 (top 3). No
  run drove the operands that set it, the full-range random taps of the bist
  run included.

