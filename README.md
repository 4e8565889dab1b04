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

**Release 1.1 is the build of commit 5337b24, both revisions.** One whole
`make signoff` from a clean checkout of that commit (run `clean-9`, record
Run clean-9: Release 1.1), with `build/` linked to an empty folder and an
empty `HOME`, gives `SIGNOFF PASS` at both levels of the base revision
(`wla_simd`, `wla_top`) and of the ECO revision (`wla_simd_eco`,
`wla_top_eco`), the cell-area goals and `record` included, and every
project script passes on both revisions: the four-state check, the
chain-order check, the scan shift through every chain, flat timing of the
top with its four partitions at SS and FF, the targets and the ECO names.
`signoff run --release` gives `SIGNOFF PASS` at each of the four configurations on that run's databases, and
`make handoff` built every view. The commits after 5337b24 change only
documents and run records.

Release 1.1 recovers the hold buffers of release 1.0 at their cause
(records Hold Buffer Census and Run dev-1, Run clean-9: Release 1.1): scan
chains are stitched again after the clock tree in the tree's order, hold
is repaired to derived targets, the top's finishing stage repairs on the
extraction of its own routing, and the partition's timing views leave the
inputs' drivers out. The RTL is unchanged.

**Release 1.0 is the build of commit f8ecfca, both revisions** (run
`clean-5`, record Release 1.0), and stays the earlier release. It gave
`SIGNOFF PASS` at all four configurations, with the figures of that
record.

## Targets and results

The following table gives each target of the requirements against the
figures of run `clean-9` for both revisions, unless another run is named
(runs are recorded in `runs/`). Paths through the SRAMs rest on their
typical-only views and are estimates, as are the SRAMs' power and the drop
that follows from it.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.090 ns | +0.090 ns |
| Hold at FF, partition | slack >= 0 | +0.004 ns | +0.004 ns |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.059 ns | +0.065 ns |
| Hold at FF, top | slack >= 0 | +0.005 ns | +0.003 ns (`csr_wdata[19]`; `core_clk` +0.005 ns) |
| Flat timing, top with its partitions | slack >= 0 | setup +27.2 ps at SS, hold +5.2 ps at FF (+10.7 ps into the partitions, +8.0 ps from their outputs) | setup +26.8 ps, hold +3.3 ps (+10.4 ps, +7.3 ps) |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions from 5.9 ps before to 0.0 ps after the top at SS, 13.1 to 17.4 ps after it at FF | within 0.1 ps of the base |
| Slew, top | 320 ps | 246.4 ps | 253.2 ps |
| Slew, partition | 320 ps | 282 ps | 282 ps |
| Clock-pin slew, partition and top | 60 ps | 31.8 ps and 29.0 ps at TT | 31.8 ps and 31.0 ps |
| Clock insertion delay and skew, top | none given | 502.5 ps, 201.9 ps at SS | 502.9 ps, 201.9 ps |
| Port registers from the mean clock arrival, partition and top | 5% of the period (55.6 ps) | 29.3 ps and 43.9 ps at SS | 29.4 ps and 43.5 ps |
| Static IR drop, partition share | 1.5% | VDD 0.650%, VSS 0.756% | VDD 0.545%, VSS 0.594% |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.910% | VDD 0.903%, VSS 0.910% |
| Static IR drop, both levels | 3% per rail | VDD 1.554%, VSS 1.666% | VDD 1.448%, VSS 1.504% |
| Channels between partitions | at most 10 um | 4.32 um | 4.32 um |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass, `+test=junk_retire` among them | every run of the patched bench passes |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | 9 cycles |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | the same |
| ID lanes G | 8 to 16 | 16 | 16 |
| Partition cells | about 24,000 (estimate) | 14,221 synthesized, 18,197 placed (192 spare) | 14,326 synthesized, 18,290 placed |
| Top cells | about 15,000 (estimate) | 23,106 synthesized, 29,963 placed (192 spare) | 23,259 synthesized, 30,017 placed |
| Cell area, partition and top (goals of release 1.1) | at most 2,375 and 3,800 um2 | 2,323.7 and 3,657.9 um2 | 2,333.0 and 3,667.4 um2 |
| Hold buffers, partition and top (`scripts/hold_census.tcl`) | none given | 2,208 and 566 (release 1.0: 4,782 and 5,061) | 2,208 and 566 |
| Partition starting utilization | 46% | 46.1% (record `rtl-freeze`) | frozen |
| Partition outline | about 2:1 | 191.376 x 96.66 um (record `rtl-freeze`) | frozen |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 0% |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | the same |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| DRC, LVS, routing markers | none | none at either level (drc on the windows that `signoff` draws) | none |
| ECO cells added, partition and top | at most 150 each | \- | 98 and 99 |
| ECO cells moved, partition and top | under 1% of the start database's placed cells | \- | 0 and 0 |

