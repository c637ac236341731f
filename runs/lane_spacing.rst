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
the search (section 3). Both were run in Verilator. The following table gives
the faults never recovered, the recoveries later than the bound, and the
worst recovery in frames.

======= ======= ======================= =======================
Spacing Bound   RTL of 55914fd          With the change
                lost, late, worst       lost, late, worst
======= ======= ======================= =======================
2       13      0, 0, 11                0, 0, 11
3       14      0, 0, 12                0, 0, 13
4       15      30, 32, 29              0, 25, 20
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
``signoff/pending`` under ``bench_lane_spacing``.

3 Candidate change
==================

``patches/lane_order.patch`` changes ``rtl/rx_align.v`` only. It orders the
stopped lanes by their read pointers as well as by their counts (all lanes
are written on the same rxclk edge), sends a lane that another lane leads by
5 or more words back to its own write pointer instead of restarting the whole
search, compares counts 4 apart as the specification states, refuses a match
that would leave a lane above 9 unread words, and holds the release of a
receive reset two cycles more. With it the twelve runs pass and no fault is
lost, but at a spacing of 4 frames 25 of 192 faults still recover late (17 to
20 frames). Traced in a receive-path trial bench outside the repository, a
lane left behind jumps a cycle before the passing lane stops on the next
marker, the pointer order is a cycle stale after a jump, and the
crowded-match rule then refuses a correct match, so the search loses up to
three IDLE intervals.

The change is not applied, for three reasons:

- the late recoveries at a spacing of 4, whose cure (a rejoin that waits for
  the passing lane, an order taken after the jump) is not written;
- synthesis of the partition grows by 479 cells (12,020 to 12,499) and
  61 um2 of cell area (2,661.7 to 2,722.6 um2 as scan twins), so that at
  the frozen outline the starting utilization would be about 55.1% against
  54% +-1 (computed from these areas, not measured by the check);
- a trial layout of both levels with the change, with the partition's
  outline grown to hold 54%, met timing (partition +24.1 ps setup and
  +10.7 ps hold in the flow's own report, top +61.2 ps at SS and +2.3 ps at
  FF by the finish stage's timing, flat setup +41.0 ps and hold +5.1 ps),
  but failed the skew schedule check: a counter SRAM clock pin at +28.3 ps
  and the forwarding-loop registers of bank 1 at up to -32.2 ps from the
  tile's mean, against 20 ps.

That layout was not signed off and is not kept. Applying the change needs a
round of clock balancing at the top and the frozen outline, and then both
sign-off runs again.
