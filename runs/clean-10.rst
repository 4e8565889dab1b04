.. ======================================================================
.. clean-10.rst
.. Run clean-10, both revisions laid out again from the mended RTL
.. ======================================================================

==================================
Run clean-10: Mended RTL Laid Out
==================================

Run ``clean-10`` is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
7bb8443 from a clean clone, with ``build/`` linked to an empty folder and
``HOME`` and ``XDG_RUNTIME_DIR`` set to empty folders, on 15 cores. It
started at 23:07 and ended at 02:51 with status 2, after 3 h 43 min.
Commit 7bb8443 carries the two RTL mends of section 1, which move the
figures that runs/signoff.csv records, so every sign-off of the make ran
with ``--record`` and wrote its level's rows. The commits after it add
those rows, the ECO top's goal on ``cells_moved`` (section 2), the
pending rows of section 5, documents, run records, a comment of the bench
and the context lines of the ECO patches that hold it.

After the make, ``signoff run --release`` ran on both partition
configurations in the same clone, each with its own ``--out`` folder under
``build/release/``, and compared every figure with the rows that the make
had written. The two top configurations fail ``rtl`` (section 4), so no
release run was made of them; each was signed off once more with the
pending rows of section 5 in place.

1. Mends
========

Both defects were in RTL that releases 1.0 and 1.1 laid out. Both
revisions were laid out again from the mended RTL in this run, and the
ECO scripts ran again on its base databases.

1.1 Published run after a release
---------------------------------

A search places its wave by first fit on the bitmap from before the edge
that starts it (``start_legal_q``), while ``segment_used_q`` merges a
release at that same edge. The first stage of the published figures then
read the merged bitmap in the search cycle, with the wave still counted in
``owed_segs_q``. When the release extended a run that the older bitmap's
first fit then split, R − O fell below the snapshot that the top had seen,
and a workgroup selected on it could be admitted with a wave that had no
legal start. ``search_release_q`` now holds the release mask merged at the
edge that starts a search, for the search cycle alone, and the figures'
first stage reads the bitmap with those segments still used. The snapshot
of the search cycle therefore shows the bitmap that the search reads, and
the release enters the next snapshot, which already holds the placed wave
(Archway-WLA Specification, section 6.4). The mend adds 64 flops to
``wla_vgpr_alloc``.

The bench's ``alloc`` run now sweeps the case. One SIMD takes 32 waves of
2 segments and the other three stay full; retires leave holes of four at
0, 6, 12 and 18, the run 28 to 63, and resident waves at 24 and 26. P (5
waves of 4 segments) and Y (7 waves of 5) are dispatched back to back, and
the retires of the waves at 24 and 26 sweep 29 cycles around the last
search of P, with a core reset between the points. Before the mend, on a
copy of the sources at 379b726 with the new bench, the allocator's
legal-start assertion fired on both revisions::

    base  [33094000] %Error: wla_vgpr_alloc.sv:320: Assertion failed in wla_tb.dut.u_simd0.u_vgpr_alloc
    ECO   [32313000] %Error: wla_vgpr_alloc.sv:352: Assertion failed in wla_tb.dut.u_simd0.u_vgpr_alloc

With the assertions left out (``SYNTHESIS`` defined), the bench's own
checks caught the same point on the base revision::

    ERROR simd0 cycle 29761: segment 0 of slot 15 already held by slot 0
    ERROR cycle 29819: retire delay 11: P's last wave at 28 leaves a run of 32, and Y (35 segments) launched

After the mend both revisions pass the run, and the sweep crosses the
search (``release race: last wave of P at 24 in 3 runs, at 28 in 26``).

1.2 Core access and the asynchronous core reset
-----------------------------------------------

``core_access`` in ``wla_csr`` took ``core_reset_n``, the output of the
core reset synchronizer, whose flops clear asynchronously. A core reset
asserted just before an edge could thus reach the descriptor memory's
enable, write and address, the enable of ``cross_read_data_q`` and the D
and enable of ``core_ack_q`` inside their capture windows, on paths that
resolve independently, so an acknowledged commit could leave a descriptor
partly written. ``core_access`` now takes ``core_run_q``, the synchronized
core reset through one more ``core_clk`` register, which changes only at
edges (Archway-WLA Specification, section 9). An access waiting in reset
is now made from edge 4 of the release (Archway-WLA Interface Datasheet,
section 5.4).

