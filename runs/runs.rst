===============================================================================
Gipping-SMI runs
===============================================================================

1 Layout runs
=============

The following table lists the layout runs that decided something, in order.
Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
uncertainty, hold at the fast corner (FF). Placement figures use ideal clocks
and placement parasitics; routed figures use extracted parasitics. A dash
means that the stage did not produce the figure. The record of each run is
named in the last column.

=== ============ =============== ========== ========= ========== ======= ======== ===== ============ ===================================
No. Level        RTL             Stage      Setup WNS Setup TNS  Hold    Overflow DRC   Std cell     Record
                                                                 WNS                    area
=== ============ =============== ========== ========= ========== ======= ======== ===== ============ ===================================
1   smi_port     depth 16        placement  -88.8 ps  -2,777 ps  --      --       --    --           placement_smi_port_first.rst
2   smi_port     depth 16, fixes placement  +9.3 ps   0          --      --       --    --           placement_smi_port_first.rst
3   gipping_smi  depth 16        placement  -123.0 ps -321.3 ps  --      --       --    --           placement_gipping_smi_boundary.rst
4   gipping_smi  depth 16        placement  +78.8 ps  0          --      --       --    12,034 um2   placement_gipping_smi_boundary.rst
5   smi_port     depth 16        routed     +23.5 ps  0          +9.2 ps 0        0     --           route_smi_port_first.rst
6   smi_port     depth 12        routed     +21.0 ps  0          +10.1   0        0     2,658 um2    route_smi_port_first.rst
                                                                 ps                     (synthesis)
7   smi_port     60d3086         sign-off   +24.3 ps  0          +10.1   0        0     3,000.6 um2  signoff_smi_port.rst
                                                                 ps
8   gipping_smi  before 60d3086  routed     -146.8 ps -6,900 ps  +2.7 ps 0        0     --           route_gipping_smi_first.rst
9   gipping_smi  60d3086, v6     routed     -215.7 ps -33.5 ns   -12.3   0        1,053 --           route_gipping_smi_second.rst
                                                                 ps
10  gipping_smi  55914fd, v10    routed     +72.2 ps  0          +2.9 ps 0        0     --           route_gipping_smi_second.rst
11  gipping_smi  55914fd, v10    sign-off   +82.8 ps  0          +4.6 ps 0        0     13,573.8 um2 signoff_gipping_smi.rst
12  gipping_smi  55914fd, v12    routed     +0.4 ps   0          +2.6 ps 0        0     --           route_gipping_smi_second.rst
13  gipping_smi  55914fd, v12    sign-off   +35.1 ps  0          +5.6 ps 0        0     13,442.5 um2 signoff_gipping_smi.rst
14  smi_port     grid vias       routed     +22.4 ps  0          +11.5   0        0     3,001.5 um2  closure_both_levels.rst
                 (a98851c)                                       ps
15  gipping_smi  v13, grid vias  routed     +50.5 ps  0          +1.8 ps 0        0     --           closure_both_levels.rst
16  gipping_smi  v14, sink       routed     +34.5 ps  0          +0.8 ps 0        0     --           closure_both_levels.rst
                 balance
17  gipping_smi  v15, 9ac00b8    routed     +49.8 ps  0          +1.5 ps 0        0     13,306.4 um2 closure_both_levels.rst
18  smi_port     9ac00b8         sign-off   +25.3 ps  0          +11.7   0        0     3,001.5 um2  closure_both_levels.rst
                                                                 ps
19  smi_port     release 1.1     patched,   +26.6 ps  0          +12.3   0        0     3,047.1 um2  eco_1.1.rst
                 patch           sign-off                        ps
20  gipping_smi  release 1.2,    routed     +103.3 ps 0          +2.2 ps 0        0     12,051.7 um2 release_1.2_layout.rst
                 trial T6
21  gipping_smi  release 1.2     routed     +74.4 ps  0          +8.6 ps 0        0     12,030.3 um2 release_1.2_layout.rst
                 (T9)
