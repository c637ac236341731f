# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level of release 1.5, routed](runs/gipping_smi_r15_routed.png)

## Status

Release 1.5 is commit `7204615`. Every LINK_INIT that a port sends in
SEND_INIT or SEEN_INIT now carries a credit count of 0, where the first one
after a link restart carried the old count (`eco/r15/rtl_link_init_credit.patch`).
The bench's `link_restart` run reads that field after enable restarts and
far-end resets, and fails on the RTL without the fix
(`make r15-test-link-restart`, in CI). Both levels are laid out again on
release 1.0's outline, pins and SRAM places: the partition as release 1.4's
with a hold mend on its extracted wires, the top as release 1.4's with a
last stage that reads its extraction back into the timer before it mends.
The design is in [doc/plan.rst](doc/plan.rst) section 14 and the runs in
[runs/release_1.5_layout.rst](runs/release_1.5_layout.rst).

Both levels sign off. `make signoff` on a clean checkout of `7204615` with
an empty build folder (61 minutes on 2026-12-22) gave SIGNOFF PASS at
`smi_port-r15` (28 checks, record 104 of 104) and at `gipping_smi-r15` (29
checks, record 105 of 105), every sign-off goal met, and its layouts equal
the working tree's byte for byte. `make r15-checks` there passed every
project check; its goal check failed on two release goals that sign-off
does not judge, the top's hold-buffer area and its own cells' power, which
stand in `signoff/pending`, so the target ends with an error. A fresh clone
of `a72ad60` with an empty HOME passes CI (`ci: 12 passed, 0 failed`, 13
minutes). The figures below are those of the working tree's sign-offs with
`--record` and of `make r15-checks`, which the clean run repeated.

| Target | Limit or goal | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Top power at sign-off | at most 90.2 mW (floor 90.6) | 89.969 mW | sign-off of `gipping_smi-r15` | `7204615` |
| Partition power at sign-off | at most 6.9 mW | 6.829 mW | sign-off of `smi_port-r15` | `7204615` |
| Top's own cells' power | at most 9.86 mW (floor 9.9) | 9.893 mW, **missed** | `make r15-checks` | `7204615` |
| Partition cell area / wire | 3,060 um2 / 88,000 um | 2,953.0 um2 / 87,661 um | sign-off of `smi_port-r15` | `7204615` |
| Partition setup at SS / hold at FF | at least +20 / +10 ps | +42.3 / +16.4 ps | sign-off of `smi_port-r15` | `7204615` |
| Partition hold-buffer share | at most 6% | 2.88% | `make r15-checks` | `7204615` |
| Top cell area / wire | 11,800 um2 / 870,000 um | 11,733.6 um2 / 848,249 um | sign-off of `gipping_smi-r15` | `7204615` |
| Top setup at SS / hold at FF | at least +40 / +7 ps | +56.7 / +8.7 ps | sign-off of `gipping_smi-r15` | `7204615` |
| Top hold-buffer area | at most 200 um2 | 277.7 um2, **missed** | `make r15-checks` | `7204615` |
| Tile CCLK skew at SS | at most 36.8 ps | 33.2 ps | `make r15-checks` | `7204615` |
| Skew schedule match, every group | at most 14 ps | 11.0 ps | `make r15-checks` | `7204615` |
| Flat setup at SS / hold at FF | 0 ps | +43.7 / +9.3 ps | `make r15-checks` | `7204615` |
| Partition views against flat timing | within 5 ps | 1.96 ps at SS, 1.09 ps at FF | `make r15-checks` | `7204615` |
| IR drop, partition / top | 1% / 2% | 0.48% / 1.18% | sign-off `ir` | `7204615` |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 / 28 of 30, 17 of 20 | sign-off `mutants` | `7204615` |

Closed: the specification, models, RTL, bench with mutants and coverage in
CI, constraints of both modes, both levels routed to GDS with their hand-off
views, every limit of both levels and every project check on release 1.5's
layouts (scan shift of 12 and 80 chains, four-state reset, flat timing,
views, clocks, skew schedule, utilization, SLVT, grid vias, and the
floorplan and scan targets of the routed partition), and every sign-off
goal of both levels, the top's hold, wire and power among them. CI holds
release 1.5's partition to the floorplan and scan targets at its floorplan
and after placement.

Open: the top's hold-buffer area and own-cell power goals (rows in
`signoff/pending`, causes in the release 1.5 record, section 3). Payloads
that repeat lane markers on several lanes can keep the lane search from
recovering in a bounded time (design review V3 and L2, `make
r15-bench-lane-payload`, which fails). One partition mutant and five top
mutants survive with written arguments, not proofs. The items in
[runs/runs.rst](runs/runs.rst) section 3 are open too.

