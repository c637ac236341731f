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

1.1 Outline and placement
-------------------------

The tile is a rectangle of about 2:1 with its long side to the south. Its
planned size is given in the design plan, section 8.3, and the LEF view gives
the exact outline and pins. The tile is placed as drawn, with its south edge
against the four SerDes ports. Inside, the four port partitions stand in a
row along the south edge, port 0 at the west end, and the counter SRAMs in a
row along the north edge. The tile routes on M1 to M7 and takes its supply
from above M7 (section 6).

1.2 Pin edges
-------------

The following table gives where each group of pins lies. Every SerDes pin
lies on the south edge directly under the partition pin that it feeds, so the
pins of port n face the SerDes port placed under partition n.

======================= ================================================ ======== =======================
Group                   Pins                                             Edge     Position
======================= ================================================ ======== =======================
SerDes receive, port n  ``rxclk<n>``, ``rx<n>_rst_n``,                   south    under partition n,
                        ``rx<n>_data[63:0]``                                      west half
SerDes transmit, port n ``tx<n>_data[63:0]``                             south    under partition n,
                                                                                  east half
core clock and reset    ``cclk``, ``crst_n``                             west     lowest place, just
                                                                                  above partition 0
AHB-Lite                ``hclk``, ``hresetn``, ``hsel``, ``haddr``,      west     above ``cclk``
                        ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
                        ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
test                    ``scan_en``, ``test_mode``, ``scan_in[71:0]``,   west     above ``cclk``
                        ``scan_out[71:0]``
supply                  ``VDD``, ``VSS``                                 top      M7 straps over the
                                                                                  whole tile
======================= ================================================ ======== =======================

2 Clocks and resets
===================

2.1 Clocks
----------

The following table gives the clocks that the chip provides. Their periods
are given in the interface specification, section 2. All of them are
asynchronous to each other, and the tile synchronizes every crossing itself.

=========== ================== ============================================
Clock       Pin                Source
=========== ================== ============================================
CCLK        ``cclk``           transmit PLL (lane rate divided by 16)
RXCLK n     ``rxclk<n>``       clock recovered by SerDes port n
HCLK        ``hclk``           chip fabric clock
=========== ================== ============================================

``cclk`` also launches the transmit data, so the SerDes transmit side must
sample ``tx<n>_data`` with a clock in phase with ``cclk`` at the tile pin. The
tile's own insertion delays and their limits are given in the design plan,
section 6.1. The chip need not balance any tile clock against its other
logic.

2.2 Resets
----------

Each domain has its own active-low reset: ``crst_n`` for cclk,
``rx<n>_rst_n`` for RXCLK n and ``hresetn`` for hclk. A reset may be asserted
and released at any time, with no order among them. Each must be held low as
the interface specification, section 2, requires, and the clock of its domain
must run throughout, because both edges of every reset are taken through a
synchronizer on that clock. At power-up all resets must be asserted while the
clocks run. In test mode (``test_mode`` = 1) each reset passes from its pin to
the logic without the synchronizer, so that the tester controls it.

``hresetn`` also holds ``hreadyout`` high and ``hresp`` low through gates, so
it must meet the same input budget as the other AHB-Lite inputs.

3 Timing at the pins
====================

The pin budgets are given in the interface specification, section 7.1. The
following table gives the clock at which each budget is measured.

================== ====================================== ==========================
Interface          Reference                              Inside the tile
================== ====================================== ==========================
SerDes receive     ``rxclk<n>`` at the tile pin           pin register in the
                                                          partition
SerDes transmit    ``cclk`` at the tile pin               output register in the
                                                          partition, tile insertion
                                                          included
AHB-Lite           ``hclk`` at the tile pin               registers of ``ahb_regs``
                                                          at the west end
test controls      ``cclk`` at the tile pin               static in both modes
scan chains        clock of the chain at the tile pin     first and last flop of
                                                          each chain
================== ====================================== ==========================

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

The scan ports are budgeted at 500 ps of input or output delay against their
chain's clock, and ``scan_en`` and ``test_mode`` at 200 ps of input delay
against ``cclk``.

4 Scan and modes
================

The tile has a functional mode and a scan shift mode, whose clocks and
control values are given in the design plan, section 7.1. In functional mode
``scan_en`` and ``test_mode`` must be held at 0. Each chain holds the flops of
one clock only, so the tester shifts it with that clock. The chains are plain
mux-D chains with no compression. Their length limit and which bits of
``scan_in`` and ``scan_out`` belong to which clock are given in the design
plan, section 7.2.

The chains are stitched in the layout, and the RTL ties ``scan_out`` to 0.
Test patterns must therefore be generated from the layout netlist of the
hand-off views, together with the chain order that the layout writes to
``build/<level>/scan_chains.txt``.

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

The tile has one supply, ``VDD`` and ``VSS``, with no switched or retained
domain. Its supply pins are the M7 straps across the whole tile (design plan,
section 9.1), which the chip grid must join from above along their length.
The static IR drop inside the tile, from these pins to any cell, is budgeted
in the design plan, section 9.2. The chip's own drop to the tile's pins comes
on top and is not part of that budget. The macro power at full rate is also
given there, and the power of the standard cells is taken from the workload
activity of the testbench.

7 Status
========

Sign-off results are recorded in ``runs/`` and in the README.
