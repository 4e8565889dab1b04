.. ======================================================================
.. mutants-1.rst
.. Mutant survivors and the tests that answer them
.. ======================================================================

==================================
Run mutants-1: Survivors Answered
==================================

The first mutant runs (``signoff run ... --only mutants`` at both levels)
passed their bars with seven survivors. Each survivor was traced through the
RTL and applied by hand to a scratch copy of the RTL, never to the design.
Three got new bench scenarios that catch them. For the other four, no input
sequence that the Archway-WLA Interface Datasheet allows changes any output
in any cycle. With each of those four applied, all eleven bench runs still
pass, which supports the reasoning but does not prove it.

The following table gives each survivor and its answer.

========== ============================================= ===================================================
Survivor   Mutant                                        Answer
========== ============================================= ===================================================
top 22     Register-port reset copy in the core stuck    Caught by ``+test=csr_reset``: a count clear cut
           at 1                                          by a register-port reset before the core sees it
                                                         must leave DROP_COUNT unchanged
simd 11    Bit 0 of one chunk's longest run inverted in  Caught by ``+test=limits``: odd free runs inside
           the published largest-run reduction           chunks, each filled by a workgroup of exactly that
                                                         size, which waits for ever if under-published
simd 94    Admission queue entry set every cycle         Caught by ``+test=limits``: a one-wave workgroup
                                                         must go to the SIMD that is next in rotation while
                                                         a 16-wave workgroup is still allocating there
top 21     Wave-table write enable stuck at 1            Not observable. Extra writes land only in the slot
                                                         being retired, which is rewritten in full before
                                                         it is read again.
top 91     Bank swap without a complete wave             Not observable. The generator never pauses inside
                                                         a wave, so the extra swaps happen only with both
                                                         banks empty.
top 99     Crossing address loaded every cycle           Not observable. The requester holds the address
                                                         until it sees the acknowledge, after the core's
                                                         access cycle.
simd 10    Staging SRAM A1 write enable stuck at 1       Not observable at G = 16, where both SRAMs of a
                                                         bank are written together. Extra writes land only
                                                         in the row just read.
========== ============================================= ===================================================

The following table gives the figures before and after the new scenarios.

=========== ============= ============= ============= =============
Level       All, before   All, after    Control,      Control,
                                        before        after
=========== ============= ============= ============= =============
wla_top     28 of 30      29 of 30      18 of 20      18 of 20
wla_simd    28 of 30      29 of 30      19 of 20      20 of 20
=========== ============= ============= ============= =============

Coverage was 100% of lines and branches at both levels before and after (top
693 lines and 255 branches, partition 374 and 120), and is now part of CI.
The eleven runs take 3.8 s together against the limit of 40 s.
