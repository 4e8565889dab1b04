.. ======================================================================
.. clean-builds.rst
.. Whole make signoff runs of revision B from clean checkouts
.. ======================================================================

===================================================
Runs clean-2 to clean-4: Clean Builds of Revision B
===================================================

Each run is one ``make signoff`` from a clean clone of the named commit,
with ``build/`` linked to an empty folder and an empty ``HOME``. It builds
the partition, its views and the top from the RTL to GDS, runs ``signoff``
on both levels and then the project's own scripts. The partition's sign-off
runs beside the top's build.

1. Run clean-2
==============

Run ``clean-2`` built commit 10719f0, which balances the top's clock tree
against the partitions' mean register latency three times (Specification,
section 12.2). It took 2 h 19 min, on a machine that ran the partition from
synthesis to GDS in 14 minutes.

The partition came out identical to run ``simd-route-3`` (20,749 cells,
setup +0.080 ns and hold +0.012 ns in the flow, mean register latency 206.1
ps at SS) and gave ``SIGNOFF PASS wla_simd: 29 passed``. The top's balance
held at each of its three points, as the following lines show::

    [INFO FLW-0075] Top registers at 470 ps, block registers at 508 ps.
    [INFO FLW-0082] Trees 38 ps apart, 2 stages of 23.3 ps ahead of the top's registers.
    [INFO FLW-0075] Top registers at 517 ps, block registers at 508 ps.
    ...
    [INFO FLW-0075] Top registers at 482 ps, block registers at 499 ps.
    [INFO FLW-0082] Trees 17 ps apart, 1 stages of 21.5 ps ahead of the top's registers.
    [INFO FLW-0075] Top registers at 507 ps, block registers at 498 ps.

Flat timing measured the partitions' registers 0.4 to 13.9 ps from the
top's at FF, against 57 to 65 ps in run ``top-route-4``. The top still
failed sign-off on one retire input::

    SIGNOFF FAIL wla_top (not signed off): 28 passed; failed: slack, record
    fail setup/func/SS: -0.006763 ns (at least 0), simd1_ret_slot[1] to u_simd1/ret_slot[1]

and flat timing failed setup at SS by 18.9 ps on the same input, to
``u_simd1/u_wave_table/ret_valid_q_reg``. The four-state check, the scan
shift through 2,376 and 12,182 flops, the targets and the ECO names passed,
and each damaged input failed as it must.

2. Cause
========

The retire input of SIMD 1 passed through four hold buffers and the input
buffer (154 ps at SS) to the partition pin, where 147 ps were left after
the port budget. Three of the buffers were added by the last repair round
of the finishing stage. Sign-off, and a session that read the sign-off
parasitics before the SDC, gave every retire input 47 to 62 ps of hold at FF
in the functional mode and 51 to 59 ps in the shift mode, so those buffers
were not needed.

Two faults in the flow put them there:

* The SDC places each port budget at the register nearest the mean clock
  arrival that the session sees when it reads the SDC. The route and
  finishing stages read it before their parasitics, on the bare wire loads,
  so repair timed the ports against a register whose arrival differed from
  the mean that sign-off uses. On the routed top, reading the SDC before
  rather than after the parasitics moved setup on the retire inputs by up to
  100 ps.
* Hold repair keeps no setup margin, and on the retire inputs sign-off read
  setup 23 ps below the flow's figure.

3. Fix
======

Each stage now reads the SDC again after it estimates or extracts
parasitics, and the top's hold repair keeps 30 ps of setup at SS
(``hold_setup_margin``). On the routed database of ``clean-2``, a
session that read the SDC after the parasitics and then repaired hold put
two buffers on each retire input in place of three, and left them with 26 to
32 ps of hold at FF and 43 to 64 ps of setup at SS in the flow's own timing.

4. Run clean-3
==============

Run ``clean-3`` built commit 820d9e0, with the fix above, in 2 h 38 min. It
is the build of the base revision that the ECOs start from. Both levels sign
off::

    SIGNOFF PASS wla_simd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition changed with the new reading of its SDC (20,762 cells against
20,749). The top's tree was balanced three times::

    [INFO FLW-0075] Top registers at 467 ps, block registers at 502 ps.
    [INFO FLW-0082] Trees 35 ps apart, 1 stages of 24.1 ps ahead of the top's registers.
    [INFO FLW-0075] Top registers at 456 ps, block registers at 489 ps.
    [INFO FLW-0082] Trees 34 ps apart, 2 stages of 22.3 ps ahead of the top's registers.
    [INFO FLW-0075] Top registers at 505 ps, block registers at 486 ps.

