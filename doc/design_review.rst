.. ==========================================================================
.. design_review.rst
.. Findings of the plan reviews and their coverage
.. ==========================================================================

==========================
ASARUM-TXS Design Review
==========================

1 Scope
=======

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Every finding below held for the plan as it stood
and has its fix in the interface specification or the design specification.
The last column names the bench run (section 2 of the test plan) or the
implementation run that covers it. The spare-cell plan of release 1.2
(design specification section 11) was reviewed in the same way, by working
concrete cases through it. Its findings from DR-22 on were fixed in the
plan, which was revised after the review, except the slack report of
DR-27, which came with release 2.0. The plan of metal-only fix 1.3 (design
specification section 12) was reviewed before its scripts were written,
and its findings start at DR-32. It was reviewed again on the fixed top
that its scripts build, and the findings of that review start at DR-36.
The plan of release 2.0 (design specification sections 9 and 13) was
reviewed against the requirements and the project's files of release 1.3,
and its findings start at DR-40. It was reviewed again against the trial
layout of measure P1, and the findings of that review start at DR-44.
The findings on the plan of release 3.0 (design specification sections 8
and 9) start at DR-53. DR-56 was found while release 3.0 was built, not in
a review of the plan. The findings on the plan of release 4.0, a 1.5 GHz
grade of release 3.0, start at DR-57. DR-57, on the testbench, is covered
before any speed work. DR-58 to DR-60 concern the speed work itself (design
specification section 14).

2 Findings
==========

The findings are listed below in the order in which they were raised.

===== ======== ================================== ===================================== ==========================
ID    Severity Failing case                       Fix                                   Covered by
===== ======== ================================== ===================================== ==========================
DR-01 high     LOAD at word t and SWAP at t+2     Commands that need the SRAM engine or bench run ``packets``
               swap tile 0 with one new beat and  the tap buses are accepted only while (back-to-back packets,
               tiles 1 to 7 with none. A write    they are free, with busy times given  drops counted, sets
               behind a broadcast meets the SRAM  per command. Refused packets are      compared word by word)
               port mid-burst.                    counted. One fixed-priority arbiter.
DR-02 high     Swapping all tap fields on one     The swap flag travels with its word.  bench run ``packets``
               edge gives words in flight a new   Each field is copied at the stage     (swap between sets of
               shift or new c on sums built with  that uses it. 3h is computed when a   different shifts under
               the old h.                         beat is written.                      full traffic)
DR-03 high     Clamp enable and the clock gate of Clamps pass, the gate is enabled and  scan shift simulation
               tiles 4 to 7 are scanned flops, so the reset released while scan_en is   through every chain
               a flush pattern clamps scan_out    high, and mgmt_sw_off_req is held     (tiles 4 to 7 included)
               and stops the clock mid-shift.     low. The shift SDC holds the same.
DR-04 high     Adding the carried symbol last is  Lane i adds (-1)^(i+1) b[-1].         model test of the
               wrong on even lanes (lane 0 with                                         precoder against the
               d = 0 and b[-1] = 1 gives b = 3).                                        plain recursion
DR-05 high     Dimensions 4 to 7 restarting on a  RESUME, accepted only when ready. The four-state off-on
               synchronized release start on a    next symbol word is the restart word, netlist simulation;
               word that varies between runs.     and the clamps open on its sample.    bench run ``power``
DR-06 high     100G then 200G 74 ns later: the    Each handshake phase runs to its end. bench run ``handshake``
               request is high and ack still low, Every wait has a time-out status bit.
               so "wait for ack low" passes at
               once on a falling rail.
DR-07 high     rst_n alone with the rail off      Clamps pass only with a sequencer     bench runs
               opens the clamps on floating       flag and a core flag, both reset to   ``reset_core``,
               outputs; mgmt_rst_n alone brings   clamped. After either reset the       ``reset_mgmt``,
               the rail back under a 100G core.   sequencer starts clamped.             ``reset_both``,
                                                                                        ``reset_lengths``,
                                                                                        ``reset_random``,
                                                                                        ``reset_sweep``
DR-08 medium   Set 9 pending across an off-on     The top records active and shadow     bench run ``power``
               cycle leaves dimensions on         sets. The return loads the active
               different sets.                    set, swaps tiles 4 to 7 alone and
                                                  loads the shadow set.
DR-09 high     62 ps of flop overhead in 620 ps   Stage budget of about 540 ps with     placed tile timing at SS
               is less than any scan flop needs.  RVT scan flops; stages rebalanced.    (runs record)
DR-10 medium   SLVT counted once per netlist      Each level held to 25%, and the       SLVT count on the final
               hides a module total of 28%.       module total counts each tile eight   netlists
                                                  times.
