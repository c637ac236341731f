===============================================================================
Gipping-SMI project checks
===============================================================================

1 Checks
========

The project's own checks measure the targets of the Gipping-SMI design plan
that the sign-off command does not. Each check prints its figures and one
PASS or FAIL line for each item, ends with a verdict line, and exits non-zero
on any miss. A missing input, a report without the expected section, a line
that cannot be parsed, a crash or a run that ends before its verdict is a
failure. A target that cannot be measured yet, because a level is not
routed, is a failure with its reason, and the figure of the latest stage is
then printed as information only. Figures are written to
``build/checks/NAME.txt`` as lines of a name and a value.

The following table lists the checks. Levels are the partition ``smi_port``
and the top level ``gipping_smi``. ``make checks`` runs all of them, each to
its end.

================================== ===================================== ==================== ====================================
Command                            Measures                              Limit                Script
================================== ===================================== ==================== ====================================
``make check-scan-shift-LEVEL``    every scan chain shifts its input     exact, every bit     ``scripts/scan_shift.py``
                                   through, delayed by its length
``make check-reset-x``             no control output unknown after each  no unknown cycle     ``scripts/reset_x_tb.sv``
                                   domain's reset, RTL in four states
``make check-flat-timing``         setup at SS and hold at FF across     slack at least 0     ``scripts/flat_timing.tcl``
                                   both levels, flat
``make check-clocks``              CCLK and each RXCLK insertion delay   CCLK 600 and 100 ps, ``scripts/check_clocks.tcl``
                                   and skew at SS, flat                  RXCLK 350 and 80 ps
``make check-skew-schedule``       offset of every SRAM clock pin and    within 20 ps         ``scripts/check_skew_schedule.tcl``
                                   forwarding-loop register against the
                                   skew schedule at SS, flat
``make check-hold-buffers``        hold buffer area over standard-cell   under 10%            ``scripts/check_hold_buffers.tcl``
                                   area, each level
``make check-slvt``                SLVT cells over all cells, each level at most 25%          ``scripts/check_slvt.tcl``
``make check-utilization``         starting utilization of each level,   54% +-1 point,       ``scripts/check_utilization.tcl``
                                   channels between partitions           channels 12 um
``make check-grid-vias``           supply-grid M4 shapes whose height    none                 ``scripts/check_grid_vias.tcl``
                                   is an even multiple of the minimum
                                   width (rule M4.W.3), each level
``make check-views``               partition's SS and FF views against   within 5 ps at every ``scripts/compare_views.tcl``
                                   its flat timing, every port           port
================================== ===================================== ==================== ====================================

Release 1.1's layouts are checked by ``make eco-checks``, which runs every
check above on them (``BUILD=build/eco``) and two checks of the patch. The
following table lists those two.

================================== ===================================== ==================== ====================================
Command                            Measures                              Limit                Script
================================== ===================================== ==================== ====================================
``make check-eco-area``            standard-cell area that the patch     2% (the patch's      ``scripts/eco_area.tcl``,
                                   adds to the partition, and its final  written estimate)    ``scripts/eco_area.py``
                                   density beside it
``make check-eco-top``             the patched top's DEF, netlist and    equal                ``flow/eco.mk``
                                   parasitics against release 1.0's
================================== ===================================== ==================== ====================================

2 Methods
=========

2.1 Scan shift
--------------

The level's netlist (``final.v`` once routed, else ``placed.v``) is simulated
in shift mode: ``scan_en`` and ``test_mode`` are 1, every clock runs at 10 ns
in phase, the resets are released and all other inputs are 0. The top level
is simulated with the partition's netlist in its four copies, so that all 80
chains are flushed, with tile bits 12n to 12n + 11 taken from the partition's
stitch report. Cell models are made from the slow Liberty of every flavour by
Yosys, which leaves out the clock gate, so ``scripts/clock_gate_cells.v``
models it. Fill and tap cells get empty modules, and a cell without a model
fails the check.

Every chain receives a random bit stream for its length plus 160 cycles. The
simulation runs in four states from unknown, so a broken or unclocked flop
shows as a wrong or unknown bit. For a chain of length L, the output in each
cycle from L on must equal the input of L cycles before, inverted when L is
odd, because every scan flop has only an inverted output (QN) and each chain
is stitched from QN to SI. On a miss, the delay and polarity that best fit
the output are printed.

2.2 Four-state reset
--------------------

The RTL tile is simulated in four states from unknown. Every port receives
its own transmit beats (beats that are still unknown are replaced by zeros),
so each link runs through LINK_INIT to RUN. All domains start in reset and
are released one after the other. Then the links run through their quiet
time, and ``crst_n``, each ``rxn_rst_n`` and ``hresetn`` are pulsed alone,
the last in the middle of a bus read. The following table gives the judged
outputs. Each is judged on every edge of its clock, from a settling time after
the first release of its domain's reset to the end, through every later
reset.

============================================ ======= ================
Output                                       Clock   Judged from
============================================ ======= ================
``hreadyout``, ``hresp``                     hclk    1 cycle
``tx0_data`` to ``tx3_data``                 cclk    32 cycles
``req_valid`` and ``stat_*`` of each copy    cclk    8 cycles
============================================ ======= ================

