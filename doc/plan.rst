===============================================================================
Gipping-SMI design plan
===============================================================================

1 Design
========

Gipping-SMI is built on two levels. The port partition ``smi_port`` holds all
the logic of one SerDes link. It is hardened once and placed four times
(``u_port0`` to ``u_port3``). The top level ``gipping_smi`` holds the request
and response crossbars, the eight counter banks, the register block and the
core clock trunk. The behaviour at the ports and registers is given in the
Gipping-SMI interface specification, called the interface specification
below, and is not repeated here.

1.1 Levels
----------

The following table gives the two levels. The cell counts are planning
estimates, which the first synthesis replaces (section 8.3).

================ ========= =================================== ======== ===================
Level            Instances Contents                            Cells    SRAMs
                                                               (est.)
================ ========= =================================== ======== ===================
``smi_port``     4         receive lanes, alignment, frame     20,000   1 x
                           check, request queue, reorder                ``fakeram7_128x64``
                           buffer, transmit, replay buffer
``gipping_smi``  1         request crossbar, 8 banks,          18,000   16 x
                           response crossbar, register block            ``fakeram_256x64``
================ ========= =================================== ======== ===================

The parameter ``QUEUE_DEPTH`` sets the request queue and the reorder buffer
of each port. It may be set from 12 to 24, and every size derived in section
2 holds over that range. The first synthesis at 16 gave 13,456 cells a
partition and 48,993 at the top, so the tile came nearest 98,000 placed cells
at the smallest depth, and ``QUEUE_DEPTH`` is 12 (section 8.3). ``SLOT_DEPTH`` (2) sets the request slots of
each port at each bank. Both keep their defaults, because ``smi_port`` is
instantiated without parameter overrides.

1.2 Port partition
------------------

The following table lists the units of ``smi_port`` in data-flow order, with
the registers that carry their state.

================= ================== ========= ==================================================
Instance          Module             Clock     Function and main registers
================= ================== ========= ==================================================
``u_lane0..3``    ``rx_lane``        rxclk,    pin register, 16 entries of 18 bits (word, marker
                                     cclk      flag, filler flag), each behind its own clock gate,
                                               5-bit Gray write pointer, pointer synchronizer into
                                               cclk, one-hot read mux
``u_align``       ``rx_align``       cclk      alignment search, deskew and IDLE drop, with a read
                                               pointer, one-hot select, marker count and fill per
                                               lane, beat 0 register, 128-bit frame register
``u_check``       ``rx_check``       cclk      CRC check stage, sequence check, link state,
                                               expected sequence, replay wait, NAK request, far
                                               acknowledge and NAK decode, error events
``u_queue``       ``req_queue``      cclk      ``QUEUE_DEPTH`` entries with an age matrix, tag
                                               counter, slot credit counter per bank, count of
                                               issued and unreleased requests, ``req_*`` output
                                               register
``u_rob``         ``reorder_buffer`` cclk      response input register, 2 x ``QUEUE_DEPTH``
                                               entries of status and value, pending, stale, done
                                               and error bits per tag, release head
``u_tx``          ``tx_frame``       cclk      frame choice every two cycles, sequence, window
                                               base and count, replay pointer and timer, credit
                                               count, IDLE spacing count, 112-bit frame body,
                                               ``tx_data`` register
``u_tx.u_crc``    ``tx_crc``         cclk      CRC-16 of the frame body (``u_check`` holds another
                                               instance for receive frames)
``u_tx.u_replay`` ``replay_buffer``  cclk      64 response frames in one ``sram_128x64``
``u_rst_core``    ``reset_sync``     cclk      core reset synchronizer
``u_rst_rx``      ``reset_sync``     rxclk     receive reset synchronizer
================= ================== ========= ==================================================

1.3 Top level
-------------

The following table lists the units of ``gipping_smi`` besides the four
partitions.

================= ================== ========= ==================================================
Instance          Module             Clock     Function and main registers
================= ================== ========= ==================================================
``u_req_xbar``    ``req_xbar``       cclk      32 slot FIFOs (port and bank) of two 74-bit entries,
                                               ``req_credit`` register
``u_bank0..7``    ``bank``           cclk      scheduler ``u_sched`` (``bank_sched``) and pipeline
                                               ``u_rmw`` (``bank_rmw``) with two ``sram_256x64``,
                                               section 3
``u_rsp_xbar``    ``rsp_xbar``       cclk      response queue per bank (head register and a
                                               7-entry store), round-robin among banks and output
                                               register per port, ``rsp_credit`` register
``u_ahb``         ``ahb_regs``       hclk      AHB-Lite slave state machine, request and held
                                               address and data toward cclk, read data register
``u_core_regs``   ``core_regs``      cclk      configuration, initialization requester per bank,
                                               ECC flip pattern, 28 port counts and 8 ECC counts
``u_rst_core``    ``reset_sync``     cclk      core reset synchronizer
``u_rst_bus``     ``reset_sync``     hclk      bus reset synchronizer
================= ================== ========= ==================================================

1.4 Data flow
-------------

Each lane word is registered at the pin on ``rxclk`` and written into the
lane's elastic buffer. Once the lanes are aligned, ``u_align`` reads one word
from every lane each cclk cycle, assembles beat 0 and beat 1 into a 128-bit
frame and drops IDLE frames as section 2.1 describes. ``u_check`` checks the
CRC and the sequence, moves the link state, and passes each accepted request
to ``u_queue`` and the far end's acknowledges and NAKs to ``u_tx``.

``u_queue`` tags every request in arrival order and issues the oldest one
whose bank has a free slot on the registered ``req_*`` ports. A request with
an address error leaves the queue at once and is entered in the reorder buffer
as finished. At the top, ``u_req_xbar`` writes the request into the slot FIFO
of its port and bank. The bank's scheduler chooses among the four slot heads
and the initialization requester, the pipeline executes the operation, and the
response goes with its port and tag into the bank's queue in ``u_rsp_xbar``.
Each port takes at most one response a cycle.

Back in the partition, ``u_rob`` stores each response under its tag and
releases the responses in tag order to ``u_tx``. ``u_tx`` builds the RSP
frame, keeps its status and value in the replay buffer, and sends the two
beats on ``tx_data``. Requests of the register block use the same bank
pipelines as a fifth requester and return to ``u_core_regs`` on their own
response lines.

2 Sizes and margins
===================

2.1 Elastic buffer and IDLE drop
--------------------------------

With ``rxclk`` 200 ppm fast, the writer gains 2 x 10\ :sup:`-4` beat each
cycle. The far end sends an IDLE at least every 1,024 frames (interface
specification, section 4.2), which is 2,048 beats, so the gain between two
IDLE frames is at most 0.41 beat. Dropping an IDLE frame removes two beats in
one read cycle, almost five times the drift of an interval. With ``rxclk`` 200 ppm slow, the read
waits a cycle whenever a lane shows no word, about once in 5,000 cycles, and
no fill builds up.

The buffer depth follows from the fill of the lane that leads by the full
lane skew, at +200 ppm. Visible words are those that the read side sees
through the synchronized pointer, and the lane fill check counts only these.
The latest lane shows at most 4 visible words, which are the drop threshold of
3 and less than one beat of drift. Words not yet visible are those in the
buffer write, the two synchronizer stages and the crossing phase, which is
row 1 of section 2.7 less the pin register and the read. The following table
sums the fill.

=========================================== =======
Contribution                                Entries
=========================================== =======
latest lane, visible before a drop          4
lane skew                                   4
leading lane, visible                       8
leading lane, written but not yet visible   4
leading lane, occupancy                     12
buffer                                      16
=========================================== =======

The fill check takes a lane whose visible fill exceeds 12 as lost, because
with up to 4 unseen words its 16 entries may then be full, and starts a new
alignment search. In aligned operation the fill moves by less than a beat
between IDLE frames, so only a fault brings a lane from the bound of 8 to the
limit. The receive unit's own bench, at +200 ppm with one IDLE in 1,024
frames and 4 beats of skew over 60,000 requests, dropped 26 to 31 IDLE frames
and saw a highest visible fill of 8 while aligned.

2.2 Replay window
-----------------

The replay window holds 64 RSP frames, which take 128 cycles to send at one
frame every two cycles. The transmitter never stalls on the window while the
acknowledge of a frame returns within 128 cycles of its first beat. The
following table gives the logic's share of that round trip. The far end's
figures are taken to be equal to the port's own.

=============================================================== ======
Step                                                            Cycles
=============================================================== ======
far end, receive, alignment and check of the frame              9
far end, wait for the next frame boundary                       2
far end, frame build and output register                        3
port, receive, alignment and check of the acknowledging frame   9
port, window update                                             1
total                                                           24
=============================================================== ======

The receive figure is the 8.0 to 9.4 cycles that the receive unit's bench
measured from the pins to an accepted frame. About 100 cycles (about 110 ns)
are left for the SerDes and the channel in both directions. The replay timeout
must exceed the round trip, and its reset value (interface specification,
section 6.2) is eight times the window's span.

Every frame of a replay is read from the replay SRAM. Frame s owns words 2s
and 2s + 1 of the ``fakeram7_128x64``, and only word 2s is written, with the
status and value. The single SRAM port gives each frame one access in its
two-cycle slot, so the sequence, acknowledge and credit fields are rebuilt
when the frame is sent again.

