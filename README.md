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

**Release 1.0 is the build of commit f8ecfca, both revisions.** One whole
`make signoff` from a clean checkout of that commit (run `clean-5`, record
Release 1.0) gives `SIGNOFF PASS` at both levels of the base revision
(`wla_simd`, `wla_top`) and of the ECO revision (`wla_simd_eco`,
`wla_top_eco`), and every project script passes on both revisions: the
four-state check, the scan shift through every chain, flat timing of the
top with its four partitions at SS and FF, the targets and the ECO names.
`signoff run --release` gives `SIGNOFF PASS` at each of the four
configurations on that run's databases, and `make handoff` built every view.
The flow has changed since f8ecfca on the way to release 1.1, which is
not made yet (see "Toward release 1.1" below). What is open at release
1.0 is listed under "Open at release 1.0" below.

## Targets and results

The following table gives each target of the requirements against the
figures of run `clean-5` for both revisions, unless another run is named
(runs are recorded in `runs/`). Paths through the SRAMs rest on their
typical-only views and are estimates, as are the SRAMs' power and the drop
that follows from it.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.085 ns | +0.085 ns |
| Hold at FF, partition | slack >= 0 | +0.012 ns | +0.011 ns |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.023 ns | +0.023 ns |
| Hold at FF, top | slack >= 0 | +0.007 ns | +0.007 ns |
| Flat timing, top with its partitions | slack >= 0 | setup +5.0 ps at SS, hold +6.7 ps at FF (+19.7 ps from the partitions' outputs) | setup +5.5 ps, hold +7.2 ps (+19.6 ps) |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions from 5.2 ps before to 6.9 ps after the top at SS, 6.9 to 16.5 ps after it at FF | the same |
| Slew, top | 320 ps | 319.9 ps, at the far end of one 160 um net (record Clean Builds of Revision B) | 319.9 ps |
| Slew, partition | 320 ps | 287 ps | 287 ps |
| Clock-pin slew, partition and top | 60 ps | 28.8 ps and 34.3 ps at TT | 28.8 ps and 34.3 ps |
| Clock insertion delay and skew, top | none given | 506 ps, 146 ps at SS | 506 ps, 146 ps |
| Port registers from the mean clock arrival, partition | 5% of the period (55.6 ps) | 18.0 ps at SS | 18.0 ps |
| Static IR drop, partition share | 1.5% | VDD 0.655%, VSS 0.769% | VDD 0.537%, VSS 0.590% |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.984% | VDD 0.903%, VSS 0.963% |
| Static IR drop, both levels | 3% per rail | VDD 1.558%, VSS 1.754% | VDD 1.440%, VSS 1.553% |
| Channels between partitions | at most 10 um | 4.32 um | 4.32 um |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass, `+test=junk_retire` among them | every run of the patched bench passes |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | 9 cycles |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | the same |
| ID lanes G | 8 to 16 | 16 | 16 |
| Partition cells | about 24,000 (estimate) | 14,221 synthesized, 20,762 placed (192 spare) | 14,326 synthesized, 20,859 placed |
| Top cells | about 15,000 (estimate) | 23,106 synthesized, 34,704 placed (192 spare) | 23,259 synthesized, 34,781 placed |
| Partition starting utilization | 46% | 46.1% (record `rtl-freeze`) | frozen |
| Partition outline | about 2:1 | 191.376 x 96.66 um (record `rtl-freeze`) | frozen |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 0% |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | the same |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| DRC, LVS, routing markers | none | none at either level (drc on the windows that `signoff` draws) | none |
| ECO cells added, partition and top | at most 150 each | \- | 102 and 122 |
| ECO cells moved, partition and top | under 1% (207 and 343) | \- | 0 and 0 |

### ECO revision

Both late changes are ECO scripts on the base revision's routed databases
(Archway-WLA Specification, section 14). In run `clean-5` the partition's
bank-group ECO adds 102 cells (95 gates, 3 flops, 4 hold buffers; 52 spare
gates reused), moves none and takes 576 s; the top carries both changes in
one script, which adds 122 cells (83 gates, 15 flops, 24 hold buffers; 18
spare gates reused), moves none and takes 1,067 s (both beside other runs).
Each ECO sign-off proves equivalence to the patched RTL and passes its
`[frozen]` table against the base revision's routed database (ports, pins,
pin order, outline, clock tree and placement, with the listed exceptions)
and its goals on `cells_added` and `cells_moved`. The scan shift runs
through the extended chains (2,379 and 12,209 flops).

### Open at release 1.0

- Margins that an ECO or a metal-only change could use up (Archway-WLA
  Specification, section 13.2): the top's worst slew passes by 0.1 ps on
  one 160 um net (`work_waves[0]`), flat setup at SS passes by 5.0 ps on
  the partitions' retire inputs, and hold at FF at the top by 6.7 ps.
