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

The following table gives the hold buffers of release 1.3, by cell type, from
``make r13-checks`` (``check-hold-buffers`` on release 1.3's layouts). The
top's last stage takes out the buffers of the earlier stages whose paths
keep the mend's 12 ps margin without them (2,046 of 3,980) and mends hold
again on extracted routes (153 added), since the earlier stages mend on
estimated routes and at gated sinks on the layout tool's own arrivals
(Gipping-SMI release 1.3 record, section 2.2). The partition is release
1.1's. Release 1.2's top held 3,130 buffers (258.9 um2, 2.15%) and release
1.1's 9,344 (756.4 um2, 5.68%).

============ ================== ======= ============
Level        Cell               Count   Area (um2)
============ ================== ======= ============
smi_port     BUFx2_ASAP7_75t_R  1,981   144.41
smi_port     BUFx4_ASAP7_75t_R  333     33.99
gipping_smi  BUFx2_ASAP7_75t_R  1,415   103.15
gipping_smi  BUFx4_ASAP7_75t_R  672     68.58
============ ================== ======= ============

The following table gives the share of each level and of the whole tile,
which counts the partition four times.

=============================== ======== ============ ============== =======
Level                           Buffers  Buffer area  Standard-cell  Share
                                         (um2)        area (um2)
=============================== ======== ============ ============== =======
smi_port, one copy              2,314    178.4        3,053.3        5.84%
gipping_smi, own cells          2,087    171.7        11,749.8       1.46%
tile, top and four partitions   11,343   885.3        23,963.0       3.69%
=============================== ======== ============ ============== =======

3 Hold slack
============

The following table gives the hold slack at FF (0.77 V, 0 C) that the buffers
bought, on the same layouts.

================================== ========== ==========================================
Timing                             Slack      Run
================================== ========== ==========================================
partition alone, sign-off          +12.3 ps   whole sign-off of smi_port-eco (release 1.1)
top through the partition's views  +9.0 ps    sign-off of ``gipping_smi-r13``
flat tile                          +9.7 ps    ``make r13-checks``, flat timing, FF session
SRAM pins, worst (write data)      +11.6 ps   ``make r13-gate-timing``
SRAM clock gate enables, worst     +99.0 ps   ``make r13-gate-timing``
================================== ========== ==========================================

The top's last stage mends hold to 12 ps on its own extraction, with 6 ps
more uncertainty at the SRAM clock pins, because the final timing reads
some paths up to 3.5 ps lower than that extraction (scan pairs between gated
branches) and the SRAM write data pins up to 6 ps lower.
