===============================================================================
Gipping-SMI interface specification
===============================================================================

1 Overview
==========

Gipping-SMI is the four-port serial memory interface and atomic-counter tile of
the network lookup memory chip. A switch ASIC sends request frames to the tile
over four SerDes links, one for each port. The tile holds 4,096 counters of 57
bits in eight banks and answers every request with one response frame, in the
order in which the port received the requests. This document gives what is
seen at the ports and registers of the tile (`gipping_smi`) and of its port
partition (`smi_port`), fully enough to verify the design from it.

All numbers are decimal unless written with a ``0x`` prefix. Bit 0 is the least
significant bit. A cycle is a period of the clock named in the context,
normally `cclk`.

2 Clocks and resets
===================

The following table lists the clocks. All clocks are asynchronous to each
other.

======== ================ ============ ==========================================
Clock    Port             Period       Use
======== ================ ============ ==========================================
CCLK     ``cclk``         1.0666 ns    core logic, transmit data, banks
RXCLK n  ``rxclk0..3``    1.0664 ns    receive data of port n (nominal 1.0666,
                                       plus or minus 200 ppm)
HCLK     ``hclk``         4.0 ns       AHB-Lite register bus
======== ================ ============ ==========================================

Each clock domain has its own active-low reset, which is asynchronous to every
clock and is synchronized inside the design. The clock of a domain must run
while its reset is low, and a reset must be held low for at least 4 cycles of
its own clock. ``hclk`` may stop between accesses, with no effect on traffic or
counts. The following table gives what a reset of one domain alone does.

============== ============ ==================================================
Reset          Domain       Effect of this reset alone
============== ============ ==================================================
``crst_n``     cclk         Every port loses the requests and responses in
                            flight, its link restarts with the LINK_INIT
                            exchange (section 4.5), and the configuration
                            registers and error counts return to their reset
                            values. Counter values in the SRAMs are kept, except
                            that a write in flight may be lost. An AHB access
                            during the reset, or in flight when it arrives, is
                            answered ERROR (section 6.1).
``rxn_rst_n``  rxclk n      Port n stops writing its receive buffers. After the
                            reset the port aligns its lanes again (section
                            4.3). Frames lost meanwhile are recovered by the
                            far end's replay after the port's NAK. Transmit,
                            queues and the other ports are unaffected.
``hresetn``    hclk         Only the bus side of the register block is reset.
                            Traffic, configuration and counts are unaffected.
============== ============ ==================================================

No port accepts a transfer while the logic behind it is in reset. Receive data
is ignored while the port's cclk or rxclk logic is in reset. The bus side holds
``hreadyout`` high while ``hresetn`` is low and low from the release of
``hresetn`` until its own logic leaves reset (two hclk cycles), so an access
that starts in the first cycle after ``hresetn`` rises waits in its address
phase and then completes normally.

3 Frames
========

3.1 Frame format
----------------

A frame is 128 bits. The following table gives its fields.

========= ============ ===========================================================
Bits      Field        Content
========= ============ ===========================================================
127:120   type         frame type (section 3.2)
119:104   sequence     request or response sequence number, NAK target, or the
                       LINK_INIT seen bit (bit 104)
103:96    ack          cumulative acknowledge (section 4.1), in every frame
95:88     addr[15:8]   receive: bits 15:12 must be zero, bits 11:8 are
                       ``{bank, index[8]}``; transmit: cumulative credit count
87:80     addr[7:0]    receive: ``index[7:0]``; transmit: bits 1:0 carry the
                       response status in RSP frames, other bits are zero
79:16     payload      WRITE value or INC addend (bits 72:16, the low 57 bits);
                       RSP value (bits 72:16, bits 79:73 zero); lane markers in
                       IDLE and LINK_INIT frames (section 3.3)
15:0      crc          CRC-16 over bits 127:16
========= ============ ===========================================================

The 24-bit address field (bits 103:80) thus holds the acknowledge in its bits
23:16. On receive its bits 11:9 are the bank and bits 8:0 the counter index.

