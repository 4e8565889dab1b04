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

The Makefile builds the following views for each level and each revision.

============ ====================================== ===========================
View         Partition ``wla_simd``                 Top level ``wla_top``
============ ====================================== ===========================
GDS          Full layout                            Full layout, partitions
                                                    included
Abstract     LEF, routing blockages M1 to M6        LEF, routing blockages M1
                                                    to M7
Timing model Liberty at SS 0.63 V 100 C and at FF   Liberty at the same corners
             0.77 V 0 C
Netlist      Verilog                                Verilog, partitions as
                                                    instances
Parasitics   SPEF                                   SPEF
Constraints  SDC for ``func`` and ``shift``         SDC for ``func`` and
                                                    ``shift``
============ ====================================== ===========================

The Liberty models are written one corner at a time, from constraints without
a driving cell on the clock port, because the model writer would otherwise add
the clock driver (about 25 ps in ASAP7) to every arc. The SRAMs have typical
views only, so every figure that rests on them is an estimate.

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
