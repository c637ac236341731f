# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level, routed (layout v12)](runs/gipping_smi_routed.png)

## Status

The design is **not signed off**. The partition `smi_port` passes its whole
sign-off run (SIGNOFF PASS). The top level `gipping_smi` is routed with no
violation and meets setup and hold in its flow and at sign-off. Its whole
sign-off run passes 28 checks and fails one, drc (rule M4.W.3, now in
`signoff/pending`), and flat timing of the tile misses hold by 7.1 ps. The figures come from the layouts built
by `make` at commit `f6b9d78` (top layout v12, RTL of commit `55914fd`), which
commit `b79f6ce` rebuilds to the same netlists, DEF and parasitics, unless the
run named says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile rate | at least 99% | 99.76% | bench `+test=workload` |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` |
| Partition setup / hold, all modes and corners | 0 ps | +24.3 / +10.1 ps | sign-off, runs/signoff_smi_port.rst |
| Top setup / hold, all modes and corners | 0 ps | +35.1 / +5.6 ps | sign-off, runs/signoff_gipping_smi.rst |
| Flat setup at SS / hold at FF, whole tile | 0 ps | +10.1 / -7.1 ps (28 ends) | `make check-flat-timing` |
| Tile CCLK insertion / skew at SS | 600 / 100 ps | 419.5 / 66.9 ps | `make check-clocks` |
| Tile RXCLK insertion / skew at SS | 350 / 80 ps | 100.3 / 17.8 ps | `make check-clocks` |
| Scheduled offsets matched | within 20 ps | up to 43.5 ps off (SRAM clock pins) | `make check-skew-schedule` |
| Starting utilization, partition / top | 54% | 54.00% / 53.97% | `make check-utilization` |
| Outline, partition / die (frozen) | 75.168 x 78.84 / 354.618 x 178.47 um | held | doc/plan.rst section 8.4 |
| Hold-buffer area, partition / top | under 10% | 5.79% / 4.55% | `make check-hold-buffers` |
| SLVT share, partition / top | at most 25% | 3.97% / 14.17% (the top's own cells) | `make check-slvt` |
| IR drop, partition / top | 1% / 2% | 0.62% / 1.82% | sign-off `ir` |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 28 of 30 (18 of 20 control) / 29 of 30 (19 of 20) | sign-off `mutants` |
| Line and branch coverage | 90% | 98.9%, 98.4% / 99.1%, 98.8% | sign-off `coverage` |

Closed: the specification, review table, protocol models, reference model,
RTL (frozen at commit 60d3086, with one change since for a timing report),
bench with mutants and coverage in CI, constraints of both modes, both
levels routed to GDS with their hand-off views (`make handoff`), the
partition signed off, and every project check run on the routed tile. Open:
the top's DRC rule M4.W.3 (40 markers in the 130 windows checked), flat hold
at FF (-7.1 ps on 28 ends), the skew schedule's 20 ps match on the SRAM clock
pins and the forwarding-loop registers, and the items in
[runs/runs.rst](runs/runs.rst) section 3 and `signoff/pending`.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the partition's flow through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan target check, and the init command check's failing case |
| `make bench-verilator`, `make bench` | the eleven bench runs in Verilator or in the simulator |
| `make model` | the Murphi models of the link and the bank pipeline (outside CI) |
| `make place-smi_port`, `make views-smi_port` | the partition through placement, or through routing to its timing views |
| `make place-gipping_smi`, `make finish-gipping_smi` | the top level through placement, or through routing |
| `make` (`make handoff`) | both levels to GDS and their hand-off views in `build/handoff/` |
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
- runs/: the table of runs and a record of each run that decided something
