===============================================================================
Gipping-SMI release 1.1: what layout added to the top level
===============================================================================

The top level ``gipping_smi`` of release 1.1 is release 1.0's routed top,
kept whole: four ``smi_port`` partitions along the south edge, sixteen
``fakeram_256x64`` SRAMs along the north edge, and the top's own logic in the
strip between them. Its sign-off counts 13,306.4 um2 of standard cells,
against 9,507.5 um2 in the synthesis netlist with its flops counted as
scan twins. This record takes the routed top apart to find where the
difference comes from.

Every table below is written by ``make diagnosis-1.1``, which runs the scripts
of ``scripts/diagnosis`` on the level folder (``DIAG_DIR``) and writes its
tables to ``build/diagnosis/1.1`` (``DIAG_OUT``). The same target runs on
another layout of the top with other values of these two variables. The
script that gives each table is named with it. Only the hold timing is run in
the layout tool, all else is counted from the stage DEFs, the LEF views and
sign-off's power table.

1 Cells added per stage
=======================

Each instance is classed by its master and name: flops (``SDF*``, ``DFF*``),
clock gates (``ICG*``), hold buffers (``hold<N>``), clock tree cells
(``clkbuf*``, ``clkload*`` and the hand-placed ``clk_*`` trunk, tap, delay
and SRAM buffers), repair buffers (``rebuffer*``, ``max*``, ``split*``,
``load*``, ``input*``, ``output*``), the gates that timing repair remapped
(``remap*``), and synthesized logic (names starting with ``_`` or ``u_``).
Taps, fill and macros are left out. Areas are the LEF masters' sizes, and the
flops of the synthesis netlist are counted as the scan twins they become. The
final total equals sign-off's ``cell_area_um2``. The following table gives each
stage (``stage_cells.py``).

=================  =======  ======  ==========  =======  ==========  =======  =======  =======  ==========  =======  =========  =======
class              synth.v     um2  global.def      um2  placed.def      um2  cts.def      um2  routed.def      um2  final.def      um2
=================  =======  ======  ==========  =======  ==========  =======  =======  =======  ==========  =======  =========  =======
flops                16541  6030.3       16541   6062.4       16541   6087.6    16541   6090.7       16541   6100.1      16541   6100.1
clock gates            241    63.2         241     63.2         241     63.2      396    103.9         396    103.9        396    103.9
synthesized logic    32817  3414.0       32766   3427.2       32182   3394.3    31708   3320.3       31668   3334.5      31668   3334.5
repair buffers           0     0.0       22520   2059.6       23576   2593.9    23297   2156.1       23277   2279.6      23277   2279.6
repair remaps            0     0.0           0      0.0         623     72.3     1295    151.5        1374    166.9       1374    166.9
clock tree               0     0.0           0      0.0           0      0.0     2367    562.9        2396    565.0       2396    565.0
hold buffers             0     0.0           0      0.0           0      0.0     2858    220.2        9344    756.4       9344    756.4
other                    0     0.0           0      0.0           0      0.0        0      0.0           0      0.0          0      0.0
total                49599  9507.5       72068  11612.4       73163  12211.4    78462  12605.7       84996  13306.4      84996  13306.4
=================  =======  ======  ==========  =======  ==========  =======  =======  =======  ==========  =======  =========  =======

The following table gives what each stage added, as instances and um2. The
routed DEF and the final DEF are the same file byte for byte, so routing and
its repair are one column.

=================  ================  ==============  ==============  ==============  =========
class                    global.def      placed.def         cts.def      routed.def  final.def
=================  ================  ==============  ==============  ==============  =========
flops                    +0 / +32.1      +0 / +25.2       +0 / +3.1       +0 / +9.4  +0 / +0.0
clock gates               +0 / +0.0       +0 / +0.0    +155 / +40.7       +0 / +0.0  +0 / +0.0
synthesized logic       -51 / +13.2    -584 / -32.9    -474 / -74.0     -40 / +14.2  +0 / +0.0
repair buffers     +22520 / +2059.6  +1056 / +534.3   -279 / -437.8    -20 / +123.4  +0 / +0.0
repair remaps             +0 / +0.0    +623 / +72.3    +672 / +79.2     +79 / +15.4  +0 / +0.0
clock tree                +0 / +0.0       +0 / +0.0  +2367 / +562.9      +29 / +2.1  +0 / +0.0
hold buffers              +0 / +0.0       +0 / +0.0  +2858 / +220.2  +6486 / +536.2  +0 / +0.0
other                     +0 / +0.0       +0 / +0.0       +0 / +0.0       +0 / +0.0  +0 / +0.0
=================  ================  ==============  ==============  ==============  =========

