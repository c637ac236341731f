===============================================================================
Gipping-SMI release 1.1: functional patch of the lane search
===============================================================================

1 Patch
=======

Release 1.1 changes the lane search of the port partition (interface
specification, section 4.3; design review V4 and L1 to L5) and the reset
gating of one assertion in ``core_regs``. It is put into the routed partition
of release 1.0 as a functional patch, and the top level of release 1.0 is not
laid out again. ``make eco`` builds it from release 1.0's databases.

The stage (``flow/eco/eco.tcl``, ``flow/eco/eco_patch.py``) synthesizes the
patched RTL (``eco/rtl_lane_search.patch``, applied to a copy of the RTL in the
build folder), simulates the routed netlist and the new one on the same
random and biased words at their common sources (ports, registers, macro
outputs, paired by name), and takes every sink (register D, clock gate enable,
macro input, output port) whose signature differs, and every register and
clock gate of ``u_align``, as changed. Each changed sink gets its whole cone
copied from the new netlist. The old cones that nothing reads any more are
swept. The new cells are placed at the mean of their neighbours and legalized
with every cell of release 1.0 locked, which stays so through repair,
antennas and fill. Each new register is clocked from the leaf of its nearest
register of the same clock whose leaf holds fewer than 32 sinks, and goes
into the scan chain just ahead of that register. Only the nets whose pins
changed are routed again. Repair may size and buffer new cells and buffer
nets, but moves and sizes no old cell and leaves the clock tree alone. The
routed database is then simulated against the new netlist once more, and the
stage fails unless every sink agrees. The scan chains are traced again from
the ports.

The following table gives the patch as the stage and the sign-off counted it
(``edits.rpt``, ``eco_changes.txt``, sign-off of ``smi_port-eco``).

============================================== ========
Item                                           Count
============================================== ========
Sinks compared                                 5,711
Sinks changed or rebuilt                       570
Logic cells added (the new cones)              2,075
Registers added / removed                      87 / 4
Dead cells swept                               1,913
Repair buffers added (hold / slew)             48 / 3
Start cells moved or resized                   0
Cells added / removed (sign-off ``frozen``)    2,213 / 1,917
Nets rerouted (sign-off ``frozen``)            5,823
Sinks that differ after routing                0
============================================== ========

The RTL change was estimated at about 200 added cells in its second
version, and that version synthesized to 204 more cells than release 1.0.
The third and fourth versions added the aligned IDLE check, the second
memory entry and the end of the stride, and the patched partition
synthesizes to 12,374 cells against 12,020 (+354, of which 83 registers
net). The sign-off goals were set from the patch stage's own counts of the
third version: at most 2,300 cells added and a net growth of at most 300. The
fourth version's patch adds 2,213 and grows by 296, so both hold, the second
with little room. The standard-cell area grew by 1.5 % (``make
check-eco-area``, limit 2 %), and the routed wire by 16 % (82,175 to 95,575
um), because the new cells stand where the locked placement has room.

2 Timing, clocks and drop
=========================

The following table gives the partition's worst slack by mode and corner in
the sign-off of release 1.0 (its release record) and of release 1.1
(``signoff run signoff/smi_port_eco.toml``, section 5).

====== ====== =================== ===================
Mode   Corner Setup, 1.0 / 1.1    Hold, 1.0 / 1.1
====== ====== =================== ===================
func   SS     +25.3 / +26.6 ps    +17.5 / +20.0 ps
func   TT     +119.0 / +120.0 ps  +17.2 / +19.2 ps
func   FF     +164.3 / +163.9 ps  +11.7 / +12.3 ps
shift  SS     +264.7 / +229.0 ps  +17.5 / +20.0 ps
shift  TT     +495.5 / +474.3 ps  +17.2 / +19.2 ps
shift  FF     +617.9 / +604.0 ps  +11.7 / +12.3 ps
====== ====== =================== ===================

