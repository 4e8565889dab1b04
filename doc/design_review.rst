.. ======================================================================
.. design_review.rst
.. Review findings of the Archway-WLA plan
.. ======================================================================

=========================
Archway-WLA Design Review
=========================

1. Findings
===========

The plan of Archway-WLA was reviewed against its requirements before design
work. Each finding is a fault shown by a concrete case. Findings R1 to R10 are
fixed in the plan and in the Archway-WLA Interface Datasheet. Of the findings
raised during design, R12, R14 and R15 are fixed in the RTL or the interface
datasheet, R11 is built into the top's clock tree and met in flat timing
(run ``clean-4``), and R13 belongs to the launch-disable ECO. Findings R16 to R20 come from a second
review of the plan. The RTL already met R16 and R18, R19 is settled in the
interface datasheet, R20 in the top's drop analysis, and R17 belongs to the
launch-disable ECO.

Findings R21 to R26 come from the review of the ECO design (Archway-WLA
Specification, section 14.3). R21 and R22 are settled by a changed design, in
which the partition holds a workgroup of 8 or more segments a wave until it
fits, no pin is added, and the owed flag has its own register. R23 is settled by stating
the lower rate, R24 and R25 by the ECO flow of the specification, and R26 in
its test plan. Their bench runs check the ECO revision at the top's ports,
and the reference model's self-test covers the admission rules. Finding R27
comes from the rate runs of the ECO revision and is settled by stating when
the rates of section 4.2 hold.

