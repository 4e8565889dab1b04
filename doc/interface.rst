.. ======================================================================
.. interface.rst
.. Ports, registers and port behaviour of Archway-WLA
.. ======================================================================

===============================
Archway-WLA Interface Datasheet
===============================

1. Overview
===========

Archway-WLA is the wave launch and resource allocator of one shader core.
The top level ``wla_top`` accepts workgroup dispatches, looks up their kernel
descriptors, queues them, allocates shared memory (LDS) and assigns each
workgroup to one of four SIMDs. Each SIMD has one copy of the partition
``wla_simd``, which allocates vector registers and a wave slot for every wave,
drives the launch port and writes three ID registers of every wave into the
SIMD register file.

This document gives every port and register of both levels, fully enough to
verify the design from. Every number that a test needs is stated here once.

2. Clocks and Resets
====================

The design has two clock domains. The following table lists the clocks.

=========== ========= ============ ===========================================
Clock       Period    Level        Domain contents
=========== ========= ============ ===========================================
core_clk    1.111 ns  both         All logic except the register port
csr_clk     4.0 ns    top only     Register-port handshake and CSR-side state
=========== ========= ============ ===========================================

``csr_clk`` is asynchronous to ``core_clk``. In scan shift mode both clocks run
at 10 ns.

Both resets are active low and may be asserted asynchronously. Each is
synchronized to its own clock before use. The top's logic enters reset at the
first rising edge of its clock after the reset input falls, and leaves it two
rising edges after the reset input is released. The top passes the core reset
to each partition through one register stage, and the partitions register it
once more, so the partitions enter reset at the third ``core_clk`` edge after
``core_rst_n`` falls and leave it four edges after ``core_rst_n`` is released.
A partition's ``core_rst_n`` must be low for at least two ``core_clk`` edges;
the top's always is. Until a partition enters reset it works on normally.

======================== ======================================================
Event                    Effect
======================== ======================================================
``core_rst_n`` alone     Every core-domain register returns to its reset value.
                         Queued and in-flight workgroups, resident waves,
                         staged ID rows and the drop counters are lost. Both
                         allocation bitmaps become empty and the register-file
                         credit counters return to 8. The register-port side
                         keeps its values. ``disp_ready`` stays low until the
                         core has seen the static configuration bits again
                         (section 5.3).
``csr_rst_n`` alone      Every CSR-domain register with a reset returns to its
                         reset value, and ``CTRL.DISP_EN`` becomes 0. As
                         after a write of ``CTRL`` (section 5.3),
                         ``disp_ready`` follows from the fourth ``core_clk``
                         edge after the ``csr_clk`` edge at which the
                         register port enters reset. A register access that
                         was in progress is abandoned.
                         Queued and in-flight work is not affected, except
                         that in the ECO revision queued workgroups wait for
                         the launch-disable mask (section 5.6).
======================== ======================================================

No port accepts a transfer while the logic behind it is in reset. The
following table gives, for each port, the edges at which its logic is in
reset. Edge 1 of a fall or a release is the first rising edge of the clock
after the reset input changes.

================================ =================== =========================
Ports                            In reset from       Out of reset from
================================ =================== =========================
``disp_ready``                   edge 1 of the fall  edge 2 of the release, and
                                                     low for three more cycles
``simdK_lnc_valid``,             edge 3 of the fall  edge 4 of the release
``simdK_vrf_valid`` (low);
``simdK_ret_valid``,
``simdK_vrf_credit`` (ignored)
``csr_ack`` (low)                edge 1 of the fall  edge 2 of the release
                                 of ``csr_rst_n``    of ``csr_rst_n``
================================ =================== =========================

A transfer that the table does not hold off is part of the work that the reset
then discards.

Every core reset also resets the four SIMDs. Each SIMD drops its resident
waves and the rows it holds, and starts again with 8 credits of its own. It
keeps ``ret_valid`` and ``vrf_credit`` low at every edge from edge 3 of the
fall to edge 3 of the release, so that its first retire or credit reaches a
partition that is out of reset, and it then retires and credits only waves
launched after the reset. The retire port carries only a slot, so a retire or
credit left over from before the reset would free a new wave's registers and
tag or overfill the credit count.

