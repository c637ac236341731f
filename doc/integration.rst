===============================================================================
Gipping-SMI integration notes
===============================================================================

1 Tile
======

Gipping-SMI is a hard tile that serves four SerDes links of the network
lookup memory chip with 4,096 atomic counters. The chip carries two tiles,
each with its own four SerDes ports, its own AHB-Lite select and its own
resets. The behaviour at the ports and registers is given in the Gipping-SMI
interface specification, and the inside of the tile in the Gipping-SMI design
plan. This document gives what the chip must provide and what it receives.
Every figure below names the run that measured it. Release 1.5 is release
1.4's design with every LINK_INIT carrying a credit count of 0, with the
partition and the top laid out again on the same outline, pins, partition
and SRAM placements and power grid (design plan, sections 11 to 14).
Figures of commit 9ac00b8 below hold for release 1.5 unless section 1.4 to
1.8 gives another, and the hand-off views of section 5 are release 1.5's.

1.1 Outline and placement
-------------------------

The tile is a rectangle of 354.618 x 178.47 um, the outline that the
interface specification fixes in section 7.3. It is placed as drawn (R0), with
its south edge against the four SerDes ports. Inside, the four port partitions
``u_port0`` to ``u_port3`` stand in a row 3.24 um above the south edge, port
0 at the west end, each 75.168 x 78.84 um with channels of 10.8 um between
them (``make check-utilization`` on the layouts of commit 9ac00b8). The sixteen counter SRAMs stand in one row along the north edge. The
tile routes its signals on M2 to M7 and takes its supply from above M7
(section 6). The LEF view (section 5.1) gives the exact outline, pins and
obstructions.

1.2 Pins
--------

The following table gives the signal pins by edge and layer, as placed in the
layouts of commit 9ac00b8. Positions are in um from the southwest corner of
the tile. Every south pin lies directly under the partition pin that it
feeds, on the same layer and of the same size, so the pins of port n face the
SerDes port placed under partition n, and their positions repeat every
85.968 um from port to port. Pins on M5 are 0.024 um wide and pins on M4
0.024 um tall, both 0.084 um deep, and neighbouring pins on either edge are
at least 0.096 um apart.

=============== ====================================== ========= ============================
Group           Pins                                   Edge,     Position (um)
                                                       layer
=============== ====================================== ========= ============================
receive data    ``rx<n>_data[63:0]``                   south, M5 x = 15.420 to 51.324,
                                                                 plus 85.968 n
receive clock   ``rxclk<n>``                           south, M5 x = 34.044 + 85.968 n
receive reset   ``rx<n>_rst_n``                        south, M5 x = 31.836 + 85.968 n
transmit data   ``tx<n>_data[63:0]``                   south, M5 x = 66.204 to 76.764,
                                                                 plus 85.968 n
core            ``cclk``, ``crst_n``                   west, M4  y = 82.572 and 82.764,
                                                                 just above partition 0
test            ``scan_in[79:0]``, ``scan_out[79:0]``, west, M4  y = 83.628 to 101.484,
                ``scan_en``, ``test_mode``                       and ``scan_in[58:48]`` at
                                                                 132.204 to 133.164
AHB-Lite        ``hclk``, ``hresetn``, ``hsel``,       west, M4  y = 107.820 to 122.796,
                ``haddr[11:0]``, ``htrans[1:0]``,                and ``htrans[0]`` at
                ``hwrite``, ``hsize[2:0]``,                      133.260
                ``hwdata[31:0]``, ``hready``,
                ``hrdata[31:0]``, ``hreadyout``,
                ``hresp``
supply          ``VDD``, ``VSS``                       top, M7   17 straps each over the
                                                                 whole tile (section 6.1)
=============== ====================================== ========= ============================

``htrans[0]`` is not read, because a register slave answers every transfer
alike. The receive clock and reset pins lie amid the receive data pins of
their port.

1.4 Release 1.1
---------------

The following table gives the figures of the partition that the patch moved
(release 1.1 record), and the runs that measured them on the patched layouts.
The tile's flat timing, clocks and skew schedule did not move.

======================================= =============== =============== ==========================================
Figure                                  Release 1.0     Release 1.1     Run
======================================= =============== =============== ==========================================
partition setup slack, func, SS         +25.3 ps        +26.6 ps        sign-off of ``smi_port-eco``
partition hold slack, func, FF          +11.7 ps        +12.3 ps        sign-off of ``smi_port-eco``
partition setup slack, shift, SS        +264.7 ps       +229.0 ps       sign-off of ``smi_port-eco``
partition placed cells                  15,647          15,943          sign-off of ``smi_port-eco``
partition synthesized cells             12,020          12,374          sign-off of ``smi_port-eco``
partition cclk skew, own report, SS     10.6 ps         15.0 ps         the partition's final report
partition registers                     5,187           5,270           synthesis
longest partition scan chain            442 flops       502 flops       ``make eco-checks`` (scan shift)
top setup / hold, registers             +49.8 / +1.5 ps +49.8 / +1.5 ps the top's final timing with patched views
flat setup at SS / hold at FF           +34.5 / +5.9 ps +34.5 / +5.9 ps ``make eco-checks``
cclk insertion / skew at SS             420.3 / 36.8 ps 420.3 / 36.8 ps ``make eco-checks``
======================================= =============== =============== ==========================================

1.5 Release 1.2
---------------

The following table gives the figures of the top that release 1.2's layout
moved, and the runs that measured them on release 1.2's layouts. The pins,
their layers and places, the outline and the partition are unchanged.

======================================= =============== =============== ==========================================
Figure                                  Release 1.1     Release 1.2     Run
======================================= =============== =============== ==========================================
top setup / hold, all modes and corners +49.8 / +1.5 ps +74.4 / +8.6 ps sign-off of ``gipping_smi-r12``
flat setup at SS / hold at FF           +34.5 / +5.9 ps +54.8 / +9.4 ps ``make r12-checks``
cclk insertion / skew at SS             420.3 / 36.8 ps 422.5 / 49.5 ps ``make r12-checks``
skew schedule, worst group              20.0 ps         13.1 ps         ``make r12-checks``
top standard-cell area                  13,306.4 um2    12,030.3 um2    sign-off of ``gipping_smi-r12``
top placed cells                        84,996          65,757          sign-off of ``gipping_smi-r12``
top wire length                         1,046,630 um    866,400 um      sign-off of ``gipping_smi-r12``
top hold buffers                        756.4 um2       258.9 um2       ``make r12-checks``
tile power on the workload              138.164 mW      137.880 mW      sign-off of ``gipping_smi-r12``
IR drop at the top                      1.83%           1.83%           sign-off of ``gipping_smi-r12``
======================================= =============== =============== ==========================================

