.. ==========================================================================
.. 10_reset_cases.rst
.. Reset runs across states and clock crossings
.. ==========================================================================

===========================
Run 10: Reset Cases
===========================

Three bench runs were added for the reset cases of the statement of work.
``reset_short`` applies each reset alone at its minimum length in traffic,
with an access in the first accepted cycle. ``reset_random`` reaches five
random states by packets alone and then applies both resets, the core reset
or the management reset. ``reset_sweep`` places core and management resets
across the three crossings between the clocks. Every run is checked against
the model, and all three pass on the frozen RTL in Verilator.

The bench gained two operations in a section of its own. ``MGMT_PULSE``
holds ``mgmt_rst_n`` low for exactly 8 ``mgmt_clk`` cycles while the player
goes on driving words, and reads a register in the first accepted cycle.
``WAIT_EXACT`` is a status wait that reads in every ``mgmt_clk`` cycle, so
the sweeps that start from it land within one ``clk`` cycle of the same
point of the crossing. The older ``RESET_OFF`` of the management reset
releases at the next ``mgmt_clk`` falling edge, so its resets last 8 or 9
cycles.

Four points were settled in the interface specification (section 9) and in
the model before the runs were written. They are listed below.

========================================== ================================================
Point                                      Settled as
========================================== ================================================
shortest core reset in ``clk`` cycles      70 cycles (51.85 ns), the first whole number of
                                           cycles that lasts 8 ``mgmt_clk`` cycles
packet from edge R-9 of a core reset on    may act or not, also at the two edges that
                                           already sample ``rst_n`` low; the reset undoes
                                           it, and only SRAM contents can differ, which are
                                           invalid
first read after a management reset        restarted sequencer in STATUS bits 0 to 11, zero
                                           in every core field; core state again from 16
                                           cycles later
MODE before a management reset acts        accepted; the restarted sequencer reads the mode
                                           in OFF
========================================== ================================================

The sweep offsets were cut with a probe build, a copy of the bench that
traced the synchronizer and handshake flip-flops (not part of the project).
A placement covers a state of a crossing when the reset acts while the
crossing's flip-flops on both sides hold that state. The table below counts
the states that occur in undisturbed crossings and those that the
placements hit.

================================= ========== ========== ====== ====
Crossing                          Reset      Placements States Hit
================================= ========== ========== ====== ====
100G request into the sequencer   core       24         4      4
100G request into the sequencer   management 16         3      3
reload request and done levels    core       48         12     12
reload request and done levels    management 16         5      5
status copy handshake             core       62         10     10
status copy handshake             management 22         4      4
================================= ========== ========== ====== ====

Counted in ``clk`` cycles, the core resets of the mode sweep fall on every
cycle from 0 to 22 after the request rises (the crossing ends at 21 or 22),
and those of the status sweep on every cycle from 0 to 45 of one handshake.
The first pass of the reload and status sweeps missed four one-cycle states,
because the two clocks drift and each placement may land one cycle early or
late. A few offsets around those states are therefore repeated.

A fifth run, ``reset_long``, showed a disagreement between the RTL and
section 7 of the interface, which then said that the copies follow a core
reset within 16 ``mgmt_clk`` cycles. The run held a core reset for 60 cycles
and read DROPS 40 cycles after edge R. The RTL still returned the count from
before the reset:

.. code-block:: text

   BENCH FAIL CHECK_STATUS at stimulus record 133: register 0x02 reads
   0x00060001, wanted (x & 0xffffffff) == 0x00000000

In ``txs_status.sv`` the snapshot loads only while ``rst_n`` is high, so
the management side keeps the last copy for as long as the core reset is
held. At the minimum length the copies still follow in time. The snapshot
has no reset on purpose, because a core reset must not change it while the
management side may be sampling it. The RTL stays frozen, and the
specification was settled to this behaviour (see below).

The bench figures before and after are given below. Wall times were
measured with the Verilator build of ``make bench-verilator`` on this
machine, one run at a time.