### ECO revision

Both late changes are ECO scripts on the base revision's routed databases
(Archway-WLA Specification, section 14). In run `clean-9` the partition's
bank-group ECO adds 98 cells (95 gates, 3 flops, no hold buffer; 52 spare
gates reused), moves none and takes 666 s; the top carries both changes in
one script, which adds 99 cells (82 gates, 15 flops, 2 hold buffers; 19
spare gates reused), moves none and takes 1,784 s beside the top's
sign-off. The two hold buffers sit on the scan link from descriptor bit
116, whose register the ECO moves to another clock gate (Archway-WLA
Specification, section 14.3.5). Each ECO sign-off proves equivalence to
the patched RTL and passes its `[frozen]` table against the base
revision's routed database (ports, pins, pin order, outline, clock tree
and placement, with the listed exceptions) and its goals on `cells_added`
and `cells_moved`. The scan shift runs through the extended chains (2,379
and 12,209 flops).

### Release 1.1 against release 1.0

| Figure | Release 1.0 (`clean-5`) | Release 1.1 (`clean-9`) | Limit or goal |
|---|---|---|---|
| Partition hold buffers, placed cells, cell area | 4,782; 20,762; 2,509.9 um2 | 2,208; 18,197; 2,323.7 um2 | 2,375 um2 |
| Top hold buffers, placed cells, cell area | 5,061; 34,704; 4,006.5 um2 | 566; 29,963; 3,657.9 um2 | 3,800 um2 |
| Hold buffers on scan inputs, partition and top | 2,848 and 3,638 | 53 and 26 | |
| Partition setup SS, hold FF | +84.8, +11.6 ps | +90.2, +4.1 ps | >= 0 |
| Top setup SS, hold FF | +23.0, +6.7 ps | +58.7, +5.2 ps | >= 0 |
| Top worst slew | 319.9 ps | 246.4 ps | 320 ps |
| Flat setup SS, hold FF | +5.0, +6.7 ps | +27.2, +5.2 ps | >= 0 |
| Top skew, port skew at SS | 146.2, 15.3 ps | 201.9, 43.9 ps | port skew 55.6 ps |
| Logic power, partition and top (clock, sequential, combinational, leakage) | 6.54 and 5.61 mW | 6.42 and 5.65 mW | |

Release 1.0's figures are those of run `clean-5r`, its rebuild, which gave
the same base figures as `clean-5`. The record Run clean-9: Release 1.1
gives the level-by-level table, both revisions included.

### Open at release 1.1

