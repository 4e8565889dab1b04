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

**The current build is run `clean-10` of commit 7bb8443, both revisions,
and it is not signed off at the top.** Commit 7bb8443 mends two defects of
the RTL of releases 1.0 and 1.1 in both revisions: `avail_run` could count
a release that the search in flight had not seen, so a workgroup selected
on it could be admitted with a wave that has no legal start (Archway-WLA
Specification, section 6.4), and the register port's core access took the
asynchronously falling core reset, so a core reset just before an edge
could leave an acknowledged `DESC_COMMIT` partly written (section 9). One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout (record Run
clean-10: Mended RTL Laid Out) laid both revisions out again and gives
`SIGNOFF PASS` at both partitions (`wla_simd`, `wla_simd_eco`), whose
`signoff run --release` also passes against the rows it recorded. Both
tops (`wla_top`, `wla_top_eco`) pass every check but `rtl`, which pairs
seven registers of `wla_extent` wrongly (pending row `wla_top*:rtl:registers`,
a fault of the check itself, with the comparison of that record standing
in), and flat timing of the top with its partitions fails setup at SS by
19.7 ps on one port path (pending row `flat_timing`). Every other project
script passes on both revisions. The commits after 7bb8443 add the
recorded rows, the ECO top's goal on `cells_moved` for this run's
database, the pending rows, documents, run records and a bench comment.

**Release 1.1 is the build of commit 5337b24** (run `clean-9`, record Run
clean-9: Release 1.1) and stays the last signed-off release, with both
defects above in its RTL. **Release 1.0** is the build of commit f8ecfca
(run `clean-5`, record Release 1.0).

## Targets and results

The following table gives each target of the requirements against the
figures of run `clean-10` for both revisions (runs are recorded in
`runs/`). Paths through the SRAMs rest on their typical-only views and are
estimates, as are the SRAMs' power and the drop that follows from it.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.087 ns | +0.085 ns |
| Hold at FF, partition | slack >= 0 | +0.005 ns | +0.004 ns |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.028 ns | +0.028 ns |
| Hold at FF, top | slack >= 0 | +0.005 ns | +0.005 ns |
| Flat timing, top with its partitions | slack >= 0 | setup -19.7 ps at SS (`simd2_ret_slot[1]`, pending), hold +5.4 ps at FF (+14.0 ps into the partitions, +19.1 ps from them) | setup -20.7 ps (pending), hold passes |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions from 1.2 ps before to 7.0 ps after the top at SS, 13.2 to 17.8 ps after it at FF | within 0.4 ps of the base |
| Slew, top | 320 ps | 287.7 ps | 318.9 ps |
| Slew, partition | 320 ps | 281.6 ps | 281.6 ps |
| Clock-pin slew, partition and top | 60 ps | 36.8 ps and 43.8 ps at TT | 36.9 ps and 43.8 ps |
| Clock insertion delay and skew, top | none given | 502.3 ps, 156.3 ps at SS | 502.4 ps, 156.3 ps |
| Port registers from the mean clock arrival, partition and top | 5% of the period (55.6 ps) | 22.5 ps and 53.3 ps at SS | 22.9 ps and 53.2 ps |
| Static IR drop, partition share | 1.5% | VDD 0.681%, VSS 0.709% | VDD 0.611%, VSS 0.545% |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.911% | VDD 0.903%, VSS 0.910% |
| Static IR drop, both levels | 3% per rail | VDD 1.585%, VSS 1.620% | VDD 1.515%, VSS 1.455% |
| Channels between partitions | at most 10 um | 4.32 um | 4.32 um |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass at each level | every run of the patched bench passes |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | 9 cycles |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | the same |
| ID lanes G | 8 to 16 | 16 | 16 |
| Partition cells | about 24,000 (estimate) | 14,593 synthesized, 18,117 placed (192 spare) | 14,789 synthesized, 18,202 placed |
| Top cells | about 15,000 (estimate) | 23,108 synthesized, 30,890 placed (192 spare) | 23,261 synthesized, 30,946 placed |
| Cell area, partition and top (goals) | at most 2,375 and 3,800 um2 | 2,339.9 and 3,729.1 um2 | 2,348.7 and 3,738.6 um2 |
| Hold buffers, partition and top (`scripts/hold_census.tcl`) | none given | 1,825 and 993 | not counted |
| Partition starting utilization | 46% | 46.3% (`scripts/check_targets.py`) | frozen |
| Partition outline | about 2:1 | 191.376 x 96.66 um (record `rtl-freeze`) | frozen |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 0% |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | the same |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| DRC, LVS, routing markers | none | none at either level (drc on the windows that `signoff` draws) | none |
| ECO cells added, partition and top | at most 150 each | \- | 90 and 100 |
| ECO cells moved, partition and top | under 1% of the start database's placed cells (181 and 308) | \- | 0 and 0 |