At the partition's own final report the cclk tree went from 10.6 to 15.0 ps
of skew at SS and from 147.8 to 153.6 ps of largest insertion, and the largest
clock pin slew from 38.5 to 50.3 ps. IR drop is 0.63 % in both. The top's
netlist, DEF and parasitics are release 1.0's files (``make check-eco-top``),
and its timing with the patched partition's views is unchanged: setup
+49.8 ps at SS and hold +1.5 ps at FF on registers and macros.

The top's sign-off (``signoff run signoff/gipping_smi_eco.toml``) gives the
same worst slack as release 1.0's in every mode and corner, but for setup
at FF in the functional mode (+440.0 ps to +438.7 ps): setup +49.8 ps at SS
and hold +1.5 ps at FF. IR drop is 1.83 % (1.83 % in release 1.0). The power
of the tile came out at 138.2 mW, against 143.2 mW in release 1.0, because
the workload run of the sign-off list now also holds seven other runs, so the
activity is averaged over a different window.

The following table gives the tile's figures from ``make checks`` on release
1.0's layouts (README of release 1.0) and ``make eco-checks`` on release 1.1's.

=================================== ======================= =======================
Figure                              Release 1.0             Release 1.1
=================================== ======================= =======================
flat setup at SS / hold at FF       +34.5 / +5.9 ps         +34.5 / +5.9 ps
partition views against flat        0.66 / 0.37 ps          0.66 / 0.36 ps
cclk insertion / skew at SS         420.3 / 36.8 ps         420.3 / 36.8 ps
rxclk insertion / skew at SS        120.2 / 9.3 ps          122.2 / 8.4 ps
skew schedule, worst of 20 ps       20.0 ps                 20.0 ps
hold buffers, partition / top       5.83 / 5.68 %           5.84 / 5.68 %
SLVT share, partition / top         3.96 / 12.58 %          3.82 / 12.58 %
longest partition scan chain        442 flops               502 flops
=================================== ======================= =======================

3 What failed on the way
========================

* The first form of the stage reused any net of the routed database whose
  signature equalled a new net's. After routing, the second compare found 22
  and then 62 sinks that differed. Nets of rare functions (wide compares,
  long products) had all-zero signatures on random words and were taken for
  one another, for example a reorder buffer tag compare for a new search
  term. Biased patterns and a floor on the signature's ones did not remove
  it, so no net is reused by signature any more and each changed cone is
  copied whole. The patch grew from 753 to 2,075 cells, and sweeping the old
  cones removes about as many.
* Each new register first took the clock leaf of its nearest register, and one
  leaf took 91 sinks: cclk skew 35.6 ps and a clock pin slew of 110.8 ps at the
  partition's final report. A leaf now takes no more than 31 sinks, the
  fullest leaf of the tree builder having 36.
* Repair moved 14 start cells by up to 0.4 um off crowded supply rails, which
  the frozen check reported. The start cells now stay locked until the
  database is written, and repair moves no cell.
* A frozen table for the top cannot start from the top's DEF, since the
  patched top's DEF is that same file. It starts from the routed netlist of
  release 1.0, and ``make check-eco-top`` compares the DEF, netlist and
  parasitics file for file.
* Twice the release 1.0 stages were redone, because an input that every stage
  stamps changed: the partition's GDS carried new time stamps after it was
  merged again, and a new proc went into the layout hooks that every stage
  reads. Every redone stage gave the same DEF, netlist, parasitics and views
  byte for byte. The GDS is now written without time stamps, and the patch's
  hooks stand in a file of their own.
* The search itself took four versions (design review, L1 to L5). The second
  bounded the sequence number copy of L2. The third added the aligned IDLE
  check and a memory of two failed offsets. A per-lane verdict from the IDLE
  check was tried as the next step, but marker payloads on several lanes end
  their false alignments by the CRC before any IDLE is checked, so it was not
  kept. The model of the search then found that the second and third could
  search forever on a single copy (L5), which the fourth fixes.

4 Not done
==========

The marker payload run (``make eco-bench-lane-payload``) fails and stands in
signoff/pending. The patch was not tried on the top's own logic, which it
does not change. The partition's new cones were copied whole, so the patch is
larger than a patch that reuses proven-equal nets would be; no equivalence
proof was used to choose the nets to reuse.

