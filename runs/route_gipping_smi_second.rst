===============================================================================
Top level: second routing
===============================================================================

1 Runs
======

The top level was rebuilt against the routed partition's views and taken to
GDS after nine floorplan, clock and RTL variants. Each variant was judged on
global routes, and only v6 and v10 went on to detailed routing. The following
table gives them in order, with setup at SS and the tile's CCLK skew, both on
global routes. Runs v2 to v7 are on the RTL of commit 60d3086, v8 to v12 on
that of commit 55914fd (the init requester's two-cycle command). v10 is the
layout of commit 33a57e9 and v12 that of commit f6b9d78.

=== ================================================ ========= ========= =================================
Run Change                                           Placed    Global    Global routes
                                                     setup     route
=== ================================================ ========= ========= =================================
v2  scan inputs' functional budget 0                 +90.1 ps  failed    904 nets for 651 tracks into the
                                                                         channel between u_port2 and
                                                                         u_port3
v3  v2, rows under the partitions held for the       -65.5 ps  failed    821 nets for 661 tracks at the
    SerDes buffers                                                       same channel's mouth
v4  v3, channels soft-blocked, schedulers in the     +91.8 ps  passed    setup -330.7 ps, skew 172.2 ps
    bank regions
v5  v4, request slots held by bank (32 um deep)      +67.7 ps  failed    28% of the die over capacity,
                                                                         up to 589%
v6  v4, clock gate copies by trunk column            +91.8 ps  passed    setup -293.5 ps, skew 101.5 ps
v7  v6, channels at 30% density in place of soft     -22.4 ps  failed    237% at the mouth of the channel
    blockages (8 threads)                                                between u_port0 and u_port1
v8  v6, init command over two cycles, raw reset      +105.8 ps failed    334% at a channel's mouth, with
    bounds from the pin, frozen outline, 8 threads                       300 to 600 legalized cells in
                                                                         each channel
v9  v8, no rows in the side channels                 -206.6 ps failed    19% of the die over capacity,
                                                                         12,860 edges short of tracks
v10 v9, bank regions 12 um deep, SRAM clock pins     +74.3 ps  passed    setup -170.2 ps, skew 82.9 ps,
    on ungated leaves                                                    7% of the die over capacity
v11 v10, partitions' early arcs derated to 0.70      --        passed    not kept (section 3)
    in the top's hold repair
v12 v10, scan inputs' functional budget 100 ps,      --        passed    setup -128.1 ps, skew 69.3 ps,
    M5 straps over the SRAMs at 2.7 um                                   7% of the die over capacity
=== ================================================ ========= ========= =================================

Two settings were also tried on v6's clock tree and dropped: routability-driven
global placement, which gave the same placement, and lower global routing
adjustments (M2 0.35 to M7 0.15), which gave -412.7 ps.

2 Causes
========

In v2 the placer had put ``u_bank4.u_sched`` registers and slot logic into
the four rows under ``u_port2``, which exist for the SerDes port buffers, and
long buffer chains ran along the die edge beneath the partition. Holding
those rows for the port buffers moved the same logic into the channels beside
the partitions. A channel reaches the strip only through its mouth, since the
partitions block M2 to M6, and the mouths overflowed. Soft blockages kept
global placement out of the channels, but repair and legalization still put
300 to 600 cells into each (v8). The side channels now have no rows.

The request slots are sliced by bit across the strip, because each request
bit of a port feeds the slots of all eight banks. The clock gate of one slot
then serves registers up to 300 um apart, and its tree came 100 to 170 ps late
on global routes (register groups behind ``u_req_xbar.g_port[3].g_bank[7]``
at 680 to 709 ps against a mean of 560 ps). Holding the slots by bank gave
short trees but a strip that could not be routed (v5). A copy of each gate for
every trunk column of the strip kept the slicing and cut the top's skew on
global routes from 172 to 101 ps (v6).

The bank regions keep every cell but their own registers out, the registers'
own unnamed logic included. At 20 um deep they were 37 to 39% full and held
about 4,000 um2 of the strip empty, so that the rest of the strip was packed.
At 12 um the strip's overflow on global routes fell from 19% of the die to 7%
(v9 to v10).

3 Results
=========

v6 left 1,053 routing violations after 55 minutes of detailed routing on
4 threads (shorts and spacing on M3 and M5 in the west half of the strip).
Its first whole sign-off run is recorded in signoff_gipping_smi.rst, and it
also showed that the SRAMs' clock pins hung on gated leaves, which v10 mends.
v10 and v12 routed with no violation in about 6.5 minutes on 8 threads. The
following table gives the extracted figures of the finish stage (final.rpt).

============================================ ========== ========== ========== =============
Figure                                       v12        v10        v6         First routing
============================================ ========== ========== ========== =============
setup WNS at SS                              +0.4 ps    +72.2 ps   -215.7 ps  -146.8 ps
setup TNS at SS                              0          0          -33.5 ns   -6.9 ns
hold WNS at FF                               +2.6 ps    +2.9 ps    -12.3 ps   +2.7 ps
top CCLK register skew at SS                 47.7 ps    53.5 ps    77.7 ps    72 ps
tile CCLK insertion at SS (flow report)      420.2 ps   430.9 ps   520.8 ps   470 ps
SRAM clock pins at SS                        405.4 to   394.6 to   482.8 to   --
                                             427.6 ps   439.1 ps   511.9 ps
routing violations                           0          0          1,053      0
standard cells placed                        73,281     73,329     73,661     76,032
============================================ ========== ========== ========== =============

The flat timing of the routed tile (make check-flat-timing) meets setup on
v10 and v12 (+77.8 and +10.1 ps) and misses hold at FF by 17.3 ps on 46 ends
and by 7.1 ps on 28 ends. The worst ends are request slots of ``u_req_xbar``
that a partition's ``req_data`` feeds; on v12 the list also holds the scan
input of one reorder-buffer register in each partition (-4.3 ps), which the
partition meets alone (+10.2 ps). The partition's timing
view gives that output at FF 143.2 ps after the clock pin, where the flat
partition gives 102.8 ps, so the top's hold repair saw 27.7 ps of slack where
there is -17.3. Run v11 derated the partitions' early arcs to 0.70 in the
top's repair: flat hold came to -6.2 ps on 12 ends, and the flow's setup
margin fell to +1.1 ps, so the change was not kept.

In v6 the worst ends were the init requester's command into the first stage
of every bank (-215.7 ps, now timed over two cycles), ``crst_n`` to
``u_rst_core.meta`` (678 ps against a bound of 500 ps that counted from the
mean clock arrival, now 1,000 ps from there), the slot heads and read
pointers into their bank's first stage (-177 to -99 ps), the enables of the
clock gate copies (-80 to -51 ps) and ``u_req_xbar.req_credit`` to
``u_port3`` (-62 ps).

4 Next
======

- Flat hold: hold buffers at the slot inputs that flat timing names, as a
  scripted ECO on the routed top, or views of the partition whose clock
  arc at the pin matches flat timing.
- Setup margin: v12 met setup by 0.4 ps in the flow, v10 by 72.2 ps, with
  only the scan budget and the SRAM grid changed between them. The slot
  heads into a bank's first stage and the clock gate copies' enables stay
  the paths to watch.
- The SRAM clock pins arrive up to 44 ps after the tile's mean and the
  forwarding-loop registers up to 29 ps, which the skew schedule's 20 ps
  check fails (make check-skew-schedule).
- The strip's west half is still the most crowded part: the eight banks' read
  data for the init requester (456 wires) run to the register block at the
  west end.