No simulation of the project can show this defect: the bench and
``signoff``'s gate-level runs have no delays, and ``signoff``'s crossing
check does not judge reset-domain crossings. The reset-domain check
(``tests/resets/run.sh``, ``make reset-check``) stands in. It elaborates
the top with Yosys and traces each synchronized reset forward through
logic, and every endpoint must be a reset of a register that the reset
clears, an input of such a register, or a register that holds the reset
for one cycle. On the sources of 379b726 it failed on both revisions::

    FAIL core_reset_n -> u_csr.cross_read_data_q pin EN: register without a reset
    FAIL core_reset_n -> u_csr.core_ack_q pin D: register cleared by another reset (SRST handshake_reset_n)
    FAIL core_reset_n -> u_csr.core_ack_q pin EN: register cleared by another reset (SRST handshake_reset_n)
    FAIL core_reset_n -> u_dispatch.u_descriptors.u_macro pin addr_in: pin of black box fakeram7_64x256
    FAIL core_reset_n -> u_dispatch.u_descriptors.u_macro pin ce_in: pin of black box fakeram7_64x256
    FAIL core_reset_n -> u_dispatch.u_descriptors.u_macro pin we_in: pin of black box fakeram7_64x256
    RESET CHECK FAIL: 6 endpoints

After the mend it passes on both revisions (34, 7 and 3 reset pins of the
core, register-port and handshake resets in the base revision, 42, 8 and
3 in the ECO revision, none failing). No other path from a synchronized
reset to state that it does not clear was found. ``make reset-check``
also runs a copy whose core access takes the reset directly, which must
fail, and both runs are part of ``make ci`` and ``make signoff``.

2. Build and Verdicts
=====================

The partition's routed database holds 18,117 placed cells, so its ECO
goal of 181 moved cells stood as committed. The top's holds 30,890, which
gives 308 (Archway-WLA Specification, section 13). Commit b344759 sets
that goal. Before the ECO top's sign-off started, the clone's working
tree took the goal and the documents of b344759 and kept 7bb8443's bench
and ECO patches, with their file dates, so that make rebuilt nothing. The
ECO top's sign-off therefore judged the goal of 308.

The following table gives the verdict of each configuration. "Once more"
is a plain sign-off after the make, with the pending rows of section 5 and
the rows that the make recorded.

=================== ======================================== =========================== ====================================
Configuration       ``make signoff`` (``--record``)          ``signoff run --release``   Once more, with pending rows
=================== ======================================== =========================== ====================================
``wla_simd``        SIGNOFF PASS, 27 passed                  SIGNOFF PASS, 28 passed     \-
``wla_simd_eco``    SIGNOFF PASS, 28 passed                  SIGNOFF PASS, 29 passed     \-
``wla_top``         SIGNOFF FAIL, 27 passed, ``rtl`` failed  not run                     SIGNOFF OPEN, 28 passed, ``rtl`` open
``wla_top_eco``     SIGNOFF FAIL, 28 passed, ``rtl`` failed  not run                     SIGNOFF OPEN, 29 passed, ``rtl`` open
=================== ======================================== =========================== ====================================

With ``--record``, ``record`` reads not applicable and writes the level's
17 figures. Each release run and each run once more compared them and
passed, with the same figures. ``lock`` is not applicable in a clone, which has no locked limits
beside it (``signoff lock`` in the working repository gives ``LOCK
PASS``). The make's status of 2 comes from the two top sign-offs and from
flat timing (section 3).

3. Figures and Own Scripts
==========================

The following table gives the main figures of each configuration.

================================ ============ ============ ============ ============ ==========
Figure                           Partition    Top          Partition    Top          Limit or
                                 (base)       (base)       (ECO)        (ECO)        goal
