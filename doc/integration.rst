.. ======================================================================
.. integration.rst
.. Chip integration of Archway-WLA
.. ======================================================================

=============================
Archway-WLA Integration Notes
=============================

1. Design
=========

Archway-WLA is handed over as two hardened levels. The partition ``wla_simd``
is placed four times, in one row and one orientation, inside the top level
``wla_top``. The chip instantiates ``wla_top`` only, once in each shader core.
Both the base revision and the ECO revision are handed over, and each comes
with the views of section 2.

2. Hand-off Views
=================

``make handoff`` builds the following views for each level of each revision
from the level's routed database, into ``build/handoff/base/LEVEL`` and
``build/handoff/eco/LEVEL``.

============ ========================== ====================================
View         File                       Content
============ ========================== ====================================
GDS          ``LEVEL.gds``              Full layout; the top's holds the
                                        partitions' layouts
Abstract     ``LEVEL.lef``              Outline, pins and routing
                                        blockages, M1 to M6 in the
                                        partition and M1 to M7 at the top
Timing model ``LEVEL_slow.lib``,        Liberty at SS 0.63 V 100 C, TT
             ``LEVEL_typical.lib``,     0.70 V 25 C and FF 0.77 V 0 C
             ``LEVEL_fast.lib``
Netlist      ``LEVEL.v``                Routed netlist without fill and tap
                                        cells; the top's holds the
                                        partitions as instances
Parasitics   ``LEVEL.spef``             Extracted from the routed layout
Constraints  ``LEVEL.func.sdc``,        Constraints of each mode, written
             ``LEVEL.shift.sdc``        back from the timer
Pin order    ``LEVEL.pins``             Every pin by edge and position, with
                                        its layer and centre
============ ========================== ====================================

Each timing model is written in a session that loads its corner alone, from
constraints without a driving cell on the clock port and with zero source
latency, because the model writer would otherwise fold the clock driver
(about 25 ps in ASAP7) or another corner's delays into every arc. The
hand-off SDC is written back from the timer because the flow's SDC places
the port budgets at the register nearest the mean clock arrival of the
layout it reads. The written copy names that register as the reference
pin of every port delay, and reads without the flow's procedures.

The following table gives the run that made each revision's databases in
each release: run ``clean-14`` for release 1.2, run ``clean-9`` for release
1.1 and run ``clean-5`` for release 1.0. In each, one run made both levels.

=============== ============================= ==============================
Revision        Release 1.2                   Release 1.1
=============== ============================= ==============================
Base (B)        ``clean-14``                  ``clean-9``
ECO             ``clean-14``                  ``clean-9``
=============== ============================= ==============================

The SRAMs have typical views only. Every figure that rests on them is an
estimate: the SRAMs' timing at SS and FF (their typical arcs with derates),
their share of the power and the IR drop, and the partition's SS and FF
models, whose SRAM paths carry the same estimate.

3. Pin Order
============

The partition's SIMD-side pins are on its south edge in the order of
Archway-WLA Interface Datasheet, section 10. The top's ``simdK_`` pins keep
that order, partition by partition from west to east, each directly below the
partition pin it serves. The SIMD is wired to them in the same order, so the
512-bit write bus reaches each register-file bank without crossings.

4. Clocks and Resets
====================

The clocks and resets are listed in Archway-WLA Interface Datasheet, section 2.
Both clocks enter at the top's north edge near its centre and are not divided
inside the block. ``csr_clk`` needs no phase relation to ``core_clk``. The
SIMDs must be clocked from the same ``core_clk`` as the block, because every
SIMD-side port is timed against it.

Each reset may be asserted alone and at any time, and is released through a
synchronizer inside the block, so the chip needs no reset sequence. The top
drives the partitions' clock and reset itself. After a core reset the SIMDs
must drop every wave that the block launched before it (section 7).

5. Scan
=======

The top's ``scan_en``, ``scan_in`` and ``scan_out`` (Archway-WLA Interface
Datasheet, section 9) connect to the chip's scan controller. The partitions'
chains pass straight through the top, so the chip sees only the top's ports.
In the shift mode both clocks are driven at 10 ns, and ``scan_en`` opens every
clock gate. In functional mode ``scan_en`` must be held at 0. Chain lengths
are taken from each level's scan insertion report. An ECO adds its flops to
existing chains, so the ECO revision's chains can be longer than the base
revision's.

6. Power
========

The partition's supply pins are on M6, and the top's M7 straps run over the
whole strip and connect to them. The chip grid connects to the top's M7 straps
from the layer above. The static IR-drop limit is shared between the two levels
as given in Archway-WLA Specification, section 11. Both shares count from the
top's M7 straps, so the drop in the chip grid above them is outside the block's
limit and must be budgeted by the chip.

7. Port Budgets and SIMD Obligations
====================================

The top-level port budgets of Archway-WLA Specification, section 12.2 are the
share of each period that the chip side of a port may use, in both modes. The
dispatch port allows for a distributor across the core, and the SIMD-side ports
for a SIMD beside the strip's south edge.

Each SIMD must meet the following rules, on which the block depends.