- Thin margins (Archway-WLA Specification, section 13.2): hold at FF is
  +4.1 ps in the partition and +5.2 ps at the top (+3.3 ps on the ECO
  top's `csr_wdata[19]` input), against the 5 ps that the flow repairs to
  on routed wires; the partition's last round repairs on estimated nets,
  which leaves it 0.9 ps short of that target. The top's port registers
  lie 43.9 ps from the mean clock arrival against 55.6 ps.
- The top's finishing rounds each stop once on a scan-enable pin of
  `u_select` (DRT-1231) and finish in a fresh session from the stopped
  database; the cause of the stop has not been found.
- The ECO top's database does not resolve the names of the new fence
  synchronizers' nets when its flow SPEF is read (STA-1650, 625 entries),
  so the flow's own timing of the ECO top and the hold census read those
  nets without wire parasitics; sign-off extracts afresh and is not
  affected (record Run clean-8, section 5).
- The ECO top's census of release 1.0 fails on five chain ends that
  neither mode times, so release 1.0's ECO top has no hold-buffer count.
- Drc is judged on the windows that `signoff` draws, not the whole layout.
- Detailed routing of the ECO scripts is not repeatable to the marker
  between machines or thread counts (record Release 1.0, section 4); it
  repeated between runs `eco-3` and `clean-9`.
- Four mutant survivors are argued, not proved (records Mutant Survivors
  Answered and Survivors Rechecked).
- `lock` is not applicable in a build's clean clone, which has no locked
  limits beside it; `signoff lock` in the working repository gives `LOCK
  PASS`.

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
the reset-domain check of both revisions (`make reset-check`, with its copy
that must fail), the listed bench misses (`make bench-misses`, below), the bench, coverage and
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
own scripts: the four-state check, the reset-domain check, the scan shift
through every chain of the routed netlists, flat timing of the top with its four partitions at SS and
FF (`scripts/flat_timing.tcl`), the targets that `signoff` does not measure
(`scripts/check_targets.py`) and the ECO names of review item R6
(`scripts/check_names.tcl`). Each script is also run on a damaged input that
it must fail. It then applies the ECO patches of `eco/` to a copy of the
sources, runs both ECO scripts on the base revision's routed databases,
signs off the ECO revision at both levels (`signoff/wla_simd_eco.toml`,
`signoff/wla_top_eco.toml`), runs the same scripts on it (`make
checks-eco`), and writes the hand-off views. Only `SIGNOFF PASS` at every
level with every script passing is sign-off.

Run `clean-9` (record Run clean-9: Release 1.1) ran it from a clean
checkout of 5337b24 in 4 h 30 min, with the release runs of the four
configurations beside it. Run `clean-5` (record Release 1.0) ran it for
f8ecfca in 4 h 7 min.

    signoff run --release -j 7 --out build/release/LEVEL signoff/LEVEL.toml

This is the release run of one configuration (`wla_simd`, `wla_top`,
`wla_simd_eco`, `wla_top_eco`) on the databases that `make signoff` built.
Each needs its own `--out` folder, since a run empties its folder. The
releases of runs `clean-5` and `clean-9` ran all four, and each gave
`SIGNOFF PASS`.

    make handoff

This writes, for each level of each revision, the GDS, netlist and SPEF,
the abstract LEF, Liberty at SS, TT and FF (each corner in an OpenROAD
session of its own), the SDC of each mode and the pin order into
`build/handoff/base/LEVEL` and `build/handoff/eco/LEVEL` (Archway-WLA
Integration Notes, section 2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers of SRAMs, clock gates and synchronizers, `simd/` the partition, `top/` the top level |
| `tb/` | Self-checking top-level testbench and the SRAM models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree, routing, the ECO scripts, hand-off views, per-level settings |
| `scripts/` | The project's own checks: floorplan, flat timing, targets that `signoff` does not measure, ECO names |
| `tests/` | Vectors, bad inputs for the floorplan check, the four-state check, the scan shift simulation and the listed bench misses |
| `eco/` | RTL and bench patches of the two ECOs, the script that applies them to a copy, and the generator of the ECO revision's allocation vectors |
| `signoff/` | Sign-off configuration of each level of both revisions, with the locked limits |
| `doc/` | Specification, interface datasheet, integration notes, design review |
| `runs/` | Table of runs and a record of each run that decided something |

`make place` builds both levels through placement, `make simd-final` and
`make top-final` to GDS, and `make simd-views` the partition's abstract and
timing views (from its routed database, one corner a session), which the top
reads.
