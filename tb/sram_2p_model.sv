// ============================================================================
// sram_2p_model.sv : two-port macro model with read data faults
// ============================================================================
// The array is the PDK's behavioural model. Only port B's read data passes
// through the fault mask, because the collars read through port B.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------
    logic [31:0] array_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (8)
    ) u_array (
        .A_CLK       (A_CLK),
        .A_DLY       (A_DLY),
        .A_MEN       (A_MEN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_BM        (A_BM),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_DOUT      (A_DOUT),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_CLK  (A_BIST_CLK),
        .B_CLK       (B_CLK),
        .B_DLY       (B_DLY),
        .B_MEN       (B_MEN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_BM        (B_BM),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_DOUT      (array_dout),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_CLK  (B_BIST_CLK)
    );

    // ------------------------------------------------------------------------
    // Stuck read data bits
    // ------------------------------------------------------------------------
    initial sfb_tb_pkg::fault_models++;

    always @(array_dout or sfb_tb_pkg::stuck_mask or sfb_tb_pkg::stuck_value) begin
        B_DOUT = array_dout;
        if (sfb_tb_pkg::stuck_mask != '0 && sfb_tb_pkg::path_ends_with($sformatf("%m"), sfb_tb_pkg::stuck_macro))
            B_DOUT = (array_dout & ~sfb_tb_pkg::stuck_mask) | (sfb_tb_pkg::stuck_value & sfb_tb_pkg::stuck_mask);
    end

endmodule
