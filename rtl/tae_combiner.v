// Aligns the four finished-bin streams, thresholds them by zone and forms events.
module tae_combiner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,
    input  wire        ang_cross,
    input  wire [11:0] ang_bin,
    input  wire [1:0]  trk_op,
    input  wire [15:0] trk_track,
    input  wire [3:0]  bin_valid,
    input  wire [47:0] bin_index,
    input  wire [63:0] bin_value,
    input  wire [63:0] gain,
    input  wire [3:0]  zone_shift,
    input  wire        zone_request,
    input  wire        zone_write,
    input  wire [7:0]  zone_address,
    input  wire [31:0] zone_wdata,
    output wire        zone_grant,
    output wire [31:0] zone_rdata,
    input  wire        bist_running,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    input  wire [31:0] bist_bm,
    output reg         event_valid,
    output reg  [63:0] event_data,
    output reg         align_error,
    output wire        empty
);

    localparam [1:0] OP_HOLD = 2'd1;

    // ZONE PREFETCH
    // The zone word of the next track is read at its bin 0 stamp, well ahead
    // of the bin 0 that the partitions deliver about ten cycles later. A
    // register access waits while the march owns the SRAM. It also waits in
    // the first cycle of clear, because the march takes the SRAM at the next
    // edge, before a grant could pass the SRAM's input registers.
    reg         own_read;
    reg  [7:0]  own_address;
    reg         own_read_sent;         // at the SRAM's input registers
    reg         own_read_delayed;
    reg         own_word_ready;
    reg  [15:0] prefetch_track;
    reg  [15:0] pending_track;
    reg  [31:0] pending_zone;
    reg  [31:0] threshold_word;        // capture flops at the SRAM pins
    reg         clear_previous;

    wire        track_start;
    wire [15:0] shifted_track;
    wire [7:0]  zone_index;
    wire [31:0] sram_dout;

    assign track_start   = ang_cross & (ang_bin == 12'd0) & (trk_op != OP_HOLD);
    assign shifted_track = trk_track >> zone_shift;
    assign zone_index    = (shifted_track[15:8] != 8'd0) ? 8'hFF : shifted_track[7:0];
    assign zone_grant    = zone_request & ~own_read & ~bist_running & ~(clear & ~clear_previous);
    assign zone_rdata    = threshold_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_read         <= 1'b0;
            own_address      <= 8'd0;
            own_read_sent    <= 1'b0;
            own_read_delayed <= 1'b0;
            own_word_ready   <= 1'b0;
            prefetch_track   <= 16'd0;
            pending_track    <= 16'd0;
            pending_zone     <= 32'd0;
            clear_previous   <= 1'b0;
        end else begin
            own_read         <= track_start;
            own_read_sent    <= own_read;
            own_read_delayed <= own_read_sent;
            own_word_ready   <= own_read_delayed;
            clear_previous   <= clear;

            if (track_start) begin
                own_address    <= zone_index;
                prefetch_track <= trk_track;
            end

            if (own_word_ready) begin
                pending_track <= prefetch_track;
                pending_zone  <= threshold_word;
            end
        end
    end

    // THRESHOLD SRAM
    // The register block is placed far from the SRAM, so every input of the
    // SRAM is registered beside it and an access reaches the SRAM one cycle
    // after its grant. The mask is constant and needs no register.
    reg         sram_enable;
    reg         sram_read;
    reg         sram_write;
    reg  [7:0]  sram_address;
    reg  [31:0] sram_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable  <= 1'b0;
            sram_read    <= 1'b0;
            sram_write   <= 1'b0;
            sram_address <= 8'd0;
            sram_wdata   <= 32'd0;
        end else begin
            sram_enable  <= own_read | zone_grant;
            sram_read    <= own_read | (zone_grant & ~zone_write);
            sram_write   <= zone_grant & zone_write;
            sram_address <= own_read ? own_address : zone_address;
            sram_wdata   <= zone_wdata;
        end
    end

    tae_sram_256x32 u_threshold_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (sram_enable),
        .wen       (sram_write),
        .ren       (sram_read),
        .addr      (sram_address),
        .din       (sram_wdata),
        .bm        (32'hFFFFFFFF),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_word <= 32'd0;
        end else begin
            threshold_word <= sram_dout;
        end
    end

    // GAIN
    // Each stream is scaled and saturated before its FIFO, so that a lane's
    // multipliers stand between its partition and the FIFOs. The multiply is
    // split into its four 8x8 products, registered, and summed in the next
    // stage. Bits 7:0 of the full product never reach the Q8.8 result.
    reg  [63:0]  gain_local;           // copy beside the multipliers
    reg  [3:0]   input_valid;
    reg  [47:0]  input_index;
    reg  [63:0]  input_value;
    reg  [3:0]   product_valid;
    reg  [47:0]  product_index;
    reg  [127:0] outer_product;        // value high by gain high, above value low by gain low
    reg  [63:0]  low_cross;            // value low by gain high
    reg  [63:0]  high_cross;           // value high by gain low
    reg  [3:0]   scaled_valid;
    reg  [47:0]  scaled_index;
    reg  [63:0]  scaled_value;

    wire [127:0] outer_next;
    wire [63:0]  low_cross_next;
    wire [63:0]  high_cross_next;
    wire [63:0]  saturated;
    // verilator lint_off UNUSEDSIGNAL
    wire [127:0] full_product;
    // verilator lint_on UNUSEDSIGNAL

    // The register block sits far from the multipliers, so each gain is
    // copied into a register here and used one cycle after it is written.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_local <= {4{16'h0100}};
        end else begin
            gain_local <= gain;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_gain
            assign outer_next[32*lane+16 +: 16]   = input_value[16*lane+8 +: 8] * gain_local[16*lane+8 +: 8];
            assign outer_next[32*lane +: 16]      = input_value[16*lane +: 8] * gain_local[16*lane +: 8];
            assign low_cross_next[16*lane +: 16]  = input_value[16*lane +: 8] * gain_local[16*lane+8 +: 8];
            assign high_cross_next[16*lane +: 16] = input_value[16*lane+8 +: 8] * gain_local[16*lane +: 8];

            assign full_product[32*lane +: 32] = outer_product[32*lane +: 32]
                                               + {8'd0, low_cross[16*lane +: 16], 8'd0}
                                               + {8'd0, high_cross[16*lane +: 16], 8'd0};
            assign saturated[16*lane +: 16]    = (full_product[32*lane+24 +: 8] != 8'd0) ? 16'hFFFF : full_product[32*lane+8 +: 16];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid   <= 4'd0;
            input_index   <= 48'd0;
            input_value   <= 64'd0;
            product_valid <= 4'd0;
            product_index <= 48'd0;
            outer_product <= 128'd0;
            low_cross     <= 64'd0;
            high_cross    <= 64'd0;
            scaled_valid  <= 4'd0;
            scaled_index  <= 48'd0;
            scaled_value  <= 64'd0;
        end else begin
            input_valid   <= bin_valid & {4{~clear}};
            product_valid <= input_valid & {4{~clear}};
            scaled_valid  <= product_valid & {4{~clear}};
            input_index   <= bin_index;
            input_value   <= bin_value;
            product_index <= input_index;
            outer_product <= outer_next;
            low_cross     <= low_cross_next;
            high_cross    <= high_cross_next;
            scaled_index  <= product_index;
            scaled_value  <= saturated;
        end
    end

    // INPUT FIFOS
    wire [3:0]  head_valid;
    wire [47:0] head_index;
    wire [63:0] head_value;
    wire [3:0]  fifo_full;
    wire [3:0]  pop;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_fifo
            tae_bin_fifo u_fifo (
                .clk        (clk),
                .rst_n      (rst_n),
                .clear      (clear),
                .push       (scaled_valid[lane]),
                .push_index (scaled_index[12*lane +: 12]),
                .push_value (scaled_value[16*lane +: 16]),
                .pop        (pop[lane]),
                .head_valid (head_valid[lane]),
                .head_index (head_index[12*lane +: 12]),
                .head_value (head_value[16*lane +: 16]),
                .full       (fifo_full[lane])
            );
        end
    endgenerate

    // ALIGNMENT
    // A head is older than another when the other lies up to half a
    // revolution after it. The oldest heads go when the heads disagree, or
    // when a stream has fallen four bins or eight cycles behind the others.
    reg  [2:0]  starve_count;

    wire [11:0] index0;
    wire [11:0] index1;
    wire [11:0] index2;
    wire [11:0] index3;
    wire        all_valid;
    wire        aligned;
    wire        discard;
    wire        deliver;
    wire [3:0]  oldest;

    assign index0    = head_index[11:0];
    assign index1    = head_index[23:12];
    assign index2    = head_index[35:24];
    assign index3    = head_index[47:36];
    assign all_valid = &head_valid;
    assign aligned   = (index0 == index1) & (index0 == index2) & (index0 == index3);
    assign deliver   = all_valid & aligned;
    assign discard   = (all_valid & ~aligned) | (~all_valid & ((|fifo_full) | (starve_count == 3'd7)));
    assign pop       = deliver ? 4'b1111 : (discard ? oldest : 4'b0000);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            starve_count <= 3'd0;
        end else if ((|head_valid) & ~all_valid & ~discard) begin
            starve_count <= starve_count + 3'd1;
        end else begin
            starve_count <= 3'd0;
        end
    end

    // Bit 4i+j is set when head j is older than head i
    wire [15:0] older_than;

    genvar other;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_oldest
            for (other = 0; other < 4; other = other + 1) begin : g_pair
                wire [11:0] distance;

                assign distance                 = head_index[12*lane +: 12] - head_index[12*other +: 12];
                assign older_than[4*lane+other] = head_valid[other] & (distance != 12'd0) & ~distance[11];
            end

            assign oldest[lane] = head_valid[lane] & ~(|older_than[4*lane +: 4]);
        end
    endgenerate

    // TRACK LABEL
    reg  [15:0] current_track;
    reg  [31:0] current_zone;
    reg         aligned_valid;
    reg  [11:0] aligned_index;
    reg  [63:0] aligned_value;
    reg  [15:0] aligned_track;
    reg  [31:0] aligned_zone;

    wire first_bin;

    assign first_bin = deliver & (index0 == 12'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_track <= 16'd0;
            current_zone  <= 32'd0;
            aligned_valid <= 1'b0;
            aligned_index <= 12'd0;
            aligned_value <= 64'd0;
            aligned_track <= 16'd0;
            aligned_zone  <= 32'd0;
            align_error   <= 1'b0;
        end else begin
            aligned_valid <= deliver & ~clear;
            align_error   <= discard & ~clear;

            if (first_bin) begin
                current_track <= pending_track;
                current_zone  <= pending_zone;
            end

            if (deliver) begin
                aligned_index <= index0;
                aligned_value <= head_value;
                aligned_track <= first_bin ? pending_track : current_track;
                aligned_zone  <= first_bin ? pending_zone : current_zone;
            end
        end
    end

    // THRESHOLD
    reg  [63:0] level;
    reg  [3:0]  above;
    reg         level_valid;
    reg  [11:0] level_index;
    reg  [15:0] level_track;

    wire [3:0]  exceeds;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_threshold
            assign exceeds[lane] = aligned_value[16*lane +: 16] > aligned_zone[16*(lane/2) +: 16];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level       <= 64'd0;
            above       <= 4'd0;
            level_valid <= 1'b0;
            level_index <= 12'd0;
            level_track <= 16'd0;
        end else begin
            level_valid <= aligned_valid & ~clear;

            if (aligned_valid) begin
                level       <= aligned_value;
                above       <= exceeds;
                level_index <= aligned_index;
                level_track <= aligned_track;
            end
        end
    end

    // BIN PEAK
    // Ties go to the lower collector, so the first occurrence wins.
    reg         bin_valid_q;
    reg  [11:0] bin_index_q;
    reg  [15:0] bin_track;
    reg         bin_above;
    reg  [3:0]  bin_mask;
    reg  [15:0] bin_peak;
    reg  [1:0]  bin_peak_col;

    wire [15:0] level0;
    wire [15:0] level1;
    wire [15:0] level2;
    wire [15:0] level3;
    wire        low_pair_valid;
    wire        high_pair_valid;
    wire        low_pick_one;
    wire        high_pick_three;
    wire [15:0] low_peak;
    wire [15:0] high_peak;
    wire        pick_high;

    assign level0          = level[15:0];
    assign level1          = level[31:16];
    assign level2          = level[47:32];
    assign level3          = level[63:48];
    assign low_pair_valid  = above[0] | above[1];
    assign high_pair_valid = above[2] | above[3];
    assign low_pick_one    = above[1] & (~above[0] | (level1 > level0));
    assign high_pick_three = above[3] & (~above[2] | (level3 > level2));
    assign low_peak        = low_pick_one ? level1 : level0;
    assign high_peak       = high_pick_three ? level3 : level2;
    assign pick_high       = high_pair_valid & (~low_pair_valid | (high_peak > low_peak));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid_q  <= 1'b0;
            bin_index_q  <= 12'd0;
            bin_track    <= 16'd0;
            bin_above    <= 1'b0;
            bin_mask     <= 4'd0;
            bin_peak     <= 16'd0;
            bin_peak_col <= 2'd0;
        end else begin
            bin_valid_q <= level_valid & ~clear;

            if (level_valid) begin
                bin_index_q  <= level_index;
                bin_track    <= level_track;
                bin_above    <= |above;
                bin_mask     <= above;
                bin_peak     <= pick_high ? high_peak : low_peak;
                bin_peak_col <= pick_high ? {1'b1, high_pick_three} : {1'b0, low_pick_one};
            end
        end
    end

    // RUNS
    // A run held open by a track that idle interrupts stays open through the
    // gap, a BIST run included, and closes with its cut bit at the first bin
    // after it.
    reg         run_active;
    reg  [15:0] run_track;
    reg  [11:0] run_start;
    reg  [12:0] run_length;
    reg  [15:0] run_peak;
    reg  [3:0]  run_mask;
    reg  [1:0]  run_peak_col;
    reg         last_valid;
    reg  [11:0] last_index;
    reg         late_valid;
    reg  [63:0] late_data;

    wire        gap;
    wire        close_run;
    wire        extend_run;
    wire        open_run;
    wire        last_bin;
    wire [63:0] closed_event;
    wire [15:0] next_track;
    wire [11:0] next_start;
    wire [12:0] next_length;
    wire [15:0] next_peak;
    wire [3:0]  next_mask;
    wire [1:0]  next_peak_col;
    wire [63:0] final_event;
    wire        higher_peak;

    assign gap           = last_valid & (bin_index_q != last_index + 12'd1);
    assign close_run     = bin_valid_q & run_active & (gap | ~bin_above);
    assign extend_run    = bin_valid_q & run_active & ~gap & bin_above;
    assign open_run      = bin_valid_q & bin_above & ~extend_run;
    assign last_bin      = (bin_index_q == 12'hFFF);
    assign higher_peak   = bin_peak > run_peak;
    assign closed_event  = {run_track, run_start, run_length, run_peak, run_mask, run_peak_col, gap};

    assign next_track    = extend_run ? run_track : bin_track;
    assign next_start    = extend_run ? run_start : bin_index_q;
    assign next_length   = extend_run ? run_length + 13'd1 : 13'd1;
    assign next_peak     = (extend_run & ~higher_peak) ? run_peak : bin_peak;
    assign next_peak_col = (extend_run & ~higher_peak) ? run_peak_col : bin_peak_col;
    assign next_mask     = extend_run ? (run_mask | bin_mask) : bin_mask;
    assign final_event   = {next_track, next_start, next_length, next_peak, next_mask, next_peak_col, 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active   <= 1'b0;
            run_track    <= 16'd0;
            run_start    <= 12'd0;
            run_length   <= 13'd0;
            run_peak     <= 16'd0;
            run_mask     <= 4'd0;
            run_peak_col <= 2'd0;
            last_valid   <= 1'b0;
            last_index   <= 12'd0;
        end else if (bin_valid_q) begin
            run_active   <= (extend_run | open_run) & ~last_bin;
            run_track    <= next_track;
            run_start    <= next_start;
            run_length   <= next_length;
            run_peak     <= next_peak;
            run_mask     <= next_mask;
            run_peak_col <= next_peak_col;
            last_valid   <= 1'b1;
            last_index   <= bin_index_q;
        end
    end

    // EVENT OUTPUT
    // A run cut by a gap at bin 4095 that is itself above threshold closes
    // two runs at once. The second event then leaves one cycle later.
    wire final_close;

    assign final_close = (extend_run | open_run) & last_bin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
            event_data  <= 64'd0;
            late_valid  <= 1'b0;
            late_data   <= 64'd0;
        end else if (clear) begin
            event_valid <= 1'b0;
            late_valid  <= 1'b0;
        end else begin
            event_valid <= close_run | final_close | late_valid;
            late_valid  <= close_run & final_close;

            if (late_valid) begin
                event_data <= late_data;
            end else if (close_run) begin
                event_data <= closed_event;
            end else if (final_close) begin
                event_data <= final_event;
            end

            if (close_run & final_close) begin
                late_data <= final_event;
            end
        end
    end

    assign empty = ~(|input_valid) & ~(|product_valid) & ~(|scaled_valid) & ~(|head_valid) & ~aligned_valid & ~level_valid & ~bin_valid_q & ~event_valid & ~late_valid;

endmodule