5 Sign-off
==========

Both levels were signed off on the patched layouts with ``--record``, which
wrote their rows of runs/signoff.csv. The following lines are from those
runs.

::

    SIGNOFF PASS smi_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 1917 changes
            note: clock_tree: frozen.except allows 91 changes
    PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20)
    SIGNOFF PASS gipping_smi-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed (28 of 30, 17 of 20)
    PASS  goals        13 of 13 items passed

Release 1.1 is commit 3459d78. ``make signoff`` ran once on a clean checkout
of it, whose build folder held release 1.0's layouts as ``make`` builds them:
it applied the patch (the same counts as above, and the compare after
routing agreed at all 5,711 sinks), signed off both levels and ran ``make
eco-checks``, in 4,455 s. The figures equal those of the runs with
``--record``, as the record check of each run confirms. Lines from its log:

::

    eco: 2075 cells and 87 registers added, 4 registers removed, 1913 dead cells swept
    eco_patch: the netlists agree at all 5711 sinks
    eco: the frozen table matches the patch's change record
    PASS  record       105 of 105 items passed, 0 s
    SIGNOFF PASS smi_port-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2988 s
    SIGNOFF PASS gipping_smi-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    scan_shift: all 12 chains passed
    scan_shift: all 80 chains passed
    flat_timing: all passed
    check_skew_schedule: all passed
    check_eco_area: all passed
    check_eco_top: all passed

Lock is not applicable in a clone, which holds no locked files to compare;
``signoff lock`` in the repository gives LOCK PASS.

6 Release summary
=================

Release 1.1 is commit 3459d78, and no tag is set on it. Release 1.0's lane
search could stay unaligned with an IDLE every 4, 7 or 8 frames (design
review V4, 100 of 576 faults lost in the lane spacing run) and could settle
on a copy of a marker in ordinary traffic (L2), which chip integration cannot
accept. The rules of the new search stand in the interface specification,
section 4.3, and its model in the protocol models.

In the patched search the lanes are ordered by their read pointers with six
pair subtractors. A lane with an older count strides a frame a cycle until it
catches up with the writer, so it leaves no backlog, and no fill figure
enters the match. Every IDLE read while aligned must show the four markers
with one count, and the lane offsets of the last two failed alignments are
refused once each in the next search. The two-cycle assertion of
``core_regs`` judges only samples taken after a reset, and still fires on
its failing case (``make eco-test-init-command``).

The released RTL and bench are unchanged. The RTL and bench changes are
patches in ``eco/`` that ``make eco`` applies to a copy in the build folder.
The scripts of release 1.0's stages are unchanged but for the GDS merge,
which writes no time stamps. ``make`` still rebuilds release 1.0's databases.
While release 1.1 was made, the partition's whole flow and the top's stages
from floorplan to clock tree and its finish were redone and gave the same
DEF, netlist, parasitics and views byte for byte (section 3), and the top's
routing stage was not redone. The patched partition is proven equal to the
new netlist at every sink by simulation in the patch stage and by
equivalence at sign-off. The top is release 1.0's file for file, timed with
the patched partition's views and merged with its GDS.

6.1 Sign-off and hand-off
-------------------------

The clean checkout's ``make signoff`` of section 5 took 74 minutes. ``make
handoff``, which then built release 1.1's views into ``build/handoff``, and
``make handoff-readback`` (12 of 12 cases) passed on the same layouts in the
working tree. Release 1.1's hand-off now builds with ``make handoff-1.1``
into ``build/handoff_1.1`` (manifest ``release 1.1``), and ``make
signoff-1.1`` signs off its layouts again.

6.2 Open at release
-------------------

``bench_lane_payload`` stood in signoff/pending. With payloads that repeat
the next IDLE's markers on three lanes, one of them a frame late, the number
of false alignments in one recovery has no bound, and 2 of 28 faults never
recover at full size. Three designs were tried (section 3). The interface
specification, section 4.3, states the bound that holds and where it does
not.
