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
=== ============ =============== ========== ========= ========== ======= ======== ===== ============ ===================================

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
Protocol models, first runs  three findings, specification changed        models_first.rst
Mutants, first landing bench 6 survivors; 4 caught by better tests,       mutants_first.rst
                             29 of 30 and 18 of 20 caught after
============================ ============================================ ==============================

3 Open
======

The following items are open. The project's own misses also stand in
``signoff/pending``.

- The tile is not signed off. The partition passes its whole sign-off run
  (SIGNOFF PASS, RTL of commit 60d3086). The top level has been
  routed once and has had no whole sign-off run; its first routing misses
  setup by 146.8 ps at the slow corner, mostly on the raw reset's bound
  across the die, scan inputs to the far partition and a cloned clock gate's
  enable (route_gipping_smi_first.rst).
- The top places about 75,000 cells, of which about 34,000 are buffers and
  inverters on the long crossbar wires, against the plan's 18,000. With four
  partitions of about 12,500 cells the tile comes to about 125,000 placed
  cells, against the specification's estimate of 98,000.
- A waiting request to one counter is issued within 35 cycles with five
  requesters (interface specification, section 5.3), where the plan had
  six cycles.
- Lane alignment: a search that starts between lane 0's marker and the
  others' settles on different frames and starts again after an overflow;
  with IDLE frames exactly eight frames apart, equal counts on different
  frames are caught only after four CRC errors; a search during request
  traffic can stop on payload words that look like markers.
- ``cfg_enable`` falling in RUN goes straight to SEND_INIT without FLUSH.
- The far-end model of the bench does not keep the quiet time after its own
  reset.
