# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level of release 1.2, routed](runs/gipping_smi_r12_routed.png)

## Status

Release 1.2 is the current release, commit `8c258a1`: release 1.1's partition
under a top level laid out again (section Release 1.2). One `make signoff` on
a clean checkout, from an empty build folder, built release 1.0, applied
release 1.1's patch, laid out release 1.2's top, gave SIGNOFF PASS at
`smi_port-eco` (29 checks) and SIGNOFF OPEN at `gipping_smi-r12` (28 checks passed;
its one open item is the power goal, listed in signoff/pending), and passed
`make r12-checks` on the release 1.2 layouts (a clone of commit `1d3fc93` with an empty build folder, brought to `8c258a1` while it ran: the later commits change the routed top's last stage, which was redone, and signoff/pending and runs/signoff.csv, which were read after they came; about two hours in all). The figures below
come from that run. The sign-off of the working tree's layouts with
`--record`, whose routed top is the clean run's byte for byte, gave the same
figures. `signoff/pending` holds three rows: the marker payload run and the
power goal, which fail, and the locked SRAM power, which counts the SRAMs about
twice. The tile is signed off against the sign-off command and the project's
checks, with the open items below known.

| Target (the specification's) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Tile rate | at least 99% | 99.76% | bench `+test=workload` | `8c258a1`, `make signoff` on a clean checkout |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` | `8c258a1`, `make signoff` on a clean checkout |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` | `8c258a1`, `make signoff` on a clean checkout |
| Lane recovery, IDLE every N frames | 4 + 6 + N + 1 frames, 0 lost | 0 late, 0 lost (worst 20 frames at N = 16) | bench `+test=lane_spacing` and the directed lane runs | `8c258a1`, `make signoff` on a clean checkout |
| Partition setup / hold, all modes and corners | 0 ps | +26.6 / +12.3 ps | sign-off of `smi_port-eco` | `8c258a1`, `make signoff` on a clean checkout |
| Top setup / hold, all modes and corners | 0 ps | +74.4 / +8.6 ps | sign-off of `gipping_smi-r12` | `8c258a1`, `make signoff` on a clean checkout |
| Flat setup / hold, whole tile, SS and FF | 0 ps | +54.8 / +9.4 ps (SS setup, FF hold) | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Partition views against flat timing | within 5 ps | 0.66 ps at SS, 0.36 ps at FF | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Tile CCLK insertion / skew at SS | 600 / 100 ps | 422.5 / 49.5 ps | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Tile RXCLK insertion / skew at SS | 350 / 80 ps | 122.2 / 8.4 ps | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Skew schedule (no offset) matched | within 20 ps (release goal 14 ps) | 13.1 ps (partition SRAM pin), 11.9 ps (loop registers), 9.2 ps (top SRAM pin) | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Starting utilization, partition / top | 54% | 54.00% / 53.97% (frozen floorplans) | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Outline, partition / die | 5,926.3 / 63,289 um2 | 5,926.2 / 63,288.7 um2 | sign-off `goals` | `8c258a1`, `make signoff` on a clean checkout |
| Hold-buffer area, partition / top / tile | under 10% | 5.84% / 2.15% / 4.01% | `make r12-checks`, doc/hold_buffers.rst | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| SLVT share, partition / top | at most 25% | 3.82% / 7.53% (the top's own cells) | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| Supply-grid M4 heights (rule M4.W.3) | none | 0 / 0 | `make r12-checks` | `8c258a1`, `make signoff` (`make r12-checks`) on a clean checkout |
| IR drop, partition / top | 1% / 2% | 0.63% / 1.83% | sign-off `ir` | `8c258a1`, `make signoff` on a clean checkout |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 / 28 of 30, 17 of 20 | sign-off `mutants` | `8c258a1`, `make signoff` on a clean checkout |
| Line and branch coverage | 90% | 99.0%, 99.1% / 99.3%, 99.3% | sign-off `coverage` | `8c258a1`, `make signoff` on a clean checkout |

Closed: the specification, review table, protocol models (with the lane
search), reference model, RTL, bench with mutants and coverage in CI,
constraints of both modes, both levels routed to GDS with their hand-off views
(`make handoff`), partition views that agree with flat timing, flat timing,
the skew schedule and every other project check, the lane search's recovery
at every IDLE spacing (design review V4, L1, L3 to L5), and release 1.2's
area, wire, hold-buffer, hold and skew goals. Open: release 1.2's power goal
(137.9 mW against 131.2 mW, which layout cannot reach); payloads that repeat
lane markers on several lanes can keep the search from recovering in a
bounded time (design review V3 and L2, `make eco-bench-lane-payload`, which
fails); one partition mutant and five top mutants survive with written
arguments, not proofs (design review, section 3.1); and the items in
[runs/runs.rst](runs/runs.rst) section 3. A fresh clone of commit `8c258a1` passes CI with an empty HOME (`ci: 11 passed, 0 failed`, 16.0 minutes, with the function checks of both levels side by side); the later commits change documents and the wording of a pending row only.

## Release 1.2

Release 1.2 is commit `8c258a1`. It lays out the top level again on the
frozen RTL, with release 1.1's partition, outline, pins, partition and SRAM
placements and power grid, to take back what the first layout added and to
buy hold and skew margin. The causes are in
[runs/diagnosis_1.1.rst](runs/diagnosis_1.1.rst), the plan in
doc/plan.rst section 11 with its review findings G1 to G5 in
doc/design_review.rst, and the trials in
[runs/release_1.2_layout.rst](runs/release_1.2_layout.rst).

- What changed and why: of the 3,799 um2 that layout added to release
  1.1's top, 2,060 um2 were buffers that the timing-driven global placement
  made and kept, and 7,842 of the 9,344 hold buffers sat on scan shift pairs
  whose flops hung on different leaves of the clock tree. Release 1.2's
  placer keeps none of its buffers and places at a density of 0.72; strip
  nets over 100 um are held to M4 to M7, with BUFx4 repeaters at most 137 um
  apart (from M4's RC); the chains are stitched again after the tree, leaf
  net by leaf net, so 90% of the shift pairs share their leaf; and a last
  stage on the routed top balances the SRAM buffers and loop gates on the
  flat SS timing, repairs slew and load with the test mode's case analysis
  off, and mends hold to 9 ps (15 ps at the SRAM pins).
- How it is built: `make r12` runs the release 1.2 stages (flow/r12.mk,
  flow/gipping_smi_r12) from release 1.0's floorplan database; placement
  repair, the clock tree, routing and the final database use the released
  scripts. `make` and `make signoff` build release 1.0, release 1.1's patch
  and release 1.2's top from an empty build folder.
- Signed off: `make signoff` on a clean checkout (section Status) gave SIGNOFF PASS at `smi_port-eco` (29 checks) and SIGNOFF OPEN at `gipping_smi-r12` (28 checks passed, the power goal open), and `make r12-checks` passed; `signoff run signoff/gipping_smi_r12.toml --record` on the same layouts in the working tree gave the same figures, now in runs/signoff.csv. `make handoff` and `make handoff-readback` (12 of 12 cases) passed in the working tree.
- Hand-off: `make handoff` builds release 1.2's views into `build/handoff/`
  (manifest `release 1.2`), `make handoff-1.1` release 1.1's and `make
  handoff-1.0` release 1.0's.
- Open: the power goal (137.88 mW against 131.2 mW; the top's own cells draw
  10.9 mW of it, and the floor would need 62% of them), listed in
  signoff/pending with the locked SRAM power, which counts each SRAM about
  twice against the statement of work's 3 mW a macro. The tile places
  129,529 cells (65,757 at the top and 15,943 in each partition) against the
  98,000 that the specification planned.

The following table gives the release's targets, from the sign-off of
`gipping_smi-r12` and `make r12-checks` on the layouts of commit
`8c258a1` (the clean checkout's `make signoff` of section Status).

| Figure | Release 1.1 | Release 1.2 | Goal (floor, or the plan's estimate where better) |
| --- | --- | --- | --- |
| Top own standard-cell area | 13,306.4 um2 | 12,030.3 um2 | at most 12,050 um2 (floor 12,240) |
| Top wire length | 1,046,630 um | 866,400 um | at most 870,000 um (floor 890,000) |
| Top power at sign-off, workload | 138.164 mW | 137.88 mW | at most 131.2 mW, not met |
| Top hold-buffer area | 756.4 um2 | 258.9 um2 | at most 270 um2 (floor 454) |
| Top hold slack at FF | +1.5 ps | +8.6 ps | at least +7 ps (floor +5) |
| Skew schedule match, every group | 20.0 ps | 13.1 ps | at most 14 ps (floor 15) |
| Top setup slack at SS | +49.8 ps | +74.4 ps | at least 0 ps |
| Placed cells, top / tile | 84,996 / 148,768 | 65,757 / 129,529 | 98,000 planned for the tile |

## Release 1.1

Release 1.1 is commit `3459d78` (no tag is set on it). It fixes the lane
search, whose release 1.0 form could stay unaligned with an IDLE every 4, 7 or 8 frames (design review
V4: 100 of 576 faults lost in the lane spacing run) and could settle on a copy
of a marker in ordinary traffic (L2), which chip integration cannot accept.
The rules are in the interface specification, section 4.3, the findings in
doc/design_review.rst (L1 to L5), the model of the search in doc/models.rst,
and the patch in [runs/eco_1.1.rst](runs/eco_1.1.rst).

- The change: lanes are ordered by their read pointers with six pair
  subtractors; a lane with an older count strides a frame a cycle until it
  catches up with the writer, so it leaves no backlog; no fill figure enters
  the match; every IDLE read while aligned must show the four markers with
  one count; and the lane offsets of the last two failed alignments are
  refused once each in the next search. The `core_regs` two-cycle assertion
  now judges only samples taken after a reset, and still fires on the failing
  case (`make eco-test-init-command`).
- How it is built: the released RTL and bench are unchanged, and so are the
  scripts of release 1.0's stages but for the GDS merge, which now writes no
  time stamps. `make` still rebuilds the release 1.0 databases: while release 1.1 was
  made, the partition's whole flow and the top's stages from floorplan to
  clock tree and its finish were redone and gave the same DEF, netlist,
  parasitics and views byte for byte (runs/eco_1.1.rst, section 3); the top's
  routing stage was not redone. The RTL and
  bench changes are patches in `eco/` that `make eco` applies to a copy in
  the build folder. It synthesizes the patched partition, copies the changed
  cones into the routed partition of release 1.0 (2,075 logic cells and 87
  registers added, 1,913 cells and 4 registers removed, no start cell moved),
  routes the touched nets, and proves the result equal to the new netlist at
  every sink by simulation and, at sign-off, by equivalence. The top is
  release 1.0's file for file, timed with the patched partition's views and
  merged with its GDS.
- Signed off: `make signoff` on a clean checkout of `3459d78`, whose build
  folder held release 1.0's layouts as `make` builds them, applied the patch
  and gave SIGNOFF PASS at `smi_port-eco` with 29 checks and at
  `gipping_smi-eco` with 30 (lock is not applicable in a clone; `signoff
  lock` in the repository gives LOCK PASS), and every check of `make
  eco-checks` passed, in 74 minutes ([runs/eco_1.1.rst](runs/eco_1.1.rst),
  section 5). `make handoff` and `make handoff-readback` (12 of 12 cases)
  passed on the same layouts in the working tree.
- Hand-off: `make handoff-1.1` builds release 1.1's views into
  `build/handoff_1.1/` (manifest `release 1.1`), `make handoff-1.0` release
  1.0's.
- Open: `bench_lane_payload` in signoff/pending. With payloads that repeat the
  next IDLE's markers on three lanes, one of them a frame late, the number of
  false alignments in one recovery has no bound (2 of 28 faults never
  recover at full size). Three designs were tried (runs/eco_1.1.rst,
  section 3). The interface specification states the bound that holds and
  where it does not.

## Release 1.0

Release 1.0 is commit `feba352` (tagged `v1.0` where the tag is present). It
ships the layouts of commit `9ac00b8`. Both levels passed sign-off with the
release bars in a clean clone of commit `b54d9c1`, SIGNOFF PASS at `smi_port`
with 28 checks and at `gipping_smi` with 29, and `make signoff` on a clean
checkout of `feba352` gave the same verdicts
([runs/release_1.0.rst](runs/release_1.0.rst)). Its lane search fails the
lane spacing run (`make bench-lane-spacing`), which release 1.1 fixes.
`make signoff-1.0` signs off its layouts again.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of release 1.2's partition and top configurations side by side (lock, design, bench, coverage, mutants on the patched RTL and bench), the partition's flow through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan target check, the init command check's failing case on both RTL forms, and the full-size lane runs with `ppm_fast` over six seeds |
| `make bench-verilator`, `make bench` | release 1.0's twelve bench runs in Verilator or in the simulator |
| `make eco-bench`, `make eco-bench-lane-search` | release 1.1's sign-off list in Verilator, and its lane runs at full size with `ppm_fast` over six seeds |
| `make eco-bench-lane-payload` | the marker payload runs, which fail (signoff/pending) |
| `make bench-lane-spacing` | the lane spacing run on release 1.0's search, which fails there |
| `make model` | the Murphi models of the link, the bank pipeline and the lane search; `make model-lane-search-released` shows the model failing on release 1.0's search |
| `make place-smi_port`, `make views-smi_port` | release 1.0's partition through placement, or through routing to its timing views |
| `make place-gipping_smi`, `make finish-gipping_smi` | release 1.0's top level through placement, or through routing |
| `make eco` | release 1.1: the lane search patch on release 1.0's routed partition, its views, and the top timed and merged with them (in `build/eco/`) |
| `make r12` | release 1.2: the top laid out again on release 1.0's floorplan with release 1.1's partition (in `build/r12/`) |
| `make diagnosis-1.1` | the tables of runs/diagnosis_1.1.rst, from release 1.1's routed top and its sign-off power run |
| `make` (`make handoff`), `make handoff-1.1`, `make handoff-1.0` | release 1.2's, 1.1's or 1.0's hand-off views in `build/handoff/`, `build/handoff_1.1/` or `build/handoff_1.0/` (GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC per mode and corner, skew schedule, manifest) |
| `make handoff-readback` | each hand-off folder read back in a fresh session per corner, failing on any unmatched object |
| `make r12-checks`, `make eco-checks`, `make checks`, `make test-checks` | the project's own checks of the targets that sign-off does not measure, on release 1.2's (with its goals, `make r12-goals`), 1.1's or 1.0's layouts, and each check's failing case |
| `make test-scan-leaves`, `make test-check-goals` | the failing cases of release 1.2's chain stitch source check and of its goal check |
| `make test-init-command`, `make eco-test-init-command` | the failing case of the init command's two-cycle check, on release 1.0's or 1.1's RTL |
| `make signoff` | release 1.0 built, release 1.1's patch applied and release 1.2's top laid out, the whole sign-off of `smi_port-eco` and `gipping_smi-r12`, and `make r12-checks` |
| `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of release 1.1's or release 1.0's layouts |
| `make runs-pictures`, `make eco-runs-pictures`, `make r12-runs-pictures` | the layout pictures committed under `runs/` |

`build/` holds every result and is never committed.

## Documents

- doc/interface.rst: the interface specification (frames, link protocol, operations, registers, ports)
- doc/plan.rst: the design plan (units, sizes, pipeline, clocks, floorplan, verification)
- doc/design_review.rst: the review table
- doc/models.rst: the protocol models
- doc/checks.rst: the project's own checks
- doc/integration.rst: integration notes
- doc/skew_schedule.rst: the skew schedule
- doc/hold_buffers.rst: the hold buffers of both levels
- runs/: the table of runs and a record of each run that decided something, among them runs/eco_1.1.rst (the patch of release 1.1)