Three steps make most of the growth. The timing-driven global placement
adds 22,520 buffers of its own (2,059.6 um2), and
19,011 of them are still in the final layout. The clock tree stage adds
2,367 tree cells and the 155 clock gate copies of the strips. Hold repair
adds 2,858 buffers in the clock tree stage and the rest of the
9,344 (756.4 um2) in the route stage.

2 Repair buffers by net class
=============================

Each repair buffer is walked up through repair and hold buffers to its root
driver, and down to its final sinks. A tree is classed by the register groups
at its root and sinks. Where the root or a sink is a synthesized gate, its
input or output cone is followed to the registers, partition pins and ports
behind it (up to 400 cells). The following table gives the trees
(``repair_trees.py``). "of global" counts the buffers whose names are already
in the global placement's DEF, mW is their total power in sign-off's table,
and the layer columns give the routed length of the trees' nets in
``final.def``.

========================  =====  =======  ======  =========  =====  ======  ======  ======  ======  ======  =====  =======
net class                 trees  buffers     um2  of global     mW      M2      M3      M4      M5      M6     M7  wire um
========================  =====  =======  ======  =========  =====  ======  ======  ======  ======  ======  =====  =======
port request buses          370     2964   307.6       2151  0.410   23312   15953   40469   20466   33888  11275   145362
slot heads to schedulers    516      534    47.9        513  0.020    1904    4232    2743    1774     694    425    11773
bank responses to queues    272      486    43.5        406  0.027    2053    3156    4101    2640    1678   1445    15072
queues to partitions        332      582    55.4        455  0.069    4781    4270    8441    4047    5063   1987    28589
init and register data     1398     3063   312.6       2492  0.037   18234   16038   31916   16801   29263  10869   123122
scan enable and chains      130     2295   244.8       1863  0.003   11021   10707   10656    5299    6236   1857    45775
bank pipelines             5015     7409   662.0       6614  0.402   26958   43585   45798   34209   32731  22367   205648
bank to SRAM pins          1083     2703   287.2       2508  0.118    3997    7235    5237   18234    7945  29769    72417
queue internal              925     2545   263.3       1877  0.145   19832   18050   31796   13282   17709   7066   107734
SerDes data pins            516      516    38.6          0  0.186     260     816     826     541      61      0     2504
rest                         96      180    16.7        132  0.013    1460     933    1851    1058    1428    555     7285
total                     10653    23277  2279.6      19011  1.430  113812  124974  183833  118350  136695  87615   765281
========================  =====  =======  ======  =========  =====  ======  ======  ======  ======  ======  =====  =======

The rest is a handful of request crossbar nets (credit returns and control
between slots and the crossbar). The following table gives its biggest
root and sink pairs (``repair_trees.py``).

====================================  =====  =======
root group to sink group              trees  buffers
====================================  =====  =======
request xbar to partition req_credit     23       69
slot entry to request xbar               19       19
request xbar to request xbar             16       24
scheduler to request xbar                16       17
response queue to bank rmw                8       10
request xbar to slot entry                5       12
request xbar to bank rmw                  3        5
request xbar to response queue            2        5
slot entry to response queue              1        7
response queue to slot entry              1        1
====================================  =====  =======

The long buses (port requests, queues to partitions, register data into the
banks) use M4 and M6 most, but still carry a quarter to a third of their
length on M2 and M3. Over half of the buffers are on nets inside a bank or a
response queue (bank pipelines, bank to SRAM pins, queue internal), whose
trees average 40 to 120 um of wire, short enough that slew and load limits
alone would seldom ask for a repeater. Most of those were made by the global
placement.

