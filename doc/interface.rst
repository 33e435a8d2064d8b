.. ==========================================================================
.. interface.rst
.. Ports, packets, status registers and ordering rules
.. ==========================================================================

=====================================
ASARUM-TXS Interface Specification
=====================================

1 Overview
==========

ASARUM-TXS is the faster-than-Nyquist transmit shaper of a 200G coherent DSP.
It takes 12 PAM4 symbols per cycle in each of eight real dimensions and
returns one 8-bit sample per symbol, 10 cycles later, on a 1.5 GHz core clock
``clk`` (666.6 ps; 1.35 GHz, 740.7 ps, in release 3.0). Configuration
arrives in-band as single-word packets on the symbol bus. Status is read on
the management clock ``mgmt_clk``. Dimensions 4 to 7 (the second subcarrier)
sit on the switched supply VDD_SW, which an external regulator turns off in
100G mode.

This document gives everything that is visible at the ports of ``txs_top``
and ``txs_tile``. The arithmetic of the shaper is given in the specification
(section 2 of that document). Every rule here is exact and cycle-true, so a
testbench can predict every output word.

2 Ports of txs_top
==================

The ports are listed in the table below. Every ``sym_`` and ``smp_`` port is
timed on ``clk``, every ``mgmt_`` port on ``mgmt_clk``.

==================== ===== ====== ============================================
Port                 Width Dir    Function
==================== ===== ====== ============================================
``clk``              1     in     core clock, 1.5 GHz (666.6 ps); 1.35 GHz
                                  (740.7 ps) in release 3.0
``rst_n``            1     in     core reset, active low, asynchronous
``sym_valid``        1     in     a word is present on ``sym_data``
``sym_cfg``          1     in     the word is a configuration packet
``sym_data``         192   in     symbols or packet
``smp_valid``        1     out    a sample word is present on ``smp_data``
``smp_data``         768   out    samples
``mgmt_clk``         1     in     management clock, 156.25 MHz (6.4 ns)
``mgmt_rst_n``       1     in     management reset, active low, asynchronous
``mgmt_rd_en``       1     in     status read strobe
``mgmt_addr``        6     in     status register address
``mgmt_rd_data``     32    out    read data, valid the cycle after the strobe
``mgmt_sw_off_req``  1     out    request to turn VDD_SW off (high) or on (low)
``mgmt_sw_off_ack``  1     in     regulator: high when VDD_SW is off, low when
                                  it is in regulation; asynchronous
``scan_en``          1     in     scan shift enable, shared by all chains
``scan_in``          12    in     scan chain inputs
``scan_out``         12    out    scan chain outputs
==================== ===== ====== ============================================

2.1 Bit order
-------------

Both buses are dimension-major. Within a dimension, lane 0 is the earliest
symbol in time, in the order that the mapper delivers.

