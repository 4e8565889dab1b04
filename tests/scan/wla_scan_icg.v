// ======================================================================
// wla_scan_icg.v
// ASAP7 clock gate models for the scan shift
// ======================================================================

// The enable latch is open while CLK is low, so GCLK passes whole high
// phases only. SE opens the gate as ENA does.
`define WLA_ICG_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input  ENA; \
    input  SE; \
    input  CLK; \
    reg    enable_latch; \
    always @(CLK or ENA or SE) begin \
        if (!CLK) begin \
            enable_latch = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

`WLA_ICG_MODEL(ICGx1_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx1_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx2_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx2_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx3_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx3_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx4_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx4_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx5_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx5_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`WLA_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`WLA_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`WLA_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
