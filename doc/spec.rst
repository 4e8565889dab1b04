.. ======================================================================
.. spec.rst
.. Specification of the Archway-WLA wave launcher
.. ======================================================================

=========================
Archway-WLA Specification
=========================

1. Design
=========

Archway-WLA is the wave launch and resource allocator of one GPU shader core.
It accepts workgroup dispatches from the distributor, allocates shared memory
(LDS), vector registers and a wave slot for every wave, launches the waves on
the core's four wave32 SIMDs and writes the thread, workgroup and dispatch IDs
of every wave into the SIMD register file. The block is implemented in ASAP7 at
900 MHz (``core_clk``, 1.111 ns). The top level ``wla_top`` holds the shared
logic and memories. The partition ``wla_simd`` serves one SIMD, and it is
hardened once and placed four times under the top.

Ports, registers and the behaviour seen at the ports are specified in the
Archway-WLA Interface Datasheet and are not repeated here. Two revisions ship,
the base revision and the ECO revision, which adds the two late changes of
section 14.

Figures marked as planned are planning estimates. They will be replaced by
measured figures from the testbench and the flow runs. Findings R1 to R26 are
those of the Archway-WLA Design Review.

2. Units
========

2.1 Top level
-------------

The top level contains the dispatch path on ``core_clk`` and the register port
on ``csr_clk``. The following table lists its units in data-flow order.

============== ============================================================ =======
Unit           Function                                                     Planned
                                                                            cells
============== ============================================================ =======
wla_csr        Register port, handshake into the core domain, staging of     1,800
               256-bit descriptor writes
wla_dispatch   Dispatch input register, workgroup queue with an empty-queue  1,800
               bypass, descriptor read and descriptor check
wla_lds_alloc  First-fit search over the 256-granule LDS bitmap, with a       5,500
               three-cycle search-and-update loop and frees merged into
               the update
wla_extent     Tags, extent memory, 64 live-wave counters with four          2,400
               decrement ports, LDS free requests
wla_select     SIMD selection by rotating priority, one outstanding          3,000
               assignment and one assignment register per partition
Glue           Clock gates, synchronizers, reset distribution                  500
Total                                                                       15,000
============== ============================================================ =======

2.2 Partition
-------------

The partition is one ``core_clk`` domain. The following table lists its units
in data-flow order.

=============== =========================================================== =======
Unit            Function                                                    Planned
                                                                            cells
=============== =========================================================== =======
wla_vgpr_alloc  Admission check, first-fit search over the 64-segment        3,500
                register bitmap in a two-cycle loop, out-of-order release,
                published resources net of pending waves
wla_wave_table  32 wave slots, slot free list, retire queue                  1,500
wla_id_gen      G lane values a cycle of the three ID registers              9,000
wla_staging     Two ping-pong banks of 512-bit rows, write registers         3,500
wla_vrf_drain   Bank read, reorder into the SIMD pin order, the              4,000
                credit-controlled register-file write port
wla_launch      Launch descriptor assembly and the 160-bit launch port       1,500
Glue            Clock gates, reset distribution                              1,000
Total                                                                       24,000
=============== =========================================================== =======

The ID generator count holds for G = 16 (section 4).

3. Dispatch Path and Latency
============================

A workgroup that finds the queue empty bypasses the queue SRAM. The following
table gives the planned pipeline of such a workgroup with nothing else in the
block. Edges are ``core_clk`` rising edges, counted from the edge that accepts
the dispatch.

======== ============================== =========================================
Edge     Unit                           Step
======== ============================== =========================================
0        wla_dispatch                   Dispatch captured in the input register,
                                        queue bypassed
1        wla_dispatch                   Descriptor SRAM read
2        wla_dispatch                   Descriptor fields registered. W, S, L
                                        and W x S derived, descriptor checked.
3 to 5   wla_lds_alloc, wla_select,     LDS search (two cycles) and bitmap
         wla_extent                     update. SIMD chosen in parallel, tag
                                        taken, extent written.
6        wla_select                     Assignment register above the chosen
                                        partition
7        wla_vgpr_alloc                 Partition input register, admission
                                        check
8 to 9   wla_vgpr_alloc, wla_wave_table Start positions registered, first start
                                        picked and bitmap updated, wave slot
                                        taken
10       wla_wave_table, wla_launch     Wave table written, launch descriptor
                                        assembled
11       wla_launch                     ``lnc_valid`` out
======== ============================== =========================================

The planned path is 11 cycles against the limit of Archway-WLA Interface
Datasheet, section 7.6. The three spare cycles are kept for register stages
that timing closure may add. A workgroup that meets a non-empty queue is
written to the queue SRAM and read back at the head, which the limit does not
cover.

The RTL is shorter than the plan, because the descriptor check moved to the
register port (W x S and the drop causes are computed when ``DESC_DATA2`` is
written and stored with the descriptor) and the SIMD choice finishes inside
the LDS loop. The following table gives the pipeline as built, with the same
edge numbering.

======== ============================== =========================================
Edge     Unit                           Step
======== ============================== =========================================
0        wla_dispatch                   Dispatch captured in the input register
1        wla_dispatch                   Head register loaded, descriptor read
2        wla_dispatch, wla_select       Descriptor fields registered,
                                        ``eligible_q`` computed for them
3        wla_lds_alloc                  Legal start vector registered
4        wla_lds_alloc                  First fit picked, end of range added
5        wla_lds_alloc, wla_extent,     Commit (bitmap, tag, live counter,
         wla_select                     extent), assignment register loaded
6        wla_wg_queue                   Partition input register
7        wla_vgpr_alloc                 Search sizes registered, search cycle 1
8        wla_vgpr_alloc                 ``start_legal_q`` registered, admission
9        wla_launch                     Bitmaps updated, ``lnc_valid`` registered
======== ============================== =========================================

The head register reads the descriptor in every cycle until its workgroup
moves to the allocation stage, and the fields of the last read are the ones
registered. ``STATUS`` counts the workgroup until that edge, so a count of 0
shows that no accepted workgroup still needs its descriptor (finding R18).

The bench measures 9 cycles from the accepting edge to the edge that
registers ``lnc_valid`` (7 for a workgroup without LDS, which commits at edge
3), against the limit of 14 (bench run ``+test=workload``).

4. Throughput
=============

4.1 Partition rate
------------------

A wave needs 96 lane values (three ID registers of 32 lanes), which make six
512-bit rows. The ID generator computes G lane values a cycle, so a partition
launches one wave every 96/G cycles. G is the parameter ``ID_LANES``. It is 16
in this revision, and any value from 8 to 16 is accepted. The following table
gives both ends of the range.

==== =============== ======================================== ==================
G    Cycles a wave   Staging write each cycle                 Drain demand
==== =============== ======================================== ==================
16   6               One row, to both SRAMs of a bank         One row a cycle
8    12              Half a row, to one SRAM                  One row every two
                                                              cycles
==== =============== ======================================== ==================

The register loop allocates one wave every two cycles, and the drain sends one
row a cycle while it holds a credit, so neither limits the rate. The credit
loop must close within the 8 credits (Archway-WLA Integration Notes,
section 7).

4.2 Supply from the top level
-----------------------------

The four partitions together need 4G/96 waves a cycle, which is 2/3 at G = 16.
Three parts of the top level bound the supply of workgroups of W waves.

* The LDS loop takes three cycles, so workgroups with LDS supply W/3 waves a
  cycle. This meets the demand when W is at least G/8, so at G = 16 two waves
  a workgroup are enough and supply then equals demand exactly (finding R3).
  At G = 8 every workgroup size runs at full rate.
* The queue SRAM has one port, and every workgroup that passes through it takes
  one write and one read. A backed-up queue therefore passes one workgroup
  every two cycles, W/2 waves a cycle, which meets the demand when W is at
  least G/12 (finding R15).
* With the queue empty, the bypass hands out one workgroup without LDS every
  cycle.

A partition also takes at most one workgroup every 10 cycles, because the top
keeps one assignment outstanding until ``wg_admit`` (section 6.3).
``wg_admit`` leaves the partition four edges after the admission, and the
next assignment is admitted six edges after that. This meets the demand when
W is at least 2 at G = 16.

The following table gives the resulting rate of each partition at G = 16.

===================================== ====================== ===================
Workgroups                            Limited by             Rate per partition
===================================== ====================== ===================
W of 2 or more, with or without LDS   ID generator           One wave every 6
                                                             cycles
W = 1 with LDS                        LDS loop               One wave every 12
                                                             cycles
W = 1 without LDS                     Assignment handshake   One wave every 10
                                                             cycles
===================================== ====================== ===================

The sustained workload (``+test=workload``) measures the throughput figure with
multi-wave workgroups and records the single-wave figures. Note that at most 64
workgroups are in flight, one a tag, so single-wave workgroups can occupy at
most half of the core's 128 wave slots.

In the ECO revision a partition takes no workgroup while it owes a wave of 8
or more segments (section 14.3.2), and this lowers the rate of such
workgroups with one or two waves. A workgroup of W large waves is admitted
at edge a and its last wave is placed at edge a + 2W - 1. Four edges later
``avail_run`` leaves the partition non-zero again. The top registers it,
forms ``eligible_q`` and loads the assignment register in three more edges,
and the partition admits the next workgroup three edges after that. Large
workgroups sent back to back to one partition are therefore admitted every
2W + 9 cycles, against the 10 cycles of the handshake (finding R23). A
workgroup with LDS commits only in the update cycle of its LDS search, which
adds up to two cycles.

These figures hold only while the registers of the next workgroup are free
when the top can select it. A group takes one wave of 9 to 16 segments or two
of 8, so a partition holds at most four or eight large waves. Even when the
SIMD retires every wave in the cycle after its last row, the registers of a
workgroup can be taken again only about 40 cycles after its admission
(finding R27). This leaves the registers free in time for W = 1 at every S
from 8 to 16 and for W = 2 with S = 8. The following table gives the rate of
these workgroups on one partition at G = 16.

============== ==================== ==========================================
Large W        Cycles a workgroup   Rate per partition
============== ==================== ==========================================
1              11, up to 13 with    One wave every 11 to 13 cycles (10 and 12
               LDS                  in the base revision)
2, S = 8       13, up to 15 with    One wave every 6.5 to 7.5 cycles (6 in the
               LDS                  base revision)
============== ==================== ==========================================

