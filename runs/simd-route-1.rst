.. ======================================================================
.. simd-route-1.rst
.. First routed partition and its first whole sign-off run
.. ======================================================================

===========================================
Run simd-route-1: Partition to GDS, Trial
===========================================

The placed partition of ``simd-place-2`` was taken through the clock tree,
routing and finishing stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``) in a trial build folder, and ``signoff`` was run on the
result with every check. It is a trial: the stage scripts were still being
written, so the run is not yet reproduced by ``make signoff`` from a clean
checkout.

The first pass met setup after routing (+0.102 ns at SS) and missed hold at
FF by 8 ps (TNS -0.058 ns), because the tree's repair ran without margin. The
second pass repairs hold with a margin after the tree (hold at FF +0.014 ns
after the tree, +0.009 ns after global route) and routes clean in the
router's own check. The SRAM clock pins hang on the register tree, and the
clock-tree wire is estimated on M5.

The following table gives the sign-off figures of the second pass.

=============================== ===================== =========================
Figure                          Measured              Limit
=============================== ===================== =========================
Setup slack, SS (func)          +0.114 ns             >= 0
Hold slack, FF (func and shift) +0.004 ns             >= 0
Clock latency, skew, slew       235 ps, 48 ps, 51 ps  clock-pin slew 60 ps
Port skew                       27 ps                 30 ps
Power, workload                 41.7 mW (36.5 macros) recorded
Static IR drop, VSS             1.87% (13.1 mV)       1.5%
Placed cells, utilization       19,103, 49.9%         \-
Router markers (sign-off check) 10,502                0
DRC markers beyond stock blocks 7,823                 0
=============================== ===================== =========================

The run gave ``SIGNOFF FAIL`` with 23 checks passed, among them slack,
clocks, electrical, equivalence, RTL match, crossings, structure, grid, power,
coverage and mutants. The checks that failed and their causes:

- gatesim: every run failed from random and all-ones starts with
  ``simd0 lnc_valid 0 vrf_valid 1 on edge 4 after core_rst_n fell``. The
  bench held both resets low from time 0, so the reset synchronizers'
  asynchronous clear saw no falling edge and acted one clock edge late. The
  bench now lets both resets fall 0.1 ns after time 0, and gatesim passes
  all 22 items on the synthesized and the routed netlist.
- routing and drc: thousands of Min_Area and corner-spacing markers on M2 to
  M5 and V1 enclosure markers, which the router's own final check did not
  report. These point at wiring that the database holds but the sign-off
  reader sees differently (the router's patches), and are the next work.
- lvs: two M2 shapes of the database are missing from the GDS.
- ir: VSS drops 1.87% against the partition's share of 1.5%, at a clock
  delay buffer in the middle of the core, fed only from the 18 M6 pin shapes.
  The grid needs more M6 supply pins or denser M5 straps there.
- record: no ``runs/signoff.csv`` yet.

Not run: the top level past its clock tree, flat timing across the
hierarchy, the scan shift simulation on the routed netlist.

Second trial
------------

A later trial of the same stages, from an older copy of the placed partition,
passed every sign-off check but ``record`` (28 passed): setup +0.074 ns,
hold +0.014 ns, no DRC or router markers, static IR drop 1.497% against
1.5%, clock-pin slew 58.5 ps against 60 ps. The fixes were saving the routed
database before extraction, taking the clock tree's buffers out of the rows
between the wave-table SRAMs, and hold margins given in ps. Two later edits
to the route stage (a 10% slew and capacitance margin and shared procedures)
were not rerun through the whole flow, and no run of ``make signoff`` from a
clean checkout exists yet.
