.. ======================================================================
.. revision-b.rst
.. Revision B build of both levels, with room for the ECOs
.. ======================================================================

=====================================================
Runs simd-route-3 and top-route-4: Revision B Build
=====================================================

Both levels were rebuilt by ``make`` from revision B of the RTL, which adds
the retire guard of ``wla_wave_table`` (record ``rtl-freeze``, section 4),
with the flow changes that leave room for the two ECOs and with spare cells.
The partition is run ``simd-route-3`` and the top run ``top-route-4``. Their
floorplans, power grids, clock trees and scan orders are the ones that the
ECOs start from.

1. Causes and Fixes
===================

Four figures of runs ``simd-route-2`` and ``top-route-3`` sat at their
limits. The following table gives the cause found in each report and the
change in the flow scripts.

=================== ========================================== ==========================================
Figure              Cause in the reports                       Change
=================== ========================================== ==========================================
Partition IR drop,  The four wave-table SRAMs (1 mW each) held ``fakeram_32x46`` and ``fakeram7_64x28``
1.497% of 1.5%      the worst node (10.5 mV). At the 5.4 um    get M5 straps of their own at 1.08 um
                    core pitch one strap of each net crossed   (five to six a net across each SRAM).
                    each 6 um SRAM. At the top the 6 um tall   The top's M5 pitch halves to 2.7 um,
                    extent SRAM held the worst node (10.1 mV), which takes 5% of M5 against 2% used
                    and next the clock buffers in rows that    for signals.
                    end at the descriptor SRAM's keep-out,
                    4.6 um from the last strap (8.6 mV)
Partition port      The drain, launch and workgroup-entry      After the tree, a gate whose port
skew, 29 ps         data registers, behind their clock gates,  registers are over 10 ps early gets a
                    ran up to 23 ps before the mean of all     delay stage ahead of its clock pin, and
                    registers, and the free leaves of the      leaves over 10 ps off are moved one
                    queue control and the reset register up    stage (Specification, section 12.2).
                    to 29 ps after it
Top hold at FF,     A path with no logic from the work         The top repairs hold to 25 ps instead
+5.3 ps             register of ``wla_dispatch`` to an         of 15.
                    assignment register of ``wla_select``,
                    whose gated subtree is clocked 58 ps
                    later. Repaired to 15 ps on estimated
                    wires, it kept 5.3 ps once extracted
=================== ========================================== ==========================================

The spare cells of the Specification, section 13.1, are placed after global
placement: 16 groups at each level, 192 cells. Their positions are shown in
the pictures ``runs/wla_simd_spares.png`` and ``runs/wla_top_spares.png``,
made from each level's placed database with the spare cells highlighted.

.. image:: wla_simd_spares.png

.. image:: wla_top_spares.png

At the top, the grid's rows fall over the partitions, so those groups went
to the nearest placed cells, in the assignment band above the partitions and
the buffer band below them.

2. Partition
============

The clock tree stage brought the port registers toward the mean arrival of
all registers, as the stage's log gave::

    [INFO FLW-0086] before: 1036 port registers -21.5 to 35.5 ps from the mean of 2392 registers (292 ps).
    [INFO FLW-0086] gates: 1036 port registers -21.2 to 6.7 ps from the mean of 2392 registers (297 ps).
    [INFO FLW-0086] after: 1036 port registers -10.3 to 6.5 ps from the mean of 2392 registers (297 ps).
    [INFO FLW-0085] Port registers: 14 delay stages, 5 leaves fed one stage earlier.

The log file of that stage was later overwritten by an interrupted rerun of
the stage (its inputs had only changed date), so these lines are quoted from
the run's output as it was printed. The database is the one that the stage
wrote.

