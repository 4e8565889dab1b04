.. ======================================================================
.. release-1.1.rst
.. Runs clean-6 and clean-7 toward release 1.1, and run clean-5r, the
.. rebuild of release 1.0 that they are compared with
.. ======================================================================

=====================================
Runs clean-6 and clean-7: Release 1.1
=====================================

Release 1.1 recovers the hold buffers of release 1.0 at their cause
(record Hold Buffer Census and Run dev-1). This record gives the two whole
builds made toward it, the rebuild of release 1.0 that they are compared
with, and what is still open. Every run here is one ``make signoff`` from a
clean clone of the named commit, with ``build/`` linked to an empty folder
and ``HOME`` set to an empty folder, on 15 cores. Runs ``clean-5r`` and
``clean-7`` shared the machine from 17:17 on; ``clean-5r`` ran at the
lowest scheduling priority.

1. Run clean-5r: Release 1.0 Rebuilt
====================================

The build folder of run ``clean-5`` was lost with its machine, so commit
f8ecfca was built again (run ``clean-5r``, from 15:16) to give the figures
that release 1.1 is compared with. Its base revision came out the same as
``clean-5`` in every figure checked: 20,762 and 34,704 placed cells,
2,509.9 and 4,006.5 um2, setup +84.8 and +23.0 ps, hold +11.6 and +6.7 ps,
and ``scripts/hold_census.tcl`` counted the same 4,782 and 5,061 hold
buffers in the same 3,122 and 2,912 chains. Both levels gave
``SIGNOFF PASS``.

2. Run clean-6: Commit b6a7a98
==============================

Run ``clean-6`` started at 14:37.

- The partition came out the same as that of run ``dev-1`` in every
  figure: 18,197 placed cells, 2,323.7 um2, 2,208 hold buffers in the same
  1,584 chains, setup +90.2 ps at SS, hold +4.1 ps at FF. Its sign-off
  failed only ``record`` (``2323.7, recorded as 2509 (within 50.2)``),
  since runs/signoff.csv held release 1.0's figures.
- The top's tree stage gave 29,252 cells and 3,547 um2, its route stage
  29,881 cells and 3,645 um2 with no markers, and its first finishing
  round 30,218 cells and 3,671 um2.
- The top stopped in its second finishing round. The router met
  ``[ERROR DRT-1231] Pin u_lds_alloc/free_map_q\[255\]_reg/SI does not
  have access point``; the flow routed that flop's nets again, and the
  router's second run ended with ``[ERROR FLW-0066] 191 routing markers
  left``, in a 140 by 60 um area over the LDS allocator and the extent
  table. The log of that second run was overwritten by a repeat of the
  stage that the make started for a later target, which was stopped, so
  why it ended with markers is not known.
- The second round had 272 hold buffers to place (``RSZ-0032 Inserted 246
  hold buffers`` and ``26``) because the first round's clock balance
  overshot. On the route stage's extraction the top's registers were
  clocked at 481 ps and the partitions' at 502 ps (``FLW-0082 Trees 21 ps
  apart, 1 stages of 21.3 ps ahead of the top's registers``). After the
  round's routing the top's registers came at 517 ps, 36 ps later, hold at
  FF read -38 ps in the flow, and the second round put a stage ahead of
  the partitions (``Trees -17 ps apart``).
- Cause of the overshoot: each delay stage went in beside the first load
  of the net that it split. The chain's stages stood alternately at
  y = 104 um and y = 130 um, and the new stage went in 26 um from the
  stage that drove it, beside the other root on that net, so the top's
  register tree was reached over 26 um there and 26 um back. The stages'
  21.3 ps are measured from input pin to output pin and leave that wire
  out.

The make was stopped at 17:09, since every later target needs the top's
final database.

Fixes (commit a345e37):

- A delay stage now stands beside the buffer that drives the net it
  splits, and adds its own delay and no wire (Archway-WLA Specification,
  section 12.2).
- Where markers remain after the router ran again on a stop at a pin, it
  runs once more; a second stop on the same pin moves that instance two
  sites with two sites of padding and routes the nets of the moved cells
  again. Neither path was taken in run ``clean-7``, so neither has been
  seen to work on a routed level; ``move_from_neighbours`` was run once
  on the partition's database, where it moved one flop by two sites.

3. Run clean-7: Commit a345e37
==============================

Run ``clean-7`` started at 17:17.

Partition
---------

The partition is the same as in runs ``clean-6`` and ``dev-1``. Its
sign-off failed only ``record``, as in ``clean-6``. ``signoff run --record``
on the same databases passed every other check (``SIGNOFF PASS wla_simd:
27 passed``, ``record`` not applicable while recording) and renewed its
rows of runs/signoff.csv.

Top
---

The tree stage's balance now moves in even steps: 476, 492, 508 and
523 ps for the top's registers against 525 ps for the partitions', and
one stage of 18.1 ps closed a 16 ps gap to 509 and 509 ps. On the route
stage's extraction the top's registers read 471 ps against 502 ps; the
first finishing round put two stages of 17.3 ps ahead of them and the
top's registers came at 505 ps after routing, 34 ps later, as the stages
predicted. The partitions' side moved from 502 to 490 ps in the same
round, and the second round put one stage ahead of the partitions (``Trees
-15 ps apart, 1 stages of 17.0 ps ahead of the blocks``); the final
extraction reads 504 and 513 ps. The two rounds added 237 and 223 hold
buffers (``RSZ-0032``), and each round's routing left no markers.

