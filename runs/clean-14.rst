.. ======================================================================
.. clean-14.rst
.. Run clean-14, the release build of release 1.2: one make signoff of
.. commit a685905 from a clean clone, every sign-off run with --release
.. ======================================================================

===========================
Run clean-14: Release 1.2
===========================

Run ``clean-14`` is one ``make signoff SIGNOFF_FLAGS=--release`` of commit
a685905 from a clean clone, with ``build/`` linked to an empty folder and
``HOME`` and ``XDG_RUNTIME_DIR`` set to empty folders, on 15 cores. It
started at 23:20 on 2026-12-24 and ended at 03:14 on 2026-12-25 with status
0, after 3 h 54 min; its first 12 minutes ran beside the CI run of the
same commit. Each of the make's four sign-off runs was
``signoff run --release``, the release bars with nothing open.

Commit a685905 carries the RTL, constraints and flow of run ``clean-13``
(commit 6d2d027; record Run clean-13: Clock Feeds and Partition Inputs)
unchanged, and the rows of runs/signoff.csv that run ``clean-13``'s
``--record`` sign-offs wrote at all four configurations. Between the two
commits only documents, run records, pictures and runs/signoff.csv
changed.

1. Verdicts
===========

=================== ===============================================
Configuration       ``make signoff`` (``--release``)
=================== ===============================================
``wla_simd``        SIGNOFF PASS, 28 passed
``wla_simd_eco``    SIGNOFF PASS, 29 passed
``wla_top``         SIGNOFF PASS, 29 passed
``wla_top_eco``     SIGNOFF PASS, 30 passed
=================== ===============================================

``record`` passed at every configuration against runs/signoff.csv as
committed in a685905, and ``goals`` with it, the cell-area goals of 2,375
and 3,800 um2 included. Not applicable in every run: ``lock`` (the build's
clone has no locked limits beside it to compare with; ``signoff lock`` in
the working repository, whose locked files a685905 holds unchanged, gives
``LOCK PASS``), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no view is listed) and ``faults`` (none is listed); ``frozen`` at the
base levels and ``levels`` at the partitions.

2. Figures
==========

Each run's report.json gives 93 to 106 figures a configuration. Every one
of them equals run ``clean-13``'s at all four configurations, except
``rtl_simulation_s``, the time that the RTL simulation took: setup and
hold slack, clock slew, latency, skew and port skew, placed and
synthesized cells, cell area, power, the ECO cells added, moved and
removed, rerouted nets, mutants caught, DRC and routing markers, wire
length, timed endpoints and registers among them. The figures are
therefore those of the record Run clean-13: Clock Feeds and Partition
Inputs, section 3:

================================ ============ ============ ============ ============ ==============
Figure                           Partition    Top          Partition    Top          Limit or
                                 (base)       (base)       (ECO)        (ECO)        goal
================================ ============ ============ ============ ============ ==============
Setup slack, SS                  +0.087 ns    +0.052 ns    +0.085 ns    +0.043 ns    >= 0
Hold slack, FF                   +0.005 ns    +0.003 ns    +0.004 ns    +0.004 ns    >= 0
Worst slew, SS                   281.6 ps     249.3 ps     281.6 ps     303.6 ps     320 ps
Port skew, SS                    22.5 ps      31.6 ps      22.9 ps      31.3 ps      55.6 ps
Placed cells                     18,117       30,473       18,202       30,531       \-
Cell area (um2)                  2,339.9      3,696.6      2,348.7      3,706.6      2,375, 3,800
Power                            41.90 mW     187.57 mW    40.57 mW     181.80 mW    \-
Cells added by the ECO           \-           \-           90           102          150
Cells moved by the ECO           \-           \-           0            0            181, 304
DRC and routing markers          0, 0         0, 0         0, 0         0, 0         0
================================ ============ ============ ============ ============ ==============

3. Own Scripts
==============

Every script of the project passed on both revisions, and each failed on
its damaged input, as it must (``make signoff``'s log): the four-state
check and the reset-domain check (the copy without the credit reset fails
the first with 3,854 errors, the copy with the direct core reset the
second at 6 endpoints), the chain-order check at both levels (it fails on
the damaged leaf order), the scan shift through every chain of the
partition and of the top with its partitions, flat timing of the top with
its four partitions at SS and FF (it fails on the damaged netlist,
``setup/SS/top_to_partition``), the targets (``vt_mix/wla_simd`` on the
damaged netlist) and the ECO names (``start_legal_q``). The lines that
these scripts print in the make's log, and the four flat-timing reports,
are the same as run ``clean-13``'s: flat setup +40.2 ps at SS and hold
+3.7 ps at FF in the base revision, +44.0 ps and +2.4 ps in the ECO
revision.

``make handoff`` wrote every view of both levels of both revisions. Against
run ``clean-13``'s views, the netlists, abstracts, timing models and
constraints are byte for byte the same, each SPEF differs only in its
``*DATE`` line, and each GDS differs only in its time stamps: klayout's
``LayoutDiff`` finds the two layouts of each level and revision equal.

4. Open
=======

Release 1.2 carries every open item of the record Run clean-13: Clock
Feeds and Partition Inputs, section 6, except the last (no release run),
which this run closes:

- Hold keeps thin margins: +3.4 ps at the top at FF, +3.7 ps in flat
  timing at FF (+2.4 ps in the ECO revision), +4.2 ps in the ECO
  partition, against the 5 ps repair target.
- The partitions' clock pins lie about 33 ps apart at SS after routing,
  and the flow balances only their mean against the top's registers.
- A finishing round's balance starts on the gap at SS alone.
- The cause of ``repair_timing -hold`` leaving one partition input alone
  in run ``clean-11`` is not known.
- In the ECO top's routing session a held net with a non-default rule is
  held at the default width.
- The ECO top's worst slew, 303.6 ps on ``spare_5_2/B``, is on a net of
  the start database that the ECO extends to a spare gate; the drive
  buffers judge only the output nets of new and reused cells.

5. Layout
=========

The layouts of both levels of both revisions are run ``clean-13``'s
(section 3), so runs/wla_top_final.png and runs/wla_top_spares.png,
written from run ``clean-13``, show this build too.
