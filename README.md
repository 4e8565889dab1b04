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

![Top level after placement: four partitions along the south edge, the top's logic and SRAMs in the north band](runs/wla_top_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. The partition has been taken to GDS once as a trial, and its first
whole `signoff` run fails on routing and DRC markers that the router's own
check did not show, two shapes missing from the GDS, and 1.87% of static IR
drop on VSS against its 1.5% share (`simd-route-1`). The top has not been
routed yet.

## Targets and results

The following table gives each target of the requirements against the
measured result and the run that gave it (runs are recorded in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, placed, partition | 1.111 ns, WNS >= -0.055 ns | WNS +0.239 ns, TNS 0 | `simd-place-2` |
| Core clock, setup at SS, placed, top | 1.111 ns, WNS >= -0.055 ns | WNS +0.044 ns (-0.041 ns after trial route) | `top-place-1` |
| Core clock, setup at SS, routed partition (trial) | slack >= 0 | +0.114 ns | `simd-route-1` |
| Hold at FF, routed partition (trial) | slack >= 0 | +0.004 ns | `simd-route-1` |
| Static IR drop, partition share | 1.5% | 1.87% on VSS (miss) | `simd-route-1` |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | bench `+test=workload` |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | bench `+test=workload` |
| ID lanes G | 8 to 16 | 16 | bench `+test=workload` |
| Partition cells | about 24,000 (estimate) | 14,130 at G = 16, 13,396 at G = 8 | `synth-1` |
| Top cells | about 15,000 (estimate) | 23,062 | `synth-1` |
| Partition starting utilization | 46% | 46.1% (48.0% after placement) | `simd-place-2` |
| Partition outline | about 2:1 | 191.376 x 96.66 um | `simd-place-2` |
| Channels between partitions | at most 10 um | 4.32 um | `top-place-1` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | `synth-1` |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | `mutants-1` |
| Coverage, lines and branches | 90% | 100% at both levels | `mutants-1` |
| DRC, LVS, routing markers | none | partition: 7,823 DRC and 10,502 router markers, 2 shapes missing from the GDS (misses) | `simd-route-1` |
| Top level routed and signed off | every check of `signoff` | not run yet | |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3, with the ASAP7 platform of the installed
OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`). The flow reads the kit's
files in place and copies none of them.

## Test

    make ci

This is what CI runs (`.ci/run`): the model self-tests, the four-state check,
the bench, coverage and mutants at both levels through `signoff`, synthesis of
both levels, the partition's flow through placement with the floorplan and
scan check (and its bad inputs, each of which must fail), and the early
sign-off of both levels. It takes about 25 minutes on four cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers of SRAMs, clock gates and synchronizers, `simd/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, per-level settings |
| `scripts/` | Floorplan and scan check of the placed partition |
| `tests/` | Vectors, bad inputs for the floorplan check, the four-state check and the scan shift simulation |
| `signoff/` | Sign-off configuration of each level, with the locked limits |
| `doc/` | Specification, interface datasheet, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

`make place` builds both levels through placement, and `make signoff` builds
what exists of the flow and runs `signoff` on each level.