3 Hold buffers
==============

A chain is a hold buffer whose input is not driven by another hold buffer,
with the hold buffers below it. Its launch is the driver above any repair
buffers, and its capture pins are the sinks below any repair buffers. The
following table gives the 6,205 chains (``hold_chains.py``).

===============================  ======  =======  =====  =======  ============================================
launch to capture                chains  buffers    um2  wire um                                  capture pins
===============================  ======  =======  =====  =======  ============================================
scan shift, across leaf nets       5479     7842  630.7     6443                                       SI 5479
top port to register                 50       74    6.4       58                    D 36, SI 11, scan_in[11] 1
partition pin to top register        26       68    5.3      122                                          D 40
partition pin to top port           294      816   69.0     1471  tx2_data[2] 2, tx3_data[33] 2, tx3_data[8] 2
top register to SRAM pin            212      283   23.7     1521         wd_in[1] 14, wd_in[0] 11, wd_in[6] 11
register to register with logic     144      261   21.2      431                             D 109, B 72, A 54
total                              6205     9344  756.4    10045                                             -
===============================  ======  =======  =====  =======  ============================================

The hold paths were timed at FF in the layout tool (``hold_paths.tcl``) on
``final.odb`` with ``final_FF.spef``, the FF Liberty, release 1.1's FF view
of the partition and the functional constraints as the route stage reads
them (``scan_free`` and ``clock_tree_built`` set, propagated clocks, and
hold timed from the raw resets). The worst path of each of the 35,657 endpoints
was taken, and the nominal insertion delays come from a second timing with
the derates set back to 1. The worst hold slack is 5.89 ps here
against sign-off's 1.48 ps, which extracts again.

The following table splits the hold need of the timed paths that pass hold
buffers, as means in ps. "bare slack" is the slack less the delay of the
path's hold buffers (first input to last output), an estimate of the slack
without them. "derate" is the capture late arrival less the launch early
arrival less the reconvergence credit, minus the same difference without
derates, and "insertion" is the nominal capture arrival less the nominal
launch arrival. Hold time, uncertainty and derate add to the requirement,
"CLK to pin" is the data arrival from the launch clock pin.

===============================  =====  =====  =======  =====  ==========  ======  =========  =======  =========  ==========
launch to capture                paths  holds  hold ps  slack  bare slack  derate  insertion  uncert.  hold time  CLK to pin
===============================  =====  =====  =======  =====  ==========  ======  =========  =======  =========  ==========
scan shift, across leaf nets      5501    1.4     23.0   28.9         5.8    16.0        1.8        8        6.6        61.3
top port to register                50    1.5     22.4   16.3        -6.1       -          -        8        4.2           -
partition pin to top register       40    2.6     39.0   62.2        23.2    18.8       85.9        8        3.2       178.2
partition pin to top port          255    3.2     50.2   73.2        23.0    22.5       81.4        8       49.8       234.9
top register to SRAM pin           250    1.7     27.9   31.8         3.9    14.7       20.1        8       50.0       124.5
register to register with logic    130    1.6     24.6   45.1        20.4    21.8       10.5        8        3.2        88.6
===============================  =====  =====  =======  =====  ==========  ======  =========  =======  =========  ==========

For paths from the partitions the insertion is counted to the partition's
clock pin, because the partition's own tree delay lies in its view's clock
to output arcs.

Scan shift dominates: 5,517 chain ends are SI pins. The 32 chains of the
top were stitched by location after global placement, before the tree
existed, so consecutive flops often sit on different leaf nets of the tree.
The following table gives the chain neighbours (SI connections in
``final.def``) by leaf clock net, with the hold slack of each pair at FF
(``hold_chains.py``).

================  =====  ========  ==============  ========  =========  ==========  =========  ======  ==================
chain neighbours  pairs  buffered  holds on paths  bare < 0  mean bare  worst bare  insertion  derate  launch not earlier
================  =====  ========  ==============  ========  =========  ==========  =========  ======  ==================
same leaf net      4569         0               0         0       28.0         6.1        0.0     0.4                2395
across leaf nets  11940      5501            7922       941       14.8       -21.0        0.0    12.4                5957
================  =====  ========  ==============  ========  =========  ==========  =========  ======  ==================