22  gipping_smi  release 1.2     sign-off   +74.4 ps  0          +8.6 ps 0        0     12,030.3 um2 release_1.2_layout.rst
23  gipping_smi  release 1.3, R1 routed     +26.1 ps  0          +9.0 ps 0        0     --           release_1.3_layout.rst
24  gipping_smi  release 1.3, R2 routed     +26.1 ps  0          +9.0 ps 0        0     11,906.7 um2 release_1.3_layout.rst
25  gipping_smi  release 1.3, R3 routed     +50.4 ps  0          +5.5 ps 0        0     11,732.1 um2 release_1.3_layout.rst
26  gipping_smi  release 1.3, R4 routed     +50.3 ps  0          +9.0 ps 0        0     11,749.8 um2 release_1.3_layout.rst
27  gipping_smi  release 1.3     sign-off   +50.3 ps  0          +9.0 ps 0        0     11,749.8 um2 release_1.3_layout.rst
28  smi_port     release 1.4, P1 sign-off   +35.2 ps  0          +10.7   0        0     3,074.9 um2  release_1.4_layout.rst
29  smi_port     release 1.4, P5 sign-off   +44.5 ps  0          +13.2   0        0     2,938.7 um2  release_1.4_layout.rst
30  smi_port     release 1.4, P7 sign-off   +40.4 ps  0          +13.2   0        0     2,945.7 um2  release_1.4_layout.rst
31  gipping_smi  release 1.4, T3 routed     --        --         --      0        0     12,094.4 um2 release_1.4_layout.rst
32  gipping_smi  release 1.4, T4 sign-off   +45.7 ps  0          +3.2 ps 0        0     11,693.2 um2 release_1.4_layout.rst
33  smi_port     release 1.5, Q1 sign-off   +41.2 ps  0          +8.7 ps --       --    --           release_1.5_layout.rst
                                 (timing)
34  smi_port     release 1.5, Q2 sign-off   +42.3 ps  0          +16.4   0        0     2,953.0 um2  release_1.5_layout.rst
                                                                 ps
35  gipping_smi  release 1.5, T0 routed     -30.4 ps  -30.4 ps   -15.4   0        0     --           release_1.5_layout.rst
                                                                 ps
36  gipping_smi  release 1.5, T1 routed     +43.6 ps  0          +10.6   0        0     11,893 um2   release_1.5_layout.rst
                                                                 ps
37  gipping_smi  release 1.5, T2 sign-off   +56.7 ps  0          +8.7 ps 0        0     11,733.6 um2 release_1.5_layout.rst
=== ============ =============== ========== ========= ========== ======= ======== ===== ============ ===================================

Runs 15 and 16 give the layout tool's own final timing; from run 17 on the
routed figures are those of the finish stage's OpenROAD timing, which equals
sign-off's (closure_both_levels.rst, section 4).

2 Verification runs
===================

The following table lists the verification runs that decided something.

============================ ============================================ ==============================
Run                          Result                                       Record
============================ ============================================ ==============================
Partition sign-off, first    24 checks pass; crossings, slack, mutants    signoff_smi_port.rst
                             and record fail
Partition sign-off, second   26 checks pass; mutants open (25 of 30)      signoff_smi_port.rst
Partition sign-off, third    SIGNOFF PASS, 28 checks                      signoff_smi_port.rst
Partition sign-off, fourth   SIGNOFF PASS, 28 checks, after the RTL       signoff_smi_port.rst
                             change of commit 55914fd
Top sign-off, first (v6)     stopped after 22 checks, 7 failed            signoff_gipping_smi.rst
Top sign-off, second (v10)   24 passed; crossings, ir, drc, sdc, levels   signoff_gipping_smi.rst
                             and record failed
Top sign-off, third (v12)    28 passed; drc failed (M4.W.3)               signoff_gipping_smi.rst
Partition sign-off, fifth    27 passed; record failed (new bench figure)  closure_both_levels.rst
(layouts of 9ac00b8)
Partition sign-off, sixth    SIGNOFF PASS, 28 checks (commits dcb691d     closure_both_levels.rst
                             and 20b9b46)
Top sign-off, fourth (v15,   28 passed; drc failed only on the stale      closure_both_levels.rst
dcb691d)                     pending row of rule M4.W.3
Top sign-off, fifth (v15,    SIGNOFF PASS, 29 checks                      closure_both_levels.rst
20b9b46)
Release runs, both levels    SIGNOFF PASS with the release bars, 28 and   release_1.0.rst
(b54d9c1)                    29 checks
Lane spacing run             fails on the RTL of 55914fd (100 faults      lane_spacing.rst
                             lost); passes with the candidate change