2.3 Reorder buffer and tags
---------------------------

A tag is given at arrival and is held until the response is released. At most
``QUEUE_DEPTH`` requests wait in the queue, because the far end keeps to its
credits, and at most ``QUEUE_DEPTH`` are issued and unreleased, because the
queue stops issuing there. At most 2 x ``QUEUE_DEPTH`` tags are therefore live
at once, so cyclic tags over that range never collide, and the reorder buffer
has one entry per tag. The 6-bit ``req_tag`` and ``rsp_tag`` cover the 48
tags of the largest allowed depth (24). At 16 the tags run from 0 to 31.

2.4 Request slots
-----------------

A port holds ``SLOT_DEPTH`` = 2 slots at each bank. When the bank takes the
request at once, a slot is free again 4 cycles after the issue. In those
cycles the crossbar writes the slot FIFO, the bank pops it in S0, the
crossbar sends the registered ``req_credit`` pulse, and the partition counts
it back. Two slots in 4 cycles give 0.5 request per cycle, which equals the
greatest rate of one port (one request per frame), so a port that sends every
request to one bank is not slowed by the slots. A bank that is busy with other requesters holds
the slots longer. The requests behind them wait in the port's queue, where a
request to another bank can pass them.

2.5 Response queues
-------------------

Each bank has a response queue of 8 entries in ``u_rsp_xbar``. The bank
issues a port request only while an entry is free, counting the responses
still in its pipeline. A request issued at cycle t has its response at the
crossbar at t + 5. The queue pops no earlier than that cycle, and
``rsp_credit`` pulses one cycle after the pop and is used by the scheduler in
the cycle it arrives. The credit thus returns by t + 6 or t + 7, so 7 entries
carry one issue per cycle and the eighth covers a cycle lost at the port's
round-robin. Initialization responses bypass the queue on their own lines and
take no credit.

2.6 Modulo fields
-----------------

The acknowledge and credit fields count modulo 256. The window of 64 frames
and the queue of at most 24 requests both stay below half of that range, so an
acknowledge or a credit count is never read one lap off. The transmit credit
count is cleared whenever the link enters SEND_INIT or SEEN_INIT.

2.7 Latency budget
------------------

The following table gives the worst-case budget from the first receive beat
on the latest lane to the first transmit beat, without contention and with
``rxclk`` 200 ppm fast. The CRC goes out in the second transmit beat, so it is
not on this path.

=== ============================================================ ======
Row Stage                                                        Cycles
=== ============================================================ ======
1   pin register, buffer write, pointer synchronizer with        6
    crossing phase, read
2   buffer fill before an IDLE drop                              1
3   frame assembly (second beat), CRC and sequence check         2
4   queue write with bypass, issue, partition output register    2
5   request crossbar, S0 to S4, response crossbar                8
6   partition input register, reorder buffer release             2
7   transmit frame slot, frame build, output register            3
all total                                                        24
=== ============================================================ ======

The budget leaves 6 cycles to the limit of the interface specification,
section 8. The following table gives the unit-level measurements that cover
parts of it. They come from each unit's own bench, not from the tile's
testbench, which measures the whole path in its latency run (section 10).

============================================ ====== ================ =========================
Path                                         Rows   Budget           Unit-level result
============================================ ====== ================ =========================
pins to accepted request, +200 ppm           1 to 3 9                8.0 to 9.4 (receive unit
                                                                     bench)
partition ``req_valid`` to ``rsp_valid``     5      8                7 (top unit bench)
bank issue to response                       5      part of 8        5 (bank unit bench)
pins to pins, stand-in bank answering in 8   all    24               22 to 24 (receive unit
                                                                     bench)
============================================ ====== ================ =========================

3 Bank pipeline
===============

3.1 Stages
----------

Each bank issues at most one request a cycle. The following table gives the
stages of a request issued at cycle t.

===== ====== ====================================================================
Stage Cycle  Work
===== ====== ====================================================================
S0    t      round-robin among the four ports and the initialization requester,
             in-flight compare, forwarding and SRAM slot decision, ``slot_pop``
S1    t + 1  SRAM input register (read slot)
S2    t + 2  read capture through the macro mux (index bit 8 selects the SRAM)
S3    t + 3  SEC-DED decode and correct
S4    t + 4  execute (57-bit add with the forward select), response register
             (valid at t + 5)
S5    t + 5  encode into the SRAM input register (write slot at t + 6)
===== ====== ====================================================================

Every SRAM input is driven straight from the SRAM input register, which is
placed beside the macros with the read capture (section 8.2). A READ uses the
read slot only, a WRITE the write slot only, and an INC the read slot and the
write slot five cycles later. Bank b's scheduler tracks the index and kind of
the requests in S1 to S5.

3.2 Issue rules
---------------

The scheduler applies the following rules.

- Only an INC or WRITE in S1 to S5 holds back a later request to its counter.
  A READ in flight holds back nothing, so READs of one counter issue one a
  cycle.
- An INC to the counter of the INC issued in the cycle before is forwarded. It
  issues without a read and takes, in S4, the sum from the S4 result register
  one cycle after it is made. The loop of the 57-bit add, the forward select
  and the index compare closes in one cycle. No INC is forwarded to a counter
  for which a request waits, except an INC older than that request.
- A forwarded sum carries its status. An INC forwarded from an UNCORRECTABLE
  INC returns UNCORRECTABLE and does not write. One forwarded from a CORRECTED
  INC returns OK, since the earlier INC stored clean check bits.
- An INC or WRITE issued at t reserves the write slot at t + 6. A READ or a
  non-forwarded INC needs the read slot at t + 1 to be free of such a
  reservation.
- A waiting request keeps its turn. The round-robin turn moves only when a
  request that was not waiting issues.
- If the round-robin choice lacks only a free SRAM slot, it is held, and no
  other request issues in that bank until it has issued.
- A port request issues only while the bank's response queue has a free entry
  (section 2.5).

Turn order and age order are computed ahead of time from registers, so that
S0 holds only the final selection.

3.3 Waiting order and the bound for a hot counter
-------------------------------------------------

Requests that wait for a counter are served in age order, and while any
request waits for a counter, new requests to it queue behind. A waiting INC
that is older than a waiting READ or WRITE may still be forwarded. A waiting
request therefore issues at most 5 cycles, plus one cycle for each older INC
that waits for the same counter, after it starts to wait. Each other
requester has at most one such INC at the head of its slot queue. A READ or
WRITE from a port thus waits at most 8 cycles behind INCs from the three other
ports, and the initialization requester, which never sends an INC, at most 9
cycles behind INCs from all four ports.

This is the design's bound. The earlier figure of 6 cycles
counted no older waiting INC. Letting a READ pass the older waiting INCs was
measured in the bank's unit bench to starve INCs for more than 2,000 cycles
while READs and WRITEs kept arriving, so age order is kept.

3.4 Further decisions
---------------------

The following points are settled in the bank.

- Each bank has one 64-bit flip register for initialization WRITEs. An
  initialization WRITE with a nonzero flip pattern waits while another such
  WRITE is in flight.
- The eight response credits count port requests only.
- A WRITE returns OK. The ``ecc_corrected`` and ``ecc_uncorrectable`` events
  pulse with the response, for READs and INCs that read the SRAM.
- An UNCORRECTABLE operand and its addend are set to zero before the add, so
  the response carries zero, and so does an INC forwarded from it.
- Operation code 3 cannot arrive from a frame and is executed as a READ.

3.5 Unit results
----------------

The following table gives the rates that the bank's unit bench measured.

=================================================== ===================
Case                                                Result
=================================================== ===================
READs from two ports to one bank                    1.000 per cycle
INCs of distinct counters                           0.500 per cycle
back-to-back INCs of one counter                    1.000 per cycle
READs of one counter from four ports                1.000 per cycle
READ of another counter under forwarded INCs        bounded, 15 cycles
=================================================== ===================

Synthesized alone, one bank came to 3,032 cells with 721 registers and met
1.0666 ns with 4 ps of slack by the layout estimate.

4 Receive path and register block
=================================

4.1 Receive path
----------------

The following table gives how the receive path settles cases that the
interface specification leaves open.

=============================== ================================================
Case                            Behaviour
=============================== ================================================
alignment search                A searching lane passes any marker older than
                                one that another lane already holds. A stopped
                                lane reads on as soon as another lane holds a
                                newer count. Without this, 4 beats of skew with
                                back-to-back IDLE frames pushed the fill to 12.
lane overflow                   A lane whose visible fill exceeds 12 restarts
                                the search from the write pointers. A restart
                                during a search is the same realignment event.
first search                    The search after any reset counts as a
                                realignment, so REALIGNS reads 1 after a core
                                reset.
start of assembly               Frame assembly starts at the beat 0 after the
                                frame whose markers aligned the lanes.
received RSP frame              Treated as an unlisted type and counted as a
                                CRC error.
NAK and error counting          NAKs are sent only in RUN. CRC errors are
                                counted in every state.
acknowledges                    Every valid frame in RUN other than LINK_INIT
                                delivers its acknowledge to the transmitter.
SEQ_ERRORS                      Counts every sequenced frame dropped as ahead of
                                the expected one, also while waiting for a
                                replay, and every request dropped for a full
                                queue.