================================ ============ ============ ============ ============ ==========
Setup slack, SS                  +0.087 ns    +0.028 ns    +0.085 ns    +0.028 ns    >= 0
Hold slack, FF                   +0.005 ns    +0.005 ns    +0.004 ns    +0.005 ns    >= 0
Worst slew, SS                   281.6 ps     287.7 ps     281.6 ps     318.9 ps     320 ps
Clock-pin slew, TT               36.8 ps      43.8 ps      36.9 ps      43.8 ps      60 ps
Insertion delay, SS              254.5 ps     502.3 ps     255.2 ps     502.4 ps     \-
Skew, SS                         60.5 ps      156.3 ps     62.3 ps      156.3 ps     \-
Port skew, SS                    22.5 ps      53.3 ps      22.9 ps      53.2 ps      55.6 ps
IR drop of the level, VDD        0.681%       0.904%       0.611%       0.903%       1.5%
IR drop of the level, VSS        0.709%       0.911%       0.545%       0.910%       1.5%
Synthesized cells                14,593       23,108       14,789       23,261       \-
Placed cells                     18,117       30,890       18,202       30,946       \-
Cell area                        2,339.9 um2  3,729.1 um2  2,348.7 um2  3,738.6 um2  2,375 and
                                                                                     3,800 um2
Power                            41.90 mW     187.48 mW    40.57 mW     181.71 mW    \-
Cells added by the ECO           \-           \-           90           100          150
Cells moved by the ECO           \-           \-           0            0            181, 308
Mutants caught, all and control  97%, 100%    97%, 90%     97%, 100%    97%, 90%     85%, 70%
DRC and routing markers          0, 0         0, 0         0, 0         0, 0         0
================================ ============ ============ ============ ============ ==========

The ECO partition added 87 gates and 3 flops (49 spare gates reused) and
removed the five dead gates that its ``[frozen]`` list names, in 941 s.
The ECO top added 77 gates, 15 flops and 8 hold buffers (23 spares
reused) and removed 44 dead gates, in 1,351 s. Both ``[frozen]`` tables
passed with their exceptions. The ECO top's worst slew is on the input of
a reused spare gate. The hold-buffer census (``scripts/hold_census.tcl``)
counts 1,825 hold buffers in the partition and 993 at the top.

The project's scripts gave these results on both revisions:

- The four-state check and the reset-domain check passed, and each
  failed on its damaged copy, as it must.
- The chain-order check passed on both levels, and the scan shift passed
  through every chain (12,439 scan flops of the top's netlist with its
  partitions).
- The targets passed: utilization 46.3%, no SLVT cells, both levels'
  drop 1.585% (VDD) and 1.620% (VSS) in the base revision and 1.515% and
  1.455% in the ECO revision, channels of 4.32 um, 9 cycles of launch
  latency and 96 lane cycles a wave. The ECO names passed.