DR-11 medium   LANES = 14 breaks the 192 and      LANES stays 12 and an off count       trial synthesis count
               768-bit buses.                     corrects the planned size.            (runs record)
DR-12 high     The return waits for valid taps    WRITE is accepted while the return    bench runs ``power``
               while every tap write is refused,  waits. LOAD, SWAP and BIST are        and ``reset_random``
               so it never ends (also at cold     refused while the sequencer is busy.
               start).
DR-13 high     Rewriting the active set in 100G   WRITE to a valid word of the active   bench run ``packets``
               makes the return load new taps     or shadow set is refused and counted.
               into tiles 4 to 7 only.
DR-14 high     A reset while the rail is falling  After any reset the sequencer runs    bench runs ``handshake``,
               is read as a rail in regulation.   one full handshake (ack high, then    ``reset_core`` and
                                                  low) before the return.               ``reset_sweep``
DR-15 high     One WRITE after a BIST sets the    One valid bit per SRAM word. The      bench run ``power``
               single taps-valid bit, so the      return waits for the words that it
               return loads erased taps.          loads; LOAD needs every word valid.
DR-16 high     A LOAD right after a SWAP sends    The tap buses stay busy 12 cycles     bench run ``packets``
               beats while the shadow refuses     after a SWAP, for host loads and the
               writes, so they are lost.          return's shadow load alike.
DR-17 high     A quota of 1 % of cell area gives  The cluster count follows from the    ``make top-check`` (tile
               16 tile clusters of about 2 um2    reach. Nine tile clusters of          utilization in the band)
               and puts the placed tile at about  1.750 um2 put the placed tile at      and ``make spare-check``
               73.0 %, on the upper edge of the   about 72.6 %.                         (reach)
               floorplan check's band of 71 to
               73 %, with no room left for
               repair.
DR-18 high     Spare flip-flops with a tied clock Spare flip-flops are clocked from the CI's
               are unclocked registers. CI's      tree of their level with D tied, so   ``signoff run --early`` on
               ``signoff run --early`` fails      they are timed and known after the    both placed levels,
               ``constrained``, and the off-on    first edge.                           ``constrained`` and
               simulation leaves them unknown.                                          ``clocks`` in the whole
                                                                                        run,
                                                                                        ``make netlist-offon``,
                                                                                        ``make netlist-reset-x``
                                                                                        and the clock trace of
                                                                                        ``make spare-check``
DR-19 high     The scan swap converts every       Spare flip-flops are non-scan         ``make top-check`` (N of
               register and the stitchers take    (DFFHQNx1) and are placed after the   N) and
               every cell with an SI pin, so      chains are stitched.                  ``make netlist-scan``
               spare scan flip-flops trip "N of N                                       (flush through every
               scan flops on the chains" or join                                        chain, lengths unchanged)
               the chains with live SI and SE.
DR-20 high     Synthesis can fold the constant of The spare check traces each revision  ``make spare-check`` (seen
               a revision tie into the read       tie to a gate input of its own in the to fail on a folded bit),
               multiplexer, and nothing would     cone of its ``mgmt_rd_data`` bit, and ``make eco-changes`` (no
               show that the bit can still be     fix 1.3 flips bit 0 by a net edit     cell changed) and ``make
               changed in metal alone.            alone.                                eco-id`` (the fixed
                                                                                        netlist reads 0x54585313,
                                                                                        and the base fails)
DR-21 medium   Dropping the 1.0 start build       ``[frozen]`` goes with the start      ``make signoff`` steps
               leaves ``[frozen] start`` unbuilt, build. ``make top-check`` and         top-check, top-sources and
               takes the floorplan and source     ``make top-sources`` run in the 1.2   release-check (seen to
               checks out of their build and      top build, and ``make release-check`` fail on a changed hash)
               leaves no byte record of the 1.2   compares a rebuild with
               base.                              ``runs/release_1_2.sha256``.
DR-22 high     A spare flip-flop hung on the      Spare flip-flops take the ungated     ``make spare-check``
               clock net of its nearest register  root of ``clk`` or ``mgmt_clk``. The  (clock traced to the
               passes the spare check, which      spare check traces each spare clock   port), seen to fail on a
               accepts any clock net of the tree. pin to its port through buffers and   copy with one spare
               On the placed 1.2 top 1,350 of     inverters alone and fails on any      flip-flop behind a clock
               3,317 registers sit behind seven   other cell on the way.                gate
               clock gates (the status copy on
               ``mgmt_clk`` among them), 527 of
               2,459 in the tile behind ten, and
               tiles 4 to 7 are clocked through
               ``u_upper_clock_gate``. A fix
               flip-flop there is clocked only
               while its gate is open, and behind
               the gate of tiles 4 to 7 not at
               all in 100G.