The CRC is CRC-16/CCITT: polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021),
initial value 0xFFFF, no reflection and no final inversion, computed over bits
127:16 with bit 127 first. A frame whose bits 15:0 differ from this CRC has a
CRC error.

3.2 Frame types
---------------

The following table gives the type codes. A receiver treats a frame with a
correct CRC and an unlisted type as a CRC error.

====== =========== ========= ============ ====================================
Code   Type        Direction Sequenced    Use
====== =========== ========= ============ ====================================
0x00   IDLE        both      no           filler, may be dropped by the
                                          receive buffer, carries lane markers
0x01   LINK_INIT   both      no           link initialization, may be dropped,
                                          carries lane markers
0x10   READ        receive   yes          read a counter
0x11   WRITE       receive   yes          set a counter
0x12   INC         receive   yes          add to a counter
0x20   RSP         transmit  yes          response to one request
0x30   ACK         both      no           acknowledge and credit update
0x31   NAK         both      no           negative acknowledge
====== =========== ========= ============ ====================================

A NAK carries in its sequence field the sequence number that its sender expects
next. ACK and IDLE carry zero there, and LINK_INIT carries zero in bits
119:105. Every frame carries the current cumulative
acknowledge and, on transmit, the current cumulative credit count.

3.3 Lanes, beats and lane markers
---------------------------------

A frame takes two beats of 64 bits. Beat 0 carries frame bits 127:64 and beat 1
bits 63:0. Within a beat, lane l (0 to 3) carries bits ``16l+15`` to ``16l``,
on ``rxn_data`` and ``txn_data`` alike. Frames follow each other with no gap, so
a link carries one frame every two cycles of its clock.

IDLE and LINK_INIT frames carry one marker word on every lane, so that each
lane can be aligned on its own. The marker of lane l is the 16-bit word
``{8'hBC, l[1:0], count[2:0], 3'b000}``, where count is the sender's frame
count modulo 8 (every frame sent increments it). The following table gives
where the markers stand.

====== ============= ====================
Lane   Frame bits    Beat
====== ============= ====================
0      79:64         beat 0
3      63:48         beat 1
2      47:32         beat 1
1      31:16         beat 1
====== ============= ====================

4 Link protocol
===============

4.1 Sequence numbers and acknowledge
------------------------------------

Each direction numbers its sequenced frames from 0 after the LINK_INIT
exchange, modulo 2^16. The receiver keeps the sequence number that it expects
next. A sequenced frame with a correct CRC and the expected sequence number is
accepted, and the expected number advances by one. The cumulative acknowledge
that every frame in the other direction carries is the low 8 bits of the
expected sequence number. A transmitter takes an acknowledge ``a`` as
acknowledging every frame up to the one whose sequence number's low 8 bits
precede ``a``, provided that frame is in its window of unacknowledged frames.
An acknowledge outside the window is ignored.

4.2 Errors, NAK and replay
--------------------------

The link is go-back-N in both directions. The following rules hold at the
port's receiver.

- A frame with a CRC error, or a sequenced frame whose number is ahead of the
  expected one (by 1 to 32,767 modulo 2^16), is dropped. If the receiver is not
  already waiting for a replay, it sends one NAK naming the expected number and
  starts waiting.
- While it waits, every sequenced frame but the expected one is dropped without
  a further NAK. The expected frame ends the wait.
- A sequenced frame whose number is behind the expected one (a duplicate from a
  replay) is dropped without a NAK.
- A request that arrives while the request queue is full is dropped and handled
  like a sequence gap. A far end that keeps to its credits never sees this.
- Unsequenced frames with a correct CRC are processed while the receiver waits.

The port's transmitter keeps each RSP frame in its replay buffer until it is
acknowledged. At most 64 RSP frames are unacknowledged, and no new RSP frame is
sent while 64 are. On a NAK naming sequence s within the window, every frame
before s is acknowledged and the transmitter sends the frames from s onward
again, before any new one. If the window holds unacknowledged frames and no
acknowledge has advanced it for ``REPLAY_TIMEOUT`` cycles, the transmitter
replays from the oldest unacknowledged frame. A replayed frame carries the
current acknowledge and credit count and a new CRC.