3. Dispatch Port
================

3.1 Signals
-----------

The dispatch port is a valid/ready port on ``core_clk`` on the north edge of
the top level.

================ ===== ====== =================================================
Port             Width Dir    Description
================ ===== ====== =================================================
disp_valid       1     in     A dispatch is offered
disp_ready       1     out    The port accepts a dispatch in this cycle
disp_data        128   in     Dispatch, fields in section 3.2
================ ===== ====== =================================================

A dispatch is accepted on a rising edge of ``core_clk`` at which both
``disp_valid`` and ``disp_ready`` are high. ``disp_ready`` is a register output
and does not depend on ``disp_valid``. The source must hold ``disp_data``
stable while ``disp_valid`` is high and the dispatch has not been accepted.
The source may lower ``disp_valid`` before the dispatch is accepted.

``disp_ready`` is high when the core is out of reset and has seen the static
configuration bits again, ``CTRL.DISP_EN`` is 1, and the workgroup queue has
room for one more dispatch after those already accepted. The queue holds 128
workgroups, plus the workgroup at its head. While the queue memory holds
entries, ``disp_ready`` is also low in the cycle after each accepted dispatch,
because the memory's one port must give the head a read cycle.

3.2 Dispatch fields
-------------------

The dispatch fields are the following.

========== ============ =======================================================
Bits       Field        Description
========== ============ =======================================================
5:0        desc         Kernel descriptor index, 0 to 63
15:6       (unused)     Ignored
47:16      wg_id        Flat workgroup ID within the dispatch
63:48      disp_num     Dispatch number, passed to the launch descriptor
127:64     (unused)     Ignored
========== ============ =======================================================

Only ``desc``, ``wg_id`` and ``disp_num`` (54 bits) are kept. A queue entry
holds exactly these fields.

3.3 Order
---------

Workgroups are allocated strictly in the order in which they were accepted. A
workgroup that waits at the head of the queue for LDS, a SIMD or a tag blocks
the workgroups behind it. Waves of one workgroup are launched in wave order
(wave index 0 first). Workgroups sent to different SIMDs may launch in any
relative order.

4. Kernel Descriptor
====================

4.1 Fields
----------

A kernel descriptor is 256 bits. Descriptors are written over the register port
(section 5) into a 64-entry descriptor memory. The following table gives the
fields, and bits not listed are stored and ignored.

========== ========== =========================================================
Bits       Field      Description
========== ========== =========================================================
47:0       code_addr  Kernel code address, passed to the launch descriptor
59:48      flags      Launch flags, passed to the launch descriptor
69:64      waves      Waves per workgroup (W), 0 to 63
78:72      segments   Vector-register segments per wave (S), 0 to 127
88:80      granules   LDS granules per workgroup (L), 0 to 511
99:96      dim_x_log  log2 of the workgroup's X size (lx)
103:100    dim_y_log  log2 of the workgroup's Y size (ly)
========== ========== =========================================================

The descriptor is read while the workgroup is next in line for the head of the
queue (section 5.5). Bits 115:104 hold values that the block derives from
``waves`` and ``segments`` when ``DESC_DATA2`` is written, and the values that
software writes there are not used. In the ECO revision the derived values take
bits 116:104. A read of ``DESC_DATA3`` returns the bits as written in either
revision.

4.2 Dropped dispatches
----------------------

A workgroup whose descriptor can never run is dropped at the head of the queue.
It takes no tag, no LDS and no SIMD, and the next workgroup is handled as if
the dropped one had never been queued. Every dropped workgroup increments
``DROP_COUNT`` and sets the ``DROP_CAUSE`` bits of every rule that it breaks.
A drop in the same cycle as a write that clears either register is counted
after the clear.

=== ================ ======================================
Bit Cause            Rule
=== ================ ======================================
0   no_waves         W = 0
1   too_many_waves   W > 32
2   no_segments      S = 0
3   too_many_segs    W x S > 64
4   too_many_gran    L > 256
5   bank_group       S > 16, or S > 8 and W > 4 (ECO
                     revision only)
=== ================ ======================================

