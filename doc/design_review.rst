===============================================================================
Gipping-SMI design review
===============================================================================

1 Findings
==========

The plan was reviewed against the statement of work before design work
started, and again where the protocol models found a case that fails. Each
finding names a case that fails, and the plan was corrected. Findings V1 to V3
came from directed bench runs after the first sign-off. Findings L1 to L4 came
from a review of the candidate change of the lane search against the interface
specification (sections 3.3 and 4.3), and L5 from the lane search model, before
release 1.1. Each was checked against the RTL before it was fixed. Findings G1
to G5 came from a review of release 1.2's top layout plan (design plan,
section 11), given the statement of work and the plan alone, before the
layout that release 1.2 ships. Findings H1 to H6 came from a review of
release 1.3's gated SRAM clocks (design plan, section 12), given the
statement of work and the plan alone, before release 1.3's layout. Findings
J1 to J4 came from a review of release 1.4's gated replay SRAM clock
(design plan, section 13) in the same way, after the partition's first
trial layout and before the layout that release 1.4 ships. The
following table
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
   * - V1
     - ``cfg_enable`` falls in RUN while requests of the port wait in its
       queue and in a bank's slots. The link goes to SEND_INIT at once,
       without FLUSH, so a response of such a request could leave after the
       re-enable in place of a new one, and the restored credits could
       overflow the queue.
     - none found
     - No change. Outside RUN and FLUSH the queue is cleared, and the
       reorder buffer marks every response still in flight as stale, drops
       it, and holds new issues until all stale responses are back, so the
       case is covered without FLUSH. The directed run passes on the frozen
       RTL (section 2).
     - ``+test=port_disable``
   * - V2
     - The far end of the bench took LINK_INIT frames at once after its own
       reset. A far end reset 14 to 18 frames after the first request of a
       new link, with 24 cycles of link delay, meets leftover LINK_INIT
       frames with seen = 1 and the response to that request, and takes the
       old responses as answers to its new requests.
     - moderate
     - The far end of the bench ignores received LINK_INIT frames for
       ``REPLAY_TIMEOUT`` cycles after its reset and after its start, as the
       interface specification requires of both ends (section 4.5).
     - ``+test=link_init`` (far-end reset behind the exchange)
   * - V3
     - A lane search during request traffic stops at payload words that
       look like lane markers and aligns the lanes on different requests.
       Where a payload repeats a marker with the count of the next IDLE on
       a lane that lags another by a frame, the words around each IDLE are a
       shifted copy of the true ones, and the search can settle wrongly
       after every new start.
     - serious, open
     - Not fixed in release 1.0. Only lane 3 carries the frame type, so no
       rule of the search can tell such a copy from the true marker. Release
       1.1 bounds the copies that ordinary traffic makes (L2) and ends an
       alignment on a copy at the second failed IDLE check, but for payloads
       that repeat markers on several lanes the number of false alignments
       stays unbounded (interface specification, section 4.3). In a receive-path trial bench outside the repository, 15
       of 30 lane slips under such payloads had not recovered after 12,000
       frames.
     - ``+test=resets`` (receive resets under lane marker payloads, figure
       ``payload_search_frames``; recovers in at most 60 frames there)
   * - V4
     - With ordinary traffic and an IDLE every 4, 7 or 8 frames the search
       can start again in step with the IDLEs and never align. At a spacing
       of 4, lanes with counts exactly 4 apart both read on, where the
       interface specification (section 4.3) takes counts 1 to 3 as newer
       and the lane with more unread words as the older. At 7 and 8 the new
       start after a lane overflow or a misalignment cuts the next IDLE each
       time.
     - serious, fixed in release 1.1
     - Fixed in release 1.1 by the search of L1 to L4. In the same trial
       bench, 20 to 39 of 150 trials at these
       spacings never aligned. The specification's rule for counts 4 apart
       removed the failures at a spacing of 4 in a scratch copy of the RTL;
       the spacings of 7 and 8 need new lane-ordering and restart rules in
       the search. With both fixed and no marker-like payload, recovery
       takes at most 4 + 6 + 1,024 + 1 = 1,035 frames from the first frame
       in error (1,032 measured over about 9,000 trials). A candidate change
       of the search (a patch at release 1.0, since replaced by the release
       1.1 patches) orders the stopped lanes
       by read pointer, sends a lane left behind to its own write pointer,
       and compares counts 4 apart as the specification states. With it the
       lane spacing run passes at every spacing. A trial layout with it met
       timing but raised the partition's starting utilization to 55.17% at
       the frozen outline and missed the skew schedule by up to 18.6 ps, so
       it was not applied to release 1.0 (Lane alignment at short IDLE
       spacings record).
     - ``+test=lane_spacing`` in the release 1.1 sign-off list (passes);
       ``make bench-lane-spacing`` on release 1.0's RTL, which fails
   * - L1
     - The candidate change accepts a match at a fill of 10. At +200 ppm with
       one lane 4 beats late, IDLE B 4 frames after IDLE A and IDLE C 1,024
       frames after B, a CRC burst starts a search that cuts A on the early
       lanes. They stop at B and wait while the late lane reads its backlog,
       so they hold 12 visible words at the match, and over the 2,048 cycles
       to C a lane can overflow and start a search in mid-traffic. Refusing
       the match instead waits for C, 1,039 frames, past the bound.
     - serious
     - A lane that holds an older count resumes and steps a whole frame a
       cycle, reading only the words that can hold its marker, until only one
       word is visible, so it drains its backlog instead of leaving it in the
       waiting lanes. No fill figure enters the match and there is no fill
       limit. Confirmed: the candidate fails the L1 run (2 of 16 faults start
       a later search).
     - ``+test=lane_gaps`` (IDLE gaps alternating between 1,024 and 4 frames
       at +200 ppm, bound and no later search), sign-off list and
       ``make eco-bench-lane-search``
   * - L2
     - Lane 2 carries frame bits 111:96 in beat 0. With a sequence number
       of 0xBC and an acknowledge of 0x80 to 0xB8 in steps of 8 that word
       equals a lane 2 marker, 3 words before the true one. At a spacing of
       8 with no skew every IDLE carries the same count, the lanes align a
       frame apart, four CRC errors follow, and the next search can settle
       on the same copy (the seed-3 ``ppm_fast`` failure). This is ordinary
       traffic.
     - serious, partly open
     - An aligned IDLE check (every IDLE or LINK_INIT read must show the
       four markers with one count, two failures in a row start a search)
       and a memory of the lane offsets of the last two failed alignments,
       each refused once in the next search, cleared after 5 good frames
       and on a receive reset. The sequence number case recovers in at most
       38 frames. Payloads that repeat markers on several lanes still give
       unbounded recoveries (V3): three designs were tried, the last a
       per-lane verdict from the IDLE check, which the CRC-ended alignments
       never reach. Listed as ``bench_lane_payload`` in signoff/pending.
     - ``+test=lane_header`` (sign-off list); ``+test=lane_payload``
       (``make eco-bench-lane-payload``, fails); ``ppm_fast`` over six seeds
   * - L3
     - The candidate masks the overflow test for two cycles after a jump but
       not the crowding test. At a spacing of 4 a lost lane restarts the
       search with fills of 13, 12, 9 and 8. The lanes stop on the IDLE's
       markers on the first edge, but the fill figures still hold their old
       values, the crowding test rises and a correct IDLE is given up.
     - moderate
     - The match uses pointer order flags of settled lanes, which are exact
       once the lanes have stopped, and no fill figure. The overflow test is
       masked for two cycles after a lane's own jump. Confirmed by reading
       the candidate; the exact fills were not reached from the tile's
       pins in 6,400 random faults.
     - ``+test=lane_restart`` (the restarts of a random sweep that gave a
       refused crowded match with the candidate), sign-off list
   * - L4
     - The trial re-layout of the candidate grew the partition to 12,538
       synthesized cells, raised its starting utilization to 55.17 % at the
       frozen outline and moved the top's tree balance to 27.8 and 38.6 ps
       against the 20 ps match, with an unchanged top netlist.
     - serious
     - The change goes into the routed partition of release 1.0 as a
       functional patch (release 1.1 record), and the logic is trimmed: six
       pair subtractors give both directions of the lane order, and the fill
       spread compare, the crowding limit and the stale-pass rule are gone.
       The patched RTL synthesizes to 12,374 cells.
     - ``make check-eco-area``, ``make check-skew-schedule`` and
       ``make check-utilization`` on the patched layouts
   * - L5
     - Found by the lane search model on the search of L1 and L2. A lane 2
       copy with the count one older than the next IDLE's, in beat 0 of the
       last frame before an IDLE (sequence 0xBC, acknowledge 0x80 +
       8(c - 1)), stops lane 2, which resumes and strides at beat-0
       positions, so it never reads its beat-1 marker again. The other lanes
       start again every IDLE interval and the search never ends.
     - serious
     - The stride ends once only one word is visible, and the lane then
       reads every word, so it stops on its true marker in the first IDLE
       written after the copy.
     - ``+test=lane_traces`` (the model's counterexamples, this case on all
       four ports), sign-off list; ``model/lane_search.m``
   * - G1
     - Hold at FF into an SRAM write data pin. An SDFHx1 with 9 fF of load
       gives 60.4 ps of clock to QN with the early derate, against the SRAM's
       50 ps hold and the 8 ps uncertainty, and the divergent leaves below
       the common tap cost 3.5 ps, so the path starts at -1.1 ps. The flow
       repairs it to its 5 ps margin, and sign-off, which read 3.5 ps less
       than the flow on release 1.1, then reads +1.5 ps against the +5 ps
       target.
     - serious
     - A last stage on the routed top repairs hold to 9 ps on extracted
       routes with hold buffers alone (design plan, section 11.5).
     - Sign-off timing with the goal ``hold_slack_ns`` of at least 0.005,
       ``make check-flat-timing`` at FF
   * - G2
     - IR drop at the east end of the SRAM row. With VDD and VSS M7 straps
       taken 10.8 um apart, the last SRAM's M6 straps are fed from the west
       only, over 16 to 21.6 um, and drop 12.8 to 26.4 mV against the top's
       12.6 mV share. At the 5.65 mW that sign-off gives each SRAM, the row
       drops 13 to 21 mV throughout.
     - none
     - No change. The grid pairs VDD and VSS M7 straps 2.7 um apart on a
       21.6 um pitch, and the last pair stands at x = 349.38 um (VSS) and
       352.08 um (VDD), 4.2 and 1.5 um from the core's east edge (from the
       floorplan DEF), which gives under 1 mV there by the same model. Sign-off read 1.83% on release 1.1's top with the 5.65 mW
       SRAMs, and the grid is unchanged in release 1.2.
     - Sign-off ``ir`` on release 1.2's top
   * - G3
     - The parts of the plan's table of causes (9,507.5 + 2,279.6 + 756.4 +
       669.0 + 295.9 um2) add up to 13,508.4 um2, not to the stated
       13,306.4, and the frozen netlist's 9,507.5 um2 differs from the
       9,497.0 um2 of the plan's outline derivation.
     - minor
     - The table gives each class's growth (flops and synthesized logic
       included) and adds up to 13,306.4 um2. The 10.5 um2 are the
       initialization requester's change after the RTL freeze, which the
       outline derivation predates.
     - Design plan, section 11.1, ``make diagnosis-1.1``
   * - G4
     - The port request nets start at partition pins whose shapes reach down
       to y = 81.996 um, under the strip's lower bound of 82.08 um, so the
       rule of the wire plan leaves them on M2 to M7, against the plan's
       table, and a quarter to a third of their length returns to M2 and M3.
     - moderate
     - The strip's lower bound is 81.9 um. The global placement then holds
       1,185 nets to M4 to M7 in place of 694.
     - The global stage's log (nets held), release 1.2 layout record
   * - G5
     - The repeater stage delay is taken with the intrinsic delay at a 20 ps
       input slew. The slew that a 137 um stage hands on is about 133 ps,
       and the SS tables then give 143 ps a stage, 1.05 ps/um in place of
       0.84, and 320 to 363 ps for a 330 um bus.
     - minor
     - Figures corrected in the design plan, section 11.3. The paths still
       fit the cycle (the worst, queue head to arbiter to output register,
       about 650 ps against 1,036.6 ps).
     - Sign-off timing at SS

   * - H1
     - Hold at FF into an SRAM pin behind its gate. The layout tool's
       arrivals at gated sinks were 20 to 38 ps off the flat timing in
       release 1.2, and its hold repair at the SRAM pins works on them with
       9 ps of margin and 6 ps of extra uncertainty. If it reads the SRAM
       clock 20 to 38 ps early, sign-off reads -8.5 to -26.5 ps at
       ``ce_in``; if late, the extra buffers on the 212 chains into SRAM
       pins take the hold-buffer area to about 279 um2 against 270.
     - serious
     - Hold into the SRAM pins is judged on the flat FF timing of the
       routed tile and at sign-off, and a shortfall raises the extra
       uncertainty at the SRAM pins by the measured difference (design
       plan, section 12.4).
     - Sign-off timing with the goal ``hold_slack_ns`` of at least 0.007
       (+9.0 ps), ``make check-flat-timing`` at FF (+9.7 ps), ``make
       r13-gate-timing`` (SRAM pins +11.6 ps). The tool read the gated SRAM
       clocks late, which over-repaired; the last stage now takes out the
       buffers that extracted routes do not need (release 1.3 record,
       section 2.2)
   * - H2
     - The tree stage balances each SRAM gate on the tool's arrivals, which
       can be 38 ps off the flat timing. A pin left 44 ps off by the tree
       stage is 26 ps off after the routed balance's single step of 18 ps,
       against the 14 ps match. The tree stage's 6 ps window cannot be met
       with 18 ps steps.
     - serious
     - The window that steps of 18 ps reach (about 9 ps) is stated, the
       skew schedule's check judges every SRAM pin on the routed tile, and
       the routed balance is run again on new flat arrivals while a gate is
       off (design plan, section 12.5).
     - ``make check-skew-schedule`` with the goal of 14 ps (12.8 ps). The
       case came up in the first layout, where the route stage's balance
       left one gate 60.1 ps early; the routed balance now takes as many
       delay buffers as a group needs (release 1.3 record, section 2.1)
   * - H3
     - Enable hold at FF with a delay buffer ahead of the gate. The gate's
       clock comes up to 18 ps after ``sram_ce``'s, and with 16 ps of OCV
       on the unshared tree and 8 ps of uncertainty the requirement at
       ``ENA`` is at least 42 ps against about 35 ps of clock to output and
       wire. Unrepaired, the falling enable cuts the access edge, so a READ
       returns another counter's value.
     - moderate
     - The ICG's hold check on ``ENA`` is a timed check that the flow's hold
       repair buffers and that sign-off and the flat FF timing judge. The
       run record gives the worst ``ENA`` hold slack of the sixteen gates
       at FF (design plan, section 12.4).
     - Sign-off timing, ``make check-flat-timing`` at FF, ``make
       r13-gate-timing`` (enable hold +99.0 ps at FF)
   * - H4
     - The plan put each gate beside its SRAM's clock pin on the west edge.
       ``u_sram0`` is mirrored with its pins east, and the pin channel has
       no rows, so no gate can stand within 20 um of a pin that lies high
       up the macro's edge.
     - moderate
     - The clock pin lies at the macro's north end (41.7 um up its pin
       edge, from the LEF). The gate stands in the bank's region at the
       channel's mouth and drives about 45 um up the channel, as the SRAM
       buffers of release 1.2 did (design plan, section 12.3).
     - The global stage's placement: every gate stands in the row under its
       channel, 43.1 to 47.9 um from its pin (release 1.3 record)
   * - H5
     - The plan named a capture mode of sign-off, which has only the
       functional and shift modes.
     - minor
     - The functional mode times the gates with ``scan_en`` at 0 (design
       plan, section 12.6).
     - Sign-off timing in both modes (SIGNOFF PASS, ``gipping_smi-r13``)
   * - H6
     - The power table's totals differ from the sums of its rows by 0.003
       and 0.002 mW, the change from release 1.1 to 1.2 is 0.284 mW, the
       clock branch saving is about 0.23 mW at the access rates, and the
       replay SRAM's saving is 8.96 mW with mixed bases.
     - minor
     - Figures corrected in the design plan, sections 12.7 and 12.9. The
       power goal stays 101.0 mW.
     - Sign-off ``power`` on release 1.3's top (99.60 mW, SRAMs 4.76 mW)
   * - J1
     - The replay SRAM's clock came 23.4 ps after the partition's register
       mean at SS (169.6 against 146.2 ps), beyond the 20 ps match of the
       statement of work, with no offset planned for it and nothing to
       pull it back. It also cost the read path 23 ps.
     - serious
     - The gate's clock input goes one level further up the tree, onto the
       input net of the buffer that drives the chosen leaf's input (design
       plan, section 13.3).
     - The partition's stage report on the released layout (SRAM clock at
       136.6 ps against a register mean of 142.9 ps at SS), ``make
       check-skew-schedule`` on the tile (partition SRAM pins at most
       10.8 ps off the tile's mean), and sign-off timing of
       ``smi_port-r14`` (SIGNOFF PASS)
   * - J2
     - Hold into the SRAM pins. With the SRAM clock 18 ps after the
       register mean at FF, a pin repaired to +12 ps on the layout tool's
       arrivals is at about 0 ps if the tool reads the clock early, and an
       unrepaired ``we_in`` or ``addr_in`` would turn a write into a lost
       write. If the tool reads it late, extra buffers on the 73 SRAM inputs
       must fit into 4.9 um2 of the 6% hold-buffer goal.
     - serious
     - J1 takes the SRAM clock to within 3 ps of the mean. Hold into the
       SRAM pins is judged by sign-off on extracted routes and by the flat
       FF timing of the tile, and the hold-buffer share is a release goal
       (design plan, section 13.4).
     - Sign-off timing of ``smi_port-r14`` (hold +13.2 ps at FF against the
       goal of +10 ps), ``make check-flat-timing`` at FF and the goal
       ``hold_buffer_pct_smi_port`` in ``make r14-checks`` (2.35%)
   * - J3
     - The statement of work's IR drop assumes 2 mW for each 128x64 macro at
       full rate. Gated, the replay SRAM draws 0.42 mW of Liberty power, so
       an IR check that loads it with its Liberty power alone runs 1.58 mW
       a partition under the assumption.
     - minor
     - None needed in the layout: the locked partition limits add 2.0 mW
       to each ``fakeram7_128x64`` in ``power_mw`` and the IR drop. The plan
       now says so (section 13.6).
     - Sign-off ``power`` and ``ir`` of ``smi_port-r14``
   * - J4
     - The top's power goal of 90.6 mW is 99.60 less 8.96 mW and leaves out
       the 0.42 mW register saving that the plan counts, which gives
       90.2 mW.
     - minor
     - The goal is the estimate, 90.2 mW, and the top's own cells' goal
       9.86 mW (design plan, section 13.9).
     - Sign-off goal ``power_mw`` of ``gipping_smi-r14``

2 Results of the directed runs
==============================

Each run was built with Verilator as the sign-off builds it (``--binary
--timing``) and run with the plusargs of its sign-off entry on the frozen
RTL (last changed in commit 55914fd). All twelve runs also pass in the
simulator (``make bench``). The following table gives the results.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - No.
     - Run
     - Result on the frozen RTL
   * - V1
     - ``+test=port_disable``
     - Passes, so the failure was not reproduced. Five rounds were run, the
       enable low for 0 to 400 cycles with the queue full and WRITEs waiting
       in bank 3's slots, one round with a replay in progress and a new link
       delay of 24 cycles. The run checks that no response arrives before
       the new requests, that none carries an old request's value, and that
       the queue refills to exactly 12 with no sequence error or NAK.
   * - V2
     - ``+test=link_init``
     - Passes. With the quiet time taken out of the far end for one trial,
       the run fails with responses that carry the values of requests from
       before the reset (``port 0 request 1327 (op 2, address 0x083c): got
       status 0 value 0x1e2b13ef5736dd3``).
   * - V3
     - ``+test=resets``
     - Passes. The first response to a request sent after the receive reset
       comes at most 60 frames after it. With step 1, port 0 aligned on
       payload markers three times, each ended by four CRC errors, before it
       aligned correctly. The run asserts 4 x 1,024 + 64 frames, which holds
       for its own patterns only (V3).
   * - V4
     - ``+test=lane_spacing``
     - Fails. Of 576 faults at IDLE spacings of 4, 7 and 8 frames, 100 never
       recover until a far-end restart. Recoveries later than 4 + 6 + N + 1
       frames also occur at spacings of 5 and 6 (up to 24 and 26 frames),
       within 1,035 frames. Spacings of 2, 3 and 16 pass. With the
       candidate change every spacing passes. On release 1.1 the run passes
       at full size (1,056 faults) and at the sign-off size (264 faults), with
       no fault late or lost and the worst recovery 20 frames, at a spacing
       of 16.

The following table gives the directed runs of release 1.1, on its patched
RTL and bench in Verilator, at full size (``make eco-bench-lane-search`` and
``make eco-bench-lane-payload``). A recovery is late past 4 + 6 + N + 1
frames plus one, for an IDLE every N frames. The lane search tests record
gives each run's cases and its results on the other forms of the search.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - No.
     - Run
     - Result on release 1.1
   * - L1
     - ``+test=lane_gaps``
     - Passes: 16 faults, none late or lost, worst 10 frames, no later
       search over 1,100 frames. The candidate change failed it (2 faults
       started a later search).
   * - L2
     - ``+test=lane_header``
     - Passes: 28 faults, worst 38 frames. Release 1.0 lost 16.
   * - L2, V3
     - ``+test=lane_payload``
     - Fails: of 28 faults 2 never recover, 3 take more searches than the
       run allows and 4 see a later search.
   * - L3
     - ``+test=lane_restart``
     - Passes: worst 12 frames. The exact fills of the finding were not
       reached from the pins.
   * - L5
     - ``+test=lane_traces``
     - Passes: the model's counterexamples and the sequence number copy of
       L5 on all four ports, worst 20 frames against 19 plus one. Versions 2
       and 3 of the search lost every fault of the L5 case.
   * - L2
     - ``+test=ppm_fast +seed=1`` to ``6``
     - Pass. ``+seed`` does not reproduce the failure of
       ``+verilator+seed+3`` on release 1.0, which passes on release 1.1.

3 Surviving mutants
===================

3.1 Release 1.1
---------------

The sign-off runs of release 1.1 left six mutants that no entry of its list
caught: one in the partition and five at the top. The mutants ``mode[1]`` and
``counts_equal`` of release 1.0 (section 3.2) no longer exist, since the
logic of ``misaligned`` is gone. Each new survivor was applied to a copy of
the patched RTL, on its own port, and directed cases were tried on it in
Verilator. The following table gives each survivor and the result. None has
a test that catches it, and none is proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - Result
   * - Partition, ``req_queue.v:188``, ``arriving_select[3]`` stuck at 0
       in ``credit_one``
     - Survives, as in release 1.0 (section 3.2). This is an argument, not a
       proof.
   * - Top, ``rx_align.v:485``, ``u_port2``, lane 3, ``gray_after[3]``
       stuck at 0 after an IDLE drop
     - Survives, as in release 1.0 (section 3.2): the patch left the Gray
       copies of the read pointer as they were. This is an argument, not a
       proof.
   * - Top, ``rx_align.v:353``, ``u_port0``, ``ahead <= 3'd3`` stuck at 0
       for the pair of lane 0 and lane 2 only
     - Survives. Lane 0 is then not sent on by a newer count that lane 2
       alone holds. Lanes 1 and 3 either hold lane 2's count, and send lane 0
       on themselves, or are older and read on until they settle newer than
       lane 0, which releases it a few cycles late, and the stride absorbs
       the delay. Skew and slip cases at an IDLE every 2 and 3 frames at
       -200, 0 and +200 ppm recovered exactly as without the mutant. A lasting
       stall would need lanes 1 and 3 at lane 0's count while more than 4
       words past lane 2, which no case within 4 beats of skew reached; stale
       counts after an overflow restart were not ruled out. This is an
       argument, not a proof.
   * - Top, ``rx_align.v:312``, ``u_port1``, ``earlier_armed`` stuck at 0
       on a refused match
     - Survives. Any refusal then also forgets the older of the two
       remembered offsets. No run reached a search in which the older entry
       decides: in 16 directed cases with the sequence number copy at every
       phase of the IDLE interval, the release 1.1 RTL, this mutant and the
       next gave the same recoveries (at most 39 frames). A case with two
       copies at different offsets that alternate would be needed, and was
       not written. The memory's second entry is therefore not covered by a
       run that fails without it.
   * - Top, ``rx_align.v:276``, ``u_port1``, ``checked`` stuck at 1
     - Survives. An alignment that fails on the CRC is then not remembered,
       and only the aligned IDLE check ends and remembers a false alignment.
       In the same 16 cases the IDLE check or the next IDLE's count ended each
       false alignment first. A probe that puts the copy only in the frame
       before each IDLE, so that a CRC-failed alignment meets the same copy
       again, would be needed, and was not written.
   * - Top, ``tx_frame.v:263``, ``u_port3``, ``~apply_busy`` stuck at 1 in
       ``nak_taken``
     - Survives, equivalent by hand argument. ``apply_busy`` is set only in
       the cycle after an acknowledge or a NAK was taken. Both come from
       received frames through a fixed pipeline, and ``frame_take`` of the
       lane search needs ``phase`` set and clears it, so received frames are
       at least two cycles apart and a NAK is never seen while
       ``apply_busy`` is set. A copy of the RTL that reported every cycle
       with a NAK or an acknowledge seen while ``apply_busy`` was set ran the
       whole list on all four ports and reported none. This was reasoned
       and simulated, not proved.

3.2 Release 1.0
---------------

The last sign-off runs of release 1.0 left six mutants that no run caught. Each was applied
to a copy of the RTL and the twelve runs were run on it in Verilator. The two
top-level mutants were applied to port 2 alone, and the partition mutants to
every port. The following table gives each mutant with the run that catches
it, or the reason why it survives. A bench may not read inside the design at
sign-off, so every check is made at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Mutant
     - Run
     - Result
   * - Partition, ``rx_align.v:88``, ``mode[1]`` inverted in ``mode ==
       SEARCH`` of ``misaligned``
     - none
     - Survives. ``misaligned`` never rises, so a search whose lanes stop on
       equal counts more than 8 words apart is started again by the lane
       overflow instead, at most 4 cycles later and within the same search.
       Alignment still needs ``spread_ok``, and ``stat_realign`` pulses only
       when a search starts, so no count changes. Such a match arose 10 times,
       all in the two ppm runs. Eight met the overflow in the same cycle and
       two one cycle later, and the transmit data of every port matched that
       of the unmutated RTL cycle for cycle. A later restart can still move
       the frame on which the search ends. The interface specification does
       not describe a search that starts again or where it then starts to
       read (section 4.3), so no check that follows from it can tell the
       mutant apart. This is an argument, not a proof of equivalence.
   * - Partition, ``req_queue.v:188``, ``arriving_select[3]`` stuck at 0 in
       ``credit_one``
     - none
     - Survives. A request to bank 3 that arrives while the port holds exactly
       one slot credit for that bank is issued one cycle later, so a port that
       streams READs to bank 3 issues them 3 and 1 cycles apart in turn, at
       the same mean rate. A check of the issue spacing on the partition's
       ``req_valid`` caught it (``port 3: READs of frames 8449 and 8450 issued
       3.0 cycles apart, expected 2``), but it reads inside the design, which
       the sign-off's bench rule forbids, and was taken out. At the pins only
       the credit count of a few transmit frames comes out one lower, which
       the reference model does not predict to the frame. This is an
       argument, not a proof of equivalence.
   * - Partition, ``rx_align.v:88``, ``counts_equal`` inverted in
       ``misaligned``
     - none
     - Survives. On equal counts the search waits for the lane overflow, as
       with the mutant of ``mode[1]``. When all lanes have stopped on unequal
       counts while ``spread_ok`` is low, the search starts again from the
       write pointers instead of letting the older lanes read on.
       ``spread_ok`` comes from lane fills two cycles old, and in the runs it
       was low with unequal counts only in the first two cycles after a
       search had started again, while it still showed the fills from before.
       This extra restart happened 6 times, in the two ppm runs and in
       ``+test=resets``. It counts no realignment, and the transmit data of
       every port matched that of the unmutated RTL cycle for cycle. The
       interface specification does not describe a search that starts again,
       so the frame on which it ends is not defined there, and no check that
       follows from it can tell the mutant apart. This is an argument, not a
       proof of equivalence.
   * - Partition, ``tx_frame.v:296``, ``replay_after[15]`` stuck at 0 in
       ``replay_sent``
     - ``+test=link_errors``
     - Caught. The run now ends with responses past 0x8000 on every port and
       a NAK replay from 0x7FFE, which fails with ``port 0 transmit: new
       response 0x0000 skips 0x8006``. Sequence numbers restart at 0 with
       every link and no register sets them, so this phase takes 64 us of
       simulated time.
   * - Top, ``rx_align.v:278``, ``u_port2``, lane 3, ``gray_after[3]`` stuck
       at 0 after an IDLE drop
     - none
     - Survives. After an IDLE drop that moves the read pointer of lane 3 to
       a position from 18 to 23, the Gray copy of the pointer holds the code
       of position 29 to 24. Lane 3 then reads as empty while its write
       pointer stands exactly 11, 9, 7, 5, 3 or 1 words ahead, and the read
       waits one cycle for the next word. At other positions the false code
       would need 13 or more words in the buffer, and no word is read before
       it is written, because a drop needs 3 visible words. Port 2 waited
       this way 8 times, all in the two ppm runs, after drops to 20, 21 and
       22. Nothing was lost or reordered, and at the pins an acknowledge, a
       credit count or a response left one frame later at a few places.
       The interface specification states the read rule in words visible
       inside the port, which the pins and the partition ports do not show to
       the cycle, and bounds the resulting timing only by the latency limit of
       section 8. No check that follows from it can tell the mutant apart,
       and a check on the read and write pointers would not hold in a netlist
       run of the bench. This is an argument, not a proof of equivalence.
   * - Top, ``rx_check.v:202``, ``u_port2``, reset value of ``link_state``
       with bit 1 inverted (FLUSH)
     - none
     - Survives, equivalent by hand argument. ``enable_q`` is 0 in the first
       cycle after the reset, which forces SEND_INIT, and the transmitter
       takes the link state through a register, so FLUSH lasts only through
       a cycle without a frame choice. The queue and reorder buffer clear in
       FLUSH as in SEND_INIT, and every register holds the same value from
       the second cycle on. This was reasoned, not proved.
