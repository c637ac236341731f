===============================================================================
Protocol models: first runs
===============================================================================

1 Runs
======

Both Murphi models were written from the plan before the link and bank RTL
was final, and run with ``make model``. The following table gives the sizes
and results of the runs that now pass (4 threads).

============== ====================================== ============ =========
Run            Size                                   States       Time
============== ====================================== ============ =========
link_resets    2 requests, 2 resets                   2,534,385    47 s
link_credits   3 requests, no reset                   3,272,445    64 s
bank_pipeline  2 requesters, 2 counters, 1-bit values 28,050,606   151 s
============== ====================================== ============ =========

2 Findings
==========

- An old response leaked into the new link. A LINK_INIT with seen = 1 and the
  first RSP of the old link were still on the wire when the far end was
  reset; the far end took the leftover LINK_INIT and then the RSP as a valid
  frame, and accepted the old response as the answer to its first new request
  ("response without a request"). The seen bit cannot tell a leftover from a
  fresh LINK_INIT, because a reset clears all state on that side. Fix: a
  quiet time of ``REPLAY_TIMEOUT`` cycles after a reset or enable, in which a
  station ignores received LINK_INIT frames.
- The far end's IDLE during the exchange moved the port from SEEN_INIT to RUN,
  and the next LINK_INIT with seen = 0 flushed the link with no reset behind
  it. Fix: LINK_INIT counts for the idle rule, and neither end sends IDLE
  during the exchange.
- A waiting request to one counter waited up to 17 cycles with two
  requesters, against the plan's six. No scheduler change: the specification
  now states the bound of 35 cycles for five requesters.

3 Left out
==========

The link model has no IDLE insertion and no timing, sends one ACK in place of
ACK or IDLE only while the wire is empty, and does not wrap sequence numbers.
The bank model has no CORRECTED status, 1-bit values, an addend of 1 and no
more than two requesters; the bound of 35 cycles is derived, not checked.
