# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level of release 1.3, routed](runs/gipping_smi_r13_routed.png)

## Status

Release 1.3 is commit `35f9eac`, signed off: `make signoff` on a clean
checkout of it, with an empty build folder, gave SIGNOFF PASS at
`smi_port-eco` and `gipping_smi-r13` and passed every project check
(106 minutes on 2026-12-21). Release 1.2 met every goal but
power, so release 1.3 keeps release 1.1's partition (`smi_port-eco`) and
gates the clock of each of the sixteen counter SRAMs in `bank_rmw` with its
access enable (`sram_ce0`, `sram_ce1`) through the project's clock gate
wrapper. The design is in [doc/plan.rst](doc/plan.rst) section 12 and review
findings H1 to H6 in [doc/design_review.rst](doc/design_review.rst).

The following table gives the targets of release 1.3, from `make signoff` on
a clean checkout of the commit given.

| Target | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Tile rate | at least 99% | 99.76% | bench `+test=workload` | `35f9eac` |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` | `35f9eac` |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` | `35f9eac` |
| Lane recovery, IDLE every N frames | 4 + 6 + N + 1 frames, 0 lost | 0 late, 0 lost (worst 20 frames at N = 16) | bench `+test=lane_spacing`, directed lane runs | `35f9eac` |
| Partition setup / hold, every mode and corner | 0 ps | +26.6 / +12.3 ps | sign-off of `smi_port-eco` | `35f9eac` |
| Top setup / hold, every mode and corner | 0 ps | +50.3 / +9.0 ps | sign-off of `gipping_smi-r13` | `35f9eac` |
| Flat setup / hold, whole tile, SS and FF | 0 ps | +34.5 / +9.7 ps (SS setup, FF hold) | `make r13-checks` | `35f9eac` |
| Partition views against flat timing | within 5 ps | 0.66 ps at SS, 0.36 ps at FF | `make r13-checks` | `35f9eac` |
| Tile CCLK insertion / skew at SS | 600 / 100 ps | 413.2 / 47.5 ps | `make r13-checks` | `35f9eac` |
| Tile RXCLK insertion / skew at SS | 350 / 80 ps | 122.2 / 8.4 ps | `make r13-checks` | `35f9eac` |
| Skew schedule (no offset) matched | within 20 ps | 12.8 ps (top SRAM pin) | `make r13-checks` | `35f9eac` |
| Starting utilization, partition / top | 54% | 54.00% / 54.01% | `make r13-checks` | `35f9eac` |
| Outline, partition / die | 5,926.3 / 63,289 um2 | 5,926.2 / 63,288.7 um2 | sign-off `goals` | `35f9eac` |
| Hold-buffer area, partition / top / tile | under 10% | 5.84% / 1.46% / 3.69% | `make r13-checks` | `35f9eac` |
| SLVT share, partition / top | at most 25% | 3.82% / 8.29% | `make r13-checks` | `35f9eac` |
| Supply-grid M4 heights (rule M4.W.3) | none | 0 / 0 | `make r13-checks` | `35f9eac` |
| IR drop, partition / top | 1% / 2% | 0.63% / 1.08% | sign-off `ir` | `35f9eac` |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 / 28 of 30, 17 of 20 | sign-off `mutants` | `35f9eac` |
| Line and branch coverage | 90% | 99.0%, 99.1% / 99.3%, 99.3% | sign-off `coverage` | `35f9eac` |
| Top power at sign-off | at most 101.0 mW (floor 124.1) | 99.60 mW | sign-off of `gipping_smi-r13` | `35f9eac` |
| SRAM Liberty power on the workload | reported | 4.76 mW (42.45 in release 1.2) | sign-off of `gipping_smi-r13` | `35f9eac` |
| Top own standard-cell area | at most 12,150 um2 | 11,749.8 um2 | sign-off of `gipping_smi-r13` | `35f9eac` |
| Top wire length | at most 875,000 um | 866,661 um | sign-off of `gipping_smi-r13` | `35f9eac` |
| Top hold-buffer area | at most 270 um2 | 171.7 um2 | `make r13-checks` | `35f9eac` |
| Top hold slack at FF | at least +7 ps | +9.0 ps | sign-off of `gipping_smi-r13` | `35f9eac` |
| Skew schedule match, every group | at most 14 ps | 12.8 ps | `make r13-checks` | `35f9eac` |

