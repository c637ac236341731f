===============================================================================
Gipping-SMI protocol models
===============================================================================

1 Models
========

The link protocol and the bank pipeline are checked in Murphi before their RTL
is final. ``model/link.m`` holds the messages between one port and its far end,
and ``model/bank_pipeline.m`` holds one bank cycle by cycle. Both are explicit
state models at the smallest size at which requests collide. ``make model``
generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs
it with 4 threads. A run fails on any error, and also when it does not finish
within five minutes. The target runs outside CI, and Rumur is installed from
its Debian package when it is missing.

Fields that a state does not use (idle pipeline stages, empty channel slots,
frame fields that a frame type does not carry) are undefined, so that states
differ only in what matters. Reading an undefined field is an error of its
own.

2 Link model
============

2.1 Contents
------------

The model holds the port, its far end and one channel in each direction.
Both ends follow the same rules of the Gipping-SMI interface specification
(sections 4.1, 4.2, 4.4 and 4.5): sequence numbers, cumulative acknowledge in
every frame, NAK and go-back-N replay, a replay timeout, cumulative credits in
every transmit frame and the four link states with the seen bit. The port
also holds its request queue, the banks as a set of requests that finish in
any order, and its reorder buffer. FLUSH discards the queue at once and drops
the responses of requests already issued.

The environment may lose the frame at the head of either channel, deliver it
with a CRC error, time out either transmitter whenever its window holds a
frame that has been sent, and reset either end. A channel is a FIFO, as a
serial link is. A reset clears the end but not the frames on the wire.

Requests carry a ghost identity made of their sequence number and an epoch,
which changes whenever the far end gives up its requests. Each response
carries the identity of the request that it answers, through queue, reorder
buffer and replay window, so that the far end can check it.

2.2 Sizes
---------

The following table gives the sizes. The sequence and field sizes keep
the same relation to the window as 65,536 and 256 do to 64.

=============== ======= ========== =============================================
Constant        Model   Design     Note
=============== ======= ========== =============================================
``QUEUE_DEPTH`` 2       16         credits of the far end
``WINDOW``      2       64         unacknowledged frames in each direction
``SEQ_SIZE``    8       65,536     sequence numbers
``FIELD_SIZE``  4       256        acknowledge and credit fields
``CHANNEL``     2       about 10   frames in flight in each direction
``REQUESTS``    2 or 3  --         requests of the far end in one run
``MAX_RESETS``  2 or 0  --         resets of either end in one run
=============== ======= ========== =============================================

Three requests with two resets does not finish within five minutes, so the
model runs at two sizes. ``link_resets`` (2 requests, 2 resets) covers the
exchange after a reset of either end and of both. ``link_credits`` (3
requests, no reset) covers a far end that runs out of credits and waits for
them. A third size, 3 requests with 1 reset, was run once outside ``make``
and passed with 11,055,723 states in 218 s, which is too close to the limit
for a routine run.

2.3 Checks
----------

The following table gives the checks. A frame type that a state does not
expect (a RSP at the port, a request at the far end) is an error.

====================================================== =========================
Check                                                  Property
====================================================== =========================
response without a request                             ownership
response answers another request                       data and order
request beyond the credits                             credits
flush without a reset of the other end                 no repeated re-initialization
no request lost (invariant)                            ownership
every request answered (liveness)                      deadlock and progress
====================================================== =========================

"Every request answered" requires that from every reachable state a state can
be reached in which both ends are in RUN and the far end has no request
outstanding. A request lost by the port therefore fails it, while a request
given up by the far end after a reset does not. The invariant "no request
lost" adds that when both ends are in RUN with nothing in flight, queued or
unacknowledged, the far end has nothing outstanding.

3 Bank pipeline model
=====================

3.1 Contents
------------

The model is one bank: the S0 scheduler with its round-robin pointer and the
waiting flags, the in-flight table formed by stages S1 to S5, the write slot
reservation, forwarding from the S4 result register, and the SRAM with its
input register. Stage n holds the request issued n cycles before, and stage 6
is the SRAM input register during the write. The SRAM is read in the cycle
after issue and written six cycles after it. Each rule firing of "cycle" is
one clock cycle. Requests arrive at the heads of the requesters between
cycles, one at a time, at any rate.

