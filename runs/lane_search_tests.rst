===============================================================================
Gipping-SMI directed tests of the lane search
===============================================================================

1 Tests
=======

The tile testbench has five directed runs of the lane search. Each one
starts faults on all four ports at once and dates the recovery with the
probe of the lane spacing run, a WRITE sent in every frame but IDLE with its
own value in each copy. The bound is 4 + 6 + G + 1 frames from the first
frame in error, where G is the gap after the last IDLE sent up to 9 frames
after that frame, and one frame more is allowed. At a fixed spacing this is
the bound of the lane spacing run. Where the probe repeats marker words,
every search may take that long and the bench allows at most three searches
for one fault. After the recovery the port carries traffic for a watch of 8
to 1,100 frames, in which the realignment and CRC error counts must not
move.

The following table lists the runs.

============== ================================================================
Run            Faults and check
============== ================================================================
lane_gaps      IDLE gaps of 1,024 and 4 frames in turn, +200 ppm, lane 0 4
               beats late. A CRC burst starts 6 frames before the IDLE of the
               short gap, so that the search cuts it on the early lanes. Each
               fault is followed by a watch of 1,100 frames over the next
               long gap (review finding L1).
lane_header    IDLE every 8 frames, no skew. Every probe copy carries sequence
               0x..BC and an acknowledge of 0x80 + 8c, the lane 2 marker of
               the IDLE count c. CRC bursts, receive resets and slips at seven
               points of the interval (L2).
lane_payload   IDLE every 8 frames, one lane a frame late, and the probe
               repeats the markers of the next IDLE on three lanes (L2, V3).
               The same seven faults as lane_header.
lane_restart   IDLE every 4 frames, +200 ppm, four faults that led to a
               refused crowded match and a lane overflow in a random sweep of
               the candidate change, each repeated with a receive reset back
               to the first skew in between (L3).
lane_traces    The four loops of the released search found by the model of
               the search, the fault swept over one IDLE interval: spacing 4
               with lane 0 a frame early, 7 with no skew, 8 with lane 0 a
               frame early, and 8 with receive resets into lane 0 two beats
               late. Then the loop of the fixed search v3 found by the
               model, a lane 2 marker copy one count older than the next
               IDLE (section 1.1).
============== ================================================================

``+seed=N`` restarts the bench's random generator, so that ``ppm_fast`` can
run over several seeds. Tests joined by ``+`` in ``+test`` run in one
simulation, with a reset of every pin, clock phase and far end between them
and the counter values left in the SRAMs.

1.1 Older lane 2 copy
---------------------

The model of the fixed search v3 found a search that never ends in ordinary
traffic (``model_traces/new_l2_stride_phase.txt``). Lane 2 stops on a copy of
its marker in beat 0 whose count is one older than that of the next IDLE. It
then strides two words at a time on beat 0, so it never reads its true marker
in beat 1 again, and the other lanes rejoin in every IDLE interval.

After its four loops of the released search, every port of lane_traces is set
to an IDLE every 8 frames with no skew and runs one fault of this case. The
fault is a CRC burst of 4 frames, started at frame 5, 6, 7 or 0 of the
interval (ports 0 to 3), so that the fourth error falls in frames 0 to 3 and
the search is under way when frame 7, the last before the IDLE, arrives.
Every probe copy carries sequence 0x..BC, and the one sent in the first frame
7 after the burst is the only one with an acknowledge of
0x80 + 8((c - 1) mod 8), where c is the count of the IDLE after it. Its header
word on lane 2 is therefore the lane 2 marker of count c - 1. The acknowledge
is held one below that value before the copy and one above it afterwards, so
that it never moves back.

No IDLE of the link carries count c - 1, so the case is judged as a plain
probe. Recovery must come within 4 + 6 + 8 + 1 frames of the first frame in
error, with one frame more allowed, after 1 or 2 searches, and the 32 frames
after it must bring no search and no CRC error. A fault also fails if the copy
was not sent before the recovery, or was itself the accepted copy, as the copy
then never met a search. Bursts that start at frames 1 to 4 are left out. In
a first form of the case, starts at frames 1 to 3 failed this check on v3,
because the port still accepted the frame after the burst and its search came
too late for the copy. A burst from frame 4 runs into frame 7 itself.

