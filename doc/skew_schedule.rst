===============================================================================
Gipping-SMI skew schedule
===============================================================================

1 Offsets
=========

The CCLK tree of the tile is balanced to one insertion target across both
levels, since the top delivers ``cclk`` to each partition pin earlier by the
partition's own tree latency (design plan, section 6.2). A scheduled offset is
a deliberate difference from that target at one clock sink. A late offset
lends time to the paths that end at the sink and takes it from the paths that
start there, and an early offset does the reverse. The design plan, section
6.5, allows offsets only on the candidate sinks of section 2, each with a
written reason in this schedule, and only where a placed path report or a
fast-corner hold run calls for one.

1.1 Measurement
---------------

The offset of a sink is its clock arrival minus the reference arrival. Both
are taken at SS in the flat tile, that is the routed top and the routed
partition in its four copies, each level with its own parasitics. The arrival
at a clock pin is taken midway between its early and late derated values,
so that the on-chip variation derate, which is larger on the SRAM views than
on the standard cells, does not show as an offset.

The reference is the mean arrival over every rising-edge CCLK register clock
pin of the flat tile, except the candidate sinks of section 2, whether they
are scheduled or not. Because every partition tree is built to the top's
target, one mean serves the whole tile, and leaving the candidates out keeps a
scheduled offset from moving its own reference. The means of the top's own
registers and of each partition copy are printed beside it for diagnosis.

1.2 Limits
----------

The following table gives the limits. An offset can be early (negative) or
late (positive).

================================================ ==========================
Item                                             Limit
================================================ ==========================
scheduled offset of a sink, either sign          at most 150 ps
routed offset against the scheduled offset       within 20 ps
reason                                           required on every row
================================================ ==========================

A candidate sink that no row names is scheduled at 0 ps and must meet the
same match. Note that the match is tighter than the CCLK skew limit of the
design plan, section 6.1, so a candidate at the edge of a tree that meets its
skew limit can still miss the schedule.

2 Candidate sinks
=================

Offsets are allowed on the SRAM clock pins and on the registers of the
forwarding loop in ``bank_rmw``, which stands in each of the eight banks. The
following table gives the candidates with their names in the flat netlist.
Register names carry the bit and the synthesis suffix, for example
``u_bank3.u_rmw.result_value[12]$_DFF_P_/CLK``.

================================================== ======= ====================================
Sinks                                              Count   Role
================================================== ======= ====================================
``u_bank*.u_rmw.u_sram*.u_macro/clk``              16      counter SRAMs (``fakeram_256x64``)
``u_port*/u_tx.u_replay.u_sram.u_macro/clk``       4       replay SRAMs (``fakeram7_128x64``)
``u_bank*.u_rmw.result_value*/CLK``                8 x 57  loop, sum fed back to the select
``u_bank*.u_rmw.result_uncorrectable*/CLK``        8 x 1   loop, status flag fed back
``u_bank*.u_rmw.result_status*/CLK``               8 x 2   response status, captured from the
                                                           fed-back flag
``u_bank*.u_rmw.s4_forward*/CLK``                  8 x 1   select of the operand and status
``u_bank*.u_rmw.s4_value*/CLK``                    8 x 57  operand when not forwarded
``u_bank*.u_rmw.s4_addend*/CLK``                   8 x 57  addend, zeroed from the fed-back
                                                           flag
``u_bank*.u_rmw.s4_status*/CLK``                   8 x 2   status when not forwarded
================================================== ======= ====================================

The loop itself is ``result_value`` and ``result_uncorrectable``, each of
which captures its own output through the select and the adder in one cycle.
Every other register that launches or captures a path of the loop is a
candidate too: the S4 operand registers that enter the select and the adder,
``result_status`` behind the status select, and ``s4_addend``, which captures
``result_uncorrectable`` through the addend zeroing of a forwarded INC. An
offset on the loop can then be shared between the loop and its entry paths.

``rsp_port``, ``rsp_tag`` and ``s5_flip`` are clocked by the same gated clock
(``u_gate_result``) but only carry S4 values on, so they are not candidates.
An offset on the result registers must therefore be built below the point
where their clock branches off from these three. ``s4_op``, ``s4_init``,
``s4_port``, ``s4_tag`` and ``s4_flip`` reach no register of the loop, and
``s4_valid`` only enables the gate.

