===============================================================================
Gipping-SMI release 1.5: credit count of LINK_INIT and both levels again
===============================================================================

Release 1.5 takes the credit field of every frame that a port sends in
SEND_INIT and SEEN_INIT as 0, adds a bench run that reads that field after
both kinds of link restart, and lays both levels out again. The design is in
the design plan, section 14.

1 The fault and the change
==========================

In release 1.4, the first LINK_INIT after a link restart carried the credit
count of the link before it. ``tx_frame`` chooses the frame by ``link``, its
registered copy of the link state, and ``credit_count`` is cleared by that
same register, at the end of the cycle in which the frame is chosen. The
LINK_INITs after the first carried 0. The RTL change,
``eco/r15/rtl_link_init_credit.patch``, forces the credit field to 0 while
``link_clear`` is set. No other field of those frames follows state that is
cleared later than ``link`` (design plan, section 14.1).

The bench run ``link_restart`` (``eco/r15/bench_link_restart.patch``) brings
port 1 up, sends 40 or more requests, restarts the link four times by
``cfg_enable`` and four times by a far-end LINK_INIT with seen = 0, each one
cclk later against the frame boundary, and checks bits 95:88, 119:105,
103:96 and 87:80 and the seen bit of every LINK_INIT up to the next
link-up. It checks 97 or 98 LINK_INITs after each enable restart and 63 or
64 after each far-end reset. ``make r15-test-link-restart`` runs it on
release 1.5's RTL with the change taken out, where it fails on half the
restarts of each kind, as these lines of its log show:

.. code-block:: text

   ERROR at 3699.5 ns: enable restart of port 1 in slot 1: LINK_INIT 1 at 3441.4 ns carries credit count 47, expected 0 (frame 010000002f00bc18bcd8bc98bc5899ed)
   ERROR at 4691.4 ns: enable restart of port 1 in slot 3: LINK_INIT 1 at 4433.3 ns carries credit count 49, expected 0 (frame 010000003100bc20bce0bca0bc602b33)
   ERROR at 5506.3 ns: far-end reset of port 1, round 1: LINK_INIT 1 at 5335.7 ns carries credit count 47, expected 0 (frame 010001002f00bc18bcd8bc98bc589a98)

With the change the run passes in Verilator and in the simulator, and the
twelve runs of the bench and the sign-off list (``make r15-bench``, 9 runs)
pass. The run does not cover restarts with requests still queued, a cclk
reset, ports other than port 1, a link with delay, or an hclk at exactly four
cclk periods, where it cannot place the enable restarts and fails.

2 Partition runs
================

The partition was synthesized from the patched copy (12,321 cells, 5,270
flops) and laid out by release 1.0's stages with release 1.4's partition
settings, as P7 of release 1.4.

==== ====================================== ========== ======== ========= ======= =======
Run  Change                                 Cell area  Wire     Hold      Setup   Hold
                                            um2        um       buffers   SS ps   FF ps
==== ====================================== ========== ======== ========= ======= =======
Q1   release 1.4's P7 on release 1.5's RTL  --         --       852       +41.2   +8.7
Q2   Q1 and a hold mend on extracted routes 2,953.0    87,661   1,047     +42.3   +16.4
                                                                (2.88%)
==== ====================================== ========== ======== ========= ======= =======

Q1's timing is sign-off's (``--only slack,clocks,electrical``), Q2's the
whole sign-off. Q1 missed the release's hold goal of +10 ps on the scan
input of chain 1 (``scan_in[1]`` to ``u_rob.g_word[16].stored[47]/SI``): its
route stage had held that path at +17.0 ps on global-route parasitics, and
the extracted wire read 9 ps less. Q2 adds a stage on the routed database
(``flow/smi_port/eco.tcl``) that reads the extraction back into the timer
and buffers the paths under 13 ps. It found 3 endpoints under the margin
and inserted 195 hold buffers and resized 20 cells, and the router left no
violation.

3 Top runs
==========

Each top run was floorplanned as release 1.4's and laid out by the stage
template with release 1.4's settings, on the partition named. Setup and hold
are the final timing's (OpenROAD on the tool's extraction rules, which agreed
with sign-off within 0.1 ps on T1).

