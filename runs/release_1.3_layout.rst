===============================================================================
Gipping-SMI release 1.3: gated counter SRAM clocks
===============================================================================

Release 1.3 gates the clock of each of the sixteen counter SRAMs in
``bank_rmw`` with its access enable, to take back the SRAM clock-pin power
that release 1.2 could not reach by layout (run record "Gipping-SMI release
1.1: what layout added to the top level", section 4, and release 1.2's power
miss of 137.88 mW against 131.2 mW). The plan is the design plan, section 12,
and its review findings H1 to H6 stand in the design review. The partition is
release 1.1's, views and GDS unchanged, and the testbench and its run list
are release 1.1's.

1 The change
============

The RTL change is ``eco/r13/rtl_sram_clock_gate.patch``, applied by ``make
r13-rtl`` to a copy of release 1.1's patched sources in ``build/r13/src``, so
that the sources of releases 1.0 to 1.2 stay as they were. It is the whole
change:

.. code-block:: diff

   --- a/rtl/bank_rmw.v
   +++ b/rtl/bank_rmw.v
   @@ -159,8 +159,18 @@
        wire [63:0] read_data0;
        wire [63:0] read_data1;

   +    // Each SRAM's clock passes only the edges at which the SRAM samples ce
   +    // high. The gate latches sram_ce while clk is low, so an edge passes
   +    // exactly when the register loaded at the edge before holds 1. With
   +    // ce low the macro holds its output, so the skipped edges change nothing.
   +    wire        sram_clock0;
   +    wire        sram_clock1;
   +
   +    clock_gate u_gate_sram0 (.clk(clk), .enable(sram_ce0), .test_enable(scan_en), .gated_clk(sram_clock0));
   +    clock_gate u_gate_sram1 (.clk(clk), .enable(sram_ce1), .test_enable(scan_en), .gated_clk(sram_clock1));
   +
        sram_256x64 u_sram0 (
   -        .clk   (clk),
   +        .clk   (sram_clock0),
            .ce    (sram_ce0),
   @@ -169,7 +179,7 @@
        );

        sram_256x64 u_sram1 (
   -        .clk   (clk),
   +        .clk   (sram_clock1),
            .ce    (sram_ce1),

The top is synthesized again from the copy (``make r13-synth``) and
floorplanned by the released floorplan script with release 1.1's partition
views (``make r13-floorplan``), which gives release 1.2's outline, pins,
partition and SRAM places and grid (die 354.618 x 178.470 um, utilization
54.01%). Release 1.2's stages then lay it out in ``build/r13``. Their make
rules are one template (``flow/release_layout.mk``) that takes each release's
folder, floorplan database and own settings, so no stage script exists
twice. Global placement put every SRAM gate in the top row of its bank's
region, at the mouth of its SRAM's pin channel, within 5 um of the pin's x
and 43.1 to 47.9 um from the pin, which lies at the macro's north end
(design review H4). The following table gives the synthesis netlists of releases 1.2
(release 1.0's netlist) and 1.3. The unpatched sources synthesized again gave
release 1.0's netlist byte for byte, so the differences come from the patch.

=================== ============= =============
Synthesis netlist   Release 1.2   Release 1.3
=================== ============= =============
standard cells      49,599        49,745
logic cells         32,816        32,946
buffers             8,722         8,690
flops               16,541        16,541
clock gates         241           257
LVT / SLVT cells    1,806 / 1,607 1,716 / 1,275
=================== ============= =============

Function: the locked bench list passed on the patched RTL, with coverage
and mutants, in a run of sign-off's function checks (lock, design, bench 16
of 16, coverage, mutants) and in the whole sign-off of R4, whose
equivalence, gate-level simulation and crossings checks also passed. None of
the 51 mutants drawn lies in the patch's lines, so the mutant that holds a
gate's enable high was not drawn; it would change no output, since the SRAM
then takes every edge with the same ``ce_in``, as in release 1.2. The five
survivors are release 1.1's, in ``rx_align`` and ``tx_frame``. The project's
four-state reset check and scan shift check passed on the patched RTL and
on R4's netlist (``make r13-checks``).

2 Runs
======

Every run below is ``make r13`` in the working tree at eight threads, each
run taking only the stages whose inputs had changed. Setup is the finish
stage's timing at SS and hold at FF (``flow/top_timing.tcl``, extracted as
sign-off extracts), area the top's own standard cells, hold buffers and skew
from ``make r13-checks``. The following table gives the runs.

=== ============================================= ======= ====== ======== ====== ====== =====================================
Run Change                                        Setup   Hold   Area     Hold   Skew   Outcome
                                                  ps      ps     um2      bufs   ps
                                                                          um2
