.. ======================================================================
.. hold-census.rst
.. Hold buffers of release 1.0 and their cause
.. ======================================================================

==================================
Hold Buffer Census and Run dev-1
==================================

Release 1.0 (run ``clean-5``) carries 4,782 hold buffers in the partition
and 5,061 at the top, counted by ``scripts/hold_census.tcl`` on the final
databases as every instance whose own name, after any module prefix,
starts with ``hold``. They take 349 um2 of the partition's 2,510 um2 and
369 um2 of the top's 4,007 um2 of standard cells. Run ``dev-1`` rebuilt
the partition with scan chains in clock-tree order and derived hold
targets. The top of run ``dev-1`` has not been built to the end.

1. Census of Run clean-5
========================

The census groups the buffers into chains by the net that feeds each
chain's first buffer and times each pin that a chain reaches at FF, SI and
SE pins with ``scan_en`` free (shift) and the rest with it at 0 (func).
The tables were written by ``scripts/hold_census_table.py``. The
following table gives the partition.

============== ===== ====== ============ =======
Endpoint       Mode  Chains Pins reached Buffers
============== ===== ====== ============ =======
SI, same leaf  shift 378    439          482
SI, other leaf shift 1279   1371         2366
SE             shift 3      33           6
D              func  157    295          157
macro          func  364    706          364
other          func  941    1501         1407
Total                3122   4345         4782
============== ===== ====== ============ =======

The following table gives the top.

============== ===== ====== ============ =======
Endpoint       Mode  Chains Pins reached Buffers
============== ===== ====== ============ =======
SI, same leaf  shift 806    881          917
SI, other leaf shift 1457   1587         2721
D              func  143    143          286
macro          func  137    137          137
other          func  369    658          1000
Total                2912   3406         5061
============== ===== ====== ============ =======

Scan links take 60% of the partition's hold buffers and 72% of the top's.
The clock arrivals of the two registers of a link differ little: the
following table gives the SI pins of the partition by the capture
register's arrival less the launch register's, at FF.

==================== ========= ======= ========== =======
Capture minus launch Same leaf Buffers Other leaf Buffers
==================== ========= ======= ========== =======
under -10 ps         0         0       33         42
-10 to 0 ps          166       182     580        843
0 to 10 ps           259       287     635        1082
10 to 20 ps          11        10      70         188
20 to 40 ps          3         3       46         192
40 ps and over       0         0       3          15
==================== ========= ======= ========== =======

Without its buffers a link within one leaf would keep a median hold
slack of 12.7 ps in the partition (13.8 ps at the top, none under
5.5 ps), and a link between leaves 1.6 ps (8.7 ps at the top, down to
-50 ps), for the same median arrival difference of 0.2 to 0.4 ps. The
difference is the 5% early and late derate on the branches that two
leaves do not share, which the reconvergence credit does not return. The
chains were stitched in 5 um bands across each stripe after global
placement, so only 809 of the partition's 2,372 links joined registers of
one leaf.

The second cause is the repair target. The partition repaired hold to
15 ps and the top to 25 ps above the 10 ps uncertainty at every stage,
so every link within a leaf below the target took a buffer too (482 in
the partition, 917 at the top). The tree stage put in most of them, on
placement estimates: 4,289 of the partition's buffers stood after the
tree stage, 4,698 after routing and 4,782 at the end; at the top 4,346,
4,473 and 5,061. The tool reports fewer, since its count is not of
instances (``RSZ-0032 Inserted 701 hold buffers`` at the partition's tree
stage).

At the top the last repair round ran after a final clock balance of two
delay stages (``FLW-0082 Trees 48 ps apart, 2 stages of 22.3 ps``) and
added 588 buffers, with the new nets on wire-load estimates
(``EST-0027 no estimated parasitics. Using wire load models.``). Hold
fell from the 25 ps it was repaired to to 6.7 ps at sign-off.

2. Fixes
========

- After the tree, each clock's chains are stitched again in the tree's
  order, latest subtree first, cut into chains of equal length
  (``scan_restitch_by_tree``). 2,158 of the partition's 2,372 links now
  join registers of one leaf. ``scripts/check_chain_order.tcl`` checks
  that each leaf is entered once, and fails on a damaged order.
- Hold is repaired to 0 ps at the tree stage and to 5 ps on routed wires,
  at both levels (Archway-WLA Specification, section 12.3).
- Finishing runs two rounds. The second repairs on the extraction of the
  first round's routing, only where hold is under 3 ps or a slew within
  3% of its limit.

3. Run dev-1
============

Run ``dev-1`` rebuilt the partition from synthesis with the fixes, on
eight threads beside other work. ``signoff run signoff/wla_simd.toml``
passed every check but two: ``goals``, because the pending row of
``cell_area_um2`` has nothing failing under it, and ``record``, because
the cell area differs from the recorded 2,509 um2. The following table
compares it with run ``clean-5``.

=============================== ============ ============
Figure (partition)              clean-5      dev-1
=============================== ============ ============
Hold buffers                    4,782        2,208
Hold buffers on SI pins         2,848        53
Placed cells                    20,762       18,197
Cell area                       2,509.9 um2  2,323.7 um2
Setup slack, SS                 +84.8 ps     +90.2 ps
Hold slack, FF                  +11.6 ps     +4.1 ps
Worst slew, SS                  287 ps       282 ps
Clock latency                   254.8 ps     257.3 ps
Clock skew                      62.1 ps      69.1 ps
Port registers from the mean    18.0 ps      29.3 ps
Clock-pin slew, TT              28.8 ps      31.8 ps
Static IR drop, worst rail      0.769%       0.756%
Power on the workload           41.99 mW     41.87 mW
Combinational power             1.447 mW     1.299 mW
Chain lengths                   594 x 4      594 x 4
=============================== ============ ============

The partition meets its cell-area goal of 2,375 um2. Its hold margin is
now 4.1 ps, where the target was 5 ps, because the second finishing
round put its 5 buffers on estimated nets. Clock and sequential power did
not change. Of the buffers left, 1,731 reach gate inputs in the
functional mode, 317 SRAM pins and 103 D pins.

4. Not Done
===========

- The top of run ``dev-1`` stopped twice in its route stage with
  ``EST-0104 inconsistent parasitics state``, where a clock balance on
  global-route wires ran inside the incremental routing round. That
  balance was taken out again; the top with the new chains and targets
  has not been routed, so its cell-area goal stays pending. Its tree
  stage gave 3,547 um2, against 3,800 um2 for the goal.
- Neither ECO script has been run on the new databases, and flat timing,
  the scan shift through the new chains and the release runs have not
  been run.
- Run ``dev-1`` is not a clean build: the partition was built in the
  working tree, its route stage ran twice (the second time after a
  comment changed), and the figures above come from its first run.