DR-23 high     A fix that holds the synchronized  The reach of flip-flops is measured   ``make spare-check``
               regulator acknowledge one more     by clock. Every register lies within  (reach of flip-flops by
               ``mgmt_clk`` cycle. Only the       the reach of a spare flip-flop on its clock, reported and judged
               sequencer and status clusters have own clock, and a cluster that serves  for each clock)
               ``mgmt_clk`` flip-flops, but on    registers of both clocks carries one
               the placed 1.2 top                 flip-flop of each.
               ``u_power_seq.u_sync_ack`` and
               ``u_mgmt_reset_sync`` stand at the
               south edge, 62 to 115 um from the
               centres of those groups. The reach
               counts any cluster, so the check
               passes.
DR-24 high     On the placed 1.2 top, which has   The 16 revision cells and their nets  ``make spare-check`` (a
               no spares yet, the placement       are dont_touch before the placement   tie of its own for each
               repair took out four revision ties repair. Each pair is placed on free   bit in its bit's cone
               as redundant. Bits 3, 5, 6 and 7   sites beside the gate input that it   within 5 um of its reader,
               now read the TIELOx1 of bit 2,     drives (section 11.6: within 5 um,    the opposite within 1.5
               which drives five inverters, and   the opposite within 1.5 um) and       um), seen to fail on a
               global placement left the unloaded fixed. The tie cells of the spare     copy with a folded bit, on
               opposites at the die centre, 135   clusters are dont_touch from their    a copy with the tie moved
               to 145 um from their readers.      creation for the same reason.         10 um and on the placed
               Section 11.6 gives no stage for                                          top of this row
               the dont_touch and no distance for
               "beside".
DR-25 high     The place and timing stages of the The place stage takes its clamp nets  ``make top`` with the
               top take every dont_touch net for  before any other net is made          revision and spare tie
               a clamp net. Placement fails on a  dont_touch, and the timing stage      nets dont_touch, and the
               net made dont_touch before it that tells a clamp net by its two cells, a placed summary's count of
               is not one tile pin and one clamp, switched tile's output and the clamp  400 clamp nets
               and the timing stage reads two     cell.
               pins of each, so the unloaded
               opposite of a revision bit (one
               pin) stops it and a spare tie net
               is measured as a clamp.
DR-26 high     A metal set that uses a NAND2x1 of A committed list names the spares     ``make eco-spare-check``
               a cluster gives it a load and      that each metal set uses. The check   (the fixed top with
               inputs off the tie, and a flipped  judges listed spares as logic and     ``spare03_inverter0``
               revision bit reads the other tie.  leaves them out of the reach and the  listed passes against
               The spare check fails on both, so  count, and takes the expected         REVISION 0x13, and is seen
               no metal set can pass ``make       revision from the parameter REVISION  to fail against the
               signoff``, and the reach still     of the RTL.                           release 1.2 RTL's 0x12 and
               counts the spares that the set                                           with an empty list) and
               used.                                                                    every ``make spare-check``
                                                                                        (reads the list, empty in
                                                                                        the base)
DR-27 medium   A fix on a 1.35 GHz path through a Section 11.3 states the delay of a    ``make spare-slack`` from
               spare at the reach. From the kit's spare at the reach (about 90 ps at 40 release 2.0 (runs 21 and
               tables at SS and the platform's    um and 40 ps at 20 um at SS), which a 23)
               wire estimate of 0.173 fF/um, a    fix's record must time. ``make
               NAND2x1 placed 40 um from its      spare-slack`` reports the slack of
               source and its load adds about 90  the registers that each cluster
               ps against a gate beside them, and serves.
               about 40 ps at the tile's 20 um.
               The routed levels of release 1.1
               keep +15.5 ps (tile) and +17.1 ps
               (top), and a spare cannot be
               upsized in metal.
DR-28 medium   Spare flip-flops are not           Spares are created ahead of the       ``make spare-check``, seen
               dont_touch until the tree is       placement repair with gates and ties  to fail on a copy with one
               built, while the placement repair  dont_touch, and the spare check fails spare swapped to SLVT
               resizes and swaps the threshold    on any spare whose master differs
               voltage of cells on paths that     from section 11.2.
               meet (2,812 swaps on the placed
               1.2 top). The spare check lists
               each master but does not fail on
               one other than the RVT cell of
               section 11.2.
DR-29 medium   The demonstration edit routes the  A metal fix keeps the fill in place   ``make eco-changes``, seen
               touched nets again. The router     and passes only with no fill change,  to fail on a copy with one
               also moves neighbouring wires and  no difference from the released GDS   filler moved, on one with
               clock trunks, and a route that     on any layer below V1 or on the       a supply wire widened and
               first takes the fill out can put   supply grid, and the fixed top timed  (XOR below V1) on the
               it back elsewhere. The change list again with no negative slack.         stream of a copy with a
               counts fill apart and compares no                                        cell moved, and ``make
               layer, so "no cell changed" holds                                        eco-slack``
               while base layers change.
