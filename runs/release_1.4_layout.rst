===============================================================================
Gipping-SMI release 1.4: gated replay SRAM clock and a new partition layout
===============================================================================

Release 1.4 gates the clock of each partition's replay SRAM with its access
enable, lays the partition out anew from release 1.1's patched sources with
the gate, and lays the top out again on the new partition views with two
causes of release 1.3's register power and CCLK skew removed. The plan is
the design plan, section 13, and its review findings J1 to J4 stand in the
design review. The testbench and its run list are release 1.1's.

1 The change
============

The RTL change is ``eco/r14/rtl_replay_clock_gate.patch``. ``make r14-rtl``
applies release 1.3's patch and this one to a copy of release 1.1's patched
sources in ``build/r14/src``, so the sources of releases 1.0 to 1.3 stay as
they were. In ``replay_buffer`` the gate ``u_gate_sram`` (the project's
``clock_gate`` wrapper) takes ``clk`` and the SRAM's own chip enable
(``access = write_valid | read_valid``) and gives the SRAM's clock, with
``scan_en`` as its test enable, which ``tx_frame`` passes down. Nothing else
changes.

Both levels are synthesized from the copy by the patched-release template
(``flow/patched_release.mk``), which also builds release 1.1's partition and
release 1.3's top. The top's netlist equals release 1.3's byte for byte,
since its RTL is release 1.3's. The partition is laid out by release 1.0's
partition stages in ``build/r14`` (``make r14-smi_port``), with release
1.4's own settings (``flow/smi_port_r14/settings.tcl``) read last. Its
floorplan takes release 1.0's pins from release 1.0's floorplan DEF, and
``make check-r14-pins`` found the 341 floorplan pins, the outline, the SRAM
place and the 343 LEF pins equal to release 1.0's and 1.1's. The top is
floorplanned by the released script on the new views and laid out by the
stage template with release 1.4's settings (``flow/gipping_smi_r14``).

2 Partition runs
================

Each partition run below was laid out by release 1.0's stages from the same
synthesis (12,389 cells, 5,270 flops, 2,716.3 um2 with the scan twins,
against release 1.0's 12,020 cells and 2,661.7 um2, since release 1.1's
lane search is now synthesized rather than patched in). P1 and P5 were
signed off (``smi_port-r14``); the others are the flow's own figures and the
hold-buffer check (``make check-hold-buffers``) on the routed database.

==== ======================================= ========== ======== ========= ======= ======= =========
Run  Change                                  Cell area  Wire     Hold      Setup   Hold    SRAM clock
                                             um2        um       buffers   SS ps   FF ps   SS ps
==== ======================================= ========== ======== ========= ======= ======= =========
P0   gate at its synthesized ICGx1           --         --       --        --      --      +175
P1   gate as leaf buffer, ICGx5              3,074.9    85,335   6.42%     +35.2   +10.7   +23.4
P2   gate one level further up               --         --       --        +22.8   +11.3   -3.7
P3   P2, no placer buffering                 3,073.7    --       6.27%     +27.9   +10.0   --
P4   P2, chains along the leaves             2,944.0    --       2.19%     +19.5   +12.9   -3.2
P5   P4, 25 ps setup margin                  2,938.7    91,606   2.15%     +44.5   +13.2   -3.4
P6   P5, placed at 0.70 density              2,940.9    87,077   2.20%     +37.6   +10.0   --
P7   P6, 17 ps hold margin                   2,945.7    87,093   2.35%     +36.8   +13.8   -6.3
==== ======================================= ========== ======== ========= ======= ======= =========

P0 left the gate at the size that synthesis gave it, and the SRAM's 25 fF
pin and 31 um of wire gave the gate's output a 318 ps slew; the run was
stopped at the tree stage's report. P1 sized the gate as the leaf buffer it
replaces and signed off at 6.81 mW, within the 6.9 mW goal, but missed the
area goal by 14.9 um2 and the hold-buffer goal (6.42% against 6%), and its
SRAM clock came 23.4 ps after the register mean, over the skew schedule's
20 ps match (design review J1). P2 moved the gate's clock input one level
up the tree. P3 left the timing-driven placer's buffering out, as the top
has done since release 1.2; the placer's 65.4 um2 came back in placement
repair, so it was dropped.