==== ======================================= ========= ========= ========= ========= ========== ==========
Run  Change                                  Partition Setup SS  Hold FF   Slew and  Hold       Hold buf.
                                                       ps        ps        load buf. buffers    um2
==== ======================================= ========= ========= ========= ========= ========== ==========
T0   release 1.4's T4                        Q1        -30.4     -15.4     36        --         --
T1   last stage on the extraction read back  Q2        +43.6     +10.6     2,294     3,907      317.4
T2   T1, slew and load on estimates, 9 ps    Q2        +56.7     +8.7      2         3,424      277.7
     hold margin
==== ======================================= ========= ========= ========= ========= ========== ==========

T0 missed setup on one reset path at SS (``u_rst_core.stable`` to
``u_core_regs.init_data_lo[6]``, -30.4 ps) and hold on the gated entries of
``u_rsp_xbar`` queue 3 at FF (-15.4 ps), though its last stage reported hold
mended to +9.5 ps. A probe on its routed database showed why: after
``extract_parasitics`` the timer still read the estimated wires (-33.3 ps on
``u_rsp_xbar.g_queue[3].g_entry[1].slot[65]``), and only after the
extraction was written and read back as a SPEF did it read the extracted
ones (-8.9 ps). The last stage of releases 1.2 to 1.4 had therefore mended
hold on estimates. Release 1.5's last stage reads the extraction back
before it mends, and repairs setup on the failing paths' cells to 30 ps
first (``flow/gipping_smi_r15/eco_settings.tcl``).

The first run on Q2 stopped in the route stage: the sink balance undid a
delay step whose buffer it looked up by the name it had asked for, while
the layout tool adds a number to such names. The balance now takes the
name from the net that the buffer drives.

T1 met every timing goal, but its slew and load repair on the extraction,
which reads about 8% more wire capacitance than sign-off's, added 2,294
buffers, and its cell area came out at 11,893 um2 against the 11,800 um2
goal (sign-off, ``--only placement,routing,power,slack``). T2 leaves that
repair on the estimated wires, as release 1.4 did, and mends hold to 9 ps,
3 ps less, since T1 ended 3.6 ps over the 7 ps goal. T2 is the release's top.

In both, the hold mend first took out the earlier stages' hold buffers
whose paths keep the margin without them and then buffered again (T1: 1,564
of 4,022 out, 1,449 in; T2: 1,919 out, 1,321 in). On the extraction it
found 34 endpoints under 9 ps and inserted 1,321 buffers for them, where
release 1.4's mend on estimates found 35 under 12 ps and inserted 178. The
hold buffers' area thus stayed over the 200 um2 goal in both runs.

4 Sign-off and the project's checks
===================================

``signoff run`` on Q2 and T2 in the working tree at commit ``ea7463a``'s
scripts gave SIGNOFF PASS at ``smi_port-r15`` (28 checks) and at
``gipping_smi-r15`` (29 checks), with every goal of both configurations
met, and wrote the figures to ``runs/signoff.csv`` (``--record``). The
following table gives the main figures against release 1.4's.

================================== ============== ============== ==============
Figure                             Goal           Release 1.4    Release 1.5
================================== ============== ============== ==============
partition setup at SS              +20 ps         +40.4 ps       +42.3 ps
partition hold at FF               +10 ps         +13.2 ps       +16.4 ps
partition standard-cell area       3,060 um2      2,945.7 um2    2,953.0 um2
partition wire length              88,000 um      87,093 um      87,661 um
partition power                    6.9 mW         6.836 mW       6.829 mW
partition hold-buffer share        6%             2.35%          2.88%
top setup at SS                    +40 ps         +45.7 ps       +56.7 ps
top hold at FF                     +7 ps          +3.2 ps        +8.7 ps
top standard-cell area             11,800 um2     11,693.2 um2   11,733.6 um2
top wire length                    870,000 um     895,798 um     848,249 um
top power                          90.2 mW        90.232 mW      89.969 mW
top's own cells' power             9.86 mW        10.126 mW      9.893 mW
top hold-buffer area               200 um2        175.9 um2      277.7 um2
tile CCLK skew at SS               36.8 ps        36.1 ps        33.2 ps
skew schedule, worst group         14 ps          10.8 ps        11.0 ps
flat setup at SS / hold at FF      0 / 0 ps       +29.9 / +6.1   +43.7 / +9.3
partition views against flat       5 ps           0.90 / 0.49    1.96 / 1.09
IR drop, partition / top           1% / 2%        0.45 / 1.14%   0.48 / 1.18%
================================== ============== ============== ==============

