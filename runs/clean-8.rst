.. ======================================================================
.. clean-8.rst
.. Run clean-8 toward release 1.1: the fix of the flat hold failure and of
.. the ECO's splice, and the router's resume in a fresh session
.. ======================================================================

======================
Run clean-8: Toward 1.1
======================

Run ``clean-8`` is the build of commit cb6fb31, which carries the fix of
the flat hold failure of run ``clean-7`` (record Runs clean-6 and clean-7,
section 4), the check of the ECO's spliced wiring, and the ECO scripts
beside the top's build. It began as one ``make signoff`` from a clean
clone, with ``build/`` linked to an empty folder and ``HOME`` set to an
empty folder, on 15 cores, at 21:37. The top's first finishing round
stopped, and the run was continued at commit f6b7886 from the top's route
stage (section 2), so it is not a clean build of one commit and cannot be
the release.

1. Partition, Both Revisions
============================

The partition's flow is unchanged by commit cb6fb31, and its database
came out the same as in runs ``dev-1`` and ``clean-7``: 18,197 placed
cells, 2,323.7 um2, 2,208 hold buffers in 1,584 chains
(``scripts/hold_census.tcl``), setup +90.2 ps at SS and hold +4.1 ps at
FF. Only its timing views changed: they are now written without the
inputs' drivers.

- ``SIGNOFF PASS wla_simd: 28 passed``, with ``record`` passing against
  the rows that run ``clean-7`` recorded.
- The ECO script added 98 cells (95 gates, 3 flops, no hold buffer), used
  52 spares, removed 5 dead gates, moved no start cell and routed 290
  nets in 718 s. Its first routing round left 12 markers and released 8
  held nets (``FLW-0126``); the second left none. The check of the
  spliced database then found two markers between new and held wiring
  (``FLW-0129 2 routing markers between spliced and held wiring, 2 held
  nets released: u_vgpr_alloc/_1455_ u_vgpr_alloc/_1185_``), the first
  of them the M2 corner-spacing marker that failed ``wla_simd_eco`` in
  run ``clean-7``; the third routing round left none, and the spliced
  database shared no marker with a held net (``FLW-0128``).
- ``SIGNOFF PASS wla_simd_eco: 29 passed``, ``record`` included.
- The ECO partition has 18,290 placed cells and 2,333.0 um2, setup +89.8
  ps at SS and hold +4.2 ps at FF.

2. The Top's First Finishing Round
==================================