2 Run sizes
===========

The lane spacing run and the directed runs have a full size and a sign-off
size, chosen with ``+size=full`` or ``+size=signoff``. The full size is the
default. ``make bench-lane-search`` and ``make bench-lane-spacing`` pass
``+size=$(LANE_SIZE)``, where ``LANE_SIZE`` is ``full`` unless it is set on
the command line, and ``bench-lane-search`` also runs ``ppm_fast`` with
seeds 1 to 6. ``make bench-lane-search-patched`` does the same on a copy of
the RTL with ``LANE_PATCH`` applied (strip level ``LANE_STRIP``).

The full size of every run is the one of the first record of these runs,
and a full-size run on the released RTL gives the same log as before, less
the new figure lines. The sign-off size keeps every check of a run and
every IDLE spacing, fault kind and skew that the run uses. The following
table gives the faults of each size.

============== ============================ ==================================
Run            Full size                    Sign-off size
============== ============================ ==================================
lane_spacing   48 trials a port at spacings 12 trials a port at spacings 4, 7
               4, 7 and 8, 24 at 2, 3, 5,   and 8, 6 at the others. Every
               6 and 16 (1,056 faults)      fault kind starts at every frame
                                            of the interval on some port,
                                            except at a spacing of 16 (264
                                            faults)
lane_gaps      4 faults a port (16)         2 faults a port (8)
lane_header    7 faults a port (28)         2 a port, port p taking faults
                                            2p and 2p + 1 of the seven (mod
                                            7), so every fault runs (8)
lane_payload   as lane_header (28)          as lane_header (8)
lane_restart   6 repeats a port (48)        2 repeats a port (16)
lane_traces    31 faults                    31 faults, the same
============== ============================ ==================================

3 Figures
=========

Every run prints figure lines that sign-off can hold as goals. The following
table lists them, where ``run`` is ``lane_gaps``, ``lane_header``,
``lane_payload``, ``lane_restart`` or ``lane_traces``, and ``N`` is an IDLE
spacing.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
``lane_spacing_faults``             faults started, over all spacings
``lane_spacing_late``               recoveries over the bound and the allowance
``lane_spacing_lost``               faults never recovered, and ports that
                                    lost their lanes again after a recovery
``lane_spacing_masked``             recoveries with marker-like words on the
                                    link, where the bound is not applied
``lane_spacing_worst_frames``       worst recovery in frames
``lane_spacing_late_N`` and so on   the same at one spacing
``run_faults``                      faults started
``run_late``                        recoveries over the bound and the allowance
``run_lost``                        faults never recovered within 2,600
                                    frames, or never started because the
                                    port did not come back
``run_extra_searches``              faults with no search, or with more than
                                    2 (plain probe) or 3 (marker copies)
``run_realigned``                   faults followed by a search or a CRC
                                    error in the watch
``run_failed``                      the sum of the four above, and the
                                    faults of section 1.1 whose copy met no
                                    search
``run_worst_frames``                worst recovery in frames, 2,600 where a
                                    fault never recovered
=================================== ===========================================

The goals for a fixed search are zero for every ``_late``, ``_lost``,
``_extra_searches`` and ``_realigned`` figure.

4 Results
=========

All runs were built with Verilator 5.046 as the sign-off builds them. The
released RTL is that of the present branch. The fixed search is the third
form of the lane search change (rules version 3), which adds a check of the
markers of every aligned IDLE and a memory of the two last failed offset
vectors. Its fourth form (rules version 4) also ends the stride of a lane
once the lane has caught up with the writer, and was run at the sign-off size
only. The full-size runs were run four at a time.

