.. ======================================================================
.. eco-1.rst
.. Both late changes as ECO scripts on the databases of runs clean-3
.. and clean-4
.. ======================================================================

==========================================================
Runs eco-1 and eco-2: ECO Revision on the Base Databases
==========================================================

Both late changes were made by ``make simd-eco``, ``make simd-eco-views``
and ``make top-eco`` on copies of the routed databases of run ``clean-3``,
and each level was signed off with ``signoff run --record`` on its ECO
configuration. The patches of ``eco/`` were applied to a copy of the
sources, and each level's copy was synthesized by the flow's own synthesis
to give the new logic.

1. Figures
==========

The following table gives each level's ECO as the script and sign-off
report it.

=============================== =============== ===============
Figure                          Partition       Top
=============================== =============== ===============
Changes carried                 bank-group      launch-disable
                                                and bank-group
Cells added (at most 150)       102             122
  Gates                         95              83
  Flops                         3               15
  Hold buffers                  4               24
Spare gates reused              52              18
Dead gates removed              5               45
Start cells moved (limit)       0 (207)         0 (343)
Nets rerouted                   315             361
Routing rounds                  2               2
Script time, start to GDS       494 s           1,123 s
Mean clock arrival shift, SS    0.9 ps          0.1 ps
Worst register shift, SS        2.1 ps          2.2 ps
Setup slack, SS                 +0.085 ns       +0.020 ns
Hold slack, FF                  +0.011 ns       +0.007 ns
Verdict                         SIGNOFF PASS    SIGNOFF PASS
=============================== =============== ===============

The script times were taken with eight threads on an otherwise idle machine
for the partition and beside the partition's sign-off for the top.

Each level's sign-off, with equivalence to the patched RTL's netlist and
the ``[frozen]`` table, gave::

    SIGNOFF PASS wla_simd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wla_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``.

2. Own Scripts
==============

``make checks-eco`` ran the project's scripts on the ECO revision. The
four-state check passed on the patched sources, and the scan shift passed
through the extended chains, 2,379 flops in the partition and 12,209 with
the top. Flat timing of the ECO top with its ECO partitions passed at SS
and failed hold at FF by 0.4 ps on the path that fails in the base revision
(record ``clean-builds``, section 4)::

    FAIL hold/FF/partition_to_top: -0.4 ps (at least 0), u_simd0/u_vgpr_alloc/avail_run[4]_reg/QN to u_select/avail_run_q[4]_reg/D
    PASS clock_arrival/FF: ... partitions minus top: -11.6 -2.5 +2.8 -2.2 ps

The clock arrivals moved by at most 0.3 ps against the base revision.
The targets passed, among them the drop of both levels, 1.440% on VDD and
1.582% on VSS.

3. Deviations From the ECO Design
=================================

* The top carries both changes in one script, because the launch-disable
  patch applies on top of the bank-group patch and one synthesized copy
  holds both. Specification, section 14.3.6, orders them as two scripts.
  Together they add 122 cells, within the 150 that either may add.
* Descriptor bit 116 becomes ``desc_cause_q[5]`` in the patched RTL. The
  script moves the clock pin of the existing register from the word-3 leaf
  to the word-2 leaf, and hangs the new flop ``g_desc_word[3].word_q[20]``
  on the word-3 leaf, in place of the new flop on the word-2 leaf that
  section 14.3.5 gives. The register is listed under ``except`` in
  ``[frozen]``.
* Besides the changed nets, the routing session releases held nets that
  lie under new cells or in a routing marker: six nets under new cells in
  the partition, and the nets in markers at both levels. One of the
  partition's released nets is a clock leaf that gains no flop
  (``clknet_leaf_3_core_clk_regs``), against section 14.3.6, which holds
  every such leaf. The clock-arrival report above shows the effect on the
  tree.
* The final database is the patched database with the new wiring written
  into it, not a database read back from a spliced DEF. Read from the DEF,
  it lost the module hierarchy and with it the parasitics of about 1,000
  nets.

4. Run eco-2
============

Run ``eco-2`` ran ``make top-eco`` at commit 404671b in the checkout of run
``clean-4`` (record Clean Builds of Revision B, section 6), whose ECO
partition had already signed off. Make rebuilt the partition's ECO from
``clean-4``'s routed database as well, and it came out byte for byte the
same as ``clean-4``'s (DEF, netlist and timing views; the SPEF differs only
in its date line), so that run's ``SIGNOFF PASS wla_simd_eco`` stands for
it.

================================ =============== ===============
Figure                           Partition       Top
================================ =============== ===============
Cells added (gates, flops, hold) 102 (95, 3, 4)  122 (83, 15, 24)
Spare cells reused               52              18
Cells removed                    5               45
Cells moved                      0               0
Nets rerouted                    296             278 (+4 released)
Routing rounds                   2               2
Script time                      493 s           907 s
Flow setup slack at SS           +0.083 ns       +0.024 ns
Flow hold slack at FF            +0.010 ns       +0.007 ns
================================ =============== ===============

The top's first routing round left one marker beside held nets, and the
round released ``net7925``, ``net7928``, ``net7951`` and
``u_csr/_0132_``; the second round was clean. The top's clock arrivals at
SS moved by 0.12 ps on average and by 1.70 ps at most. ``make
handoff-eco`` built every view, and the pin order of each level is the same
in both revisions.

The top's ``signoff run --record`` on its ECO configuration was under way
when the machine was shut down, which emptied the build folder; it has no
verdict. ``make checks-eco`` was not run on
``eco-2``.

5. Not Done
===========

The patch generator compares the two netlists by simulation and by each
sink's inputs; it is not a proof. Sign-off's equivalence check is the
proof. Run ``clean-5`` (record Release 1.0) built and signed off the ECO
revision inside one whole ``make signoff`` from a clean checkout.
