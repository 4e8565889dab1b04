.. ======================================================================
.. clean-9.rst
.. Run clean-9, the release build of release 1.1: one make signoff of
.. commit 5337b24 from a clean clone, and the release runs beside it
.. ======================================================================

===========================
Run clean-9: Release 1.1
===========================

Run ``clean-9`` is one ``make signoff`` of commit 5337b24 from a clean
clone, with ``build/`` linked to an empty folder and ``HOME`` and
``XDG_RUNTIME_DIR`` set to empty folders, on 15 cores. It started at
04:14 and ended at 08:44 with status 0, after 4 h 30 min. Commit 5337b24 carries
the flow of run ``clean-8`` (record Run clean-8), the ECO script's fix of
the ECO top's hold miss (record Run clean-8, section 5) and the rows of
runs/signoff.csv that runs ``clean-8`` and ``eco-3`` recorded. The
commits after it change only documents and run records.

Beside it, ``signoff run --release`` ran on each of the four
configurations, each with its own ``--out`` folder under
``build/release/``, as soon as the make's own sign-off of that
configuration had ended, and ``scripts/hold_census.tcl`` ran on each
level's final database. They shared the machine with the make.

1. Verdicts
===========

=================== ======================================= =======================================
Configuration       ``make signoff``                        ``signoff run --release``
=================== ======================================= =======================================
``wla_simd``        SIGNOFF PASS, 28 passed                 SIGNOFF PASS, 28 passed
``wla_top``         SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 29 passed
``wla_simd_eco``    SIGNOFF PASS, 29 passed                 SIGNOFF PASS, 29 passed
``wla_top_eco``     SIGNOFF PASS, 30 passed                 SIGNOFF PASS, 30 passed
=================== ======================================= =======================================

Each release run gave the same figures as the make's run of the same
configuration.

Not applicable in every run: ``lock`` (the build's clone has no locked
limits beside it to compare with; ``signoff lock`` in the working
repository, whose locked files 5337b24 holds unchanged, gives ``LOCK
PASS``), ``antenna`` (the kit
has no antenna rules), ``rebuilt`` (no view is listed), ``faults`` (none
is listed); ``frozen`` at the base levels and ``levels`` at the partition.
``record`` passed at every configuration against runs/signoff.csv as
committed in 5337b24, and ``goals`` with it, the cell-area goals of 2,375
and 3,800 um2 included.

2. Figures
==========

================================ ============ ============ ============ ============ ==========
Figure                           Partition    Top          Partition    Top          Limit or
                                 (base)       (base)       (ECO)        (ECO)        goal
================================ ============ ============ ============ ============ ==========
Setup slack, SS                  +0.090 ns    +0.059 ns    +0.090 ns    +0.065 ns    >= 0
Hold slack, FF                   +0.004 ns    +0.005 ns    +0.004 ns    +0.003 ns    >= 0
Worst slew, SS                   282 ps       246.4 ps     282 ps       253.2 ps     320 ps
Clock-pin slew, TT               31.8 ps      29.0 ps      31.8 ps      31.0 ps      60 ps
Insertion delay, SS              257.3 ps     502.5 ps     259.0 ps     502.9 ps     \-
Skew, SS                         69.1 ps      201.9 ps     69.6 ps      201.9 ps     \-
Port skew, SS                    29.3 ps      43.9 ps      29.4 ps      43.5 ps      55.6 ps
IR drop of the level, VDD        0.650%       0.904%       0.545%       0.903%       1.5%
IR drop of the level, VSS        0.756%       0.910%       0.594%       0.910%       1.5%
Placed cells                     18,197       29,963       18,290       30,017       \-
Cell area                        2,323.7 um2  3,657.9 um2  2,333.0 um2  3,667.4 um2  2,375 and
                                                                                     3,800 um2
Power                            41.87 mW     187.37 mW    40.52 mW     181.57 mW    \-
Cells added by the ECO           \-           \-           98           99           150
Cells moved by the ECO           \-           \-           0            0            under 1%
Mutants caught, all and control  97%, 100%    97%, 90%     97%, 100%    97%, 90%     85%, 70%
DRC and routing markers          0, 0         0, 0         0, 0         0, 0         0
================================ ============ ============ ============ ============ ==========

