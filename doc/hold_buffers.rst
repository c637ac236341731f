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

The following table gives the hold buffers of release 1.4, by cell type,
from ``make r14-checks`` (``check-hold-buffers`` on release 1.4's layouts).
The partition is laid out anew, and its chains are stitched again along the
clock leaves after the tree, which took its hold buffers from 2,571 (6.42%)
in the first trial to 849; stitched by place, nine in ten sat on scan
inputs (Gipping-SMI release 1.4 record, section 2). The top's last stage
takes out the buffers of the earlier stages whose paths keep the mend's
12 ps margin without them (2,261 of 4,227) and mends hold again on extracted
routes (178 added). Release 1.3's partition (release 1.1's) held 2,314
buffers (178.4 um2, 5.84%) and its top 2,087 (171.7 um2, 1.46%).

============ ================== ======= ============
Level        Cell               Count   Area (um2)
============ ================== ======= ============
smi_port     BUFx2_ASAP7_75t_R  596     43.45
smi_port     BUFx4_ASAP7_75t_R  253     25.82
gipping_smi  BUFx2_ASAP7_75t_R  1,473   107.38
gipping_smi  BUFx4_ASAP7_75t_R  671     68.48
============ ================== ======= ============

The following table gives the share of each level and of the whole tile,
which counts the partition four times.

=============================== ======== ============ ============== =======
Level                           Buffers  Buffer area  Standard-cell  Share
                                         (um2)        area (um2)
=============================== ======== ============ ============== =======
smi_port, one copy              849      69.3         2,945.7        2.35%
gipping_smi, own cells          2,144    175.9        11,693.2       1.50%
tile, top and four partitions   5,540    452.9        23,476.0       1.93%
=============================== ======== ============ ============== =======

3 Hold slack
============

The following table gives the hold slack at FF (0.77 V, 0 C) that the buffers
bought, on the same layouts.

================================== ========== ==========================================
Timing                             Slack      Run
================================== ========== ==========================================
partition alone, sign-off          +13.2 ps   whole sign-off of ``smi_port-r14``
top through the partition's views  +3.2 ps    sign-off of ``gipping_smi-r14`` (goal +7 ps,
                                              missed)
flat tile                          +6.1 ps    ``make r14-checks``, flat timing, FF session
================================== ========== ==========================================

The top's last stage mends hold to 12 ps on its own extraction, with 6 ps
more uncertainty at the SRAM clock pins, because the final timing reads
some paths up to 3.5 ps lower than that extraction (scan pairs between gated
branches) and the SRAM write data pins up to 6 ps lower. On release 1.4's
top sign-off read a scan pair between two gated branches of the request
crossbar about 9 ps lower than the mend, at +3.2 ps, which misses the
release's goal and stands in signoff/pending.