After a NAK that names a frame of the window, the first beat of that frame's
replay leaves the transmit pins at most 30 cycles after the first beat of the
NAK arrives at the receive pins on the latest lane. The replay timeout runs
from the frame that made the window non-empty, or from the last acknowledge
that advanced it, and restarts at each replay. The first replayed frame then
leaves the transmit pins between ``REPLAY_TIMEOUT`` and ``REPLAY_TIMEOUT`` + 8
cycles after the first beat of that frame or the start of the replay, and
between ``REPLAY_TIMEOUT`` + 8 and ``REPLAY_TIMEOUT`` + 19 cycles after the
first beat of that acknowledge on the latest lane.

The far end must follow the same rules with its own window of at most 64
request frames, and must send at least one IDLE or LINK_INIT frame in every
1,024 frames.
The port sends at least one IDLE or LINK_INIT frame in every 1,024 frames in
every state, replay included, ahead of waiting responses.

4.3 Receive buffers and lane alignment
--------------------------------------

Each lane has a 16-entry elastic buffer, written on the port's `rxclk` and read
on `cclk`. Lane skew of up to 4 beats between any two lanes is tolerated.
After a reset of either domain, and after 4 consecutive frames with CRC errors,
the port searches for alignment. Every lane starts at its own write pointer and
stops at the first lane marker that it reads. When every lane has stopped, all
four markers carry the same count and no two lanes are more than 4 words apart
in their buffers, the lanes are aligned and frame assembly starts with the next
beat 0. All lanes are written on the same `rxclk` edge, so the read positions
of the lanes can be compared directly. Frames are ignored during the search,
and a search counts as one realignment however many markers it takes.

A count b is newer than a count a when (b - a) mod 8 is 1 to 3. Where two lanes
hold counts exactly 4 apart, the lane with more unread words holds the older
one. A lane whose count is older than another stopped lane's reads on to its
next marker. It steps one whole frame a cycle until only one word is visible,
and from there it reads every word. The lane thus catches up with the writer
and leaves no extra fill in the lanes that wait for it. Because the stride ends
at the writer, a lane that stopped on a copy of its marker in the other beat of
a frame still stops on its true marker in the first IDLE or LINK_INIT written
after that. A count is not compared by a lane that reads more than 4 words
ahead of it, since such a lane has passed that frame. A lane that another lane
has passed in this way, and that sees no newer count, starts again at its own
write pointer. A lane whose buffer overflows makes every lane start again,
within the same realignment.

When the lanes are aligned, the port reads one beat from every lane each cycle.
If any lane has no visible data, the read waits a cycle. When the next frame is
an IDLE or LINK_INIT and every lane holds at least 3 visible words, the port
drops that frame by advancing all four read pointers past both its beats in one
cycle. This absorbs the 0.41 beat that a 200 ppm faster `rxclk` adds in 1,024
frames. A dropped frame's acknowledge is lost, which the cumulative acknowledge
tolerates.

Every IDLE or LINK_INIT frame that is read and not dropped must show the four
lane markers with one count. When two such frames in a row fail this check,
the alignment is taken as one on a copy of a marker and the port searches
again, so a single corrupted frame does not start a search. An alignment that
fails this check, or whose first four frames all fail the CRC, is a failed
alignment. The lane offsets (the read positions of lanes 1 to 3 relative to
lane 0) of the last two failed alignments are kept until an alignment delivers
5 frames with no realignment, or until a receive reset. Each search refuses at
most one match with each set of kept offsets, and the lanes with the most
unread words read on from it.

Recovery from a fault (a lane slip, a receive reset or four frames in error)
takes at most 4 + 6 + N + 1 frames for an IDLE or LINK_INIT every N frames,
and thus at most 1,035 frames, counted from the first frame in error to the
first frame accepted. This is 4 frames to detect the fault, up to 6 frames
already in the buffers, up to N frames to the next IDLE or LINK_INIT after the
one that the new search cuts, and the frame after it. The bound holds where no
word on the link repeats a lane marker with the count of a nearby IDLE.