expected frame, full queue      If the expected frame is dropped for a full
                                queue while the receiver already waits, no
                                second NAK is sent. The far end's replay
                                timeout recovers the link.
``cfg_enable`` low in RUN       The link goes to SEND_INIT at once, without
                                FLUSH. Responses still in flight are marked
                                stale in the reorder buffer and dropped, and the
                                queue issues nothing until they have returned.
FLUSH                           Lasts at least two cycles.
receive reset                   While the rxclk domain is in reset, the read
                                pointers follow the write pointers. The end of
                                the reset, seen in cclk, starts the search.
=============================== ================================================

The receive path has two known weaknesses, and the testbench covers both.
First, if a search starts between lane 0's marker, which is in beat 0, and
the markers of the other lanes, which are in beat 1, the lanes settle on
different frames. They then overflow and the search restarts, which is
counted once. Second, IDLE frames exactly 8 frames apart carry equal marker
counts, so the lanes can align on different frames. Four CRC errors in a row
then start a new search.

4.2 Register block
------------------

The following table gives how the register block settles cases that the
interface specification leaves open.

=============================== ================================================
Case                            Behaviour
=============================== ================================================
decoding                        The register map is decoded only in
                                ``core_regs``. ``ahb_regs`` checks size,
                                alignment and core reset.
INIT_CMD written with 0         Answered OKAY and starts nothing, unless a
                                command is busy.
command fields                  Bank, index, data and flip bits are latched when
                                a command starts. The ECC_FLIP enables are
                                cleared at the start of the WRITE.
bank request                    Raised one cycle after the command fields
                                latch, so that the fields, which cross the die
                                to every bank, are timed over two cycles. The
                                bench checks that they never change next to a
                                raised request.
write meeting a READ result     A bus write to INIT_DATA_LO or INIT_DATA_HI
                                wins over a READ result in the same cycle.
CLEAR_ALL                       Runs each bank on its own and ends when all
                                4,096 responses are back. INIT_STATUS is not
                                changed.
count cleared with an event     The count reads 1 afterwards. Events are
                                registered once before they are counted.
``hrdata``                      Keeps the last read value and is not cleared on
                                ERROR.
write just before ``crst_n``    A write answered OKAY is lost when the core
                                reset clears the registers.
=============================== ================================================

In the top unit bench, the latest access that was still answered ERROR after
``crst_n`` rose started 10.0 ns after the release, inside the window of
interface specification section 6.1 (16.3 ns at the nominal periods).

5 Resets, clock gating and crossings
====================================

5.1 Reset domains
-----------------

What a reset of one domain alone does is given in the interface
specification, section 2. The following table gives the synchronizers and
what each domain's reset clears.

=========== ====================== ============================= ==========================
Domain      Reset pin              Synchronizers                 Registers reset
=========== ====================== ============================= ==========================
cclk        ``crst_n``             ``u_rst_core`` at the top     control and valid
                                   and in each partition         registers of every cclk
                                                                 unit
rxclk n     ``rxn_rst_n``          ``u_rst_rx`` in partition n   write pointers of the
            (``rx_rst_n``)                                       lanes
hclk        ``hresetn``            ``u_rst_bus``                 bus state of ``ahb_regs``
=========== ====================== ============================= ==========================

5.2 Reset structure
-------------------

Every reset is synchronized by its own ``reset_sync``, two flops on the
domain's clock, and both assertion and release are synchronous, because the
ASAP7 scan flop has no asynchronous reset. The clock of a domain must
therefore run while its reset is low. Only control and valid registers are
reset. Data registers are never read before they are written and have no
reset. In test mode ``reset_sync`` holds its output released whatever its pin
does, so the reset pins have no effect and the scan chains alone set the state.

Each partition synchronizes ``crst_n`` itself, so its release can differ from
the top's by one cycle. This is harmless, because a port issues nothing
before its link has completed the LINK_INIT exchange. ``hresetn`` also holds
``hreadyout`` high and ``hresp`` low through gates while it is low, which is
the only place where a raw reset reaches logic other than its synchronizer.

5.3 Clock gating
----------------

Registers that share an enable over eight bits or more are clock-gated
through ``clock_gate``, whose test enable is ``scan_en``. Gated registers have
no reset, and control registers with a reset are never gated, so no reset
relies on a gated clock. Examples are the elastic buffer entries, the queue
and reorder buffer entries, the slot FIFO entries, the pipeline stage
registers and the SRAM write data register.

5.4 Crossings
-------------

All clocks are asynchronous to each other. Every synchronizer is a
``sync_bits`` of two stages. The following table gives the crossings. Each is
bounded by a maximum delay in the constraints and has no hold check.

============================ ============== =================== ==============================
Crossing                     Direction      Scheme              Where
============================ ============== =================== ==============================
write pointer of each lane   rxclk to cclk  Gray code, 5 bits   ``u_lane*.u_sync_write``
elastic buffer words         rxclk to cclk  qualified by the    ``u_lane*.g_entry*.word``
                                            synchronized
                                            pointer
receive reset status         rxclk to cclk  ``sync_bits``       ``u_align.u_sync_reset``
register request             hclk to cclk   four-phase          ``u_core_regs.u_req_sync``
                                            handshake
address, write flag, data    hclk to cclk   held while the      ``u_ahb.reg_addr``,
                                            request is high     ``reg_write``, ``reg_wdata``
register acknowledge         cclk to hclk   four-phase          ``u_ahb.u_ack_sync``
                                            handshake
read data and error flag     cclk to hclk   held while the      ``u_core_regs.reg_rdata``,
                                            acknowledge is high ``reg_error``
core reset status            cclk to hclk   ``sync_bits``       ``u_ahb.u_ready_sync``
raw resets                   pin to domain  ``reset_sync``      ``u_rst_*``
============================ ============== =================== ==============================

``core_regs`` answers a request that is already high when it leaves reset
with an error acknowledge and takes no action. ``ahb_regs`` answers ERROR
while its synchronized status shows the cclk logic in reset.

6 Clocking
==========

6.1 Targets
-----------

The following table gives the clock tree targets at the slow corner. Skew is
measured with the scheduled offsets of section 6.5 removed.

========== =============================================== ========= =======
Clock      Tree                                            Insertion Skew
                                                           (max)     (max)
========== =============================================== ========= =======
CCLK       trunk from the southwest corner, partition      600 ps    100 ps
           trees
RXCLK n    inside the south strip of partition n           350 ps    80 ps
HCLK       local tree at the west end                      none      none
========== =============================================== ========= =======

6.2 Core clock
--------------

``cclk`` enters at the southwest corner. A designed trunk runs east along the
strip between the partitions and the SRAM row, with a tap for each
partition's ``cclk`` pin and one for each bank column. The east partitions
and the north banks lie farthest from the pin, and all of them share the one
insertion limit. The partition's own tree latency is taken from its timing
view, so the top delivers ``cclk`` to each partition pin that much earlier
than to its own registers.

6.3 Receive and bus clocks
--------------------------

Each ``rxclk`` pin lies amid its partition's receive pins, and its tree stays
inside the partition's south strip with the pin registers and the buffer
write side. ``hclk`` serves only ``ahb_regs`` and the synchronizers beside it,
at the west end.

6.4 Timing views
----------------

The SRAM views are typical only. Their cell delays carry a derate of 10%
early and late, twice the 5% on-chip variation of the standard cells, and
every figure that rests on them is an estimate.

6.5 Scheduled offsets
---------------------

Scheduled offsets are allowed only on the SRAM clock pins and the forwarding
loop registers, at most 150 ps each, and each with a written reason in the
skew schedule. The routed tree must match the schedule within 20 ps. No
offset is planned. One is added only where a placed path report or a
fast-corner hold run calls for it.

7 Modes and scan
================

7.1 Modes
---------

The following table gives the two modes. The functional periods are those of
the interface specification, section 2.

========== ================================== ============ =============
Mode       Clocks                             ``scan_en``  ``test_mode``
========== ================================== ============ =============
``func``   functional periods                 0            0
``shift``  every clock 10 ns from its own pin 1            1
========== ================================== ============ =============

Both modes use 30 ps of setup and 8 ps of hold uncertainty and a derate of
5% early and late on cells and nets.

7.2 Scan
--------

Scan uses mux-D flops. Synthesis bars the flops that have no scan twin, the
layout swaps every flop for its twin after the floorplan, and the chains are
stitched after global placement. A chain holds at most 600 flops and never
mixes clocks, so no lockup latch is needed. In the RTL ``scan_out`` is tied to
0 and ``scan_in`` is unused, so the chains exist only in the layout netlists.

The following table gives the chains. Partition n uses its own ``scan_in`` and
``scan_out`` bits 0 to 11, which the top brings to tile bits 12n to 12n + 11.

=============== ====================== ========= ======
Level           Tile bits              Clock     Chains
=============== ====================== ========= ======
partition n     12n to 12n + 8         cclk      9
partition n     12n + 9 to 12n + 11    rxclk n   3
top             48 to 78               cclk      31
top             79                     hclk      1
=============== ====================== ========= ======

8 Floorplan
===========

8.1 Port partition
------------------

The partition's core is square and sized so that its standard cells, counted
as their scan twins, and its SRAM fill 54% of it. The replay SRAM stands in
the northeast corner of the core, as drawn, with its pins on its west edge
facing the transmit logic, and has a halo of 2 um. The following table gives
the pin edges. Positions are fractions of the edge, and on the north edge of
the part west of the SRAM.

