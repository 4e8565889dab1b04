.. ======================================================================
.. release-1.0.rst
.. Run clean-5: one whole make signoff of both revisions, and the release
.. runs of signoff at each level
.. ======================================================================

==============================
Run clean-5: Release 1.0
==============================

Run ``clean-5`` is one ``make signoff`` from a clean clone of commit
f8ecfca, with ``build/`` linked to an empty folder (``HOME`` was not
emptied). It built the base revision's partition, views and top from the
RTL to GDS, signed off both levels, ran the project's own scripts on them,
applied the ECO patches, ran both ECO scripts on the base revision's routed
databases, signed off the ECO revision at both levels, ran the own scripts
on it, and wrote the hand-off views of both revisions. It started at 22:09
and ended at 02:16 with status 0: 2 h 36 min for the base revision's part
and 1 h 31 min for the ECO part and the hand-off.

Beside it, ``signoff run --release`` ran on each of the four
configurations, each with its own ``--out`` folder under
``build/release/``, as soon as that level's databases were built. Two of
them ran beside the make's own sign-off of the same level, so the make's
run times above are longer than on an idle machine.

1. Verdicts
===========

=================== ======================================= =======================================
Configuration       ``make signoff``                        ``signoff run --release``
=================== ======================================= =======================================
``wla_simd``        SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 29 passed
``wla_top``         SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
``wla_simd_eco``    SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
``wla_top_eco``     SIGNOFF PASS, 31 passed                 SIGNOFF PASS, 31 passed
=================== ======================================= =======================================

Not applicable in every run: antenna (the kit has no antenna rules),
rebuilt (no view is listed), faults (none is listed for these runs);
``frozen`` at the base levels (nothing is frozen there) and ``levels`` at
the partition (it holds no hardened block). Each release run gave the same
figures as the make's run of the same configuration.

2. Figures
==========

================================ ============ ============ ============ ============ ==========
Figure                           Partition    Top          Partition    Top          Limit
                                 (base)       (base)       (ECO)        (ECO)
================================ ============ ============ ============ ============ ==========
Setup slack, SS                  +0.085 ns    +0.023 ns    +0.085 ns    +0.023 ns    >= 0
Hold slack, FF                   +0.012 ns    +0.007 ns    +0.011 ns    +0.007 ns    >= 0
Worst slew, SS                   287 ps       319.9 ps     287 ps       319.9 ps     320 ps
Clock-pin slew, TT               28.8 ps      34.3 ps      28.8 ps      34.3 ps      60 ps
Insertion delay, SS              254.8 ps     506.3 ps     255.8 ps     506.4 ps     \-
Skew, SS                         62.1 ps      146.2 ps     62.6 ps      146.2 ps     \-
Port skew, SS                    18.0 ps      15.3 ps      18.0 ps      15.2 ps      55.6 ps
IR drop of the level, VDD        0.655%       0.904%       0.537%       0.903%       1.5%
IR drop of the level, VSS        0.769%       0.984%       0.590%       0.963%       1.5%
Placed cells                     20,762       34,704       20,859       34,781       \-
Cell area                        2,510 um2    4,007 um2    2,519 um2    4,018 um2    \-
Power                            41.99 mW     187.81 mW    40.59 mW     181.77 mW    \-
Cells added by the ECO           \-           \-           102          122          150
Cells moved by the ECO           \-           \-           0            0            207, 343
Mutants caught, all and control  97%, 100%    97%, 90%     97%, 100%    97%, 90%     85%, 70%
Lines and branches covered       100%, 100%   100%, 100%   100%, 100%   100%, 100%   90%
DRC and routing markers          0, 0         0, 0         0, 0         0, 0         0
================================ ============ ============ ============ ============ ==========

The power check reads the activity of the bench run ``test=workload`` on
each revision's own RTL, and the partition's power and drop differ between
the revisions with that activity.

3. Own Scripts
==============

Base revision, then ECO revision:

- The four-state check passed on both revisions, and its copy without the
  credit reset failed, as it must (base).
- The scan shift passed through 2,376 and 12,182 flops (base) and 2,379
  and 12,209 flops (ECO).
- Flat timing of the top with its four partitions passed at both corners::

      base  PASS setup/SS/all_paths: +5.0 ps, simd2_ret_slot[1] to u_simd2/u_wave_table/ret_valid_q_reg/D
      base  PASS hold/FF/all_paths: +6.7 ps, u_dispatch/work_dim_y_log[3]_reg/QN to u_select/wg_data[303]_reg/D
      base  PASS hold/FF/partition_to_top: +19.7 ps, u_simd0/u_vgpr_alloc/avail_run[5]_reg/QN to u_select/avail_run_q[5]_reg/D
      ECO   PASS setup/SS/all_paths: +5.5 ps, simd2_ret_slot[1] to u_simd2/u_wave_table/ret_valid_q_reg/D
      ECO   PASS hold/FF/all_paths: +7.2 ps, u_dispatch/work_dim_y_log[3]_reg/QN to u_select/wg_data[303]_reg/D
      ECO   PASS hold/FF/partition_to_top: +19.6 ps, u_simd0/u_vgpr_alloc/avail_run[5]_reg/QN to u_select/avail_run_q[5]_reg/D

  The partitions' mean register arrival minus the top's was -5.2, +6.9,
  +4.0 and -3.5 ps at SS and +7.3, +16.5, +12.8 and +6.9 ps at FF in both
  revisions.
- The targets passed: utilization 46.1%, no SLVT cells, both levels' drop
  1.558% (VDD) and 1.754% (VSS) in the base revision and 1.440% and
  1.553% in the ECO revision, channels of 4.32 um, 9 cycles of launch
  latency and 96 lane cycles a wave.
- The ECO names passed (base).
- Flat timing, the targets and the ECO names each failed on their damaged
  input, as they must.
- ``make handoff`` wrote every view of both levels of both revisions.

4. Against the Recorded Runs
============================

The base revision came out the same as run ``clean-4`` (commit 92f3c6d,
whose build inputs f8ecfca does not change) in every figure above and in
every flat timing line, and the top's finishing stage logged the same
balance (``Trees 48 ps apart, 2 stages of 22.3 ps``; top registers at
506 ps, partition registers at 504 ps). The ECO partition is the same as
that of ``clean-4`` and ``eco-2``: 102 cells added, 52 spares reused, 296
nets rerouted, and its first routing round left 7 markers and released 7
held nets.

The ECO top added the same 122 cells as run ``eco-2`` (83 gates, 15 flops,
24 hold buffers, 18 spares, 45 removed, 278 nets) with the same clock
arrival shifts (0.12 ps mean and 1.70 ps worst at SS), but its routing
differed: the first round left one marker with no held net near it, and
the second round routed clean without releasing a net, where ``eco-2``
released four. Detailed routing on eight threads is therefore not
repeatable to the marker in this script; the sign-off figures of the two
runs are not compared, since ``eco-2``'s sign-off ended without a verdict.
The script took 1,067 s beside the ECO partition's sign-off and a release
run (907 s in ``eco-2``), and the partition's 576 s (493 s).

Against runs/signoff.csv, whose rows come from runs ``clean-3`` and
``eco-1``, the record check passed at all four configurations.

5. Not Done
===========

- Drc ran on the windows that ``signoff`` draws, not on the whole layout.
- The runs were not repeated with an empty ``HOME``; CI runs with one.
- runs/signoff.csv was not written again from this run: its figures lie
  within the record check's bars.
