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

**Release 1.2 is the build of commit a685905** (run `clean-14`, record Run
clean-14: Release 1.2), whose RTL, constraints and flow are those of run
`clean-13` (commit 6d2d027) and whose layouts equal that run's. Its RTL is that
of run `clean-10` (commit 7bb8443), which mended two defects of the RTL of
releases 1.0 and 1.1 in both revisions: `avail_run` could count a release
that the search in flight had not seen (Archway-WLA Specification, section
6.4), and the register port's core access took the asynchronously falling
core reset (section 9). Run `clean-11` changed the flow around that RTL
(synthesis names the flops of arrays merged into wide words after their
elements; the top's flow times the partitions' inputs for setup with 65 ps
more uncertainty than the constraints). Run `clean-13` changes the top's
finishing rounds and its ECO script for the four items that run `clean-11`
left open: a far spare flop's leaf buffer is fed through repeaters, so that
no long wire hangs on a branch of the clock tree; the last clock balance
weighs the gap at FF as well as at SS; partition inputs that the hold
repair leaves under its target get buffers of their own; the ECO splice
carries a clock net's non-default rule; and the top's ECO script buffers
changed nets whose estimated slew nears the limit (Specification,
sections 12.2 and 14.3.5; record Run clean-13: Clock Feeds and Partition
Inputs).

One `make signoff SIGNOFF_FLAGS=--record` of 6d2d027 from a clean
checkout, with an empty `HOME` (run `clean-13`, record Run clean-13: Clock
Feeds and Partition Inputs), gave `SIGNOFF PASS` at all four
configurations and wrote the rows of `runs/signoff.csv`. One `make signoff
SIGNOFF_FLAGS=--release` of a685905, which carries those rows, from a
clean checkout with an empty `HOME` (run `clean-14`), gives `SIGNOFF PASS`
with the release bars at all four configurations: `wla_simd` (28 passed),
`wla_top` (29), `wla_simd_eco` (29) and `wla_top_eco` (30), `record`
included, with every figure of run `clean-13` but the RTL simulation's run time. Every
project script passes on both revisions, and each fails on its damaged
input, as it must: the four-state check, the reset-domain check, the chain
order, the scan shift through every chain, flat timing of the top with its
four partitions at SS and FF, the targets and the ECO names.
`signoff/pending` is empty.

**Release 1.1 is the build of commit 5337b24** (run `clean-9`, record Run
clean-9: Release 1.1), with both RTL defects above in it. **Release 1.0**
is the build of commit f8ecfca (run `clean-5`, record Release 1.0).

## Targets and results