The following table gives the figures of the full size. The candidate
change (``patches/lane_order.patch``) and the second form of the fixed
search were measured in the first record of these runs with the same full
size, and only their failed counts are repeated here. Their lane_traces
counts were taken again with the case of section 1.1.

============== ======== ============================ ========= ====== =============================
Run            Faults   Released, late/lost/extra/   Candidate Fixed  Fixed search v3, late/lost/
                        realigned, worst             failed    v2     extra/realigned, worst
                                                               failed
============== ======== ============================ ========= ====== =============================
lane_spacing   1,056    71/100, 29                   0         0      0/0, 24 (3 masked)
lane_gaps      16       0/0/0/0, 1,034               2         0      0/0/0/0, 10
lane_header    28       0/16/0/0, 2,600              12        0      0/0/0/0, 38
lane_payload   28       0/15/0/12, 2,600             24        26     0/2/3/4, 2,600
lane_restart   48       2/6/0/0, 2,600               0         0      0/0/0/0, 12
lane_traces    31       0/5/0/0, 2,600               0         4      0/4/0/0, 2,600
============== ======== ============================ ========= ====== =============================

``ppm_fast`` with seeds 1 to 6 passes on the released RTL and on the fixed
search v3.

The following table gives the figures of the sign-off size in the same
form. The released RTL still shows every finding at this size, with faults
lost at spacings of 4, 7 and 8 and late recoveries at 4, 5, 6 and 8 in the
lane spacing run.

============== ======== ==================== ==================== ====================
Run            Faults   Released             Fixed search v3      Fixed search v4
============== ======== ==================== ==================== ====================
lane_spacing   264      18/25, 29            0/0                  0/0, 20
lane_gaps      8        0/0/0/0, 1,034       0/0/0/0              0/0/0/0, 10
lane_header    8        1/3/0/0, 2,600       0/0/0/0              0/0/0/0, 38
lane_payload   8        0/3/0/4, 2,600       0/0/1/0, 30          0/0/1/0, 30
lane_restart   16       1/2/0/0, 2,600       0/0/0/0              0/0/0/0, 12
lane_traces    31       0/5/0/0, 2,600       0/4/0/0, 2,600       0/0/0/0, 20
============== ======== ==================== ==================== ====================

At the sign-off size the candidate change fails lane_gaps (2 faults that
end in a search in the watch) and lane_header (2 lost), as at the full
size.

On the fixed search v3 lane_payload still fails. The IDLE check ends the
false alignments that v2 kept, so the CRC errors in the watch drop to at
most one, but some faults now take four searches and more::

    payload repeating the next markers, IDLE every 8 frames, port 2, -200 ppm,
    lane skew 0020, CRC burst over 6 frames at frame 5: 4 searches for one
    fault, expected 1 to 3
    payload repeating the next markers, IDLE every 8 frames, port 0, 0 ppm,
    lane skew 2000, CRC burst over 8 frames at frame 7: 134 searches for one
    fault, expected 1 to 3

Port 0 then loses two faults altogether, so the run does not meet its
goals until the number of false alignments in one recovery is bounded. The
rules of the search leave that number open for arbitrary content (V3). The
limit of three searches a fault is the bench's own, as section 4.3 of the
interface specification states no such limit.

4.1 Older lane 2 copy
---------------------

The following table gives the recovery of each fault of section 1.1 in
frames, against a bound of 19 frames with one more allowed. The column
without the copy is the same bench on v3 with a plain probe.

=========== ==== ======== ========= ====== ====== ======== ======
Burst start Port Released Candidate v2     v3     v3, no   v4
                                                  copy
=========== ==== ======== ========= ====== ====== ======== ======
frame 5     0    12       12        lost   lost   12       20
frame 6     1    11       11        lost   lost   11       19
frame 7     2    10       10        lost   lost   10       18
frame 0     3    9        9         lost   lost   9        17
=========== ==== ======== ========= ====== ====== ======== ======