The hold-buffer check on P1 showed where the area went: 2,571 hold buffers
(197.3 um2), 1,840 of them on scan inputs, against 2,268 and 1,577 in
release 1.0. P4 stitched the chains again along the clock leaves after the
tree, as the top's chain stage does, which took the hold buffers to 764.
It doubled the wire from each flop to the next scan input (7.1 to 14.2 mm),
and P5, which also repaired setup with 25 ps in hand after P4's +19.5 ps,
signed off at 2,938.7 um2 but missed the wire goal at 91,606 um. P6 placed
the cells at 0.70 density instead of 0.62, which brought the wire under the
goal, but its hold came out at +10.0 ps on the flow's timing, on the goal's
bound. P7, with 2 ps more hold margin, is the release's partition.

3 Top runs
==========

Each top run below was synthesized and floorplanned as release 1.3's top and
laid out by the stage template on the partition named. The cell area, hold
buffers, CCLK skew and skew schedule come from the project's checks on the
routed tile (``check-hold-buffers``, ``check-clocks``,
``check-skew-schedule``), flat at SS.

==== ===================================== ========= ========== ========= ======== ========= =========
Run  Change                                Partition Cell area  Hold buf. CCLK     Skew      SDFHx3 /
                                                     um2        um2       skew ps  schedule  SDFHx4
==== ===================================== ========= ========== ========= ======== ========= =========
T1   SDFHx3/x4 out of placement repair,    P1        11,736.3   167.2     37.4     21.3      347 /
     balances kept off the tap nets                                                (fails)   2,153
T2   SDFHx3/x4 out of every repair         P5        11,497.3   184.1     51.0     16.6      2 / 0 [*]
T3   T2 and the routed tap trim            P7        12,094.4   172.9     36.4     10.7      0 / 0
T4   T3, route stage repair on few cells   P7        11,693.2   175.9     36.1     10.8      0 / 0
     and no repair rounds after routing
==== ===================================== ========= ========== ========= ======== ========= =========

The flop counts are the final database's, but T2's (marked [*]) are its
chain stage's, since its final database was not kept.

T1 kept the largest flops out of placement repair alone. Its placed top had
no SDFHx4, but the chain stage, whose chains along the leaves add a scan
wire to each flop's load, sized 2,014 flops back up to SDFHx4, and the route
stage 139 more. Its skew schedule failed on P1's replay SRAM (+21.3 ps).
T2 kept them out of every repair; its CCLK skew rose to 51.0 ps, since on
the routed tree the trunk taps' register means spread over 30 ps (tap 2_0,
3_0 and 5_0 late, as in release 1.3), while the tree stage had them within
10 ps on estimated wires. T3 added a tap trim to the routed balance (design
plan, section 13.8): taps 2_0 and 4_0, 10.3 and 10.4 ps late on the flat SS
timing, each lost the tree stage's delay buffer ahead of it (18.3 ps). T3
met the CCLK skew and skew schedule goals but not the area goal. On its
global routes 28 endpoints were 14.8 ps short, and the setup repair sized
every cell together and added 4,336 buffers; after detailed routing a round
of repair for the slew and load margins kept 2,507 buffers, where release
1.3's undid both of its rounds.

