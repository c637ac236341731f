===============================================================================
Partition placement: first runs
===============================================================================

1 Runs
======

The partition was taken through synthesis, floorplan, power grid, scan
insertion and placement at the slow corner (SS, 0.63 V, 100 C) with scan
flops, clock gates, 5% OCV and 30 ps of setup uncertainty, ideal clocks and
placement parasitics. The first run, on the RTL with ``QUEUE_DEPTH`` 16,
missed the target of -53 ps. The following table compares it with the run
after the fixes.

========================= ============= =============
Figure                    First run     After fixes
========================= ============= =============
Setup WNS                 -88.8 ps      +9.3 ps
Setup TNS                 -2,777 ps     0 ps
Failing endpoints         50            0
Cells after placement     --            14,167
Utilization at floorplan  --            53.9 %
========================= ============= =============

2 Cause
=======

Every failing endpoint fell into three groups, each caused by the RTL:

- ``cfg_replay_timeout`` entered the transmit engine's 16-bit timeout
  compare straight from the partition pin, after the 700 ps budget that the
  top takes, and went on into the replay sequence and timer registers
  (-88.8 ps). The interface specification requires every core-side port to
  be registered inside the partition.
- The transmit CRC was written as the serial loop unrolled, and synthesis
  kept about 25 XOR levels in series from the body register through the CRC
  into ``tx_data`` (-63.5 ps).
- The receive CRC check used the same module (-68.8 ps).

3 Fix
=====

The timeout input and its compare are registered in ``tx_frame``, since a
replay one cycle later changes nothing. The CRC module computes each check
bit as a balanced XOR of the body bits that feed it, with the masks derived
at elaboration from the serial definition (about 6 XOR levels). A random
comparison of 2,000 bodies against the serial form was run on the new module.

4 Not checked
=============

Hold, the fast corner and the clock tree were not part of these runs.