1.6 Release 1.3
---------------

The following table gives the figures of the top that release 1.3 moved,
and the runs that measured them on release 1.3's layouts. The pins, their
layers and places, the outline and the partition are unchanged. Each counter
SRAM's clock now comes from its own clock gate (``u_bank<b>.u_rmw.u_gate_sram0``
and ``u_gate_sram1``), enabled by the register that drives the SRAM's chip
enable, so the SRAM takes a clock edge only in the cycles in which it is
accessed.

======================================= =============== =============== ==========================================
Figure                                  Release 1.2     Release 1.3     Run
======================================= =============== =============== ==========================================
top setup / hold, all modes and corners +74.4 / +8.6 ps +50.3 / +9.0 ps sign-off of ``gipping_smi-r13``
flat setup at SS / hold at FF           +54.8 / +9.4 ps +34.5 / +9.7 ps ``make r13-checks``
cclk insertion / skew at SS             422.5 / 49.5 ps 413.2 / 47.5 ps ``make r13-checks``
skew schedule, worst group              13.1 ps         12.8 ps         ``make r13-checks``
top standard-cell area                  12,030.3 um2    11,749.8 um2    sign-off of ``gipping_smi-r13``
top placed cells                        65,757          63,905          sign-off of ``gipping_smi-r13``
top wire length                         866,400 um      866,661 um      sign-off of ``gipping_smi-r13``
top hold buffers                        258.9 um2       171.7 um2       ``make r13-checks``
tile power on the workload              137.880 mW      99.597 mW       sign-off of ``gipping_smi-r13``
IR drop at the top                      1.83%           1.08%           sign-off of ``gipping_smi-r13``
======================================= =============== =============== ==========================================

1.7 Release 1.4
---------------

The following table gives the figures that release 1.4 moved, and the runs
that measured them on release 1.4's layouts. The partition's outline, pins
(layers, places and shapes, ``make check-r14-pins``) and SRAM place are
release 1.0's, so its LEF pins equal release 1.1's. Its GDS, netlist,
Liberty views and abstract are new. The replay SRAM's clock now comes from
its own clock gate (``u_port<n>/u_tx.u_replay.u_gate_sram``), enabled by the
SRAM's chip enable, so the SRAM takes a clock edge only in the cycles in
which it is accessed.

======================================= =============== =============== ==========================================
Figure                                  Release 1.3     Release 1.4     Run
======================================= =============== =============== ==========================================
partition setup / hold, all modes       +26.6 /         +40.4 /         sign-off of ``smi_port-r14``
and corners                             +12.3 ps        +13.2 ps
partition standard-cell area            3,053.3 um2     2,945.7 um2     sign-off of ``smi_port-r14``
partition wire length                   95,575 um       87,093 um       sign-off of ``smi_port-r14``
partition power on the workload         9.140 mW        6.836 mW        sign-off of ``smi_port-r14``
IR drop in the partition                0.63%           0.45%           sign-off of ``smi_port-r14``
top setup / hold, all modes and corners +50.3 / +9.0 ps +45.7 / +3.2 ps sign-off of ``gipping_smi-r14``
flat setup at SS / hold at FF           +34.5 / +9.7 ps +29.9 / +6.1 ps ``make r14-checks``
partition views against flat timing     0.66 / 0.36 ps  0.90 / 0.49 ps  ``make r14-checks``, SS / FF
cclk insertion / skew at SS             413.2 / 47.5 ps 421.8 / 36.1 ps ``make r14-checks``
skew schedule, worst group              12.8 ps         10.8 ps         ``make r14-checks``
top standard-cell area                  11,749.8 um2    11,693.2 um2    sign-off of ``gipping_smi-r14``
top wire length                         866,661 um      895,798 um      sign-off of ``gipping_smi-r14``
top hold buffers                        171.7 um2       175.9 um2       ``make r14-checks``
tile power on the workload              99.597 mW       90.232 mW       sign-off of ``gipping_smi-r14``
IR drop at the top                      1.08%           1.14%           sign-off of ``gipping_smi-r14``
======================================= =============== =============== ==========================================

The top's hold at FF through the partition's views (+3.2 ps) is under the
release's goal of +7 ps, though over the limit of 0; the flat timing of the
tile reads +6.1 ps. The chip's own timing of the tile's ports should keep
the margins of section 3.

1.8 Release 1.5
---------------

Release 1.5 changes one behaviour at the pins: a port that enters SEND_INIT
or SEEN_INIT sends 0 in bits 95:88 of every LINK_INIT from the first one on
(interface specification, section 4.5), where release 1.4's first LINK_INIT
after a restart carried the old credit count. Both levels are laid out
again. The partition's outline, pins and SRAM place are release 1.0's
(``make check-r15-pins``), so its LEF pins equal release 1.4's. The
following table gives the figures that release 1.5 moved.

======================================= =============== =============== ==========================================
Figure                                  Release 1.4     Release 1.5     Run
======================================= =============== =============== ==========================================
partition setup / hold, all modes       +40.4 /         +42.3 /         sign-off of ``smi_port-r15``
and corners                             +13.2 ps        +16.4 ps
partition standard-cell area            2,945.7 um2     2,953.0 um2     sign-off of ``smi_port-r15``
partition wire length                   87,093 um       87,661 um       sign-off of ``smi_port-r15``
partition power on the workload         6.836 mW        6.829 mW        sign-off of ``smi_port-r15``
IR drop in the partition                0.45%           0.48%           sign-off of ``smi_port-r15``
top setup / hold, all modes and corners +45.7 / +3.2 ps +56.7 / +8.7 ps sign-off of ``gipping_smi-r15``
flat setup at SS / hold at FF           +29.9 / +6.1 ps +43.7 / +9.3 ps ``make r15-checks``
partition views against flat timing     0.90 / 0.49 ps  1.96 / 1.09 ps  ``make r15-checks``, SS / FF
cclk insertion / skew at SS             421.8 / 36.1 ps 424.4 / 33.2 ps ``make r15-checks``
skew schedule, worst group              10.8 ps         11.0 ps         ``make r15-checks``
top standard-cell area                  11,693.2 um2    11,733.6 um2    sign-off of ``gipping_smi-r15``
top wire length                         895,798 um      848,249 um      sign-off of ``gipping_smi-r15``
top hold buffers                        175.9 um2       277.7 um2       ``make r15-checks``
tile power on the workload              90.232 mW       89.969 mW       sign-off of ``gipping_smi-r15``
IR drop at the top                      1.14%           1.18%           sign-off of ``gipping_smi-r15``
======================================= =============== =============== ==========================================

