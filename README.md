# Gipping-SMI

Gipping-SMI is the four-port serial memory interface and atomic-counter tile
of a network lookup memory chip, in ASAP7 at 937.5 MHz. A switch ASIC sends
READ, WRITE and INC requests over four SerDes links. Each port partition
(`smi_port`, hardened once and placed four times) deskews its four lanes,
checks CRC and sequence, queues the requests and returns the responses in
request order with go-back-N replay. The top level (`gipping_smi`) holds the
request and response crossbars, eight banks of 512 counters of 57 bits with
SEC-DED in sixteen 256x64 SRAMs, and the AHB-Lite register block.

![Top level after its first routing](runs/gipping_smi_routed.png)

## Status

The design is **not signed off**. The partition `smi_port` passes its whole
sign-off run (SIGNOFF PASS, runs/signoff_smi_port.rst); the top level has been
routed once, misses setup, and has had no whole sign-off run. The figures come from the RTL of
commit `60d3086` unless the run named says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Tile rate | at least 99% | 99.76% | bench `+test=workload` |
| Request to response latency | at most 30 cycles | 20.8 cycles | bench `+test=latency` |
| Bank read, INC, forwarded INC rates | at least 99% | 100%, 100%, 100% | bench `+test=bank_rates` |
| Partition setup, all modes and corners | 0 ps | +24.3 ps | sign-off, runs/signoff_smi_port.rst |
| Partition hold, all modes and corners | 0 ps | +10.1 ps | sign-off, runs/signoff_smi_port.rst |
| Partition CCLK / RXCLK skew at SS | 100 / 80 ps | 9.9 / 9.1 ps | flow report of the routed partition |
| Partition starting utilization | 54% | 53.96% | `make check-utilization` |
| Partition hold-buffer area, SLVT share | under 10%, at most 25% | 6.1%, 7.2% | `make check-hold-buffers check-slvt` (RTL of b2c1f58) |
| Partition IR drop | 1% | passed | sign-off `ir` |
| Top setup at SS, placed | no worse than -53 ps | +52.1 ps | `make place-gipping_smi` |
| Top starting utilization, channels | 54%, at most 12 um | 53.92%, 10.85 um | `make check-utilization` |
| Top setup at SS / hold at FF, first routing | 0 ps | -146.8 / +2.7 ps | runs/route_gipping_smi_first.rst (RTL of b2c1f58) |
| Tile CCLK insertion / skew at SS, first routing | 600 / 100 ps | 470.1 / 101.6 ps | `make check-clocks` (RTL of b2c1f58) |
| Mutants caught, partition / top | 26 of 30, 14 of 20 | 28 / 29 of 30, 18 / 19 of 20 | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.1%, 98.8% | `signoff --only coverage` |

Closed: the specification, review table, protocol models, reference model,
RTL, bench with mutants and coverage in CI, constraints of both modes, both
levels placed within 5% of the period, and the partition signed off. Open: the top
level's timing closure and sign-off, and the items in
[runs/runs.rst](runs/runs.rst) section 3 and `signoff/pending`.

## Use

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
and the open tools OpenROAD, Yosys, Verilator and KLayout with the ASAP7
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of both levels (lock, design, bench, coverage, mutants), the partition's flow through global placement with its equivalence proof, the early constraint checks of both levels, and the floorplan and scan target check |
| `make bench-verilator`, `make bench` | the eleven bench runs in Verilator or in the simulator |
| `make model` | the Murphi models of the link and the bank pipeline (outside CI) |
| `make place-smi_port`, `make views-smi_port` | the partition through placement, or through routing to its timing views |
| `make place-gipping_smi`, `make finish-gipping_smi` | the top level through placement, or through routing |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | both levels to GDS and the whole sign-off |

`build/` holds every result and is never committed.

## Documents

- doc/interface.rst: the interface specification (frames, link protocol, operations, registers, ports)
- doc/plan.rst: the design plan (units, sizes, pipeline, clocks, floorplan, verification)
- doc/design_review.rst: the review table
- doc/models.rst: the protocol models
- doc/checks.rst: the project's own checks
- doc/integration.rst: integration notes
- runs/: the table of runs and a record of each run that decided something