The top's hold at FF is the least slack of ``core_clk`` in the base
revision (``u_dispatch/work_flags[9]_reg`` to ``u_select/wg_data[293]_reg``),
and in the ECO revision that of ``csr_clk``, from the input
``csr_wdata[19]`` to ``u_csr/write_data_q[19]_reg`` (+3.3 ps; ``core_clk``
keeps +5.1 ps). The ECO top's worst slew is on the input of a gate of the
new fence synchronizers, whose nets the flow's own timing reads without
parasitics (record Run clean-8, section 5).

3. Own Scripts
==============

Every script of the make passed on both revisions, and each failed on its
damaged input, as it must:

- The four-state check passed, and its copy without the credit reset
  failed (``XCHECK SELF-TEST PASS``).
- The chain-order check passed on both levels' trees: the partition's
  four chains of 594 flops with 2,158 of 2,372 links within one leaf, the
  top's two ``core_clk`` chains of 1,158 flops with 2,094 of 2,312, and
  its ``csr_clk`` chain of 362 with 320 of 360. Its damaged case failed
  (``FAIL leaf_order, as expected``).
- The scan shift passed through 2,376 and 12,182 flops (base) and 2,379
  and 12,209 flops (ECO), the ECO revision's new flops included.
- Flat timing of the top with its four partitions passed at both corners::

      base  PASS setup/SS/all_paths: +27.2 ps, simd0_ret_slot[1] to u_simd0/u_wave_table/ret_valid_q_reg/D
      base  PASS hold/FF/all_paths: +5.2 ps, u_dispatch/work_flags[9]_reg/QN to u_select/wg_data[293]_reg/D
      base  PASS hold/FF/top_to_partition: +10.7 ps, u_select/wg_data[93]_reg/QN to u_simd0/u_wg_queue/entry0_data_q[93]_reg/D
      base  PASS hold/FF/partition_to_top: +8.0 ps, u_simd0/u_vgpr_alloc/avail_slots[0]_reg/QN to u_select/avail_slots_q[0]_reg/D
      ECO   PASS setup/SS/all_paths: +26.8 ps, simd0_ret_slot[1] to u_simd0/u_wave_table/ret_valid_q_reg/D
      ECO   PASS hold/FF/all_paths: +3.3 ps, csr_wdata[19] to u_csr/write_data_q[19]_reg/D
      ECO   PASS hold/FF/top_to_partition: +10.4 ps
      ECO   PASS hold/FF/partition_to_top: +7.3 ps

  The partitions' mean register arrival minus the top's was -5.9, -2.2,
  +0.0 and -4.9 ps at SS and +13.1, +15.2, +17.4 and +14.2 ps at FF (base;
  the ECO revision within 0.1 ps of these).
- The targets passed: utilization 46.1%, no SLVT cells, both levels' drop
  1.554% (VDD) and 1.666% (VSS) in the base revision and 1.448% and
  1.504% in the ECO revision, channels of 4.32 um, 9 cycles of launch
  latency and 96 lane cycles a wave.
- The ECO names passed.
- ``make handoff`` wrote every view of both levels of both revisions.

4. Against Runs clean-8 and eco-3
=================================

