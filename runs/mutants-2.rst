.. ======================================================================
.. mutants-2.rst
.. Second look at the four mutant survivors
.. ======================================================================

==================================
Run mutants-2: Survivors Rechecked
==================================

The default mutant draw was run again at both levels on the frozen RTL and
the committed bench (``signoff run signoff/wla_top.toml --only mutants -j 3``
and the same for ``wla_simd``). It took 8 min 14 s at the top and 4 min 29 s
in the partition. The draw and the figures are those of run ``mutants-1``,
with the same four survivors:

::

    note: survivor 21 (all): rtl/lib/wla_sram_32x46.sv:14: u_simd3.u_launch.lnc_valid_q
          stuck at 1 at pin we_in of u_simd3.u_wave_table.u_table0.u_macro
    note: survivor 91 (control): rtl/simd/wla_staging.sv:94: 'done_after != 2'd0' stuck
          at 1, in the logic of u_simd0.u_staging.swap
    note: survivor 99 (control): rtl/top/wla_csr.sv:206: u_csr.cross_start stuck at 1 as
          the condition of 'if (cross_start) begin', in the logic of u_csr.cross_address_q
    note: survivor 10 (all): rtl/lib/wla_sram_64x256.sv:14: u_staging.u_bank_a0.write
          stuck at 1 at pin we_in of u_staging.u_bank_a1.u_macro

1. What the Survivors Change
============================

Each survivor was applied by hand to a copy of the RTL, in every instance of
its module rather than in the one instance of the draw. All eleven runs of the
committed bench still passed on each copy, the RTL assertions included. The
following table gives what each survivor changes inside the design and why no
port shows it.

========== ================================== ==================================
Survivor   Change inside the design           Why no port shows it
========== ================================== ==================================
top 21     Wave-table SRAM 0 is also written  The write lands in the slot being
           in every retire read, with the     retired, which is read once and
           word of the last launch            is rewritten by its next launch
top 91     The banks also change hands while  Every wave is still written whole
           neither holds a complete wave      into one bank and drained from it
                                              in launch order
top 99     The crossing address register      The requester holds the address
           follows the port's address in      until it has seen the acknowledge,
           every ``csr_clk`` cycle            which comes after the core's access
simd 10    Staging SRAM A1 is also written in At G = 16 the read returns the old
           every drain read, with half of the row, and the row is written again
           row in the write register          before it is next read
========== ================================== ==================================

2. Probes on the SRAM Pins
==========================

The mutants check simulates a flattened copy of the mutated design, in which
only the SRAM macros keep their instance names, as they also do in both
netlists. Three of the survivors change nothing but the pins of such macros.
A copy of the bench was therefore given a probe bound to every wave-table and
staging macro, which applied three rules of the Archway-WLA Specification,
section 5:

* A wave-table SRAM is written only in a cycle in which its partition's
  ``lnc_valid`` is high, and at the slot in ``lnc_data``.
* Every staging row is written once and then read once, so a row is never
  read before it is written (finding R4) and never overwritten before the
  drain has read it.
* The drain takes the two banks in turn, so row 0 of a bank is read only after
  the other bank has been read.

The probes cleared their state while a core reset discarded the staged rows. A
fourth probe, on ``cross_address_q`` inside ``wla_csr``, required that register
to change only in the cycle after an access starts. On the clean RTL every run
passed with the probes. On each mutant copy all eleven runs failed, on the
probes alone. The workload run gave these first lines:

::

    ERROR cycle 957: simd0 wave-table SRAM 0 written at slot 0 with no launch of that slot
    ERROR cycle 1070: simd0 staging bank A handed to the drain again before bank B
    ERROR cycle 882: simd0 staging SRAM A1 row 0 written again before the drain read it
    ERROR cycle 39: crossing address register changed from 0x00 to 0x02 with no access started

The mutants check was then run at both levels on a copy of the project whose
bench carried the macro probes. It caught 21 and 91 at the top and 10 in the
partition. The following table gives the figures of runs ``mutants-1`` and
``mutants-2`` on the committed bench, and those of the bench with the probes.

=========== ========= ============ ============ ====================
Level       Draw      mutants-1    mutants-2    Bench with probes
=========== ========= ============ ============ ====================
wla_top     all       29 of 30     29 of 30     30 of 30
wla_top     control   18 of 20     18 of 20     19 of 20
wla_simd    all       29 of 30     29 of 30     30 of 30
wla_simd    control   20 of 20     20 of 20     20 of 20
=========== ========= ============ ============ ====================

3. Result
=========

The probes are not part of the bench, because the sign-off's design check
fails a bench that reaches inside the design, macro pins included. On the
bench with the probes it gave:

::

    FAIL  design       13 of 14 items passed
          fail bench/inside: 2 places where the bench reaches inside the design:
          tb/wla_tb.sv:753 bind fakeram_32x46, tb/wla_tb.sv:762 bind fakeram7_64x256

A bench that passes that check sees only the ports, where none of the four
survivors shows. They therefore stay listed with the reasons of section 1, and
the figures of run ``mutants-2`` stand, above the bars of 26 of 30 and 14 of
20. Survivor 99 would stay even with a probe, because ``cross_address_q``
drives no macro and keeps no name in the flattened design.

The RTL and the bench's eleven runs are unchanged, so coverage stays at 100%
of lines and branches (top 711 lines and 267 branches, partition 392 and
132). The eleven runs take 3.6 s together against the limit of 40 s, and 4.6 s with the
macro probes. Gate-level simulation was not run with the probes.

4. Retire Before Launch
=======================

A scratch scenario written while the survivors were traced found a defect in
the partition. A retire of an empty slot, driven in the cycle before that
slot's launch appears on the launch port or in the launch's own cycle, is
accepted. The partition then
frees the new wave's slot and segments, and the next workgroup is launched
into the same slot while the first wave is still resident. The Archway-WLA
Interface Datasheet, section 7.5, gives such a retire no effect.

The cause is in ``wla_wave_table``. The retire is registered on entry and then
judged against ``slot_used`` one cycle later, and ``wla_vgpr_alloc`` sets the
slot's bit on the same edge on which ``lnc_valid_q`` rises, so both retires
find the slot used. The bench's own
empty-slot retires start at slot 31, while allocation takes the lowest free
slot, so the eleven runs never meet the window.

The scenario is now in the bench as ``+test=junk_retire``, outside the
sign-off runs, since those must all pass for the mutants check. It retires
slot 0 of SIMD 0 in every cycle up to the launch into slot 0, and fails on
the frozen RTL:

::

    LISTED MISS test=junk_retire: ERROR simd0 cycle 227: launch into resident slot 0

It is listed in ``tests/misses/list``, which ``make bench-misses`` runs in CI.
That target fails if a listed run passes or fails in another way, and it
refuses a list that names a passing run (``tests/misses/broken.list``). The
fix is an RTL change to ``wla_wave_table``, with this failing test as its
reason, and it needs a new build of both levels. It is not made in this pass,
whose layouts were all built from revision A.