Trial layout with the        timing met; starting utilization 55.17%,     lane_spacing.rst
candidate change             skew schedule 18.6 ps past its limit
Protocol models, first runs  three findings, specification changed        models_first.rst
Mutants, first landing bench 6 survivors; 4 caught by better tests,       mutants_first.rst
                             29 of 30 and 18 of 20 caught after
Lane search model            fails on release 1.0's rules (V4, L2);       model_lane_search.rst
                             found the stride livelock (L5) in the new
                             rules; passes on the rules of release 1.1
Directed lane runs           release 1.0 fails L2, V4; the candidate      lane_search_tests.rst
                             fails L1, L2; release 1.1 passes all but
                             the marker payload run
Init command assertion       fired from random starts before reset;       init_assertion.rst
                             armed only after a reset, still fires on
                             its failing case
Partition sign-off of the    28 passed; frozen (table of an older patch)  eco_1.1.rst
patch, first (search v3)     and record failed
Partition sign-off of the    SIGNOFF PASS, 29 checks (--record)           eco_1.1.rst
patch (search v4)
Top sign-off of the patch    SIGNOFF PASS, 30 checks (--record); top      eco_1.1.rst
(v15 with patched views)     figures equal release 1.0's
Diagnosis of release 1.1's   placer buffers 2,060 um2, hold buffers on    diagnosis_1.1.rst
top                          scan pairs across leaves 631 um2, the top's
                             own cells 11.2 of 138.2 mW
Release 1.2 trials T1 to T9  regions by bank dropped (T2, T3); placer     release_1.2_layout.rst
                             buffers, leaf chains, density 0.72, planned
                             repeaters and the routed stage kept
Top sign-off of T8 (working  27 passed; electrical (two slews), goals     release_1.2_layout.rst
tree)                        (power) and record failed
Top sign-off of release 1.2  SIGNOFF OPEN, 28 checks passed, the power    release_1.2_layout.rst
                             goal open (--record; clean checkout: same)
Release 1.1, make signoff    SIGNOFF PASS at both levels (29 and 30       eco_1.1.rst
on a clean checkout of       checks) and every check of make eco-checks,
3459d78                      74 minutes
Design review of release     H1 to H6: SRAM pin hold on the tool's gated  design_review.rst
1.3's gated SRAM clocks      arrivals, one balance step, enable hold,
                             gate placement, modes, arithmetic
Release 1.3 function checks  lock, design, bench (16 of 16), coverage     release_1.3_layout.rst
on the patched RTL           and mutants pass; the five survivors are
                             release 1.1's
Release 1.2's skew and       tap 2_0 late on the routed tree; 2,462 flops release_1.3_layout.rst
register power               sized up to SDFHx4 by placement repair
Top sign-off of release 1.3  SIGNOFF PASS, 29 checks (--record)           release_1.3_layout.rst
(R4, working tree)
Release 1.3, make signoff    SIGNOFF PASS at both levels (29 and 29       release_1.3_layout.rst
on a clean checkout of       checks), record 105 of 105, and every check
35f9eac                      of make r13-checks, 106 minutes
Release 1.2, make            smi_port-eco SIGNOFF PASS; gipping_smi-r12   release_1.3_layout.rst
signoff-1.2 in the release   SIGNOFF OPEN, 28 passed, the power goal open
1.3 build folder             (record 105 of 105), r12-checks passed
Design review of release     J1 to J4: the SRAM clock 23 ps late, hold    design_review.rst
1.4's gated replay SRAM      at the SRAM pins, IR allowance, power goal
Top synthesis netlist of     flat synthesis redraws every module's cells  release_1.4_layout.rst
release 1.3                  on any change; 60% of cells moved
Partition sign-off of        SIGNOFF PASS, 28 checks (--record)           release_1.4_layout.rst
release 1.4 (P7, working
tree)
Top sign-off of release 1.4  28 passed, goals failed: wire, power, hold   release_1.4_layout.rst
(T4, working tree)           at FF (--record); rows in signoff/pending
Releases 1.0 to 1.3 from a   39 final files equal to release 1.2's and    release_1.4_layout.rst
clean clone of eba23ce       1.3's clean builds
Release 1.4, make signoff    smi_port-r14 SIGNOFF PASS (28),              release_1.4_layout.rst
on a clean checkout of       gipping_smi-r14 SIGNOFF OPEN (28 passed,
74011b1                      goals open), record 105 of 105, r14-checks
                             passed, goal check failed on own-cell power,
                             114 minutes