From release 1.3 on, each counter SRAM's clock pin stands behind its own
clock gate, ``u_bank*.u_rmw.u_gate_sram0.u_icg`` for ``u_sram0`` and
``u_gate_sram1.u_icg`` for ``u_sram1``, whose enable is the register that
drives the SRAM's chip enable. The gate's output drives only the SRAM pin, so
the pin's arrival is the gate's clock input plus the gate's own delay and
about 45 um of wire up the SRAM's pin channel. The SRAM pins stay the
candidates; the gates are their handles in the balance of section 3.2.

From release 1.4 on, each partition's replay SRAM clock pin also stands
behind its own clock gate, ``u_tx.u_replay.u_gate_sram.u_icg``, enabled by
the SRAM's chip enable. The partition's tree stage puts the gate where the
SRAM's own leaf buffer stood, one level further up the tree, so that the
gate's delay takes the place of two buffer delays (design plan, section
13.3). The replay SRAM pins stay the candidates.

3 Schedule
==========

Each row gives one pattern of sinks as the flat netlist names them, in double
back quotes, with ``*`` and ``?`` as the only wildcards (brackets stand for
themselves). The offset is in ps. A reason may go on over further lines whose
first two cells are empty. Every sink that a row matches must be a candidate
of section 2, and no sink may be matched by two rows.

No offset is scheduled, so the table below has no row, and the check holds
every candidate sink to 0 ps, within the 20 ps match of section 1.2. The
following table is the schedule that the check reads.

================================================== =========== ===============================
Sinks                                              Offset (ps) Reason
================================================== =========== ===============================
================================================== =========== ===============================

3.1 Reasons
-----------

An offset is worth its risk only where the paths on one side of a sink lack
slack that the other side can give. The worst paths into and out of every
candidate were reported on the routed tile of layout v12, flat with every
level's parasitics, setup at SS and hold at FF (functional paths). The
following table gives the worst of each group, in ps.

========================= ========== ========== ========== ========== ===============
Group                     Setup into Setup out  Hold into  Hold out   Offset
========================= ========== ========== ========== ========== ===============
Counter SRAMs (16)        558.6      593.1      15.2       185.5      0
Replay SRAMs (4)          347.2      545.4      29.3       191.7      0
Loop registers (8 banks)  137.0      23.2       22.8       30.9       0
========================= ========== ========== ========== ========== ===============

The known risk of the design plan, the bank read through the macro mux into
``read_code`` and the encoded write data back into the SRAMs, does not bind
on the routed tile: the read has 593 ps or more and the encoded write-back
90.8 ps or more. Inside the loop the worst setup is 115.3 ps (bank 1). The
tightest path of a group is the exit of bank 7's ``result_value`` into the
init requester's ``init_data_hi`` at 23.2 ps, which a late offset on the loop
would shorten. Hold into the counter SRAMs is 15.2 ps at worst, which an early
offset would shorten. No group has a side short of slack that the other side
could feed, so every candidate is scheduled at 0 ps and balanced to the
reference.

3.2 Balance
-----------

The top's clock tree balances the candidates by script (``balance_sinks``
in the layout scripts). Each SRAM clock buffer and each forwarding-loop clock
gate, with the gate's region copies as one group, is moved up its tree one
level at a time while that brings its sinks nearer the register mean at SS,
and takes delay buffers ahead of it while they are early. It runs once after
the SRAM clock pins are hooked to the tree, on placement parasitics, and once
on the global routes, because the routes put these sinks up to 15 ps from the
placement estimate.

Release 1.2's top adds a stage on the routed top. The routed top is timed
flat at SS, as the check of section 4 times it, and each SRAM buffer and each
gate copy whose furthest sink lies more than 9 ps from the mean of every
``cclk`` register is moved up past the buffer ahead of it, or gets a delay
buffer ahead of it, where that brings its furthest sink nearer. The layout
tool's own arrivals at the gated bank registers were up to 38 ps off the flat
timing, so the stage does not use them.