The following table gives each target of the requirements against the
figures of run `clean-13` for both revisions, which run `clean-14`
(release 1.2) repeats to the last digit (runs are recorded in `runs/`). Paths through the SRAMs rest on their typical-only views and are
estimates, as are the SRAMs' power and the drop that follows from it.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.087 ns | +0.085 ns |
| Hold at FF, partition | slack >= 0 | +0.005 ns | +0.004 ns |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.052 ns | +0.043 ns |
| Hold at FF, top | slack >= 0 | +0.003 ns (`disp_data[0]` into `u_dispatch`) | +0.004 ns (`disp_data[0]` into `u_dispatch`) |
| Flat timing, top with its partitions | slack >= 0 | setup +40.2 ps at SS (`simd1_ret_slot[1]`); hold +3.7 ps at FF (`u_select/wg_data[170]_reg` into `u_simd1`) | setup +44.0 ps at SS; hold +2.4 ps at FF (`u_select/wg_data[170]_reg` into `u_simd1`) |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions from 21.5 ps before to 12.4 ps after the top at SS, 5.8 ps before to 22.8 ps after it at FF | partitions from 21.5 ps before to 12.4 ps after the top at SS, 5.9 ps before to 22.8 ps after it at FF |
| Slew, top | 320 ps | 249.3 ps | 303.6 ps (`spare_5_2/B`) |
| Slew, partition | 320 ps | 281.6 ps | 281.6 ps |
| Clock-pin slew, partition and top | 60 ps | 36.8 ps and 45.7 ps at TT | 36.9 ps and 47.8 ps at TT |
| Clock insertion delay and skew, top | none given | 503.8 ps, 202.1 ps at SS | 504.4 ps, 201.3 ps at SS |
| Port registers from the mean clock arrival, partition and top | 5% of the period (55.6 ps) | 22.5 ps and 31.6 ps at SS | 22.9 ps and 31.3 ps at SS |
| Static IR drop, partition share | 1.5% | VDD 0.681%, VSS 0.709% | VDD 0.611%, VSS 0.545% |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.911% | VDD 0.903%, VSS 0.910% |
| Static IR drop, both levels | 3% per rail | VDD 1.585%, VSS 1.620% | VDD 1.514%, VSS 1.455% |
| Channels between partitions | at most 10 um | 4.32 um | 4.32 um |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass at each level | every run of the patched bench passes |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | 9 cycles |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | the same |
| ID lanes G | 8 to 16 | 16 | 16 |
| Partition cells | about 24,000 (estimate) | 14,593 synthesized, 18,117 placed (192 spare) | 14,789 synthesized, 18,202 placed |
| Top cells | about 15,000 (estimate) | 23,108 synthesized, 30,473 placed (192 spare) | 23,261 synthesized, 30,531 placed |
| Cell area, partition and top (goals) | at most 2,375 and 3,800 um2 | 2,339.9 and 3,696.6 um2 | 2,348.7 and 3,706.6 um2 |
| Hold buffers, partition and top (`scripts/hold_census.tcl`) | none given | 1,825 in the partition (run `clean-10`, whose layout this run repeats); top not counted | not counted |
| Partition starting utilization | 46% | 46.3% (`scripts/check_targets.py`) | frozen |
| Partition outline | about 2:1 | 191.376 x 96.66 um (record `rtl-freeze`) | frozen |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 0% |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | top 97%, 90%; partition 97%, 100% |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| DRC, LVS, routing markers | none | none at either level (drc on the windows that `signoff` draws) | none at either level (drc on the windows that `signoff` draws) |
| ECO cells added, partition and top | at most 150 each | \- | 90; 102 at the top (72 gates, 15 flops, 5 hold buffers, 10 drive buffers) |
| ECO cells moved, partition and top | under 1% of the start database's placed cells (181 and 304) | \- | 0; 0 at the top |

### ECO revision

