===============================================================================
Gipping-SMI release 1.2: the top laid out again
===============================================================================

Release 1.2 lays out the top level ``gipping_smi`` again on the frozen RTL,
with release 1.1's partition views, to take back what the first layout added
(run record "Gipping-SMI release 1.1: what layout added to the top level")
and to buy hold and skew margin. The plan is the design plan, section 11,
and its review findings G1 to G5 stand in the design review. The trials
below were run with the stage scripts as they stood at the time, on copies
of the released floorplan outside the build folder, at four threads. The
release's own layout is built by ``make r12`` at eight threads, and the
first stages of trial 6 and the release gave the same DEF and netlist at
both thread counts.

1 Trials
========

Each trial changed one thing against the one before, unless the table says
otherwise. Setup is at SS and hold at FF, both from the flow's final timing
of the routed top (``flow/top_timing.tcl``, extracted and timed in OpenROAD
one corner a run). Area is the top's own standard cells, as sign-off
counts them, and wire the routed length of every signal net in the final
DEF (``scripts/diagnosis/read_nets.py``). The skew figure is the worst group
of ``make check-skew-schedule`` on the trial's layout. The following table
gives the trials.

====== ========================================== ======== ======= ======== ========== ====== ======== =====================================
Trial  Change                                     Setup    Hold    Area     Wire       Hold   Skew     Outcome
                                                  ps       ps      um2      um         bufs   ps
                                                                                       um2
====== ========================================== ======== ======= ======== ========== ====== ======== =====================================
1.1    released layout (for reference)            +49.8    +1.5    13,306.4 1,046,630  756.4  20.0     sign-off of release 1.1
T1     placer keeps none of its buffers (first    +56.5    +6.1    13,015.5 1,079,699  225.3  --       kept: chains along the leaves; the
       call), chains stitched along the leaves                                                         first version of the stitch moved a
       after the tree                                                                                  functional input, found by reading
                                                                                                       a failing path; a source check now
                                                                                                       guards the stage
T2     T1 with request slots, response queues     -145.6   --      13,631.1 --         --     --       dropped at the tree stage: the
       and arbiters held in bank and partition                                                         register block's per-bank paths were
       regions, nets over 50 um on M4 to M7                                                            stretched between the west end and
                                                                                                       the banks
T3     T2 with the register block's per-bank      -3,064   --      13,507.8 --         --     --       dropped at the tree stage: a net with
       registers in the bank regions                                                                   a pin beside the SRAMs, held to M4 to
                                                                                                       M7, was estimated round the blocked
                                                                                                       layers and took 40 repeaters
T4     released regions, no kept buffers in       +63.0    +1.9    12,308.5 888,145    206.8  --       kept: strip nets over 100 um alone on
       either placement call, strip nets over                                                          M4 to M7
       100 um on M4 to M7, density 0.62
T5     T4 at density 0.72                         +71.4    +2.6    11,836.0 858,577    220.2  16.2     kept
T6     T5 with repeaters at most 137 um apart     +103.3   +2.2    12,051.7 858,045    324.3  19.2     kept, as the plan asks; hold and skew
                                                                                                       left to a stage on the routed top
T6e    T6 with a routed stage: sink balance on    +104.5   +3.2    --       --         --     38.6     dropped: the layout tool's arrivals at
       the layout tool's own arrivals, hold to                                                         the gated bank registers were 20 to
       9 ps                                                                                            38 ps off the flat timing, so the
                                                                                                       balance moved the loop gates the wrong
                                                                                                       way; hold came out 6 ps under the
                                                                                                       stage's own figure at the SRAM pins
T7     T6 with the strip's lower bound at the     +75.1    +8.5    12,029.1 866,530    260.5  --       kept: 1,185 nets held in place of
       partition pins (G4), 6 ps more hold                                                             694, hold +8.5 ps
       uncertainty at the SRAM clock pins in the
       routed stage
T8     T7 with the balance on flat arrivals at    --       --      --       --         --     19.4     kept: SRAM pins within 8.8 ps; a
       SS, groups of a gate and its copies                                                             loop gate's copy stood 22 ps from its
       moved together                                                                                  gate, so moving the pair together
                                                                                                       could not close the group