=== ============================================= ======= ====== ======== ====== ====== =====================================
R1  release 1.2's stages as they stood            +26.1   +9.0   --       --     60.1   bank 5's upper SRAM pin 60.1 ps
                                                                                        early on the flat SS timing; the
                                                                                        routed balance's one step left it
                                                                                        42 ps early
R2  routed balance takes as many delay buffers    +26.1   +9.0   11,906.7 328.6  12.8   hold-buffer goal (270) missed; the
    as bring a sink nearest the mean                                                    paths through the earlier stages'
                                                                                        buffers held 52.9 ps at FF on
                                                                                        average
R3  the last stage takes out hold buffers whose   +50.4   +5.5   11,732.1 154.0  12.8   2,315 of 3,980 taken out, 211 put
    paths keep the margin without them, then                                            back; a scan pair between two gated
    mends to 9 ps                                                                       branches read 3.5 ps under the
                                                                                        stage's own timing (hold goal +7)
R4  as R3, mend to 12 ps                          +50.3   +9.0   11,749.8 171.7  12.8   release 1.3; 2,046 taken out, 153
                                                                                        put back
=== ============================================= ======= ====== ======== ====== ====== =====================================

R1's skew column is the flat SS offset of the worst SRAM pin that the
balance read (its skew schedule check was not run). The placement, tree,
routing and balance stages of R2 to R4 are the same databases; R3 and R4
changed only the last stage.

2.1 The SRAM gate 60 ps early (R1)
----------------------------------

The tree stage left every SRAM pin within 12 ps of the register mean on the
layout tool's estimates. The route stage's balance (released, on global-route
parasitics) then read ``u_bank5.u_rmw.u_gate_sram1`` late and moved its
clock input up past ``clkbuf_0_clknet_clk_tap_5_0``, onto the tap net
itself. It counts a step's gain as the buffer's own delay, not the wire
after it, and keeps a step that made the sink worse, so it reported the gate
50.6 ps early and stopped. The flat SS timing read 60.1 ps. Release 1.2's
routed balance took one delay buffer (18 ps) a group. It now takes as many
as bring the group's furthest sink nearest the mean (three here), and R2's
SRAM pins lie within 12.8 ps of the mean. The route stage's balance is a
released script and was not changed.

2.2 Hold buffers (R2 to R4)
---------------------------

R2 placed 3,984 hold buffers (328.6 um2) against release 1.2's 3,130
(258.9 um2). Most of the difference came from the tree stage (3,455 against
2,956) and stayed through routing. The release 1.1 diagnosis scripts
(``hold_paths.tcl``, ``hold_chains.py``) on R2 and on release 1.2 gave the
following table, with the mean slack at FF of the paths through hold
buffers, and the same less their buffers' delay ("bare").

=============================== ========== ========== ========== ========== ========== ==========
Launch to capture               Chains 1.2 Chains R2  Slack 1.2  Slack R2   Bare 1.2   Bare R2
=============================== ========== ========== ========== ========== ========== ==========
scan shift, across leaf nets    725        711        29.5       32.2       6.9        7.2
top register to SRAM pin        509        617        30.4       41.6       -9.1       3.3
register to register with logic 603        940        40.7       52.9       16.9       19.2
=============================== ========== ========== ========== ========== ========== ==========

The earlier stages mend hold with a 5 ps margin on estimated routes and, at
gated sinks, on the layout tool's own arrivals, and their buffers on
register paths and into the SRAM pins are mostly not needed on the extracted
routes. R3's last stage therefore walks each chain of hold buffers from its
head and takes out a buffer where the worst hold slack at its output, less
20 ps for it and for each buffer already taken out ahead of it, keeps the
mend's margin, then routes the touched nets and mends hold again. With a
9 ps mend the finish stage's timing read +5.5 ps on a scan pair between the
output registers of two response ports, whose gated branches the stage's own
timing read 3.5 ps better. R4 mends to 12 ps and reads +9.0 ps. The take-out
is a setting of the release (``flow/gipping_smi_r13/settings.tcl``), off for
release 1.2.

2.3 Timing at the gates
-----------------------

``make r13-gate-timing`` on R4 gives the following worst slacks, on the
finish stage's extraction with release 1.1's partition views (design review
H1 and H3).