T4 had setup repaired on the global routes on the failing paths' cells
alone and skipped the route stage's repair rounds on extracted routes,
since the last stage repairs the slew and load limits themselves. It met
the area, hold-buffer, CCLK skew and skew schedule goals and is the
release's top. Its sign-off (``gipping_smi-r14``, ``signoff run --record``)
passed every check but its goals, and missed three of them: wire 895,798 um
against 870,000 um, power 90.232 mW against 90.2 mW, and hold +3.2 ps at FF
against +7 ps (limit 0). T3's sign-off was stopped once T4 was chosen; it
had read hold at -1.8 ps on a scan input. The wire rose already at global
routing (1,075,965 um against release 1.3's 1,038,234 um), with 1,035 more
buffers after the chain stage, where repair buffered loads that SDFHx3 and
SDFHx4 flops had driven; the rest of the rise was not traced. The worst hold
path is a scan pair between two gated branches of the request crossbar
under tap 3_0, which the last stage mends to 12 ps on its own extraction and
sign-off reads about 9 ps lower, as in release 1.3 (its record, section
2.2). Neither was attempted further; both stand in signoff/pending.

Flops of each size in the final netlists, with release 1.1's, are given in
the following table.

================== ========== ========== ========== ==========
Level and release  SDFHx1     SDFHx2     SDFHx3     SDFHx4
================== ========== ========== ========== ==========
partition, 1.1     5,245      25         0          0
partition, 1.4     5,245      25         0          0
top, 1.1           13,584     2,510      82         365
top, 1.3           9,785      4,262      209        2,285
top, 1.4           9,990      6,551      0          0
================== ========== ========== ========== ==========

In the partition no repair stage lifts the platform's bar on scan flops, so
its flops keep the sizes that synthesis gave them.


4 Power
=======

Sign-off's power runs on the workload (TT) put the partition at 6.836 mW
(``smi_port-r14``) and the top at 90.232 mW (``gipping_smi-r14``). The
following table gives their parts against release 1.1's partition, release
1.3's top and the plan's estimate (design plan, section 13.6), from
sign-off's instance tables.

=============================================== =========== =========== ===========
Part                                            Release     Estimate    Release 1.4
                                                1.1 / 1.3
=============================================== =========== =========== ===========
partition: own standard cells                   4.482 mW    4.48 mW     4.417 mW
partition: replay SRAM, Liberty power           2.658 mW    0.42 mW     0.419 mW
partition: replay SRAM, fixed allowance         2.000 mW    2.00 mW     2.000 mW
partition ``power_mw``                          9.140 mW    6.90 mW     6.836 mW
top: own standard cells                         10.277 mW   9.86 mW     10.126 mW
top: counter SRAMs, Liberty power               4.760 mW    4.76 mW     4.760 mW
top: counter SRAMs, fixed allowance             48.000 mW   48.00 mW    48.000 mW
top: four partitions                            36.560 mW   27.60 mW    27.345 mW
top ``power_mw``                                99.597 mW   90.2 mW     90.232 mW
=============================================== =========== =========== ===========

In sign-off's activity the replay SRAM's clock pin toggles at 2.106e8 per
second (release 1.1: 1.875e9, every edge), which is a rising edge in 11.23%
of the cycles, the same share as ``ce_in`` is high (0.112 of the time). The
SRAM's internal power fell from 2.528 to 0.289 mW, and its Liberty power
equals the estimate to 0.001 mW. The gate itself draws 0.003 mW. The
partition's own cells came out 0.065 mW under release 1.1's, since the new
layout has no copied cones and 8.9% less wire. The top's own cells missed
their estimate by 0.27 mW (section 3), and the top missed its 90.2 mW goal
by 0.03 mW. As for the counter SRAMs, most of the saving rests on the
``fakeram7_128x64`` Liberty, which charges its clock-pin energy on every
edge whatever ``ce_in`` is.

5 Targets
=========

The following table gives release 1.4's targets against release 1.3's, from
the sign-offs of ``smi_port-r14`` and ``gipping_smi-r14`` (``signoff run
--record`` on P7 and T4 in the working tree) and ``make r14-checks`` on the
same layouts. Where the plan's estimate was better than the release's floor,
the estimate is the goal.

======================================= ============ ============ ============================
Figure                                  Release 1.3  Release 1.4  Goal
======================================= ============ ============ ============================
top power at sign-off (``power_mw``)    99.60 mW     90.23 mW     at most 90.2 mW (floor 90.6),
                                                                  **missed**
partition power at sign-off             9.14 mW      6.84 mW      at most 6.9 mW
replay SRAM Liberty power, workload     2.66 mW      0.42 mW      reported, clock edges in
                                                                  11.2% of cycles
top's own cells' power                  10.28 mW     10.13 mW     at most 9.86 mW (floor 9.9),
                                                                  **missed**
SDFHx3 / SDFHx4, top                    209 / 2,285  0 / 0        reported (release 1.1:
                                                                  82 / 365)
SDFHx3 / SDFHx4, partition              0 / 0        0 / 0        reported
partition cell area                     3,053.3 um2  2,945.7 um2  at most 3,060 um2
partition wire length                   95,575 um    87,093 um    at most 88,000 um
partition setup at SS / hold at FF      +26.6 /      +40.4 /      at least +20 / +10 ps
                                        +12.3 ps     +13.2 ps
partition hold-buffer share             5.84%        2.35%        at most 6%
top cell area                           11,749.8 um2 11,693.2 um2 at most 11,800 um2
top wire length                         866,661 um   895,798 um   at most 870,000 um,
                                                                  **missed**
top setup at SS / hold at FF            +50.3 /      +45.7 /      at least +40 / +7 ps,
                                        +9.0 ps      +3.2 ps      hold **missed**
top hold-buffer area                    171.7 um2    175.9 um2    at most 200 um2
tile CCLK skew at SS                    47.5 ps      36.1 ps      at most 36.8 ps
skew schedule match, every group        12.8 ps      10.8 ps      at most 14 ps
flat setup at SS / hold at FF           +34.5 /      +29.9 /      at least 0 ps
                                        +9.7 ps      +6.1 ps
partition views against flat timing     0.66 /       0.90 /       within 5 ps
(SS / FF)                               0.36 ps      0.49 ps
CCLK insertion at SS                    413.2 ps     421.8 ps     at most 600 ps
RXCLK insertion / skew at SS            122.2 /      122.3 /      350 / 80 ps
                                        8.4 ps       6.8 ps
starting utilization, partition / top   54.00% /     54.97% /     54% +-1
                                        54.01%       54.01%
SLVT share, partition / top             3.82% /      5.86% /      at most 25%
                                        8.29%        9.66%
IR drop, partition / top                0.63% /      0.45% /      1% / 2%
                                        1.08%        1.14%
mutants caught, partition               29 of 30,    29 of 30,    26 of 30, 14 of 20
                                        20 of 20     20 of 20
mutants caught, top                     28 of 30,    28 of 30,    26 of 30, 14 of 20
                                        17 of 20     17 of 20
======================================= ============ ============ ============================

Every limit holds at both levels: setup and hold in both modes at every
corner, flat timing at SS and FF, the partition views against flat timing,
CCLK and RXCLK insertion and skew, hold buffers under 10%, SLVT, utilization
and channels, IR drop, routing, DRC, LVS and the scan shift of all 12
partition and 80 top chains. Four release goals of the top are missed and
stand in signoff/pending: hold at FF, wire length, power and the top's own
cells' power. The partition survivor (``req_queue.v:188``) and the five top
survivors are release 1.0's and 1.1's, each with its written argument
(design review, section 3). No mutant was drawn in the replay gate's
enable; one drawn on the gate's output (held at 0) was caught by
``+test=link_errors``. The following pictures show the routed partition
(``make r14-runs-pictures``) and top.

.. image:: smi_port_r14_routed.png

.. image:: gipping_smi_r14_routed.png

6 The top's synthesis netlist
=============================

Release 1.3's record (section 1) found the top's netlist changed far beyond
the patch's cells. It was looked at again, with the top synthesized by the
project's synthesis script and settings in a scratch folder at 4 threads;
every run below reproduced the recorded netlists byte for byte where its
inputs matched.

The top is synthesized flat, as one design, and in that mode synthesis
draws the cells of the whole design anew after any change to the design's
text or a timing figure, as its own help says under its seed option. The
sixteen clock gates of release 1.3 were enough to change about 60% of the
cells in every module, the same scale as a change of seed. The following
table gives the runs that show it, each against release 1.0's netlist.

============================================================ =====================
Run                                                          Cells that differ
============================================================ =====================
release 1.1's sources (release 1.3's patch left out)         0 (same bytes)
a comment or two unused wires added to ``bank_rmw``          0 (same bytes)
release 1.3's sources                                        31,569 of 49,765
one constant-enable clock gate per ``bank_rmw``, unused      30,141
the CCLK period 0.1 ps longer                                29,875
another seed                                                 30,517
============================================================ =====================