2 Clocks and resets
===================

2.1 Clocks
----------

The following table gives the clocks that the chip provides. All of them are
asynchronous to each other in both modes, and the tile synchronizes every
crossing itself.

=========== ================== ============ =========== =============================
Clock       Pin                Period,      Period,     Source
                               ``func``     ``shift``
=========== ================== ============ =========== =============================
CCLK        ``cclk``           1066.6 ps    10 ns       transmit PLL (lane rate
                                                        divided by 16)
RXCLK n     ``rxclk<n>``       1066.4 ps    10 ns       clock recovered by SerDes
                                                        port n
HCLK        ``hclk``           4000 ps      10 ns       chip fabric clock
=========== ================== ============ =========== =============================

The receive period is the nominal 1066.6 ps less 200 ppm, as the interface
specification states in section 2.

2.2 Insertion delay
-------------------

The following table gives the insertion delay of each clock from its tile
pin, in ps, where the clock edge at the pin is taken as 0 and the pin is
driven as section 3.2 gives. Each arrival is taken midway between its early
and late derated values. The figures at the partition pins
(``u_port<n>/cclk`` and ``u_port<n>/rxclk``) and at the HCLK and top CCLK
registers were measured for these notes in the layout tool's timer, on the
top with the partition's timing views and the hand-off parasitics of the
layouts of commit 9ac00b8. The other rows were measured the same way on the
same layouts flat, and their latest arrivals and skews at SS equal those of
``make check-clocks``. The flat tile was not timed at TT.

====================================== =============== =============== ===============
Point                                  SS              TT              FF
====================================== =============== =============== ===============
CCLK, partition pins                   270.5 to 272.2  212.1 to 213.4  180.8 to 182.1
CCLK, top registers, mean              404.1           313.5           265.8
CCLK, each partition's registers, mean 401.6 to 403.3  not timed       260.7 to 262.0
CCLK, latest register                  420.3           not timed       281.8
CCLK, skew over the tile               36.8            not timed       31.7
RXCLK n, partition pin                 6.1             4.1             3.2
RXCLK n, registers, mean               116.4 to 116.5  not timed       69.6
RXCLK n, latest register               120.1 to 120.2  not timed       72.2 to 72.3
RXCLK n, skew                          9.3             not timed       5.3
HCLK, registers, mean                  108.8           78.9            63.1
HCLK, latest register                  111.0           82.0            67.4
====================================== =============== =============== ===============

The design plan, section 6.1, limits the insertion at SS to 600 ps for CCLK
and 350 ps for RXCLK, and the skew to 100 ps and 80 ps. ``make
check-clocks`` passes all five clocks against these limits. HCLK has no limit
and is not measured by that check. The top delivers ``cclk`` to each
partition pin earlier by the partition's own tree, so that the registers of
both levels share one mean. ``rxclk<n>`` has no tree at the top and reaches
the partition pin by wire. Sign-off, which extracts the layout again with its
own rules, puts the mean CCLK arrival 11.4 to 12.4 ps later at each corner
(416.5 ps at SS, sign-off of commit 20b9b46) and the mean HCLK arrival 0.6 to
1.3 ps later.

2.3 Balance
-----------

Most port budgets count from the tile's mean register arrival of their clock,
not from the clock pin (section 5.2). The chip must therefore clock its own
flops that exchange data with the tile so that their clock arrives as late
after the tile pin as the tile's own registers. At the tile's outputs a chip
clock that lags the tile's mean takes the difference from the hold margin of
section 3.3, and one that leads it takes it from the setup margin. At the
inputs it is the other way round. The following table gives the
reference of each pin group and the arrival after the tile pin, in ps, that
the chip's clock must match.

========================== ================================= ======= ======= =======
Budget counts from         Pins                              SS      TT      FF
========================== ================================= ======= ======= =======
mean CCLK arrival          transmit data, test controls,     404.1   313.5   265.8
                           ``crst_n`` (shift), CCLK chains
mean HCLK arrival          AHB-Lite, ``hresetn`` (shift),    108.8   78.9    63.1
                           HCLK chain
``rxclk<n>`` at the pin    receive data, ``rx<n>_rst_n``     0       0       0
                           (shift), RXCLK chains
========================== ================================= ======= ======= =======

The SerDes must launch ``rx<n>_data`` within its window after the edge of
``rxclk<n>`` at the tile pin, so any skew between that clock and its data on
the chip counts in the window. The tile needs no phase relation between its
clock pins, in either mode, because every crossing is bounded by a maximum
delay that ignores clock latency and every scan chain holds the flops of one
clock. The two tiles of the chip need none between each other either.

2.4 Resets
----------

Each domain has its own active-low reset. A reset may be asserted and
released at any time, with no order among them. Each must be held low for at
least 4 cycles of its own clock, and the clock of its domain must run
throughout, because both edges of every reset are taken through a two-flop
synchronizer on that clock (the ASAP7 scan flop has no asynchronous reset).
At power-up all resets must be asserted while the clocks run. In test mode
(``test_mode`` = 1) every synchronizer holds its reset released, so the reset
pins have no effect and the scan chains alone set the state. The following table gives what
a reset of one domain alone does, from the interface specification,
section 2.

=============== ========= ======================== ===========================================
Reset           Clock     Synchronizers            Effect of this reset alone
=============== ========= ======================== ===========================================
``crst_n``      cclk      ``u_rst_core`` at the    Every port loses the requests and
                          top and in each          responses in flight and restarts its link
                          partition                with the LINK_INIT exchange. The
                                                   configuration registers and error counts
                                                   return to their reset values. Counter
                                                   values in the SRAMs are kept, except that
                                                   a write in flight may be lost. An AHB
                                                   access during the reset, or in flight when
                                                   it arrives, is answered ERROR.
``rx<n>_rst_n`` rxclk n   ``u_rst_rx`` in          Port n stops writing its receive buffers
                          partition n              and aligns its lanes again afterwards.
                                                   Frames lost meanwhile are recovered by the
                                                   far end's replay after the port's NAK.
                                                   Transmit, queues and the other ports are
                                                   unaffected.