DR-30 low      Section 11.6 counts all-layer      0x12 marks the base of release 1.2.   interface section 7 and
               revisions in the high nibble and   Each metal set adds one to the low    the model's test of the
               metal sets in the low nibble. By   nibble (0x13 to 0x1F, as many bits    revision field
               that rule 0x12 means one all-layer flipping as the value needs), the
               revision with two metal sets,      next all-layer revision starts at
               which release 1.2 is not, and a    0x20, and firmware tells releases
               later release 1.3 read as 0x13     apart by ID[7:4].
               could not be told from a metal set
               of 1.2.
DR-31 low      Section 11.2 gives 16 cells a      A cluster holds 15 cells.             ``make spare-check``
               cluster, but its table lists 15,                                         (count by type against
               whose area is the 1.750 um2 given.                                       section 11.2)
               A count by type held to 16 fails
               on every cluster.
DR-32 high     A ``[frozen]`` list of the layers  The frozen layers are the supply-only the sign-off run
               that a fix may change (V1 to M7)   V7, M8, V8 and M9. The project's      of txs_top_eco (frozen);
               fails ``layer/M2`` on the first    change list (cells, fill, supply nets ``make eco-changes``,
               rerouted net, so the fixed top     on every layer) and the XOR of the    seen to fail on a copy
               can never pass. Without the list   fixed GDS with the base's below V1    with a filler moved and on
               the supply grid goes unchecked,    run on the fixed top.                 one with a supply wire
               and a copy with a widened VDD_SW                                         widened
               wire passes.
DR-33 high     ``reset_sweep`` returns through    The sweeps that aim after WAKE are    bench runs ``reset_sweep``
               WAKE about 91 times, and 240 more  anchored to UNRESET, the vector       and ``reset_random`` on the
               cycles each add about 140 us, at   generator asserts the model's         patched copy; the
               or past the 200 us watchdog. Its   sequencer state at each reset point,  generator seen to fail on
               management resets, 134 to 198      and every run stays inside the        the unanchored sweep; run
               cycles after the read that saw     watchdog.                             lengths in the test plan
               WAKE, all land inside a WAKE of
               256 cycles, which the model
               predicts, so the run passes and
               the crossing is no longer swept.
