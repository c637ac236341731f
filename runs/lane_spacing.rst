===============================================================================
Gipping-SMI lane alignment at short IDLE spacings
===============================================================================

1 Run
=====

The run ``lane_spacing`` of the tile testbench checks recovery from a fault
at IDLE spacings of 2 to 16 frames. All four ports run at once, with
``rxclk`` at +200 ppm (ports 0 and 3), -200 ppm (port 1) and nominal (port
2), and lane skews of 0 to 4 beats. Each trial sends eight requests with
payloads that repeat no lane marker, waits for their acknowledges and then
starts one fault at a chosen frame and beat of the IDLE interval: a CRC burst
of 6 or 8 frames, a slip of one lane by one beat, or a receive reset of 5 to
9 rxclk cycles into new lane skews. From the fault on, the far end sends a
probe WRITE in every frame other than IDLE, each copy with its own value, so
the response dates the recovery to the frame. The bound is 4 + 6 + N + 1
frames for an IDLE every N frames (interface specification, section 4.3),
counted from the first frame in error, with one frame more allowed. A port
that has not recovered 512 frames past the bound is counted as lost and
brought back by a far-end restart. There are 192 faults at each of the
spacings 4, 7 and 8 and 96 at each of 2, 3, 5, 6 and 16. The run is not one
of the twelve runs of sign-off, which hold at most twelve.

2 Results
=========

``make bench-lane-spacing`` runs it on the RTL of commit 55914fd, and
``make bench-lane-spacing-patched`` on a copy with the candidate change of
the search (section 3), together with the twelve runs. Both were run in
Verilator. The following table gives the faults never recovered, the
recoveries later than the bound, and the worst recovery in frames.

======= ======= ======================= =======================
Spacing Bound   RTL of 55914fd          With the change
                lost, late, worst       lost, late, worst
======= ======= ======================= =======================
2       13      0, 0, 11                0, 0, 11
3       14      0, 0, 12                0, 0, 13
4       15      30, 32, 29              0, 0, 13
5       16      0, 10, 24               0, 0, 15
6       17      0, 15, 26               0, 0, 15
7       18      53, 0, 15               0, 0, 16
8       19      17, 14, 29              0, 0, 17
16      27      0, 0, 24                0, 0, 24
======= ======= ======================= =======================

The run fails on the RTL of 55914fd, as the design review expects at
spacings of 4, 7 and 8 (V4), and also finds late recoveries at 5 and 6, one
IDLE interval past the bound and well within 1,035 frames. Every lost port
came back after the far-end restart. The failure is listed in
``signoff/pending`` under ``bench_lane_spacing``. With the change the run
and the twelve runs pass, and CI runs the patched target. On a trial copy
with the change the twelve runs and the lane spacing run also passed in the
simulator.

3 Candidate change
==================

``patches/lane_order.patch`` changes ``rtl/rx_align.v`` only. It orders the
stopped lanes by their read pointers as well as by their counts, since every
lane is written on the same rxclk edge. A lane that another lane leads by 5
or more words for two cycles, with no newer count to read on to, goes back to
its own write pointer instead of restarting the whole search. Counts 4 apart
are compared as the specification states, a marker read in the cycle after
such a jump is not judged older, and a match that would leave a lane above
10 unread words is refused. The release of a receive reset is held two
cycles more, so that no search starts from a write pointer of before a short
reset. The first form of the change, without the two-cycle wait and the
guard after a jump and with a limit of 9 words, still lost up to three IDLE
intervals at a spacing of 4 frames (25 of 192 faults late, up to 20 frames).

In a receive-path trial bench outside the repository (Verilator, six seeds,
900 trials at most spacings) no search failed to align at spacings of 1 to
9, 12, 16, 20, 64 and 1,024 frames, against 527 failed searches with the RTL
of 55914fd over a similar sweep. The worst recovery at 1,024 frames was
1,028 frames. One trial at a spacing of 4 overflowed once during its search
and recovered with one realignment. A match at 10 words settles at the
overflow limit of 12, so the limit leaves no word for drift. That rests on
such full matches occurring only at spacings of 4 frames or less, where the
first IDLE drop comes within 4 frames. It was seen in the trials and is not
proved.

4 Trial layout
==============

Both levels were laid out once with the change and the frozen outline, from
the flow of commit 36d9f8d, and ``make checks`` was run on them. They were
not signed off. The following table compares them with the released
layouts.

=================================== ================== ==================
Figure                              Released (9ac00b8) With the change
=================================== ================== ==================
partition cells after synthesis     12,020             12,538
partition starting utilization      54.00%             55.17%
partition setup, SS (flow)          +22.4 ps           +20.3 ps
partition hold, FF (flow)           +11.5 ps           +9.7 ps
top setup, SS (finish timing)       +49.8 ps           +78.5 ps
top hold, FF (finish timing)        +1.5 ps            +2.0 ps
flat setup, SS / hold, FF           +34.5 / +5.9 ps    +25.7 / +5.5 ps
tile CCLK insertion / skew, SS      420.3 / 36.8 ps    427.5 / 59.3 ps
skew schedule, worst SRAM pin       20.0 ps            27.8 ps
skew schedule, worst loop register  19.6 ps            38.6 ps
=================================== ================== ==================

Timing closes with the change, but two project checks fail: the starting
utilization at the frozen outline (55.17% against 54% +-1) and the skew
schedule (a counter SRAM clock pin at +27.8 ps and the forwarding-loop
registers of bank 2 at -38.6 ps from the tile's mean, against 20 ps). The
tree's balance of the SRAM buffers and loop gates at the top came out
differently for an unchanged top netlist, because the partition's views
changed. Applying the change therefore needs a round of clock balancing at
the top, an answer on the utilization, and both sign-off runs again, and is
left open.