Thread count (4 against 8), register merging and retiming (identical
register fates), a relaxed clock (both runs meet it), the clock gates' keep
setting and name order were each ruled out by a run. Keeping the four large
repeated modules (``bank_rmw``, ``bank_sched``, ``req_xbar``,
``rsp_xbar``) as blocks of their own, with a flat netlist written out, left
0 of the 35,651 cells outside ``u_bank*.u_rmw`` changed by release 1.3's
patch in a trial, but by synthesis's own estimate it adds 4.4% of cells and
1.3% of area, moves 670 register type names, needs the SDC's multicycle
pins widened to match inside the blocks, and cannot reproduce the released
flat netlists. It was not taken into release 1.4, whose top keeps release
1.3's netlist byte for byte (its RTL is release 1.3's), and it is listed in
section 9.

7 Design review
===============

Section 13 of the design plan was reviewed before the released layouts by a
reviewer with no part in it, given the statement of work and the plan
alone. The cases of a frame written, a NAK with its replay reads and a new
frame written between them, the enable path at SS and FF, shift mode and a
reset of CCLK's domain alone in mid-replay held. The review found that the
first trial put the SRAM clock 23.4 ps late (J1), that hold into the SRAM
pins rested on that offset (J2), a question on the replay SRAM's IR drop
allowance, which the locked partition limits already add (J3), and a power
goal that left out the register saving (J4). The plan was corrected, P2
moved the gate, and the rows stand in the design review with the runs that
cover them.

8 Earlier releases
==================