Only lane 3 carries the frame type, so a copy of a marker within 4 words of
the true one can be taken for it. An alignment on a copy whose frames fail the
CRC adds at most 4 + 6 + N + 1 frames. Where the words of the copied lane
repeat from frame to frame, the frames pass the CRC and are delivered
correctly. Such an alignment ends at the second checked IDLE or LINK_INIT after
the words change, or at the fourth CRC error, and thus within 2N frames of the
change plus one interval for each dropped frame. For arbitrary content
neither the number of false alignments in one recovery nor the recovery time
has a bound, which stands open in the design review (V3). The skew window
admits many wrong lane offsets, for example four for a copy of the lane 2
marker in the sequence and acknowledge word, and a memory of two offsets
cannot refuse three that recur in turn.

4.4 Credits
-----------

The far end may have at most ``QUEUE_DEPTH`` (12) requests in a port's queue.
Every transmit frame carries in bits 95:88 the cumulative count, modulo 256, of
requests that have left the queue since the link came up. A request leaves the
queue when it is issued to a bank, or at once if it has an address error. The
far end may send a request with sequence number q only while
``(q - credits) mod 256 < QUEUE_DEPTH``. A dropped frame and its replayed copy
use one credit.

4.5 Link initialization
-----------------------

The port's link has four states. After a cclk reset, and while ``cfg_enable``
is 0, it is in SEND_INIT and the port sends LINK_INIT frames with the seen bit
(bit 104) at 0. In SEND_INIT and SEEN_INIT the port sends only LINK_INIT
frames and accepts no request.

After a cclk reset, and after ``cfg_enable`` rises, the port ignores every
received LINK_INIT frame for ``REPLAY_TIMEOUT`` cycles (the quiet time),
counted from the release of the port's reset synchronizer, 2 to 3 cycles after
``crst_n`` rises, or from the rise of ``cfg_enable``. The frames that either end sent before the reset have then left the link, so no
leftover LINK_INIT can complete the new exchange and no old response or
request can be taken as a new one. The round trip of the link must therefore
be shorter than ``REPLAY_TIMEOUT``. The far end must keep the same quiet time
after its own reset, and must not send IDLE frames in SEND_INIT or SEEN_INIT.

============= ================================================= ================
State         Leaves on                                         To
============= ================================================= ================
SEND_INIT     any LINK_INIT received                            SEEN_INIT
SEEN_INIT     LINK_INIT with seen = 1, or any valid frame other     RUN
              than LINK_INIT (which is then processed in RUN)
RUN           LINK_INIT with seen = 0 (the far end was reset)   FLUSH
FLUSH         the request queue and the reorder buffer are      SEEN_INIT
              empty
============= ================================================= ================

In SEEN_INIT the port sends LINK_INIT with seen = 1, and a LINK_INIT with
seen = 0 leaves it in SEEN_INIT. In RUN a LINK_INIT with
seen = 1 is a leftover and is ignored. In FLUSH the port discards the requests
that are still queued, lets those already issued to a bank finish and drops
their responses, sends IDLE frames, and accepts no request. Whenever the link
enters SEND_INIT or SEEN_INIT, both sequence numbers return to 0, both replay
windows are empty and the credit count returns to 0, so the far end again has
``QUEUE_DEPTH`` credits. After the exchange the first response belongs to the
first new request. A far end that is reset starts the same exchange, and a
LINK_INIT frame with a correct CRC that arrives in RUN with seen = 0 is always
taken as such a reset.

4.6 Transmit frame choice
-------------------------

At each transmit frame boundary the port chooses the next frame in the
following order of priority:

1. IDLE, if 1,023 frames have gone out since the last IDLE or LINK_INIT;
2. LINK_INIT, in SEND_INIT and SEEN_INIT; IDLE in FLUSH;
3. a NAK that is due;
4. the next frame of a replay;
5. a new RSP frame, if a response is ready in order and the window has room;
6. ACK, if the acknowledge or credit count differs from the values that the
   last frame other than IDLE and LINK_INIT carried;
