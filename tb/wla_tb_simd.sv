// ======================================================================
// wla_tb_simd.sv
// SIMD responder and checker for one partition
// ======================================================================
`timescale 1ns / 1ps

module wla_tb_simd #(
    parameter int SIMD = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  int           cycle,

    input  logic         lnc_valid,
    input  logic [159:0] lnc_data,
    input  logic         vrf_valid,
    input  logic         vrf_last,
    input  logic [4:0]   vrf_slot,
    input  logic [9:0]   vrf_addr,
    input  logic [511:0] vrf_data,
    output logic         vrf_credit,
    output logic         ret_valid,
    output logic [4:0]   ret_slot,

    input  logic [3:0]   dim_x_log,
    input  logic [3:0]   dim_y_log,
    input  int           accept_cycle,

    input  int           credit_mode,
    input  int           hold_cycles,
    input  logic         credit_stop,
    input  logic         retire_enable,
    input  int           life_min,
    input  int           life_max,
    input  logic         force_retire,
    input  logic [4:0]   force_slot,
    input  logic         junk_in_reset,

    output int           errors,
    output int           resident,
    output int           unwritten
);

    localparam int SLOTS = 32;
    localparam int SEGMENTS = 64;
    localparam int CREDITS = 8;
    localparam int LONG_AGO = -1000000;

    // Margin on the release rule of the register allocator
    localparam int RELEASE_MARGIN = 10;

    typedef enum int {
        CREDIT_AT_ONCE  = 0,
        CREDIT_RANDOM   = 1,
        CREDIT_MID_WAVE = 2
    } credit_mode_t;

    // ------------------------------------------------------------------
    // Resident waves
    // ------------------------------------------------------------------

    logic slot_busy    [SLOTS];
    logic slot_written [SLOTS];
    int   slot_base    [SLOTS];
    int   slot_segs    [SLOTS];
    int   slot_due     [SLOTS];
    int   slot_freed   [SLOTS];
    int   seg_owner    [SEGMENTS];
    int   seg_freed    [SEGMENTS];
    int   reset_edges;

    // Rows and credits since the last core reset, and slots whose wave
    // the reset dropped, kept apart from the state that the reset clears
    logic slot_stale   [SLOTS];
    int   rows_since_reset;
    int   credits_since_reset;

    // Waves whose rows are outstanding, in launch order
    int          pend_slot  [$];
    int          pend_base  [$];
    int          pend_waves [$];
    int          pend_wave  [$];
    int          pend_dims  [$];
    logic [31:0] pend_wg_id [$];
    int          row_index;

    int credits;
    int owed;
    int hold_left;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR simd%0d cycle %0d: %s", SIMD, cycle, message);
        end
    endtask

    task automatic clear_state();
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_busy[slot]    = 1'b0;
            slot_written[slot] = 1'b0;
            slot_freed[slot]   = LONG_AGO;
        end
        for (int segment = 0; segment < SEGMENTS; segment++) begin
            seg_owner[segment] = -1;
            seg_freed[segment] = LONG_AGO;
        end
        pend_slot.delete();
        pend_base.delete();
        pend_waves.delete();
        pend_wave.delete();
        pend_dims.delete();
        pend_wg_id.delete();
        row_index = 0;
        owed      = 0;
        hold_left = 0;
        credits   = CREDITS;
        resident  = 0;
        unwritten = 0;
    endtask

    initial begin
        errors     = 0;
        vrf_credit = 1'b0;
        ret_valid  = 1'b0;
        ret_slot   = '0;
        rows_since_reset    = 0;
        credits_since_reset = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_stale[slot] = 1'b0;
        end
        clear_state();
    end

    // ------------------------------------------------------------------
    // ID lane values
    // ------------------------------------------------------------------

    function automatic logic [31:0] lane_value(input int register, input logic [31:0] wg_id,
                                               input int waves, input int wave, input int lane,
                                               input logic [3:0] dx, input logic [3:0] dy);
        logic [9:0]  flat;
        logic [9:0]  x_mask;
        logic [9:0]  y_mask;
        logic [4:0]  xy_log;
        logic [9:0]  x;
        logic [9:0]  y;
        logic [9:0]  z;
        flat   = 10'(32 * wave + lane);
        x_mask = 10'((32'd1 << dx) - 32'd1);
        y_mask = 10'((32'd1 << dy) - 32'd1);
        xy_log = 5'(dx) + 5'(dy);
        x = flat & x_mask;
        y = (flat >> dx) & y_mask;
        z = flat >> xy_log;
        case (register)
            0:       return {2'b00, z, y, x};
            1:       return wg_id;
            default: return wg_id * 32'(waves) * 32'd32 + 32'(flat);
        endcase
    endfunction

    // The model's vectors check lane_value before any traffic
    int          id_params [64];
    logic [31:0] id_values [8192];

    initial begin
        int checked;
        if (SIMD == 0) begin
            for (int index = 0; index < 64; index++) begin
                id_params[index] = 0;
            end
            $readmemh("tests/cases/id_params.hex", id_params);
            $readmemh("tests/cases/id_values.hex", id_values);
            checked = 0;
            for (int test = 0; test < 12 && id_params[5 * test + 2] != 0; test++) begin
                int offset;
                offset = id_params[5 * test + 4];
                for (int wave = 0; wave < id_params[5 * test + 2]; wave++) begin
                    for (int register = 0; register < 3; register++) begin
                        for (int lane = 0; lane < 32; lane++) begin
                            logic [31:0] value;
                            value = lane_value(register, id_params[5 * test + 3], id_params[5 * test + 2],
                                               wave, lane, 4'(id_params[5 * test]), 4'(id_params[5 * test + 1]));
                            if (value !== id_values[offset]) begin
                                fail($sformatf("ID case %0d wave %0d reg %0d lane %0d: bench 0x%08h, model 0x%08h",
                                               test, wave, register, lane, value, id_values[offset]));
                            end
                            offset++;
                            checked++;
                        end
                    end
                end
            end
            if (checked == 0) begin
                fail("no ID vectors read from tests/cases");
            end
            $display("simd0: %0d ID lane values agree with the model", checked);
        end
    end

    // ------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------

    task automatic take_launch();
        int slot;
        int base;
        int segs;
        int horizon;
        int first_slot;
        int first_base;
        int run;
        slot = int'(lnc_data[4:0]);
        base = int'(lnc_data[21:16]);
        segs = int'(lnc_data[28:22]);

        // The search started after the dispatch was accepted, so a release
        // older than that was visible to it.
        horizon = accept_cycle - RELEASE_MARGIN;
        first_slot = -1;
        for (int index = 0; index < SLOTS; index++) begin
            if (first_slot < 0 && !slot_busy[index] && slot_freed[index] <= horizon) begin
                first_slot = index;
            end
        end
        first_base = -1;
        run = 0;
        for (int index = 0; index < SEGMENTS; index++) begin
            run = (seg_owner[index] < 0 && seg_freed[index] <= horizon) ? run + 1 : 0;
            if (first_base < 0 && segs > 0 && run == segs) begin
                first_base = index - segs + 1;
            end
        end

        if (slot_busy[slot]) begin
            fail($sformatf("launch into resident slot %0d", slot));
        end else if (first_slot >= 0 && slot > first_slot) begin
            fail($sformatf("slot %0d launched while slot %0d was free", slot, first_slot));
        end
        if (segs == 0 || base + segs > SEGMENTS) begin
            fail($sformatf("register run %0d+%0d outside 64 segments", base, segs));
        end else begin
            for (int index = base; index < base + segs; index++) begin
                if (seg_owner[index] >= 0) begin
                    fail($sformatf("segment %0d of slot %0d already held by slot %0d", index, slot,
                                   seg_owner[index]));
                    break;
                end
            end
            if (first_base >= 0 && base > first_base) begin
                fail($sformatf("register base %0d for %0d segments, first fit is %0d", base, segs, first_base));
            end
        end

        if (!slot_busy[slot]) begin
            resident++;
        end
        slot_stale[slot]   = 1'b0;
        slot_busy[slot]    = 1'b1;
        slot_written[slot] = 1'b0;
        slot_base[slot]    = base;
        slot_segs[slot]    = segs;
        for (int index = base; index < base + segs && index < SEGMENTS; index++) begin
            seg_owner[index] = slot;
        end
        pend_slot.push_back(slot);
        pend_base.push_back(base);
        pend_waves.push_back(int'(lnc_data[15:10]));
        pend_wave.push_back(int'(lnc_data[9:5]));
        pend_dims.push_back(int'({dim_y_log, dim_x_log}));
        pend_wg_id.push_back(lnc_data[83:52]);
        unwritten++;
    endtask

    // ------------------------------------------------------------------
    // Register-file rows
    // ------------------------------------------------------------------

    task automatic take_row();
        int          register;
        int          half;
        logic [9:0]  address;
        logic [3:0]  dx;
        logic [3:0]  dy;
        logic [31:0] expected;
        if (credits == 0) begin
            fail("register-file row sent without a credit");
        end else begin
            credits--;
        end
        owed++;
        rows_since_reset++;
        if (pend_slot.size() == 0) begin
            fail("register-file row with no launched wave outstanding");
            return;
        end

        register = row_index / 2;
        half     = row_index % 2;
        address  = {9'(8 * pend_base[0] + register), 1'(half)};
        dx = pend_dims[0][3:0];
        dy = pend_dims[0][7:4];
        if (vrf_slot !== 5'(pend_slot[0])) begin
            fail($sformatf("row %0d of slot %0d carries slot %0d", row_index, pend_slot[0], vrf_slot));
        end
        if (vrf_addr !== address) begin
            fail($sformatf("row %0d of slot %0d at address 0x%03h, expected 0x%03h", row_index,
                           pend_slot[0], vrf_addr, address));
        end
        if (vrf_last !== (row_index == 5)) begin
            fail($sformatf("row %0d of slot %0d has vrf_last %0b", row_index, pend_slot[0], vrf_last));
        end
        for (int lane = 0; lane < 16; lane++) begin
            expected = lane_value(register, pend_wg_id[0], pend_waves[0], pend_wave[0], 16 * half + lane, dx, dy);
            if (vrf_data[32 * lane +: 32] !== expected) begin
                fail($sformatf("row %0d of slot %0d (wave %0d) lane %0d: 0x%08h, expected 0x%08h", row_index,
                               pend_slot[0], pend_wave[0], 16 * half + lane, vrf_data[32 * lane +: 32], expected));
                break;
            end
        end

        row_index++;
        if (row_index == 6) begin
            int slot;
            slot = pend_slot[0];
            row_index = 0;
            pend_slot.pop_front();
            pend_base.pop_front();
            pend_waves.pop_front();
            pend_wave.pop_front();
            pend_dims.pop_front();
            pend_wg_id.pop_front();
            unwritten--;
            if (slot_busy[slot]) begin
                slot_written[slot] = 1'b1;
                slot_due[slot] = cycle + life_min + int'($urandom_range(life_max - life_min));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Retire
    // ------------------------------------------------------------------

    task automatic release_slot(input int slot);
        if (!slot_busy[slot]) begin
            return;
        end
        if (!slot_written[slot]) begin
            fail($sformatf("bench retired slot %0d before its last row", slot));
        end
        slot_busy[slot]  = 1'b0;
        slot_freed[slot] = cycle + 1;
        for (int index = slot_base[slot]; index < slot_base[slot] + slot_segs[slot] && index < SEGMENTS; index++) begin
            seg_owner[index] = -1;
            seg_freed[index] = cycle + 1;
        end
        resident--;
    endtask

    function automatic int due_slot();
        int start;
        start = int'($urandom_range(SLOTS - 1));
        for (int step = 0; step < SLOTS; step++) begin
            int slot;
            slot = (start + step) % SLOTS;
            if (slot_busy[slot] && slot_written[slot] && slot_due[slot] <= cycle) begin
                return slot;
            end
        end
        return -1;
    endfunction

    // ------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            // A core reset also resets the SIMD, which drops its waves
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_stale[slot] = slot_stale[slot] | slot_busy[slot];
            end
            rows_since_reset    = 0;
            credits_since_reset = 0;
            clear_state();
            reset_edges++;
            // The partition must ignore credits and retires from the third
            // edge in reset, so junk driven from the second edge is sampled
            // only while it is in reset
            vrf_credit <= (junk_in_reset && reset_edges >= 2) ? 1'($urandom) : 1'b0;
            ret_valid  <= (junk_in_reset && reset_edges >= 2) ? 1'($urandom) : 1'b0;
            ret_slot   <= 5'($urandom);
        end else begin
            int   slot;
            logic give;

            reset_edges = 0;

            if (vrf_valid) begin
                take_row();
                if (credit_mode == CREDIT_MID_WAVE && row_index == 3 && hold_left == 0 && $urandom_range(2) == 0) begin
                    hold_left = hold_cycles;
                end
            end
            if (lnc_valid) begin
                take_launch();
            end

            // credit return
            case (credit_mode)
                CREDIT_RANDOM: give = owed > 0 && $urandom_range(3) == 0;
                default:       give = owed > 0 && hold_left == 0;
            endcase
            if (credit_stop) begin
                give = 1'b0;
            end
            if (hold_left > 0) begin
                hold_left--;
            end
            if (give) begin
                owed--;
                credits++;
                credits_since_reset++;
                if (credits_since_reset > rows_since_reset) begin
                    fail("credit returned for a row sent before the core reset");
                end
            end
            vrf_credit <= give;

            // retire
            slot = -1;
            if (force_retire) begin
                slot = int'(force_slot);
            end else if (retire_enable) begin
                slot = due_slot();
            end
            ret_valid <= slot >= 0;
            ret_slot  <= slot >= 0 ? 5'(slot) : 5'($urandom);
            if (slot >= 0) begin
                if (slot_stale[slot]) begin
                    fail($sformatf("retire of slot %0d, whose wave was launched before the core reset", slot));
                end
                release_slot(slot);
            end
        end
    end

endmodule
