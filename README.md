# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level of release 1.4, routed](runs/gipping_smi_r14_routed.png)

## Status

Release 1.4 is commit `74011b1`. It gates each partition's replay SRAM clock
with the SRAM's access enable (`u_tx.u_replay.u_gate_sram`), lays the
partition out anew from release 1.1's patched RTL on release 1.0's outline,
pins and SRAM place, and lays release 1.3's top out again on the new
partition views, with SDFHx3/x4 flops kept out of repair and the trunk taps
trimmed on the routed tree. The design is in [doc/plan.rst](doc/plan.rst)
section 13, review findings J1 to J4 in
[doc/design_review.rst](doc/design_review.rst), and the runs in
[runs/release_1.4_layout.rst](runs/release_1.4_layout.rst).

The partition signs off (`smi_port-r14`, SIGNOFF PASS, 28 checks). The top
(`gipping_smi-r14`) passes every check but its goals: it misses hold at FF,
wire and power, which stand in `signoff/pending`, so it signs off OPEN. The
figures below are those of `make signoff` on a clean checkout of
`74011b1` with an empty build folder (114 minutes on 2026-12-21), whose
layouts equal the working tree's byte for byte: SIGNOFF PASS at
`smi_port-r14`, SIGNOFF OPEN at `gipping_smi-r14` (28 passed, its three
missed goals open), record 105 of 105 at both levels, and every check of
`make r14-checks` passed; its goal check failed on the top's own-cell
power, so the target ends with an error. A fresh clone of `74011b1` with an empty HOME passes CI (`ci: 11 passed, 0
failed`, 18 minutes while a layout ran beside it); the commits after it
change documents only.

| Target | Limit or goal | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Top power at sign-off | at most 90.2 mW (floor 90.6) | 90.232 mW, **missed** | sign-off of `gipping_smi-r14` | `74011b1` |
| Partition power at sign-off | at most 6.9 mW | 6.836 mW | sign-off of `smi_port-r14` | `74011b1` |
| Replay SRAM Liberty power, workload | reported | 0.419 mW (2.658 in release 1.1), clock edges in 11.2% of cycles | sign-off of `smi_port-r14` | `74011b1` |
| Top's own cells' power | at most 9.86 mW (floor 9.9) | 10.126 mW, **missed** | `make r14-checks` | `74011b1` |
| SDFHx3 / SDFHx4, top / partition | reported | 0 / 0 and 0 / 0 (release 1.3 top: 209 / 2,285) | final netlists | `74011b1` |
| Partition cell area / wire | 3,060 um2 / 88,000 um | 2,945.7 um2 / 87,093 um | sign-off of `smi_port-r14` | `74011b1` |
| Partition setup at SS / hold at FF | at least +20 / +10 ps | +40.4 / +13.2 ps | sign-off of `smi_port-r14` | `74011b1` |
| Partition hold-buffer share | at most 6% | 2.35% | `make r14-checks` | `74011b1` |
| Top cell area / wire | 11,800 um2 / 870,000 um | 11,693.2 um2 / 895,798 um, wire **missed** | sign-off of `gipping_smi-r14` | `74011b1` |
| Top setup at SS / hold at FF | at least +40 / +7 ps | +45.7 / +3.2 ps, hold **missed** | sign-off of `gipping_smi-r14` | `74011b1` |
| Top hold-buffer area | at most 200 um2 | 175.9 um2 | `make r14-checks` | `74011b1` |
| Tile CCLK skew at SS | at most 36.8 ps | 36.1 ps | `make r14-checks` | `74011b1` |
| Skew schedule match, every group | at most 14 ps | 10.8 ps | `make r14-checks` | `74011b1` |
| Flat setup at SS / hold at FF | 0 ps | +29.9 / +6.1 ps | `make r14-checks` | `74011b1` |
| Partition views against flat timing | within 5 ps | 0.90 ps at SS, 0.49 ps at FF | `make r14-checks` | `74011b1` |
| IR drop, partition / top | 1% / 2% | 0.45% / 1.14% | sign-off `ir` | `74011b1` |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 / 28 of 30, 17 of 20 | sign-off `mutants` | `74011b1` |