Both late changes are ECO scripts on the base revision's routed databases
(Archway-WLA Specification, section 14). In run `clean-13` the partition's
bank-group ECO repeats runs `clean-10` and `clean-11`: it adds 90 cells
(87 gates, 3 flops; 49 spare gates reused), moves none and passes its
sign-off, with its `[frozen]` table against the base revision's routed
database. The top carries both changes in one script. In run `clean-13` its script added 102
cells (72 gates, 15 flops, 5 hold buffers and 10 drive buffers on the
fence synchronizers' nets; 28 spare gates reused), removed 44 dead gates
and moved no start cell, and its routing session routed clean in its fifth
round. The ECO top passes its sign-off with setup +43.3 ps at SS and hold
+3.5 ps at FF (record Run clean-13: Clock Feeds and Partition Inputs,
section 3). Every ECO script and patch in the tree (`eco/`, `flow/eco*.tcl`,
`flow/eco*.py`) runs in `make signoff` on the current base databases;
none is kept that the current layout no longer needs.

### Run clean-13 against run clean-11

| Figure (top) | Run `clean-11` | Run `clean-13` | Limit |
|---|---|---|---|
| Setup SS, hold FF | +51.7, **-18.8** ps | +52.4, +3.4 ps | >= 0 |
| Flat setup SS, hold FF | +42.7, **-9.6** ps | +40.2, +3.7 ps | >= 0 |
| Worst slew | **381.8** ps | 249.3 ps | 320 ps |
| Port skew at SS | **66.2** ps | 31.6 ps | 55.6 ps |
| Placed cells, cell area | 30,471; 3,694.9 um2 | 30,473; 3,696.6 um2 | 3,800 um2 |
| ECO top | not built | built; `SIGNOFF PASS` | |

The partitions of both runs are the same layout, and so is the top up to
its route stage; the finishing rounds differ (record Run clean-13, section
1).

### Open

- Hold at FF keeps little margin: +3.4 ps at the top (`disp_data[0]`, an
  input with the budget's 0 ps of minimum delay), +3.7 ps in flat timing
  (+2.4 ps in the ECO revision, `u_select/wg_data[170]_reg` into
  `u_simd1`), against a repair target of 5 ps. The ECO partition's hold at
  FF is +4.2 ps. The ECO top's worst slew is 303.6 ps (`spare_5_2/B`),
  within 6% of the 320 ps limit, on a net of the start database that the
  ECO extends to a spare gate; the ECO's drive buffers judge only the
  output nets of its new and reused cells.
- The partitions' registers lie 21.5 ps before to 12.4 ps after the top's
  at SS in flat timing: their four clock pins came 33 ps apart on the
  top's routed wires (288.6 to 321.9 ps at SS in run `clean-11`, whose
  route stage this run repeats), and the flow balances their mean against
  the top's registers, not each pin.
- A finishing round balances the trees only where the gap at SS is over
  8 ps, and then weighs FF; a gap at FF alone does not start a balance.
- In the ECO top's routing session, a held net with a non-default rule is
  held at the layer's default width, narrower than its drawn wire; the
  splice check against the held wiring stands in for the difference.
- `signoff`'s routing check notes that it judged nets with a non-default
  rule by the LEF's spacing, not by that rule's, at every level.
- The top's layout moved a long way with each change of flop names or
  margins in run `clean-11` (record Run clean-11, section 1.3): its result
  is not stable against small changes of its inputs.
- In run `clean-10` the top's finishing rounds stopped on a pin
  (DRT-1231) and finished in a fresh session from the stopped database;
  in runs `clean-11` and `clean-13` they did not. The cause of the stop
  has not been found.
- The ECO top's database does not resolve the names of the new fence
  synchronizers' nets when its flow SPEF is read (STA-1650), so the flow's
  own timing of the ECO top reads those nets without wire parasitics;
  sign-off extracts afresh and is not affected (record Run clean-8,
  section 5). The ECO script judges their slew on placement estimates.
- `repair_timing -hold` left one partition input untouched in run
  `clean-11` without saying why (record Run clean-13, section 1.3); the
  flow's own mend stands in, and the cause inside the repair is not known.
- No simulation of the project shows the reset defect; the reset-domain
  check stands in for a test of it (record Run clean-10: Mended RTL Laid
  Out, section 1.2).
- Drc is judged on the windows that `signoff` draws, not the whole layout.
- Detailed routing of the ECO scripts is not repeatable to the marker
  between machines or thread counts (record Release 1.0, section 4); the
  ECO top's routing session needed five rounds, releasing held nets after rounds 2 to 4 and one after the first splice in this run.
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
`runs/signoff.csv`, which are then committed. Run `clean-13` ran it from a
clean checkout of 6d2d027 in 3 h 58 min, run `clean-11` from 2f11443 in
2 h 57 min, and run `clean-10` from 7bb8443 in 3 h 43 min. Run `clean-9` (record Run
clean-9: Release 1.1) ran `make signoff` for 5337b24 in 4 h 30 min, and run
`clean-5` (record Release 1.0) for f8ecfca in 4 h 7 min.

`make signoff SIGNOFF_FLAGS=--release` runs each of the four sign-offs
with the release bars, with nothing open. Run `clean-14` (record Run
clean-14: Release 1.2) ran it from a clean checkout of a685905 in
3 h 54 min.

    signoff run --release -j 7 --out build/release/LEVEL signoff/LEVEL.toml

This is the release run of one configuration (`wla_simd`, `wla_top`,
`wla_simd_eco`, `wla_top_eco`) on the databases that `make signoff` built.
Each needs its own `--out` folder, since a run empties its folder. The
releases of runs `clean-5` and `clean-9` ran all four, and each gave
`SIGNOFF PASS`; run `clean-10` ran the two partitions, which passed. Run
`clean-11` ran none, since no top passed, and none has been made of run
`clean-13`; run `clean-14` made its release runs as the make's own
sign-offs.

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