On v2 and v3 every fault is lost, as the model predicts::

    older lane 2 copy before the IDLE, IDLE every 8 frames, port 0, 0 ppm,
    lane skew 0000, CRC burst over 4 frames at frame 5: no recovery in 2601
    frames from the first frame in error

The far-end restart that follows does not bring the link back within 8,000
cycles either, so the port takes no further trials and the drain at the end
of lane_traces fails as well. The released search and the candidate change
recover in the same number of frames as without the copy, so the copy has
no effect on them.

On v4 every fault recovers after one search, one IDLE interval (8 frames)
later than without the copy::

    older lane 2 copy before the IDLE, IDLE every 8 frames, port 0, 0 ppm,
    lane skew 0000, CRC burst over 4 frames at frame 5: recovery in 20 frames,
    bound 19, 1 searches

The fault at frame 5 uses the whole allowance. The rules of v4 allow the
copy to add one interval to the bound, which this bench does not grant, so
a start that recovers later without the copy would fail here.

4.2 Init command check
----------------------

The lane patch v3 was also run together with the change of the init
command check in ``core_regs``. The sign-off list gives the same results as
with the lane patch alone, and the check raised no error.

5 Sign-off runs
===============

Sign-off holds at most twelve runs. The following list runs every existing
run, the lane spacing run and the directed runs in nine entries. The times
were taken on the fixed search v3 with the entries run one at a time.

=================================================================================== =======
Plusargs                                                                            Seconds
=================================================================================== =======
``+test=workload+latency+ecc+order+port_disable+resets+registers+link_init``           13.2
``+test=bank_rates``                                                                    5.0
``+test=ppm_fast``                                                                      7.1
``+test=ppm_slow``                                                                      4.5
``+test=link_errors``                                                                  17.2
``+test=lane_spacing +size=signoff``                                                    4.7
``+test=lane_gaps +size=signoff``                                                       6.1
``+test=lane_header+lane_restart+lane_traces +size=signoff``                            5.3
``+test=lane_payload +size=signoff``                                                    1.7
Total                                                                                  64.5
=================================================================================== =======

The case of section 1.1 adds four faults to the lane_traces part of the
``lane_header+lane_restart+lane_traces`` entry, which run on the ports beside
its other faults. Its simulated time grows from 16 to 18 us on v4. In
alternating runs on v4 the entry took 4.2 to 5.9 s with the case and 4.3 to
5.4 s without it, a difference lost in the spread that the load of the
machine causes. The whole list took 75.0 s on v4 at a load of about 13 and
68.7 s at a load of about 7, with the entry at 6.0 and 5.0 s. Every other
entry was also slower than in the table. On v3 the entry fails and takes 7.8
to 8.9 s, as each lost fault waits 2,600 frames.

``ppm_fast`` over seeds 1 to 6 stays outside the list, as
``make bench-lane-search`` runs it in CI. The entries of the existing runs
take 46.9 s of the total. On the released RTL the list takes longer,
as every lost fault waits 512 or 2,600 frames.

6 Open points
=============

- lane_payload fails on the fixed search v3, as section 4 describes, and
  on v4 at the sign-off size in the same way.
- The case of section 1.1 covers one copy of the lane 2 marker in beat 0,
  one count older than the IDLE, at a spacing of 8 with no skew and no
  drift. Other counts, a copy in beat 1 of lane 0, other spacings and
  repeated copies are not run. On v4 it leaves no margin (section 4.1).
- v4 was run at the sign-off size only. The full sizes and ``ppm_fast``
  over seeds 1 to 6 were not run on it.
- The stale fill figures of finding L3 (a restart with fills of 13, 12, 9
  and 8 on which every lane stops at once) were not reached from the ports.
  lane_restart repeats the four faults of a random sweep that led to late
  recoveries on the candidate change, but with other rxclk phases and
  history none of them recurs.
- The times vary with the load of the machine, which ran other jobs during
  these runs. Measured earlier on a quieter machine, the five entries of the
  existing runs took 40.4 s together instead of 46.9 s.
- The runs were not run in the simulator.