T9     T8 with each gate copy and SRAM buffer     +74.4    +8.6    12,030.3 866,400    258.9  13.1     release 1.2 (``make r12``); the
       balanced alone on its furthest sink, and                                                        routed stage also mends slew: 43
       slew and load repaired on extracted                                                             buffers, and a repeater on each of
       routes with test_mode's case analysis off                                                       the 5 scan wires over 137 um
====== ========================================== ======== ======= ======== ========== ====== ======== =====================================

2 Causes and fixes
==================

The placer's own buffering and the scan stitch made most of release 1.1's
growth. With the timing-driven placer leaving its buffers out, placement
repair sized buffers for the wires that stand after placement, and the cell
area after the tree fell from 12,605.7 um2 to 11,645.6 um2 (T5). Stitching
the chains again after the tree, leaf net by leaf net, left 14,903 of the
16,509 chain neighbours on one leaf net (4,245 before), with 38,579 um of
scan wire against 40,700 um, and the hold buffers after the tree fell from
2,744 to 171 on T1.

A first version of the stitch took the chain's old tail through every buffer
up to the last flop, and one of those buffers also fed logic: the register
address bit that ``u_core_regs.word[1]`` samples came from the AHB
acknowledge synchronizer after the stitch, and setup there missed by
258.6 ps. The stage now moves only the port buffer's input and compares the
source of every input pin but the scan inputs before and after
(``make test-scan-leaves`` shows it failing on a moved pin).

Holding the crossbar's slots and queues in the bank columns (T2, T3) broke
paths that the plan had not counted, and was dropped. A denser placement of
the free logic (T5) cut the wire by 3.3% more than T4 and the area by 3.8%.

Detailed routing moved the SRAM buffers and loop gates up to 19 ps off the
register mean (T5, T6), against the 15 ps goal. The layout tool's arrivals
on its own extraction placed the gated bank registers 20 to 38 ps away from
where the flat timing that the check uses puts them (T6e), so the routed
stage now reads the flat arrivals of the routed top at SS and balances each
buffer and gate on them.

A whole sign-off of T8's layout (``signoff run signoff/gipping_smi_r12.toml``
in the working tree) passed 27 checks and failed three. The electrical check
found four pins over the 320 ps slew limit at SS: the inverter of
``test_mode`` drove two gates 133 um apart at 490 ps, since the functional
constraints hold ``test_mode`` constant and no repair looked at that net, and
a scan wire of the stitch ran 186 um to a scan input at 330 ps, which the
layout tool's extraction read under the limit. The routed stage now repairs
slew and load with the case analysis taken off, and puts a repeater halfway
along each scan wire over the repeater spacing (T9). A first form of that fix
gave the repair the spacing as a longest wire, and it buffered 4,458 routed
nets; it was replaced before any release run. The goals check failed on
power (137.88 mW against 131.2 mW, section 4), and the record check on the
missing row of ``gipping_smi-r12`` in runs/signoff.csv.

3 Release 1.2's layout
======================

The following table gives the figures of release 1.2's targets before and
after, from the sign-off runs of each release (release 1.2: ``signoff run signoff/gipping_smi_r12.toml --record`` on the layouts of ``make r12``, commit 8c258a1) and
the project's checks (``make r12-checks``).

======================================= ============= ============== ============== ======
Figure                                  Release 1.1   Release 1.2    Goal           Met
======================================= ============= ============== ============== ======
top own standard-cell area              13,306.4 um2  12,030.3 um2   12,050 um2     yes
top wire length                         1,046,630 um  866,400 um     870,000 um     yes
top power at sign-off, workload         138.164 mW    137.880 mW     131.2 mW       no
top hold-buffer area                    756.4 um2     258.9 um2      270 um2        yes
top hold slack at FF                    +1.5 ps       +8.6 ps        +7 ps          yes
skew schedule match, worst group        20.0 ps       13.1 ps        14 ps          yes
top setup slack at SS                   +49.8 ps      +74.4 ps       0 ps           yes
top placed cells                        84,996        65,757         --             --
tile placed cells (top and four         148,768       129,529        98,000         no
partitions)                                                          planned
======================================= ============= ============== ============== ======

The top's wire moved up the stack: M2 and M3 carry 254,406 um against
379,463 um in release 1.1, and M6 carries 163,874 um against 156,874 um.

4 Power
=======