=================================== ======== ============
Pins                                Edge     Position
=================================== ======== ============
``rx_data``                         south    0.04 to 0.54
``rxclk``, ``rx_rst_n``             south    0.27 to 0.31
``tx_data``                         south    0.58 to 0.96
``scan_*``, ``test_mode``           north    0.02 to 0.14
``req_*``                           north    0.15 to 0.50
``cclk``, ``crst_n``                north    0.50 to 0.54
``cfg_*``, ``stat_*``               north    0.54 to 0.66
``rsp_*``                           north    0.66 to 0.98
=================================== ======== ============

The partition routes on M2 to M6.

8.2 Top level
-------------

The four partitions stand in a row along the south edge, ``u_port0`` at the
west end, with equal plain channels of at most 12 um between them. They stand
3.24 um above the die edge, so that four rows beneath each hold the buffers
of its SerDes pins. Every SerDes pin lies on the die edge right under the
partition pin that it feeds, on the same layer and of the same size.

The sixteen bank SRAMs lie in one row along the north edge, bank 0 at the west
end, and the row ends at the core's east edge. Each bank's pair faces across a
pin channel, ``u_sram0`` mirrored (MY) with its pins east and ``u_sram1`` as
drawn (R0) with its pins west, and the pairs stand back to back. A pin
channel carries the 2 x 139 nets of its pair on M3, M5 and M7 and is 6.48 um
wide, which keeps the row at 319.4 um. The channels are too narrow for tapped
rows, so their rows are removed and a placement blockage covers them.

Each bank's ``u_rmw`` and ``u_sched`` registers, with the SRAM input
registers and the read capture, are held in a region 12 um deep under the
bank's pair, so that the issue path from the scheduler to the first pipeline
stage stays in the bank's column. The regions keep every other cell out, so
they are sized to their registers. The crossbars fill the strip of at least
20 um between the SRAM row and the partitions. The request slots are not held
by bank, because their wires to every bank then overflowed the strip on global
routes. The rows under each partition hold only its SerDes port buffers, and
the channels beside the partitions have no rows, because logic there reaches
the strip only through the channel's mouth, which overflowed. ``cclk`` and ``crst_n`` enter on the west edge at the lowest place
above partition 0, and the AHB-Lite and test pins lie above them on the west
edge, where ``ahb_regs`` sits.

The core holds the partitions and, at 54% utilization, the top's own cells
and SRAMs. Its width follows from an aspect ratio of 2, unless the SRAM row
is wider, in which case the row sets the width and the height follows. The
top routes on M2 to M7.

8.3 Sizes
---------

The following table gives the planned figures, which are estimates.

============================================= ==========================
Item                                          Estimate
============================================= ==========================
partition standard cells                      20,000
top standard cells                            18,000
partition outline                             about 70 x 85 um
SRAM row (16 x 16.72 um and 8 pin channels)   319.4 um
die                                           about 320 x 160 um
utilization, both levels                      54%
============================================= ==========================

The following table gives the measured figures, with the run that made each.
The synthesis counts include buffers, ties and clock gates, and the top's
excludes the partitions. The figures are from the RTL of commit 60d3086, the
RTL at freeze (section 8.4).

============================================= =================== ==========================
Item                                          Measured            Run
============================================= =================== ==========================
partition standard cells after synthesis      12,020              ``make synth-smi_port``
partition flops (cclk, rxclk)                 3,978, 1,210        ``make synth-smi_port``
top standard cells after synthesis            49,454              ``make synth-gipping_smi``
top flops (cclk, hclk)                        16,454, 101         ``make synth-gipping_smi``
partition outline                             75.168 x 78.84 um   ``make floorplan-smi_port``
die                                           354.618 x 178.47 um ``make floorplan-gipping_smi``
channels between partitions                   10.789 um           ``make floorplan-gipping_smi``
============================================= =================== ==========================

On the layouts of commit 9ac00b8 the channels between partitions measure
10.8 um (``make check-utilization``).

The tile places about 4 x 12,700 + 73,700 = 124,000 cells, against the
planned 98,000. The difference lies at the top, where about 34,000 buffers
and inverters drive the crossbar wires across the die, and in its slot queues
and response queues (9,600 flops in all).

8.4 Outline at RTL freeze
-------------------------

The RTL is frozen at commit 60d3086. From there an RTL change needs a reason
from a report, a review or a failing test, given in its commit message. The
outline below follows from that RTL at 54% starting utilization, and it is
now one of the specification's limits (interface specification, section 7).

The partition's core is square before it is fitted to rows. Its standard
cells, counted as their scan twins, take 2,661.7 um2, and its SRAM 361.2 um2,
so that 54% gives a core of 5,598.0 um2. The core's height is a whole number
of rows that also puts the SRAM on the row grid, 284 rows of 0.27 um
(76.68 um), and its width is then 5,598.0 / 76.68 = 73.005 um, which rounds up
to 1,352 sites of 0.054 um (73.008 um). A core margin of 1.08 um on each side
gives the outline.

The top's core holds its own standard cells (9,497.0 um2 as scan twins), the
16 SRAMs (11,235.8 um2) at 54% and the four partitions (4 x 75.168 x 78.84 =
23,705.0 um2). That is 38,394.1 + 23,705.0 = 62,099.1 um2. At an aspect ratio
of 2 the core is 352.41 um wide, which is wider than the SRAM row and its end
space (319.36 + 10 um), so utilization sets the width. It rounds up to 6,527
sites (352.458 um), and the height 62,099.1 / 352.458 = 176.19 um rounds up
to 653 rows (176.31 um). With the margin of 1.08 um the die follows, and its
utilization less the partitions is 20,732.8 / 38,436.9 = 53.94%.

Both floorplans now hold this outline and print beside it the core that 54%
would give for the RTL at hand, so a later RTL change shows as a starting
utilization away from 54% and not as a new outline.

The following table gives the outline.

=========== ====================== ======================
Level       Core                   Outline
=========== ====================== ======================
smi_port    73.008 x 76.68 um      75.168 x 78.84 um
gipping_smi 352.458 x 176.31 um    354.618 x 178.47 um
=========== ====================== ======================

9 Power grid and IR drop
========================

9.1 Grid
--------

Both levels have one supply, VDD and VSS. The following table gives the
grid.

======= ====================================== ================ ==========
Layer   Use                                    Width            Pitch
======= ====================================== ================ ==========
M1, M2  rails on every row                     0.018 um         row
M5      straps across the rows                 0.216 um         10.8 um
M6      straps along the rows, partition pins  0.288 um         10.8 um
M5      straps over each SRAM to its M4 bars   0.216 um         5.4 um in the
                                                                partition, 2.7 um
                                                                at the top
M7      top straps, supply pins of the tile    0.544 um         21.6 um
======= ====================================== ================ ==========

The partition's supply pins are its M6 straps, which the top's M7 straps
cross and join.

9.2 IR-drop budget
------------------

The static IR drop of 3% per rail is split as 1% inside the partition and
2% at the top, because the two drops add. The macros are taken at 3 mW for
each ``fakeram_256x64`` and 2 mW for each ``fakeram7_128x64`` at full rate,
56 mW for the tile's twenty macros. The standard-cell power is taken from the
activity of the testbench's workload run. By the grid's own estimate, at
10.8 um between straps of one net, the rails drop about 0.5 mV and the M5
straps about 2 mV inside the partition.

10 Verification
===============

10.1 Reference model and testbench
----------------------------------

The specification and a reference model come first. The reference model
computes the expected value and status of every response from the requests
in the order in which the banks serve them. One self-checking testbench of
``gipping_smi`` is written from the interface specification, independently
of the RTL. It drives the four links through far-end models
that keep to the link protocol, tests every partition where it stands, and
prints its measurements as ``FIGURE`` lines. The following table gives its
runs.

================= ====================================================================
Run               Checks
================= ====================================================================
``workload``      every port at full rate over every bank, tile rate, activity for
                  power
``latency``       request-to-response latency with ``rxclk`` 200 ppm fast and no
                  contention
``bank_rates``    bank read and INC rates, forwarding, hot counters, a READ and an
                  initialization access under forwarded INCs
``ppm_skew``      200 ppm fast and slow with 4 beats of lane skew over several IDLE
                  intervals, realignment on identical IDLE frames
``link_errors``   CRC errors both ways, lost acknowledges, NAK and timeout replay,
                  a full window, credits in lost frames
``ecc``           single and double errors, also under forwarded INCs
``resets``        each reset alone in mid-traffic, and an access in the first cycle
                  after each reset ends
``regs``          register map, initialization, CLEAR_ALL under traffic, counts
``order``         response order when a younger request issues first
================= ====================================================================

The following table gives the figures that the sign-off goals read and their
limits. A rate is given in percent of the rate that the interface
specification states in section 5.3 or 8, and the latency limit is that of
section 8.

========================== ============ ===========================
Figure                     Limit        Run
========================== ============ ===========================
``bench_tile_rate_pct``    at least 99  ``workload``
``bench_latency_cycles``   section 8    ``latency``
``bench_bank_read_pct``    at least 99  ``bank_rates``
``bench_bank_inc_pct``     at least 99  ``bank_rates``
``bench_forward_inc_pct``  at least 99  ``bank_rates``
========================== ============ ===========================