Both levels of the base revision came out the same as in run ``clean-8``
in every figure above, in the hold-buffer census and in every flat timing
line, and the top's finishing rounds stopped on the same pins
(``u_select/wg_data\[473\]_reg/SE`` and ``wg_data\[233\]_reg/SE``) and
routed clean in their fresh sessions, as there. The ECO partition added
the same 98 cells, and the ECO top the same 99 cells as run ``eco-3``,
with the same routing rounds (15, 3, 3 and 0 markers) and the same
figures. The ECO scripts took 666 s (partition) and 1,784 s (top, beside
the top's sign-off).

``record`` passed at all four configurations against the rows that runs
``clean-7``, ``clean-8`` and ``eco-3`` recorded, the ECO top's power
(181.57 mW, recorded 181.754) included.

5. Against Release 1.0
======================

The following tables compare run ``clean-9`` with run ``clean-5r``, the
rebuild of release 1.0 (record Runs clean-6 and clean-7, section 1),
level by level. They were written by ``scripts/compare_runs.py`` from the
two build folders and the tables of ``scripts/hold_census.tcl`` of each
level's final database, and are cut to the figures that the release
compares; the flow's own stage slacks are left out. The census of
release 1.0's ECO top fails (five chains of the
base revision end at inputs of ECO gates that neither mode times, on the
paths from ``cross_read_data_q`` and ``desc_index``), so its counts are
left out. For the ECO levels the tool's hold buffers ``inserted`` count
only the repair's ``RSZ-0032`` lines, so the ECO scripts' own buffers (2
in ``clean-9``'s ECO top, 24 in release 1.0's) count as none, and its run
time counts from the ECO netlist's date, which in ``clean-9`` was written
hours before the script ran; both rows are left out, and the scripts'
own times (``FLW-0124``) are given in section 4.

.. list-table:: wla_simd, release 1.0 (run clean-5r) against release 1.1 (run clean-9)
   :header-rows: 1

   * - Figure
     - release 1.0 (clean-5r)
     - release 1.1 (clean-9)
     - Difference
   * - hold buffers at FF, total
     - 4782
     - 2208
     - -2574 (-53.8%)
   * - hold buffers at FF, SI same leaf
     - 482
     - 0
     - -482 (-100.0%)
   * - hold buffers at FF, SI cross leaf
     - 2366
     - 53
     - -2313 (-97.8%)
   * - hold buffers at FF, SE
     - 6
     - 2
     - -4 (-66.7%)
   * - hold buffers at FF, D
     - 157
     - 103
     - -54 (-34.4%)
   * - hold buffers at FF, macro
     - 364
     - 317
     - -47 (-12.9%)
   * - hold buffers at FF, port
     - 0
     - 0
     - 0
   * - hold buffers at FF, other
     - 1407
     - 1733
     - +326 (+23.2%)
   * - placed cells
     - 20762
     - 18197
     - -2565 (-12.4%)
   * - cell area (um2)
     - 2509.9
     - 2323.7
     - -186.1 (-7.4%)
   * - clock power (mW)
     - 2.091
     - 2.099
     - +0.008 (+0.4%)
   * - sequential power (mW)
     - 1.957
     - 1.976
     - +0.019 (+1.0%)
   * - combinational power (mW)
     - 1.447
     - 1.299
     - -0.149 (-10.3%)
   * - leakage power (mW)
     - 1.044
     - 1.043
     - -0.000 (-0.0%)
   * - total logic power (mW)
     - 6.538
     - 6.417
     - -0.121 (-1.9%)
   * - setup slack (ps)
     - 84.8
     - 90.2
     - +5.4
   * - hold slack (ps)
     - 11.6
     - 4.1
     - -7.5
   * - worst slew at SS (ps)
     - 287.0
     - 282.0
     - -5.0
   * - clock latency (ns)
     - 0.255
     - 0.257
     - +0.002
   * - clock skew (ns)
     - 0.062
     - 0.069
     - +0.007
   * - port skew (ns)
     - 0.018
     - 0.029
     - +0.011
   * - scan chain lengths (flops)
     - 594, 594, 594, 594
     - 594, 594, 594, 594
     - 0
   * - run time of 5_route (min)
     - 19.0
     - 12.9
     - -6.1 (-32.1%)
   * - run time of 5_3_repair (min)
     - not run
     - 10.0
     - n/a
   * - run time of 6_final (min)
     - 11.4
     - 8.9
     - -2.4 (-21.5%)
   * - run time from 1_synth.v to 6_final.odb (min)
     - 32.9
     - 34.6
     - +1.7 (+5.2%)