The scripts and patches of releases 1.0 to 1.4 stay in the tree and out of
release 1.5's build and CI: the release 1.1 patch of the routed partition
(`flow/eco/`), the release 1.2 and 1.3 tops and release 1.4's partition and
top. Releases 1.0 to 1.3 rebuild byte for byte from a clean clone of
`eba23ce`, and release 1.4 from one of `74011b1`. With `64eccd1`'s scripts,
whose last stage, sink balance and partition finish release 1.5 changed,
`make r14` redid release 1.4's partition finish and its top from the tree
stage on, and gave the same final DEF and GDS byte for byte, as release
1.0's partition finish did.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of release 1.5's partition and top, release 1.5's partition through global placement with its equivalence proof, the early constraint checks on release 1.5, the floorplan and scan checks on release 1.5's placed partition and their failing case, the restart run's failing case, and release 1.5's full-size lane runs |
| `make bench-verilator`, `make bench`, `make bench-lane-spacing` | release 1.0's twelve bench runs in Verilator or in the simulator, and its lane spacing run, which fails |
| `make eco-bench`, `make eco-bench-lane-search`, `make eco-bench-lane-payload` | release 1.1's sign-off list in Verilator, its full-size lane runs, and the marker payload runs, which fail |
| `make model` | the Murphi models of the link, the bank pipeline and the lane search |
| `make eco`, `make r12` | release 1.1's patched partition (in `build/eco/`) and release 1.2's top (in `build/r12/`) |
| `make r13` | release 1.3: the SRAM clock gate patch on a copy of release 1.1's sources, the top synthesized again, floorplanned by the released script and laid out by release 1.2's stages (in `build/r13/`) |
| `make r15` | release 1.5: release 1.3's, 1.4's and 1.5's patches on a copy of release 1.1's sources, the partition synthesized and laid out by release 1.0's stages with a hold mend on its extracted wires (`make r15-smi_port`), the top synthesized, floorplanned and laid out by the stage template (in `build/r15/`) |
| `make r15-bench`, `make r15-bench-lane-search`, `make r15-bench-lane-payload` | release 1.5's sign-off list in Verilator, its full-size lane runs, and the marker payload runs, which fail |
| `make r14` | release 1.4: both patches on a copy of release 1.1's sources, the partition synthesized and laid out by release 1.0's stages (`make r14-smi_port`), the top synthesized, floorplanned and laid out by the stage template (in `build/r14/`) |
| `make signoff` | release 1.5 built, the whole sign-off of `smi_port-r15` and `gipping_smi-r15`, and `make r15-checks` |
| `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2`, `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of an earlier release |
| `make` (`make handoff`), `make handoff-1.4` to `make handoff-1.0` | release 1.5's hand-off views in `build/handoff/` (manifest `release 1.5`), or an earlier release's in `build/handoff_1.4/` and so on, with that release's own documents |
| `make handoff-readback` | each hand-off folder read back per corner |
| `make r15-checks`, `make r14-checks`, `make r13-checks`, `make r12-checks`, `make eco-checks`, `make checks` | the project's own checks and release goals on release 1.5's, 1.4's, 1.3's, 1.2's, 1.1's or 1.0's layouts; `make check-r15-pins` and `make check-r14-pins` compare a release's partition pins with release 1.0's; `make r15-check-floorplan` and `make r15-check-floorplan-routed` hold release 1.5's placed and routed partition to the floorplan and scan targets |
| `make r13-gate-timing` | worst hold at FF and setup at SS into release 1.3's SRAM clock gates and SRAM pins |
| `make test-checks`, `make test-scan-leaves`, `make test-check-goals`, `make test-check-r15-pins`, `make test-check-r14-pins`, `make r15-test-check-floorplan`, `make r15-test-link-restart`, `make test-own-cell-power`, `make test-init-command`, `make eco-test-init-command`, `make r15-test-init-command` | the failing case of each check |
| `make r15-runs-pictures`, `make r14-runs-pictures`, `make r13-runs-pictures`, `make r12-runs-pictures`, `make eco-runs-pictures`, `make runs-pictures` | the layout pictures under `runs/` |

`build/` holds every result and is never committed.

## Releases

- Release 1.5, commit `7204615`, sends credit count 0 in every LINK_INIT and lays both levels out again ([runs/release_1.5_layout.rst](runs/release_1.5_layout.rst)).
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
