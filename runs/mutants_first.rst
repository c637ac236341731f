===============================================================================
Mutants: first bench and the better tests
===============================================================================

1 First run
===========

The sign-off mutant check on the first passing bench (``--only
mutants,coverage``, 604 s) passed both bars, with six survivors:

- ``rx_align.v:270``: lane 3's Gray pointer bit 3 stuck at 0 on an IDLE drop;
- ``bank_sched.v:167``: the initialization requester's need for the read slot
  ignored;
- ``sram_256x64.v``: an address bit stuck at 0 at one bank's second SRAM;
- ``reorder_buffer.v:134``: the tag ring's wrap (equivalent while the ring had
  32 tags);
- ``bank_sched.v:159``: the interlock for initialization WRITEs with flipped
  bits applied to every initialization WRITE;
- ``rx_check.v:202``: the link state's reset value changed to FLUSH.

2 Better tests
==============

Clean links now check every error count exactly. bank_rates runs
initialization READs and a WRITE under back-to-back INCs from all ports, and
an address walk over every index bit of every bank. order wraps the 24-tag
ring many times with responses out of order. Every CLEAR_ALL on an idle tile
is held to the specification's 1.0 us (560 ns measured). The far end fails any
frame other than LINK_INIT from the port during the exchange.

3 Result
========

The check then caught 29 of 30 mutants over all modules and 18 of 20 in
control logic (553 s), with coverage of 99.0% of lines and 98.5% of branches.
Three mutants survive, and none changes the tile's outputs:

- ``rx_align.v:270``: after a drop every lane holds visible words, so the wrong
  Gray value can only hold a read back for one cycle, never make it early. A
  copy of the design with this mutant gave transmit outputs equal to the
  unchanged design in every cycle of ppm_fast and resets.
- ``rx_check.v:202``: the enable register also resets to 0 and forces
  SEND_INIT in the next cycle, before the transmitter chooses a frame.
- ``tx_frame.v:263`` (``~apply_busy`` stuck at 1, a new draw): acknowledges
  and NAKs arrive at most once a frame, so the guarded cycle does not occur.

These three rest on analysis and on trace comparison, not on a proof.
