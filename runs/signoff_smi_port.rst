===============================================================================
Partition sign-off: first two whole runs
===============================================================================

1 First run
===========

The first whole sign-off run of the routed partition (RTL with
``QUEUE_DEPTH`` 12 and the new bench tests of the lane search) passed 24
checks, DRC, LVS, gate-level simulation, equivalence to the synthesized
netlist and to the RTL, power and IR drop among them, and failed four:

- crossings: ``crst_n to u_align.discard: stage 1 of 2 ... must feed one
  flip-flop of its own clock and nothing else`` and 519 more. The reset
  synchronizer's test bypass (``test_mode ? rst_in_n : stable``) is built
  from gates through which the raw reset reached every register.
- slack: ``setup/shift/SS: -1.5988 ns ... rx_rst_n to
  u_align.u_sync_reset.meta/D``. The shift-mode reset budget of 2 ns counted
  against the 800 ps bound on synchronizer inputs.
- mutants: the bench's new lane-search run failed with no mutant on, on a
  real fault of the search (lanes aligned 8 frames apart).
- record: no row in ``runs/signoff.csv`` yet.

2 Fixes
=======

Test mode now holds the synchronized reset released
(``rst_out_n = stable | test_mode``), so the raw reset reaches only the
first stage in every mode. The shift-mode reset budget is 400 ps. The lane
search starts again when lanes with equal marker counts are more than 8 words
apart. The second run was made with ``--record``.

3 Second run
============

The following table compares the two runs (partition of the RTL of commit
60d3086 for the second).

=============== ================ ==============================
Check           First run        Second run
=============== ================ ==============================
Checks passed   24               26
crossings       FAIL (520 items) PASS, 5 of 5
slack           FAIL, -1.599 ns  PASS, setup +24.3 ps, hold +10.1 ps
mutants         ERROR            OPEN, 25 of 30 (bar 26), 18 of 20
record          ERROR            written
Verdict         SIGNOFF FAIL     SIGNOFF OPEN
=============== ================ ==============================

The second run gives 12,020 synthesized cells, 3,000.6 um2 of cell area on a
5,926 um2 die, 82,242 um of signal wire and 9.33 mW on the workload. The open
item is ``smi_port:mutants`` in ``signoff/pending``: the survivors are in the
lane search's marker-age compare, the new spread check's mode term, a new
response that could slip ahead of a replay, a sequence bit past 0x8000 and the
reset synchronizer's test term.

4 Not checked
=============

Antenna rules do not exist in the kit. The DRC deck ran on 36 of the die's
64 windows, as the command does for a die of this size, and 12,846 markers in
ten rules that stock blocks also break were not judged.

5 Third run
===========

After the bench's new phases (NAKs during replays, more lane skews), the
partition's mutant check catches 28 of 30 mutants over all modules and 18 of
20 in control logic, and its pending row was removed. The third whole run, on
the same routed partition (RTL of commit 60d3086), ends in ``SIGNOFF PASS
smi_port: 28 passed``, with the figures within 2% of ``runs/signoff.csv``.

6 Fourth run
============

The partition was rebuilt from a clean build folder (the same layout as the
third run) and run again whole after the top's RTL change of commit 55914fd,
because the top's levels check takes the partition's run only if it is newer
than every RTL file. It ends in ``SIGNOFF PASS smi_port: 28 passed``, with
setup +24.3 ps, hold +10.1 ps, IR drop 0.62%, 28 of 30 mutants caught (18 of
20 in control logic) and 98.9% of lines and 98.4% of branches covered.