- Flat timing passed at FF (hold +5.4 ps inside the top, +14.0 ps into the
  partitions, +19.1 ps from them) and failed setup at SS on one endpoint::

      FAIL setup/SS/ports_to_partition: -19.7 ps (at least 0), simd2_ret_slot[1] to u_simd2/u_wave_table/ret_valid_q_reg/D
      ECO  setup/SS/ports_to_partition: -20.7 ps, the same path

  The port's feed to the partition runs through four hold buffers of the
  top (``hold9876``, ``hold9041``, ``hold9877``, ``hold9878``), about
  100 ps at SS, that the top's hold repair added against the partition's
  timing view. The same path has +50.3 ps of hold at FF in the flat run.
  The top's own sign-off, on the view, passes it with +27.9 ps of setup at
  SS (the top's worst path) and +44.7 ps of hold at FF. The
  partitions' mean register arrival lies +0.7 to +7.0 ps after the top's
  at SS, where run ``clean-9`` had -5.9 to 0.0 ps.
- ``make handoff`` wrote every view of both levels of both revisions.

4. The Top's rtl Check
======================

Both tops fail one item of ``rtl``::

    FAIL  rtl          5 of 6 items passed, 632 s
        fail registers: 7 of 2707 registers' next states differ from the RTL: u_extent.live_q[1][0], u_extent.live_q[1][1], u_extent.live_q[1][2], u_extent.live_q[1][3], u_extent.live_q[1][4] and 2 more
        note: 6 registers of the final netlist have no partner: u_extent.live_q[0][10]_reg, u_extent.live_q[0][11]_reg, u_extent.live_q[0][6]_reg, u_extent.live_q[0][7]_reg, u_extent.live_q[0][8]_reg and 1 more

Synthesis names the 64 live-wave counters of ``wla_extent`` as one flat
vector, so ``live_q[0][6]`` to ``live_q[0][11]`` are the bits of
``live_q[1]``. The check paired RTL ``live_q[1]`` with other registers and
left these six without a partner. The following was run to find the
cause:

- ``rtl`` alone, again on the same databases, gave the same seven
  registers.
- The ``wla_extent`` module of the synthesized top of 7bb8443 is byte for
  byte the module of 379b726 (release 1.1's RTL), and ``rtl/top/wla_extent.sv``
  is unchanged between the two. The only RTL change at the top is
  ``core_run_q`` in ``wla_csr``.
- ``rtl`` alone on each synthesized top, each written to a database
  without placement, with the partition's views of this run: 379b726
  passes 6 of 6, and 7bb8443 fails the same seven registers.
- ``equiv`` (final netlist against the synthesized one) and ``gatesim``
  (every bench run on both netlists) pass at both tops.

The same netlist of the same module against the same RTL thus passes in
one design and fails in the other, so the failure lies in how the check
pairs registers, not in the netlist. It stays open in a pending row whose
reason starts with ``tool:``, and the comparison above stands in for it.
The tops are not signed off.

Correction, made after this run: the conclusion above is wrong. The
synthesized netlists name the flops of ``live_q`` after two merged words
of 32 elements each, ``live_q[0][0..191]`` and ``live_q[1][0..191]``, so
``live_q[1][0]_reg`` to ``[1][5]_reg`` are bits of element 32, which carry
the RTL names of element 1. The check paired them by name. The cause was
therefore the netlist's names, and the ``tool:`` row was withdrawn; see
record Run clean-11 for the mend in synthesis and its result.

5. Open
=======

- ``wla_top*:rtl:registers`` (section 4), a row of ``signoff/pending``.
- ``flat_timing`` (section 3), a row of ``signoff/pending``. Its measured
  cause is the four hold buffers on the port's feed; taking two of them
  out would leave about 25 ps of hold at FF by the flat run, but the top's
  view-based hold would then have to be checked, and a change of the
  base top also means running the ECO top's script again. Neither was
  done in this run.
- The top's port skew is 53.3 ps against 55.6 ps, and its setup margin
  +27.9 ps (release 1.1: 43.9 ps and +58.7 ps). The ECO partition's hold at
  FF is +4.2 ps, under the 5 ps that the flow repairs to.
- ``scripts/compare_runs.py`` needs both build folders, and run
  ``clean-9``'s is gone with the machine it ran on, so the comparison of
  section 6 is made from the recorded rows alone.

6. Against Release 1.1
======================

The following table compares release 1.1 with this run. The figures of
``clean-9`` are those of its record; its synthesized cells, timed
endpoints and wire length are the rows of runs/signoff.csv that its
``record`` check passed against.

=============================== ============ ============ ============ ============
Figure                          Partition    Partition    Top          Top
                                ``clean-9``  ``clean-10`` ``clean-9``  ``clean-10``
=============================== ============ ============ ============ ============
Synthesized cells               14,221       14,593       23,106       23,108
Timed endpoints                 13,442       13,698       18,404       18,408
Cell area (um2)                 2,323.7      2,339.9      3,657.9      3,729.1
Setup slack, SS (ps)            +90.2        +87.4        +58.7        +27.9
Hold slack, FF (ps)             +4.1         +5.4         +5.2         +5.4
Power (mW)                      41.87        41.90        187.37       187.48
Wire length (um)                166,977      166,294      294,430      296,813
=============================== ============ ============ ============ ============

The partition grew by 372 synthesized cells and 256 timed endpoints, the
64 flops of ``search_release_q`` and their logic. The top grew by
``core_run_q``, but its layout moved: its setup margin fell by 30.8 ps,
its port skew rose from 43.9 to 53.3 ps and its placed cells from 29,963
to 30,890.

7. Layout
=========

The final layouts are runs/wla_simd_final.png and runs/wla_top_final.png,
and the spare cells runs/wla_simd_spares.png and runs/wla_top_spares.png,
each written by flow/picture.tcl in this run and scaled by the Makefile's
``pictures`` commands.
