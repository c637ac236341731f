===============================================================================
Gipping-SMI hold buffers
===============================================================================

1 Counting
==========

A hold buffer is a cell that the hold repair inserted. The repair names every
buffer it adds ``hold<N>``, and it runs in the clock-tree and routing stages
of each level (``repair_timing -hold``, and the hold part of the repair on
extracted routes). ``make check-hold-buffers`` counts the instances of the
routed database whose name matches that pattern, and sums the area of their
cells against the level's standard-cell area, which leaves out the SRAMs, the
partitions at the top, taps, fillers and decaps.

The count leaves out three kinds of delay that also buy hold: cells that the
repair only resized, the delay buffers that the clock tree puts ahead of a
tap, an SRAM buffer or a loop gate (``clk_sink_delay_*``, trims), and any
buffer that the setup or design repair placed on a short path. The budget of
the design plan is 10% of the standard-cell area at each level.

2 Figures
=========

The following table gives the hold buffers of release 1.2, by cell type, from
``make r12-checks`` (``check-hold-buffers`` on release 1.2's layouts). The top
is release 1.2's new layout, whose scan chains run along the clock leaves, so
that a shift pair no longer needs a hold buffer (design plan, section 11.4).
The partition is release 1.1's. Release 1.1's top held 6,765 and 2,579 of
the two types, 756.4 um2 or 5.68% of its standard-cell area.

============ ================== ======= ============
Level        Cell               Count   Area (um2)
============ ================== ======= ============
smi_port     BUFx2_ASAP7_75t_R  1,981   144.41
smi_port     BUFx4_ASAP7_75t_R  333     33.99
gipping_smi  BUFx2_ASAP7_75t_R  2,074   151.19
gipping_smi  BUFx2_ASAP7_75t_L  2       0.15
gipping_smi  BUFx4_ASAP7_75t_R  1,054   107.57
============ ================== ======= ============

The following table gives the share of each level and of the whole tile,
which counts the partition four times.

=============================== ======== ============ ============== =======
Level                           Buffers  Buffer area  Standard-cell  Share
                                         (um2)        area (um2)
=============================== ======== ============ ============== =======
smi_port, one copy              2,314    178.4        3,053.3        5.84%
gipping_smi, own cells          3,130    258.9        12,030.3       2.15%
tile, top and four partitions   12,386   972.5        24,243.5       4.01%
=============================== ======== ============ ============== =======

3 Hold slack
============

The following table gives the hold slack at FF (0.77 V, 0 C) that the buffers
bought, on the same layouts.

================================== ========== ==========================================
Timing                             Slack      Run
================================== ========== ==========================================
partition alone, sign-off          +12.3 ps   whole sign-off of smi_port-eco (release 1.1)
top through the partition's views  +8.6 ps    final timing of the flow on release 1.2's
                                              top
flat tile                          +9.4 ps    ``make r12-checks``, flat timing, FF session
================================== ========== ==========================================

The top's worst hold paths are the write data into the counter SRAMs, whose
timing rests on the SRAM's typical-only view. The last stage of release 1.2's
layout mends hold to 9 ps on its own extraction and to 15 ps at the SRAM
clock pins, because the final timing reads those pins up to 6 ps lower.
