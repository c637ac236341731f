===============================================================================
Partition clock tree and routing: first routed database
===============================================================================

1 Run
=====

The partition was taken from placement through the clock trees, repair at
the slow and fast corners, routing to M6, fill, extraction and the timing
views. Detailed routing first stopped with every pin of the replay SRAM
without an access point (DRT-0073): the macro's pins are 0.024 um squares on
M4 at a 0.048 um pitch from its origin, and the floorplan had placed the macro
half a track off the M4 grid. The floorplan now adds core rows until the
macro, flush with the core's north edge, has its pins on M4 tracks.

Two items of a partial sign-off run failed and were mended in the flow:

- hold in shift mode from ``crst_n`` missed by 2 to 7 ps, because the repair
  ran with the hold exception that only the functional mode has;
- clock-pin slew at the typical corner was 68 ps against the limit of 60 ps,
  on a leaf that also drove the SRAM's clock pin. The SRAM now has its own
  clock buffer on the leaf whose arrival is nearest the median.

2 Result
========

The following table gives the figures of the routed partition (stage report
``final``, multi-corner session with extracted parasitics).

============================ ===========
Figure                       Value
============================ ===========
Setup WNS, SS                +23.5 ps
Hold WNS, FF                 +9.2 ps
cclk skew, SS                14.4 ps
cclk mean latency, SS        144.0 ps
rxclk skew, SS               9.1 ps
rxclk mean latency, SS       114.7 ps
Clock pin slew, largest      38.0 ps
Global route overflow        0
Router violations            0
============================ ===========

A sign-off run of the checks slack, electrical, clocks, routing, placement,
macros and grid passed on the database of the run before (setup +21.6 ps,
hold +9.5 ps). The routed netlist was proved equal to the RTL with
``scan_en`` held at 0.

3 Open
======

About 2,700 hold buffers were added at the clock tree stage, roughly a fifth
of the cells, and their area has not yet been held to the specification's
10% of standard-cell area. DRC, LVS, antenna, power and IR drop were not run.