With all four partitions loaded, the top serves their assignments one at a
time, which adds up to one cycle a workgroup. Larger workgroups, and those of
W = 2 with S from 9 to 16, wait for retires to free their registers, and
their rate depends on how long the SIMD keeps its waves, so no figure is
stated for them. The base revision waits in the same way for a free run of
W x S and runs them at the same rates. The sustained workload measures both
rows of the table on one partition, with the other three kept full, for
W = 1 with S = 12 and W = 2 with S = 8. It also records workgroups of S = 12
and W = 1 to 3 on all four partitions. With waves retired right after their
last row, the workload run of the ECO revision measures one wave every 9.97
cycles for W = 2 and every 14.99 cycles for W = 3, and 10.45 and 16.19 cycles
with LDS, each the largest mean launch interval of the four partitions over
1,200 cycles, to two decimals. The same testbench on the base revision's RTL
gives 9.97 and 14.99 cycles, and 10.42 and 16.19 cycles with LDS.

5. Memories
===========

The block contains 35 SRAM macros of the ASAP7 kit, each with one read/write
port and each instantiated through its wrapper (``wla_sram_64x256`` and the
like). The following table lists them, with the partition's counts given as
macros a partition times four partitions.

================== ========= ================= ===== ========= ===================
Memory             Level     Macro             Count Words x   Contents
                                                     bits
================== ========= ================= ===== ========= ===================
Staging banks      partition fakeram7_64x256   4 x 4 64 x 256  ID rows, two SRAMs
                                                               to a 512-bit row
Wave table         partition fakeram_32x46     4 x 4 32 x 46   184 bits for each
                                                               of 32 wave slots
Kernel descriptors top       fakeram7_64x256   1     64 x 256  One descriptor a row
Workgroup queue    top       fakeram7_128x64   1     128 x 64  One 54-bit entry a
                                                               workgroup
Extents            top       fakeram7_64x28    1     64 x 28   LDS base and size,
                                                               one row a tag
================== ========= ================= ===== ========= ===================

A staging bank is a pair of SRAMs read and written as one 512-bit row. SRAM 0
of a bank holds lanes 0 to 7 of the row (bits 0 to 255) and SRAM 1 lanes 8 to
15. A bank of 64 rows holds ten complete waves (60 rows). Because each SRAM has
one port, a bank belongs either to the ID generator or to the drain. The banks
change hands only at a wave boundary, when the drain has emptied its bank and
the other bank holds at least one complete wave. A row is therefore never read
before both of its halves are written, also at G = 8 (finding R4).

The four wave-table SRAMs are read and written together as one 184-bit slot.
A slot is planned to hold the wave's 160-bit launch descriptor and the
workgroup's ``dim_x_log`` and ``dim_y_log``, which the ID generator needs (168
bits).

A queue entry holds only the ``desc``, ``wg_id`` and ``disp_num`` fields of the
dispatch, 6 + 32 + 16 = 54 bits. Everything else that the launch needs comes
from allocation or from the descriptor, which is read at the head. A
54-bit entry fits one 64-bit row, so the queue holds 128 workgroups and each
workgroup costs one write and one read. Whole 128-bit dispatches would need
16,384 bits against the macro's 8,192 (finding R10).

A row of the extent memory holds the LDS base (8 bits) and size (9 bits) of the
workgroup with that tag. A workgroup with LDS writes its row when it takes its
extent, and the row is read once when the workgroup's last wave retires, to
free the granules. A workgroup without LDS needs neither access.

The descriptor memory is shared by ``DESC_COMMIT`` writes and the head
workgroup's reads, as Archway-WLA Interface Datasheet, section 5.5 describes.
No SRAM is cleared by a reset.

6. Allocation
=============

6.1 Descriptor check
--------------------

The descriptor check runs on the registered descriptor fields (edge 2 in
section 3). A workgroup that breaks any rule of Archway-WLA Interface
Datasheet, section 4.2 is dropped there and counted. It takes no tag, no LDS
and no SIMD. The check is needed because the queue is strictly in order. A
workgroup that can never run would block every workgroup behind it, and one
with no waves would hold its LDS for good, because no retire would ever free it
(finding R9).

6.2 LDS and tags
----------------

``wla_lds_alloc`` searches the 256-granule bitmap first fit. Search and update
take three cycles, and a range freed by a last retire is merged into the update
cycle so that the next search sees it. A workgroup with L = 0 skips the search
and takes only a tag. The tag is the row of the extent memory and the index of
the live-wave counter, which starts at W and counts down on every ``done_`` of
the workgroup. When it reaches zero the extent is freed and then the tag.

6.3 SIMD selection
------------------

``wla_select`` registers a 4-bit eligibility vector ``eligible_q``, one bit a
SIMD, from the published ``avail_slots`` and ``avail_run`` of each partition,
the head workgroup's W and W x S, and the outstanding flags. A SIMD with an
assignment outstanding is not eligible. The flag is cleared by ``wg_admit``,
which leaves the partition from the same register stage as the ``avail_``
figures that already count the admitted workgroup. The top therefore never
selects on figures that miss one of its assignments (finding R2).

6.4 Admission
-------------

A partition admits a workgroup of W waves of S segments when its net figures
allow it (Archway-WLA Interface Datasheet, section 6.4). Net means that the
waves already admitted and not yet allocated are counted as taken, their slots
from the free slots and their segments (the segments owed) from the largest
free run. The waves are then allocated one at a time by the two-cycle loop.

The net figures guarantee that every admitted wave fits. Let R be the largest
free run and O the segments owed. Admission keeps R at least O, because it
accepts W x S only up to R − O. A wave of S segments takes the first run that
fits. If that run is not the largest one, R stays and O falls by S. If it is
the largest one, R falls by at most S and O falls by S. A release only merges
segments into runs and never lowers R. R is thus at least O in every cycle, and
because every owed wave needs at most O segments, the next owed wave always
finds a run. Slots follow by plain counting. An admitted workgroup waits only
for the loop and never for a retire, and a partly launched workgroup never
holds space that another admitted one needs (finding R1).

Neither an allocation nor a release lowers R − O, so the figures that the top
saw when it chose a partition still hold when the assignment arrives. Every
assignment is therefore admitted on arrival.

The argument needs each snapshot to show the bitmap that the next first fit
reads. A search places its wave by the bitmap from before the edge that starts
it, while a release can merge at that same edge. The snapshot of the search
cycle therefore leaves out the segments released at that edge
(``search_release_q``) and still counts the wave as owed, and the release
enters the next snapshot, which already holds the placed wave. A snapshot that
counted the release with the wave still owed could promise a run that the
placement then splits.

Admitted workgroups wait in ``wla_wg_queue``, which holds two. While both
entries are full the partition publishes 0 slots and a run of 0, in the same
snapshot that carries ``wg_admit``, so the top sends no third workgroup while
the first is still allocating its waves (finding R16).

6.5 ID rows and drain
---------------------

The generator writes the six rows of each wave, in the order of Archway-WLA
Interface Datasheet, section 7.4, into the bank it owns. The drain reads one
row a cycle while it holds a credit, reorders the 16 lanes into register-file
bank order (Archway-WLA Interface Datasheet, section 10) and registers them at
the south edge. The launch descriptor leaves before the wave's rows, so the
SIMD must hold the wave until its last row has arrived.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition has a 2:1 outline derived from its planned content. Utilization
counts the macros, as the flow reports it. The following table derives the
outline.

======================= ============= =========================================
Item                    Area          Derivation
======================= ============= =========================================
Standard cells          2,640 um2     24,000 cells x 0.11 um2 (planned)
Staging SRAMs           6,224 um2     4 x 33.25 um x 46.80 um
Wave-table SRAMs          272 um2     4 x 6.08 um x 11.20 um
Content                 9,137 um2     Sum of the above
Core at 46% utilization 19,863 um2    9,137 um2 / 0.46
Outline                 200 x 100 um  Height sqrt(19,863 / 2) = 99.7 um
======================= ============= =========================================

The first synthesis (run ``synth-1``) gave 14,130 cells of 1,744 um2 at
G = 16. With the SRAMs that is 8,240 um2, and at 46% the core is 189.216 x
94.5 um (46.1%, 350 rows), inside a die of 191.376 x 96.66 um. The outline
is therefore smaller than planned while keeping the planned utilization and
aspect ratio.

The macros leave about 13,500 um2, of which the standard cells fill about 20%.
The rest is kept for the tracks that the 512-bit buses and the prefix trees of
the bitmap search need.

7.2 Partition bands
-------------------

Data flows from north to south through three bands. The following table gives
their planned contents.

====== ====== ================================================ ======= ========
Band   Height Contents                                         Cells   Density
====== ====== ================================================ ======= ========
North  28 um  Top-side pins and clock entry, wla_vgpr_alloc,   14,000  28%
              wave-table control, wla_id_gen
Middle 50 um  Staging SRAMs in two facing pairs, wave-table     3,500  Macros
              SRAMs between the pairs, wla_staging in the
              channels
South  22 um  wla_vrf_drain output registers and wla_launch     5,500  14%
              registers along the edge in pin order
====== ====== ================================================ ======= ========

The glue cells are spread over all bands. Density is cell area (0.11 um2 a
cell) over band area, for example 1,540 um2 over 200 x 28 um in the north band.

The middle band is 46.8 um of staging SRAM with a halo of 1.6 um above and
below. From west to east it is planned as A0, channel, B0, wave-table column,
A1, channel, B1. A0 and B0 hold bits 0 to 255 of banks A and B, and A1 and B1
bits 256 to 511. The pin edge of each SRAM (M4, west edge) faces its channel,
so A0 and A1 are mirrored. Each channel holds the write registers and
bank-select multiplexers of its eight lanes.

A channel carries about 512 vertical signals, 256 bits of write data from the
north and 256 bits of selected read data to the south. M3 and M5 give 1/0.036 +
1/0.048 = 48 tracks per um, and with half of them usable the channel needs
about 21 um. The SRAMs block only M1 to M4, so M5 and M6 also cross them. The
widths then add up to 4 x 33.25 um of SRAM, 6.08 um of wave-table column (its
four SRAMs stacked are 44.8 um high) and two channels of about 21 um, which is
181 um. About 19 um is left for halos and edge margins.

Every SIMD-side pin is on the south edge in the order of Archway-WLA Interface
Datasheet, section 10. The following table counts them.