The following table gives the sign-off figures against runs ``simd-route-3``
and ``top-route-4``.

=================================== ================= ================= ==========
Figure                              Revision B before clean-3           Limit
=================================== ================= ================= ==========
Partition setup slack, SS           +0.085 ns         +0.085 ns         >= 0
Partition hold slack, FF            +0.008 ns         +0.012 ns         >= 0
Partition port skew, SS             17.3 ps           18.0 ps           55.6 ps
Partition clock-pin slew, TT        28.6 ps           28.8 ps           60 ps
Partition IR drop, VDD and VSS      0.656%, 0.790%    0.655%, 0.769%    1.5%
Partition placed cells              20,749            20,762            \-
Top setup slack, SS                 +0.015 ns         +0.020 ns         >= 0
Top hold slack, FF                  +0.023 ns         +0.010 ns         >= 0
Top worst slew                      296 ps            279 ps            320 ps
Top clock-pin slew, TT              35.9 ps           37.2 ps           60 ps
Top insertion delay and skew, SS    432 ps, 144 ps    505 ps, 148 ps    no bar
Top IR drop, VDD and VSS            0.904%, 0.911%    0.904%, 1.006%    1.5%
Both levels' IR drop, VDD and VSS   1.560%, 1.701%    1.558%, 1.775%    3%
Top placed cells                    35,502            34,343            \-
=================================== ================= ================= ==========

The project's own scripts passed but one. The four-state check, the scan
shift through 2,376 and 12,182 flops, the targets and the ECO names passed,
and each damaged input failed as it must. Flat timing passed at SS (setup
+17.1 ps on ``simd0_ret_slot[1]``, hold +15.9 ps) and failed hold at FF::

    FAIL hold/FF/partition_to_top: -0.6 ps (at least 0), u_simd0/u_vgpr_alloc/avail_run[4]_reg/QN to u_select/avail_run_q[4]_reg/D
    PASS clock_arrival/SS: ... partitions minus top: -25.9 -14.5 -9.5 -15.9 ps

The finishing stage closed a gap of 34 ps with two stages of 22.3 ps, so
the top's registers ended 10 to 26 ps after the partitions' at SS and up to
12 ps at FF. A partition output into the top then reaches its register
earlier against the capturing clock, and the top's hold repair, which reads
the partition's fast timing model, kept 10 ps where flat timing of the
partition's netlist gives -0.6 ps on ``u_simd0``, the partition clocked
earliest. The miss stands in ``signoff/pending``. The next change is to
round the last balance toward leaving the partitions late, where their
inputs have hold to spare, and to repair the partitions' outputs at the top
to a margin that covers the difference between the model and the netlist.

5. Run clean-4
==============

Run ``clean-4`` built commit 92f3c6d, which widens the top's hold repair on
the registers that capture from the partitions' outputs (Specification,
section 12.2): in the flow's sessions they get 22 ps of hold uncertainty,
the constraints' 10 ps and 12 ps more. Its ``make signoff`` ran from a
clean clone with ``build/`` linked to an empty folder. The base revision's
part passed; the ECO part stopped at the top (section 6).

The partition came out identical to run ``clean-3`` (20,762 placed cells,
the same figures in every check). The top changed only in its hold
repair. The tree stage found the same 84 capture registers::

    [INFO FLW-0084] 84 registers capture from 2860 block outputs, hold uncertainty 22 ps there.

and its repair rounds put in 163, 59 and 124 hold buffers in functional
mode where run ``clean-3`` put in 153, 68 and 98. The last balance closed a
larger gap, with the same two stages, to 2 ps::

    [INFO FLW-0082] Trees 48 ps apart, 2 stages of 22.3 ps ahead of the top's registers.
    [INFO FLW-0075] Top registers at 506 ps, block registers at 504 ps.

Both levels sign off::

    SIGNOFF PASS wla_simd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wla_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================== ================= ================= ==========
