// Maximum merge of filtered bins into the two SRAM track rows.
module tae_track_merge #(
    parameter TAPS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         bist_hold,        // BIST start or run, no functional access
    input  wire         stamp_cross,
    input  wire [11:0]  stamp_bin,
    input  wire [1:0]   stamp_operation,
    input  wire         filtered_valid,
    input  wire         filtered_fresh,
    input  wire [11:0]  filtered_index,
    input  wire [15:0]  filtered_value,
    output reg          bin_valid,
    output reg  [11:0]  bin_index,
    output reg  [15:0]  bin_value,
    input  wire [3:0]   bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [8:0]   bist_addr,
    input  wire [63:0]  bist_din,
    input  wire [63:0]  bist_bm,
    output wire [255:0] read_data         // word registers, SRAM 2*row + bank
);

    localparam LATENCY = (TAPS > 8) ? 14 : 13;
    localparam PAIRS = TAPS / 2;
    localparam [11:0] CENTRE = PAIRS[11:0];

    localparam [1:0] ADVANCE = 2'd0;
    localparam [1:0] HOLD = 2'd1;
    localparam [1:0] FLUSH1 = 2'd2;

    wire [255:0] words;

    // ROW OPERATION

    reg [1:0] next_operation;   // from the latest crossing into bin 0

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_operation <= ADVANCE;
        end else if (stamp_cross && stamp_bin == 12'd0) begin
            next_operation <= stamp_operation;
        end
    end

    // REVOLUTION CONTROL

    reg        resync;
    reg        finish_row;      // physical row that finishes its track
    reg [1:0]  operation;
    reg [1:0]  empty;
    reg [12:0] bins_written;

    wire       bin_zero = filtered_index == 12'd0;
    wire       usable = filtered_valid && filtered_fresh && !bist_hold;
    wire       merge = usable && (!resync || bin_zero);
    wire       revolution_start = merge && bin_zero;

    wire       swap = next_operation != HOLD;
    wire       start_finish_row = finish_row ^ swap;
    wire       revolution_complete = bins_written == 13'd4096;
    wire [1:0] held_rows = (operation == FLUSH1) ? {!finish_row, finish_row} : 2'b00;
    wire [1:0] complete_rows = revolution_complete ? ~held_rows : 2'b00;
    wire [1:0] start_empty = resync ? 2'b11 : (empty & ~complete_rows);

    wire       current_finish_row = revolution_start ? start_finish_row : finish_row;
    wire [1:0] current_operation = revolution_start ? next_operation : operation;
    wire [1:0] current_empty = revolution_start ? start_empty : empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b1;
            finish_row <= 1'b0;
            operation <= HOLD;
            empty <= 2'b11;
            bins_written <= 13'd0;
        end else begin
            if (bist_hold || (filtered_valid && !filtered_fresh)) begin
                resync <= 1'b1;
            end else if (revolution_start) begin
                resync <= 1'b0;
            end

            if (revolution_start) begin
                finish_row <= start_finish_row;
                operation <= current_operation;
                empty <= start_empty;
                bins_written <= 13'd1;
            end else if (merge) begin
                bins_written <= bins_written + 13'd1;
            end
        end
    end

    // ROW DATAPATH

    wire [6:0]  lane_offset = {filtered_index[2:0], 4'b0000};
    wire [31:0] row_stored;
    wire [31:0] row_larger;
    wire [31:0] row_data;
    wire [1:0]  row_write;

    genvar row;
    generate
        for (row = 0; row < 2; row = row + 1) begin : g_row
            wire [127:0] row_words = words[row * 128 +: 128];
            wire [15:0]  stored_word = row_words[lane_offset +: 16];
            wire [15:0]  stored = current_empty[row] ? 16'd0 : stored_word;
            wire [15:0]  larger = (filtered_value > stored) ? filtered_value : stored;
            wire         finishing = (row == 1) ? current_finish_row : !current_finish_row;
            wire         keep_new = finishing && current_operation != HOLD;

            assign row_stored[row * 16 +: 16] = stored;
            assign row_larger[row * 16 +: 16] = larger;
            assign row_data[row * 16 +: 16] = keep_new ? filtered_value : larger;
            assign row_write[row] = merge && !(current_operation == FLUSH1 && !finishing);
        end
    endgenerate

    // FINISHED BINS

    wire [15:0] finish_stored = current_finish_row ? row_stored[31:16] : row_stored[15:0];
    wire [15:0] finish_larger = current_finish_row ? row_larger[31:16] : row_larger[15:0];
    wire        emit = merge && current_operation != HOLD;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_index <= 12'd0;
            bin_value <= 16'd0;
        end else begin
            bin_valid <= emit;
            if (emit) begin
                bin_index <= filtered_index;
                bin_value <= (current_operation == ADVANCE) ? finish_larger : finish_stored;
            end
        end
    end

    // READ SCHEDULE

    // The read of word w+2 follows the last lane of word w, whether or not that
    // lane was written, so the words of bin 0 are fetched during resync too.
    reg       read_request;
    reg       read_bank;
    reg [8:0] read_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
            read_bank <= 1'b0;
            read_address <= 9'd0;
        end else begin
            read_request <= filtered_valid && filtered_index[1:0] == 2'd3 && !bist_hold;
            if (filtered_valid) begin
                read_bank <= filtered_index[2];
                read_address <= filtered_index[11:3] + 9'd1;
            end
        end
    end

    // SAMPLE TOKENS

    // A crossing at the partition input register marks the sample that
    // completes the newest tap of a filtered bin. The token enters at edge 4
    // of that sample, so at a row write edge the token of age LATENCY-5
    // belongs to the sample presented LATENCY cycles before.
    reg [LATENCY-5:0] token_valid;
    reg [11:0]        token_bin [0:LATENCY-5];
    integer           age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= {(LATENCY - 4){1'b0}};
            for (age = 0; age <= LATENCY - 5; age = age + 1) begin
                token_bin[age] <= 12'd0;
            end
        end else begin
            token_valid <= {token_valid[LATENCY-6:0], stamp_cross};
            token_bin[0] <= stamp_bin;
            for (age = 1; age <= LATENCY - 5; age = age + 1) begin
                token_bin[age] <= token_bin[age-1];
            end
        end
    end

    wire [11:0] token_written_bin = token_bin[LATENCY-5] - CENTRE;

    // SRAMS

    genvar sram;
    genvar lane;
    generate
        for (sram = 0; sram < 4; sram = sram + 1) begin : g_sram
            localparam ROW = sram / 2;
            localparam [0:0] BANK = (sram % 2 == 1) ? 1'b1 : 1'b0;

            wire read_now = read_request && read_bank == BANK && !bist_hold;
            wire write_now = row_write[ROW] && filtered_index[2] == BANK;

            // Pin registers
            reg        sram_men;
            reg        sram_wen;
            reg        sram_ren;
            reg [8:0]  sram_addr;
            reg [15:0] sram_data;
            reg [3:0]  sram_lane;
            reg        read_issued;
            wire       access_clock;
            wire [63:0] sram_dout;              // macro output, or the scan value in test mode

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sram_men <= 1'b0;
                    sram_wen <= 1'b0;
                    sram_ren <= 1'b0;
                    read_issued <= 1'b0;
                end else begin
                    sram_men <= read_now || write_now;
                    sram_wen <= write_now;
                    sram_ren <= read_now;
                    read_issued <= sram_ren || (bist_en[sram] && bist_men && bist_ren);
                end
            end

            tae_clock_gate u_access_gate (
                .clk     (clk),
                .enable  (read_now || write_now),
                .scan_en (scan_en),
                .gclk    (access_clock)
            );

            always @(posedge access_clock or negedge rst_n) begin
                if (!rst_n) begin
                    sram_addr <= 9'd0;
                    sram_data <= 16'd0;
                    sram_lane <= 4'd0;
                end else begin
                    sram_addr <= read_now ? read_address : filtered_index[11:3];
                    sram_data <= row_data[ROW * 16 +: 16];
                    sram_lane <= 4'b0001 << filtered_index[1:0];
                end
            end

            tae_sram_512x64 u_sram (
                .clk       (clk),
                .test_mode (test_mode),
                .men       (sram_men),
                .wen       (sram_wen),
                .ren       (sram_ren),
                .addr      (sram_addr),
                .din       ({4{sram_data}}),
                .bm        ({{16{sram_lane[3]}}, {16{sram_lane[2]}}, {16{sram_lane[1]}}, {16{sram_lane[0]}}}),
                .dout      (sram_dout),
                .bist_en   (bist_en[sram]),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );

            // Word register
            // The capture flops also take each written lane, so they always
            // hold the stored word.
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                wire       lane_write = sram_wen && sram_lane[lane];
                wire       lane_clock;
                reg [15:0] word_lane;

                tae_clock_gate u_lane_gate (
                    .clk     (clk),
                    .enable  (read_issued || lane_write),
                    .scan_en (scan_en),
                    .gclk    (lane_clock)
                );

                always @(posedge lane_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        word_lane <= 16'd0;
                    end else begin
                        word_lane <= lane_write ? sram_data : sram_dout[lane * 16 +: 16];
                    end
                end

                assign words[sram * 64 + lane * 16 +: 16] = word_lane;
            end

            // Assertions
            // They start at the first reset, because a gate-level run begins
            // with random register contents.
`ifndef SYNTHESIS
            reg checks_armed = 1'b0;

            always @(negedge rst_n) begin
                checks_armed <= 1'b1;
            end

            always @(posedge clk) begin
                if (checks_armed && sram_wen) begin
                    assert (token_valid[LATENCY-5]
                            && sram_addr == token_written_bin[11:3]
                            && token_written_bin[2] == BANK
                            && sram_lane == (4'b0001 << token_written_bin[1:0]))
                    else $error("SRAM %0d row write at %0t has no sample %0d cycles before", sram, $time, LATENCY);
                end
                assert (!checks_armed || !(sram_ren && sram_wen))
                else $error("SRAM %0d read and write in one cycle at %0t", sram, $time);
            end
`endif
        end
    endgenerate

    assign read_data = words;

endmodule