========================== ===== =============
Group                      Pins  Edge share 
========================== ===== =============
Retire                         6   1.7 um
Launch                       161  46.2 um
Write control and credit      18   5.2 um
Write data                   512 146.9 um
Total                        697 200.0 um
========================== ===== =============

The average pitch is 0.29 um, six M5 tracks of 0.048 um a pin. Lane i lies in
register-file bank i mod 4, so the lanes of both channels interleave along the
edge, and each channel's 256 bits spread over its whole length. About 256
signals cross the middle of the south band horizontally, against 458 M4 tracks
and 343 M6 tracks in its 22 um. This reorder, beside the launch bus, is the
main routing risk of the partition. The north edge carries 185 pins (``wg_``,
``avail_``, ``done_``, clock, reset and scan).

7.3 Top level
-------------

The top level is a strip with the four partitions in a row along its south
edge. The following table derives its size.

====== ======= ===============================================================
Size   Value   Derivation
====== ======= ===============================================================
Width  840 um  4 partitions x 200 um + 3 channels x 10 um = 830 um, plus edge
               margins
Height 165 um  Buffer band 5 um + partitions 100 um + north band 55 um =
               160 um, plus edge margins
====== ======= ===============================================================

The north band holds the top's logic and its three SRAMs, with the dispatch and
register ports and the clock entry at the north edge near its centre. Its height
is set by the 46.8 um descriptor SRAM and its halos. The top's content,
1,650 um2 of cells (15,000 x 0.11 um2, planned) and 2,005 um2 of SRAM, fills
about 8% of the band, because the width of the strip comes from the
partitions. The assignment register of each partition sits above that
partition.

As built, the strip is 780.192 x 159.3 um: four partitions of 191.376 um
with channels of 4.32 um and margins of 0.864 um, and heights of 1.08 um
(margin), 5.4 um (buffer band), 96.66 um (partitions), 55.08 um (north band)
and 1.08 um (margin). The partition pitch of 195.696 um is a multiple of
0.432 um, so every copy's pins fall on the top's M5 tracks.

The band below the partitions holds one buffer for every SIMD-side pin, 2,788
buffers of 0.073 um2 (``BUFx2``), which fill about 5% of it. Each top-level
``simdK_`` pin is placed directly below the partition pin it serves. The
channels between partitions are at most 10 um wide. The partitions use M1 to
M6, so the top can cross them only on M7, which is vertical. Every horizontal
top-level connection therefore runs in the north band or in the buffer band.

8. Clocking
===========

Both clocks enter at ports and neither is divided (Archway-WLA Interface
Datasheet, section 2). ``core_clk`` is one eighth of the 7.2 Gb/s memory pin
rate. At each level the SRAM clock pins are balanced with the register clock
pins in one tree. Clock gates, synchronizers and reset synchronizers are
instantiated through ``wla_clock_gate``, ``wla_sync`` and ``wla_reset_sync``.

The only clock-domain crossing is in ``wla_csr`` at the top, between
``csr_clk`` and ``core_clk``. Accesses to core-domain registers and descriptor
commits cross by a four-phase level handshake through two-flop synchronizers,
with the data held stable (Archway-WLA Interface Datasheet, section 5.3). The
bits that act one by one, ``CTRL.DISP_EN`` and in the ECO revision the
launch-disable mask, cross as static bits, each through its own synchronizer.
Every crossing path, in either direction, is bounded by a maximum delay of one
``core_clk`` period with clock latency ignored, and its hold check is removed.
No crossing is a false path.

In the scan shift mode both clocks run at 10 ns and ``scan_en`` opens every
clock gate.

9. Reset
========

Each reset passes through a reset synchronizer in its own domain. Every other
register has a synchronous reset, so that every functional register can be a
scan flop, because the ASAP7 scan flops have no asynchronous reset. The top
registers its synchronized core reset once more before it reaches the
partitions, so the partitions leave reset one ``core_clk`` edge after the
top-level logic. No port can observe the extra edge, because no workgroup reaches a
partition until several cycles after the first dispatch, and a retire or credit
in that cycle finds nothing to act on.

A synchronized reset falls at any time, not at a clock edge. It may therefore
reach, through logic, only the resets of registers that it clears, or the D
input of a register that holds it for one cycle. The register port's core
access writes the descriptor memory and the read data register, which a core
reset keeps, and sets the acknowledge, which only the register-port reset
clears. The access therefore takes the core reset from ``core_run_q``, one
register after the synchronizer, so that all three see the same value of the
access at each edge. The reset-domain check of section 15 traces every
synchronized reset through the elaborated top level and fails on any other
endpoint.

Archway-WLA Interface Datasheet, section 2 gives what a reset of one domain
alone does at the ports. The following table adds the consequences inside each
unit.

============== ========================================== ======================
Unit           ``core_rst_n`` alone                       ``csr_rst_n`` alone
============== ========================================== ======================
wla_csr        CSR-side registers keep their values. The  CTRL and DESC_INDEX
               core side of the handshake restarts, with  reset. DESC_DATAk kept.
               the outcomes of Interface Datasheet,       An access in progress
               section 5.4 (finding R12).                 is abandoned.
wla_dispatch   Input register and queue pointers cleared  Not affected. The
               and queue contents discarded. Descriptors  core's copy of CTRL
               written before the reset stay valid. The   follows within three
               core's copy of CTRL is reloaded within     cycles, so
               three cycles.                              ``disp_ready`` falls.
wla_lds_alloc  Bitmap empty                               Not affected
wla_extent     Every tag free, live-wave counters zero    Not affected
wla_select     No assignment outstanding, ``eligible_q``  Not affected. In the
               clear, priority restarts at SIMD 0. The    ECO revision the mask
               ECO mask is reloaded within three cycles.  returns to 1111, every
                                                          SIMD fenced (finding
                                                          R17).
wla_vgpr_alloc Bitmap empty, nothing owed                 Not affected
wla_wave_table Every slot free, retire queue empty        Not affected
wla_id_gen     Generator idle                             Not affected
wla_staging    Both banks empty                           Not affected
wla_vrf_drain  Credit counter at its reset value          Not affected
============== ========================================== ======================

Queued and in-flight workgroups keep running through a register-port reset
alone. Software writes the configuration again after it. In the ECO revision
queued workgroups wait at the head until the launch-disable mask is written.

Every core reset also resets the four SIMDs, which drop their waves and rows
and send no retire or credit until the partitions are out of reset. A retire
from before the reset would otherwise free the slot and segments of a new wave
in the same place (finding R19).

10. Scan
========

Scan chains are built per clock domain. They are stitched by location
after global placement and stitched again after the clock tree in the
tree's order, each leaf's registers together and the later subtree
first, so that a link between two leaves captures on the earlier one. The
order of each clock is cut into chains of equal length. The
following table gives the chains of each level. The port numbering is in
Archway-WLA Interface Datasheet, section 9.

========= ============ ====== ===========================================
Level     Domain       Chains Notes
========= ============ ====== ===========================================
Partition ``core_clk`` 4      Partition logic
Top       ``core_clk`` 2      Top-level core logic
Top       ``csr_clk``  1      Register-port side of ``wla_csr``
Top       Partitions   16     Four chains of each partition, passed
                              straight through
========= ============ ====== ===========================================

Every functional register is a scan flop, the two-flop synchronizers included.
The reset synchronizers keep their asynchronous assertion and stay off the
chains. Chain lengths are balanced within each level and are taken from the scan
insertion report. The chain order is frozen
with the floorplan, and ECO flops join existing chains.

11. Power
=========

The partition's supply pins are on M6, and the top's M7 straps over the whole
strip reach them. The partition routes on M1 to M6 and the top on M1 to M7.

Both grids have M1 and M2 rails on every row and vertical M5 straps, with
horizontal M6 straps in the partition and vertical M7 straps over the whole
strip at the top. The rails are only 18 nm wide, so a cell's drop grows
quickly with its distance from the nearest M5 strap. The partition's M5 straps
stand 5.4 um apart, and the top's 2.7 um apart, because rows that end at an
SRAM's keep-out there lay up to 4.6 um from a strap and their clock buffers
held the top's worst drop in run ``top-route-3``. An SRAM takes its supply
through vias from the M5 straps that cross its M4 bars. The small SRAM
types (``fakeram_32x46`` in the partition, ``fakeram7_64x28`` at the top) get
straps of their own 1.08 um apart, since at the core pitch one strap of each
net crossed a 6 um wave-table SRAM and its 1 mW held the partition's worst
drop in run ``simd-route-2``.

The static IR-drop limit of 3% a rail is shared as 1.5% for the partition and
1.5% for the top, because the drops of the two levels add. A partition cell
sees the top's drop down to the partition's M6 pins plus the drop in the
partition grid from those pins. At the nominal 0.7 V each share is 10.5 mV.

Macro power is counted as 3 mW for each ``fakeram7_64x256`` or
``fakeram7_128x64`` and 1 mW for each smaller macro. The following table totals
it.

========================= ============================================ ========
Level                     Macros                                       Power
========================= ============================================ ========
Partition                 4 x fakeram7_64x256, 4 x fakeram_32x46       16 mW
Top level alone           fakeram7_64x256, fakeram7_128x64,             7 mW
                          fakeram7_64x28
Top with four partitions                                               71 mW
========================= ============================================ ========

Logic power is taken from the activity of the sustained workload. SLVT cells
are limited to 32% of the cells at each level.

12. Timing
==========

12.1 Corners
------------

The following table gives the analysis corners.

========== ============================== ====================================
Check      Corner                         Derate
========== ============================== ====================================
Setup      SS, 0.63 V, 100 C              5% OCV on cells and nets
Hold       SS, and FF (0.77 V, 0 C)       5% OCV on cells and nets
SRAMs      Typical view only (0.7 V,      10%, so figures that rest on it are
           25 C)                          estimates
========== ============================== ====================================

Clock uncertainty is 35 ps for setup and 10 ps for hold in every mode.

12.2 Port budgets
-----------------

A budget is the external share of the period, counted from the mean clock
arrival at the level's registers, and applies to input and output delays in
both modes. The top-level budgets are locked. The partition's are derived from
them, as the following table shows.

=================================== ========= ======= ======= ======================
Ports                               Level     Input   Output  Derivation
=================================== ========= ======= ======= ======================
``disp_``                           top       0.60 ns 0.60 ns Distributor across the
                                                              core
