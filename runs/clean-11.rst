.. ======================================================================
.. clean-11.rst
.. Run clean-11, both revisions laid out with the flop names of merged
.. arrays and the top's setup margin into the partitions
.. ======================================================================

===========================================
Run clean-11: Register Names and Flat Setup
===========================================

Run ``clean-11`` is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
2f11443 from a clean clone, with ``build/`` linked to an empty folder and
``HOME`` and ``XDG_RUNTIME_DIR`` set to empty folders, on 15 cores. It
started at 07:03 on 2026-12-24 and ended at 10:00 with status 2, after
2 h 57 min. Its RTL is that of run ``clean-10`` (commit 7bb8443). It
changes two things in the flow, one for each item that run ``clean-10``
left open, and so moves the figures that runs/signoff.csv records: every
sign-off of the make ran with ``--record`` and wrote its level's rows.

1. Changes Since Run clean-10
=============================

1.1 Flop names of merged arrays
-------------------------------

Run ``clean-10`` failed the top's ``rtl`` check on seven registers of
``wla_extent``. Its record put the failure down to the check; that was
wrong. Synthesis merges an array that is written one element at a time
into words of several elements and named each flop after its wide word.
``live_q`` (64 elements of 6 bits) became two words of 32 elements, so
``live_q[1][0]_reg`` to ``[1][5]_reg`` were bits of element 32, which carry
the RTL names of element 1, and the check paired them by name. The same
happened, without a clash of names, to ``chunk_prefix_q``,
``chunk_suffix_q`` and ``stage_owed_q`` of ``wla_vgpr_alloc``.

``flow/synth.tcl`` now renames the flops and nets of an array that spans
more than one wide word after their elements, in the written netlist, as
its last step (Archway-WLA Specification, section 13). That is ``live_q``
alone: 384 flops, of which 378 change name. The top's synthesized netlist
is run ``clean-10``'s line for line apart from those names, and the
partition's is run ``clean-10``'s byte for byte. Before the run, ``rtl``
alone on a synthesized top renamed inside Yosys (the same lines in another
order), written to a database without placement, passed 6 of 6 (2 of 11,931 compare points,
``u_csr.cross_address_q[2]`` and ``[3]``, rest on 20,000 random cycles).

1.2 Setup margin into the partitions
------------------------------------

Run ``clean-10`` failed flat setup at SS by 19.7 ps on
``simd2_ret_slot[1]``. The partition's slow view takes each input's setup
as one figure, with no slew at the pin and without the derates inside the
partition. On run ``clean-10``'s databases, flat timing read setup 47.6 to
48.3 ps below the top's own figure on the four ``ret_slot[1]`` inputs,
whose pins carry 13.5 fF of the partition's wire and were driven by BUFx2
hold buffers at 110 ps of slew, and 33.7 ps below it on
``simd2_ret_slot[0]``. The same paths had 30.7 to 50.3 ps of flat hold at
FF. Only the ``ret_slot`` inputs had less than 80 ps of setup at the top.

The top's flow now gives the partitions' clock pins 100 ps of setup
uncertainty, the constraints' 35 ps and 65 ps more, in every session of
the tree, route and finishing stages and of the ECO scripts, after each
reading of the constraints (Specification, section 12.2). Setup repair,
and the hold repair's 30 ps of setup margin, then work against it.
Sign-off reads the constraints as written. A second finishing round run
on run ``clean-10``'s top in a trial stopped in ``repair_design`` with
RSZ-0074 after a setup repair ahead of it, so the finishing rounds now
repair setup after hold (commit d3eee35); the trial then went through,
and flat timing of its result, read with the flow's extraction of the
top, passed at SS with +1.2 ps on ``simd3_ret_slot[1]``. Its setup repair
had left that path at +2.4 ps in the flow's own timing, so the flow read
it 51.2 ps above flat timing, more than the 50 ps margin that the trial
carried; the margin was raised to 65 ps (commit bf60053).

1.3 Runs stopped before this one
--------------------------------

Four clean builds of the same kind were stopped before this run, each
once its cause was found; no result of theirs stands:

- 5ab55a1, stopped in the partition's route stage, once the trial of
  section 1.2 had stopped in ``repair_design``.
- d3eee35, stopped at the top's global placement, once the trial had
  shown the 50 ps margin too small.
- bf60053, stopped at the top's placement. Synthesis there renamed the
  partition's merged arrays too (``chunk_prefix_q``, ``chunk_suffix_q``,
  ``stage_owed_q``, 45 flops), inside Yosys. With the same gates and
  other names, the partition's layout moved from global placement on, and
  its routed cell area came to 2,377 um2 against the goal of 2,375.
