===============================================================================
Closure of both levels
===============================================================================

1 DRC rule M4.W.3 over the SRAMs
================================

The top's whole sign-off run on layout v12 failed rule M4.W.3 with 40 markers
over the replay SRAM of a partition, in the 130 of 648 windows that the deck
read. The rule forbids an M4 shape whose height is an even multiple of the
minimum width (48 to 480 nm).

1.1 Cause
---------

Both levels connect their SRAMs with a macro grid of M5 straps over the
SRAM's M4 supply bars, which are 0.096 um tall. The grid generator gives each
M4 to M5 via (``via4_5_216_96_2_1_250_58``, two cut rows) an M4 enclosure of
the whole crossing, 0.216 x 0.096 um. The SRAMs have no drawn layout, so in
the merged GDS the enclosure stands alone, and its 0.096 um edges break the
rule wherever it is.

A run of the rule alone over each whole GDS showed that every such via
breaks it, at both levels, not only those in the windows that the deck read.
The following table gives the markers (two edges a via).

=============================== ============== ============= =============
GDS                             Markers        Vias (top)    Vias (four
                                                             partitions)
=============================== ============== ============= =============
partition, layout of v12        336            --            168
tile, layout v12                22,464         10,560        672
=============================== ============== ============= =============

The sign-off windows of the top that held a top SRAM contain the SRAM's LEF
supply bars drawn as M4, so there the enclosures merge into a bar 16.6 um
long and no marker is raised. The partition's SRAM lies inside the
partition's own GDS, where no bar is drawn, so its vias were flagged at the
top. At the partition's own sign-off the same bars are drawn, and the rule
passed.

1.2 Fix
-------

After the grid is built, each supply via with a forbidden M4 height is
replaced by one with a single cut row and an M4 enclosure three minimum
widths (0.072 um) tall, centred on the bar (``odd_m4_grid_vias`` in the
floorplan of both levels). The clock trunk's non-default rule, which
doubled the width on every layer, now takes three widths on M4.

``make check-grid-vias`` counts every supply-grid M4 shape of a forbidden
height in each level's database, with the signal vias and the rules' M4
widths. It fails on a partition with one such via added
(``make test-check-grid-vias``). The following table gives the counts.

=============================== ============== ==============================
Database                        Before         After
=============================== ============== ==============================
partition, routed               168 vias       0 (layout of commit a98851c)
top, routed                     10,560 vias,   0 (layout of commit a98851c
                                trunk rule 2x  on the partition before the
                                on M4          RTL change)
=============================== ============== ==============================

The rule alone over the whole GDS of both levels of that layout gives no
marker.

2 Partition views against flat timing
=====================================

2.1 Cause of the 40 ps
----------------------

The flat check gave ``req_data`` of the partition 40 ps earlier than the
partition's FF timing view, and flat hold at FF missed by -7.1 ps on 28 ends.
The view was right. The open timer that ran the flat checks keeps only the
last parasitics file that it reads, which was the top's, so every net inside
the four partitions was timed with no wire (63,805 drivers without
parasitics). The following table gives one failing end, the path from
``u_port0/u_queue.req_payload[51]`` to
``u_req_xbar.g_port[0].g_bank[0].entry0[57]/D``, hold at FF.

=============================================== =========== ========== =======
Timing                                          Launch      Arrival    Slack
                                                clock       at D
=============================================== =========== ========== =======
open timer, flat, top parasitics only           231.4 ps    279.4 ps   -7.1 ps
layout tool's timer, flat, every level's        248.3 ps    320.3 ps   +36.8 ps
parasitics
top with the partition's FF view                --          320.6 ps   +37.0 ps
=============================================== =========== ========== =======

The 143.2 ps read from the view before was a raw table value. The top
applies the 5% derates of the constraints to the view's instance as to any
cell: ``req_data[0]`` at FF reads 138.67 ps in the table, 131.73 ps derated,
and 131.75 ps flat.

2.2 Fix
-------

The flat checks (flat timing, clocks, skew schedule) now run in the layout
tool's timer, and each corner in a session of its own. On the v12 tile flat
hold at FF passes at +2.6 ps with no failing end, and flat setup at SS reads
+2.6 ps (scan input ``scan_in[77]`` into bank 7), against +10.1 ps with the
partitions' wires missing.