``csr_``                            top       1.6 ns  1.6 ns  On ``csr_clk``
``simdK_``                          top       0.45 ns 0.45 ns SIMD beside the south
                                                              edge
``lnc_``, ``vrf_``, ``ret_``        partition 0.50 ns 0.50 ns Top's 0.45 ns plus
                                                              about 50 ps for the
                                                              pass-through buffer
                                                              and wire (planned)
``wg_``, ``avail_``, ``done_``      partition 0.55 ns 0.55 ns Half the period on
                                                              each side of the
                                                              boundary
=================================== ========= ======= ======= ======================

A port register that is clocked away from the mean arrival spends the
difference out of its budget. The tree builder balances the gated subtrees
against the free tree only roughly, so after the partition's tree is built
its port registers are brought toward the mean of all its registers. A clock
gate whose port registers are more than 10 ps early on average gets a delay
stage ahead of its clock pin, which moves its whole subtree. A leaf of the
free tree whose port registers are more than 10 ps late is fed from one buffer
nearer the root, and an early one gets a delay stage. A second pass does the
same leaf by leaf, below the gates too. In the clock tree stage of run
``simd-route-3`` this took the port registers from 21.5 ps early and 35.5 ps
late to 10.3 ps early and 6.5 ps late, on estimated wires at SS.

The split of the SIMD-side budget holds only when the partition's registers and
the top's registers share one mean clock arrival. The top's clock tree must
therefore reach each partition's clock pin earlier than its own registers by the
partition's insertion delay (finding R11). The top's tree is built without the
partitions and SRAMs, and the SRAMs are then hung on its register tree. The
four partition clock pins get a tree of their own from the clock port, with a
buffer at each branch point halfway between the outer pins of its side, a
repeater at least every 100 um and a last buffer beside each pin, so that its
shape balances the four pins. Delay stages are then added one at a time ahead
of whichever tree is early, until the partitions' registers and the top's
registers are clocked within 8 ps, or as close as one stage allows. Each
stage stands beside the buffer that drives the net it splits, so that it
adds its own delay and no wire. In run ``clean-6`` a stage placed beside
the first load of that net doubled the 26 um wire ahead of the top's
register tree, and moved the top's registers 36 ps for a stage whose
buffers measured 21.3 ps. Both
sides are counted as the port budgets count them, as the mean over the
registers of each register's early and late arrival. The partitions' side is
the mean latency of their clock pins plus the partition's mean register
latency, which the partition's views stage writes beside its timing models.

The estimate moves as the tree's buffers are legalized, and it is
optimistic against extraction. In run ``top-route-5`` the estimate right
after the balance gave the top's registers 534 ps and the partitions'
524 ps; after legalization the same tree measured 470 and 508 ps, and once
routed and extracted 431 and 504 ps. Hold repair at the tree stage then
worked on partitions clocked 38 ps late and put hold buffers on their input
paths that the final balance made needless, and setup at SS failed by 23 ps
on the retire inputs. The gap is therefore measured at each point below,
with the same counting, and closed each time by as many delay stages as it takes,
taken from the mean delay of the stages already in the chain:

=========================== =============================== =================
Where                       Wires                           Closed to
=========================== =============================== =================
Level clock script          estimate, unlegalized           8 ps at SS
Tree stage, before repair   estimate, legalized             8 ps at SS
Each finishing round        extraction of the routed level  8 ps at SS, FF too
=========================== =============================== =================

The partitions' tree runs on long wires from one repeater to the next,
whose delay changes less from SS to FF than that of the top's chain of
delay stages and buffers. A balance at SS alone therefore leaves the
partitions' registers later than the top's at FF, which costs hold on
every path into a partition. In run ``clean-11`` the second finishing
round added a stage ahead of the partitions for a gap of -12 ps at SS,
and left them 9.6 ps after the top's registers at SS and 18.0 ps after
them at FF; ``u_simd1``, whose pin came 17 ps after the mean of the four
pins, was then 32.5 ps late at FF, and hold into it failed. A finishing
round, on extracted wires, balances where the gap at SS is over 8 ps; it
then takes the gap at SS and at FF and adds the count of stages, ahead of
either tree, for which the larger of the two gaps is smallest, no stage
where none makes it smaller. The balances before routing take the gap at
SS alone. The figures of each build are in its run record.

Where the last balance leaves setup failing at SS, the finishing stage
repairs setup after hold.

The top reads each partition as its timing model, and the model of the fast
corner read hold more optimistically than the partition's netlist: in run
``clean-3`` it gave 10.0 ps from ``u_simd0``'s ``avail_run[4]`` into
``u_select/avail_run_q[4]_reg``, where flat timing of both netlists gave
-0.6 ps. The top's hold repair therefore gives the registers that capture
from a partition output, 84 of them, a hold uncertainty of 22 ps, the
constraints' 10 ps and 12 ps more. This holds in the flow's sessions only;
sign-off reads the constraints as written. Those paths keep over 200 ps of
setup at SS. In run ``clean-4`` the same path kept 41.3 ps in the flow's
final timing, and flat timing gave the worst path from a partition output
19.7 ps of hold at FF.

The timing models are written with no driver on the clock port or on the
inputs. ``write_timing_model`` counts an input's driver into that input's
setup and hold arcs, and the top then times the real driver of the pin as
well. With the budget's BUFx2 on every input, the fast model of run
``clean-7`` read hold 12.6 ps more optimistically on ``wg_data[87]`` and
17.4 ps on ``ret_slot[1]`` than the same model without it, and flat timing
failed hold at FF by 8.2 ps on the first (record Runs clean-6 and
clean-7, section 4). Without the drivers, the model's hold arc on
``wg_data[87]`` lies 2.0 ps under what flat timing requires, and on
``ret_slot[1]``, which it sees with no input slew, 7.9 ps over. The top's
hold repair therefore gives the partitions' clock pins a hold uncertainty
of 15 ps, the constraints' 10 ps and 5 ps more, in the flow's sessions
only, which covers the first figure and the 2.5 ps by which the top's
second finishing round left hold under its target in that run.

The slow model takes each input's setup as one figure, with no slew at
the pin and without the derates on the paths inside the partition, so the
top reads the paths into a partition better than flat timing of both
netlists does. In run ``clean-10`` flat timing read setup 47.6 to 48.3 ps
below the top's own figure on the four ``ret_slot[1]`` inputs, whose pins
carry 13.5 fF of the partition's wire and were driven by BUFx2 hold buffers
at 110 ps of slew, and flat setup failed by 19.7 ps on ``u_simd2``'s; on
``ret_slot[0]`` the gap was 33.7 ps. The flow's own extraction read
``u_simd3``'s 3.1 ps better than sign-off, 51.2 ps above flat timing. The
top's flow therefore gives the partitions' clock pins a setup uncertainty
of 100 ps, the constraints' 35 ps and 65 ps more, in every session of the
tree, route and finishing stages and of the ECO scripts, after each
reading of the constraints. The 14 ps above that gap are for the last
clock balance, which moved the top's registers 30 ps later against the
partitions' in the first finishing round of that run, after the route
stage's repairs. Sign-off reads the constraints as written. In that run
only the ``ret_slot`` inputs had less than 80 ps of setup at the top.

Balancing the top's leaf buffers against the latest register of the
partition's view, as in run ``top-route-4``, left the partitions' registers
75 to 85 ps after the top's once extracted.

Hold into a partition's input is repaired at the top, against the fast
model's hold arc and the partitions' clock at FF. The top's hold repair
(``repair_timing -hold``) left some of those paths alone: in run
``clean-11`` it put no buffer on the path from the port
``simd1_ret_slot[1]`` through its input buffer to ``u_simd1``'s pin,
which kept -24.1 ps of hold at FF in the flow and 88.5 ps of setup at SS
under the 100 ps uncertainty above. After that repair, each finishing
round therefore mends every partition input pin that is still under the
hold target with BUFx2 buffers, one at a time and at most four, while
setup at the pin keeps 10 ps under the 100 ps uncertainty. A pin that an
input buffer drives alone from its port gets the first buffer ahead of
the input buffer, where it loads one buffer pin and the input buffer
keeps driving the partition's pin; any other pin gets its buffers beside
the driver of its net. A buffer that would leave setup under its margin
is taken out again. Both modes are mended, each with ``scan_en`` held.

A leaf of the top's tree whose registers and buffer spread over more than
60 um is mended, since such leaves broke the 60 ps clock-pin slew limit at
TT. Its buffer moves to the middle of its registers where they lie close
together, and otherwise the leaf is split at the widest gap between them.

A flop that the tree builder clocked from a branch net, more than 20 um
from the branch's buffer, gets a copy of the nearest leaf buffer of its
own, beside it, in the finishing rounds. Where that leaf buffer lies more
than 60 um from the flop, the copy is fed by a buffer beside the leaf
buffer and repeaters at most 60 um apart, so that the branch net takes
one more pin and no long wire. In run ``clean-11`` four spare flops of
the top were hung 111 to 141 um from their leaf buffers on the branch
nets themselves: the copies' inputs slewed at up to 381.8 ps against
320 ps, and a wire buffer that repair then put on one of those nets
clocked ``u_lds_alloc/free_map_q[253]_reg`` 66.2 ps after the mean of the
port registers, against the 55.6 ps that port skew allows.

12.3 Hold repair targets
------------------------

Sign-off requires hold slack of at least 0 at FF with 10 ps of hold
uncertainty. A repair target above that covers only what can still move
the slack between the repair and sign-off, because every buffer placed
for a margin stays. The following table gives the targets of both levels
and what each covers.

=================== ================= ======= ==========================================
Stage               Wires             Target  Covers
=================== ================= ======= ==========================================
Tree stage          placement         0 ps    Misses only, since routing moves them
Route stage         global route      5 ps    As the finishing rounds, to spare them work
Finishing rounds    extraction        5 ps    Timer against sign-off (under 1 ps),
                                              an ECO's rerouting (0.5 ps), flat timing
                                              inside a partition (1.2 to 2.2 ps better
                                              than the partition alone)
=================== ================= ======= ==========================================