Each response is compared at S4 with a serial reference, which applies the
requests in issue order to its own copy of the counters (Gipping-SMI interface
specification, sections 5.1, 5.3 and 5.4). When the pipeline is empty, the
SRAM must equal that copy. One request, chosen when it arrives, is timed from
arrival to issue.

3.2 Sizes
---------

The following table gives the sizes.

================ ======= ========== ============================================
Constant         Model   Design     Note
================ ======= ========== ============================================
``REQUESTERS``   2       5          each may send every operation
``COUNTERS``     2       512        a symmetric type
``VALUES``       2       2^57       counter values and the INC addend of 1
``WAIT_LIMIT``   17      --         longest wait from arrival to issue
================ ======= ========== ============================================

One requester stands for a port. The other stands for a second port or the
initialization requester, which alone sends POISON in the design (a WRITE with
two codeword bits inverted through ``ECC_FLIP``). Three requesters did not
finish within five minutes.

3.3 Checks
----------

The following table gives the checks.

============================================================ =============
Check                                                        Property
============================================================ =============
response value differs from the serial order                 data
response status differs from the serial order                data
forwarded INC without its source in the result register      forwarding
read and write in one SRAM cycle                             slot table
counters equal the serial result when the pipeline is empty  data
a request waits too long                                     no starvation
============================================================ =============

Responses leave S4 in issue order by construction, so the serial comparison
covers their order as well. The cycle rule is always enabled, and the wait
check bounds the time to issue of every request, so a deadlock would fail
that check.

4 Findings
==========

4.1 Stale LINK_INIT frames after a reset
----------------------------------------

The seen bit cannot tell a LINK_INIT sent before a reset from one sent after
it, because the reset clears all state on that side. With two frames in
flight the model found an old response answered into the new link. The port
in SEEN_INIT sends LINK_INIT with seen = 1 twice, and the far end comes up on
the first and sends request 0. The port answers it, so the wire to the far end
holds the second LINK_INIT and RSP 0. The far end is then reset. In SEND_INIT
it takes the leftover LINK_INIT and moves to SEEN_INIT, then takes RSP 0 as
"any other valid frame", moves to RUN and accepts RSP 0 as the answer to a
request that it never sent. The mirror case lets the port accept a request of
the old link as request 0 of the new one.

The models add a quiet time. After entering SEND_INIT an end ignores every
received LINK_INIT for one round trip of the link, so that the frames that
either end sent before the reset have left the wire. The port takes
``REPLAY_TIMEOUT`` cycles for this, which must exceed the round trip anyway,
and the far end must do the same after its own reset. A reset within one
round trip of the previous exchange can still bring the other end up on
leftover LINK_INIT frames. That end then sees the LINK_INIT with seen = 0 of
the reset end and flushes once, as it would have done from RUN, and the quiet
time makes the reset end ignore everything sent meanwhile. The interface
specification (section 4.5) is to state the quiet time and the bound on the
round trip.

4.2 IDLE during the exchange
----------------------------

If the far end sends an IDLE while in SEND_INIT, as the rule of at least one
IDLE in every 1,024 frames asks of it, a port in SEEN_INIT takes the IDLE as
"any other valid frame" and moves to RUN. The next LINK_INIT with seen = 0
then makes it flush, with no reset behind it, and it counts a second link-up.
In the models LINK_INIT counts as IDLE at both ends, and neither end sends
IDLE in SEND_INIT or SEEN_INIT. The port already behaves so, because every
frame that it sends in those states is a LINK_INIT. The interface
specification (section 4.2) is to ask the same of the far end.

4.3 Wait of a request behind its counter
----------------------------------------

The interface specification (section 5.3) says that a request that waits is
issued within 6 cycles. That holds for one waiting request. With two
requesters the model found waits of up to 17 cycles, and no longer. A READ of
counter A waits up to 5 cycles for an INC or WRITE to A in flight, then 6 more
for an INC or WRITE to A from the other requester, which had the turn. Once A
is free, the other requester's INCs forwarded one a cycle to counter B have
reserved every write slot, so the READ lacks a read slot and holds the bank
for up to 5 cycles more. The bound is 6 cycles for every other requester plus
11, which gives 35 cycles for the five requesters of a bank. That figure is
derived and was not checked. No scheduler change can shorten the wait behind
writes to one counter, because each takes its 6 cycles, so the specification
is to state this bound, and the bench uses it for case C3 of the design
review.