The top's sign-off gave these figures. It failed three checks, each on
the project's own records rather than on the layout: ``levels``, because
the partition's report said ``FAIL`` (its ``record``); ``goals``, because
the pending row of the top's cell-area goal had nothing failing under it
(``remove the row``); and ``record`` (``cell_area_um2 3688.2, recorded as
4046.8 (within 80.9)``). Every other check passed (26).

=============================== ============== ============== ==========
Figure                          clean-5r       clean-7        Limit
=============================== ============== ============== ==========
Partition hold buffers          4,782          2,208          \-
Partition placed cells          20,762         18,197         \-
Partition cell area             2,509.9 um2    2,323.7 um2    2,375 um2
Partition setup slack, SS       +84.8 ps       +90.2 ps       >= 0
Partition hold slack, FF        +11.6 ps       +4.1 ps        >= 0
Partition worst slew, SS        287 ps         282 ps         320 ps
Partition port skew, SS         18.0 ps        29.3 ps        55.6 ps
Partition logic power           6.538 mW       6.417 mW       \-
Top hold buffers                5,061          1,013          \-
Top placed cells                34,704         30,427         \-
Top cell area                   4,006.5 um2    3,688.2 um2    3,800 um2
Top setup slack, SS             +23.0 ps       +26.1 ps       >= 0
Top hold slack, FF              +6.7 ps        +2.5 ps        >= 0
Top worst slew, SS              319.9 ps       297.2 ps       320 ps
Top clock latency and skew, SS  506 ps, 146 ps 504 ps, 157 ps \-
Top clock-pin slew, TT          34.3 ps        28.3 ps        60 ps
Top IR drop, worst rail         0.98%          1.10%          1.5%
Top power                       187.81 mW      187.39 mW      \-
Flat setup, SS                  +5.0 ps        +17.3 ps       >= 0
Flat hold, FF                   +6.7 ps        -8.2 ps        >= 0
=============================== ============== ============== ==========

Partition logic power is clock, sequential, combinational and leakage
power on the workload. The top's hold buffers by endpoint, from
``scripts/hold_census.tcl``:

============== ===== ====== ============ =======
Endpoint       Mode  Chains Pins reached Buffers
============== ===== ====== ============ =======
SI, same leaf  shift 15     15           15
SI, other leaf shift 23     23           38
D              func  149    149          228
macro          func  33     33           33
other          func  424    460          699
Total                644    680          1013
============== ===== ====== ============ =======

The three thin margins of release 1.0 (Archway-WLA Specification,
section 13.2) came out as follows:

- The top's worst slew is 297.2 ps, at ``clkbuf_leaf_38_core_clk_regs_split_1/A``;
  ``work_waves[0]`` no longer binds. The second finishing round repairs
  slew on the first round's extraction, where release 1.0 repaired it on
  estimates.
- Flat setup at SS is +17.3 ps, on ``disp_valid`` to the dispatch input
  gate; the retire inputs of the partitions keep +75.2 ps
  (``ports_to_partition``), since they lost their hold buffers.
- Hold at FF at the top is +2.5 ps, under the 5 ps target: the second
  round's stage ahead of the partitions was routed after its repair.
  Flat hold fails, as below.

Flat timing (``scripts/flat_timing.tcl``) fails hold at FF:

::

    FAIL hold/FF/top_to_partition: -8.2 ps (at least 0), u_select/wg_data[239]_reg/QN to u_simd1/u_wg_queue/entry1_data_q[87]_reg/D
    FAIL hold/FF/ports_to_partition: -0.6 ps (at least 0), simd1_ret_slot[1] to u_simd1/u_wave_table/ret_slot_q[1]_reg/D
    PASS hold/FF/partition_to_top: +37.7 ps (at least 0), u_simd1/u_vgpr_alloc/avail_run[1]_reg/QN to u_select/avail_run_q[8]_reg/D
    PASS hold/FF/inside_u_simd1: +5.3 ps (at least 0), u_simd1/u_wg_queue/entry0_data_q[88]_reg/QN to u_simd1/u_wg_queue/entry0_data_q[36]_reg/SI
    PASS setup/SS/all_paths: +17.3 ps (at least 0), disp_valid to u_dispatch/u_input_gate/u_icg/ENA

Both failing paths end at partition input registers. When the run ended,
two causes were put forward: the partition's 5 ps hold target on its
input paths, and the top's last balance, which left the partitions'
registers 9 ps after the top's (504 and 513 ps at SS). Section 4 gives
the cause that was then measured, which is neither.

ECO revision
------------

The make ran on after the base revision's checks until the session
stopped at about 20:45.

- The partition's ECO script added 98 cells (82 gates, 15 flops, 1 hold
  buffer), used 19 spares, removed 45 dead gates, moved no start cell and
  routed 247 nets in two routing rounds, the second with no markers
  (``FLW-0127``), in 457 s.