The ECO revision adds cause 5, because under the bank-group rule of section
6.4 a SIMD holds no wave of more than 16 segments and at most four waves of 9
to 16. For example, S = 10 and W = 6 passes causes 0 to 4 and is dropped
with cause 5 alone.

5. Register Port
================

5.1 Signals
-----------

The register port is a four-phase request/acknowledge port on ``csr_clk`` on
the north edge of the top level.

============ ===== ==== =======================================================
Port         Width Dir  Description
============ ===== ==== =======================================================
csr_req      1     in   Access request, held until ``csr_ack`` is seen high
csr_we       1     in   1 for a write, 0 for a read
csr_addr     5     in   Word address
csr_wdata    32    in   Write data
csr_ack      1     out  Access complete, held until ``csr_req`` falls
csr_rdata    32    out  Read data, valid while ``csr_ack`` is high
============ ===== ==== =======================================================

The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
``csr_wdata`` stable, and holds all four until it has seen ``csr_ack`` high.
It then lowers ``csr_req`` and must not raise it again until it has seen
``csr_ack`` low. ``csr_ack`` and ``csr_rdata`` are register outputs. A
register that lies in the CSR domain acknowledges within four ``csr_clk``
cycles. A register in the core domain, and ``DESC_COMMIT``, acknowledge once
the core has made the access (section 5.3).

5.2 Register map
----------------

The register map is the following. An address not listed reads 0 and ignores
writes, and bits not listed read 0. No read has a side effect.

======= ============= ======= ====== ======== =================================
Address Name          Access  Domain Reset    Description
======= ============= ======= ====== ======== =================================
0x00    ID            RO      csr    -        Constant 0x574C_4101
0x01    CTRL          RW      csr    0        Bit 0 DISP_EN, enables dispatch
                                              acceptance
0x02    DESC_INDEX    RW      csr    0        Bits 5:0, descriptor to write
0x03    DESC_COMMIT   WO      core   -        A write stores DESC_DATA0 to 7
                                              at DESC_INDEX. Reads 0.
0x04    LAUNCH_MASK   RW      csr    0xF      ECO revision only. Bits 3:0
                                              FENCE, bit K fences SIMD K
                                              (section 5.6)
0x08+k  DESC_DATAk    RW      csr    none     Descriptor bits 32k+31:32k,
                                              k = 0 to 7
0x10    STATUS        RO      core   -        Bits 7:0 accepted workgroups
                                              not yet at the head of the
                                              queue (0 to 128), bits 14:8
                                              tags in use (0 to 64)
0x11    DROP_COUNT    RO/W    core   0        Bits 15:0 dropped workgroups,
                                              saturating. Any write clears it.
0x12    DROP_CAUSE    RO/W1C  core   0        Bits 4:0 sticky causes of
                                              section 4.2, bits 5:0 in the
                                              ECO revision. Writing 1
                                              clears.
======= ============= ======= ====== ======== =================================

``DESC_DATAk`` has no reset, so it reads an unknown value until written. In
the base revision address 0x04 reads 0 and ignores writes like any address
not listed.

5.3 Crossing into the core
--------------------------

An access to a core-domain register, or a write to ``DESC_COMMIT``, is passed
to the core by a four-phase level handshake through two-flop synchronizers. The
address, write data and the staged descriptor are held stable by the CSR side
throughout, and the read data is held stable by the core side until the CSR
side has taken it. None of these data registers has a reset.

``CTRL.DISP_EN`` crosses as a static bit through its own synchronizer. A write
of ``CTRL`` acts on ``disp_ready`` from the fourth ``core_clk`` edge after
``csr_ack`` rises for it. After ``core_rst_n`` is released, ``disp_ready``
stays low for at least the three cycles that the core needs to see the current
``CTRL`` again.

5.4 Accesses that meet a reset
------------------------------

The core makes each access once. An access that it has not made by edge 1
of the fall of ``core_rst_n`` waits and is made from edge 4 of the release
(section 2). The following outcomes apply when an access meets a reset of one
domain.

=============================== ==============================================
Case                            Outcome
=============================== ==============================================
Core reset during a core read   The access completes with the data from before
                                the reset, or with the new value when it is
                                made after the reset.