=============================== ============ ============
Pins                            Hold at FF   Setup at SS
=============================== ============ ============
gate enables (``ENA``)          +99.0 ps     +568.6 ps
SRAM ``ce_in``                  +23.6 ps     +675.6 ps
SRAM ``we_in``                  +19.4 ps     +647.6 ps
SRAM ``addr_in``                +14.5 ps     +655.0 ps
SRAM ``wd_in``                  +11.6 ps     +634.2 ps
=============================== ============ ============

3 Power
=======

Sign-off's power run of R4 on the workload (``gipping_smi-r13``, TT) reads
99.597 mW, against the plan's estimate of 100.01 mW (goal at most 101.0 mW)
and release 1.2's 137.88 mW. The following table gives its parts, from the
instance table and the partitions' own sign-off figure.

=============================================== =========== =========== ===========
Part                                            Release 1.2 Estimate    Release 1.3
=============================================== =========== =========== ===========
counter SRAMs, Liberty power                    42.446 mW   4.762 mW    4.760 mW
counter SRAMs, fixed allowance (16 x 3.0 mW)    48.000 mW   48.000 mW   48.000 mW
partitions (4 x 9.14 mW)                        36.560 mW   36.560 mW   36.560 mW
top's own cells                                 10.875 mW   10.695 mW   10.277 mW
``power_mw``                                    137.881 mW  100.01 mW   99.597 mW
=============================================== =========== =========== ===========

The estimate of the top's own cells is release 1.2's less the SRAM clock
branches (0.23 mW) plus the sixteen gates (0.05 mW). The cells came out
0.42 mW lower still: the clock tree draws 4.910 mW against 5.424 mW, since
release 1.2's SRAM buffers and their delay buffers are gone and the gated
branches switch only with their SRAM, and the hold buffers 0.027 mW against
0.126 mW. The following table gives each SRAM's share of cycles with
``ce_in`` high and with a clock edge at the pin, from sign-off's activity,
and its Liberty power from the instance table. Each SRAM takes an edge in
exactly the cycles in which ``ce_in`` is high, and its power equals the
plan's estimate to within 0.002 mW.

============== ========== =========== =========== ===========
SRAM           ce_in high Clock edges Internal mW Total mW
============== ========== =========== =========== ===========
bank 0 SRAM 0  8.65%      8.65%       0.219       0.349
bank 0 SRAM 1  3.11%      3.11%       0.079       0.208
bank 1 SRAM 0  7.85%      7.85%       0.199       0.330
bank 1 SRAM 1  3.11%      3.11%       0.079       0.208
bank 2 SRAM 0  7.70%      7.70%       0.195       0.326
bank 2 SRAM 1  3.11%      3.11%       0.079       0.208
bank 3 SRAM 0  18.98%     18.98%      0.480       0.614
bank 3 SRAM 1  4.34%      4.34%       0.110       0.239
bank 4 SRAM 0  8.72%      8.72%       0.221       0.352
bank 4 SRAM 1  3.12%      3.12%       0.079       0.208
bank 5 SRAM 0  8.48%      8.48%       0.215       0.346
bank 5 SRAM 1  3.57%      3.57%       0.090       0.219
bank 6 SRAM 0  8.77%      8.77%       0.222       0.353
bank 6 SRAM 1  3.12%      3.12%       0.079       0.208
bank 7 SRAM 0  10.02%     10.02%      0.254       0.385
bank 7 SRAM 1  3.11%      3.11%       0.079       0.208
total          --         --          2.680       4.760
============== ========== =========== =========== ===========

Most of the saving rests on the ``fakeram_256x64`` Liberty, which charges its
clock-pin energy on every edge whatever ``ce_in`` is. A compiled SRAM that
gates itself on its chip enable would save only the pin's and the branch's
switching, so the saving is an estimate on this model (integration notes,
section 6.3). The fixed allowance of 3.0 mW a macro stays: it is the
specification's full-rate figure for the IR drop, and the release 1.2
pending row that called it a misstatement was withdrawn (design plan,
section 12.8).

4 Targets
=========

The following table gives release 1.3's targets against release 1.2's, from
the sign-off of ``gipping_smi-r13`` (``signoff run --record`` on R4 in the
working tree, SIGNOFF PASS with 29 checks) and ``make r13-checks`` on the
same layouts. Where the plan's estimate was better than the floor, the
estimate is the goal.

======================================= ============ ============ ==========================
Figure                                  Release 1.2  Release 1.3  Goal
======================================= ============ ============ ==========================
top power at sign-off (``power_mw``)    137.88 mW    99.60 mW     at most 101.0 mW (floor
                                                                  124.1)
