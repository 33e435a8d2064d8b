.. ==========================================================================
.. 05_valid_bit_part_select.rst
.. Valid-bit update read differently by two front ends
.. ==========================================================================

==============================================
Run 05: Valid-Bit Update and the Mutant Check
==============================================

The first mutant run of the top stopped before drawing any mutant: with no
mutant on, bench run ``workload`` failed on the RTL as the mutation front end
reads it. Sample word 31 came out zero in every dimension (the old tap set),
although the RTL passed all eight runs in both simulators.

The front end's flattened netlist was simulated with a waveform dump. The
eight WRITE packets were accepted and reached the SRAMs, but the 512 valid
bits never changed, so the LOAD that followed was refused with reason
INVALID_SET (4) and the SWAP activated an empty shadow. The valid bits were
updated with a variable part-select on a packed two-dimensional array
(``valid[r][{addr[7:2], 2'b00} +: 4]``), which that front end turned into a
signed shift of the whole array.

The update was rewritten to decode each bit on its own from the address and
the word mask, which is the same logic written without the part-select. The
eight bench runs pass again in Verilator, and the mutant run then passed its
check with no mutant on.

=========================================== ============ ============
Check                                       Before       After
=========================================== ============ ============
bench, 8 runs, Verilator (RTL)              pass         pass
workload on the mutation front end's RTL    fail         pass
=========================================== ============ ============