Core reset during DESC_COMMIT   The descriptor is written once, in full, with
                                the staged data.
Core reset during a count       The write clears the register, either before
clear                           or after the reset (which clears it too).
CSR reset during any access     The access is abandoned and ``csr_ack`` stays
                                low. A write that the core has already made
                                stands, and one it has not yet seen is not
                                made, so a DESC_COMMIT either writes the
                                descriptor in full or not at all, and a clear
                                either takes effect or does not.
=============================== ==============================================

5.5 Descriptor write against dispatch read
------------------------------------------

The descriptor memory has one port. A descriptor write from ``DESC_COMMIT``
takes the port first, and a descriptor read in the same cycle waits one cycle.

A workgroup reads its descriptor in every cycle while it is next in line for
the head of the queue, and keeps the values of its last read from the edge at
which it reaches the head until its last wave has launched. When a
``DESC_COMMIT`` meets that edge the workgroup takes either version, the same
for all its waves. A workgroup still in the queue therefore uses the version
that the memory holds when it reaches the head, also when that version was
written after the workgroup was accepted. ``STATUS`` bits 7:0 count a
workgroup from the edge that accepts it until the edge at which it reaches the
head, so a ``STATUS`` read that starts after an accept counts that workgroup.

To reuse a descriptor, software waits until the last dispatch that uses it has
been accepted, reads ``STATUS`` until bits 7:0 read 0 and then writes the new
descriptor. Note that the count covers workgroups of every descriptor, so it
reads 0 only in a pause of the dispatch stream.

5.6 Launch-disable mask (ECO revision)
--------------------------------------

The ECO revision adds a 4-bit launch-disable mask to the register port, in the
CSR domain, as ``FENCE`` in bits 3:0 of ``LAUNCH_MASK`` (address 0x04). A set
bit K fences SIMD K, which then receives no new workgroup. Workgroups already
assigned to it run on. Each bit crosses into the core as a static bit through
its own synchronizer.

A write of ``LAUNCH_MASK`` is acknowledged like a write of ``CTRL`` and takes
effect in the selection from the fourth ``core_clk`` edge after ``csr_ack``
rises for it. A workgroup accepted on the dispatch port after that edge is
never assigned to a SIMD that the write fences, and a SIMD that the write
opens can take the next workgroup that fits it. A workgroup accepted before
that edge may still be assigned to a SIMD that the write fences.

The mask and its four core-side synchronizers reset to 1111, every SIMD fenced.
After ``csr_rst_n`` alone the core sees 1111 within three cycles, and queued
workgroups wait at the head of the queue until software writes the mask again.
Because that reset only turns bits from enabled to fenced, a fenced SIMD stays
fenced while the bits cross one by one. After ``core_rst_n`` alone the core
sees the mask again within three cycles, before ``disp_ready`` rises. Software
writes the mask after every reset of either domain, before it sets
``CTRL.DISP_EN``.

6. Allocation Rules
===================

6.1 LDS
-------

The top level keeps a bitmap of 256 LDS granules. A workgroup with L > 0 takes
the lowest base b at which granules b to b + L - 1 are all free in the bitmap
that its search reads. A workgroup with L = 0 takes no LDS and reports base 0
and size 0. A workgroup whose LDS does not fit waits at the head of the queue.

The loop that searches and updates the bitmap takes three cycles, so at most
one workgroup with LDS is allocated every three cycles. A granule range freed
by a workgroup's last retire, with no other free waiting, is cleared in the
bitmap before any search that starts 8 cycles or more after the cycle in which
the partition takes that retire (section 7.5). Waiting frees are read one a
cycle, the lowest tag first, in cycles without a commit, so each free read
before it and each commit in between adds a cycle. A search already in
progress may not see it.

6.2 Tags
--------

Every workgroup that is not dropped takes a tag from 0 to 63, the lowest one
that was free in the cycle before its commit. The tag is free again when the
workgroup's last wave has retired and its LDS has been released, in the same
cycle as the LDS (section 6.1). At most 64 workgroups are in flight.

6.3 SIMD selection
------------------

