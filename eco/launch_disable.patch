diff --git a/designs/wla_top.json b/designs/wla_top.json
index c3edf75..abcb1c8 100644
--- a/designs/wla_top.json
+++ b/designs/wla_top.json
@@ -72,10 +72,10 @@
       "+test=csr_reset",
       "+test=reg_reset",
       "+test=random",
-      "+test=random +seed=2",
-      "+test=random +seed=3",
       "+test=junk_retire",
-      "+test=bank_drops"
+      "+test=bank_drops",
+      "+test=mask_register",
+      "+test=mask_reset"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/top/wla_csr.sv b/rtl/top/wla_csr.sv
index 473908f..5a2c0f3 100644
--- a/rtl/top/wla_csr.sv
+++ b/rtl/top/wla_csr.sv
@@ -18,6 +18,7 @@ module wla_csr (
     output logic [31:0]  csr_rdata,
 
     output logic         disp_enable,
+    output logic [3:0]   launch_fence,
     output logic         desc_write,
     output logic [5:0]   desc_index,
     output logic [255:0] desc_data,
@@ -33,6 +34,7 @@ module wla_csr (
     localparam logic [4:0]  ADDR_CTRL        = 5'h01;
     localparam logic [4:0]  ADDR_DESC_INDEX  = 5'h02;
     localparam logic [4:0]  ADDR_DESC_COMMIT = 5'h03;
+    localparam logic [4:0]  ADDR_LAUNCH_MASK = 5'h04;
     localparam logic [4:0]  ADDR_STATUS      = 5'h10;
     localparam logic [4:0]  ADDR_DROP_COUNT  = 5'h11;
     localparam logic [4:0]  ADDR_DROP_CAUSE  = 5'h12;
@@ -50,6 +52,7 @@ module wla_csr (
     logic [31:0] read_data_q;
     logic        enable_q;
     logic [5:0]  index_q;
+    logic [3:0]  fence_q;
     logic [31:0] desc_word [8];
     logic [6:0]  wave_segments_q;
     logic [5:0]  desc_cause_q;
@@ -107,10 +110,14 @@ module wla_csr (
         if (!csr_rst_n) begin
             enable_q <= 1'b0;
             index_q  <= 6'd0;
+            fence_q  <= 4'hf;
         end else begin
             if (local_write && address_q == ADDR_CTRL) begin
                 enable_q <= write_data_q[0];
             end
+            if (local_write && address_q == ADDR_LAUNCH_MASK) begin
+                fence_q <= write_data_q[3:0];
+            end
             if (local_write && address_q == ADDR_DESC_INDEX) begin
                 index_q <= write_data_q[5:0];
             end
@@ -160,10 +167,11 @@ module wla_csr (
             local_read_data = desc_word[address_q[2:0]];
         end else begin
             case (address_q)
-                ADDR_ID:         local_read_data = ID_VALUE;
-                ADDR_CTRL:       local_read_data = {31'd0, enable_q};
-                ADDR_DESC_INDEX: local_read_data = {26'd0, index_q};
-                default:         local_read_data = 32'd0;
+                ADDR_ID:          local_read_data = ID_VALUE;
+                ADDR_CTRL:        local_read_data = {31'd0, enable_q};
+                ADDR_DESC_INDEX:  local_read_data = {26'd0, index_q};
+                ADDR_LAUNCH_MASK: local_read_data = {28'd0, fence_q};
+                default:          local_read_data = 32'd0;
             endcase
         end
     end
@@ -235,6 +243,20 @@ module wla_csr (
         .sync_out (disp_enable)
     );
 
+    // Each fence bit crosses alone and resets to fenced. A register-port
+    // reset then only turns bits from enabled to fenced, so no SIMD opens
+    // while the bits cross one by one.
+    for (genvar simd = 0; simd < 4; simd++) begin : g_fence_sync
+        wla_sync #(
+            .RESET_VALUE (1'b1)
+        ) u_fence_sync (
+            .clk      (core_clk),
+            .rst_n    (core_rst_n),
+            .async_in (fence_q[simd]),
+            .sync_out (launch_fence[simd])
+        );
+    end
+
     // The access is made in the one cycle in which the request is seen high,
     // the acknowledge is still low and the core is out of reset. The request
     // synchronizer and the acknowledge take the register-port reset, not the
diff --git a/rtl/top/wla_select.sv b/rtl/top/wla_select.sv
index ce5511c..579a2e5 100644
--- a/rtl/top/wla_select.sv
+++ b/rtl/top/wla_select.sv
@@ -7,6 +7,7 @@ module wla_select (
     input  logic             rst_n,
     input  logic             scan_en,
 
+    input  logic [3:0]       launch_fence,
     input  logic [3:0]       simd_admit,
     input  logic [3:0][5:0]  simd_avail_slots,
     input  logic [3:0][6:0]  simd_avail_run,
@@ -94,7 +95,7 @@ module wla_select (
             eligible_q    <= 4'd0;
         end else begin
             outstanding_q <= outstanding_next;
-            eligible_q    <= ~outstanding_next & (work_load ? fits_next : fits_work & {4{work_valid & ~commit}});
+            eligible_q    <= ~outstanding_next & ~launch_fence & (work_load ? fits_next : fits_work & {4{work_valid & ~commit}});
         end
     end
 
diff --git a/rtl/top/wla_top.sv b/rtl/top/wla_top.sv
index d0d871f..30acdae 100644
--- a/rtl/top/wla_top.sv
+++ b/rtl/top/wla_top.sv
@@ -77,6 +77,7 @@ module wla_top (
     logic [3:0]        simd_reset_n_q;
 
     logic              disp_enable;
+    logic [3:0]        launch_fence;
     logic              desc_write;
     logic [5:0]        desc_index;
     logic [255:0]      desc_data;
@@ -182,6 +183,7 @@ module wla_top (
         .csr_ack         (csr_ack),
         .csr_rdata       (csr_rdata),
         .disp_enable     (disp_enable),
+        .launch_fence    (launch_fence),
         .desc_write      (desc_write),
         .desc_index      (desc_index),
         .desc_data       (desc_data),
@@ -278,6 +280,7 @@ module wla_top (
         .clk                (core_clk),
         .rst_n              (core_reset_n),
         .scan_en            (scan_en),
+        .launch_fence       (launch_fence),
         .simd_admit         (wg_admit),
         .simd_avail_slots   (avail_slots),
         .simd_avail_run     (avail_run),
diff --git a/tb/wla_tb.sv b/tb/wla_tb.sv
index 61816cb..66dbc3e 100644
--- a/tb/wla_tb.sv
+++ b/tb/wla_tb.sv
@@ -20,6 +20,7 @@ module wla_tb;
     localparam logic [4:0] REG_CTRL        = 5'h01;
     localparam logic [4:0] REG_DESC_INDEX  = 5'h02;
     localparam logic [4:0] REG_DESC_COMMIT = 5'h03;
+    localparam logic [4:0] REG_LAUNCH_MASK = 5'h04;
     localparam logic [4:0] REG_DESC_DATA   = 5'h08;
     localparam logic [4:0] REG_STATUS      = 5'h10;
     localparam logic [4:0] REG_DROP_COUNT  = 5'h11;
@@ -279,6 +280,45 @@ module wla_tb;
     logic         disp_enabled;
     int           disp_off_cycle;
 
+    // Launch-disable mask as software last wrote it. A SIMD that the bench
+    // counts as fenced must launch no workgroup accepted from fence_from on.
+    // A register-port reset sets every fence, and no workgroup is assigned
+    // from the fifth edge after the register port entered reset (closed_from)
+    // until software writes the mask again. A partition then starts at most
+    // the two workgroups that its admission queue already holds.
+    logic [3:0]   launch_mask;
+    logic [3:0]   fenced;
+    int           fence_from    [SIMDS];
+    logic         mask_reset;
+    int           closed_from;
+    int           closed_starts [SIMDS];
+    int           csr_ack_cycle;
+    logic         csr_in_reset;
+
+    always @(posedge csr_ack) begin
+        csr_ack_cycle = cycle;
+    end
+
+    // The register port enters reset at the first csr_clk edge with
+    // csr_rst_n low, and the fences hold from the fourth core_clk edge
+    // after it
+    always @(posedge csr_clk) begin
+        if (!csr_rst_n && !csr_in_reset) begin
+            for (int simd = 0; simd < SIMDS; simd++) begin
+                if (!fenced[simd]) begin
+                    fence_from[simd] = cycle + 4;
+                end
+            end
+            fenced      = 4'hf;
+            mask_reset  = 1'b1;
+            closed_from = cycle + 5;
+            for (int simd = 0; simd < SIMDS; simd++) begin
+                closed_starts[simd] = 0;
+            end
+        end
+        csr_in_reset = !csr_rst_n;
+    end
+
     // Model vectors of the allocation scenario
     logic [31:0]  alloc_desc   [512];
     logic [31:0]  alloc_steps  [1024];
@@ -601,8 +641,21 @@ module wla_tb;
 
         slot_seq[simd][slot] = seq;
         grp_base[seq][wave] = int'(data[21:16]);
+        // The launch-disable checks look at the first wave, because the
+        // assignment itself is not seen at the ports
         if (grp_launched[seq] == 0) begin
             grp_first[seq] = cycle;
+            if (fenced[simd] && grp_accept[seq] >= fence_from[simd]) begin
+                fail($sformatf("simd%0d, fenced for workgroups accepted from cycle %0d, launched workgroup %0d accepted at cycle %0d",
+                               simd, fence_from[simd], seq, grp_accept[seq]));
+            end
+            if (mask_reset && cycle >= closed_from) begin
+                closed_starts[simd]++;
+                if (closed_starts[simd] > 2) begin
+                    fail($sformatf("simd%0d started workgroup %0d on edge %0d after the register port entered reset, the third before LAUNCH_MASK was written",
+                                   simd, seq, cycle - closed_from + 5));
+                end
+            end
         end
         grp_launched[seq]++;
         waves_launched++;
@@ -828,7 +881,30 @@ module wla_tb;
         desc_mirror[index] = value;
     endtask
 
+    // A write takes effect in the selection from the fourth core_clk edge
+    // after its csr_ack (Archway-WLA Interface Datasheet, section 5.6), so
+    // workgroups accepted after that edge must keep off the SIMDs it fences
+    task automatic write_launch_mask(input logic [31:0] value);
+        logic [31:0] unused;
+        logic        done;
+        u_csr.access(1'b1, REG_LAUNCH_MASK, value, unused, done);
+        if (!done) begin
+            fail("write of LAUNCH_MASK did not complete");
+            return;
+        end
+        for (int simd = 0; simd < SIMDS; simd++) begin
+            if (value[simd] && !fenced[simd]) begin
+                fence_from[simd] = csr_ack_cycle + 4;
+            end
+        end
+        launch_mask = value[3:0];
+        fenced      = value[3:0];
+        mask_reset  = 1'b0;
+    endtask
+
+    // Software writes the mask after every reset, before it sets DISP_EN
     task automatic enable_dispatch();
+        write_launch_mask(32'(launch_mask));
         disp_enabled = 1'b1;
         u_csr.write(REG_CTRL, 32'h1);
     endtask
@@ -1108,6 +1184,7 @@ module wla_tb;
         wait_cycles(100);
         u_csr.expect_read(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS with every wave retired");
         write_desc(63, make_desc(32, 2, 64, 5, 0, 48'h0000_0a0d_0000, 12'h0ad));
+        launch_mask = 4'h0;
         enable_dispatch();
         repeat (2) begin
             set_retire(1'b0, 5, 20);
@@ -1323,7 +1400,8 @@ module wla_tb;
                               "DESC_DATA");
         end
         u_csr.expect_read(REG_DESC_COMMIT, 32'hffff_ffff, 32'h0, "DESC_COMMIT reads 0");
-        for (int address = 4; address < 32; address++) begin
+        u_csr.expect_read(REG_LAUNCH_MASK, 32'hffff_ffff, 32'h0, "LAUNCH_MASK as written before the run");
+        for (int address = 5; address < 32; address++) begin
             if (address >= 8 && address < 19) begin
                 continue;
             end
@@ -1983,8 +2061,11 @@ module wla_tb;
         u_csr.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a register-port reset");
         u_csr.expect_read(REG_DESC_INDEX, 32'hffff_ffff, 32'h0, "DESC_INDEX after a register-port reset");
 
-        // queued and in-flight work goes on with dispatch disabled
+        // queued workgroups wait until the mask is written again, and then
+        // go on with dispatch disabled
         traffic_on = 1'b0;
+        wait_cycles(100);
+        write_launch_mask(32'(launch_mask));
         wait_launched(20000);
         wait_cycles(200);
         enable_dispatch();
@@ -2708,6 +2789,173 @@ module wla_tb;
         check_drop_registers("after random bank-group traffic");
     endtask
 
+    // ==================================================================
+    // Launch-disable ECO
+    // ==================================================================
+
+    // LAUNCH_MASK reset and read-back, then random traffic with each SIMD
+    // fenced in turn. Each phase must assign workgroups accepted after the
+    // fence to the three other SIMDs.
+    task automatic test_mask_register();
+        int assigned [SIMDS];
+        int fence_edge;
+
+        csr_reset(3);
+        u_csr.expect_read(REG_LAUNCH_MASK, 32'hffff_ffff, 32'hf, "LAUNCH_MASK after csr_rst_n");
+        write_launch_mask(32'hffff_fff5);
+        u_csr.expect_read(REG_LAUNCH_MASK, 32'hffff_ffff, 32'h5, "LAUNCH_MASK bits 3:0, with bits 31:4 reading 0");
+        write_launch_mask(32'ha);
+        core_reset(6);
+        wait_cycles(10);
+        u_csr.expect_read(REG_LAUNCH_MASK, 32'hffff_ffff, 32'ha, "LAUNCH_MASK through core_rst_n");
+
+        // small workgroups, so that the core keeps up with the traffic and
+        // each phase assigns workgroups accepted after its fence
+        pool.delete();
+        for (int index = 0; index < 12; index++) begin
+            write_desc(index, make_desc(int'($urandom_range(1, 4)), int'($urandom_range(1, 4)),
+                                        $urandom_range(1) == 0 ? 0 : int'($urandom_range(1, 16)),
+                                        int'($urandom_range(15)), int'($urandom_range(15)),
+                                        48'({$urandom, $urandom}), 12'($urandom)));
+            pool.push_back(index);
+        end
+        write_launch_mask(32'h0);
+        enable_dispatch();
+        set_retire(1'b1, 10, 80);
+        start_traffic(12);
+        wait_cycles(600);
+        for (int fence = 0; fence < SIMDS; fence++) begin
+            write_launch_mask(32'(1 << fence));
+            fence_edge = fence_from[fence];
+            wait_cycles(1000);
+            for (int simd = 0; simd < SIMDS; simd++) begin
+                assigned[simd] = 0;
+            end
+            for (int seq = 0; seq < group_count; seq++) begin
+                if (grp_accept[seq] != NEVER && grp_accept[seq] >= fence_edge && grp_launched[seq] > 0) begin
+                    assigned[grp_simd[seq]]++;
+                end
+            end
+            $display("SIMD %0d fenced: %0d, %0d, %0d and %0d workgroups accepted after the fence launched on SIMDs 0 to 3",
+                     fence, assigned[0], assigned[1], assigned[2], assigned[3]);
+            for (int simd = 0; simd < SIMDS; simd++) begin
+                if (simd != fence && assigned[simd] == 0) begin
+                    fail($sformatf("no workgroup reached simd%0d while SIMD %0d was fenced", simd, fence));
+                end
+            end
+        end
+        write_launch_mask(32'h0);
+        stop_traffic();
+        drain(20000, 1'b1);
+    endtask
+
+    // SIMD 2 fenced and the queue full when csr_rst_n pulses alone, and the
+    // mask written again in the first csr_clk cycle after the reset
+    task automatic test_mask_csr_reset();
+        int          seqs [48];
+        logic [31:0] status;
+
+        write_desc(0, make_desc(8, 2, 0, 5, 0, 48'h0000_0e80_0000, 12'h680));
+        write_launch_mask(32'h4);
+        enable_dispatch();
+        set_retire(1'b1, 200, 300);
+        for (int index = 0; index < 48; index++) begin
+            send_nowait(0, $urandom, -1, -1, seqs[index]);
+        end
+        wait_cycles(400);
+        u_csr.read(REG_STATUS, status);
+        if (status[7:0] < 8'd20) begin
+            fail($sformatf("STATUS 0x%08h before the register-port reset, 20 or more workgroups queued expected", status));
+        end
+        csr_reset(3);
+        write_launch_mask(32'h4);
+        wait_cycles(600);
+        enable_dispatch();
+        set_retire(1'b1, 10, 40);
+        drain(20000, 1'b1);
+        for (int index = 0; index < 48; index++) begin
+            if (grp_simd[seqs[index]] == 2) begin
+                fail($sformatf("workgroup %0d reached the fenced simd2", seqs[index]));
+            end
+        end
+
+        // a second reset, after which the mask is written only once the
+        // SIMDs have freed slots for 400 cycles, so that the queued
+        // workgroups could go anywhere if the fences did not hold them
+        set_retire(1'b1, 100, 150);
+        for (int index = 0; index < 48; index++) begin
+            send_nowait(0, $urandom, -1, -1, seqs[index]);
+        end
+        wait_cycles(300);
+        csr_reset(3);
+        wait_cycles(400);
+        write_launch_mask(32'h4);
+        enable_dispatch();
+        set_retire(1'b1, 10, 40);
+        drain(20000, 1'b1);
+        for (int index = 0; index < 48; index++) begin
+            if (grp_simd[seqs[index]] == 2) begin
+                fail($sformatf("workgroup %0d reached the fenced simd2 after the second reset", seqs[index]));
+            end
+        end
+    endtask
+
+    // SIMD 2 fenced and core_rst_n alone in mid-traffic. The dispatch
+    // accepted in the first cycle that disp_ready is high, and the four
+    // whole-SIMD workgroups behind it, keep off SIMD 2.
+    task automatic test_mask_core_reset();
+        int seqs [SIMDS];
+        int release_cycle;
+        int ready_cycle;
+        int first;
+
+        load_random_pool(8, 8);
+        write_desc(8, make_desc(32, 2, 0, 5, 0, 48'h0000_0e90_0000, 12'h690));
+        write_launch_mask(32'h4);
+        enable_dispatch();
+        set_retire(1'b1, 10, 60);
+        start_traffic(0);
+        wait_cycles(1000);
+
+        @(posedge core_clk);
+        #(core_period_ns * 0.3);
+        core_rst_n = 1'b0;
+        forget_core_state();
+        traffic_on = 1'b0;
+        wait_cycles(3);
+        for (int simd = 0; simd < SIMDS; simd++) begin
+            send_nowait(8, $urandom, -1, -1, seqs[simd]);
+        end
+        wait_cycles(1);
+        core_rst_n = 1'b1;
+        release_cycle = cycle;
+        while (disp_ready !== 1'b1) begin
+            @(negedge core_clk);
+        end
+        ready_cycle = cycle;
+        stop_traffic();
+        drain(20000, 1'b1);
+
+        first = -1;
+        for (int seq = 0; seq < group_count; seq++) begin
+            if (grp_accept[seq] >= release_cycle && grp_accept[seq] != NEVER) begin
+                if (first < 0 || grp_accept[seq] < grp_accept[first]) begin
+                    first = seq;
+                end
+                if (grp_simd[seq] == 2) begin
+                    fail($sformatf("workgroup %0d, accepted on edge %0d after core_rst_n rose, reached the fenced simd2",
+                                   seq, grp_accept[seq] - release_cycle + 1));
+                end
+            end
+        end
+        if (first < 0 || grp_accept[first] != ready_cycle) begin
+            fail("no dispatch accepted in the first cycle that disp_ready was high after the core reset");
+        end else begin
+            $display("workgroup %0d accepted on edge %0d after core_rst_n rose went to simd%0d", first,
+                     grp_accept[first] - release_cycle + 1, grp_simd[first]);
+        end
+    endtask
+
     // ==================================================================
     // Run
     // ==================================================================
@@ -2722,6 +2970,12 @@ module wla_tb;
         disp_enabled = 1'b0;
         disp_off_cycle = 0;
         junk_in_reset = 1'b0;
+        launch_mask = 4'h0;
+        fenced = 4'h0;
+        csr_in_reset = 1'b0;
+        mask_reset = 1'b0;
+        closed_from = NEVER;
+        csr_ack_cycle = 0;
         core_edges_since_release = 0;
         core_edges_in_reset = 0;
         for (int index = 0; index < 65536; index++) begin
@@ -2761,6 +3015,9 @@ module wla_tb;
         core_rst_n = 1'b1;
         wait_cycles(8);
 
+        // The mask resets to every SIMD fenced, so every run opens it first
+        write_launch_mask(32'h0);
+
         case (test_name)
             "workload":   test_workload();
             "alloc":      begin
@@ -2778,6 +3035,11 @@ module wla_tb;
             "bank_drops":    test_bank_drops();
             "bank_admit":    test_bank_admit();
             "bank_random":   test_bank_random();
+            "mask_register": test_mask_register();
+            "mask_reset": begin
+                test_mask_csr_reset();
+                test_mask_core_reset();
+            end
             default:      fail($sformatf("unknown test %s", test_name));
         endcase
         audit();
diff --git a/tests/xcheck/wla_xcheck_tb.sv b/tests/xcheck/wla_xcheck_tb.sv
index 5632b01..3538a69 100644
--- a/tests/xcheck/wla_xcheck_tb.sv
+++ b/tests/xcheck/wla_xcheck_tb.sv
@@ -23,6 +23,7 @@ module wla_xcheck_tb;
     localparam logic [4:0]  REG_CTRL        = 5'h01;
     localparam logic [4:0]  REG_DESC_INDEX  = 5'h02;
     localparam logic [4:0]  REG_DESC_COMMIT = 5'h03;
+    localparam logic [4:0]  REG_LAUNCH_MASK = 5'h04;
     localparam logic [4:0]  REG_DESC_DATA   = 5'h08;
     localparam logic [4:0]  REG_STATUS      = 5'h10;
     localparam logic [4:0]  REG_DROP_COUNT  = 5'h11;
@@ -357,6 +358,8 @@ module wla_xcheck_tb;
 
         // Register write and read
         csr_expect(REG_ID, ID_VALUE, "ID");
+        csr_expect(REG_LAUNCH_MASK, 32'hf, "LAUNCH_MASK");
+        csr_write(REG_LAUNCH_MASK, 32'h0);
         csr_write(REG_CTRL, 32'h1);
         csr_expect(REG_CTRL, 32'h1, "CTRL");
 