The merged placement scripts were first run on releases 1.0, 1.2 and 1.3 in
the working build, and gave every global placement and placement database,
DEF and netlist equal byte for byte. Then a clean clone of commit
``eba23ce``, with an empty build folder, ran ``make eco r12 r13`` at 8
threads, which laid out releases 1.0 to 1.3 again with the shared scripts
as they stand there (the merged placement scripts, the partition floorplan
and tree scripts with release settings, the tap-net and undo rules of the
balances, the flop-size proc, the patched-release template). The final DEF,
netlist, GDS, SPEF of each corner and floorplan database of release 1.0's
partition and top, release 1.1's partition and top and release 1.2's top
equal those of a clean build of release 1.2's commit ``8c258a1``, and those
of release 1.3's top equal release 1.3's release run, 39 files in all. The
commits after ``eba23ce`` change the shared layout scripts only where a release
asks for it (the route stage's few-cells repair and the layout hooks' proc
behind it), which releases 1.0 to 1.3 do not; that part was reasoned, not
rebuilt.

In the same clone, ``make handoff-1.3`` gathered release 1.3's views into
``build/handoff_1.3`` (17 and 20 files, manifest ``release 1.3``), whose
integration notes, hold buffers and skew schedule equal those of commit
``97bb0f3``, the last commit of release 1.3's documents, file for file.

8.1 Release run
---------------

``make signoff`` ran on a clean clone of the release commit ``74011b1`` with
an empty build folder, from 22:24 UTC on 2026-12-21, with no commit added
to the release while it ran (later commits change documents only). It built
release 1.0's partition for its pins and views, the sources, both levels'
synthesis and release 1.4's partition and top, whose final DEF, netlist,
GDS and SPEF equal the working tree's signed-off layouts byte for byte. It
gave ``SIGNOFF PASS smi_port-r14: 28 passed``, with its record check at
every figure of ``runs/signoff.csv`` within its tolerance, and ``SIGNOFF
OPEN gipping_smi-r14 (not signed off): 28 passed; open: goals``, whose
three failing goals (wire, power, hold at FF) are the rows of
signoff/pending and whose record check passed 105 of 105 items. Every
check of ``make r14-checks`` passed (scan shift of 12 and 80 chains, reset,
views, flat timing, clocks, skew schedule, utilization, hold buffers, SLVT,
grid vias) with the figures of section 5. The goal check passed four goals
and failed on the top's own cells' power (10.126 mW against 9.86 mW), the
project row in signoff/pending, so the target exited with an error after
114 minutes.

``make signoff-1.3`` ran in the clean clone of ``eba23ce`` after its
rebuild: ``SIGNOFF PASS smi_port-eco: 29 passed``, and every check of ``make
r13-checks`` and both of release 1.3's goals passed. Its sign-off of
``gipping_smi-r13`` was stopped after about 40 minutes, with the 18 checks
that had finished passed, to leave the cores to the release run, so release 1.3's top
was not signed off again for release 1.4.

9 Not done
==========

- Four goals of the top are missed (section 5): hold at FF (+3.2 ps against
  +7 ps), wire (895,798 um against 870,000 um), power (90.232 mW against
  90.2 mW) and the top's own cells' power (10.126 mW against 9.86 mW). Four
  top layouts were made, but only T4 was signed off in full, so the hold
  and power goals rest on one signed-off attempt each, not three. A wider
  mend margin, an ECO stage on sign-off's hold paths, and a search for the
  rest of the wire rise were not tried.
- The top's synthesis flattens the whole design, so any change redraws
  every module's cells (section 6). Keeping the repeated modules as blocks
  was tried in synthesis alone and not taken.
- The route stage's balance now takes back a step that leaves a group
  further off, but no layout of release 1.4 made such a step, so the rule
  has not been seen to act. The routed tap trim acted on taps 2_0 and 4_0
  (T3) and 4_0 (T4) only by taking a delay buffer out.
- The hold of the replay SRAM's gate enable and of the SRAM pins was judged
  by sign-off and the flat FF timing as a whole; no report of those paths
  alone was written for the partition, as ``make r13-gate-timing`` does for
  the top's gates.
- P2, P3, P4 and P6 and the top runs T1 to T3 were not signed off in full;
  their figures are the flow's and the project's checks'.
- ``flow/top_sinks.tcl``'s ``sink_tap_of`` repeats the tap search of
  ``flow/top_cts.tcl`` (10 lines), and the routed balance's tap trim
  repeats the removal of a buffer from its group balance (7 lines).
- The lane search under marker payloads is still unbounded (V3, L2), and
  the surviving mutants keep their written arguments.
