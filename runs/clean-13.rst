.. ======================================================================
.. clean-13.rst
.. Run clean-13, both revisions laid out with the finishing rounds'
.. clock feeds, two-corner balance and input hold mend, and the ECO
.. top's splice of non-default rules and drive buffers
.. ======================================================================

===============================================
Run clean-13: Clock Feeds and Partition Inputs
===============================================

Run ``clean-13`` is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
6d2d027 from a clean clone, with ``build/`` linked to an empty folder and
``HOME`` and ``XDG_RUNTIME_DIR`` set to empty folders, on 15 cores.
It started at 18:07 on 2026-12-24 and ended at 22:06 with status 0,
after 3 h 58 min, part of it beside the CI run of the same commit. Its RTL is that of runs ``clean-10`` and ``clean-11`` (commit
7bb8443). It changes the top's finishing rounds and the top's ECO script
for the four items that run ``clean-11`` left open (record Run clean-11:
Register Names and Flat Setup, sections 3, 4 and 6). The partition's flow
is unchanged.

1. Causes and Changes
=====================

1.1 Spare flops hung on branch nets
-----------------------------------

The finishing rounds give a flop that the tree builder clocked from a
branch net, more than 20 um from the branch's buffer, a copy of the
nearest leaf buffer beside it. In run ``clean-11`` the first round did so
for four spare flops of the top, 111.5 to 141.0 um from their leaf
buffers, and drove each copy from the branch net itself. Those nets then
carried the long wires: the copies' inputs slewed at 370.6 and 381.8 ps
at sign-off (limit 320 ps), and the round's repair put five buffers on
clock nets (``wire8924``, ``max_length8925``, ``wire8926`` to
``wire8928``). ``max_length8925`` fed ``clkbuf_leaf_46`` and
``clkbuf_leaf_23`` through 49.8 fF, so that their registers came late:
``u_lds_alloc/free_map_q[253]_reg`` 66.2 ps after the mean of the port
registers (limit 55.6 ps), and ``u_select/eligible_q[*]_reg``, which the
ECO top changes, 97 ps at FF after the fence synchronizers that the ECO
adds ahead of them. The ECO script then read -46.9 ps of hold on each
``eligible_q`` input and put four hold buffers in series on each, which
cost the 25-level setup path through the same input 122 ps: on run
``clean-11``'s ECO data, once the splice of section 1.4 went through,
the ECO top's flow read setup at -25.4 ps there.

A copy farther than 60 um from its leaf buffer is now fed by a buffer
beside that leaf buffer and repeaters at most 60 um apart (commit 35ee0aa,
Archway-WLA Specification, section 12.2). The partition's farthest such
flop lies 34.8 um from its leaf, so the partition is unchanged.

1.2 The last clock balance at FF
--------------------------------

On run ``clean-11``'s final top, the partitions' mean register arrival
lay 9.6 ps after the top's at SS and 18.0 ps after it at FF; ``u_simd1``,
whose clock pin came 17 ps after the mean of the four pins at SS, lay
32.5 ps after the top at FF. The partitions' clock tree runs on long
wires between repeaters, whose delay changes less between corners than
the top's chain of delay stages. The second finishing round had added a
stage ahead of the partitions for a gap of -12 ps at SS. A finishing
round that balances now takes the gap at SS and at FF and adds the count
of stages for which the larger gap is smallest (commit 35ee0aa); the
balances of the tree stage stay at SS.

1.3 Hold into the partitions' inputs
------------------------------------

On run ``clean-11``'s final top, with the flow's settings,
``repair_timing -hold -hold_margin 5 -setup_margin 30`` worked through
160 iterations, added 61 buffers elsewhere and left
``u_simd1/ret_slot[1]`` at -24.1 ps (the flow's 15 ps of hold
uncertainty there), where setup at SS kept 88.5 ps under the flow's
100 ps of setup uncertainty. The record of run ``clean-11`` put the
repair's refusal down to its setup margin; this probe shows that the
repair did not act on the endpoint at all, for a reason that its log does
not give.

