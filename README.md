# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level, routed (layout v15)](runs/gipping_smi_routed.png)

## Status

Release 1.1 is the current release, commit `3459d78`: release 1.0's layouts
with a functional patch of the port partition's lane search (section Release
1.1). One `make signoff` on a clean checkout of `3459d78` built release 1.0,
applied the patch, gave SIGNOFF PASS at `smi_port-eco` (29 checks) and at
`gipping_smi-eco` (30 checks), and passed `make eco-checks` on the patched
layouts. The figures below come from that run, on the layouts that `make eco`
builds from release 1.0 (layouts of commit `9ac00b8`, RTL of commit
`55914fd`, with the patches in `eco/`). `signoff/pending` holds
one row of the project's own: the marker payload run, which fails
(section Release 1.1). The tile is signed off against the sign-off command
and the project's checks, with the open items below known.

| Target (the specification's) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Tile rate | at least 99% | 99.76% | bench `+test=workload` | `3459d78`, `make signoff` on a clean checkout |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` | `3459d78`, `make signoff` on a clean checkout |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` | `3459d78`, `make signoff` on a clean checkout |
| Lane recovery, IDLE every N frames | 4 + 6 + N + 1 frames, 0 lost | 0 late, 0 lost (worst 20 frames at N = 16) | bench `+test=lane_spacing` and the directed lane runs | `3459d78`, `make signoff` on a clean checkout |
| Partition setup / hold, all modes and corners | 0 ps | +26.6 / +12.3 ps | sign-off of `smi_port-eco` | `3459d78`, `make signoff` on a clean checkout |
| Top setup / hold, all modes and corners | 0 ps | +49.8 / +1.5 ps | sign-off of `gipping_smi-eco` | `3459d78`, `make signoff` on a clean checkout |
| Flat setup / hold, whole tile, SS and FF | 0 ps | +34.5 / +5.9 ps (SS setup, FF hold) | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Partition views against flat timing | within 5 ps | 0.66 ps at SS, 0.36 ps at FF | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Tile CCLK insertion / skew at SS | 600 / 100 ps | 420.3 / 36.8 ps | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Tile RXCLK insertion / skew at SS | 350 / 80 ps | 122.2 / 8.4 ps | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Skew schedule (no offset) matched | within 20 ps | 20.0 ps (loop registers), 19.6 ps (top SRAM pin) | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Starting utilization, partition / top | 54% | 54.00% / 53.97% (frozen floorplans) | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Area the patch adds, final density of the partition | written estimate, 2% | +1.52% (+45.6 um2), 60.88% (release 1.0: 60.07%) | `make eco-checks` (`check-eco-area`) | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Outline, partition / die | 5,926.3 / 63,289 um2 | 5,926.2 / 63,288.7 um2 | sign-off `goals` | `3459d78`, `make signoff` on a clean checkout |
| Hold-buffer area, partition / top / tile | under 10% | 5.84% / 5.68% / 5.76% | `make eco-checks`, doc/hold_buffers.rst | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| SLVT share, partition / top | at most 25% | 3.82% / 12.58% (the top's own cells) | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| Supply-grid M4 heights (rule M4.W.3) | none | 0 / 0 | `make eco-checks` | `3459d78`, `make signoff` (`make eco-checks`) on a clean checkout |
| IR drop, partition / top | 1% / 2% | 0.63% / 1.83% | sign-off `ir` | `3459d78`, `make signoff` on a clean checkout |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 / 28 of 30, 17 of 20 | sign-off `mutants` | `3459d78`, `make signoff` on a clean checkout |
| Line and branch coverage | 90% | 99.0%, 99.1% / 99.3%, 99.3% | sign-off `coverage` | `3459d78`, `make signoff` on a clean checkout |

Closed: the specification, review table, protocol models (now with the lane
search), reference model, RTL, bench with mutants and coverage in CI,
constraints of both modes, both levels routed to GDS with their hand-off views
(`make handoff`), the DRC fault of the SRAM grids, partition views that agree
with flat timing, flat timing, the skew schedule and every other project
check, and the lane search's recovery at every IDLE spacing (design review V4,
L1, L3 to L5). Open: payloads that repeat lane markers on several lanes can
keep the search from recovering in a bounded time (design review V3 and L2,
`make eco-bench-lane-payload`, which fails); one partition mutant and five top mutants
survive with written arguments, not proofs, and the memory of failed offsets
has no run that fails without it (design review, section 3.1); and the items in [runs/runs.rst](runs/runs.rst)
section 3. A fresh clone of commit `a6c65f2` passes CI with an empty HOME
(`ci: 11 passed, 0 failed`, 18.9 minutes); the later commits change
documents, runs/signoff.csv and a comment in a sign-off configuration only.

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
- Hand-off: `make handoff` builds release 1.1's views into `build/handoff/`
  (manifest `release 1.1`), `make handoff-1.0` release 1.0's.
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
| `make ci` | the test command: function checks of both levels of release 1.1 (lock, design, bench, coverage, mutants on the patched RTL and bench), the partition's flow through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan target check, the init command check's failing case on both RTL forms, and the full-size lane runs with `ppm_fast` over six seeds |
| `make bench-verilator`, `make bench` | release 1.0's twelve bench runs in Verilator or in the simulator |
| `make eco-bench`, `make eco-bench-lane-search` | release 1.1's sign-off list in Verilator, and its lane runs at full size with `ppm_fast` over six seeds |
| `make eco-bench-lane-payload` | the marker payload runs, which fail (signoff/pending) |
| `make bench-lane-spacing` | the lane spacing run on release 1.0's search, which fails there |
| `make model` | the Murphi models of the link, the bank pipeline and the lane search; `make model-lane-search-released` shows the model failing on release 1.0's search |
| `make place-smi_port`, `make views-smi_port` | release 1.0's partition through placement, or through routing to its timing views |
| `make place-gipping_smi`, `make finish-gipping_smi` | release 1.0's top level through placement, or through routing |
| `make eco` | release 1.1: the lane search patch on release 1.0's routed partition, its views, and the top timed and merged with them (in `build/eco/`) |
| `make` (`make handoff`), `make handoff-1.0` | release 1.1's, or release 1.0's, hand-off views in `build/handoff/` or `build/handoff_1.0/` (GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC per mode and corner, skew schedule, manifest) |
| `make handoff-readback` | each hand-off folder read back in a fresh session per corner, failing on any unmatched object |
| `make eco-checks`, `make checks`, `make test-checks` | the project's own checks of the targets that sign-off does not measure, on release 1.1's or release 1.0's layouts, and each check's failing case |
| `make test-init-command`, `make eco-test-init-command` | the failing case of the init command's two-cycle check, on release 1.0's or 1.1's RTL |
| `make signoff` | release 1.0 built, the patch applied, the whole sign-off of both patched levels and `make eco-checks` |
| `make signoff-1.0` | the whole sign-off of release 1.0's layouts |
| `make runs-pictures`, `make eco-runs-pictures` | the layout pictures committed under `runs/` |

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