### ECO revision

Both late changes are ECO scripts on the base revision's routed databases
(Archway-WLA Specification, section 14). In run `clean-10` the partition's
bank-group ECO adds 90 cells (87 gates, 3 flops, no hold buffer; 49 spare
gates reused), moves none and takes 941 s; the top carries both changes in
one script, which adds 100 cells (77 gates, 15 flops, 8 hold buffers; 23
spare gates reused), moves none and takes 1,351 s. Each ECO sign-off
proves equivalence to the patched RTL and passes its `[frozen]` table
against the base revision's routed database (ports, pins, pin order,
outline, clock tree and placement, with the listed exceptions) and its
goals on `cells_added` and `cells_moved`. The scan shift runs through the
extended chains.

### Run clean-10 against release 1.1

| Figure | Release 1.1 (`clean-9`) | Run `clean-10` | Limit or goal |
|---|---|---|---|
| Partition synthesized and placed cells, cell area | 14,221; 18,197; 2,323.7 um2 | 14,593; 18,117; 2,339.9 um2 | 2,375 um2 |
| Top synthesized and placed cells, cell area | 23,106; 29,963; 3,657.9 um2 | 23,108; 30,890; 3,729.1 um2 | 3,800 um2 |
| Partition setup SS, hold FF | +90.2, +4.1 ps | +87.4, +5.4 ps | >= 0 |
| Top setup SS, hold FF | +58.7, +5.2 ps | +27.9, +5.4 ps | >= 0 |
| Flat setup SS, hold FF | +27.2, +5.2 ps | -19.7, +5.4 ps | >= 0 |
| Top port skew at SS | 43.9 ps | 53.3 ps | 55.6 ps |
| Hold buffers, partition and top | 2,208 and 566 | 1,825 and 993 | |

The partition's growth is the 64 flops of `search_release_q` and their
logic. The top's RTL gained one register, but its layout moved, with less
setup margin, more port skew and hold buffers on the port feeds to the
partitions (record Run clean-10: Mended RTL Laid Out, sections 3 and 6).

### Open

- `wla_top*:rtl:registers`: the top's `rtl` check pairs RTL
  `u_extent.live_q[1]` and `last_wave_q[1]` with the wrong netlist
  registers. The same `wla_extent` netlist module against the same RTL
  passes the check in release 1.1's top and fails in this one, and `equiv`
  and `gatesim` pass (record Run clean-10: Mended RTL Laid Out, section 4).
- `flat_timing`: setup at SS fails by 19.7 ps (ECO revision 20.7 ps) from
  `simd2_ret_slot[1]` into `u_simd2`, through four hold buffers that the
  top's repair added against the partition's timing view; the path keeps
  +50.3 ps of hold at FF in the flat run. Not yet repaired.
- Thin margins: the top's port registers lie 53.3 ps from the mean clock
  arrival against 55.6 ps, and its setup margin is +27.9 ps. The ECO
  partition's hold at FF is +4.2 ps, under the 5 ps that the flow repairs
  to; the partition's last round repairs on estimated nets.
- The top's finishing rounds stop on a pin (DRT-1231) and finish in a
  fresh session from the stopped database; the cause of the stop has not
  been found.
- The ECO top's database does not resolve the names of the new fence
  synchronizers' nets when its flow SPEF is read (STA-1650), so the flow's
  own timing of the ECO top reads those nets without wire parasitics;
  sign-off extracts afresh and is not affected (record Run clean-8,
  section 5).
- No simulation of the project shows the reset defect; the reset-domain
  check stands in for a test of it (record Run clean-10: Mended RTL Laid
  Out, section 1.2).
- Drc is judged on the windows that `signoff` draws, not the whole layout.
- Detailed routing of the ECO scripts is not repeatable to the marker
  between machines or thread counts (record Release 1.0, section 4).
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

After a change that moves the recorded figures, `make signoff
SIGNOFF_FLAGS=--record` signs off with `--record` and rewrites the rows of
`runs/signoff.csv`, which are then committed. Run `clean-10` ran it from a
clean checkout of 7bb8443 in 3 h 43 min. Run `clean-9` (record Run
clean-9: Release 1.1) ran `make signoff` for 5337b24 in 4 h 30 min, and run
`clean-5` (record Release 1.0) for f8ecfca in 4 h 7 min.

    signoff run --release -j 7 --out build/release/LEVEL signoff/LEVEL.toml

This is the release run of one configuration (`wla_simd`, `wla_top`,
`wla_simd_eco`, `wla_top_eco`) on the databases that `make signoff` built.
Each needs its own `--out` folder, since a run empties its folder. The
releases of runs `clean-5` and `clean-9` ran all four, and each gave
`SIGNOFF PASS`; run `clean-10` ran the two partitions, which passed.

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