10.2 Protocol models
--------------------

The link protocol and the bank pipeline are model-checked in Murphi at the
smallest sizes at which requests collide. ``model/link.m`` holds one port and
its far end with sequences, cumulative acknowledges, NAK and replay, the
replay timeout, cumulative credits, and the LINK_INIT exchange after a reset
of either end, over channels that lose and corrupt frames.
``model/bank_pipeline.m`` holds one bank cycle by cycle with its scheduler,
in-flight table, forwarding and write-slot reservation. Both check ownership,
data, order and deadlock. ``make model`` runs them outside continuous
integration. Their sizes, run times, findings and what they leave out are
given in the Gipping-SMI protocol models document. Each counterexample
becomes a testbench case.

10.3 Sign-off and the project's scripts
---------------------------------------

The ``signoff`` command, configured in ``signoff/`` for the partition and for
the top, checks the testbench on RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and
fast corners, electrical rules, placement, routing, the power grid and IR
drop, DRC and LVS. Continuous integration runs its lock, design and bench
checks, the partition flow through global placement with an equivalence
proof of that netlist, the early checks of both levels, and the floorplan and
scan target check of the placed partition. ``make signoff`` rebuilds both
levels from a clean checkout and runs the command on each.

The project's own scripts cover what the command does not measure. They
are a scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, flat timing
across the two levels, and the floorplan check, which holds the placed
design to the utilization, keep-outs, pin sides, macro orientations, chains
and routing layers of this plan.

11 Release 1.2 top level
========================

Release 1.2 lays the top level out again on the frozen RTL and release 1.1's
partition views, to take back the area, wire and hold repair that the first
layout added and to buy hold and skew margin. The outline, the partition and
SRAM placements, the pins, the power grid, the starting utilization of 54%
and the ``cclk`` trunk stay as in section 8.2. The diagnosis of release 1.1's
top (run record "Gipping-SMI release 1.1: what layout added to the top
level") gives the causes below.

11.1 Causes
-----------

The frozen netlist holds 9,507.5 um2 of standard cells, counting its flops as
the scan twins that the floorplan makes of them. That is 10.5 um2 more than
the 9,497.0 um2 of section 8.4, which was counted before the initialization
requester's change after the RTL freeze. The following table gives what
layout added to it in release 1.1, and the cause of each part.

==================================  =========  =====================================================
Part                                um2        Cause
==================================  =========  =====================================================
repair buffers                       2,279.6   19,011 of 23,277 made by the timing-driven global
                                               placement and kept, sized for wires that later moved
hold buffers                           756.4   7,842 on scan shift pairs whose flops hang on
                                               different leaves of the tree, 16 ps of OCV each
clock tree                             565.0   the trunk, its taps and the tap trees
remapped gates                         166.9   timing repair
clock gate copies                       40.7   155 copies, one for each region of a gate's registers
flop sizing                             69.8   timing repair
synthesized logic                      -79.5   sizing and the repair's rebuilt cones
total                                3,798.9   13,306.4 um2 at sign-off
==================================  =========  =====================================================

Of the 16,509 chain neighbours of release 1.1, 4,569 share a leaf clock net
and none of them has a hold buffer, since the reconvergence credit takes all
but 0.4 ps of the derate. Across leaf nets the derate on the unshared tree
costs 16 ps on average, which with the 8 ps uncertainty and the hold time
equals a neighbour pair's clock-to-QN delay.

The long buses of the strip carry a quarter to a third of their length on M2
and M3, at 36 to 46 ohm/um, while the estimate that sized their repeaters took
32 ohm/um for every signal wire. M4 is the strip's busiest layer, at 56% of
its tracks.

11.2 Floorplan
--------------

The released floorplan database is taken as it stands. The bank regions of
section 8.2 hold each bank's pipeline and scheduler under its pair. The
request slots, response queues and arbiters stay free, because holding
them by bank failed on the placement (section 11.6). Global placement runs
at a target density of 0.72 in place of 0.62, so that the free logic packs
closer to its bank and partition, and the placer keeps none of its own
buffers.

11.3 Wire plan
--------------

The following table gives the bus classes of the strip, the span of their
nets and the layers that the rule below gives them.

========================================= ============ ============ ==========================
Bus class                                 Span         Layers       Repeater
========================================= ============ ============ ==========================
port requests to the request slots        100-330 um   M4 to M7     BUFx4, at most 137 um apart
request slot heads to the schedulers      under 100 um M2 to M7     by slew and timing
bank responses to the response queues     under 100 um M2 to M7     by slew and timing
response queue heads to the arbiters      100-330 um   M4 to M7     BUFx4, at most 137 um apart
arbiters to the partition pins            under 100 um M2 to M7     by slew and timing
initialization and register data          100-350 um   M4 to M7     BUFx4, at most 137 um apart
========================================= ============ ============ ==========================

A net is held to M4 to M7 if its pins span over 100 um and all lie in the
strip, from the partitions' pins on their top edge (y = 81.9 um, the pins
reach down to 81.996 um) to the SRAM row's halo (y = 134.28 um). Nets with a
pin inside a partition's channel or beside an SRAM keep the full range,
because held to the upper layers their estimate was led round the blocked
layers (section 11.6).

The repeater spacing minimizes the delay per length of a BUFx4 stage on M4 at
SS, L = sqrt(2 (t + R C) / (r c)), with the cell's intrinsic delay t = 35 ps,
drive resistance R = 1.63 kohm and input capacitance C = 0.51 fF, and M4's
r = 20.3 ohm/um and c = 0.189 fF/um. That gives 137 um and a stage load of
27 fF. With the slew that such a stage hands on (about 133 ps, against the
320 ps limit), the SS tables give 143 ps a stage, or 1.05 ps/um, so a 330 um
bus takes 320 to 363 ps with the late derate, well within the cycle. The
curve is flat near its minimum (1.04 ps/um at 172 um). On M6 the same cell
gives 185 um, so M4 sets the spacing. It is given to design repair as the longest
unbuffered wire, and the layer ranges to the estimates, repair and routers,
so that repair sizes the repeaters for the layers the nets will use.

11.4 Clock plan
---------------

The ``cclk`` trunk, its taps and the tap trees are built as in section 6.2,
and the SRAM pins and loop gates are balanced to the register mean as
before. After the tree is built the top's scan chains are stitched again
along it. Each chain keeps its ports and clock. The flops of a clock are
toured leaf net by leaf net, each leaf from flop to nearest flop and then to
the nearest leaf not yet visited, and the tour is cut into equal chains. A
scan shift pair then shares the whole clock path but the last net, so the
OCV on it is under 1 ps, and the chain changes leaf only where a leaf's
flops end. The stage checks that every other input pin keeps its source.
The hold buffers that the first stitch needed are removed with the pins they
served, and hold is repaired again.

Functional hold paths keep the trunk's divergence. They are few (section 3 of
the diagnosis: 212 chains into SRAM pins, 144 register to register, 294 from
the partitions to the SerDes ports).

11.5 Hold and the sink balance on extracted routes
--------------------------------------------------

Hold is repaired with the released 5 ps margin after the tree and on global
and extracted routes. Sign-off's extraction reads the worst hold up to
3.5 ps lower than the flow's, at the SRAM write data pins (release 1.1:
+5 ps in the flow, +1.5 ps at sign-off), so a 5 ps repair margin leaves the
+5 ps target short. The routed top therefore gets a last stage on extracted
routes, which repairs hold to 9 ps by hold buffers alone, with 6 ps more
uncertainty at the SRAM clock pins, and routes only the nets that they touch.
The same stage repairs slew and load with ``test_mode``'s case analysis
taken off, since sign-off judges the slews of the nets behind it, and puts a
repeater halfway along each scan wire of the chain stitch longer than the
repeater spacing.

The layout tool's timer keeps its estimated wires after an extraction until
the extraction is read back as a SPEF. In releases 1.2 to 1.4 this stage
did not read it back, so its hold mend and its slew and load repair worked
on the estimates. From release 1.5 on the mends read the extraction back
first (section 14.2), and the slew and load repair stays on the estimates.

Ahead of it, a stage on the routed top brings the SRAM buffers and loop
gates back to the register mean, since detailed routing moved them up to
19 ps off it on the first trial of this plan. The routed top is finished and
timed flat at SS, as the skew schedule's check times it, and each group's
offset is the middle of its sinks' arrivals less the mean over every ``cclk``
register. Each SRAM buffer and each loop gate, copies apart, whose furthest
sink lies more than 9 ps from the mean moves up past the buffer ahead of it
if late (a delay buffer is then removed), or gets a delay buffer ahead of it
if early, where that brings its furthest sink at least 1 ps nearer. A delay buffer is worth about
18 ps at SS. The layout tool's own arrivals at the gated bank registers, on
its own extraction, were up to 38 ps off the flat timing, so they are not
used for this.

11.6 Estimates and the runs behind them
---------------------------------------

The following table gives release 1.1's figures, the release 1.2 floors and
the plan's estimates, which come from the trial layouts of the release 1.2
layout record, timed in the flow.