The figures in the last row come from runs ``clean-5`` and ``clean-7``
(hold inside a partition +5.3 ps flat against +4.1 ps alone). A second
finishing round repairs again on the extraction of the first round's
routing when hold is more than 2 ps under the target or a slew lies
within 3% of its limit. At the top, paths from a partition output keep
22 ps of hold uncertainty in the flow and paths into a partition input
15 ps, against the constraints' 10 ps, since the top reads those paths
through the partition's timing model, and partition inputs that the
repair leaves under the target are mended by buffers of their own
(section 12.2).

13. ECO Provisions
==================

An ECO adds at most 150 cells a level and moves under 1% of the placed cells
of its start database, the base revision's routed database of the same
level. The routed databases of run ``clean-13`` hold 18,117 placed cells in
the partition and 30,473 in the top, so an ECO may move at most 181 and 304
cells, the goals on ``cells_moved`` of the two ECO sign-off configurations.
New flops join existing clock leaves and scan chains. Two registers give the ECOs a few named nets to
change, as the following table lists.

================= ============== ===== =========================================
Register          Module         Width ECO
================= ============== ===== =========================================
``start_legal_q`` wla_vgpr_alloc 64    Bank-group mask on the legal start
                                       positions
``eligible_q``    wla_select     4     Launch-disable mask on the eligible SIMDs
================= ============== ===== =========================================

Synthesis keeps the module hierarchy and both registers by name. Without them
the start candidates dissolve into the loop, and copying the fan-in of the
changed register would bring about 3,000 cells of ``wla_vgpr_alloc`` (finding
R6).

13.1 Spare cells
----------------

Spare cells are placed at both levels after global placement, for a later
metal-only change. They carry no function. Each group is one tie cell that
holds every spare input low, ten gates and one scan flop, all in the first Vt
of the flow (LVT). The following table gives the mix of a group.

============ ===== =========================================================
Cell         Count Use
============ ===== =========================================================
``NAND2x1``  2     Any function, with the inverters
``NOR2x1``   2     Any function, with the inverters
``INVx1``    2     Inversion, polarity of a mask bit
``AOI22x1``  1     Two-input selection, inverted
``OAI21x1``  1     Gated enable, inverted
``XOR2x1``   1     Comparison of one bit
``BUFx2``    1     Repeater or hold delay
``SDFHx1``   1     Register or synchronizer stage
``TIELOx1``  1     Ties the group's inputs
============ ===== =========================================================

The gates keep the dont_touch attribute, so that repair neither sizes nor
removes them. The flop is clocked like any register of its domain, so that a
change needs no new clock wiring, and it is on no scan chain until a change
stitches it in. The following table gives where the groups lie.

========= ====== ===== ======================================================
Level     Groups Cells Placement
========= ====== ===== ======================================================
Partition 16     192   Six along ``wla_vgpr_alloc``, whose register loop the
                       bank-group change touches, and ten on a grid of 5 x 2
                       over the placed cells
Top       16     192   Four along ``wla_select``, four along ``wla_csr`` (two
                       clocked by ``csr_clk``), and eight on a grid of 4 x 2
                       over the placed cells
========= ====== ===== ======================================================

A group along a module sits at the centroid of one of equal stripes of that
module's cells, taken by x. Each level thus holds 160 gates and 16 flops, 176
cells against the 150 that an ECO may add at one level.

13.2 Margins for the ECOs
-------------------------

The ECOs add cells and reroute nets inside a grid, a clock tree and a scan
order that stay as the base revision built them. Each ECO must leave every
figure below within its limit, so the margin of the base revision is what
the ECOs get. The following table gives the margins at sign-off of release
1.0 (run ``clean-4``; run ``clean-5`` gave the same figures) and of release
1.1 (run ``clean-9``).

======================================= ================ ============== ============== ===========
Figure                                  Limit            Release 1.0    Release 1.1    Margin, 1.1
======================================= ================ ============== ============== ===========
Partition setup slack, SS               >= 0             +84.8 ps       +90.2 ps       90.2 ps
Partition hold slack, FF                >= 0             +11.6 ps       +4.1 ps        4.1 ps
Partition port registers from the mean  55.6 ps          18.0 ps        29.3 ps        26.3 ps
Partition clock-pin slew, TT            60 ps            28.8 ps        31.8 ps        28.2 ps
Partition static IR drop, worst rail    1.5%             0.77% (VSS)    0.76% (VSS)    0.74 points
Top setup slack, SS                     >= 0             +23.0 ps       +58.7 ps       58.7 ps
Top hold slack, FF                      >= 0             +6.7 ps        +5.2 ps        5.2 ps
Top port registers from the mean        55.6 ps          15.3 ps        43.9 ps        11.7 ps
Top worst slew                          320 ps           319.9 ps       246.4 ps       73.6 ps
Top static IR drop, worst rail          1.5%             0.98% (VSS)    0.91% (VSS)    0.59 points
Both levels' IR drop, worst rail        3%               1.75% (VSS)    1.67% (VSS)    1.33 points
Flat timing, setup at SS                >= 0             +5.0 ps        +27.2 ps       27.2 ps
Flat timing, hold at FF                 >= 0             +6.7 ps        +5.2 ps        5.2 ps
======================================= ================ ============== ============== ===========

The 150 cells of an ECO draw well under 1% of a level's power, so the drop
margins hold.

The three thin margins of release 1.0 were each taken at their cause in
release 1.1 (section 12.3):

- The top's worst slew, 319.9 ps at the far end of the 160 um net
  ``work_waves[0]``, came from the last detailed route of a top whose
  finishing stage repaired on estimated parasitics. Release 1.1 repairs
  in a second round on the extraction of the first round's routing, and
  the worst slew is 246.4 ps, at ``u_select/_1086_/Y``.
- Flat setup at SS, +5.0 ps on the retire inputs of SIMD 2, was spent by
  three hold buffers and the input buffer between ``simd2_ret_slot[1]``
  and the partition pin, put in by the top's repair to 25 ps above the
  uncertainty. Release 1.1 repairs to 5 ps on routed wires; with the 15
  ps of hold uncertainty that the top's flow gives paths into the
  partitions (section 12.2) the retire inputs still take hold buffers,
  and flat setup is +27.2 ps, still on a retire input
  (``simd0_ret_slot[1]``).
- The top's hold at FF, +6.7 ps, was what the repair to 25 ps above the
  uncertainty left after a last clock balance on estimated parasitics.
  Release 1.1 repairs to 5 ps on routed wires, so the top's hold at FF,
  +5.2 ps (``u_dispatch/work_flags[9]_reg`` to
  ``u_select/wg_data[293]_reg``), is that target, not a remainder. The
  partition's is 4.1 ps, 0.9 ps short of the target, because its second
  finishing round repairs five buffers whose nets carry estimated
  parasitics. An ECO path that lands on these registers needs its own
  hold repair, which the ECO scripts give every changed D input and scan
  link (section 14.3.5). In the ECO revision the top's least hold is
  +3.3 ps, on the input ``csr_wdata[19]`` to ``u_csr/write_data_q[19]_reg``,
  which the flow's hold repair also left at its target (+5.1 ps in
  ``core_clk``).

Release 1.1 gives up margin in two figures. The top's port registers lie
43.9 ps from the mean clock arrival at SS (``u_lds_alloc/legal_q[28]_reg``),
against 15.3 ps in release 1.0, and 11.7 ps remain; the cause of the
change was not measured. An ECO flop takes the clock leaf of its
neighbour (section 14.3.5) and so does not move this figure. The paths
from the partitions' outputs keep +8.0 ps of flat hold at FF, against
+19.7 ps in release 1.0, with the partitions' registers 13 to 17 ps after
the top's at FF; the cause of that change was not measured either.

14. Late Changes
================

Both changes arrive after netlist freeze and are planned work. Each is a script
on the frozen routed database. Its RTL change is kept as a patch applied to a
copy, and the result is proved equivalent to the changed RTL and signed off
again. Floorplan, clock tree and scan order stay frozen.

14.1 Bank-group rule
--------------------

In the partition, a run of eight or more segments may not cross a 16-segment
boundary. The mask is applied to ``start_legal_q`` inside the two-cycle loop,
so that for S of 8 or more a start s stays legal only when (s mod 16) + S is at
most 16. The change awaits approval of the SIMD's bank-conflict fix.

Under the rule a 16-segment group holds 16/S waves, rounded down, for S from 8
to 16. The following table gives what an empty SIMD can hold.

========= =============== ===============
S         Waves a group   Waves a SIMD
========= =============== ===============
8         2               8
9 to 16   1               4
Over 16   0               0
========= =============== ===============

A workgroup with more waves than that, or with S over 16, can never run. The
base check passes some of them (S = 10 and W = 6 gives W x S = 60), so the ECO
revision drops them under a new cause, ``bank_group``, which counts in
``DROP_COUNT`` and sets ``DROP_CAUSE`` bit 5 (finding R5). The largest free run
no longer proves that admitted waves fit, so a partition of the ECO revision
admits waves of 8 or more segments only against its wholly free groups, which
it counts itself. Section 14.3 gives the design as settled after its review
(findings R21 to R26).

14.2 Launch-disable mask
------------------------

At the top, a 4-bit register-port field removes fenced SIMDs from selection,
for SIMD harvesting in the next stepping. The field is ``FENCE``, bits 3:0 of
the register ``LAUNCH_MASK`` at address 0x04. It crosses into the core as
static bits, each through a separate synchronizer, and masks the D input of
``eligible_q``. After a core reset alone the core sees the mask again before
``disp_ready`` rises (finding R7).

The mask and its four core-side synchronizers reset to 1111, every SIMD
fenced. After a register-port reset alone the core therefore selects no SIMD
until software has written the mask again, and a fenced SIMD stays fenced
while the bits cross one by one, because each bit can only turn from enabled
to fenced. A reset value of 0000 would open a fenced SIMD within three cycles,
and a global enable would not close the gap, because a mask bit can clear one
cycle before the enable does (findings R13 and R17). The port behaviour is
given in Archway-WLA Interface Datasheet, section 5.6.

14.3 ECO Design
---------------

Both ECOs leave every rule of the base revision in place. In the bank-group
ECO a wave of fewer than 8 segments (a small wave) is placed and admitted as
in the base revision, and a wave of 8 to 16 segments (a large wave) follows
the rule of section 14.1. Neither ECO adds a port at either level, so the
partition's abstract and pin order and the top's placed partition instances
stay as they are (section 14.3.6).

