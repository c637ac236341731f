===============================================================================
Top placement: partition boundary budgets
===============================================================================

1 Runs
======

The top was placed with the partitions timed by their placed timing views, at
the slow corner with OCV and uncertainty, ideal clocks and placement
parasitics. The first run with the real views missed the target, although the
top's own register-to-register paths met with +27.7 ps. The following table
compares it with the run after the constraint fix.

========================= ============= =============
Figure                    Real views    After fix
========================= ============= =============
Setup WNS                 -123.0 ps     +78.8 ps
Setup TNS                 -321.3 ps     0 ps
Failing endpoints         7             0
Top cells at placement    75,363        75,113
========================= ============= =============

2 Cause
=======

All seven endpoints were partition pins or scan outputs, and none carried
functional data at the core clock:

- ``crst_n`` into partitions 1 to 3. The partition view puts 407 ps of setup
  on ``crst_n`` (the way to its reset synchronizer), which left the top 93 ps
  of the 500 ps bound to cross the die.
- ``scan_en`` into partitions 2 and 3. The layout flow leaves ``scan_en`` free
  so that shift paths get hold repair, and its 800 ps bound held it to the
  functional clock although it changes only between shift and capture.
- ``scan_out[37]`` and ``scan_out[41]``, timed against a 500 ps output budget
  in functional mode, where they carry nothing.

3 Fix
=====

The bound from the raw reset to the partition pins is one cclk period, since
the signal is asynchronous and the partition's own part counts in its view.
``scan_en``'s bound in the layout flow is two cclk periods. The scan outputs
keep their 500 ps budget in shift mode and a whole period in functional mode.
No functional path was relaxed.

4 Not checked
=============

The views were written before the partition's clock tree, so the boundary
figures change with the routed views. The top's hold and the fast corner were
not part of these runs.