The power goal is not met. The top's own standard cells draw 10.9 mW of
the 137.88 mW, against 11.2 mW in release 1.1: the repair buffers fell from
1.43 to 0.88 mW and the hold buffers from 0.48 to 0.13 mW, while the
registers rose from 3.30 to 3.71 mW and the clock tree from 5.25 to
5.42 mW. The remaining 127.0 mW is the macros': each partition's own
sign-off figure (9.14 mW) and the SRAMs, which sign-off counts at their
Liberty power (2.65 mW each on the workload) plus the 3.0 mW a macro that the
locked limits add. The floor would take 6.7 mW more from the top's own cells,
62% of them, where the registers and the clock tree alone hold 9.1 mW. The
miss stands in signoff/pending, and so does the locked SRAM power, which
counts each SRAM about twice against the statement of work's 3 mW a macro.

5 Rebuild of the earlier releases
=================================

``make signoff`` on a clean checkout built every release from an empty build
folder: a clone of commit 1d3fc93, brought to 8c258a1 while it ran (the later
commits change the routed top's last stage, which was redone, and
signoff/pending and runs/signoff.csv, which were read after they came). It
gave SIGNOFF PASS at ``smi_port-eco`` (29 checks), SIGNOFF OPEN at
``gipping_smi-r12`` (28 checks passed, the power goal open) and passed
``make r12-checks``, with the same figures as the ``--record`` run, and its
routed top's DEF equals the working tree's. Its release 1.0 and release 1.1 files equal those that
the earlier releases shipped, byte for byte. The following table gives them.

