===============================================================================
Top level sign-off runs
===============================================================================

1 First run (v6)
================

The first whole sign-off run of the top level was made on layout v6 of
route_gipping_smi_second.rst, whose route still held 1,053 violations, with
the routed partition of the same build (which passed its own whole run in
this build, ``SIGNOFF PASS smi_port: 28 passed``). It was stopped after
22 checks, before drc, mutants, goals, levels and record, once layout v10
was ready. It passed 15 and failed 7:

- crossings: ``415 crossings with no [[crossing]] entry`` (the hclk to cclk
  register handshake) and ``crst_n reaches u_port0.crst_n, which is no
  flip-flop``.
- lvs: ``214 shorts`` and equiv: the route's shorts, and
  ``16 of 1892 macro inputs differ from the synthesised netlist:
  u_bank7.u_rmw.u_sram1.u_macro/clk`` and the other fifteen SRAMs.
- rtl: the same sixteen SRAM clock pins, and 984 registers undecided behind
  them.
- electrical: ``14 pins over; worst rebuffer1852/A 0.4323 ns (at most 0.32)``.
- slack: ``setup/func/SS: -0.16762 ns``, slot heads into a bank's first
  stage, and hold misses of up to 14 ps at FF on scan paths.
- power and ir: ``the workload test=workload fails on the final netlist``,
  because the SRAMs' clock pins hung on gated leaves of the clock tree.

The SRAM clock, the crossings and the route were mended before the second
run (flow commits 71fd45a, 3406b86 and 33a57e9).

2 Second run (v10)
==================

The second whole run was made on layout v10 (commit 33a57e9, RTL of commit
55914fd), routed with no violation. The following table gives the checks that
it failed, with the report's lines. Every other check that ran passed, slack
at every mode and corner, equivalence to the synthesized netlist and to the
RTL, LVS, gate-level simulation, clocks and power among them.

============ ====================================================================
Check        Report
============ ====================================================================
crossings    ``u_core_regs.word[0] takes u_ahb.reg_addr with no select, enable
             or clock gate that follows from a listed synchroniser out of hclk``
ir           ``drop/VDD: 2.1237 % (at most 2), 14.9 mV at
             u_bank7.u_rmw.u_sram0.u_macro (321.978, 156.528)``
sdc          ``input_delay/func: scan_in[0] ... [0, 0] ns against the mean
             clock arrival at SS (max above 0)``
============ ====================================================================

The three have fixes that the third run judges:

- The register block samples the bus address and write flag every cycle and
  decodes the samples only after the synchronized request. That is no
  qualified crossing, so it is now listed as scheme ``other`` with its
  reason.
- The drop lies in the SRAM row (9 to 15 mV) and the bank regions under it
  (up to 12 mV), against 2 to 5 mV elsewhere. The M5 straps over the SRAMs,
  which take the SRAMs' M4 supply bars up to the core's grid, are twice as
  dense (2.7 um pitch).
- The scan inputs' functional budget is 100 ps, as a budget must be above 0.

3 Third run (v12)
=================

The third whole run was made on layout v12 (commit f6b9d78, RTL of commit
55914fd), after a whole run of the partition on the same build and RTL
(``SIGNOFF PASS smi_port: 28 passed``), and with ``--record``, which wrote
the top's 29 figures into ``runs/signoff.csv``. It ends in ``SIGNOFF FAIL
gipping_smi (not signed off): 28 passed; failed: drc``. The following table
gives its figures.

=============================== ==================== ==============================
Figure                          Measured             Limit
=============================== ==================== ==============================
setup slack, worst mode/corner  +35.1 ps             0
hold slack, worst mode/corner   +5.6 ps              0
clock latency / skew            404.7 / 44.7 ps      --
port skew                       17.6 ps              --
static IR drop, VDD             1.82% (12.8 mV)      2%
power on the workload           142.8 mW             --
mutants, all / control          29 of 30, 19 of 20   26 of 30, 14 of 20
line / branch coverage          99.1% / 98.8%        90%
=============================== ==================== ==============================

The failing item:

- drc: ``rule/M4.W.3: 40 of 'M4 vertical width may not be an even integer
  multiple of its minimum width' at (69.04, 79.42) in gipping_smi, (69.26,
  79.42) in gipping_smi, (69.69, 79.80) in gipping_smi and 37 more; stock
  blocks have none``. The markers are M4 edges 0.096 um tall over the replay
  SRAM of ``u_port0`` in v12 and of ``u_port1`` in v10. A look at the merged
  GDS in KLayout found there the via cell ``VIA_via4_5_216_96_2_1_250_58`` of
  the partition's SRAM grid (M4 to M5, two cuts), whose M4 enclosure is
  0.216 x 0.096 um. The top's own SRAM grid uses the same cell 10,560 times,
  none of which the deck flagged in the windows it ran; why is not yet
  known. The deck ran on 130 of the die's 648 windows, so more markers may
  stand in the others. The item stands in ``signoff/pending``.

4 Not checked
=============

Antenna rules do not exist in the kit. The DRC deck ran on 130 of 648
windows, and 90,963 markers in 13 rules that stock blocks also break were not
judged. Paths into the SRAMs rest on typical-only views. Flat timing across
both levels, the skew schedule and the other targets that sign-off does not
measure are judged by the project's checks (README, ``signoff/pending``).