14.3.1 Bank-group drop check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A workgroup can never run under the rule when S is over 16, because it has no
legal start, or when S is 9 to 16 and W is over 4, because a group takes only
one such wave. For S = 8 a SIMD holds 8 waves, which the base check of W x S
already enforces. The ECO revision therefore adds one drop cause,
``bank_group``, set when S > 16, or when S > 8 and W > 4.

The check sits with the base checks in ``wla_desc_check``, which ``wla_csr``
evaluates when ``DESC_DATA2`` is written, since W and S are both in that word.
Its result is stored as descriptor bit 116, next to the other causes in bits
115:111. ``wla_dispatch`` reads it with the descriptor and registers it at
edge 2 of section 3, in ``work_cause_q`` and ``work_drop_q``, and the
workgroup is dropped in the next cycle like any other. At edge 3 ``DROP_COUNT``
counts it and ``DROP_CAUSE`` bit 5 is set. The workgroup takes no tag, no LDS
and no SIMD. The check adds only one input to the core's drop decision and
runs once for each descriptor rather than for each workgroup. In the
partition it would come too late, because an assignment has no way back, and
in ``wla_select`` it would lengthen the descriptor read that feeds
``eligible_q``.

For example, S = 10 and W = 6 gives W x S = 60, which the base check passes,
and ``bank_group`` is set because S > 8 and W > 4. Every workgroup of that
descriptor is dropped and counted once, and ``DROP_CAUSE`` reads 0x20. With S
= 20 and W = 4, W x S is 80, so the workgroup sets bits 3 and 5 and is still
counted once.

14.3.2 Admission under the rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A large wave cannot use the part of a free run that lies across a group
boundary, so the largest free run no longer proves that W waves fit. The
following table gives three cases in which a figure admits a workgroup that
then never gets all its waves placed. Cases 1 and 2 pass the base figures,
and case 3 passes a count of wholly free groups taken while a small wave is
owed. In each case the listed segments are the only free ones.

==== ======================= ============================ =====================
Case Free segments and owed  Workgroup and the figure     Placement under the
     waves                   that admits it               rule
==== ======================= ============================ =====================
1    4 to 23, none owed      W = 2, S = 10 against a run  The first wave takes
                             of 20                        4 to 13, and 14 to 23
                                                          crosses segment 16.
2    10 to 41, one wave of   W = 3, S = 7 against         The owed wave takes
     S = 9 owed              32 - 9 = 23                  16 to 24, which
                                                          leaves runs of 6 and
                                                          17, and the third
                                                          wave of 7 finds none.
3    15 to 31, one wave of   W = 1, S = 16 against the    The owed wave takes
     S = 2 owed              wholly free group 16 to 31   15 and 16, and no
                                                          group is whole.
==== ======================= ============================ =====================

The ECO revision keeps the guarantee of section 6.4 with three rules.

* A large workgroup is admitted only by a partition that owes no wave, and
  only when its wholly free groups F are at least D, where D = ceil(W / 2) for
  S = 8 and D = W for S from 9 to 16.
* While a large wave is owed, the partition takes no other workgroup.
* A small workgroup is admitted against the net largest run, as in the base
  revision.

Small and large waves are thus never owed at the same time. When large waves
are owed, they all belong to one workgroup, and nothing else is placed until
they are. A large wave lies inside one group, because a legal start s has
(s mod 16) + S of at most 16. Let C be the number of waves of the owed S that
the bitmap can still hold, counting each group whose longest free run is at
least S once, and for S = 8 a wholly free group twice. C is at least F for S
from 9 to 16 and at least 2F for S = 8, so admission leaves C at least W.
Each placement lowers C by exactly one. A group cannot take two waves of 9 or
more, a wave of 8 placed in a wholly free group goes to its start and leaves
the other half, and a group with a run of only 8 to 15 cannot take a second
wave. A release only adds free segments and never lowers C. C therefore stays
at least the number of owed waves, and each of them finds a legal start. With
only small waves owed, the rule takes no part in their placement and the
argument of section 6.4 holds as it stands, with resident large waves counted
as used segments.

The partition applies the first rule itself, and the top's selection is not
changed. The top selects every workgroup on ``avail_slots`` and ``avail_run``
as in the base revision (section 6.3). A large workgroup that arrives at a
partition is held there, without ``wg_admit``, until the partition owes
nothing and has at least D wholly free groups, and it is then admitted. The
top sends that partition nothing else meanwhile, because the assignment stays
outstanding until ``wg_admit``. The second rule is kept by the published run,
which reads 0 while a large wave is owed, so the top selects no workgroup for
that partition until the wave is placed. A small workgroup is therefore
selected only on a snapshot in which no large wave is owed, and as in section
6.4 neither an allocation of small waves nor a release lowers the net run
before it arrives. Small workgroups are still admitted on arrival.

The ECO revision gives up one property of the base revision. A large
workgroup is no longer admitted on arrival, and it waits for retires when its
partition's free segments lie in fewer than D whole groups. It holds its tag
and its LDS meanwhile, and its partition takes no other workgroup, while the
other three partitions go on. The wait always ends. The partition receives
nothing new, its owed waves are placed by the loop, and every resident wave
retires, so at the latest the partition empties, and an empty partition has
F = 4, which is at least every D. The retires that end the wait need no tag,
LDS or assignment, so no other wait can hold them up. An admitted workgroup
waits only for the loop, as in section 6.4. Because a group takes only one
wave of 9 to 16 segments, a partition holds at most four such waves, and this
bounds the rate of large workgroups (section 4.2).

In case 1 the top selects the partition on its run of 20, and the partition
holds the workgroup until two groups are wholly free, although one wave of 10
would fit at segment 4. In case 2 the partition publishes a run of 0 while
the wave of 9 is owed, and after that wave is placed the run is 17, so the
workgroup is not selected. In case 3 the published run is 17 - 2 = 15, so a
workgroup of W = 1 and S = 16 is not selected, and one of S = 12 is held
until the wave of 2 is placed and a retire makes a group whole. The rules are
conservative, because a large workgroup counts only wholly free groups and
waits for a partition that owes nothing. They cost launch time and leave
every result unchanged.

The first design of this ECO published F on a new 3-bit partition output,
``avail_groups``, and let the top check F against D. It was dropped for the
hold, because the partition's pins on its edge are part of the frozen
floorplan, and because the top's routed database places four instances of the
base partition, whose master cannot be swapped for one with more terminals
(finding R21). The new pins would also have needed exceptions in the ``[frozen]`` checks of
both levels, a constraint and a buffer for each, and a new hand-off pin
order. The hold needs no pin and leaves the top's selection as it is.
``avail_run`` and ``wg_admit`` change only in value and in when ``wg_admit``
comes, which the top's outstanding flag already allows, and both still leave
the partition from their base output registers, so the timing at the
boundary is unchanged. The hold has two costs. The top may send a large workgroup to a partition whose registers
lie in too few whole groups while another partition could take it, and a
held workgroup blocks its own partition. With ``avail_groups`` the workgroup
would instead have waited at the head of the top's queue, which blocks all
four partitions. Storing W x S as 0 for large workgroups would let the top
send one while another is still owed and so restore the rate of section 4.2,
but the top would then choose a partition for a large workgroup on its slots
alone, so W x S is kept.

14.3.3 Partition changes
~~~~~~~~~~~~~~~~~~~~~~~~

The bank-group ECO adds no port. The following table gives the published
figures of the ECO revision. As in the base revision, both read 0 while the
admission queue is full and after a core reset until edge 8 of the release of
``core_rst_n`` (Archway-WLA Interface Datasheet, section 6.4).

================ ==============================================================
Figure           ECO revision
================ ==============================================================
``avail_slots``  As in the base revision
``avail_run``    As in the base revision, and 0 while a large wave is owed
================ ==============================================================

The hold is in ``wla_wg_queue``. The base queue sets ``admit_add_q`` and the
entry's ready bit (``entry_ready_q``) one edge after an assignment arrives
(``arrive_q``). In the ECO revision this happens at that edge only for a small
workgroup or when the group check passes. Otherwise the new flag
``admit_hold_q`` is set, and the check is repeated in every cycle until it
passes. A held entry is thus neither counted in the owed figures nor
searched. ``arrive_entry_q``, which the base queue loads with ``tail_q`` in
every cycle, is loaded only with ``wg_valid``, so that it keeps pointing at
the held entry and the admission figures (``admit_waves_q``, ``admit_segs_q``)
keep its values. The top sends nothing while an assignment is held, so no
entry arrives behind it.

The group check compares D, decoded from the arriving entry's W and S, with F,
the sum of bit 4 of the four stage 1 registers ``chunk_longest_q``, which is
set only for a wholly free group. It also needs ``stage_owed_q[0]`` to be 0.
Both come from the stage 1 snapshot of one edge, so F always belongs to a
bitmap with nothing owed. No wave can be allocated between that snapshot and
the admission, because the held workgroup is the only one that could be, and
releases only raise F. A segment released by a retire reaches the check one
cycle after it reaches the search.

To clear ``avail_run`` while a large wave is owed, the new flop
``owed_large_q`` in ``wla_vgpr_alloc`` is set at the edge at which
``admit_add`` loads a large workgroup's segments into ``owed_segs_q``, and it
is cleared at the edge at which ``owed_segs_q`` reaches 0. The class comes
from ``admit_large_q``, which ``wla_wg_queue`` registers beside
``admit_add_q``. While ``owed_large_q`` is set, bit 6 of the owed figure is
set as it enters ``stage_owed_q[0]``. The owed figure then reads at least 64,
which no run exceeds. The flag depends only on the admission and the owed
count, and not on which entry is at the head of ``wla_wg_queue`` (finding
R22).

The bank-group mask is an AND on the D input of ``start_legal_q``. It is
decoded from ``head_size_log`` and ``head_size_offset``, the size class and
offset of the head entry from which the legal-start vector is formed in the
same cycle, so the mask and the vector always belong to one search. A start
at offset j of its group stays legal when S is below 8 or j + S is at most 16.
Offset 0 needs no gate, because S over 16 never reaches a partition. Group 3
needs none either, because the zero fill of the search already keeps s + S at
most 64, which there is the same rule. The mask is thus 45 gates, on offsets
1 to 15 of groups 0 to 2.

