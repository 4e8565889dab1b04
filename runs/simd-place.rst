.. ======================================================================
.. simd-place.rst
.. Partition placement runs
.. ======================================================================

====================================
Runs simd-place-1 and 2: Partition
====================================

The partition's outline follows from ``synth-1``: 1,744 um2 of cells and
6,497 um2 of SRAMs at 46% starting utilization give a core of 189.216 x 94.5
um (46.1%) and a die of 191.376 x 96.66 um. The four staging SRAMs stand in
two facing pairs in the middle band, the wave-table SRAMs between the pairs,
and the SIMD-side pins on the south edge in register-file bank order.

In ``simd-place-1`` the launch registers were placed in the north band, next
to the wave table that loads them, while their 160 pins lie on the south
edge. The worst launch paths crossed the SRAM band, and placed WNS was
+0.200 ns.

For ``simd-place-2`` the launch registers are held in the south band below
their pins by a placement region, which moved the long wire ahead of the
register, where the path has slack. Placed WNS rose to +0.239 ns. The worst
path is now an input, within the 0.55 ns north budget::

    worst slack max 239.22
    Startpoint: wg_valid (input port clocked by core_clk)
    Endpoint: u_wg_queue/entry_wave_q[1][2]_reg
      550.000  550.000 v input external delay
       50.868  635.316 v input184/Y (BUFx2_ASAP7_75t_R)
       41.945  806.919 ^ u_wg_queue/_1772_/Y (AO32x1_ASAP7_75t_R)

The trial global route of ``simd-place-2`` left no overflow (15.7% of the
routing resource used) and +0.230 ns of setup slack.

============= ============ ============
Figure        simd-place-1 simd-place-2
============= ============ ============
Setup WNS     +0.200 ns    +0.239 ns
Utilization   \-           48.0%
Overflow      \-           0
============= ============ ============

Not run in these runs: clock tree, hold, detailed routing, IR drop.