After the hold repair, each finishing round now mends every partition
input pin still under the 5 ps target with BUFx2 buffers, one at a time
and at most four, while setup at the pin keeps 10 ps under the 100 ps
uncertainty, and takes out a buffer that would not (commit 35ee0aa,
Specification, section 12.2). A pin that an input buffer drives alone
from its port gets its first buffer ahead of that input buffer.

1.4 Non-default rules in the ECO splice
---------------------------------------

The ECO script routes the changed nets in a session in which every other
net is held, and then copies their wiring into the patched database. In
run ``clean-11`` that copy stopped on ``u_csr/g_desc_word[7].word_clk``,
a clock net with a non-default rule. The copy now keeps the net's rule:
each path takes the rule's width on its layer, or the default width where
the router tapered it at a pin (commit 35ee0aa). On run ``clean-11``'s ECO
data the splice then went through; one held net was released after the
first round's splice check, and the second round's splice was clean.

1.5 Slew on the ECO top's new nets
----------------------------------

The ECO script on the top of sections 1.1 to 1.3 (trial below) signed
off with four slew misses at SS, all on the fence synchronizers' paths:
spare gates stand up to 40 um from a new gate's planned site, and they
are x1 cells. A spare ``NAND2x1`` drove 24.5 fF into
``u_csr/g_fence_sync[0].u_fence_sync/meta_q_reg/D`` at 408.7 ps, and the
second stage's D input, ``sync_out_reg/D``, saw 460.5 ps, against 320 ps. The flow's own
timing of the ECO top reads those nets without wire parasitics, so its
finishing step did not see them. The top's ECO script now judges the
output net of every new and reused cell on placement estimates and gives
each net whose slew at a load exceeds 224 ps (70% of the limit) a BUFx4f
beside its driver (commit 6d2d027, Specification, section 14.3.5).

1.6 Trials before the run
-------------------------

The partition's flow and the top's flow up to its route stage are
unchanged, so run ``clean-11``'s routed top (``5_route``, with its
extraction) is the database that this run's finishing rounds start from.
The changes were tried on it, in folders of their own, before the run:

- **Finishing rounds** (commit 35ee0aa, eight threads, as the flow runs
  them). The first round put two stages ahead of the top's registers
  (gaps of 27 ps at SS and 29 ps at FF, at most 9 ps left), mended four
  input pins (``u_simd1/ret_slot[1]`` from -10.9 ps to +9.6 ps with two
  buffers, setup there from 72.4 ps to 27.7 ps under the 100 ps
  uncertainty) and left no buffer on a clock net. The second round found
  a gap of -8 ps at SS and did not balance. ``signoff`` on that top, with
  an ``--out`` of its own, passed ``slack``, ``clocks`` and
  ``electrical``: hold at FF +3.4 ps, setup at SS +52.4 ps, port skew
  31.6 ps, worst slew 249.3 ps. It failed only on the stale pending rows
  of run ``clean-11``, on ``levels`` and on ``record`` (power 19.99 mW:
  no partition sign-off stood beside it in that folder). Flat timing of
  that top with run ``clean-11``'s partition passed at SS and FF: setup
  +40.2 ps, hold at FF +3.7 ps.
- **ECO top, splice** (commit 35ee0aa, four threads), on run
  ``clean-11``'s ECO data: section 1.4.
- **ECO top, before section 1.5** (commit 35ee0aa, four threads), on the
  trial's top: 92 cells added (72 gates, 15 flops, 5 hold buffers; none
  on ``eligible_q``), none moved, routed in one round. ``signoff`` with an
  ``--out`` of its own failed ``electrical`` (section 1.5), and
  ``levels`` and ``record`` as above; ``crossings`` passed, setup at SS
  +38.3 ps, hold at FF +3.95 ps.