7. IDLE.

Whenever the link enters SEND_INIT or SEEN_INIT, the values that rule 6
compares with return to an acknowledge of 0 and a credit count of 0. Frames
sent between the fall of ``cfg_enable`` and the first LINK_INIT may carry an
acknowledge of 0, which the far end ignores by section 4.1.

5 Operations and banks
======================

5.1 Requests and responses
--------------------------

The following table gives the operations. A response carries the status in
frame bits 81:80 and a value in bits 72:16.

=========== ================================= ==================================
Request     Effect                            Response value
=========== ================================= ==================================
READ        none                              the counter
WRITE       counter = payload[56:0]           the new value
INC         counter = counter + payload[56:0] the new value
            modulo 2^57
=========== ================================= ==================================

The following table gives the status codes.

==== ================ ==========================================================
Code Status           Meaning
==== ================ ==========================================================
0    OK               the access was clean
1    CORRECTED        a single-bit error in the stored counter was corrected; an
                      INC or WRITE stores clean check bits
2    UNCORRECTABLE    the stored counter has a double-bit error; the value is 0,
                      and an INC does not write
3    ADDRESS_ERROR    address bits 15:12 were not zero; nothing was accessed and
                      the value is 0
==== ================ ==========================================================

Payload bits 79:73 of a request are ignored.

5.2 Ordering
------------

Responses leave each port in the order in which the port accepted the
requests. Requests of one port to one bank reach the bank in that order, so a
port sees its own requests to a counter take effect in order. Between ports,
and between a port and the register block's initialization, requests to one
bank are served in an order chosen by the bank's round-robin arbiter. Each
request then sees exactly the requests that the bank served before it. For
example, INCs from several ports to one counter return distinct values in
some order, the last of which equals the initial value plus the sum of all
addends.

5.3 Bank throughput
-------------------

Each bank holds 512 counters in two SRAMs. Its pipeline issues one request a
cycle. A READ uses the SRAM once. An INC uses it for the read and again for
its write five cycles later, so a bank completes one INC every two cycles to
different counters. An INC to the counter of the INC that the bank issued in
the cycle before takes that INC's sum without a read, so INCs to one counter
complete one a cycle. Only INCs and WRITEs in flight hold back a later request
to their counter. Requests that wait for one counter are issued in the order
in which they arrived. An older waiting INC that is forwarded delays a later
one by a cycle, and an older WRITE or unforwarded INC by up to six, so with the
five requesters of a bank a waiting request is issued within 35 cycles. A
request that waits only for a free SRAM cycle stops the bank from issuing any
other request until it has issued.

5.4 Error correction
--------------------

Each counter is stored as a 64-bit SEC-DED codeword. Codeword positions 1 to
63 form a Hamming code with the check bits at positions 1, 2, 4, 8, 16 and 32
and the 57 data bits, lowest first, at the other positions. Position 0 holds
the overall parity, which makes the parity of all 64 bits even. Stored bit i is
codeword position i. A READ or INC that finds a single-bit error returns the
corrected value with status CORRECTED. One that finds a double-bit error, or a
nonzero syndrome with even overall parity, returns UNCORRECTABLE. An INC that
takes its sum from an UNCORRECTABLE INC returns UNCORRECTABLE and does not
write, and otherwise returns OK.

6 Registers
===========

6.1 Bus
-------

The register block is an AHB-Lite slave on `hclk`. Only 32-bit accesses
(``hsize`` = 2) to word addresses are supported. Any other size, an unaligned
address, an unmapped address, or a write to a read-only register is answered
ERROR with the usual two-cycle response. Every register lives in the cclk
domain. An access takes a few wait states while it crosses to cclk and back.
While the cclk logic is in reset, including an access in flight when the reset
arrives, the answer is ERROR and a write has no effect. The reset arrives when
the cclk logic's synchronizer asserts it, 2 to 3 cclk cycles after ``crst_n``
falls. An access answered before then completes OKAY, up to 4 hclk cycles
after the fall, and a write so answered is lost when the registers reset. An
access that starts
within 4 cclk plus 3 hclk cycles after ``crst_n`` rises may still be answered
ERROR; later ones complete normally.

