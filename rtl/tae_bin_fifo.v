// Four-entry FIFO for one collector's finished bins.
module tae_bin_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        push,
    input  wire [11:0] push_index,
    input  wire [15:0] push_value,
    input  wire        pop,
    output wire        head_valid,
    output wire [11:0] head_index,
    output wire [15:0] head_value,
    output wire        full
);

    // The head always stands in entry 0, so the alignment reads it straight
    // from a register. A pop moves every entry down by one.
    reg [27:0] entry0;
    reg [27:0] entry1;
    reg [27:0] entry2;
    reg [27:0] entry3;
    reg [2:0]  count;

    wire        popped;
    wire        pushed;
    wire [27:0] pushed_entry;
    wire [3:0]  write_here;            // slot that a push fills, one per entry

    assign popped       = pop & (count != 3'd0);
    assign pushed       = push & ((count != 3'd4) | popped);
    assign pushed_entry = {push_index, push_value};
    assign write_here   = popped ? {count == 3'd4, count == 3'd3, count == 3'd2, count == 3'd1}
                                 : {count == 3'd3, count == 3'd2, count == 3'd1, count == 3'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
        end else if (clear) begin
            count <= 3'd0;
        end else if (pushed & ~popped) begin
            count <= count + 3'd1;
        end else if (popped & ~pushed) begin
            count <= count - 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 28'd0;
            entry1 <= 28'd0;
            entry2 <= 28'd0;
            entry3 <= 28'd0;
        end else begin
            if (pushed & write_here[0]) begin
                entry0 <= pushed_entry;
            end else if (popped) begin
                entry0 <= entry1;
            end

            if (pushed & write_here[1]) begin
                entry1 <= pushed_entry;
            end else if (popped) begin
                entry1 <= entry2;
            end

            if (pushed & write_here[2]) begin
                entry2 <= pushed_entry;
            end else if (popped) begin
                entry2 <= entry3;
            end

            if (pushed & write_here[3]) begin
                entry3 <= pushed_entry;
            end
        end
    end

    assign head_valid = (count != 3'd0);
    assign head_index = entry0[27:16];
    assign head_value = entry0[15:0];
    assign full       = (count == 3'd4);

endmodule