Closed: the specification, models, RTL, bench with mutants and coverage in
CI, constraints of both modes, both levels routed to GDS with their hand-off
views, every limit of both levels and every project check on release 1.4's
layouts (scan shift of 12 and 80 chains, four-state reset, flat timing,
views, clocks, skew schedule, utilization, SLVT, grid vias), the replay SRAM
gate at its estimate, and the partition's, hold-buffer and skew goals. The
release goal check of `make r14-checks` fails on the top's own-cell power. Releases 1.0
to 1.3 rebuild byte for byte from a clean clone of `eba23ce` (39 files).

Open: the top's hold at FF, wire, power and own-cell power goals (rows in
`signoff/pending`, causes in the release 1.4 record, sections 3 and 9).
Payloads that repeat lane markers on several lanes can keep the lane search
from recovering in a bounded time (design review V3 and L2, `make
eco-bench-lane-payload`, which fails). One partition mutant and five top
mutants survive with written arguments, not proofs. The items in
[runs/runs.rst](runs/runs.rst) section 3 are open too.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of release 1.4's partition and top, release 1.4's partition through global placement with its equivalence proof, the early constraint checks on release 1.4, the floorplan and scan checks, and the full-size lane runs |
| `make bench-verilator`, `make bench`, `make bench-lane-spacing` | release 1.0's twelve bench runs in Verilator or in the simulator, and its lane spacing run, which fails |
| `make eco-bench`, `make eco-bench-lane-search`, `make eco-bench-lane-payload` | release 1.1's sign-off list in Verilator, its full-size lane runs, and the marker payload runs, which fail |
| `make model` | the Murphi models of the link, the bank pipeline and the lane search |
| `make eco`, `make r12` | release 1.1's patched partition (in `build/eco/`) and release 1.2's top (in `build/r12/`) |
| `make r13` | release 1.3: the SRAM clock gate patch on a copy of release 1.1's sources, the top synthesized again, floorplanned by the released script and laid out by release 1.2's stages (in `build/r13/`) |
| `make r14` | release 1.4: both patches on a copy of release 1.1's sources, the partition synthesized and laid out by release 1.0's stages (`make r14-smi_port`), the top synthesized, floorplanned and laid out by the stage template (in `build/r14/`) |
| `make signoff` | release 1.4 built, the whole sign-off of `smi_port-r14` and `gipping_smi-r14`, and `make r14-checks` |
| `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of an earlier release |
| `make` (`make handoff`), `make handoff-1.3` to `make handoff-1.0` | release 1.4's hand-off views in `build/handoff/` (manifest `release 1.4`), or an earlier release's in `build/handoff_1.3/` and so on, with that release's own documents |
| `make handoff-readback` | each hand-off folder read back per corner |
| `make r14-checks`, `make r13-checks`, `make r12-checks`, `make eco-checks`, `make checks` | the project's own checks and release goals on release 1.4's, 1.3's, 1.2's, 1.1's or 1.0's layouts; `make check-r14-pins` compares release 1.4's partition pins with release 1.0's |
| `make r13-gate-timing` | worst hold at FF and setup at SS into release 1.3's SRAM clock gates and SRAM pins |
| `make test-checks`, `make test-scan-leaves`, `make test-check-goals`, `make test-check-r14-pins`, `make test-own-cell-power`, `make test-init-command`, `make eco-test-init-command` | the failing case of each check |
| `make r14-runs-pictures`, `make r13-runs-pictures`, `make r12-runs-pictures`, `make eco-runs-pictures`, `make runs-pictures` | the layout pictures under `runs/` |

`build/` holds every result and is never committed.

## Releases

- Release 1.4, commit `74011b1`, gates the replay SRAM clocks and lays both levels out again ([runs/release_1.4_layout.rst](runs/release_1.4_layout.rst)).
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