A SIMD is eligible for the head workgroup when it has no assignment
outstanding, its published free wave slots are at least W and its published
largest free register run is at least W x S. Among eligible SIMDs the top
chooses by rotating priority, starting with the SIMD after the one chosen last
(SIMD 0 after reset). An assignment stays outstanding until the partition
admits it. A workgroup that no SIMD can take waits at the head of the queue.

In the ECO revision a SIMD whose ``FENCE`` bit is seen set in the core
(section 5.6) is never eligible. The check is otherwise unchanged, also for
workgroups with S of 8 or more, which the partition may then hold (section
6.4).

6.4 Vector registers and wave slots
-----------------------------------

Each SIMD has 64 register segments of eight registers (512 registers) and 32
wave slots. A partition admits a workgroup when its free slots, less the waves
already admitted and not yet allocated, are at least W, and its largest free
run, less the segments owed to those waves, is at least W x S. Both figures are
published to the top as ``avail_slots`` and ``avail_run``. Because the top
checks the same figures, every assignment is admitted on arrival. A wave
counts as placed, and no longer as owed, from the figures registered four
edges after the edge that registers its ``lnc_valid``. A partition holds at
most two admitted workgroups that still have waves to allocate, and while it
holds two it publishes 0 for both figures. After a core reset both figures are
first registered non-zero at edge 8 of the release of ``core_rst_n`` (section
2), the fifth edge after the partition's own ``core_rst_n`` rises.

Each wave of an admitted workgroup then takes, in wave order, the lowest free
slot and the lowest base s at which segments s to s + S - 1 are free. The
search-and-update loop takes two cycles, so at most one wave is allocated
every two cycles. Retired waves release their slots and segments in any order,
and released segments merge with free neighbours.

In the ECO revision a wave with S of 8 or more (a large wave) takes the
lowest base s at which segments s to s + S - 1 are free and (s mod 16) + S is
at most 16, so it never crosses a boundary of the 16-segment groups that
start at segments 0, 16, 32 and 48 (bank-group rule). Waves with S below 8
are placed as before.

A partition of the ECO revision admits a workgroup of large waves only when it
has no admitted wave left to allocate and at least D of its groups have all 16
segments free, with D = ceil(W / 2) for S = 8 and D = W for S from 9 to 16.
Until then it holds the assignment and raises no ``wg_admit``, and the top
sends it no other workgroup. The check reads the partition's state one cycle
late, so a segment released by a retire counts in it from 4 cycles after the
cycle in which the partition takes the retire. While a large wave is admitted
and not yet allocated, the partition publishes ``avail_run`` = 0, so that no
workgroup is selected for it. ``avail_slots`` is as in the base revision, and
both figures read 0 while the partition holds two workgroups, admitted or held,
and after a core reset as in the base revision.

Workgroups with S below 8 are still admitted on arrival, and every admitted
wave is allocated without waiting for a retire. A held workgroup is always
admitted in the end, because its partition gets no new work, every resident
wave retires, and an empty SIMD has four free groups, which is at least every
D. For example, a SIMD whose only free segments are 4 to 23 publishes
``avail_run`` = 20, and the top sends it W = 2 and S = 10. The base revision
admits the workgroup at once and places its waves at segments 4 and 14. The
ECO revision holds it until two groups are wholly free, because only one wave
of 10 fits in 4 to 23 under the rule.

A retire and an allocation can meet on the same segments or slot only after
the retire, because a segment or slot is allocated only while it is free. A
segment or slot released by a retire is free for every wave whose
``lnc_valid`` is registered 5 cycles or more after the cycle in which the
partition takes the retire (section 7.5), and for no wave registered earlier.
It counts in ``avail_slots`` from the figures registered 7 cycles after that
cycle. It counts in ``avail_run`` from the figures registered 7 cycles after
that cycle as well, or 8 when a wave's ``lnc_valid`` is registered 4 cycles
after it, because the figures of that wave's search cycle show the bitmap that
its search reads.

7. SIMD-Side Ports
==================

Each SIMD K (0 to 3) has one partition. At the top level its ports carry the
prefix ``simdK_``, and at the partition the prefix is left out. All ports are
on ``core_clk``.