.. list-table:: wla_top, release 1.0 (run clean-5r) against release 1.1 (run clean-9)
   :header-rows: 1

   * - Figure
     - release 1.0 (clean-5r)
     - release 1.1 (clean-9)
     - Difference
   * - hold buffers at FF, total
     - 5061
     - 566
     - -4495 (-88.8%)
   * - hold buffers at FF, SI same leaf
     - 917
     - 12
     - -905 (-98.7%)
   * - hold buffers at FF, SI cross leaf
     - 2721
     - 14
     - -2707 (-99.5%)
   * - hold buffers at FF, SE
     - 0
     - 0
     - 0
   * - hold buffers at FF, D
     - 286
     - 119
     - -167 (-58.4%)
   * - hold buffers at FF, macro
     - 137
     - 5
     - -132 (-96.4%)
   * - hold buffers at FF, port
     - 0
     - 0
     - 0
   * - hold buffers at FF, other
     - 1000
     - 416
     - -584 (-58.4%)
   * - placed cells
     - 34704
     - 29963
     - -4741 (-13.7%)
   * - cell area (um2)
     - 4006.5
     - 3657.9
     - -348.6 (-8.7%)
   * - clock power (mW)
     - 2.369
     - 2.466
     - +0.097 (+4.1%)
   * - sequential power (mW)
     - 1.583
     - 1.588
     - +0.005 (+0.3%)
   * - combinational power (mW)
     - 1.248
     - 1.186
     - -0.062 (-4.9%)
   * - leakage power (mW)
     - 0.407
     - 0.407
     - -0.000 (-0.1%)
   * - total logic power (mW)
     - 5.607
     - 5.647
     - +0.040 (+0.7%)
   * - setup slack (ps)
     - 23.0
     - 58.7
     - +35.7
   * - hold slack (ps)
     - 6.7
     - 5.2
     - -1.5
   * - worst slew at SS (ps)
     - 319.9
     - 246.4
     - -73.5
   * - clock latency (ns)
     - 0.506
     - 0.502
     - -0.004
   * - clock skew (ns)
     - 0.146
     - 0.202
     - +0.056
   * - port skew (ns)
     - 0.023
     - 0.044
     - +0.020
   * - flat setup/SS/all_paths (ps)
     - 5.0
     - 27.2
     - +22.2
   * - flat hold/FF/all_paths (ps)
     - 6.7
     - 5.2
     - -1.5
   * - flat hold/FF/partition_to_top (ps)
     - 19.7
     - 8.0
     - -11.7
   * - scan chain lengths (flops)
     - 1159, 1157, 362
     - 1158, 1158, 362
     - -1, +1, +0
   * - run time of 5_route (min)
     - 35.7
     - 29.9
     - -5.8 (-16.1%)
   * - run time of 5_3_repair (min)
     - not run
     - 48.6
     - n/a
   * - run time of 6_final (min)
     - 36.4
     - 49.0
     - +12.5 (+34.4%)
   * - run time from 1_synth.v to 6_final.odb (min)
     - 124.9
     - 177.5
     - +52.6 (+42.1%)


.. list-table:: wla_simd_eco, release 1.0 (run clean-5r) against release 1.1 (run clean-9)
   :header-rows: 1

   * - Figure
     - release 1.0 (clean-5r)
     - release 1.1 (clean-9)
     - Difference
   * - hold buffers at FF, total
     - 4782
     - 2208
     - -2574 (-53.8%)
   * - hold buffers at FF, SI same leaf
     - 481
     - 0
     - -481 (-100.0%)
   * - hold buffers at FF, SI cross leaf
     - 2355
     - 53
     - -2302 (-97.7%)
   * - hold buffers at FF, SE
     - 6
     - 2
     - -4 (-66.7%)
   * - hold buffers at FF, D
     - 157
     - 103
     - -54 (-34.4%)
   * - hold buffers at FF, macro
     - 364
     - 317
     - -47 (-12.9%)
   * - hold buffers at FF, port
     - 0
     - 0
     - 0
   * - hold buffers at FF, other
     - 1419
     - 1733
     - +314 (+22.1%)
   * - placed cells
     - 20859
     - 18290
     - -2569 (-12.3%)
   * - cell area (um2)
     - 2519.5
     - 2333.0
     - -186.4 (-7.4%)
   * - clock power (mW)
     - 1.759
     - 1.768
     - +0.009 (+0.5%)
   * - sequential power (mW)
     - 1.524
     - 1.535
     - +0.011 (+0.7%)
   * - combinational power (mW)
     - 0.861
     - 0.777
     - -0.083 (-9.7%)
   * - leakage power (mW)
     - 1.044
     - 1.044
     - -0.000 (-0.0%)
   * - total logic power (mW)
     - 5.188
     - 5.124
     - -0.064 (-1.2%)
   * - setup slack (ps)
     - 84.8
     - 89.8
     - +5.0
   * - hold slack (ps)
     - 11.4
     - 4.2
     - -7.2
   * - worst slew at SS (ps)
     - 287.0
     - 282.0
     - -5.0
   * - clock latency (ns)
     - 0.256
     - 0.259
     - +0.003
   * - clock skew (ns)
     - 0.063
     - 0.070
     - +0.007
   * - port skew (ns)
     - 0.018
     - 0.029
     - +0.011


