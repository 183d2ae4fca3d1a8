// Single-port 256x32 SRAM with a BIST port and scan-safe read data.
module tae_sram_256x32 (
    input  wire          clk,
    input  wire          test_mode,
    input  wire          men,
    input  wire          wen,
    input  wire          ren,
    input  wire [7:0]  addr,
    input  wire [31:0] din,
    input  wire [31:0] bm,
    output wire [31:0] dout,
    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire          bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm
);

    wire [31:0] macro_dout;
    reg         bound_q;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // Scan bounding flop, loaded through the chain in test mode
    always @(posedge clk) begin
        bound_q <= men;
    end

    assign dout = test_mode ? {32{bound_q}} : macro_dout;

endmodule