- ``SIGNOFF FAIL wla_simd_eco``: ``routing`` and ``drc`` each failed on
  one M2 corner-spacing marker (``M2.S.6``) at (80.67, 85.49) um, between
  the new net ``head_size_log[4]`` and the held net
  ``u_vgpr_alloc/_1455_``, and ``record`` failed on the cell area (2,333
  um2 against 2,519.5). Every other check passed (26).
- The top's ECO script added 102 gates and 15 flops and finished its GDS
  in 888 s; its sign-off was stopped at the end of the session after the
  ``size`` and ``structure`` checks.

4. The Cause of the Flat Hold Failure
=====================================

The failing path was timed three ways on run ``clean-7``'s databases at
FF: flat, as ``scripts/flat_timing.tcl`` times it; at the top, with the
partition as its fast timing model, as the top's sign-off and hold repair
read it; and in the partition alone, with the constraints that its views
are written from.

=========================================== ========== ===========
Reading of the hold check                   wg_data    ret_slot[1]
                                            [87]
=========================================== ========== ===========
Flat, slack                                 -8.2 ps    -0.6 ps
Top with the fast model, slack              +6.3 ps    +8.9 ps
Model's hold arc (fall), as written         91.9 ps    84.1 ps
Same view without the input drivers         104.5 ps   101.5 ps
Top with that view, slack                   -6.4 ps    -8.5 ps
=========================================== ========== ===========

The clock arrivals of the two readings agree to about 1 ps at the
partition's pin (212.6 ps at the top, 210 to 213 ps flat) and at the
capturing register (146.8 ps after the pin in the partition alone, 147.1
ps flat). The difference lies in the model's arcs. The partition's
constraints give every input the budget's BUFx2 as its driver, and
``write_timing_model`` counts that driver's delay into each input's setup
and hold arcs, 9.1 ps on ``wg_data[87]`` and 18.9 ps on ``ret_slot[1]``
in the partition alone. At the top the real driver of the pin is timed
as well, so the driver was counted twice, which makes hold optimistic.
The views had always been written without the clock port's driver, for
the same reason, but with the inputs' drivers.

Without the input drivers, the view reads ``wg_data[87]`` 1.8 ps more
optimistically than flat timing (-6.4 against -8.2 ps) and
``ret_slot[1]`` 7.9 ps more pessimistically (-8.5 against -0.6 ps), the
second because the view sees no input slew. At the top, 11 endpoints then
read negative hold at FF and 50 more under 5 ps. Neither the partition's
hold target nor the top's balance had to move: with the balance as it
was, the top's repair would have mended these paths had its model shown
them.

The fix (commit cb6fb31):

- Both levels' constraints leave the input drivers off while views are
  written, as they did the clock driver (Archway-WLA Specification,
  section 12.2).
- The top's hold repair gives the partitions' clock pins 15 ps of hold
  uncertainty in the flow's sessions, the constraints' 10 ps and 5 ps
  more, to cover the 2.0 ps by which the view's hold arc (104.5 ps)
  still lies under flat timing's (106.5 ps) on ``wg_data[87]`` and the
  2.5 ps by which the top's last round left hold under its target. With
  it, 132 endpoints at the top read under 5 ps on run ``clean-7``'s
  database and the new view.

The ECO's corner-spacing marker came from the routing session, which
holds every other net as special wiring: the detailed router does not
judge every rule between a routed wire and a special one, and ended with
no marker. The ECO's finishing session now checks the spliced database
with the router's checker (``check_drc``), releases each held signal net
that shares a marker with a routed net, and runs the routing session
again. On a copy of run ``clean-7``'s ECO partition the check found two
such markers (``FLW-0129 ... 2 held nets released: u_vgpr_alloc/_1455_
u_vgpr_alloc/_1185_``); one more routing round left none
(``FLW-0128``). The check of the whole partition takes 105 s on eight
threads. Markers between two held nets are left to sign-off: the same
checker finds such markers in the base revision's database too, and
sign-off passed it.

5. Not Done
===========

This section stood when runs ``clean-6`` and ``clean-7`` were recorded.
Release 1.1 has since been made by run ``clean-9`` (record Run clean-9:
Release 1.1), which replaces every item below.

- Release 1.1 is not made. Run ``clean-7`` fails flat timing (above), so
  its commit cannot be the release. The fix was built in run ``clean-8``
  (record Run clean-8), which is not a clean build of one commit.
- ``signoff run --release`` has not been run on any configuration of
  release 1.1.
- The ECO top of run ``clean-7`` was not signed off, and its scan shift
  through the new chains and its hand-off views were not run.
- The rows of runs/signoff.csv: the partition's from run ``clean-7``
  (``--record``); for ``wla_top``, ``wla_simd_eco`` and ``wla_top_eco``
  only the placement figures (die, core and cell area) were renewed from
  ``clean-7``'s databases (``signoff run --record --only placement``), and
  the rest are release 1.0's, which lie within the 2% that ``record``
  allows of ``clean-7``'s figures.
