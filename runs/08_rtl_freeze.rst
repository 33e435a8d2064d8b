.. ==========================================================================
.. 08_rtl_freeze.rst
.. RTL freeze of both levels
.. ==========================================================================

=========================================
Run 08: RTL Freeze
=========================================

The RTL of both levels (``rtl/`` and the design files in ``designs/``) is
frozen at commit 61b76ef, the last change to either. The first full pass of
both levels to GDS and whole sign-off ran on that RTL, and none of its
results called for a further RTL change.

From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message and in a run record,
and CI reports line and branch coverage with the bench and mutant results.

Items that were found and left in the RTL at the freeze:

- P2 loads on the ``smp_valid`` of tile 0, the tile farthest from P2. Tile
  3 gives the same value nearer. Timing closes either way.
- The ``smp_valid`` outputs of tiles 4 to 7 are not used at the top, so
  they have no clamp.
- With ``scan_en`` low, ``scan_out[0]`` to ``scan_out[7]`` show the last
  register of a tile chain, a pipeline register that reset does not set.