No pair on one leaf net has a hold buffer. On one leaf the launch and capture
share the whole clock path but the last net, so the reconvergence credit
takes nearly all of the 5 % derate. Across leaf nets the derate on the
unshared part of the tree costs 16.0 ps on average. With the 8 ps
uncertainty and the 6 to 7 ps hold time of SDFH, that about equals the clock
to QN and wire delay of a neighbour pair, so about half of the pairs across
leaf nets fell under the repair's 5 ps margin. The insertion difference
averages near zero on both kinds. Note that the mean bare slack of the
buffered pairs is positive: the hold repair ran on global-route parasitics
with its 5 ps margin, and only 941 pairs would miss hold at FF today
without their buffers.

The hold buffers from the partitions' ``tx_data`` pins to the ``tx*_data``
ports are there for the ports' minimum output delay (-50 ps from the mean
clock arrival), not for the layout.

4 Power
=======

Sign-off's power run of release 1.1's top on the workload reads
138.164 mW, of which macro_power_mw is 127.007 mW. The following table gives its
instance table by group (``power_groups.py``, on a copy of the table made by
the target). The partitions show 0 in it.

==============  ======  ===========  ============  ==========  ========  ==============
group            cells  internal mW  switching mW  leakage mW  total mW  % of top cells
==============  ======  ===========  ============  ==========  ========  ==============
clock tree        2396        2.691         2.402       0.154     5.246            47.0
clock gates        396        0.153         0.028       0.000     0.182             1.6
registers        16541        3.194         0.081       0.021     3.296            29.5
repair buffers   23277        0.461         0.877       0.091     1.430            12.8
repair remaps     1374        0.018         0.035       0.006     0.060             0.5
hold buffers      9344        0.268         0.214       0.001     0.484             4.3
other logic      31668        0.180         0.238       0.042     0.460             4.1
SRAMs               16       40.365         0.020       2.062    42.447               -
partitions           4        0.000         0.000       0.000     0.000               -
taps and fill   230411        0.000         0.000       0.000     0.000             0.0
total (table)   315427       47.330         3.896       2.378    53.604               -
==============  ======  ===========  ============  ==========  ========  ==============

The macro power is made up as the following table gives. The SRAM rows of the
instance table, the fixed power that the sign-off limits give each
``fakeram_256x64`` and the partitions' own sign-off figure (the
``smi_port-eco`` row of the sign-off list) add up to sign-off's figure to
within rounding, and the report's own note says that each partition counts
with its own run. Whether the fixed SRAM figure is meant to come on top of the
Liberty's internal power, as it does here, could not be established from the
report.

======================================  =======
part of macro power                          mW
======================================  =======
SRAM Liberty power (table)               42.447
SRAM fixed power (16 x 3.0 mW)           48.000
partitions (4 x 9.14 mW, own sign-off)   36.560
sum                                     127.007
macro_power_mw (sign-off)               127.007
======================================  =======

The top's own cells take 11.16 mW. The clock tree takes
5.25 mW and the registers 3.30 mW, almost all of it internal power, which
was not split into its clock and data parts. The registers' clock pins hold 7,934 fF, which at the workload's
clock pin activity charges 0.55 mW (booked in the clock tree's switching
power; 3.64 mW if every register were clocked every cycle). Repair and hold
buffers take 1.43 and 0.48 mW. The -5 % target of
131.3 mW would need 6.91 mW off, which is 62 % of the top's own cells: it
cannot come from the top's standard cells alone, and the SRAMs and
partitions must give most of it.

5 Congestion of the strip
=========================

The strip runs across the die from the partitions' top edge to the SRAM
halo (y = 82.08 to 134.28 um), in 35 by 5 bins of
10.13 by 10.44 um. In each bin the routed length of each layer in
``final.def`` is set against the tracks of its preferred direction (pitch
from the DEF's tracks, M2, M4 and M6 horizontal, M3, M5 and M7 vertical, as
the technology LEF gives), with no room taken off for the supply straps. The
following table gives the per-layer summary (``congestion.py``). "of
adjusted" takes off the route stage's layer adjustments (M2 0.5, M3 0.4,
M4 0.3, M5 to M7 0.2).