Note that ``if`` and ``case`` take an unknown condition as false in RTL
simulation, so a register that lacks a reset can be hidden where it is used
only as a condition. The scan shift simulation of the netlists does not have
this gap for the chains.

2.3 Flat timing
---------------

The top's netlist and the partition's netlist are linked flat in the layout
tool's timer, and each copy's parasitics are read with ``read_spef -path``.
The open timer was not used, because it keeps only the last parasitics file
that it reads. Each corner is timed in a session of its own, and setup and
hold are judged at both. The tile's functional
constraints are read, and the partition's own crossing exceptions are
restated on each copy's names: the synchronizer first stages (800 ps, no
hold), the elastic buffer words (1000 ps, no hold), and the raw resets through
each copy's reset pins (1000 ps at the top and 500 ps inside, 1500 ps
together). Setup is reported at SS and hold at FF. Until the top is routed,
its clocks have no tree, so every clock is taken as ideal, and the check
fails for the level without parasitics.

2.4 Clock targets
-----------------

Arrivals are taken at every rising-edge register clock pin of each clock, at
SS, midway between the early and late derated values, so that on-chip
variation is not counted as skew. Insertion delay is the largest arrival and
skew the spread. Macro clock pins are reported but not counted, since the
tree builder balances the flops only. No scheduled offset is planned, so none
is removed. Until the top is routed, every clock fails for want of the top's
tree, and the partition's own trees are measured alone from its pins and
printed as information.

2.5 Hold buffers
----------------

The hold repair names every buffer it inserts ``hold`` followed by a number,
and only the clock tree and routing stages run it. The area of these cells is
compared with the area of all standard cells of the level, without fill,
taps, macros and partitions. Only the final database is judged.

2.6 SLVT share
--------------

Cells whose name ends in ``_SL`` are counted over all standard cells of the
level, without fill, taps, macros and partitions. A cell of no known flavour
fails the check. Only the final database is judged.

2.7 Utilization and channels
----------------------------

Utilization is the area of a level's standard cells (already swapped for
their scan twins) and macros over its core area, less the partitions'
footprints at the top, as the design plan defines it. Taps are left out and
reported with the rest. It is read from each level's floorplan database and
must lie within one point of 54%, which allows for whole rows and sites. The
channels are the gaps between the facing edges of neighbouring partitions in
the top's placed database. Each must be at most 12 um wide, the neighbours
must face each other, and no macro may stand in a channel.

2.8 Skew schedule
-----------------

The offset of every SRAM clock pin and forwarding-loop register is its CCLK
arrival, taken as in section 2.4, less the mean arrival of all other CCLK
registers of the flat tile. It must match the offset that the table of the
Gipping-SMI skew schedule, section 3, gives for the sink, or 0 ps where no row
names it. The check reads that table from the document itself, and the
candidate sinks, the reference and the limits are given there. Until the top
is routed, the partition's SRAM is measured alone against the partition's own
registers and printed as information.

2.9 Supply-grid M4 heights
--------------------------

Rule M4.W.3 of the kit's deck forbids an M4 shape whose height is an even
multiple of the minimum width (48 to 480 nm). The sign-off deck reads only
some windows of a large die, so the check counts, in each level's latest
database, every M4 shape of the supply nets and every M4 enclosure of their
vias with such a height. It also fails on a technology via or a routing rule
that would give signal wiring such a height.

2.10 Partition views
--------------------

The routed partition is timed flat with the constraints that its views are
written with, and each port's earliest and latest arrival (outputs) or
required time (inputs) is read from its clock pin. A one-instance wrapper of
the view is then timed with the same clocks, loads, slews and derates. Every
port must agree within 5 ps at SS and at FF. Ports that neither times and
ports under path-delay bounds are named and left out.

3 Failing cases
===============

Each check is seen to fail on a bad input. ``make test-checks`` runs every
case and passes only when each check fails as its case expects, with the lines
given in ``tests/cases/NAME/expected.txt``. The following table lists the
cases.

======================== =====================================================
Check                    Case
======================== =====================================================
scan shift               partition netlist with one SI tied low inside a chain
four-state reset         receive checker whose link-up flag resets to unknown
flat timing              build folder without the partition's netlist
clock targets            routed partition without its parasitics
skew schedule            schedule rows with 200 ps on sinks that do not exist,
                         an offset on ordinary registers and an offset that is
                         not a number
hold buffers             hold buffers worth 8% of the cell area added
SLVT share               every cell of the partition swapped to SLVT
utilization              east partition moved 6 um east
grid vias                one supply via with an M4 enclosure 96 nm tall added
                         to the routed partition
partition views          the slow view held against the fast corner
patch area               a limit of 0.5% (``make test-check-eco-area``)
======================== =====================================================

The patch stage checks itself: after routing, the patched partition is
simulated against the patched netlist on random and biased words and must
agree at every sink. That compare found 22 and then 62 differing sinks in a
first form of the stage (release 1.1 record, section 3). ``make
eco-frozen-check`` fails when the committed frozen table differs from the one
that the patch's change record gives; it failed on a copy of the table with
one removed register left out.