For example, SIMD 0 holds one wave of 8 segments at segment 0 and owes
nothing, so it publishes ``avail_run`` = 56 and has F = 3. A workgroup of
W = 5 and S = 8 (D = 3, W x S = 40) is selected and admitted on arrival, and
the snapshot that carries its ``wg_admit`` shows ``avail_run`` = 0. Its waves
take segments 8, 16, 24, 32 and 40, and once the last is placed the partition
publishes ``avail_run`` = 16. If a workgroup of W = 4 and S = 12 (D = 4,
W x S = 48) comes instead, the top selects SIMD 0 on its run of 56, and the
partition holds the workgroup until the wave at segment 0 retires. Its waves
then take segments 0, 16, 32 and 48.

At the top the bank-group ECO changes only the drop check of section 14.3.1,
in ``wla_desc_check``, ``wla_csr`` and ``wla_dispatch``. ``wla_select`` is
changed only by the launch-disable ECO.

14.3.4 Launch-disable mask
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask is the field ``FENCE``, bits 3:0 of ``LAUNCH_MASK`` at address 0x04,
held in the register-port domain in ``fence_q`` next to ``CTRL``. It resets to
1111 with ``csr_rst_n`` and is read and written like ``CTRL``. Each bit
crosses through its own ``wla_sync``, whose two flops reset to 1 with the core
reset (parameter ``RESET_VALUE``), next to the synchronizer of
``CTRL.DISP_EN``. In ``wla_select`` the synchronized bits clear the D input of
``eligible_q``, so a fenced SIMD never becomes eligible and a newly fenced one
leaves ``eligible_q`` at the next edge. The commit reads ``eligible_q`` and is
not changed, so its path to the assignment clock gates, with 47 ps of setup
slack at SS, keeps its timing. A write reaches the selection within four
``core_clk`` cycles, up to three in the synchronizer and one in
``eligible_q``.

The following table gives what each reset alone does to the mask.

================ =============== ============================== ========================
Event            ``LAUNCH_MASK`` Core-side synchronizers        Selection
================ =============== ============================== ========================
``csr_rst_n``    Returns to 1111 Follow to 1111 within three    No SIMD is selected until
alone                            cycles. Each bit turns only    software writes the mask.
                                 from enabled to fenced, so a   Queued workgroups wait at
                                 fenced SIMD never opens.       the head, and assigned
                                                                ones run on (findings R13
                                                                and R17).
``core_rst_n``   Keeps its value Read 1111 during the reset and The first workgroup after
alone                            the register's value two edges the reset sees the current
                                 after the core leaves it, at   mask (finding R7).
                                 the same edge as
                                 ``CTRL.DISP_EN``, one edge
                                 before ``disp_ready`` can
                                 rise.
================ =============== ============================== ========================

14.3.5 Cells, flops and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the estimated cells that each ECO adds at each
level, against 150. The delta is the added logic alone, written as a module
around the kept registers and synthesized with the settings of
``flow/synth.tcl``, but with ABC mapping for area. The ECO's gates sit on
paths with at least 200 ps of slack, and the script's delay mapping builds
each AND of the mask from two inverters and a NOR, which gives 198 cells at
the partition. The script buffers every output for a 3.9 fF load, so 12 of
the partition's 138 cells are buffers that a flop input does not need. The
resynthesized figure is the difference in cells when the changed modules of
both revisions are synthesized whole with ``flow/synth.tcl`` as it stands.
Because Yosys restructures the modules, it moves by tens of cells either way
(``wla_dispatch`` came out 22 cells smaller with 2 more flops). Both figures
are estimates, and the ECO script's own count decides.

============== ========= ===== ===== ============= ============================
ECO            Level     Flops Delta Resynthesized Modules changed
============== ========= ===== ===== ============= ============================
Bank-group     Partition 3     138   +105          ``wla_wg_queue``,
                                                   ``wla_vgpr_alloc``
Bank-group     Top       3     19    -2            ``wla_desc_check``,
                                                   ``wla_csr``,
                                                   ``wla_dispatch``
Launch-disable Partition 0     0     0             None
Launch-disable Top       12    50    +106          ``wla_csr``, ``wla_select``
============== ========= ===== ===== ============= ============================

The partition's figure leaves little margin. The spare cells of section 13.1
along ``wla_vgpr_alloc`` can take part of the mask, and a spare cell that is
used is not an added cell.

The following table lists the registers and nets that each ECO changes. Every
other register keeps its name and its connections.

============== ================================================================
ECO            Registers and nets
============== ================================================================
Bank-group,    D inputs of ``start_legal_q[47:0]`` except offset 0 of each
partition      group and of ``stage_owed_q[0][6]`` in ``wla_vgpr_alloc``, D
               inputs of ``admit_add_q`` and ``arrive_entry_q`` and the set
               term of ``entry_ready_q`` in ``wla_wg_queue``, and the new
               registers ``admit_hold_q``, ``admit_large_q`` and
               ``owed_large_q``. The gates read ``head_size_log``,
               ``head_size_offset``, the arriving entry's W and S (the
               multiplexer ahead of ``admit_waves_q``), bit 4 of
               ``chunk_longest_q``, ``stage_owed_q[0]``, ``owed_segs_q`` and
               its next value, and ``admit_add``.
Bank-group,    Write data bit 116 of the descriptor SRAM, which moves from
top            ``DESC_DATA3`` bit 20 to the new register ``desc_cause_q[5]``,
               the D input of ``work_drop_q``, and bit 5 of ``work_cause_q``
               and of ``DROP_CAUSE`` with its read data and clear
Launch-disable Register-port write decode and read data, the new registers
               ``fence_q`` and ``g_fence_sync``, and the D input of
               ``eligible_q``
============== ================================================================

Synthesis names each flop after the net it drives, so some registers carry
other names in the netlists. ``wave_segments_q`` and ``desc_cause_q`` are
``u_csr/desc_data[115:104]``, ``drop_cause_q`` is ``u_dispatch/drop_cause``,
``admit_add_q`` and ``admit_waves_q`` are ``u_wg_queue/admit_add`` and
``u_wg_queue/admit_waves``, and the partition's ``avail_run_q`` is
``u_vgpr_alloc/avail_run``, each with the suffix ``_reg``.

An array written one element at a time (``live_q`` of ``wla_extent``,
``chunk_prefix_q``, ``chunk_suffix_q`` and ``stage_owed_q`` of
``wla_vgpr_alloc``) is merged by synthesis into words of several elements,
each flop first named after its wide word: bit 0 of element 32 of
``live_q`` came out as ``live_q[1][0]_reg``, which is the RTL name of
element 1. As its last step, synthesis renames the flops and nets of an
array that spans more than one wide word after their elements
(``live_q[32][0]_reg``) in the written netlist, so that no flop carries
another register's name. In the first wide word, the bits past an
element's width name no register of the RTL, and the arrays of
``wla_vgpr_alloc`` lie in one word each, so they keep their names: any
change of names moves the layout, and the partition, renamed in a trial,
came out 37 um2 larger with the same gates. The netlists are otherwise
unchanged by this, line for line.

The changed endpoints have room at SS in the base revision's routed
databases, with their extracted parasitics. ``start_legal_q`` has 221 ps of
setup slack for one AND. ``admit_add_q`` has 773 ps, and ``admit_waves_q``,
whose path through the entry multiplexer the group check extends by a decode,
a 3-bit compare and two gates, has 689 ps. ``entry_ready_q`` has 361 ps on
its existing clear path, ``stage_owed_q`` 826 ps, the top's ``work_cause_q``
769 ps and ``drop_cause_q`` 513 ps, and ``eligible_q`` 289 ps for the one AND
of the launch-disable mask.

Every new flop is a scan flop on ``core_clk`` or ``csr_clk`` and joins the
clock leaf and scan chain of the named neighbour, as the following table
gives. A synchronizer's first stage is stitched just ahead of its second, as
at the flow's own stitching.

============== ========= ========================= ===== ======================= =====
ECO            Level     Register                  Flops Clock leaf of           Chain
============== ========= ========================= ===== ======================= =====
Bank-group     Partition ``admit_hold_q``,         2     ``admit_add_q``         0
                         ``admit_large_q``
Bank-group     Partition ``owed_large_q``          1     ``owed_segs_q``         1
Bank-group     Top       ``desc_cause_q[5]``       1     ``wave_segments_q``     18
                         (descriptor bit 116)            (``csr_clk``, word 2
                                                         gate)
Bank-group     Top       ``work_cause_q[5]``       1     ``work_cause_q``        16
                                                         (``work_clk`` gate)
Bank-group     Top       ``DROP_CAUSE`` bit 5      1     ``DROP_CAUSE`` bits 4:0 16
Launch-disable Top       ``fence_q``               4     ``CTRL`` (``csr_clk``)  18
Launch-disable Top       ``g_fence_sync``          8     Synchronizer of         16
                                                         ``CTRL.DISP_EN``
============== ========= ========================= ===== ======================= =====

With both ECOs the partition's chains 0 and 1 grow from 594 flops to 596 and
595, and the top's chains 16 and 18 from 1,159 and 362 to 1,169 and 367.

Descriptor bit 116 keeps its register, ``u_csr/desc_data[116]_reg``, whose
clock pin moves from the word 3 gate to the leaf of bit 115 under the word 2
gate, since the ECO revision writes it with ``DESC_DATA2``. The register keeps
its place in the chain, which the flow orders by clock leaf (section 12.3),
so both of its scan links then join two leaves: the link from its
predecessor and the link to ``desc_data[118]_reg``, whose leaf is 37 ps later
at FF. The ECO script times both links, and the links around each new flop,
with ``scan_en`` free, as the flow's hold repair times scan links, and
buffers each to the flow's hold margin. With ``scan_en`` held at 1 the timer
passes no clock edge through a clock gate, so the registers behind the word
gates were untimed there: the link into ``desc_data[118]_reg`` got no buffer
and missed hold by 15.3 ps at FF in both modes (record Run clean-8, section
4). With ``scan_en`` free the script reads -16.5 ps on it and adds two
buffers.