``hresetn``     hclk      ``u_rst_bus``            Only the bus side of the register block is
                                                   reset. Traffic, configuration and counts
                                                   are unaffected.
=============== ========= ======================== ===========================================

Each partition synchronizes ``crst_n`` itself, so its release can differ
from the top's by one cycle, which is harmless because a port sends no
request to a bank before its link has come up. ``hresetn`` also holds
``hreadyout`` high and ``hresp`` low through gates while it is low, the only
place where a raw reset reaches logic other than its synchronizer, so an
access that starts in the first cycle after ``hresetn`` rises waits in its
address phase and then completes. The bench run ``resets`` of sign-off pulses each reset alone in
mid-traffic and starts an access in the first cycle after it, and passed in
the sign-off of commit 20b9b46. ``make check-reset-x`` on the RTL of commit
9ac00b8 found no unknown cycle on ``hreadyout``, ``hresp``, the transmit data
and each partition's ``req_valid`` and ``stat_*`` through every reset, over
5,750 judged cclk cycles and 1,527 hclk cycles.

3 Timing at the pins
====================

3.1 Budgets
-----------

The following table gives the budget of each pin group in both modes, as the
constraints set them and sign-off applies them. Inputs carry an input delay
and outputs an output delay, each given from its minimum to its maximum.
Section 2.3 gives the reference that each budget counts from.

========================== ========= ====================================== =======================
Pins                       Clock     ``func``                               ``shift``
========================== ========= ====================================== =======================
``rx<n>_data``             rxclk n   input 60 to 375 ps                     as in ``func``
``rx<n>_rst_n``            rxclk n   asynchronous, at most 1500 ps to the   input 0 to 400 ps
                                     partition pin, no hold check
``tx<n>_data``             cclk      output -50 to 400 ps                   as in ``func``
``crst_n``                 cclk      asynchronous, at most 1000 ps to the   input 0 to 400 ps
                                     top's synchronizer and 1500 ps to the
                                     partition pins, no hold check
AHB-Lite inputs            hclk      input 0 to 2000 ps                     as in ``func``
AHB-Lite outputs           hclk      output 0 to 2000 ps                    as in ``func``
``hresetn``                hclk      asynchronous, at most 1000 ps to the   input 0 to 400 ps
                                     synchronizer and 3000 ps to
                                     ``hreadyout`` and ``hresp``, no hold
                                     check
``scan_en``, ``test_mode`` cclk      held at 0, input 0 to 200 ps           held at 1, input 0 to
                                                                            200 ps
``scan_in``                chain's   input 0 to 100 ps                      input 0 to 500 ps
                           clock
``scan_out``               chain's   output 0 to 100 ps                     output 0 to 500 ps
                           clock
========================== ========= ====================================== =======================

In functional mode the tester holds the scan inputs and the outputs are not
read, so their budget is small and leaves nearly a whole period inside the
tile. The chain's clock of each scan bit is given in section 4.2.

3.2 Drivers and loads
---------------------

The following table gives the drivers and loads that the tile's timing
assumes at its pins. The chip's drivers must be at least as strong, and its
loads no larger.

===================================== ==============================
Pins                                  Assumption
===================================== ==============================
every input                           driven by ``BUFx4_ASAP7_75t_R``
``tx<n>_data``                        6 fF
``hrdata``, ``hreadyout``, ``hresp``  4 fF
``scan_out``                          3 fF
===================================== ==============================

3.3 Margins
-----------

The following table gives the worst slack at the pins in functional mode,
setup at SS and hold at FF, from the sign-off of commit 20b9b46. For the
asynchronous resets it gives the slack against their maximum delay.

===================== ============== ============== ==========================================
Pins                  Setup, SS      Hold, FF       Worst pin (setup, hold)
===================== ============== ============== ==========================================
``rx<n>_data``        512.4 ps       51.9 ps        ``rx2_data[53]``, ``rx2_data[0]``
``tx<n>_data``        200.5 ps       59.9 ps        ``tx1_data[22]``, ``tx0_data[31]``
AHB-Lite inputs       1619.3 ps      11.5 ps        ``hsize[1]``, ``hwdata[8]``
AHB-Lite outputs      1557.9 ps      60.2 ps        ``hresp``, ``hrdata[25]``
``scan_in``           248.4 ps       8.5 ps         ``scan_in[36]``, ``scan_in[64]``
``scan_out``          197.2 ps       66.7 ps        ``scan_out[47]``, ``scan_out[63]``
``crst_n``            362.5 ps       none           into ``u_rst_core``
``hresetn``           744.7 ps       none           into ``u_rst_bus``
``rx<n>_rst_n``       1418.1 ps      none           ``rx2_rst_n``
===================== ============== ============== ==========================================

No timing with the chip's own parasitics, drivers or clock tree was run.

3.4 Timing exceptions
---------------------

Every crossing between clocks, and in functional mode every raw reset, is
bounded by a maximum delay that ignores clock latency and has no hold check. The following table
gives the exceptions of the tile's constraints, which the hand-off SDC files
carry, with the reason and the evidence for each. Mode ``both`` means
``func`` and ``shift``.

====== ============================================ ============ ============================ ==============================
Mode   From and to                                  Bound        Reason                       Evidence
====== ============================================ ============ ============================ ==============================
func   ``crst_n``, ``hresetn`` to the first stage   1000 ps, no  asynchronous reset into its  sign-off crossing check,
       of ``u_rst_core`` and ``u_rst_bus``          hold         synchronizer, with about     reset scheme
                                                                 500 ps from the pin
func   ``crst_n``, ``rx<n>_rst_n`` to the           1500 ps, no  each partition synchronizes  the partition's sign-off
       partition pins                               hold         them itself, and ``crst_n``  crossing check, reset scheme
                                                                 crosses the die
func   ``hresetn`` to ``hreadyout`` and ``hresp``   3000 ps      gates hold these outputs     bench run ``resets`` checks
                                                                 during the bus reset         ``hreadyout`` high in it
both   hclk to the first stage of                   800 ps, no   request, acknowledge and     sign-off crossing check,
       ``u_core_regs.u_req_sync``, cclk to those    hold         core reset status, each a    synchronizer scheme
       of ``u_ahb.u_ack_sync`` and                               level into a two-stage
       ``u_ahb.u_ready_sync``                                    synchronizer
