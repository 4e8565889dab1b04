.. ======================================================================
.. synth-1.rst
.. First synthesis of both levels and the lane count
.. ======================================================================

=====================================
Run synth-1: Synthesis and Lane Count
=====================================

Both levels were synthesized at full size by ``flow/synth.tcl`` (Yosys with
``read_slang``, hierarchy kept, ASAP7 SS Liberty, LVT and RVT). Every
functional flop maps to a DFFHQN kind that has a scan twin, and
``u_vgpr_alloc/start_legal_q`` and ``u_select/eligible_q`` keep their names.

The requirements estimate about 24,000 cells for the partition and accept an
ID lane count G from 8 to 16. The partition was synthesized at both ends of
that range. The following table gives the counts from ``1_synth.stat``.

========================= ========= ============================================
Build                     Cells     Largest units
========================= ========= ============================================
wla_simd, G = 16          14,127    vgpr_alloc 5,202, id_gen 2,836, staging 2,523
wla_simd, G = 8           13,396    id_gen 2,586, staging 2,023
wla_top (partitions out)  23,062    lds_alloc 8,645, extent 5,647, select 1,649
========================= ========= ============================================

G = 16 comes nearest the estimate, so the RTL keeps ``ID_LANES = 16``. It
costs 731 cells over G = 8 and halves the cycles a wave needs (6 against 12).
The partition stays well under its estimate because its ID values need no
per-lane arithmetic: the dispatch-ID base is a multiple of 32, so each lane's
value is the base with the lane number in its low five bits, and the thread
ID needs only shifts of a 10-bit index. Nothing was added to reach the
estimate.

The top is 54% over its estimate of 15,000 and within the limit of 1.5 times
30,000. The LDS allocator takes 8,645 cells against a planned 5,500, because
its 256-bit legal-start vector needs the full shift network of the run
search.

No cell is SLVT (limit 32%). The G = 8 count comes from a synthesis-time
parameter override in a scratch run, and the RTL default was not changed.
