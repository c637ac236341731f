===============================================================================
Gipping-SMI release 1.0 runs
===============================================================================

1 Release runs
==============

Release 1.0 is made from the layouts of commit 9ac00b8 (partition, and top
layout v15, RTL of commit 55914fd). Both levels were judged with the release
bars (``signoff run --release``), under which an open item fails, in a clean
clone of commit b54d9c1. Its build folder was a hard-linked copy of the one
behind the sign-off of commit 20b9b46, and no stage was rebuilt, because
commits 20b9b46 to b54d9c1 change documents and run records only. The
following table gives the verdicts.

=============== ================================================= ============ ==========
Level           Verdict                                           Checks       Wall time
=============== ================================================= ============ ==========
``smi_port``    SIGNOFF PASS                                      28 passed    6 min
``gipping_smi`` SIGNOFF PASS                                      29 passed    27 min
=============== ================================================= ============ ==========

Not applicable in both runs: ``lock`` (the clone has no copy of the locked
limits beside it), ``frozen``, ``antenna`` (the kit has no antenna rules),
``rebuilt`` and ``faults`` (none listed), and at the partition ``levels``.
``signoff lock`` in the repository's own working copy gave ``LOCK PASS`` (0 of
2 locked files missing or changed). The verdict lines of the two runs follow.

::

    SIGNOFF PASS smi_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gipping_smi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The figures equal those of the sign-off of commit 20b9b46. The following
table gives the main ones.

=================================== ======================== ========================
Figure                              ``smi_port``             ``gipping_smi``
=================================== ======================== ========================
setup slack, every mode and corner  +25.3 ps (func, SS)      +49.8 ps (func, SS)
hold slack, every mode and corner   +11.7 ps (FF)            +1.5 ps (FF)
IR drop                             0.63%                    1.83%
power at TT, workload               9.32 mW                  143.23 mW
mutants caught, all and control     28 of 30, 19 of 20       29 of 30, 19 of 20
line and branch coverage            98.9%, 98.4%             99.1%, 98.8%
drc windows run                     36 of 64                 130 of 648
=================================== ======================== ========================

The top's figures in ``runs/signoff.csv`` were renewed from the same
layouts by a partial run with ``--record`` (slack, size, placement,
constrained, power and routing), so that the record holds the released
figures and not those of top layout v12.

The drc check runs the deck on a sample of windows, so the rest of each die
was not checked by this run. The notes that sign-off printed (typical-only
SRAM views, timing of the partition by its Liberty view at the top, the
surviving mutants) are those recorded for commit 20b9b46 in the Closure of
both levels record, section 5.

2 Clean checkout of the release commit
======================================

Commit feba352 carries the release record and is tagged ``v1.0``. In a clean
clone of it, whose build folder was a copy of the released layouts' folder,
``make handoff`` gathered both hand-off folders (17 files for ``smi_port``,
20 for ``gipping_smi``) after writing the hand-off constraints, and ``make
handoff-readback`` passed all 12 level, corner and mode cases. ``make
signoff`` then rebuilt no layout stage and gave the following verdicts, in 53
minutes for both levels.

::

    SIGNOFF PASS smi_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gipping_smi: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its figures equal those of section 1: setup +25.3 ps and hold +11.7 ps in the
partition, +49.8 ps and +1.5 ps at the top, IR drop 0.63% and 1.83%, mutants
28 of 30 and 19 of 20, and 29 of 30 and 19 of 20, line and branch coverage
98.9% and 98.4%, and 99.1% and 98.8%.

3 Release summary
=================

Release 1.0 is commit feba352, and ships the layouts of commit 9ac00b8. Its
lane search fails the lane spacing run (``make bench-lane-spacing``), which
release 1.1 fixes. ``make signoff-1.0`` signs off its layouts again, and
``make handoff-1.0`` now builds its hand-off into ``build/handoff_1.0``.