``make check-views`` times every port of the routed partition flat and
through its views, under the same constraints. The following table gives the
ten worst ports at FF on the partition of v12 (ps, from the partition's clock
pin).

============== ========= ========= ======= ========= ========= =======
Port           Min flat  Min view  Diff    Max flat  Max view  Diff
============== ========= ========= ======= ========= ========= =======
scan_out[1]    183.51    183.48    -0.03   214.01    214.37    0.36
scan_out[2]    174.10    174.08    -0.02   205.99    206.31    0.32
tx_data[1]     178.95    178.80    -0.15   208.05    208.36    0.31
tx_data[20]    179.38    179.24    -0.14   208.53    208.84    0.31
tx_data[26]    181.85    181.70    -0.15   211.73    212.04    0.31
tx_data[2]     180.19    180.05    -0.14   209.38    209.69    0.31
tx_data[31]    184.12    183.97    -0.15   214.04    214.35    0.31
tx_data[32]    177.18    177.03    -0.15   206.37    206.68    0.31
tx_data[38]    177.28    177.13    -0.15   206.43    206.74    0.31
tx_data[48]    178.15    178.00    -0.15   207.35    207.66    0.31
============== ========= ========= ======= ========= ========= =======

Over 328 ports the worst difference is 0.36 ps at FF and 0.60 ps at SS
(``cfg_replay_timeout[10]``), against 5 ps. Eight ports are untimed in both
(``test_mode``, ``req_data[57:63]``) and three are bounded by path delays
(``crst_n``, ``rx_rst_n``, ``scan_en``) and left out. The slow view held
against the fast corner fails the check by 204.7 ps
(``make test-check-views``).

Timed alone with its own functional constraints at FF, the partition of v12
holds every port and scan input at 10.2 ps of hold or more (``scan_in[3]``),
against the 5 ps asked.

3 Skew schedule
===============

With every level's parasitics (section 2), the routed v12 tile held its top
SRAM clock pins up to +28.9 ps and its forwarding-loop registers down to
-20.2 ps from the register mean, against a match of 20 ps (the open timer had
given +43.5 ps and +29.1 ps, and -20.9 ps at the partition SRAMs, all from
the missing partition wires). Each top SRAM's clock buffer stood beside a
leaf buffer 31.7 to 76.9 um from the pin, on that leaf's input net, and paid
21 to 27 ps of wire. Each loop gate lay wherever the tap tree put it, at tree
levels 1 to 4.

The worst paths into and out of every candidate (Gipping-SMI skew schedule,
section 3.1) left no side short of slack that an offset could feed, so the
schedule stays empty. The clock tree now balances the candidates to the mean
by script, at the tree stage and again on the global routes. The following
table gives the routed offsets at SS, flat.

=============================== ================ ================ ===========
Group                           v12              Test layout v14  Limit
=============================== ================ ================ ===========
top SRAM clock pins             +6.7 to +28.9 ps up to +20.0 ps   20 ps
partition SRAM clock pins       +4.3 to +16.4 ps up to +6.4 ps    20 ps
loop registers                  -20.2 to +14.4   -19.6 to +14.5   20 ps
CCLK skew over the tile         47.7 ps          36.8 ps          100 ps
=============================== ================ ================ ===========

The loop groups pass by 0.4 ps: one delay buffer (about 18 ps at SS) is a
coarse step, and the route moves the sinks after the last balance.

4 Flow against sign-off
=======================

4.1 Final timing
----------------

On v12 the flow's final report gave +0.4 ps of setup at SS and sign-off
+35.1 ps. Sign-off's numbers were rebuilt with the open timer, one corner a
run, from its own constraints, parasitics and views (all eight worst-path
items within 0.01 ps), and the flow's session was then changed one item at a
time. The following table gives the worst slack of each class in ps.

=========================== ========== ============ ============ ============
Class, corner               Flow       Sign-off's   Sign-off's   Sign-off
                                       parasitics   constraints
=========================== ========== ============ ============ ============
setup, SS                   23.55      34.91        34.91        35.06
output setup, SS            0.43       33.56        27.90        73.17
hold, SS                    8.07       14.32        14.32        14.30
hold, FF                    2.62       5.57         5.57         5.57
output hold, FF             25.60      29.35        29.24        52.37
=========================== ========== ============ ============ ============

