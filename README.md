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

Both levels pass their whole sign-off run (SIGNOFF PASS at `smi_port` and at
`gipping_smi`) from one `make signoff` on a clean checkout of commit
`20b9b46`, and `make checks` passes on the same layouts. The layouts are those
of commit `9ac00b8` (partition, and top layout v15, RTL of commit `55914fd`),
which every later commit rebuilds unchanged; the figures below come from
those runs unless the run named says otherwise. `signoff/pending` holds one
row of the project's own, the lane spacing run (below).
The design still has open functional items (below), so it is signed off
against the sign-off command and the project's checks, not free of known
faults.

| Target (the specification's) | Limit | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Tile rate | at least 99% | 99.76% | bench `+test=workload` | RTL `55914fd`, sign-off run at `20b9b46` |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` | RTL `55914fd`, sign-off run at `20b9b46` |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` | RTL `55914fd`, sign-off run at `20b9b46` |
| Partition setup / hold, all modes and corners | 0 ps | +25.3 / +11.7 ps | sign-off of `smi_port`, runs/closure_both_levels.rst | layouts `9ac00b8`, sign-off run at `20b9b46` |
| Top setup / hold, all modes and corners | 0 ps | +49.8 / +1.5 ps | sign-off of `gipping_smi`, runs/closure_both_levels.rst | layouts `9ac00b8`, sign-off run at `20b9b46` |
| Flat setup / hold, whole tile, SS and FF | 0 ps | +34.5 / +5.9 ps (SS setup, FF hold) | `make check-flat-timing` | layouts `9ac00b8`, checks run at `20b9b46` |
| Partition views against flat timing | within 5 ps | 0.66 ps at SS, 0.37 ps at FF | `make check-views` | layouts `9ac00b8`, checks run at `20b9b46` |
| Tile CCLK insertion / skew at SS | 600 / 100 ps | 420.3 / 36.8 ps | `make check-clocks` | layouts `9ac00b8`, checks run at `20b9b46` |
| Tile RXCLK insertion / skew at SS | 350 / 80 ps | 120.2 / 9.3 ps | `make check-clocks` | layouts `9ac00b8`, checks run at `20b9b46` |
| Skew schedule (no offset) matched | within 20 ps | 20.0 ps (top SRAM pin), 19.6 ps (loop registers) | `make check-skew-schedule` | layouts `9ac00b8`, checks run at `20b9b46` |
| Starting utilization, partition / top | 54% | 54.00% / 53.97% | `make check-utilization` | layouts `9ac00b8`, checks run at `20b9b46` |
| Outline, partition / die | 5,926.3 / 63,289 um2 | 5,926.2 / 63,288.7 um2 | sign-off `goals` | layouts `9ac00b8`, sign-off run at `20b9b46` |
| Hold-buffer area, partition / top / tile | under 10% | 5.83% / 5.68% / 5.75% | `make check-hold-buffers`, doc/hold_buffers.rst | layouts `9ac00b8`, checks run at `20b9b46` |
| SLVT share, partition / top | at most 25% | 3.96% / 12.58% (the top's own cells) | `make check-slvt` | layouts `9ac00b8`, checks run at `20b9b46` |
| Supply-grid M4 heights (rule M4.W.3) | none | 0 / 0 | `make check-grid-vias` | layouts `9ac00b8`, checks run at `20b9b46` |
| IR drop, partition / top | 1% / 2% | 0.63% / 1.83% | sign-off `ir` | layouts `9ac00b8`, sign-off run at `20b9b46` |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 / 29 of 30, 19 of 20 | sign-off `mutants` | RTL `55914fd`, sign-off run at `20b9b46` |
| Line and branch coverage | 90% | 98.9%, 98.4% / 99.1%, 98.8% | sign-off `coverage` | RTL `55914fd`, sign-off run at `20b9b46` |

Closed: the specification, review table, protocol models, reference model,
RTL (frozen at commit 60d3086, with one change since for a timing report),
bench of twelve runs with mutants and coverage in CI, constraints of both
modes, both levels routed to GDS with their hand-off views (`make handoff`),
the DRC fault of the SRAM grids (rule M4.W.3, counted to zero in both
databases), partition views that agree with flat timing, flat timing, the
skew schedule and every other project check (`make checks`). Open: the lane
search can fail to recover under payloads that repeat a lane marker and with
an IDLE every 4, 7 or 8 frames (design review V3 and V4), three partition
mutants and two top mutants survive with written arguments, not proofs, and
the items in [runs/runs.rst](runs/runs.rst) section 3. The bench run
`lane_spacing` (`make bench-lane-spacing`, outside sign-off's twelve runs)
reproduces V4 and fails. A candidate change of the search
(`patches/lane_order.patch`, [runs/lane_spacing.rst](runs/lane_spacing.rst))
passes it and the twelve runs, but in a trial layout it raised the
partition's starting utilization to 55.17% at the frozen outline and missed
the skew schedule, so it is not applied. A fresh clone of commit `63fe339`
passes CI with an empty HOME (`ci: 10 passed, 0 failed`, 14 minutes), and
`make checks` passes in the clean checkout of commit `20b9b46`.

## Release 1.0

Release 1.0 is commit `feba352`, tagged `v1.0`. It ships the layouts of
commit `9ac00b8`, which it rebuilds unchanged, and the figures above come
from them. Later commits add the lane spacing run, the candidate change of
the search as a patch, and a partition floorplan that holds the frozen
outline by setting, and leave the RTL, constraints and layouts as released
(the partition rebuilds the same DEF, netlist, parasitics and views).

- Signed off: both levels pass sign-off with the release bars
  (`signoff run --release`), SIGNOFF PASS at `smi_port` with 28 checks and
  at `gipping_smi` with 29, in a clean clone of commit `b54d9c1` with no stage
  rebuilt ([runs/release_1.0.rst](runs/release_1.0.rst)). `make signoff` on a
  clean checkout of `feba352` gave the same verdicts and figures, `make
  handoff-readback` passed there, `make checks` passes on the same layouts,
  and `signoff/pending` was empty at the tag.
- Hand-off: `make handoff` builds both levels' views into `build/handoff/`
  (doc/integration.rst section 5), with the skew schedule, the hold-buffer
  report and the integration notes in the tile's folder.
- Open: the lane search does not recover in a bounded time under payloads
  that repeat a lane marker, nor with an IDLE every 4, 7 or 8 frames (design
  review V3 and V4, interface specification section 4.3). Five mutants
  survive with written arguments. The top's hold margin at FF is +1.5 ps on
  the write data of a counter SRAM whose view is typical only. The rest is in
  runs/runs.rst section 3. The tile is therefore signed off against the
  sign-off command and the project's checks, with these functional faults
  known.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the partition's flow through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan target check, the init command check's failing case, and the bench with the candidate lane search change |
| `make bench-verilator`, `make bench` | the twelve bench runs in Verilator or in the simulator |
| `make bench-lane-spacing`, `make bench-lane-spacing-patched` | the lane alignment run at short IDLE spacings (outside sign-off; it fails on the present search), on the RTL or on a copy with `patches/lane_order.patch` and the twelve runs |
| `make model` | the Murphi models of the link and the bank pipeline (outside CI) |
| `make place-smi_port`, `make views-smi_port` | the partition through placement, or through routing to its timing views |
| `make place-gipping_smi`, `make finish-gipping_smi` | the top level through placement, or through routing |
| `make` (`make handoff`) | both levels to GDS and their hand-off views in `build/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlist, plain SDC per mode and corner, skew schedule, manifest) |
| `make handoff-readback` | each hand-off folder read back in a fresh session per corner, failing on any unmatched object |
| `make checks`, `make test-checks` | the project's own checks of the targets that sign-off does not measure, and each check's failing case |
| `make test-init-command` | the failing case of the init command's two-cycle check in the bench |
| `make signoff` | both levels to GDS and the whole sign-off |
| `make runs-pictures` | the layout pictures committed under `runs/` |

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
- runs/: the table of runs and a record of each run that decided something
