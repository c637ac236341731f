===============================================================================
Gipping-SMI init command assertion from a random start state
===============================================================================

1 Cause
=======

The assertion in ``core_regs`` is the evidence for the two-cycle exception on
the init command registers (Gipping-SMI integration notes, section 3.4). From
a random two-state start state of ``gipping_smi`` it fired at the first or
second cclk edge, at 533 ps or 1600 ps. Verilator rounds these times to
whole nanoseconds and reports 1 ns or 2 ns.

The assertion was gated by ``rst_n`` alone. That signal is the output of the
``u_rst_core`` synchronizer, whose two flops also start at random values, so
``rst_n`` can read high on the first two edges although ``crst_n`` is low
from time zero. On those edges the command registers, ``command_before``,
``valid_before`` and every bank's ``valid`` still hold their power-up values,
and the comparison means nothing.

The first line below comes from Verilator with seed 4 and the run
``registers``. The second was printed at the failing edge by a probe copy of
``core_regs``, kept outside the repository, in the simulator with seed 1.

.. code-block:: text

   [1000] %Error: core_regs.v:355: Assertion failed in gipping_smi_tb.dut.u_core_regs: core_regs: init command changed next to a raised bank request
   t=533 rst_n=1 meta=1 stable=1 crst_n=0 init_valid=d8 valid_before=85
         command_now=17a2721295e62603d10 command_before=08cffea68cfa8ab411c

With seed 8 the synchronizer reads 0, 1, 0 on the first three edges. The
first edge resets the requester, so at the second edge the command registers
differ from their random copy while ``valid_before`` still holds the random
value ``c4``, and the assertion fires at 1600 ps.

Once the reset had reached ``core_regs`` the assertion never fired, and no
fault of the requester was found. A request is raised only one cycle after a
command starts, and a new command is refused while ``init_busy`` is high.
Each bank answers an init request from the last stage of its pipeline,
several cycles after the pop, so a single command cannot complete while its
request is still raised.

2 Fix
=====

Only the assertion code changes. Two flags enable the comparison:

- ``reset_seen`` is set at the first edge at which ``rst_n`` is low.
- ``check_enable`` is set at every edge with ``rst_n`` high once
  ``reset_seen`` is set, and cleared at every other edge.

The check at an edge therefore compares two samples that were both taken
after a reset, and a change of the command registers caused by a reset is
never judged. The first change that a command can cause, at the first edge
after the reset is released, is still checked.

Both flags are cleared by an ``initial`` block, because Verilator warns about
a register that has a declaration initializer and is also assigned in an
``always`` block (PROCASSINIT). The probe showed both flags at zero on the
first edges from a random start state in the simulator. The code is under
``ifndef SYNTHESIS``, so the netlists are not affected.

3 Results
=========

The random start states cover all of ``gipping_smi``. The simulator draws
them in its two-state mode with the seeds given. Verilator is built with
``--x-initial unique --x-assign unique`` and run with
``+verilator+rand+reset+2``. The following table gives the number of runs
in which the assertion fired, before and after the fix.

============================================ ========== ============ ============
Run                                          Seeds      Before       After
============================================ ========== ============ ============
Simulator, ``registers``                     1 to 10    7 of 10      0 of 10
Simulator, ``resets``                        1 to 3     3 of 3       0 of 3
Simulator, all twelve runs                   4 to 6     not run      0 of 36
Verilator, ``registers``                     1 to 10    7 of 10      0 of 10
Verilator, ``resets``                        1 to 10    not run      0 of 10
Failing case, Verilator from zero            none       6530 ns      6530 ns
Failing case, simulator from random state    1 to 3     not run      3 of 3
Failing case, Verilator from random state    1 to 3     not run      3 of 3
============================================ ========== ============ ============

Every firing before the fix was at the first or second edge. In the failing
case from a random start state the corrected assertion first fires at
6530.259 ns, on the same load as from a zero start state, and 18 times in
the run. ``make test-init-command`` prints
``case init_command: failed as expected``. With the fix, ``make bench`` and
``make bench-verilator`` pass all twelve runs. An earlier form of the fix
with declaration initializers also passed all twelve runs with seeds 1 to 3
in the simulator.

4 Not checked
=============

No formal proof was attempted, so the assertion covers only the states that
the bench reaches. The bench holds ``crst_n`` low from time zero, and a
longer stretch of running before the first reset was not exercised. The
gate-level runs of sign-off do not contain the assertion and were not
repeated. The integration notes, sections 3.4 and 8.2, still describe the
firing at 1 ns as open.
