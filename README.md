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

**The current build is run `clean-11` of commit 2f11443, and it is not
signed off at the top.** Its RTL is that of run `clean-10` (commit 7bb8443),
which mended two defects of the RTL of releases 1.0 and 1.1 in both
revisions: `avail_run` could count a release that the search in flight had
not seen (Archway-WLA Specification, section 6.4), and the register port's
core access took the asynchronously falling core reset (section 9). Run
`clean-11` changes the flow for the two items that run `clean-10` left open:
synthesis names the flops of an array merged into wide words after their
elements, so that the top's `rtl` check, which failed on seven registers of
`wla_extent` in run `clean-10`, now passes (the cause was the netlist's
names, not the check); and the top's flow times the partitions' inputs for
setup with 65 ps more uncertainty than the constraints, so that flat setup
at SS, which failed by 19.7 ps, now passes with +42.7 ps (Specification,
sections 12.2 and 13).

One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (record Run
clean-11: Register Names and Flat Setup) gives `SIGNOFF PASS` at both
partitions (`wla_simd`, `wla_simd_eco`), whose layouts repeat run
`clean-10`'s to the figure. The top (`wla_top`) is a new layout and fails
three checks: hold at FF by 18.8 ps on the retire inputs into the
partitions, where the hold repair added no buffer under the wider setup
margin; slew on two leaf buffers of spare flops (381.8 ps against 320 ps);
and port skew (66.2 ps against 55.6 ps). Flat timing fails hold at FF by
9.6 ps. The ECO top (`wla_top_eco`) was not built: its script stopped on a
clock net with a non-default rule that its wiring splice does not carry.
Each miss is a row of `signoff/pending`. The commits after 2f11443 add the
recorded rows, the pending rows, the ECO top's goal on `cells_moved` for
this run's database, documents and run records.

**Release 1.1 is the build of commit 5337b24** (run `clean-9`, record Run
clean-9: Release 1.1) and stays the last signed-off release, with both
defects above in its RTL. **Release 1.0** is the build of commit f8ecfca
(run `clean-5`, record Release 1.0).

## Targets and results

The following table gives each target of the requirements against the
figures of run `clean-11` for both revisions (the ECO top has no figures,
since it was not built) (runs are recorded in
`runs/`). Paths through the SRAMs rest on their typical-only views and are
estimates, as are the SRAMs' power and the drop that follows from it.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.111 ns, slack >= 0 | +0.087 ns | +0.085 ns |
| Hold at FF, partition | slack >= 0 | +0.005 ns | +0.004 ns |
| Core clock, setup at SS, top | 1.111 ns, slack >= 0 | +0.052 ns | not built |
| Hold at FF, top | slack >= 0 | **-0.019 ns** (16 endpoints, retire inputs into the partitions; pending) | not built |
| Flat timing, top with its partitions | slack >= 0 | setup +42.7 ps at SS (+65.0 ps from the ports into the partitions); **hold -9.6 ps at FF** (`simd1_ret_slot[1]`, pending) | not run |
| Partition and top registers on one mean clock arrival (R11) | none given | partitions from 3.8 ps before to 29.7 ps after the top at SS, 5.1 to 33.4 ps after it at FF | not built |
| Slew, top | 320 ps | **381.8 ps** (`branch_flop_clock_buffer_3/A`, pending) | not built |
| Slew, partition | 320 ps | 281.6 ps | 281.6 ps |
| Clock-pin slew, partition and top | 60 ps | 36.8 ps and 45.7 ps at TT | 36.9 ps; top not built |
| Clock insertion delay and skew, top | none given | 501.7 ps, 163.9 ps at SS | not built |
| Port registers from the mean clock arrival, partition and top | 5% of the period (55.6 ps) | 22.5 ps and **66.2 ps** at SS (pending) | 22.9 ps; top not built |
| Static IR drop, partition share | 1.5% | VDD 0.681%, VSS 0.709% | VDD 0.611%, VSS 0.545% |
| Static IR drop, top share | 1.5% | VDD 0.904%, VSS 0.911% | not built |
| Static IR drop, both levels | 3% per rail | VDD 1.585%, VSS 1.620% | not built |
| Channels between partitions | at most 10 um | 4.32 um | not built |
| Bench runs on the RTL | every run passes | 12 of 12 sign-off runs pass at each level | every run of the patched bench passes |
| Launch latency, uncontended | at most 14 cycles | 9 cycles (7 without LDS) | 9 cycles |
| Wave issue, lane cycles per wave | 96 / G cycles a wave, G from 8 to 16 | 6 cycles a wave at G = 16 | the same |
| ID lanes G | 8 to 16 | 16 | 16 |
| Partition cells | about 24,000 (estimate) | 14,593 synthesized, 18,117 placed (192 spare) | 14,789 synthesized, 18,202 placed |
| Top cells | about 15,000 (estimate) | 23,108 synthesized, 30,471 placed (192 spare) | not built |
| Cell area, partition and top (goals) | at most 2,375 and 3,800 um2 | 2,339.9 and 3,694.9 um2 | 2,348.7 um2; top not built |
| Hold buffers, partition and top (`scripts/hold_census.tcl`) | none given | 1,825 in the partition (run `clean-10`, whose layout this run repeats); top not counted | not counted |
| Partition starting utilization | 46% | 46.3% (`scripts/check_targets.py`) | frozen |
| Partition outline | about 2:1 | 191.376 x 96.66 um (record `rtl-freeze`) | frozen |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 0% |
| Mutants caught (all, control) | 85%, 70% | top 97%, 90%; partition 97%, 100% | partition the same; top not run |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels |
| DRC, LVS, routing markers | none | none at either level (drc on the windows that `signoff` draws) | partition none; top not built |
| ECO cells added, partition and top | at most 150 each | \- | 90; top 107 placed, then its script stopped |
| ECO cells moved, partition and top | under 1% of the start database's placed cells (181 and 304) | \- | 0; top 0 placed, then its script stopped |