======================================== =========== =========== ==============
Figure                                   Release 1.1 Floor       Estimate
======================================== =========== =========== ==============
top standard-cell area                   13,306.4    12,240 um2  12,050 um2
top wire length                          1,046,630   890,000 um  870,000 um
top power at sign-off                    138.164     131.2 mW    137 mW
top hold-buffer area                     756.4       454 um2     270 um2
top hold slack at FF                     +1.5        +5 ps       +7 ps
skew schedule match, every group         20.0        15 ps       14 ps
======================================== =========== =========== ==============

Where the estimate is better than the floor, it is the release's goal, in
the top's sign-off configuration (area, wire, power, hold slack) and in the
project's goal check (hold-buffer area, skew match).

Trial layouts that held the request slots and response queues in the bank
columns (30 um deep regions under each pair, with the arbiters above the
partitions) missed setup by 146 ps after the tree, on the register block's
per-bank initialization paths, which the regions stretched between the west
end and the banks. With those paths held by bank too, nets held to M4 to M7
whose pins lay beside the SRAMs were estimated round the blocked layers, and
repair strung repeaters along the detours (a 3 ns miss). Those trials are
not kept.

The power floor cannot be reached by layout. The top's own cells take 11.2 mW
of the 138.2 mW, and the rest is the partitions' own 9.1 mW each and the
SRAMs, whose Liberty power of 2.65 mW each is raised by a fixed 3 mW each in
the sign-off limits. A 5% cut would take 62% of the top's own cell power, of
which the clock tree and the registers alone hold 8.5 mW.

12 Release 1.3 top level: gated counter SRAM clocks
===================================================

12.1 Cause
----------

Release 1.2 met its area, wire, hold-buffer, hold and skew goals and missed
its power goal (137.88 mW against 131.2 mW). Section 4 of the release 1.1
diagnosis record shows why: the top's own cells draw 11.2 mW, while the
sixteen counter SRAMs draw 42.4 mW of Liberty power on the workload, 40.4 mW
of it internal power. The ``fakeram_256x64`` Liberty charges 1.345 pJ on
each rise and each fall of ``clk``, whatever ``ce_in`` is, which at 937.5 MHz
is 2.52 mW a macro. In ``bank_rmw`` both SRAMs take ``clk`` every cycle,
while under the workload each is accessed in 3 to 19% of the cycles. Release
1.3 gates each SRAM's clock with its access enable.

12.2 The gates and their enables
--------------------------------

In each ``bank_rmw``, ``u_gate_sram0`` and ``u_gate_sram1`` (the project's
``clock_gate`` wrapper, one latch-based ICG cell each) take ``clk`` and give
the clock of ``u_sram0`` and ``u_sram1``. Their enables are the registers
that drive the SRAMs' chip enables, ``sram_ce0`` and ``sram_ce1``, and their
test enable is ``scan_en``, as for the bank's other gates. Nothing else
changes: ``ce_in`` stays connected to the same register.

``sram_ce0`` is loaded at edge N with ``issue_read[0]`` or an S5 write to the
lower half, and the SRAM samples it at edge N+1. The gate's latch is open
while ``clk`` is low, between edges N and N+1, so it holds ``sram_ce0``'s new
value when edge N+1 rises, and passes that edge exactly when the SRAM
samples ``ce_in`` high, as it does today. Every edge that it stops is one at
which the SRAM samples ``ce_in`` low; the macro then does nothing and holds
``rd_out`` (its model: "output held while idle"), so the SRAM's state and
outputs follow the same sequence as in release 1.2. The read data are
captured in ``read_code`` by ``s2_read`` one cycle after the access, when
the SRAM has had its edge; a skipped edge never comes between an access and
that capture, since both follow from the same ``sram_ce`` value. The patch
(``eco/r13/rtl_sram_clock_gate.patch``) adds the two instances and their two
wires to ``bank_rmw`` and changes the two SRAM clock connections; nothing
else.

12.3 Placement
--------------

A gate drives only its SRAM's clock pin, which lies on the macro's pin edge
(east for the mirrored ``u_sram0``, west for ``u_sram1``) at its north end,
41.7 um above the macro's south edge, inside the pin channel. The channel
has no rows, so the gate stands in the bank's region at the channel's mouth,
under its SRAM, and drives about 45 um of wire up the channel to the pin, as
release 1.2's SRAM buffers drove 30 to 80 um. Global placement puts it there,
since its only other nets are ``clk``, which is ignored before the tree, and
``scan_en``. Each gate's distance from its pin is read after global
placement.

12.4 Timing
-----------

*Enable path at SS.* ``sram_ce`` (a scan flop, clocked at a leaf of the
register tree) drives the gate's ``ENA`` through at most an inverter and
repair buffers. The ICG checks ``ENA`` against the rising edge of its own
``CLK``. The gate's clock input is moved up the tree to come about one leaf
buffer earlier than its enable register's (section 12.5), so the check has
the period less that difference, the flop's clock to output, the wire and
the ICG's set-up: about 0.9 ns of slack against 1.0666 ns.

*Enable hold at FF.* The new value of ``sram_ce`` must not reach ``ENA``
before the gate's clock has risen and its hold time has passed. With the
gate's clock earlier than its register's, hold has the flop's clock to
output and the wire as margin. Where the balance puts a delay buffer ahead
of a gate (its SRAM early), the gate's clock comes up to about 18 ps later
than the launch, and with the OCV of the unshared tree (about 16 ps) and the
8 ps hold uncertainty the requirement exceeds the flop's clock to output
(about 25 ps at FF) and the wire. The ICG's hold check on ``ENA`` is timed
like any other hold check, so the flow's hold repair (12 ps margin in the
last stage) buffers the enable where it falls short, and sign-off and the
flat FF timing judge it. A missed enable hold would cut the access edge, so
the run record gives the worst ``ENA`` hold slack of the sixteen gates at FF.

