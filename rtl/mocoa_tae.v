// Top level of the Mocoa-TAE spiral-scan track assembler.
module mocoa_tae (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] smp0_data,
    input  wire [15:0] smp1_data,
    input  wire [15:0] smp2_data,
    input  wire [15:0] smp3_data,
    input  wire        smp0_valid,
    input  wire        smp1_valid,
    input  wire        smp2_valid,
    input  wire        smp3_valid,
    input  wire [15:0] enc_spin_count,
    input  wire        enc_spin_index,
    input  wire [23:0] enc_rad_count,
    output wire [63:0] evt_data,
    output wire        evt_valid,
    input  wire        evt_ready,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Must equal the default of tae_collector, which is never overridden
    localparam TAPS = 8;

    // RESETS
    wire core_rst_n;
    wire apb_rst_n;
    wire tap_rst_n;

    tae_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    tae_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_n_sync (apb_rst_n)
    );

    tae_reset_sync u_tap_reset (
        .clk        (tck),
        .rst_n      (trst_n),
        .test_mode  (test_mode),
        .rst_n_sync (tap_rst_n)
    );

    // CONTROL SIGNALS
    wire        idle;
    wire [23:0] spin_scale;
    wire [23:0] pitch;
    wire [3:0]  zone_shift;
    wire [63:0] gain;
    wire        idle_ready;
    wire        bist_run;
    wire [17:0] bist_select;
    wire        bist_refused;
    wire [3:0]  cfg_sel;
    wire        cfg_write;
    wire [2:0]  cfg_addr;
    wire [15:0] cfg_wdata;
    wire [63:0] cfg_rdata;

    // PITCH TRACKER
    wire        ang_cross;
    wire        ang_skip;
    wire [11:0] ang_bin;
    wire [11:0] ang_weight;
    wire [1:0]  trk_op;
    wire [15:0] trk_track;
    wire [15:0] track;
    wire [19:0] step;
    wire        overspeed;
    wire        tracker_quiet;

    tae_pitch_tracker u_tracker (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .enc_spin_count (enc_spin_count),
        .enc_spin_index (enc_spin_index),
        .enc_rad_count  (enc_rad_count),
        .spin_scale     (spin_scale),
        .pitch          (pitch),
        .idle           (idle),
        .bist_active    (bist_run),
        .ang_cross      (ang_cross),
        .ang_skip       (ang_skip),
        .ang_bin        (ang_bin),
        .ang_weight     (ang_weight),
        .trk_op         (trk_op),
        .trk_track      (trk_track),
        .track          (track),
        .step           (step),
        .overspeed      (overspeed),
        .quiet          (tracker_quiet)
    );

    // PARTITIONS
    wire [3:0]  bin_valid;
    wire [47:0] bin_index;
    wire [63:0] bin_value;
    wire [3:0]  sample_missed;
    wire [3:0]  partition_done;
    wire [15:0] partition_fail;

    tae_collector u_col0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0]),
        .smp_data     (smp0_data),
        .smp_valid    (smp0_valid),
        .ang_cross    (ang_cross),
        .ang_skip     (ang_skip),
        .ang_bin      (ang_bin),
        .ang_weight   (ang_weight),
        .trk_op       (trk_op),
        .cfg_sel      (cfg_sel[0]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata[15:0]),
        .bin_valid    (bin_valid[0]),
        .bin_index    (bin_index[11:0]),
        .bin_value    (bin_value[15:0]),
        .smp_missed   (sample_missed[0]),
        .mbist_start  (bist_run),
        .mbist_select (bist_select[3:0]),
        .mbist_done   (partition_done[0]),
        .mbist_fail   (partition_fail[3:0])
    );

    tae_collector u_col1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2]),
        .smp_data     (smp1_data),
        .smp_valid    (smp1_valid),
        .ang_cross    (ang_cross),
        .ang_skip     (ang_skip),
        .ang_bin      (ang_bin),
        .ang_weight   (ang_weight),
        .trk_op       (trk_op),
        .cfg_sel      (cfg_sel[1]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata[31:16]),
        .bin_valid    (bin_valid[1]),
        .bin_index    (bin_index[23:12]),
        .bin_value    (bin_value[31:16]),
        .smp_missed   (sample_missed[1]),
        .mbist_start  (bist_run),
        .mbist_select (bist_select[7:4]),
        .mbist_done   (partition_done[1]),
        .mbist_fail   (partition_fail[7:4])
    );

    tae_collector u_col2 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4]),
        .smp_data     (smp2_data),
        .smp_valid    (smp2_valid),
        .ang_cross    (ang_cross),
        .ang_skip     (ang_skip),
        .ang_bin      (ang_bin),
        .ang_weight   (ang_weight),
        .trk_op       (trk_op),
        .cfg_sel      (cfg_sel[2]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata[47:32]),
        .bin_valid    (bin_valid[2]),
        .bin_index    (bin_index[35:24]),
        .bin_value    (bin_value[47:32]),
        .smp_missed   (sample_missed[2]),
        .mbist_start  (bist_run),
        .mbist_select (bist_select[11:8]),
        .mbist_done   (partition_done[2]),
        .mbist_fail   (partition_fail[11:8])
    );

    tae_collector u_col3 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6]),
        .smp_data     (smp3_data),
        .smp_valid    (smp3_valid),
        .ang_cross    (ang_cross),
        .ang_skip     (ang_skip),
        .ang_bin      (ang_bin),
        .ang_weight   (ang_weight),
        .trk_op       (trk_op),
        .cfg_sel      (cfg_sel[3]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata[63:48]),
        .bin_valid    (bin_valid[3]),
        .bin_index    (bin_index[47:36]),
        .bin_value    (bin_value[63:48]),
        .smp_missed   (sample_missed[3]),
        .mbist_start  (bist_run),
        .mbist_select (bist_select[15:12]),
        .mbist_done   (partition_done[3]),
        .mbist_fail   (partition_fail[15:12])
    );

    // TOP MEMORY BIST
    // SRAM 0 is the 256x32 threshold SRAM, whose word is doubled to 64 bits
    // for the compare. SRAM 1 is the event SRAM.
    wire        top_done;
    wire [1:0]  top_fail;
    wire [1:0]  top_bist_en;
    wire        top_bist_men;
    wire        top_bist_wen;
    wire        top_bist_ren;
    wire [7:0]  top_bist_addr;
    wire [63:0] top_bist_din;
    wire [63:0] top_bist_bm;
    wire [31:0] threshold_capture;
    wire [63:0] event_capture;
    wire        top_active;

    tae_mbist #(
        .NUM    (2),
        .ADDR_W (8),
        .DATA_W (64)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .start     (bist_run),
        .select    (bist_select[17:16]),
        .active    (top_active),
        .done      (top_done),
        .fail      (top_fail),
        .bist_en   (top_bist_en),
        .bist_men  (top_bist_men),
        .bist_wen  (top_bist_wen),
        .bist_ren  (top_bist_ren),
        .bist_addr (top_bist_addr),
        .bist_din  (top_bist_din),
        .bist_bm   (top_bist_bm),
        .rdata     ({event_capture, threshold_capture, threshold_capture})
    );

    // COMBINER
    wire        event_valid;
    wire [63:0] event_data;
    wire        align_error;
    wire        combiner_empty;
    wire        zone_request;
    wire        zone_write;
    wire [7:0]  zone_address;
    wire [31:0] zone_wdata;
    wire        zone_grant;

    tae_combiner u_combiner (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .clear        (bist_run),
        .ang_cross    (ang_cross),
        .ang_bin      (ang_bin),
        .trk_op       (trk_op),
        .trk_track    (trk_track),
        .bin_valid    (bin_valid),
        .bin_index    (bin_index),
        .bin_value    (bin_value),
        .gain         (gain),
        .zone_shift   (zone_shift),
        .zone_request (zone_request),
        .zone_write   (zone_write),
        .zone_address (zone_address),
        .zone_wdata   (zone_wdata),
        .zone_grant   (zone_grant),
        .zone_rdata   (threshold_capture),
        .bist_running (top_active),
        .bist_en      (top_bist_en[0]),
        .bist_men     (top_bist_men),
        .bist_wen     (top_bist_wen),
        .bist_ren     (top_bist_ren),
        .bist_addr    (top_bist_addr),
        .bist_din     (top_bist_din[31:0]),
        .bist_bm      (top_bist_bm[31:0]),
        .event_valid  (event_valid),
        .event_data   (event_data),
        .align_error  (align_error),
        .empty        (combiner_empty)
    );

    // EVENT QUEUE
    wire event_dropped;
    wire queue_empty;

    tae_event_queue u_event_queue (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .clear       (bist_run),
        .event_valid (event_valid),
        .event_data  (event_data),
        .evt_valid   (evt_valid),
        .evt_data    (evt_data),
        .evt_ready   (evt_ready),
        .dropped     (event_dropped),
        .empty       (queue_empty),
        .bist_en     (top_bist_en[1]),
        .bist_men    (top_bist_men),
        .bist_wen    (top_bist_wen),
        .bist_ren    (top_bist_ren),
        .bist_addr   (top_bist_addr),
        .bist_din    (top_bist_din),
        .bist_bm     (top_bist_bm),
        .capture     (event_capture)
    );

    // APB BRIDGE
    wire        request_valid;
    wire [9:0]  request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        response_valid;
    wire [31:0] response_rdata;
    wire        response_error;

    tae_apb_bridge u_bridge (
        .pclk            (pclk),
        .apb_rst_n       (apb_rst_n),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .clk             (clk),
        .rst_n           (rst_n),
        .core_rst_n      (core_rst_n),
        .request_valid   (request_valid),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    // REGISTERS
    tae_regs #(
        .COEF_COUNT ((TAPS + 1) / 2)
    ) u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .request_valid   (request_valid),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .idle            (idle),
        .spin_scale      (spin_scale),
        .pitch           (pitch),
        .zone_shift      (zone_shift),
        .gain            (gain),
        .overspeed       (overspeed),
        .sample_missed   (sample_missed),
        .align_error     (align_error),
        .bist_active     (bist_run),
        .bist_refused    (bist_refused),
        .track           (track),
        .step            (step),
        .event_dropped   (event_dropped),
        .bin_valid       (bin_valid),
        .tracker_quiet   (tracker_quiet),
        .combiner_empty  (combiner_empty),
        .queue_empty     (queue_empty),
        .idle_ready      (idle_ready),
        .cfg_sel         (cfg_sel),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .zone_request    (zone_request),
        .zone_write      (zone_write),
        .zone_address    (zone_address),
        .zone_wdata      (zone_wdata),
        .zone_grant      (zone_grant),
        .zone_rdata      (threshold_capture)
    );

    // BIST ADMISSION
    wire        tap_start;
    wire [17:0] tap_select;

    tae_bist_gate u_bist_gate (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .start_request  (tap_start),
        .select_request (tap_select),
        .idle_ready     (idle_ready),
        .run            (bist_run),
        .select         (bist_select),
        .refused        (bist_refused)
    );

    // TAP
    tae_jtag_tap u_tap (
        .tck         (tck),
        .rst_n       (tap_rst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .bist_start  (tap_start),
        .bist_select (tap_select),
        .bist_done   ({top_done, partition_done}),
        .bist_fail   ({top_fail, partition_fail})
    );

endmodule
