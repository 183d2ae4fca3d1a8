// Collector partition: resampler, matched filter and track merge of one sample stream.
module tae_collector #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  scan_in,          // chains are stitched after synthesis
    // verilator lint_on UNUSEDSIGNAL
    output wire [1:0]  scan_out,
    input  wire [15:0] smp_data,
    input  wire        smp_valid,
    input  wire        ang_cross,
    input  wire        ang_skip,
    input  wire [11:0] ang_bin,
    input  wire [11:0] ang_weight,
    input  wire [1:0]  trk_op,
    input  wire        cfg_sel,
    input  wire        cfg_write,
    input  wire [2:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg  [15:0] cfg_rdata,
    output wire        bin_valid,
    output wire [11:0] bin_index,
    output wire [15:0] bin_value,
    output wire        smp_missed,
    input  wire        mbist_start,
    input  wire [3:0]  mbist_select,
    output wire        mbist_done,
    output wire [3:0]  mbist_fail
);

    // RESET

    wire reset_n;

    tae_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (reset_n)
    );

    // SCAN

    assign scan_out = 2'b00;

    // INPUT REGISTERS

    reg [15:0] smp_data_q;
    reg        smp_valid_q;
    reg        ang_cross_q;
    reg        ang_skip_q;
    reg [11:0] ang_bin_q;
    reg [11:0] ang_weight_q;
    reg [1:0]  trk_op_q;
    reg        cfg_sel_q;
    reg        cfg_write_q;
    reg [2:0]  cfg_addr_q;
    reg [15:0] cfg_wdata_q;
    reg        mbist_start_q;
    reg [3:0]  mbist_select_q;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            smp_data_q <= 16'd0;
            smp_valid_q <= 1'b0;
            ang_cross_q <= 1'b0;
            ang_skip_q <= 1'b0;
            ang_bin_q <= 12'd0;
            ang_weight_q <= 12'd0;
            trk_op_q <= 2'd0;
            cfg_sel_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_addr_q <= 3'd0;
            cfg_wdata_q <= 16'd0;
            mbist_start_q <= 1'b0;
            mbist_select_q <= 4'd0;
        end else begin
            smp_data_q <= smp_data;
            smp_valid_q <= smp_valid;
            ang_cross_q <= ang_cross;
            ang_skip_q <= ang_skip;
            ang_bin_q <= ang_bin;
            ang_weight_q <= ang_weight;
            trk_op_q <= trk_op;
            cfg_sel_q <= cfg_sel;
            cfg_write_q <= cfg_write;
            cfg_addr_q <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
            mbist_start_q <= mbist_start;
            mbist_select_q <= mbist_select;
        end
    end

    // BIST HOLD

    wire bist_active;
    wire bist_hold = mbist_start_q || bist_active;

    // RESAMPLER

    wire        resampled_valid;
    wire        resampled_skip;
    wire [11:0] resampled_index;
    wire [15:0] resampled_value;

    tae_resampler u_resampler (
        .clk           (clk),
        .rst_n         (reset_n),
        .sample_data   (smp_data_q),
        .sample_valid  (smp_valid_q),
        .stamp_cross   (ang_cross_q),
        .stamp_skip    (ang_skip_q),
        .stamp_bin     (ang_bin_q),
        .stamp_weight  (ang_weight_q),
        .bin_valid     (resampled_valid),
        .bin_skip      (resampled_skip),
        .bin_index     (resampled_index),
        .bin_value     (resampled_value),
        .sample_missed (smp_missed)
    );

    // MATCHED FILTER

    wire        coef_write = cfg_sel_q && cfg_write_q;
    wire [15:0] coef_read_data;
    wire        filtered_valid;
    wire        filtered_fresh;
    wire [11:0] filtered_index;
    wire [15:0] filtered_value;

    tae_matched_filter #(
        .TAPS (TAPS)
    ) u_matched_filter (
        .clk            (clk),
        .rst_n          (reset_n),
        .scan_en        (scan_en),
        .restart        (bist_hold),
        .bin_valid      (resampled_valid),
        .bin_skip       (resampled_skip),
        .bin_index      (resampled_index),
        .bin_value      (resampled_value),
        .coef_write     (coef_write),
        .coef_address   (cfg_addr_q),
        .coef_data      (cfg_wdata_q),
        .coef_read_data (coef_read_data),
        .filtered_valid (filtered_valid),
        .filtered_fresh (filtered_fresh),
        .filtered_index (filtered_index),
        .filtered_value (filtered_value)
    );

    // CONFIGURATION READ

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cfg_rdata <= 16'd0;
        end else if (cfg_sel_q && !cfg_write_q) begin
            cfg_rdata <= coef_read_data;
        end
    end

    // TRACK MERGE

    wire [3:0]   bist_en;
    wire         bist_men;
    wire         bist_wen;
    wire         bist_ren;
    wire [8:0]   bist_addr;
    wire [63:0]  bist_din;
    wire [63:0]  bist_bm;
    wire [255:0] read_data;

    tae_track_merge #(
        .TAPS (TAPS)
    ) u_track_merge (
        .clk             (clk),
        .rst_n           (reset_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .bist_hold       (bist_hold),
        .stamp_cross     (ang_cross_q),
        .stamp_bin       (ang_bin_q),
        .stamp_operation (trk_op_q),
        .filtered_valid  (filtered_valid),
        .filtered_fresh  (filtered_fresh),
        .filtered_index  (filtered_index),
        .filtered_value  (filtered_value),
        .bin_valid       (bin_valid),
        .bin_index       (bin_index),
        .bin_value       (bin_value),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .bist_bm         (bist_bm),
        .read_data       (read_data)
    );

    // MEMORY BIST

    tae_mbist #(
        .NUM    (4),
        .ADDR_W (9),
        .DATA_W (64)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (reset_n),
        .start     (mbist_start_q),
        .select    (mbist_select_q),
        .active    (bist_active),
        .done      (mbist_done),
        .fail      (mbist_fail),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm),
        .rdata     (read_data)
    );

endmodule