both   ``u_ahb.reg_addr``, ``reg_write``,           1000 ps, no  held while the request is    sign-off crossing check,
       ``reg_wdata`` to cclk                        hold         high and used two cclk       qualified scheme, for the
                                                                 edges after it               data, and bench run
                                                                                              ``registers`` for the address
                                                                                              and write flag
both   ``u_core_regs.reg_rdata``, ``reg_error``     2000 ps, no  held while the acknowledge   sign-off crossing check,
       to hclk                                      hold         is high and used two hclk    qualified scheme
                                                                 edges after it
both   the init command registers of                2 cycles,    loaded one cycle before the  assertion in ``core_regs``,
       ``u_core_regs`` (``command_data``,           hold at the  bank request rises, and held silent in every sign-off
       ``command_write``, ``clear_mode``,           launch edge  until the command completes  bench run, and seen to fire
       ``command_bit_*``, ``command_flip_*``) to                                              by ``make test-init-command``
       the D pins of the banks                                                                on a request raised at the
                                                                                              load
====== ============================================ ============ ============================ ==============================

The partition's own exceptions lie inside its timing views and reach the
chip only through flat timing. The following table gives them.

====== ============================================ ============ ============================ ==============================
Mode   From and to                                  Bound        Reason                       Evidence
====== ============================================ ============ ============================ ==============================
func   ``crst_n``, ``rx_rst_n``, which reach only   500 ps, no   asynchronous reset, with two sign-off crossing check,
       their synchronizer's first stage             hold         stages of settling time      reset scheme
both   rxclk to the first stages of                 800 ps, no   Gray write pointers and the  sign-off crossing check,
       ``u_lane*.u_sync_write`` and                 hold         receive reset status, the    synchronizer scheme
       ``u_align.u_sync_reset``                                  bits of one pointer within
                                                                 one period
both   ``u_lane*.g_entry*.word*`` to cclk           1000 ps, no  a word is read only after    sign-off crossing check,
                                                    hold         its pointer has passed the   qualified scheme
                                                                 synchronizer
====== ============================================ ============ ============================ ==============================

The sign-off crossing check judges structure only. The Gray coding, the
pulse widths and the stability of held data rest on the bench, and the
address and write flag of the register request are listed with their reason
and not verified by it. The sign-off exception check found a reason on every
exception and a path through each (18 at the top in the sign-off of commit
20b9b46, 10 in the partition), and names the two-cycle paths as needing the
project's own proof, which is the ``core_regs`` assertion. In release 1.0
it fired at 1 ns from a random start state, because it judged samples taken
before the reset had reached ``core_regs``. Release 1.1 arms it only after a
reset, and it still fires on its failing case. The layout flow
also relaxes ``scan_en`` to a maximum delay of 2000 ps at the top and 800 ps
in the partition, with no hold check. Neither sign-off nor the hand-off
files apply this, so they hold ``scan_en`` at its mode's value.

4 Scan and modes
================

4.1 Modes
---------

The following table gives the two modes. Both use 30 ps of setup and 8 ps of
hold uncertainty and a derate of 5% early and late on cells and nets.

========== ===================================== ============ ============= =====================
Mode       Clocks                                ``scan_en``  ``test_mode`` Resets
========== ===================================== ============ ============= =====================
``func``   periods of section 2.1                0            0             through the
                                                                            synchronizers
``shift``  every clock at 10 ns from its own pin 1            1             held released
========== ===================================== ============ ============= =====================

4.2 Chains
----------

The chains are plain mux-D chains with no compression, stitched in the layout
after global placement, and each holds the flops of one clock only, so the
tester shifts it with that clock and no lockup latch is needed. The design
plan, section 7.2, limits a chain to 600 flops. The following table gives the
chains of release 1.5, as the scan shift check traced them in the routed
netlists (``make r15-checks``). Partition n uses its own scan bits 0 to 11,
which the top brings to tile bits 12n to 12n + 11.

=============== ==================== ========= ======= ================================
Level           Tile bits            Clock     Chains  Flops a chain
=============== ==================== ========= ======= ================================
partition n     12n to 12n + 8       cclk      9       452 (eight chains), 444
partition n     12n + 9 to 12n + 11  rxclk n   3       404, 404, 402
top             48 to 78             cclk      31      531 (thirty chains), 510 (bit 78)
top             79                   hclk      1       101
=============== ==================== ========= ======= ================================

Every scan flop has only an inverted output, and each chain is stitched from
it to the next flop's scan input, so a chain of odd length delivers its bits
inverted. The RTL ties ``scan_out`` to 0, so test patterns must be generated
from the layout netlist of the hand-off views, together with the chain order
that the layout writes to ``scan_chains.txt`` in the level's folder. Both
levels of release 1.5 stitch their chains again after the clock tree, along
the leaves of the tree, and their order is in
``build/r15/gipping_smi/scan_chains.txt`` and
``build/r15/smi_port/scan_chains.txt``.

4.3 Shift figures
-----------------

The following table gives the shift-mode figures of the same layouts.
``make check-scan-shift`` simulates each level's routed netlist in shift
mode, with every clock at 10 ns, and feeds every chain a random stream for
its length plus 160 cycles. The top is simulated with the partition's netlist
in its four copies, so all 80 chains are flushed.

====================================== ================= ================= ===============================
Figure                                 ``smi_port``      ``gipping_smi``   Run
====================================== ================= ================= ===============================
chains shifted, wrong bits             12, 0             80, 0             ``make check-scan-shift``
cycles simulated                       602               691               ``make check-scan-shift``
setup slack, shift mode, SS            +264.7 ps         +241.4 ps         sign-off of commit 20b9b46
hold slack, shift mode, FF             +11.7 ps          +1.5 ps           sign-off of commit 20b9b46
``scan_in`` hold at the pins, FF       +11.7 ps          +8.5 ps           sign-off of commit 20b9b46
``scan_out`` hold at the pins, FF      +39.6 ps          +66.7 ps          sign-off of commit 20b9b46
====================================== ================= ================= ===============================

The top's worst hold in shift mode is the same SRAM write-data path as in
functional mode (section 7). Capture cycles and test patterns were not run.

5 Hand-off views
================

