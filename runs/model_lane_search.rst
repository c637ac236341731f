===============================================================================
Gipping-SMI lane search model: first runs
===============================================================================

1 Runs
======

The Murphi model of the receive lane search (``model/lane_search.m``,
Gipping-SMI protocol models, section 8) was written before the change of the
search in ``rtl/rx_align.v``. It was run first on the released search and
then on each version of the revised search as it came. The runs used 4
threads on the development machine, each within the five-minute limit. The
targets were run as follows.

.. code-block:: sh

   make model-lane_search_4 model-lane_search_7 model-lane_search_8 \
        model-lane_search_copy_7 model-lane_search_copy_8 BUILD=...
   make model-lane-search-released BUILD=...

Further sizes, and runs with the faults or skews narrowed to shorten a trace,
were made by hand from copies of the model.

2 Released search
=================

Every released run of the target fails, as design review V4 and finding L2
expect. The
following lines are from the logs of ``make model-lane-search-released``.

.. code-block:: text

   model: lane_search_released_7 (lane_search.m RULES=0 SPACING=7 GAP=12), expected to fail
           invariant "search misses its reference IDLE" failed
           91287 states, 4486309 rules fired in 5s.
   model: lane_search_released_copy (lane_search.m RULES=0 SPACING=8 GAP=8 COPIES=1), expected to fail
           Assertion failed: .../lane_search_released_copy.m:317.5-46: aligned on a marker copy

The traces were reduced to the following directed cases for the bench. Times
are cycles at the read side, and frame 0 of an IDLE interval is the IDLE.

================ ======= ================ ==========================================
Case             Spacing Skews, lanes 0-3 What happens
================ ======= ================ ==========================================
V4 at 7          7       0, 0, 0, 0       A CRC restart on beat 1 of an IDLE stops
                                          lanes 1-3 on it while lane 0 is past its
                                          marker. Lanes 1-3 overflow 13 cycles later,
                                          as lane 0 reaches the next IDLE, and the
                                          restart again falls on beat 1 of an IDLE.
                                          Never aligns.
V4 at 4          4       0, 2, 2, 2       Lanes 1-3 stop on IDLE(c). Lane 0 passes
                                          IDLE(c+4) as stale, lanes 1-3 overflow as
                                          lane 0 reaches IDLE(c+8), and the restart
                                          repeats every 16 cycles. Never aligns.
V4 at 8          8       0, 2, 2, 2       Lanes 1-3 stop on the IDLE and overflow in
                                          the cycle in which lane 0 reaches the next
                                          one. Never aligns.
L2, one copy     8       0, 0, 0, 0       A request in frame 7 with sequence byte
                                          0xBC and acknowledge 0x80 + 8c stops lane
                                          2 three words early, and the search aligns
                                          on it.
L2, two copies   8       0, 0, 0, 0       The same word in the next search is taken
                                          again (5 words early, then 3).
================ ======= ================ ==========================================

At 4 and 8 the loop needs a restart on beat 1 of an IDLE or in the frame after
it, three of the eight or sixteen start phases. At 7 with no skew only the
IDLE's beat 1 loops. The released search also misses its reference at
spacings of 2, 3, 5 and 6 and passes at 16.

3 Revised search
================

The third version of the revised rules passed without copies at spacings of 2
to 8 and 16, and failed every run with a copy. Lane 2, stopped on the beat-0
copy with an older count, strode on beat 0 and never met its marker, so the
search never ended. The fourth version ends a stride once one word is
visible. The following table compares
the two versions.

=========================== =========================== ===========================
Run                         Third version               Fourth version
=========================== =========================== ===========================
spacing 4, 7, 8, no copy    pass                        pass
spacing 8, one copy         fails, search never ends    pass, 2,594,143 states
spacing 7, one copy         fails                       pass with ``COPY_WAIT`` 2
spacing 4, one copy         fails, search never ends    pass with ``COPY_WAIT`` 3,
                                                        204 s, by hand
=========================== =========================== ===========================

With two copies for each fault, CRC bursts only and any skew, the fourth
version misses the second IDLE after a stop on a copy at a spacing of 8.
Lane 2 stops on a second copy while the others stride, holds 11 unread words
when the tie rule makes it the older lane, and strides over the next IDLE.
With those skews (4, 3, 0, 3) it ends on the third IDLE. The same run with
any skew and a ``COPY_WAIT`` of 2 did not finish in five minutes, so
termination with two copies is shown for those skews only.

Changed forms of the fourth version fail as they should. Counts 4 apart taken
as newer, or no older-count rule, fail at a spacing of 4, and no rejoin rule
fails at 7.

4 Open
======

The following was not checked.

- Two copies for each fault with any skew and every fault, which takes longer
  than five minutes.
- The copy run at a spacing of 4 inside ``make model``, at 204 s too close
  to the limit.
- Copies on other lanes, in payload or CRC words, copies that pass the CRC,
  marker bit errors, clock drift and the receive reset's pointer crossing.
- The bench cases above, which the directed bench tests are to cover.