Two causes remain, and the choice of reference pin with two corners loaded
moved nothing over 0.2 ps:

- The layout tool's extraction reads 224.1 pF of wire on the tile where
  OpenROAD's, which sign-off uses, reads 207.7 pF (+7.9%). That is the whole
  gap on register paths.
- The layout tool times a port budget's reference pin as a capture clock,
  with the early arrival for setup and a pessimism credit, where sign-off
  takes the arrival on the side of the check (+45.3 ps on ``scan_out[26]``).

The finish stage now extracts the final DEF and times it in OpenROAD, one
corner a session (``flow/top_timing.tcl``). On v12 and v10 its figures equal
sign-off's within 0.2 ps in every class.

4.2 Setup that moved
--------------------

v10 and v12 read the same after the first detailed route (+72.2 and
+70.0 ps). The route stage's repair on extracted routes then differed. On
v10 the first round was undone whole. On v12 it was kept with 623 cells
changed, the second round left setup at -123.8 ps with weak repeater chains
on the long nets from ``u_port0`` to the request entries of banks 6 and 7,
and its mend stopped at +2.3 ps because it aimed at a margin of 0. Those
paths lost 120 to 340 ps, and sign-off moved with them (+82.8 to +35.1 ps).
The mend now keeps the stage's margins (10 ps setup, 5 ps hold). The thread
count of the top's layout runs is pinned at 8.

5 Sign-off runs
===============

Both levels were signed off on the layouts of commit 9ac00b8 (partition, and
top layout v15), built again by ``make signoff`` in a clean checkout with an
empty build folder at commit dcb691d, and with that build at commit 20b9b46.
The following table gives the runs.

=========== ========= ==================================================
Level       Commit    Verdict
=========== ========= ==================================================
smi_port    9ac00b8   27 passed; record failed (the new bench figure
                      ``payload_search_frames`` was not in the record)
smi_port    dcb691d   SIGNOFF PASS, 28 checks
gipping_smi dcb691d   28 passed; drc failed only with "nothing fails
                      under the pending row gipping_smi:drc:rule/M4.W.3:
                      remove the row"
smi_port    20b9b46   SIGNOFF PASS, 28 checks
gipping_smi 20b9b46   SIGNOFF PASS, 29 checks
=========== ========= ==================================================

The last two runs came from one ``make signoff`` in a clean checkout of
commit 20b9b46, whose build folder holds the layouts that the empty build of
dcb691d made (no stage was redone). Their verdict lines:

::

    SIGNOFF PASS smi_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2270 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2470 s
    SIGNOFF PASS gipping_smi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check compares the limits with their locked copies only where
those stand beside the repository, so it was not applicable in the clean
checkout; in the working repository it passes at both levels.

The record was renewed with ``--record`` on the bench (both levels) and on
the routing check (the top's wire length, 3% shorter than v12's), and the
pending row was removed. The following table gives the main figures of the
top on layout v15 against v12.

=============================== ================ ================ ===========
Figure                          v12              v15              Limit
=============================== ================ ================ ===========
setup, all modes and corners    +35.1 ps         +49.8 ps         0
hold, all modes and corners     +5.6 ps          +1.5 ps          0
drc, rule M4.W.3                40 markers       0                0
IR drop, VDD                    1.82%            1.83%            2%
mutants, all / control          29 of 30,        29 of 30,        26 of 30,
                                19 of 20         19 of 20         14 of 20
line / branch coverage          99.1% / 98.8%    99.1% / 98.8%    90%
standard-cell area              13,442.5 um2     13,306.4 um2     --
=============================== ================ ================ ===========

The worst setup path of v15 at SS runs from ``u_req_xbar`` read pointer of
port 0, bank 1 into ``u_bank1.u_rmw.s1_data[41]``. The worst hold path at FF
is the write data into a counter SRAM (``u_bank1.u_rmw.sram_wdata[42]`` to
``u_sram0``), which rests on the SRAM's typical-only view. The drc deck read
130 of the top's 648 windows; the whole GDS of both levels was checked for
rule M4.W.3 alone (section 1).