5 Decisions
===========

The following choices were made where the interface specification is silent.
The RTL follows them.

- A head is waiting when the in-flight table held it back in an earlier cycle
  and it has not issued. Forwarding to a counter stops while the head of
  another requester to that counter is waiting. Flags from earlier cycles are
  used, so the S0 logic has no loop.
- The round-robin scan starts at the turn pointer and skips heads that the
  in-flight table holds back. The first head that is not held back is the
  choice, and if it lacks only its SRAM slot nothing issues. The pointer then
  moves to the first skipped head if there is one, stays on the held choice
  otherwise, or moves past the head that issued.
- An INC that reads an UNCORRECTABLE counter keeps its write slot reserved and
  does not write.
- A CRC error in SEND_INIT, SEEN_INIT or FLUSH is dropped without a NAK. The
  NAK rules apply in RUN, where the next frame or the replay timeout recovers
  the loss.
- In RUN a LINK_INIT with seen = 1 is ignored entirely, its acknowledge
  included.

6 Runs
======

The following table gives the runs of ``make model`` on the 15-core
development machine with 4 threads. The whole target took 4 min 49 s.

=============== ============ ============= ======== ==============
Run             States       Rules fired   Time     Result
=============== ============ ============= ======== ==============
link_resets     2,534,385    20,726,147    47 s     no error found
link_credits    3,272,445    25,247,292    64 s     no error found
bank_pipeline   28,050,606   57,735,438    151 s    no error found
=============== ============ ============= ======== ==============

Some checks were seen to fail on a changed model. A far end allowed one credit
too many fails "request beyond the credits", and a port that keeps its queue
in FLUSH fails "every request answered". The findings of section 4 failed
"response without a request" and "flush without a reset of the other end"
with the quiet time removed or with IDLE allowed during the exchange, and "a
request waits too long" with ``WAIT_LIMIT`` at 12 and 16. The other checks
were not tried on a changed model.

7 Left out
==========

The models leave out the following. Each item is covered by the bench or
rests on the argument given.

- Frame timing, the IDLE insertion of the transmit frame choice and the
  receive elastic buffers. An untimed model already lets every frame wait,
  and an IDLE in RUN carries the same fields as an ACK, so the model sends one
  ACK for both and only while the wire is empty.
- Sequence wrap and aliasing of the 8-bit fields beyond the model's sizes,
  and a far end with more than three requests in one run.
- More than one request queue entry per bank, the crossbars and the port's
  issue limit of ``QUEUE_DEPTH`` unreleased requests beyond 2.
- The status CORRECTED, counter values beyond one bit and INC addends other
  than 1.
- Three or more requesters in one bank, and ``cfg_enable``.

8 Lane search model
===================

8.1 Contents
------------

``model/lane_search.m`` holds the read side of the lane search of one port
(``rtl/rx_align.v``) cycle by cycle. The constant ``RULES`` selects the
released search (0) or the revised search (1), which are compared in section
8.3. Each firing of the rule "beat" is one cycle. In every cycle the far end
sends one beat on all four lanes, and each lane writes it to its elastic
buffer on the same edge, later by its own skew of 0 to 4 beats. A word can be
read once its write pointer has crossed the synchronizer, which takes the same
time on every lane, so the model counts time at the read side.

The far end sends an IDLE every ``SPACING`` frames and may stretch one
interval of the run to ``GAP`` frames. While the port is not aligned on true
markers, a data frame may carry a copy of the lane 2 marker with any count in
its beat 0. This is the word of design review finding L2, a sequence number
with the low byte 0xBC and an acknowledge of 0x80 to 0xB8 (frame bits
111:96). ``COPIES`` limits the copies for each fault.

Faults come one at a time, each after the port has aligned on true markers:

- a CRC burst, which requests a new search;
- a slip of one lane by one beat, which changes its skew;
- a receive reset, which sets new skews and holds the search until it is
  released.