- 179561d, stopped at the partition's tree stage. It renamed the same
  flops in the written netlist, keeping the netlist's order, and its
  partition came out as that of bf60053 to the cell, so the names alone
  move the layout. Since none of those names is another register's in the
  RTL, those arrays keep their names from 2f11443 on.

2. Build and Verdicts
=====================

The partition's synthesized netlist is run ``clean-10``'s byte for byte,
and its layout and both partition sign-offs repeat run ``clean-10``'s to
the figure: the flow's changes act only where a level has hardened blocks
or misses setup, and the partition does neither. The top is a new layout.

=================== ============================================================
Configuration       ``make signoff`` (``--record``)
=================== ============================================================
``wla_simd``        SIGNOFF PASS, 27 passed
``wla_simd_eco``    SIGNOFF PASS, 28 passed
``wla_top``         SIGNOFF FAIL, 25 passed; ``slack``, ``clocks`` and
                    ``electrical`` failed
``wla_top_eco``     not built: the ECO script stopped (section 4), so
                    its sign-off did not run
=================== ============================================================

``rtl`` now passes at the top (7 of 7 items). The top's failures::

    fail hold/func/FF: -0.018816 ns (at least 0), simd1_ret_slot[1] to u_simd1/ret_slot[1]; 16 of 6133 endpoints miss, by 0.0411 ns in all
    fail hold/func/TT: -0.005889 ns (at least 0), simd1_ret_slot[1] to u_simd1/ret_slot[1]; 1 of 6133 endpoints miss
    fail slew/func/SS: 2 pins over; worst branch_flop_clock_buffer_3/A 0.3818 ns (at most 0.32), branch_flop_clock_buffer_2/A 0.3706 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.066249 ns (at most 0.05555), u_lds_alloc/free_map_q[253]_reg/CLK at 0.5679, mean 0.5017; 2 of 60 port registers over

The same items fail in the shift mode, and slew at every corner. No
``signoff run --release`` was made, since no top passes.

3. The Top's Misses
===================

- **Hold into the partitions.** The worst paths are the retire inputs:
  ``simd1_ret_slot[1]`` -18.8 ps, ``simd0_ret_slot[1]`` -9.9 ps,
  ``simd1_ret_slot[4]`` -2.7 ps and ``simd1_ret_slot[0]`` -2.2 ps at FF,
  and ``u_select/wg_data[191]_reg`` into ``u_simd1`` -2.3 ps. On
  ``simd1_ret_slot[1]`` the port drives the partition pin through the
  input buffer ``input158`` alone, with no hold buffer; in run
  ``clean-10`` three hold buffers stood there. The second finishing round
  ended with ``RSZ-0064`` (hold not repaired within its margin) and left
  the flow's own hold at FF at -24.1 ps. Under the 100 ps setup
  uncertainty of section 1.2, the flow gives ``simd1_ret_slot[1]`` +89 ps
  of setup at SS; less the hold repair's 30 ps setup margin, that leaves
  59 ps. The repair puts its buffer next to the partition pin, where it
  drives the 14 fF of the partition's wire and costs about 66 ps at SS
  (``hold9878`` in run ``clean-10``), which is the likely reason that it
  was refused; the repair's log names no path, so this is inferred. The
  same round also put one more 17.1 ps stage ahead of the partitions'
  clock (``FLW-0082``, trees -12 ps apart), after the first round had put
  two ahead of the top's. This is the cost of the change of section 1.2 as
  it stands; a hold buffer on the port's side of the input buffer costs
  about 25 ps of setup at SS for 11 ps of hold at FF.
- **Slew.** ``branch_flop_clock_buffer_2`` and ``_3`` are leaf buffers
  that the first finishing round gave to spare flops which the tree had
  clocked from a branch net, 111.5 to 141.0 um from their buffers
  (``FLW-0062``). Their inputs see 0.37 and 0.38 ns, against 0.32 ns.
- **Port skew.** Two of the 60 port registers of ``core_clk`` lie 66.2 ps
  from the mean clock arrival at SS (``u_lds_alloc/free_map_q[253]_reg``
  at 567.9 ps against 501.7 ps), against 55.6 ps; run ``clean-10`` gave
  53.3 ps.

4. Figures and Own Scripts
==========================

================================ ============ ============ ============ ============ ==============
Figure                           Partition    Top          Partition    Top          Limit or
                                 (base)       (base)       (ECO)        (ECO)        goal
