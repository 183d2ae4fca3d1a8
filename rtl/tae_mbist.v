// March C- controller for SRAMs tested in parallel through their BIST ports.
module tae_mbist #(
    parameter NUM = 4,
    parameter ADDR_W = 9,
    parameter DATA_W = 64
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              start,
    input  wire [NUM-1:0]    select,
    output reg               active,
    output reg               done,
    output reg  [NUM-1:0]    fail,
    output reg  [NUM-1:0]    bist_en,
    output reg               bist_men,
    output reg               bist_wen,
    output reg               bist_ren,
    output reg  [ADDR_W-1:0] bist_addr,
    output wire [DATA_W-1:0] bist_din,
    output wire [DATA_W-1:0] bist_bm,
    input  wire [NUM*DATA_W-1:0] rdata
);

    localparam [ADDR_W-1:0] FIRST = {ADDR_W{1'b0}};
    localparam [ADDR_W-1:0] LAST = {ADDR_W{1'b1}};

    // MARCH STATE

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    reg              running;
    reg [2:0]        element;
    reg              phase;        // second operation of the element
    reg [ADDR_W-1:0] address;
    reg [3:0]        drain;        // last read still in flight
    reg              background;   // write data or expected read data

    wire descending = element == 3'd3 || element == 3'd4;
    wire paired = element != 3'd0 && element != 3'd5;
    wire reading = element == 3'd5 || (paired && !phase);
    wire operation_data = reading ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    wire element_end = (!paired || phase) && address == (descending ? FIRST : LAST);
    wire march_end = element_end && element == 3'd5;
    wire next_descending = element == 3'd2 || element == 3'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            running <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= FIRST;
            drain <= 4'd0;
            bist_en <= {NUM{1'b0}};
        end else if (!start) begin
            active <= 1'b0;
            done <= 1'b0;
            running <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= FIRST;
            drain <= 4'd0;
            bist_en <= {NUM{1'b0}};
        end else if (!active && !done) begin
            if (select == {NUM{1'b0}}) begin
                done <= 1'b1;
            end else begin
                active <= 1'b1;
                running <= 1'b1;
                bist_en <= select;
            end
        end else if (running) begin
            if (paired && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (march_end) begin
                    running <= 1'b0;
                end else if (element_end) begin
                    element <= element + 3'd1;
                    address <= next_descending ? LAST : FIRST;
                end else if (descending) begin
                    address <= address - 1'b1;
                end else begin
                    address <= address + 1'b1;
                end
            end
            drain <= {drain[2:0], march_end};
        end else if (active) begin
            drain <= {drain[2:0], 1'b0};
            if (drain[3]) begin
                active <= 1'b0;
                done <= 1'b1;
                bist_en <= {NUM{1'b0}};
            end
        end
    end

    // SRAM OPERATIONS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= FIRST;
            background <= 1'b0;
        end else begin
            bist_men <= start && running;
            bist_wen <= start && running && !reading;
            bist_ren <= start && running && reading;
            if (running) begin
                bist_addr <= address;
                background <= operation_data;
            end
        end
    end

    assign bist_din = {DATA_W{background}};
    assign bist_bm = {DATA_W{1'b1}};

    // COMPARE

    // Read data reaches rdata two cycles after its operation leaves these
    // registers, one for the SRAM and one for the capture flops at its pins.
    reg [1:0] check_valid;
    reg [1:0] check_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'b00;
            check_data <= 2'b00;
        end else begin
            check_valid <= {check_valid[0], bist_ren};
            check_data <= {check_data[0], background};
        end
    end

    genvar sram;
    generate
        for (sram = 0; sram < NUM; sram = sram + 1) begin : g_compare
            wire mismatch = rdata[sram * DATA_W +: DATA_W] != {DATA_W{check_data[1]}};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fail[sram] <= 1'b0;
                end else if (!start) begin
                    fail[sram] <= 1'b0;
                end else if (check_valid[1] && bist_en[sram] && mismatch) begin
                    fail[sram] <= 1'b1;
                end
            end
        end
    endgenerate

endmodule
