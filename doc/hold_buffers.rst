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

The following table gives the hold buffers of release 1.1, by cell type, from
``make eco-checks`` (``check-hold-buffers`` on the patched layouts). The top
is the routed top of release 1.0 (commit 9ac00b8, layout v15). The partition
is release 1.0's with the lane search patch, whose repair added 48 hold
buffers while 2 went with the old search's dead logic (release 1.1 record).
Release 1.0's partition held 1,935 and 333 of the two types, 5.83% of its
standard-cell area.

============ ================== ======= ============
Level        Cell               Count   Area (um2)
============ ================== ======= ============
smi_port     BUFx2_ASAP7_75t_R  1,981   144.41
smi_port     BUFx4_ASAP7_75t_R  333     33.99
gipping_smi  BUFx2_ASAP7_75t_R  6,765   493.17
gipping_smi  BUFx4_ASAP7_75t_R  2,579   263.21
============ ================== ======= ============

The following table gives the share of each level and of the whole tile,
which counts the partition four times.

=============================== ======== ============ ============== =======
Level                           Buffers  Buffer area  Standard-cell  Share
                                         (um2)        area (um2)
=============================== ======== ============ ============== =======
smi_port, one copy              2,314    178.4        3,053.3        5.84%
gipping_smi, own cells          9,344    756.4        13,306.4       5.68%
tile, top and four partitions   18,600   1,470.0      25,519.6       5.76%
=============================== ======== ============ ============== =======

3 Hold slack
============

The following table gives the hold slack at FF (0.77 V, 0 C) that the buffers
bought, on the same layouts.

================================== ========== ==========================================
Timing                             Slack      Run
================================== ========== ==========================================
partition alone, sign-off          +12.3 ps   whole sign-off of smi_port-eco (release 1.1)
top through the partition's views  +1.5 ps    final timing of the flow (equal to sign-off's
                                              slack check on the same layout)
flat tile                          +5.9 ps    ``make eco-checks``, flat timing, FF session
================================== ========== ==========================================

The top's worst hold path is the write data into a counter SRAM
(``u_bank1.u_rmw.sram_wdata[42]`` into ``u_bank1.u_rmw.u_sram0``), whose
timing rests on the SRAM's typical-only view. The repair aims at 5 ps on
extracted routes, and the last routing round took part of it back.
