// Linear interpolation of the sample stream onto angular bins.
module tae_resampler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] sample_data,     // partition input register
    input  wire        sample_valid,
    input  wire        stamp_cross,     // partition input register, two cycles later
    input  wire        stamp_skip,
    input  wire [11:0] stamp_bin,
    input  wire [11:0] stamp_weight,
    output reg         bin_valid,
    output reg         bin_skip,
    output reg  [11:0] bin_index,
    output reg  [15:0] bin_value,
    output reg         sample_missed
);

    // STAMP ALIGNMENT

    // The stamp of a sample reaches the partition two cycles after the sample.
    reg [15:0] wait_data [0:1];
    reg [1:0]  wait_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_data[0] <= 16'd0;
            wait_data[1] <= 16'd0;
            wait_valid <= 2'b00;
        end else begin
            wait_data[0] <= sample_data;
            wait_data[1] <= wait_data[0];
            wait_valid <= {wait_valid[0], sample_valid};
        end
    end

    wire [15:0] sample = wait_data[1];
    wire        sample_present = wait_valid[1];

    // DIFFERENCE

    reg [15:0] previous_sample;

    wire signed [16:0] difference = $signed({1'b0, sample}) - $signed({1'b0, previous_sample});

    reg               step_valid;
    reg               step_skip;
    reg [11:0]        step_index;
    reg [11:0]        step_weight;
    reg signed [16:0] step_difference;
    reg [15:0]        step_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_sample <= 16'd0;
            sample_missed <= 1'b0;
            step_valid <= 1'b0;
            step_skip <= 1'b0;
            step_index <= 12'd0;
            step_weight <= 12'd0;
            step_difference <= 17'sd0;
            step_base <= 16'd0;
        end else begin
            if (sample_present) begin
                previous_sample <= sample;
            end
            sample_missed <= stamp_cross && !sample_present;
            step_valid <= stamp_cross;
            step_skip <= stamp_skip;
            step_index <= stamp_bin;
            step_weight <= stamp_weight;
            step_difference <= sample_present ? difference : 17'sd0;
            step_base <= previous_sample;
        end
    end

    // PRODUCT

    reg               scale_valid;
    reg               scale_skip;
    reg [11:0]        scale_index;
    reg signed [17:0] scale_offset;
    reg [15:0]        scale_base;

    // verilator lint_off UNUSEDSIGNAL
    wire signed [29:0] product = step_difference * $signed({1'b0, step_weight});   // bits 11:0 below one step
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_valid <= 1'b0;
            scale_skip <= 1'b0;
            scale_index <= 12'd0;
            scale_offset <= 18'sd0;
            scale_base <= 16'd0;
        end else begin
            scale_valid <= step_valid;
            scale_skip <= step_skip;
            scale_index <= step_index;
            scale_offset <= product[29:12];
            scale_base <= step_base;
        end
    end

    // SUM

    // verilator lint_off UNUSEDSIGNAL
    wire signed [17:0] sum = $signed({2'b00, scale_base}) + scale_offset;   // between two samples, bits 17:16 are zero
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid <= 1'b0;
            bin_skip <= 1'b0;
            bin_index <= 12'd0;
            bin_value <= 16'd0;
        end else begin
            bin_valid <= scale_valid;
            bin_skip <= scale_skip;
            bin_index <= scale_index;
            bin_value <= sum[15:0];
        end
    end

endmodule