The following table gives each finding with its failing case, its severity,
the fix or the reason for none, and the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 47 8 25 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Empty SIMD. WG1 (W = 3, S = 2) is admitted and its waves take segments
       0 to 5 one at a time. While its last wave is still owed, WG2 (W = 2,
       S = 30) is admitted against a live run of 60. WG2's first wave takes
       6 to 35, and its second finds 28 free segments and never launches.
     - High
     - Admission and the published ``avail_`` figures count slots and the
       largest run net of admitted waves not yet allocated.
     - ``+test=alloc`` (exact-fit register runs after a partly launched
       workgroup on all four SIMDs), ``+test=limits``
   * - R2
     - Idle core, W = 32, S = 2. WG1 goes to SIMD0, whose published figures
       change only several cycles later. WG2 is chosen from the same figures,
       also goes to SIMD0 and waits there for WG1's whole lifetime while
       holding its LDS. With no ready on ``wg_``, a third assignment would
       overwrite it and lose its tag.
     - High
     - One outstanding assignment per partition, cleared by ``wg_admit``,
       which leaves the same register stage as the updated ``avail_``. Every
       assignment is then admitted on arrival.
     - ``+test=alloc`` and the closing audit of every run (four whole-SIMD
       workgroups, W = 32, S = 2, placed twice)
   * - R3
     - W = 1 with LDS at G = 16. The three-cycle LDS loop supplies one
       workgroup every three cycles, and the four partitions need four waves
       every six, so each partition gets one wave every 12 cycles.
     - Medium
     - None to the loop, whose length the requirements fix. Workgroups
       without LDS bypass the search. Full rate is stated for two or more
       waves a workgroup, and the single-wave case is recorded.
     - ``+test=workload`` (single-wave figure)
   * - R4
     - G = 8, where the generator writes half a row a cycle. If the banks swap
       as soon as the drain's bank is empty, the drain reads a row whose second
       half is stale and sends it with a valid address.
     - Medium
     - Banks change hands only at a wave boundary, with at least one complete
       wave in the bank.
     - ``+test=credits``. The G = 8 build was simulated only outside the
       bench, since the bench may not override parameters.
   * - R5
     - ECO revision, S = 10, W = 6. W x S = 60 passes the base check and an
       empty SIMD publishes a run of 64, but only one 10-segment run fits in
       each 16-segment group, four in all. The workgroup is never admitted and
       holds its SIMD, LDS and tag. S over 16 has no legal start at all.
     - High
     - The ECO revision drops workgroups that the rule makes impossible, with
       an error count, and its admission and published figures keep the
       guarantee of R1 under the rule. The ECO's design is reviewed before its
       script.
     - ``+test=bank_drops`` and ``+test=bank_admit`` on the ECO revision
   * - R6
     - A flat netlist keeps no start-candidate nets. Copying the fan-in of the
       changed register brings most of ``wla_vgpr_alloc``, about 3,000 cells,
       against 150 allowed and under 1% moved.
     - High
     - ``wla_vgpr_alloc`` registers its start-position vector
       (``start_legal_q``) and ``wla_select`` its eligibility vector
       (``eligible_q``). Synthesis keeps the hierarchy and both registers by
       name.
     - ECO trial on the routed databases (with the ECOs). Names checked in the
       synthesized netlist.
   * - R7
     - SIMD2 fenced by the launch-disable mask. ``core_rst_n`` pulses alone. A
       core copy loaded only by a write handshake comes out of reset as 0000,
       and a dispatch in the first cycle after reset can go to SIMD2, where it
       never retires.
     - High
     - Bits that act one by one cross as static bits through their own
       synchronizers, and ``disp_ready`` stays low until the core has seen
       them again.
     - ``+test=core_reset``, and ``+test=mask_reset`` on the ECO
       revision
   * - R8
     - Read of an error counter holding 5. The core raises its acknowledge,
       the register-port side sees it, and the core resets before the data is
       taken. The access completes with 0 or with a mix of bits.
     - Medium
     - The handshake's data registers have no reset, no register has a read
       side effect, and the outcomes are stated in Archway-WLA Interface
       Datasheet, section 5.4.
     - ``+test=reg_reset`` (core reset swept over every cycle of a read, a
       descriptor commit and a count clear)
   * - R9
     - A descriptor with no waves and 256 granules passes a check of W x S and
       granules, takes the whole LDS, and no wave ever retires to free it.
     - Medium
     - The descriptor check drops every case of Archway-WLA Interface
       Datasheet, section 4.2 and counts it.
     - ``+test=drops``, ``+test=alloc``
   * - R10
     - 128 dispatches of 128 bits need 16,384 bits, and the 128x64 SRAM holds
       8,192. Two rows a workgroup would halve the queue and cost four port
       cycles a workgroup.
     - Medium
     - A queue entry holds only the 54 bits that the launch needs.
     - ``+test=limits`` (queue of 128 plus the head, every field checked at
       launch)
   * - R11
     - The partition meets its SIMD-side budget of 0.50 ns from the mean clock
       arrival at its own registers, but the top counts its 0.45 ns from the
       mean arrival at the top's registers. If the top's tree treats a
       partition clock pin like any other sink, the partition's registers are
       late by the partition's insertion delay. With a 100 ps tree inside the
       partition (an example figure), an output that just meets 0.50 ns misses
       the top's budget by 100 ps, and an input with no external delay at FF
       fails hold by 100 ps less the buffer delay.
     - High
     - The top's tree is built without the partition pins, which get a
       buffered tree of their own from the clock port. Delay stages go ahead
       of whichever tree is early until the partitions' registers and the
       top's share one mean arrival (Archway-WLA Specification, section 12).
       In run ``top-route-3`` flat timing passes at SS and FF, with the
       partitions' registers 3 to 17 ps later than the top's at SS and 11 to
       22 ps at FF. The balance stopped 14 ps apart at the clock tree stage,
       since one more stage overshot by 15 ps. Hold at FF into SIMD 1 has
       6.4 ps of margin (0.9 ps in run ``top-route-2``). The balance is now
       measured three times, the last on extracted wires, and the top's hold
       repair covers the optimism of the partition's fast model on the paths
       from its outputs. In run ``clean-4`` flat timing passes at SS and FF,
       with the partitions' registers 5 ps before to 7 ps after the top's at
       SS, and hold from the partitions' outputs 19.7 ps at FF.
     - Top-level port budgets in sign-off, and the flat timing script across
       the hierarchy (``clock_arrival`` items)
   * - R12
     - Read of ``DROP_COUNT`` holding 5, then a one-cycle core reset right
       after the core raises its acknowledge. The reset clears the core's
       request synchronizer and acknowledge, so about six core cycles later
       the core sees the request still high and reads again, writing 0 into
       the read-data register. The CSR side sees the first acknowledge 4 to
       12 ns after it rose and takes the read data in that window, so it can
       capture a mix of 5 and 0 (1 or 4).
     - Medium
     - Fixed in the RTL. A core reset leaves the core side of the handshake
       alone. Its request synchronizer and acknowledge take the register-port
       reset, synchronized to ``core_clk``. An acknowledged access is then
       never made again, and one not yet made waits until the core leaves
       reset.
     - ``+test=reg_reset``, ``+test=csr_reset``
   * - R13
     - ECO revision. SIMD2 is fenced and 20 workgroups are queued.
       ``csr_rst_n`` pulses alone. The mask returns to 0000 and
       ``CTRL.DISP_EN`` to 0, and the core follows within three cycles. New
       dispatches stop, but the queued workgroups are still selected with
       SIMD2 eligible, and one sent to SIMD2 never retires and holds its tag
       and LDS.
     - High
     - Settled by R17. Holding selection on ``CTRL.DISP_EN`` alone does not
       close the case.
     - ``+test=mask_reset`` on the ECO revision (``csr_rst_n`` alone with
       SIMD 2 fenced and the queue full)
   * - R14
     - The interface datasheet states full rate while the SIMD returns credits
       at once, without a figure. A credit is away from the cycle the drain
       spends it until it can be spent again, about four cycles inside the
       partition (SRAM read, output register, credit register, counter,
       planned) plus the SIMD's delay d from the row at its pins to the credit
       at its pins. With 8 credits and d = 5, the drain sends 8 rows every 9
       cycles, and a wave takes 6.75 cycles instead of 6 at G = 16.
     - Medium
     - The interface datasheet (section 7.6) states the full rate for a SIMD
       that returns each credit in the cycle after the row that took it.
     - ``+test=workload`` (6 cycles a wave), ``+test=credits``
   * - R15
     - W = 1 without LDS at G = 16 with the queue backed up. Each workgroup
       takes one write and one read of the single-port queue SRAM, so the
       queue passes one workgroup every two cycles and each partition gets one
       wave every 8 cycles. The plan's full rate for workgroups without LDS
       holds only while the queue is empty.
     - Medium
     - None to the memory, which the requirements fix as one 128x64 SRAM. Full
       rate is stated for two or more waves a workgroup, and the single-wave
       figures with and without LDS are recorded.
     - ``+test=workload`` (single-wave figures)
   * - R16
     - SIMD 0 empty and SIMDs 1 to 3 full. WG A (W = 20, S = 1, no LDS) is
       admitted on arrival and needs 40 cycles to allocate its waves. The
       published figures already count A, so single-wave workgroups B, C and
       D are admitted on arrival too, one every few cycles. A partition with
       only an input register overwrites the ones still waiting, whose waves
       never launch and whose tags are never freed.
     - High
     - None needed in the RTL. The partition holds two admitted workgroups
       and publishes 0 slots and a run of 0 while both entries are full, in
       the snapshot that carries ``wg_admit``, so a third never arrives.
     - ``+test=limits`` (A on the only free SIMD with 24 single-wave
       workgroups behind it), assertion on the partition's admission queue
   * - R17
     - ECO revision. SIMD 2 is fenced, workgroups are queued and
       ``csr_rst_n`` pulses alone. A mask that resets to 0000 opens SIMD 2
       within three cycles. Holding selection on an enable that resets to off
       does not help, because each bit has its own synchronizer and a mask bit
       can clear one cycle before the enable does.
     - High
     - The mask and its core-side synchronizers reset to 1111, every SIMD
       fenced, so nothing is selected until software writes the mask again.
     - ``+test=mask_reset`` and ``+test=csr_reset`` on the ECO revision
   * - R18
     - Descriptor 5 holds kernel A, the LDS is full and 20 workgroups of A
       wait. Software writes kernel B into descriptor 5 and dispatches B.
       Whether the waiting workgroups launch with A or with B is not stated,
       and software cannot tell when A's descriptor is no longer needed.
     - Medium
     - Stated in the interface datasheet and the reference model. A workgroup
       reads its descriptor when it reaches the head, and ``STATUS`` bits 7:0
       count exactly the workgroups that have not read it, from the accepting
       edge on. Software rewrites a descriptor only when the count reads 0. No
       RTL change.
     - ``+test=limits`` (count behind a blocked head, reads started next to
       an accept, a rewrite with 31 workgroups waiting, a rewrite at the first
       count of 0), model self-test
   * - R19
     - A wave holds slot 0 and segments 0 to 3 of SIMD 0 when ``core_rst_n``
       pulses in mid-traffic. The partition gives the same slot and segments to
       a new wave. A SIMD that kept the old wave retires slot 0 later, which
       frees the new wave's registers and reports its tag done, and credits for
       rows from before the reset overfill the count of 8.
     - High
     - Every core reset also resets the four SIMDs, which send no retire or
       credit until the partitions are out of reset. No RTL change.
     - ``+test=core_reset`` (8 rows and slot 0 on every SIMD after a reset
       with waves resident and credits owed), and the bench's check of the
       SIMD rule at every reset
   * - R20
     - The partitions draw their supply through the top's M7 straps, but the
       top's macro loads list only its three SRAMs (7 mW). Each partition
       holds 16 mW of SRAM and the power of its cells. A top grid analysed
       with the listed loads leaves out most of the current, so both levels
       can read under 1.5% while the real drop is well above 3%.
     - High
     - The top's drop analysis loads each hardened partition at its supply
       pins with the power of its own signed-off run, which is the sign-off
       command's rule for a hardened block, and no entry overrides it. The
       project's target script fails when the top's drop input lacks any
       partition's load, and adds both levels' drops against 3%.
     - Top sign-off (ir), ``scripts/check_targets.py`` (partition load and
       the sum of both levels)
   * - R21
     - Bank-group ECO as first designed. Three new partition pins
       (``avail_groups``) change the frozen abstract and pin order. The top's
       routed database places four instances of the base master, which
       ``swapMaster`` will not exchange for a master with more terminals
       (ODB-0045), and ``[frozen]`` ports, pins, netlist and placement would
       fail at both levels without written exceptions.
     - Medium
     - No new pin. The partition holds a workgroup with S of 8 or more
       without ``wg_admit`` until it owes nothing and has D wholly free
       groups, which it counts itself, and the top selects on the base
       figures. Abstract, pin order, constraints and the top's instances stay
       as they are. A held workgroup waits at most until its SIMD drains.
     - ``+test=bank_admit`` on the ECO revision (held workgroups seen at
       their first launch), ``[frozen]`` ports, pins and pin order in each
       ECO's sign-off, model self-test
   * - R22
     - Bank-group ECO. The owed-large term and the mask took S from the head
       of ``wla_wg_queue``. If the head changed one edge before
       ``owed_segs_q``, a SIMD free only at 10 to 31 that owes A (W = 1,
       S = 9) would publish a run of 13 and admit B (W = 3, S = 4), and B's
       third wave would find no run once A takes 16 to 24.
     - Medium
     - The flop ``owed_large_q``, set when a large workgroup's segments enter
       ``owed_segs_q`` and cleared when it reaches 0, sets bit 6 of the owed
       figure. The mask is decoded from the size fields that form the
       legal-start vector in the same cycle.
     - ``+test=bank_admit`` on the ECO revision (B offered behind A),
       ``+test=bank_random`` with retires held back, model self-test
   * - R23
     - Bank-group ECO. A partition takes a large workgroup only after a
       snapshot shows nothing owed, so workgroups of S = 12 sent back to back
       to one partition follow every 11 cycles for W = 1 and every 13 for
       W = 2 (6.5 a wave), up to 15 with LDS, against 6 a wave in the plan's
       rate table.
     - Medium
     - Rates stated in the specification (section 4.2) and the interface
       datasheet (section 7.6): 2W + 9 cycles a workgroup, up to two more
       with LDS, while the registers of the next workgroup are free in time
       (R27). The base table is corrected to the handshake's 10 cycles for
       single-wave workgroups without LDS.
     - ``+test=workload`` on the ECO revision (one partition, W = 1 with
       S = 12 and W = 2 with S = 8, with and without LDS)
   * - R24
     - Both ECOs. The router moves neighbouring wires and clock trunks while
       it routes ECO nets, and a FIXED wire type or ``dont_touch`` does not
       stop it. A moved trunk can use up the 6.4 ps of FF hold margin into
       SIMD 1 (R11).
     - Medium
     - The ECO script routes in a session read from the start DEF, with
       every clock net held as special wiring except the leaves that gain a
       flop, and splices the routed nets into the patched DEF.
     - ``[frozen]`` ``clock_tree`` at both levels, flat timing on the ECO
       revision (``clock_arrival`` items, FF hold into each partition)
   * - R25
     - One sign-off of the ECO revision from the base database would count
       the cells of both top ECOs against one limit of 150, and the 1% bound
       on moved cells came from the planned 24,000 partition cells (240),
       where 1% of the 19,582 placed cells is 196.
     - Low
     - Each ECO has its own start database and a ``cells_added`` goal of 150,
       with the launch-disable ECO first at the top. The bound on moved cells
       is 1% of the start database's placed cells, and unchanged cells stay
       LOCKED around detailed placement.
     - ``[frozen]`` ``cells_added`` and ``cells_moved``, one configuration
       for each ECO and level
   * - R26
     - Two ECO bench checks were stricter than Interface Datasheet section
       5.6 (no workgroup at a newly fenced SIMD four cycles after the write,
       none selected after ``csr_rst_n`` until the write). Base runs left the
       mask at its reset value of 1111, so on the ECO revision they would
       launch nothing.
     - Low
     - Checks worded after the interface datasheet. Every base run is
       repeated on the ECO revision with ``LAUNCH_MASK`` written to 0 first.
     - Launch-disable bench cases, base runs on the ECO netlists
   * - R27
     - Bank-group ECO, rate table of section 4.2. Workgroups of S = 12 are
       sent back to back to all four partitions, and every wave is retired in
       the cycle after its last row. W = 3 runs at one wave every 15 cycles
       and W = 2 at one every 10, against 6 and 6.5 in the table. No
       partition holds one of these workgroups. At W = 3 the top waits 31 of
       the 45 cycles of each workgroup for a free run of W x S, because a
       group takes one wave of 12 and the registers of a workgroup can be
       taken again only about 40 cycles after its admission.
     - Medium
     - No RTL change. The base revision runs the same workgroups at the same
       rates, and one partition meets 2W + 9 cycles a workgroup exactly. The
       table states its figures only for W = 1 and for W = 2 with S = 8,
       where the registers are free in time, and the other rates are
       recorded without a figure.
     - ``+test=workload`` on the ECO revision (one partition judged, four
       partitions recorded)

2. Later Reviews
================

The designs of both ECOs (Archway-WLA Specification, section 14) change the
architecture and get the same review before their scripts are written. Findings
R5, R13 and R17 were inputs to that review, and R21 to R26 are its findings.