Figure                              clean-3           clean-4           Limit
=================================== ================= ================= ==========
Top setup slack, SS                 +0.020 ns         +0.023 ns         >= 0
Top hold slack, FF                  +0.010 ns         +0.007 ns         >= 0
Top worst slew, SS                  279 ps            320 ps (319.9)    320 ps
Top clock-pin slew, TT              37.2 ps           34.3 ps           60 ps
Top insertion delay and skew, SS    505 ps, 148 ps    506 ps, 146 ps    no bar
Top port skew, SS                   11.7 ps           15.3 ps           55.6 ps
Top IR drop, VDD and VSS            0.904%, 1.006%    0.904%, 0.984%    1.5%
Both levels' IR drop, VDD and VSS   1.558%, 1.775%    1.558%, 1.754%    3%
Top placed cells                    34,343            34,704            \-
=================================== ================= ================= ==========

The top's worst hold path at FF is now inside the top, from
``u_dispatch/work_dim_y_log[3]_reg`` to ``u_select/wg_data[303]_reg``,
whose gated subtree is clocked 58 ps later. The worst slew is on
``place7128/A``, at the far end of the 160 um net ``work_waves[0]`` from
``u_dispatch/_1003_``. The flow's own extraction reads the same 319.9 ps
there, against 278.9 ps in run ``clean-3``, on the same net with 37.3 fF of
wire instead of 35.4 fF: the finishing stage's repair judged the net
before its last detailed route. The slew therefore passes by 0.1 ps, and
an ECO that reroutes that net would break it.

Flat timing now passes at both corners::

    PASS setup/SS/all_paths: +5.0 ps (at least 0), simd2_ret_slot[1] to u_simd2/u_wave_table/ret_valid_q_reg/D
    PASS hold/SS/all_paths: +26.7 ps (at least 0), u_simd0/u_vgpr_alloc/high_longest_q[1]_reg/QN to u_simd0/u_wg_queue/entry1_data_q[131]_reg/SI
    PASS hold/FF/partition_to_top: +19.7 ps (at least 0), u_simd0/u_vgpr_alloc/avail_run[5]_reg/QN to u_select/avail_run_q[5]_reg/D
    PASS hold/FF/all_paths: +6.7 ps (at least 0), u_dispatch/work_dim_y_log[3]_reg/QN to u_select/wg_data[303]_reg/D
    PASS clock_arrival/SS: ... partitions minus top: -5.2 +6.9 +4.0 -3.5 ps
    PASS clock_arrival/FF: ... partitions minus top: +7.3 +16.5 +12.8 +6.9 ps

Hold from the partitions' outputs rose from -0.6 to +19.7 ps at FF. Setup at
SS on the retire inputs fell from +17.1 to +5.0 ps, since the partitions'
registers now sit up to 7 ps after the top's at SS. The four-state check,
the scan shift through 2,376 and 12,182 flops, the targets and the ECO
names passed, and each damaged input failed as it must.

6. ECO Part of Run clean-4
==========================

The ECO partition gave ``SIGNOFF PASS wla_simd_eco: 30 passed``. The ECO
top then failed twice:

- ``make -j2`` started the top's ECO before the ECO partition's abstract
  existed (ORD-0001), since only the GDS target of the top's grouped rule
  waited for the partition's views. Commit 623e4d5 makes every output of
  that rule wait for them.
- Run by hand, the top's ECO stopped with FLW-0125 after its routing
  rounds on one V5 cut-spacing marker of
  ``u_csr/g_fence_sync[1].u_fence_sync/eco_net_92``, which lay beside the
  held M6 nets ``net7925`` and ``net7928``. A marker on a via layer named
  no held net, so no net was released. Commit 404671b releases held
  signal nets within 0.5 um of such a marker on M2, M3, the marker's layer
  and the metal layers above and below a via layer.

``make signoff`` therefore ended with status 2. Run ``eco-2`` (record ECO
Revision on the Base Databases, section 4) then built the ECO revision
on ``clean-4``'s databases with the scripts of 404671b.

7. Not Done
===========

- Drc was judged on the windows that signoff draws.
- ``signoff run --record`` of the top of ``clean-4`` and of the ECO top
  were under way when the machine was shut down, which emptied the build
  folder; runs/signoff.csv holds no rows from ``clean-4``.
- Release 1.0 needs one whole ``make signoff`` of the release commit with
  both revisions, which ``clean-4`` did not give; run ``clean-5`` (record
  Release 1.0) gave it.