With the new views the route stage's repair put 146 hold buffers in
(``RSZ-0032 Inserted 19`` and ``127``), against 186 in run ``clean-7``.
The first finishing round balanced the trees (``Trees 28 ps apart, 2
stages of 17.4 ps ahead of the top's registers``), added 81 hold buffers
(237 in ``clean-7``) and routed 2,371 nets again. The router stopped in its second pass:

::

    [ERROR DRT-1231] Pin u_select/wg_data\[473\]_reg/SE does not have access point

197 markers stood at that moment. As in run ``clean-6``, the flow then
unrouted that flop's nets and ran the router again in the same session,
which ended with the same 197 markers (M2 spacing, shorts with the
supply rails, end-of-line keep-outs), over the LDS allocator at about
(460 to 490, 100 to 150) um and (360 to 380, 130 to 150) um, unchanged
through 64 passes (``FLW-0089 197 routing markers left after a stop on a
pin, the router runs once more``). The run was stopped there.

Commit f6b7886 makes a finishing round write its database and the pins
it stopped on after such a stop, exit with status 3, and run again in a
fresh session from that database (``RESUME=1``). The make of run
``clean-8`` was started again at 00:05 in the same folder at that commit,
with the existing outputs kept: every file in the build folder was given
a new date, so that only the top's finishing rounds and what follows them
ran again. The round repaired exactly as before (``274 instances changed,
1155 neighbours, 2371 nets to route again``), stopped on the same pin,
wrote ``6_1_stopped.odb`` (``FLW-0131``), and the fresh session routed it
to no markers (``FLW-0067``) in about 29 minutes. The partition's two
sign-offs ran again at that commit and passed again.

Two processes of the first make were left running when it was stopped,
and for 25 minutes (00:25 to 00:58) a second copy of the top's first
finishing round ran in the same folder beside the resumed one. It was
stopped before it wrote any database that a later stage read: the
resumed session had read its database at 00:36, and the second copy's
stopped database was written at 00:50 and read only by its own resume,
which was stopped. Both wrote to the same log, so
build/wla_top/logs/5_3_repair.log of this run holds the lines of both.

3. Top and Flat Timing
======================

The second finishing round added 2 hold buffers and routed 183 nets
again. Its router also stopped on a pin (``u_select/wg_data\[233\]_reg/SE``,
``FLW-0131``), and the fresh session routed the round to no markers. The
top's final database has 29,963 placed cells and 3,658 um2 of standard
cells in the flow's count (``FLW-0064``; goal 3,800 um2), against 30,427
and 3,688.2 um2 in run ``clean-7``; the flow's own timing gives setup +62
ps at SS and hold +5 ps at FF, with the top's registers at 502 ps and the
partitions' at 497 ps at SS. The route stage and the two rounds added
146, 81 and 2 hold buffers, against 186, 237 and 223 in ``clean-7``.

Flat timing (``scripts/flat_timing.tcl``) was run by hand at FF and SS on
the top's sign-off netlist and parasitics as soon as the top's sign-off
had written them, with its own output folder, and passed at both
corners (``FLAT TIMING PASS``):

::

    PASS hold/FF/top_to_partition: +10.7 ps (at least 0), u_select/wg_data[93]_reg/QN to u_simd0/u_wg_queue/entry0_data_q[93]_reg/D
    PASS hold/FF/partition_to_top: +8.0 ps (at least 0), u_simd0/u_vgpr_alloc/avail_slots[0]_reg/QN to u_select/avail_slots_q[0]_reg/D
    PASS hold/FF/ports_to_partition: +22.8 ps (at least 0), simd3_vrf_credit to u_simd3/u_vrf_drain/credit_q_reg/D
    PASS hold/FF/inside_u_simd0: +5.3 ps (at least 0), u_simd0/u_wg_queue/entry0_data_q[88]_reg/QN to u_simd0/u_wg_queue/entry0_data_q[36]_reg/SI
    PASS hold/FF/all_paths: +5.2 ps (at least 0), u_dispatch/work_flags[9]_reg/QN to u_select/wg_data[293]_reg/D
    PASS setup/SS/ports_to_partition: +27.2 ps (at least 0), simd0_ret_slot[1] to u_simd0/u_wave_table/ret_valid_q_reg/D
    PASS setup/SS/all_paths: +27.2 ps (at least 0), simd0_ret_slot[1] to u_simd0/u_wave_table/ret_valid_q_reg/D
    PASS clock_arrival/SS: top 502.5 ps (456.8 to 658.7, 2334 registers); u_simd0 496.5 ps ...; partitions minus top: -5.9 -2.2 +0.0 -4.9 ps

The paths into the partitions' inputs, which failed by 8.2 and 0.6 ps in
run ``clean-7``, keep 10.7 and 22.8 ps. The worst flat hold path now lies
inside the top (+5.2 ps). The retire inputs pay for their new hold
buffers in setup: +27.2 ps at SS, against +75.2 ps in ``clean-7`` and
+5.0 ps in release 1.0.

The top's ECO script ran beside the top's sign-off. Its first routing
round left 5 markers and released 4 held nets (``FLW-0126``), the second
left none, and the check of the spliced database released one more held
net (``FLW-0129 1 routing markers between spliced and held wiring, 1 held
nets released: net7666``); the next round's splice shared no marker with
a held net (``FLW-0128``).

The top's final layout is runs/wla_top_final_clean-8.png, written by
flow/picture.tcl in the make.

4. Sign-off of the Top, and Not Finished
========================================

``SIGNOFF FAIL wla_top (not signed off): 28 passed; failed: record``.
Every check of the layout passed, ``goals`` and ``levels`` included; the
one failure is the record, whose top row still holds release 1.0's setup
slack:

::

    fail setup_slack_ns: 0.058698, recorded as 0.014766 (within 0.0222)
    figures: ... cell_area_um2=3657.9 wire_length_um=2.9601e+05 power_mw=187.37 period_ns=1.111 setup_slack_ns=0.058698 hold_slack_ns=0.00518 ...

So the top has setup +58.7 ps at SS, hold +5.2 ps at FF and 3,657.9 um2
of standard cells (goal 3,800 um2) at sign-off.

The ECO top's sign-off had reached its ``slack`` check, which fails
hold on one scan link in both modes at SS, TT and FF:

::

    fail hold/func/FF: -0.015297 ns (at least 0), u_csr/desc_data[116]_reg/QN to u_csr/desc_data[118]_reg/SI; 1 of 6161 endpoints miss, by 0.0153 ns in all

``desc_data[116]`` is the descriptor bit that the ECO handles by moving
an existing register's clock pin (record Runs eco-1 and eco-2). Its cause
is given in section 5. The ECO top's verdict, the project's scripts on
both revisions (four-state check, scan shift, the targets, the ECO
names, and the make's own run of flat timing), the hand-off views and
``signoff run --release`` had not finished when this record was written,
and the session's stop ends the run.

5. The ECO Top's Hold Miss, and Run eco-3
==========================================

The top's ECO moves the clock pin of ``u_csr/desc_data[116]_reg`` from
the word 3 gate's leaf to the leaf of bit 115 under the word 2 gate
(``FLW-0106``). The register keeps its place in its scan chain, which the
flow now orders by clock leaf, so its link to ``desc_data[118]_reg``, still
on the word 3 leaf, joins two leaves. At FF the launch reaches the moved
register at 93.5 ps and the capture reaches ``desc_data[118]_reg`` at
130.4 ps, and the unbuffered link misses hold by 15.3 ps. In release 1.0
(run ``clean-5r``'s routed netlist) the chains ran in placement bands, the
register's successor was ``desc_data[205]_reg`` on the word 6 leaf, and
the base flow's hold repair had put three buffers on that link, which kept
its hold after the move.

The ECO script buffers the links around each new flop up to the flow's
hold margin, but it timed them with ``scan_en`` held at 1, and OpenSTA
passes no rising clock edge through a clock gate whose SE is held at 1.
Every register behind a clock gate was therefore untimed there, and a
session that repeats the script's steps on clean-8's routed top reads no
path at all into ``desc_data[118]_reg/SI``, before the move and after it.
The moved register's links were also not among the pins the script
buffers.

Commit ce1d0b2 times those links with ``scan_en`` free, as the flow's own
hold repair does, and adds both links of a moved register to them. Run
``eco-3`` ran the top's ECO script of that commit, with the Makefile's
routing rounds, on clean-8's routed top and ECO partition views:

::

    [INFO FLW-0113] eco_hold_0 ahead of u_csr/desc_data\[118\]_reg/SI, which had -16.5 ps of hold slack.
    [INFO FLW-0113] eco_hold_1 ahead of u_csr/desc_data\[118\]_reg/SI, which had -4.6 ps of hold slack.
    [INFO FLW-0123] 99 cells added (82 gates, 15 flops, 2 hold buffers), 19 spares used, 45 removed, 0 start cells moved, 251 nets to route.

Its routing rounds left 15, 3, 3 and 0 markers, releasing 7, 1 and 1 held
nets, and the spliced wiring shared no marker with a held net
(``FLW-0128``); it took 1,355 s. ``signoff run signoff/wla_top_eco.toml
--record`` on it passed every check but ``levels``, which fails because no
sign-off of the ECO partition had been run in that folder (``no run of its
own has judged this GDS``). ``slack`` passed at every mode and corner:
setup +65.0 ps at SS and hold +3.3 ps at FF (``csr_wdata[19]`` to
``u_csr/write_data_q[19]_reg``; +5.1 ps in ``core_clk``). Its figures were
committed to runs/signoff.csv (commit 5337b24), except power: without the
ECO partition's own run the partitions counted as zero (19.47 mW), so the
recorded 181.754 mW stays, which 19.47 mW plus four times the ECO
partition's 40.59 mW matches within 0.1%.

The partition's ECO script of the same commit, run on clean-8's routed
partition, added the same 98 cells with no hold buffer, as in clean-8, and
was stopped in its routing.

A weakness that run ``eco-3`` showed and that is not fixed: an OpenROAD
session that reads the ECO top's database and then its flow SPEF reports
``STA-1650 ... not found`` for 625 SPEF entries, every one of them a net or
pin of the new fence synchronizers (``u_csr/g_fence_sync[0..3]``), so the
flow's own final timing report of the ECO top and ``scripts/hold_census.tcl``
time those nets without wire parasitics. Sign-off extracts its parasitics
afresh and is not affected; flat timing reads the ECO top's netlist rather
than its database, and its logs of run ``clean-5`` carry no such warning.
The cause, as far as it was measured: the database keeps the synthesized
module hierarchy (38 module instances), and the ECO script creates its
cells and nets in the top module under flat names. New cells and nets
whose path is a module instance of the base revision, such as
``u_csr/eco_gate_1``, gave no warning; the fence synchronizers' path ``u_csr/g_fence_sync[N].u_fence_sync``
is new in the ECO revision and has no module instance, and
``sta::find_net`` returns nothing for
``u_csr/g_fence_sync\[0\].u_fence_sync/eco_net_108`` while the database's
``findNet`` finds it. It is not fixed.