================================= ============ ================
Figure                            Before       After
================================= ============ ================
bench runs                        8            11
wall time of all runs             14.3 s       21.4 s
wall time of ``reset_short``      --           0.4 to 0.6 s
wall time of ``reset_random``     --           0.8 to 0.9 s
wall time of ``reset_sweep``      --           4.5 to 5.7 s
model tests                       92           100
================================= ============ ================

The model bounds the three runs at 5,900, 11,400 and 94,500 ``clk`` cycles.
In ``signoff run signoff/txs_top.toml --only bench,coverage -j 4`` (output
``build/so_reset``) the bench passed 15 of 15 items. The eleven runs took
20.5 s there, of which the three new ones took 0.34, 0.86 and 4.50 s.
Coverage passed at 98.6 % of lines and 98.9 % of branches, the same as
before, because the existing reset runs already reached the reset branches.

After these figures the specification was settled for ``reset_long``.
Section 7 of the interface now says that the copies keep the values
copied before a core reset took effect for as long as it is held, and show
the cleared values at most 16 ``mgmt_clk`` cycles after its release edge A.
Section 9.1 names edge A, the third rising edge of ``clk`` that samples
``rst_n`` high. The model freezes its prediction of every copied field at
edge R, with the fields that changed in the 20 cycles before it left
unknown. From edge A for 20 cycles it leaves open only the bits in which the
frozen and the cleared values differ, and after that it follows the core
again. Every other run's vectors stayed byte-identical.

``reset_long`` was rewritten to check this. It reads STATUS, DROPS, SETS and
VALID before the reset and again 40 cycles after edge R, which give the same
values. After the release it sends a symbol word in the first accepted cycle
and reads DROPS with the changing bits masked (``0xfff9fffe``), and once the
copies have followed it reads the cleared values. The first simulation of
the new vectors failed on the acknowledge bit of STATUS:

.. code-block:: text

   BENCH FAIL CHECK_STATUS at stimulus record 136: register 0x01 reads
   0x0000341a, wanted (x & 0xffffffff) == 0x0000340a

The core bits 12 and 13 were already right. A reset sets the sequencer's
request at once, and the regulator answers after its delay of 20 cycles
while the reset is still held, which the synchronized acknowledge shows. The
model kept the acknowledge of a held restart at its old level until the
release, and no earlier run read STATUS during a held reset. The model now
lets it move from the regulator's delay on. Two model tests cover the two
changes, and each failed on the previous model:

.. code-block:: text

   E       assert 0 == 393217
   E        +  where 0 = read_status(2, 4294967295)
   E       assert 1032 == ((8 | 16) | (4 << 8))

The run now passes and is in the bench lists of both levels. The figures
below were measured on a loaded machine (load average about 15 on 15
cores), so the wall times are longer than those of the table above.

================================= ============ ================
Figure                            Before       After
================================= ============ ================
bench runs                        11           12
``make bench-verilator``          --           32.6 s, 12 of 12 pass
wall time of ``reset_long``       --           0.16 s
model tests                       100          102
================================= ============ ================

The model bounds ``reset_long`` at 2,500 ``clk`` cycles. In ``signoff run
signoff/txs_top.toml --only bench --out build/so_bench -j 4`` the bench
passed 16 of 16 items:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 88 s
   figures: bench_gbaud_per_dimension=16.201 bench_latency_cycles=10

The twelve runs took 22.6 s of simulation there, of which ``reset_long``
took 0.26 s.

Not covered: the sweeps use an empty return, so a reset during the loads of
a non-empty reload is reached only by the random starts. A management reset
that meets a MODE 200G command was not swept. The runs were not simulated on
the netlists or in the second simulator. A management reset during a held
core reset is predicted as unknown in every copied field and was not run.
After a long core reset the model still gives the acknowledge its old level
from the release until the sequencer sees the release, so no run reads
STATUS there.

With the corners run of run 09 the bench had 13 runs, and sign-off's design
check allows 12 (``bench/runs: 13 runs (at most 12)`` in the first CI run
of commit 1fa0165). ``reset_short`` and ``reset_long`` were therefore joined
into one run, ``reset_lengths``: the short resets as before, then the long
core reset on tap set 3, which is neither active nor shadow at that point,
loaded without a RESUME because the sequencer is already on. Only the
vectors of the joined run changed, and all runs passed again in Verilator.
