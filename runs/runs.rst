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
============================ ============================================ ==============================

3 Open
======

The following items are open. The project's own misses also stand in
``signoff/pending``, which holds one row (``bench_lane_spacing``).

- Lane alignment (design review V3, V4): payloads that repeat a lane marker
  with the count of the next IDLE can make every new search settle wrongly,
  and an IDLE every 4, 7 or 8 frames can keep the search from aligning. At a
  spacing of 4 the RTL reads on both lanes of counts exactly 4 apart, where
  the interface specification (section 4.3) takes the lane with more unread
  words as the older. Recovery is therefore not bounded in these cases; the
  bound of 1,035 frames holds only once both are fixed. The fix of the
  spacings of 7 and 8 needs new ordering and restart rules in the search.
  The tile testbench's run ``lane_spacing`` (``make bench-lane-spacing``,
  outside the twelve runs of sign-off) reproduces it: 30, 53 and 17 of 192
  faults never recover at spacings of 4, 7 and 8, and recoveries at spacings
  of 5 and 6 take one IDLE interval more than 4 + 6 + N + 1 frames (up to 24
  and 26 frames), within 1,035. It stands in ``signoff/pending`` under
  ``bench_lane_spacing``. A candidate change of the search
  (``patches/lane_order.patch``) passes the run and the twelve runs, but a
  trial layout with it raised the partition's starting utilization to
  55.17% at the frozen outline and missed the skew schedule by up to
  18.6 ps, so it is not applied (lane_spacing.rst).
- Surviving mutants with written arguments, not proofs (design review,
  section 3): ``mode[1]`` and ``counts_equal`` of the lane search and
  ``arriving_select[3]`` of the slot credits in the partition, ``gray_after``
  of one lane and the reset value of ``link_state`` at the top.
- The top's hold margin at FF is thin (+1.5 ps at sign-off, on the write data
  into a counter SRAM whose view is typical only), and the skew schedule's
  loop groups pass by 0.4 ps. The balance behind the schedule is fragile: in
  the trial layout with the candidate lane search change, whose top netlist
  was unchanged, a counter SRAM pin came out 27.8 ps and the loop registers
  of bank 2 38.6 ps from the mean (lane_spacing.rst, section 4).
- Sign-off counts 97,548 synthesized cells over all levels, in line with the
  specification's estimate of 98,000, but 84,996 placed instances at the top
  and 15,647 in each partition (its figure ``placed_cells``), so layout adds
  many buffers, most of them on the long crossbar wires.
- A waiting request to one counter is issued within 35 cycles with five
  requesters (interface specification, section 5.3), where the plan had
  six cycles.
- With a random start state (``+verilator+rand+reset+2``) and seeds 4 or 5,
  an assertion at ``core_regs.v:355`` fires at 1 ns in every run; sign-off's
  start state passes. With ``+verilator+seed+3`` the run ``ppm_fast`` fails
  on a lane that stopped on a request header word that looks like a marker
  (V3).