The first sign-off of the partition failed ``clocks``: clock-pin slew at TT
of 80.3 ps on ``u_launch/lnc_dim_x_log[0]_reg``, which the tree had left
100 um from its leaf buffer. The finishing stage's repair round now splits
register leaves wider than 60 um, as the top's tree stage already did. The
second sign-off failed ``clocks`` on 73.7 ps at two spare flops, which the
tree builder had clocked straight from a branch net, up to 96 um from its
buffer. The repair round now hangs each flop that hangs on a branch net
more than 20 um from its buffer on a copy of the nearest leaf buffer, as the
SRAMs are. Both changes run on the routed database, followed by the round's
incremental routing::

    [INFO FLW-0077] Split 1 register leaves and moved 1 leaf buffers, for a span of 60 um.
    [INFO FLW-0062] spare_9_10/CLK on a copy of clkbuf_leaf_36_core_clk_regs, 25.8 um away, ...
    [INFO FLW-0062] spare_10_10/CLK on a copy of branch_flop_clock_buffer_1, 37.6 um away, ...
    [INFO FLW-0069] 248 instances changed, 0 neighbours, 418 nets to route again.

The following table gives the flow's figures by stage (setup at SS, hold at
FF, ``FLW-0063``).

=================== ============ ============ ============ ==========================
Stage               Setup WNS    Hold WNS     Cells        Notes
=================== ============ ============ ============ ==========================
3_place             +0.130 ns    \-           \-           +0.118 ns after the trial
                                                           route
4_cts (tree only)   +0.084 ns    -0.046 ns    \-           before leveling
4_cts               +0.083 ns    +0.014 ns    20,213
5_1_global_route    +0.068 ns    -0.002 ns    \-           overflow 0
5_route             +0.090 ns    +0.009 ns    20,668       no markers
6_final             +0.080 ns    +0.012 ns    20,749       repair round, no markers
=================== ============ ============ ============ ==========================

Global routing used 16.9% of the M2 to M6 resources, at most 25.1% on M2,
with no overflow.

3. Top
======

The top was built by ``make top-final`` from the partition's views of its
first finishing round, before the leaf mending of section 2 (``FLW-0073``
gave the partition an insertion delay of 244 ps; the final partition's is
257 ps). Its sign-off and the flat timing below read the final partition's
views, netlist and parasitics. A ``make`` from this commit rebuilds the top
from the final views.

The delay stages ahead of the top's tree ended 16 ps before the partitions'
registers, the last stage overshooting by 29 ps and being taken out::

    [INFO FLW-0075] Top registers at 566 ps, block registers at 582 ps.
    [INFO FLW-0075] Top registers at 611 ps, block registers at 582 ps.
    [INFO FLW-0078] Took top_clock_delay_5 out again.

Hold repair to 25 ps took 4,485 buffers in the tree stage (2,570 at 15 ps in
run ``top-route-3``), 238 after global routing and 1,722 in the repair round
on extracted wires, which also hung four spare flops of the buffer band on
leaf buffers of their own, up to 132 um from the nearest leaf. That round
changed 3,067 cells and routed 9,662 nets again, and its detailed route
converged from 7,258 violations to none.

The following table gives the flow's figures by stage (setup at SS, hold at
FF, ``FLW-0063``).

=================== ============ ============ ============ ==========================
Stage               Setup WNS    Hold WNS     Cells        Notes
=================== ============ ============ ============ ==========================
3_place             +0.118 ns    \-           \-           +0.066 ns after the trial
                                                           route
4_cts (tree only)   -0.158 ns    -0.059 ns    \-           one clock-gate enable
4_cts               +0.012 ns    +0.017 ns    33,146       4,485 hold buffers
5_1_global_route    -0.005 ns    +0.010 ns    \-           overflow 0
5_route             +0.021 ns    -0.025 ns    33,721       no markers
6_final             +0.023 ns    +0.023 ns    35,502       repair round, no markers
=================== ============ ============ ============ ==========================

Global routing used at most 16.5% of a layer (M2), with no overflow.

4. Sign-off
===========

``signoff run signoff/wla_simd.toml --record`` gave ``SIGNOFF PASS
wla_simd: 28 passed`` on the third finishing round, and ``signoff run
signoff/wla_top.toml --record`` gave ``SIGNOFF PASS wla_top: 29 passed``.
Both wrote their figures to ``runs/signoff.csv``. The following table gives
the figures against runs ``simd-route-2`` and ``top-route-3``.