An alignment on a copy ends with a realignment request 11 cycles after the
aligning edge, once the fourth delivered frame has failed the CRC. The
released search takes one cycle more, since it discards the first frame. The
revised search may also end it by its IDLE check at any cycle after the
second IDLE has been sent.

8.2 Abstractions
----------------

The model rests on the following simplifications.

- ``rxclk`` and ``cclk`` run at one rate. At 200 ppm the writer gains one word
  in about 2,500 cycles, far longer than a search, and IDLE drops happen only
  while aligned.
- A fill is the number of visible words that a lane has not read. All lanes
  are written on the same edge, so the difference of two read pointers equals
  the difference of the fills, and the lane order of the revised search is
  taken from the fills of the cycle before.
- Aligned reading is not modelled, and aligned lanes keep their fills. After
  an alignment on true markers every fill is set to 2. Fills reach the next
  search only through the fill check, which is masked in the two cycles after
  a jump, and through ``spread_ok`` of the released search, whose spread stays
  within the skew while the lanes are aligned.
- Counts are kept relative to the newest frame, so that a state does not
  repeat for each of the eight counts. A copy that lane 2 can no longer read
  is turned into data.
- The receive reset is a restart from HOLD with new skews. The two-cycle hold
  of the revised release and the write pointer of before a short reset are
  not modelled.

8.3 Rule sets
-------------

The following table compares the two rule sets as modelled. A lane is
settled when it has been stopped for two cycles, and lane order compares read
pointers of the cycle before.

======================= ============================= ==============================
Rule                    Released                      Revised
======================= ============================= ==============================
newer count             1 to 4 ahead                  1 to 3 ahead, or 4 ahead with
                                                      fewer unread words
marker older than a     passed at once                stopped on, then left by the
held count                                            older-count rule
lane with an older      reads on word by word         strides a frame a cycle until
count                                                 one word is visible
lane passed by more     none                          rejoins at its own write
than 4 words                                          pointer after two cycles
match                   all stopped, counts equal,    all settled, counts equal,
                        fills within 8 (else          pointers within 4
                        restart)
restart in a search     fill above 12, misaligned     fill above 12
failed alignment        none                          the next search refuses one
                                                      match at each of the last two
                                                      failed offset sets
aligned check           CRC only                      CRC, and two IDLEs in a row
                                                      without the four markers
======================= ============================= ==============================

The revised rules are modelled in their fourth version, in which a stride
ends when only one word is visible.

8.4 Sizes
---------

The following table gives the sizes. Every run uses four lanes, skews up to 4
beats and 3-bit counts, as the design does.

=============== ============ ===================================================
Constant        Runs         Note
=============== ============ ===================================================
``SPACING``     4, 7, 8      frames from one IDLE to the next
``GAP``         12           the one long interval (24 words, more than a
                             buffer holds), or ``SPACING`` for none
``COPIES``      0 or 1       lane 2 marker copies for each fault
``RECOVERY``    --           true where an alignment on a copy is allowed and
                             must be recovered
``COPY_WAIT``   1 or 2       IDLEs that a stop on a copy may cost
``HISTORY``     11           frames kept, enough for a fill of 16 and a skew
                             of 4
``CRC_DELAY``   11           cycles from an alignment on a copy to the request
``REF_LIMIT``   8            beats, as below
=============== ============ ===================================================

8.5 Checks
----------

A search has a reference IDLE, the oldest IDLE whose markers all lie at or
after the pointers from which the search starts. The search must have aligned
when the second beat of that IDLE is ``REF_LIMIT`` beats old, 4 beats after a
lane with the largest skew can see it. This is the rule behind the bound of
4 + 6 + N + 1 frames (interface specification, section 4.3). Detection and the
buffered frames come before the start, then up to N frames to the first IDLE
that the search sees whole, and the frame after it. A restart within the
search keeps the reference. A lane that stops on a copy moves the reference
to the IDLE after the next ``COPY_WAIT`` IDLEs. Every search thus has a
reference within one interval, so the check also means that no search runs
forever. Rumur's liveness check was too slow at these sizes and is not used.

The following table gives the checks.

