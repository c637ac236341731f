===============================================================================
Top level: first clock trunk and routing
===============================================================================

1 Run
=====

The top level, placed with the routed partition's views (RTL of commit
b2c1f58), was taken through its clock trunk and trees, repair, routing to M7,
fill, extraction and the GDS merge. Trees balanced on placement estimates
(26 to 34 ps of skew) fell apart on global routes (195 ps of top skew, 666 ps
of insertion), for three reasons found in the reports: clock gates of the slot
queues whose registers sat on both sides of a partition, so their trees had
to route round it; the M5 wire model for clock estimates while the leaves
route on M2 and M3; and reroutes of the repair on global routes that
stretched clock nets in the crowded strip. The stage now copies such a clock
gate per region, estimates with the platform's clock RC, and routes clock
nets first within 1.5 times their bounding box plus 10 um.

2 Result
========

The following table gives the figures by stage (setup at SS, hold at FF,
clock figures at SS).

========================== =========== ========= ========= ========== 
Stage                      Setup WNS   Hold WNS  Insertion Tile skew
========================== =========== ========= ========= ==========
Clock tree (estimate)      +31.0 ps    +5.0 ps   396 ps    34 ps
Global route               -300 ps     -31 ps    511 ps    89 ps
After repair, global route -266 ps     -65 ps    592 ps    166 ps
Final, extracted           -146.8 ps   +2.7 ps   470 ps    72 ps
========================== =========== ========= ========= ==========

Global routing had no overflow and the router left no violation. 10,645 hold
buffers take about 6% of the cell area. A partial sign-off run (slack,
electrical, clocks, routing, placement, macros, grid) passed all but slack:

- ``setup/func/SS``: -159 ps, ``crst_n`` to ``u_port3/crst_n``; 153 of 35,299
  endpoints miss, by 5.55 ns in all;
- ``hold/shift``: -1, -7 and -13 ps at SS, TT and FF, ``hresetn`` to
  ``u_rst_bus.meta/D``.

The other worst setup ends are ``u_rst_core.meta/D`` (-78 ps against its
500 ps bound), a copied clock gate's enable in the east channel (-144 ps),
``u_port3/scan_in`` from the west edge (-98 to -138 ps), and paths into
``u_core_regs`` and ``u_rsp_xbar`` (-123 and -114 ps).

3 Next
======

The flow now repairs hold from the raw resets as the partition does, and no
longer runs ``repair_design`` on global routes, which on the same clock tree
gave -117 ps of setup instead of -266 and 1,700 fewer hold buffers; neither
change has been run through make end to end. The raw reset's bound to the far
partition, the scan inputs' budget to partition 3, and the copied gates'
enables are next. The final database was written by running the finish stage
directly after the clock stage's script changed, so ``make finish-gipping_smi``
reruns the clock and route stages first.