DR-34 medium   With ``RELEASE_RECORD=1`` the      One make file runs the fix in order   ``make eco`` (base release
               release run rewrites the 1.2       from the base's release check.        check first); ``make
               record, skips the base check and   ``runs/release_1_3.sha256`` holds     eco-checks`` (a log that
               hashes nothing of the fixed top.   the fixed top's netlist, DEF,         reads the base fails);
               Equivalence, the spare check and   database and GDS with the tile's      ``make release-check-1-3``;
               the netlist checks read the 1.2    files. Every own check reads the      CI runs the patch, the fix
               top and ``rtl/``, so each passes   fixed top and the patched RTL, and a  and the equivalence of the
               on the base while the fixed top    log that names another database       fixed top
               goes unchecked.                    fails.
DR-35 low      The fix's goals (no cell added,    Not adopted. The statement of work    none (not adopted)
               removed, resized or moved, WAKE of gives an ECO its own targets in its
               256) stand in the project's        own configuration, and the frozen
               configuration, not in a locked     base layers hold the cells whatever
               file.                              the goals say.
DR-36 medium   The length of WAKE has three       WAKE is the cycles in which           the WAKE case of the
               definitions that give three        STATUS.seq_state reads 7, polled in   patched bench (FIGURE
               counts. On the patched sequencer,  every ``mgmt_clk`` cycle as           wake_cycles, goal exactly
               with the acknowledge falling after ``STATE_LENGTHS`` does, and the goal  256), seen to fail on the
               edge 24, the sequencer sees it low is 256 of them. Interface section 6.2 release 1.2 netlist
               in cycle 26, is in WAKE in cycles  says that WAKE starts in the cycle
               27 to 282 (256) and raises         after the sequencer sees the
               ``unreset`` in cycle 283.          synchronized acknowledge low, and
               Interface section 6.2 counts from  gives 258 to 259 cycles from the
               cycle 26, which gives 257, and     acknowledge pin to the release flag.
               section 12.5 measures from the
               acknowledge falling to the reset
               released, which gives 258 to 259
               by phase. A bench built to section
               12.5 fails the goal of exactly 256
               on a correct fix. Release 1.2
               gives 16, 17 and 18 to 19.
DR-37 medium   No settling time is given for      Integration section 5.1 gives, for    the off-on netlist run of
               release 1.3. Integration section   release 1.3 on, the latest time after the patched copy, seen to
               5.1 still tells every regulator to the acknowledge falls by which VDD_SW fail on the release 1.2
               lower the acknowledge only once    must be in regulation, derived from   netlist
               VDD_SW is in regulation, while     the 258 cycles less the reset that
               section 12 makes the fix for a     tiles 4 to 7 need on a settled rail.
               regulator that lowers it earlier.  The rule for releases 1.0 to 1.2
               A regulator that lowers it 1 us    stays as it is. The off-on run of the
               before regulation breaks the rule  patched copy holds tiles 4 to 7
               on every release, so the longer    unknown for that time after the
               WAKE gains the integrator nothing. acknowledge falls and must fail on
               The sequencer allows 258 to 259    the release 1.2 netlist.
               ``mgmt_clk`` cycles (1.65 to 1.66
               us) from the pin to the release
               flag. The off-on simulation
               (verification section 2) releases
               the state of tiles 4 to 7 when the
               acknowledge falls, so the off-on
               run cannot tell a WAKE of 16 from
               one of 256.
DR-38 low      Integration section 8 still        Section 8 refers to the WAKE length   integration section 8;
               releases the reset of tiles 4 to 7 of section 5.1 and gives no figure of the bench patch's state
               after 16 cycles of WAKE, while     its own. The test plan gives 256 for  lengths, on the patched
               section 5.1 gives 256 for release  the patched copy and 16 for release   copy
               1.3. The test plan's               1.2.
               ``STATE_LENGTHS`` fails a WAKE
               other than 16, so it fails on the
               patched copy unless the bench
               patch changes it too.
DR-39 low      With input C on count[7:0] = 255,  No metal edit removes it. Tying B to  design specification
               input B of ``_14590_`` (count[3:0] the cluster's TIEHI leaves the same   section 12.3 and the run
               = 15) is implied by C, so B stuck  untestable fault. The record of fix   record of fix 1.3
               at 1 cannot be detected. Every     1.3 lists ``_14590_``/B stuck at 1 as
               assignment of the sequencer's 22   redundant and takes it out of the
               register and synchronizer outputs  test coverage figure.
               (4,194,304) gives the same flop
               inputs with and without that fault
               on the fixed top. On release 1.2
               the same fault changes 1,536 of
               them. The plan does not mention
               this loss.
DR-40 high     At 1.3 the tile was signed off     The baseline measures release 1.3's   baseline run 19, with
               with the bench of 1.2, whose       layouts with the locked bench and     sign-off's notes quoted;
               workload run lasts 1,973 ns with   1.3's RTL at both levels, on one      the window in both
               the stream at about 693 to 1,804   timeline. The window is 2,250 to      configurations
               ns, while the fixed top's run      3,250 ns at both levels, inside the
               lasts 3,509 ns with the stream at  stream of 2,155.4 to 3,266.5 ns;
               about 2,229 to 3,340 ns. A window  sign-off's note of the counted time
               in the top's stream lies past the  is read at both levels (design
               end of the tile's run, and a       specification section 9).
               window in the tile's stream
               measures the top in its start-up.
DR-41 high     The locked bench, SRAM model and   One commit copies the locked files,   commit 3499847 (signoff
               vector generator differ from the   applies the five patches of fix 1.3   lock, design and bench at
               1.3 tree, so a landing without     to the sources with the revision code both levels); CI
               them fails lock; copying them      still 0x13, regenerates tests/cases,
               alone fails the generator's check  takes the fix's steps out of CI and
               (no WAKE_CYCLES in the 1.2 model)  make, and keeps the fix's locked
               and the fix's patch step, which    limits.
               applies two patches a second time;
               deleting the fix's limits fails
               lock too.
DR-42 medium   With the window, the split of 1.4% The split is revised in the locked    sign-off ir at both levels
               (tile) and 1.0% (top) turns the    limits: tile 0.8%, top 1.6% per rail, with the window, baseline
               compliant module into a top-level  still 2.4% at full-rate power (3% at  run 19 and release run 21
               miss: the top's VDD_SW comes to    1.25 times); design specification
               more than 1.0% at full rate, while section 9 and integration section 4
               the tile uses about 0.4% of its    give it.
               1.4%.
DR-43 medium   The top's figure is 8 tiles plus   Target unchanged. Design              sign-off power at both
               the SRAMs (13.5 mW, which no       specification section 13.2 gives the  levels; the breakdown in
               measure lowers) plus its own       top's own saving as a function of the design specification
               cells: with the tile and the top's tile's and sizes the top's own        section 13.1
               cells each 10% lower, the module   measures for 2.2 mW (12% of its 18.3
               falls by about 9%, a miss.         mW).
DR-44 high     P1 counts 2.8 uW and 0.56 uW of    Section 13.3 gives P1 at 1.24 mW as   sign-off power of both
               tree for each of 492 flip-flops    measured. Section 13.1 gives the      levels in run 20, with
               (1.65 mW). Sign-off of the trial   power of a register by group          each measure alone and all
               layout of ``TERM_LEVELS`` 5 (power (``partial`` 2.61 uW, a register with together, and ``make
               and slack, same window) reads      idle data about 1.6 uW) in place of   power-breakdown``
               12.124 mW, a saving of 1.240 mW.   one average, and counts the tree that
               Sequential power falls 1.130 mW    a removed register takes at 0.32 uW.
               (2.30 uW a flip-flop), the clock   The tile then needs about 0.1 mW more
               tree 0.158 mW (0.32 uW) and        for its own target and about 0.3 mW
               combinational power rises 0.048    more for the top's (DR-46), which P2
               mW. The 2.8 uW is not 5.28 mW over must be shown to give on the layout
               2,469 flip-flops (2.14 uW). The    of P1.
               instance table holds 2,459
               registers and 18 spares, and 527
               of them are clock-gated tap
               registers that draw almost
               nothing. A ``partial`` flip-flop
               takes 2.61 uW, of which 0.36 uW is
               the switching of its Q net, and
               that load stays with the T3 cells
               that now drive it. The tile misses
               12.03 mW by 0.09 mW with P1 alone,
               and at s = 1.24 mW the top's own
               cells must save 3.96 mW (22%).
DR-45 high     With TERM_LEVELS 5 the tile places The 72% is the statement of work's    make top-check and CI; the
               at 68.4% in the held outline. The  figure, so it is not relaxed. The     row in signoff/pending
               floorplan check that make top and  check reads signoff/pending, where
               CI run holds the placed tile to    the row tile-utilization holds the
               72% within a point, and on the     figure open with its cause (the
               trial layout it reports            outline held for the parent
               "utilization 68.4 %, not 72 %      floorplan), and a row that the figure
               within a point", so CI stops on    meets fails. While the row stands,
               any tree that carries P1. Section  make top-check first sees the check
               13.3 says the figure is listed as  fail on the same layouts with an
               open (tile-utilization), but no    empty list.
               list holds that row and the check
               reads none.
DR-46 medium   Section 13.2 sizes the top's own   Section 13.3 gives P4 at 0.13 mW (the sign-off power of the top
               measures for 2.2 mW, but the table 64 flip-flops and their share of the  in run 21, ``make
               of section 13.3 adds to 1.8 mW (P2 tree), and section 13.2 adds the      power-breakdown``
               0.5, P3 1.1 and P4 0.2). P4 cannot measures as listed and gives the tile
               give 0.2 mW. Of P1's 0.65 mW       saving that follows. A further
               sequential and 0.86 mW             measure of the top is listed with its
               combinational power, the symbol    basis before it counts.
               word takes 0.527 and 0.816 mW and
               must toggle in the stream. The 64
               set-select flip-flops take 0.111
               mW and their decode 0.035 mW, and
               the decode still follows the
               symbol bits when the register is
               gated. With P4 at about 0.13 mW
               the measures give 1.73 mW, so the
               tile must save 1.52 mW, not 1.46
               mW.
DR-47 medium   P2 is estimated on release 1.3's   P2 is estimated and measured on the   P2 alone on the layout of
               layout (6,781 LVT cells, 732 LVT   layout of P1, with the premium that   P1 in run 21
               flip-flops at about 15% more power the window's instance table gives,
               than RVT). In the window an LVT    and section 13.3 gives the tile's
               SDFHx1 of ``partial`` takes 2.68   figure as the saving beyond P1.
               uW and an RVT one 2.51 uW (6.6%
               more), and 474 of the 791 LVT
               flip-flops belong to ``partial``,
               which P1 shrinks. The trial layout
               of P1 has 611 LVT flip-flops but
               7,398 LVT cells, because T3 closes
               at 16.4 ps. The 0.2 to 0.6 mW of
               the tile thus rests on cells that
               P1 changes.
DR-48 medium   P1 removes 492 scan flip-flops.    Section 13 lists the shorter chains   ``make netlist-scan`` in
               The tile chains of the trial       as a change of the integration notes. run 21 and integration
               layout hold 491, 492, 492 and 492  Integration section 9, section 10 and section 9
               flip-flops (614 and 615 at release the verification report take the
               1.3), so top chains 0 to 7 hold    lengths that ``netlist-scan`` traces
               1,964 and 1,968, not 2,456 and     on the release 2.0 netlists. The
               2,460. Section 13 lists no change  top's chains stay even, so none
               for test, while integration        inverts.
               section 9 gives the tester the old
               lengths, and section 10 and the
               verification report repeat them.
DR-49 low      P1 moves the register cut, so the  A proof compares the lane sums of     ``make proofs``
               equivalence check of ``make        both cuts in all 12 lanes and is seen
               equiv``, which proves the trial    to fail with one offset bit flipped.
               netlist equal to its own RTL, does The record of P1 cites it.
               not show that the function is
               release 1.3's. The equivalence
               check of the trial netlist against
               release 1.3's RTL gives no answer
               (exit 2, 510 registers without a
               partner), and only the benches
               compare the two. A miter of one
               lane's T3 and T4 arithmetic at two
               and at five levels (same terms and
               offset in, total out) reduces to a
               constant 0 for lanes 0, 5 and 11,
               and to 1 with one offset bit
               flipped.
DR-50 low      Section 3 still gives T3 the first Section 3 gives T3 five carry-save    design specification
               two carry-save levels and T4 the   levels and T4 the offset row, one     sections 3 and 13.3
               rest, while the RTL has five       carry-save level and the
               levels in T3. Section 13.3 says    carry-propagate add, and section 13.3
               that T4 keeps the offset row and   says the same.
               the add, but the offset row makes
               three rows of the two in
               ``partial``, so one carry-save
               level stays in T4.
DR-51 low      On the trial layout, with          None in the layout, since T3 needs    ``make spare-slack`` on
               sign-off's parasitics, ``make      that slack for P1. The record of      the release 2.0 layout,
               spare-slack`` finds 338 of 1,967   release 2.0 gives the registers under run 21
               registers under the spare's 40 ps  40 ps by group, and section 11.3
               at SS, against 373 of 2,459 at     notes that a fix on the active shaper
               release 1.3. The active shaper     taps must be timed on the layout.
               taps, which section 11.1 names for
               a fix, have 49 of 192 under 40 ps
               (5 at 1.3), with the worst at 24.1
               ps (37.2 ps). The report by
               cluster shows no change, because
               all nine clusters were under 40 ps
               at release 1.3 (DR-27).
DR-52 low      The top's table in section 13.1    The table takes the breakdown's Macro design specification
               gives the tiles and SRAMs 0.000 in column (120.436 mW).                  section 13.1
               every kind and their power only in
               Total, so its kind columns add to
               18.328 mW while Total reads
               138.764 mW. The tile's table adds
               up (13.364 mW).
DR-53 high     The top's M8 band of VDD and VSS   The M8 bands are bounded by regions.  the top's power-grid
               ended at whole strap groups below  The middle channel, the south strip   stage, which fails where a
               the middle channel's midpoint.     and the north strip each keep at      region lacks a rail and
               With the 3.0 tile that midpoint    least one VDD and one VSS strap, and  whose count is seen to
               lies 89.10 um up the core, 14      the power-grid report lists the       fail on the channel
               groups fit, and the last VDD strap straps of each region (design         without its VDD straps in
               lies over tiles 0 to 3, so only    specification section 9).             every run, and sign-off ir
               VSS and VDD_SW straps cross the                                          of the release 3.0 top
               channel's rows. The channel's                                            (run 22)
               repeaters (1.36 mW at release 2.0)
               then reach VDD only through M6
               from the margins, about 138 um
               away. SRAM B, fed that way in an
               early top run, dropped 2.1%
               against the top's share of 1.6%.
DR-54 medium   The mirrored north row must put    The tile has 220 rows of 1,128 sites, the top's floorplan report
               its M4 pins on the top's 0.048 um  which keeps the middle channel at     (middle channel 11.880 um)
               tracks. A tile of 222 rows         11.88 um and the top at 174.96 um     and make top-check
               (61.02 um) moves that row down     (design specification section 8.1).
               four rows and leaves a middle
               channel of 10.80 um, about 393
               tracks for about 280 nets, and so
               does every row count of 2 mod 4.
DR-55 medium   The floorplan script sums the      The floorplan script fails when the   the top's floorplan stage
               settings, not the measured strips, gap between the SRAMs is less than    and its must-fail (north
               and aligns the SRAMs to the M4     two halos, and is seen to fail on a   strip of 15.84 um: "SRAMs
               tracks. At 174.96 um they stand    lower height (design specification    0.240 um apart, less than
               2.40 um apart against two halos of section 8.2).                         two halos of 2.160 um")
               1.08 um. One grid step lower
               (172.80 um, a strip narrowed by
               0.16 um) SRAM B aligns 0.24 um
               above SRAM A and the halos overlap
               by 1.92 um, which no check caught.
DR-56 medium   Found in the build of release 3.0. Each band starts one strap pitch      the region counts of the
               The grid generator dropped the     (3.0 um) after the one before it. All power-grid report, and the
               first strap of every M8 and M9     straps are then present: 20 VDD, 24   bump stage, which fails on
               band that started less than one    VSS and 8 VDD_SW on M8, and 40, 40    a bump without a strap
               strap pitch after the band before  and 32 on M9 (design specification
               it ended (seen at gaps of 0, 0.08  section 9).
               and 1.0 um). In release 3.0 that
               removed the middle channel's VDD
               strap and the only VDD strap under
               the east margin's north bump, and
               the power-grid stage stopped with
               "bump at 340.740 162.480 has no
               VDD strap under its pad". Release
               2.0's grid also lacked the first
               strap of each later band, which
               went unnoticed because every bump
               of 2.0 still had a strap of its
               rail.
DR-57 high     Found on the plan of release 4.0.  The model and the generator take the  make vectors-grade (the
               The vectors of the locked          core period from the design's clock   generator's stops at 666.6
               testbench are timed at 740.7 ps.   list, every minimum reset is computed ps on a 70-word reset and
               The model's period is a literal,   from it (70 and 77 clk cycles,        a misplaced offset), make
               the reset sweep offsets were       interface section 9), and the sweep   probe-check (every
               chosen by a probe build at 740.7   offsets of 666.6 ps are derived again combination of 740.7 ps
               ps, and reset_both holds both      by the probe method with their aims   hit at 666.6 ps) and make
               resets for a literal 70 words. At  checked (test plan section 8). At     bench-grade (the locked
               666.6 ps 70 clk cycles last 46.7   740.7 ps the generator writes release benches on 3.0's RTL at
               ns against the 8 mgmt_clk cycles   3.0's vectors byte for byte, and at   0.6666 ns), run 24
               (51.2 ns, 77 clk cycles) of the    666.6 ps a folder of its own.
               interface, and with the model set
               to 666.6 ps the generator stops
               with "reset shorter than 8 mgmt
               cycles". With the old vectors the
               bench passes at 0.6666 ns, but no
               reset is then held at its minimum
               and nothing shows that the sweeps
               still land on their crossings.
DR-58 high     Retiming widens a register,        Threshold voltage first, then sizing. placed utilization of each
               because every cut sits where the   Retiming only where its flip-flops    4.0 layout in make
               datapath is narrowest. The tile at fit beside the hold buffers. A tile   top-check, with the
               71.8% has about 43 um2 (119 scan   over 73% is a listed miss of the      flip-flops added by each
               flip-flops) before 73%. One        drop-in outline, and the outline does retimed stage in the run
               carry-save level moved back into   not grow (design specification        record, runs 25 and 26
               T4 adds about 135 to 157           section 14).
               flip-flops (73.2 to 73.4% before
               hold buffers), and T4's add split
               into T5 about 108.
DR-59 medium   Flat timing of release 3.0, +13.4  The figure is taken from flat timing. make netlist-timing at
               ps at SS, is -60.7 ps at 666.6 ps. Tile to P2 is one budget with P2 at   666.6 ps on each layout,
               Its worst path lies in the tile's  the mean arrival, recovered on the    and the top's port-budget
               T3, and of the crossings tile to   tile's output side, the sample wires  slack on smp_*, runs 25 and 26
               P2 is short by 11.0 ps on the      and the smp_valid enable tree (design
               samples and 20.7 ps on smp_valid   specification sections 14.1 and
               into P2's enables. P2 has little   14.2).
               skew to give. Its outputs keep
               +31.3 ps in flat timing at 666.6
               ps, and clocked 84 ps late they
               failed flat timing at -31.6 ps
               (run 20).
DR-60 medium   The 500 and 450 ps of the tile's   Budgets by side, as the constraints   the specification's split
               constraints are the top's share,   have them. The split at 666.6 ps is   at 666.6 ps (design
               not the tile's, which keeps 218.7  taken from release 3.0's sums across  specification section
               and 268.7 ps at 740.7 ps. Read the each crossing. The tap crossing is    14.2), and setup on the
               other way, the tile absorbs all    recovered first at the word           tap paths at both levels
               74.1 ps, and its tap and reset     register's clock gate, then with      and in flat timing, runs 25 and 26
               inputs, which use 254.7 to 259.9   repeaters, before a register on the
               ps, miss by 60 to 65 ps. Handing   bus (design specification section
               time back lands on the top's tap   14.2).
               bus, short by 41.2 ps at 666.6 ps,
               whose word register launches about
               33 ps after the mean arrival (run
               22).
===== ======== ================================== ===================================== ==========================