============================================ ===================================
Check                                        Property
============================================ ===================================
search misses its reference IDLE             recovery bound, no endless search
aligned on markers of different frames       alignment
aligned on a marker copy                     alignment, where ``RECOVERY`` is
                                             false
aligned again on the offsets that failed     no repeated false alignment
elastic buffer overrun                       no lost words while stopped
============================================ ===================================

8.6 Results
-----------

The following table gives the runs of ``make model`` and of
``make model-lane-search-released``, which passes only when each released run
fails on the check named. Runs used 4 threads on the 15-core development
machine. A failing run stops at the first error, so its state count varies a
little from run to run.

========================== ========= ============= ======== ==========================
Run                        Rules     States        Time     Result
========================== ========= ============= ======== ==========================
lane_search_4              revised   132,995       7 s      no error found
lane_search_7              revised   118,491       6 s      no error found
lane_search_8              revised   116,525       6 s      no error found
lane_search_copy_7         revised   2,658,154     73 s     no error found
lane_search_copy_8         revised   2,594,143     73 s     no error found
lane_search_released_4     released  39,325        2 s      misses its reference
lane_search_released_7     released  91,287        5 s      misses its reference
lane_search_released_8     released  54,122        3 s      misses its reference
lane_search_released_copy  released  169,259       4 s      aligned on a marker copy
========================== ========= ============= ======== ==========================

The lane search runs add 3 min 40 s to the two targets, compilation included.

The released search fails as design review V4 describes. With no skew and an
IDLE every 7 frames, a search that starts on the second beat of an IDLE stops
lanes 1 to 3 on it while lane 0 has already passed its marker. Lanes 1 to 3
overflow in the cycle in which lane 0 reaches the next IDLE, and the restart
falls on the same beat of that IDLE, so the search never ends. At 4 and 8
frames the same loop appears with lane 0 one frame early. At 4 the count 4
ahead counts as newer, so lane 0 passes its next marker as stale. The released
search also misses its reference at spacings of 2, 3, 5 and 6, and passes at
16. At 2 a lane two frames early passes every marker of a count 4 ahead of one
that a late lane holds. The cases at 3, 5 and 6 were not analysed.

With one copy at a spacing of 8 and no skew, the released search stops lane 2
on the copy three words before its marker and aligns on it, since the counts
match and the fills lie within 8 (finding L2). With two copies the next search
settles on the same copy again.

The revised search passes without copies at spacings of 2 to 8 and 16, the
spacings other than 4, 7 and 8 run once by hand. Its third version did not pass with a copy. Lane 2, stopped
on the beat-0 copy with an older count, went on in steps of two words from
beat 0, never met its own marker in beat 1, and made the other lanes rejoin
in every interval, so the search never ended. The fourth version ends the
stride once one word is visible, and passes. A stop on a copy then costs one
IDLE interval at a spacing of 8, two at 7 and three at 4 (the run at 4 with
``COPY_WAIT`` of 3 passed in 204 s, and failed with 2).

With two copies for each fault the state space grows beyond the time limit
unless the faults are CRC bursts alone. With any skew and a spacing of 8, the
revised search then misses the second IDLE after a stop on a copy. Lane 2
stops on a second copy while the other lanes stride, holds 11 unread words
when the tie rule makes it the older lane, and strides over the next IDLE's
marker. With those skews the search ends on the third IDLE, which the run with
a ``COPY_WAIT`` of 2 confirms. With any skew that run did not finish within
five minutes. Without skew the two-copy run passes every check, including
"aligned again on the offsets that failed", which only two copies can reach.

Some checks were also seen to fail on a changed revised search. Taking counts
4 apart as newer fails at a spacing of 4, as does a search without the
older-count rule, and one without the rejoin rule fails at 7.

8.7 Left out
------------

The model leaves out the following.

- Copies on lanes 0, 1 and 3, copies in payload words and in the CRC word
  of lane 0's beat 1, and copies in the beat of the true marker.
- Copies that pass the CRC because the copied words repeat from frame to
  frame. Every alignment on a copy here fails the CRC.
- More than one copy for each fault in the routine runs, and two copies with
  any skew and every fault.
- Bit errors in markers, the IDLE check of a true alignment, and drops.
- Clock drift, and the Gray crossing of the write pointers at a receive reset.