6.2 Register map
----------------

The following table gives the registers. Offsets are byte addresses on
``haddr[11:0]``.

====== ================ ==== ============ ===========================================
Offset Register         Type Reset        Fields
====== ================ ==== ============ ===========================================
0x000  ID               RO   0x534D4901   identification
0x004  CONTROL          RW   0x0000000F   [3:0] port n link enable (``cfg_enable``)
0x008  REPLAY_TIMEOUT   RW   0x00000400   [15:0] replay timeout in cycles
0x00C  STATUS           RO   0            [8] initialization busy
0x010  INIT_INDEX       RW   0            [11:9] bank, [8:0] counter index
0x014  INIT_DATA_LO     RW   0            [31:0] value bits 31:0
0x018  INIT_DATA_HI     RW   0            [24:0] value bits 56:32
0x01C  INIT_CMD         WO   --           [1:0] 1 READ, 2 WRITE, 3 CLEAR_ALL
0x020  INIT_STATUS      RO   0            [1:0] status of the last READ or WRITE
0x024  ECC_FLIP         RW   0            [5:0] bit a, [6] flip a, [13:8] bit b,
                                          [14] flip b
0x100  PORT_COUNTS      RW   0            port n at 0x100 + 0x20 n, 7 counts
0x200  ECC_COUNTS       RW   0            bank b at 0x200 + 4 b
====== ================ ==== ============ ===========================================

Bits outside the fields read as 0 and are ignored on write. Reads of INIT_CMD
are answered ERROR. Changing REPLAY_TIMEOUT while a port's
link enable is 1 has an undefined effect on that port.

6.3 Initialization
------------------

INIT_CMD starts an indirect access to the counter that INIT_INDEX names. READ
stores the value in INIT_DATA_LO and INIT_DATA_HI and its status in
INIT_STATUS. WRITE stores the value of INIT_DATA_LO and INIT_DATA_HI, with the
codeword bits that ECC_FLIP enables inverted (a bit that both fields name is
inverted once). Both flip enables are cleared
when the WRITE starts.
CLEAR_ALL writes zero with clean check bits to all 4,096 counters. The banks
clear in parallel, one counter a cycle each, so on an otherwise idle tile
STATUS bit 8 falls within 1.0 us of the write of INIT_CMD. STATUS bit 8
is 1 from the write of INIT_CMD until the command has completed. A write of
INIT_CMD while it is 1 is answered ERROR. Initialization requests share each
bank with the ports as a fifth requester (section 5.2).

6.4 Error counts
----------------

Each count is 16 bits, saturates at 0xFFFF and is cleared by any write to its
register. The following table gives the port counts, at 0x100 + 0x20 n + 4 k.

=== ================ =========================================================
k   Count            Event
=== ================ =========================================================
0   CRC_ERRORS       a frame with a CRC error or an unlisted type
1   SEQ_ERRORS       a sequenced frame dropped for a gap, or for a full queue
2   NAKS_SENT        a NAK sent
3   NAKS_RECEIVED    a NAK received
4   REPLAYS          a replay started, by NAK or by timeout
5   REALIGNS         a lane alignment search started
6   LINK_UPS         the link entered RUN
=== ================ =========================================================

The ECC count of bank b holds in bits 15:0 the reads that found a corrected
error and in bits 31:16 those that found an uncorrectable one, from port and
initialization requests alike.

7 Ports
=======

7.1 Tile
--------

The following table gives the ports of `gipping_smi`.

