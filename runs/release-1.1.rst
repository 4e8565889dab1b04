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

Both failing paths end at partition input registers. Two causes add up,
and neither has been separated from the other by a run:

- The partition repairs its own hold to 5 ps (section 12.3), where
  release 1.0 repaired to 15 ps and kept 11.6 ps on these ``wg_data``
  inputs. Section 12.3 allowed 2.2 ps for flat timing, measured on
  release 1.0, where the flat figure was better than the partition's; on
  input paths it is worse.
- The top's last balance left the partitions' registers 9 ps after the
  top's (504 and 513 ps at SS), since the second round's stage measured
  17.0 ps before routing and 23 ps after; every path into a partition
  loses that much hold.

The top's own hold repair reads the partitions' fast timing models, which
do not show either. The fix is not built: the partition's input
registers need a hold target that covers the top's balance tolerance
(8 ps), and the top's last balance should be judged on routed wires
before its hold repair, not after.

The ECO revision was still being built when this record was written.

4. Not Done
===========

- Release 1.1 is not made. Run ``clean-7`` fails flat timing (above), so
  its commit cannot be the release, and no build has run from a commit
  whose runs/signoff.csv already holds its own figures, which a
  ``make signoff`` needs to pass ``record`` (the record check allows 2%).
- ``signoff run --release`` has not been run on any configuration of
  release 1.1.
- The ECO revision of run ``clean-7``, its sign-offs, the scan shift
  through the new chains and the hand-off views: not finished when this
  record was written.
- runs/signoff.csv holds the partition's rows from run ``clean-7``
  (``--record``) and release 1.0's rows for the other three
  configurations.
- The recovery of the router from a stop on a pin (section 2) has not
  been exercised on a routed level.
