.. ======================================================================
.. top-route-3.rst
.. Top level rebuilt with leaf and scan-enable fixes
.. ======================================================================

=====================================================
Run top-route-3: Leaf Mending and Scan-Enable Repair
=====================================================

The top was rebuilt from its clock tree stage with the scripts of the commit
that mends far leaf buffers and repairs the scan-enable tree after routing,
at the Makefile's thread counts (``make top-final``). Its placement and the
partition's databases and views were those of runs ``top-route-2`` and
``simd-route-2``, whose inputs had not changed. A whole ``make signoff``
from a clean checkout of the same commit ran beside it (section 4) and built
byte-identical databases at every stage of both levels.

1. Causes and Fixes
===================

Run ``top-route-2`` (B) left two failing checks. The following table gives
each cause and what changed.

=========== ========================================= =========================================
Check       Cause in top-route-2                      Change
=========== ========================================= =========================================
electrical  ``scan_en`` held constant by the          The repairs after global routing and
            functional SDC during the repairs after   after routing lift the case on
            routing, so a clock gate's SE pin kept    ``scan_en`` at the top
            339 ps of slew
clocks      A leaf buffer 38 to 82 um from its seven  The leaf mending counts inverters as
            compact registers (67.0 ps at TT), not    dummy loads, measures the span with the
            split because its dummy load was an       leaf buffer, and moves a far buffer with
            inverter                                  its dummy loads to its registers
=========== ========================================= =========================================

The clock tree stage split 8 register leaves and moved 6 leaf buffers:

::

    [INFO FLW-0077] Split 8 register leaves and moved 6 leaf buffers, for a span of 60 um.
    [INFO FLW-0063] 4_cts: setup SS WNS 0.017 TNS 0.000, hold FF WNS 0.011 TNS 0.000, hold SS WNS 0.026 ns

2. Stages
=========

The following table gives the flow's figures by stage (setup at SS, hold at
FF, ``FLW-0063``).

=================== ============ ============ ============ ==========================
Stage               Setup WNS    Hold WNS     Cells        Notes
=================== ============ ============ ============ ==========================
4_cts (tree only)   +0.061 ns    -0.075 ns    \-           before repair
4_cts               +0.017 ns    +0.011 ns    31,471       2,570 hold buffers
5_1_global_route    +0.004 ns    -0.009 ns    \-           overflow 0
5_2_repair          +0.004 ns    +0.015 ns    \-           372 slew buffers
5_route             +0.034 ns    +0.000 ns    32,063       no markers
6_final             +0.034 ns    +0.005 ns    32,344       repair round, no markers
=================== ============ ============ ============ ==========================

The repair round after routing resized 20 cells, added 83 buffers for slew
and 198 for hold, and routed 5,374 nets again: those of the 385 changed cells
and of 2,813 neighbours within 0.6 um. Its detailed route converged to no
marker in six iterations (6,728, 351, 189, 3, 3 and 0 violations), with no
DRT-1231. The top took 118 minutes from the clock tree to its GDS, beside
the clean run.

3. Sign-off
===========

``signoff run signoff/wla_top.toml --record`` gave ``SIGNOFF PASS wla_top:
29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, and
wrote the top's 18 figures to ``runs/signoff.csv``. The following table gives
its figures and those of the project's flat timing of the top with its four
partitions, against run ``top-route-2`` (B).

=================================== =========================== =========================== ==========
Figure                              top-route-2 (B)             top-route-3                 Limit
=================================== =========================== =========================== ==========
Setup slack, SS                     +0.043 ns                   +0.043 ns                   >= 0
Hold slack, FF                      +0.011 ns                   +0.005 ns                   >= 0
Slew, worst pin                     339 ps, 1 pin over          270 ps (SS)                 320 ps
Clock-pin slew, TT                  67.0 ps, 3 pins over        34.1 ps                     60 ps
Static IR drop, VDD and VSS         1.437%, 1.344%              1.437%, 1.344%              1.5%
Port skew, core_clk, SS             20.2 ps                     20.6 ps                     55.6 ps
Clock latency and skew, SS          448 ps, 114 ps              454 ps, 104 ps              no bar
Power, workload                     186.5 mW                    186.5 mW                    recorded
Flat setup and hold, SS             +24.6 ps, +28.5 ps          +36.0 ps, +25.0 ps          >= 0
Flat hold, FF                       +0.9 ps (``wg_data`` into   +5.3 ps (inside the top),   >= 0
                                    SIMD 1)                     +6.4 ps into SIMD 1
Partitions minus top, mean clock    +11 to +33 ps (SS),         +3 to +17 ps (SS),          no bar
arrival                             +16 to +35 ps (FF)          +11 to +22 ps (FF)
=================================== =========================== =========================== ==========

Every check passed in both modes. Drc passed with the deck's 258 rules run
on 253 of the die's 1,264 windows, as the command draws them. Gate-level
simulation passed 22 of 22 runs, and mutants stayed at 29 of 30 and 18 of 20.
The project's own scripts passed: flat timing at SS and FF, the targets (drop
of both levels 2.934% on VDD and 2.755% on VSS against 3%, no SLVT among
32,344 cells, channels 4.32 um, latency 9 cycles, 96 lane cycles a wave), the
ECO names (64 of 64 and 4 of 4 bits) and the scan shift through all 12,182
flops in 2,391 cycles.

4. Clean Run
============

A clean clone of the same commit, with ``build/`` linked to an empty folder,
ran ``make signoff`` to its end in 272 minutes, beside the run above. The
partition's netlist, databases and views, and the top's netlist and
databases from synthesis to ``6_final.odb``, came out byte-identical to those
above (GDS and SPEF differ only in their date lines). The following table
gives each step of that run and its result.

=============================== ==================================================
Step                            Result
=============================== ==================================================
Partition to GDS, views, top    built, no stage failed
Partition sign-off              ``SIGNOFF PASS wla_simd: 29 passed``, the figures
                                of ``runs/signoff.csv``
Top sign-off                    ``SIGNOFF FAIL wla_top: 27 passed; failed: clocks,
                                electrical; open: record``
Four-state check                pass, and fails on the copy without the credit
                                reset
Scan shift, routed netlists     pass, 2,376 and 12,182 flops
Flat timing, SS and FF          pass, the figures of section 3
Targets and ECO names           pass
Damaged inputs                  each of the three scripts fails, as it must
=============================== ==================================================

The top's figures equal those of section 3. Its two failed checks failed
only on their own pending rows, which that commit still held:

::

    clocks fail pending/* nothing fails under the pending row wla_top:clocks: remove the row
    electrical fail pending/* nothing fails under the pending row wla_top:electrical: remove the row
    record error run runs/signoff.csv has no row for wla_top: run once with --record, and commit it

The rows were removed and the figures recorded from the run above, so a run
of ``make signoff`` at the commit of this record meets no pending row. That
has not been run again from a clean checkout.

5. Open Items
=============

Nothing stands in ``signoff/pending``. The following weaknesses remain:

- Hold at FF has 5.3 ps of margin at the top's sign-off and in flat timing
  (``u_dispatch/work_flags[11]_reg`` to ``u_select/wg_data[295]_reg``), and
  6.4 ps from the top into SIMD 1.
- The partition's IR drop (1.497% against 1.5%) and the drop of both levels
  on VDD (2.934% against 3%) are close to their limits.
- Drc is judged on the windows that the command draws, not the whole die.
- The bench run ``+test=junk_retire`` fails on revision A (record Survivors
  Rechecked, section 4). The layouts of this run carry that defect.