Restart run on release 1.5's fails on 4 of 8 restarts, each on the first  release_1.5_layout.rst
RTL without the fix          LINK_INIT's credit count (47 or 49)
Partition sign-off of        SIGNOFF PASS, 28 checks (--record)           release_1.5_layout.rst
release 1.5 (Q2, working
tree)
Top sign-off of release 1.5  SIGNOFF PASS, 29 checks, every goal met      release_1.5_layout.rst
(T2, working tree)           (--record); r15-checks goals fail on the
                             hold-buffer area and own-cell power
Release 1.5, make signoff    SIGNOFF PASS at both levels (28 and 29       release_1.5_layout.rst
on a clean checkout of       checks), record 104 and 105 of 104 and 105,
7204615                      r15-checks passed, goal check failed on the
                             hold-buffer area and own-cell power, 61
                             minutes
============================ ============================================ ==============================

3 Open
======

The following items are open. The project's own misses also stand in
``signoff/pending``, which holds seven rows: ``bench_lane_payload``, release
1.2's power goal, release 1.4's missed sign-off goals of the top (hold at
FF, wire and power), and release 1.5's missed goals of the project's
checks (the top's hold-buffer area and own cells' power).

- Release 1.5's top misses two release goals that sign-off does not judge
  (release 1.5 record, section 3): its hold buffers take 277.7 um2 against
  200 um2, and its own cells draw 9.893 mW against 9.86 mW. Its last stage
  mends hold on the extracted wires, where release 1.4's mended on
  estimates. Two hold margins were run, and one layout was signed off.

- Release 1.4's top misses four goals (release 1.4 record, sections 3 and
  9): hold at FF +3.2 ps against +7 ps, wire 895,798 um against 870,000 um,
  power 90.232 mW against 90.2 mW, and its own cells' power 10.126 mW
  against 9.86 mW. Only one top layout was signed off in full.

- Lane alignment under marker payloads (design review V3, L2): payloads that
  repeat the next IDLE's lane markers on several lanes, one of them a frame
  late, can make the search of release 1.1 settle on copies again and again,
  so the number of false alignments in one recovery has no bound. The
  marker payload run (``make eco-bench-lane-payload``) fails: at full size,
  of 28 faults 2 never recover, 3 need more searches than the run allows
  and 4 see a later search. The sequence number
  copy of ordinary traffic recovers within 38 frames. Three designs were
  tried (eco_1.1.rst, section 3). The interface specification, section 4.3,
  states the bound that holds and where it does not.
- Surviving mutants of release 1.1 with written arguments, not proofs
  (design review, section 3.1): ``arriving_select[3]`` of the slot credits
  in the partition; at the top ``gray_after[3]`` of one lane, one pair's
  count compare in the lane order, the second entry of the failed-offset
  memory, ``checked`` of the same memory, and ``apply_busy`` in the NAK
  path, which is argued equivalent. The memory of failed offsets has no run
  that fails without it.
- Releases 1.3's and 1.4's SRAM power savings rest on the fakeram
  Liberty, which charges its clock-pin energy on every edge whatever
  ``ce_in`` is; a compiled SRAM that gates itself would save little of them
  (integration notes, section 6.3).
- Sign-off counts 98,964 synthesized cells over all levels, in line with the
  specification's estimate, and release 1.2 places 65,757 at the top and
  15,943 in each partition, 129,529 in the tile (release 1.1: 148,768). The
  partition's patch copied whole cones and grew its routed wire by 16%;
  release 1.4 lays the partition out anew (87,093 um). Release 1.4 trims the
  taps on the routed tree and keeps SDFHx3/x4 out of repair, and its CCLK
  skew is 36.1 ps.
- A waiting request to one counter is issued within 35 cycles with five
  requesters (interface specification, section 5.3), where the plan had
  six cycles.
- The lane search model leaves out copies on lanes other than lane 2,
  copies that pass the CRC, bit errors in markers and clock drift, and two
  copies with any skew did not finish in its time limit (models, section 8).