SRAM Liberty power on the workload      42.45 mW     4.76 mW      reported (section 3)
top own standard-cell area              12,030.3 um2 11,749.8 um2 at most 12,150 um2
top wire length                         866,400 um   866,661 um   at most 875,000 um
top hold-buffer area                    258.9 um2    171.7 um2    at most 270 um2
top hold slack at FF                    +8.6 ps      +9.0 ps      at least +7 ps
skew schedule match, every group        13.1 ps      12.8 ps      at most 14 ps
top setup slack at SS                   +74.4 ps     +50.3 ps     at least 0 ps
flat setup at SS / hold at FF           +54.8 /      +34.5 /      at least 0 ps
                                        +9.4 ps      +9.7 ps
IR drop at the top                      1.83%        1.08%        at most 2%
CCLK insertion / skew at SS             422.5 /      413.2 /      600 / 100 ps
                                        49.5 ps      47.5 ps
SLVT share of the top's cells           7.53%        8.29%        at most 25%
placed cells, top                       65,757       63,905       --
mutants caught, top                     28 of 30,    28 of 30,    26 of 30, 14 of 20
                                        17 of 20     17 of 20
======================================= ============ ============ ==========================

Every goal is met. The top's setup slack fell from +74.4 to +50.3 ps, on
the register block's command decode into ``u_core_regs.g_bank[1].outstanding``
(+50.3 ps) and on a request slot of the crossbar into
``u_bank1.u_rmw.s1_data`` (+54.1 ps), from sign-off's SS report. Neither is
an SRAM path; the new synthesis netlist and tree gave them another shape. The
IR drop fell with the SRAMs' power. The following picture shows release
1.3's routed top (``make r13-runs-pictures``).

.. image:: gipping_smi_r13_routed.png

4.1 Release run
---------------

``make signoff`` ran on a clean clone of the release commit ``35f9eac``,
checked out with an empty build folder on a machine with no earlier
results, from 14:08 to 15:54 UTC on 2026-12-21 (106 minutes), with no commit
added while it ran. It built release 1.0's partition, applied release 1.1's
patch to it, synthesized, floorplanned and laid out release 1.3's top, and
gave:

- ``SIGNOFF PASS smi_port-eco: 29 passed; not applicable: lock, antenna,
  rebuilt, levels, faults``;
- ``SIGNOFF PASS gipping_smi-r13: 29 passed; not applicable: lock, frozen,
  antenna, rebuilt, faults``, with its record check at 105 of 105 items,
  so that every figure of ``runs/signoff.csv`` above (setup +50.3 ps, hold
  +9.0 ps, area 11,750 um2, wire 866,660 um, power 99.597 mW) came out
  again;
- every check of ``make r13-checks`` passed, with the figures of section 4
  (flat +34.5 ps at SS and +9.7 ps at FF, CCLK 413.2 / 47.5 ps, hold buffers
  1.46%, SLVT 8.29%, skew schedule 12.8 ps, views 0.66 / 0.36 ps, 80 scan
  chains, reset check), and the goal check passed both project goals.

Sign-off's notes, as it printed them: the SRAM paths rest on the macro's
typical-only views, 980 of 51,821 compare points of its ``rtl`` check rest
on 20,000 random cycles and not on a proof, its ``drc`` check ran the deck
on 130 of the die's 648 windows, and the multicycle paths at
``constraints/gipping_smi.sdc`` lines 73 and 75 rest on the project's own
assertion in ``core_regs``, whose failing cases are ``make
test-init-command`` and ``make eco-test-init-command``. A clean clone of the same commit then ran ``make
eco r12`` in the same build folder; section 6 gives the comparison. In the
same folder, ``make handoff`` gathered release 1.3's views (manifest
``release 1.3``), ``make handoff-readback`` passed 12 of 12 (both levels,
three corners, two modes), and ``make handoff-1.2`` gathered release 1.2's
(manifest ``release 1.2``). ``make signoff-1.2`` then ran there, from 16:52
to 18:16 UTC: SIGNOFF PASS at ``smi_port-eco`` (29 passed), and at
``gipping_smi-r12`` SIGNOFF OPEN with 28 passed and only its power goal
open (137.88 mW against 131.2 mW, the pending row), record 105 of 105, as
release 1.2 signed off; every check of ``make r12-checks`` passed.

5 Release 1.2's CCLK skew and register power
============================================

Release 1.2 left two figures unexplained: the tile's CCLK skew rose from
36.8 ps to 49.5 ps (limit 100 ps), and the top's registers drew 0.41 mW more
than in release 1.1. Both were traced on the two releases' routed tops and
sign-off tables, with timing at SS only (the partition copies' own arrivals
were not reproduced there and are left out).