### ECO revision

Both late changes are ECO scripts on the base revision's routed databases
(Archway-WLA Specification, section 14). In run `clean-11` the partition's
bank-group ECO repeats run `clean-10`'s: it adds 90 cells (87 gates, 3
flops; 49 spare gates reused), moves none and passes its sign-off, with
its `[frozen]` table against the base revision's routed database. The
top carries both changes in one script. On this run's top it placed 107
cells (72 gates, 15 flops, 20 hold buffers; 28 spare gates reused),
removed 44 dead gates and moved no start cell, and then stopped in its
finishing step: the clock net `u_csr/g_desc_word[7].word_clk` of the new
top carries a non-default rule, which the splice of the ECO's wiring does
not carry. The ECO top has no database and no sign-off in this run (record
Run clean-11: Register Names and Flat Setup, section 4).

### Run clean-11 against run clean-10

| Figure (top) | Run `clean-10` | Run `clean-11` | Limit |
|---|---|---|---|
| `rtl` | fails 7 registers | passes | passes |
| Setup SS, hold FF | +27.9, +5.4 ps | +51.7, **-18.8** ps | >= 0 |
| Flat setup SS, hold FF | **-19.7**, +5.4 ps | +42.7, **-9.6** ps | >= 0 |
| Worst slew | 287.7 ps | **381.8** ps | 320 ps |
| Port skew at SS | 53.3 ps | **66.2** ps | 55.6 ps |
| Placed cells, cell area | 30,890; 3,729.1 um2 | 30,471; 3,694.9 um2 | 3,800 um2 |
| ECO top | built; passes every check but `rtl` | not built | |

The partitions of both runs are the same layout. The top's layout moved
with the new flop names and the wider setup margin (record Run clean-11,
sections 3 and 5).

### Open

- `wla_top:slack`: hold at FF fails by 18.8 ps on 16 endpoints into the
  partitions (the retire inputs of `u_simd0` and `u_simd1`, and
  `u_select/wg_data` into `u_simd1`). `simd1_ret_slot[1]` reaches the
  partition through its input buffer alone: under the flow's 100 ps setup
  uncertainty into the partitions, the hold repair, which keeps 30 ps of
  setup and puts its buffer beside the partition pin, where it drives the
  partition's 14 fF of wire, added none there (`RSZ-0064`), and the second
  finishing round moved the partitions' clock 17.1 ps later. Next step, not
  yet built: hold buffers on the port's side of such inputs, or a smaller
  setup margin for the hold repair on paths whose uncertainty already
  covers the view's gap.
- `wla_top:electrical`: two leaf buffers that the first finishing round
  gave to spare flops 111 to 141 um from the tree see 370.6 and 381.8 ps of
  slew, against 320 ps.
- `wla_top:clocks`: two port registers lie 66.2 ps from the mean clock
  arrival at SS, against 55.6 ps (run `clean-10`: 53.3 ps).
- `flat_timing`: hold at FF fails by 9.6 ps (`simd1_ret_slot[1]`) and
  9.1 ps (`u_select/wg_data[170]_reg` into `u_simd1`); the partitions'
  registers lie up to 29.7 ps after the top's at SS. Setup at SS passes.
- `wla_top_eco`: the ECO top's finishing step stops on a clock net with a
  non-default rule, which its wiring splice does not carry, so the ECO top
  was not built or signed off in this run.
- The top's layout moved a long way with each change of flop names or
  margins (record Run clean-11, section 1.3): its result is not stable
  against small changes of its inputs. The ECO partition's hold at FF is
  +4.2 ps, under the 5 ps that the flow repairs to.
- In run `clean-10` the top's finishing rounds stopped on a pin
  (DRT-1231) and finished in a fresh session from the stopped database;
  in run `clean-11` they did not. The cause of the stop has not been found.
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
`runs/signoff.csv`, which are then committed. Run `clean-11` ran it from a
clean checkout of 2f11443 in 2 h 57 min, and run `clean-10` from 7bb8443 in
3 h 43 min. Run `clean-9` (record Run
clean-9: Release 1.1) ran `make signoff` for 5337b24 in 4 h 30 min, and run
`clean-5` (record Release 1.0) for f8ecfca in 4 h 7 min.

    signoff run --release -j 7 --out build/release/LEVEL signoff/LEVEL.toml

This is the release run of one configuration (`wla_simd`, `wla_top`,
`wla_simd_eco`, `wla_top_eco`) on the databases that `make signoff` built.
Each needs its own `--out` folder, since a run empties its folder. The
releases of runs `clean-5` and `clean-9` ran all four, and each gave
`SIGNOFF PASS`; run `clean-10` ran the two partitions, which passed. Run
`clean-11` ran none, since no top passed.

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