7.1 Signals
-----------

The SIMD-side ports of one partition are the following.

============== ===== ==== ====================================================
Port           Width Dir  Description
============== ===== ==== ====================================================
lnc_valid      1     out  A wave is launched, for one cycle
lnc_data       160   out  Launch descriptor, section 7.2
vrf_valid      1     out  One 512-bit register-file row is written
vrf_last       1     out  The row is the last of its wave
vrf_slot       5     out  Wave slot of the row
vrf_addr       10    out  Bits 9:1 register number, bit 0 half
vrf_data       512   out  Lanes of the row, lane l in bits 32l+31:32l
vrf_credit     1     in   One register-file row credit returned
ret_valid      1     in   A wave retires, for one cycle
ret_slot       5     in   Wave slot of the retiring wave
============== ===== ==== ====================================================

The launch port has no ready, because the partition owns the SIMD's wave
slots and registers.

7.2 Launch descriptor
---------------------

The launch descriptor holds the following fields.

========== ============ ======================================================
Bits       Field        Description
========== ============ ======================================================
4:0        slot         Wave slot
9:5        wave         Wave index within the workgroup
15:10      waves        Waves in the workgroup (W)
21:16      vgpr_base    First register segment of the wave
28:22      vgpr_segs    Register segments of the wave (S)
36:29      lds_base     First LDS granule of the workgroup
45:37      lds_size     LDS granules of the workgroup (L)
51:46      tag          Workgroup tag
83:52      wg_id        Flat workgroup ID
131:84     code_addr    Kernel code address
147:132    disp_num     Dispatch number
159:148    flags        Launch flags
========== ============ ======================================================

7.3 ID registers
----------------

Every wave's registers 0, 1 and 2 receive its thread ID, workgroup ID and
dispatch ID, one 32-bit value for each of the 32 lanes. For lane l of wave w
with f = 32w + l (10 bits), with lx and ly from the descriptor and every
shift and mask taken on 10-bit values:

