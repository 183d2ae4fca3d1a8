// Symmetric FIR filter along the bin stream with programmable coefficients.
module tae_matched_filter #(
    parameter TAPS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        restart,          // BIST start or run
    input  wire        bin_valid,
    input  wire        bin_skip,
    input  wire [11:0] bin_index,
    input  wire [15:0] bin_value,
    input  wire        coef_write,
    input  wire [2:0]  coef_address,
    input  wire [15:0] coef_data,
    output wire [15:0] coef_read_data,
    output reg         filtered_valid,
    output reg         filtered_fresh,
    output reg  [11:0] filtered_index,
    output reg  [15:0] filtered_value
);

    localparam COEFS = (TAPS + 1) / 2;
    localparam PAIRS = TAPS / 2;
    localparam HALF = (COEFS + 1) / 2;
    localparam DEEP = (TAPS > 8) ? 1 : 0;
    localparam STAGES = 4 + DEEP;          // tap line to output register
    localparam [11:0] CENTRE = PAIRS[11:0];
    localparam [3:0] TAPS_COUNT = TAPS[3:0];
    localparam signed [37:0] ROUND = 38'sd16384;

    genvar k;

    // COEFFICIENTS

    wire [16*8-1:0] coefficients;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_coefficient
            if (k < COEFS) begin : g_register
                wire       coefficient_clock;
                reg [15:0] coefficient;

                tae_clock_gate u_coefficient_gate (
                    .clk     (clk),
                    .enable  (coef_write && coef_address == k),
                    .scan_en (scan_en),
                    .gclk    (coefficient_clock)
                );

                always @(posedge coefficient_clock or negedge rst_n) begin
                    if (!rst_n) begin
                        coefficient <= 16'd0;
                    end else begin
                        coefficient <= coef_data;
                    end
                end

                assign coefficients[k * 16 +: 16] = coefficient;
            end else begin : g_absent
                assign coefficients[k * 16 +: 16] = 16'd0;
            end
        end
    endgenerate

    assign coef_read_data = coefficients[{coef_address, 4'b0000} +: 16];

    // TAP LINE

    wire       line_clock;
    reg [15:0] line [0:TAPS-1];
    integer    tap;

    tae_clock_gate u_line_gate (
        .clk     (clk),
        .enable  (bin_valid),
        .scan_en (scan_en),
        .gclk    (line_clock)
    );

    always @(posedge line_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
                line[tap] <= 16'd0;
            end
        end else begin
            line[0] <= bin_value;
            for (tap = 1; tap < TAPS; tap = tap + 1) begin
                line[tap] <= line[tap-1];
            end
        end
    end

    // FRESH COUNT

    reg [3:0] run_length;   // bins since the last skip, up to TAPS

    wire [3:0] run_next = bin_skip ? 4'd1 : ((run_length == TAPS_COUNT) ? TAPS_COUNT : run_length + 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_length <= 4'd0;
        end else if (restart) begin
            run_length <= 4'd0;
        end else if (bin_valid) begin
            run_length <= run_next;
        end
    end

    // BIN PIPELINE

    reg [STAGES-1:0] stage_valid;
    reg [STAGES-1:0] stage_fresh;
    reg [11:0]       stage_index [0:STAGES-1];
    integer          stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
            stage_fresh <= {STAGES{1'b0}};
            for (stage = 0; stage < STAGES; stage = stage + 1) begin
                stage_index[stage] <= 12'd0;
            end
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], bin_valid};
            stage_fresh <= {stage_fresh[STAGES-2:0], bin_valid && !restart && run_next == TAPS_COUNT};
            stage_index[0] <= bin_index - CENTRE;
            for (stage = 1; stage < STAGES; stage = stage + 1) begin
                stage_index[stage] <= stage_index[stage-1];
            end
        end
    end

    // PRE-ADDERS

    reg [16:0] pre_sum [0:COEFS-1];
    integer    term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (term = 0; term < COEFS; term = term + 1) begin
                pre_sum[term] <= 17'd0;
            end
        end else begin
            for (term = 0; term < COEFS; term = term + 1) begin
                if (term < PAIRS) begin
                    pre_sum[term] <= {1'b0, line[term]} + {1'b0, line[TAPS-1-term]};
                end else begin
                    pre_sum[term] <= {1'b0, line[term]};
                end
            end
        end
    end

    // MULTIPLIERS

    // Each product is registered as two partial products of the pre-sum, split
    // at bit 9, and the adder tree adds them. A full 16 x 17 product leaves too
    // little of the cycle at the slow corner.
    wire signed [37:0] product_padded [0:2*HALF-1];

    generate
        for (k = 0; k < 2 * HALF; k = k + 1) begin : g_product
            if (k < COEFS) begin : g_multiplier
                wire signed [15:0] coefficient = coefficients[k * 16 +: 16];
                reg signed [25:0]  low_product;
                reg signed [24:0]  high_product;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        low_product <= 26'sd0;
                        high_product <= 25'sd0;
                    end else begin
                        low_product <= coefficient * $signed({1'b0, pre_sum[k][8:0]});
                        high_product <= coefficient * $signed({1'b0, pre_sum[k][16:9]});
                    end
                end

                wire signed [37:0] high_part = {{4{high_product[24]}}, high_product, 9'b000000000};
                wire signed [37:0] low_part = {{12{low_product[25]}}, low_product};

                assign product_padded[k] = high_part + low_part;
            end else begin : g_absent
                assign product_padded[k] = 38'sd0;
            end
        end
    endgenerate

    // ADDER TREE

    reg signed [37:0] pair_sum [0:HALF-1];
    integer           pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (pair = 0; pair < HALF; pair = pair + 1) begin
                pair_sum[pair] <= 38'sd0;
            end
        end else begin
            pair_sum[0] <= product_padded[0] + product_padded[1] + ROUND;
            for (pair = 1; pair < HALF; pair = pair + 1) begin
                pair_sum[pair] <= product_padded[2*pair] + product_padded[2*pair+1];
            end
        end
    end

    wire signed [37:0] last_sum [0:1];

    generate
        if (DEEP) begin : g_deep
            reg signed [37:0] quad_sum [0:1];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    quad_sum[0] <= 38'sd0;
                    quad_sum[1] <= 38'sd0;
                end else begin
                    quad_sum[0] <= pair_sum[0] + pair_sum[1];
                    quad_sum[1] <= pair_sum[2];
                end
            end

            assign last_sum[0] = quad_sum[0];
            assign last_sum[1] = quad_sum[1];
        end else begin : g_shallow
            assign last_sum[0] = pair_sum[0];
            assign last_sum[1] = pair_sum[1];
        end
    endgenerate

    // ROUNDING AND CLAMP

    // verilator lint_off UNUSEDSIGNAL
    wire signed [37:0] total = last_sum[0] + last_sum[1];   // bits 14:0 fall below the rounding point
    // verilator lint_on UNUSEDSIGNAL
    wire signed [22:0] scaled = total[37:15];
    wire               negative = scaled[22];
    wire               overflow = |scaled[21:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filtered_valid <= 1'b0;
            filtered_fresh <= 1'b0;
            filtered_index <= 12'd0;
            filtered_value <= 16'd0;
        end else begin
            filtered_valid <= stage_valid[STAGES-1];
            filtered_fresh <= stage_fresh[STAGES-1];
            filtered_index <= stage_index[STAGES-1];
            if (negative) begin
                filtered_value <= 16'd0;
            end else if (overflow) begin
                filtered_value <= 16'hFFFF;
            end else begin
                filtered_value <= scaled[15:0];
            end
        end
    end

endmodule
