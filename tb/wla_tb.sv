// ======================================================================
// wla_tb.sv
// Self-checking top-level testbench of Archway-WLA
// ======================================================================
`timescale 1ns / 1ps

module wla_tb;

    localparam int SIMDS  = 4;
    localparam int GROUPS = 8192;
    localparam int NEVER  = 32'h7fff_ffff;

    // LDS frees are seen 24 cycles after the last retire. Tags have no
    // stated bound, so the same rule with a wider margin is assumed.
    localparam int LDS_RELEASE_CYCLES = 26;
    localparam int TAG_RELEASE_CYCLES = 64;

    // Register map
    localparam logic [4:0] REG_ID          = 5'h00;
    localparam logic [4:0] REG_CTRL        = 5'h01;
    localparam logic [4:0] REG_DESC_INDEX  = 5'h02;
    localparam logic [4:0] REG_DESC_COMMIT = 5'h03;
    localparam logic [4:0] REG_DESC_DATA   = 5'h08;
    localparam logic [4:0] REG_STATUS      = 5'h10;
    localparam logic [4:0] REG_DROP_COUNT  = 5'h11;
    localparam logic [4:0] REG_DROP_CAUSE  = 5'h12;
    localparam logic [31:0] ID_VALUE       = 32'h574C_4101;

    typedef enum int {
        GROUP_FREE     = 0,
        GROUP_OFFERED  = 1,
        GROUP_ACCEPTED = 2,
        GROUP_DROPPED  = 3,
        GROUP_LOST     = 4
    } group_state_t;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    real  core_period_ns;
    logic core_clk   = 1'b0;
    logic csr_clk    = 1'b0;
    logic core_rst_n = 1'b1;
    logic csr_rst_n  = 1'b1;
    int   cycle      = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 1.111;
        end
        forever begin
            #(core_period_ns / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        #(1.37);
        forever begin
            #(2.0) csr_clk = ~csr_clk;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // ==================================================================
    // Design under test
    // ==================================================================

    logic         disp_valid = 1'b0;
    logic [127:0] disp_data  = '0;
    wire          disp_ready;

    wire          csr_req;
    wire          csr_we;
    wire  [4:0]   csr_addr;
    wire  [31:0]  csr_wdata;
    wire          csr_ack;
    wire  [31:0]  csr_rdata;

    wire          lnc_valid  [SIMDS];
    wire  [159:0] lnc_data   [SIMDS];
    wire          vrf_valid  [SIMDS];
    wire          vrf_last   [SIMDS];
    wire  [4:0]   vrf_slot   [SIMDS];
    wire  [9:0]   vrf_addr   [SIMDS];
    wire  [511:0] vrf_data   [SIMDS];
    wire          vrf_credit [SIMDS];
    wire          ret_valid  [SIMDS];
    wire  [4:0]   ret_slot   [SIMDS];

    wire  [18:0]  scan_out;

    wla_top dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .csr_clk          (csr_clk),
        .csr_rst_n        (csr_rst_n),
        .disp_valid       (disp_valid),
        .disp_ready       (disp_ready),
        .disp_data        (disp_data),
        .csr_req          (csr_req),
        .csr_we           (csr_we),
        .csr_addr         (csr_addr),
        .csr_wdata        (csr_wdata),
        .csr_ack          (csr_ack),
        .csr_rdata        (csr_rdata),
        .simd0_lnc_valid  (lnc_valid[0]),
        .simd0_lnc_data   (lnc_data[0]),
        .simd0_vrf_valid  (vrf_valid[0]),
        .simd0_vrf_last   (vrf_last[0]),
        .simd0_vrf_slot   (vrf_slot[0]),
        .simd0_vrf_addr   (vrf_addr[0]),
        .simd0_vrf_data   (vrf_data[0]),
        .simd0_vrf_credit (vrf_credit[0]),
        .simd0_ret_valid  (ret_valid[0]),
        .simd0_ret_slot   (ret_slot[0]),
        .simd1_lnc_valid  (lnc_valid[1]),
        .simd1_lnc_data   (lnc_data[1]),
        .simd1_vrf_valid  (vrf_valid[1]),
        .simd1_vrf_last   (vrf_last[1]),
        .simd1_vrf_slot   (vrf_slot[1]),
        .simd1_vrf_addr   (vrf_addr[1]),
        .simd1_vrf_data   (vrf_data[1]),
        .simd1_vrf_credit (vrf_credit[1]),
        .simd1_ret_valid  (ret_valid[1]),
        .simd1_ret_slot   (ret_slot[1]),
        .simd2_lnc_valid  (lnc_valid[2]),
        .simd2_lnc_data   (lnc_data[2]),
        .simd2_vrf_valid  (vrf_valid[2]),
        .simd2_vrf_last   (vrf_last[2]),
        .simd2_vrf_slot   (vrf_slot[2]),
        .simd2_vrf_addr   (vrf_addr[2]),
        .simd2_vrf_data   (vrf_data[2]),
        .simd2_vrf_credit (vrf_credit[2]),
        .simd2_ret_valid  (ret_valid[2]),
        .simd2_ret_slot   (ret_slot[2]),
        .simd3_lnc_valid  (lnc_valid[3]),
        .simd3_lnc_data   (lnc_data[3]),
        .simd3_vrf_valid  (vrf_valid[3]),
        .simd3_vrf_last   (vrf_last[3]),
        .simd3_vrf_slot   (vrf_slot[3]),
        .simd3_vrf_addr   (vrf_addr[3]),
        .simd3_vrf_data   (vrf_data[3]),
        .simd3_vrf_credit (vrf_credit[3]),
        .simd3_ret_valid  (ret_valid[3]),
        .simd3_ret_slot   (ret_slot[3]),
        .scan_en          (1'b0),
        .scan_in          (19'd0),
        .scan_out         (scan_out)
    );

    // ==================================================================
    // Register port and SIMD responders
    // ==================================================================

    int csr_errors;

    wla_tb_csr u_csr (
        .clk    (csr_clk),
        .rst_n  (csr_rst_n),
        .req    (csr_req),
        .we     (csr_we),
        .addr   (csr_addr),
        .wdata  (csr_wdata),
        .ack    (csr_ack),
        .rdata  (csr_rdata),
        .errors (csr_errors)
    );

    int csr_request_cycle = 0;

    always @(posedge csr_req) begin
        csr_request_cycle = cycle;
    end

    logic [3:0] launch_dx      [SIMDS];
    logic [3:0] launch_dy      [SIMDS];
    int         launch_accept  [SIMDS];
    int         credit_mode    [SIMDS];
    int         hold_cycles    [SIMDS];
    logic       credit_stop    [SIMDS];
    logic       retire_enable  [SIMDS];
    int         life_min       [SIMDS];
    int         life_max       [SIMDS];
    logic       force_retire   [SIMDS];
    logic [4:0] force_slot     [SIMDS];
    logic       junk_in_reset;
    int         simd_errors    [SIMDS];
    int         simd_resident  [SIMDS];
    int         simd_unwritten [SIMDS];
    int         rows_seen      [SIMDS];

    for (genvar simd = 0; simd < SIMDS; simd++) begin : g_simd
        wla_tb_simd #(
            .SIMD (simd)
        ) u_simd (
            .clk           (core_clk),
            .rst_n         (core_rst_n),
            .cycle         (cycle),
            .lnc_valid     (lnc_valid[simd]),
            .lnc_data      (lnc_data[simd]),
            .vrf_valid     (vrf_valid[simd]),
            .vrf_last      (vrf_last[simd]),
            .vrf_slot      (vrf_slot[simd]),
            .vrf_addr      (vrf_addr[simd]),
            .vrf_data      (vrf_data[simd]),
            .vrf_credit    (vrf_credit[simd]),
            .ret_valid     (ret_valid[simd]),
            .ret_slot      (ret_slot[simd]),
            .dim_x_log     (launch_dx[simd]),
            .dim_y_log     (launch_dy[simd]),
            .accept_cycle  (launch_accept[simd]),
            .credit_mode   (credit_mode[simd]),
            .hold_cycles   (hold_cycles[simd]),
            .credit_stop   (credit_stop[simd]),
            .retire_enable (retire_enable[simd]),
            .life_min      (life_min[simd]),
            .life_max      (life_max[simd]),
            .force_retire  (force_retire[simd]),
            .force_slot    (force_slot[simd]),
            .junk_in_reset (junk_in_reset),
            .errors        (simd_errors[simd]),
            .resident      (simd_resident[simd]),
            .unwritten     (simd_unwritten[simd])
        );
    end

    // ==================================================================
    // Workgroup records
    // ==================================================================

    logic [255:0] desc_mirror [64];

    group_state_t grp_state    [GROUPS];
    logic [5:0]   grp_desc     [GROUPS];
    logic [31:0]  grp_wg_id    [GROUPS];
    logic [15:0]  grp_disp_num [GROUPS];
    int           grp_waves    [GROUPS];
    int           grp_segs     [GROUPS];
    int           grp_gran     [GROUPS];
    logic [3:0]   grp_dx       [GROUPS];
    logic [3:0]   grp_dy       [GROUPS];
    logic [47:0]  grp_code     [GROUPS];
    logic [11:0]  grp_flags    [GROUPS];
    logic [59:0]  grp_alt      [GROUPS];
    logic         grp_has_alt  [GROUPS];
    logic [4:0]   grp_causes   [GROUPS];
    int           grp_step     [GROUPS];
    int           grp_launched [GROUPS];
    int           grp_retired  [GROUPS];
    int           grp_simd     [GROUPS];
    int           grp_tag      [GROUPS];
    int           grp_lds_base [GROUPS];
    int           grp_accept   [GROUPS];
    int           grp_done     [GROUPS];
    int           disp_map     [65536];
    int           group_count;

    int           slot_seq  [SIMDS][32];
    int           tag_live  [64];
    int           lds_live  [256];
    int           tag_order [64];
    int           lds_order [256];
    int           order_next;

    int           errors;
    int           accepted_count;
    int           waves_expected;
    int           waves_launched;
    int           expect_drop_count;
    logic [4:0]   expect_drop_cause;
    int           core_edges_since_release;
    int           core_edges_in_reset;
    logic         disp_enabled;
    int           disp_off_cycle;

    // Model vectors of the allocation scenario
    logic [31:0]  alloc_desc   [512];
    logic [31:0]  alloc_steps  [1024];
    logic [31:0]  alloc_expect [65536];
    int           step_seq     [256];

    string        test_name;
    int           seed;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    function automatic logic [4:0] causes_of(input logic [255:0] desc);
        int waves;
        int segs;
        int gran;
        waves = int'(desc[69:64]);
        segs  = int'(desc[78:72]);
        gran  = int'(desc[88:80]);
        return {gran > 256, waves * segs > 64, segs == 0, waves > 32, waves == 0};
    endfunction

    function automatic logic [255:0] make_desc(input int waves, input int segs, input int gran,
                                               input int dx, input int dy, input logic [47:0] code,
                                               input logic [11:0] flags);
        logic [255:0] desc;
        desc = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        desc[47:0]    = code;
        desc[59:48]   = flags;
        desc[69:64]   = 6'(waves);
        desc[78:72]   = 7'(segs);
        desc[88:80]   = 9'(gran);
        desc[99:96]   = 4'(dx);
        desc[103:100] = 4'(dy);
        return desc;
    endfunction

    function automatic void load_fields(input int seq, input logic [255:0] value);
        grp_waves[seq]  = int'(value[69:64]);
        grp_segs[seq]   = int'(value[78:72]);
        grp_gran[seq]   = int'(value[88:80]);
        grp_dx[seq]     = value[99:96];
        grp_dy[seq]     = value[103:100];
        grp_code[seq]   = value[47:0];
        grp_flags[seq]  = value[59:48];
        grp_causes[seq] = causes_of(value);
    endfunction

    // A rewrite reaches every accepted workgroup that has not yet reached
    // the head, because the descriptor is read there
    function automatic void take_descriptor(input int seq);
        waves_expected -= grp_waves[seq];
        load_fields(seq, desc_mirror[grp_desc[seq]]);
        waves_expected += grp_waves[seq];
    endfunction

    function automatic int new_group(input int desc, input logic [31:0] wg_id, input int disp_num,
                                     input int step);
        int seq;
        logic [255:0] value;
        seq = group_count;
        if (seq >= GROUPS) begin
            $display("BENCH FAIL: more than %0d workgroups in one run", GROUPS);
            $finish;
        end
        group_count++;
        value = desc_mirror[desc];
        grp_state[seq]    = GROUP_OFFERED;
        grp_desc[seq]     = 6'(desc);
        grp_wg_id[seq]    = wg_id;
        grp_disp_num[seq] = disp_num < 0 ? 16'(seq) : 16'(disp_num);
        load_fields(seq, value);
        grp_has_alt[seq]  = 1'b0;
        grp_step[seq]     = step;
        grp_launched[seq] = 0;
        grp_retired[seq]  = 0;
        grp_simd[seq]     = -1;
        grp_accept[seq]   = NEVER;
        grp_done[seq]     = NEVER;
        disp_map[grp_disp_num[seq]] = seq;
        return seq;
    endfunction

    // ==================================================================
    // Dispatch driver
    // ==================================================================

    // Inputs change on the falling edge of core_clk. A dispatch seen with
    // disp_ready high on a falling edge is accepted on the next rising edge.
    int   send_fifo [$];
    int   current_seq = -1;
    logic accept_pending = 1'b0;
    int   raw_desc = 0;

    localparam int RAW_DISPATCH = -2;

    always @(negedge core_clk) begin
        if (accept_pending) begin
            accept_pending = 1'b0;
            current_seq = -1;
            disp_valid = 1'b0;
            disp_data  = {$urandom, $urandom, $urandom, $urandom};
        end
        if (current_seq == -1 && send_fifo.size() > 0) begin
            current_seq = send_fifo.pop_front();
            disp_valid = 1'b1;
            if (current_seq == RAW_DISPATCH) begin
                disp_data = {$urandom, $urandom, 16'hffff, 32'h0, 10'($urandom), 6'(raw_desc)};
            end else begin
                disp_data = {$urandom, $urandom, grp_disp_num[current_seq], grp_wg_id[current_seq], 10'($urandom),
                             grp_desc[current_seq]};
            end
        end
        if (disp_valid && disp_ready === 1'b1) begin
            if (current_seq == RAW_DISPATCH) begin
                accepted_count++;
                if (expect_drop_count < 16'hffff) begin
                    expect_drop_count++;
                end
                expect_drop_cause |= causes_of(desc_mirror[raw_desc]);
            end else begin
                accept_group(current_seq);
            end
            accept_pending = 1'b1;
        end
    end

    function automatic logic sending();
        return current_seq != -1 || send_fifo.size() > 0;
    endfunction

    task automatic send_nowait(input int desc, input logic [31:0] wg_id, input int disp_num, input int step,
                               output int seq);
        seq = new_group(desc, wg_id, disp_num, step);
        send_fifo.push_back(seq);
    endtask

    task automatic send(input int desc, input logic [31:0] wg_id, input int disp_num, input int step,
                        output int seq);
        send_nowait(desc, wg_id, disp_num, step, seq);
        while (grp_state[seq] == GROUP_OFFERED) begin
            @(negedge core_clk);
        end
    endtask

    task automatic send_desc(input int desc);
        int seq;
        send(desc, $urandom, -1, -1, seq);
    endtask

    task automatic accept_group(input int seq);
        grp_accept[seq] = cycle;
        accepted_count++;
        if (!core_rst_n) begin
            grp_state[seq] = GROUP_LOST;
        end else if (grp_causes[seq] != 0) begin
            grp_state[seq] = GROUP_DROPPED;
            if (expect_drop_count < 16'hffff) begin
                expect_drop_count++;
            end
            expect_drop_cause |= grp_causes[seq];
        end else begin
            grp_state[seq] = GROUP_ACCEPTED;
            waves_expected += grp_waves[seq];
        end
    endtask

    // ==================================================================
    // Launch, retire and reset checks
    // ==================================================================

    // Launch context for the responders, looked up by dispatch number
    always_comb begin
        for (int simd = 0; simd < SIMDS; simd++) begin
            int seq;
            seq = disp_map[lnc_data[simd][147:132]];
            if (seq >= 0) begin
                launch_dx[simd]     = grp_dx[seq];
                launch_dy[simd]     = grp_dy[seq];
                launch_accept[simd] = grp_accept[seq];
            end else begin
                launch_dx[simd]     = 4'd0;
                launch_dy[simd]     = 4'd0;
                launch_accept[simd] = 0;
            end
        end
    end

    int latency_seq = -1;
    int latency_cycles = -1;

    logic figure_window = 1'b0;
    int   figure_first [SIMDS];
    int   figure_last  [SIMDS];
    int   figure_count [SIMDS];
    int   figure_rows  [SIMDS];

    task automatic take_launch(input int simd);
        logic [159:0] data;
        int seq;
        int slot;
        int wave;
        int tag;
        int lds_base;
        int lds_size;
        data     = lnc_data[simd];
        slot     = int'(data[4:0]);
        wave     = int'(data[9:5]);
        lds_base = int'(data[36:29]);
        lds_size = int'(data[45:37]);
        tag      = int'(data[51:46]);
        seq      = disp_map[data[147:132]];

        if (seq < 0) begin
            fail($sformatf("simd%0d launched unknown dispatch number 0x%04h", simd, data[147:132]));
            return;
        end
        if (grp_state[seq] == GROUP_DROPPED) begin
            fail($sformatf("simd%0d launched dropped workgroup %0d (causes 0x%02h)", simd, seq, grp_causes[seq]));
            return;
        end
        if (grp_state[seq] == GROUP_LOST) begin
            fail($sformatf("simd%0d launched workgroup %0d lost to a core reset", simd, seq));
            return;
        end
        if (grp_state[seq] != GROUP_ACCEPTED) begin
            fail($sformatf("simd%0d launched workgroup %0d before it was accepted", simd, seq));
            return;
        end
        if (grp_launched[seq] >= grp_waves[seq]) begin
            fail($sformatf("simd%0d launched wave %0d of workgroup %0d again, it has %0d waves", simd, wave,
                           seq, grp_waves[seq]));
            return;
        end
        if (wave != grp_launched[seq]) begin
            fail($sformatf("simd%0d launched wave %0d of workgroup %0d, expected wave %0d", simd, wave, seq,
                           grp_launched[seq]));
        end

        // Workgroup resources, fixed by its first wave
        if (grp_launched[seq] == 0) begin
            grp_simd[seq]     = simd;
            grp_tag[seq]      = tag;
            grp_lds_base[seq] = lds_base;
            if (tag_live[tag] >= 0) begin
                fail($sformatf("workgroup %0d got tag %0d, still held by workgroup %0d", seq, tag, tag_live[tag]));
            end
            tag_live[tag] = seq;
            if (grp_gran[seq] == 0) begin
                if (lds_base != 0) begin
                    fail($sformatf("workgroup %0d without LDS reports LDS base %0d", seq, lds_base));
                end
            end else if (lds_base + grp_gran[seq] > 256) begin
                fail($sformatf("workgroup %0d LDS %0d+%0d outside 256 granules", seq, lds_base, grp_gran[seq]));
            end else begin
                for (int granule = lds_base; granule < lds_base + grp_gran[seq]; granule++) begin
                    if (lds_live[granule] >= 0) begin
                        fail($sformatf("workgroup %0d LDS %0d+%0d overlaps workgroup %0d at granule %0d", seq,
                                       lds_base, grp_gran[seq], lds_live[granule], granule));
                        break;
                    end
                end
                for (int granule = lds_base; granule < lds_base + grp_gran[seq]; granule++) begin
                    lds_live[granule] = seq;
                end
            end
            if (seq == latency_seq) begin
                latency_cycles = cycle - 1 - grp_accept[seq];
            end
        end else begin
            if (simd != grp_simd[seq]) begin
                fail($sformatf("wave %0d of workgroup %0d on simd%0d, wave 0 was on simd%0d", wave, seq, simd,
                               grp_simd[seq]));
            end
            if (tag != grp_tag[seq] || lds_base != grp_lds_base[seq]) begin
                fail($sformatf("wave %0d of workgroup %0d has tag %0d and LDS base %0d, wave 0 had %0d and %0d",
                               wave, seq, tag, lds_base, grp_tag[seq], grp_lds_base[seq]));
            end
        end

        // Fields from the dispatch and descriptor
        if (int'(data[15:10]) != grp_waves[seq] || int'(data[28:22]) != grp_segs[seq] || lds_size != grp_gran[seq]) begin
            fail($sformatf("workgroup %0d wave %0d: waves %0d segs %0d lds_size %0d, expected %0d %0d %0d", seq,
                           wave, data[15:10], data[28:22], lds_size, grp_waves[seq], grp_segs[seq], grp_gran[seq]));
        end
        if (data[83:52] !== grp_wg_id[seq]) begin
            fail($sformatf("workgroup %0d wave %0d: wg_id 0x%08h, expected 0x%08h", seq, wave, data[83:52],
                           grp_wg_id[seq]));
        end
        if ({data[159:148], data[131:84]} !== {grp_flags[seq], grp_code[seq]} &&
            !(grp_has_alt[seq] && {data[159:148], data[131:84]} === grp_alt[seq])) begin
            fail($sformatf("workgroup %0d wave %0d: code_addr 0x%012h flags 0x%03h, expected 0x%012h 0x%03h", seq,
                           wave, data[131:84], data[159:148], grp_code[seq], grp_flags[seq]));
        end

        // Model expectation of the allocation scenario
        if (grp_step[seq] >= 0) begin
            logic [159:0] expected;
            int base;
            base = grp_step[seq] * 161;
            expected = {alloc_expect[base + 5 * wave + 5], alloc_expect[base + 5 * wave + 4],
                        alloc_expect[base + 5 * wave + 3], alloc_expect[base + 5 * wave + 2],
                        alloc_expect[base + 5 * wave + 1]};
            if (data !== expected) begin
                fail($sformatf("step %0d wave %0d on simd%0d: launch 0x%040h, model 0x%040h", grp_step[seq], wave,
                               simd, data, expected));
            end
            if (simd != int'(alloc_expect[base][17:16])) begin
                fail($sformatf("step %0d went to simd%0d, model chose simd%0d", grp_step[seq], simd,
                               alloc_expect[base][17:16]));
            end
        end

        slot_seq[simd][slot] = seq;
        grp_launched[seq]++;
        waves_launched++;
        if (figure_window) begin
            if (figure_count[simd] == 0) begin
                figure_first[simd] = cycle;
            end
            figure_last[simd] = cycle;
            figure_count[simd]++;
        end
    endtask

    task automatic take_retire(input int simd);
        int seq;
        int slot;
        slot = int'(ret_slot[simd]);
        seq  = slot_seq[simd][slot];
        if (seq < 0) begin
            return;
        end
        slot_seq[simd][slot] = -1;
        grp_retired[seq]++;
        if (grp_retired[seq] == grp_waves[seq]) begin
            grp_done[seq] = cycle;
            tag_live[grp_tag[seq]] = -1;
            for (int granule = grp_lds_base[seq]; granule < grp_lds_base[seq] + grp_gran[seq] && granule < 256;
                 granule++) begin
                lds_live[granule] = -1;
            end
        end
    endtask

    // A group's LDS and tag are first fit over the most occupied state that
    // its allocation could have seen, so these checks run in acceptance order.
    function automatic logic held_at(input int owner, input int seq, input int margin);
        return owner >= 0 && grp_state[owner] == GROUP_ACCEPTED && grp_done[owner] > grp_accept[seq] - margin;
    endfunction

    task automatic check_order();
        while (order_next < group_count) begin
            int seq;
            seq = order_next;
            if (grp_state[seq] == GROUP_OFFERED || (grp_state[seq] == GROUP_ACCEPTED && grp_launched[seq] == 0)) begin
                break;
            end
            if (grp_state[seq] == GROUP_ACCEPTED) begin
                int first_tag;
                first_tag = -1;
                for (int tag = 0; tag < 64; tag++) begin
                    if (first_tag < 0 && !held_at(tag_order[tag], seq, TAG_RELEASE_CYCLES)) begin
                        first_tag = tag;
                    end
                end
                if (first_tag >= 0 && grp_tag[seq] > first_tag) begin
                    fail($sformatf("workgroup %0d got tag %0d while tag %0d was free", seq, grp_tag[seq], first_tag));
                end
                tag_order[grp_tag[seq]] = seq;

                if (grp_gran[seq] > 0) begin
                    int first_base;
                    int run;
                    first_base = -1;
                    run = 0;
                    for (int granule = 0; granule < 256; granule++) begin
                        run = held_at(lds_order[granule], seq, LDS_RELEASE_CYCLES) ? 0 : run + 1;
                        if (first_base < 0 && run == grp_gran[seq]) begin
                            first_base = granule - grp_gran[seq] + 1;
                        end
                    end
                    if (first_base >= 0 && grp_lds_base[seq] > first_base) begin
                        fail($sformatf("workgroup %0d got LDS base %0d for %0d granules, first fit is %0d", seq,
                                       grp_lds_base[seq], grp_gran[seq], first_base));
                    end
                    for (int granule = grp_lds_base[seq]; granule < grp_lds_base[seq] + grp_gran[seq] &&
                         granule < 256; granule++) begin
                        lds_order[granule] = seq;
                    end
                end
            end
            order_next++;
        end
    endtask

    // The top's registers take the reset at the first edge after its
    // assertion and the partitions' at the third, so the top's outputs are
    // judged from the second edge in reset on and the SIMD ports from the
    // fourth (Archway-WLA Interface Datasheet, section 2).
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_edges_since_release = 0;
            core_edges_in_reset++;
        end else begin
            core_edges_in_reset = 0;
            if (core_edges_since_release < 100) begin
                core_edges_since_release++;
            end
        end

        // No transfer while the core domain is in reset
        if (core_edges_in_reset >= 2 || (core_rst_n && core_edges_since_release <= 3)) begin
            if (disp_ready === 1'b1) begin
                fail($sformatf("disp_ready high on %s",
                               core_rst_n ? $sformatf("edge %0d after core_rst_n rose", core_edges_since_release)
                                          : $sformatf("edge %0d after core_rst_n fell", core_edges_in_reset)));
            end
        end
        if (core_edges_in_reset >= 4 || (core_rst_n && core_edges_since_release <= 2)) begin
            for (int simd = 0; simd < SIMDS; simd++) begin
                if (lnc_valid[simd] === 1'b1 || vrf_valid[simd] === 1'b1) begin
                    fail($sformatf("simd%0d lnc_valid %0b vrf_valid %0b on %s", simd, lnc_valid[simd], vrf_valid[simd],
                                   core_rst_n ? $sformatf("edge %0d after core_rst_n rose", core_edges_since_release)
                                              : $sformatf("edge %0d after core_rst_n fell", core_edges_in_reset)));
                end
            end
        end else if (core_rst_n) begin
            for (int simd = 0; simd < SIMDS; simd++) begin
                if (lnc_valid[simd] === 1'b1) begin
                    take_launch(simd);
                end
                if (ret_valid[simd] === 1'b1) begin
                    take_retire(simd);
                end
                if (vrf_valid[simd] === 1'b1) begin
                    rows_seen[simd]++;
                end
                if (figure_window && vrf_valid[simd] === 1'b1) begin
                    figure_rows[simd]++;
                end
            end
            check_order();
        end

        // The SIMDs take the core reset too, and send no retire or credit
        // until the partitions are out of reset on edge 4 of the release
        if (!junk_in_reset && (core_edges_in_reset >= 3 || (core_rst_n && core_edges_since_release <= 3))) begin
            for (int simd = 0; simd < SIMDS; simd++) begin
                if (ret_valid[simd] === 1'b1 || vrf_credit[simd] === 1'b1) begin
                    fail($sformatf("simd%0d ret_valid %0b vrf_credit %0b before the partitions left reset", simd,
                                   ret_valid[simd], vrf_credit[simd]));
                end
            end
        end

        // Dispatch enable follows CTRL within three cycles and a register stage
        if (disp_valid && disp_ready === 1'b1 && !disp_enabled && cycle > disp_off_cycle + 4) begin
            fail("dispatch accepted while CTRL.DISP_EN is clear");
        end
    end

    // ==================================================================
    // Resets
    // ==================================================================

    function automatic int bench_errors();
        int total;
        total = errors + csr_errors;
        for (int simd = 0; simd < SIMDS; simd++) begin
            total += simd_errors[simd];
        end
        return total;
    endfunction

    task automatic forget_core_state();
        for (int seq = 0; seq < group_count; seq++) begin
            if (grp_state[seq] == GROUP_ACCEPTED) begin
                grp_state[seq] = GROUP_LOST;
                waves_expected -= grp_waves[seq] - grp_launched[seq];
            end
        end
        for (int simd = 0; simd < SIMDS; simd++) begin
            for (int slot = 0; slot < 32; slot++) begin
                slot_seq[simd][slot] = -1;
            end
        end
        for (int tag = 0; tag < 64; tag++) begin
            tag_live[tag]  = -1;
            tag_order[tag] = -1;
        end
        for (int granule = 0; granule < 256; granule++) begin
            lds_live[granule]  = -1;
            lds_order[granule] = -1;
        end
        expect_drop_count = 0;
        expect_drop_cause = '0;
    endtask

    // Asserted between edges and released on a falling edge, so that the
    // next rising edge is the first with the reset input high
    task automatic core_reset(input int cycles);
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
        forget_core_state();
        repeat (cycles) begin
            @(negedge core_clk);
        end
        core_rst_n = 1'b1;
    endtask

    task automatic csr_reset(input int cycles, input real delay_ns = 1.3);
        @(posedge csr_clk);
        #(delay_ns);
        csr_rst_n = 1'b0;
        disp_enabled = 1'b0;
        disp_off_cycle = cycle;
        repeat (cycles) begin
            @(posedge csr_clk);
        end
        #(1.0);
        csr_rst_n = 1'b1;
    endtask

    // ==================================================================
    // Register-port tasks
    // ==================================================================

    task automatic write_desc(input int index, input logic [255:0] value);
        u_csr.write(REG_DESC_INDEX, 32'(index));
        for (int word = 0; word < 8; word++) begin
            u_csr.write(REG_DESC_DATA + 5'(word), value[32 * word +: 32]);
        end
        u_csr.write(REG_DESC_COMMIT, 32'h0);
        desc_mirror[index] = value;
    endtask

    task automatic enable_dispatch();
        disp_enabled = 1'b1;
        u_csr.write(REG_CTRL, 32'h1);
    endtask

    // Drops are counted at the queue head, so the queue is emptied first
    task automatic check_drop_registers(input string what);
        logic [31:0] status;
        for (int poll = 0; poll < 200; poll++) begin
            u_csr.read(REG_STATUS, status);
            if (status[7:0] == 8'd0) begin
                break;
            end
        end
        wait_cycles(40);
        u_csr.expect_read(REG_DROP_COUNT, 32'hffff, 32'(expect_drop_count), {what, ": DROP_COUNT"});
        u_csr.expect_read(REG_DROP_CAUSE, 32'h1f, 32'(expect_drop_cause), {what, ": DROP_CAUSE"});
    endtask

    // ==================================================================
    // Waiting and draining
    // ==================================================================

    function automatic int total_unwritten();
        int total;
        total = 0;
        for (int simd = 0; simd < SIMDS; simd++) begin
            total += simd_unwritten[simd];
        end
        return total;
    endfunction

    function automatic int total_resident();
        int total;
        total = 0;
        for (int simd = 0; simd < SIMDS; simd++) begin
            total += simd_resident[simd];
        end
        return total;
    endfunction

    task automatic report_outstanding();
        int shown;
        shown = 0;
        for (int seq = 0; seq < group_count && shown < 8; seq++) begin
            if (grp_state[seq] == GROUP_ACCEPTED && grp_launched[seq] != grp_waves[seq]) begin
                fail($sformatf("workgroup %0d (desc %0d, W %0d S %0d L %0d, accepted cycle %0d) launched %0d of %0d waves",
                               seq, grp_desc[seq], grp_waves[seq], grp_segs[seq], grp_gran[seq], grp_accept[seq],
                               grp_launched[seq], grp_waves[seq]));
                shown++;
            end
        end
    endtask

    // Waits until every accepted wave has launched and written its rows,
    // and with retire_all until every wave has retired
    task automatic drain(input int limit, input logic retire_all);
        int waited;
        waited = 0;
        while (waited < limit) begin
            if (waves_launched == waves_expected && total_unwritten() == 0 && !sending() &&
                (!retire_all || total_resident() == 0)) begin
                return;
            end
            @(negedge core_clk);
            waited++;
        end
        fail($sformatf("not drained after %0d cycles: %0d of %0d waves launched, %0d waves without rows, %0d resident",
                       limit, waves_launched, waves_expected, total_unwritten(), total_resident()));
        report_outstanding();
    endtask

    task automatic wait_launched(input int limit);
        int waited;
        waited = 0;
        while (waves_launched != waves_expected || total_unwritten() != 0) begin
            if (waited == limit) begin
                fail($sformatf("%0d of %0d waves launched after %0d cycles", waves_launched, waves_expected, limit));
                report_outstanding();
                return;
            end
            @(negedge core_clk);
            waited++;
        end
    endtask

    task automatic settle(input int cycles);
        drain(20000, 1'b0);
        repeat (cycles) begin
            @(negedge core_clk);
        end
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
        end
    endtask

    // Retires every wave of one workgroup through the forced-retire port
    task automatic release_group(input int seq);
        int simd;
        simd = grp_simd[seq];
        if (simd < 0) begin
            return;
        end
        for (int slot = 0; slot < 32; slot++) begin
            if (slot_seq[simd][slot] == seq) begin
                @(negedge core_clk);
                force_retire[simd] = 1'b1;
                force_slot[simd]   = 5'(slot);
                @(negedge core_clk);
                force_retire[simd] = 1'b0;
            end
        end
    endtask

    task automatic retire_empty_slot(input int simd);
        for (int slot = 31; slot >= 0; slot--) begin
            if (slot_seq[simd][slot] < 0) begin
                @(negedge core_clk);
                force_retire[simd] = 1'b1;
                force_slot[simd]   = 5'(slot);
                @(negedge core_clk);
                force_retire[simd] = 1'b0;
                return;
            end
        end
    endtask

    task automatic set_retire(input logic enable, input int minimum, input int maximum);
        for (int simd = 0; simd < SIMDS; simd++) begin
            retire_enable[simd] = enable;
            life_min[simd] = minimum;
            life_max[simd] = maximum;
        end
    endtask

    task automatic set_credits(input int mode, input int hold);
        for (int simd = 0; simd < SIMDS; simd++) begin
            credit_mode[simd] = mode;
            hold_cycles[simd] = hold;
        end
    endtask

    // ==================================================================
    // Traffic
    // ==================================================================

    int   pool [$];
    int   traffic_gap = 0;
    logic traffic_on = 1'b0;
    logic traffic_busy = 1'b0;

    // With no gap two dispatches stay queued, so they are offered back to back
    task automatic traffic();
        int seq;
        traffic_busy = 1'b1;
        while (traffic_on) begin
            if (traffic_gap == 0) begin
                if (send_fifo.size() < 2) begin
                    send_nowait(pool[$urandom_range(pool.size() - 1)], $urandom, -1, -1, seq);
                end else begin
                    @(negedge core_clk);
                end
            end else begin
                send_desc(pool[$urandom_range(pool.size() - 1)]);
                wait_cycles(int'($urandom_range(traffic_gap)));
            end
        end
        traffic_busy = 1'b0;
    endtask

    task automatic start_traffic(input int gap);
        traffic_gap = gap;
        traffic_on = 1'b1;
        fork
            traffic();
        join_none
        #0;
    endtask

    task automatic stop_traffic();
        traffic_on = 1'b0;
        while (traffic_busy || sending()) begin
            @(negedge core_clk);
        end
    endtask

    function automatic logic [255:0] random_desc(input logic legal);
        int waves;
        int segs;
        int gran;
        waves = int'($urandom_range(1, 8));
        segs  = int'($urandom_range(1, 64 / waves));
        if (waves > 1 && $urandom_range(3) == 0) begin
            segs = 1;
        end
        gran  = $urandom_range(2) == 0 ? 0 : int'($urandom_range(1, 96));
        if (!legal) begin
            case ($urandom_range(4))
                0: waves = 0;
                1: waves = int'($urandom_range(33, 63));
                2: segs = 0;
                3: segs = int'($urandom_range(65 / waves + 1, 127));
                default: gran = int'($urandom_range(257, 511));
            endcase
        end
        return make_desc(waves, segs, gran, int'($urandom_range(15)), int'($urandom_range(15)),
                         48'({$urandom, $urandom}), 12'($urandom));
    endfunction

    task automatic load_random_pool(input int count, input int illegal);
        pool.delete();
        for (int index = 0; index < count; index++) begin
            write_desc(index, random_desc(index < illegal));
            pool.push_back(index);
        end
    endtask

    // ==================================================================
    // Figures
    // ==================================================================

    task automatic open_window();
        for (int simd = 0; simd < SIMDS; simd++) begin
            figure_count[simd] = 0;
            figure_rows[simd]  = 0;
        end
        figure_window = 1'b1;
    endtask

    // Largest mean launch interval of the four partitions over the window
    task automatic close_window(input int window_cycles, output real wave_cycles, output real rows_per_cycle);
        figure_window = 1'b0;
        wave_cycles = 0.0;
        rows_per_cycle = 1.0;
        for (int simd = 0; simd < SIMDS; simd++) begin
            real interval;
            real rate;
            if (figure_count[simd] < 2) begin
                fail($sformatf("simd%0d launched %0d waves in the measurement window", simd, figure_count[simd]));
                wave_cycles = 1000.0;
                continue;
            end
            interval = real'(figure_last[simd] - figure_first[simd]) / real'(figure_count[simd] - 1);
            rate = real'(figure_rows[simd]) / real'(window_cycles);
            $display("simd%0d: %0d waves, mean interval %0.2f cycles, %0d rows in %0d cycles", simd,
                     figure_count[simd], interval, figure_rows[simd], window_cycles);
            if (interval > wave_cycles) begin
                wave_cycles = interval;
            end
            if (rate < rows_per_cycle) begin
                rows_per_cycle = rate;
            end
        end
    endtask

    function automatic string figure_text(input real value);
        if (value == real'(int'(value))) begin
            return $sformatf("%0d", int'(value));
        end
        return $sformatf("%0.2f", value);
    endfunction

    // ==================================================================
    // Audit
    // ==================================================================

    // With every wave retired, STATUS must read 0 and each SIMD must take a
    // workgroup that needs all of its slots and registers, twice over.
    task automatic audit();
        set_retire(1'b1, 5, 20);
        drain(20000, 1'b1);
        wait_cycles(100);
        u_csr.expect_read(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS with every wave retired");
        write_desc(63, make_desc(32, 2, 64, 5, 0, 48'h0000_0a0d_0000, 12'h0ad));
        enable_dispatch();
        repeat (2) begin
            set_retire(1'b0, 5, 20);
            repeat (SIMDS) begin
                send_desc(63);
            end
            drain(4000, 1'b0);
            set_retire(1'b1, 0, 10);
            drain(4000, 1'b1);
            wait_cycles(100);
        end
    endtask

    // ==================================================================
    // Tests
    // ==================================================================

    task automatic measure_latency(input int desc, output int latency);
        int seq;
        settle(50);
        latency_cycles = -1;
        @(negedge core_clk);
        if (disp_ready !== 1'b1) begin
            fail("disp_ready low with the block idle and dispatch enabled");
        end
        send_nowait(desc, $urandom, -1, -1, seq);
        latency_seq = seq;
        while (grp_state[seq] == GROUP_OFFERED) begin
            @(negedge core_clk);
        end
        repeat (100) begin
            @(negedge core_clk);
            if (latency_cycles >= 0) begin
                break;
            end
        end
        latency = latency_cycles;
        latency_seq = -1;
        if (latency < 0) begin
            fail($sformatf("no launch within 100 cycles of an uncontended dispatch (desc %0d)", desc));
            latency = 1000;
        end
        $display("launch latency %0d cycles (desc %0d)", latency, desc);
    endtask

    task automatic test_workload();
        int  latency_lds;
        int  latency_plain;
        int  latency;
        real wave_cycles;
        real single_cycles;
        real plain_cycles;
        real rows_per_cycle;
        real unused_rate;
        int  id_lanes;

        write_desc(0, make_desc(2, 2, 8, 5, 0, 48'h0000_1000_0000, 12'h001));
        write_desc(1, make_desc(4, 2, 4, 4, 2, 48'h0000_2000_0000, 12'h002));
        write_desc(2, make_desc(1, 2, 8, 3, 1, 48'h0000_3000_0000, 12'h003));
        write_desc(3, make_desc(4, 3, 0, 2, 2, 48'h0000_4000_0000, 12'h004));
        write_desc(4, make_desc(1, 2, 0, 5, 1, 48'h0000_5000_0000, 12'h005));
        enable_dispatch();
        set_retire(1'b1, 30, 90);

        // uncontended latency
        measure_latency(0, latency_lds);
        measure_latency(3, latency_plain);
        latency = latency_lds > latency_plain ? latency_lds : latency_plain;
        settle(50);

        // multi-wave workgroups, credits returned at once
        pool = {1};
        start_traffic(0);
        wait_cycles(600);
        open_window();
        wait_cycles(1800);
        close_window(1800, wave_cycles, rows_per_cycle);
        stop_traffic();
        drain(4000, 1'b0);

        // single-wave workgroups with LDS
        pool = {2};
        start_traffic(0);
        wait_cycles(300);
        open_window();
        wait_cycles(1200);
        close_window(1200, single_cycles, unused_rate);
        stop_traffic();
        drain(4000, 1'b1);

        // single-wave workgroups without LDS
        pool = {4};
        start_traffic(0);
        wait_cycles(300);
        open_window();
        wait_cycles(1200);
        close_window(1200, plain_cycles, unused_rate);
        stop_traffic();
        drain(4000, 1'b1);
        $display("single-wave workgroups without LDS: a wave every %s cycles per partition", figure_text(plain_cycles));

        id_lanes = int'(16.0 * rows_per_cycle);
        $display("FIGURE wave_cycles %s", figure_text(wave_cycles));
        $display("FIGURE id_lanes %0d", id_lanes);
        $display("FIGURE launch_latency_cycles %0d", latency);
        $display("FIGURE single_wave_cycles %s", figure_text(single_cycles));

        if (latency > 14) begin
            fail($sformatf("launch latency %0d cycles, at most 14 allowed", latency));
        end
        if (id_lanes != 16) begin
            fail($sformatf("register-file row rate gives %0d ID lanes, ID_LANES is 16", id_lanes));
        end
        if (wave_cycles > 6.0) begin
            fail($sformatf("a partition launches a wave every %0.2f cycles, 6 required at 16 lanes", wave_cycles));
        end
    endtask

    task automatic test_alloc();
        int step;

        // register map
        u_csr.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
        u_csr.expect_read(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after reset");
        u_csr.expect_read(REG_DESC_INDEX, 32'hffff_ffff, 32'h0, "DESC_INDEX after reset");
        u_csr.expect_read(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after reset");
        u_csr.expect_read(REG_DROP_COUNT, 32'hffff_ffff, 32'h0, "DROP_COUNT after reset");
        u_csr.expect_read(REG_DROP_CAUSE, 32'hffff_ffff, 32'h0, "DROP_CAUSE after reset");
        u_csr.write(REG_CTRL, 32'hffff_fffe);
        u_csr.expect_read(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL other bits");
        u_csr.write(REG_DESC_INDEX, 32'hffff_ffc5);
        u_csr.expect_read(REG_DESC_INDEX, 32'hffff_ffff, 32'h05, "DESC_INDEX bits 5:0");
        for (int word = 0; word < 8; word++) begin
            u_csr.write(REG_DESC_DATA + 5'(word), 32'h1234_5600 + 32'(word) * 32'h0101_0101);
        end
        for (int word = 0; word < 8; word++) begin
            u_csr.expect_read(REG_DESC_DATA + 5'(word), 32'hffff_ffff, 32'h1234_5600 + 32'(word) * 32'h0101_0101,
                              "DESC_DATA");
        end
        u_csr.expect_read(REG_DESC_COMMIT, 32'hffff_ffff, 32'h0, "DESC_COMMIT reads 0");
        for (int address = 4; address < 32; address++) begin
            if (address >= 8 && address < 19) begin
                continue;
            end
            u_csr.write(5'(address), 32'hdead_beef);
            u_csr.expect_read(5'(address), 32'hffff_ffff, 32'h0, $sformatf("unlisted address 0x%02h", address));
        end
        u_csr.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after writes");
        u_csr.write(REG_ID, 32'h0);
        u_csr.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID is read-only");
        u_csr.write(REG_STATUS, 32'hffff_ffff);
        u_csr.expect_read(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS is read-only");

        // model scenario
        $readmemh("tests/cases/alloc_desc.hex", alloc_desc);
        $readmemh("tests/cases/alloc_steps.hex", alloc_steps);
        $readmemh("tests/cases/alloc_expect.hex", alloc_expect);
        for (int index = 0; index < 64; index++) begin
            logic used;
            used = 1'b0;
            for (step = 0; alloc_steps[4 * step] != 0; step++) begin
                used |= alloc_steps[4 * step] != 3 && alloc_steps[4 * step + 1] == 32'(index);
            end
            if (used) begin
                logic [255:0] desc;
                for (int word = 0; word < 8; word++) begin
                    desc[32 * word +: 32] = alloc_desc[8 * index + word];
                end
                write_desc(index, desc);
            end
        end
        enable_dispatch();
        set_retire(1'b0, 10, 20);

        for (step = 0; alloc_steps[4 * step] != 0; step++) begin
            int kind;
            int seq;
            kind = int'(alloc_steps[4 * step]);
            if (kind == 1 || kind == 3) begin
                settle(120);
            end
            if (kind == 3) begin
                release_group(step_seq[alloc_steps[4 * step + 1]]);
                retire_empty_slot(grp_simd[step_seq[alloc_steps[4 * step + 1]]]);
            end else begin
                send(int'(alloc_steps[4 * step + 1]), alloc_steps[4 * step + 2], int'(alloc_steps[4 * step + 3]), step,
                     seq);
                step_seq[step] = seq;
                if (grp_causes[seq] != alloc_expect[161 * step][28:24]) begin
                    fail($sformatf("step %0d: bench drop causes 0x%02h, model 0x%02h", step, grp_causes[seq],
                                   alloc_expect[161 * step][28:24]));
                end
            end
        end
        settle(120);
        if (32'(expect_drop_count) != alloc_steps[4 * step + 1] || 32'(expect_drop_cause) != alloc_steps[4 * step + 2]) begin
            fail($sformatf("bench expects %0d drops (causes 0x%02h), model %0d (0x%02h)", expect_drop_count,
                           expect_drop_cause, alloc_steps[4 * step + 1], alloc_steps[4 * step + 2]));
        end
        check_drop_registers("allocation scenario");
        for (int index = 0; index < step; index++) begin
            if (alloc_steps[4 * index] != 3) begin
                int seq;
                seq = step_seq[index];
                if (grp_state[seq] == GROUP_ACCEPTED && grp_launched[seq] != grp_waves[seq]) begin
                    fail($sformatf("step %0d launched %0d of %0d waves", index, grp_launched[seq], grp_waves[seq]));
                end
            end
        end
        set_retire(1'b1, 10, 20);
    endtask

    // Four copies of a single-wave workgroup, one to each SIMD
    task automatic send_to_each(input int desc, output int seqs [SIMDS]);
        for (int simd = 0; simd < SIMDS; simd++) begin
            send_nowait(desc, $urandom, -1, -1, seqs[simd]);
        end
        drain(2000, 1'b0);
    endtask

    // Every SIMD is left with one free run of `run` segments from segment
    // `start`, then four workgroups of exactly that run must launch.
    // Descriptor 15 + S holds a single wave of S segments.
    task automatic register_run(input int start, input int run);
        int seqs [SIMDS];
        int hole [SIMDS];
        int after;
        int held;
        held = start;
        while (held >= 16) begin
            send_to_each(31, seqs);
            held -= 16;
        end
        if (held > 0) begin
            send_to_each(15 + held, seqs);
        end
        send_to_each(15 + run, hole);
        after = 64 - start - run;
        while (after > 0) begin
            send_to_each(15 + (after % 16 == 0 ? 16 : after % 16), seqs);
            after -= after % 16 == 0 ? 16 : after % 16;
        end
        for (int simd = 0; simd < SIMDS; simd++) begin
            release_group(hole[simd]);
        end
        wait_cycles(30);
        send_to_each(15 + run, seqs);
        set_retire(1'b1, 0, 0);
        drain(4000, 1'b1);
        set_retire(1'b0, 0, 0);
    endtask

    // Queue, tag, slot, register and LDS exhaustion
    task automatic test_limits();
        int blocker;
        int head;
        int long_group;
        int launched_before;
        int accepted_before;
        int quiet;
        int fillers [SIMDS];
        int stream [24];
        int reuse [34];
        int waited;
        int early;
        int waiting;
        int after_accept;
        int polls;
        logic [31:0]  status;
        logic [255:0] kernel_a;
        logic [255:0] kernel_b;

        write_desc(0, make_desc(1, 1, 0, 5, 0, 48'h0000_0a00_0000, 12'h100));
        write_desc(1, make_desc(32, 1, 0, 3, 2, 48'h0000_0a01_0000, 12'h101));
        write_desc(2, make_desc(2, 32, 0, 4, 1, 48'h0000_0a02_0000, 12'h102));
        write_desc(3, make_desc(1, 1, 200, 0, 5, 48'h0000_0a03_0000, 12'h103));
        write_desc(4, make_desc(1, 2, 100, 1, 1, 48'h0000_0a04_0000, 12'h104));
        write_desc(5, make_desc(1, 1, 256, 2, 3, 48'h0000_0a05_0000, 12'h105));
        write_desc(6, make_desc(1, 1, 1, 5, 0, 48'h0000_0a06_0000, 12'h106));
        write_desc(7, make_desc(1, 1, 4, 1, 2, 48'h0000_0a07_0000, 12'h107));
        for (int index = 8; index < 16; index++) begin
            logic [255:0] desc;
            desc = random_desc(1'b1);
            desc[88:80] = 9'd0;
            write_desc(index, desc);
        end
        enable_dispatch();

        // tags: 64 single-wave workgroups hold every tag and granule, then
        // retire in a burst while 64 more are allocated
        set_retire(1'b0, 10, 40);
        for (int index = 0; index < 70; index++) begin
            send_desc(7);
        end
        wait_cycles(300);
        if (waves_launched != 64) begin
            fail($sformatf("%0d single-wave workgroups launched with 64 tags", waves_launched));
        end
        u_csr.read(REG_STATUS, status);
        if (status[14:8] != 7'd64 || status[7:0] != 8'd5) begin
            fail($sformatf("STATUS 0x%08h with 64 tags in use and 6 workgroups waiting", status));
        end
        set_retire(1'b1, 0, 2);
        for (int index = 0; index < 64; index++) begin
            send_nowait(7, $urandom, -1, -1, head);
        end
        drain(4000, 1'b1);

        // wave slots: four 32-wave workgroups fill every slot
        set_retire(1'b0, 10, 40);
        repeat (4) begin
            send_desc(1);
        end
        send(0, $urandom, -1, -1, head);
        wait_cycles(300);
        if (grp_launched[head] != 0) begin
            fail("a workgroup launched with every wave slot held");
        end
        retire_enable[2] = 1'b1;
        drain(4000, 1'b0);
        if (grp_simd[head] != 2) begin
            fail($sformatf("workgroup waiting for a slot went to simd%0d, only simd2 had free slots", grp_simd[head]));
        end
        set_retire(1'b1, 10, 40);
        drain(4000, 1'b1);

        // registers: four 2-wave workgroups of 32 segments fill every SIMD
        set_retire(1'b0, 10, 40);
        repeat (4) begin
            send_desc(2);
        end
        send(0, $urandom, -1, -1, head);
        wait_cycles(300);
        if (grp_launched[head] != 0) begin
            fail("a workgroup launched with every register segment held");
        end
        retire_enable[1] = 1'b1;
        drain(4000, 1'b0);
        if (grp_simd[head] != 1) begin
            fail($sformatf("workgroup waiting for registers went to simd%0d, only simd1 had free registers",
                           grp_simd[head]));
        end
        set_retire(1'b1, 10, 40);
        drain(4000, 1'b1);

        // single free runs at the start, end and middle of a chunk, and
        // across a chunk boundary
        for (int size = 1; size <= 16; size++) begin
            write_desc(15 + size, make_desc(1, size, 0, 5, 0, 48'h0000_0b00_0000 + 48'(size), 12'h1f0));
        end
        set_retire(1'b0, 0, 0);
        for (int run = 1; run <= 16; run++) begin
            int chunk;
            chunk = 16 * (run % 4);
            register_run(chunk, run);
            register_run(chunk + 16 - run, run);
            if (run <= 14) begin
                register_run(chunk + (16 - run) / 2, run);
            end
        end
        register_run(15, 2);
        register_run(9, 9);
        register_run(40, 16);
        register_run(47, 4);

        // odd runs clear of the edges of chunks 0 and 2
        for (int run = 1; run <= 13; run += 2) begin
            register_run((16 - run) / 2, run);
            register_run(32 + (16 - run) / 2, run);
        end

        // one admitted workgroup still allocating leaves its SIMD eligible
        write_desc(32, make_desc(16, 1, 0, 2, 1, 48'h0000_0a20_0000, 12'h120));
        set_retire(1'b0, 10, 40);
        send(32, $urandom, -1, -1, long_group);
        for (int index = 1; index < SIMDS; index++) begin
            send_desc(0);
        end
        while (grp_launched[long_group] < 3) begin
            @(negedge core_clk);
        end
        send(0, $urandom, -1, -1, head);
        launched_before = grp_launched[long_group];
        drain(4000, 1'b0);
        if (launched_before > 12) begin
            fail($sformatf("%0d of 16 waves already launched when the next workgroup came", launched_before));
        end
        if (grp_simd[head] != grp_simd[long_group]) begin
            fail($sformatf("workgroup next in rotation for simd%0d, which held one allocating workgroup, went to simd%0d",
                           grp_simd[long_group], grp_simd[head]));
        end
        set_retire(1'b1, 10, 40);
        drain(4000, 1'b1);

        // single-wave workgroups stream in behind a 20-wave workgroup that
        // is still allocating, with only SIMD 0 free
        write_desc(33, make_desc(20, 1, 0, 4, 0, 48'h0000_0a21_0000, 12'h121));
        write_desc(34, make_desc(32, 2, 0, 5, 0, 48'h0000_0a22_0000, 12'h122));
        set_retire(1'b0, 150, 250);
        for (int simd = 0; simd < SIMDS; simd++) begin
            send(34, $urandom, -1, -1, fillers[simd]);
        end
        drain(4000, 1'b0);
        for (int simd = 0; simd < SIMDS; simd++) begin
            if (grp_simd[fillers[simd]] == 0) begin
                release_group(fillers[simd]);
            end
        end
        wait_cycles(30);
        retire_enable[0] = 1'b1;
        send_nowait(33, $urandom, -1, -1, long_group);
        for (int index = 0; index < 24; index++) begin
            send_nowait(0, $urandom, -1, -1, stream[index]);
        end
        waited = 0;
        while (grp_launched[long_group] < 20 && waited < 2000) begin
            @(negedge core_clk);
            waited++;
        end
        early = 0;
        for (int index = 0; index < 24; index++) begin
            if (grp_launched[stream[index]] != 0) begin
                fail($sformatf("workgroup %0d of the stream launched before the 20-wave workgroup finished", index));
            end
            if (grp_state[stream[index]] == GROUP_ACCEPTED) begin
                early++;
            end
        end
        $display("%0d single-wave workgroups accepted at the port while the 20-wave workgroup allocated", early);
        drain(6000, 1'b0);
        for (int index = 0; index < 24; index++) begin
            if (grp_simd[stream[index]] != 0) begin
                fail($sformatf("workgroup %0d of the stream went to simd%0d, only simd0 had room", index,
                               grp_simd[stream[index]]));
            end
        end
        set_retire(1'b1, 10, 40);
        drain(6000, 1'b1);

        // LDS: 200 granules held, 100 more must wait and then take base 0
        set_retire(1'b0, 10, 40);
        send(3, $urandom, -1, -1, blocker);
        send(4, $urandom, -1, -1, head);
        send_desc(0);
        wait_cycles(300);
        if (grp_launched[head] != 0 || waves_launched != waves_expected - 2) begin
            fail("LDS did not block the queue head, or a later workgroup passed it");
        end
        release_group(blocker);
        drain(4000, 1'b0);
        if (grp_lds_base[head] != 0) begin
            fail($sformatf("LDS base %0d after the whole LDS was freed", grp_lds_base[head]));
        end
        set_retire(1'b1, 10, 40);
        drain(4000, 1'b1);

        // descriptor rewritten behind a head that waits for LDS. The head
        // keeps the old version, and every workgroup that STATUS still
        // counts reads the new one when it reaches the head.
        kernel_a = make_desc(1, 1, 4, 2, 1, 48'h0000_0a28_0000, 12'h128);
        kernel_b = make_desc(2, 3, 6, 1, 2, 48'h0000_0a29_0000, 12'h129);
        write_desc(40, kernel_a);
        set_retire(1'b0, 10, 40);
        send(5, $urandom, -1, -1, blocker);
        settle(50);
        for (int index = 0; index < 20; index++) begin
            send_nowait(40, $urandom, -1, -1, reuse[index]);
        end
        while (sending()) begin
            @(negedge core_clk);
        end
        wait_cycles(20);
        u_csr.read(REG_STATUS, status);
        if (status[7:0] != 8'd19) begin
            fail($sformatf("STATUS 0x%08h with 20 workgroups accepted behind a head waiting for LDS", status));
        end

        // a read that starts after an accept already counts it
        waiting = 19;
        after_accept = 0;
        for (int index = 20; index < 32; index++) begin
            fork
                begin
                    #(1.3 * (index - 20));
                    send(40, $urandom, -1, -1, reuse[index]);
                end
                u_csr.read(REG_STATUS, status);
            join
            if (csr_request_cycle > grp_accept[reuse[index]]) begin
                after_accept++;
                if (status[7:0] != 8'(waiting + 1)) begin
                    fail($sformatf("STATUS 0x%08h from a read started %0d cycles after an accept, %0d waiting", status,
                                   csr_request_cycle - grp_accept[reuse[index]], waiting + 1));
                end
            end else if (status[7:0] != 8'(waiting) && status[7:0] != 8'(waiting + 1)) begin
                fail($sformatf("STATUS 0x%08h from a read started before an accept, %0d waiting", status, waiting));
            end
            waiting++;
        end
        $display("%0d of 12 STATUS reads started after their accept", after_accept);

        write_desc(40, kernel_b);
        for (int index = 1; index < 32; index++) begin
            take_descriptor(reuse[index]);
        end
        for (int index = 32; index < 34; index++) begin
            send_nowait(40, $urandom, -1, -1, reuse[index]);
        end
        release_group(blocker);
        set_retire(1'b1, 10, 40);
        drain(6000, 1'b1);

        // STATUS at 0 leaves no accepted workgroup that still reads the
        // descriptor, so it can be rewritten at once
        write_desc(40, kernel_a);
        set_retire(1'b0, 10, 40);
        send(5, $urandom, -1, -1, blocker);
        settle(50);
        for (int index = 0; index < 24; index++) begin
            send_nowait(40, $urandom, -1, -1, reuse[index]);
        end
        while (sending()) begin
            @(negedge core_clk);
        end
        release_group(blocker);
        set_retire(1'b1, 10, 40);
        polls = 0;
        do begin
            u_csr.read(REG_STATUS, status);
            polls++;
        end while (status[7:0] != 8'd0 && polls < 200);
        write_desc(40, kernel_b);
        for (int index = 24; index < 26; index++) begin
            send_nowait(40, $urandom, -1, -1, reuse[index]);
        end
        drain(6000, 1'b1);
        $display("descriptor rewritten after %0d STATUS reads", polls);

        // queue: the whole LDS held, then 128 queued behind a waiting head
        set_retire(1'b0, 10, 40);
        send(5, $urandom, -1, -1, blocker);
        settle(50);
        accepted_before = accepted_count;
        send(6, $urandom, -1, -1, head);
        pool = {8, 9, 10, 11, 12, 13, 14, 15};
        start_traffic(0);
        quiet = 0;
        while (quiet < 300) begin
            int count;
            count = accepted_count;
            @(negedge core_clk);
            quiet = accepted_count == count ? quiet + 1 : 0;
        end
        if (accepted_count - accepted_before != 129) begin
            fail($sformatf("%0d dispatches accepted behind a blocked head, the queue holds 128 plus its head",
                           accepted_count - accepted_before));
        end
        u_csr.read(REG_STATUS, status);
        if (status[7:0] != 8'd128 || status[14:8] == 7'd0 || status[14:8] > 7'd2) begin
            fail($sformatf("STATUS 0x%08h with the queue full", status));
        end
        traffic_on = 1'b0;
        set_retire(1'b1, 10, 40);
        release_group(blocker);
        stop_traffic();
        drain(20000, 1'b1);
    endtask

    // Credits withheld in the middle of waves, at random and all at once
    task automatic test_credits();
        load_random_pool(6, 6);
        write_desc(6, make_desc(4, 2, 4, 5, 0, 48'h0000_0c00_0000, 12'h200));
        write_desc(7, make_desc(2, 3, 0, 3, 3, 48'h0000_0c01_0000, 12'h201));
        pool = {0, 1, 2, 3, 4, 5, 6, 7, 6, 7};
        enable_dispatch();
        set_retire(1'b1, 10, 80);

        set_credits(2, 40);
        start_traffic(4);
        wait_cycles(1500);
        set_credits(1, 0);
        wait_cycles(1500);
        set_credits(0, 0);
        for (int simd = 0; simd < SIMDS; simd++) begin
            while (vrf_valid[simd] !== 1'b1) begin
                @(negedge core_clk);
            end
            credit_stop[simd] = 1'b1;
            wait_cycles(300);
            credit_stop[simd] = 1'b0;
        end
        stop_traffic();
        drain(20000, 1'b1);
    endtask

    // Every drop rule alone and together, each followed by a normal workgroup
    task automatic test_drops();
        int seq;

        write_desc(0, make_desc(1, 1, 0, 5, 0, 48'h0000_0d00_0000, 12'h300));
        write_desc(1, make_desc(0, 1, 0, 5, 0, 48'h0000_0d01_0000, 12'h301));
        write_desc(2, make_desc(33, 1, 0, 5, 0, 48'h0000_0d02_0000, 12'h302));
        write_desc(3, make_desc(4, 0, 0, 5, 0, 48'h0000_0d03_0000, 12'h303));
        write_desc(4, make_desc(5, 13, 0, 5, 0, 48'h0000_0d04_0000, 12'h304));
        write_desc(5, make_desc(1, 1, 257, 5, 0, 48'h0000_0d05_0000, 12'h305));
        write_desc(6, make_desc(0, 0, 300, 5, 0, 48'h0000_0d06_0000, 12'h306));
        write_desc(7, make_desc(63, 127, 511, 5, 0, 48'h0000_0d07_0000, 12'h307));
        write_desc(8, make_desc(0, 1, 256, 5, 0, 48'h0000_0d08_0000, 12'h308));
        write_desc(9, make_desc(1, 1, 256, 5, 0, 48'h0000_0d09_0000, 12'h309));
        write_desc(10, make_desc(32, 2, 256, 5, 0, 48'h0000_0d0a_0000, 12'h30a));
        write_desc(11, make_desc(16, 4, 0, 5, 0, 48'h0000_0d0b_0000, 12'h30b));
        enable_dispatch();
        set_retire(1'b1, 10, 30);

        for (int desc = 1; desc <= 7; desc++) begin
            send_desc(desc);
            send_desc(0);
            settle(40);
            check_drop_registers($sformatf("after descriptor %0d", desc));
        end

        // no-wave descriptor with 256 granules, then the whole LDS
        send_desc(8);
        send(9, $urandom, -1, -1, seq);
        settle(40);
        if (grp_launched[seq] != 1 || grp_lds_base[seq] != 0) begin
            fail("the whole LDS was not free after a dropped no-wave workgroup");
        end
        send_desc(10);
        send_desc(11);

        // write 1 to clear causes, any write clears the count
        drain(4000, 1'b1);
        u_csr.write(REG_DROP_CAUSE, 32'h0000_0005);
        expect_drop_cause &= ~5'h05;
        check_drop_registers("after a cause clear");
        u_csr.write(REG_DROP_CAUSE, 32'hffff_ffff);
        expect_drop_cause = '0;
        u_csr.write(REG_DROP_COUNT, 32'h0000_1234);
        expect_drop_count = 0;
        check_drop_registers("after clears");

        // the count saturates at 16 bits
        raw_desc = 1;
        for (int index = 0; index < 65540; index++) begin
            send_fifo.push_back(RAW_DISPATCH);
        end
        while (sending()) begin
            @(negedge core_clk);
        end
        send_desc(0);
        drain(4000, 1'b1);
        check_drop_registers("after 65540 drops");
        u_csr.expect_read(REG_STATUS, 32'hffff, 32'h0, "STATUS when idle");
    endtask

    // core_rst_n alone in mid-traffic, and with the block idle
    task automatic test_core_reset();
        int seq;
        int release_cycle;
        int fresh [SIMDS];
        load_random_pool(12, 12);
        write_desc(12, make_desc(0, 1, 0, 5, 0, 48'h0000_0f00_0000, 12'h500));
        enable_dispatch();
        set_retire(1'b1, 10, 60);
        junk_in_reset = 1'b1;
        set_credits(1, 0);

        repeat (3) begin
            send_desc(12);
        end
        start_traffic(3);
        wait_cycles(1500);
        core_reset(6);
        check_drop_registers("right after a core reset");
        wait_cycles(1500);
        stop_traffic();
        drain(20000, 1'b1);
        check_drop_registers("after traffic following a core reset");

        // waves resident and credits owed at a core reset. Every partition
        // starts again from slot 0 with 8 credits.
        write_desc(13, make_desc(4, 2, 0, 5, 0, 48'h0000_0f01_0000, 12'h501));
        set_retire(1'b0, 10, 60);
        for (int simd = 0; simd < SIMDS; simd++) begin
            credit_stop[simd] = 1'b1;
        end
        repeat (2 * SIMDS) begin
            send_desc(13);
        end
        wait_cycles(200);
        core_reset(4);
        wait_cycles(6);
        for (int simd = 0; simd < SIMDS; simd++) begin
            rows_seen[simd] = 0;
            send_nowait(13, $urandom, -1, -1, fresh[simd]);
        end
        wait_cycles(300);
        for (int simd = 0; simd < SIMDS; simd++) begin
            if (rows_seen[simd] != 8) begin
                fail($sformatf("simd%0d sent %0d rows after a core reset with no credit returned, 8 expected", simd,
                               rows_seen[simd]));
            end
            if (grp_simd[fresh[simd]] != simd || slot_seq[simd][0] != fresh[simd]) begin
                fail($sformatf("first workgroup after a core reset on simd%0d did not take slot 0", simd));
            end
            credit_stop[simd] = 1'b0;
        end
        set_retire(1'b1, 10, 60);
        drain(20000, 1'b1);

        // a dispatch offered before the reset input rises, with DISP_EN set
        settle(20);
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
        forget_core_state();
        wait_cycles(3);
        send_nowait(pool[0], $urandom, -1, -1, seq);
        wait_cycles(1);
        core_rst_n = 1'b1;
        release_cycle = cycle;
        repeat (40) begin
            if (grp_state[seq] != GROUP_OFFERED) begin
                break;
            end
            @(negedge core_clk);
        end
        if (grp_state[seq] == GROUP_OFFERED) begin
            fail("dispatch not accepted within 40 cycles of a core reset with DISP_EN set");
        end else if (grp_accept[seq] - release_cycle + 1 <= 3) begin
            fail($sformatf("dispatch accepted on edge %0d after core_rst_n release", grp_accept[seq] - release_cycle + 1));
        end else begin
            $display("dispatch after a core reset accepted on edge %0d after release",
                     grp_accept[seq] - release_cycle + 1);
        end
        drain(4000, 1'b1);
        check_drop_registers("after a dispatch right after a core reset");
    endtask

    // csr_rst_n alone in mid-traffic, with an access cut short
    task automatic test_csr_reset();
        logic [31:0]  value;
        logic         done;
        logic [255:0] new_desc;
        load_random_pool(10, 9);
        pool = {1, 2, 3, 4, 5, 6, 7, 8, 9};
        enable_dispatch();
        set_retire(1'b1, 10, 60);

        start_traffic(3);
        wait_cycles(1000);

        // a DESC_COMMIT cut by the reset writes all of the descriptor or none
        new_desc = desc_mirror[0];
        new_desc[59:0] = {12'($urandom), 16'($urandom), 32'($urandom)};
        u_csr.write(REG_DESC_INDEX, 32'h0);
        for (int word = 0; word < 8; word++) begin
            u_csr.write(REG_DESC_DATA + 5'(word), new_desc[32 * word +: 32]);
        end
        fork
            u_csr.access(1'b1, REG_DESC_COMMIT, 32'h0, value, done);
            begin
                while (csr_req !== 1'b1) begin
                    @(negedge csr_clk);
                end
                repeat (2) @(posedge csr_clk);
                csr_reset(3);
            end
        join
        if (done) begin
            fail("DESC_COMMIT completed across a register-port reset");
        end

        // the first accesses after the reset
        u_csr.expect_read(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after a register-port reset");
        u_csr.expect_read(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a register-port reset");
        u_csr.expect_read(REG_DESC_INDEX, 32'hffff_ffff, 32'h0, "DESC_INDEX after a register-port reset");

        // queued and in-flight work goes on with dispatch disabled
        traffic_on = 1'b0;
        wait_launched(20000);
        wait_cycles(200);
        enable_dispatch();
        stop_traffic();
        drain(20000, 1'b1);

        // a register-port reset at each phase of a core-domain read, with a
        // read of another core-domain register right after it
        check_drop_registers("before register-port resets during reads");
        for (int offset = 0; offset < 16; offset++) begin
            fork
                u_csr.access(1'b0, REG_STATUS, 32'h0, value, done);
                begin
                    while (csr_req !== 1'b1) begin
                        @(negedge csr_clk);
                    end
                    repeat (offset) @(posedge csr_clk);
                    csr_reset(2);
                end
            join
            u_csr.expect_read(REG_DROP_COUNT, 32'hffff_ffff, 32'(expect_drop_count),
                              $sformatf("DROP_COUNT right after a register-port reset %0d cycles into a read", offset));
        end
        enable_dispatch();

        // a count clear abandoned before the core can have seen it
        send_desc(1);
        check_drop_registers("before a count clear cut by a register-port reset");
        repeat (4) @(posedge csr_clk);
        fork
            u_csr.access(1'b1, REG_DROP_COUNT, 32'h0, value, done);
            begin
                while (csr_req !== 1'b1) begin
                    @(posedge csr_clk);
                end
                csr_reset(3, 0.3);
            end
        join
        if (done) begin
            fail("DROP_COUNT clear completed across a register-port reset");
        end
        u_csr.expect_read(REG_DROP_COUNT, 32'hffff_ffff, 32'(expect_drop_count),
                          "DROP_COUNT after a clear abandoned in its first register-port cycle");
        enable_dispatch();

        // either version of descriptor 0, whole
        for (int index = 0; index < 4; index++) begin
            int seq;
            send_nowait(0, $urandom, -1, -1, seq);
            grp_has_alt[seq] = 1'b1;
            grp_alt[seq] = new_desc[59:0];
        end
        start_traffic(3);
        wait_cycles(800);
        stop_traffic();
        drain(20000, 1'b1);
        check_drop_registers("after a register-port reset");
    endtask

    // core_rst_n at each phase of a core-domain read and write
    task automatic test_reg_reset();
        int          span;
        logic [31:0] value;
        logic        done;
        logic [255:0] desc;
        write_desc(0, make_desc(1, 1, 0, 5, 0, 48'h0000_0e00_0000, 12'h400));
        write_desc(1, make_desc(0, 1, 0, 5, 0, 48'h0000_0e01_0000, 12'h401));
        enable_dispatch();
        set_retire(1'b1, 5, 10);

        // span of an undisturbed core-domain read, request to acknowledge low
        fork
            u_csr.read(REG_DROP_COUNT, value);
            begin
                while (csr_req !== 1'b1) begin
                    @(negedge core_clk);
                end
                span = cycle;
                while (csr_ack !== 1'b1) begin
                    @(negedge core_clk);
                end
                while (csr_ack !== 1'b0) begin
                    @(negedge core_clk);
                end
                span = cycle - span;
            end
        join
        $display("a core-domain read spans %0d core cycles, core resets swept over 0 to %0d", span, span + 24);

        for (int offset = 0; offset <= span + 24; offset += 2) begin
            // read of a count of five
            repeat (5) begin
                send_desc(1);
            end
            settle(30);
            fork
                u_csr.access(1'b0, REG_DROP_COUNT, 32'h0, value, done);
                begin
                    while (csr_req !== 1'b1) begin
                        @(negedge csr_clk);
                    end
                    repeat (offset) @(posedge core_clk);
                    core_reset(4);
                end
            join
            if (!done || (value[15:0] != 16'd5 && value[15:0] != 16'd0)) begin
                fail($sformatf("read of DROP_COUNT with a core reset %0d cycles in: done %0b, 0x%08h", offset, done,
                               value));
            end

            // descriptor commit
            desc = make_desc(1, 1, 0, 5, 0, {16'h0e00, 32'($urandom)}, 12'($urandom));
            u_csr.write(REG_DESC_INDEX, 32'h0);
            for (int word = 0; word < 8; word++) begin
                u_csr.write(REG_DESC_DATA + 5'(word), desc[32 * word +: 32]);
            end
            fork
                u_csr.access(1'b1, REG_DESC_COMMIT, 32'h0, value, done);
                begin
                    while (csr_req !== 1'b1) begin
                        @(negedge csr_clk);
                    end
                    repeat (offset) @(posedge core_clk);
                    core_reset(4);
                end
            join
            if (!done) begin
                fail($sformatf("DESC_COMMIT with a core reset %0d cycles in did not complete", offset));
            end
            desc_mirror[0] = desc;
            send_desc(0);

            // count clear
            repeat (3) begin
                send_desc(1);
            end
            settle(30);
            fork
                u_csr.access(1'b1, REG_DROP_COUNT, 32'h0, value, done);
                begin
                    while (csr_req !== 1'b1) begin
                        @(negedge csr_clk);
                    end
                    repeat (offset) @(posedge core_clk);
                    core_reset(4);
                end
            join
            settle(10);
            check_drop_registers($sformatf("count clear with a core reset %0d cycles in", offset));
            drain(2000, 1'b1);
        end
    endtask

    // Retires of empty slot 0 in every cycle up to its launch cycle, on each
    // SIMD in turn. Datasheet section 7.5 gives such a retire no effect, so
    // the wave launched into slot 0 must stay resident until its own retire.
    task automatic test_junk_retire();
        logic [SIMDS-1:0] used;
        int               seq;
        int               hit;

        // 4 x 9 segments is over half a SIMD, so each workgroup takes the
        // next empty SIMD and launches its first wave into slot 0
        write_desc(0, make_desc(4, 9, 0, 5, 0, 48'h0000_0e00_0000, 12'h600));
        enable_dispatch();
        set_retire(1'b0, 10, 60);
        settle(20);
        used = '0;
        for (int round = 0; round < SIMDS; round++) begin
            hit = -1;
            fork
                begin
                    while (hit < 0) begin
                        for (int simd = 0; simd < SIMDS; simd++) begin
                            force_retire[simd] = !used[simd];
                            force_slot[simd]   = 5'd0;
                        end
                        @(negedge core_clk);
                        for (int simd = 0; simd < SIMDS; simd++) begin
                            if (!used[simd] && lnc_valid[simd] === 1'b1 && lnc_data[simd][4:0] == 5'd0) begin
                                hit = simd;
                            end
                        end
                    end
                    for (int simd = 0; simd < SIMDS; simd++) begin
                        force_retire[simd] = 1'b0;
                    end
                end
                send(0, $urandom, -1, -1, seq);
            join
            used[hit] = 1'b1;
            wait_cycles(100);
        end

        set_retire(1'b1, 10, 60);
        drain(4000, 1'b1);
    endtask

    // ==================================================================
    // Release against a search in flight
    // ==================================================================

    // One SIMD holds 32 waves of 2 segments and the other three are full.
    // Retires leave holes of four at 0, 6, 12 and 18, the run 28 to 63 and
    // the waves at 24 and 26. P (5 waves of 4) fills the holes, and its
    // last wave takes 28 unless its search sees the release of 24 to 27.
    // Y (7 waves of 5) follows P and fits only if that wave took 24. The
    // retires at 24 and 26 sweep the cycles around the last search of P.
    localparam int RACE_FILL      = 40;
    localparam int RACE_FIRST     = 41;
    localparam int RACE_SECOND    = 42;
    localparam int RACE_SETTLE    = 120;

    task automatic retire_slots(input int simd, input int slots [$]);
        foreach (slots[index]) begin
            @(negedge core_clk);
            force_retire[simd] = 1'b1;
            force_slot[simd]   = 5'(slots[index]);
        end
        @(negedge core_clk);
        force_retire[simd] = 1'b0;
    endtask

    task automatic test_release_race();
        int fills [SIMDS];
        int first;
        int second;
        int simd;
        int holes [$];
        int last_base;
        int last_seen;
        int placed_low;
        int placed_high;
        logic second_early;

        write_desc(RACE_FILL, make_desc(32, 2, 0, 5, 5, 48'h0000_0ace_0000, 12'h0ac));
        write_desc(RACE_FIRST, make_desc(5, 4, 0, 5, 0, 48'h0000_0ace_1000, 12'h0a1));
        write_desc(RACE_SECOND, make_desc(7, 5, 0, 5, 0, 48'h0000_0ace_2000, 12'h0a2));
        enable_dispatch();
        holes = {0, 1, 3, 4, 6, 7, 9, 10};
        for (int slot = 14; slot < 32; slot++) begin
            holes.push_back(slot);
        end
        placed_low  = 0;
        placed_high = 0;

        for (int delay = 8; delay <= 36; delay++) begin
            core_reset(4);
            wait_cycles(8);
            set_retire(1'b0, 0, 0);
            for (int index = 0; index < SIMDS; index++) begin
                send_nowait(RACE_FILL, $urandom, -1, -1, fills[index]);
            end
            drain(4000, 1'b0);
            simd = grp_simd[fills[0]];
            retire_slots(simd, holes);
            wait_cycles(40);

            send_nowait(RACE_FIRST, $urandom, -1, -1, first);
            send_nowait(RACE_SECOND, $urandom, -1, -1, second);
            while (grp_state[first] == GROUP_OFFERED) begin
                @(negedge core_clk);
            end
            last_base = -1;
            last_seen = 0;
            second_early = 1'b0;
            fork
                begin
                    wait_cycles(delay);
                    retire_slots(simd, {12, 13});
                end
                begin
                    repeat (RACE_SETTLE) begin
                        @(negedge core_clk);
                        if (lnc_valid[simd] === 1'b1 && disp_map[lnc_data[simd][147:132]] == first &&
                            int'(lnc_data[simd][9:5]) == 4) begin
                            last_base = int'(lnc_data[simd][21:16]);
                        end
                        if (grp_launched[second] > 0) begin
                            second_early = 1'b1;
                        end
                    end
                end
            join

            // With P's last wave at 28 the largest run is 32, so Y must wait
            if (last_base == 24) begin
                placed_low++;
            end else if (last_base == 28) begin
                placed_high++;
                if (second_early) begin
                    fail($sformatf("retire delay %0d: P's last wave at 28 leaves a run of 32, and Y (35 segments) launched",
                                   delay));
                end
            end else begin
                fail($sformatf("retire delay %0d: P's last wave at base %0d, expected 24 or 28", delay, last_base));
            end

            set_retire(1'b1, 0, 0);
            drain(4000, 1'b1);
        end

        // Both outcomes of the search must occur, or the sweep missed it
        $display("release race: last wave of P at 24 in %0d runs, at 28 in %0d", placed_low, placed_high);
        if (placed_low == 0 || placed_high == 0) begin
            fail("the retire sweep did not cross the last search of P");
        end
        set_retire(1'b1, 10, 20);
    endtask

    // Seeded random traffic, drops and credit behaviour
    task automatic test_random();
        load_random_pool(14, 12);
        enable_dispatch();
        for (int simd = 0; simd < SIMDS; simd++) begin
            credit_mode[simd] = int'($urandom_range(2));
            hold_cycles[simd] = int'($urandom_range(10, 60));
            life_min[simd]    = int'($urandom_range(1, 40));
            life_max[simd]    = life_min[simd] + int'($urandom_range(200));
            retire_enable[simd] = 1'b1;
        end
        start_traffic(int'($urandom_range(8)));
        for (int phase = 0; phase < 6; phase++) begin
            logic [31:0] status;
            wait_cycles(int'($urandom_range(400, 900)));
            u_csr.read(REG_STATUS, status);
            if (status[7:0] > 8'd128 || status[14:8] > 7'd64) begin
                fail($sformatf("STATUS 0x%08h out of range", status));
            end
            traffic_gap = int'($urandom_range(8));
            credit_mode[phase % SIMDS] = int'($urandom_range(2));
        end
        stop_traffic();
        drain(30000, 1'b1);
        check_drop_registers("after random traffic");
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    initial begin
        errors = 0;
        group_count = 0;
        order_next = 0;
        accepted_count = 0;
        waves_expected = 0;
        waves_launched = 0;
        disp_enabled = 1'b0;
        disp_off_cycle = 0;
        junk_in_reset = 1'b0;
        core_edges_since_release = 0;
        core_edges_in_reset = 0;
        for (int index = 0; index < 65536; index++) begin
            disp_map[index] = -1;
        end
        for (int index = 0; index < 64; index++) begin
            desc_mirror[index] = '0;
        end
        for (int simd = 0; simd < SIMDS; simd++) begin
            credit_mode[simd]  = 0;
            hold_cycles[simd]  = 40;
            credit_stop[simd]  = 1'b0;
            force_retire[simd] = 1'b0;
            force_slot[simd]   = '0;
        end
        set_retire(1'b1, 20, 60);
        forget_core_state();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

        // Both resets fall just after time 0, before the first clock edge, so
        // that asynchronous resets see a falling edge from any start state,
        // and are released in the same order as after power-up
        #(0.1);
        core_rst_n = 1'b0;
        csr_rst_n  = 1'b0;
        repeat (4) @(negedge csr_clk);
        csr_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        wait_cycles(8);

        case (test_name)
            "workload":   test_workload();
            "alloc":      begin
                test_alloc();
                test_release_race();
            end
            "limits":     test_limits();
            "credits":    test_credits();
            "drops":      test_drops();
            "core_reset": test_core_reset();
            "csr_reset":  test_csr_reset();
            "reg_reset":  test_reg_reset();
            "random":     test_random();
            "junk_retire": test_junk_retire();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        audit();

        drain(20000, 1'b0);
        report_outstanding();
        wait_cycles(20);
        $display("test %s: %0d workgroups accepted, %0d waves launched, %0d cycles", test_name, accepted_count,
                 waves_launched, cycle);
        if (bench_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", bench_errors());
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(300_000.0);
        $display("BENCH FAIL: watchdog expired in test %s at cycle %0d", test_name, cycle);
        $finish;
    end

endmodule