- **ECO top, with section 1.5** (commit 6d2d027, four threads), on the
  trial's top: 102 cells added, of which 10 drive buffers; the routing
  session ended with markers in rounds 2 to 4, released held nets each
  time and routed clean in round 5. ``signoff`` with an ``--out`` of its own
  passed ``electrical``, ``crossings``, ``slack`` and ``clocks`` (setup at
  SS +43.3 ps, hold at FF +3.5 ps) and failed only ``levels`` and
  ``record``, as above.

A first clean build of commit 35ee0aa (run ``clean-12``) was stopped in
the top's first finishing round once the ECO trial had shown the slew
misses of section 1.5; no result of it stands.

2. Build and Verdicts
=====================

The partition's netlist, layout and both partition sign-offs repeat runs
``clean-10`` and ``clean-11`` to the figure, and the top's flow up to its
route stage repeats run ``clean-11``'s. The top's finishing rounds and the
ECO top repeat the trials of section 1.6 (the finishing rounds to the
figure, at the same thread count).

=================== ============================================================
Configuration       ``make signoff`` (``--record``)
=================== ============================================================
``wla_simd``        SIGNOFF PASS, 27 passed
``wla_simd_eco``    SIGNOFF PASS, 28 passed
``wla_top``         SIGNOFF PASS, 28 passed
``wla_top_eco``     SIGNOFF PASS, 29 passed
=================== ============================================================

``record`` is not applicable in a ``--record`` run, which writes the rows
of runs/signoff.csv that this record's commit carries.

3. Figures
==========

================================ ============ ============ ============ ============ ==============
Figure                           Partition    Top          Partition    Top          Limit or
                                 (base)       (base)       (ECO)        (ECO)        goal
================================ ============ ============ ============ ============ ==============
Setup slack, SS                  +0.087 ns    +0.052 ns    +0.085 ns    +0.043 ns    >= 0
Hold slack, FF                   +0.005 ns    +0.003 ns    +0.004 ns    +0.004 ns    >= 0
Worst slew, SS                   281.6 ps     249.3 ps     281.6 ps     303.6 ps     320 ps
Clock-pin slew, TT               36.8 ps      45.7 ps      36.9 ps      47.8 ps      60 ps
Port skew, SS                    22.5 ps      31.6 ps      22.9 ps      31.3 ps      55.6 ps
IR drop of the level, VDD        0.681%       0.904%       0.611%       0.903%       1.5%
IR drop of the level, VSS        0.709%       0.911%       0.545%       0.910%       1.5%
Synthesized cells                14,593       23,108       14,789       23,261       \-
Placed cells                     18,117       30,473       18,202       30,531       \-
Cell area (um2)                  2,339.9      3,696.6      2,348.7      3,706.6      2,375, 3,800
Power                            41.90 mW     187.57 mW    40.57 mW     181.80 mW    \-
Cells added by the ECO           \-           \-           90           102          150
Cells moved by the ECO           \-           \-           0            0            181, 304
DRC and routing markers          0, 0         0, 0         0, 0         0, 0         0
================================ ============ ============ ============ ============ ==============

The top's least hold at FF is on the input ``disp_data[0]`` into
``u_dispatch/input_entry_q[0]_reg``, whose budget gives 0 ps of minimum
delay; the paths into the partitions keep more. Its port registers lie at
most 31.6 ps from the mean at SS (``u_extent/live_q[19][5]_reg``), and
its worst slew is on ``u_csr/_1778_/A2``; the spare flops' feeds slew at
209.1 ps at most (``branch_flop_clock_feed_4_repeater_2/A``, TT and FF).