*Skew.* The flat check's extremes are both top registers: 373.0 ps at
``u_req_xbar.g_port[0].g_bank[5].entry0[2]`` and 422.5 ps at
``u_core_regs.init_data_lo[5]`` (release 1.1: 383.5 and 420.3 ps). In
release 1.2 the eight trunk taps no longer bring their registers to one mean
arrival: ``clk_tap_2_0``'s registers average 413.8 ps, 21 ps after the tile's
mean, and every top register more than 18 ps late hangs on it, while taps
6_0 and 0_0 average 383 to 384 ps. Tap 2_0 is late because its trunk branch
``clk_trunk_2_1`` arrives 8.7 ps after its sibling, its trim buffer was sized
on placement parasitics, and the routed balance moved bank 2's loop gates up
onto the tap net, which put 7 fF more on it and doubled its output slew
(18.4 ps against 9 to 10 ps at the other taps). No routed step trims the
taps. Moving each tap's registers onto the mean by hand, arithmetic on the
present arrivals and not a layout run, gives about 25 ps.

*Register power.* Internal power rose 0.336 mW and switching 0.082 mW, and
2,462 flops that placement repair sized up to SDFHx4 account for 0.42 mW of
it (365 SDFHx4 in release 1.1, 2,614 in release 1.2). An SDFHx4 draws about
40% more energy on a clock edge than an SDFHx1 and has 0.626 fF on its clock
pin against 0.477 fF. With no placer buffers kept, the repair sized the flops
up to drive their loads (1.43 loads on QN on average before, 4.07 after),
where release 1.1 had a buffer behind them. The clock and data toggle rates
are the same in both activity files, and the clock slew at unchanged flops
rose by 0.5 ps. Barring SDFHx3 and SDFHx4 in repair would take most of it
back, at a cost in buffers and setup that was not estimated.

Release 1.3's top shows the same: its CCLK skew is 47.5 ps (finish stage, SS).
Neither fix was tried in release 1.3.

6 Earlier releases
==================

The settings, the stage template and the two stage scripts that changed
(the routed balance and the last stage) were run again on the earlier
releases. ``make eco`` redid release 1.0's top from global placement to its
final database and release 1.1's top timing and GDS, and ``make r12`` redid
release 1.2's stages. Every final DEF, netlist, SPEF and GDS equalled the
shipped one byte for byte; release 1.2's last stage gave the same database,
so its final stage was not redone. Release 1.0's floorplan database was
also equal.

After the release run, ``make eco r12`` ran in its build folder (the clean
checkout of ``35f9eac``), and the same targets ran in a clean checkout of
release 1.2's commit ``8c258a1`` with a build folder of its own. The final
DEF, netlist, GDS and the SPEF of each corner, and the floorplan database,
of release 1.0's partition and top, release 1.1's partition and top and
release 1.2's top were equal byte for byte in the two folders (35 files,
compared by MD5).

7 Not done
==========

- Neither cause of section 5 was fixed. Release 1.3's CCLK skew is 47.5 ps
  and its registers were sized as release 1.2's were.
- The route stage's balance (a released script) still keeps a step that
  made a sink worse and counts a step's gain without the wire after the
  buffer. The routed balance mends what it leaves, but only on the routed
  database.
- The routed balance counts a delay buffer at 18 ps. Bank 5's upper SRAM gate
  got three for 60.1 ps and ended 12.8 ps early, inside the 14 ps goal but
  the worst SRAM pin of the tile.
- The take-out of hold buffers counts each at 20 ps and trusts the last
  stage's own timing, which read one scan pair 3.5 ps better than the finish
  stage's. The 12 ps mend covers that pair; no path was checked one by one.
- The layout tool's own clock arrivals at gated sinks were not compared with
  the flat timing again; the tree stage's balance of the SRAM gates rests on
  them.
- The partition's replay SRAM was not gated (design plan, section 12.9, a
  saving of about 9 mW for the tile).
- R1 to R3 were not signed off; their figures are the flow's.
- The synthesis netlist changed far beyond the patch's cells (section 1); the
  causes in the synthesis run were not looked at.
- The rules of ``flow/r13.mk`` that copy and patch the sources and
  synthesize the top repeat those of ``flow/eco.mk`` for the partition in
  shape (26 lines), and ``scripts/sram_gate_timing.tcl`` opens the design
  with the same six lines as ``flow/top_timing.tcl``. A make template for a
  patched release, as the stage rules have, was not written.
- ``make handoff-1.2`` copies the current documents into release 1.2's
  folder, so its integration notes, hold buffers and skew schedule carry
  release 1.3's figures (integration notes, section 5).
