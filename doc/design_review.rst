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
implementation run that covers it.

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
===== ======== ================================== ===================================== ==========================