====== ============= ==========================================================
Reg    Name          Lane value
====== ============= ==========================================================
0      thread ID     {2'b00, z, y, x}, with x = f & (2^lx - 1),
                     y = (f >> lx) & (2^ly - 1), z = f >> (lx + ly),
                     each 10 bits, lx + ly taken as a 5-bit sum
1      workgroup ID  wg_id
2      dispatch ID   (wg_id x W x 32 + f) mod 2^32
====== ============= ==========================================================

7.4 Register-file write sequence
--------------------------------

A wave's ID registers are written as six rows of 16 lanes, in this order.

=== ============ ======== ======== ====
Row Register     Half     Lanes    Last
=== ============ ======== ======== ====
0   8 x base + 0 0        0 to 15  0
1   8 x base + 0 1        16 to 31 0
2   8 x base + 1 0        0 to 15  0
3   8 x base + 1 1        16 to 31 0
4   8 x base + 2 0        0 to 15  0
5   8 x base + 2 1        16 to 31 1
=== ============ ======== ======== ====

Here base is the wave's ``vgpr_base``. In a row of half h, ``vrf_data`` bits
32i+31:32i hold lane 16h + i. Waves are written in launch order, and the rows
of one wave are never interleaved with another wave's.

The partition holds 8 credits after reset. It sends a row only while it holds
a credit, and every row it sends takes one. Each cycle with ``vrf_credit``
high returns one. The SIMD may hold the credits back at any time, also in the
middle of a wave.

``lnc_valid`` of a wave comes before the first row of that wave. The SIMD must
not start the wave before its row with ``vrf_last`` has arrived, and must not
retire it before then.

7.5 Retire
----------

``ret_valid`` with ``ret_slot`` retires the wave in that slot. It releases the
wave's slot and segments and sends ``done_`` for the wave to the top. A retire
for a slot that holds no resident wave has no effect. The SIMD may retire
waves in any order and one per cycle.

The partition takes one waiting retire in each cycle in which ``lnc_valid`` is
low, the lowest waiting slot first, and raises ``done_valid`` for it two cycles
later. A retire waits from the cycle after its ``ret_valid``, and in that first
cycle it is taken only when no earlier retire waits.

7.6 Throughput and latency
--------------------------

The ID generator computes G lane values a cycle. G is the parameter
``ID_LANES``, 16 in this revision, so a wave's 96 lane values take 96 / G = 6
cycles and a partition sustains one wave every 6 cycles while the SIMD returns
each credit in the cycle after the row that took it. In the ECO revision a
partition that owes a wave with S of 8 or more takes no new workgroup, so
workgroups of W such waves sent back to back to one partition are admitted at
most once every 2W + 9 cycles, and up to two cycles later when they take LDS.
From a dispatch accepted on edge 0 to the first ``lnc_valid`` of its
workgroup is at most 14 cycles when nothing else is in the block.

8. Partition Ports Toward the Top
=================================

These ports join each partition to the top's logic on the partition's north
edge. They do not appear at the top level's boundary.

============== ===== ==== ====================================================
Port           Width Dir  Description
============== ===== ==== ====================================================
wg_valid       1     in   Workgroup assignment, for one cycle
wg_data        152   in   Assigned workgroup, fields below
wg_admit       1     out  The assignment has been admitted, for one cycle
avail_slots    6     out  Free wave slots, net of admitted waves (0 to 32)
avail_run      7     out  Largest free segment run, net of owed segments
done_valid     1     out  A wave has retired, for one cycle
done_tag       6     out  Workgroup tag of the retired wave
============== ===== ==== ====================================================

``wg_data`` holds these fields.

========== ========== ===========================
Bits       Field      Description
========== ========== ===========================
5:0        waves      W
12:6       segs       S
20:13      lds_base   LDS base
29:21      lds_size   L
35:30      tag        Workgroup tag
67:36      wg_id      Flat workgroup ID
115:68     code_addr  Kernel code address
131:116    disp_num   Dispatch number
143:132    flags      Launch flags
147:144    dim_x_log  lx
151:148    dim_y_log  ly
========== ========== ===========================

``wg_admit`` leaves the partition from the same register stage as the
``avail_slots`` and ``avail_run`` values that already count the admitted
workgroup. A workgroup admitted on arrival has its ``wg_admit`` registered at
the sixth edge after the edge that takes its ``wg_valid``. The top sends no new
assignment to a partition between a ``wg_valid`` and the matching ``wg_admit``.
In the ECO revision the ``wg_admit`` of a workgroup with S of 8 or more can
come any number of cycles after its ``wg_valid`` (section 6.4).

9. Scan Ports
=============

Both levels have a scan enable and scan chains on ``core_clk`` and, at the
top, ``csr_clk``. In scan shift mode every clock runs at 10 ns.

=========== ====== ====== ===================================================
Port        Width  Dir    Description
=========== ====== ====== ===================================================
scan_en     1      in     Shift enable, also opens every clock gate
scan_in     4, 19  in     Chain inputs (partition 4, top 19)
scan_out    4, 19  out    Chain outputs
=========== ====== ====== ===================================================

At the top, chains 4K to 4K + 3 are the chains of partition K and pass straight
through. Chains 16 and 17 are the top's core-clock chains and chain 18 its
CSR-clock chain. In functional mode ``scan_en`` is 0.

10. Pin Order
=============

Every SIMD-side port of the partition is on its south edge. From west to east
the pins are in this order.

===== ===================================================================
Group Pins, west to east
===== ===================================================================
1     ret_valid, ret_slot[0] to [4]
2     lnc_valid, lnc_data[0] to [159]
3     vrf_valid, vrf_last, vrf_slot[0] to [4], vrf_addr[0] to [9],
      vrf_credit
4     vrf_data in register-file bank order: for bank k = 0 to 3, the lanes
      i with i mod 4 = k in increasing order, and for each lane bits 0 to 31
      (pin vrf_data[32i + b])
===== ===================================================================

The SIMD's register file has four banks, and lane i of a row lies in bank
i mod 4, so the pins of one bank form one contiguous group. The top's
``simdK_`` pins keep this order, partition by partition from west to east.

The top-side ports of the partition (``wg_``, ``avail_``, ``done_``, clock,
reset and scan) are on its north edge.
