.. ======================================================================
.. runs.rst
.. Table of flow runs of Archway-WLA
.. ======================================================================

=================
Archway-WLA Runs
=================

1. Runs
=======

Each run below was made by the Makefile, except where its stage says
otherwise. The bench's mutant runs are recorded in the records Mutant
Survivors Answered (run ``mutants-1``) and Survivors Rechecked (run
``mutants-2``). Slack is
setup at the SS corner (0.63 V, 100 C) with 5% derates and 35 ps of
uncertainty, and hold at the FF corner. Area is standard-cell area without
fill, taps and macros. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Area (um2)
     - Record
   * - synth-1
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,744 (partition), 2,647 (top)
     - Synthesis and the ID lane count
   * - simd-place-1
     - wla_simd
     - placement
     - +0.200
     - 0
     - \-
     - \-
     - \-
     - \-
     - Partition placement
   * - simd-place-2
     - wla_simd
     - placement, trial global route
     - +0.239 (+0.230 routed)
     - 0
     - \-
     - 0
     - \-
     - 2,089
     - Partition placement
   * - top-place-1
     - wla_top
     - placement, trial global route
     - +0.044 (-0.041 routed)
     - 0
     - \-
     - 0
     - \-
     - 3,536
     - Top placement
   * - simd-route-1
     - wla_simd
     - GDS (trial), whole sign-off run
     - +0.114
     - 0
     - +0.004
     - 0
     - 10,502 (sign-off router check)
     - 2,378
     - Partition to GDS, Trial
   * - simd-route-2
     - wla_simd
     - GDS by make, whole sign-off run (SIGNOFF PASS with --record)
     - +0.072
     - 0
     - +0.015
     - 0
     - 0
     - 2,413
     - Partition to GDS by make, Sign-off
   * - top-route-1
     - wla_top
     - GDS by make, whole sign-off run (SIGNOFF FAIL)
     - -0.015
     - -0.034
     - +0.004
     - 0
     - 0
     - 4,144
     - Top Level to GDS, Sign-off
   * - top-route-2 (A)
     - wla_top
     - GDS by the stage scripts, no repair round, whole sign-off run (SIGNOFF FAIL on two stale pending rows; open: slack, clocks, electrical)
     - +0.040
     - 0
     - -0.002
     - 0
     - 0
     - 3,788
     - Partition Clock Tree, Grid, Repair
   * - top-route-2 (B)
     - wla_top
     - GDS by the stage scripts, repair round, whole sign-off run (SIGNOFF FAIL on one stale pending row; open: clocks, electrical, record)
     - +0.043
     - 0
     - +0.011
     - 0
     - 0
     - 3,820
     - Partition Clock Tree, Grid, Repair
   * - top-route-3
     - wla_top
     - GDS by make from the clock tree stage, whole sign-off run (SIGNOFF PASS with --record)
     - +0.043
     - 0
     - +0.005
     - 0
     - 0
     - 3,812
     - Leaf Mending and Scan-Enable Repair
   * - clean-1
     - both
     - GDS of both levels by one ``make signoff`` from a clean checkout, both sign-off runs and the project's scripts (SIGNOFF PASS wla_simd; SIGNOFF FAIL wla_top on two stale pending rows)
     - +0.072, +0.043
     - 0
     - +0.015, +0.005
     - 0
     - 0
     - 2,413, 3,812
     - Leaf Mending and Scan-Enable Repair, section 4
   * - simd-route-3
     - wla_simd
     - GDS by make from synthesis of revision B, three finishing rounds and three sign-off runs (SIGNOFF FAIL on clock-pin slew twice, then SIGNOFF PASS with --record)
     - +0.085
     - 0
     - +0.008
     - 0
     - 0
     - 2,509
     - Revision B Build
   * - top-route-4
     - wla_top
     - GDS by make from the floorplan, from the partition's views before its leaf mending, whole sign-off run (SIGNOFF PASS with --record); flat timing fails
     - +0.015
     - 0
     - +0.023
     - 0
     - 0
     - 4,047
     - Revision B Build
   * - top-route-5
     - wla_top
     - GDS by make from the floorplan on the views of simd-route-3, with the clock balance on mean register latency; not signed off (flow's own timing fails setup)
     - -0.023
     - -0.066
     - +0.004
     - 0
     - 0
     - 3,978
     - Top Balanced on Mean Register Latency
   * - clean-2
     - both
     - GDS of both levels by one ``make signoff`` from a clean checkout of 10719f0, both sign-off runs and the project's scripts (SIGNOFF PASS wla_simd; SIGNOFF FAIL wla_top on setup and record; flat timing fails setup at SS by 18.9 ps)
     - +0.085, -0.007
     - 0, -0.007
     - +0.012, +0.005
     - 0
     - 0
     - 2,509, 3,936
     - Clean Builds of Revision B
   * - clean-3
     - both
     - GDS of both levels by one ``make signoff`` from a clean checkout of 820d9e0, both sign-off runs and the project's scripts (SIGNOFF PASS at both levels; flat timing fails hold at FF by 0.6 ps)
     - +0.085, +0.020
     - 0
     - +0.012, +0.010
     - 0
     - 0
     - 2,510, 3,982
     - Clean Builds of Revision B
   * - eco-1
     - both
     - ECO scripts of both late changes on the databases of clean-3, ECO partition views, both ECO sign-off runs (SIGNOFF PASS wla_simd_eco and wla_top_eco with --record), the own scripts on the ECO revision (flat timing fails hold at FF by 0.4 ps) and the hand-off views of both revisions
     - +0.085, +0.020
     - 0
     - +0.011, +0.007
     - 0
     - 0
     - 2,520, \-
     - ECO Revision on the Base Databases
   * - clean-4
     - both
     - GDS of both levels by one ``make signoff`` from a clean checkout of 92f3c6d, both sign-off runs and the project's scripts (SIGNOFF PASS at both levels; flat timing passes), SIGNOFF PASS wla_simd_eco; stopped at the ECO top on two script faults
     - +0.085, +0.023
     - 0
     - +0.012, +0.007
     - 0
     - 0
     - 2,510, not recorded
     - Clean Builds of Revision B
   * - eco-2
     - both
     - ``make top-eco`` and ``make handoff-eco`` at 404671b on the databases of clean-4 (ECO partition rebuilt byte for byte); the ECO top's sign-off had no verdict when the machine was shut down
     - +0.083, +0.024 (flow)
     - \-
     - +0.010, +0.007 (flow)
     - 0
     - 0 (flow)
     - \-
     - ECO Revision on the Base Databases
   * - clean-5
     - both, both revisions
     - GDS of both levels and both ECOs by one ``make signoff`` from a clean checkout of f8ecfca, the four sign-off runs (SIGNOFF PASS at all four), the project's scripts on both revisions (all pass), the hand-off views, and ``signoff run --release`` at all four configurations (SIGNOFF PASS): release 1.0
     - +0.085, +0.023 (base); +0.085, +0.023 (ECO)
     - 0
     - +0.012, +0.007 (base); +0.011, +0.007 (ECO)
     - 0
     - 0
     - 2,510, 4,007 (base); 2,519, 4,018 (ECO)
     - Release 1.0
   * - dev-1
     - partition
     - GDS of the partition with scan chains in clock-tree order and hold targets of 0 and 5 ps, ``signoff run`` (all checks pass but the pending goal row and the record); the top stopped in its route stage (EST-0104)
     - +0.090
     - 0
     - +0.004
     - 0
     - 0
     - 2,324
     - Hold Buffer Census and Run dev-1
   * - clean-6
     - both
     - ``make signoff`` of b6a7a98 from a clean clone; the partition as dev-1 (sign-off fails only ``record``); the top stopped in its second finishing round (DRT-1231, then 191 routing markers)
     - +0.090 (partition)
     - 0
     - +0.004 (partition)
     - 0
     - 191 (top)
     - 2,324 (partition)
     - Runs clean-6 and clean-7
   * - clean-5r
     - both
     - ``make signoff`` of f8ecfca from a clean clone, to compare release 1.1 with; the same figures as clean-5 at both base levels
     - +0.085, +0.023
     - 0
     - +0.012, +0.007
     - 0
     - 0
     - 2,510, 4,007
     - Runs clean-6 and clean-7
   * - clean-7
     - both
     - ``make signoff`` of a345e37 from a clean clone; base sign-offs fail only on records (``record``, the stale goal row, ``levels``); flat timing fails hold at FF by 8.2 ps; the ECO partition's sign-off fails ``routing`` and ``drc`` on one M2 corner-spacing marker of its splice, and the ECO top's sign-off was stopped
     - +0.090, +0.026
     - 0
     - +0.004, +0.003
     - 0
     - 0
     - 2,324, 3,688
     - Runs clean-6 and clean-7
   * - clean-8
     - both
     - ``make signoff`` of cb6fb31 from a clean clone, continued at f6b7886 from the top's route stage after its first finishing round stopped (DRT-1231); both partition sign-offs pass with ``record``; ``wla_top`` fails only ``record`` (setup row of release 1.0); flat timing by hand passes at SS and FF; the ECO top's sign-off fails hold by 15.3 ps on one scan link; scripts and hand-off not finished
     - +0.090, +0.059
     - 0
     - +0.004, +0.005
     - 0
     - 0
     - 2,324, 3,658
     - Run clean-8
   * - eco-3
     - top, ECO revision
     - the top's ECO script of commit ce1d0b2 (scan links timed with ``scan_en`` free, both links of the moved register buffered) on clean-8's routed top: 99 cells added, 2 of them hold buffers on ``desc_data[118]_reg/SI``; ``wla_top_eco`` passes every check but ``levels`` (no ECO partition sign-off in its folder); ``--record`` of its figures except power
     - +0.065
     - 0
     - +0.003
     - 0
     - 0
     - 3,667
     - Run clean-8
   * - clean-9
     - both
     - release 1.1: ``make signoff`` of 5337b24 from a clean clone with an empty HOME, 4 h 30 min, status 0; ``SIGNOFF PASS`` at all four configurations with ``record`` and the cell-area goals; every own script passes on both revisions; ``signoff run --release`` gives ``SIGNOFF PASS`` at all four, each with the make's figures
     - +0.090, +0.059
     - 0
     - +0.004, +0.005
     - 0
     - 0
     - 2,324, 3,658
     - Run clean-9: Release 1.1
   * - clean-10
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` of 7bb8443 (the two RTL mends) from a clean clone, 3 h 43 min, status 2; ``SIGNOFF PASS`` at both partitions, whose release runs pass against the recorded rows; both tops fail only ``rtl`` on seven ``wla_extent`` registers, whose netlist names were other registers' RTL names (found in run clean-11); flat timing fails setup at SS by 19.7 ps on ``simd2_ret_slot[1]`` (pending)
     - +0.087, +0.028
     - 0
     - +0.005, +0.005
     - 0
     - 0
     - 2,340, 3,729
     - Run clean-10: Mended RTL Laid Out
   * - clean-11
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` of 2f11443 (flop names of merged arrays, 65 ps more setup uncertainty into the partitions in the top's flow) from a clean clone, 2 h 57 min, status 2; ``SIGNOFF PASS`` at both partitions, which repeat clean-10; the top passes ``rtl`` and flat setup but fails hold at FF (-18.8 ps), slew on two leaf buffers and port skew (66.2 ps); flat hold fails by 9.6 ps; the ECO top's script stops on a clock net with a non-default rule
     - +0.087, +0.052
     - 0
     - +0.005, -0.019
     - 0
     - 0
     - 2,340, 3,695
     - Run clean-11: Register Names and Flat Setup
   * - clean-12
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` of 35ee0aa from a clean clone, stopped in the top's first finishing round once a trial of its ECO top had shown four slew misses on the fence synchronizers' nets; no result stands
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Run clean-13: Clock Feeds and Partition Inputs
   * - clean-13
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` of 6d2d027 (clock feeds of far spare flops, the last clock balance at SS and FF, the partition input hold mend, non-default rules in the ECO splice, drive buffers in the top's ECO) from a clean clone, 3 h 58 min, status 0; ``SIGNOFF PASS`` at all four configurations; every own script passes on both revisions; flat timing passes (setup +40.2 ps at SS, hold +3.7 ps at FF); no ``--release`` run
     - +0.087, +0.052
     - 0
     - +0.005, +0.003
     - 0
     - 0
     - 2,340, 3,697
     - Run clean-13: Clock Feeds and Partition Inputs
   * - clean-14
     - both
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` of a685905 (clean-13's RTL, constraints and flow, with clean-13's rows of runs/signoff.csv) from a clean clone with an empty HOME, 3 h 54 min, status 0; ``SIGNOFF PASS`` with the release bars at all four configurations, ``record`` included; every figure, own-script line and layout the same as clean-13's
     - +0.087, +0.052
     - 0
     - +0.005, +0.003
     - 0
     - 0
     - 2,340, 3,697
     - Run clean-14: Release 1.2
