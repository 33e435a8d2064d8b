.. ==========================================================================
.. 03_top_scan_port_budget.rst
.. Scan output budget in the functional modes
.. ==========================================================================

=======================================
Run 03: Top Scan Output Budget
=======================================

The first placed top missed setup by 43.9 ps at SS on ``scan_out[4]`` to
``scan_out[7]``, which the functional constraints then held to the sample
budget of 330 ps. The path runs from the running-tag register
``u_egress.tile_tag`` through the clamp enable, which fans out to about 100
clamps, to the scan-output clamp at the north-east corner of tile 7, then
about 155 um to the south edge.

In the functional modes the scan outputs carry nothing, because scan_en is
held at 0. Their budget was set to a nominal 100 ps on the clock of their
chain, and the shift mode keeps the tester's 3.2 ns. The top then placed with
+55.4 ps of setup slack, and +63.3 ps in the clean build of commit 6b3b5f0.

The clamp enable tree remains the top's longest path to a port, so it is
the first place to look if the scan-output budget is tightened again.
