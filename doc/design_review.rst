===============================================================================
Gipping-SMI design review
===============================================================================

1 Findings
==========

The plan was reviewed against the statement of work before design work
started, and again where the protocol models found a case that fails. Each
finding names a case that fails, and the plan was corrected. The following table
gives every finding with its fix and the check that covers it. Bench runs are
named by their ``+test`` argument, and model checks by the model file and the
name of the rule, assertion or property.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tags given at issue. Port 0 receives a READ to bank 3 and then a READ
       to bank 5. Bank 3 has no slot credit, so the second READ issues first,
       takes the lower tag and is returned as the answer to the first.
     - serious
     - Tags are given in arrival order and held until release. The reorder
       buffer has 2 x ``QUEUE_DEPTH`` entries with 6-bit tags, and a port
       stops issuing while ``QUEUE_DEPTH`` issued requests are unreleased.
     - ``+test=order``
   * - R2
     - Forwarding from S4 allows one INC to a counter in four cycles, and
       the forwarded INC meets the INC behind it at S5 and at the write port.
     - serious
     - An INC to the counter of the INC issued one cycle earlier issues
       without a read and takes that INC's sum from the S4 result register.
     - ``+test=bank_rates`` (``forward_inc_pct``); ``model/bank_pipeline.m``
       assertions "response value differs from the serial order" and
       "forwarded INC without its source in the result register"
   * - R3
     - Three ports send INC to counter A every two cycles. A is always in
       flight, so a READ of A from port 0 never issues and every later
       response of port 0 stops behind it.
     - serious
     - A waiting request keeps its turn and stops new forwarding to its
       counter.
     - ``model/bank_pipeline.m`` assertion "a request waits too long";
       ``+test=bank_rates``
   * - R4
     - An INC reads a double-bit error and does not write. The INC forwarded
       from it adds to a meaningless sum, writes fresh check bits and returns
       OK, so later READs return a wrong count with status OK.
     - serious
     - The forwarded sum carries its status. An INC forwarded from an
       UNCORRECTABLE INC returns UNCORRECTABLE and does not write.
     - ``+test=ecc``; ``model/bank_pipeline.m`` assertion "response status
       differs from the serial order" and invariant "counters equal the
       serial result when the pipeline is empty"
   * - R5
     - Credits returned one at a time in IDLE or ACK frames are lost with a
       frame that has a CRC error, and those frames are never replayed. After
       ``QUEUE_DEPTH`` such losses the link stops.
     - serious
     - Every transmit frame carries the cumulative count of requests that
       have left the queue, modulo 256.
     - ``+test=link_errors``; ``model/link.m`` assertion "request beyond the
       credits" and property "every request answered"
   * - R6
     - After a core reset alone the port expects sequence 0 while the far end
       is at 99, the far end expects response 251 while the port restarts at
       0, and the credits held by the emptied queue never return.
     - serious
     - A LINK_INIT exchange after every core reset sets both sequences to 0,
       empties both replay windows and restores the credits. No request is
       accepted before it completes.
     - ``+test=resets``; ``model/link.m`` rule "port reset" and property
       "every request answered"
   * - R7
     - At +200 ppm with one IDLE in 4,096 frames, an 8-entry elastic buffer
       overflows within about 25,000 cycles and leaves room for one beat of
       lane skew at most.
     - serious
     - 16-entry buffers, at least one IDLE in every 1,024 frames, an IDLE
       drop that moves all four read pointers past both beats in one cycle,
       and a stated lane skew tolerance of 4 beats.
     - ``+test=ppm_fast``, ``+test=ppm_slow``
   * - R8
     - The latency of 25 cycles was a best case. The crossing phase, the wait
       for a transmit frame slot and the buffer fill at +200 ppm add 4 cycles
       and lane skew adds more.
     - moderate
     - The budget is a worst case of 24 cycles, and the CRC leaves in the
       second transmit beat, off the path.
     - ``+test=latency`` (``latency_cycles``, receive clock 200 ppm fast)
   * - R9
     - After a reset of one clock domain alone, the two copies of the
       configuration disagree, and an access in the first nanoseconds of a
       core reset is accepted by logic in reset.
     - moderate
     - Configuration, initialization and error counts live only in the cclk
       domain. The bus side reaches them by a request and acknowledge
       handshake and answers ERROR while the cclk logic is in reset.
     - ``+test=resets`` (``hresetn`` alone and ``crst_n`` alone during bus
       accesses); ``+test=registers``
   * - R10
     - Slots, pipeline registers and response queues come to about 7,700
       flops. With a reset or enable gate on each, the top reaches about
       27,000 cells against its estimate of 18,000.
     - moderate
     - Only control and valid registers are reset, wide enabled registers
       are clock-gated, and both levels are sized from a register inventory
       at the first synthesis.
     - cell counts of the first synthesis, recorded in the plan
   * - R11
     - An early clock offset of 150 ps on the SRAMs gains nothing on the
       read path and leaves the address path from the scheduler at about
       -120 ps.
     - moderate
     - Every SRAM input comes from a register beside the macros, and no
       offset is planned until a path report or a fast-corner hold run asks
       for one.
     - placed timing report, fast-corner hold run and the skew schedule
   * - R12
     - The SRAM pin channels are about 6.5 um wide, under the 14 um that a
       tapped row needs, and their nets fill 65% of the M3 and M5 tracks.
     - minor
     - The channels carry a placement blockage, and the read mux and input
       registers are placed in the strip under each pair.
     - floorplan check script (keep-outs) and the global-route congestion
       map
   * - R13
     - Request frames carried no acknowledge, so the far end's ACK frames
       take request slots and sustained traffic falls below one request
       every two cycles.
     - minor
     - Every frame in both directions carries the cumulative acknowledge.
     - ``+test=workload`` (``tile_rate_pct``, far end acknowledging only in
       request frames)
   * - C1
     - The far end alone is reset while 12 requests are in the port's queue,
       banks and reorder buffer. Old responses could leave after the new
       exchange and credits could exceed the queue.
     - serious
     - In FLUSH the port discards queued requests, drops the responses of
       issued ones, and completes the exchange only when queue and reorder
       buffer are empty.
     - ``+test=link_init``; ``model/link.m`` assertions "response without a
       request", "response answers another request" and "request beyond the
       credits"
   * - C2
     - With 20 cycles of link delay the far end still sends LINK_INIT after
       the port has finished the exchange, and the port restarts the link
       under live requests.
     - serious
     - The seen bit of LINK_INIT, and a restart in RUN only on seen = 0.
       The Murphi model added a quiet time after reset (Gipping-SMI
       protocol models, section 4.1).
     - ``+test=link_init``; ``model/link.m`` assertion "flush without a reset
       of the other end"
   * - C3
     - Ports 0 to 2 send INC to counter A of one bank at full rate, so every
       SRAM cycle is a forwarded write and port 3's READ of counter B never
       finds a read slot.
     - serious
     - A round-robin choice that lacks only an SRAM slot holds the bank
       until it has issued.
     - ``model/bank_pipeline.m`` assertion "a request waits too long";
       ``+test=bank_rates``
   * - C4
     - Lane 2 arrives 2 or 4 beats late while the far end sends identical
       IDLE frames, so a marker without a count can align the lanes one frame
       apart after an rxclk reset.
     - serious
     - Lane markers carry the frame count modulo 8 on every lane, lanes align
       on equal counts, and 4 consecutive CRC errors start a new search.
     - ``+test=ppm_fast``, ``+test=ppm_slow`` (lane 2 late by 2 and 4 beats
       with an rxclk reset on identical IDLE frames)
   * - C5
     - Several ports READ one counter back to back. If a READ in flight held
       back its counter, reads would run at one in six cycles.
     - moderate
     - A READ in flight holds back nothing, so reads of one counter issue one
       a cycle.
     - ``+test=bank_rates`` (``bank_read_pct``, all reads to one counter)
   * - C6
     - During a long replay under sustained traffic the port sends no IDLE,
       and the far end's elastic buffer overflows at +200 ppm.
     - serious
     - The port sends at least one IDLE or LINK_INIT in every 1,024 frames
       in every state, replay included, ahead of waiting responses.
     - ``+test=link_errors`` (gap between IDLE frames after a 64-frame
       replay)
   * - M1
     - A LINK_INIT with seen = 1 and the first RSP of the old link are still
       on the wire when the far end is reset. The far end takes the leftover
       LINK_INIT, then the RSP as a valid frame, and accepts the old response
       as the answer to its first new request.
     - serious
     - After a reset, and after ``cfg_enable`` rises, a station ignores
       received LINK_INIT frames for ``REPLAY_TIMEOUT`` cycles, which must
       exceed the link's round trip.
     - ``model/link.m`` assertion "response without a request";
       ``+test=link_init``
   * - M2
     - The far end sends an IDLE during the exchange to keep its idle rule.
       The port in SEEN_INIT takes it as a valid frame, enters RUN, and then
       flushes on the next LINK_INIT with seen = 0.
     - moderate
     - LINK_INIT counts for the idle rule at both ends, and neither end sends
       IDLE in SEND_INIT or SEEN_INIT.
     - ``model/link.m`` assertion "flush without a reset of the other end"
   * - M3
     - Requests to one counter wait behind older WRITEs and unforwarded INCs
       to it, six cycles each, so a waiting request is not issued within six
       cycles (17 with two requesters in the model).
     - moderate
     - No change to the scheduler, since arrival order keeps every requester
       live. The specification states the bound of 35 cycles for the five
       requesters of a bank.
     - ``model/bank_pipeline.m`` assertion "a request waits too long";
       ``+test=bank_rates`` (figures ``hot_read_cycles`` and
       ``starved_read_cycles``)
