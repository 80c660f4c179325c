// Single-port SRAM, 512 words of 64 bits
module htf_sram_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire        read,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // Write all bits, keep the BIST port idle
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(read),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

endmodule
