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
  the copies may be 16 cycles old.
* A packet that depends on the sequencer (LOAD, SWAP, BIST, RESUME) follows
  the status wait that showed the sequencer state by at least 24 ``clk``
  cycles.
* No packet is sent from edge R - 9 of a core reset until the reset is
  released.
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

========== ============================================== ====================== ======
Run        Content                                        Answers                Cycles
========== ============================================== ====================== ======
workload   Two tap sets for every dimension, LOAD, SWAP   throughput, power      2,700
           and RESUME, then 1,500 consecutive random      activity
           symbol words inside the throughput window
packets    Single and broadcast WRITE, LOAD and SWAP      DR-01, DR-02, DR-13,   1,400
           under full traffic between sets of different   DR-16, interface 5.1
           shifts. Each busy time at B - 1 and B, LOAD    to 5.4
           then SWAP and SWAP then LOAD two cycles apart,
           two SWAPs in a row, reserved opcodes,
           protected words of both sets, LOAD of a set
           with an unwritten word, BIST with no SRAM,
           then DROPS, SETS and VALID
power      100G and 200G with RESUME and a bit-exact      DR-05, DR-08, DR-12,   7,000
           restart of dimensions 4 to 7, a pending set    DR-13, DR-15,
           across an off-on cycle then SWAP, a protected  interface 6.3 and 6.4
           WRITE while off, BIST of SRAM B while off, the
           return waiting for valid taps with WRITE
           accepted and refused at the reload start,
           BIST, LOAD and SWAP refused during the return
handshake  200G while the request is high and the         DR-06, DR-14,          23,100
           acknowledge low, 100G then 200G three cycles   interface 6.1 and 6.2
           apart, RESUME refused until ready, acknowledge
           stuck low and stuck high with both time-out
           bits
reset_core Core reset in traffic in 200G, in 100G and on  DR-07, DR-14,          5,600
           a falling rail, the words before and in the    interface 9.1
           first accepted cycle, the return, new taps and
           RESUME with a bit-exact restart
reset_mgmt Management reset in traffic in 200G and 100G,  DR-07, interface 9.2   4,100
           a status read in the first accepted cycle,
           dimensions 0 to 3 undisturbed
reset_both Both resets together in traffic at the minimum DR-07, interface 9.3   2,500
           length of 8 mgmt_clk cycles, then normal
           operation
bist       BIST of both SRAMs from one packet, WRITE and  DR-15, interface 5.4   3,300
           LOAD refused and SWAP accepted during it,      and 8
           results of fault-free SRAMs, valid bits
           cleared and the tiles keeping their taps
========== ============================================== ====================== ======

The handshake run is the longest, because each acknowledge time-out takes
1024 ``mgmt_clk`` cycles (6.55 us).

3 Model tests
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
test_management_reset_window_and_zeros                 compare masks and zeros after a management
                                                       reset
test_pending_set_survives_an_off_on_cycle              the return loads the active and the pending
                                                       set (DR-08)
test_status_after_setup                                register map and status values
test_bist_results_and_valid_bits                       BIST results and cleared valid bits
test_march_fault_free, test_march_stuck_bits           MATS++ first address, phase, syndrome and
                                                       count with stuck bits
test_vectors_replay                                    each committed stimulus file replayed on a
                                                       fresh model gives its expected file
====================================================== ============================================