The ECO top's script added 102 cells (72 gates, 15 flops, 5 hold buffers
and 10 drive buffers; 28 spare gates reused), removed 44 dead gates and
moved no start cell. The drive buffers went on the fence synchronizers'
nets and on one net of ``u_dispatch``, at estimated slews of 283.9 to
357.6 ps. No hold buffer went on ``eligible_q`` (four on each in run
``clean-11``'s ECO data). Its routing session left markers in rounds 2 to
4, released the held nets in them, and routed clean in round 5; the
first splice check released one held net (``u_csr/_0478_``). The script
took 2,261 s from the start database to the GDS. The mean clock arrival
of the top's registers moved by 0.56 ps at SS and 0.35 ps at FF, at most
3.38 ps at one register (``u_dispatch/disp_ready_reg``). Its worst slew
is 303.6 ps on ``spare_5_2/B``, a reused spare gate's input.

4. Own Scripts
==============

Every script of the project passed on both revisions, and each failed on
its damaged input, as it must (``make signoff``'s log):

- The four-state check and the reset-domain check passed on both
  revisions' RTL; the copy without the credit reset failed the first
  (3,854 errors) and the copy with the direct core reset the second
  (6 endpoints).
- The chain-order check passed at both levels, and failed on the damaged
  leaf order.
- The scan shift passed through every chain of the partition and of the
  top with its partitions, in both revisions.
- Flat timing of the top with its four partitions passed at SS and FF in
  both revisions. Base: setup +40.2 ps at SS (``simd1_ret_slot[1]``), hold
  +3.7 ps at FF (``u_select/wg_data[170]_reg`` into ``u_simd1``); the
  partitions' mean register arrival lies +0.9, +12.4, -13.1 and -21.5 ps
  from the top's at SS and +13.8, +22.8, +0.8 and -5.8 ps at FF. ECO: setup
  +44.0 ps, hold +2.4 ps on the same path; the same offsets within
  0.1 ps. It failed on the damaged netlist (``setup/SS/top_to_partition``).
- The targets passed on both revisions, and failed on the damaged netlist
  (``vt_mix/wla_simd``); the ECO names passed and failed on the damaged
  netlist (``start_legal_q``).

``make handoff`` wrote every view of both levels of both revisions.

5. Against Run clean-11
=======================

=============================== ============ ============
Figure (top)                    ``clean-11`` ``clean-13``
=============================== ============ ============
Setup slack, SS (ps)            +51.7        +52.4
Hold slack, FF (ps)             -18.8        +3.4
Worst slew, SS (ps)             381.8        249.3
Port skew, SS (ps)              66.2         31.6
Placed cells                    30,471       30,473
Cell area (um2)                 3,694.9      3,696.6
Wire length (um)                303,131      303,397
Flat setup at SS (ps)           +42.7        +40.2
Flat hold at FF (ps)            -9.6         +3.7
ECO top                         not built    passes
=============================== ============ ============

6. Open
=======

- Hold keeps thin margins: +3.4 ps at the top at FF, +3.7 ps in flat
  timing at FF (``u_select/wg_data[170]_reg`` into ``u_simd1``), +4.2 ps in
  the ECO partition, against the 5 ps repair target.
- The partitions' clock pins lie about 33 ps apart at SS after routing,
  and the flow balances only their mean against the top's registers.
- A finishing round's balance starts on the gap at SS alone.
- ``repair_timing -hold`` left ``u_simd1/ret_slot[1]`` alone in run
  ``clean-11`` for a reason that its log does not give (section 1.3).
- In the ECO top's routing session a held net with a non-default rule is
  held at the default width.
- The ECO top's worst slew, 303.6 ps on ``spare_5_2/B``, lies within 6%
  of the limit; the drive buffers act only above 70% of it on placement
  estimates, and only on the output nets of new and reused cells. The
  net into that pin, ``u_csr/_0462_``, is driven by ``u_csr/_1314_``
  (INVx1) of the start database, and the ECO extends it to the spare
  gate, which stands 37.6 um from its planned site.
- No ``signoff run --release`` was made of this build.

7. Layout
=========

runs/wla_top_final.png and runs/wla_top_spares.png are the top of this
run, written by flow/picture.tcl and scaled as the Makefile's
``pictures`` target does. The partition's pictures are unchanged, since
its layout repeats run ``clean-10``'s.