Closed: the specification, models, RTL, bench with mutants and coverage in
CI, constraints of both modes, both levels routed to GDS with their hand-off
views, every project check, the lane search's recovery at every IDLE spacing
(design review V4, L1, L3 to L5), and every goal of release 1.3. The
locked SRAM power row has left
signoff/pending, and [doc/integration.rst](doc/integration.rst) gives the
power accounting. A fresh clone of commit `2381443` with an empty HOME passes CI (`ci: 11
passed, 0 failed` in 16 minutes); the commits after it change documents only.

Open: no goal of release 1.3 is missed. Payloads that repeat lane markers on
several lanes can keep the lane search from recovering in a bounded time
(design review V3 and L2, `make eco-bench-lane-payload`, which fails). One
partition mutant and five top mutants survive with written arguments, not
proofs (design review, section 3.1). The items in
[runs/runs.rst](runs/runs.rst) section 3 are open too.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of release 1.3's partition and top, the partition's flow through global placement with its equivalence proof, the early constraint, floorplan and scan checks, and the full-size lane runs |
| `make bench-verilator`, `make bench`, `make bench-lane-spacing` | release 1.0's twelve bench runs in Verilator or in the simulator, and its lane spacing run, which fails |
| `make eco-bench`, `make eco-bench-lane-search`, `make eco-bench-lane-payload` | release 1.1's sign-off list in Verilator, its full-size lane runs, and the marker payload runs, which fail |
| `make model` | the Murphi models of the link, the bank pipeline and the lane search |
| `make eco`, `make r12` | release 1.1's patched partition (in `build/eco/`) and release 1.2's top (in `build/r12/`) |
| `make r13` | release 1.3: the SRAM clock gate patch on a copy of release 1.1's sources, the top synthesized again, floorplanned by the released script and laid out by release 1.2's stages (in `build/r13/`) |
| `make signoff` | release 1.0's partition built and release 1.1's patch applied to it, release 1.3's top synthesized and laid out, the whole sign-off of `smi_port-eco` and `gipping_smi-r13`, and `make r13-checks` |
| `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of an earlier release |
| `make` (`make handoff`), `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | release 1.3's hand-off views in `build/handoff/` (manifest `release 1.3`), or an earlier release's in `build/handoff_1.2/`, `build/handoff_1.1/` or `build/handoff_1.0/` |
| `make handoff-readback` | each hand-off folder read back per corner |
| `make r13-checks`, `make r12-checks`, `make eco-checks`, `make checks` | the project's own checks and release goals on release 1.3's, 1.2's, 1.1's or 1.0's layouts |
| `make r13-gate-timing` | worst hold at FF and setup at SS into release 1.3's SRAM clock gates and SRAM pins |
| `make test-checks`, `make test-scan-leaves`, `make test-check-goals`, `make test-init-command`, `make eco-test-init-command` | the failing case of each check |
| `make r13-runs-pictures`, `make r12-runs-pictures`, `make eco-runs-pictures`, `make runs-pictures` | the layout pictures under `runs/` |

`build/` holds every result and is never committed.

## Releases

- Release 1.3, commit `35f9eac`, gates the counter SRAM clocks ([runs/release_1.3_layout.rst](runs/release_1.3_layout.rst)).
- Release 1.2, commit `8c258a1`, lays out the top again under release 1.1's partition ([runs/release_1.2_layout.rst](runs/release_1.2_layout.rst)).
- Release 1.1, commit `3459d78`, patches the lane search into release 1.0's routed partition ([runs/eco_1.1.rst](runs/eco_1.1.rst)).
- Release 1.0, commit `feba352` (tag `v1.0`), is the first hardened tile ([runs/release_1.0.rst](runs/release_1.0.rst)).

## Documents

- doc/interface.rst: the interface specification
- doc/plan.rst: the design plan
- doc/design_review.rst: the design review
- doc/models.rst: the protocol models
- doc/checks.rst: the project's own checks
- doc/integration.rst: the integration notes
- doc/skew_schedule.rst: the skew schedule
- doc/hold_buffers.rst: the hold buffers of both levels
- runs/: the table of runs and a record of each run that decided something
