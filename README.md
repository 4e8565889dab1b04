# Archway-WLA

Archway-WLA is the wave launch and resource allocator of one GPU shader core
with four wave32 SIMDs. The top level `wla_top` takes workgroup dispatches,
reads their kernel descriptors, queues them, allocates shared memory (LDS)
first-fit over 256 granules and assigns each workgroup to a SIMD. The
partition `wla_simd`, hardened once and placed four times along the top's
south edge, allocates vector registers first-fit over 64 segments, keeps 32
resident waves, drives the 160-bit launch port and writes every wave's thread,
workgroup and dispatch IDs into the SIMD register file over a credit-controlled
512-bit port. The block is built in ASAP7 for a 900 MHz core clock, with 35
SRAM macros.

![Top level after routing: four partitions along the south edge, the top's logic and SRAMs in the north band](runs/wla_top_final.png)

**Status: both levels signed off on revision A, with one known functional
defect.** The RTL is frozen (revision A, record `rtl-freeze`). Both levels
have been built from their RTL to GDS and give `SIGNOFF PASS`: the partition
in run `simd-route-2` and the top in run `top-route-3`, both recorded in
`runs/signoff.csv`. Flat timing of the top with its four partitions passes at
SS and FF, as do the project's other scripts, and `signoff/pending` is empty.
The bench run `+test=junk_retire` fails on revision A (below, under Test): a
retire of an empty slot in the cycle before that slot's launch, or in the
launch's own cycle, frees the new wave. Its RTL change is named in the record
`rtl-freeze` and needs a new build of both levels.

## Targets and results

The following table gives each target of the requirements against the
measured result and the run that gave it (runs are recorded in `runs/`).
Figures come from the commit that adds them to `runs/`. Paths through the
SRAMs rest on their typical-only views and are estimates, as are the SRAMs'
power and the drop that follows from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.072 ns | `simd-route-2` |
| Hold at FF, partition | slack >= 0 | +0.015 ns | `simd-route-2` |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.043 ns | `top-route-3` |
| Hold at FF, top | slack >= 0 | +0.005 ns | `top-route-3` |
| Flat timing, top with its partitions | slack >= 0 | setup +0.036 ns at SS, hold +0.005 ns at FF | `top-route-3` |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions 3 to 17 ps later than the top at SS, 11 to 22 ps at FF | `top-route-3` |
| Slew, top | 320 ps | 270 ps | `top-route-3` |
| Clock-pin slew, top | 60 ps | 34.1 ps at TT | `top-route-3` |
| Clock insertion delay and skew, top | none given | 454 ps, 104 ps at SS | `top-route-3` |
| Static IR drop, partition share | 1.5% | 1.497% | `simd-route-2` |
| Static IR drop, top share | 1.5% | VDD 1.437%, VSS 1.344% | `top-route-3` |
| Static IR drop, both levels | 3% per rail | VDD 2.934%, VSS 2.755% | `simd-route-2`, `top-route-3` |
| Channels between partitions | at most 10 um | 4.32 um | `top-route-3` |
| Bench runs on the RTL | every run passes | 11 of 11 sign-off runs pass; `+test=junk_retire` fails (miss, listed) | `top-route-3`, `mutants-2` |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | bench `+test=workload` |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | bench `+test=workload` |
| ID lanes G | 8 to 16 | 16 | bench `+test=workload` |
| Partition cells | about 24,000 (estimate) | 14,122 synthesized, 19,582 placed | `rtl-freeze`, `simd-route-2` |
| Top cells | about 15,000 (estimate) | 23,106 synthesized, 32,344 placed | `rtl-freeze`, `top-route-3` |
| Partition starting utilization | 46% | 46.1% | `rtl-freeze` |
| Partition outline | about 2:1 | 191.376 x 96.66 um | `rtl-freeze` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `simd-route-2`, `top-route-3` |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | `mutants-2` |
| Coverage, lines and branches | 90% | 100% at both levels | `mutants-2` |
| DRC, LVS, routing markers | none | none at either level (top: the deck on 253 of 1,264 windows) | `simd-route-2`, `top-route-3` |

## RTL freeze

The RTL of both levels was frozen at revision A (record `rtl-freeze`), with
14,122 cells and 6,497 um2 of SRAM in the partition, 23,106 cells and
2,005 um2 of SRAM in the top, and 46.1% starting utilization in the
partition's outline of 191.376 x 96.66 um. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test. The two late
changes are made as ECOs on the routed databases.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of the installed
OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`). The flow reads the kit's
files in place and copies none of them.

## Test

    make ci

This is what CI runs (`.ci/run`): the model self-tests, the four-state check,
the listed bench misses (`make bench-misses`, below), the bench, coverage and
mutants at both levels through `signoff`, synthesis of
both levels, the partition's flow through placement with the floorplan and
scan check (and its bad inputs, each of which must fail), and the early
sign-off of both levels. It takes about 15 minutes.

A bench run that fails on the present RTL is listed in `tests/misses/list`
with its message and cause, and stays out of the sign-off runs, which must all
pass for the mutants check. `make bench-misses` runs every listed miss and
fails when one passes or fails in another way, and it must refuse a list that
names a passing run. The list is empty on revision B: `+test=junk_retire`,
which failed on revision A, now passes and is one of the sign-off runs.

    make signoff

This rebuilds both levels from a clean checkout to GDS (partition, its
views, then the top), runs `signoff` on each level, and then the project's
own scripts: the four-state check, the scan shift through every chain of the
routed netlists, flat timing of the top with its four partitions at SS and
FF (`scripts/flat_timing.tcl`), the targets that `signoff` does not measure
(`scripts/check_targets.py`) and the ECO names of review item R6
(`scripts/check_names.tcl`). Each script is also run on a damaged input that
it must fail. It takes about four and a half hours. Only `SIGNOFF PASS` at
both levels with every script passing is sign-off. One whole run from a clean
checkout of the flow's present scripts built both levels byte-identical to
runs `simd-route-2` and `top-route-3` (record `top-route-3`, section 4). Its
top's sign-off failed only on two pending rows of that commit whose items
its results had closed (clocks, electrical), with the record still open. The
next commit removed those rows and recorded the top's figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers of SRAMs, clock gates and synchronizers, `simd/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, per-level settings |
| `scripts/` | The project's own checks: floorplan, flat timing, targets that `signoff` does not measure, ECO names |
| `tests/` | Vectors, bad inputs for the floorplan check, the four-state check, the scan shift simulation and the listed bench misses |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `doc/` | Specification, interface datasheet, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

`make place` builds both levels through placement, `make simd-final` and
`make top-final` to GDS, and `make simd-views` the partition's abstract and
timing views (from its routed database, one corner a session), which the top
reads.