``make r15-checks`` passed every check: utilization (54.88% and 54.01%),
hold buffers, SLVT (5.69% and 7.91%), grid vias, the scan shift of all 12
and 80 chains, the four-state reset, the views, flat timing, clocks, the
skew schedule and the floorplan and scan targets of the routed partition.
Its goal check failed on the top's hold-buffer area and its own cells'
power, which stand in ``signoff/pending``. ``make check-r15-pins`` found the
341 floorplan pins, the outline, the SRAM place and the 343 LEF pins equal
to release 1.0's. The mutants caught are those of release 1.4 (29 of 30 and
20 of 20 in the partition, 28 of 30 and 17 of 20 at the top), and the six
survivors are the ones that the design review argues, at line numbers that
the patch moved. ``make handoff`` gathered release 1.5's views (manifest
``release 1.5``), and ``make handoff-readback`` read every level and corner
back.

5 Floorplan and scan targets
============================

CI's floorplan step had checked release 1.0's partition, and the release
checks did not run the check at all. CI now runs it on release 1.5's
partition at its floorplan and after placement, with release 1.5's
settings (``make r15-check-floorplan``), and its failing case on that
placement (``make r15-test-check-floorplan``). ``make r15-checks`` runs it
on the routed partition, after the tree stage has stitched the chains again
along the clock leaves (``make r15-check-floorplan-routed``), where it
found every chain on one clock, at most 452 flops, none ending on a
synchronizer's first stage and every scan flop chained, and the keep-outs,
SRAM orientation, pin sides and layers as planned.

5.1 Release run
---------------

``make signoff`` on a clean checkout of ``7204615`` with an empty build
folder took 61 minutes. It gave SIGNOFF PASS at ``smi_port-r15`` (28 checks,
record 104 of 104) and at ``gipping_smi-r15`` (29 checks, record 105 of
105), with both levels' final DEF, GDS, netlist and fast partition view
equal to the working tree's byte for byte. Every check of ``make
r15-checks`` passed, and its goal check failed on the two goals above. The
lock check was not applicable there, since the clone has no locked limits
beside it; in the working tree it passed. These lines are from its log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 66 s
   PASS  record       104 of 104 items passed, 0 s
   SIGNOFF PASS smi_port-r15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 384 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       105 of 105 items passed, 0 s
   SIGNOFF PASS gipping_smi-r15: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  hold_buffer_area_um2_gipping_smi 277.75, at most 200 (release 1.4 goal)
   FAIL  own_cell_power_mw_gipping_smi 9.893, at most 9.86 (release 1.4 goal, the plan's estimate, from the top sign-off's instance table)

The build did not lay out release 1.1's patched partition: its folder held
only the patched sources. The flow changes of release 1.5 touch scripts
that the earlier releases share (the top's last stage and sink balance, the
partition's finish), with the new steps off unless a release sets them.
With ``64eccd1``'s scripts, ``make r14`` in the working tree redid release
1.4's partition finish and its top from the tree stage on, and gave the same
final DEF and GDS byte for byte; release 1.0's partition finish did too. A fresh clone of ``a72ad60`` passed CI with an empty
HOME (12 steps, 792 s).

6 Not done
==========

The hold-buffer area and own-cell power goals were each missed by the one
layout signed off. A hold mend that keeps more of the earlier stages' hold
buffers, or that counts each buffer's own delay when it takes one out, was
not tried. The routed partition's netlist was not proved equal to the RTL
by the project's own equivalence target (``make r15-equivalence-smi_port``);
sign-off's ``equiv`` and ``rtl`` checks passed on it.
