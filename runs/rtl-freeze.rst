.. ======================================================================
.. rtl-freeze.rst
.. RTL freeze of both levels
.. ======================================================================

======================
RTL Freeze, Revision A
======================

The RTL of both levels is frozen at the commit that adds this record. From
here on, a change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, and the commit that makes it names that reason. The two
late changes of the requirements are made as ECOs on the routed databases,
with their RTL changes as patches, and leave the frozen RTL as it is.

The figures below come from run ``synth-2`` (``make simd-synth top-synth``,
Yosys with ``read_slang``, hierarchy kept, ASAP7 SS Liberty in LVT and RVT)
and from the floorplans of runs ``simd-route-2`` and ``top-route-1``. Cell
counts are those of ``1_synth.stat`` without the macros. Macro areas are the
outlines of the SRAM abstracts and of the partition, not their Liberty areas.

1. Content
==========

The following table gives the content of each level at the freeze.

=================== ============ ============================== ==============
Level               Cells        Macros                         Macro area
=================== ============ ============================== ==============
wla_simd            14,122       4 fakeram7_64x256,             6,497 um2
                                 4 fakeram_32x46
wla_top             23,106       1 fakeram7_64x256,             2,005 um2
                                 1 fakeram7_128x64,             (SRAMs), plus
                                 1 fakeram7_64x28,              73,994 um2 of
                                 4 wla_simd                     partitions
=================== ============ ============================== ==============

Standard-cell area from synthesis is 1,744 um2 in the partition and 2,716 um2
in the top.

2. Outline and Starting Utilization
===================================

The partition's outline follows from 46% starting utilization at about 2:1.
Its core must hold 1,744 um2 of cells and 6,497 um2 of macros, so it needs
8,240 / 0.46 = 17,913 um2. Half of that, square-rooted, gives a height of
94.6 um, rounded to 350 rows (94.5 um), and the width is twice that, rounded
up to 189.216 um so that the die width of 191.376 um (the core plus 1.08 um
each side) is a multiple of 0.432 um. The top's strip follows from four
partitions, three 4.32 um channels and the north band for its SRAMs and
logic.

The following table gives the outlines and the starting utilization
(synthesized cells and macro outlines over the core) that
``scripts/check_targets.py`` and the floorplan logs give.

=========== ==================== ==================== =========================
Level       Die (um)             Core (um)            Starting utilization
=========== ==================== ==================== =========================
wla_simd    191.376 x 96.66      189.216 x 94.5       46.1% (47.4% with taps
                                                      and scan flops)
wla_top     780.192 x 159.3      778.464 x 157.14     64.3%, partitions
                                                      included (no target)
=========== ==================== ==================== =========================

3. Coverage and Tests at the Freeze
===================================

The bench passes all 11 runs at each level, with 100% of lines and branches
covered and mutants caught at 29 of 30 (all) and 18 of 20 (control) in the
top and 29 of 30 and 20 of 20 in the partition. The four survivors are listed
with their reasons in the record Mutant Survivors Answered. Run ``mutants-2``
shows that each of them changes only state inside the design, which no bench
that passes the sign-off's design check can see, so they stay. Every case of
the second plan review (findings R16 to R20 of the design review table) passed
on this RTL without a change.

One change is already known to be needed. The top's gate-level simulation in
run ``top-route-1`` fails because the partition's RTL assertions fire before
the partition's registered reset has been asserted once. The assertions are
to be held off until a reset is seen, with that failing test as the reason,
and the synthesized netlists must stay as they are.

4. Changes after the Freeze
===========================

The following table lists each RTL change made since the freeze, with its
reason and what it changed in the results.

=================== ========================== ==============================================
Change              Reason                     Effect
=================== ========================== ==============================================
Assertion guard in  Top gate-level simulation  Simulation only. Both levels synthesize to
six partition       failed on every test and   byte-identical netlists. Coverage counts grow
modules             seed (``top-route-1``)     by the guards (partition 392 lines and 132
                                               branches, top 711 and 267, all covered).
                                               Mutants caught unchanged (29 of 30 at both
                                               levels). Top gate-level simulation passes 22
                                               of 22 runs (``top-route-2``)
Retire guard in     ``+test=junk_retire``      The partition registers a retire only for a
``wla_wave_table``  failed on revision A       used slot that is not being launched in the
(revision B)        (record Survivors          retire's own cycle. Partition synthesis 14,221
                    Rechecked, section 4)      cells against 14,122. The run joins the
                                               sign-off runs (12 at each level), all passing
                                               with 100% of lines and branches covered.
                                               Mutants caught: top 29 of 30 and 18 of 20,
                                               partition 29 of 30 and 20 of 20
=================== ========================== ==============================================

The RTL with the retire guard is revision B, the base revision that ships
and that both ECOs start from. The guard is
``ret_valid & slot_used[ret_slot] & ~(lnc_valid && write_slot == ret_slot)``.
On revision A the bench run ``+test=junk_retire`` failed with ``launch into
resident slot``, and on revision B it passes. Its first form retired slot 0
of SIMD 0 only, and the top's mutants then left alive the mutant that drops
the launch term of the guard (``write_slot == ret_slot`` stuck at 0), which
had been drawn in SIMD 2. The run now repeats the junk retires on each SIMD
in turn, with workgroups of 4 x 9 segments so that each one takes the next
empty SIMD, and it fails on that mutant and on revision A. The run is no
longer listed in ``tests/misses/list``, which is empty.