=================================== ======================= ======================= ==========
Figure                              Revision A              Revision B              Limit
=================================== ======================= ======================= ==========
Partition setup slack, SS           +0.072 ns               +0.085 ns               >= 0
Partition hold slack, FF            +0.015 ns               +0.008 ns               >= 0
Partition port skew, SS             29.1 ps                 17.3 ps                 55.6 ps
Partition clock-pin slew, TT        55.1 ps                 28.6 ps                 60 ps
Partition insertion delay, SS       248 ps                  257 ps                  no bar
Partition IR drop, VDD and VSS      1.497%, under 1.5%      0.656%, 0.790%          1.5%
Partition placed cells, cell area   19,582, 2,413 um2       20,749, 2,509 um2       \-
Partition power, workload           41.7 mW                 42.0 mW                 recorded
Top setup slack, SS                 +0.043 ns               +0.015 ns               >= 0
Top hold slack, FF                  +0.005 ns               +0.023 ns               >= 0
Top worst slew                      270 ps                  296 ps                  320 ps
Top clock-pin slew, TT              34.1 ps                 35.9 ps                 60 ps
Top IR drop, VDD and VSS            1.437%, 1.344%          0.904%, 0.911%          1.5%
Both levels' IR drop, VDD and VSS   2.934%, 2.755%          1.560%, 1.701%          3%
Top placed cells, cell area         32,344, 3,812 um2       35,502, 4,047 um2       \-
Top power, workload                 186.5 mW                187.9 mW                recorded
=================================== ======================= ======================= ==========

The spare cells and the retire guard passed equivalence, gate-level
simulation (24 of 24 runs at each level), LVS and the structure checks
without an entry in the sign-off configurations. Drc passed at both levels,
at the top on 253 of 1,264 windows as the command draws them. Mutants stayed
at 29 of 30 and 20 of 20 in the partition and 29 of 30 and 18 of 20 at the
top, with 100% line and branch coverage, now with ``+test=junk_retire``
among the 12 sign-off runs.

5. Own Scripts
==============

The following table gives the project's own scripts on these databases.

=============================== ==================================================
Script                          Result
=============================== ==================================================
Four-state check                pass, and fails on the copy without the credit
                                reset
Scan shift, routed netlists     pass, 2,376 and 12,182 flops (spare flops are on
                                no chain and are not counted)
Targets                         pass: drop of both levels 1.560% (VDD) and 1.701%
                                (VSS), no SLVT, channels 4.32 um, latency 9
                                cycles, 96 lane cycles a wave
ECO names                       pass, 64 of 64 and 4 of 4 bits
Flat timing                     **fail**, see below
Damaged inputs                  flat timing, targets and names each fail, as
                                they must
=============================== ==================================================

Flat timing of the top with its four partitions fails at both corners::

    FAIL setup/SS/ports_to_partition: -68.5 ps (at least 0), simd0_ret_slot[1] to u_simd0/u_wave_table/ret_valid_q_reg/D
    FAIL hold/FF/all_paths: -1.1 ps (at least 0), u_lds_alloc/legal_q[44]_reg/QN to scan_out[17]
    PASS clock_arrival/SS: top 431.8 ps (...); partitions minus top: +76.8 +84.7 +75.9 +74.7 ps

Every path inside a level passes (setup +135.5 ps inside the top and +224.2
ps inside each partition at SS, hold +23.0 and +11.9 ps at FF). The setup
miss is on the retire port, where revision B puts the slot-used multiplexer
of the retire guard behind ``ret_slot``. Both misses move with the clock
offset between the levels, which grew from 3 to 17 ps in run
``top-route-3`` to 75 to 85 ps at SS, although the top's tree was balanced
to 16 ps at its clock tree stage. The offset also sets the top's hold
repair on the SIMD-side inputs: between the port ``simd0_ret_slot[1]`` and
the partition's pin the top's netlist holds the input buffer and six hold
buffers (``BUFx2``), since an input with a minimum delay of 0 from the top's
mean arrival reaches registers clocked about 80 ps later. Those buffers take
the setup that the retire guard needs. Two causes of the offset are known and
neither is yet measured apart: the top was built from the partition's views
of its first finishing round (insertion delay 244 ps, against 257 ps in the
final partition), and the top's repair to 25 ps of hold added 6,445 buffers.
The miss stands in ``signoff/pending``.

6. Not Done
===========

One whole ``make signoff`` from a clean checkout of this revision has not
been run, and the top has not been rebuilt from the final partition views.
Those are the next runs, after the clock offset above is understood.