.. list-table:: wla_top_eco, release 1.0 (run clean-5r) against release 1.1 (run clean-9)
   :header-rows: 1

   * - Figure
     - release 1.0 (clean-5r)
     - release 1.1 (clean-9)
     - Difference
   * - placed cells
     - 34781
     - 30017
     - -4764 (-13.7%)
   * - cell area (um2)
     - 4017.6
     - 3667.4
     - -350.2 (-8.7%)
   * - clock power (mW)
     - 2.336
     - 2.435
     - +0.100 (+4.3%)
   * - sequential power (mW)
     - 1.557
     - 1.561
     - +0.004 (+0.2%)
   * - combinational power (mW)
     - 0.857
     - 0.809
     - -0.048 (-5.6%)
   * - leakage power (mW)
     - 0.408
     - 0.408
     - -0.000 (-0.1%)
   * - total logic power (mW)
     - 5.157
     - 5.213
     - +0.055 (+1.1%)
   * - setup slack (ps)
     - 22.8
     - 65.0
     - +42.2
   * - hold slack (ps)
     - 7.2
     - 3.3
     - -3.9
   * - worst slew at SS (ps)
     - 319.9
     - 253.2
     - -66.7
   * - clock latency (ns)
     - 0.506
     - 0.503
     - -0.004
   * - clock skew (ns)
     - 0.146
     - 0.202
     - +0.056
   * - port skew (ns)
     - 0.023
     - 0.043
     - +0.020
   * - flat setup/SS/all_paths (ps)
     - 5.5
     - 26.8
     - +21.3
   * - flat hold/FF/all_paths (ps)
     - 7.2
     - 3.3
     - -3.9
   * - flat hold/FF/partition_to_top (ps)
     - 19.6
     - 7.3
     - -12.3


The hold buffers fell from 4,782 to 2,208 in the partition and from
5,061 to 566 at the top, those on scan inputs from 2,848 to 53 and from
3,638 to 26. The cell area fell by 7.4% and 8.7%, inside both goals. The
logic power changed by -1.9% and +0.7%: the partition's combinational
power fell by 10.3% with its buffers, and the top's clock power rose by
4.1%, whose cause was not measured. The top's skew at SS rose from 146
to 202 ps and its port skew from 23 to 44 ps (limit 55.6 ps). Run times
are the differences between the dates of a level's stage databases, in
wall-clock minutes of runs that shared the machine; the top's count
from its netlist includes the wait for the partition's views. The top's
rose from 125 to 178 minutes: its two finishing rounds, each resumed once
after a stop on a pin, took 49 minutes each. The tool's rows of hold
buffers ``inserted`` are left out at every level, since the repair's
``RSZ-0032`` count is not of instances (record Hold Buffer Census and
Run dev-1, section 1).

6. Layout
=========

The final layouts are runs/wla_simd_final.png and runs/wla_top_final.png,
and the spare cells runs/wla_simd_spares.png and runs/wla_top_spares.png,
each written by flow/picture.tcl in this run and scaled by the Makefile's
``pictures`` commands.