- The flow's last hold repair at the top runs after the last clock
  balance on estimated parasitics that new nets lack (EST-0027), and about
  15 ps are lost between its target and the final hold.
- Drc is judged on the windows that `signoff` draws, not the whole layout.
- The ECO top's detailed routing is not repeatable to the marker between
  runs (record Release 1.0, section 4).
- Four mutant survivors are argued, not proved (records Mutant Survivors
  Answered and Survivors Rechecked).

### Toward release 1.1

Release 1.0 stays the build of commit f8ecfca; release 1.1 is not made.
Its goals are at most 2,375 um2 of standard cells in the partition and
3,800 um2 at the top (record Hold Buffer Census and Run dev-1). Scan
chains are stitched again after the clock tree in the tree's order, hold
is repaired to derived targets (0 ps at the tree stage, 5 ps on routed
wires; Archway-WLA Specification, section 12.3), the finishing stage
repairs in two rounds, the second on the extraction of the first round's
routing, and clock delay stages stand beside their driver.

Run `clean-7` (commit a345e37, a clean build) met both area goals and
failed flat hold at FF by 8.2 ps on paths into partition inputs. The
cause was measured afterwards (record Runs clean-6 and clean-7, section
4): the partition's timing views counted the budget's input driver into
each input's hold arc, so the top read those paths 12.6 to 17.4 ps too
optimistically. Commit cb6fb31 writes the views without input drivers,
gives paths into the partitions 15 ps of hold uncertainty in the top's
flow, checks the ECO's spliced wiring against held nets (the ECO
partition of `clean-7` failed `routing` and `drc` on one such marker),
and runs the ECO scripts beside the top's build. Commit f6b7886 lets a
finishing round whose router stopped on a pin (DRT-1231) resume in a
fresh session, since the router run again in the stopped session kept
the markers of the stop.

Run `clean-8` (record Run clean-8) began as a clean `make signoff` of
cb6fb31, and was continued at f6b7886 from the top's route stage after
the top's first finishing round stopped, so it is not a release build:

| Figure | Release 1.0 | clean-7 | clean-8 | Limit or goal |
|---|---|---|---|---|
| Partition cells, area | 20,762; 2,509.9 um2 | 18,197; 2,323.7 um2 | 18,197; 2,323.7 um2 | 2,375 um2 |
| Partition sign-off | PASS | FAIL (`record`) | PASS, ECO revision PASS | |
| Top cells, area (flow's count in clean-8) | 34,704; 4,006.5 um2 | 30,427; 3,688.2 um2 | 29,963; 3,658 um2 | 3,800 um2 |
| Flat setup at SS | +5.0 ps | +17.3 ps | +27.2 ps | >= 0 |
| Flat hold at FF | +6.7 ps | **-8.2 ps** | +5.2 ps (+10.7 ps into the partitions) | >= 0 |

`SIGNOFF PASS wla_simd` and `SIGNOFF PASS wla_simd_eco` came with
`record` passing. `wla_top` passed every check but `record`, whose top row
still holds release 1.0's setup slack (+58.7 ps now, recorded +14.8 ps);
it has hold +5.2 ps at FF and 3,657.9 um2. Flat timing of `clean-8` was
run by hand on the top's sign-off netlist and parasitics and passed at SS
and FF. The ECO top's sign-off fails hold by 15.3 ps on one scan link,
`u_csr/desc_data[116]_reg` to `desc_data[118]_reg/SI`, whose cause has
not been looked at. Open: that miss, the top's record row, the project's
scripts on both revisions, the hand-off views and the release runs of
`clean-8`, which had not finished at the session's end; and the release
itself, which needs one clean `make signoff` of one commit.
`signoff/pending` is empty, since no release build stands to list against.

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
it must fail. It then applies the ECO patches of `eco/` to a copy of the
sources, runs both ECO scripts on the base revision's routed databases,
signs off the ECO revision at both levels (`signoff/wla_simd_eco.toml`,
`signoff/wla_top_eco.toml`), runs the same scripts on it (`make
checks-eco`), and writes the hand-off views. Only `SIGNOFF PASS` at every
level with every script passing is sign-off.

Run `clean-5` (record Release 1.0) ran it from a clean checkout of
f8ecfca in 4 h 7 min: 2 h 36 min for the base revision, with the
partition's sign-off beside the top's build, and 1 h 31 min for the ECO
revision and the hand-off.

    signoff run --release -j 7 --out build/release/LEVEL signoff/LEVEL.toml

This is the release run of one configuration (`wla_simd`, `wla_top`,
`wla_simd_eco`, `wla_top_eco`) on the databases that `make signoff` built.
Each needs its own `--out` folder, since a run empties its folder. The
release of run `clean-5` ran all four and each gave `SIGNOFF PASS`.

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
