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

**Status: both levels sign off on revision B, and flat timing of the two
levels does not yet pass.** Revision B of the frozen RTL adds the retire
guard that the bench run `+test=junk_retire` asked for (record
`rtl-freeze`). Both levels were rebuilt from it with spare cells and with
fixes for the figures that sat at their limits (record `revision-b`), and
give `SIGNOFF PASS`: the partition in run `simd-route-3` and the top in run
`top-route-4`, both recorded in `runs/signoff.csv`. Flat timing of the top
with its four partitions fails by 68.5 ps of setup at SS on the retire port
and 1.1 ps of hold at FF, with the partitions' registers clocked 75 to 85 ps
after the top's, and stands in `signoff/pending`. One whole `make signoff`
from a clean checkout of revision B has not been run yet. The design of both
ECOs and its review are in the specification, section 14.3, and their RTL
and bench patches in `eco/`.

## Targets and results

The following table gives each target of the requirements against the
measured result and the run that gave it (runs are recorded in `runs/`).
Figures come from the commit that adds them to `runs/`. Paths through the
SRAMs rest on their typical-only views and are estimates, as are the SRAMs'
power and the drop that follows from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.085 ns | `simd-route-3` |
| Hold at FF, partition | slack >= 0 | +0.008 ns | `simd-route-3` |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.015 ns | `top-route-4` |
| Hold at FF, top | slack >= 0 | +0.023 ns | `top-route-4` |
| Flat timing, top with its partitions | slack >= 0 | **missed**: setup -0.069 ns at SS (retire port), hold -0.001 ns at FF (pending) | `top-route-4` |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions 75 to 85 ps later than the top at SS, 57 to 65 ps at FF | `top-route-4` |
| Slew, top | 320 ps | 296 ps | `top-route-4` |
| Clock-pin slew, top | 60 ps | 35.9 ps at TT | `top-route-4` |
| Clock insertion delay and skew, top | none given | 432 ps, 144 ps at SS | `top-route-4` |
| Port registers from the mean clock arrival, partition | 5% of the period (55.6 ps) | 17.3 ps at SS | `simd-route-3` |
| Static IR drop, partition share | 1.5% | VDD 0.656%, VSS 0.790% | `simd-route-3` |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.911% | `top-route-4` |
| Static IR drop, both levels | 3% per rail | VDD 1.560%, VSS 1.701% | `simd-route-3`, `top-route-4` |
| Channels between partitions | at most 10 um | 4.32 um | `top-route-4` |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass, `+test=junk_retire` among them | `simd-route-3`, `top-route-4` |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | bench `+test=workload` |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | bench `+test=workload` |
| ID lanes G | 8 to 16 | 16 | bench `+test=workload` |
| Partition cells | about 24,000 (estimate) | 14,221 synthesized, 20,749 placed (192 spare) | `rtl-freeze`, `simd-route-3` |
| Top cells | about 15,000 (estimate) | 23,106 synthesized, 35,502 placed (192 spare) | `rtl-freeze`, `top-route-4` |
| Partition starting utilization | 46% | 46.1% | `rtl-freeze` |
| Partition outline | about 2:1 | 191.376 x 96.66 um | `rtl-freeze` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `simd-route-3`, `top-route-4` |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | `simd-route-3`, `top-route-4` |
| Coverage, lines and branches | 90% | 100% at both levels | `simd-route-3`, `top-route-4` |
| DRC, LVS, routing markers | none | none at either level (top: the deck on 253 of 1,264 windows) | `simd-route-3`, `top-route-4` |

## RTL freeze

The RTL of both levels was frozen at revision A (record `rtl-freeze`), with
14,122 cells and 6,497 um2 of SRAM in the partition, 23,106 cells and
2,005 um2 of SRAM in the top, and 46.1% starting utilization in the
partition's outline of 191.376 x 96.66 um. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test. Revision B adds the
retire guard of `wla_wave_table` (14,221 partition cells), with the bench run
`+test=junk_retire` as its reason, and is the base revision that ships. The
two late changes are made as ECOs on its routed databases.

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
it must fail. In runs `simd-route-3` and `top-route-4` the partition took 73 minutes
from placement to GDS, the top 197 minutes from its floorplan to GDS, and the
top's sign-off 62 minutes. Only `SIGNOFF PASS` at both levels with every script passing is sign-off. One whole run from a
clean checkout of revision A built both levels byte-identical to runs
`simd-route-2` and `top-route-3` (record `top-route-3`, section 4). For
revision B, runs `simd-route-3` and `top-route-4` were made stage by stage
with `make`, and the top was built from the partition's views before the
partition's last finishing rounds (record `revision-b`, section 3); no whole
run from a clean checkout has been made of it yet.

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
| `eco/` | RTL and bench patches of the two ECOs, the script that applies them to a copy, and the generator of the ECO revision's allocation vectors |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `doc/` | Specification, interface datasheet, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

`make place` builds both levels through placement, `make simd-final` and
`make top-final` to GDS, and `make simd-views` the partition's abstract and
timing views (from its routed database, one corner a session), which the top
reads.
