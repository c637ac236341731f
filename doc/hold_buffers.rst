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

The following table gives the hold buffers of release 1.5, by cell type,
from ``make r15-checks`` (``check-hold-buffers`` on release 1.5's layouts).
The partition's route stage left 852 buffers, and its hold mend on the
extracted wires added 195 for the three endpoints under its 13 ps margin.
The top's last stage takes out the buffers of the earlier stages whose
paths keep the mend's 9 ps margin without them (1,919 of 4,022) and mends
hold again on the extracted wires (1,321 added). Release 1.4's partition
held 849 buffers (69.3 um2, 2.35%) and its top 2,144 (175.9 um2, 1.50%),
mended on the estimated wires (Gipping-SMI release 1.5 record, section 3).

============ ================== ======= ============
Level        Cell               Count   Area (um2)
============ ================== ======= ============
smi_port     BUFx2_ASAP7_75t_R  753     54.89
smi_port     BUFx4_ASAP7_75t_R  294     30.01
gipping_smi  BUFx2_ASAP7_75t_R  2,459   179.26
gipping_smi  BUFx4_ASAP7_75t_R  965     98.49
============ ================== ======= ============

The following table gives the share of each level and of the whole tile,
which counts the partition four times.

=============================== ======== ============ ============== =======
Level                           Buffers  Buffer area  Standard-cell  Share
                                         (um2)        area (um2)
=============================== ======== ============ ============== =======
smi_port, one copy              1,047    84.9         2,953.0        2.88%
gipping_smi, own cells          3,424    277.7        11,733.6       2.37%
tile, top and four partitions   7,612    617.3        23,545.6       2.62%
=============================== ======== ============ ============== =======

The top's buffers miss the release goal of 200 um2, which stands in
``signoff/pending``.

3 Hold slack
============

The following table gives the hold slack at FF (0.77 V, 0 C) that the buffers
bought, on the same layouts.

================================== ========== ==========================================
Timing                             Slack      Run
================================== ========== ==========================================
partition alone, sign-off          +16.4 ps   whole sign-off of ``smi_port-r15``
top through the partition's views  +8.7 ps    sign-off of ``gipping_smi-r15`` (goal +7 ps)
flat tile                          +9.3 ps    ``make r15-checks``, flat timing, FF session
================================== ========== ==========================================

The last stage of each level reads its extraction back into the timer
before it mends hold, so its margin is counted on the extracted wires. The
top's mend works to 9 ps, with 6 ps more uncertainty at the SRAM clock pins,
and the final timing and sign-off read +8.7 ps. The top mends of releases
1.2 to 1.4 worked on the layout tool's estimated wires, and on release
1.4's top sign-off read a scan pair between two gated branches of the
request crossbar about 9 ps lower than that mend, at +3.2 ps.