======================== ====== ==========================================
Port                     Dir    Function
======================== ====== ==========================================
``cclk``                 in     core clock
``crst_n``               in     core reset
``rxclkn``               in     receive clock of port n (n = 0 to 3)
``rxn_rst_n``            in     receive reset of port n
``rxn_data[63:0]``       in     receive beat of port n
``txn_data[63:0]``       out    transmit beat of port n, on cclk
``hclk``                 in     register bus clock
``hresetn``              in     register bus reset
``hsel``                 in     AHB-Lite select
``haddr[11:0]``          in     AHB-Lite address
``htrans[1:0]``          in     AHB-Lite transfer type
``hwrite``               in     AHB-Lite write
``hsize[2:0]``           in     AHB-Lite size
``hwdata[31:0]``         in     AHB-Lite write data
``hready``               in     AHB-Lite ready in
``hrdata[31:0]``         out    AHB-Lite read data
``hreadyout``            out    AHB-Lite ready out
``hresp``                out    AHB-Lite response (1 = ERROR)
``scan_en``              in     scan shift enable, 0 in functional mode
``test_mode``            in     test mode, 0 in functional mode
``scan_in[79:0]``        in     scan chain inputs
``scan_out[79:0]``       out    scan chain outputs
======================== ====== ==========================================

Receive data is valid from 60 ps to 375 ps after the rising edge of its
`rxclk` at the pin. Transmit data must be sampled against `cclk` with an output
delay of 400 ps and a hold requirement of 50 ps. The AHB-Lite inputs and
outputs have 2.0 ns of external delay against `hclk`.

7.2 Port partition
------------------

`smi_port` has the ports in the following table. Every core-side port is
registered inside the partition.

========================= ====== ==================================================
Port                      Dir    Function
========================= ====== ==================================================
``cclk``, ``crst_n``      in     core clock and reset
``rxclk``, ``rx_rst_n``   in     receive clock and reset
``rx_data[63:0]``         in     receive beat
``tx_data[63:0]``         out    transmit beat
``req_valid``             out    a request is issued this cycle
``req_bank[2:0]``         out    its bank
``req_index[8:0]``        out    its counter index
``req_op[1:0]``           out    0 READ, 1 WRITE, 2 INC
``req_data[63:0]``        out    its payload (bits 56:0 are used)
``req_tag[5:0]``          out    its tag, given in arrival order
``req_credit[7:0]``       in     bank b freed one of this port's request slots
``rsp_valid``             in     a response arrives this cycle
``rsp_tag[5:0]``          in     its tag
``rsp_data[56:0]``        in     its value
``rsp_status[1:0]``       in     its status
``cfg_enable``            in     link enable
``cfg_replay_timeout``    in     replay timeout in cycles, 16 bits
``stat_crc_error``        out    one-cycle event, count k = 0 of section 6.4
``stat_seq_error``        out    k = 1
``stat_nak_sent``         out    k = 2
``stat_nak_received``     out    k = 3
``stat_replay``           out    k = 4
``stat_realign``          out    k = 5
``stat_link_up``          out    k = 6
``scan_en``               in     scan shift enable (test control)
``test_mode``             in     test mode (test control)
``scan_in[11:0]``         in     scan chain inputs
``scan_out[11:0]``        out    scan chain outputs
========================= ====== ==================================================

The port holds two request slots at each bank (``SLOT_DEPTH``). It issues a
request to bank b only while it holds a slot credit for b, and it gets the
credit back by a pulse on ``req_credit[b]``. It issues nothing while
``QUEUE_DEPTH`` of its issued requests, address errors included, have not been
released in order. Responses may arrive in any order, at most one a cycle. A
request's slot credit reaches the port no later than its response. A port that sends
READs back to back to a bank that no other requester uses issues one request
every two cycles.

7.3 Outline
-----------

The outlines in the following table were derived from the RTL at freeze at
54% starting utilization (design plan, section 8.4). They are limits from
then on: a level that needs more room is a change to this specification.

================ ===================== ==================================
Level            Outline               Pins
================ ===================== ==================================
``gipping_smi``  354.618 x 178.47 um   as in section 7.1
``smi_port``     75.168 x 78.84 um     as in section 7.2
================ ===================== ==================================

8 Latency and rate
==================

A request frame's response leaves the port at most 30 cycles after the first
beat of the request arrives at the pins on the latest lane, measured to the
first beat of the RSP frame at the transmit pins, with no contention and with
`rxclk` 200 ppm fast. With every port receiving requests back to back, the tile
returns 2.0 responses a cycle, less the IDLE frames.