================================ ============================================
Level                            Files compared (md5)
================================ ============================================
release 1.0 partition            final.def, final.v, final_SS.spef, final_FF.spef
release 1.0 top                  final.def, final.v, final_SS.spef, final_FF.spef
release 1.1 partition (patched)  final.def, final.v, final_SS.spef, final_FF.spef
release 1.1 top                  final.def, final.v (release 1.0's files)
================================ ============================================

6 Release summary
=================

Release 1.2 is commit 8c258a1. It keeps the frozen RTL, release 1.1's
partition, and the top's outline, pins, partition and SRAM placements and
power grid, which come with the released floorplan database. Of the
3,799 um2 that layout had added to release 1.1's top, 2,060 um2 were buffers
that the timing-driven global placement made and kept, and 7,842 of the
9,344 hold buffers sat on scan shift pairs whose flops hung on different
leaves of the clock tree (run record "Gipping-SMI release 1.1: what layout
added to the top level").

The release's layout is trial T9. The placer keeps none of its buffers and
places at a density of 0.72. Strip nets over 100 um are held to M4 to M7,
with BUFx4 repeaters at most 137 um apart, the spacing that M4's RC gives.
The chains are stitched again after the tree, leaf net by leaf net, so that
90% of the shift pairs share their leaf. A last stage on the routed top
balances the SRAM buffers and loop gates on the flat SS timing, repairs slew
and load with the case analysis of ``test_mode`` taken off, and mends hold to
9 ps (15 ps at the SRAM clock pins).

``make r12`` builds the layout in ``build/r12`` from release 1.0's floorplan
database. Global placement, placement repair and the chain stage have
scripts of their own (``flow/gipping_smi_r12``), and the tree, routing and
the final database run the released scripts. At release, ``make`` and
``make signoff`` built release 1.0, applied release 1.1's patch and laid out
release 1.2's top from an empty build folder. ``make signoff-1.2`` now signs
off release 1.2's layouts.

6.1 Sign-off
------------

The clean checkout's ``make signoff`` of section 5 took about two hours in
all, and its figures are those of the release. The ``--record`` run of
``signoff/gipping_smi_r12.toml`` on the working tree's layouts, whose routed
top is the clean run's byte for byte, gave the same figures, which stand in
runs/signoff.csv. ``make handoff`` and ``make handoff-readback`` (12 of 12
cases) passed on the same layouts in the working tree. A fresh clone of
commit 8c258a1 passed CI with an empty HOME, with the function checks of both
levels side by side. The commits that followed it within release 1.2 changed
documents and the wording of a pending row only.

::

    ci: 11 passed, 0 failed (16.0 minutes)

The following table gives the specification's targets as the clean
checkout's ``make signoff`` measured them, on sign-off of ``smi_port-eco``
and ``gipping_smi-r12`` and on ``make r12-checks``.

========================================== ==================== ============================================ ==============================================
Target                                     Limit                Measured                                     Run
========================================== ==================== ============================================ ==============================================
tile rate                                  at least 99%         99.76%                                       bench ``+test=workload``
request to response latency                at most 30 cycles    20.8 cycles                                  bench ``+test=latency``
bank read, INC, forwarded INC rates        at least 99%         100%, 100%, 100%                             bench ``+test=bank_rates``
lane recovery, IDLE every N frames         4 + 6 + N + 1        0 late, 0 lost (worst 20 frames at N = 16)   bench ``+test=lane_spacing``, directed lane
                                           frames, 0 lost                                                    runs
partition setup / hold, all modes, corners 0 ps                 +26.6 / +12.3 ps                             sign-off of ``smi_port-eco``
top setup / hold, all modes, corners       0 ps                 +74.4 / +8.6 ps                              sign-off of ``gipping_smi-r12``
flat setup / hold, whole tile              0 ps                 +54.8 / +9.4 ps (SS setup, FF hold)          ``make r12-checks``
partition views against flat timing        within 5 ps          0.66 ps at SS, 0.36 ps at FF                 ``make r12-checks``
tile CCLK insertion / skew at SS           600 / 100 ps         422.5 / 49.5 ps                              ``make r12-checks``
tile RXCLK insertion / skew at SS          350 / 80 ps          122.2 / 8.4 ps                               ``make r12-checks``
skew schedule (no offset) matched          within 20 ps         13.1 ps (partition SRAM pin), 11.9 ps (loop  ``make r12-checks``
                                           (release goal 14 ps) registers), 9.2 ps (top SRAM pin)
starting utilization, partition / top      54%                  54.00% / 53.97% (frozen floorplans)          ``make r12-checks``
outline, partition / die                   5,926.3 / 63,289 um2 5,926.2 / 63,288.7 um2                       sign-off ``goals``
hold-buffer area, partition / top / tile   under 10%            5.84% / 2.15% / 4.01%                        ``make r12-checks``
SLVT share, partition / top                at most 25%          3.82% / 7.53% (the top's own cells)          ``make r12-checks``
supply-grid M4 heights (rule M4.W.3)       none                 0 / 0                                        ``make r12-checks``
IR drop, partition / top                   1% / 2%              0.63% / 1.83%                                sign-off ``ir``
mutants caught, partition / top            26 of 30, 14 of 20   29 of 30, 20 of 20 / 28 of 30, 17 of 20      sign-off ``mutants``
line and branch coverage                   90%                  99.0%, 99.1% / 99.3%, 99.3%                  sign-off ``coverage``
========================================== ==================== ============================================ ==============================================

The goals of section 3 are the release's floors (design plan, section 11.6),
or the plan's estimate where that is better. The following table gives both.

=================================== =================== ===========
Figure                              Goal                Floor
=================================== =================== ===========
top own standard-cell area          at most 12,050 um2  12,240 um2
top wire length                     at most 870,000 um  890,000 um
top power at sign-off, workload     at most 131.2 mW    131.2 mW
top hold-buffer area                at most 270 um2     454 um2
top hold slack at FF                at least +7 ps      +5 ps
skew schedule match, every group    at most 14 ps       15 ps
top setup slack at SS               at least 0 ps       --
=================================== =================== ===========

The tile places 129,529 cells (65,757 at the top and 15,943 in each
partition) against the 98,000 that the specification planned.

6.2 Hand-off
------------

At release, ``make handoff`` built release 1.2's views into
``build/handoff`` (manifest ``release 1.2``), ``make handoff-1.1`` release
1.1's and ``make handoff-1.0`` release 1.0's. Release 1.2's hand-off now
builds with ``make handoff-1.2`` into ``build/handoff_1.2``.

6.3 Open at release
-------------------

The release met its area, wire, hold-buffer, hold and skew goals, and every
other project check passed, with the lane search's recovery at every IDLE
spacing (design review V4, L1, L3 to L5). Three rows stood in signoff/pending.
The power goal failed (137.9 mW against 131.2 mW, which layout cannot reach,
section 4). The marker payload run failed, since payloads that repeat lane
markers on several lanes can keep the search from recovering in a bounded
time (design review V3 and L2, ``make eco-bench-lane-payload``). The third
row was the locked SRAM power, which counts each SRAM about twice. One
partition mutant and five top mutants survive with written arguments, not
proofs (design review, section 3.1), and the items of "Gipping-SMI runs",
section 3, stayed open.