* It holds a launched wave, and neither starts nor retires it, until the row of
  that wave with ``vrf_last`` has arrived.
* It returns one ``vrf_credit`` for every row. For the full launch rate, the
  credit must reach the block's pins within four cycles of its row. This is a
  planning figure, derived in Archway-WLA Design Review, finding R14. A slower
  return is legal and lowers the rate.
* It retires every wave once, by its slot.
* After a core reset it returns no retire and no credit for any wave launched
  before the reset, and starts again with its full credit count.
* In the ECO revision, a harvested SIMD is fenced by the launch-disable mask
  before dispatch is enabled.

8. Clock Latency and Partition Budgets
======================================

The partitions' ports are timed against budgets that count from the mean
clock arrival of the partition's registers, and the top's from that of its
own registers. Both levels assume that these two means coincide. The
partition's views stage writes its mean register latency beside each
timing model, and the top's clock tree puts each partition's clock pin that
much ahead of the top's registers. The following table gives the figures of
run ``clean-9`` (release 1.1) and, in brackets, of run ``clean-5`` (release
1.0).

=================================== ==================== ==================== ====================
Partition mean register latency     SS                   TT                   FF
=================================== ==================== ==================== ====================
Base revision                       205.5 ps (203.9)     160.2 ps (158.9)     135.6 ps (134.4)
ECO revision                        205.7 ps (204.2)     160.4 ps (159.1)     135.8 ps (134.6)
=================================== ==================== ==================== ====================

In run ``clean-9`` flat timing measured the partitions' registers from
5.9 ps before the top's to level with them at SS, and 13.1 to 17.4 ps after
them at FF (release 1.0: 5.2 ps before to 6.9 ps after at SS, 6.9 to 16.5
ps after at FF), so a chip that times the partition alone should allow for
that offset on the partition's ports.

Run ``clean-10`` builds the mended RTL of commit 7bb8443, which is not
signed off at the top (record Run clean-10: Mended RTL Laid Out). Its
views are of the same kinds. Its partition latencies are 206.4, 159.3 and
133.6 ps at SS, TT and FF (ECO revision 206.8, 159.6 and 133.9 ps), and
flat timing puts the partitions' registers from 1.2 ps before to 7.0 ps
after the top's at SS and 13.2 to 17.8 ps after them at FF.

Run ``clean-11`` (record Run clean-11: Register Names and Flat Setup)
repeats run ``clean-10``'s partition, views included, and lays the top out
again; it is not signed off at the top, and its ECO top was not built.
Flat timing puts its partitions' registers from 3.8 ps before to 29.7 ps
after the top's at SS and 5.1 to 33.4 ps after them at FF. Its base
revision's views are in ``make handoff``; the ECO top's are not.

Run ``clean-13`` (record Run clean-13: Clock Feeds and Partition Inputs)
repeats the same partition, views included, and finishes the top again.
Flat timing puts its partitions' registers from 21.5 ps before to 12.4 ps
after the top's at SS and from 5.8 ps before to 22.8 ps after them at FF.
The ECO revision's offsets are the same within 0.1 ps. Both revisions'
views are in ``make handoff``, and every level of this run is signed
off.

Run ``clean-14`` (record Run clean-14: Release 1.2) is release 1.2. Its
layouts of both levels and revisions, its netlists, views and flat-timing
reports are run ``clean-13``'s, so the offsets above are release 1.2's.
Its partition latencies are those of run ``clean-10``: 206.4, 159.3 and
133.6 ps at SS, TT and FF (ECO revision 206.8, 159.6 and 133.9 ps).

The partition's input and output budgets are 0.50 ns on its ``lnc_``,
``vrf_`` and ``ret_`` ports and 0.55 ns on its ``wg_``, ``avail_`` and
``done_`` ports (Archway-WLA Specification, section 12.2). The top's
budgets on the chip's side are 0.60 ns on ``disp_``, 1.6 ns on ``csr_`` and
0.45 ns on ``simdK_``. A chip that places the partition under a top of its
own must balance its tree the same way, or shorten the budgets by the
difference.

9. ECO Revision
===============

The ECO revision carries two functional changes (Archway-WLA Specification,
section 14). The bank-group rule changes register allocation inside the
partition and changes no port. The launch-disable mask adds one
register-port field, which the following table gives.

=============== ======== ====== ======= ====================================
Register        Address  Bits   Reset   Field
=============== ======== ====== ======= ====================================
``LAUNCH_MASK`` 0x04     3:0    1111    ``FENCE``, one bit a SIMD; 1 fences
                                        the SIMD from selection
=============== ======== ====== ======= ====================================

Because the mask resets to 1111, every SIMD is fenced after a register-port
reset, and no workgroup is launched until software writes the mask. Boot
software for the ECO revision must therefore write ``LAUNCH_MASK`` before it
sets ``CTRL.DISP_EN``, and write it again after every register-port reset. A
write reaches the selection within four ``core_clk`` cycles. The base
revision reads 0 at address 0x04 and ignores writes to it (Archway-WLA
Interface Datasheet, section 5.6).