Running ``make`` (or ``make handoff``) in a clean checkout builds both
levels to their routed layout and views, and gathers the views into
``build/handoff/<level>/``, one folder for each level, under names that
carry the level's name. The chip needs those of ``gipping_smi``, which
contain the four partitions, and the LEF and Liberty files of ``smi_port``,
which its netlist instantiates. The rest of ``smi_port`` is for flat timing
and for checks that look inside the tile. The gathering stops with a message
that names each missing file, and also when the views or constraints are
older than the routed layout or any other of their inputs. ``make
handoff-smi_port`` and ``make handoff-gipping_smi`` build and gather one
level, and ``make handoff-readback`` reads the folders back (section 5.3).
``make handoff`` gathers release 1.5's views (manifest ``release 1.5``);
``make handoff-1.4``, ``make handoff-1.3``, ``make handoff-1.2``, ``make
handoff-1.1`` and ``make handoff-1.0`` gather the earlier releases' into
``build/handoff_1.4/`` and so on. Each earlier release's folder carries that
release's own documents (these notes, the hold buffers and the skew
schedule), taken from the commit that holds its release figures
(``811cd3e``, ``97bb0f3``, ``fddf21a``, ``3459d78`` and ``feba352``), and
its manifest names that commit.

5.1 Files
---------

The following table gives the files of one folder.

=================================== ===========================================
File                                Content
=================================== ===========================================
``<level>.gds``                     The routed layout, with the standard cells'
                                    own layout merged in (in ``gipping_smi``
                                    also the partitions') and the SRAMs as
                                    empty cells.
``<level>.lef``                     The abstract with the outline, pins and
                                    obstructions.
``<level>_<corner>.lib``            The timing model at one corner (``SS``,
                                    ``TT`` or ``FF``), each written in a run
                                    that holds that corner alone.
``<level>.v``                       The routed netlist with the scan chains
                                    stitched, in which ``gipping_smi``
                                    instantiates ``smi_port`` from the other
                                    folder.
``<level>_<corner>.spef``           The extracted parasitics of the level's own
                                    nets at one corner.
``<level>.<mode>.<corner>.sdc``     The constraints of one mode (``func`` or
                                    ``shift``) at one corner, in plain SDC
                                    (section 5.2).
``gipping_smi_skew_schedule.rst``   In ``gipping_smi`` only, the Gipping-SMI
                                    skew schedule, with the tile's scheduled
                                    clock offsets and their limits.
``gipping_smi_hold_buffers.rst``    In ``gipping_smi`` only, the hold-buffer
                                    area report of both levels at FF.
``gipping_smi_integration.rst``     In ``gipping_smi`` only, these notes.
``README.txt``                      A note on the constraint files.
``MANIFEST.txt``                    The commit of the checkout, marked
                                    ``-dirty`` when it had changes, and the MD5
                                    sum of every other file.
=================================== ===========================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are the same. The timing models are written from the functional constraints
without their ``set_driving_cell`` lines, so that the chip's own drivers are
counted once. The SDC files keep these lines for the tile's own timing.

The SRAM timing views of the ASAP7 kit are typical only, so timing that rests
on them is an estimate at the slow and fast corners. Every SRAM pin is
registered inside the tile, so no Liberty arc of the tile passes through an
SRAM.

5.2 Constraints
---------------

The SDC files source no other file, define no procedure and name no path of
the build machine, so that any SDC reader takes them together with the
Liberty and SPEF files of the same corner. Each asserts its units (ps and
fF) with ``set_units``.

Most port budgets count from a register clock pin of the level, the one whose
clock arrival lies nearest the mean arrival of its clock. In the project's
constraint files the sign-off procedure ``at_mean_arrival`` chooses this pin
when the constraints are read, and the hand-off files carry its choice as a
fixed ``-reference_pin``. For each mode and corner the files are made in
three steps:

1. The mode's constraint files are flattened into one. The flattening refuses
   a source line that is not in the plain form or that names a file outside
   ``constraints/``.
2. The layout tool reads the routed layout with the SPEF of that corner
   alone, then the flat file with the sign-off procedures, and writes the
   constraints back with ``write_sdc``. The layout flow's relaxation of
   ``scan_en`` is not applied, so the functional files hold ``scan_en`` at 0
   as sign-off does.
3. The written file is refused if it holds a command other than an SDC
   command or an object query, a variable, two commands on one line, a file
   path or two reference pins for one clock. Its header names the reference
   pin of each clock.

The reference pins differ from corner to corner, because the tree delays
differ, so every corner has a file of its own. Both modes of a corner have the
same pins. At the top, ``rxclk0`` to ``rxclk3`` reach no register of the top
itself, so their budgets there count from the clock edge at the pin, as at
sign-off.

The effective constraints that the sign-off run writes for each mode and
corner are not taken. That run extracts the layout again with its own rules,
writes times in ns, and has such files only for a layout on which it was run.
Many registers lie within a fraction of a picosecond of the mean, so the two
extractions can choose different pins. The following table gives the offset
of sign-off's pin from the mean clock arrival with the folder's own SPEF, for
the layouts of commit 9ac00b8 (top v15). The pins of the hand-off files lie
within 0.06 ps of that mean, so their budgets differ from sign-off's by
3.1 ps at most.

=============== ========= ========== ========== ==========
Level           Clock     SS (ps)    TT (ps)    FF (ps)
=============== ========= ========== ========== ==========
``smi_port``    cclk      +0.28      +0.46      +0.52
``smi_port``    rxclk     -0.18      -0.09      +0.17
``gipping_smi`` cclk      -3.11      +0.82      -0.03
``gipping_smi`` hclk      +0.33      -0.33      -0.18
=============== ========= ========== ========== ==========

``make test-flatten-sdc`` gives the flattening a mode file and a written file
with bad lines of every kind, and passes only when each line is refused and
no SDC is written.

5.3 Read-back
-------------

``make handoff-readback`` reads the folders back as the chip's flow would,
from the folders and the kit alone. For each level and corner a fresh run of
the layout tool reads the technology LEF, the cell and SRAM LEF files, the
level's LEF, the cell, SRAM and level Liberty files of that corner, the
netlist, the SPEF and the SDC files of both modes. For the top it also reads
the partition's LEF and Liberty from the ``smi_port`` folder. It prints one PASS or FAIL line for each level, corner and mode, and
a verdict line (``handoff_readback: all passed`` or ``N FAILED``). A mode
fails when:

- a file of the folder is missing;
- the netlist does not link, or a cell with signal pins has no Liberty cell;
- the netlist's ports, the LEF pins and the Liberty pins of the level differ
  by name;
- a file gives a warning about an object that is not found, or the netlist,
  SPEF or SDC gives any warning at all;
- a net with a load has no parasitics, or only part of them;
- an input or output port has no delay in that mode.

A fault of the netlist, LEF, Liberty or SPEF fails both modes of the corner.
A driver without a load has no wire, so it is counted apart and printed.
``make test-handoff-readback`` reads a copy of the partition's folder whose
functional SS constraints name a port that the partition lacks, and passes
only when that mode fails and the shift mode passes.

6 Power
=======

The tile has one supply, ``VDD`` and ``VSS`` at 0.7 V, with no switched or
retained domain.

6.1 Grid
--------

The following table gives the top level's grid as built in the layout of
commit 9ac00b8. Pitches are between straps of one net.

======= ============================================ ========== ==========
Layer   Use                                          Width      Pitch
======= ============================================ ========== ==========
M1, M2  rails on every row                           0.018 um   0.54 um
M5      straps across the rows                       0.216 um   10.8 um
M5      straps over each SRAM to its M4 bars         0.216 um   2.7 um
M6      straps along the rows                        0.288 um   10.8 um
M7      straps across the tile, the supply pins      0.544 um   21.6 um
======= ============================================ ========== ==========

The supply pins are the 17 ``VDD`` and 17 ``VSS`` straps on M7, which run
from y = 1.071 to 177.399 um. ``VDD`` lies at x = 6.484 + 21.6 k um and
``VSS`` at x = 3.780 + 21.6 k um (k = 0 to 16). The chip grid must join them
from above along their length. Each partition's supply pins are its own M6
straps, 7 of each net at a pitch of 10.8 um, which the top's M7 straps cross
and join.

6.2 IR drop
-----------

The static IR drop of 3% per rail is split as 1% inside the partition and
2% at the top, because the two drops add (design plan, section 9.2). The
chip's own drop to the tile's pins comes on top and is not part of that
budget. The following table gives the drops that sign-off measured from ideal
supplies at each level's own supply pins, with the workload activity at TT.

=============== ========== ========================= ========================= =============================
Level           Budget     ``VDD``                   ``VSS``                   Run
=============== ========== ========================= ========================= =============================
``smi_port``    1%         0.57% (4.00 mV), at the   0.63% (4.41 mV), at the   sign-off of commit 20b9b46
                           replay SRAM               replay SRAM
``gipping_smi`` 2%         1.83% (12.81 mV), at      1.37% (9.62 mV), at       sign-off of commit 20b9b46
                           ``u_bank1.u_rmw.u_sram0`` ``u_bank2.u_rmw.u_sram0``
``gipping_smi`` 2%         1.08% (7.59 mV)           0.81% (5.64 mV)           sign-off of ``gipping_smi-r13``
release 1.3                                                                    (release 1.3)
=============== ========== ========================= ========================= =============================

Release 1.3's SRAMs draw their Liberty power only in the cycles in which
they are accessed, so its top drops less, with each SRAM still loaded with
the full-rate allowance of section 6.3. The two levels were analysed apart,
so their sum (2.40% on ``VDD`` and 2.00% on ``VSS`` in release 1.2) bounds
the tile's drop from above, since the worst points lie in
different places. Both worst points lie at SRAMs, whose power is only what
their views state, so the drops are estimates (section 7). Dynamic drop,
electromigration and the drop of the chip's own grid were not analysed.

6.3 Power
---------

Sign-off puts the power of release 1.5's top on the testbench's workload run
at TT at 89.969 mW (``power_mw``). The activity comes from a simulation
without cell delays, so glitch power is left out. The following table gives
its parts, from sign-off's instance tables of the top and the partition.

=============================================== =========== =========== =========== ===========
Part of ``power_mw``                            Release 1.2 Release 1.3 Release 1.4 Release 1.5
=============================================== =========== =========== =========== ===========
top's own standard cells (Liberty, workload)    10.875 mW   10.277 mW   10.126 mW   9.893 mW
16 counter SRAMs, Liberty power on the workload 42.446 mW   4.760 mW    4.760 mW    4.760 mW
16 counter SRAMs, fixed allowance (3.0 mW each) 48.000 mW   48.000 mW   48.000 mW   48.000 mW
4 partitions, each at its own sign-off figure   36.560 mW   36.560 mW   27.345 mW   27.315 mW
sum                                             137.881 mW  99.597 mW   90.232 mW   89.969 mW
=============================================== =========== =========== =========== ===========

Each partition's own figure is its standard cells (4.409 mW in release 1.5,
4.417 mW in release 1.4 and 4.482 mW before), its replay SRAM's Liberty
power on the workload (0.419 mW from release 1.4 on, 2.658 mW before) and
the replay SRAM's fixed allowance (2.0 mW).