In release 1.3 no SRAM clock pin is on ``cclk`` when the tree is built, so
the tree makes no SRAM buffers. Each SRAM's gate is a handle of the balance
in their place, as a loop gate is: its clock input moves up past the buffer
ahead of it, or takes delay buffers, while that brings its SRAM pin nearer
the mean. The routed stage takes as many delay buffers as bring a group's
furthest sink nearest the mean, since the route stage's balance had left
bank 5's upper SRAM gate on the tap net, 60.1 ps early.

Release 1.4's settings keep every balance from moving a cell onto a trunk
tap's net, have the route stage's balance take back a step that leaves its
group further off, and have the routed stage trim a trunk tap whose
registers' mean lies more than 9 ps from the tile's mean, by taking out or
adding the delay buffer ahead of it, before it balances the groups under
that tap (design plan, section 13.8).

3.3 Routed figures
------------------

The following table gives the routed offsets of the candidates at SS, flat,
on release 1.5's layouts, from ``make r15-checks``, with the tile's CCLK
figures from ``check-clocks`` beside them. With no offset scheduled, the
skew over the tile is the skew with the offsets removed. The goal of
releases 1.4 and 1.5 is a match within 14 ps in every group, and a CCLK
skew of at most 36.8 ps.

=============================== =========== ============= ============= ==============
Group                           Scheduled   Release 1.4   Release 1.5   Limit
=============================== =========== ============= ============= ==============
top SRAM clock pins (16)        0 ps        +8.3 ps       +7.9 ps       within 20 ps
partition SRAM clock pins (4)   0 ps        -10.8 ps      -3.1 ps       within 20 ps
``result_value``                0 ps        +9.8 ps       +10.4 ps      within 20 ps
``result_uncorrectable``        0 ps        +8.7 ps       +10.2 ps      within 20 ps
``result_status``               0 ps        +9.7 ps       +10.2 ps      within 20 ps
``s4_forward``                  0 ps        +6.6 ps       +10.6 ps      within 20 ps
``s4_value``                    0 ps        -7.6 ps       +11.0 ps      within 20 ps
``s4_addend``                   0 ps        -7.3 ps       +11.0 ps      within 20 ps
``s4_status``                   0 ps        -7.4 ps       +10.2 ps      within 20 ps
CCLK skew over the tile         --          36.1 ps       33.2 ps       100 ps
CCLK insertion                  --          421.8 ps      424.4 ps      600 ps
=============================== =========== ============= ============= ==============

The worst top SRAM pin is ``u_bank5.u_rmw.u_sram0`` and the worst replay
SRAM pin that of ``u_port0``. The routed balance took the delay buffer
ahead of tap 4_0 out, 10.2 ps late on the flat SS timing. The tile's mean
CCLK arrival is 407.9 ps. The tile's CCLK skew was 36.8 ps in release 1.1,
49.5 ps in release 1.2, 47.5 ps in release 1.3 and 36.1 ps in release 1.4.

4 Check
=======

``make check-skew-schedule`` runs ``scripts/check_skew_schedule.tcl`` in
the layout tool's timer on the latest netlists and parasitics of both levels, reads the table
of section 3 from this document, and prints the reference, one PASS or FAIL
line for each group of sinks with its worst sink and offset, and a verdict
line (``check_skew_schedule: all passed`` or ``N FAILED``). Sinks are grouped
by the rows of section 2, and the sinks of a schedule row form a group of
their own. The check fails when:

- a level is not routed and extracted, so that the tree is not built;
- a line of the schedule table cannot be parsed;
- a row's offset is over its limit, or its pattern matches no pin;
- a row matches a pin that is not a candidate, or a sink already matched;
- a candidate group is missing from a bank, or a sink is not clocked by
  ``cclk``;
- an arrival is missing;
- a sink is off its scheduled offset by more than the match of section 1.2.

Until the top is routed, the partition is measured alone from its pins. Its
SRAM offset is then printed as information, and the check fails for want of
the top's tree. The make variable ``SKEW_SCHEDULE`` names another file to
read the table from, which ``make test-check-skew-schedule`` uses for its
failing case.