A spare gate taken for a new gate may stand up to 40 um from the gate's
planned site, and it is an x1 cell, so at the top it can drive a long net
into the fence synchronizers. The flow's own timing of the ECO top reads
those nets without wire parasitics (their escaped names do not resolve
when its extraction is read back), so it does not see their slew. Without
this step, the ECO top built on the top of section 12.2's finishing
rounds signed off with four slew misses at SS: a spare ``NAND2x1`` drove 24.5 fF into
``u_csr/g_fence_sync[0].u_fence_sync/meta_q_reg/D`` at 409 ps against 320
ps. The top's ECO script therefore judges the output net of every new
and reused cell on placement estimates, which read that pin at 358 ps,
and gives each net whose slew at a load exceeds 70% of the limit (the
margin of 30% that the top's slew repairs keep) a BUFx4f beside its driver, which
then drives every load of the net. Between two stages of a synchronizer
such a buffer stands in series with the gate that is there already, and
sign-off's ``crossings`` check passes with both (run ``clean-13``). The
partition's ECO gives no such buffers.

14.3.6 ECO flow
~~~~~~~~~~~~~~~

Each ECO is a script on a routed database and has its own sign-off
configuration, with the limits of its level, a ``[frozen]`` table whose start
is that database, and its own goals. The following table gives the order.

============================== ========= ================================ ===================
ECO                            Level     Start database                   Result
============================== ========= ================================ ===================
Bank-group                     Partition Base revision, routed partition  ECO partition
Launch-disable and bank-group  Top       Base revision, routed top        ECO revision top
============================== ========= ================================ ===================

The top carries both changes in one script, because the launch-disable
patch applies on top of the bank-group patch and one synthesized copy of
the sources holds both. Together they add fewer than 150 cells at the top
(run ``eco-1``). Each configuration has a goal of at most 150 on ``cells_added``,
and a goal on ``cells_moved`` below 1% of the placed cells of its start
database (section 13, finding R25). The script sets every unchanged cell
LOCKED around detailed placement and PLACED again after it, so that only new
cells move.
``[frozen]`` keeps the ports, pins, pin order and outline at both levels, and
its ``clock_tree`` item lists the new flops of section 14.3.5 under
``except``, because each joins an existing clock leaf.

No ECO adds a port, so the ECO partition's LEF has the pins of the base
abstract, and the top's four placed instances keep their master. The top's
bank-group ECO reads the ECO partition's LEF, timing models and GDS in place
of the base ones, and its flat timing reads the ECO partition's netlist and
parasitics. The constraints and the hand-off pin order stay as they are.

The router also moves neighbouring wires and clock trunks when it routes a
changed net, and neither a FIXED wire type nor ``dont_touch`` stops it. A
moved trunk could use up the 6.4 ps of FF hold margin into SIMD 1 (findings
R11 and R24). The ECO script therefore routes in a separate session read from
the start database's DEF, in which every clock net is made special, with its
shapes as special wires, except the leaves that gain an ECO flop. It routes
the changed nets and those leaves there, and their wiring is written into
the patched database, from which extraction and sign-off read. Nets under
new cells and nets in a routing marker are released too (run ``eco-1``). The held clock nets
keep their wiring, so the balance of section 12.2 stands. Two checks show
it: ``[frozen]`` ``clock_tree`` at each level, with only the listed flops as
new sinks, and the flat timing script on the ECO revision, whose
``clock_arrival`` items and FF hold into each partition are compared with
the base revision's.

15. Test Plan
=============

The self-checking testbench drives the top level. The partition's runs use the
same bench, with the partition taken from inside it. The following table lists
the runs and what each covers besides the checks that every run makes.

============== ================================================================
Run            Cases
============== ================================================================
workload       Latency, throughput and single-wave figures, activity for power
alloc          Register map, the allocation scenario of the reference model.
               A release at segments 24 to 27 swept over 29 cycles around the
               last search of a workgroup, with the next workgroup selected
               on the figures (section 6.4)
limits         Exhaustion of tags, slots, registers, LDS and queue. A 20-wave
               workgroup on the only free SIMD with 24 single-wave workgroups
               behind it (R16). ``STATUS`` behind a blocked head, and a
               descriptor rewritten with workgroups queued and at a count of
               0 (R18).
credits        Credits held mid-wave, at random and all at once
drops          Every drop rule, count saturation and clears
core_reset     ``core_rst_n`` alone in mid-traffic, with waves resident and
               credits owed (R19), and a dispatch right after the reset
csr_reset      ``csr_rst_n`` alone in mid-traffic, accesses cut short
reg_reset      ``core_rst_n`` swept over register accesses (R8, R12)
random         Seeded random traffic, three seeds
============== ================================================================

Every run checks each launch, row and retire against the bench's records,
checks the SIMD rules of Archway-WLA Interface Datasheet, sections 2 and 7,
and ends with an audit in which every SIMD takes a workgroup that needs all of
its slots and registers.

A reset that falls inside the capture window of an edge cannot be simulated
at the register level, so the rule of section 9 is checked on the structure.
The reset-domain check (``make reset-check``) elaborates the top level of each
revision with Yosys, traces every synchronized reset forward through logic
and fails on an endpoint that the reset does not clear. A copy of the sources
whose core access takes the synchronized core reset directly must fail, at the
descriptor memory's enable, write and address, at ``cross_read_data_q`` and at
``core_ack_q``.

The ECO revision has runs of its own, whose vectors come from the reference
model built for the ECO revision. Every run on the ECO revision writes
``LAUNCH_MASK`` to 0 first, because the mask resets to 1111 and a run that
leaves it so launches nothing. A sign-off configuration takes at most 12 runs,
so the runs of the ECO revision are shared out between its two levels. Every
run of the table above runs at one level or both, so that the limits, credit
and reset checks also run on the ECO netlists. The following table gives the
runs of each level.

========= ======================================================================
Level     Runs on the ECO revision
========= ======================================================================
Partition ``workload``, ``alloc``, ``limits``, ``credits``, ``core_reset``,
          ``random`` (seeds 2 and 3), ``junk_retire``, ``bank_admit`` and
          ``bank_random`` (three seeds)
Top       ``workload``, ``alloc``, ``limits``, ``drops``, ``core_reset``,
          ``csr_reset``, ``reg_reset``, ``random``, ``junk_retire``,
          ``bank_drops``, ``mask_register`` and ``mask_reset``
========= ======================================================================

The bench sees only the top's ports, so a partition's admission of a
workgroup shows at the workgroup's first launch, and its selection in the
SIMD that launches it. The following table lists the cases that the ECO runs
add, what each must show on the ECO revision, and how the same case fails on
the base revision, which is run once against the ECO checks to show that
they can fail.

============== ============================================ ======================
ECO            Case and what it shows                       Base revision
============== ============================================ ======================
Bank-group     Drops (R5), ``+test=bank_drops``. S = 10     Not dropped, and
               and W = 6, S = 9 and W = 5, S = 17 and       ``DROP_COUNT`` and
               W = 1, and S = 20 and W = 3 are each         ``DROP_CAUSE`` miss
               dropped and counted once, with               them.
               ``DROP_CAUSE`` bit 5 alone. S = 16 and
               W = 5 sets bits 3 and 5. S = 8 and W = 8,
               S = 9 and W = 4, and S = 16 and W = 4 run
               on an empty SIMD. Writing 1 to bit 5
               clears it.
Bank-group     Admission (R5, R21), ``+test=bank_admit``.   The first wave of 10
               The three cases of section 14.3.2, both      lands at 4 with no
               workgroups of the example of section         group whole, the wave
               14.3.3, and W = 1 and S = 12 arriving while  of 9 at 10 crosses
               14 small waves are owed on free segments 2   segment 16, and the
               to 14 and 16 to 46, are set up on one SIMD   held workgroups
               with the others full. A held workgroup       launch at once.
               launches nothing while nothing retires, and
               it launches all its waves, at the bases
               that the cases give, once its SIMD has
               drained.
Bank-group     Owed flag (R22), ``+test=bank_admit``. On a  A is placed at 10 and
               SIMD free only at segments 10 to 31, A       B launches at once.
               (W = 1, S = 9) is admitted and B (W = 3,
               S = 4) is offered behind it. B launches
               nothing until a retire, and A is placed at
               16.
Bank-group     Free groups. In every ECO run the first      Too few free groups,
               wave of a workgroup with S of 8 or more      and the check fails.
               finds at least D wholly free groups in the
               bench's record of its SIMD. Every wave
               placed before the admission has launched
               by then, and a retire only adds free
               groups.
Bank-group     Random traffic, ``+test=bank_random``        Waves cross group
               (three seeds). Small and large workgroups    boundaries, and the
               mix with retires. With retires held back     rule check fails.
               and credits returned at once, every
               workgroup whose first wave launched 400
               cycles before the end has launched all its
               waves.
Bank-group     Rule on every allocation. In every ECO run   S = 9 and W = 4 go to
               each launch with ``vgpr_segs`` of 8 or more  0, 9, 18 and 27, and
               has (``vgpr_base`` mod 16) + ``vgpr_segs``   the check fails.
               of at most 16.
Bank-group     Rate (R23, R27), ``+test=workload``. On one  Faster, which the
               partition, with the other three full,        check allows.
               sustained workgroups of W = 1 and S = 12
               and of W = 2 and S = 8, with and without
               LDS, take no more cycles a wave than
               section 4.2 states. Workgroups of S = 12
               and W = 1 to 3 on all four partitions are
               recorded.
Launch-disable Register, ``+test=mask_register``.           Address 0x04 reads 0.
               ``LAUNCH_MASK`` reads 0xF after
               ``csr_rst_n``, keeps its value through
               ``core_rst_n``, reads back bits 3:0 and
               reads 0 in bits 31:4. With each SIMD fenced
               in turn under random traffic, no workgroup
               accepted after the fourth ``core_clk`` edge
               that follows ``csr_ack`` of the write
               launches on it, and each other SIMD
               launches some (R26).
Launch-disable ``+test=mask_reset``. SIMD 2 fenced, the     Queued workgroups
               queue full, ``csr_rst_n`` alone in           reach SIMD 2.
               mid-traffic, and a write of the mask in the
               first ``csr_clk`` cycle after the reset
               ends. From the fifth ``core_clk`` edge after
               the register port enters reset until the
               write, a partition starts at most the two
               workgroups that its admission queue holds,
               and no workgroup reaches SIMD 2 (R13, R17,
               R26). ``+test=csr_reset`` makes the same
               check over a wait of 100 cycles.
Launch-disable ``+test=mask_reset``, after the case above.  The dispatch can
               SIMD 2 fenced, ``core_rst_n`` alone in       reach SIMD 2.
               mid-traffic. A dispatch in the first cycle
               that ``disp_ready`` is high goes to another
               SIMD (R7).
============== ============================================ ======================