The fixed allowance is the locked sign-off limit ``power.macro_mw``, which
sign-off adds to each macro's Liberty power, in ``power_mw`` and in the
static IR drop of section 6.2. The design plan's IR drop budget (section
9.2) assumes 3 mW per 256x64 macro and 2 mW per 128x64 macro at full rate,
whatever the workload's activity. Since sign-off can add only a fixed figure, that figure
is the full-rate allowance, and ``power_mw`` and the IR drop come out
conservative by the SRAMs' Liberty share. With the clocks gated that share
is 4.76 mW of the counter SRAMs' 52.76 mW. Each partition's own figure
counts its replay SRAM in the same way (its Liberty power and 2.0 mW).

Release 1.4's saving in the partitions rests in the same way on the
``fakeram7_128x64`` Liberty, whose clock pin draws its energy on every edge
whatever ``ce_in`` is; with the gate the replay SRAM takes an edge in 11.2%
of the workload's cycles. Most of release 1.3's saving rests on the ``fakeram_256x64`` Liberty, which
charges 1.345 pJ on each clock edge whatever the chip enable is, 2.52 mW a
macro at 937.5 MHz. The gate stops the edges of the cycles without an
access (the SRAMs take an edge in 3.1% to 19.0% of the workload's cycles). A
compiled SRAM that gates its own internal clock on its chip enable would
save only the clock pin's and the clock branch's switching, about 0.23 mW
for the sixteen, so the figure is an estimate on this model, and the chip's
power budget should take the real macro's figures.

7 SRAMs and estimates
=====================

The following table gives the SRAMs of the tile. The GDS holds them as empty
cells (section 5.1).

==================== ============================================== ================ ============================
Macro                Instances                                      Size             Place
==================== ============================================== ================ ============================
``fakeram_256x64``   ``u_bank<b>.u_rmw.u_sram0.u_macro`` and        16.72 x 42.0 um  north row from y = 135.36 um,
                     ``u_sram1``, 16 in all                                          bank 0 at the west end
``fakeram7_128x64``  ``u_port<n>/u_tx.u_replay.u_sram.u_macro``,    16.72 x 21.6 um  northeast corner of each
                     4 in all                                                        partition's core
==================== ============================================== ================ ============================

The ASAP7 kit gives typical timing views only for these SRAMs. The
constraints give their cell delays a derate of 10% early and late, twice that
of the standard cells, and every figure that rests on them is an estimate at
the slow and fast corners (design plan, section 6.4). The following table
gives the figures of these notes that rest on them.

=================================== ===================== ====================================
Figure                              Value                 Run
=================================== ===================== ====================================
top hold slack at FF                +1.5 ps               sign-off of commit 20b9b46
counter SRAM clock offset, SS       +20.0 ps at most      ``make check-skew-schedule`` on the
                                    (limit 20 ps)         layouts of commit 9ac00b8
replay SRAM clock offset, SS        +6.4 ps at most       ``make check-skew-schedule`` on the
                                    (limit 20 ps)         layouts of commit 9ac00b8
power of one SRAM at TT             2.65 to 2.67 mW       sign-off of commit 20b9b46
tile power at TT                    143.2 mW              sign-off of commit 20b9b46
IR drop, both levels                section 6.2           sign-off of commit 20b9b46
release 1.3: top hold slack at FF   +9.0 ps               sign-off of ``gipping_smi-r13``
release 1.3: counter SRAM clock     -12.8 ps at most      ``make r13-checks``
offset, SS                          (limit 20 ps)
release 1.3: power of one counter   0.21 to 0.61 mW, by   sign-off of ``gipping_smi-r13``
SRAM at TT, gated clock             its access rate
release 1.3: top power at TT        99.6 mW               sign-off of ``gipping_smi-r13``
release 1.4: top hold slack at FF   +3.2 ps               sign-off of ``gipping_smi-r14``
release 1.4: replay SRAM clock      -10.8 ps at most      ``make r14-checks``
offset, SS                          (limit 20 ps)
release 1.4: power of one replay    0.42 mW               sign-off of ``smi_port-r14``
SRAM at TT, gated clock
release 1.4: top power at TT        90.2 mW               sign-off of ``gipping_smi-r14``
release 1.5: top hold slack at FF   +8.7 ps               sign-off of ``gipping_smi-r15``
release 1.5: replay SRAM clock      -3.1 ps at most       ``make r15-checks``
offset, SS                          (limit 20 ps)
release 1.5: counter SRAM clock     +7.9 ps at most       ``make r15-checks``
offset, SS                          (limit 20 ps)
release 1.5: top power at TT        90.0 mW               sign-off of ``gipping_smi-r15``
=================================== ===================== ====================================

In release 1.5 the top's worst hold path at FF runs from
``u_bank2.u_rmw.result_value[48]`` to ``u_bank2.u_rmw.sram_wdata[54]``
(+8.7 ps, sign-off of ``gipping_smi-r15``). The clock offsets are taken
against the mean arrival of the CCLK registers of the flat tile, as the
Gipping-SMI skew schedule, section 3.3, gives them.

Every SRAM pin is registered inside the tile, so no arc of the tile's
Liberty views passes through an SRAM.

8 Status
========

8.1 Runs
--------

The following table gives the runs that these notes rest on, on the layouts
of release 1.1 (commit 9ac00b8's with the lane search patch) unless the run
names release 1.0. The release 1.1 record and the Gipping-SMI runs give their
history.

=============================================== ================================================
Run                                             Result
=============================================== ================================================
sign-off of ``smi_port-r15``, release 1.5       SIGNOFF PASS, 28 checks
sign-off of ``gipping_smi-r15``, release 1.5    SIGNOFF PASS, 29 checks
``make r15-checks``, release 1.5                every check passes (flat +43.7 ps at SS, +9.3 ps
                                                at FF); the release goals on the top's
                                                hold-buffer area and own cells' power fail
sign-off of ``smi_port-eco``                    SIGNOFF PASS, 29 checks
sign-off of ``gipping_smi-r13``, release 1.3    SIGNOFF PASS, 29 checks
``make r13-checks``, release 1.3                every check and release goal passes (flat
                                                +34.5 ps at SS, +9.7 ps at FF)
sign-off of ``gipping_smi-eco``                 SIGNOFF PASS, 30 checks (release 1.1 record)
sign-off of commit 20b9b46, release 1.0         SIGNOFF PASS at both levels (28 and 29 checks)
``make eco-checks``, flat timing                setup +34.5 ps at SS, hold +5.9 ps at FF
``make eco-checks``, clocks                     all five clocks within their limits
``make eco-checks``, skew schedule              every candidate within 20 ps of 0 ps
``make eco-checks``, scan shift                 80 chains at the top and 12 in the partition,
                                                no wrong bit
``make eco-checks``, four-state reset           no unknown cycle, on the patched RTL
``make eco-test-init-command``                  the ``core_regs`` assertion fires as expected
=============================================== ================================================

8.2 Open items
--------------

The following items are open, as the Gipping-SMI runs, section 3, records
them.

- Lane alignment under marker payloads (Gipping-SMI design review, findings
  V3 and L2). Payloads that repeat the next IDLE's lane markers on several
  lanes, one a frame late, can make the search settle on copies again and
  again, so recovery has no bound for such content. Elsewhere recovery takes
  at most 4 + 6 + N + 1 frames for an IDLE every N frames (interface
  specification, section 4.3).
- Surviving mutants with written arguments, not proofs (design review,
  section 3).
- Sign-off counts about 99,000 synthesized cells over both levels, in line
  with the estimate, and release 1.3 places 63,905 instances at the top and
  15,943 in each partition. Most of the cells that layout adds are buffers
  on the long crossbar wires.
- The SRAM power from release 1.3 on rests on the ``fakeram_256x64`` and
  ``fakeram7_128x64`` Liberty (section 6.3).
- Release 1.5's top misses two release goals that sign-off does not judge:
  its hold buffers take 277.7 um2 against 200 um2, and its own cells draw
  9.893 mW against 9.86 mW (Gipping-SMI release 1.5 record, section 3).
- A request that waits for one counter is served by its bank within 35
  cycles with five requesters (interface specification, section 5.3), where
  the plan had six cycles.