=====  ==========  ===========  =======  =========  =====  =============  ===========  ===========  ===========
layer   direction  track pitch  wire um  tracks um  use %  of adjusted %  worst bin %  bins > 70 %  bins > 90 %
=====  ==========  ===========  =======  =========  =====  =============  ===========  ===========  ===========
M2     horizontal        0.039   145817     479916     30             61           55            0            0
M3       vertical        0.036   209942     514196     41             68           68            0            0
M4     horizontal        0.048   216812     385647     56             80           77           43            0
M5       vertical        0.048   140268     385647     36             45           67            0            0
M6     horizontal        0.064   140295     289235     49             61           70            0            0
M7       vertical        0.064    78176     289235     27             34           58            0            0
=====  ==========  ===========  =======  =========  =====  =============  ===========  ===========  ===========

About 90 % of the top's routed wire lies in the strip. M4 is the busiest layer,
above 70 % in 43 of 175 bins, which is above its adjusted capacity, and M6
follows. The following picture shows the use per bin, one band per layer
from M2 (top) to M7, west to the left, on a scale from dark blue (0) through
green (50 %) and yellow (80 %) to red (100 % or more), which the ramp at the
foot shows (``congestion.py``).

.. image:: diagnosis_1.1_congestion.png

The global router's own reports list overflowing edges as the following
table gives (``congestion.py``). Both list exactly 10,000 horizontal entries,
which looks like a limit of the report, and all but a few dozen of the listed
edges lie in the strip.

=====================  ==========  ========  ========  ============
router report          horizontal  vertical  in strip  overflow sum
=====================  ==========  ========  ========  ============
congestion.rpt              10000      3964     13946         45429
congestion_repair.rpt       10000      7223     17199         45330
=====================  ==========  ========  ========  ============

6 What the fixes can recover
============================

The following table gives an estimate for each candidate fix
(``estimates.py``), none of which was tried.

====================================  =====  ===  ==================  ====  ============
fix                                   cells  um2             wire um    mW  hold buffers
====================================  =====  ===  ==================  ====  ============
scan restitched by leaf net            6790  546                5579  0.35          6790
global placement keeps no buffers      5959  558                   -  0.31             0
request and response buses on M6, M7   1542  156  53523 (off M2, M3)  0.19             0
slot queues placed by bank (at most)    534   48               11773  0.02             0
====================================  =====  ===  ==================  ====  ============

Scan restitched after the tree by leaf net leaves about one crossing per
leaf net (1,618 leaf nets with registers, less the chains). Taken as buffered
as often as the crossings are now, most of the scan shift hold buffers go.
Ordering each crossing so that the launch is no earlier than the capture
would take off more, which the estimate does not count.

A global placement that keeps none of its own buffers is taken to lose half
of the 11,918 buffers that it made on the short nets in and between the banks
and queues,
because repair after placement would put back those that timing needs.

Buses planned on M6 and M7, whose resistance is about 12 ohm/um against the
32 ohm/um that the flow assumes for every wire, need about
38 % fewer repeaters, one less the square root of that ratio, and
move the buses' M2 and M3 length up.

Slot queues placed by bank would shorten at most the slot-to-scheduler trees,
while the request buses would then run farther from the ports, so the gain is
a bound.

All four together are worth about 0.87 mW
(0.63 % of the tile's power). They reduce area, wire and hold
buffers, but they do not bring the power target within reach.

7 Not done
==========

* No fix was tried, and no layout was run again.
* The bare slack takes off the hold buffers' delay but keeps their wire,
  so it is an estimate.
* The hold timing was not run in sign-off's extraction.
* The registers' internal power was not split into clock and data parts.
* The congestion map counts no supply straps and no blockages.
* The global placement's buffers were matched to the final ones by name.
* The estimates of section 6 are first-order and were not checked by a run.