*SRAM pins at FF.* ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` are
launched by ungated and gated bank registers as today and captured at the
SRAM's clock, now the gate's output. The balance holds the SRAM clock pins
within the skew schedule's match of the register mean, as it held release
1.2's SRAM buffers, and the last stage keeps its 6 ps of extra uncertainty
at the SRAM clock pins. The layout tool's arrivals at gated sinks were 20 to
38 ps off the flat timing in release 1.2, and its hold repair works on
them, so hold into the SRAM pins is judged on the flat FF timing of the
routed tile and at sign-off; a shortfall there raises the extra uncertainty
at the SRAM pins by the measured difference. Where the tool reads them late,
the earlier stages over-repair, so the last stage first takes out the hold
buffers whose paths keep its margin without them, then mends hold to 12 ps
on extracted routes (release 1.3 layout record, section 2.2).

*SRAM read at SS.* ``rd_out`` goes through the half select into
``read_code``; its clock to output counts from the SRAM's clock pin, whose
arrival the balance keeps at the register mean, so the path keeps its
release 1.2 slack.

12.5 Skew schedule and the balance
----------------------------------

The SRAM clock pins stay the skew schedule's candidate sinks ("top SRAM
clock pins", offset 0, match 14 ps). Each SRAM now has its gate as its
clock handle, as each loop gate is for its registers: the layout settings'
list of balanced gates (``loop_gates``) takes the pattern
``u_bank*.u_rmw.u_gate_sram*.*``, which names no cell in releases 1.0 to
1.2. At the tree stage the released balance moves a late gate's clock input
up past the leaf buffer ahead of it, or puts a delay buffer (about 18 ps)
ahead of an early one, while that brings its SRAM pin nearer the register
mean; with steps of that size a pin ends within about 9 ps of the mean on
the tool's arrivals. The tree's own SRAM buffers (``clk_sram_*``) are no
longer made, since no SRAM clock pin is on ``cclk`` when the tree is built.

On the routed top, release 1.2's balance stage reads every sink's arrival
from the flat SS timing, as the skew schedule's check does, and moves each
gate one step if its SRAM pin is more than 9 ps off. The layout tool's own
arrivals at gated bank registers were 20 to 38 ps off the flat timing, and
the tree stage's balance uses them, so a gate can leave the tree stage more
than one step off. One routed step then leaves it off by up to the error
less 18 ps. The routed balance therefore takes as many delay buffers as
bring a group's furthest sink nearest the mean, and the skew schedule's
check on the routed tile judges every SRAM pin against the 14 ps match.

12.6 Scan shift, reset and power-up
-----------------------------------

*Shift.* ``scan_en`` high opens every gate, so in shift mode each SRAM takes
every edge, as today, with ``ce_in`` and ``we_in`` from flops that are
shifting; the SRAMs' contents are not defined after shift, as in release
1.2. No gate is in a chain, and no chain changes. Sign-off's shift mode holds
``scan_en`` at 1, through which the gates pass every edge, and its
functional mode times the gates with ``scan_en`` at 0. Capture at the test
clock has no mode of its own, as before.

*Reset.* ``sram_ce0`` and ``sram_ce1`` are reset synchronously to 0 with the
bank's reset. A reset that comes while an access is pending still lets the
access's edge pass, since the gate caught ``sram_ce`` = 1 before that edge,
exactly as the SRAM samples ``ce_in`` = 1 at it today. The first access
after reset loads ``sram_ce`` at edge M and the gate passes edge M+1, as
the SRAM samples it today.

*Power-up.* Before the first reset edge ``sram_ce`` and the latch are
unknown, so the gate's output is unknown and an unknown ``ce_in`` is
sampled, which the model treats as no access, as it does today. The
project's four-state reset check runs on the patched RTL.

12.7 Power estimate
-------------------

The estimate scales each SRAM's clock-pin energy by its access rate on
sign-off's workload, read from release 1.2's sign-off activity (the share
of cycles with ``ce_in`` high) and its instance power table. The other pins'
internal power, the switching power at the SRAM pins and the leakage stay.

==============  ==========  ========  ===========  ===========
SRAM            ce_in high  clock mW  release 1.2  release 1.3
==============  ==========  ========  ===========  ===========
bank 0 SRAM 0        8.65%     2.522        2.653        0.350
bank 0 SRAM 1        3.11%     2.522        2.651        0.208
bank 1 SRAM 0        7.85%     2.522        2.654        0.330
bank 1 SRAM 1        3.11%     2.522        2.651        0.208
bank 2 SRAM 0        7.70%     2.522        2.654        0.326
bank 2 SRAM 1        3.11%     2.522        2.651        0.208
bank 3 SRAM 0       18.98%     2.522        2.657        0.614
bank 3 SRAM 1        4.34%     2.522        2.652        0.239
bank 4 SRAM 0        8.72%     2.522        2.654        0.352
bank 4 SRAM 1        3.12%     2.522        2.651        0.208
bank 5 SRAM 0        8.48%     2.522        2.654        0.346
bank 5 SRAM 1        3.57%     2.522        2.651        0.219
bank 6 SRAM 0        8.77%     2.522        2.654        0.353
bank 6 SRAM 1        3.12%     2.522        2.651        0.208
bank 7 SRAM 0       10.02%     2.522        2.654        0.385
bank 7 SRAM 1        3.11%     2.522        2.651        0.208
total                   -     40.35       42.443        4.762
==============  ==========  ========  ===========  ===========

The upper SRAMs (``u_sram1``) are accessed almost only during the
initialization sweep of the run, 3.1% of its cycles. The rows add to 0.003
and 0.002 mW less than the table's totals, which are sign-off's sums
before rounding. The Liberty power of the SRAMs falls by 37.69 mW. The SRAM
clock branches (release 1.2's buffer, wire and the 25 fF pin, about 0.25 mW
at full rate) switch at the access rates, so about 0.23 mW of them is saved,
and the sixteen gates add their clock pins (under 0.05 mW). From release
1.2's 137.88 mW the estimate is 137.88 - 37.69 - 0.23 + 0.05 = 100.01 mW.
The top's other cells are synthesized and laid out again; between releases
1.1 and 1.2 they moved by 0.28 mW, so the estimate is given as at most
101.0 mW, which is release 1.3's power goal (the floor is 124.1 mW).

Most of this saving rests on the ``fakeram_256x64`` Liberty, which charges
its clock-pin energy on every edge whatever ``ce_in`` is. A compiled SRAM
that gates its own internal clock on its chip enable would save only the
clock pin's and the branch's switching, about 0.23 mW, so the figure is an
estimate on this model, and the integration notes say so.

12.8 Power accounting and IR drop
---------------------------------

Sign-off adds the locked fixed figure (3.0 mW for each ``fakeram_256x64``)
to each macro's Liberty power, in ``power_mw`` and in the static IR drop.
The specification's IR drop assumes 3 mW per 256x64 macro and 2 mW per
128x64 macro at full rate, whatever the workload's activity; since sign-off
can add only a fixed figure, the fixed figure is the full-rate allowance,
and ``power_mw`` and the IR drop come out conservative by the Liberty's
share, which the gates make small (4.76 mW of the SRAMs' 52.76 mW). The
integration notes state this with the split of ``power_mw``, and the release
1.2 pending row that called it a misstatement is withdrawn. Sign-off's IR
drop loads each macro with its Liberty power on the workload plus 3.0 mW,
at least the specification's full-rate figure. With every gate open the
Liberty power would be about 2.69 mW a macro, below the allowance.

12.9 The partition's replay SRAM
--------------------------------

Each partition's replay SRAM (``u_tx.u_replay.u_sram``, ``fakeram7_128x64``)
has the same Liberty clock energy (2.53 mW of its 2.66 mW Liberty power on
the workload) and ``ce_in`` high in 11.2% of the cycles (release 1.1's
partition sign-off activity). Gated the same way its clock pin would draw
about 0.28 mW, saving about 2.24 mW a partition and 8.96 mW for the tile.
The partition is release 1.1's and does not change in release 1.3; this is
for a later release.

12.10 Goals
-----------

======================================== =========== ============ ==============
Figure                                   Release 1.2 Floor        Goal
======================================== =========== ============ ==============
top power at sign-off                    137.88      124.1 mW     101.0 mW
SRAM Liberty power on the workload       42.4        reported     4.76 mW est.
top standard-cell area                   12,030.3    12,150 um2   12,150 um2
top wire length                          866,400     875,000 um   875,000 um
top hold-buffer area                     258.9       270 um2      270 um2
top hold slack at FF                     +8.6        +7 ps        +7 ps
skew schedule match, every group         13.1        14 ps        14 ps
======================================== =========== ============ ==============

The power goal is the estimate; the others are the floors, since the new
synthesis and layout give no better estimate than release 1.2's figures.

13 Release 1.4: gated replay SRAM clock and a new partition layout
==================================================================

13.1 Cause
----------

Release 1.3 met its goals at 99.60 mW, and the four partitions now draw
36.56 mW of it (9.14 mW each), more than the sixteen counter SRAMs' Liberty
power and the top's own cells together. In each partition the replay SRAM
(``u_tx.u_replay.u_sram``, ``fakeram7_128x64``) draws 2.66 mW of Liberty
power on the workload, 2.53 mW of it the clock pin's energy on every edge,
while ``ce_in`` is high in 11.2% of the cycles (section 12.9). The
partition is also still release 1.0's routed database with release 1.1's
patch on it, whose copied cones added 16% of wire (82,242 to 95,575 um).
Release 1.4 gates the replay SRAM's clock, lays the partition out anew from
release 1.1's patched sources with the gate, and lays the top out again on
the new partition views. At the top it also removes the two causes of
release 1.3's register power and CCLK skew that its record found (release
1.3 layout record, section 5).

13.2 The gate and its enable
----------------------------

In ``replay_buffer`` the gate ``u_gate_sram`` (the project's ``clock_gate``
wrapper) takes ``clk`` and gives the SRAM's clock. Its enable is the
SRAM's own chip enable, ``access = write_valid | read_valid``, which
``tx_frame`` drives from ``rob_pop`` (a new frame written in the choice
cycle) and ``read_now`` (a replay read in the other cycle). Its test enable
is ``scan_en``, which ``tx_frame`` already has. The patch
(``eco/r14/rtl_replay_clock_gate.patch``) adds the instance, the ``access``
and ``sram_clock`` wires and the ``scan_en`` port of ``replay_buffer``, and
nothing else.

The gate's latch is open while ``clk`` is low, so when an edge rises it
holds the value that ``access`` had just before it, which is the value of
``ce_in`` that the SRAM samples at that edge. An edge therefore passes
exactly when the SRAM samples ``ce_in`` high. At every stopped edge the
SRAM would have sampled ``ce_in`` low, done nothing and held ``rd_out``
(its model: "output held while idle"), so the SRAM's contents and output
follow the same sequence as without the gate. The cases:

- A frame written: ``rob_pop`` is high in the choice cycle, so the edge
  that ends it passes and the word is written.
- A NAK and its replay: ``read_now`` is high in each phase cycle of the
  replay, the edge that ends it passes, and ``rd_out`` holds the frame until
  the next access. The frame is built from ``rd_out`` in the choice cycle
  that follows, whose closing edge can carry a new write at the earliest,
  so ``rd_out`` is stable while it is used.
- A new frame written during a replay: reads and writes fall in different
  cycles of the frame slot, and each passes its own edge.
- A reset of the link or of CCLK's domain: the gate has no reset. While
  ``rst_n`` is low ``access`` follows the reset registers, and the first
  access after the reset loads its enable in the same cycle as the SRAM
  samples it, so it passes as before.

13.3 Placement and the partition's clock plan
---------------------------------------------

Release 1.0's tree stage takes the SRAM's clock pin off the clock before
the tree is built and gives it a leaf buffer of its own (``BUFx12f``),
beside the leaf buffer near the SRAM whose input the clock reaches nearest
the middle of all leaf inputs. With the gate, the stage takes the gate's
clock input off instead, and the gate stands as that leaf buffer: its
clock input goes on the chosen leaf's input net and it is placed beside
that leaf. It drives the SRAM's 25 fF pin and about 31 um of wire, as the
buffer did, so it is set to ``ICGx5`` (SLVT) there. At its synthesized
``ICGx1`` the first trial gave the pin a 318 ps slew and an arrival 175 ps
after the registers. The platform's dont-use list holds every ``ICG*``
cell, so no repair resizes it afterwards. The gate and its load take about
two buffer delays, so its clock input goes on the input net of the buffer
that drives the chosen leaf's input, one level further up. On the leaf's
own input the SRAM clock came 23.4 ps after the register mean at SS; one
level up it came 3.7 ps before it (142.6 against 146.3 ps) and 2.7 ps after
it at FF, and 6.3 ps before it at SS in the released layout.

The partition keeps release 1.0's outline, pins, SRAM place and grid. The
floorplan places every signal pin as in release 1.0's floorplan DEF, and
``make check-r14-pins`` compares the pins, the outline and the SRAM place
of the two floorplans and the pins of the two LEF views.

13.4 Timing
-----------

*Enable at SS.* ``access`` is an OR of ``rob_pop`` (from the frame choice
and ``rob_valid``, about six levels) and ``read_now`` (three flops and an
AND). The gate checks it against its own clock input, which sits two
buffer levels (about 50 ps at SS) ahead of the registers, so the path has
the period less that, the ICG's set-up and the logic. It is timed like any
other path at sign-off.

*Enable hold at FF.* The gate's clock comes earlier than the registers that
launch ``access``, so hold has their clock to output and the logic as
margin, plus that difference.

*SRAM pins at FF.* The SRAM's clock arrives through the gate within a few
picoseconds of the register mean, as the leaf
buffer's did in release 1.0 (6 ps at SS). Hold into ``ce_in``, ``we_in``,
``addr_in`` and ``wd_in`` is repaired by the tree stage on the layout
tool's arrivals, which at this level are those of a plain tree. Sign-off
times it on extracted routes, and the flat FF timing of the tile times it
again.

*SRAM pins and read at SS.* The paths into the SRAM pins lose the few
picoseconds by which the SRAM clock is early, and the read path from
``rd_out`` gains them.

13.5 Scan shift and reset
-------------------------

``scan_en`` high opens the gate, so in shift mode the SRAM takes every edge
as before and its contents are not defined after shift. No chain changes
and the gate is in no chain. Sign-off's shift mode holds ``scan_en`` at 1
and its functional mode at 0. A reset of CCLK's domain alone in mid-replay
clears ``replay_active`` and ``read_issued``, so ``read_now`` falls with the
reset. An edge whose access was loaded before the reset still passes, as
the SRAM would sample that access without the gate. Before the first reset
edge the latch and ``access`` are unknown and the model treats an unknown
``ce_in`` as no access, as it does without the gate. The four-state reset
check runs on the patched RTL.

13.6 Power estimate
-------------------

The replay SRAM's clock-pin energy scales with its access rate on
sign-off's workload (11.2% of the cycles). The other pins' internal power,
the switching at the SRAM pins and the leakage stay. The gate's own clock
pin replaces the leaf buffer's input.

==========================================  ===========  ===========
Figure                                      Release 1.3  Release 1.4
==========================================  ===========  ===========
replay SRAM clock-pin power, mW                    2.53         0.28
replay SRAM Liberty power, mW                      2.66         0.42
partition power at sign-off, mW                    9.14         6.90
top power at sign-off, mW                         99.60        90.2
==========================================  ===========  ===========

Each partition saves about 2.24 mW and the tile 8.96 mW. Sign-off adds
the locked fixed figure (2.0 mW for each ``fakeram7_128x64``, the
specification's full-rate figure) to the macro's Liberty power in
``power_mw`` and in the partition's IR drop, as it adds 3.0 mW to each
counter SRAM (section 12.8), so the IR drop keeps the specification's
allowance with the clock gated. The partition's
new layout also drops the copied cones of release 1.1's patch, whose wire
is not counted here. The top's estimate also takes 0.42 mW off its
registers (section 13.7). As for the counter SRAMs, most of the saving
rests on the ``fakeram7_128x64`` Liberty, which charges its clock-pin
energy on every edge whatever ``ce_in`` is. A compiled SRAM that gates its
own clock on its chip enable would save only the pin's and the wire's
switching, and the integration notes say so.

13.7 Register sizing
--------------------

At the top, release 1.2's placement repair may size flops among their scan
twins, and with no placer buffers kept it sized 2,462 flops up to SDFHx4
to drive their loads (1.43 loads on average before, 4.07 after). An SDFHx4
draws about 40% more energy on a clock edge than an SDFHx1. Release 1.4's
settings keep SDFHx3 and SDFHx4 out of every repair at the top
(``repair_flop_dont_use``), so a flop with a heavy load gets a buffer
behind it, as in release 1.1. Kept out of placement repair alone, 2,014
came back in the chain stage, whose chains along the leaves add a scan
wire to each flop's load. The cost is a buffer on each such net (about
0.06 um2 against the 0.15 um2 that an SDFHx4 adds to an SDFHx1) and one
buffer delay on its paths, which the repair takes from the setup margin
(release 1.3: +112.9 ps after placement repair). The run record gives the
count of each size. In the partition every repair stage keeps the platform's bar on
``SDF*`` cells, so its flops keep the sizes that synthesis gave them (5,245
SDFHx1 and 25 SDFHx2 in the first layout).

13.8 CCLK taps
--------------

Release 1.3's tap 2_0 arrived 21 ps after the tile's mean because the
balances moved bank 2's loop gates up onto the tap's own net, which put
7 fF more on it and doubled its slew. Release 1.4's settings keep every
balance, at the tree, route and routed stages, from moving a cell onto a
``clk_tap_*`` net (``sink_keep_taps``), so a late gate stays behind the
first buffer under the tap. The route stage's balance also takes back a
step that leaves its group further from the mean (``sink_undo_worse``),
which in release 1.3 left an SRAM gate 60 ps early. The tree stage trims
the taps on estimated wires, and on the routed tree of release 1.4's second
layout their register means spread over 30 ps. The routed balance therefore
reads each tap's register mean from the flat SS timing that it already
reads for the gates (``tap_arrivals.txt``), and a tap further than
``tap_trim_limit`` (9 ps, half a delay buffer) from the tile's mean loses
the tree stage's delay buffer ahead of it if late, or takes one if early.
The gates and SRAMs under a trimmed tap move with it in the same stage's
group balance.

13.9 Goals
----------

Where the estimates above are better than the release's floors, they are
the goals: 90.2 mW at the top (99.60 less 8.96 and the 0.42 mW of section
13.7) and 9.86 mW for the top's own cells. The others are the floors.

====================================  =============  ===========
Figure                                  Release 1.3         Goal
====================================  =============  ===========
top power at sign-off                      99.60 mW      90.2 mW
partition power at sign-off                 9.14 mW       6.9 mW
top's own cells' power                     10.28 mW      9.86 mW
partition standard-cell area            3,053.3 um2    3,060 um2
partition wire length                     95,575 um    88,000 um
partition setup at SS                      +26.6 ps       +20 ps
partition hold at FF                       +12.3 ps       +10 ps
partition hold-buffer share                   5.84%           6%
top standard-cell area                 11,749.8 um2   11,800 um2
top wire length                          866,661 um   870,000 um
top setup at SS                            +50.3 ps       +40 ps
top hold at FF                              +9.0 ps        +7 ps
top hold-buffer area                      171.7 um2      200 um2
tile CCLK skew at SS                        47.5 ps      36.8 ps
skew schedule match, every group            12.8 ps        14 ps
====================================  =============  ===========

14 Release 1.5: credit count of LINK_INIT
=========================================

14.1 Change
-----------

``tx_frame`` chooses each frame by ``link``, its registered copy of the link
state, and clears ``credit_count`` by the same register. The count is
therefore still the old one in the first cycle in which ``link_clear`` is
set, and a frame chosen in that cycle carried it. Release 1.5 takes the
credit field of the frame body as 0 while ``link_clear`` is set
(``eco/r15/rtl_link_init_credit.patch``), so every frame of SEND_INIT and
SEEN_INIT carries 0 in bits 95:88 (interface specification, section 4.5).

The other fields of those frames follow no late-cleared state. The type and
seen bit come from ``link`` itself. The acknowledge is ``rx_expected_seq``,
which ``rx_check`` clears at the edge at which ``link_state`` changes, a
cycle before ``link`` does. The address and sequence bits are constants,
and the marker payload follows ``frame_count``, which no link state clears.
The RSP fields (``next_seq``, the replay state) are cleared by ``link`` as
well, but no RSP is chosen while ``link_clear`` is set.

The bench's ``link_restart`` run (``eco/r15/bench_link_restart.patch``)
restarts one port four times by its link enable and four times by a far-end
reset, each one cclk later against the frame boundary, and checks every
LINK_INIT up to the next link-up.

14.2 Layout
-----------

The partition is synthesized from the patched copy and laid out as release
1.4's, by release 1.0's stages with release 1.4's partition settings, on
release 1.0's outline, pins, SRAM place and grid. Its route stage repairs
hold on global-route parasitics. A hold mend on the routed database
(``flow/smi_port/eco.tcl``) then times the extracted wires and buffers the
paths under 13 ps, 3 ps over the release's goal, since the first layout
signed off at +8.7 ps at FF on the scan input of chain 1.

The top is laid out as release 1.4's on the new views. Its last stage
reads the extraction back into the timer before it mends, repairs setup on
the failing paths' cells to 30 ps, and mends hold to 9 ps, with
``flow/gipping_smi_r15/eco_settings.tcl``.
The slew and load repair of that stage stays on the estimated wires. The
goals are release 1.4's (section 13.9).

14.3 Checks
-----------

CI holds release 1.5's partition to the floorplan and scan targets at its
floorplan and after placement, with the release's settings, and
``make r15-checks`` holds the routed partition to them after the tree
stage has stitched its chains again.