=============================== ============================================
Field                           Bits
=============================== ============================================
symbol of dimension k, lane i   ``sym_data[24k+2i+1 : 24k+2i]`` (unsigned 0..3)
sample of dimension k, lane i   ``smp_data[96k+8i+7 : 96k+8i]`` (two's complement)
=============================== ============================================

Dimensions 0 to 3 are subcarrier 1 (X-I, X-Q, Y-I, Y-Q) and dimensions 4 to 7
subcarrier 2 in the same order.

3 Symbol and sample streams
===========================

A symbol word is a cycle with ``sym_valid`` high and ``sym_cfg`` low. A
packet is a cycle with both high. ``sym_cfg`` is ignored while ``sym_valid``
is low. There is no ready signal, and every symbol word is accepted outside
reset.

Each symbol word yields exactly one sample word. A word sampled at rising edge
n of ``clk`` appears on ``smp_data`` with ``smp_valid`` high after edge n+9,
so the mixer samples it at edge n+10. The latency is therefore 10 cycles in
every dimension. Sample words leave in the order in which the symbol words
arrived. A packet or an idle cycle produces no sample word, and leaves a gap
in the output without moving the filters' history.

While ``smp_valid`` is low, ``smp_data`` holds the last sample word. A core
reset does not clear ``smp_data``. After power-up it is unknown until the
first sample word.

Samples of dimensions 4 to 7 are zero in every sample word whose symbol word
arrived while those dimensions were not running (section 6.4). ``smp_valid``
does not depend on them.

4 Configuration packets
=======================

4.1 Format
----------

A packet is one cycle of the symbol bus with ``sym_valid`` and ``sym_cfg``
both high, and it holds one whole command. Every bit of ``sym_data`` in that
cycle is listed in the table below. Bits that a command does not use, and
the unused bits, are ignored, so the host can send any value there. The
examples of section 4.4 send zeros.

================ =========== ====================================================
Field            Bits        Use
================ =========== ====================================================
opcode           [3:0]       command, table in section 4.2
dimension        [6:4]       WRITE: target dimension 0 to 7, ignored for a
                             broadcast
broadcast        [7]         WRITE: 1 writes the word to all eight dimensions
set              [13:8]      WRITE, LOAD: tap set 0 to 63
unused           [15:14]
mode             [16]        MODE: 1 selects 100G, 0 selects 200G
bist_a           [17]        BIST: test SRAM A
bist_b           [18]        BIST: test SRAM B
unused           [63:19]
tap word         [191:64]    WRITE: 128-bit tap word, format in section 4.3
================ =========== ====================================================

4.2 Commands
------------

The opcodes and their resources are listed below. A command that uses the
SRAM engine or the tap buses is accepted only if it arrives when its resource
is free (section 5). A refused command is counted as a drop (section 7).

====== ======== ====================================================== ==================
Opcode Name     Action                                                 Resources
====== ======== ====================================================== ==================
0      NOP      none                                                   none
1      WRITE    write the tap word into the SRAM at {set, dimension}   SRAM engine
2      LOAD     copy the set from the SRAMs into the shadow registers  SRAM engine,
                of every running tile                                  tap buses
3      SWAP     make the shadow registers active in every running      tap buses
                tile, on the packet's word boundary
4      MODE     select 100G or 200G                                    none
5      RESUME   restart dimensions 4 to 7 on the next symbol word      none
6      BIST     run MATS++ on SRAM A, SRAM B or both                   SRAM engine
7      CLEAR    set the drop count, the reason of the last drop and    none
                STATUS.drop_error to zero
8-15   reserved refused                                                none
====== ======== ====================================================== ==================

SRAM A holds dimensions 0 to 3 and SRAM B dimensions 4 to 7, each word at
address {set[5:0], dimension[1:0]}. A broadcast WRITE writes the same tap
word at the four addresses of both SRAMs.

Running tiles are tiles 0 to 3 always, and tiles 4 to 7 while the power
sequencer reports ready (STATUS.ready). LOAD and SWAP act on the running tiles
only. A tap word is written into the SRAMs only, so a WRITE never disturbs
the taps in use.

4.3 Tap word
------------

The 128-bit tap word holds one dimension's complete tap set, as listed below.

=========== ========= ===============================================
Bits        Field     Meaning
=========== ========= ===============================================
[8k+7:8k]   h[k]      shaper tap k = 0..11, signed
[103:96]    c[0]      pre-emphasis tap on y[n], signed
[111:104]   c[1]      pre-emphasis tap on y[n-1], signed
[119:112]   c[2]      pre-emphasis tap on y[n-2], signed
[123:120]   s         shaper shift, 0 to 15
[127:124]   p         pre-emphasis shift, 0 to 15
=========== ========= ===============================================

On the tap bus the word travels as four beats, beat m holding bits
[32m+31 : 32m].

4.4 Examples
------------

The table below gives one packet word for each command, as the host drives
it on ``sym_data`` in a cycle with ``sym_valid`` and ``sym_cfg`` high. The
words are written most significant bit first, in groups of 32 bits, so the
last group holds bits [31:0]. Each is the output of ``encode_packet`` of the
reference model for the fields listed. The two WRITE packets carry the tap
set h = (-2, 4, -8, 14, -29, 96, 96, -29, 14, -8, 4, -2), c = (72, -14, 4),
s = 3 and p = 6, which is the tap word 0x6304f248_fe04f80e_e36060e3_0ef804fe.

========= =================== =====================================================
Command   Fields              ``sym_data[191:0]``, hex, with ``sym_cfg`` = 1
========= =================== =====================================================
NOP                           00000000_00000000_00000000_00000000_00000000_00000000
WRITE     set 5, dimension 2  6304f248_fe04f80e_e36060e3_0ef804fe_00000000_00000521
WRITE     set 5, broadcast    6304f248_fe04f80e_e36060e3_0ef804fe_00000000_00000581
LOAD      set 5               00000000_00000000_00000000_00000000_00000000_00000502
SWAP                          00000000_00000000_00000000_00000000_00000000_00000003
MODE      100G                00000000_00000000_00000000_00000000_00000000_00010004
MODE      200G                00000000_00000000_00000000_00000000_00000000_00000004
RESUME                        00000000_00000000_00000000_00000000_00000000_00000005
BIST      SRAM A              00000000_00000000_00000000_00000000_00000000_00020006
BIST      SRAM B              00000000_00000000_00000000_00000000_00000000_00040006
BIST      both SRAMs          00000000_00000000_00000000_00000000_00000000_00060006
CLEAR                         00000000_00000000_00000000_00000000_00000000_00000007
reserved  opcode 8            00000000_00000000_00000000_00000000_00000000_00000008
========= =================== =====================================================

With the busy times of section 5 between them, the broadcast WRITE, LOAD,
SWAP and RESUME above bring every dimension up on set 5. A single-dimension
WRITE of set 5 sent after that is refused as PROTECTED, because set 5 is then
both the active and the shadow set.

5 Acceptance and busy times
===========================

5.1 Resource rule
-----------------

Let a packet be sampled at edge n. It is accepted if every resource that it
needs is free at edge n and no other refusal rule of section 5.2 applies. The
table below gives, for each accepted command, how long each resource then
stays busy: a later packet that needs that resource is refused if it is
sampled before edge n + B.

============================= ==================== =====================
Command                       SRAM engine B        tap buses B
============================= ==================== =====================
WRITE, one dimension          2                    --
WRITE, broadcast              5                    --
LOAD                          24                   24
SWAP                          --                   12
BIST, one or both SRAMs       1544                 --
============================= ==================== =====================

Outside the return reload, a host that spaces its packets by these times
never loses one through a busy resource. A WRITE sent during a return, which
section 5.2 allows, is refused when it meets the reload (section 6.3), and
the host cannot see the reload start, so it must check such a WRITE in
DROPS. The tap buses stay busy for 12 cycles after a SWAP because the swap
flag travels down the tile pipeline for 9 cycles, and a tile's shadow
registers must not be written until it has left. That busy time holds off a
LOAD only. A SWAP finds the tap buses free unless a LOAD or the return reload
holds them, so a second SWAP within 12 cycles is accepted (section 5.4).

The SRAM engine also serves the return reload (section 6.3), which has
priority over every packet. While a reload runs, the SRAM engine and the tap
buses are both busy. A packet that needs them and meets a reload is refused.

5.2 Other refusals and reasons
------------------------------

Every refusal is listed in the table below with the reason code that it
records (section 7). The rows of reason 1 are the resource rule of section
5.1.

======== ================================================================ ======
Command  Refused when                                                     Reason
======== ================================================================ ======
reserved always (opcodes 8 to 15)                                         6
BIST     neither bist_a nor bist_b is set                                 6
LOAD     the power sequencer is busy (STATUS.seq_busy)                    2
SWAP     the power sequencer is busy                                      2
BIST     the power sequencer is busy                                      2
WRITE    the SRAM engine is busy, or the return reload starts in the      1
         same cycle
LOAD     the SRAM engine or the tap buses are busy                        1
SWAP     a LOAD or the return reload is under way                         1
BIST     the SRAM engine is busy                                          1
WRITE    the target word is valid and its set is recorded as the active   3
         or the shadow set (section 5.3); for a broadcast, when any of
         the eight words is
LOAD     any word of the set for a running tile is not valid              4
RESUME   the sequencer is not ready; or 100G is commanded; or dimensions  5
         4 to 7 are already running, or armed by an earlier RESUME; or a
         100G command is still waiting for the sequencer to leave the
         ready state
======== ================================================================ ======

When several rules apply, the reason recorded is the first in the order of
the table (6, 2, 1, 3, 4, 5). NOP, MODE and CLEAR are never refused. WRITE is
accepted while the sequencer is busy, including a return that waits for
valid taps, so that the host can supply them.

A refused packet has no effect other than its count. The drop count
(DROPS[15:0]) increments by one and saturates at 65535, DROPS[19:16] takes
the reason of this refusal even when the count is saturated, and
STATUS.drop_error is set and stays set. The busy times, the SRAMs, the valid
bits, the set records and the tiles are unchanged.

A CLEAR sets the count, the reason and the error bit to zero and changes
nothing else. It needs no resource, is never refused and is not counted, and
it leaves the outcome of every other packet as it would be without it. A
saturated count restarts from zero, so the next refusal counts 1. A core
reset also clears the three (section 9.1).

A refusal or a CLEAR sampled at edge n changes the count, the reason and the
error bit at edge n+2, the second rising edge of ``clk`` after it. They take
effect in the order in which the packets are sampled, so every refusal
sampled before a CLEAR is cleared with the rest and every refusal sampled
after it counts from zero. A status read shows the new values at most 16
``mgmt_clk`` cycles after edge n+2, the copy age of section 7. An earlier
read can return the values from before that edge, and when a refusal was
sampled one cycle before the CLEAR, also the count with that refusal.

5.3 Valid bits and set records
------------------------------

Each of the 512 SRAM words has a valid bit. A core reset clears all of them,
a BIST clears those of the SRAMs that it tests, and a WRITE sets the bit of
each word that it writes. A WRITE sampled at edge n sets the valid bits of its
words at edge n+B of its busy time (n+2, a broadcast n+5). SRAM contents
survive a core reset but are then invalid.

The top records which set the active and the shadow registers hold. Both
records are empty after a core reset. An accepted LOAD of set S records S as
shadow. An accepted SWAP copies the shadow record to the active record (an
empty shadow record empties the active record). The return reload does not
change the records.

5.4 Outcomes when requests meet
-------------------------------

The outcome of each meeting of requests on one resource, and of a CLEAR
near a refusal, is given below. Edge n is the edge that samples the first
packet of a case.

====================================== ========================================
Case                                   Outcome
====================================== ========================================
packet while its resource is busy      refused, counted, reason BUSY
LOAD then SWAP 2 cycles later          SWAP refused (load under way), reason
                                       BUSY
SWAP then LOAD 2 cycles later          LOAD refused (tap buses busy), reason
                                       BUSY
WRITE or LOAD during BIST              refused, reason BUSY
BIST during return                     refused, reason SEQ_BUSY
WRITE while the return waits for taps  accepted; the reload starts the cycle
                                       after the last needed valid bit is set
WRITE meets the start of a reload      reload first; the WRITE is refused,
                                       reason BUSY
RESUME before ready                    refused, reason RESUME
MODE while the sequencer is busy       accepted; the sequencer finishes its
                                       current handshake phase first
two SWAPs 1 cycle apart                both accepted; the second re-copies
                                       the same shadow
refused packet, then CLEAR 1 cycle     the refusal counts at edge n+2, the
later                                  CLEAR zeroes at n+3: count 0, reason 0,
                                       drop_error 0
CLEAR, then refused packet 1 cycle     zeroed at edge n+2, the refusal counts
later                                  at n+3: count 1, reason of that
                                       refusal, drop_error 1
CLEAR with the count saturated at      count 0, reason 0, drop_error 0; the
65535                                  next refusal counts 1
two CLEARs 1 cycle apart               both act (edges n+2 and n+3), neither
                                       is counted; a refusal sampled at n+2
                                       counts 1 at n+4
CLEAR while a core reset is held       ignored as every packet from edge R to
                                       edge A; the reset clears the count, and
                                       reads show it as for any core reset
                                       (sections 7 and 9.1)
CLEAR between two other packets        no effect on their acceptance, reasons
                                       or busy times
====================================== ========================================

6 Modes and power sequencing
============================

6.1 Mode commands
-----------------

The commanded mode resets to 200G. A MODE packet is never refused. MODE 100G
stops dimensions 4 to 7 at once: the packet is the boundary, so every sample
word of a symbol word that arrived before it carries dimensions 4 to 7 in
full, and every later one carries zeros. The power sequencer then turns the
rail off. MODE 200G lets the sequencer bring the rail back and reload tiles 4
to 7. The host then sends RESUME once STATUS.ready is high.

A 100G command that finds the sequencer ready is held for the sequencer until
the sequencer has left the ready state, even if 200G is commanded again in the
meantime. Every 100G command that stops running dimensions 4 to 7 is thus
followed by a full off and on cycle, and tiles 4 to 7 always restart from
reset.

6.2 Regulator handshake
-----------------------

The sequencer runs on ``mgmt_clk``. Its states are listed below with the
state code that STATUS.seq_state shows.

==== ============ ============================================================
Code State        Action and exit
==== ============ ============================================================
0    ON           ready; clamps released; leave when 100G is commanded
1    CLAMP        clamps closed; 4 cycles
2    RESET        reset of tiles 4 to 7 asserted; 4 cycles
3    STOP         clock of tiles 4 to 7 stopped; 4 cycles
4    REQ_OFF      ``mgmt_sw_off_req`` high; wait for ack high
5    OFF          rail off; leave when 200G is commanded
6    REQ_ON       ``mgmt_sw_off_req`` low; wait for ack low
7    WAKE         clock running, reset asserted; 256 cycles (16 before 1.3)
8    UNRESET      reset released; 4 cycles
9    RELOAD       reload requested from the core domain; wait for its end
==== ============ ============================================================

WAKE lasts 256 cycles (1.64 us) from release 1.3 on, releases 2.0 and
3.0 included, and 16 cycles (102 ns) in releases 1.0 to 1.2: STATUS.seq_state
reads 7 in that many consecutive ``mgmt_clk`` cycles. The sequencer enters WAKE in the cycle
after it sees the synchronized acknowledge low, 2 to 3 cycles after the
pin falls, and leaves it for UNRESET, so the reset of tiles 4 to 7 is
released 258 to 259 cycles after the pin falls (18 to 19 in releases 1.0
to 1.2).

A state of the second column holds every action of the states above it in
the list that has not been undone. Each wait has a time-out of 1024
``mgmt_clk`` cycles (6.55 us). A time-out sets a sticky status bit
(STATUS.ack_high_timeout in REQ_OFF, STATUS.ack_low_timeout in REQ_ON) and the
sequencer keeps waiting, because the rail state is unknown until the
acknowledge arrives. Each handshake phase runs to its end: REQ_OFF always
reaches OFF and REQ_ON always reaches WAKE, whatever mode is commanded
meanwhile. The sequencer reads the commanded mode only in ON and OFF. From ON
with 100G it goes to CLAMP, from OFF with 200G to REQ_ON.

LOAD, SWAP, BIST, RESUME and a 100G command are decided on the sequencer
state as the core sees it (ON, OFF or busy). The core sees each change of
the sequencer state at the second or third rising edge of ``clk`` after the
``mgmt_clk`` edge that makes it, and a packet sampled at that edge or later
is decided on the new state.

The sequencer is held in REQ_OFF while either reset is in effect. After
either reset, and after both, it starts in REQ_OFF with the clamps closed,
tiles 4 to 7 in reset and their clock stopped. It therefore completes one
full handshake (acknowledge seen high, then low) before any return, because
a low acknowledge at that moment may belong to a rail that is still falling.

6.3 Return reload
-----------------

In RELOAD the core domain reloads tiles 4 to 7 from SRAM B:

1. It waits until SRAM B's words {active set, 4..7} and {shadow set, 4..7}
   are valid (only for records that are not empty). STATUS.return_wait shows
   this wait.
2. If the active record is not empty, it loads the active set into tiles 4
   to 7 and swaps them alone. They receive no symbol words yet.
3. If the shadow record is not empty, it loads the shadow set into tiles 4 to
   7.
4. It ends, and the sequencer goes to ON (STATUS.ready).

The reload keeps the SRAM engine and the tap buses busy from its first step 2
read until 12 cycles after its last beat. Counted from the edge at which the
reload starts (for a return that waits, edge n+B of the WRITE that completes
its words, section 5.3), it keeps them busy for 60 cycles, or 32 when the
active record is empty, so a WRITE sampled at that edge or in the next 59
(31) is refused. With both records empty it reads nothing and holds neither.

6.4 Resume
----------

Dimensions 4 to 7 run when RESUME has been accepted and no 100G command or
reset has followed. The first symbol word after an accepted RESUME is the
restart word. Tiles 4 to 7 start on it from their reset state: precoder state
0, symbol history 0 and sample history 0, with the active taps of the active
record. The sample word of the restart word is the first one that carries
dimensions 4 to 7.

While dimensions 4 to 7 are not running, their tiles receive no symbol words,
and their samples are zero at the ports.

6.5 Clamps
----------

Every output of tiles 4 to 7 passes a clamp, which passes data only while the
sequencer's release flag (set in ON) and the core's running flag for that
word are both set, or while ``scan_en`` is high. Both flags reset to clamped.

7 Status registers
==================

Registers are read with ``mgmt_rd_en`` high for one ``mgmt_clk`` cycle; the
data appears on ``mgmt_rd_data`` in the next cycle and holds until the next
read. An address that is not listed reads zero, and in every register the
bits that it does not list read zero. Values of the core domain are
copied continuously into the management domain; a read returns core state at
most 16 ``mgmt_clk`` cycles old. While a core reset is held, the copies keep
the values copied before it took effect, and they show the cleared values at
most 16 ``mgmt_clk`` cycles after its release edge A (section 9.1).

The register map is given below.

======= ============ =========================================================
Address Name         Contents
======= ============ =========================================================
0x00    ID           [31:8] constant 0x545853; [7:0] revision, 0x40 in
                     release 4.0 (0x30 in 3.0, 0x20 in 2.0, 0x13 in 1.3,
                     0x12 in 1.2, 0x01 in 1.0 and 1.1)
0x01    STATUS       see the table below
0x02    DROPS        [15:0] drop count, saturating at 65535;
                     [19:16] reason of the last drop; both zero after a
                     CLEAR (section 5.2)
0x03    SETS         [5:0] active set; [6] active record valid;
                     [13:8] shadow set; [14] shadow record valid;
                     each set field reads 0 while its record is empty
0x04    VALID        [0] all words of the active set valid; [1] all words of
                     the shadow set valid (each 0 when the record is empty)
0x08    BIST_A       [7:0] first failing address; [10:8] first failing
                     phase; [31:16] failure count, saturating
0x09    BIST_A_SYN0  syndrome of the first failure, bits [31:0]
0x0A    BIST_A_SYN1  bits [63:32]
0x0B    BIST_A_SYN2  bits [95:64]
0x0C    BIST_A_SYN3  bits [127:96]
0x10    BIST_B       as BIST_A, for SRAM B
0x11    BIST_B_SYN0  as BIST_A_SYN0 to SYN3, for SRAM B
to 0x14
======= ============ =========================================================

ID[7:0] is 0x12 for release 1.2 and 0x13 for release 1.3, its first
metal-only fix. Each metal-only fix adds one to the low nibble (0x13 to
0x1F), and the next all-layer revision starts at 0x20,
so ID[7:4] names the all-layer base. Release 2.0 is that revision and
reads 0x20, and its metal-only fixes take 0x21 to 0x2F. Release 3.0, the
next all-layer revision, reads 0x30, and its metal-only fixes take 0x31
to 0x3F. Release 4.0, the 1.5 GHz grade of 3.0, is again all-layer and
reads 0x40, so ID reads 0x54585340, and its metal-only fixes take 0x41 to
0x4F. Each bit comes from
a tie cell of its own (design specification, section 11.6). Firmware that must run on every
release reads ID[7:0]: 0x01 is release 1.0 or 1.1, which a CLEAR tells
apart, and 0x12 or more is release 1.2 or later.

The fields of STATUS are given below.

===== ================== =====================================================
Bit   Name               Meaning
===== ================== =====================================================
0     ready              sequencer in ON
1     seq_busy           sequencer in neither ON nor OFF
2     mode_100g          100G as the sequencer last read it; 0 after either
                         reset
3     sw_off_req         value of ``mgmt_sw_off_req``
4     sw_off_ack         synchronized ``mgmt_sw_off_ack``
5     ack_high_timeout   sticky, cleared by either reset
6     ack_low_timeout    sticky, cleared by either reset
11:8  seq_state          state code of section 6.2
12    upper_running      dimensions 4 to 7 running: 1 from the edge after an
                         accepted RESUME, before the restart word, until a
                         100G command or a reset (core)
13    drop_error         sticky: a packet has been refused since the last
                         CLEAR or core reset (core)
14    engine_busy        SRAM engine busy (core)
15    bist_a_running
16    bist_b_running
17    bist_a_done        the last BIST of SRAM A has finished (0 from a
                         BIST's start to its end, and after a core reset)
18    bist_b_done
19    bist_a_fail        that BIST found at least one failure
20    bist_b_fail
21    return_wait        the reload waits for valid taps (core)
22    commanded_100g     the core's commanded mode (core)
===== ================== =====================================================

The drop reasons are listed below.

====== ============= ==========================================================
Code   Name          Cause
====== ============= ==========================================================
1      BUSY          a needed resource is busy
2      SEQ_BUSY      LOAD, SWAP or BIST while the sequencer is busy
3      PROTECTED     WRITE to a valid word of the active or shadow set
4      INVALID_SET   LOAD of a set with a word that is not valid
5      RESUME        RESUME refused
6      OPCODE        reserved opcode, or BIST with no SRAM selected
====== ============= ==========================================================

8 Memory BIST
=============

BIST runs MATS++ on each selected SRAM, both in parallel: ascending write of
zeros; ascending read of zeros and write of ones; descending read of ones,
write of zeros and read of zeros. It takes 1536 cycles of SRAM access.

The phase codes of the first failure are 1 (read of zeros in the second
element), 2 (read of ones in the third element) and 3 (read of zeros in the
third element). The syndrome is the bitwise XOR of the word read and the word
expected. Every read that differs counts one failure. A BIST clears the
results of the SRAMs that it tests when it starts, and clears their valid
bits. The tiles keep their taps.

9 Resets
========

Both resets are asynchronous at the pins and synchronized inside by two
flip-flops of their own clock. Each must be held low for at least 8
``mgmt_clk`` cycles (51.2 ns) while both clocks run. That covers the
synchronizers of both domains, the tile pipelines, and the handshakes
between the domains. In ``clk`` cycles the minimum is the first whole number
of cycles that lasts 51.2 ns, which depends on the grade as the table below
gives.

============================= ============ ===================== =============
Grade                         ``clk``      Minimum reset         Lasts
                              period       (``clk`` cycles)
============================= ============ ===================== =============
1.35 GHz (releases 1.0 to     740.7 ps     70                    51.85 ns
3.0)
1.5 GHz (release 4.0)         666.6 ps     77                    51.33 ns
============================= ============ ===================== =============

9.1 Core reset alone
--------------------

The core reset takes effect at the third rising edge of ``clk`` at which
``rst_n`` is sampled low (edge R). Every symbol word sampled at edge R-9 or
later is discarded, and its sample word never appears. From edge R
``smp_valid`` is low. Symbol words and packets are accepted again from the
third rising edge of ``clk`` at which ``rst_n`` is sampled high (edge A).

A packet sampled at edge R-9 or later may act before the reset or not. This
includes the two edges before R that already sample ``rst_n`` low. The reset
undoes whatever such a packet did, so only the contents of SRAM words can
differ, and those words are invalid after the reset.

A core reset clears the tiles (taps, precoder state and histories), the packet
decoder, the SRAM engine (aborting any command or BIST), the valid bits, the
set records, the drop count and error, the BIST results, and the running flag
of dimensions 4 to 7. The commanded mode becomes 200G. The status copies keep
their values until edge A (section 7). The sequencer restarts as in section
6.2, so the rail goes through one off and on cycle.

9.2 Management reset alone
--------------------------

The management reset takes effect at the third rising edge of ``mgmt_clk`` at
which ``mgmt_rst_n`` is sampled low. It clears ``mgmt_rd_data``, the status
copies and the sequencer, which restarts as in section 6.2. Dimensions 0 to 3
run on undisturbed, bit for bit. Dimensions 4 to 7 stop, and the outcome
depends on where the reset takes effect (``mgmt_clk`` edge M). Sample words
that appear on ``smp_data`` before edge M carry dimensions 4 to 7 in full,
those that appear 4 ``clk`` cycles or more after edge M carry zeros, and those
in between carry either. The core's running flag clears as soon as the core
sees the sequencer leave ON, so dimensions 4 to 7 stay at zero until the next
restart word. ``mgmt_rd_en`` is
accepted again from the third rising edge of ``mgmt_clk`` at which
``mgmt_rst_n`` is sampled high.

A read in that first accepted cycle returns the restarted sequencer in
STATUS bits 0 to 11, and zero in STATUS bits 12 to 22 and in every register
from DROPS on, because the copies are cleared and are refilled only from that
cycle on. Until 16 ``mgmt_clk`` cycles after it, a core field may read zero or
a value from before the reset. A MODE packet that arrives while the reset is
on its way to the sequencer is accepted as usual, and the restarted sequencer
reads the commanded mode when it reaches OFF.

9.3 Both resets
---------------

Both resets together act as both of the above.

10 Scan
=======

``scan_en`` high shifts every chain by one bit on each rising edge of its
clock, at 100 MHz. Chains 0 to 3 run through tiles 0 to 3 in order, chains 4 to
7 through tiles 4 to 7 (each tile output through its clamp), chains 8 to 10
through the top's ``clk`` registers and chain 11 through its ``mgmt_clk``
registers. While ``scan_en`` is high the clamps pass, the clock of tiles 4 to 7
runs, their reset is released and ``mgmt_sw_off_req`` is held low, so shift
needs VDD_SW on. Synchronizer flip-flops are not on any chain. Chains 8 to
11 each end on a register with a synchronous reset, so with ``scan_en`` low
``scan_out[8]`` to ``scan_out[11]`` are known once the core reset (chains 8
to 10) or the management reset (chain 11) has taken effect.

11 Ports of txs_tile
====================

The tile serves one dimension. Its ports are listed below.

============== ===== === =====================================================
Port           Width Dir Function
============== ===== === =====================================================
``clk``        1     in  core clock
``rst_n``      1     in  reset, active low, synchronous to ``clk``
``sym_valid``  1     in  symbol word present
``sym_data``   24    in  12 symbols, lane i at [2i+1:2i]
``tap_data``   32    in  tap beat
``tap_addr``   2     in  beat number m
``tap_write``  1     in  write the beat into the shadow registers
``tap_swap``   1     in  make the shadow active from this cycle's word on
``smp_valid``  1     out sample word present
``smp_data``   96    out 12 samples, lane i at [8i+7:8i]
``scan_en``    1     in  scan shift enable
``scan_in``    4     in  scan chain inputs
``scan_out``   4     out scan chain outputs
============== ===== === =====================================================

A word at the tile inputs in cycle c leaves the tile in cycle c+8. ``tap_swap``
in cycle c makes the shadow set active for the word at the inputs in the same
cycle and every later word, field by field as each reaches the stage that uses
it, so every sample uses one whole tap set. A beat written in the same cycle as
``tap_swap`` belongs to the new set, and beats written in the 8 cycles after it
are ignored; the top never sends them. While ``rst_n`` is
low the tile ignores every input; its flags, history and tap registers clear.