================================ ============ ============ ============ ============ ==============
Setup slack, SS                  +0.087 ns    +0.052 ns    +0.085 ns    \-           >= 0
Hold slack, FF                   +0.005 ns    -0.019 ns    +0.004 ns    \-           >= 0
Worst slew, SS                   281.6 ps     381.8 ps     281.6 ps     \-           320 ps
Clock-pin slew, TT               36.8 ps      45.7 ps      36.9 ps      \-           60 ps
Port skew, SS                    22.5 ps      66.2 ps      22.9 ps      \-           55.6 ps
IR drop of the level, VDD        0.681%       0.904%       0.611%       \-           1.5%
IR drop of the level, VSS        0.709%       0.911%       0.545%       \-           1.5%
Synthesized cells                14,593       23,108       14,789       \-           \-
Placed cells                     18,117       30,471       18,202       \-           \-
Cell area (um2)                  2,339.9      3,694.9      2,348.7      \-           2,375, 3,800
Power                            41.90 mW     187.53 mW    40.57 mW     \-           \-
Cells added by the ECO           \-           \-           90           107          150
Cells moved by the ECO           \-           \-           0            0            181, 304
DRC and routing markers          0, 0         0, 0         0, 0         \-           0
================================ ============ ============ ============ ============ ==============

The ECO top's script placed its change, 107 cells (72 gates, 15 flops,
20 hold buffers; 28 spare gates reused), removed 44 dead gates, moved no
start cell and routed the changed nets, and then stopped in its
finishing step, in the splice of the ECO's wiring::

    RuntimeError: u_csr/g_desc_word\[7\].word_clk has a non-default rule, which the splice does not carry

That net of the new top's clock tree carries a non-default rule, which
run ``clean-10``'s top did not give it. The ECO top therefore has no
database, and its sign-off, flat timing, scan shift, targets and names
did not run; ``make handoff`` wrote every view but the ECO top's. Its
goal of 308 moved cells was set from run ``clean-10``'s 30,890 placed
cells; this run's top holds 30,471, so the requirement's bound is 304,
and the goal is now 304.

The project's scripts gave these results:

- The four-state check and the reset-domain check passed on both
  revisions' RTL, and each failed on its damaged copy, as it must.
- The chain-order check passed on both levels. The scan shift passed
  through every chain of the partition and of the top with its
  partitions, and of the ECO partition; the ECO top's was not run.
- Flat timing of the base revision passed setup at SS with +42.7 ps
  (+65.0 ps from the ports into the partitions, where run ``clean-10``
  failed by 19.7 ps) and failed hold at FF::

      FAIL hold/FF/ports_to_partition: -9.6 ps (at least 0), simd1_ret_slot[1] to u_simd1/u_wave_table/ret_slot_q[1]_reg/D
      FAIL hold/FF/top_to_partition: -9.1 ps (at least 0), u_select/wg_data[170]_reg/QN to u_simd1/u_wg_queue/entry1_data_q[18]_reg/D

  The partitions' mean register arrival lies +18.3, +29.7, +6.0 and
  -3.8 ps from the top's at SS (``u_simd0`` to ``u_simd3``), against +0.7
  to +7.0 ps in run ``clean-10``.
- The targets and the ECO names passed on the base revision; on the ECO
  revision they failed for want of the ECO top's files. Each script
  failed on its damaged input, as it must.

5. Against Run clean-10
=======================

=============================== ============ ============
Figure (top)                    ``clean-10`` ``clean-11``
=============================== ============ ============
Setup slack, SS (ps)            +27.9        +51.7
Hold slack, FF (ps)             +5.4         -18.8
Worst slew, SS (ps)             287.7        381.8
Port skew, SS (ps)              53.3         66.2
Placed cells                    30,890       30,471
Cell area (um2)                 3,729.1      3,694.9
Wire length (um)                296,813      303,131
``rtl``                         fails 7      passes
Flat setup at SS (ps)           -19.7        +42.7
Flat hold at FF (ps)            +5.4         -9.6
=============================== ============ ============

6. Open
=======

- The top's hold at FF into the partitions, its slew on two branch-flop
  leaf buffers and its port skew (section 3), and flat hold at FF
  (section 4). Neither top is signed off.
- The ECO top's splice does not carry a non-default rule (section 4).
  The next step for hold is to let the repair put its buffers on the
  port's side of the retire inputs' input buffers, or to give the hold
  repair's setup margin on paths into a partition the part of the setup
  uncertainty that already covers the view's gap; neither has been built
  or run.
- Three changes of names or margins each moved the top's layout a long
  way (section 1.3, and this run against run ``clean-10``): the top's
  result is not stable against small changes of its inputs.

7. Layout
=========

runs/wla_top_final.png and runs/wla_top_spares.png are the top of this run, written by
flow/picture.tcl and scaled by the Makefile's ``pictures`` commands. The
partition's pictures are unchanged, since its layout repeats run
``clean-10``'s.
